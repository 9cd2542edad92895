include = ["signoff/hiz_top.limits.toml", "signoff/hiz_top.sources.toml", "signoff/hiz_top.common.toml"]
design = "designs/hiz_top.json"
patience = 4

# the layout signed off is the closing rounds'; the routed flow result is read as variant "base"
[vars]
layout = "closure5"

[files]
synth = "build/hiz_top/results/asap7/hiz_top/base/1_2_yosys.v"
odb = "build/hiz_top/results/asap7/hiz_top/$layout/6_final.odb"
gds = "build/hiz_top/results/asap7/hiz_top/$layout/6_final.gds"

# the slice as the closing round left it, and its abstract
[[macro]]
name = "hiz_slice"
lef = "build/hiz_slice/views/hiz_slice.lef"
gds = "build/hiz_slice/results/asap7/hiz_slice/closure/6_final.gds"
lib = { slow = "build/hiz_slice/views/hiz_slice_slow.lib", fast = "build/hiz_slice/views/hiz_slice_fast.lib", typical = "build/hiz_slice/views/hiz_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/hiz_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hiz_top_shift.sdc"]

# hand-off views (make handoff-top HANDOFF_REVISION=base), compared with the committed ones
[[rebuilt]]
committed = "views/base/hiz_top_*.sdc"
built = "build/handoff/base/hiz_top_*.sdc"
