Interface
=========

Lafayette-HiZ is seen through four groups of ports: the box port and the
result port toward the setup unit, four tile-update ports from the depth
unit, and an AXI4-Lite register port. Every transfer is a valid/ready
handshake that completes on a rising edge of its clock with both signals
high. This page gives what is visible at those ports and registers, and
is the reference for the testbench.

A source keeps valid asserted and its data unchanged until the transfer
completes, and the block's own ``res_valid`` and AXI4-Lite responses
follow the same rule. The ready outputs (``box_ready``, ``tuN_ready``
and the AXI4-Lite ready signals) are registered and never depend on the
valid signal of the same cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 960 MHz (1.0 GHz in the ECO revision)
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``s_axi_aresetn``
     - in
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``s_axi_aclk``
     - out
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode, held low in functional mode
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - scan chains (32 through the slices, 8 in the top)

Every AXI4-Lite port is timed against ``s_axi_aclk``. It stops low during
a joint reset and when the resets overlap as given in `Resets`_, and keeps
running through any other reset.

Box and result ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``box_valid``, ``box_ready``
     - in, out
     - 1, 1
   * - ``box_data``
     - in
     - 72
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
   * - ``res_data``
     - out
     - 18

.. list-table:: Box format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - x0
     - leftmost covered pixel column
   * - 21:11
     - x1
     - rightmost covered pixel column (inclusive)
   * - 32:22
     - y0
     - top covered pixel row
   * - 43:33
     - y1
     - bottom covered pixel row (inclusive)
   * - 59:44
     - zmin
     - nearest depth of the box's primitives, 0 nearest
   * - 71:60
     - tag
     - returned unchanged in the result

.. list-table:: Result format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - error
     - the box had x0 > x1 or y0 > y1
   * - 1
     - conservative
     - not culled, and not tested down to its test depth
   * - 2
     - culled
     - every covered pixel is nearer than zmin
   * - 5:3
     - level
     - the level that decided the box
   * - 17:6
     - tag
     - the box's tag

Results leave in the order in which their boxes were accepted. Every
accepted box returns exactly one result, unless a core reset intervenes.

Box test
--------

The block keeps a conservative farthest depth, 0xFFFF after a clear, for
every cell of the levels below over the 2048 x 2048 pixel space.

================  ========================  ===========  ==============================
Level             Cell (pixels)             Cell index   Value
================  ========================  ===========  ==============================
0                 8 x 8 tile                pixel / 8    last depth written to the tile
2                 128 x 128 region          pixel / 128  maximum of the region's tiles
2, group maximum  256 x 256, 2 x 2 regions  pixel / 256  maximum of the group's tiles
3                 512 x 512                 pixel / 512  maximum of the cell's tiles
4                 2048 x 2048               none         maximum of every tile
================  ========================  ===========  ==============================

A cell is covered when it contains at least one pixel of the box. A level
culls the box when zmin is greater than the value of every covered cell
at that level. Level 1 (32 x 32 blocks) is kept for updates only and is
never tested. The test depth d follows from ``CONTROL.FINEST_LEVEL``:

============  ====
FINEST_LEVEL  d
============  ====
0             0
1, 2          2
3             3
4 to 7        4
============  ====

The steps run coarsest first, and the first step that culls decides the
box.

======================  ========================================================================================
Step                    Runs when
======================  ========================================================================================
level 4                 always
level 3                 d is 3 or less
level-2 group maximum   d is 2 or less and every covered region lies in one group
level-2 region test     as for the group maximum, and the level-2 memory is free in the box's read cycle
level 0, in the slices  d = 0, no earlier step culled, and the box covers at most 4 x 4 blocks of 32 x 32 pixels
======================  ========================================================================================

A box that descends to level 0 is culled when every covered tile is
nearer than zmin.

