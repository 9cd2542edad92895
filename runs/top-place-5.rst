top-place-5: a wider top region from narrower channels
======================================================

Made by ``make -f flow/flow.mk top-place`` under the stage driver on
the commit that records it, on the RTL of e624bc3 against the views of
slice-route-5, eight threads. Excerpts are in reports/top-place-5.txt.

top-grt-3 overflowed in the top region, where the coarse test and the
combiner stood at 41% of their regions in 56.4 um. The die-area ceiling
holds the region to 59.75 um with 10.8 um channels, so the channels
between the slices go to 8.2 um and the top region to 67.2 um: the die
is 716.04 x 213.57 um (152,925 um2 against 153,000, 3.35 wide over
tall).

=================================  =============  ============
Figure, slow corner, ideal clocks  top-place-4    top-place-5
=================================  =============  ============
top region, channels               56.4, 10.8 um  67.2, 8.2 um
worst setup slack                  -47.9 ps       -38.6 ps
setup TNS                          -1,037.6 ps    -77.6 ps
violating setup endpoints          146            4
worst hold slack                   -4.6 ps        -4.2 ps
=================================  =============  ============

The four endpoints left are the sequencer's ``quiet`` (-38.6 ps), which
still samples the east slice port's ``region_valid`` across the die, the
copies of the accepting state at the ``tu3`` and ``tu2`` ports (-18.4
and -18.2 ps), which the sequencer's next state reaches from the west,
and one level-2 address bit (-2.4 ps).

Whether the top region now routes was not judged: a plain global route
of this placement, and of top-place-4's for comparison, was stopped in
the router's extra iterations, and both ran without a clock tree, so the
3,452-pin clock net was routed as one signal net and their congestion
is not the tree's. The tree and global route under the flow are the
next run.
