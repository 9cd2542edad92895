signoff-clean-5: guides that reach every pin, and the rebuild on them
=====================================================================

The top's first 1.0 GHz round on the fifth closing round of
signoff-clean-4 stopped in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold13203/Y' and net 'net13202' at grid (292125, 207195): found route to 1 pins, expected 2

A routed database keeps the guides of the last global route that
routed each net, and a round's incremental global route did not give
new guides to nets whose cells the round resized in place or
legalisation moved, so after the closing rounds such nets keep guides
that miss a pin (7,851 nets on round 5 of an earlier build,
runs/top-eco-3.rst). When setup repair resizes a cell on such a net, it
builds the net's tree from those guides and stops. Marking those nets
for the incremental route took up their wires (runs/top-eco-3.rst),
and in OpenROAD's source GlobalRouter::updateDirtyNets destroys the
wire of every net that it was given.

The mend
--------

Every ECO round, the base revision's closing rounds and the 1.0 GHz
rounds alike, now starts in two sessions (flow/eco.mk):

- flow/scripts/guides.tcl reads the start, finds every signal net
  whose stored guides miss one of its pins
  (flow/scripts/guide_cover.tcl: a pin is reached when a guide box
  holds the centre of a gcell that the pin's shapes touch), takes up
  the wires of those nets, runs a full ``global_route`` and writes the
  new guides of those nets to a file. The global router routes only
  nets without wires, so it routes exactly those nets. This session's
  database is never written.
- flow/scripts/eco.tcl reads the start, replaces the guides of those
  nets with the new ones before sign-off's extraction is read, and
  stops (FLW-0950) unless the guides of every signal net then reach
  all of its pins. The round's database keeps every wire, and no net
  loses its annotated parasitics, since the netlist does not change.

``make guides-bad`` shows both halves on the slice's routed layout of
this build::

   pass guides hiz_slice: the stored guides of every signal net reach all of its pins
   cells_moved: 102 of 20515 logic cells
   FAIL guides hiz_slice: 323 nets have a pin outside their stored guides (net4334, u_query/net4324, net4432, bank_read_data\[108\], bank_read_data\[162\])
   failed as expected: ^FAIL guides hiz_slice: [0-9]+ nets have a pin outside
   guides: 323 of 21698 nets have a pin outside their stored guides
   [INFO GRT-0014] Routed nets: 323
   guides: wrote new guides of 323 nets to .../guides_cells_moved.txt; 0 nets still miss a pin

The guides that eco.tcl puts in place from that file come back in the
file's order, and the check then counts no net that misses a pin
(a scratch session on the same copy). On the top's global-route
database of this build the check passes in 5 seconds over its 34,309
nets, macro and slice pins and ports among them.

make floorplan-final now runs check_floorplan, whose items include the
pin widths, on both final layouts in ``make checks``, and on the
1.0 GHz revision's layouts in ``make checks-eco``.

The rebuild
-----------

Since eco.tcl and the scripts that it reads are inputs of every
closing round, and the build folder was empty, both levels were built
again from commit ddac559 in an empty folder at eight threads.

The slice's flow took 24 minutes to its final database, and its
closing round found no net with a pin outside its guides, changed 626
of 20,524 instances (3.05%) and routed with no violation, as before;
its GDS has the manifest's 34,742,292 bytes. Its 1.0 GHz round found no
stale guide either and changed 0 of 21,149 instances. Sign-off of the
base slice first failed only its rebuilt check::

   FAIL  rebuilt      3 of 5 items passed, 0 s
           fail views/base/hiz_slice_func.sdc: differs from build/handoff/base/hiz_slice_func.sdc
           fail views/base/hiz_slice_shift.sdc: differs from build/handoff/base/hiz_slice_shift.sdc

The two files held the same lines, with the six derates of the SRAM
library cells in another order, which write_sdc does not fix.
flow/scripts/handoff_sdc.tcl now sorts each run of derates, and the
committed SDC views of both revisions' slices are those it writes::

   SIGNOFF PASS hiz_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hiz_slice_eco: 31 passed; not applicable: antenna, levels, faults

with setup +137.8 ps and hold +17.3 ps at 960 MHz, +97.5 ps and
+17.2 ps at 1.0 GHz, the record group passing its 20 figures. ``make
scan-shift-slice`` and ``make scan-shift-bad`` pass on the rebuilt
slice.

The top's flow took 1 h 8 min from synthesis to its final database,
beside the slice's sign-off runs. The first closing round found no net
with a pin outside its guides on the routed top and repeated the
round of signoff-clean-4::

   guides: 0 of 34309 nets have a pin outside their stored guides
   eco start      slow setup   -199.5 ps  tns   -5327.3 ps    hold   -47.3 ps  tns   -792.7 ps
   eco hiz_top changed         578 of 33506 instances, 1.73% (at most 8.0%)

Rounds 2 to 5 then ran on renewed guides where a net needed them. Each
round's figures are its own, with sign-off's extraction of the round
before and both corners loaded in one session; signoff-clean-4's
rounds are beside them:

=====  ===============  ==============  ===============  ==================  ==================  =======
Round  Stale nets       Setup at start  Hold at start    Changed             signoff-clean-4     Minutes
=====  ===============  ==============  ===============  ==================  ==================  =======
1      0 of 34,309      -199.5 ps       -56.9 ps         578 of 33,506       578, -199.5 ps      32
2      11 of 34,492     -39.4 ps        -1.7 ps          38 of 33,689        38, -39.4 ps        35
3      0 of 34,521      -8.8 ps         +5.6 ps          24 of 33,718        22, -7.2 ps         27
4      0 of 34,539      -0.0 ps         +10.1 ps         6 of 33,736         6, -0.2 ps          25
5      0 of 34,545      -0.1 ps         +10.1 ps         0 of 33,742         0, -0.2 ps          25
=====  ===============  ==============  ===============  ==================  ==================  =======

Round 2 renewed the guides of 11 nets that round 1 had left missing a
pin; from round 3 on the rounds differ from those of signoff-clean-4.
Each round routed without a violation of its own (rounds 3 to 5 left
2, 5 and 6 markers of their start, between nets that they did not
take up). The minutes run from stamp to stamp; rounds 1 and 2 shared
the machine with the slice's sign-off runs.

Sign-off of the base revision
-----------------------------

The top's hand-off SDC views differ from those of signoff-clean-4 in
the port budgets that follow the rebuilt tree and in the sorted
derates; they were copied to views/base, and sign-off ran from the main
checkout with the locked limits and the record (``signoff run
signoff/hiz_top.toml --record -j 8``, beside the 1.0 GHz rounds)::

   PASS  slack        42 of 42 items passed, 77 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  routing      6 of 6 items passed, 549 s
   OPEN  ir           0 of 2 items passed, 937 s
           fail drop/VDD: 1.8399 % (at most 1), 12.9 mV at u_slice1 (309.744, 112.677) [open: tool: ...]
           fail drop/VSS: 1.831 % (at most 1), 12.8 mV at u_slice0 (146.016, 112.293) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1872 s
   SIGNOFF OPEN hiz_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

===========================  ================  ==================
Figure (top, 960 MHz)        signoff-clean-4   signoff-clean-5
===========================  ================  ==================
setup, func/SS               +1.3 ps           +2.2 ps
setup, func/TT and FF        +135.8, +199.3    +136.0, +200.0
hold, func/FF                +10.2 ps          +10.1 ps
worst slew, SS               0.320 ns          0.3197 ns (limit 0.32)
flat timing, setup SS        +1.3 ps           +2.2 ps
flat timing, hold FF         +10.2 ps          +10.1 ps
insertion delay SS, FF       548.5, 383.8 ps   548.5, 383.7 ps
skew SS, FF                  77.8, 78.9 ps     77.8, 78.1 ps
SLVT share, top              23.8% of 33,734   23.8% of 33,735
power                        353.8 mW          353.8 mW
cell area                    4,397.7 um2       4,398.2 um2
===========================  ================  ==================

The worst setup path at func/SS again runs from the combiner's stage-1
address to ``u_combiner/stage2_cell_groups[50]``. runs/signoff.csv now
holds this run's figures for hiz_top. The IR items read as on every
layout, so the tool row stays.

Checks on these layouts: ``make clock-tree``, ``flat-timing``,
``slvt-share``, ``channel-width`` (8.208 um) and ``floorplan-final``
pass, the last with ``pin widths (209 shapes on M4 to M7)`` on the
slice and ``(702 shapes on M4 to M7)`` on the top; its first run
stopped on the slice's closing round, which has no floorplan database
of its own, and now reads the base flow's. ``make scan-shift-top``
passes (40 chains, 10,918 flops). ``make reset-xcheck`` fails as
listed (``box_ready`` unknown at cycle 278 on the netlists).
``make short-edges`` finds no marker outside the stock via-array class
(slice 997, top with its slices 4,075). ``make ir-flat`` reads 0.91% on
VDD and 0.80% on VSS over the whole hierarchy (the top's own cells
0.78% and 0.77%), and ``make ir-sum`` 1.56% and 1.46%, as on
signoff-clean-4.

The 1.0 GHz revision
--------------------

The top's first 1.0 GHz round on the fifth closing round (``make
top-eco ECO_VARIANT=eco1 ECO_SLICE_VARIANT=eco1 ECO_PERIOD=1000
ECO_REPAIRS='crossings design setup repeaters setup hold slews'``, the
recipe of ``make signoff-eco-layout``), which on signoff-clean-4's
layout stopped with RSZ-0074, ran every repair to the end::

   guides: 0 of 34545 nets have a pin outside their stored guides
   eco start      slow setup    -70.1 ps  tns   -9026.2 ps    hold    18.3 ps  tns      0.0 ps
   eco start      endpoints failing setup 417, hold 0; slew misses 0 (worst 319.7 ps against 320.0 ps), cap misses 0
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_tu_buffer3/hold9678/Y
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco repaired   slow setup   -129.8 ps  tns   -3772.1 ps    hold   -11.0 ps  tns    -15.7 ps
   eco hiz_top changed         889 of 33742 instances, 2.63% (at most 4.0%)
   eco: routing pass 1 left 0 violations, and 7 of the start's own

