# stages are redone by the content of their inputs and never by file dates, because a fresh checkout
# or rewritten slice views would otherwise restart the flow from synthesis
HIZ_STAGE_SH := $(HIZ_ROOT)/flow/stage.sh

# stages in order, each named by its result
hiz_stages := synth floorplan gp place cts grt route final
hiz_result_synth := 1_synth
hiz_result_floorplan := 2_floorplan
hiz_result_gp := 3_3_place_gp
hiz_result_place := 3_place
hiz_result_cts := 4_cts
hiz_result_grt := 5_1_grt
hiz_result_route := 5_route
hiz_result_final := 6_final

# ORFS steps of each stage, run without its date checks
hiz_do_synth := do-yosys-canonicalize do-yosys do-1_synth
hiz_do_floorplan := do-floorplan
hiz_do_gp := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
hiz_do_place := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
hiz_do_cts := do-cts
hiz_do_grt := do-5_1_grt
hiz_do_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
hiz_do_final := do-finish do-gds

# configuration variables that name the files each stage reads
hiz_hooks = $(foreach step,$(1),PRE_$(step)_TCL POST_$(step)_TCL)
hiz_reads_synth := VERILOG_FILES SDC_FILE SYNTH_CANONICALIZE_TCL $(call hiz_hooks,SYNTH)
hiz_reads_floorplan := FOOTPRINT FOOTPRINT_TCL IO_CONSTRAINTS MACRO_PLACEMENT MACRO_PLACEMENT_TCL PDN_TCL FASTROUTE_TCL \
  $(call hiz_hooks,FLOORPLAN MACRO_PLACE TAPCELL PDN)
hiz_reads_gp := $(call hiz_hooks,GLOBAL_PLACE_SKIP_IO IO_PLACEMENT GLOBAL_PLACE)
hiz_reads_place := $(call hiz_hooks,RESIZE DETAIL_PLACE)
hiz_reads_cts := $(call hiz_hooks,CTS)
hiz_reads_grt := FASTROUTE_TCL $(call hiz_hooks,GLOBAL_ROUTE)
hiz_reads_route := $(call hiz_hooks,DETAIL_ROUTE FILLCELL)
hiz_reads_final := $(call hiz_hooks,DENSITY_FILL FINAL_REPORT)

# synthesis also reads the whole level folder, so any edit of config.mk redoes the level
hiz_folder_files = $(wildcard $(HIZ_ROOT)/flow/$(1)/*) $(HIZ_ROOT)/flow/clock_tree.mk

# a redone slice stage also renews the closing round and the views, which may come from any stage
hiz_later_hiz_slice = $(hiz_slice_final)/6_final.stamp $(HIZ_SLICE_VIEWS)/hiz_slice.stamp

# the slice run that the top is built against, compared by content at every top stage
hiz_slice_files = $(HIZ_SLICE_VIEWS)/hiz_slice.stamp $(HIZ_SLICE_VIEWS)/hiz_slice.lef \
  $(addprefix $(HIZ_SLICE_VIEWS)/hiz_slice_,slow.lib fast.lib typical.lib) $(hiz_slice_final)/6_final.gds

hiz_before = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(if $(word 2,$(2)),$(call hiz_before,$(1),$(wordlist 2,99,$(2)))))
hiz_after = $(if $(2),$(if $(filter $(1),$(firstword $(2))),$(wordlist 2,99,$(2)),$(call hiz_after,$(1),$(wordlist 2,99,$(2)))))
hiz_stamp = $(call hiz_results,$(1))/$(hiz_result_$(2)).stamp

hiz_settings = setting=NUM_CORES=$(HIZ_CORES) 'setting=DONT_USE_CELLS=$(HIZ_DONT_USE)'

hiz_stage_args = root=$(HIZ_ROOT) label='$(1) $(hiz_result_$(2))' stamp=$(call hiz_stamp,$(1),$(2)) \
  result='$(call hiz_results,$(1))/$(hiz_result_$(2)).odb $(if $(filter final,$(2)),$(call hiz_results,$(1))/6_final.gds)' \
  $(if $(call hiz_before,$(2),$(hiz_stages)),previous=$(call hiz_stamp,$(1),$(call hiz_before,$(2),$(hiz_stages)))) \
  later='$(foreach stage,$(call hiz_after,$(2),$(hiz_stages)),$(call hiz_stamp,$(1),$(stage))) $(hiz_later_$(1))' \
  config=$(HIZ_ROOT)/flow/$(1)/config.mk variables='$(hiz_reads_$(2))' \
  inputs='$(if $(filter synth,$(2)),$(call hiz_folder_files,$(1)))' \
  $(hiz_settings) $(if $(filter hiz_top,$(1)),slice='$(hiz_slice_files)')

# stamp file, its check arguments, the commands that redo the stage
hiz_staged = @$(HIZ_STAGE_SH) check $(2) || { test $$? -eq 3 && $(3) && $(HIZ_STAGE_SH) record stamp=$(1); }

# level, stage, commands after the ORFS steps
# synthesis first removes the clock period file, which ORFS would otherwise renew only by date
hiz_stage = $(call hiz_staged,$(call hiz_stamp,$(1),$(2)),$(call hiz_stage_args,$(1),$(2)), \
  $(if $(filter synth,$(2)),rm -f $(call hiz_results,$(1))/clock_period.txt &&) \
  $(call hiz_orfs,$(1)) $(hiz_do_$(2)) $(if $(3),&& $(3)))

# the views are stamped like a stage, so that the top's stamps name the slice run that they came from
hiz_views_stage = $(or $(HIZ_STAGE),6_final)
hiz_views_variant = $(if $(HIZ_STAGE),base,$(HIZ_SLICE_LAYOUT))
hiz_views_args = root=$(HIZ_ROOT) label='hiz_slice views' stamp=$(HIZ_SLICE_VIEWS)/hiz_slice.stamp \
  result='$(filter-out %.stamp %.gds,$(hiz_slice_files))' \
  previous=$(HIZ_BUILD)/hiz_slice/results/asap7/hiz_slice/$(hiz_views_variant)/$(hiz_views_stage).stamp \
  config=$(HIZ_ROOT)/flow/hiz_slice/config.mk variables=SDC_FILE inputs=$(HIZ_ROOT)/flow/scripts/slice_views.tcl \
  $(hiz_settings) setting=HIZ_SPEF=$(if $(HIZ_STAGE),none,$(HIZ_SLICE_LAYOUT)/6_final.spef)

# refuse a top stage built against other slice views or GDS than the present ones
hiz_slice_match = $(HIZ_STAGE_SH) match label='hiz_top $(1)' stamp=$(call hiz_results,hiz_top)/$(1).stamp slice='$(hiz_slice_files)'