===========================  =====  ======  ===========================  ==========================================================
Case                         error  culled  conservative                 level
===========================  =====  ======  ===========================  ==========================================================
x0 > x1 or y0 > y1           1      0       0                            0
culled by level 4, 3 or 2    0      1       0                            4, 3 or 2
descended                    0      0 or 1  0                            0
not culled, did not descend  0      0       1 when level differs from d  2 if the region test ran, else 3 if d is 3 or less, else 4
===========================  =====  ======  ===========================  ==========================================================

An error box takes a queue entry and returns its result in order. The
group maximum alone does not count as a level-2 test, so a box with d = 2
whose region test was skipped returns level 3 and conservative = 1. The
region test is skipped only while a region update holds the level-2
memory, so it always runs for a box accepted when no tile update has been
accepted at any port in the previous 48 cycles.

Tile-update ports
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``tuN_valid``, ``tuN_ready`` (N = 0 to 3)
     - in, out
     - 1, 1
   * - ``tuN_data``
     - in
     - 36

.. list-table:: Tile-update format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - tile x
     - tile column, pixel x divided by 8
   * - 15:8
     - tile y
     - tile row, pixel y divided by 8
   * - 31:16
     - depth
     - the tile's new farthest depth
   * - 35:32
     - op
     - 0 writes the tile, 1 writes every tile of the tile's 32x32 block

Port N serves slice N, which owns the blocks (bx, by) with
{by[0], bx[0]} = N, where bx and by are the tile coordinates divided by 4.
An update for another slice's block, or with another op, is accepted at
the port and dropped by its slice, which counts it in ``DROP_COUNT``.

An update replaces the stored depth, so it can raise a tile's value as
well as lower it, and every coarser level is recomputed exactly. Each
port accepts a new-block update (one to a block other than the block in
flight at its slice) every 16 cycles in steady state. Updates to the
block in flight are accepted faster, as described in `Merges`_.

AXI4-Lite registers
-------------------

Addresses are byte addresses on 12 bits. Every register is 32 bits wide
and must be accessed at an aligned address. An access to an unaligned or
unmapped address, or a write to a read-only register, returns SLVERR and
changes nothing. A read that returns SLVERR returns 0 as data. A read
returns the register's value in the second ``clk`` cycle after its AR
handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CONTROL
     - read/write
     - 0
     - bits 2:0 FINEST_LEVEL, the finest level that a box is tested at
   * - 0x004
     - CLEAR
     - write
     - 0
     - writing 1 to bit 0 starts a clear, and reads return 0
   * - 0x008
     - STATUS
     - read
     - 
     - bit 0 CLEARING, bit 1 CORE_RESET, bit 2 QUEUE_EMPTY
   * - 0x010
     - BOX_COUNT
     - read
     - 0
     - boxes accepted
   * - 0x014
     - CULL_COUNT
     - read
     - 0
     - results returned with culled = 1
   * - 0x018
     - ERROR_COUNT
     - read
     - 0
     - results returned with error = 1
   * - 0x01C
     - UPDATE_COUNT
     - read
     - 0
     - tile updates accepted at the four ports
   * - 0x020
     - DROP_COUNT
     - read
     - 0
     - tile updates dropped by the slices

Unused bits read as 0 and ignore writes. ``CONTROL`` honours
``s_axi_wstrb``, and a write to ``CLEAR`` starts a clear only when
``s_axi_wstrb[0]`` is set. ``CONTROL`` is reset by ``s_axi_aresetn`` and
the counters by ``rst_n``, so a reset of one domain keeps the other
domain's registers. STATUS reads CLEARING = 1 while a clear runs,
CORE_RESET = 1 while the core is in reset, and QUEUE_EMPTY = 1 when every
accepted box has returned its result. The counters are 32 bits wide and
wrap to 0. Every tile-update handshake counts in ``UPDATE_COUNT``,
including updates that are dropped and updates that a clear discards.

Ordering and visibility
-----------------------

