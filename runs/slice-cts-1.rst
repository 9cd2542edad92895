slice-cts-1: slice clock tree and the SRAM clock tree
=====================================================

Made by ``make slice-cts`` on the flow configuration of commit f34de0b
(run as a flow variant of the same netlist), eight threads. Excerpts
are in reports/slice-cts-1.txt and the picture in img/slice-cts-1.png.

The register tree is the tree builder's, built of BUFx12f and BUFx16f
only with a BUFx24 root, in clusters of at most 20 sinks within 20 um.
An earlier tree that also used BUFx8 had levels driving 13 loads with
110 ps slews and spread its leaves from 108 to 297 ps. The nine SRAM
clock pins come off before the tree is built and get a tree of nine
buffers drawn from the clock port between the bank rows
(flow/scripts/cts_post.tcl). Left on the tree builder's macro tree they
were clocked at up to 423 ps, and hung on the nearest leaf, their
25 fF pins made them the latest sinks by about 80 ps.

::

   standard        19355       2410.8
   threshold flavours: LVT 4752, RVT 10460, SLVT 4143 (SLVT 21.4% of standard cells)
   utilization 30.6% (standard cells over the 7890.9 um2 of core that macros leave free)
   worst setup slack at the slow corner: 103.3 ps (all corners)

The flow's own report of the tree step reads 84.4 ps of setup skew; it
is written before the hook that adds the SRAM tree, and before repair,
which inserted 1,083 hold buffers. The worst setup paths start at the
``slice_id`` strap. Skew is measured flat over the hierarchy only on the
final layouts (scripts/clock_tree.tcl), which this run has not reached.
