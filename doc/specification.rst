Specification
=============

Lafayette-HiZ is the hierarchical-Z occlusion culler of one GPU raster
engine. It keeps a conservative farthest depth for every 8x8 tile of the
engine's share of the render target, together with coarser levels of
maxima, and answers one question for each screen box that the setup unit
sends: is every pixel that the box covers already nearer than the box's
nearest depth? The depth unit keeps the tiles up to date through four
tile-update streams. A culled box is dropped before rasterization.

The block is built in ASAP7 at 960 MHz and raised to 1.0 GHz by a timing
ECO. It has two levels of hierarchy, the top ``hiz_top`` and one hardened
slice ``hiz_slice`` placed four times. The ports, formats, registers, the
box test and every rule seen at the ports are given in the Interface
document, from which the testbench is written.

Levels and storage
------------------

The setup unit maps the engine's share of the 8192 x 4096 target to a
local 2048 x 2048 pixel space, so a pixel coordinate has 11 bits. Depth
is 16-bit unsigned, 0 is nearest and 0xFFFF (the clear value) is
farthest. Every level above 0 holds the maximum of its children and is
recomputed exactly on each update, because an update can raise a value
as well as lower it.

=====  ================  =========  =========================================================
Level  Cell (pixels)     Cells      Storage
=====  ================  =========  =========================================================
0      8 x 8 tile        256 x 256  per slice, four banks of two ``fakeram_256x128``
1      32 x 32 block     64 x 64    per slice, one ``fakeram_256x64``
2      128 x 128 region  16 x 16    top, one ``fakeram7_64x256`` and 64 group maxima in flops
3      512 x 512         4 x 4      top flops
4      2048 x 2048       1          top flop
=====  ================  =========  =========================================================

Block (bx, by), with bx and by the pixel coordinates divided by 32,
belongs to slice {by[0], bx[0]}, so the four slices own the blocks in a
checkerboard. Inside a slice the bank is {by[1], bx[1]}, and the bank
address and the level-1 address are both the region index
{by[5:2], bx[5:2]}. The four blocks that a slice owns in one region
therefore lie in four different banks at one address.

===================================  ====  =========================================================
Word                                 Bits  Field f at bits 16f+15 to 16f
===================================  ====  =========================================================
bank                                 256   tile {ty[1:0], tx[1:0]}, tiles 0 to 7 in the low macro
level 1                              64    maximum of the block in bank f
level 2, address {ry[3:1], rx[3:1]}  256   slice maximum of region {ry[0], rx[0]} for slice {f[1:0]}
===================================  ====  =========================================================

A level-2 region value is the maximum of its four slice fields, and a
group maximum is the maximum of all 16 fields of a word. A level-3 cell
is the maximum of its 2 x 2 groups, and level 4 is the maximum of the 16
level-3 cells. Level 1 serves the update path only. A block query gains
nothing from it because a block's maximum bounds each of its tiles.

The box queue holds 128 entries across two ``fakeregfile_128x64`` with
one write pointer. Half A holds what the slices need (tile bounds, zmin,
slice mask, descend flag) and is read by the dispatcher. Half B holds the
coarse verdict, level, flags and tag, and is read by the result merge.
The block contains 39 macros, nine per slice and three in the top.

Units
-----

