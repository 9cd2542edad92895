Design review
=============

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it, and the fixes were reviewed again.
Each row gives a case that failed, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by
their ``+test`` argument. The slice cycle model and the combiner message
model are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - An update to another block offered while the slice waits for its
       phase or merges needs ``tuN_ready`` to depend on ``tuN_data``, a
       port-to-port path of 550 + 550 ps in a 1,010 ps cycle. A
       registered ready instead accepts it, and it reaches level 4 at
       cycle 27, past the 15-cycle bound.
     - serious
     - A two-entry skid buffer with a registered ``tuN_ready`` at each
       port, in a north band of the top. Only the slice's ``tu_ready`` is
       combinational, and its path is closed at the east instance. The
       bound counts from the slice port.
     - merge run, slice cycle model, top timing sign-off
   * - 2
     - A same-block update accepted after the max-of-16 has started
       changes level 0 but not levels 1 to 4, so a box over the block is
       culled although it is visible.
     - serious
     - Merges are accepted only in the two cycles after the phase accept
       and applied before the max-of-16. A later update to the block
       waits for the next phase.
     - slice cycle model, merge run
   * - 3
     - The combiner takes 8 of every 16 level-2 port cycles under full
       update load, so boxes that only level 2 culls descend half the
       time and the box rate falls to about 0.5.
     - serious
     - Region updates are sent only when a region maximum changes. The
       group maximum, kept in flops, is always tested, and the region
       test falls back to it when the combiner holds the port, so the
       coarse test never stalls.
     - workload run (``box_rate``, ``fallback_share``)
   * - 4
     - An update accepted just before a clear writes its old level-1 word
       and its region update after the clear, and after reset a slice's
       first phase comes before ``clr_start``. Later boxes are culled
       against old depths.
     - serious
     - The clear waits until every read-modify-write, region output and
       the combiner are idle. Slices leave reset already clearing with
       ``tu_ready`` low.
     - clear run, resets run
   * - 5
     - A divider reset by either reset alone stops ``axi_clk`` or runs it
       at full rate, which freezes the AXI4-Lite transfer or its reset
       synchroniser.
     - serious
     - The divider is cleared only while both resets are asserted.
     - resets run
   * - 6
     - A serial clock trunk with a tap under each slice clocks slice 3
       88 to 124 ps after slice 0, and the flat skew reaches 110 to
       150 ps.
     - serious
     - A balanced tree from the middle of the slice row, 20 ps target
       between slices, with the top's registers balanced to the same
       arrival.
     - clock-tree skew script
   * - 7
     - Block queries that also read level 1 get at most 14 of 16 cycles,
       and can read a stale block maximum between an update's read and
       write.
     - serious
     - Queries read level 0 only, since a block's maximum bounds its
       tiles. The rate with updates is stated and measured.
     - queries run, workload run (``block_query_rate``), slice cycle
       model
   * - 8
     - Nine macros of 11,938 um2 and 27,000 cells at 52% need 17,100 to
       18,700 um2 per slice. Two macro rows make the slice at least 170 um
       tall and about 100 um wide, so the die comes out near 2:1 instead
       of 3:1. The tile-update buffers have no top area.
     - serious
     - The utilization binds, the ratio is recorded from the first
       floorplan and the slice's macro arrangement is revisited below
       2.5:1. A north band holds the buffers.
     - first floorplan run
   * - 9
     - Counters clocked by ``axi_clk`` miss a one-cycle core event between
       its edges, so two errors in a row count as one.
     - minor
     - The counters count in the core domain and are read synchronously.
     - axi run
   * - 10
     - Tile updates held in the skid buffers when a clear is commanded
       are applied after it, so visible boxes are culled.
     - serious
     - The clear lowers every ``tuN_ready`` and drops what the buffers
       hold before it waits for idle, since it overwrites every level
       they could change.
     - clear run
   * - 11
     - With single-block queries on its bank in every cycle, the
       read-modify-write finds no free cycle for its bank write before
       the next phase, and the update is lost.
     - serious
     - The bank write has a fixed cycle with priority over the query
       lane, which stalls a cycle. The worst-case query rate with
       updates becomes 14 in 16.
     - queries run
   * - 12
     - A clear can take the banks while accepted boxes are still being
       queried.
     - serious
     - The sequencer also waits until the coarse test is empty and every
       accepted descending box has been dispatched and has its slice
       verdicts. The verdict store holds 32 per slice, so with more
       outstanding a clear waits for the result port to drain, which
       the integration notes state.
     - clear run
   * - 13
     - The visibility rule counts from the slice port, which the depth and
       setup units cannot see.
     - serious
     - A second rule at the ``tuN`` ports, 48 cycles from the handshake,
       covers the update ahead in the buffer and the update itself each
       waiting a frame, then the 15-cycle bound.
     - merge run
   * - 14
     - A joint reset stops ``axi_clk``, so AXI4-Lite outputs with a
       synchronous reset keep their values through it (``BVALID`` stays 1).
     - serious
     - The AXI4-Lite and core valid and ready outputs are forced low by the
       synchronised reset, which asserts asynchronously, and the
       AXI4-Lite synchroniser holds its logic in reset for two cycles
       after ``axi_clk`` restarts. The suggested fix was not taken.
     - resets run
   * - 15
     - None. The tracker holds a query on the block in flight until its
       bank write has gone, instead of passing it the merged word.
     - plan change
     - Simpler, with the same ordering rule. A stream of queries that
       all fall on the block in flight then gets 12 in 16.
     - slice cycle model, queries run
   * - 16
     - None. The walker does not reorder a box's blocks around the bank
       of the read-modify-write.
     - plan change
     - The worst case stays at 14 in 16 either way.
     - queries run, workload run (``block_query_rate_with_updates``)

