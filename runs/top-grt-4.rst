top-grt-4: the tree and global route of top-place-5, stopped for congestion
===========================================================================

The tree and global route of the top-place-5 floorplan (67.2 um top
region, 8.2 um channels), run by ``make -f flow/flow.mk top-grt`` under
the stage driver on commit 71cbf7a against the views of slice-route-5,
eight threads. The driver redid the level from synthesis, since a
comment in the top's config.mk had changed after top-place-5; placement
came out as before. Excerpts are in reports/top-grt-4.txt and the
picture of the tree stage is img/top-grt-4.png.

Global routing did not converge. The run was stopped in extra iteration
11 of 30 with 12,298 overflowed GCells (15,070 at extra iteration 5).
Two causes show in the congestion report of extra iteration 10:

::

   7291 horizontal over the slices and channels
   6922 vertical   top region (x < 67.2 um)

The first is wiring across a slice, where the top has only M7, which
runs north to south. Repair had set long-wire repeaters of the
combiner's region-update inputs on straight lines over the slices, and
legalisation moved them into the channels at mid height (214 combiner
cells and 4,111 top-level cells stood between the slices). Each such
repeater then needs a horizontal wire over a slice to reach the top
region. The second is the coarse test and the combiner, which the
placer packed into clumps at the 0.60 target density inside regions
that they fill to 33% (picture), so their 1,024-bit group maxima and
level-2 words meet in a few dense spots.

The tree hook also showed where the top's clock loses time. Every group
was balanced to the latest one, but the first pass overshot (the AXI
clock gate's tree came out at 615.2 ps against 592.1 ps), and the second
pass padded every other group up to it, so the registers ended at 590
to 629 ps and the slices' registers at 602.5 ps (pins plus the view's
198.8 ps), with placement parasitics. The slice clock pins were reached
at 370 ps (slices 2 and 3) and 452 ps (slices 0 and 1) with
global-route parasitics of the congested route; of slice 3's 370 ps,
36.6 ps is the overshoot's delay buffer. Each BUFx16f stage of the
trunk costs about 45 ps at the slow corner for its 100 um of wire, so
the 656 um from the clock port to slice 3's pin needs about 300 ps at
the least.

Fixes for the next run:

- No cell stands between the slices at their height: the rows of each
  channel from the slices' south to their north edge are removed with
  their tap cells after tap insertion, so that repeaters over a slice
  legalise into the strip or the north band (top_channels.tcl). A
  placement blockage was tried first, but the global placer counted its
  area into every region's fixed area and stopped
  (``[ERROR GPL-0301] Utilization 4491.050 % exceeds 100%``).
- The core reset synchroniser joins the register port's region beside
  the clock divider. Placed by its fanout it stood in the north band,
  and the AXI clock gate's enable, which it feeds, missed after the
  tree.
- The target density goes from 0.60 to 0.45, just above the densest
  region's 41% (the result merge), so that the coarse test and the
  combiner spread over their regions.
- The balance aims every group at the latest tap's or the blocks' own
  arrival, fixed before the first pass; the first pass rounds the count
  of delay buffers down and the second to the nearest, so that no
  overshoot raises the others (clock_balance.tcl).

========================================  ===========  ==========================================================
Figure, slow corner                       top-place-5  top-grt-4
========================================  ===========  ==========================================================
worst setup slack                         -38.6 ps     -151.1 ps (after the tree, at the AXI clock gate's enable)
hold after the tree's repair              -4.2 ps      -23.8 ps at ``s_axi_awready``, 3,157 hold buffers
registers and blocks, placement estimate  ideal        590 to 629 ps
slice clock pins, global-route estimate   n/a          370 to 453 ps
global-route overflow                     n/r          12,298 GCells at extra iteration 10, stopped
SLVT share after the tree                 n/r          23.1% of 32,152
========================================  ===========  ==========================================================

Not run: detailed routing, sign-off and the flat checks.
