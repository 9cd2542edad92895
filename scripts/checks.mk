HIZ_CHECKS := $(HIZ_BUILD)/checks
HIZ_CHECK_CORES := $(HIZ_CORES)

# final layouts by default, or a placed or clock-tree stage through check-views
CHECK_STAGE ?= 6_final
CHECK_SLICE_ODB ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(hiz_slice_final),$(call hiz_results,hiz_slice))/$(CHECK_STAGE).odb
CHECK_TOP_ODB ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(hiz_top_final),$(call hiz_results,hiz_top))/$(CHECK_STAGE).odb
CHECK_SLICE_FLOORPLAN ?= $(call hiz_results,hiz_slice)/2_floorplan.odb
CHECK_TOP_FLOORPLAN ?= $(call hiz_results,hiz_top)/2_floorplan.odb
CHECK_SLICE_REPORT ?= $(HIZ_BUILD)/signoff/hiz_slice/report.json
CHECK_TOP_REPORT ?= $(HIZ_BUILD)/signoff/hiz_top/report.json

# final layouts take sign-off's netlists and its extraction for each corner
ifeq ($(CHECK_STAGE),6_final)
CHECK_SLICE_NETLIST ?= $(dir $(CHECK_SLICE_REPORT))layout/final.v
CHECK_TOP_NETLIST ?= $(dir $(CHECK_TOP_REPORT))layout/final.v
CHECK_SLICE_SPEF_slow ?= $(dir $(CHECK_SLICE_REPORT))parasitics/SS.spef
CHECK_SLICE_SPEF_fast ?= $(dir $(CHECK_SLICE_REPORT))parasitics/FF.spef
CHECK_TOP_SPEF_slow ?= $(dir $(CHECK_TOP_REPORT))parasitics/SS.spef
CHECK_TOP_SPEF_fast ?= $(dir $(CHECK_TOP_REPORT))parasitics/FF.spef
else
CHECK_SLICE_NETLIST ?= $(HIZ_CHECKS)/$(CHECK_STAGE)/hiz_slice.v
CHECK_TOP_NETLIST ?= $(HIZ_CHECKS)/$(CHECK_STAGE)/hiz_top.v
CHECK_SLICE_SPEF_slow ?= $(HIZ_CHECKS)/$(CHECK_STAGE)/hiz_slice.spef
CHECK_SLICE_SPEF_fast ?= $(CHECK_SLICE_SPEF_slow)
CHECK_TOP_SPEF_slow ?= $(HIZ_CHECKS)/$(CHECK_STAGE)/hiz_top.spef
CHECK_TOP_SPEF_fast ?= $(CHECK_TOP_SPEF_slow)
endif

# flat timing corners and modes, one session each
CHECK_CORNERS ?= slow fast
CHECK_MODES ?= func:$(HIZ_ROOT)/flow/sdc/hiz_top.sdc shift:$(HIZ_ROOT)/flow/sdc/hiz_top_shift.sdc

# openroad in a level's flow environment, and sta there for the flat hierarchy
hiz_check = $(call hiz_orfs,$(1)) run NUM_CORES=$(HIZ_CHECK_CORES) LOG_DIR=$(HIZ_CHECKS)/logs \
  RUN_SCRIPT=$(HIZ_ROOT)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3)
hiz_flat = $(call hiz_check,hiz_top,$(1),$(2)) OPENROAD_CMD='sta -exit -no_init -threads $(HIZ_CHECK_CORES)' \
  HIZ_LIBERTY_DIR=$(HIZ_CHECKS)/liberty \
  HIZ_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) HIZ_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  HIZ_SLICE_SPEF=$(CHECK_SLICE_SPEF_$(3)) HIZ_TOP_SPEF=$(CHECK_TOP_SPEF_$(3)) HIZ_CORNER=$(3)

# every corner and mode is run, and the target fails if one of them did
hiz_flat_all = failures=0; \
  $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES), \
    $(call hiz_flat,$(1),$(2)_$(corner)_$(firstword $(subst :, ,$(mode))),$(corner)) \
      HIZ_MODE=$(firstword $(subst :, ,$(mode))) HIZ_SDC=$(lastword $(subst :, ,$(mode))) || failures=$$((failures + 1));)) \
  test $$failures -eq 0