===================  ======================  ==========================================================================
Unit                 Module                  Function
===================  ======================  ==========================================================================
box ingress          ``hiz_box_ingress``     port register, decode of tile, block, region and level-3 bounds
tile-update buffers  ``hiz_skid_buffer``     two entries per ``tuN`` port, registered ``tuN_ready``, flushed by a clear
coarse test          ``hiz_coarse_test``     levels 4 and 3 and the group maximum from flops, level-2 region test
box queue            ``hiz_box_queue``       128 entries, counted from box acceptance to retirement
dispatcher           ``hiz_dispatcher``      broadcasts descending boxes, one credit per query-queue entry
level-2 combiner     ``hiz_combiner``        level-2 read-modify-write, group maximum, level 3, level 4
result merge         ``hiz_result_merge``    slice verdicts per entry, retirement in box order onto ``res_*``
slice ports          ``hiz_slice_port``      one register stage each way, in the south strip under each slice
register file        ``hiz_axi_regs``        AXI4-Lite registers in the ``axi_clk`` domain
counters             ``hiz_counters``        event counters in the core domain, read synchronously
sequencer            ``hiz_sequencer``       reset and clear sequencing
clock divider        ``hiz_clock_divider``   toggle flop and clock gate that make ``axi_clk``
update ingress       ``hiz_update_ingress``  quarter and op check, frame counter, phase accept, merge window
read-modify-write    ``hiz_bank_rmw``        bank and level-1 update, max-of-16, max-of-4, region update
block query          ``hiz_block_query``     query queue, walker, tracker, tile masks, verdicts in order
bank crossbar        ``hiz_bank_crossbar``   bank ports for the clear engine and both lanes, a pair for each lane
bank pair            ``hiz_bank_pair``       tile compares on two banks' read words, bank select for each lane
clear engine         ``hiz_slice_clear``     writes all 256 addresses of the banks and level 1
===================  ======================  ==========================================================================

The last five units are in the slice, which holds one bank pair for banks
0 and 1 (``u_pair_west``) and one for banks 2 and 3 (``u_pair_east``).
Every slice output is registered apart from ``tu_ready``, which is a
same-cycle function of ``tu_data`` and the slice's state. The macros are
reached only through the wrappers ``hiz_bank_ram``, ``hiz_l1_ram``,
``hiz_l2_ram`` and ``hiz_queue_ram``.

Ordering and visibility
-----------------------

Three rules are stated on the update path.

==============  =============================  =============================================================
Rule            Counted from                   Statement
==============  =============================  =============================================================
15-cycle bound  acceptance at the slice port   every level holds the update by cycle 15
16-cycle rule   acceptance at the slice port   a box accepted 16 or more cycles later sees it at every level
48-cycle rule   handshake at the ``tuN`` port  a box accepted 48 or more cycles later sees it at every level
==============  =============================  =============================================================

Only the 48-cycle rule can be seen by the depth and setup units, and it
is the one stated in the Interface document. An update at a ``tuN`` port
reaches the slice port within 31 cycles, because the one update ahead of
it in the buffer is accepted within 15 cycles and the update itself at
the slice's next phase, 16 cycles later. The 15-cycle bound follows, and
the rest covers the box's two cycles from the box port to the coarse
test. With the schedule below, the RTL meets the rule from 43 cycles.

Tile updates to one slice take effect in acceptance order. A block query
sees every update that its slice accepted before the query read the bank,
because the tracker holds a query on the block in flight until the bank
write has gone. Results leave in box order.

These rules were model-checked before the RTL was written
(``make model``) on a message model of region updates from four slices
into the combiner and a cycle model of the slice's read-modify-write with
merges, the tracker and the query lane. The Protocol models document
gives their sizes, results and what they leave out.

Tile-update schedule
--------------------

Each slice starts a new-block read-modify-write only in its own phase of a
16-cycle frame, at phase 4 x ``slice_id`` counted from reset release.
Updates to the same block accepted in the next two cycles are merged
before the max-of-16 without moving the phase, and any other update waits
in the top's buffer. Because the phases of the slices are 4 cycles apart,
the combiner receives at most one region update every 4 cycles. It can
take one every 3 cycles, so it never queues.

======================================================  =====
Step                                                    Cycle
======================================================  =====
accepted at the slice port in the slice's phase         0
bank read with priority, level-1 read                   1
merges accepted                                         1, 2
tiles replaced from the read word and the first update  2
merge from cycle 2 applied                              3
bank write, with priority over the query lane           4
max-of-16                                               4, 5
max-of-4 and level-1 write                              6
region update at the slice output                       7
south strip register                                    8
combiner input register beside the level-2 macro, read  9
level-2 field replaced and written                      10
max-of-16 over the level-2 word                         10, 11
group maximum and level-3 cell written                  12
level 4 written                                         13
======================================================  =====

