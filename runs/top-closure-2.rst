top-closure-2: the closing rounds on top-route-3
================================================

Round 1 ran under ``make top-closure`` with the flow of commit 1349f48,
eight threads, on top-route-3 and sign-off's extraction of it. The
target then stopped before round 2, because the sign-off folder of
round 2 held a link left by an earlier analysis::

   SIGNOFF ERROR: /var/cache/hiz-build/signoff/hiz_top.round1 holds files that signoff did not write; give another --out

With one stamp for both rounds, make would have run round 1 again, so
round 2 was run by hand with the target's own two commands (sign-off's
extraction of round 1, then ``make -f flow/flow.mk top-eco
ECO_VARIANT=closure ECO_FROM=closure1`` with the target's settings).
Each round now has a stamp of its own (commit 84ed1f5), so a stop
between them resumes at round 2. Round 2 has no stamp for that reason.
Sign-off of round 2 by ``signoff run signoff/hiz_top.toml -j 6`` (every
group) and ``--only timing,layout``; the flat clock and timing checks by
``make clock-tree flat-timing HIZ_CHECK_CORES=2`` on that sign-off's
extraction. Excerpts are in reports/top-closure-2.txt and the layout of
round 2 in img/top-closure-2.png.

Rounds 1 and 2
--------------

Round 1 balanced the register groups from sign-off's extraction, with
the clock balance that now drops the timer's arrivals after each edit,
and ran without the crash of top-route-3::

   clock: after, u_slice0 clock pin at 328.8 ps
   clock: after, u_slice2 clock pin at 315.5 ps
   clock: after, u_clock_divider/u_axi_clock_gate/u_cell at 526.4 ps
   clock: after, clkbuf_tap_strip2 at 519.5 ps
   strays: 195 cells moved toward their pins
   eco repaired   slow setup      0.1 ps  tns       0.0 ps    hold    12.1 ps  tns      0.0 ps
   eco hiz_top changed         540 of 33529 instances, 1.61% (at most 8.0%)

Every net was routed again, from 10,547 violations to none in seven
iterations (62 minutes). Round 2 started on sign-off's extraction of
round 1 at -869.3 ps of setup on 59 endpoints, with hold met. Its slew
repair took the worst to -163.0 ps and its setup repair to 0.0 ps in its
own estimate, with 81 instances changed (0.24%); every net was routed
again, from 10,960 violations to none in eight iterations (58 minutes).

Sign-off of round 2
-------------------

