.DEFAULT_GOAL := all

include Makefile.flow
-include Makefile.checks
include Makefile.power
ifndef ECO_SUBMAKE
include Makefile.eco
endif

SIGNOFF_CONFIG = signoff/bse.toml

.PHONY: all test ci sizes signoff power-sources correlation

all: gds

# function: lock, design, bench, coverage and mutants on the RTL
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

# elaboration and synthesis at the ends of the sizing range
sizes: synth
	$(MAKE) -f Makefile.flow synth ENGINES=9 FLOW_DIR=build/sizes/e9
	$(MAKE) -f Makefile.flow synth ENGINES=8 FLOW_DIR=build/sizes/e8
	grep -H '^cells' build/sizes/e*/results/synth_results.txt $(RESULTS)/synth_results.txt

# Continuous integration in two groups of lanes (scripts/ci.sh): the function tests beside the flow, then
# four lanes on the layout. The stages of one group's lanes write disjoint files: the route and spare cell
# checks; the equivalence proofs, then the early and floorplan checks; the bench and bad-input checks; the
# hand-off views and what reads them, two jobs at a time. Their tools run at four threads and the views
# lane runs two single-threaded jobs, so the second group asks for 14 threads at once, within the machine's 15.
CI_LANES = "test" "sizes gds" -- \
	"CHECK_THREADS=4 check-route check-spare-cells" \
	"CHECK_THREADS=4 equiv equiv-bad equiv-unpaired-bad equiv-capture prove-mutant prove-mutant-bad early check-floorplan check-floorplan-unlisted check-floorplan-bad" \
	"CHECK_THREADS=4 check-reset-x check-assertions check-clock-gating checks-bad power-report-bad compare-base-layers-bad bench-nine bench-chunks" \
	"CHECK_THREADS=1 views:2 views-bad compare-views:2 compare-views-bad compare-abstract compare-abstract-bad register-loads register-loads-bad"

ci:
	@mkdir -p build
	@MAKE="$(MAKE)" scripts/ci.sh $(CI_LANES)

# whole sign-off with the project's own checks
signoff: gds
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) checks CLOCK_TRUNK_RECORD=$(CHECKS_DIR)/clock_trunk.rst || status=1; \
	$(MAKE) equiv-capture || status=1; exit $$status

# endpoint slack of the flow's timer on the flow's corner parasitics against sign-off's timer on the
# parasitics of the last whole sign-off run, at the slow and fast corners
CORRELATION_DIR = build/correlation
SIGNOFF_PARASITICS ?= build/signoff/bse/parasitics

correlation: $(RESULTS)/6_final.def
	@mkdir -p $(CORRELATION_DIR)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    short=$${corner%%_*}; \
	    CHECK_DEF=$< CHECK_CORNER=$$corner CHECK_SDC=constraints/bse_func.sdc CHECK_SPEF=$(RESULTS)/6_final_$$short.spef \
	        CHECK_OUT=$(CORRELATION_DIR)/flow/$$corner $(PNR_RUN) scripts/endpoint_slack.tcl \
	        > $(CORRELATION_DIR)/flow_$$corner.log 2>&1 || { echo "FAIL correlation: see $(CORRELATION_DIR)/flow_$$corner.log"; exit 1; }; \
	    CHECK_DEF=$< CHECK_CORNER=$$corner CHECK_SDC=constraints/bse_func.sdc CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	        CHECK_OUT=$(CORRELATION_DIR)/signoff/$$corner $(LAYOUT_CHECK_RUN) scripts/endpoint_slack.tcl \
	        > $(CORRELATION_DIR)/signoff_$$corner.log 2>&1 || { echo "FAIL correlation: see $(CORRELATION_DIR)/signoff_$$corner.log"; exit 1; }; \
	done
	python3 scripts/timing_correlation.py $(CORRELATION_DIR)/flow $(CORRELATION_DIR)/signoff \
	    slow_1p08V_125C,fast_1p32V_m40C "Endpoint slack, flow against sign-off" > $(CORRELATION_DIR)/correlation.rst
	@grep -E 'worst slack|Over the' $(CORRELATION_DIR)/correlation.rst

# feed points of the grid at the chip's TopMetal2 crossings, for the sign-off drop check
power-sources: $(RESULTS)/6_final.def
	python3 scripts/power_sources.py $< > signoff/power_sources.toml