# a check on a bad input must fail, and with the expected line
hiz_expect_failure = status=$$?; grep -E '^(FAIL|pass|Error)' $(1); \
  test $$status -ne 0 && grep -q -E '$(2)' $(1) && echo "failed as expected: $(2)"

.PHONY: checks checks-bad check-views slvt-share slvt-share-bad utilization utilization-bad \
  channel-width channel-width-bad clock-tree clock-tree-bad flat-timing flat-timing-bad spef-ground-bad ir-sum ir-sum-bad ir-sum-own-bad \
  ir-flat ir-flat-bad short-edges short-edges-bad floorplan-final guides-bad eco-gate-bad

checks:
	failures=0; \
	for check in slvt-share utilization channel-width clock-tree flat-timing ir-sum ir-flat short-edges floorplan-final; do \
	  $(MAKE) --no-print-directory $$check || failures=$$((failures + 1)); \
	done; \
	test $$failures -eq 0

checks-bad: slvt-share-bad utilization-bad channel-width-bad clock-tree-bad flat-timing-bad spef-ground-bad ir-sum-bad ir-sum-own-bad ir-flat-bad \
  short-edges-bad guides-bad eco-gate-bad

# netlists and estimated parasitics of a stage before routing, in place of the final ones
check-views:
	$(call hiz_check,hiz_slice,stage_views,stage_views_slice_$(CHECK_STAGE)) HIZ_ODB=$(CHECK_SLICE_ODB) HIZ_VIEWS_DIR=$(HIZ_CHECKS)/$(CHECK_STAGE)
	$(call hiz_check,hiz_top,stage_views,stage_views_top_$(CHECK_STAGE)) HIZ_ODB=$(CHECK_TOP_ODB) HIZ_VIEWS_DIR=$(HIZ_CHECKS)/$(CHECK_STAGE)

# SLVT share
slvt-share:
	$(call hiz_check,hiz_slice,slvt_share,slvt_share_slice) HIZ_ODB=$(CHECK_SLICE_ODB)
	$(call hiz_check,hiz_top,slvt_share,slvt_share_top) HIZ_ODB=$(CHECK_TOP_ODB) HIZ_SLICE_ODB=$(CHECK_SLICE_ODB)

slvt-share-bad:
	$(call hiz_check,hiz_slice,faults,fault_slvt) HIZ_ODB=$(CHECK_SLICE_ODB) \
	  HIZ_FAULT=slvt HIZ_FAULT_ODB=$(HIZ_CHECKS)/bad/hiz_slice_slvt.odb
	$(call hiz_check,hiz_top,slvt_share,slvt_share_bad) HIZ_ODB=$(CHECK_TOP_ODB) \
	  HIZ_SLICE_ODB=$(HIZ_CHECKS)/bad/hiz_slice_slvt.odb > $(HIZ_CHECKS)/bad/slvt_share.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/slvt_share.out,^FAIL hiz_slice own)

# starting utilization
utilization:
	$(call hiz_check,hiz_slice,utilization,utilization_slice) HIZ_ODB=$(CHECK_SLICE_FLOORPLAN)
	$(call hiz_check,hiz_top,utilization,utilization_top) HIZ_ODB=$(CHECK_TOP_FLOORPLAN) HIZ_UTILIZATION=

utilization-bad:
	$(call hiz_check,hiz_slice,faults,fault_core) HIZ_ODB=$(CHECK_SLICE_FLOORPLAN) \
	  HIZ_FAULT=core_widened HIZ_FAULT_ODB=$(HIZ_CHECKS)/bad/hiz_slice_core_widened.odb
	$(call hiz_check,hiz_slice,utilization,utilization_bad) HIZ_ODB=$(HIZ_CHECKS)/bad/hiz_slice_core_widened.odb \
	  > $(HIZ_CHECKS)/bad/utilization.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/utilization.out,^FAIL utilization)

# channels between the slices
channel-width:
	$(call hiz_check,hiz_top,channel_width,channel_width) HIZ_ODB=$(CHECK_TOP_ODB)

