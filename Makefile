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

# continuous integration, one stage after another, each with its time
CI_STAGES = test sizes gds check-route check-spare-cells check-floorplan check-floorplan-bad early check-reset-x check-assertions check-clock-gating checks-bad equiv equiv-bad equiv-unpaired-bad equiv-capture eco-cones-bad views views-bad compare-views compare-views-bad compare-abstract compare-abstract-bad compare-base-layers-bad register-loads register-loads-bad power-report-bad prove-mutant prove-mutant-bad

ci:
	@mkdir -p build
	@rm -f build/ci_times.txt
	@for stage in $(CI_STAGES); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$stage || { echo "ci: stage $$stage failed"; exit 1; }; \
	    echo "ci: $$stage $$(( $$(date +%s) - start )) s" | tee -a build/ci_times.txt; \
	done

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

