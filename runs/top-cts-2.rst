top-cts-2: the top's registers in clock groups
==============================================

The register tree of top-grt-1 was the tree builder's, one H-tree over
the whole die from the clock port in the southwest corner. It put 8
buffers between the port and every register (``Path depth 7 - 8``,
average sink wire 411 um) and, with placement parasitics, spread the
leaves from 431 to 691 ps at the slow corner. The north band above
``u_slice3`` was latest, the AXI registers earliest.

The top's registers are now split by area into groups: the west region,
and for each slice's column its part of the south strip, its channel and
the north band above it (11 groups of 10 to 1,479 registers). Each group
has a tap buffer, fed from a trunk of its own that runs beside the
slices' trunk in the strip; a north band's tap sits in the band and is
driven by a riser in the strip, over the slice on M7. The tree builder
builds only below the taps (``-clk_nets``) and below the AXI clock gate,
which is fed from a tap beside the port. A hook after the tree then
measures each group's mean arrival and puts delay buffers after its tap
until every group and the slices' registers (their pins plus the
insertion delay of the slice view) arrive together. Clock nets moved to
M6 and M7, whose resistance is 62% of M5's.

Trial runs on the placed database of top-grt-1 (flow variant, hooks of
this commit, six threads), slow corner, placement parasitics:

================================  =================  ==================
Trial                             slice pins         top registers
================================  =================  ==================
top-grt-1, one H-tree, M5         342 ps             431 to 691 ps
groups on the slices' trunk, M6   392 ps (too late)  group means 604 to 619 ps
groups on their own trunk, M6     308 to 310 ps      514 to 550 ps
================================  =================  ==================

In the first trial with groups, their taps hung on the slices' trunk,
which slowed the slices' pins by 36 ps and set the target for every
group at 612 ps, past the 595 ps limit. With a trunk of their own the
slices set the target at 529.6 ps (309 ps at the pins plus 220.5 ps in
the view), and two passes of delay buffers brought every group within
14 ps of it::

   cts: pass 2, clkbuf_tap_strip0 at 516.8 ps of 534.9, 1 delay buffers
   cts: pass 2, clkbuf_tap_west at 533.6 ps of 534.9, 0 delay buffers
   cts: pass 2, clkbuf_tap_north3 at 533.8 ps of 534.9, 0 delay buffers
   cts: pass 2, blocks at 529.6 ps of 534.9, 0 delay buffers

The top's SRAM clock pins came at 496 ps. The slices' SRAMs are clocked
ahead of their registers by their own tree (129 ps against 220.5 ps in
the view), so a flat spread over every sink, SRAMs included, will be
about 110 ps. These are placement estimates; the routed figures are in
the later records.
