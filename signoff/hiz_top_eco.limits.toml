# Lafayette-HiZ top (hiz_top), with four hiz_slice instances
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static drop; the slice holds 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_128x64 = 3.0 }

# functional mode, 1.0 GHz core after the timing ECO and half-rate AXI4-Lite
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk", "s_axi_aclk"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.060]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, functional mode
[[timing.port]]
name = ["box_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tu0_*", "tu1_*", "tu2_*", "tu3_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan shift: the tester's share of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one box per cycle when the coarse levels decide it
[[goal]]
figure = "bench_box_rate"
min = 1.0

# outline at RTL freeze: four slices at 52% starting utilization in a row east of the top region,
# channels of at most 12 um, a rectangle of about 3:1 (about 700 x 214 um)
[[goal]]
figure = "die_area_um2"
max = 153000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.4

# each timing ECO round changes at most 4% of the level's placed instances
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_removed) / placed_cells"
max = 0.04
