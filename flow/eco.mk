# timing ECO round on a routed level, written as a variant of its own beside base
ECO_VARIANT ?= eco1
ECO_REPAIRS ?= design setup hold
# touched: reroute the changed nets, and every net only if that leaves violations; all: every net at once
ECO_ROUTE ?= touched
# each round may change at most this share of the level's instances, in percent
ECO_LIMIT ?= 4
# core clock period of the revision, in ps; the 1.0 GHz revision's rounds give 1000
ECO_PERIOD ?=
# 1 lets a closing round of the base revision take buffers out; timing ECO rounds add and resize only
ECO_REMOVE_BUFFERS ?= 0
# list of resizes for the repair 'sizes', from scripts/eco_sizing.tcl
ECO_SIZES ?=

hiz_variant = $(HIZ_BUILD)/$(1)/results/asap7/$(1)/$(2)

# start database, sign-off's extraction of it and the constraints, by level unless given;
# a round starts from the signed-off layout of its level unless ECO_FROM names another variant
eco_from_hiz_slice = $(HIZ_SLICE_LAYOUT)
eco_from_hiz_top = $(HIZ_TOP_LAYOUT)
eco_start = $(or $(ECO_START),$(call hiz_variant,$(1),$(or $(ECO_FROM),$(eco_from_$(1))))/6_final.odb)
eco_parasitics = $(or $(ECO_PARASITICS),$(HIZ_BUILD)/signoff/$(1)/parasitics)
eco_sdc = $(or $(ECO_SDC),$(HIZ_ROOT)/flow/sdc/$(1).sdc)

# the slice views and GDS that the top reads, from the slice's own round when one is named
ECO_SLICE_VARIANT ?= $(HIZ_SLICE_LAYOUT)
ECO_SLICE_VIEWS = $(if $(filter $(HIZ_SLICE_LAYOUT),$(ECO_SLICE_VARIANT)),$(HIZ_SLICE_VIEWS),$(HIZ_BUILD)/hiz_slice/views_$(ECO_SLICE_VARIANT))
eco_top_slice = HIZ_SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
  ADDITIONAL_GDS=$(call hiz_variant,hiz_slice,$(ECO_SLICE_VARIANT))/6_final.gds

# new guides for the nets whose stored guides miss a pin, then the round in one openroad session, then the
# flow's own final report, netlist, DEF and GDS
eco_clock = $(if $(ECO_PERIOD),HIZ_CLOCK_PERIOD=$(ECO_PERIOD))
eco_guides = $(call hiz_variant,$(1),$(ECO_VARIANT))/eco_guides.txt
eco_start_markers = $(call hiz_variant,$(1),$(ECO_VARIANT))/eco_start_markers.rpt
eco_round = mkdir -p $(call hiz_variant,$(1),$(ECO_VARIANT)) && \
  $(call hiz_run,$(1),$(HIZ_ROOT)/flow/scripts/start_markers.tcl,eco_start_markers) FLOW_VARIANT=$(ECO_VARIANT) $(2) \
    HIZ_ECO_START=$(call eco_start,$(1)) HIZ_ECO_START_MARKERS=$(call eco_start_markers,$(1)) && \
  $(call hiz_run,$(1),$(HIZ_ROOT)/flow/scripts/guides.tcl,eco_guides) FLOW_VARIANT=$(ECO_VARIANT) $(2) \
    HIZ_ECO_START=$(call eco_start,$(1)) HIZ_ECO_GUIDES=$(call eco_guides,$(1)) && \
  $(call hiz_run,$(1),$(HIZ_ROOT)/flow/scripts/eco.tcl,eco) FLOW_VARIANT=$(ECO_VARIANT) $(2) $(eco_clock) \
    HIZ_ECO_START=$(call eco_start,$(1)) HIZ_ECO_PARASITICS=$(call eco_parasitics,$(1)) HIZ_ECO_GUIDES=$(call eco_guides,$(1)) \
    HIZ_ECO_START_MARKERS=$(call eco_start_markers,$(1)) \
    HIZ_ECO_SDC=$(call eco_sdc,$(1)) HIZ_ECO_REPAIRS='$(ECO_REPAIRS)' HIZ_ECO_LIMIT=$(ECO_LIMIT) HIZ_ECO_ROUTE=$(ECO_ROUTE) \
    HIZ_ECO_REMOVE_BUFFERS=$(ECO_REMOVE_BUFFERS) $(if $(ECO_SIZES),HIZ_ECO_SIZES=$(ECO_SIZES)) && \
  cp $(call hiz_variant,$(1),$(ECO_VARIANT))/6_1_fill.sdc $(call hiz_variant,$(1),$(ECO_VARIANT))/6_final.sdc && \
  $(call hiz_orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT) $(2) $(eco_clock) do-6_report do-gds

