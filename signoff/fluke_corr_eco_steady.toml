#===============================================================================
# fluke_corr_eco_steady.toml  Release 1.1's power over the steady periods
#===============================================================================
# Record run only (signoff run ... --only power). Release 1.1's bench prints
# no window, so the times are those that the derivative's bench patch prints
# for the same workload run at 1.0 ns: the first beats of the fourth and the
# twelfth pixel-0 period (make steady-window). The access schedule and the
# cycle count are the same in both designs.
include = "signoff/fluke_corr_eco.toml"
name    = "fluke_corr_eco-steady"

[power]
from_ns = 58469.5
to_ns   = 103933.5
