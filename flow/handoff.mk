# hand-off views of a revision (base or eco) into build/handoff/REVISION: GDS, DEF, netlist, sign-off's SPEF for
# each corner and an SDC for each mode of each level, and the slice's abstract and timing views;
# make handoff-update copies the small ones to views/REVISION, where sign-off's rebuilt check compares them
# with the next build, and lists the large ones in views/REVISION/manifest.txt
HANDOFF_REVISION ?= base
handoff_folder = $(HIZ_BUILD)/handoff/$(HANDOFF_REVISION)
handoff_committed = $(HIZ_ROOT)/views/$(HANDOFF_REVISION)

# layout variant, sign-off folder and slice views of each revision
handoff_variant_base_hiz_slice = $(HIZ_SLICE_LAYOUT)
handoff_variant_base_hiz_top = $(HIZ_TOP_LAYOUT)
handoff_variant_eco_hiz_slice = $(ECO_VARIANT)
handoff_variant_eco_hiz_top = $(or $(ECO_TOP_VARIANT),$(ECO_VARIANT))
handoff_signoff_base = $(HIZ_BUILD)/signoff/$(1)
handoff_signoff_eco = $(HIZ_BUILD)/signoff/$(1)_eco
handoff_views_base = $(HIZ_SLICE_VIEWS)
handoff_views_eco = $(HIZ_BUILD)/hiz_slice/views_$(ECO_VARIANT)
handoff_clock_eco = HIZ_CLOCK_PERIOD=1000

# the levels whose views are copied and committed
HANDOFF_LEVELS ?= hiz_slice hiz_top

# the run records whose layouts the views come from, for the manifest
handoff_run_base_hiz_slice = slice-closure-1
handoff_run_eco_hiz_slice = slice-eco-1
HANDOFF_RUN_hiz_slice ?= $(handoff_run_$(HANDOFF_REVISION)_hiz_slice)
HANDOFF_RUN_hiz_top ?= signoff-clean-5

handoff_variant = $(call hiz_variant,$(1),$(handoff_variant_$(HANDOFF_REVISION)_$(1)))
handoff_signoff = $(call handoff_signoff_$(HANDOFF_REVISION),$(1))
handoff_views = $(handoff_views_$(HANDOFF_REVISION))
handoff_large = $(1).gds $(1).def $(1).v $(1)_slow.spef $(1)_fast.spef
handoff_small_hiz_slice = hiz_slice.lef hiz_slice_slow.lib hiz_slice_fast.lib hiz_slice_func.sdc hiz_slice_shift.sdc
handoff_small_hiz_top = hiz_top_func.sdc hiz_top_shift.sdc

# layout and netlist of a level, then its constraints as sign-off reads them, one mode a session; these come
# before sign-off, whose rebuilt check compares the small ones with the committed views
handoff_level = mkdir -p $(handoff_folder) && \
  cp $(call handoff_variant,$(1))/6_final.gds $(handoff_folder)/$(1).gds && \
  cp $(call handoff_variant,$(1))/6_final.def $(handoff_folder)/$(1).def && \
  cp $(call handoff_variant,$(1))/6_final.v $(handoff_folder)/$(1).v \
  $(foreach mode,func shift,&& $(call hiz_run,$(1),$(HIZ_ROOT)/flow/scripts/handoff_sdc.tcl,handoff_sdc_$(HANDOFF_REVISION)_$(mode)) \
    HIZ_SLICE_VIEWS=$(handoff_views) $(handoff_clock_$(HANDOFF_REVISION)) HIZ_ODB=$(call handoff_variant,$(1))/6_final.odb \
    HIZ_SPEF=$(call handoff_variant,$(1))/6_final.spef HIZ_SDC=$(HIZ_ROOT)/flow/sdc/$(1)$(handoff_sdc_$(mode)).sdc \
    HIZ_SDC_OUT=$(handoff_folder)/$(1)_$(mode).sdc)
handoff_sdc_func =
handoff_sdc_shift = _shift

.PHONY: handoff handoff-slice handoff-top handoff-spef handoff-update

handoff-slice:
	$(call handoff_level,hiz_slice)
	cp $(addprefix $(handoff_views)/,hiz_slice.lef hiz_slice_slow.lib hiz_slice_fast.lib) $(handoff_folder)/

handoff-top:
	$(call handoff_level,hiz_top)

# sign-off's extraction of each level at the slow and fast corners, after its run
handoff-spef:
	mkdir -p $(handoff_folder)
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_signoff,$(level))/parasitics/SS.spef $(handoff_folder)/$(level)_slow.spef && \
	  cp $(call handoff_signoff,$(level))/parasitics/FF.spef $(handoff_folder)/$(level)_fast.spef &&) true

handoff: handoff-slice handoff-top handoff-spef

handoff-update:
	mkdir -p $(handoff_committed)
	cp $(addprefix $(handoff_folder)/,$(foreach level,$(HANDOFF_LEVELS),$(handoff_small_$(level)))) $(handoff_committed)/
	python3 $(HIZ_ROOT)/scripts/handoff_manifest.py --folder $(handoff_folder) --revision $(HANDOFF_REVISION) \
	  $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_RUN_$(level))) \
	  --output $(handoff_committed)/manifest.txt $(foreach level,$(HANDOFF_LEVELS),$(call handoff_large,$(level)))
