include = ["signoff/hiz_top_eco.limits.toml", "signoff/hiz_top.sources.toml", "signoff/hiz_top.common.toml"]
design = "designs/hiz_top.json"
patience = 4

# the 1.0 GHz revision: two timing ECO rounds on the base revision's top (round names the last), with the slice of
# the slice's own round
[vars]
round = "eco2"
slice_round = "eco1"

[files]
synth = "build/hiz_top/results/asap7/hiz_top/base/1_2_yosys.v"
odb = "build/hiz_top/results/asap7/hiz_top/$round/6_final.odb"
gds = "build/hiz_top/results/asap7/hiz_top/$round/6_final.gds"

# a round may resize, swap threshold voltage and add buffers only
[frozen]
start = "build/hiz_top/results/asap7/hiz_top/closure5/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "hiz_slice"
lef = "build/hiz_slice/views_$slice_round/hiz_slice.lef"
gds = "build/hiz_slice/results/asap7/hiz_slice/$slice_round/6_final.gds"
lib = { slow = "build/hiz_slice/views_$slice_round/hiz_slice_slow.lib", fast = "build/hiz_slice/views_$slice_round/hiz_slice_fast.lib", typical = "build/hiz_slice/views_$slice_round/hiz_slice_typical.lib" }

# the workload at the revision's period, which sign-off's power check requires
[power]
workload = "test=workload +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["flow/sdc/hiz_top.sdc"]
vars = { HIZ_CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/hiz_top_shift.sdc"]

# hand-off views (make handoff-top HANDOFF_REVISION=eco), compared with the committed ones
[[rebuilt]]
committed = "views/eco/hiz_top_*.sdc"
built = "build/handoff/eco/hiz_top_*.sdc"
