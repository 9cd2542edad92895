top-route-1: the top routed to GDS with the grouped clock tree
==============================================================

Made by ``make top-final`` at commit 186bd0b with eight threads. The
placement came from a rebuild at that commit against the views of
slice-route-2; the tree, global route, detailed route and final stage
ran against the views of slice-route-3 (230.1 ps of insertion at the
slow corner). The GDS was then merged again with the GDS of
slice-route-4 (``do-gds``), and sign-off read the views of
slice-route-4. Excerpts are in reports/top-route-1.txt, the pictures in
img/top-route-1.png and img/top-route-1-clocks.png.

The clock tree is that of top-cts-2: 11 register groups on taps of their
own trunk, delayed after the taps to the slices' arrival. After the two
passes of delay buffers the group means lay between 526.9 and 541.9 ps
with placement parasitics, the slices' registers at 525.5 ps::

   cts: clkbuf_tap_west at 526.9 ps
   cts: clkbuf_tap_north1 at 541.9 ps
   cts: blocks at 525.5 ps

Hold repair added 1,444 buffers after the tree and 207 at global route,
against 2,880 and still failing in top-grt-1. The global route ended
without overflow (12.7% of the resources used, M7 2.2%), and detailed
routing ended after 8 iterations and 36 minutes with no violation.
Repair at global route left setup at -54.7 ps, and the flow's final
report read -77.9 ps (TNS -902 ps).

``signoff run signoff/hiz_top.toml`` on the final layout
(reports/top-signoff-1.txt):

=============  =============================================================
Check          Result
=============  =============================================================
clocks         pass (16 of 16): every port register within 5% of the
               period of its clock's mean arrival
slack          setup -77.9 ps at func/SS on 20 of 7,559 endpoints, hold
               -10.5 ps at FF on 67, all inside ``u_combiner``
electrical     slew up to 0.447 ns against 0.32 ns on 78 pins at SS,
               ``u_combiner`` again
ir             2.24% on VDD and 2.16% on VSS against the top's 1.0%, at
               the west queue macro in the southwest corner
structure      ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant and
               32 AXI inputs unread, as the interface specifies; now
               listed with their reasons
levels         the slice's own run did not pass
drc, lvs       pass
=============  =============================================================

A second run (reports/top-signoff-2.txt), after the structure entries
and the pending rows of commit 26d834c, ended ``SIGNOFF OPEN``: 25
checks passed, and ir, slack, electrical and levels are open, each on
the pending list. Its DRC took 53 minutes with six jobs.

The combiner's registers sit partly in the north band above
``u_slice0`` and in the first channel, since the 42 um top region holds
only part of the top's logic. Its level-2 read-modify-write path then
crosses up to 200 um of wire through gates that drive it with 160 to 220
ps of delay and the slew misses above. This is the work for the first
timing ECO on the routed database, and a case for more top area beside
the combiner.

The project's own checks on the final layouts, with sign-off's netlists
and parasitics:

==================  =========================================================
Check               Result
==================  =========================================================
clock tree, flat    insertion 579.7 ps at the slow corner (at most 595);
                    skew 140.7 ps (at most 100): each slice's own sinks
                    spread over about 101 ps, and the slices' clock pins
                    over about 38 ps
flat timing         setup -77.9 ps (slow, func), hold -10.5 ps (fast), the
                    top's combiner paths; shift mode met
SLVT share          top 22.7% of 31,383 cells, 19.8% over the hierarchy
scan shift          pass through every chain of both final netlists
reset simulation    pass on the final netlists
channel width       10.854 um between every pair of slices
==================  =========================================================
