include = ["signoff/bse.limits.toml", "signoff/power_sources.toml", "signoff/bse_modes.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"
