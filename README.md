# Lafayette-HiZ

Lafayette-HiZ is the hierarchical-Z occlusion culler of one GPU raster
engine. It keeps a conservative farthest depth for every 8x8 tile of the
engine's 2048 x 2048 pixel share of the render target, summarised in four
coarser levels, and answers for each screen box whether every pixel it
covers is already nearer than the box's nearest depth. It is built in
ASAP7 at 960 MHz as a top `hiz_top` with four placements of one hardened
slice `hiz_slice` and 39 SRAM macros, and is to be raised to 1.0 GHz by a
timing ECO.

![top routed](runs/img/top-route-1.png)

The design is **not signed off**. Both levels are routed to GDS without
a routing violation and have had a full `signoff run` in both modes
(slice-route-4, top-route-1), and both end `SIGNOFF OPEN`: every check
that fails stands in signoff/pending with its figure: at the slice, hold by 1.7 ps on one
endpoint, slew by at most 10 ps on 11 pins and 14 port registers off the
clock mean; at the top, setup by 77.9 ps and hold by 10.5 ps inside the
level-2 combiner, slew on 78 of its pins, and static IR drop of 2.2%
against 1.0%. The flat clock skew (140.7 ps against 100 ps) and the
starting utilization and outline are open too. The figures below come
from the runs named, made at commit 186bd0b and at the commit that
records slice-route-4 and top-route-1.

## Targets and results

Figures come from the runs named (see runs/). Slack and slew are
sign-off's, on its own extraction.

| Target | Specified | Measured | Run | State |
|---|---|---|---|---|
| core clock, slice | 960 MHz, slack >= 0 | setup +40.3 ps at func/SS; hold -1.7 ps at FF on one of 4,886 endpoints | slice-route-4 | open (signoff/pending) |
| core clock, top | 960 MHz, slack >= 0 | setup -77.9 ps on 20 of 7,559 endpoints, hold -10.5 ps on 67, all in `u_combiner` | top-route-1 | open (signoff/pending) |
| ECO revision | 1.0 GHz | not started | | open |
| boxes decided at the coarse levels | >= 1.0 per cycle | 1.000 | bench workload, this commit | met in the bench |
| block queries per slice | >= 1.0 per cycle | 1.000 (0.980 with updates) | bench workload, this commit | met in the bench |
| new-block update interval | <= 16 cycles | 16 | bench workload, this commit | met in the bench |
| update to the coarse levels | <= 15 cycles from the slice port | 13 (level 4 written in cycle 12) | slice cycle model, make model | met in the model |
| insertion delay | <= 595 ps, flat | 579.7 ps at the slow corner (scripts/clock_tree.tcl) | top-route-1 | met |
| skew | <= 100 ps, flat | 140.7 ps at the slow corner, 126.5 ps at the fast corner | top-route-1 | open (signoff/pending) |
| port registers near the clock mean | sign-off's clocks check | top pass (16 of 16); slice 14 of 807 registers up to 68 ps off against 52 ps | top-route-1, slice-route-4 | open at the slice |
| SLVT share | <= 28% of cells | slice 18.6% of 20,131, top 22.7% of 31,383, 19.8% of 111,907 over the hierarchy (scripts/slvt_share.tcl) | slice-route-4, top-route-1 | met |
| slice starting utilization | 52% | 28.9% at the floorplan (scripts/utilization.tcl) | slice-route-4 | open (signoff/pending) |
| outline | about 3:1 | 525.9 x 213.6 um, 2.46:1 | top-route-1 | open (signoff/pending) |
| channels between slices | <= 12 um | 10.854 um (scripts/channel_width.tcl) | top-route-1 | met |
| routing layers | slice M1-M6, top M1-M7 | slice routed on M2-M6, top on M2-M7; no violation after detailed routing | slice-route-4, top-route-1 | met |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | slice-route-4, top-route-1 | met |
| scan | every flop on a chain | 8 chains of 231 and 232 in the slice, 8 of 424 and 425 at the top; shift simulated through every chain of both final netlists | slice-route-4, top-route-1 | met; 12 top synchronisers off the chains |
| static IR drop | <= 3% per rail (2.0% slice, 1.0% top) | slice 1.03%, top 2.49%, sum 3.53% of 0.63 V on VDD (scripts/ir_sum.py) | slice-route-4, top-route-1 | open at the top (signoff/pending) |
| coverage | 90% of lines and branches | sign-off's coverage check passes at both levels; 755 of 755 lines and 350 of 350 branches at a934c15 | slice-route-4, top-route-1 | met |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels | signoff mutants, slice-route-4, top-route-1 | met |
| cells | slice 27,000, top 18,000 (estimates) | slice 18,167 and top 28,319 at synthesis; 20,131 and 31,383 routed, 111,907 in all | slice-route-4, top-route-1 | recorded |