Level 4 holds the update from cycle 14, which leaves one cycle of the
15-cycle bound for retiming. The combiner's input register was added
after the first layouts, because the east slices' strip registers lie
up to 600 um from the level-2 macro (runs top-place-3 and top-grt-2). A query on the block in flight waits from
cycle 1 until cycle 5. A region update is sent only when the slice's
region maximum has changed.

Throughput
----------

===========================  ====================  =========================================================================================
Figure                       Rate                  Condition
===========================  ====================  =========================================================================================
boxes                        1 per cycle           decided at levels 4, 3 or a group maximum, or too large to descend, under any update load
block queries per slice      1 per cycle           without tile updates
block queries per slice      14 in 16              a new-block update every frame, every query on its bank, none on its block
block queries per slice      12 in 16, worst case  a new-block update every frame and every query on the block in flight
new-block updates per slice  1 per 16 cycles       merges in the window come in addition
===========================  ====================  =========================================================================================

The coarse test never stalls. Under full update load a box that only the
region test would cull can fall back to the group maximum and descend, and
the workload run records the share of such fallbacks. The read-modify-write
takes its bank in cycles 1 and 4, which gives the 14 in 16. The walker does
not reorder a box's blocks around that bank, because the worst case stays
the same. A query on the block in flight waits for cycles 2 and 3 as well,
so a stream of queries that all fall on that block gets 12 in 16.

Clocks, resets and modes
------------------------

``clk`` enters at the southwest corner. ``axi_clk`` is ``clk`` behind the
clock gate ``u_axi_clock_gate``, enabled in every second cycle by a toggle
flop, so it runs at half rate with its rising edges aligned to ``clk`` and
keeps the high time of ``clk``. It is forwarded on ``s_axi_aclk``, and the
AXI4-Lite ports are timed against it. Transfers between the two clocks are
synchronous.

Each reset is asserted asynchronously and released through a two-flop
synchroniser ``hiz_reset_sync`` in its own domain, and the reset pins reach
nothing but these synchronisers. Every other flop has a synchronous reset,
because full scan is used and no ASAP7 scan flop has an asynchronous reset.
In every ``clk`` cycle in which both synchronised resets are asserted, the
toggle flop is preset and the clock gate is held shut. The slices receive
the core reset through one register in the top and one in the slice.

The valid and ready outputs of each domain are masked by a synchronised
reset, which asserts with the reset pin, so no port accepts a transfer
while the logic behind it is in reset. The tile-update ports lie above the
slices, far from the core synchroniser, so each has a core reset
synchroniser of its own beside its pins (``u_tu0_reset_sync`` to
``u_tu3_reset_sync``) for its ``tuN_ready`` mask. These release on the same
``clk`` edge as the core synchroniser when the release meets their
recovery time. If one resolves a cycle apart, nothing changes at the port,
because the sequencer holds every ``tuN_ready`` low until the clear that
follows the reset has ended. The ready outputs also stay low while a clear
runs.

=======================  ================  =========================================================================
Reset                    Minimum length    Effect
=======================  ================  =========================================================================
``rst_n`` alone          16 ``clk``        core and slices reset, boxes in flight lost, counters 0, clear on release
``s_axi_aresetn`` alone  8 ``s_axi_aclk``  register file reset, transfer in progress abandoned, core running
both together            16 ``clk``        as both, and ``axi_clk`` stopped low until ``rst_n`` is released
=======================  ================  =========================================================================

