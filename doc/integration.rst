Integration notes
=================

Lafayette-HiZ sits between the setup unit, which sends boxes and takes
results, and the depth unit, which sends tile updates on four streams. Its
registers are reached through an AXI4-Lite port clocked by a clock that
the block makes itself. It is delivered as the top ``hiz_top`` with four
instances of one hardened slice ``hiz_slice``. The port behaviour is
given in the Interface document, and the rules below are what the
surrounding units must observe.

Visibility
----------

There is no acknowledgement that a tile update has taken effect. The
setup unit may rely on the 48-cycle rule of the Interface document
(Ordering and visibility): a box accepted 48 or more cycles after an
update's ``tuN`` handshake is tested against that update at every level.
A box accepted sooner may be tested against the old value.

The rule matters for correctness only when an update raises a depth,
for example when a region is redrawn farther away. A box that misses an
update which lowers a depth is culled less often, never wrongly. When an
update raises a depth, the setup unit must hold the boxes that depend on
it until 48 cycles after the handshake.

The depth unit must send each tile to the port of the slice that owns its
block. An update sent to the wrong port is accepted and then dropped by
the slice, which counts it in ``DROP_COUNT``. Each port takes one update
to a new block every 16 cycles, and updates to the block in flight in the
two cycles after it are merged at once, so the depth unit gets the best
rate by sending the tiles of one block back to back. Updates at one port take effect in
order, and updates at different ports have no order between them.

Clocks
------

``s_axi_aclk`` is an output. The block makes it from ``clk`` with a clock
gate that passes every second ``clk`` pulse, so its rising edges are
aligned with every second rising edge of ``clk`` and it is high for half
a ``clk`` period, 521 ps in every 2,083 ps at 960 MHz. The AXI4-Lite
master must be clocked by ``s_axi_aclk`` and must accept that duty cycle.

``s_axi_aclk`` stops low during a joint reset and when the two resets
overlap as the Interface document (Resets) describes, and keeps running
through any other reset. It restarts at the third rising edge of ``clk``
after ``rst_n`` is released. A release of ``s_axi_aresetn`` alone does
not restart it, so after a joint reset the AXI4-Lite master waits for
``rst_n`` as well. In shift mode ``test_mode`` holds the clock gate open
and ``s_axi_aclk`` follows ``clk``.

Resets
------

=================  ====================================
Reset              Minimum length
=================  ====================================
``rst_n``          16 ``clk`` cycles
``s_axi_aresetn``  8 ``s_axi_aclk`` cycles (16 ``clk``)
both, at power-on  16 ``clk`` cycles with both low
=================  ====================================

Both resets are asserted asynchronously and may be released at any time
and in either order, since each is synchronised inside. At power-on they
must overlap for the minimum length, because only a joint reset clears
the divider that makes ``s_axi_aclk``, and ``clk`` must run during every
reset. After ``rst_n`` is released the block clears every level before
``box_ready`` and the ``tuN_ready`` outputs rise. A core reset loses the
results of boxes in flight, so the setup unit must drop its outstanding
tags when it resets the core. An AXI4-Lite reset alone returns
``CONTROL`` to 0 and leaves the core running. The Interface document
(Resets) gives what each reset shows at the ports.

Clear
-----

A clear sets every level to 0xFFFF, as at the start of a frame. Software
writes 1 to ``CLEAR`` and may poll ``STATUS.CLEARING`` until it reads 0.
Nothing needs to stop beforehand. The block lowers ``box_ready`` and
every ``tuN_ready``, lets the boxes it has accepted finish against the
old levels, discards the tile updates held at its ports, and then clears
every level. The Interface document (Clear) bounds the time that this
takes.

Every tile update accepted before the clear is erased by it, and the
ready outputs are low before the ``CLEAR`` write completes. The depth unit
must therefore offer the new frame's updates only after that write, and
updates offered during the clear wait at the ports, as do the boxes of
the new frame. The consumer of ``res_*`` must keep taking results during
a clear, because the clear waits for the boxes already accepted, and
those can wait for the result port.

Slice abstract
--------------