.PHONY: slice-closure top-closure1 top-closure2 top-closure3 top-closure4 top-closure slice-eco slice-eco-views top-eco \
  top-eco-sizing eco-count eco-count-bad

# the base revision's closing round: sign-off's extraction of the routed slice, then a round on it for the
# last hold misses, which only the routed clock wires show (runs/slice-closure-1.rst)
slice_start_signoff = $(HIZ_BUILD)/signoff/hiz_slice.start
slice_closure_args = root=$(HIZ_ROOT) label='hiz_slice closing round' stamp=$(hiz_slice_final)/6_final.stamp \
  result='$(addprefix $(hiz_slice_final)/,6_final.odb 6_final.gds 6_final.spef 6_final.v)' \
  previous=$(call hiz_stamp,hiz_slice,final) later=$(HIZ_SLICE_VIEWS)/hiz_slice.stamp \
  config=$(HIZ_ROOT)/flow/hiz_slice/config.mk variables='SDC_FILE PRE_GLOBAL_ROUTE_TCL' \
  inputs='$(addprefix $(HIZ_ROOT)/flow/scripts/,eco.tcl eco_gate.tcl start_markers.tcl guides.tcl guide_cover.tcl) $(HIZ_ROOT)/scripts/eco_changes.tcl' \
  $(hiz_settings) setting=ECO_REPAIRS='design setup hold' setting=ECO_LIMIT=$(ECO_LIMIT) setting=ECO_ROUTE=all

slice-closure: slice-final
	$(call hiz_staged,$(hiz_slice_final)/6_final.stamp,$(slice_closure_args), \
	  cd $(HIZ_ROOT) && signoff run signoff/hiz_slice.toml -D layout=base --only parasitics -j $(HIZ_CORES) --out $(slice_start_signoff) && \
	  $(MAKE) --no-print-directory -f $(HIZ_ROOT)/flow/flow.mk slice-eco ECO_VARIANT=$(HIZ_SLICE_LAYOUT) ECO_FROM=base \
	    ECO_REPAIRS='design setup hold' ECO_ROUTE=all ECO_PARASITICS=$(slice_start_signoff)/parasitics)

slice-eco:
	$(call eco_round,hiz_slice)

