include = ["signoff/bse.limits.toml", "signoff/power_sources.toml", "signoff/bse_modes.toml", "signoff/bse_eco1_frozen.toml"]
name = "bse-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/results/1_synth.v"
def = "build/eco1/flow/results/6_final.def"
gds = "build/eco1/flow/results/6_final.gds"

# FRAME_READY false after a take with headers queued, at most 5 + 2*(ENGINES - 1) = 11 cycles at 4 engines
[[goal]]
figure = "bench_max_frame_ready_gap_cycles"
max = 11

# size of the ECO, at most 1% of the block's 112,500 nets and cells; no release cell may move or
# change size
[[goal]]
figure = "cells_added"
max = 1125

[[goal]]
figure = "cells_removed"
max = 1125

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1125