Tile updates at one port take effect in the order in which the port
accepted them. A box accepted at the box port 48 or more cycles after the
handshake of a tile update at a ``tuN`` port is tested against that
update at every level. A box accepted earlier may be tested against the
value before or after the update, independently at each level. Updates
at different ports have no order between them beyond this rule.

Requests that meet
------------------

Update and query on one block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block query that reaches a block whose read-modify-write has started
waits until the new word is written, then reads it. The box therefore
sees the update at level 0, and the rule above at the other levels. Only
the timing of the result depends on the collision.

Update and query on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read-modify-write takes its bank for one read cycle and one write cycle,
with priority over the block queries, and a query that needs the bank in
either cycle waits one cycle. Results do not change. A slice completes at
least 14 block queries in every 16 cycles when no query needs the block
in flight.

Two updates to one tile
~~~~~~~~~~~~~~~~~~~~~~~

A tile is reached only through its own port, and the later update wins
at every level once both have taken effect. An op 1 update and an op 0
update to a tile of the same block combine in the same way, in
acceptance order.

Merges
~~~~~~

An update to the block in flight that the slice accepts in the two cycles
after the update that started the read-modify-write is merged into it, in
acceptance order, before the block maximum is formed. An update to the
same block after those two cycles starts a new read-modify-write in the
slice's next 16-cycle frame. The outcome is the same in both cases, and
only the rate of ``tuN_ready`` differs.

Region test and region updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Region updates from the slices have priority on the level-2 memory. A box
whose region test falls in a cycle that a region update holds keeps the
group-maximum test alone (see `Box test`_). The box rate does not drop.

Box against a full queue
~~~~~~~~~~~~~~~~~~~~~~~~

The block holds 128 boxes from acceptance until their results move to the
two-entry output register of the result port. ``box_ready`` is low while
all 128 are taken, and a box held at the port waits and is never lost.
With ``res_ready`` held low, ``box_ready`` stays low once 130 boxes are
waiting for their results.

Result back-pressure
~~~~~~~~~~~~~~~~~~~~

While ``res_ready`` is low, ``res_valid`` and ``res_data`` hold. The block
goes on accepting boxes until the queue is full, and tile updates go on
regardless of the result port.

Clear against traffic
~~~~~~~~~~~~~~~~~~~~~

``box_ready`` and every ``tuN_ready`` are low from the second ``clk``
cycle after ``s_axi_bvalid`` rises for the ``CLEAR`` write, so before its
B handshake, until the clear ends.

==============================================  ==============================================================
Traffic                                         Outcome
==============================================  ==============================================================
box accepted before ``box_ready`` fell          result in order, tested against the levels before the clear
box accepted after the clear                    tested against 0xFFFF and the updates accepted after the clear
tile update accepted before ``tuN_ready`` fell  no effect on any box accepted after the clear
results waiting at the result port              leave in order during and after the clear
==============================================  ==============================================================

The clear starts writing only when every box accepted before it has been
tested. The block keeps the verdicts of at most 32 descending boxes of
each slice until the boxes move to the output register of the result
port, so a clear that follows more than 32 descending boxes of one slice
can wait for ``res_ready``.

``CLEAR`` during a clear or a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write completes with OKAY. A ``CLEAR`` write is ignored when a clear
or a core reset still holds the ready signals low in the first ``clk``
cycle in which ``s_axi_bvalid`` is high for it, and starts a clear
otherwise. A core reset ends with a clear of its own.

Counter reads while counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event is the port handshake for ``BOX_COUNT`` and ``UPDATE_COUNT``
and the result handshake for ``CULL_COUNT`` and ``ERROR_COUNT``. A read
of one of these counters includes every event up to and including its AR
handshake and none after it. ``DROP_COUNT`` counts in the slice, so it
includes every dropped update whose ``tuN`` handshake was at least 20
cycles before the AR handshake. ``DROP_COUNT`` does not count updates
that a clear discards at the ports. A counter read accepted at the
``clk`` edge before the first edge of a core reset returns 0.