# the top's closing rounds. The tree step balances the groups with placement parasitics, which the routed top
# missed by up to 85 ps, and placement repair left bus buffers in the north band, so the first round balances the
# groups again from sign-off's extraction and brings those buffers back beside their pins, then repairs slew,
# setup and hold and reroutes every net. Moved cells' nets have no extraction in that round, so a second round
# repairs from a fresh extraction. Both may take buffers out, hold buffers on the port paths among them. Both
# reroute every net: rerouting only the changed nets stopped on a pin without access point, and every later pass
# in that session stalled at 197 violations, where the same database routed to none in a session of its own
# (runs/top-closure-1.rst). The second round's new buffers are sized from estimated parasitics, and one that
# drives a net across a slice left 32 endpoints short, so a third round from a fresh extraction makes the drivers
# of the nets across the slice row the strongest buffers, repairs what is left, adds no removal, and reroutes only
# the changed nets (runs/top-closure-3.rst). Its slew repair again saw no wire on the nets that it made, so a fourth
# round mends the last slew misses alone, sized on sign-off's extraction or buffered from estimates
# (runs/top-closure-4.rst). That round gave two crossing nets twice the minimum width on M4 to M7, which the kit's
# width table does not allow, so a fifth round routes them again at the allowed widths (runs/top-closure-5.rst).
# In a clean build, a net that round 4 did not change came out of it 1.9 ps over the slew limit, so the fifth
# round mends slew as well (runs/top-closure-6.rst)
TOP_CLOSURE_LIMIT ?= 8
# a delay buffer beside its driver on the routed top, at the slow corner
export HIZ_PAD_STAGE_ROUTED = 20
# sign-off's extraction of the layout that round N starts from
top_round_signoff = $(HIZ_BUILD)/signoff/hiz_top.round$(1)
hiz_top_round = $(call hiz_variant,hiz_top,$(if $(filter 5,$(1)),$(HIZ_TOP_LAYOUT),$(top_round_variant_$(1))))
top_round_variant_1 = closure1
top_round_variant_2 = closure
top_round_variant_3 = closure3
top_round_variant_4 = closure4
top_round_from_1 = base
top_round_from_2 = closure1
top_round_from_3 = closure
top_round_from_4 = closure3
top_round_from_5 = closure4
top_round_previous_1 = $(call hiz_stamp,hiz_top,final)
top_round_previous_2 = $(call hiz_top_round,1)/6_final.stamp
top_round_previous_3 = $(call hiz_top_round,2)/6_final.stamp
top_round_previous_4 = $(call hiz_top_round,3)/6_final.stamp
top_round_previous_5 = $(call hiz_top_round,4)/6_final.stamp
top_round_repairs_1 = clock strays design setup hold
top_round_repairs_2 = design setup hold
top_round_repairs_3 = crossings design setup hold
top_round_repairs_4 = crossings slews
top_round_repairs_5 = rules slews
top_round_route_1 = all
top_round_route_2 = all
top_round_route_3 = touched
top_round_route_4 = touched
top_round_route_5 = touched
top_round_removal_1 = 1
top_round_removal_2 = 1
top_round_removal_3 = 0
top_round_removal_4 = 0
top_round_removal_5 = 0
top_round_args = root=$(HIZ_ROOT) config=$(HIZ_ROOT)/flow/hiz_top/config.mk \
  variables='SDC_FILE PRE_GLOBAL_ROUTE_TCL HIZ_BLOCK_VIEW' \
  inputs='$(addprefix $(HIZ_ROOT)/flow/scripts/,eco.tcl eco_gate.tcl start_markers.tcl guides.tcl guide_cover.tcl clock_rebalance.tcl strays.tcl crossings.tcl slews.tcl repeaters.tcl sizes.tcl) $(HIZ_ROOT)/scripts/eco_changes.tcl' \
  $(hiz_settings) setting=ECO_LIMIT=$(TOP_CLOSURE_LIMIT) setting=ECO_ROUTE=$(top_round_route_$(1)) \
  setting=ECO_REMOVE_BUFFERS=$(top_round_removal_$(1)) slice='$(hiz_slice_files)' \
  label='hiz_top closing round $(1)' stamp=$(call hiz_top_round,$(1))/6_final.stamp \
  result='$(addprefix $(call hiz_top_round,$(1))/,6_final.odb 6_final.gds 6_final.spef 6_final.v)' \
  previous=$(top_round_previous_$(1)) setting=ROUND$(1)_REPAIRS='$(top_round_repairs_$(1))'

# round N from sign-off's extraction of the layout before it; each round has its own stamp, so a stop between
# rounds resumes at the next
top_round = $(call hiz_staged,$(call hiz_top_round,$(1))/6_final.stamp,$(call top_round_args,$(1)), \
  cd $(HIZ_ROOT) && signoff run signoff/hiz_top.toml -D layout=$(top_round_from_$(1)) --only parasitics -j $(HIZ_CORES) \
    --out $(call top_round_signoff,$(1)) && \
  $(MAKE) --no-print-directory -f $(HIZ_ROOT)/flow/flow.mk top-eco ECO_VARIANT=$(notdir $(call hiz_top_round,$(1))) \
    ECO_FROM=$(top_round_from_$(1)) ECO_REPAIRS='$(top_round_repairs_$(1))' ECO_ROUTE=$(top_round_route_$(1)) \
    ECO_REMOVE_BUFFERS=$(top_round_removal_$(1)) ECO_LIMIT=$(TOP_CLOSURE_LIMIT) \
    ECO_PARASITICS=$(call top_round_signoff,$(1))/parasitics)