The round's own figures after repair give the changed nets placement
parasitics and are not sign-off figures. Sign-off's extraction and
timing groups on the round (``signoff run signoff/hiz_top_eco.toml -D
round=eco1 --only parasitics,slack``, the recipe's first step after
the round) read +1.6 ps setup at func/SS, +115.6 ps at TT and +170.8 ps
at FF, and +10.1 ps hold at FF, with every slack item passed.

The fifth closing round of this build had no net with a pin outside
its guides, so the round did not need the renewal, and the case of
signoff-clean-4 (``net13202``) was not met again. The mend is shown on
the cells-moved copy of the slice above and on round 2 of the closing
rounds (11 nets), not on that net.

The recipe's second round then resized two cells that
flow/scripts/eco_sizing.tcl picked on that extraction
(``u_combiner/_17110_`` INVx2 SLVT to INVx11 LVT, and
``u_dispatcher/_0582_`` AND4x1 LVT to SLVT; +2.75 ps on its own
estimate, hold 10.07 ps at the fast corner) and routed them with only
its start's seven markers. ``make eco-count-top`` counts 889 of 33,742
instances (2.63%) for the first round against closure5 and 2 of 33,869
(0.01%) for the second. The revision's hand-off views were written
(views/eco) and sign-off ran with the record::

   PASS  slack        42 of 42 items passed, 149 s
   PASS  frozen       5 of 5 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 582 s
   FAIL  routing      5 of 6 items passed, 793 s
           fail rules/Metal_Spacing/M3: 1 in .../hiz_top_eco/routing/violations.txt: VSS and net9472 at 23.032 3.256 um

   OPEN  ir           0 of 2 items passed, 940 s
           fail drop/VDD: 1.8667 % (at most 1), 13.1 mV at u_slice1 (309.744, 112.677) [open: tool: ...]

