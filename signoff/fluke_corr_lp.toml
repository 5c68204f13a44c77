#===============================================================================
# fluke_corr_lp.toml  Sign-off of the low-power bank (release 3.0)
#===============================================================================
# Every check of the derivative is in fluke_corr_lp_common.toml, which the
# whole-run record configuration shares. Power is signed off over the
# steady periods.
include = "signoff/fluke_corr_lp_common.toml"
name    = "fluke_corr_lp"

#-------------------------------------------------------------------------------
# Power over the steady periods
#-------------------------------------------------------------------------------
# The window is the eight periods of the period figure, from the first beat
# of the fourth pixel-0 period to the first beat of the twelfth, as the
# workload run prints it.
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
