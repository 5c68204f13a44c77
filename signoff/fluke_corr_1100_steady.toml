#===============================================================================
# fluke_corr_1100_steady.toml  The grade's power over the steady periods
#===============================================================================
# Record run only (signoff run ... --only power). The grade's bench prints no
# window, so the times are those that the derivative's bench patch prints
# when applied to the grade's bench and run at 0.909 ns (clk at 910 ps in
# simulation): the first beats of the fourth and the twelfth pixel-0 period
# (make steady-window).
include = "signoff/fluke_corr_1100.toml"
name    = "fluke_corr_1100-steady"

[power]
from_ns = 57929.235
to_ns   = 99301.475