Findings from the first layouts
-------------------------------

The first full pass, with both levels routed and signed off but open,
was read against the plan in the same way. Rows 17 to 21 are its
findings, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 17
     - With utilization taken as standard-cell area over the core that
       macros leave free, a slice at 52% has pin channels of 2.3 um and
       the global route overflows, while channels that route make the
       slice 28.9% and the die 2.46:1. No slice meets 52%, about 3:1 and
       routable channels under that definition.
     - serious
     - Utilization is the flow's figure, standard cells, taps and macros
       over the core at the floorplan. The slice at 52% is
       155.52 x 182.25 um, and the added width goes to 27 um pin
       channels, the split that timed best at global route. The outline
       joins the limits as a die-area ceiling for each level.
     - utilization check (seen to fail on a widened core), slice-grt-7,
       die-area goals at sign-off
   * - 18
     - The 42 um top region holds the level-2 and queue macros but not
       the top's 28,600 cells, so the combiner's registers spread into
       the north band and the first channel, and its level-2
       read-modify-write misses setup by 77.9 ps across up to 200 um.
     - serious
     - The top region is sized for the top's logic, with the combiner
       beside the level-2 macro and each unit held to its place by a
       region. In the 713 um die that this gives, three paths still
       crossed the die in one cycle, so each tile-update port holds its
       own copy of the sequencer's accepting state and the combiner
       registers its region inputs (an RTL change under the freeze).
     - top-place-2 to top-place-4 (unit bounding boxes, -234.0, -230.7
       and -47.9 ps at placement), top-grt-6 (global route converged),
       top-closure-1 (the level-2 and region-update paths met after
       round 1; the tile-update counters not yet), top-closure-2 (the
       counters, moved to the strip by the closing rounds' stray step,
       -641.9 ps after round 2; -30.5 ps after round 1 with that step
       mended), top-closure-3 (-83.1 ps after round 2 on one net across
       slice 2 with a BUFx2 driver; setup met at every corner after
       round 3, +4.4 ps at SS), top-closure-4 (+3.8 ps at SS after the
       slew round), top-closure-5 (+4.5 ps at SS, full sign-off run),
       signoff-clean-3 (+2.5 ps at SS), signoff-clean-4 (+1.3 ps at SS),
       signoff-clean-5 (+2.2 ps at SS, the layout that make signoff
       builds)
   * - 19
     - Each slice's sinks spread over about 101 ps with its SRAM clock
       pins latest, so the flat skew is 140.7 ps. The top's groups are
       balanced by chains of up to 16 stacked buffers at the slow corner
       only and spread over 45 ps at the fast corner.
     - serious
     - The slice's SRAM tree has one buffer for each facing pair under
       its root, one level shallower, and the top's delay buffers are
       spaced so that each drives a wire like a level of the slice's
       tree.
     - slice-grt-7 (38 ps over the slice's sinks at global route),
       slice-closure-1 (64.6 ps routed, so not yet met), top-closure-1
       (flat skew 97.4 ps at SS and 100.9 ps at FF after the groups were
       balanced again on the routed top; sign-off's clocks check passed),
       top-closure-2 (77.6 ps at SS and 90.1 ps at FF in both modes,
       met), top-closure-3 (77.7 ps and 87.2 ps, met)
   * - 20
     - The top's grid feeds the west queue macro from M7 straps alone,
       and its static drop is 2.24% against 1.0%, so the levels add to
       3.53% against 3%.
     - serious
     - The top region gets an M5 and M6 grid of its own and grids over
       its macros.
     - IR check at sign-off, the IR sum; top-closure-1 (2.90% at slice
       2's own node, 1.71% at the west queue macro, so not yet met);
       top-grid-1 (the slice nodes' figure comes from how the check
       feeds a block; with M5 and M6 at 2.7 um and M7 at 5.4 um the
       top's own instances reach 0.90%, in an analysis of that layout),
       top-closure-2 and top-closure-3 (the top's own instances 1.00%
       on VDD and 1.01% on VSS, the levels together 1.78%), ir-flat-1
       (one analysis of the whole hierarchy), top-sources-1 (with
       feed points on every M7 strap of the final grid: the whole
       hierarchy 0.91% at worst, the top's own instances 0.78%, the
       levels' sum 1.56%, met; sign-off's own item open as a fault of
       the check)
   * - 21
     - A slice run at six threads needed 952 hold buffers where one at
       eight needed 107, and the top was placed, routed and merged
       against three different slice runs, with build dates set back by
       hand.
     - serious
     - Every stage runs at eight threads and is redone by a content
       stamp of its inputs, the top's stamps holding the slice views and
       GDS, and the top's sign-off refuses a top built against other
       slice views.
     - stamp tests in the stage driver's record, slice-closure-1 (a
       clean rebuild of the slice gave the databases of slice-route-5,
       and a rebuild of its tree stage on gave the same netlist and
       views), ``make signoff`` from a clean checkout (signoff-clean-1:
       the slice rebuilt the same and passed sign-off with its record;
       the top's fourth round stopped in routing, mended, and the run
       not yet finished)