channel-width-bad:
	$(call hiz_check,hiz_top,faults,fault_slice_moved) HIZ_ODB=$(CHECK_TOP_ODB) \
	  HIZ_FAULT=slice_moved HIZ_FAULT_ODB=$(HIZ_CHECKS)/bad/hiz_top_slice_moved.odb
	$(call hiz_check,hiz_top,channel_width,channel_width_bad) HIZ_ODB=$(HIZ_CHECKS)/bad/hiz_top_slice_moved.odb \
	  > $(HIZ_CHECKS)/bad/channel_width.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/channel_width.out,^FAIL u_slice2 +to u_slice3)

# insertion delay and skew over the flat hierarchy
clock-tree:
	$(call hiz_flat_all,clock_tree,clock_tree)

# the slice's parasitics cut off after half of its nets
clock-tree-bad:
	mkdir -p $(HIZ_CHECKS)/bad
	nets=$$(grep -c '^\*D_NET' $(CHECK_SLICE_SPEF_slow)); \
	  awk -v keep=$$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' $(CHECK_SLICE_SPEF_slow) > $(HIZ_CHECKS)/bad/hiz_slice_half.spef
	$(call hiz_flat,clock_tree,clock_tree_bad,slow) HIZ_MODE=func HIZ_SDC=$(HIZ_ROOT)/flow/sdc/hiz_top.sdc \
	  HIZ_SLICE_SPEF=$(HIZ_CHECKS)/bad/hiz_slice_half.spef > $(HIZ_CHECKS)/bad/clock_tree.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/clock_tree.out,loaded nets lack parasitics)

# flat setup and hold
flat-timing:
	$(call hiz_flat_all,flat_timing,flat_timing)

# the core clock at three times its frequency
flat-timing-bad:
	mkdir -p $(HIZ_CHECKS)/bad
	sed 's/^set clk_period 1041.6$$/set clk_period 347.2/' $(HIZ_ROOT)/flow/sdc/hiz_top.sdc > $(HIZ_CHECKS)/bad/hiz_top_fast.sdc
	! cmp -s $(HIZ_ROOT)/flow/sdc/hiz_top.sdc $(HIZ_CHECKS)/bad/hiz_top_fast.sdc
	$(call hiz_flat,flat_timing,flat_timing_bad,slow) HIZ_MODE=func HIZ_SDC=$(HIZ_CHECKS)/bad/hiz_top_fast.sdc \
	  > $(HIZ_CHECKS)/bad/flat_timing.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/flat_timing.out,^FAIL worst setup slack)

# the grounded copy that the flat checks read, from a SPEF whose first coupling capacitor joins two other nets
spef-ground-bad:
	mkdir -p $(HIZ_CHECKS)/bad
	awk '/^\*CAP/ { cap = 1 } /^\*RES/ { cap = 0 } cap && NF == 4 && !done { $$2 = "*999999998:1"; $$3 = "*999999999:1"; done = 1 } { print }' \
	  $(CHECK_SLICE_SPEF_slow) > $(HIZ_CHECKS)/bad/hiz_slice_foreign.spef
	! cmp -s $(CHECK_SLICE_SPEF_slow) $(HIZ_CHECKS)/bad/hiz_slice_foreign.spef
	python3 $(HIZ_ROOT)/scripts/spef_ground.py $(HIZ_CHECKS)/bad/hiz_slice_foreign.spef $(HIZ_CHECKS)/bad/hiz_slice_grounded.spef \
	  > $(HIZ_CHECKS)/bad/spef_ground.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/spef_ground.out,^Error: .*coupling capacitor with no node on net)

# static IR drop of both levels together
ir-sum:
	python3 $(HIZ_ROOT)/scripts/ir_sum.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT)

# static IR drop of the whole hierarchy in one analysis, one rail a session, from the two levels' sign-off runs
HIZ_IR_RAILS ?= VDD VSS
ir_flat_run = $(call hiz_check,hiz_slice,ir_flat,ir_flat_$(1)$(2)) HIZ_IR_NET=$(1) HIZ_IR_SUPPLY=0.63 \
  HIZ_IR_LIMIT=3.0 HIZ_IR_TOP_SHARE=1.0 HIZ_IR_OUT=$(HIZ_CHECKS)/ir_flat$(2) \
  HIZ_IR_TOP=$(dir $(CHECK_TOP_REPORT)) HIZ_IR_SLICE=$(dir $(CHECK_SLICE_REPORT))

