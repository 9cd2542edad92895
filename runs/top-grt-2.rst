top-grt-2: the top's tree and global route in the new outline, stopped before detailed routing
==============================================================================================

The tree and global route of top-place-3, against the views of
slice-route-5, eight threads. Floorplan and placement ran under the
stage driver on commit 516d3a6; the tree and global route ran as ORFS's
``do-cts`` and ``do-5_1_grt`` steps on commit 5d07b2d, since a comment
added to the top's config.mk in between would have made the driver redo
the level from synthesis. Excerpts are in reports/top-grt-2.txt.

Two faults of the tree hook showed first. Global placement without its
routability mode left the ``clk`` net typed as a signal, so the hook
found no slice clock pins (``cts: 0 macro and 0 block clock pins held
back``) and the balance divided by zero
(``domain error: argument not in valid range``). The hook now types the
clock port's net as a clock before it collects the pins.

Global routing ended without overflow (11.2% of the resource used, at
most 16.8% on M2; 423,706 um of wire). Timing did not come near:

::

   [INFO RSZ-0094] Found 3973 endpoints with setup violations.
          0* |  ... | -494.538 |   -65154.6 |  -540218.6 |   3973 | u_coarse_test/u_l2_ram/u_ram/ce_i
       final |  ... | -237.715 |   -59971.1 |  -401656.2 |   3995 | u_coarse_test/u_l2_ram/u_ram/addr_in[3]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

=========================  ===============  ===========
Figure, slow corner        top-place-3      top-grt-2
=========================  ===============  ===========
worst setup slack          -230.7 ps        -237.7 ps
violating setup endpoints  21               3,995
setup TNS                  -750 ps          -401,656 ps
worst hold slack           -5.2 ps (ideal)  -5.7 ps
global-route overflow      n/a              none
=========================  ===============  ===========

Two causes add up. The paths of top-place-3 cross the die in one cycle:
the worst, from ``u_slice_port2/region_valid`` under the third slice to
``u_combiner/stage1_cell_select`` in the west region, spends 960 ps from
its clock pin to its endpoint, more than the period before any skew. And
the register groups, balanced to within 41 ps at the tree (587 to
628 ps, placement estimate), came apart with global-route parasitics:
that path launches at 643 ps (strip under the third slice, a 6-buffer
trunk and 7 delay buffers) and captures at 452 ps (west region, 1 trunk
buffer and 10 delay buffers), 190 ps against it. The delay buffers
stood apart by less than the 60 um asked for after legalisation and
drove 6 to 14 fF, 20 to 28 ps each, where the balance took 35 ps. With
global-route parasitics the slice clock pins lie at 377 to 424 ps, 47 ps
apart, so the slices' registers come at about 580 to 620 ps and the
hierarchy's latest sinks (the SRAMs, 45 ps later) would be near 665 ps
against the 595 ps insertion limit.

Detailed routing was not started: with 3,995 endpoints failing, timing
is not near enough to be met at routing. The RTL changes that the
record of top-place-3 names (registered ``accepting`` beside each
tile-update port, a register on the idle terms of ``quiet``, a second
strip register for far slices' region updates) come first, and then a
tree whose register groups are balanced with global-route parasitics
and whose slice clock pins come earlier: a 713 um die puts about 370 ps
of trunk before them, where 526 um put about 280 ps.

Not run: detailed routing, sign-off, IR drop of the new top grid, and
the flat checks.
