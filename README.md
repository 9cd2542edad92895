# Lafayette-HiZ

Lafayette-HiZ is the hierarchical-Z occlusion culler of one GPU raster
engine. It keeps a conservative farthest depth for every 8x8 tile of the
engine's 2048 x 2048 pixel share of the render target, summarised in four
coarser levels, and answers for each screen box whether every pixel it
covers is already nearer than the box's nearest depth. It is built in
ASAP7 at 960 MHz as a top `hiz_top` with four placements of one hardened
slice `hiz_slice` and 39 SRAM macros, and raised to 1.0 GHz by
timing-ECO rounds.

![hiz_top routed, slices in a row east of the top's logic](runs/img/signoff-clean-5.png)

The design is **not signed off**. The slice ends `SIGNOFF PASS` in both
revisions. The top's base revision ends `SIGNOFF OPEN`, with every
group passed but IR drop, which is listed as a fault of the check. The
top's 1.0 GHz revision holds one routing violation and its sign-off run
did not finish (below), and the project's four-state reset simulation
fails on the netlists. The RTL is frozen at 186bd0b (Specification, RTL
freeze), with one change made under the freeze's rule at e624bc3 for
the top's timing in the wider die.

The figures below come from the layouts that `make signoff-layout`
built from commit ddac559 in an empty build folder (run record
signoff-clean-5). The slice (155.52 x 182.25 um, 52% starting
utilization) is routed and then closed by one timing-ECO round of 625
hold buffers. The top (716.04 x 213.57 um) is routed and closed by five
rounds. The 1.0 GHz revision's views come from the same build: the
slice's round changes no instance, and the top's two rounds stand on
that base layout. The first of them made an M3 spacing violation that
its routing gate let stand. The revision's last finished sign-off is
still that of signoff-clean-3 (commit 52d7cee), whose top has the `clk`
pin 0.048 um wide on M5, twice the minimum width, which the kit's rule
M5.W.3 forbids; rows that give its figures name that run.

Since commit 01b8f36 every ECO round's routing gate counts a marker as
the round's own unless its start has the same one, so the scripts of
today build both revisions again. That build (signoff-clean-6) has not
finished. Its slice is the same as signoff-clean-5's and signs off in
both revisions, and its top had finished two of its five closing rounds,
each with no marker left, when the session ended (runs/signoff-clean-6.rst).

## Targets and results

Slack and slew are sign-off's, on its own extraction of the final
layouts. The SRAM views are typical-only, so every path through a macro
is an estimate.

| Target | Specified | Measured | Run | State |
|---|---|---|---|---|
| core clock, slice | 960 MHz, slack >= 0 | setup +137.8 ps at func/SS; hold +17.3 ps at FF | signoff-clean-5 (as slice-closure-1) | met (SIGNOFF PASS) |
| core clock, top | 960 MHz, slack >= 0 | setup +2.2 ps at func/SS, +136.0 at TT, +200.0 at FF; hold +10.1 ps at FF; slew at most 0.3197 ns (limit 0.32); flat timing +2.2 ps setup at SS, +10.1 ps hold at FF (scripts/flat_timing.tcl) | signoff-clean-5 | met in every sign-off group but IR (tool row) |
| ECO revision, slice | 1.0 GHz, at most 4% of instances a round | setup +97.5 ps at func/SS, hold +17.2 ps at FF; 0 of 21,149 instances changed | signoff-clean-5 (as slice-eco-1) | met (SIGNOFF PASS) |
| ECO revision, top | 1.0 GHz, at most 4% of instances a round | on the base layout of signoff-clean-5: setup +2.4 ps at func/SS, +115.3 at TT, +171.0 at FF; hold +10.1 ps at FF (sign-off's slack group, every item passed); round 1 changed 889 of 33,742 instances (2.63%), round 2 resized 2 of 33,869 (0.01%) (make eco-count-top); pin widths pass (702 shapes). Last full sign-off, on the base layout of signoff-clean-3 whose `clk` pin breaks M5.W.3: setup +0.6 ps at func/SS, hold +10.1 ps at FF | signoff-clean-5, signoff-clean-3 | met in sign-off's timing groups; one M3 spacing violation (routing group); sign-off not finished |
| boxes decided at the coarse levels | >= 1.0 per cycle | 1.000 | bench workload in sign-off | met in the bench |
| block queries per slice | >= 1.0 per cycle | 1.000 (0.980 with updates) | bench workload in sign-off | met in the bench |
| new-block update interval | <= 16 cycles | 16 | bench workload in sign-off | met in the bench |
| update to the coarse levels | <= 15 cycles from the slice port | 14 (level 4 written in cycle 13) | combiner message model, make model (bound 14 passes, 13 fails) | met in the model |
| insertion delay | <= 595 ps, flat | 548.5 ps at SS, 383.7 ps at FF, func and shift modes (scripts/clock_tree.tcl); ECO revision (signoff-clean-3) 551.4 and 385.1 ps | signoff-clean-5 | met |
| skew | <= 100 ps, flat | 77.8 ps at SS, 78.1 ps at FF, func and shift modes; ECO revision (signoff-clean-3) 78.3 and 87.4 ps | signoff-clean-5 | met |
| port registers near the clock mean | sign-off's clocks check | pass at both levels, in both revisions (ECO revision's top in signoff-clean-3) | signoff-clean-5 | met |
| SLVT share | <= 28% of cells | slice 17.7% of 21,140, top 23.8% of 33,735, 19.5% over the hierarchy (scripts/slvt_share.tcl); ECO revision (signoff-clean-3) top 25.0% of 33,919, 19.8% over the hierarchy | signoff-clean-5 | met |
| slice starting utilization | 52% (standard cells, taps and macros over the core) | 51.9% at the floorplan (scripts/utilization.tcl) | signoff-clean-3 | met |
| slice die area | <= 28,600 um2 | 28,343.5 um2 (155.52 x 182.25 um) | slice-closure-1 | met |
| top die area and ratio | <= 153,000 um2, 2.7 to 3.4 | 152,925 um2, 3.35 (716.04 x 213.57 um) | signoff-clean-4 (sign-off's goals) | met |
| channels between slices | <= 12 um | 8.208 um (scripts/channel_width.tcl) | signoff-clean-5 | met |
| routing layers | slice M1-M6, top M1-M7 | both routed without a violation within their layers (sign-off's routing check) | signoff-clean-4 | met |
| DRC and LVS | no class of error beyond a stock block's | base revision: pass at both levels on the windows that sign-off's DRC draws (317 of 1,584 at the top, 61 of 304 at the slice); on the top's routed layout before its closing rounds in signoff-clean-4, `--seed 1`, whose draw holds the `clk` corner, passes too; every pin of both final layouts is an odd multiple of its layer's minimum width (make floorplan-final: slice 209 shapes, top 702). ECO revision (signoff-clean-3): pass on sign-off's windows, but its top's `clk` pin is 0.048 um wide on M5, which breaks M5.W.3 | signoff-clean-5, signoff-clean-4, signoff-clean-3 | met in the base revision; missed at the ECO revision's committed top (one pin) |
| spacing at short edges, M2 and M3 | the kit's M1.S.2 to M1.S.5, which the flow's deck does not measure in full | no marker outside via arrays on either final layout; at the M3 pads of the grid's via arrays, tip-to-side gaps of 21 nm against 25 nm, a class that the flow's stock gcd design has too (8): 997 on the slice, 4,075 on the top with its slices (make short-edges, scripts/short_edges.drc) | signoff-clean-5 | met outside the stock class; not measured on the ECO revision's top |
| scan shift | every flop on a chain; a shift through each chain of the final netlists | slice 8 chains with 1,854 flops, top 40 chains with 10,918 flops, pass (make scan-shift-slice, scan-shift-top); ECO revision passes in signoff-clean-3 | signoff-clean-5 | met |
| four-state reset simulation | no control output unknown after reset (Icarus) | RTL passes; the final netlists fail, `box_ready` unknown 262 cycles after release (cycle 278), from one sequencer flop whose reset synthesis folded into its own feedback (make reset-xcheck; reset-xcheck-eco in signoff-clean-3) | signoff-clean-5, ci-checks-1 | missed on the netlists (signoff/pending) |
| static IR drop | <= 3% per rail (2.0% slice, 1.0% top) | whole hierarchy in one analysis 0.91% on VDD and 0.80% on VSS of 0.63 V, top's own cells 0.78% and 0.77% (scripts/ir_flat.tcl); levels' sum 1.56% and 1.46% (scripts/ir_sum.py); ECO revision (signoff-clean-3, 359.6 mW) 0.94% and 0.84%, top's own cells 0.80% and 0.79%, sum 1.62% and 1.51%; sign-off's check reads 1.84% (ECO revision 1.87%) at slice 1's own node, a fault of the check | signoff-clean-5 | met by the project's checks; sign-off's item open (tool row) |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | signoff-clean-4 | met |
| mutants | 85% of 30, 70% of 20 in control | top 93.3% of all (28 of 30) and 100% in control; slice 100% of all and 90% in control | signoff-clean-4 | met |
| cells | slice 27,000, top 18,000 (estimates) | slice 18,167 and top 28,799 at synthesis; slice 21,140 and top 33,735 routed | signoff-clean-5 | recorded |

`QUERY_DEPTH` is 24, the setting within the accepted 8 to 24 that comes
nearest the slice estimate (runs/synthesis-1.rst).

## Releases

Release 1.0 (commit bb7e954) holds the top's earlier layouts,
top-closure-5 and top-eco-3, which the scripts of today no longer
build. The hand-off views in views/base and views/eco come from
signoff-clean-5. The large views listed in each manifest.txt are
written by `make signoff` and `make signoff-eco`; the 1.0 GHz
revision's top holds one routing violation (below). `--release`
passes on the slice's two configurations (runs/release-1.rst). It was
not run on the top's, since it bars any open item.

## What is closed and what is open

Closed: the specification (doc/), the Murphi models of the ordering
rules, the full RTL of both levels (frozen), the testbench with its
twelve runs, constraints for the functional and scan-shift modes, scan
chains stitched by location, and the project's own checks (scripts/),
each seen to fail on a bad input. The slice is signed off in both
revisions. Stages of both levels are redone by a content stamp of their
inputs at a pinned eight threads (runs/stamps-1.rst), and the clean
build of signoff-clean-3 gave databases equal byte for byte to those of
the earlier builds and probes that it repeated.

Open, each listed in signoff/pending with its figure where a check
fails on it:

- The top's 1.0 GHz revision on the base layout of signoff-clean-5
  (commit 0a857a3) is the two rounds of `make signoff-eco-layout`,
  which change 889 of 33,742 instances (2.63%) and then resize 2 of
  33,869 (0.01%). views/eco holds its hand-off views. Its sign-off run
  passed its timing, equivalence, frozen, clocks, LVS, function and
  mutant groups, and failed its routing group on one M3 spacing
  violation between VSS and `net9472` at (23.032, 3.256) um, which the
  first round made and its routing gate took for a marker of its start
  (signoff/pending). Its IR items read 1.87% and 1.86%, the listed
  fault of the check, and the run stopped before its DRC group. The
  mended gate is in the scripts, and the revision has not been built
  on it yet. runs/signoff.csv holds signoff-clean-3's figures for the
  revision. Its flat clock tree, flat timing and IR checks, `make
  reset-xcheck-eco` and sign-off's DRC with a draw that holds the
  south-west corner have not been run on it.

- Sign-off's IR item at the top, in both revisions, is a fault of the
  check (`tool:`). It feeds each slice supply pin with the slice's
  current at the middle of the pin, an M6 strap across the whole slice,
  and reads 1.84% at a slice's own node. One analysis of the whole
  hierarchy, with each slice's cells and grid placed into the top
  (scripts/ir_flat.tcl, runs/ir-flat-1.rst), stands in for it.
- The four-state reset simulation fails on the netlists of both levels,
  at one sequencer flop whose reset synthesis folded into its feedback
  (runs/ci-checks-1.rst). The RTL passes, and no layout round changes
  logic.
- The top is therefore not signed off in either revision.

Known weaknesses, not yet mended:

- A pin counts as reached by its net's guides when a guide box holds
  the centre of a gcell that the pin's shapes touch
  (flow/scripts/guide_cover.tcl). The global router places a pin in the
  gcell of one of its access points, so a pin that spans two gcells can
  pass this check with a guide in the other one; the check does not
  look at layers either.
- The stamp of the slice's closing round holds every ECO script, those
  that only the 1.0 GHz rounds use among them, and every stage of the
  top holds the slice's stamp and GDS, whose bytes carry the dates it
  was written. An edit of any ECO script therefore redoes the slice's
  round and the whole top from synthesis, even where the slice comes out
  the same (runs/signoff-clean-1.rst, runs/signoff-clean-3.rst).
- The 1.0 GHz rounds (`make slice-eco`, `make top-eco`) carry no stamp,
  so `make signoff-eco` runs them again in full every time.
- Any edit of a level's config.mk, comments included, makes the stage
  driver redo that level from synthesis, and the driver is not safe
  under `make -j`.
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
  nets across the slice row from repair, and the slew step of rounds 4
  and 5 sizes drivers on sign-off's extraction and buffers the rest on
  placement estimates with a 20% margin (top-closure-4). A repeater
  that a timing round adds is still sized without its wire until that
  step runs.
- The detailed router's checker (`drt::check_drc`) reports markers on
  a routed database read back from disk that the router's own last pass
  did not report and that sign-off's DRC passes (218 on the slice's
  routed layout and 265 on its closing round, runs/signoff-clean-6.rst).
  A round's routing gate measures its start with that checker and lets
  a marker stand only where the start has the same one, so a violation
  that a round makes at the place of such a marker of its start, between
  the same nets, would pass the gate (flow/scripts/eco_gate.tcl).
- A round's routing pass reads no marker when the router wrote no
  report (flow/scripts/eco.tcl, `eco_route`). The router writes an empty
  report when it leaves no violation, so a missing one would mean a
  fault of the router, which the gate does not catch.
- The eco sessions' own slack figures, with both corners loaded, differ
  from sign-off's (the second 1.0 GHz round reads -4.5 ps where
  sign-off reads +0.6 ps). They are not used as sign-off figures.
- The hand-off SDC of the top is written in an OpenROAD session that
  reads the flow's SPEF, whose divider is '/'. Five nets of the AXI
  clock's delay buffers have '/' in their names there and get no
  parasitics in that session (STA-1650), so the written port budgets
  that follow the AXI clock may differ slightly from sign-off's.
- A cell that a closing round moves loses the extraction of its wires in
  that round, so repair sees them as ideal; the next round repairs
  them from a fresh extraction.
- Rerouting only a round's changed nets once stopped on pins without an
  access point on the top, and the pass after it in the same session
  stalled at 197 violations; the same database routed cleanly in a
  session of its own. The first two closing rounds therefore reroute
  every net in one pass. The full pass then inherited the first pass's
  end iteration of four (mended at c9a6657), which probably explains the
  stall as well; that case was not run again.
- The slice's closing round added 625 hold buffers (3.05% of its
  instances) and rerouted every signal net (eco-1).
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
tclsh, the KLayout module of `$PYTHON_EXE` is used by the flow's GDS
step, and `make short-edges` needs `klayout` and the KLayout module of
`python3`.