The slice is hardened once and placed four times in the same orientation,
``u_slice0`` in the west to ``u_slice3`` in the east, with ``slice_id``
strapped to 0 to 3. Its views are a LEF abstract, Liberty models at the
slow, fast and typical corners, a netlist and GDS. The slice routes on M1
to M6 and blocks those layers over its whole area. Its VDD and VSS pins
are straps on M6, which the top's M7 straps connect to.

===========================  =======  =====  =====  ================================================================
Pin                          Dir      Width  Edge   Function
===========================  =======  =====  =====  ================================================================
``clk``                      in       1      south  core clock
``rst``                      in       1      south  synchronous reset, active high, registered in the top
``slice_id``                 in       2      south  static strap
``tu_valid``, ``tu_data``    in       1, 36  north  tile update from the top's buffer, in the port format
``tu_ready``                 out      1      north  same-cycle function of ``tu_data`` and the slice's state
``qry_valid``, ``qry_data``  in       1, 48  south  descending box {zmin, ty1, ty0, tx1, tx0}, tile bounds inclusive
``qry_credit``               out      1      south  one pulse per query-queue entry freed
``vrd_valid``, ``vrd_data``  out      1, 1   south  culled verdict, one per query, in query order
``rgn_valid``, ``rgn_data``  out      1, 24  south  region update {depth, region y, region x}
``clr_start``                in       1      south  one-cycle pulse that starts a clear
``clr_busy``, ``upd_busy``   out      1, 1   south  clearing, and read-modify-write or region output in progress
``evt_drop``                 out      1      south  one pulse per dropped update
``scan_en``, ``test_mode``   in       1, 1   south  scan shift enable and test mode
``scan_in``, ``scan_out``    in, out  8, 8   south  the slice's eight scan chains
===========================  =======  =====  =====  ================================================================

Every slice output apart from ``tu_ready`` comes from a register, and
every input except ``tu_*`` goes to a register. The top places a register
for each slice in the south strip under that slice's pins, and the
tile-update buffer for each slice in the north band above it. The clock
reaches the four slice clock pins through a balanced tree with a target
spread of 20 ps, so the instances see slightly different arrivals. The
slice's port budgets are set so that the master closes at every instance
with the full 100 ps skew limit between a top register and a slice
register. They are derived in the Specification (Sizes and margins, Port
budgets).

Scan
----