The minimum lengths leave margin over what the logic needs. The core
reset reaches the last slice flop within 4 cycles, through the
synchroniser, the slice port register and the slice's own register, and
the register file is reset at the first ``s_axi_aclk`` edge. During a
joint reset ``axi_clk`` gives the register file no edge, so its outputs
are held low by the masking alone. The gate opens once the core
synchroniser has released, so ``axi_clk`` restarts at the third ``clk``
edge after ``rst_n`` is released, and stays stopped while ``rst_n`` is low
even if ``s_axi_aresetn`` is released first. The AXI4-Lite synchroniser
then keeps the register file in reset for its two stages.

The modes are ``func`` and ``shift``. In ``shift`` mode ``scan_en`` and
``test_mode`` are high and every clock runs at 100 MHz. ``test_mode``
holds the ``axi_clk`` gate open, so the register file shifts on every
``clk`` edge. The block has 40 scan chains, eight in each slice and eight
in the top.

Clear
-----

A clear is started by a write of 1 to ``CLEAR`` bit 0 or by release of the
core reset. The sequencer leaves its run state in the next ``clk`` cycle,
which lowers ``box_ready`` and every ``tuN_ready`` and flushes the
tile-update buffers, because the clear overwrites every level that those
updates could change. It then waits for four cycles in a row in which the
box ingress, the coarse test and the dispatcher are empty, every
dispatched box has its slice verdicts, every slice has its credits back
and its read-modify-write and region output idle, and the combiner is
idle. The four cycles cover the registers between the slices and the
sequencer.

The sequencer then pulses ``clr_start`` to the slices, which write 0xFFFF
to all 256 addresses of their banks and level 1, and meanwhile writes the
64 level-2 words and sets the group maxima and levels 3 and 4. The ready
signals rise once every slice's ``clr_busy`` has been seen high and then
low, at the 260th ``clk`` edge after the one that raises ``clr_start``.
A slice leaves reset already clearing with ``tu_ready`` low, so its first
phase cannot write stale data over the clear. Boxes accepted before the clear are tested against
the old levels and their results can leave during it.

Floorplan
---------

The die is a rectangle of about 3:1. The top region at the west end holds
the box ingress, the coarse test with the level-2 macro, the two queue
macros, the combiner, the result merge, the register file and the
sequencer. The four slices stand in a row to its east, ``u_slice0`` in
the west to ``u_slice3`` in the east, all in the same orientation, with
channels of at most 12 um between them. A strip of top area about 20 um
tall runs under the slices and carries the top's buses, the slice port
registers of each slice under that slice's pins, and the clock
distribution. A thin band along the north edge holds the tile-update
buffers, each above its slice.

================  ==========================================  =================================
Edge              Top pins                                    Slice pins
================  ==========================================  =================================
west              ``box_*``, ``res_*``                        none
north             ``tuN_*`` above slice N                     ``tu_*``
south             ``s_axi_*``, ``rst_n``, scan and test pins  every other pin, ``clk`` included
southwest corner  ``clk``                                     none
================  ==========================================  =================================

Inside a slice the eight level-0 macros stand in two rows of four columns,
2.16 um apart, since the lowest read pins of the north macros lie 0.048 um
above their edge and break M4 spacing against an abutting macro.
Their pins face inward in pairs across two vertical channels, with the
west macro of each pair mirrored, and the two halves of each bank face
each other at the same height. A bank word therefore arrives in one
channel. Banks 0 and 1 use the west channel and banks 2 and 3 the east
channel, and each channel holds its bank pair. The pair compares the
query's zmin with the 16 tiles of both its banks in the cycle of the read
data and selects one bank for each lane, so the centre column receives
16 compare bits and one 256-bit word from each channel instead of four
bank words.
The update ingress lies in a band along the north edge under the ``tu_*``
pins. The query queue, the walker and the port registers lie in a band
along the south edge. The level-1 macro stands at the head of the centre
column against the east pair, with its pins turned west, close to the
update ingress and the read-modify-write that alone uses it. At the foot
of the column it left a 3.8 um passage between the south pins and the
crossbar, which overflowed at global routing. The channels carry the
256-bit traffic between nine macros and are the main routing risk, to be
judged at global routing.

