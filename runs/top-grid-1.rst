top-grid-1: the top's grid against its 1.0% share of the IR drop
==================================================================

Analyses on the layout of round 1 of top-closure-1 (variant
``closure1``, commit 3e83aeb), with sign-off's power and feed points
from that run. For each variant the supply wires were taken up and the
grid was built again by pdngen from a changed copy of
flow/scripts/pdn_top.tcl, and the analysis was run as sign-off's ir
check runs it (one net a session, the same feed points and the kit's
resistances). Signal wires were left as they were, so these are
estimates of the grid, not of a routable layout. The chosen variant is
in flow/scripts/pdn_top.tcl from commit c6dbe9e.

Where the drop lies
-------------------

Sign-off read 2.90% on VDD, at each slice's node. Doubling the M7
straps over the whole die moved it only from 20.3 to 19.6 mV, and
doubling their width not at all, while the top's cells beside the
slices drop 2 to 6 mV. The analysis feeds each supply pin shape of a
hardened block with that shape's share of the block's current at the
shape's centre. The slice's 35 VDD pins are M6 straps 0.288 um wide
across its whole 154 um width, so each carries about 3 mA to its
midpoint through the top's nearest vias and the pin's own metal
(0.38 ohm a square on M6). In the slice the same current enters those
pins at every M5 to M6 via along them, and the slice's own check, fed
over those pins, covers what lies inside (0.74%). The figure at the
slice nodes is therefore a property of how the check models a block,
not of the top's grid, and it stays in signoff/pending as a tool item.
scripts/ir_sum.py now takes the top's share from the check's voltage at
each of the top's own instances, hardened blocks left out.

The top's own instances were a real miss: 11.9 mV (1.71% of 0.7 V) at
the west queue macro and 10.0 mV (1.42%) at cells beside it, against
the top's 1.0%. The rails are 18 nm wide (M1 1.27 ohm a square), so
the drop of a cell row depends on how often a via stack reaches the M5
straps, and the queue macros' drop on the M6 straps above their M5.

Variants
--------

Worst drop of the top's own instances on VDD, in percent of 0.7 V (the
slice nodes read 2.75 to 2.90% in every variant):

=======  ============================================  ===========  ==========  ===================
Variant  Change from the grid of top-closure-1         Queue macro  Top cells   Worst own instance
=======  ============================================  ===========  ==========  ===================
A        none (grid rebuilt as it was)                 1.71         1.42        1.71
B        M7 at 5.4 um in place of 10.8                 1.60         1.30        1.60
C        M7 1.088 um wide                              1.71         1.42        1.71
D        M5 and M6 at 2.7 um in place of 5.4           1.05         0.74        1.05
E        B and D                                       1.00         0.90        1.00 (VSS 1.00)
F        M5 at 2.7 um                                  1.68         0.90        1.68
H2       E, and M6 straps at 1.35 um over the queues   1.11         0.90        1.11
K        E, and the queues' own M5 at 1.08 um          0.87         0.90        0.90 (VSS 0.91)
L        K with M6 back at 5.4 um                      1.39         n/r         1.39
N        K with M7 back at 10.8 um                     0.93         0.71        0.93 (VSS 0.97)
=======  ============================================  ===========  ==========  ===================

Variant C gave the same figures as A to the last digit: the width table
of M7 allows no strap wider than 0.544 um, so pdngen kept that width. Variant
H without its own M6 to M7 vias left the queue macros unconnected
(PSM-0069) and is not in the table.

K is the top's grid from commit c6dbe9e: M5 and M6 straps at 2.7 um in
the top's own area, M7 at 5.4 um over the whole die and the queue
macros' own M5 straps at 1.08 um. Its worst own instance is a strip
cell under slice 2's centre (0.90% on VDD, 0.91% on VSS). That figure
comes from the model above: with M7 at 5.4 um a strap runs over each
slice's centre, where the analysis puts the slice's current, and the
strip cells sit on it. With the slices' power set to zero in the same
analysis (Kz) the cell drops 0.04%, and the worst own instance is the
west queue macro at 0.87%. N keeps the strip cell at 0.44% but lets the
queue macro reach 0.93% on VDD and 0.97% on VSS, so K was kept.

In scripts/ir_sum.py the top's 1.0% share is taken of 0.63 V, the slow
corner's supply, that is 6.3 mV, while the analysis runs at 0.7 V. K's
worst own instance, 6.4 mV on VSS at that strip cell, is therefore just
over the share there; the queue macro's 6.1 mV is within it. The slice's feed points, which stand
for the top's M7 straps crossing its M6 pins, follow the new pitch of
5.4 um (``make power-sources``).

The cost is routing room in the top region: the M5 and M6 straps take
about twice the tracks that they took, and the via stacks from the
rails to M5 stand twice as close. It is judged at the top's global and
detailed routing in the rebuild that this change started.

Not run here: the analysis on a layout routed with the new grid, and
sign-off's grid check on it.
