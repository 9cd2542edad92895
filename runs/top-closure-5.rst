top-closure-5: round 5, the crossing rule at widths that the kit allows
=======================================================================

Round 5 of the top's closing rounds, on round 4 (top-closure-4) and
sign-off's extraction of it (``make -f flow/flow.mk top-eco
ECO_VARIANT=closure5 ECO_FROM=closure4 ECO_REPAIRS=rules ECO_ROUTE=touched
ECO_LIMIT=8``, eight threads; in ``make top-closure`` it is the fifth
round).

Diagnosis
---------

Round 4 gave the two crossing nets over the slew limit a routing rule,
``hiz_crossing``, of twice the minimum width and spacing on M4 to M7
(flow/scripts/slews.tcl). The 1.0 GHz round's try with the same widths
on seven more nets stopped on 42 ``Rect Only`` router markers on M4 and
M5 (runs/top-eco-2.rst), which led to the kit's rules: the width table
of ASAP7's M4 and M5 (LEF58_WIDTHTABLE) allows 0.024 um and then 0.12,
and that of M6 and M7 0.032 and then 0.16; the deck's M4.W.3 and M5.W.3
forbid a width that is an even multiple of the minimum. Round 4's
hand-off DEF shows the rule at 48 nm on M4 and two M4 segments of
``u_counters/net13892`` at that width (69 and 51 um at y = 205 um);
``net13902`` has the rule but runs on M2 and M3 only. Sign-off's DRC
had passed round 4, and it runs the deck on 317 of the die's 1,584
windows; these segments were not in a window that it drew, so the pass
did not cover them. This was found by reading, not by a marker.

Fix
---

The rule now takes five times the minimum width on M4 to M7, the next
width in the table (0.12 um on M4 and M5, 0.16 on M6 and M7), with
twice the spacing (``hiz_crossing_rule`` in flow/scripts/eco.tcl,
which slews.tcl uses). The round's repair ``rules`` brings a rule found
in the database to those widths and routes its nets again; it changes
no instance.

Run
---

::

   eco start      slow setup      1.4 ps  tns       0.0 ps    hold    18.9 ps  tns      0.0 ps
   eco start      endpoints failing setup 0, hold 0; slew misses 0 (worst 317.2 ps against 320.0 ps), cap misses 0
   eco: u_counters/net13892 routed again at the allowed widths of the rule hiz_crossing
   eco: net13902 routed again at the allowed widths of the rule hiz_crossing
   eco hiz_top changed           0 of 33787 instances, 0.00% (at most 8.0%)
   eco: wires of 2 nets taken up for routing again
   eco: routing pass 1 left 0 violations, and 4 of the start's own

The four markers are those of round 4's start, clock-tree wires of the
strip against VDD (runs/top-closure-4.rst). The hand-off DEF of round 5
gives the rule 120 nm on M4 and M5 and 160 nm on M6 and M7, and the
two M4 segments of ``u_counters/net13892`` keep their places at the
new width.

Sign-off
--------

A full run with the record (``signoff run signoff/hiz_top.toml -j 6
--record``, commit 80a2176)::

   PASS  electrical   13 of 13 items passed, 622 s
   PASS  slack        42 of 42 items passed, 630 s
   PASS  clocks       16 of 16 items passed, 1021 s
   PASS  lvs          7 of 7 items passed, 1172 s
   PASS  routing      6 of 6 items passed, 1399 s
   OPEN  ir           0 of 2 items passed, 2079 s
   PASS  mutants      2 of 2 items passed, 3176 s
   PASS  drc          3 of 3 items passed, 5731 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hiz_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

DRC again ran the deck on 317 of the 1,584 windows. The IR items stay
open as the listed fault of the check (2.75% on VDD, 2.74% on VSS at
slice 2's node). ``make ir-sum``: the top's own instances 6.28 mV on VDD
(1.00%) and 6.39 mV on VSS (1.01%, over the top's 1.0% of 0.63 V), sums
1.78% and 1.71%. The hand-off SDC views written again from round 5
differ from round 4's in the register that the constraints take as the
clock's mean arrival, and sign-off's rebuilt check passes on the new
ones (``--only rebuilt``).

==========================  ==================  ==================
Sign-off figure             round 4             round 5
==========================  ==================  ==================
setup slack, func/SS        +3.8 ps             +4.5 ps
setup slack, func/TT        +130.6 ps           +130.2 ps
setup slack, func/FF        +193.0 ps           +193.4 ps
hold slack, func/FF         +10.0 ps            +10.0 ps
worst slew, SS              0.317 ns            0.317 ns
clock skew (sign-off)       62.0 ps             61.6 ps
changed instances           4                   0
==========================  ==================  ==================

The layout is in img/top-closure-5.png; excerpts are in
reports/top-closure-5.txt.

The project's checks on round 5 (``make slvt-share channel-width
clock-tree flat-timing scan-shift-top``): SLVT 23.6% of the top's 33,780
cells and 19.4% over the hierarchy; channels 8.208 um; flat clock tree
552.0 ps insertion and 77.7 ps skew at SS, 385.1 ps and 87.3 ps at FF,
both modes; flat timing +10.0 ps setup at SS and +6.3 ps hold at FF;
scan shift through all 40 chains (10,918 flops). All pass.
