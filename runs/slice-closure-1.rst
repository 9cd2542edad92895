slice-closure-1: the closing ECO round on the routed slice
==========================================================

Made by ``make -f flow/flow.mk slice-closure`` under the stage driver
with the flow of commit 2ade9fb, eight threads, from a clean slice
build: synthesis to GDS in 56 minutes, then sign-off's extraction of
that layout (3 minutes) and the round (27 minutes). Sign-off by
``signoff run signoff/hiz_slice.toml --record``, first at six threads
and again at five after the hand-off views were added. Excerpts are in reports/slice-closure-1.txt and the layout
in img/slice-closure-1.png.

The rebuild under the driver reproduced slice-route-5: the synthesised
netlist and the databases of every stage up to the final one have the
same SHA-256 as those of slice-route-5, which was built before the
driver existed. Its only miss was hold at the fast corner, by 6.1 ps on
34 SRAM write-data pins, whose clock pins the routed clock wires make
about 45 ps later than the registers.

The round (flow/scripts/eco.tcl) reads the routed database and
sign-off's extraction of it, and repairs slew, setup and hold with the
flow's margins (hold to 20 ps). It added 625 buffers and resized one
cell, 3.05% of the 20,524 instances, moved no cell of the start and
rerouted every signal net along its guides, since rerouting only the
changed nets had stalled in eco-1::

   eco start      fast setup    278.1 ps  tns       0.0 ps    hold    -6.1 ps  tns    -61.8 ps
   eco repaired   fast setup    278.1 ps  tns       0.0 ps    hold    20.0 ps  tns      0.0 ps
   eco hiz_slice changed         626 of 20524 instances, 3.05% (at most 4.0%)
   eco: routing pass 2 left 0 violations
   eco routed     fast setup    281.4 ps  tns       0.0 ps    hold    17.3 ps  tns      0.0 ps

The round is now the slice's last stage: the sign-off configuration,
the slice views that the top reads and the top's GDS merge take its
layout (variant ``closure``). A second run of the round, made by hand on
the same start before the driver's, gave the same database, netlist and
DEF (equal SHA-256; the SPEF and GDS differ only in their dates).

====================  =============  ===============
Sign-off figure       slice-route-5  slice-closure-1
====================  =============  ===============
setup slack, func/SS  +132.9 ps      +137.8 ps
hold slack, func/FF   -6.1 ps (34)   +17.3 ps
hold slack, func/SS   +42.7 ps       +45.3 ps
placed cells          20,515         21,140
standard-cell area    2,512.2 um2    2,558.1 um2
static IR drop        0.74%          0.74%
routed wire           250,375 um     250,617 um
verdict               SIGNOFF OPEN   SIGNOFF PASS
====================  =============  ===============

The hold margin of 17.3 ps at the fast corner covers the 6 ps that flat
timing may read worse inside the top. The round did not touch the clock
tree, and the slice's sinks still spread over 64.6 ps at the slow corner
(registers 180.0 to 202.9 ps, SRAMs 227.0 to 244.6 ps from the clock
pin) and 54.1 ps at the fast corner, against the aim of about 50 ps
(sign-off's extraction, read by an STA session outside the flow). The
latest SRAM at 244.6 ps leaves the top 350 ps from its clock port to the
slice clock pins within the 595 ps insertion limit.

Sign-off passed every check. The run that recorded the figures came
after ``make handoff-slice``, so that its rebuilt check also compared
the committed hand-off views (views/base) with the ones just built::

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make scan-shift-slice`` passed on the round's netlist (8 chains, 1,854
flops, every flop in order).

Not run on this layout: the flat checks, which need the top.

Rebuilt at commit c6dbe9e
-------------------------

The tree stage of the slice was redone because flow/scripts/clock_balance.tcl
and clock_groups.tcl had changed for the top, and the closing round
because flow/scripts/eco.tcl had (sign-off's SPEF read with its own
divider, slew repair with the scan controls free). ``make slice-closure
slice-views`` redid the tree, routing and the round in 1 h 20 min at
eight threads. The round added the same 625 buffers and resized the
same cell, and the final netlist, the DEF and the four views are the
same files as before, byte for byte. Only the GDS (its date) and the
SPEF header differ. ``make signoff-slice`` on the rebuilt layout::

   SIGNOFF PASS hiz_slice: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check passing all 20 recorded figures.

With the feed points every 5.4 um, where the top's M7 straps now cross
the slice's pins (commit 81cb221), sign-off reads 0.71% on VDD and 0.62%
on VSS (4.9 mV at ``clkbuf_blocks_0_1``), against 0.74% and 0.65% with
the feed points every 10.8 um; every other check and figure is as
before (``signoff run signoff/hiz_slice.toml --record``, SIGNOFF PASS).