The slices route on M1 to M6 and the top on M1 to M7. The top can cross a
slice only on M7, which is vertical, so every east-west top wire runs in
the south strip or the north band.

The top region is arranged from south to north in the order of the data
flow. Under the queue macros, beside the register-port pins, lie the
register file and the event counters. The two queue halves
stand on the strip's edge with their pins turned east: the half that the
result merge reads at the west edge with the merge beside it, and the
half that the dispatcher reads east of it, with the dispatcher between it
and the slices. Above them the box ingress takes a column along the west
edge beside the box and result pins, and the coarse test fills the rest
of the width. The level-2 macro stands in the north-west corner with its
pins turned east, and the combiner wraps around it, east of the macro and
below it, so that its read-modify-write sits at the macro's data pins and
next to the coarse test's group maxima. The sequencer stands apart, at
the head of the channel between the two middle slices, because its
accepting state gates ``box_ready`` on the west edge and every
``tuN_ready`` on the north edge, up to 650 um east of the top region.

Each of these units is kept to a region of its own through global and
detailed placement: the placers keep a region's cells inside it and every
other cell out of it. The coarse test and the combiner share the height
above the queues at equal density, computed from their cell area. A
margin of 2.16 um along the west and south edges belongs to no region and
holds the port buffers. Each slice's port registers have a region in the
top 4.32 um of the strip under that slice's pins, and the rest of the
strip stays free for the buses' repeaters and the clock trunk. Cells that
repair adds join the region in which they stand. The long-wire repeaters,
the tile-update skid buffers in the north band, the reset synchronisers
and the counters' four tile-update registers belong to no region. The
tile-update registers sample an accept that starts at a north port with
550 ps of the cycle spent outside, so they stand nearer the ports. The
regions are released after detailed placement, so that the clock tree
and later repair place their cells beside the existing ones.

Clock tree
----------

The clock runs from the southwest corner east along the south strip to
the middle of the slice row, between ``u_slice1`` and ``u_slice2``, and
splits there into a balanced tree to the four slice clock pins, with a
target of 20 ps between slices. The top's registers, the port registers
among them, are balanced to the same arrival, and the SRAM clock pins
hang on the register tree. A serial trunk with a tap under each slice is
not used because it would clock ``u_slice3`` about 100 ps after
``u_slice0``.

As built, both trees of the top are drawn by flow hooks. The slice tree
is a buffer chain from the clock port along the strip to the middle of
the row, one buffer at the middle of each half, and equal wires from
there to the clock pins of two neighbouring slices. The top's registers
are split by area into groups: the west region, and in each slice's
column its part of the strip, its channel and the north band above it.
Each group has a tap buffer on a second chain beside the first, and the
tree builder builds only below the taps and below the AXI clock gate. A
north band's tap is driven by a riser in the strip over the slice on
M7. After the trees are built, delay buffers after each tap, set 60 um
apart so that each drives a wire like a level of the slice's tree, bring every
group to the latest mean arrival at the slow corner, which is that of
the slices' registers (their clock pins plus the insertion delay in the
slice's view). The top's clock nets run on M6 and M7. Balanced so with
placement parasitics, the groups came up to 190 ps apart with
global-routing parasitics in the 713 um die (top-grt-2), so the balance
must be read with global-routing parasitics.

Inside the slice the SRAM clock pins do not hang on the register tree
but get a small tree of their own from the clock port, since on a leaf
their 25 fF pins made them the latest sinks by about 80 ps. The tree is
one buffer at the port, a root at the middle of the pins and one buffer
for each facing pair of macros (the level-1 macro has its own), so that
the SRAMs sit one buffer level below the root like the registers' leaves
and arrive with the registers. The slice's sinks, SRAMs included, are to
spread over about 50 ps at both corners.