ir-flat:
	failures=0; \
	for rail in $(HIZ_IR_RAILS); do \
	  $(call ir_flat_run,$$rail) || failures=$$((failures + 1)); \
	done; \
	test $$failures -eq 0

# the slice's instances at forty times their power in a copy of its ir script
ir-flat-bad:
	mkdir -p $(HIZ_CHECKS)/bad/ir_flat_slice/ir
	awk '/^set ::so::watts / { line = $$0; out = ""; \
	    while (match(line, /"[0-9.]+(e-?[0-9]+)?"/)) { \
	      out = out substr(line, 1, RSTART - 1) "\"" substr(line, RSTART + 1, RLENGTH - 2) * 40 "\""; \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } { print }' \
	  $(dir $(CHECK_SLICE_REPORT))ir/VDD.tcl > $(HIZ_CHECKS)/bad/ir_flat_slice/ir/VDD.tcl
	! cmp -s $(dir $(CHECK_SLICE_REPORT))ir/VDD.tcl $(HIZ_CHECKS)/bad/ir_flat_slice/ir/VDD.tcl
	$(call hiz_check,hiz_slice,ir_flat,ir_flat_bad) HIZ_IR_NET=VDD HIZ_IR_SUPPLY=0.63 \
	  HIZ_IR_LIMIT=3.0 HIZ_IR_TOP_SHARE=1.0 HIZ_IR_OUT=$(HIZ_CHECKS)/bad/ir_flat \
	  HIZ_IR_TOP=$(dir $(CHECK_TOP_REPORT)) HIZ_IR_SLICE=$(HIZ_CHECKS)/bad/ir_flat_slice/ \
	  > $(HIZ_CHECKS)/bad/ir_flat.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/ir_flat.out,^FAIL VDD u_slice)

# the slice's VDD drop raised to 20 mV in a copy of its report
ir-sum-bad:
	mkdir -p $(HIZ_CHECKS)/bad
	jq -e '(.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= sub("[0-9.eE+-]+ mV"; "20 mV")' \
	  $(CHECK_SLICE_REPORT) > $(HIZ_CHECKS)/bad/hiz_slice_report.json
	python3 $(HIZ_ROOT)/scripts/ir_sum.py --slice $(HIZ_CHECKS)/bad/hiz_slice_report.json --top $(CHECK_TOP_REPORT) \
	  > $(HIZ_CHECKS)/bad/ir_sum.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/ir_sum.out,^FAIL VDD hiz_slice)

# a cell of the top's own 20 mV below VDD in a copy of its voltages
ir-sum-own-bad:
	mkdir -p $(HIZ_CHECKS)/bad/ir
	cp $(dir $(CHECK_TOP_REPORT))ir/VSS.voltage.csv $(HIZ_CHECKS)/bad/ir/
	awk -F, -v OFS=, 'NR == 2 && $$1 !~ /^u_slice/ { $$6 = 0.68 } { print }' $(dir $(CHECK_TOP_REPORT))ir/VDD.voltage.csv \
	  > $(HIZ_CHECKS)/bad/ir/VDD.voltage.csv
	! cmp -s $(dir $(CHECK_TOP_REPORT))ir/VDD.voltage.csv $(HIZ_CHECKS)/bad/ir/VDD.voltage.csv
	python3 $(HIZ_ROOT)/scripts/ir_sum.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT) \
	  --top-voltages $(HIZ_CHECKS)/bad/ir > $(HIZ_CHECKS)/bad/ir_sum_own.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/ir_sum_own.out,^FAIL VDD hiz_top)

# the floorplan checks on both final layouts, pin widths among them, since sign-off's DRC runs on a sample of windows
FLOORPLAN_SLICE_VARIANT ?= $(HIZ_SLICE_LAYOUT)
FLOORPLAN_TOP_VARIANT ?= $(HIZ_TOP_LAYOUT)
floorplan-final:
	$(MAKE) --no-print-directory slice-check HIZ_STAGE=6_final FLOW_VARIANT=$(FLOORPLAN_SLICE_VARIANT) \
	  HIZ_FLOORPLAN_ODB=$(CHECK_SLICE_FLOORPLAN); slice=$$?; \
	  $(MAKE) --no-print-directory top-check HIZ_STAGE=6_final FLOW_VARIANT=$(FLOORPLAN_TOP_VARIANT); \
	  test $$? -eq 0 -a $$slice -eq 0

