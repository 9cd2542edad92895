signoff-clean-3: make signoff and make signoff-eco at 52d7cee
=============================================================

``make signoff`` and then the 1.0 GHz revision's layout and checks were
run in a clone of commit 52d7cee at the pinned eight threads. The build
folder was that of signoff-clean-2, so the content stamps kept the
slice's flow through its routed database, whose inputs had not changed,
and redid the slice's closing round and everything after it, since the
closing scripts (flow/scripts/eco.tcl, flow/scripts/slews.tcl) are
inputs of the slice's round and the top's stages hold the slice's stamp.
The later commits of this record change no stage input (hand-off views,
the manifest's run names and documents), so its stamps stand for them
as well.

The clone has no specification lock beside it, so sign-off's lock group
read "not applicable" there. Run in the project's checkout, where the
lock lies beside it, the group passes on all four configurations
(``signoff run --only lock``).

Base revision
-------------

The slice's closing round gave the databases of signoff-clean-2 and
slice-closure-1 (21,140 cells, the same netlist and views). The top's
flow from synthesis to its routed GDS took 1 h 20 min (16:54 to 18:14).
Its closing rounds 1 to 3 started from the same figures and changed the
same numbers of instances as those of signoff-clean-2 (538, 54 and 33).
Round 4 changed 4 instances and routed with no marker of its own, and
its netlist and DEF equal those of the probe closure4q of
top-closure-6 byte for byte. Round 5's first try was stopped with the
session; run again, it took 25 minutes, changed one instance (the split
buffer of the slew step) and left only the five markers of its start::

   eco start      slow setup      2.2 ps  tns       0.0 ps    hold    18.7 ps  tns      0.0 ps
   eco start      endpoints failing setup 0, hold 0; slew misses 1 (worst 321.9 ps against 320.0 ps), cap misses 0
   eco hiz_top changed           1 of 33786 instances, 0.00% (at most 8.0%)
   eco: routing pass 1 left 0 violations, and 5 of the start's own

Its netlist and DEF equal those of the probe closure5r byte for byte, so
the layout picture of top-closure-6 (runs/img/top-closure-6.png) is
this round's as well.
The rounds took 41, 42, 27, 26 and 25 minutes.

Sign-off of the slice passes with the record (29 groups, every figure
equal to runs/signoff.csv). Sign-off of the top::

   FAIL  rebuilt      0 of 2 items passed, 0 s
           fail views/base/hiz_top_func.sdc: differs from build/handoff/base/hiz_top_func.sdc
   OPEN  ir           0 of 2 items passed, 1016 s
           fail drop/VDD: 1.8399 % (at most 1), 12.9 mV at u_slice1 (309.744, 112.677) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1884 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL hiz_top (not signed off): 28 passed; failed: rebuilt; open: ir; not applicable: lock, frozen, antenna, faults

The committed SDC views were those of top-closure-5. The new ones name
another register as each port's reference pin and are otherwise the
same. ``make handoff-update`` copied them to views/base, and ``signoff
run signoff/hiz_top.toml --only rebuilt`` then passes on this build.
The IR item is the listed fault of the check.

===========================  ================  ==================
Figure (top, 960 MHz)        top-closure-5     signoff-clean-3
===========================  ================  ==================
setup, func/SS               +4.5 ps           +2.5 ps
setup, func/TT and FF        +130.2, +193.4    +130.2, +193.4
hold, func/FF                +10.0 ps          +7.9 ps
worst slew, SS               0.317 ns          0.318 ns (limit 0.32)
flat timing, setup SS        +10.0 ps          +2.5 ps
flat timing, hold FF         +6.3 ps           +1.4 ps
insertion delay SS, FF       552.0, 385.1 ps   551.4, 385.1 ps
skew SS, FF                  77.7, 87.3 ps     78.2, 87.5 ps
SLVT share, top              23.6%             23.7% of 33,780
IR, whole hierarchy          0.91%, 0.80%      0.91%, 0.80%
power (runs/signoff.csv)     353.9 mW          353.9 mW
===========================  ================  ==================

The worst setup path runs from the slice port's clear flag across the
west area to the tile-update accept flag of port 3 (report excerpt in
runs/reports/signoff-clean-3.txt). The project's checks pass: the shift
through the slice's 8 chains (1,854 flops) and the top's 40 (10,918),
and every check of ``make checks``, each ``-bad`` target failing as it
should. The four-state reset simulation passes on the RTL and fails on
the final netlists at cycle 278 (``box_ready`` unknown 262 cycles after
release), as on the synthesised netlists (runs/ci-checks-1.rst).
``make signoff`` therefore ends with rc 2, on signoff-top and
reset-xcheck. Its sign-off steps and checks took an hour (21:40 to
22:41).

1.0 GHz revision
----------------

``make signoff-eco-layout`` ran beside the base revision's checks (21:52
to 23:02). The slice's round changed none of its 21,149 instances. The
top's first round changed 780 of 33,787 instances (2.31%: 230 resized,
411 threshold swaps, 139 added) and routed with only its start's five
markers. From sign-off's extraction of it, ``make top-eco-sizing`` chose
the same two resizes as on the probe (hold12907 to BUFx3,
u_combiner/load_slew8375 to BUFx12f), and the second round changed those
2 of 33,926. Both rounds' netlists and DEFs equal those of the probes
eco1r and eco2r of top-closure-6 byte for byte.