=====================================  ==============
Figure                                 Limit
=====================================  ==============
insertion delay, every register        595 ps
skew, every register of the hierarchy  100 ps
spread between the slice clock pins    20 ps (target)
=====================================  ==============

Insertion delay and skew are measured flat over the whole hierarchy by the
clock-tree skew script, at every corner and in both revisions.

Power grid and IR drop
----------------------

The slice grid has rails on M1 and M2 and straps on M5 and M6 at a
5.4 um pitch, with its supply pins on M6. The top's own area has the same
rails, with M5 and M6 straps at 2.7 um, and the top adds M7 straps at
5.4 um over the whole die, which reach the slices' M6 pins. The rails are
only 18 nm wide, so a cell row's drop is set mainly by how often a via
stack reaches M5, and at the slice's pitch the top's cells dropped up to
1.42%. The level-2 macro takes its supply from the top grid's M5 straps
that cross its M4 supply bars. The queue macros are only 8.36 um wide, so
each has M5 straps of its own at a 1.08 um pitch, eight a net, under the
top grid's M6 straps, which run on across it. The static IR drop limit of
3% is shared between the levels, because their drops add.

Sign-off's IR check feeds each supply pin of a hardened block with the
pin's share of the block's current at the pin's centre. The slice's pins
run across its whole width, so at the top each slice node reads about
18 mV more than the top's grid around it, current that in the slice
enters its pins all along their length. The top's share is therefore
judged over the top's own instances (scripts/ir_sum.py), and the slice's
own grid by the slice's sign-off. A second analysis places each slice's
cells, macros and supply wiring into the top in place of its abstract
(scripts/ir_flat.tcl), with the same powers, feed points and
resistances. It gives the drop of the whole hierarchy against the 3%
limit, and the top's share over its own instances without the check's
model of a block.

=====  =====  =========  ==========================================================
Level  Share  At 0.63 V  Macro power
=====  =====  =========  ==========================================================
slice  2.0%   12.6 mV    8 x 6 mW + 3 mW = 51 mW
top    1.0%   6.3 mV     3 x 3 mW = 9 mW, and the slices' 204 mW through its straps
=====  =====  =========  ==========================================================

The macro power assumes 6 mW per ``fakeram_256x128`` and 3 mW per other
macro. The slices' 204 mW is about 324 mA at 0.63 V before any logic
power, and it all passes the top's M7 straps.

Sizes and margins
-----------------

Macros
~~~~~~

======================  ============  ==========  ===========  ==================
Macro                   Size (um)     Area (um2)  Count        Total (um2)
======================  ============  ==========  ===========  ==================
``fakeram_256x128``     16.72 x 84    1,404.5     8 per slice  11,235.8 per slice
``fakeram_256x64``      16.72 x 42    702.2       1 per slice  702.2 per slice
``fakeram7_64x256``     33.25 x 46.8  1,556.1     1            1,556.1
``fakeregfile_128x64``  8.36 x 33.6   280.9       2            561.8
======================  ============  ==========  ===========  ==================

A slice holds 11,938 um2 of macros and the top 2,118 um2.

Slice and die
~~~~~~~~~~~~~

Utilization is the flow's figure: standard cells, taps and macros over
the core area, taken at the floorplan from the synthesised netlist with
its flops already swapped for scan flops (``initialize_floorplan
-utilization`` and the flow's ``CORE_UTILIZATION`` count it the same
way). The slice starts at 52%, within one point. Its height is set by
the macros: two bank rows of 84 um, 2.16 um apart, between a south band
of 4.32 um and a north band of 4.32 um, which with the grid and margins
gives a core 180.09 um tall. The width follows from the area.