with setup +2.4 ps at func/SS, +115.3 ps at TT and +171.0 ps at FF,
and hold +10.1 ps at FF. The IR items read as on signoff-clean-3's
revision (1.87% and 1.86%), the listed fault of the check. The first round's router had reported that
marker, and its routing gate let it stand as one of the start's::

   eco: marker of the start, between nets that the round did not take up: Metal Spacing  srcs: net:VSS net:net9472  bbox = (23.0250, 3.2560) - (23.0400, 3.2570) on Layer M3

The start passes sign-off's routing check, so the marker is the
round's own. The gate holds a marker to be the round's only when one of
its nets lies on a cell that the round changed, and net9472 does not;
how its wire came to the violation was not traced. The miss is listed
in signoff/pending. Mending the gate changes flow/scripts/eco.tcl, an
input of every closing round, so it was left for the next build.

On the revision's final layouts check_floorplan passes ``pin widths
(702 shapes on M4 to M7)`` on the top, where it fails on the top of
signoff-clean-3; ``make short-edges`` finds only the stock class (slice
997, top 4,089); SLVT is 25.4% of the top's 33,862 cells and 19.9% over
the hierarchy; ``make scan-shift-eco`` passes both levels.

Not run
-------

The sign-off run of the 1.0 GHz revision was stopped by the end of the
session before its DRC group, so runs/signoff.csv keeps
signoff-clean-3's figures for hiz_top_eco. Its flat clock tree, flat
timing and IR checks, ``make reset-xcheck-eco`` and sign-off's DRC
with a draw of windows that holds the south-west corner were not run
on it. ``make signoff`` and ``make signoff-eco`` ran as their separate
targets in the main checkout on one build folder, not as one command.
Of the checks' bad cases only ``make guides-bad`` and ``make
scan-shift-bad`` were run on these layouts.
