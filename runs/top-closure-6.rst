top-closure-6: rounds 4 and 5 of a clean build, a resize that did not fit
=========================================================================

In the clean build of signoff-clean-2, the top's closing round 4 stopped
in routing (FLW-0946, 6 violations). This record reads the cause on that
build's round 3 database, mends the slew step, and runs rounds 4 and 5
again from that database as probes outside the stage stamps (variants
closure4p, closure4q and closure5r in the same build folder, each with
the command that ``make top-closure`` gives its round, eight threads).

Cause
-----

Probe closure4p ran round 4 with the scripts of c1d64c8 and stopped
after the passes on the changed nets. It repeated signoff-clean-2 to the
marker: the same four changed instances, and one counted marker beside
the five of the start::

   slews: u_combiner/wire13941 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, driving u_combiner/net13940 (285.0 against 320.0)
   slews: u_combiner/_17181_ AO21x1_ASAP7_75t_SL to AO21x2_ASAP7_75t_SL, driving combiner_write_data\[174\] (219.7 against 320.0)
   eco: routing pass 1 left 1 violations, and 5 of the start's own
   Metal Spacing  net:u_combiner/_02786_ net:VDD  (36.717, 173.053) - (36.720, 173.087) on M3

In round 3, ``u_combiner/_17181_`` stands at (36.18, 172.53) between two
cells that abut it on both sides. An AO21x2 is one site wider than an
AO21x1, and a round locks every cell that keeps its footprint, so
legalisation put the AO21x2 at (36.18, 173.34), two rows up. Its input
net ``_02786_``, from the NOR2 at (36.18, 171.99), then runs up on M3
with jogs on M2 to x = 36.66 um, beside the via stack of the M5 VDD strap
at x = 36.61 to 36.73 um, whose M3 pad sits on each VDD rail. The
marker lies on that pad at the rail of y = 173.07 um. The full pass of
signoff-clean-2, with every wire taken up and 64 iterations, ended with
the same six markers, each at the same place. In the recorded round 4
(top-closure-4) the same resize routed, from a round 3 whose
placement differed.

Fix
---

The slew step sizes a driver on sign-off's extraction, which holds only
while the cell keeps its place. It now skips a size wider than the free
span of the cell's row between its neighbours (flow/scripts/slews.tcl,
``hiz_free_span``), and a net that no size then mends goes on to the
step's buffering. In the routing gate, once every wire is taken up, a
marker that an earlier pass of the round printed as the start's own,
between the same nets at the same place, stays the start's own
(flow/scripts/eco.tcl), since both full passes of round 4 made each of
them again. Round 4 of a round 3 with room beside the cell is unchanged.

Round 4 with the fix (closure4q, commit 884fd46)::

   slews: no room for AO21x2_ASAP7_75t_SL at u_combiner/_17181_
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   slews: combiner_write_data\[174\] gets a BUFx16f_ASAP7_75t_SL (slew_split_1) for 2 of its 4 loads
   slews: u_coarse_test/net13923 gets a BUFx16f_ASAP7_75t_R (slew_split_2) for 32 of its 64 loads
   eco hiz_top changed           4 of 33783 instances, 0.01% (at most 8.0%)
   eco: routing pass 1 left 0 violations, and 5 of the start's own

Sign-off's timing on it (``signoff run signoff/hiz_top.toml -D
layout=closure4q --only parasitics,slack,electrical,clocks -j 8``)::

   FAIL  electrical   11 of 13 items passed, 64 s
           fail slew/func/SS: 1 pins over; worst u_combiner/_16914_/A2 0.3219 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 203 s
   figures: period_ns=1.0416 setup_slack_ns=0.00223 hold_slack_ns=0.007974

Round 5
-------