``CONTROL`` write against boxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A box takes the test depth from the ``FINEST_LEVEL`` in force when it is
accepted. Every box accepted at or after the B handshake of a ``CONTROL``
write uses the new value, and a box accepted while the write is in
progress may use either. After an AXI4-Lite reset the value is 0 from the
first ``s_axi_aclk`` edge of the reset.

AW and W order
~~~~~~~~~~~~~~

The address and data of a write may arrive in either order or together,
and the write takes effect when both have been accepted. One write and one
read are outstanding at a time. A read accepted at or after the B
handshake of a write returns the written value. The order of a read and a
write that overlap is free.

Clear
-----

A clear sets every level to 0xFFFF. It starts when ``CLEAR`` bit 0 is
written with 1 or when the core reset is released. The block lowers
``box_ready`` and every ``tuN_ready``, discards the tile updates held at
its ports, waits until every box already accepted has been tested, and
writes every level in 256 cycles. After a ``CLEAR`` write that starts a
clear, the ready signals rise no sooner than the 261st ``clk`` edge after
``s_axi_bvalid`` rises for it, and no later than the 300th ``clk`` edge
after the later of that edge and the result handshake of the last box
accepted before the clear. STATUS.CLEARING reads 1 in every read
accepted from the B handshake of the ``CLEAR`` write until two ``clk``
edges before the ready signals rise.

Resets
------

Both resets are asserted asynchronously and released synchronously. From
the assertion of a reset, every valid and ready output of its domain is
low, before any clock edge, and no port accepts a transfer while the logic
behind it is in reset or clearing.

=======================  =================  ==============  =========================================================================
Reset                    Minimum length     ``s_axi_aclk``  Ready outputs rise
=======================  =================  ==============  =========================================================================
``rst_n`` alone          16 ``clk`` cycles  running         ``box_ready`` and ``tuN_ready`` at the 262nd ``clk`` edge after release
``s_axi_aresetn`` alone  8 ``s_axi_aclk``   running         AXI4-Lite ready outputs at the second ``s_axi_aclk`` edge after release
both                     16 ``clk`` cycles  stopped low     as for each alone, once ``s_axi_aclk`` has restarted
=======================  =================  ==============  =========================================================================

During a core reset, boxes in flight are lost without a result and the
counters are cleared at the first ``clk`` edge. STATUS.CORE_RESET reads 1
from the assertion, STATUS.CLEARING and STATUS.QUEUE_EMPTY read 1 from
the first ``clk`` edge, and ``CLEAR`` writes are ignored (see `CLEAR
during a clear or a core reset`_). Unless the resets overlap as given
below, the AXI4-Lite port goes on working and ``CONTROL`` keeps its
value. After release the block clears before its ready outputs rise.

During an AXI4-Lite reset, a transfer in progress is abandoned without a
response and ``CONTROL`` returns to 0. A ``CLEAR`` write abandoned after
its ``s_axi_bvalid`` has gone high still takes effect as a completed one
does, and one abandoned earlier starts no clear. Core traffic and the
counters are not disturbed.

While both resets are low, ``s_axi_aclk`` is held low. It restarts at the
third rising edge of ``clk`` after ``rst_n`` is released, whether
``s_axi_aresetn`` was released before or is still low, and a release of
``s_axi_aresetn`` alone does not restart it. A reset asserted while the
other domain is still leaving its own reset (the core until the second
``clk`` edge after ``rst_n`` is released, the AXI4-Lite port until its
ready outputs rise) stops ``s_axi_aclk`` as a joint reset does. The
AXI4-Lite port stays in reset until the second ``s_axi_aclk`` edge after
``s_axi_aresetn`` has been released and ``s_axi_aclk`` has restarted,
counting the edge at which it restarts as the first. A transfer offered
in the first cycle after a reset ends waits until its ready output rises.
