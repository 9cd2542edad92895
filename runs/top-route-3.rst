top-route-3: the top rebuilt with its denser grid
=================================================

``make top-closure`` under the stage driver, eight threads, with the
flow of commit eb3e1c1, against the slice views and GDS of the rebuilt
slice-closure-1. The grid change of commit c6dbe9e (M5 and M6 straps
at 2.7 um in the top's own area, M7 at 5.4 um, the queue macros' own
M5 at 1.08 um, runs/top-grid-1.rst) made the top's floorplan stale, and
the slice's new GDS its synthesis, so the top was built again from
synthesis to GDS in about 2 h 40 min. Sign-off by ``signoff run
signoff/hiz_top.toml -D layout=base --only timing,layout -j 5``.
Excerpts are in reports/top-route-3.txt and the layout in
img/top-route-3.png.

Placement and the tree step came out as in top-grt-6 (the same
legalised wire length, 3,056 hold buffers after the tree, 22.8% SLVT of
32,305 cells), since the straps take no cell sites. Routing lost room to
them: global routing had 5.2% less capacity and a 1.6% longer wire, and
still converged without overflow, but repair after it ended at
-112.6 ps on 8 endpoints where top-grt-6 ended at -28.4 ps on 7. The
worst was the path from slice 3's strip register ``clear_busy`` through
the sequencer in the west region to slice 3's port acceptance in the
north band, whose launch clock came 93 ps after its capture clock in
the flow's estimate. Detailed routing took 1 h 10 min, against 48 min,
and ended without a violation::

   [INFO DRT-0199]   Number of violations = 10830.
   [INFO DRT-0199]   Number of violations = 1788.
   [INFO DRT-0199]   Number of violations = 1150.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off, timing and layout groups::

   fail setup/func/SS: -0.15408 ns (at least 0), u_slice_port2/region_data[15]$_DFFE_PP_/QN to u_combiner/input_data[63]$_DFFE_PP_/D; 200 of 7767 endpoints miss
   fail hold/func/FF: -0.054387 ns (at least 0), u_slice2/rgn_data[7] to u_slice_port2/region_data[7]$_DFFE_PP_/D; 113 of 7767 endpoints miss
   fail port_skew/func/SS/clk: 0.079478 ns (at most 0.05208), u_slice_port1/slice_query_data[24]$_DFFE_PP_/CLK at 0.5459, mean 0.4664; 14 of 440 port registers over
   fail slew/func/SS: 316 pins over; worst u_combiner/wire7433/A 0.8382 ns (at most 0.32)
   fail drop/VDD: 2.7504 % (at most 1), 19.3 mV at u_slice2 (473.472, 112.677)
   PASS  routing      6 of 6 items passed

The misses are those of top-route-2, larger: the region updates from
the strip registers to the combiner cross about 400 um of buffered wire
(one stage of it 320 ps) and are launched by the strip groups, which the
tree step left up to 100 ps after the west group with placement
parasitics; the same late strip groups make the slices' outputs into the
strip registers miss hold and put 14 port registers off the mean. These
are what round 1 of the closing rounds mended on top-route-2's layout,
by balancing the groups from sign-off's extraction. Round 1 on this
layout started after this sign-off; its opening figures, on sign-off's
extraction, agree (setup -154.1 ps, hold -54.4 ps at FF, 356 slew
misses in its own count).

The IR check reads 2.75% at slice 2's node, the tool item of top-grid-1.
Over the top's own instances scripts/ir_sum.py reads 6.26 mV on VDD and
6.37 mV on VSS, against the top's share of 6.3 mV (1.0% of 0.63 V): the
worst are strip cells under slice 2's centre, where the check brings the
slice's current down an M7 strap, and the west queue macro reads
6.33 mV on VSS. With the old grid, on round 1 of top-closure-1, the
top's own instances had read 11.9 mV. The sum of the levels is 1.78% on VDD and 1.70% on VSS.

==========================  ================  ================
Sign-off figure             top-route-2       top-route-3
==========================  ================  ================
setup slack, func/SS        -94.5 ps (101)    -154.1 ps (200)
setup slack, func/TT        n/r               -32.6 ps (3)
hold slack, func/FF         -13.5 ps (26)     -54.4 ps (113)
slew misses, func/SS        208               316
port registers off mean     6                 14
IR, slice nodes             2.90%             2.75%
IR, top's own instances     11.9 mV (1a)      6.37 mV
router violations           0                 0
==========================  ================  ================

Round 1 of the closing rounds, started by the same ``make
top-closure``, crashed in its clock balance::

   clock: u_clock_divider/u_axi_clock_gate/u_cell at 630.3 ps, 3 of its 8 delay buffers (39.0 ps each) taken out
   clock: clkbuf_tap_west at 482.1 ps, 2 delay buffers added to its 8
   Signal 11 received
    3# sta::Genclks::copyGenClkSrcPaths(sta::Vertex*, sta::TagGroupBldr*) in /usr/local/bin/openroad.bin

On top-route-2's layout the AXI gate's group had needed buffers added;
here it needed three taken out, and the timer, which keeps the source
paths of the generated AXI clock across edits of the database, then
read a path through a freed buffer when the next group's arrival was
asked for. flow/scripts/clock_rebalance.tcl now drops the timer's
arrivals after each edit (``sta::arrivals_invalid``). Run again outside
the flow on the same database and extraction, the balance went through
every group and the move of the north band's stray cells (195 of them
here) followed; the round itself has not been run again.

Not run on this layout: the closing rounds, sign-off's DRC, LVS and
function groups, the flat checks and the scan shift.
