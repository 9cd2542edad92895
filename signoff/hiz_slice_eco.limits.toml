# Lafayette-HiZ slice (hiz_slice), hardened and placed four times
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% static drop; the top holds 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.0 }

# functional mode, 1.0 GHz after the timing ECO
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# per slice: one block query per cycle, one tile update every 16 cycles
[[goal]]
figure = "bench_block_query_rate"
min = 1.0

[[goal]]
figure = "bench_update_interval"
max = 16

# outline at RTL freeze: 52% starting utilization (standard cells, taps and macros over the core)
# gives a core of about 27,300 um2 and a die of about 154 x 182 um
[[goal]]
figure = "die_area_um2"
max = 28600

# each timing ECO round changes at most 4% of the level's placed instances
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_removed) / placed_cells"
max = 0.04
