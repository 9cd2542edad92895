SHELL := /bin/bash
.DEFAULT_GOAL := help

# sign-off runs at the flow's thread count
JOBS = $(HIZ_CORES)
SLICE_RESULTS := build/hiz_slice/results/asap7/hiz_slice/base
SLICE_LAYOUT = build/hiz_slice/results/asap7/hiz_slice/$(HIZ_SLICE_LAYOUT)
TOP_RESULTS := build/hiz_top/results/asap7/hiz_top/base

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/reset.mk

.PHONY: help ci function ci-flow early signoff signoff-layout signoff-slice signoff-top power-sources clean \
  signoff-eco signoff-eco-layout signoff-slice-eco signoff-top-eco eco-count-slice eco-count-top checks-eco \
  scan-shift-eco reset-xcheck-eco

help:
	@echo "make ci           landing checks: function, the ECO routing gate, slice flow to global placement, top floorplan, early sign-off of both levels"
	@echo "make slice-place  slice through detailed placement; make top-place for the top"
	@echo "make model        Murphi models of the ordering rules (outside CI)"
	@echo "make signoff      every level from a clean build to GDS, then the sign-off command and the project's own checks"
	@echo "make signoff-eco  the 1.0 GHz revision: an ECO round on each level after make signoff, then its sign-off"

# sign-off function checks on the RTL and the bench
function:
	signoff run signoff/hiz_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/hiz_top.function
	signoff run signoff/hiz_slice.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/hiz_slice.function

# slice to global placement with its floorplan checks, then a slice abstract from that
# database so that the top can be synthesised against it, and the top's floorplan with its
# pins, macros and grid held to the same checks
ci-flow: slice-ci
	$(MAKE) slice-views HIZ_STAGE=3_3_place_gp
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-check HIZ_STAGE=2_floorplan

early:
	signoff run signoff/hiz_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/ci/hiz_slice.early
	signoff run signoff/hiz_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/ci/hiz_top.early

ci: function eco-gate-bad ci-flow
	$(MAKE) early

# IR-drop feed points from the final layouts: the top's M7 straps where they cross the slices' M6 straps,
# and the chip grid's horizontal straps, taken as a 21.6 um pitch, where they cross the top's M7 straps
power-sources:
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/scripts/power_sources.tcl,power_sources) HIZ_ODB=$(SLICE_LAYOUT)/6_final.odb \
	  HIZ_FEED_LAYER=M6 HIZ_FEED_PITCH=5.4 HIZ_FEED_OFFSET=2.0 HIZ_FEED_FILE=$(HIZ_ROOT)/signoff/hiz_slice.sources.toml
	$(call hiz_run,hiz_top,$(HIZ_ROOT)/scripts/power_sources.tcl,power_sources) HIZ_ODB=$(hiz_top_final)/6_final.odb \
	  HIZ_FEED_LAYER=M7 HIZ_FEED_PITCH=21.6 HIZ_FEED_OFFSET=10.8 HIZ_FEED_FILE=$(HIZ_ROOT)/signoff/hiz_top.sources.toml

# sign-off: both levels to GDS from a clean build, then every check; each step runs even when an earlier one fails
SIGNOFF_CHECKS := signoff-slice signoff-top handoff-spef scan-shift-slice scan-shift-top scan-shift-bad reset-xcheck checks checks-bad

# a clean checkout starts with an empty build folder; a run that stops resumes at the first stage whose content
# stamp is missing or no longer matches its inputs (make clean empties the folder)
signoff-layout:
	$(MAKE) slice-closure
	$(MAKE) slice-views
	$(MAKE) top-closure
	$(MAKE) power-sources
	$(MAKE) handoff-slice handoff-top

signoff-slice:
	signoff run signoff/hiz_slice.toml -j $(JOBS) --out build/signoff/hiz_slice

signoff-top:
	$(call hiz_slice_match,6_final)
	signoff run signoff/hiz_top.toml -j $(JOBS) --out build/signoff/hiz_top

signoff: signoff-layout
	failed=""; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step RESET_XCHECK_STAGE=6_final || { echo "make signoff: $$step failed"; failed="$$failed $$step"; }; \
	done; \
	test -z "$$failed" || { echo "make signoff: failed steps:$$failed (misses that stay open are listed in signoff/pending)"; exit 1; }

# the 1.0 GHz revision, on the layouts of make signoff: the slice's round reaches the top through its views and GDS
ECO_SIGNOFF_CHECKS := signoff-slice-eco signoff-top-eco eco-count-slice eco-count-top scan-shift-eco reset-xcheck-eco checks-eco