The pin over the limit is the one load of ``u_combiner/net7753``, a
164 um wire from the BUFx12f repeater ``u_combiner/wire7754`` in the
strip to an AO21 of the combiner. Round 4 did not change it, and it was
under the limit at round 4's start; sign-off's extraction gives it
32.15 fF after round 4 against 31.69 fF before. The recorded round 5
only routes the crossing nets at the allowed widths, so it would leave
this pin. Round 5 now runs the slew step after that (``top_round_repairs_5
= rules slews`` in flow/eco.mk). The step had no repair for a net of
one load that a larger driver does not bring 5% under the limit, so such
a net now gets the strongest buffer of its driver's threshold voltage
halfway between driver and load (commit 33b7306). The first try of that
round stopped in ``odb::dbInst_create``, since round 4's buffer
``slew_split_1`` was already in its start; a split buffer now takes the
next free name (commit 52d7cee), which leaves round 4's names as they
were.

Round 5 with both (closure5r, commit 52d7cee)::

   eco start      slow setup      2.2 ps  tns       0.0 ps    hold    18.7 ps  tns      0.0 ps
   eco start      endpoints failing setup 0, hold 0; slew misses 1 (worst 321.9 ps against 320.0 ps), cap misses 0
   slews: u_combiner/net7753 gets a BUFx16f_ASAP7_75t_R (slew_split_3) halfway to its one load
   eco hiz_top changed           1 of 33786 instances, 0.00% (at most 8.0%)
   eco: wires of 3 nets taken up for routing again
   eco: routing pass 1 left 0 violations, and 5 of the start's own

Sign-off's timing on it, with the same command as on closure4q::

   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   13 of 13 items passed, 88 s
   PASS  slack        42 of 42 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 261 s
   figures: period_ns=1.0416 setup_slack_ns=0.002526 hold_slack_ns=0.007924

=============================  ================  ===========  ===========
Figure (sign-off, 960 MHz)     top-closure-5     closure4q    closure5r
=============================  ================  ===========  ===========
setup at func/SS               +4.5 ps           +2.2 ps      +2.5 ps
hold at func/FF                +10.0 ps          +8.0 ps      +7.9 ps
pins over the slew limit       0                 1            0
worst slew at SS               0.317 ns          0.322 ns     0.318 ns
changed instances              0 (round 5)       4            1
=============================  ================  ===========  ===========

The worst setup path of closure5r runs from ``u_slice_port3/clear_busy``
to the port-accept register of tile-update port 3, and the worst hold
path from ``u_slice3`` into ``u_slice_port3/region_data``. Excerpts are
in reports/top-closure-6.txt, and the layout of closure5r is
img/top-closure-6.png.

Project checks on closure5r
---------------------------

- Scan shift (``make scan-shift-top SCAN_VARIANT=closure5r``): pass, 40
  chains with 10,918 flops, longest 438, in 2 min 12 s.
- Four-state reset simulation on the netlists of closure5r and the
  slice's closing round (``make reset-xcheck-netlist`` with those
  netlists): it fails as on the synthesised netlists, ``box_ready is x
  at 289155 ps, cycle 278, 262 cycles after the last release``. The same
  run on round 3's netlist fails at the same cycle. The flop of the
  sequencer whose reset synthesis folded into its feedback
  (runs/ci-checks-1.rst) is in every later netlist, since no round
  changes logic.
- The flat clock-tree, timing and IR checks of ``make checks`` and the
  hand-off views were not run on these probes.

1.0 GHz revision on closure5r
-----------------------------

The two rounds of ``make signoff-eco`` were run on closure5r in the same
way (variants eco1r and eco2r, with the slice's 1.0 GHz round eco1 of
signoff-clean-2 and its views), each with the command that the target
gives it and sign-off's extraction of the round before it:

===============================  ============  ============  ============
Figure (sign-off, 1.0 GHz)       top-eco-3     eco1r         eco2r
===============================  ============  ============  ============
setup at func/SS                 +3.2 ps       -0.7 ps       +0.6 ps
hold at func/FF                  +10.0 ps      +10.1 ps      +10.1 ps
slew, capacitance, clocks        pass          pass          pass
changed instances                2 (round 2)   780 (2.31%)   2 (0.01%)
===============================  ============  ============  ============

