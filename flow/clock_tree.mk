# clock tree settings of both levels, with repair after the port budgets have followed the tree
export HIZ_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(HIZ_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(HIZ_ROOT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# clock wires are estimated on the lowest layer that clock nets may take
export HIZ_CLOCK_LAYER = $(MIN_CLK_ROUTING_LAYER)

# macros whose clock pins get a tree of their own (HIZ_BLOCKS, set by each level), drawn at one height
export HIZ_BLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export HIZ_BLOCK_TREE_STEP = 100.0

# the trunk is built of strong buffers only, since BUFx8 levels with 13 loads gave 110 ps slews and 190 ps of spread
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 20