Hold is met at every corner and mode, every port register lies within
5% of the period of the clock mean, and routing, LVS, the bench on the
netlist, equivalence and the power checks pass. Setup and slew miss on
one family of paths::

   fail setup/func/SS: -0.64193 ns (at least 0), tu2_valid to u_counters/update_taken[2]$_SDFF_PP0_/D; 36 of 7767 endpoints miss, by 11.43 ns in all
   fail setup/func/FF: -0.37033 ns (at least 0), tu2_valid to u_counters/update_taken[2]$_SDFF_PP0_/D; 3 of 7767 endpoints miss
   fail slew/func/SS: 34 pins over; worst u_counters/hold13232/A 0.9584 ns (at most 0.32), wire8526/A 0.9541 ns (at most 0.32)
   fail pending/hold/*: nothing fails under the pending row hiz_top:slack:hold/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row hiz_top:clocks:port_skew/*: remove the row

The failing endpoints are the tile-update counters (``update_taken``
and the ``g_count`` counters after them). The worst path runs from
``tu2_valid`` in the north band to ``update_taken[2]``, also in the north
band, through the counter's reset gate, which stands in the strip under
slice 2::

   _26_                      AND4x2   451.28  205.20   north band
   u_counters/wire13911      BUFx3    449.44  204.93   north band
   u_counters/hold13232      BUFx2    447.55   20.25   strip
   u_counters/_1414_         AND2x6   443.93   20.25   strip
   wire13894                 BUFx3    444.58   20.25   strip
   wire13893                 BUFx2    445.23  204.93   north band

The path crosses the slice twice. The slice blocks M1 to M6 over its
whole area, so each crossing is about 185 um of M7 with no place for a
buffer: the BUFx3 that drives the first crossing sees 58.9 fF and gives
a slew of 932 ps, and the two crossings cost 491 ps of wire alone. The
cells came to the strip in round 1's stray step, which moves every
cell of another unit that stands in the north band to the middle of its
pins, and puts a point over the slice row into the strip. The counters'
flops and gates take their data from the north band and feed counters
in the strip and the west region, so the middle of their pins lies over
a slice. top-closure-1 had the same misses (-723.3 ps) for the same
reason. Repair cannot mend them: a buffer that it puts on the crossing
stands over the slice and is legalised back to the band or the strip
(round 2's legaliser moved a cell 89.6 um).

A third round, with the same script from sign-off's extraction of round
2 (``make -f flow/flow.mk top-eco ECO_VARIANT=closure3 ECO_FROM=closure
ECO_ROUTE=touched``), confirmed it. It added 41 buffers on 28 nets and
changed 60 instances (0.18%), reaching -6.7 ps in its own estimate,
rerouted 44 nets without a violation, and ended at -760.5 ps on 38
endpoints in the flow's extraction; its legaliser moved a buffer
92.2 um. It was not signed off.

Fix
---

The stray step (flow/scripts/strays.tcl) now moves only buffers and
inverters, and none on a chain that reaches a cell staying in the north
band. On top-route-3 it moves 147 buffers instead of 195 cells: 135 of
the combiner's region-update bus, 11 of the coarse test and one at the
top level, and none of the counters.

Round 1 was run again with it under ``make top-closure1`` (commit
f3091f0, eight threads), which recorded its stamp. The clock balance
and the repair came out as before (538 instances changed, 1.60%), and
every net was routed again from 10,877 violations to none in seven
iterations (52 minutes)::

   strays: 147 buffers moved toward their pins
   eco routed     slow setup   -102.1 ps  tns   -2672.6 ps    hold   -88.6 ps  tns   -529.7 ps

Sign-off's timing and layout groups on it (``--only timing,layout``,
variant ``closure1``) read setup at -30.5 ps on 46 endpoints at SS, met
at TT and FF, where the first round with the old step had read -869.3
ps in round 2's start::

   fail setup/func/SS: -0.030484 ns (at least 0), u_counters/update_taken[1]$_SDFF_PP0_/QN to u_counters/g_count[3].low[11]$_SDFF_PP0_/D; 46 of 7767 endpoints miss, by 0.4778 ns in all
   fail slew/func/SS: 56 pins over; worst u_counters/wire12415/A 0.5015 ns (at most 0.32), wire12413/A 0.4792 ns (at most 0.32)

Hold and the clocks check are met, routing passes, and the IR figures
are those of round 2; sign-off's own IR item, listed as a fault of the
check, was tried again on both layouts and read 2.75% at slice 2's node
as before (the top's own instances 6.28 mV on VDD and
6.39 mV on VSS in scripts/ir_sum.py). These are the misses that round 2
exists to repair, from a fresh
extraction of round 1. Round 2 with the mended step was not run in this
session, because it takes about 70 minutes and would have ended after
the session's landing time.

Results
-------

==========================  ================  ==================  ====================
Sign-off figure             top-route-3       round 2 (closure)   round 1, mended step
==========================  ================  ==================  ====================
setup slack, func/SS        -154.1 ps (200)   -641.9 ps (36)      -30.5 ps (46)
setup slack, func/TT        -32.6 ps (3)      -473.1 ps (34)      met
setup slack, func/FF        met               -370.3 ps (3)       met
hold slack, every corner    -54.4 ps (113)    met (+9.9 ps FF)    met (+0.7 ps FF)
slew misses, func/SS        316               34                  56
port registers off mean     14                0                   0
flat insertion, SS / FF     n/r               554.7 / 387.4 ps    n/r
flat skew, SS / FF          n/r               77.6 / 90.1 ps      n/r
IR drop at the slice nodes  2.75%             2.75% (tool)        2.75% (tool)
router violations           0                 0                   0
DRC and LVS                 n/r               pass                n/r
==========================  ================  ==================  ====================

The flat clock check passes in both modes at both corners; in
top-closure-1 the fast corner had read 100.9 ps. The full sign-off of
round 2 passed DRC (70 minutes), LVS, the levels check (the slice
passes), the outline goals, the bench on RTL and netlist, coverage,
mutants, equivalence and the crossings; it failed slack and the
clocks group only on the setup paths above and on the two pending rows
that nothing fails any more, and its record check, since
runs/signoff.csv still holds top-route-1's figures::

   PASS  drc          3 of 3 items passed, 4251 s
   PASS  lvs          7 of 7 items passed, 927 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL hiz_top (not signed off): 25 passed; failed: slack, clocks, record; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The project's checks on the same layout: SLVT 23.7% of the top's
33,775 cells and 19.4% over the hierarchy, utilization 51.9% at the
slice's floorplan, channels of 8.208 um, and the IR sum of
scripts/ir_sum.py, where the top's own instances reach 6.28 mV on VDD
and 6.39 mV on VSS against its share of 6.3 mV (1.0% of 0.63 V), with
the levels together at 1.78% and 1.71%. Flat timing
(``make flat-timing``) reads the counter paths at -628.2 ps (SS) and
-371.5 ps (FF), and one hold miss that sign-off does not see::

   FAIL worst hold slack -3.6 ps, corner fast, mode func

It is slice 2's ``rgn_data[9]`` into its strip register
``u_slice_port2/region_data[9]``, at +24.0 ps in sign-off. The slice's
fast Liberty view gives clock to ``rgn_data[9]`` as one arc of 176 ps,
where the flat analysis reads 149 ps from the slice's clock pin, so the
top's hold repair, which works with the view and a 10 ps margin, sees
that output about 27 ps late. The cause in the view writer was not
traced in this run.
