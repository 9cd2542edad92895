# Lafayette-HiZ

Lafayette-HiZ is the hierarchical-Z occlusion culler of one GPU raster
engine. It keeps a conservative farthest depth for every 8x8 tile of the
engine's 2048 x 2048 pixel share of the render target, summarised in four
coarser levels, and answers for each screen box whether every pixel it
covers is already nearer than the box's nearest depth. It is built in
ASAP7 at 960 MHz as a top `hiz_top` with four placements of one hardened
slice `hiz_slice` and 39 SRAM macros, and is to be raised to 1.0 GHz by a
timing ECO.

![slice routed](runs/img/slice-closure-1.png)

The design is **not signed off**: the slice is, in both revisions, and
the top is not, in either. The top's layouts pass every sign-off group
but the IR check in both revisions, whose open item is a fault of the
check (below). The RTL is frozen at 186bd0b (Specification, RTL
freeze), with one change made under the freeze's rule at e624bc3 for the
top's timing in the wider die.

The slice (155.52 x 182.25 um, 52% starting utilization) ends `SIGNOFF
PASS` at 960 MHz. It is rebuilt from a clean checkout by `make
slice-closure`, which reproduced slice-route-5 exactly and then ran the
closing timing-ECO round on it: 625 hold buffers took hold at the fast
corner from -6.1 to +17.3 ps (runs/slice-closure-1.rst). At 1.0 GHz the
same layout keeps +97.5 ps of setup slack, so its ECO round changes no
instance and the ECO revision of the slice also ends `SIGNOFF PASS`
(runs/slice-eco-1.rst).

The top (716.04 x 213.57 um, 3.35:1, within the 153,000 um2 ceiling)
is routed but not signed off. Its layout is round 5 of the closing
rounds on top-route-3 (top-closure-5, scripts of commit 80a2176). Round 4
(top-closure-4) mended the last slew misses of round 3 and gave the two
nets across the slice row that still missed a routing rule of twice the
minimum width on M4 to M7; that width is not in the kit's width table,
and the deck's M4.W.3 forbids it on two M4 segments of one net, which
sign-off's DRC, run on a sample of windows, had not drawn (found by
reading the rule and the DEF, not by a marker). Round 5 routes both nets
again at five times the minimum width, the next width that the table
allows, and changes no instance (runs/top-closure-5.rst). A full
sign-off run with the record (``signoff run signoff/hiz_top.toml
--record``) passes every group on round 5 but the IR check: setup
+4.5 ps at func/SS, hold +10.0 ps at FF, no pin over the slew limit, and
the function, DRC, LVS, levels and goals groups (figures in the table
below). Still open at the top:

- sign-off's own IR item, which reads 12.9 mV (1.84%) at a slice's own
  node because it feeds a hardened block's current in at the middle of
  each supply pin (listed as a fault of the check, `tool:`). One
  analysis of the whole hierarchy, with each slice's cells and grid
  placed into the top (scripts/ir_flat.tcl), stands in for it and
  reads at most 0.91% of 0.63 V, the top's own instances 0.78%
  (runs/ir-flat-1.rst, runs/top-sources-1.rst);
- the same IR item on the top's 1.0 GHz revision, two timing ECO
  rounds on round 5 (top-eco-2 and top-eco-3), which meets 1.0 GHz on
  sign-off's extraction with +3.2 ps of setup slack and +10.0 ps of hold
  (a full sign-off run with the record, `SIGNOFF OPEN hiz_top_eco`, 30
  groups passed, open: ir; runs/top-eco-3.rst, scripts of commit
  4c96518);
- a top layout from the present scripts. In two clean builds round 4
  stopped in routing, and the slew step and round 5 were mended for it
  (runs/top-closure-6.rst, commits 884fd46 to 52d7cee). Probes of rounds
  4 and 5 made with these scripts from a clean build's round 3 pass
  sign-off's timing, slew and clock groups at 960 MHz (setup +2.5 ps,
  hold +7.9 ps), and their two 1.0 GHz rounds at 1.0 GHz (+0.6 ps,
  +10.1 ps). A full sign-off run on the probe of round 5 passes every
  group, the record among them, but `rebuilt` (no hand-off views were
  written from a probe) and the IR tool row; the one on the 1.0 GHz
  probe also lacks a sign-off run of the slice's 1.0 GHz revision in its
  build folder, so its power, IR and levels figures do not stand.

