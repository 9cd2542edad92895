HIZ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HIZ_BUILD := $(HIZ_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

# runs repeat only at a fixed thread count, so the environment cannot change it
HIZ_CORES := 8

# the platform overwrites DONT_USE_CELLS, so the full list goes on the command line
# DFFHQx4 has no scan twin, and flops are swapped for scan flops after synthesis
HIZ_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the slice's abstract, which the top reads as a macro
HIZ_SLICE_VIEWS := $(HIZ_BUILD)/hiz_slice/views

# the slice layout that is signed off and that the top places: the closing ECO round on the routed slice
HIZ_SLICE_LAYOUT := closure
hiz_slice_final = $(HIZ_BUILD)/hiz_slice/results/asap7/hiz_slice/$(HIZ_SLICE_LAYOUT)

# the top layout that is signed off: the last of the five closing rounds on the routed top
HIZ_TOP_LAYOUT := closure5
hiz_top_final = $(HIZ_BUILD)/hiz_top/results/asap7/hiz_top/$(HIZ_TOP_LAYOUT)

hiz_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(HIZ_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(HIZ_BUILD)/$(1) \
  NUM_CORES=$(HIZ_CORES) \
  DONT_USE_CELLS='$(HIZ_DONT_USE)' \
  HIZ_SLICE_VIEWS=$(HIZ_SLICE_VIEWS) \
  HIZ_SLICE_GDS=$(hiz_slice_final)/6_final.gds

hiz_results = $(HIZ_BUILD)/$(1)/results/asap7/$(1)/base

# openroad session on a stage database, with the flow's environment
hiz_run = $(call hiz_orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

include $(HIZ_ROOT)/flow/stages.mk
include $(HIZ_ROOT)/flow/eco.mk
include $(HIZ_ROOT)/flow/handoff.mk

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final \
  slice-ci slice-check slice-check-bad slice-outline slice-report slice-views slice-clean \
  top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final top-slice-match \
  top-check top-report top-clean slice-image top-image

# slice
slice-synth:
	$(call hiz_stage,hiz_slice,synth,$(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/count_cells.tcl,count_cells) HIZ_STAGE=1_synth)

slice-outline: slice-synth
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/slice_outline.tcl,slice_outline)

slice-floorplan: slice-synth
	$(call hiz_stage,hiz_slice,floorplan)

slice-gp: slice-floorplan
	$(call hiz_stage,hiz_slice,gp)

slice-place: slice-gp
	$(call hiz_stage,hiz_slice,place)

slice-cts: slice-place
	$(call hiz_stage,hiz_slice,cts)

slice-grt: slice-cts
	$(call hiz_stage,hiz_slice,grt)

slice-route: slice-grt
	$(call hiz_stage,hiz_slice,route)

slice-final: slice-route
	$(call hiz_stage,hiz_slice,final)

slice-check:
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/scripts/check_floorplan.tcl,check_floorplan) HIZ_STAGE=$(or $(HIZ_STAGE),3_place)

# the checker must reject a slice whose first bank macro is turned, one with a chain too few, one with a flop
# off its chain and one with a clock pin two tracks wide, each on the verdict that the break concerns
hiz_check_fails = ! $(call hiz_run,hiz_slice,$(HIZ_ROOT)/scripts/check_floorplan.tcl,check_floorplan_bad) HIZ_STAGE=$(1) \
  > $(HIZ_BUILD)/hiz_slice/check_bad.txt; status=$$?; cat $(HIZ_BUILD)/hiz_slice/check_bad.txt; \
  test $$status -eq 0 && grep -q '^FAIL $(2)' $(HIZ_BUILD)/hiz_slice/check_bad.txt

slice-check-bad:
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/turn_macro.tcl,turn_macro) HIZ_STAGE=3_3_place_gp
	$(call hiz_check_fails,3_3_place_gp_turned,macro arrangement)
	for break in join off; do \
	  $(call hiz_run,hiz_slice,$(HIZ_ROOT)/scripts/scan_chain_break.tcl,scan_chain_break_$$break) HIZ_STAGE=3_3_place_gp \
	    HIZ_SCAN_BREAK=$$break || exit 1; \
	done
	$(call hiz_check_fails,3_3_place_gp_scan_join,scan flops and chains)
	$(call hiz_check_fails,3_3_place_gp_scan_off,scan flops and chains)
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/widen_pin.tcl,widen_pin) HIZ_STAGE=3_3_place_gp
	$(call hiz_check_fails,3_3_place_gp_pin_wide,pin widths)

