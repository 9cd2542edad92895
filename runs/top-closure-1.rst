top-closure-1: sign-off of top-route-2 and the top's closing rounds
===================================================================

Sign-off was first run on top-route-2 (``signoff run
signoff/hiz_top.toml --only lock,timing,layout`` on the layout of
variant ``base``, eight threads). The closing rounds then ran on it
at eight threads: round 1 under ``make -f flow/flow.mk top-closure``
(59 minutes, with eco.tcl as in commit bd6b63e except that slew repair
still held the scan controls at 0), and round 2 by ``make -f
flow/flow.mk top-eco`` with the arguments that the target gives it.
Excerpts are in reports/top-closure-1.txt and the layout of round 1 in
img/top-closure-1.png.

Sign-off of top-route-2
-----------------------

Sign-off's own extraction agreed with the flow's final report on the
worst setup path and the slew misses, and gave fewer hold misses::

   fail setup/func/SS: -0.094456 ns, u_slice_port2/region_data[4]$_DFFE_PP_/QN to u_combiner/input_data[52]$_DFFE_PP_/D; 101 of 7767 endpoints miss
   fail hold/func/FF: -0.013518 ns, u_slice2/rgn_data[3] to u_slice_port2/region_data[3]$_DFFE_PP_/D; 26 of 7767 endpoints miss
   fail slew/func/SS: 208 pins over; worst u_combiner/wire7439/A 0.7644 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.060312 ns (at most 0.05208), u_core_reset_sync/second_stage$_DFF_PN1_/CLK at 0.5163, mean 0.456
   fail drop/VDD: 2.9003 % (at most 1), 20.3 mV at u_slice2 (473.472, 112.677)

The flat clock check (``make clock-tree`` on the same extraction) gave
an insertion delay of 577.1 ps, within the 595 ps limit that the tree
step's estimate of about 612 ps had put in doubt, and a skew of 131.5
ps at the slow corner and 103.9 ps at the fast one, against 100.

Two causes account for most of the misses.

The first is the clock balance. The tree step balances the register
groups with placement parasitics; on the routed top their mean arrivals
came 4 to 85 ps earlier than it estimated, by different amounts, since
its delay buffers, meant to stand 60 um apart, were legalised side by
side in some groups. The west group (combiner, coarse test, box
ingress) came at 475.8 ps and the strip groups under the slices at up
to 547.0 ps, so a region update from a slice's strip register to the
combiner lost about 70 ps, and the slices' own paths into the strip
registers lost hold. The slice clock pins came at 290.3 to 323.9 ps,
33.6 ps apart against the aim of 20.

The second is placement repair. It buffers a net from a strip register
to the combiner along a Steiner tree that may cut across a slice, and a
buffer that lands over a slice is legalised to the nearest row. 184
cells of the combiner's and counters' buses lay in the north band,
where the nets climbed over slice 0 on M7 and back, 205 to 244 um each
way (``u_combiner/wire9278`` at (205.5, 20.0) drove
``u_combiner/wire12507`` at (225.5, 205.2)); those nets carried the
worst slews and the worst region-update paths.

A read of the start also showed that sign-off's SPEF, whose divider is
``|``, was read by the ECO script with the default divider: the nets of
the delay buffers behind the AXI clock gate, whose instance names hold
a ``/``, then had no parasitics, and their registers read 134 ps early
(440.9 ps against sign-off's 574.7). The script now reads each SPEF with
its own divider, and its start figures equal sign-off's (setup -94.5
ps, hold -13.5 ps at the fast corner).

The rounds
----------

Round 1 (variant ``closure1``, flow/scripts/eco.tcl with
flow/scripts/clock_rebalance.tcl and flow/scripts/strays.tcl) reads the
routed database and sign-off's extraction of it, then:

- brings the slice clock pins level, with two delay buffers in front of
  each of slices 2 and 3;
- sets each group's chain of delay buffers to the blocks' mean arrival,
  514.8 ps (the pins' mean plus the slice view's 198.8 ps), taking out
  one buffer in six groups and two behind the AXI gate, and adding two
  to the west group;
- moves the 184 bus cells from the north band to the middle of their
  pins, kept out of the slice row, and legalises them;
- repairs slew, setup and hold, and may take buffers out (the base
  revision's rounds may; the ECO revision's may not), then reroutes
  every signal net.

::

   clock: u_clock_divider/u_axi_clock_gate/u_cell at 574.7 ps, 2 of its 8 delay buffers (36.3 ps each) taken out
   clock: clkbuf_tap_west at 475.8 ps, 2 delay buffers added to its 8
   strays: 184 cells moved toward their pins
   eco hiz_top changed         409 of 33464 instances, 1.22% (at most 8.0%)
   eco: routing pass 2 left 0 violations

Sign-off of round 1 passed hold everywhere and the clocks check (port
registers near the mean), and the combiner's region-update paths met.
Its misses were new: 18 of the moved cells belonged to the counters of
accepted tile updates, whose flops take their data from the north band,
so the middle of their pins lay over slice 0 and they landed in the
strip with two long unbuffered wires; and a scan-enable buffer of the
coarse test moved the same way. Because a moved cell's nets lose their
extraction in the round (its pins are connected again so that the timer
drops the old wires), repair saw those wires as ideal and did not
buffer them::

   fail setup/func/SS: -0.72332 ns, tu1_valid to u_counters/update_taken[1]$_SDFF_PP0_/D; 65 of 7767 endpoints miss
   fail slew/func/SS: 122 pins over; worst wire8110/A 1.17 ns (at most 0.32)

