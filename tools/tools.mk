# synthesis: gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl

# layout stages: laypnr, which runs the OpenROAD scripts of flow/
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# project checks that read a layout: OpenROAD
CHECK_RUN = openroad -no_init -threads $(THREADS) -exit