top-closure1: top-final
	$(call top_round,1)

top-closure2: top-closure1
	$(call top_round,2)

top-closure3: top-closure2
	$(call top_round,3)

top-closure4: top-closure3
	$(call top_round,4)

top-closure: top-closure4
	$(call top_round,5)

# slice abstract of a round, for the top's round
slice-eco-views:
	for corner in slow fast typical; do \
	  $(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/slice_views.tcl,slice_views_$$corner) FLOW_VARIANT=$(ECO_VARIANT) \
	    HIZ_STAGE=6_final HIZ_CORNER=$$corner HIZ_VIEWS=$(HIZ_BUILD)/hiz_slice/views_$(ECO_VARIANT) \
	    HIZ_SPEF=$(call hiz_variant,hiz_slice,$(ECO_VARIANT))/6_final.spef || exit 1; \
	done

top-eco:
	$(call eco_round,hiz_top,$(eco_top_slice))

# resizes for the repair 'sizes' of a top round, chosen at the slow corner and checked for hold at the fast one
ECO_SIZING_MARGIN ?= 3
ECO_SIZING_HOLD ?= 5
top-eco-sizing:
	mkdir -p $(dir $(ECO_SIZES))
	for corner in slow fast; do \
	  $(call hiz_run,hiz_top,$(HIZ_ROOT)/flow/scripts/eco_sizing.tcl,eco_sizing_$$corner) FLOW_VARIANT=$(ECO_VARIANT) \
	    $(eco_top_slice) $(eco_clock) HIZ_CORNER=$$corner HIZ_ECO_START=$(call eco_start,hiz_top) \
	    HIZ_ECO_PARASITICS=$(call eco_parasitics,hiz_top) HIZ_ECO_SDC=$(call eco_sdc,hiz_top) HIZ_ECO_SIZES=$(ECO_SIZES) \
	    HIZ_SIZING_MARGIN=$(ECO_SIZING_MARGIN) HIZ_SIZING_HOLD=$(ECO_SIZING_HOLD) || exit 1; \
	done

# instances changed by a round, against the limit
ECO_LEVEL ?= hiz_slice
ECO_COUNT_START ?= $(call eco_start,$(ECO_LEVEL))
ECO_COUNT_RESULT ?= $(call hiz_variant,$(ECO_LEVEL),$(ECO_VARIANT))/6_final.odb

eco-count:
	$(call hiz_check,$(ECO_LEVEL),eco_count,eco_count_$(ECO_LEVEL)) \
	  HIZ_ECO_START=$(ECO_COUNT_START) HIZ_ECO_RESULT=$(ECO_COUNT_RESULT) HIZ_ECO_LIMIT=$(ECO_LIMIT)

# a copy of the start with 5% of its cells swapped to another Vt
eco-count-bad:
	$(call hiz_check,$(ECO_LEVEL),faults,fault_vt_swapped) HIZ_ODB=$(ECO_COUNT_START) \
	  HIZ_FAULT=vt_swapped HIZ_FAULT_ODB=$(HIZ_CHECKS)/bad/$(ECO_LEVEL)_vt_swapped.odb
	$(call hiz_check,$(ECO_LEVEL),eco_count,eco_count_bad) HIZ_ECO_START=$(ECO_COUNT_START) \
	  HIZ_ECO_RESULT=$(HIZ_CHECKS)/bad/$(ECO_LEVEL)_vt_swapped.odb HIZ_ECO_LIMIT=$(ECO_LIMIT) \
	  > $(HIZ_CHECKS)/bad/eco_count.out 2>&1; \
	  $(call hiz_expect_failure,$(HIZ_CHECKS)/bad/eco_count.out,^FAIL eco_count $(ECO_LEVEL): [0-9.]+% of the instances changed)
