top-grt-5: the fixes of top-grt-4, judged at global route
=========================================================

The top from synthesis to global route under the stage driver, eight
threads, with the flow of commit 3fb4aaf (trunk buffers 150 um apart and no
input budget for the free scan controls in the flow's constraints, on
top of the fixes of top-grt-4) against the slice views of
slice-closure-1. Excerpts are in reports/top-grt-5.txt and the
picture of the tree stage is img/top-grt-5.png.

The channels between the slices are empty (the picture), and the
combiner spreads over its region at the 0.45 target density. Placement
met setup with ideal clocks, and the balance no longer overshoots: every
group and the slices' registers came to 547 to 568 ps with placement
parasitics, against 590 to 629 ps in top-grt-4. After the tree's repair
one endpoint missed setup, ``u_sequencer/quiet`` by 52.7 ps, against
151.1 ps at the AXI clock gate's enable in top-grt-4; the core reset
synchroniser now stands beside the gate.

Global routing still did not converge. The run was stopped in extra
iteration 18 with overflow falling slowly (11,801, 7,397 and 5,731
overflowed GCells at extra iterations 5, 10 and 15). The crossings over
the slices are mostly gone; what is left is vertical, in the top region
(9,696 at iteration 15), where the congestion report names the coarse
test's own nets and ``group_maxima`` most. The coarse test still packs
its compare trees into a diamond in the middle of its region (picture).
The combiner reads four of the 64 group maxima through 16-to-1
selections (``hiz_combiner.v``, ``g_cell_groups``), so all 1,024 bits of
the bus cross from the coarse test's region into the combiner's.

An earlier run of the same floorplan, made before the trunk and scan
budget changes and stopped during the repair after global routing, had
converged in extra iteration 14. Its paths under sign-off's settings
with global-route parasitics showed what routing would face:

- The combiner's region-update inputs from the slice ports under slice 3
  (``u_slice_port3/region_data`` to ``u_combiner/input_data``) missed by
  up to 294.6 ps, over 720 um of buffered wire with one 415 ps stage.
- The fourth slice's event counters (``u_counters/update_taken[3]`` at the
  east tile-update port to ``g_count[3]`` in the strip) missed by up to
  238 ps, with the north band's groups clocked 127 ps after the strip's:
  a riser from the strip to a north tap crosses a slice in one stage of
  about 190 um, whose delay the placement estimate missed.
- The AXI outputs carried chains of hold buffers of up to 700 ps, put in
  by the hold repair after the tree against the forwarded ``s_axi_aclk``.

Fixes in the next run (top-grt-6): the combiner's group selection (2,106
cells, the fan-in of ``stage2_cell_groups``) joins the coarse test's
region, so that 64 bits cross in place of 1,024; the north band's groups
get a trunk of their own, up the west edge and along the band, in
place of risers over the slices.

========================================  ==============  ===========================
Figure, slow corner                       top-grt-4       top-grt-5
========================================  ==============  ===========================
worst setup slack after the tree          -151.1 ps       -52.7 ps (1 endpoint)
hold after the tree's repair              -23.8 ps        +7.1 ps, 3,152 hold buffers
registers and blocks, placement estimate  590 to 629 ps   547 to 568 ps
global-route overflow                     12,298 (it.10)  5,731 (it.15), stopped
SLVT share after the tree                 23.1%           22.6% of 32,538
========================================  ==============  ===========================

Not run: detailed routing, sign-off and the flat checks.