=========================================  ==============
Figure (first synthesis, scan flops)       Slice
=========================================  ==============
standard cells                             2,278 um2
taps                                       123 um2
macros                                     11,938 um2
core at 52%                                about 27,600 um2
core                                       153.36 x 180.09 um
die                                        155.52 x 182.25 um (28,343 um2)
standard-cell density of the free core     15.3% (for information)
=========================================  ==============

The four bank columns take 66.88 um of the core's width, and the
remaining 86.5 um is shared between the two pin channels and the centre
column. Three splits were judged at global routing: pin channels of
16.2, 21.6 and 27 um with the centre column taking the rest. None
overflowed, and the 27 um channels gave the best slack on every kind of
path with the shortest wires, so the slice has 27 um pin channels and a
32.5 um centre column. The south band can grow only with the height,
which the die's height holds, so it stays at 4.32 um.

The die is four slices of 155.52 um in a row, three channels of 10.8 um
between them and the top region at the west end, and 213.57 um tall
(the slice, the south strip and the north band). Its area is at most
153,000 um2 and its width over its height between 2.7 and 3.4, and the
slice's die area at most 28,600 um2; these outline limits were set when
the RTL was frozen.

Top region
~~~~~~~~~~

The die is derived from the slice abstract when the floorplan starts. The
slices stand on a 0.432 um grid, and the core has a margin of 1.08 um.

=====================================  ========================================  ===========
Figure                                 Derivation                                Value
=====================================  ========================================  ===========
slice pitch                            155.52 um slice and 10.8 um channel       166.32 um
top region                             56.16 um, to the slice grid               56.376 um
die width                              2 x 1.08 + 56.376 + 3 x 166.32 + 155.52   713.016 um
die height                             2 x 1.08 + 20.52 + 182.25 + 8.64          213.57 um
die area                               at most 153,000 um2                       152,279 um2
die ratio                              2.7 to 3.4                                3.34
widest top region within the ceiling   153,000 / 213.57 - 656.64                 59.75 um
=====================================  ========================================  ===========

After the first global route of the changed RTL overflowed in the top
region (top-grt-3), the channels between the slices were narrowed to
8.208 um and the top region widened to 67.176 um, which gives a die of
716.04 x 213.57 um (152,925 um2, 3.35 wide over tall). The figures below
are those of the 56.376 um region.

The top region is 56.376 x 211.41 um of core, 11,918 um2, of which the
level-2 and queue macros with their 1.08 um halos take 2,486 um2. The
regions are sized from the units' standard-cell area at the floorplan,
scan flops included.

================  ================  ===========  =========
Unit              Region (um2)      Cells (um2)  Share
================  ================  ===========  =========
coarse test       3,643             1,508        41%
combiner          2,413             993          41%
result merge      478               197          41%
event counters    373               126          34%
register file     355               68           19%
box ingress       655               115          18%
box queue         140               22           16%
dispatcher        645               88           14%
sequencer         467               15           3%
slice port, each  198               50           25%
================  ================  ===========  =========

The two large units are placed at about 41%, so that the 256-bit level-2
word and the 1,024 bits of group maxima have room to route, and the
placement density of 0.60 leaves each of them room to gather around its
macro pins and neighbours.

Clock period
~~~~~~~~~~~~

===================================  ==========  =============
Figure                               960 MHz     1.0 GHz (ECO)
===================================  ==========  =============
``clk`` period                       1,041.6 ps  1,000 ps
setup uncertainty, 3% of the period  31.3 ps     30.0 ps
hold uncertainty                     8 ps        8 ps
usable period for setup              1,010.3 ps  970.0 ps
``axi_clk`` period                   2,083.2 ps  2,000 ps
``axi_clk`` setup uncertainty, 3%    62.5 ps     60.0 ps
===================================  ==========  =============

Timing is closed with a 5% on-chip variation derate on cells and nets.
The macros have a typical view only, so their delays are derated by 10%
instead, and every path through a macro is an estimate.

Port budgets
~~~~~~~~~~~~

