#===============================================================================
# fluke_corr_lp_whole.toml  The low-power bank's power over the whole run
#===============================================================================
# Record run only (signoff run ... --only power): the derivative's power
# averaged over the whole workload run, code load included, as releases
# 1.0, 1.1 and 2.1 were signed off.
include = "signoff/fluke_corr_lp_common.toml"
name    = "fluke_corr_lp-whole"
