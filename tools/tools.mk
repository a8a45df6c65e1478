# synthesis: gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl

# layout stages: laypnr, which runs the OpenROAD scripts of flow/
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR_RUN = FLOW_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit

# project checks that read a layout: OpenROAD
CHECK_RUN = openroad -no_init -threads $(THREADS) -exit

# project checks: simulation by poppy in four states, layout and timing by OpenROAD, four threads each
CHECK_THREADS = 4
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIM_RUN = poppy sim --threads $(CHECK_THREADS) -G ENGINES=$(ENGINES) --top
SIM_GATE_RUN = poppy sim --threads $(CHECK_THREADS) -nospecify --top
LAYOUT_CHECK_RUN = openroad -no_init -threads $(CHECK_THREADS) -exit