## Commands

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
top and on the slice, the ECO rounds' routing gate on its test reports
(tests/eco_gate), the slice's flow through global placement with the
floorplan, pin, scan-chain and constraint checks
(scripts/check_floorplan.tcl), a slice abstract from that database, the
top's synthesis and floorplan with the same checks, and `signoff run
--early` on the slice's placed database and on the top's synthesised
netlist. Alone on the machine it took about 11 minutes before the top's
floorplan was added, which adds about 3; beside a flow run it took 25.

`make signoff` rebuilds both levels to GDS (from an empty build folder in
a clean checkout; a run that stops resumes at the first stage whose
content stamp is missing or stale, and `make clean` empties the folder),
the slice through its closing ECO round (`make slice-closure`), writes
the IR-drop feed points and the hand-off views, runs `signoff run` on
both configurations and then the project's own checks: `make scan-shift-slice
scan-shift-top` (a shift through every chain of the final netlists),
`make reset-xcheck` (four-state reset simulation on the RTL and on
netlists), and `make checks` (SLVT share, utilization, channel width,
flat clock tree, flat timing, IR sum, IR drop of the whole hierarchy,
spacing at the short edges of M2 and M3 over both whole layouts). It
ends by naming the steps that failed.
Each own check has a `-bad`
target that feeds it a bad input and expects it to fail (`make
checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`). It takes
hours and runs outside CI. At eight threads the slice's flow to its
routed database took 30 minutes (signoff-clean-2), and in
signoff-clean-3 the slice's closing round took 17 minutes, the top from synthesis to
its routed GDS 1 h 20 min, its five closing rounds 25 to 42 minutes
each, and the sign-off runs and checks an hour. In signoff-clean-4, beside other runs, the
top took 2 h 11 min from synthesis to its routed GDS, its rounds 42 to
81 minutes each, and its sign-off run 56 minutes at eight jobs. In
signoff-clean-5 the slice took 24 minutes to its final database and 17
to its closing round, the top 1 h 10 min from synthesis to its final
database and 25 to 35 minutes a round, and the top's sign-off run
about 32 minutes beside the 1.0 GHz rounds. In signoff-clean-6 the
slice took 43 minutes to its final database and 28 to its closing
round, the top 2 h 11 min from synthesis to its final database, and its
first closing round 76 minutes with the extraction before it.

`make signoff-eco`, after `make signoff`, makes the 1.0 GHz revision:
a round on the slice (`ECO_PERIOD=1000`), its views, two rounds on the
top against them (the second resizes the cells that
flow/scripts/eco_sizing.tcl picks on sign-off's extraction of the
first, `make top-eco-sizing`), the revision's hand-off views, sign-off
of signoff/hiz_slice_eco.toml and signoff/hiz_top_eco.toml, `make
eco-count` on each round, `make scan-shift-eco` (the shift through every
chain of the revision's final netlists), `make reset-xcheck-eco` (the
four-state reset simulation on them) and `make checks-eco` (the
project's checks on the revision's layouts). In signoff-clean-3 its
layout step (`make signoff-eco-layout`) took 70 minutes and its checks
48 minutes.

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
sign-off's extraction of it, first gives new global-route guides to
every net whose stored guides miss one of its pins (flow/scripts/guides.tcl
routes those nets in a session of its own, so that the round's
database keeps every wire) and stops unless every signal net's guides
then reach all of its pins, repairs slew, setup and hold by resizing,
threshold swaps and buffers within `ECO_LIMIT` percent of the
instances, reroutes what changed and writes a variant of its own
(`ECO_VARIANT`). `ECO_PERIOD=1000` times the round at 1.0 GHz, and
`ECO_FROM` starts it from another round. With `ECO_REPAIRS=sizes` it
applies the list of resizes (`ECO_SIZES`) that `make top-eco-sizing`
writes from sign-off's extraction at the slow corner and checks for hold
at the fast corner. `make eco-count` compares a round with its start and
fails above the limit; `make eco-count-bad` shows it failing, and
`make guides-bad` shows the guide check failing on a copy of the
slice's routed layout with 102 cells moved 5 um, and the renewal
mending it.

Other targets: `make slice-place`, `make slice-cts`, `make slice-grt`,
`make slice-final`, `make slice-views`, `make top-place`, `make
top-cts`, `make top-final`, `make slice-report`, `make top-report`,
`make model`, and `make slice-check-bad`, which shows the floorplan
check failing on a slice with one macro turned, on one with a scan chain
too few, on one with a flop off its chain and on one with a clock pin
two tracks wide. The build folder is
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