The revision's checks were then run as the recipe of ``make
signoff-eco`` with its layout step taken as made (``make -o
signoff-eco-layout signoff-eco``), since its slice and top rounds carry
no stamp and would have been run again in full. A first ``make
signoff-eco`` had started the slice's round again and was stopped two
minutes in; it had rewritten only that round's eco.log, whose lines
are kept in the layout step's own log. Before the top's
sign-off run, ``make handoff-update HANDOFF_REVISION=eco`` copied the
build's small views to views/eco.

The checks took 48 minutes (23:44 to 00:32). Sign-off of the slice's
revision passes (30 groups, setup +97.5 ps at func/SS and hold +17.2 ps
at FF, the figures of slice-eco-1). Sign-off of the top's revision::

   OPEN  ir           0 of 2 items passed, 879 s
           fail drop/VDD: 1.8667 % (at most 1), 13.1 mV at u_slice1 (309.744, 112.677) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1634 s
   FAIL  record       22 of 23 items passed, 0 s
           fail eco_changed_share: 0.023025, recorded as 0.022508 (within 0.00045)
   SIGNOFF FAIL hiz_top_eco (not signed off): 29 passed; failed: record; open: ir; not applicable: lock, antenna, faults

The record held the changed share of top-eco-3, whose first round
changed 763 instances where this one changes 780. Every other group
passes, the frozen table among them (no change of logic, pins, pin
order, outline or clock tree). ``make eco-count-slice eco-count-top``
passes on all three rounds, and ``make scan-shift-eco`` passes at both
levels (8 chains with 1,854 flops, 40 with 10,918). The four-state reset
simulation on the revision's final netlists (``make reset-xcheck-eco``)
fails at the same cycle as on the base revision's. ``make checks-eco``
passes. ``make signoff-eco`` therefore ends with rc 2, on signoff-top-eco
and reset-xcheck-eco.

===========================  ================  ==================
Figure (top, 1.0 GHz)        top-eco-3         signoff-clean-3
===========================  ================  ==================
setup, func/SS               +3.2 ps           +0.6 ps
setup, func/TT and FF        +110.5, +165.0    +110.4, +167.8
hold, func/FF                +10.0 ps          +10.1 ps
worst slew, SS               0.317 ns          0.318 ns (limit 0.32)
flat timing, setup SS        n/r               +4.3 ps
flat timing, hold FF         n/r               +8.5 ps
insertion delay SS, FF       552.1, 384.7 ps   551.4, 385.1 ps
skew SS, FF                  77.9, 86.6 ps     78.3, 87.4 ps
SLVT share, top              25.1% of 33,899   25.0% of 33,919
IR, whole hierarchy          0.94%, 0.84%      0.94%, 0.84%
round 1 changed              763 (2.26%)       780 (2.31%)
round 2 changed              2                 2
power                        359.6 mW          359.6 mW
===========================  ================  ==================

To renew the record, full sign-off runs with ``--record`` were then made
on both top configurations, each with an output folder of its own
(``--out build/signoff/hiz_top.record`` and
``build/signoff/hiz_top_eco.record``, four jobs each).

Both ran with the renewed views and the present pending list, and
their records now hold this build's figures in runs/signoff.csv. DRC,
at four jobs, took 48 minutes in each::

   SIGNOFF OPEN hiz_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF OPEN hiz_top_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, faults, record

Their figures equal those of the runs of ``make signoff`` and ``make
signoff-eco`` above, but for the RTL simulation's run time.

Not run
-------

``make signoff`` and ``make signoff-eco`` did not run as two commands
from an empty build folder: the slice's flow to its routed database
came from signoff-clean-2's stamps, round 5 was run again after a stop,
and the revision's layout and checks ran as the two steps above. No
``--release`` run was made on the top, since it bars any open item.
