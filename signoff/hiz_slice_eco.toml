include = ["signoff/hiz_slice_eco.limits.toml", "signoff/hiz_slice.sources.toml", "signoff/hiz_slice.common.toml"]
design = "designs/hiz_slice.json"
patience = 2

# the 1.0 GHz revision: a timing ECO round on the base revision's signed-off slice
[vars]
round = "eco1"

[files]
synth = "build/hiz_slice/results/asap7/hiz_slice/base/1_2_yosys.v"
odb = "build/hiz_slice/results/asap7/hiz_slice/$round/6_final.odb"
gds = "build/hiz_slice/results/asap7/hiz_slice/$round/6_final.gds"

# a round may resize, swap threshold voltage and add buffers only
[frozen]
start = "build/hiz_slice/results/asap7/hiz_slice/closure/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

# the workload at the revision's period, which sign-off's power check requires
[power]
workload = "test=workload +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["flow/sdc/hiz_slice.sdc"]
vars = { HIZ_CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/hiz_slice_shift.sdc"]

# hand-off views (make handoff-slice HANDOFF_REVISION=eco), compared with the committed ones
[[rebuilt]]
committed = "views/eco/hiz_slice.lef"
built = "build/handoff/eco/hiz_slice.lef"

[[rebuilt]]
committed = "views/eco/hiz_slice_*.lib"
built = "build/handoff/eco/hiz_slice_*.lib"

[[rebuilt]]
committed = "views/eco/hiz_slice_*.sdc"
built = "build/handoff/eco/hiz_slice_*.sdc"
