export HIZ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = hiz_top
export DESIGN_NICKNAME = hiz_top
export PLATFORM = asap7

# sources and constraints; the slices come in as their abstract
export VERILOG_FILES = $(addprefix $(HIZ_ROOT)/rtl/, \
  hiz_top.v \
  hiz_box_ingress.v \
  hiz_coarse_test.v \
  hiz_l2_ram.v \
  hiz_box_queue.v \
  hiz_queue_ram.v \
  hiz_dispatcher.v \
  hiz_combiner.v \
  hiz_result_merge.v \
  hiz_skid_buffer.v \
  hiz_port_accept.v \
  hiz_slice_port.v \
  hiz_axi_regs.v \
  hiz_counters.v \
  hiz_sequencer.v \
  hiz_clock_divider.v \
  hiz_clock_gate.v \
  hiz_reset_sync.v)
export VERILOG_INCLUDE_DIRS = $(HIZ_ROOT)/rtl
export HIZ_SCAN_FREE = 1
export SDC_FILE = $(HIZ_ROOT)/flow/sdc/hiz_top.sdc

# macros and the slice abstract
HIZ_SLICE_VIEWS ?= $(HIZ_ROOT)/build/hiz_slice/views
HIZ_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(HIZ_SLICE_VIEWS)/hiz_slice.lef
export ADDITIONAL_LIBS = $(HIZ_MACRO_LIBS) $(HIZ_SLICE_VIEWS)/hiz_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*
HIZ_SLICE_GDS ?= $(HIZ_ROOT)/build/hiz_slice/results/asap7/hiz_slice/closure/6_final.gds
export ADDITIONAL_GDS = $(HIZ_SLICE_GDS)

# corners, standard cells first so that their units hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HIZ_MACRO_LIBS) $(HIZ_SLICE_VIEWS)/hiz_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HIZ_MACRO_LIBS) $(HIZ_SLICE_VIEWS)/hiz_slice_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(HIZ_ROOT)/flow/scripts/synth_clock_gate.tcl

# floorplan: the die is derived from the slice abstract's size when the floorplan starts
# the channels between slices are narrowed to 8.2 um so that the top region can take 67.2 um within the
# 153,000 um2 ceiling; at 56.4 um its group maxima overflowed global route (runs/top-grt-3.rst)
export HIZ_TOP_REGION = 67.1
export HIZ_SLICE_CHANNEL = 8.1
export HIZ_STRIP = 20.52
export HIZ_NORTH_BAND = 8.64
export HIZ_MERGE_WIDTH = 17.28
export PRE_FLOORPLAN_TCL = $(HIZ_ROOT)/flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(HIZ_ROOT)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(HIZ_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HIZ_ROOT)/flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(HIZ_ROOT)/flow/scripts/top_regions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(HIZ_ROOT)/flow/scripts/top_channels.tcl
export PDN_TCL = $(HIZ_ROOT)/flow/scripts/pdn_top.tcl

# the top's own scan chains, on the ports after the slices' 32
export POST_GLOBAL_PLACE_TCL = $(HIZ_ROOT)/flow/scripts/scan_stitch.tcl
export HIZ_SCAN_CHAINS = 8
export HIZ_SCAN_FIRST_PORT = 32

# placement: one density for every region, just above the densest unit's share of its own region (the result
# merge's 41%), so that the coarse test and the combiner spread over their whole regions; at 0.60 they stood in
# clumps and their buses overflowed global route (runs/top-grt-4.rst)
# routability mode is not region-aware in this OpenROAD release, so it stays off
export PLACE_DENSITY = 0.45
# timing-driven placement resizes only for its net weights, since the buffers that it kept stood outside every region
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_RESIZE_TCL = $(HIZ_ROOT)/flow/scripts/top_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(HIZ_ROOT)/flow/scripts/top_regions_release.tcl
# repair puts some long-wire repeaters over the slices, and the nearest free rows are then the strip, a channel
# or the north band, up to 180 um away; the default reach of 100 rows left 12 of them unplaced (reach in um)
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 200}
export HOLD_SLACK_MARGIN = 10

# clock tree: the slices' clock pins are balanced by the insertion delay in their views
include $(HIZ_ROOT)/flow/clock_tree.mk
export HIZ_BLOCKS = hiz_slice
export HIZ_BLOCK_TREE_Y = 12.0
# trunk buffers 150 um apart: a BUFx16f stage costs about 45 ps for 100 um of wire at the slow corner, mostly
# its own delay, and about 60 ps for 150 um, so the slice clock pins come some 30 ps earlier (runs/top-grt-4.rst)
export HIZ_BLOCK_TREE_STEP = 150.0
export HIZ_BLOCK_VIEW = $(HIZ_SLICE_VIEWS)/hiz_slice_slow.lib
# registers in groups by area, each on a tap of the trunk, delayed to one arrival by buffers 60 um apart, about 35 ps each
export HIZ_CLOCK_GROUPS = 1
export HIZ_PAD_STAGE = 35
export HIZ_PAD_SPACING = 60.0
# SLVT cells with slack to spare go back to LVT after the repair that follows the tree
export HIZ_SLVT_SHARE = 25

# routing layers
export MIN_ROUTING_LAYER = M2
# clock nets keep to M6 and M7, with 62% of M5's resistance; on M5 the trunk's stages took 50 to 70 ps
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(HIZ_ROOT)/flow/scripts/grt_layers.tcl
export MAX_ROUTING_LAYER = M7