# the top's second round resizes on sign-off's extraction of its first, whose repair had judged two resizes on its
# own estimate and lost 2 ps with them
top_eco_round2 = ECO_VARIANT=eco2 ECO_FROM=eco1 ECO_SLICE_VARIANT=eco1 ECO_PERIOD=1000 \
  ECO_PARASITICS=$(HIZ_BUILD)/signoff/hiz_top_eco.round1/parasitics ECO_SIZES=$(HIZ_BUILD)/hiz_top/eco_sizes/eco2.txt

signoff-eco-layout:
	$(MAKE) slice-eco ECO_VARIANT=eco1 ECO_PERIOD=1000 ECO_REPAIRS=setup
	$(MAKE) slice-eco-views ECO_VARIANT=eco1
	$(MAKE) top-eco ECO_VARIANT=eco1 ECO_SLICE_VARIANT=eco1 ECO_PERIOD=1000 ECO_REPAIRS='crossings design setup repeaters setup hold slews'
	signoff run signoff/hiz_top_eco.toml -D round=eco1 --only parasitics -j $(JOBS) --out build/signoff/hiz_top_eco.round1
	$(MAKE) top-eco-sizing $(top_eco_round2)
	$(MAKE) top-eco $(top_eco_round2) ECO_REPAIRS=sizes
	$(MAKE) handoff-slice handoff-top HANDOFF_REVISION=eco ECO_VARIANT=eco1 ECO_TOP_VARIANT=eco2

signoff-slice-eco:
	signoff run signoff/hiz_slice_eco.toml -j $(JOBS) --out build/signoff/hiz_slice_eco

signoff-top-eco:
	signoff run signoff/hiz_top_eco.toml -j $(JOBS) --out build/signoff/hiz_top_eco

# each round against its own start
eco-count-slice:
	$(MAKE) --no-print-directory eco-count ECO_LEVEL=hiz_slice ECO_VARIANT=eco1

eco-count-top:
	$(MAKE) --no-print-directory eco-count ECO_LEVEL=hiz_top ECO_VARIANT=eco1
	$(MAKE) --no-print-directory eco-count ECO_LEVEL=hiz_top ECO_VARIANT=eco2 ECO_FROM=eco1

# the shift through every chain and the four-state reset simulation on the revision's final netlists, whose chains
# are those that the base revision stitched
scan-shift-eco:
	failures=0; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory scan-shift-$$level SCAN_VARIANT=eco2 SCAN_SLICE_VARIANT=eco1 \
	    SCAN_BUILD=$(HIZ_BUILD)/scan_shift_eco || failures=$$((failures + 1)); \
	done; \
	test $$failures -eq 0

reset-xcheck-eco:
	$(MAKE) --no-print-directory reset-xcheck-netlist RESET_XCHECK_RUN=netlist_eco \
	  RESET_XCHECK_TOP=build/hiz_top/results/asap7/hiz_top/eco2/6_final.v \
	  RESET_XCHECK_SLICE=build/hiz_slice/results/asap7/hiz_slice/eco1/6_final.v

# the project's checks on the revision's final layouts and sign-off runs, at its period; the floorplan's
# utilization is the base revision's
eco_checks = CHECK_SLICE_ODB=$(call hiz_variant,hiz_slice,eco1)/6_final.odb CHECK_TOP_ODB=$(call hiz_variant,hiz_top,eco2)/6_final.odb \
  CHECK_SLICE_REPORT=$(HIZ_BUILD)/signoff/hiz_slice_eco/report.json CHECK_TOP_REPORT=$(HIZ_BUILD)/signoff/hiz_top_eco/report.json \
  HIZ_CHECKS=$(HIZ_BUILD)/checks_eco HIZ_CLOCK_PERIOD=1000 FLOORPLAN_SLICE_VARIANT=eco1 FLOORPLAN_TOP_VARIANT=eco2

checks-eco:
	failures=0; \
	for check in slvt-share channel-width clock-tree flat-timing ir-sum ir-flat short-edges floorplan-final; do \
	  $(MAKE) --no-print-directory $$check $(eco_checks) || failures=$$((failures + 1)); \
	done; \
	test $$failures -eq 0

signoff-eco: signoff-eco-layout
	failed=""; \
	for step in $(ECO_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff-eco: $$step failed"; failed="$$failed $$step"; }; \
	done; \
	$(MAKE) --no-print-directory handoff-spef HANDOFF_REVISION=eco ECO_VARIANT=eco1 ECO_TOP_VARIANT=eco2 || failed="$$failed handoff-spef"; \
	test -z "$$failed" || { echo "make signoff-eco: failed steps:$$failed (misses that stay open are listed in signoff/pending)"; exit 1; }

clean:
	rm -rf build/*