Round 2 (variant ``closure``) repairs slew, setup and hold from
sign-off's extraction of round 1, with the scan controls free during
slew repair (slew and capacitance must also hold in shift mode, and with
``scan_en`` held at 0 the repair had skipped its tree), and reroutes
what it changed; the router stopped on a pin without access point
(DRT-1231), so every signal net was routed again::

   eco repaired   slow setup      0.0 ps  tns       0.0 ps    hold    12.9 ps  tns      0.0 ps
   eco repaired   endpoints failing setup 0, hold 0; slew misses 5 (worst 713.1 ps against 320.0 ps), cap misses 1
   eco hiz_top changed          89 of 33529 instances, 0.27% (at most 8.0%)

Its routing did not converge at first. Rerouting the 59 changed nets
stopped on a pin without access point (DRT-1231, a scan-enable pin of a
counter flop beside a new buffer); rerouting every net from the same
guides then stopped at 197 violations (132 shorts, 37 end-of-line,
27 spacing, one cut spacing, mostly around the clock nets of the west
region). The script now takes up the wires around such a pin and tries
again, which passed the pin access, and carries a stalled pass on once
before it takes up every wire. The first pass then went from 1,948 to
263 and 197 violations, and its last two iterations took no time::

   Viol/Layer          M1     M2     M3     M4     V4
   CutSpcTbl            0      0      0      0      1
   Metal Spacing        4     20      3      0      0
   Short                0     51     62     19      0
   eolKeepOut           0     27      7      3      0

The carried-on pass stayed at 197 through its first iteration and was
stopped. The same 197 after rerouting every net and after rerouting the
changed ones, with iterations that do nothing, point at fixed shapes
that the round's placement left in the way rather than at the router.
In the report of the full reroute, the first of them lay in the west
region, between the clock nets of the AXI registers' and the west
group's trees, which carry a non-default rule, and the M1 and M2 rails
(``clknet_0_net528_regs`` against ``VSS`` at (11.72, 4.33) on M2), and
one between a hold buffer's net and the coarse test's. Round 1 had
routed those clock nets cleanly from the same start; the round's 44 new
and 45 resized cells, legalised beside locked ones, are the first
suspects. Round 2 therefore has no routed result and no sign-off
in this session.

Round 2's routing, found later
------------------------------

Round 2 was taken up again from the same start and settings with its
database written just before detailed routing (the repair made the same
89 changes), and that database was routed in openroad sessions of its
own, outside the flow:

- rerouting only the changed nets stopped on the same pin without
  access point (DRT-1231) 30% into the first iteration;
- ``drt::check_drc`` over the west region with every signal wire taken
  up found no violation among the placed cells, macros and the grid;
- with every signal wire taken up and routed along the same guides, the
  router went from 9,686 violations through 1,250, 805, 10, 1 and 1 to
  none in seven iterations (53 minutes at eight threads, and the same
  counts at six).

In the round itself, the full reroute came after a pass that had
stopped with DRT-1231 in the same session; it began at 9,883 violations
and stalled at 197. A session in which a detailed-routing pass has
stopped on an error therefore does not route cleanly again, and the
placement was not the cause. Both closing rounds now route every net in
a session whose first pass is the full one (``ECO_ROUTE=all`` in
flow/eco.mk), as round 1 did. The fallback inside eco.tcl, and its
comment that blames the guides, stay until the next change that reruns
the slice's closing round, of which eco.tcl is an input.

Result
------

==========================  ================  ==================
Sign-off figure             top-route-2       round 1 (closure1)
==========================  ================  ==================
setup slack, func/SS        -94.5 ps (101)    -723.3 ps (65)
setup slack, func/FF        met               -336.4 ps (3)
hold slack, func/FF         -13.5 ps (26)     met (+9.1 ps)
hold slack, func/SS         -6.0 ps (1)       met
slew misses, func/SS        208               122
capacitance misses          0                 1
port registers off mean     6 at SS           0
flat insertion, SS / FF     577.1 / 388.1 ps  554.6 / 388.4 ps
flat skew, SS / FF          131.5 / 103.9 ps  97.4 / 100.9 ps
IR drop, VDD                2.90%             2.90%
router violations           0                 0
verdict (groups run)        FAIL              FAIL
==========================  ================  ==================

Hold, the clocks check and the region-update paths were mended by the
balance and the moves. The misses left after round 1 are on the wires of
cells that round 1 moved, which round 2 repairs. The flat skew at the
fast corner is 0.9 ps over: the AXI registers' delay buffers stand side
by side, so their delay shrinks more from SS to FF than the slices'
tree, and those registers come earliest at FF (287.6 ps).

The IR figure did not move. With slice 2's 80 mW alone, an analysis by
the same script as sign-off's gives the same 20.3 mV at slice 2's own
node, while the top's cells beside the slice drop 2.3 mV; about 18 mV
therefore lies in the connection by which the analysis feeds the
hardened block, whose own grid the slice's analysis already covers
(0.74%). Away from the slices the top reaches 1.71% at the west queue
macro and 1.42% at cells beside it, against its 1.0%: the current of
the west region reaches the 0.544 um M7 straps through a few M6 vias.
Wider M7 straps and more M6 to M7 vias over the west region are the
next step; they change the floorplan stage.

Not run here: sign-off's DRC, LVS and function groups on either round,
the flat timing check, the scan shift on the top's final netlist, the
shift mode of the flat clock check, and the top's 1.0 GHz round. The
second ECO round's parasitics were taken from sign-off's run of the
timing and layout groups on round 1, not from ``--only parasitics`` as
the target does; that run writes the same extraction.
