.DEFAULT_GOAL := all

include Makefile.flow
-include Makefile.checks

SIGNOFF_CONFIG = signoff/bse.toml

.PHONY: all test ci sizes signoff power-sources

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
CI_STAGES = test sizes gds check-route check-floorplan check-floorplan-bad early check-reset-x checks-bad equiv equiv-bad equiv-unpaired-bad views views-bad compare-views compare-views-bad

ci:
	@mkdir -p build
	@rm -f build/ci_times.txt
	@for stage in $(CI_STAGES); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$stage || { echo "ci: stage $$stage failed"; exit 1; }; \
	    echo "ci: $$stage $$(( $$(date +%s) - start )) s" | tee -a build/ci_times.txt; \
	done

# whole sign-off of the routed block with the project's own checks
signoff: gds
	signoff run $(SIGNOFF_CONFIG); status=$$?; $(MAKE) checks || status=1; exit $$status

# feed points of the grid at the chip's TopMetal2 crossings, for the sign-off drop check
power-sources: $(RESULTS)/6_final.def
	python3 scripts/power_sources.py $< > signoff/power_sources.toml