`QUERY_DEPTH` is 24, the setting within the accepted 8 to 24 that comes
nearest the slice estimate (runs/synthesis-1.rst).

## What is closed and what is open

Closed: the specification (doc/), the Murphi models of the ordering
rules, the full RTL of both levels, the testbench with its twelve runs,
constraints for the functional and scan-shift modes at both levels, scan
chains stitched by location with a buffer on every `scan_out` port,
both levels routed to GDS, the top's register clock tree in groups
balanced to the slices (runs/top-cts-2.rst), and the project's own
checks (scripts/), each seen to fail on a bad input. Sign-off passes at
the slice 25 of its checks (DRC, LVS, equivalence, the RTL check, gate
simulation, power and IR among them) and at the top 25 (its clocks
check included).

Open, each listed in signoff/pending with its figure: the slice's hold,
slew and port-register misses; the top's combiner timing and slew,
which come from its registers spreading out of the 42 um top region into
the north band and the first channel; the top's IR drop at the west
queue macro; the flat skew, most of which is each slice's own spread
with its SRAMs latest; the slice's starting utilization and the die's
aspect ratio. These are the work for the first timing ECO on the routed
databases and for the next floorplan and clock changes. The 1.0 GHz ECO
revision has not started, and no RTL commit is yet proposed for freeze.

Known weaknesses, not yet mended:

- The slice's runs do not repeat across thread counts: slice-route-4
  (six threads) needed 952 hold buffers at global route where
  slice-route-3 (eight) needed 107, and its port registers spread
  further.
- The top's groups are balanced at the slow corner only, with delay
  buffers after each tap (up to 16 in a row), so at the fast corner the
  group means spread over about 45 ps instead of 17 ps.
- The twelve reset synchroniser flops of the top (set asynchronously)
  have no scan twin and are off the chains; nothing else is.
- A clear waits for the result port once more than 32 descending boxes
  per slice are outstanding (Integration notes, section Clear).
- `s_axi_aclk` is `clk` behind a clock gate, so its duty cycle is 25%.
- `read_slang` elaborated a variable part-select inside an `always`
  block differently from the RTL simulation. `hiz_bank_rmw` uses
  explicit selects there instead.
- Two mutants survive because no port can show them: an idle bank read
  and a write to a queue slot that is rewritten before it is read.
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

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the slice, the slice's flow through global
placement with the floorplan and constraint checks
(scripts/check_floorplan.tcl), a slice abstract from that database, the
top's synthesis, and `signoff run --early` on the slice's placed database
and on the top's synthesised netlist.

`make signoff` rebuilds both levels from a clean build folder to GDS,
writes the IR-drop feed points, runs `signoff run` on both
configurations and then the project's own checks: `make scan-shift-slice
scan-shift-top` (a shift through every chain of the final netlists),
`make reset-xcheck` (four-state reset simulation on the RTL and on
netlists), and `make checks` (SLVT share, utilization, channel width,
flat clock tree, flat timing, IR sum). Each own check has a `-bad`
target that feeds it a bad input and expects it to fail (`make
checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`). It takes
hours and runs outside CI.

Other targets: `make slice-place`, `make slice-cts`, `make slice-grt`,
`make slice-final`, `make slice-views`, `make top-place`, `make
top-cts`, `make top-final`, `make slice-report`, `make top-report`,
`make model`, and `make slice-check-bad`, which shows the floorplan
check failing on a slice with one macro turned. The build folder is
build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file, and the wrappers of the SRAMs, clock gate and synchronisers |
| models/ | simulation models of the four SRAM macros |
| tb/ | the testbench `hiz_tb`, the four-state reset bench and the scan shift bench |
| tests/cases/ | directed cases written by model/make_cases.py |
| model/ | reference model and the Murphi models |
| flow/ | ORFS configurations, SDC by level and mode, Tcl hooks |
| scripts/ | the project's own checks |
| designs/, signoff/ | sign-off descriptions, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | table of runs and their records |
