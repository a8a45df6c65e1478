include = ["signoff/bse.limits.toml", "signoff/power_sources.toml", "signoff/bse_modes.toml"]
name = "bse-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/flow/results/1_synth.v"
def = "build/eco2/flow/results/6_final.def"
gds = "build/eco2/flow/results/6_final.gds"

# release 1.2's power goal, 20% below release 1.1's 76.97 mW on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 61.5

# FRAME_READY false after a take with headers queued, at most 5 + 2*(ENGINES - 1) = 11 cycles at 4 engines
[[goal]]
figure = "bench_max_frame_ready_gap_cycles"
max = 11

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the mapping changes, which alone are routed again (ECO 2 document, section Size)
[[goal]]
figure = "nets_rerouted"
max = 275

[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 changes the function, so netlist and logic are not kept: spare cells are joined to new nets, seven register inputs move to the patch, and the cells of their old cones are left driving nothing. Every cell and place stays, and only Metal1 to Metal5 and their vias change. The four spare registers that hold the registered clear join clk_core leaf nets, so they are new sinks of the clock tree."
# the spare registers of the mapping (build/eco2/flow/results/eco_spares.tsv)
except = ["spare_21_register", "spare_45_register", "spare_99_register", "spare_113_register"]