Round 1 missed setup on the tile-update input path of port 0, as the
recorded round 1 did (``tu0_valid`` to ``u_tu_buffer0/spare_data[32]``,
4 endpoints). Its sizing chose two other resizes than top-eco-3
(``hold12907`` to BUFx3 and ``u_combiner/load_slew8375`` to BUFx12f),
and round 2 meets setup with +0.6 ps. ``make eco-count`` passes on both
rounds. On eco2r with the slice's eco1:

- the shift through every chain passes at both levels (``make
  scan-shift-slice`` and ``make scan-shift-top`` with
  ``SCAN_VARIANT=eco2r SCAN_SLICE_VARIANT=eco1``, the targets that
  ``make scan-shift-eco`` runs): 8 chains with 1,854 flops and 40
  chains with 10,918 flops;
- the four-state reset simulation (``make reset-xcheck-netlist`` with
  those netlists, as ``make reset-xcheck-eco`` runs it) fails at the same
  cycle as on the base revision, ``box_ready`` unknown 262 cycles after
  release.

Full sign-off runs on the probes
--------------------------------

``signoff run signoff/hiz_top.toml -D layout=closure5r -j 4`` (60
minutes) passes 29 groups, the record among them (22 of 22 figures
within its tolerance of top-closure-5's), DRC on its 317 windows, LVS,
routing, slack, electrical and clocks::

   SIGNOFF FAIL hiz_top (not signed off): 29 passed; failed: rebuilt; open: ir; not applicable: frozen, antenna, faults

``rebuilt`` fails because no hand-off views were written from a probe
(no file build/handoff/base/hiz_top_*.sdc), and IR is the open tool row
(1.84% on VDD at slice 1's node, as on top-closure-5).

``signoff run signoff/hiz_top_eco.toml -D round=eco2r -j 4`` (61
minutes) passes 27 groups, DRC, LVS, slack, electrical and clocks among
them::

   SIGNOFF FAIL hiz_top_eco (not signed off): 27 passed; failed: frozen, rebuilt, levels, goals, record; not applicable: antenna, faults

``frozen`` has no start database under the name closure5, ``rebuilt``
no hand-off views, and ``goals`` no changed-share figure, since those
come from ``make signoff-eco`` and not from a probe. ``levels`` fails
because no sign-off run of the slice's 1.0 GHz revision has judged its
GDS in this build folder, and the slices then drew no power in the run:
its IR input gives each slice 0.0 W (0.0799 W in the run on closure5r),
its power reads 35.2 mW against the recorded 359.6, and its IR group
passes at 0.72%. Those three figures of the 1.0 GHz probe do not stand,
and the pending row of its IR item stays; ``make signoff-eco`` runs the
slice's sign-off before the top's.

Not run
-------

These are probes: their databases carry no stamp, and ``make signoff``
has not yet built the same layouts through its stages. A clean build at
52d7cee (``make signoff`` and then ``make signoff-eco`` in a clone, with
the build folder of signoff-clean-2 copied, so that stages whose stamps
still match stand) redid the slice's closing round, which gave the same
netlist, DEF and views as before, and the top from synthesis, whose
synthesised netlist equals the earlier one but for source paths and
whose routed netlist and DEF equal those of signoff-clean-2 byte for
byte. Its rounds 1 to 3 gave the netlists and DEFs of signoff-clean-2
byte for byte, and its round 4 gave the netlist and DEF of closure4q
byte for byte (the same ``no room`` line, four changed instances, and
routing pass 1 with no marker of its own and the start's five). It was
in round 5 when this record was written; it resumes at its first stale
stamp. Neither the project's flat checks nor the hand-off views
have run on closure5r or eco2r.
