slice-grt-7: the slice at 52% and its SRAM clock tree, judged at global route
=============================================================================

Three outlines of the slice, each at 52% starting utilization by the
flow's figure (standard cells, taps and macros over the core), were run
side by side from one netlist to global route as flow variants, four
threads each, on the flow configuration of 70f6a2c with the outline
script and utilization figure of 92fefd8, the pin-channel width being the
only difference. The hold margin was still 10 ps and the SRAM tree the
earlier binary one; 92fefd8 adds the rest. The netlist is the RTL of
186bd0b synthesised with eight threads. Excerpts are in
reports/slice-grt-7.txt and the placements, west to east c16, c22 and
c27, in img/slice-grt-7.png.

The bank rows fix the core's height at 180.09 um, so 52% sets its width
at about 153.3 um. That is 86.5 um more than the four bank columns, to
share between the two pin channels and the centre column. The south
band can only grow with the height, which the die's height budget
holds, so it was left at 4.32 um.

=================================  ==========  ==========  ==========
Figure                             c16         c22         c27
=================================  ==========  ==========  ==========
pin channels, centre column (um)   16.2, 54.0  21.6, 43.1  27.0, 32.5
die (um)                           155.41      155.30      155.52
utilization at the floorplan       52.0%       52.0%       51.9%
worst setup slack at placement     +60.2 ps    +44.7 ps    +113.1 ps
worst setup slack at global route  +59.8 ps    +46.7 ps    +116.0 ps
worst register-to-register slack   +131.6 ps   +160.3 ps   +175.4 ps
global-route overflow              0           0           0
routing demand over resource       18.67%      17.61%      17.77%
wirelength                         300,118 um  283,556 um  284,698 um
hold buffers, tree + global route  885 + 175   919 + 487   888 + 63
=================================  ==========  ==========  ==========

The worst path of every variant runs from the ``slice_id`` strap on the
south edge to ``tu_ready`` on the north edge, and its slack follows where
the update ingress lands. The worst register paths run from the bank
pairs' selects into the query queue and from the bank words into the
read-modify-write. No variant overflowed a GCell. c27 has the best slack
on each kind of path, wires as short as c22's and the fewest hold
buffers, so the slice takes 27 um pin channels and a 32.5 um centre
column. The wider channels hold the pairs' compare logic beside their
pins, and the centre column still holds the crossbar, the query queue
and the walker.

SRAM clock tree
---------------

With the SRAM tree as before (a buffer every 100 um from the clock port,
then a binary tree), the registers of c22 and c27 lay within 26 and
24 ps of one another after a plain global route of the tree stage, and
the SRAMs 25 to 55 ps after the registers' mean. Hung on the register
tree with a buffer of their own (trial t1 on c22), the SRAMs spread over
44 ps and the registers fell into two groups 40 ps apart. One trunk
buffer instead of two (t4) gained only 7 ps, since the unbuffered wire
costs nearly what the buffer did. A flat tree, in which the root drives
one buffer for each facing pair of pins, takes one level out (t5 on
c27):

========================  =================  =========================
Clock sinks, slow corner  binary tree (c27)  pairs under the root (t5)
========================  =================  =========================
registers                 208.7 to 233.1 ps  208.5 to 232.9 ps
SRAM clock pins           249.9 to 276.3 ps  227.3 to 246.7 ps
all sinks                 67.6 ps spread     38.3 ps spread
========================  =================  =========================

The flat tree goes into the slice's configuration. These are estimates
from global routing. The routed and extracted arrivals of slice-route-4
spread wider than its estimate did (SRAMs up to 303 ps on a detoured
net), so the slice's spread is read again on the final layout.

Not checked here: the fast corner, hold at the fast corner, and
``-obstruction_aware -balance_levels``, which left the tree builder's
tree unchanged (trial t2 was identical to t1).