The top's port budgets are external delays that stay the same in both
revisions (Integration notes, Port timing). The time left inside is the
usable period minus the budget. Every top port is registered close to its
pin, so this time holds the pin-to-register wire and one or two gates.

===========  ==============  ========  ===============  ===============
Ports        Clock           External  Inside, 960 MHz  Inside, 1.0 GHz
===========  ==============  ========  ===============  ===============
``box_*``    ``clk``         400 ps    610 ps           570 ps
``res_*``    ``clk``         450 ps    560 ps           520 ps
``tuN_*``    ``clk``         550 ps    460 ps           420 ps
``s_axi_*``  ``s_axi_aclk``  1,000 ps  1,020 ps         940 ps
===========  ==============  ========  ===============  ===============

The slice is closed once as a master and must meet its port budgets at
every instance. The east instance is taken as the worst case, because it
is the farthest from the clock entry and from the top region. The budgets
allow the full 100 ps skew limit between a top register and a slice
register, about 60 ps of clock-to-output or setup time in the top's
register, about 30 um of wire to it and the 5% derate, and are rounded up
to 250 ps. The ``tu_data`` input arrives earlier, at 150 ps, because the
buffer register that drives it launches and captures in the same top
group and sits directly above the pins. These figures are estimates,
checked by flat timing of the top.

===========================  ==============================  ===============  ===============
Slice path                   Budget at the slice pin         Inside, 960 MHz  Inside, 1.0 GHz
===========================  ==============================  ===============  ===============
input from the strip         arrives 250 ps after the clock  760 ps           720 ps
output to the strip          leaves 250 ps before the clock  760 ps           720 ps
``tu_data`` to ``tu_ready``  arrives 150 ps, leaves 250 ps   610 ps           570 ps
===========================  ==============================  ===============  ===============

The top's longest register-to-register wire runs from the top region to
the slice port registers under ``u_slice3``, about 350 um with the first
synthesis's slice width and about 600 um in the 713 um die. A repeated
M6 or M7 wire costs 32 to 45 ps per 100 um at the slow corner, so that
path spends 190 to 270 ps of a cycle on wire before any logic, and a
path that crosses the die twice in one cycle, as the sequencer's
``quiet`` term does, cannot close. Such paths need a register stage at
each slice's end (runs top-place-3 and top-grt-2).

The insertion delay is estimated from the same geometry. In the 713 um
die the trunk from the southwest corner to the middle of the slice row
is about 380 um and each branch to a slice clock pin 80 to 250 um, so
the top's part of the tree is 460 to 630 um of repeated wire. With
global-routing parasitics it reaches the slice clock pins at 377 to
424 ps (top-grt-2), and the slice's own tree adds 180 to 245 ps
(slice-route-5), about 70 ps beyond the 595 ps limit. The trunk must
therefore be faster than a buffer every 100 um of M6, or the clock
enter nearer the middle of the die, which the clock pin's place at the
southwest corner does not allow.

RTL freeze
----------

The RTL is frozen at the RTL of commit 186bd0b, the last commit that
changed ``rtl/``. A later RTL change needs a reason from a report, a
review finding or a failing test, which its commit message quotes (the
report line or the test's output), and the testbench, the mutants,
coverage and equivalence are run again on it. A timing path that the
floorplan cannot close is such a reason once a run record shows it. The
outline limits (die area of each level and the die's aspect ratio)
joined the sign-off limits at the freeze.

One change has been made under this rule, at commit e624bc3: each
tile-update port holds its own copy of the sequencer's accepting state,
and the combiner registers its region inputs beside the level-2 macro,
which moves the level-4 write from cycle 12 to cycle 13. The reason is
the top's timing in the 713 um die (runs top-place-2, top-place-3 and
top-grt-2).

The netlist of the base revision is frozen at its final routed
databases, from which the 1.0 GHz revision is made by timing ECO rounds
only (resizing, threshold-voltage swaps and added buffers).
