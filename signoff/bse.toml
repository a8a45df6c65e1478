include = ["signoff/bse.limits.toml", "signoff/power_sources.toml", "signoff/bse_modes.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# release 1.2: 20% below release 1.1's 76.97 mW on the workload at the typical corner (run signoff_1_1)
[[goal]]
figure = "power_mw"
max = 61.5

# FRAME_READY false after a take with headers queued, at most 5 + 2*(ENGINES - 1) = 11 cycles at 4 engines
[[goal]]
figure = "bench_max_frame_ready_gap_cycles"
max = 11