The block has 40 scan chains. Chains 8N to 8N+7 run through slice N on
``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]``, and chains 32 to 39 run
through the top. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` high. The flops are replaced by scan flops and stitched in
the layout flow, so ``scan_out`` is tied low in the RTL. In functional
mode ``scan_en`` and ``test_mode`` must be held low.

Port timing
-----------

The budgets are external delays, each with a maximum and a minimum. The
``s_axi_*`` budgets are referred to ``s_axi_aclk`` at its pin. Every other
budget is referred to the mean clock arrival of the top's registers,
which the constraints take as the clock pin of the register nearest that
mean and the hand-off SDC names as the reference pin of each delay. At
the slow corner that pin is clocked 519.7 ps after the ``clk`` pin in
the base revision of runs/signoff-clean-4.rst and 520.8 ps in the ECO
revision (runs/signoff-clean-3.rst), on sign-off's setup paths, which
carry the 5% late derate; it was not read again on the base layout of
runs/signoff-clean-5.rst. Its
arrival at the fast corner has not been reported on its own.
Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 4 fF. The budgets are the same in both revisions.

============================  ====================  ==============  ============  =======
Ports                         Edge                  Clock           Maximum       Minimum
============================  ====================  ==============  ============  =======
``box_*``                     west                  ``clk``         400 ps        0 ps
``res_*``                     west                  ``clk``         450 ps        0 ps
``tuN_*``                     north, above slice N  ``clk``         550 ps        0 ps
``scan_in``, ``scan_out``     south                 ``clk``         400 ps        0 ps
``s_axi_*``                   south                 ``s_axi_aclk``  1,000 ps      0 ps
every port in shift mode      as above              100 MHz         2,000 ps      0 ps
``rst_n``, ``s_axi_aresetn``  south                 none            asynchronous
============================  ====================  ==============  ============  =======

Hand-off
--------

Both revisions are delivered from the same slice layout. The base
revision runs the core clock at 960 MHz and the ECO revision at
1.0 GHz, with ``s_axi_aclk`` at half the rate in each. Every other
target, including the port budgets above, is the same in both. The
views of a revision are built by ``make handoff HANDOFF_REVISION=base``
or ``eco`` into build/handoff, and the small ones are kept in views/ with
a manifest of the others.

=========================  ==========================================  ==================
View                       Contents                                    Kept in
=========================  ==========================================  ==================
``hiz_slice.lef``          abstract, pins on M5 at the south and       views/REVISION
                           north edges, M1 to M6 blocked
``hiz_slice_slow.lib``,    timing model at the slow and fast corners,  views/REVISION
``hiz_slice_fast.lib``     each written in a session of its own
``LEVEL_func.sdc``,        the constraints of each mode as sign-off    views/REVISION
``LEVEL_shift.sdc``        reads them, port budgets from the built
                           tree
``LEVEL.gds``, ``.def``,   layout, netlist and sign-off's extraction   manifest.txt
``.v``, ``_slow.spef``,    at the slow and fast corners
``_fast.spef``
=========================  ==========================================  ==================

The slice's clock reaches its registers 180.0 to 202.9 ps after its
``clk`` pin and its SRAM clock pins 227.0 to 244.6 ps after it at the
slow corner, and 109.2 to 163.3 ps at the fast corner, on sign-off's
extraction (runs/slice-closure-1.rst). The Liberty views give the
registers' insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. The top must bring the four slice clock pins
within about 20 ps of one another and within about 350 ps of its own
``clk`` pin, so that every sink of the hierarchy stays within the
595 ps insertion limit.

The slice's supply pins are VDD and VSS straps on M6, which the top's
M7 straps cross every 5.4 um. Its static drop was 0.71% on the workload,
fed where those M7 straps cross its pins, with 6 mW for each
``fakeram_256x128`` and 3 mW for the ``fakeram_256x64``, within the
slice's share of 2.0%; the top has 1.0% of the 3% limit. The top's IR
check reads each slice about 18 mV low at its own node, because it feeds
a block's current in at the middle of each supply pin; the top's share
is judged over its own cells (Specification, Power grid and IR drop).
In one analysis of the whole hierarchy, with each slice's cells and grid
placed into the top and the chip grid feeding every M7 strap of the top
every 21.6 um, the worst drop is 0.91% of 0.63 V in the base revision
and 0.94% in the 1.0 GHz revision, and the top's own cells drop at most
0.80% (runs/top-sources-1.rst).

The slice is signed off for setup and hold in the functional and
scan-shift modes at the slow (0.63 V, 100 C) and fast corners, with 5%
on-chip variation, in both revisions
(runs/slice-closure-1.rst, runs/slice-eco-1.rst). The top meets setup
and hold in both modes at both corners in both revisions, but is not
signed off in either, since sign-off's IR item stays open as a fault of
the check; its open items and their figures are in signoff/pending and
the README. The base revision's layouts are those that ``make signoff``
built at commit ddac559 (runs/signoff-clean-5.rst). The ECO revision's
delivered views come from its two rounds on that base layout, and its
top holds one M3 spacing violation, so it is not signed off. On the
top's base revision, the fifth of its closing rounds,
the clock reaches the sinks of the hierarchy 470.7 to 548.5 ps after
the ``clk`` pin at the slow corner and 305.7 to 383.7 ps after it at
the fast corner, in both modes, a skew of 77.8 ps and 78.1 ps
(scripts/clock_tree.tcl). The top keeps +2.2 ps of setup slack at the
slow corner and +10.1 ps of hold at the fast corner on sign-off's
extraction.

The top's ECO revision is two timing ECO rounds on the base revision,
which change 889 and then 2 instances (runs/signoff-clean-5.rst). At
1.0 GHz the top keeps +2.4 ps of setup slack at the slow corner and
+10.1 ps of hold at the fast corner on sign-off's extraction. Its clock
arrivals at the sinks have not been measured on these rounds. On the
earlier rounds of runs/signoff-clean-3.rst the clock reached the sinks
473.1 to 551.4 ps after the ``clk`` pin at the slow corner and 297.7 to
385.1 ps after it at the fast corner, a skew of 78.3 ps and 87.4 ps.
