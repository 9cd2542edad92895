slice-eco-1: the slice's 1.0 GHz ECO round
===========================================

Made by ``make slice-eco ECO_VARIANT=eco1 ECO_PERIOD=1000
ECO_REPAIRS=setup ECO_ROUTE=touched`` on the slice-closure-1 layout
with sign-off's extraction of it, eight threads; views by ``make
slice-eco-views ECO_VARIANT=eco1``; sign-off by ``signoff run
signoff/hiz_slice_eco.toml -j 5 --record``, after ``make
handoff-slice HANDOFF_REVISION=eco``. Excerpts are in
reports/slice-eco-1.txt.

The round was planned from the base layout's worst paths at 1.0 GHz,
which the round's first lines give: the slice keeps 97.5 ps of setup
slack at the slow corner and 17.3 ps of hold at the fast corner, with no
slew or capacitance miss::

   eco start      slow setup     97.5 ps  tns       0.0 ps    hold    45.3 ps  tns      0.0 ps
   eco start      fast setup    241.1 ps  tns       0.0 ps    hold    17.3 ps  tns      0.0 ps
   eco hiz_slice changed           0 of 21149 instances, 0.00% (at most 4.0%)

No cell needs to change for 1.0 GHz, so the round repairs setup only and
changes nothing. A first try with the flow's full repair list (slew,
setup and hold) was stopped before routing: it would have added 36 hold
buffers and resized one cell only to restore the flow's 20 ps hold
margin and 85% slew margin, neither of which 1.0 GHz needs. The router
still ran over the unchanged wiring, met four violations in its
iterations and left none; the fast corner's hold moved from 17.3 to
17.2 ps.

``make eco-count ECO_VARIANT=eco1`` counts 0 of 21,149 instances
changed. Sign-off's frozen check compares the round with the
slice-closure-1 database and keeps its logic, pins, pin order, outline
and clock tree; the goal ``eco_changed_share`` is 0.

==============================  ===============  ============
Sign-off figure                 slice-closure-1  slice-eco-1
==============================  ===============  ============
core clock                      960 MHz          1.0 GHz
setup slack, func/SS            +137.8 ps        +97.5 ps
hold slack, func/FF             +17.3 ps         +17.2 ps
instances changed by the round  n/a              0
power on the workload           79.9 mW          81.1 mW
verdict                         SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ============

The first sign-off run of the round failed its power and IR checks
because the workload ran the clock at the base period::

   fail period/clk: the workload test=workload runs clk at 1.042 ns, and the mode func signs it off at 1 ns

The ECO configurations now pass ``+period_ns=1.0`` to the workload
(``[power] workload``). The run that records the figures also compares
the committed hand-off views (views/eco) with the ones just built, and
passed every check::

   SIGNOFF PASS hiz_slice_eco: 30 passed; not applicable: antenna, levels, faults, record

Not run: a top round, which needs a routed top.

Sign-off was run again (``make signoff-slice-eco JOBS=6``, without a
record) after the slice's feed points moved to every 5.4 um under the
top's new M7 straps and the slice's base layout was rebuilt from its
tree stage with the same netlist and DEF. The round's database was not
made again, since its start is unchanged. Every check passed, and the
IR check reads 5.15 mV (0.74%) where it read 0.71% in the base
revision::

   PASS  ir           2 of 2 items passed, 863 s
   SIGNOFF PASS hiz_slice_eco: 31 passed; not applicable: antenna, levels, faults