# spacing at the short edges of M2 and M3 over the whole of both final layouts
short_edges_deck = klayout -b -r scripts/short_edges.drc -rd input=$(1) -rd top_cell=$(2) -rd report=$(3)

short-edges:
	mkdir -p $(HIZ_CHECKS)
	$(call short_edges_deck,$(CHECK_SLICE_ODB:.odb=.gds),hiz_slice,$(HIZ_CHECKS)/short_edges_slice.lyrdb)
	$(call short_edges_deck,$(CHECK_TOP_ODB:.odb=.gds),hiz_top,$(HIZ_CHECKS)/short_edges_top.lyrdb)
	python3 scripts/short_edges.py judge $(HIZ_CHECKS)/short_edges_slice.lyrdb hiz_slice; slice=$$?; \
	  python3 scripts/short_edges.py judge $(HIZ_CHECKS)/short_edges_top.lyrdb hiz_top; \
	  test $$? -eq 0 -a $$slice -eq 0

short-edges-bad:
	mkdir -p $(HIZ_CHECKS)/bad
	python3 scripts/short_edges.py case $(HIZ_CHECKS)/bad/short_edges.gds
	$(call short_edges_deck,$(HIZ_CHECKS)/bad/short_edges.gds,short_edges_case,$(HIZ_CHECKS)/bad/short_edges.lyrdb)
	python3 scripts/short_edges.py expect $(HIZ_CHECKS)/bad/short_edges.lyrdb
	python3 scripts/short_edges.py judge $(HIZ_CHECKS)/bad/short_edges.lyrdb short_edges_case > $(HIZ_CHECKS)/bad/short_edges.out; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/short_edges.out,^FAIL short_edges_case spacing)

# guides that reach every pin, which an ECO round needs at its start: the slice's routed layout passes, a copy with
# cells moved out of their nets' guides fails, and the round's guide renewal mends that copy
GUIDES_ODB ?= $(call hiz_results,hiz_slice)/5_route.odb
guides-bad:
	mkdir -p $(HIZ_CHECKS)/bad
	$(call hiz_check,hiz_slice,guide_check,guide_check_routed) HIZ_ODB=$(GUIDES_ODB)
	$(call hiz_check,hiz_slice,faults,fault_cells_moved) HIZ_ODB=$(GUIDES_ODB) \
	  HIZ_FAULT=cells_moved HIZ_FAULT_ODB=$(HIZ_CHECKS)/bad/hiz_slice_cells_moved.odb
	$(call hiz_check,hiz_slice,guide_check,guide_check_bad) HIZ_ODB=$(HIZ_CHECKS)/bad/hiz_slice_cells_moved.odb \
	  > $(HIZ_CHECKS)/bad/guides.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/guides.out,^FAIL guides hiz_slice: [0-9]+ nets have a pin outside)
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/guides.tcl,guides_cells_moved) LOG_DIR=$(HIZ_CHECKS)/logs \
	  HIZ_ECO_START=$(HIZ_CHECKS)/bad/hiz_slice_cells_moved.odb HIZ_ECO_GUIDES=$(HIZ_CHECKS)/bad/guides_cells_moved.txt \
	  > $(HIZ_CHECKS)/bad/guides_renewed.out 2>&1; \
	  status=$$?; grep '^guides:' $(HIZ_CHECKS)/bad/guides_renewed.out; \
	  test $$status -eq 0 && grep -q -E '^guides: wrote new guides of [1-9][0-9]* nets .*; 0 nets still miss a pin' $(HIZ_CHECKS)/bad/guides_renewed.out

# the ECO rounds' routing gate on a round's report that holds markers which the start's report lacks: each counts
# as the round's own, and a missing or unreadable start report stops the gate
eco-gate-bad:
	openroad -no_init -exit $(HIZ_ROOT)/tests/eco_gate/test.tcl