The IR group of those full runs read feed points written for the top's
earlier grid, with M7 straps at 10.8 um, which fed only every other M7
strap of the final grid. With the points of the final grid (`make
power-sources`, which `make signoff` runs before sign-off) the IR group
alone was run again on both revisions, and the project's IR checks
pass on both. Second full runs at commit 489173d give `SIGNOFF OPEN
hiz_top` on round 5 with 30 groups passed and `SIGNOFF OPEN hiz_top_eco`
on the 1.0 GHz revision with 31, each with only the IR tool row open,
and the project's checks pass on both (runs/top-sources-1.rst).

The flat timing check had dropped the slices' coupling capacitance on
their port nets, which made one slice output read 27 ps early. It now
reads both levels' extraction with coupling grounded on each net's own
node (scripts/spef_ground.py), and agrees with sign-off. The top's grid
has M5 and M6 straps at 2.7 um in its own area and M7 straps at 5.4 um
(runs/top-grid-1.rst). The figures below come from the runs named, made
at the commits that their records give.

## Targets and results

Figures come from the runs named (see runs/). Slack and slew of routed
layouts are sign-off's, on its own extraction; those of placements and
global routes are the flow's estimates.

| Target | Specified | Measured | Run | State |
|---|---|---|---|---|
| core clock, slice | 960 MHz, slack >= 0 | setup +137.8 ps at func/SS; hold +17.3 ps at FF | slice-closure-1 | met (SIGNOFF PASS) |
| core clock, top | 960 MHz, slack >= 0 | setup +4.5 ps at func/SS, +130.2 at TT, +193.4 at FF; hold +10.0 ps at FF; slew at most 0.317 ns (limit 0.32) at every corner; flat timing +10.0 ps setup at SS, +6.3 ps hold at FF (scripts/flat_timing.tcl) | top-closure-5 (round 5) | met in every sign-off group but IR (SIGNOFF OPEN on the tool row) |
| ECO revision, slice | 1.0 GHz, at most 4% of instances a round | setup +97.5 ps at func/SS, hold +17.2 ps at FF; 0 instances changed | slice-eco-1 | met (SIGNOFF PASS) |
| ECO revision, top | 1.0 GHz, at most 4% of instances a round | setup +3.2 ps at func/SS, +110.5 at TT, +165.0 at FF; hold +10.0 ps at FF; slew at most 0.317 ns; round 1 changed 763 of 33,787 instances (2.26%), round 2 resized 2 of 33,906 (0.01%) (make eco-count-top) | top-eco-3 (second round, variant eco2) | met in every sign-off group but IR (SIGNOFF OPEN on the tool row) |
| boxes decided at the coarse levels | >= 1.0 per cycle | 1.000 | bench workload, slice-closure-1 sign-off | met in the bench |
| block queries per slice | >= 1.0 per cycle | 1.000 (0.980 with updates) | bench workload, slice-closure-1 sign-off | met in the bench |
| new-block update interval | <= 16 cycles | 16 | bench workload, slice-closure-1 sign-off | met in the bench |
| update to the coarse levels | <= 15 cycles from the slice port | 14 (level 4 written in cycle 13) | combiner message model, make model (bound 14 passes, 13 fails) | met in the model |
| insertion delay | <= 595 ps, flat | 552.0 ps at SS, 385.1 ps at FF, func and shift modes (scripts/clock_tree.tcl); ECO revision 552.1 and 384.7 ps | top-closure-5 (round 5), top-eco-3 | met |
| skew | <= 100 ps, flat | 77.7 ps at SS, 87.3 ps at FF, func and shift modes; ECO revision 77.9 and 86.6 ps | top-closure-5 (round 5), top-eco-3 | met |
| port registers near the clock mean | sign-off's clocks check | pass at both levels, in both revisions | slice-closure-1, top-closure-5, slice-eco-1, top-eco-3 | met |
| SLVT share | <= 28% of cells | slice 17.7% of 21,140, top 23.6% of 33,780, 19.4% over the hierarchy (scripts/slvt_share.tcl); ECO revision top 25.1% of 33,899, 19.8% over the hierarchy | slice-closure-1, top-closure-5, top-eco-3 | met |
| slice starting utilization | 52% (standard cells, taps and macros over the core) | 51.9% at the floorplan (scripts/utilization.tcl) | slice-closure-1 | met |
| slice die area | <= 28,600 um2 | 28,343.5 um2 (155.52 x 182.25 um) | slice-closure-1 | met |
| top die area and ratio | <= 153,000 um2, 2.7 to 3.4 | 152,925 um2, 3.35 (716.04 x 213.57 um) | top-closure-5 (sign-off's goals) | met |
| channels between slices | <= 12 um | 8.208 um (scripts/channel_width.tcl) | top-closure-5 | met |
| routing layers | slice M1-M6, top M1-M7 | both routed without a violation within their layers (sign-off's routing check) | slice-closure-1, top-closure-5 | met |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, in both revisions; sign-off's DRC runs the deck on a sample of windows (317 of 1,584 at the top) | slice-closure-1, top-closure-5, top-eco-3 | met on the windows drawn |
| scan shift | every flop on a chain; a shift through each chain of the final netlists | base revision: slice 8 chains with 1,854 flops, top 40 chains with 10,918 flops, pass (make scan-shift-slice, scan-shift-top); 1.0 GHz revision: the targets of `make scan-shift-eco` pass at both levels on a probe of its second round in a clean build, and the top's 40 chains passed on top-eco-3 in a run outside make | slice-closure-1, top-closure-5, top-eco-3, top-closure-6 | met in the base revision; open for the 1.0 GHz revision until `make signoff-eco` has built its final netlists (signoff/pending) |
| four-state reset simulation | no control output unknown after reset (Icarus) | RTL passes, and the check fails on a copy without one ready register's reset; the synthesised netlists fail, `box_ready` unknown 262 cycles after release, from one sequencer flop whose reset synthesis folded into its own feedback; the routed netlists of probes of the base revision's last round and the 1.0 GHz revision's second round in a clean build fail at the same cycle | ci-checks-1, top-closure-6 | missed on the netlists (signoff/pending) |
| static IR drop | <= 3% per rail (2.0% slice, 1.0% top) | whole hierarchy in one analysis 5.71 mV on VDD and 5.07 mV on VSS (0.91% and 0.80% of 0.63 V), top's own cells 4.91 and 4.86 mV (0.78% and 0.77%) at the west queue macro (scripts/ir_flat.tcl); slice alone 0.71% (sign-off, feed points every 5.4 um); levels' sum 1.56% and 1.46% (scripts/ir_sum.py); sign-off's check reads 1.84% at slice 1's own node, a fault of the check (signoff/pending, tool:); ECO revision (359.6 mW) whole hierarchy 0.94% and 0.84%, top's own cells 0.80% and 0.79%, sum 1.62% and 1.51%, sign-off's check 1.87% | top-sources-1 (IR group alone on top-closure-5 and top-eco-3, with slice-closure-1 and slice-eco-1) | met by the project's checks; sign-off's item open as a fault of the check |
| coverage | 90% of lines and branches | sign-off's coverage check passes | slice-closure-1 | met |
| mutants | 85% of 30, 70% of 20 in control | sign-off's mutants check passes | slice-closure-1 | met |
| cells | slice 27,000, top 18,000 (estimates) | slice 18,167 and top 28,319 at synthesis; slice 21,140 routed | synthesis-1, slice-closure-1 | recorded |

`QUERY_DEPTH` is 24, the setting within the accepted 8 to 24 that comes
nearest the slice estimate (runs/synthesis-1.rst).

## Release 1.0

Release 1.0 is commit bb7e954, and it is **not signed off** at the top.
It holds both revisions of both levels, with their hand-off views in
views/base and views/eco (the large ones listed in each manifest.txt):

| Revision | Level | Layout | Scripts | Sign-off |
|---|---|---|---|---|
| base, 960 MHz | slice | slice-closure-1 | 2ade9fb, rebuilt the same at c6dbe9e and 4b204d3 | `SIGNOFF PASS`, and `--release` passes (release-1) |
| base, 960 MHz | top | top-closure-5 | 80a2176 | `SIGNOFF OPEN`, open only on IR |
| ECO, 1.0 GHz | slice | slice-eco-1 | 7859bb0 (its record) | `SIGNOFF PASS`, and `--release` passes (release-1) |
| ECO, 1.0 GHz | top | top-eco-3 | 4c96518 | `SIGNOFF OPEN`, open only on IR |

The top's open item is sign-off's IR check, which reads about 13 mV
at a slice's own node (a fault of the check, `tool:` rows in
signoff/pending). One analysis of the whole hierarchy stands in for it
and reads at most 0.94% of 0.63 V on either rail in either revision,
against 3%, with the top's own cells within their 1.0% share
(runs/top-sources-1.rst). The release's full sign-off runs of the top
read feed points of an earlier grid in their IR group; the figures here
come from the IR group run again with the final grid's points. `--release` was not run on the top's
configurations, since it bars any open item. `make signoff` and then
`make signoff-eco` rebuild everything from a clean checkout; neither has
yet been timed as one command, and their recorded parts add up to about
12 hours and about 4 1/2 hours at eight threads.

## What is closed and what is open

Closed: the specification (doc/), the Murphi models of the ordering
rules, the full RTL of both levels (frozen), the testbench with its
twelve runs, constraints for the functional and scan-shift modes, scan
chains stitched by location, and the project's own checks (scripts/),
each seen to fail on a bad input. The slice is signed off in both
revisions: `SIGNOFF PASS` at 960 MHz after its closing ECO round
(runs/slice-closure-1.rst) and at 1.0 GHz with a round that changes no
instance (runs/slice-eco-1.rst). On the top's round 5 every check of `make
checks` passes, IR drop included, and sign-off is open only on its IR
tool row (runs/top-sources-1.rst). The slice's outline follows the flow's
utilization figure at 52%, with 27 um pin channels chosen from three
arrangements at global route (runs/slice-grt-7.rst). Stages of both
levels are redone by a content stamp of their inputs at a pinned eight
threads, the top's stamps hold the slice views and GDS that it was
built against (runs/stamps-1.rst), and a slice rebuilt from a clean
checkout gave the same databases as the one recorded; rebuilt again
from its tree stage at commit c6dbe9e it gave the same netlist and views
and passed sign-off with its record. The ECO revision
has its own sign-off configurations (signoff/*_eco.toml) with a frozen
table and a goal on each round's changed share, and the slice's
hand-off views of both revisions are committed in views/, where
sign-off's rebuilt check compares them with each new build; so are the
top's base-revision SDC views (from top-closure-5), with a `[[rebuilt]]`
entry of their own that passed (`signoff run --only rebuilt`).

Open, each listed in signoff/pending with its figure:

- Sign-off's own IR item at the top stays open as a fault of the check
  (runs/top-grid-1.rst): 1.84% at a slice node with the final grid's
  feed points (runs/top-sources-1.rst), tried again with this version
  of the command on rounds 4 and 5. The analysis of the whole hierarchy
  (scripts/ir_flat.tcl, runs/ir-flat-1.rst) stands in: 0.91% at worst,
  the top's own cells 0.78%. The top's own share had read 6.39 mV on
  VSS against 6.3 mV (scripts/ir_sum.py) while its feed points were
  those of the earlier grid; with the final grid's points it is 4.86 mV.
- The top's 1.0 GHz revision is open on the same IR items, and so is
  not signed off; every other group passes in a full run with the
  record. With the final grid's feed points its IR sum passes (top's
  own cells 5.04 mV on VDD and 4.99 mV on VSS, against 6.3 mV) and the
  analysis of the whole hierarchy reads 0.94% at worst. Its first
  round from round 5 (runs/top-eco-2.rst) changed 763 instances
  (2.26%) and missed setup by 1.7 ps on the tile-update input path. The
  second (runs/top-eco-3.rst) resizes two cells of that path, chosen on
  sign-off's extraction by flow/scripts/eco_sizing.tcl, and meets setup
  with +3.2 ps.
- The four-state reset simulation (`make reset-xcheck`) passes on the
  RTL and fails on the synthesised netlists: one flop of the sequencer,
  whose reset synthesis folded into its own feedback, stays unknown in
  four-state simulation and leaves `box_ready` unknown when the first
  clear ends (runs/ci-checks-1.rst). Probes of both revisions' last
  rounds in a clean build fail at the same cycle (runs/top-closure-6.rst),
  since no round changes logic. On the 1.0 GHz probe the targets of
  `make scan-shift-eco` pass at both levels. Neither check has run on
  the final netlists of a completed `make signoff` and `make signoff-eco`.
- Release 1.0 (commit bb7e954, section Release 1.0) is not signed off
  at the top. Sign-off's `--release` bars any open item, so it was run
  on the slice's two configurations only, where it passes
  (runs/release-1.rst).
- `make signoff` as a whole has not finished from a clean checkout
  (runs/signoff-clean-1.rst). A clean run at commit 4b204d3, whose
  base-revision scripts are those of later commits (they differ only by
  an ECO option that the base revision does not take), rebuilt the
  slice with the recorded netlist, DEF and views, and sign-off of that
  slice passed with every figure equal to runs/signoff.csv. The top's
  routed flow result was also the recorded one byte for byte, but its
  closing rounds parted slightly from the recorded ones, which were made
  at earlier commits, and round 4 stopped in routing (FLW-0946, 14
  violations): the router kept the end iteration of the round's first
  passes for the full pass after them. That is mended (c9a6657), and a
  second clean run, in a clone of that commit, did not finish before
  the machine was laid anew. A third, at 16e3a06 on the new machine
  (runs/signoff-clean-2.rst), rebuilt the slice, which signs off with
  the record and every figure equal, and its 1.0 GHz round, which again
  changes no instance; the top's rounds 1 to 3 repeated those of the
  first clean run, and round 4 again stopped in routing (FLW-0946, 6
  violations), so this run has no top layout either. The cause was a
  slew resize that did not fit beside its cell: legalisation moved the
  cell two rows, and one of its nets then met a supply via stack that
  no routing pass could clear. The slew step now keeps a size only
  where it fits, and round 5 mends slew as well (runs/top-closure-6.rst).
  Rounds 4 and 5, run again from that build's round 3 with these
  scripts, route with no marker of their own, and sign-off passes on round 5 in
  every group but `rebuilt` and the IR tool row, the record among them,
  but only as probes outside the stage stamps. A fourth clean run, at
  52d7cee, had to redo the slice's round and the whole top, since these
  scripts are stage inputs of both; it gave the earlier databases byte
  for byte through round 3 and the probe's round 4 byte for byte, and
  has not yet finished.

Known weaknesses, not yet mended:

- The global-route guides stored in the top's databases are those of
  the last full global route for nets that a round's repair changed, so
  on the first 1.0 GHz round's database 7,886 of 34,623 nets have a pin
  outside their guides, and repair_timing stops there with RSZ-0074.
  Routing them again globally takes up their wires (runs/top-eco-3.rst),
  so the second round resizes on sign-off's extraction instead and runs
  no repair_timing.

- The stamp of the slice's closing round holds every ECO script, those
  that only the 1.0 GHz rounds use among them, and every stage of the
  top holds the slice's stamp and GDS, whose bytes carry the dates it
  was written. An edit of any ECO script therefore redoes the slice's
  round and the whole top from synthesis, even where the slice comes out
  the same (the clean run at 38048d4, runs/signoff-clean-1.rst).
- Any edit of a level's config.mk, comments included, makes the stage
  driver redo that level from synthesis, and the driver is not safe
  under `make -j`. The tree and global route of top-grt-2 were run
  outside it for that reason.
- The tree step balances the top's register groups with placement
  parasitics, which missed the routed arrivals by 4 to 85 ps; the
  closing rounds balance them again on the routed top
  (runs/top-closure-1.rst). The delay chains that the rounds add stand
  beside their drivers and scale with the corner unlike the slice's
  tree, which leaves the AXI registers early at the fast corner.
- Repair in a round gives the nets that it makes no parasitics (it
  falls back to wire-load models), and a buffer that it puts over a
  slice is legalised up to 92 um away, so a round cannot buffer a wire
  that crosses a slice (top-closure-2). Round 3 therefore keeps the
  nets across the slice row from repair, and round 4's slew step sizes
  drivers on sign-off's extraction and buffers the rest on placement
  estimates with a 20% margin (top-closure-4). A repeater that a timing
  round adds is still sized without its wire until that step runs.
- The router reports markers on the top's routed database with no net
  taken up (37 at the first iteration on round 3), where sign-off's DRC
  passes; four of them, clock-tree wires against VDD rails in the strip,
  no reroute clears (five in the clean builds). The routing gate of a
  round lets such markers stand when no net of the round is among their
  sources, or when an earlier pass of the round had them between the
  same nets at the same place (runs/top-closure-4.rst,
  runs/top-closure-6.rst).
- The hand-off SDC of the top is written in an OpenROAD session that
  reads the flow's SPEF, whose divider is '/'. Five nets of the AXI
  clock's delay buffers have '/' in their names there and get no
  parasitics in that session (STA-1650), so the written port budgets
  that follow the AXI clock may differ slightly from sign-off's.
- A cell that a closing round moves loses the extraction of its wires in
  that round, so repair sees them as ideal; the second round repairs
  them from a fresh extraction.
- Rerouting only a round's changed nets stopped on pins without an
  access point on the top, and the pass that flow/scripts/eco.tcl then
  starts in the same session stalled at 197 violations; the same
  database routed cleanly in a session of its own. The closing rounds
  therefore reroute every net in one pass. That full pass inherited the
  first pass's end iteration of four until c9a6657
  (runs/signoff-clean-1.rst), which probably explains the stall as
  well; the 197-violation case was not run again.
- The slice's closing round added 625 hold buffers (3.05% of its
  instances) and rerouted every signal net, since rerouting only the
  changed nets had stalled (eco-1).
- The hand-off netlists are listed in the manifest with the GDS, DEF
  and SPEF and are not committed, since the project commits no
  netlists.
- The twelve reset synchroniser flops of the top (set asynchronously)
  have no scan twin and are off the chains; nothing else is.
- A clear waits for the result port once more than 32 descending boxes
  per slice are outstanding (Integration notes, section Clear).
- `s_axi_aclk` is `clk` behind a clock gate, so its duty cycle is 25%.
- `read_slang` elaborated a variable part-select inside an `always`
  block differently from the RTL simulation. `hiz_bank_rmw` uses
  explicit selects there instead.
- Four mutants survive because no port can show them: in the top's draw
  an idle bank read and a write to a queue slot that is rewritten
  before it is read; in the slice's control draw the merge window's
  reset (the window empties within two cycles of a reset that lasts 16)
  and a level-1 word that loads in every cycle (the level-1 RAM holds
  its read until the word is used). Recording every core port in all
  twelve runs with each of the last two built in showed no difference.
- `hiz_block_query` returns a verdict for boxes without blocks of the
  slice, which the top never sends, so its `no_read` term is not
  observable from the top's bench.

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, GNU make and Python 3. `make
model` also needs rumur (Debian package `rumur`) and a C compiler; the
reset simulation needs Icarus Verilog and jq, the scan shift simulation
tclsh, and the KLayout module of `$PYTHON_EXE` is used by the flow's GDS
step.

## Commands

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
top and on the slice, the slice's flow through global placement with the
floorplan, scan-chain and constraint checks (scripts/check_floorplan.tcl),
a slice abstract from that database, the top's synthesis, and `signoff
run --early` on the slice's placed database and on the top's synthesised
netlist.

`make signoff` rebuilds both levels to GDS (from an empty build folder in
a clean checkout; a run that stops resumes at the first stage whose
content stamp is missing or stale, and `make clean` empties the folder),
the slice through its closing ECO round (`make slice-closure`), writes
the IR-drop feed points and the hand-off views, runs `signoff run` on
both configurations and then the project's own checks: `make scan-shift-slice
scan-shift-top` (a shift through every chain of the final netlists),
`make reset-xcheck` (four-state reset simulation on the RTL and on
netlists), and `make checks` (SLVT share, utilization, channel width,
flat clock tree, flat timing, IR sum, IR drop of the whole hierarchy).
Each own check has a `-bad`
target that feeds it a bad input and expects it to fail (`make
checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`). It takes
hours and runs outside CI; the slice's part took 86 minutes at eight
threads (slice-closure-1), and the top from synthesis to its routed GDS
about 2 h 40 min (top-route-3); each of the top's first two closing
rounds spends about an hour rerouting every net (top-closure-2), and the
third, which reroutes only its changed nets, took about 35 minutes
(top-closure-3); the fifth, which reroutes two nets, took about 55
minutes to its GDS, most of it in four router iterations over the whole
die (top-closure-5).

`make signoff-eco`, after `make signoff`, makes the 1.0 GHz revision:
a round on the slice (`ECO_PERIOD=1000`), its views, two rounds on the
top against them (the second resizes the cells that
flow/scripts/eco_sizing.tcl picks on sign-off's extraction of the
first, `make top-eco-sizing`), the revision's hand-off views, sign-off
of signoff/hiz_slice_eco.toml and signoff/hiz_top_eco.toml, `make
eco-count` on each round, `make scan-shift-eco` (the shift through every
chain of the revision's final netlists), `make reset-xcheck-eco` (the
four-state reset simulation on them) and `make checks-eco` (the
project's checks on the revision's layouts). The slice's round and sign-off took about 40
minutes (slice-eco-1); the top's second round about 50 minutes to its
GDS, and its full sign-off run 75 minutes at six jobs (top-eco-3). It
has not been run as one command.

`make handoff HANDOFF_REVISION=base` (or `eco`) writes each level's GDS,
DEF, netlist, sign-off's SPEF at the slow and fast corners, an SDC for
each mode and the slice's LEF and Liberty into build/handoff/;
`make handoff-update` copies the small views to views/ and lists the
large ones with their sizes and runs in views/REVISION/manifest.txt.

Each stage of `make slice-final` and `make top-final` is redone only
when the content stamp of its inputs has changed (flow/stages.mk); the
top's stamps hold the slice views and GDS, and `make signoff-top`
refuses a top built against other ones (`make top-slice-match`). The
top's five closing rounds (`make top-closure1` to `make top-closure4`,
then `make top-closure`) have a stamp each, so a run that stops resumes
at the next round. Every stage and check runs at eight threads.

A timing-ECO round on a routed level is `make slice-eco` or `make
top-eco` (flow/eco.mk): it reads the level's final database and
sign-off's extraction of it, repairs slew, setup and hold by resizing,
threshold swaps and buffers within `ECO_LIMIT` percent of the
instances, reroutes what changed and writes a variant of its own
(`ECO_VARIANT`). `ECO_PERIOD=1000` times the round at 1.0 GHz, and
`ECO_FROM` starts it from another round. With `ECO_REPAIRS=sizes` it
applies the list of resizes (`ECO_SIZES`) that `make top-eco-sizing`
writes from sign-off's extraction at the slow corner and checks for hold
at the fast corner. `make eco-count` compares a round with its start and
fails above the limit; `make eco-count-bad` shows it failing.

Other targets: `make slice-place`, `make slice-cts`, `make slice-grt`,
`make slice-final`, `make slice-views`, `make top-place`, `make
top-cts`, `make top-final`, `make slice-report`, `make top-report`,
`make model`, and `make slice-check-bad`, which shows the floorplan
check failing on a slice with one macro turned, on one with a scan chain
too few and on one with a flop off its chain. The build folder is
build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file, and the wrappers of the SRAMs, clock gate and synchronisers |
| models/ | simulation models of the four SRAM macros |
| views/ | the hand-off views of each revision that are committed, and the manifest of the others |
| tb/ | the testbench `hiz_tb`, the four-state reset bench and the scan shift bench |
| tests/cases/ | directed cases written by model/make_cases.py |
| model/ | reference model and the Murphi models |
| flow/ | ORFS configurations, SDC by level and mode, Tcl hooks |
| scripts/ | the project's own checks |
| designs/, signoff/ | sign-off descriptions, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | table of runs and their records |
