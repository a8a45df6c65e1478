# synthesis: gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl
# the patch of a metal-only ECO, mapped onto the spare roles
SPARE_MAP_RUN = gatesyn tools/spare_map.tcl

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
SIM_BENCH_RUN = poppy sim --threads $(CHECK_THREADS) --top
# the bench and its model at the engine count ENGINES, which the bench then passes to the design
SIM_BENCH_ENGINES_RUN = poppy sim --threads $(CHECK_THREADS) +define+BENCH_ENGINES=$(ENGINES) --top
LAYOUT_CHECK_RUN = openroad -no_init -threads $(CHECK_THREADS) -exit

# equivalence of the final netlist with the RTL: eqcheck, at four threads and a budget of ten minutes
EQUIV_DIR ?= build/equiv
EQUIV_RUN = EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET=600 ENGINES=$(ENGINES) \
	EQUIV_NETLIST_RUN="$(LAYOUT_CHECK_RUN)" tools/equiv.sh

# the capture cycle, test_mode 1 and scan_en 0, with budgets that keep its bad case of three runs under
# twenty minutes
EQUIV_CAPTURE_RUN = EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET=300 EQUIV_MARGIN=60 ENGINES=$(ENGINES) \
	EQUIV_NETLIST_RUN="$(LAYOUT_CHECK_RUN)" tools/equiv.sh

.PHONY: equiv equiv-bad equiv-unpaired-bad equiv-capture equiv-capture-bad eco-equiv eco-equiv-capture eco-equiv-bad

# This file is read before Makefile.flow names the results folder, so the prerequisites are expanded
# a second time, and the default goal is handed back to the makefile that includes this one.
.SECONDEXPANSION:
default_goal := $(.DEFAULT_GOAL)

equiv: $$(RESULTS)/6_final.def
	$(EQUIV_RUN) $< $(EQUIV_DIR)/final

# the same proof on the final netlist with one AND2 gate made an OR2, which must end in a difference
equiv-bad: $$(RESULTS)/6_final.def
	$(EQUIV_RUN) --bad tests/cases/equiv_bad/change_gate.py $< $(EQUIV_DIR)/bad

# the same proof against a list of unpaired registers that lacks one name, which must fail on that name
equiv-unpaired-bad: $$(RESULTS)/6_final.def
	@mkdir -p $(EQUIV_DIR)
	@EQUIV_UNPAIRED=tests/cases/equiv_unpaired_bad/unpaired.txt $(EQUIV_RUN) $< $(EQUIV_DIR)/unpaired_bad \
	    > $(EQUIV_DIR)/unpaired_bad.txt 2>&1; \
	status=$$?; cat $(EQUIV_DIR)/unpaired_bad.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL equiv-unpaired-bad: the incomplete list passed"; exit 1; fi; \
	while read -r line; do \
	    grep -qF -- "$$line" $(EQUIV_DIR)/unpaired_bad.txt || { echo "FAIL equiv-unpaired-bad: missed $$line"; exit 1; }; \
	done < tests/cases/equiv_unpaired_bad/expected.txt; \
	echo "PASS equiv-unpaired-bad: the incomplete list failed as expected"

# the final netlist in the capture cycle, with the reset bypass in force
equiv-capture: $$(RESULTS)/6_final.def
	$(EQUIV_CAPTURE_RUN) --test-mode 1 $< $(EQUIV_DIR)/capture

# the bypass multiplexer of the core reset made to select the synchronized reset in test mode as well,
# which the capture proof must find and the functional proof must not
equiv-capture-bad: $$(RESULTS)/6_final.def
	@mkdir -p $(EQUIV_DIR)
	@status=0; \
	EQUIV_PAIRING=0 $(EQUIV_CAPTURE_RUN) --test-mode 1 --bad tests/cases/equiv_capture_bad/break_bypass.py $< $(EQUIV_DIR)/capture_bad \
	    > $(EQUIV_DIR)/capture_bad.txt 2>&1 || status=1; \
	$(EQUIV_CAPTURE_RUN) --change tests/cases/equiv_capture_bad/break_bypass.py $< $(EQUIV_DIR)/capture_bad_functional \
	    >> $(EQUIV_DIR)/capture_bad.txt 2>&1 || status=1; \
	cat $(EQUIV_DIR)/capture_bad.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL equiv-capture-bad: see $(EQUIV_DIR)/capture_bad.txt"; exit 1; fi; \
	while read -r line; do \
	    grep -qF -- "$$line" $(EQUIV_DIR)/capture_bad.txt || { echo "FAIL equiv-capture-bad: missed $$line"; exit 1; }; \
	done < tests/cases/equiv_capture_bad/expected.txt; \
	echo "PASS equiv-capture-bad: the broken bypass shows in the capture cycle alone"

# the ECO layout against the patched RTL
# an ECO's own list of registers without a namesake, beside the release's
ECO_UNPAIRED = tools/equiv_unpaired.txt $(wildcard tools/equiv_unpaired_$(ECO).txt)

eco-equiv: $$(ECO_RESULTS)/6_final.def
	EQUIV_DESIGN=$(ECO_DIR)/design.json EQUIV_UNPAIRED="$(ECO_UNPAIRED)" $(EQUIV_RUN) $< $(EQUIV_DIR)/$(ECO)

# the ECO netlist in the capture cycle, against the patched RTL
eco-equiv-capture: $$(ECO_RESULTS)/6_final.def
	EQUIV_DESIGN=$(ECO_DIR)/design.json EQUIV_UNPAIRED="$(ECO_UNPAIRED)" $(EQUIV_CAPTURE_RUN) --test-mode 1 $< \
	    $(EQUIV_DIR)/$(ECO)_capture

# the ECO netlist against the release's RTL must differ
eco-equiv-bad: $$(ECO_RESULTS)/6_final.def
	EQUIV_DESIGN=design.json EQUIV_PAIRING=0 $(EQUIV_RUN) --expect different $< $(EQUIV_DIR)/$(ECO)_bad

# one module synthesized alone for its area, from the design's RTL or from UNIT_SOURCES:
# make synth-unit UNIT=field_expander [UNIT_DIR=...] [UNIT_SOURCES="..."]
UNIT ?= field_expander
UNIT_DIR ?= build/units/$(UNIT)
UNIT_SOURCES ?= $(RTL_FILES)

.PHONY: synth-unit

synth-unit:
	@mkdir -p $(UNIT_DIR)
	gatesyn tools/synth_unit.tcl $(UNIT) $(UNIT_DIR) $(THREADS) $(UNIT_SOURCES) > $(UNIT_DIR)/synth.log 2>&1
	@grep FLOW-040 $(UNIT_DIR)/synth.log

.DEFAULT_GOAL := $(default_goal)

