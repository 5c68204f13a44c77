#===============================================================================
# fluke_corr_narrow_whole.toml  The narrow bank's power over the whole run
#===============================================================================
# Record run only (signoff run ... --only power): the derivative's power
# averaged over the whole workload run, code load included, as release 3.0's
# was recorded beside its steady figure.
include = ["signoff/fluke_corr_narrow.limits.toml", "signoff/fluke_corr_lp_design.toml"]
name    = "fluke_corr_narrow-whole"

[files]
synth = "build/narrow/synth/fluke_corr.v"
def   = "build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.def"
gds   = "build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.gds"
