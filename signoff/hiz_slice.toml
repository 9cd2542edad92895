include = ["signoff/hiz_slice.limits.toml", "signoff/hiz_slice.sources.toml", "signoff/hiz_slice.common.toml"]
design = "designs/hiz_slice.json"
patience = 2

# the layout signed off is the closing round's; the routed flow result is read as variant "base"
[vars]
layout = "closure"

[files]
synth = "build/hiz_slice/results/asap7/hiz_slice/base/1_2_yosys.v"
odb = "build/hiz_slice/results/asap7/hiz_slice/$layout/6_final.odb"
gds = "build/hiz_slice/results/asap7/hiz_slice/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hiz_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hiz_slice_shift.sdc"]

# hand-off views (make handoff-slice HANDOFF_REVISION=base), compared with the committed ones
[[rebuilt]]
committed = "views/base/hiz_slice.lef"
built = "build/handoff/base/hiz_slice.lef"

[[rebuilt]]
committed = "views/base/hiz_slice_*.lib"
built = "build/handoff/base/hiz_slice_*.lib"

[[rebuilt]]
committed = "views/base/hiz_slice_*.sdc"
built = "build/handoff/base/hiz_slice_*.sdc"