# landing check: synthesis to global placement, then the floorplan and constraint checks in both modes
slice-ci: slice-gp
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/scripts/check_floorplan.tcl,check_floorplan) HIZ_STAGE=3_3_place_gp; \
	  functional=$$?; \
	  $(call hiz_run,hiz_slice,$(HIZ_ROOT)/scripts/check_floorplan.tcl,check_floorplan_shift) HIZ_STAGE=3_3_place_gp \
	    HIZ_CHECK_SDC=$(HIZ_ROOT)/flow/sdc/hiz_slice_shift.sdc; \
	  test $$functional -eq 0 -a $$? -eq 0

slice-report:
	$(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/report_place.tcl,report_place) HIZ_STAGE=$(or $(HIZ_STAGE),3_place)

# abstract for the top, one corner a session; from the closing round's layout with its parasitics unless
# a stage of the flow is named
hiz_views_write = for corner in slow fast typical; do \
  $(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/slice_views.tcl,slice_views_$$corner) \
    FLOW_VARIANT=$(hiz_views_variant) HIZ_STAGE=$(hiz_views_stage) HIZ_CORNER=$$corner HIZ_VIEWS=$(HIZ_SLICE_VIEWS) \
    $(if $(HIZ_STAGE),,HIZ_SPEF=$(hiz_slice_final)/6_final.spef) || exit 1; \
  done

slice-views:
	$(call hiz_staged,$(HIZ_SLICE_VIEWS)/hiz_slice.stamp,$(hiz_views_args),$(hiz_views_write))

slice-clean:
	rm -rf $(HIZ_BUILD)/hiz_slice

$(HIZ_SLICE_VIEWS)/hiz_slice_slow.lib:
	$(MAKE) -f $(HIZ_ROOT)/flow/flow.mk slice-closure slice-views

# top, against the slice views and GDS present at each stage
top-synth: $(HIZ_SLICE_VIEWS)/hiz_slice_slow.lib
	$(call hiz_stage,hiz_top,synth,$(call hiz_run,hiz_top,$(HIZ_ROOT)/flow/scripts/count_cells.tcl,count_cells) HIZ_STAGE=1_synth)

top-floorplan: top-synth
	$(call hiz_stage,hiz_top,floorplan)

top-gp: top-floorplan
	$(call hiz_stage,hiz_top,gp)

top-place: top-gp
	$(call hiz_stage,hiz_top,place)

top-cts: top-place
	$(call hiz_stage,hiz_top,cts)

top-grt: top-cts
	$(call hiz_stage,hiz_top,grt)

top-route: top-grt
	$(call hiz_stage,hiz_top,route)

top-final: top-route
	$(call hiz_stage,hiz_top,final)

# the named top stage, 6_final unless given, must have been built against the present slice views and GDS
top-slice-match:
	$(call hiz_slice_match,$(or $(HIZ_STAGE),6_final))

top-check:
	$(call hiz_run,hiz_top,$(HIZ_ROOT)/scripts/check_floorplan.tcl,check_floorplan) HIZ_STAGE=$(or $(HIZ_STAGE),3_place)

top-report:
	$(call hiz_run,hiz_top,$(HIZ_ROOT)/flow/scripts/report_place.tcl,report_place) HIZ_STAGE=$(or $(HIZ_STAGE),3_place)

top-clean:
	rm -rf $(HIZ_BUILD)/hiz_top

# placement pictures, written beside the stage's reports
slice-image:
	QT_QPA_PLATFORM=offscreen $(call hiz_run,hiz_slice,$(HIZ_ROOT)/flow/scripts/placement_image.tcl,placement_image) HIZ_STAGE=$(or $(HIZ_STAGE),3_place)

top-image:
	QT_QPA_PLATFORM=offscreen $(call hiz_run,hiz_top,$(HIZ_ROOT)/flow/scripts/placement_image.tcl,placement_image) HIZ_STAGE=$(or $(HIZ_STAGE),3_place)
