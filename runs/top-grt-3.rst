top-grt-3: the tree and global route of top-place-4, stopped for congestion
===========================================================================

The tree and global route of top-place-4, in the same run of ``make -f
flow/flow.mk top-grt`` under the stage driver on commit e624bc3, eight
threads. Excerpts are in reports/top-grt-3.txt.

The tree hook ran through. Its balance left the groups at 584 to 623 ps
and the slices' registers (clock pins plus the view's insertion delay)
at 602 ps with placement parasitics; repair after the tree ended at
-136.3 ps of setup on 29 endpoints, the worst at the AXI clock gate, and
inserted 3,062 hold buffers, leaving -23.5 ps at ``s_axi_awready``.

Global routing did not converge. Its first 30 iterations left overflow,
and in the extra iterations the congestion report's overflowed GCells
went 20,000 (the report's cap), 17,801, 12,018 and 14,973 at iterations
5, 10, 15 and 20. The run was stopped in extra iteration 21. At
iteration 20, 8,705 of them are vertical and 6,268 horizontal, they lie
from the west edge to x = 90 um (the top region and the west 30 um of
``u_slice0``, where only M7 is free), and the nets named most are the
1,024 bits of ``group_maxima`` (4,229 times), ``level2_read_data``
(578) and ``combiner_write_data`` (187). top-grt-2, on the earlier RTL
and with the sequencer between the middle slices, had routed the same
floorplan without overflow.

The top region holds the coarse test and the combiner at 41% each in
56.4 um, and their 1,024-bit group maxima and 256-bit level-2 words do
not route there. The die-area ceiling allows the region at most
59.75 um. More room for it can come from narrower channels between the
slices (up to 8.4 um for three channels at 8 um) or from a lower density
in those two units' regions; the run that judges it has not been made.

Not run: detailed routing, sign-off and the flat checks.
