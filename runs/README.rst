Runs
====

One row for each run that decided something. Slack is at the slow
corner for setup and the fast corner for hold, in ps, with ideal clocks
before the clock tree. Overflow is the global router's, or the global
placer's share of overflowed bins where no route was run. Area is the
standard-cell area in um2, macros aside.

===============  =======  ==============  ======  ========  =====  ==============  ===  =====  ==================================
Run              Commit   Stage           WNS     TNS       Hold   Overflow        DRC  Area   Record
===============  =======  ==============  ======  ========  =====  ==============  ===  =====  ==================================
synthesis-1      f64bc62  synthesis       n/a     n/a       n/a    n/a             n/a  2,074  slice; top 3,322 (synthesis-1.rst)
slice-place-0    (none)   placement       -158    n/r       n/r    about 30%       n/a  n/r    slice-place-0.rst
slice-grt-0      (none)   global route    n/r     n/r       n/r    379             n/a  n/r    slice-grt-0.rst
slice-place-1    a3d9a10  placement       +97.5   0         -0.34  none            n/a  2,248  slice-place-1.rst
top-place-1      a3d9a10  placement       -27.1   -27.1     -11.2  none            n/a  3,524  top-place-1.rst
slice-grt-1      (none)   global route    n/r     n/r       n/r    4,155 (it.10)   n/a  n/r    slice-grt-1.rst, stopped
slice-grt-2      70a4b5c  global route    n/r     n/r       n/r    932 (it.5)      n/a  n/r    slice-grt-1.rst, stopped
slice-grt-3      5fe3b4a  global route    n/r     n/r       n/r    5,160 (it.5)    n/a  n/r    slice-grt-1.rst, stopped
slice-grt-4      (none)   global route    n/r     n/r       n/r    2,386           n/a  n/r    slice-grt-1.rst, failed
slice-grt-5      (none)   global route    n/r     n/r       n/r    1,356           n/a  n/r    slice-grt-5.rst, failed
slice-grt-6      694be96  global route    +0.7    n/r       n/r    none            n/a  n/r    slice-grt-5.rst
top-cts-1        (none)   clock tree      -47.4   n/r       +10.0  n/a             n/a  n/r    top-cts-1.rst
slice-cts-1      f34de0b  clock tree      +103.3  0         n/r    n/a             n/a  2,411  slice-cts-1.rst
top-grt-1        f34de0b  global route    -363    -546,875  -206   none            n/a  n/r    top-grt-1.rst, stopped
slice-route-1    f34de0b  detailed route  -15.4   -15.4     +5.6   none            4    2,555  slice-route-1.rst
top-cts-2        (none)   clock tree      n/r     n/r       n/r    n/a             n/a  n/r    top-cts-2.rst, trials
slice-route-2    (none)   detailed route  +76.8   0         n/r    none            0    n/r    slice-route-2.rst
slice-route-3    186bd0b  detailed route  +69.8   0         -0.07  none            0    2,418  slice-route-2.rst
top-route-1      186bd0b  detailed route  -77.9   -905.6    -10.5  none            0    3,898  top-route-1.rst
slice-route-4    (none)   detailed route  +40.3   0         -1.7   none            0    2,483  slice-route-2.rst
slice-grt-7      92fefd8  global route    +116.0  0         n/r    none            n/a  n/r    slice-grt-7.rst, c27 of three
top-place-2      8e55538  placement       -234.0  -1,203.1  -4.7   n/r             n/a  3,796  top-place-2.rst
slice-route-5    92fefd8  detailed route  +132.9  0         -6.1   none            0    2,512  slice-route-5.rst
top-place-3      516d3a6  placement       -230.7  -750.0    -5.2   n/r             n/a  n/r    top-place-3.rst
top-grt-2        5d07b2d  global route    -237.7  -401,656  -5.7   none            n/a  n/r    top-grt-2.rst, stopped
top-place-4      e624bc3  placement       -47.9   -1,037.6  -4.6   n/r             n/a  n/r    top-place-4.rst
eco-1            c29e240  timing ECO      +57.2   0         +9.8   n/a             0    2,488  eco-1.rst, on slice-route-4
top-grt-3        e624bc3  global route    -136.3  n/r       -23.5  14,973 (it.20)  n/a  n/r    top-grt-3.rst, stopped
top-place-5      a4b0594  placement       -38.6   -77.6     -4.2   n/r             n/a  n/r    top-place-5.rst
top-grt-4        71cbf7a  global route    -151.1  n/r       -23.8  12,298 (it.10)  n/a  n/r    top-grt-4.rst, stopped
slice-closure-1  2ade9fb  final (ECO)     +137.8  0         +17.3  none            0    2,558  slice-closure-1.rst, SIGNOFF PASS
top-grt-5        3fb4aaf  global route    -52.7   n/r       +7.1   5,731 (it.15)   n/a  n/r    top-grt-5.rst, stopped
top-grt-6        86411aa  global route    -28.4   -132.4    -2.5   none            n/a  n/r    top-grt-6.rst, routed in top-route-2
top-route-2      86411aa  detailed route  -94.5   -960.0    -43.9  n/a             0    n/r    top-route-2.rst, flow estimate
top-route-2      86411aa  sign-off        -94.5   -1,336    -13.5  n/a             n/r  n/r    top-closure-1.rst, timing and layout
top-closure-1a   bd6b63e  final (ECO)     -723.3  -10,120   +9.1   n/a             0    n/r    top-closure-1.rst, round 1
top-closure-1b   912f095  final (ECO)     0.0     0         +10.0  n/a             197  n/r    top-closure-1.rst, round 2, estimate; routing stopped
top-closure-1b   eb3e1c1  detailed route  n/r     n/r       n/r    n/a             0    n/r    top-closure-1.rst, round 2's database routed again alone
top-grid-1       c6dbe9e  grid analysis   n/a     n/a       n/a    n/a             n/a  n/a    top-grid-1.rst, IR on top-closure-1a
slice-closure-1  c6dbe9e  final (ECO)     +137.8  0         +17.3  none            0    2,558  slice-closure-1.rst, rebuilt, same netlist
top-route-3      eb3e1c1  sign-off        -154.1  -5,722    -54.4  none            0    n/r    top-route-3.rst, timing and layout
top-closure-2a   1349f48  final (ECO)     -869.3  -12,337   +5.2   n/a             0    n/r    top-closure-2.rst, round 1, read by round 2
top-closure-2b   1349f48  sign-off        -641.9  -11,430   +9.9   n/a             0    4,400  top-closure-2.rst, round 2, every group
top-closure-2c   84ed1f5  final (ECO)     -760.5  -10,882   n/r    n/a             0    n/r    top-closure-2.rst, round 3, flow extraction
top-closure-2d   f3091f0  sign-off        -30.5   -478      +0.7   n/a             0    n/r    top-closure-2.rst, round 1 with the mended stray step
top-closure-3a   1e64d9a  sign-off        -83.1   -1,856    +10.0  n/a             0    4,398  top-closure-3.rst, round 2, every group
top-closure-3b   daa5ae2  sign-off        +4.4    0         +10.0  n/a             0    4,401  top-closure-3.rst, round 3, every group
top-closure-3c   da2b9e4  sign-off        -16.1   -16.1     +5.9   n/a             0    n/r    top-closure-3.rst, round 3 tried with a wide rule; not kept
top-eco-1        d3a8868  final (ECO)     -0.9    -2.3      n/r    n/a             6    n/r    top-eco-1.rst, 1.0 GHz on round 3, estimate; routing stopped
top-closure-4a   d3a8868  final (ECO)     n/r     n/r       n/r    n/a             4    n/r    top-closure-4.rst, round 4; routing stopped
top-closure-4    bee489d  sign-off        +3.8    0         +10.0  n/a             0    n/r    top-closure-4.rst, round 4; timing, clocks, LVS
top-eco-2a       d3a8868  final (ECO)     n/r     n/r       n/r    n/a             n/a  n/r    top-eco-2.rst, 1.0 GHz on round 4; stopped, RSZ-0074
top-eco-2b       378fc43  final (ECO)     -16.6   -105.6    n/r    n/a             39   n/r    top-eco-2.rst, wide rule; stopped (Rect Only)
top-closure-5    80a2176  sign-off        +4.5    0         +10.0  n/a             0    n/r    top-closure-5.rst, round 5; full run with record
top-eco-2        80a2176  sign-off        -1.7    -1.8      +10.0  n/a             0    n/r    top-eco-2.rst, 1.0 GHz on round 5; 2.26%
top-eco-3a       1e56e6f  final (ECO)     n/r     n/r       n/r    n/a             n/r  n/r    top-eco-3.rst, guides renewed; stopped in routing
top-eco-3        4c96518  sign-off        +3.2    0         +10.0  n/a             0    n/r    top-eco-3.rst, second 1.0 GHz round; full run with record
release-1        bb7e954  sign-off        +137.8  0         +17.3  n/a             0    2,558  release-1.rst, hiz_slice --release; pass
release-1-eco    bb7e954  sign-off        +97.5   0         +17.2  n/a             0    2,558  release-1.rst, hiz_slice_eco --release; pass
clean-1          4b204d3  sign-off        +137.8  0         +17.3  n/a             0    2,558  signoff-clean-1.rst, hiz_slice of a clean build; pass
clean-1-top      4b204d3  final (ECO)     +1.6    0         +7.2   n/a             14   n/r    signoff-clean-1.rst, top round 4 of a clean build; failed
ir-flat-1        f3af2fa  IR analysis     n/a     n/a       n/a    n/a             n/a  n/a    ir-flat-1.rst, whole hierarchy on top-closure-5 and top-eco-3
top-sources-1    32f0f69  IR analysis     n/a     n/a       n/a    n/a             n/a  n/a    top-sources-1.rst, feed points of the final grid; IR checks pass
top-sources-1b   489173d  sign-off        +4.5    0         +10.0  n/a             0    n/r    top-sources-1.rst, hiz_top full run on round 5; open: ir (tool)
top-sources-1c   489173d  sign-off        +3.2    0         +10.0  n/a             0    n/r    top-sources-1.rst, hiz_top_eco full run; open: ir (tool)
ci-checks-1      5c3fd16  placement       n/a     n/a       n/a    n/a             n/a  n/r    ci-checks-1.rst, chain verdict and CI's coverage and mutants; reset check fails on netlists
clean-2          16e3a06  sign-off        +137.8  0         +17.3  n/a             0    2,558  signoff-clean-2.rst, hiz_slice of a new machine's clean build; pass
top-closure-6a   c1d64c8  final (ECO)     n/r     n/r       n/r    n/a             1    n/r    top-closure-6.rst, round 4 of a clean build again; stopped
top-closure-6b   884fd46  sign-off        +2.2    0         +8.0   n/a             0    n/r    top-closure-6.rst, round 4 with the fit rule; 1 slew miss
top-closure-6    52d7cee  sign-off        +2.5    0         +7.9   n/a             0    n/r    top-closure-6.rst, round 5 with slews; timing, slew, clocks
top-closure-6c   52d7cee  sign-off        +2.5    0         +7.9   n/a             0    4,402  top-closure-6.rst, full run on round 5; open: ir (tool), rebuilt
top-closure-6d   52d7cee  sign-off        +0.6    0         +10.1  n/a             0    4,421  top-closure-6.rst, 1.0 GHz rounds on it; no slice run, power void
clean-3-top      52d7cee  sign-off        +2.5    0         +7.9   n/a             0    4,402  signoff-clean-3.rst, make signoff; failed: rebuilt (old views), open: ir (tool)
clean-3-eco      52d7cee  sign-off        +0.6    0         +10.1  n/a             0    4,421  signoff-clean-3.rst, make signoff-eco; failed: record (share), open: ir (tool)
clean-3-rec      52d7cee  sign-off        +2.5    0         +7.9   n/a             0    4,402  signoff-clean-3.rst, hiz_top --record; open: ir (tool)
clean-3-rec-eco  52d7cee  sign-off        +0.6    0         +10.1  n/a             0    4,421  signoff-clean-3.rst, hiz_top_eco --record; open: ir (tool)
clean-4-route    25df80c  detailed route  n/r     n/r       n/r    none            0    n/r    signoff-clean-4.rst, top from synthesis; drc --seed 1 passes
clean-4-top      25df80c  sign-off        +1.3    0         +10.2  n/a             0    4,398  signoff-clean-4.rst, round 5, hiz_top --record; open: ir (tool)
clean-4-eco1     25df80c  ECO round       -69.0   -8,839.7  +10.2  n/a             n/a  n/r    signoff-clean-4.rst, 1.0 GHz round 1 on round 5; stopped (RSZ-0074)
clean-5-slice    ddac559  sign-off        +137.8  0         +17.3  n/a             0    2,558  signoff-clean-5.rst, closing round; SIGNOFF PASS, 1.0 GHz round also PASS
clean-5-top      ddac559  sign-off        +2.2    0         +10.1  n/a             0    4,398  signoff-clean-5.rst, round 5, hiz_top --record; open: ir (tool)
clean-5-eco1     ddac559  sign-off        +1.6    0         +10.1  n/a             0    n/r    signoff-clean-5.rst, 1.0 GHz round 1 on round 5, parasitics and slack only
clean-5-eco2     ddac559  sign-off        +2.4    0         +10.1  n/a             1    n/r    signoff-clean-5.rst, 1.0 GHz round 2; routing fails (1 M3 spacing), open: ir (tool); stopped before drc
===============  =======  ==============  ======  ========  =====  ==============  ===  =====  ==================================

n/a: the stage does not have the figure. n/r: not recorded by that run.
slice-place-0 and slice-grt-0 ran on uncommitted work (the 52% outline,
and QUERY_DEPTH 16), so they have no commit; so did slice-grt-1, -4 and
-5. From slice-grt-1 on, slack is with propagated clocks after the tree,
and "it." gives the router's iteration at which a stopped run was read.
slice-grt-6 gives the setup slack after repair at global route; it was
stopped in detailed routing when the slice's clock pin had to change
(top-cts-1.rst). top-cts-1 gives the worst setup slack after repair, on
paths from the free scan enable, and the hold slack after repair, both
with placement parasitics. slice-route-1 gives sign-off's own figures on
the final layout (extracted parasitics, slow corner for setup, the worst
hold over both corners).
slice-route-2 gives the flow's final figures; it ran on the RTL of
186bd0b with the earlier SRAM tree, uncommitted at the time.
slice-route-3, -4 and top-route-1 give sign-off's own figures, like
slice-route-1. slice-route-4 ran on the work that its record's commit
lands (registers moved off branch nets of the tree). top-route-1 was
placed against the views of slice-route-2, built from the tree on
against those of slice-route-3, and merged and signed off with the GDS
and views of slice-route-4.

top-place-2 gives the placement report's figures at 3_place, with ideal
clocks, on the abstract of the re-floorplanned 155.52 um slice.

slice-grt-7 compares three outlines at four threads (c27 kept).
slice-route-5 gives sign-off's own figures. top-place-3 and top-grt-2
are with the flow's estimates; top-grt-2 was not routed, because 3,995
endpoints failed setup at global route.

The second top-route-2 row and top-closure-1a give sign-off's own
figures from runs of its timing and layout groups only (no DRC, LVS or
function checks); top-closure-1a ran with eco.tcl before slew repair
freed the scan controls, which bd6b63e adds. top-closure-1b gives the
second round's own estimate after repair, on sign-off's extraction of
round 1, and its router's count when it was stopped.

top-closure-3a to -3c give sign-off's own figures. top-closure-3b was
made from uncommitted work whose scripts equal those of daa5ae2, and
top-closure-3c from the scripts of da2b9e4; -3c ran sign-off's timing
and layout groups and was stopped in DRC when it was not kept. TNS is
sign-off's total over the failing endpoints.

top-eco-1 gives the round's own setup estimate at 1.0 GHz after repair,
on sign-off's extraction, and top-eco-1 and top-closure-4a the router's
count when the round stopped at its gate; neither wrote a database.
top-closure-4 gives sign-off's figures from its timing, electrical,
clocks, LVS and levels groups; its DRC column is the router's count of
markers on nets that the round took up.

top-eco-2a and -2b give the round's own estimate after setup repair and
the router's count when they were stopped; neither wrote a database.
top-closure-5 gives the figures of a full sign-off run (every group;
the IR items open as a fault of the check), and top-eco-2 sign-off's
timing, electrical, clocks and frozen groups on the 1.0 GHz round; the
DRC column of both is the router's count of markers on nets that the
round took up.

top-eco-3a was stopped in the router's first iteration, at 7,760
violations halfway, after the guides of 7,886 nets had been renewed and
their wires taken up; it wrote no database. top-eco-3 gives the figures
of a full sign-off run of the second round (every group; the IR items
open as a fault of the check), and the router's count of markers on
nets that the round took up.

release-1 and release-1-eco give the figures of the slice's
``--release`` runs in the two revisions; their DRC column is sign-off's
DRC group, which passed.

clean-1 gives the slice's sign-off on the build of a clean
``make signoff``; its DRC column is sign-off's DRC group.
clean-1-top is the top's round 4 of that build: its slack is that
of the round's start (sign-off's extraction of round 3 read in the
round's session), and its DRC column the router's count when the full
pass stopped.

top-closure-6a, 6b and 6 are rounds 4 and 5 run again from round 3 of
the clean build of signoff-clean-2, outside the stage stamps, with the
command that ``make top-closure`` gives each round. Their DRC column is
the router's count of markers on nets that the round took up; slack is
that of sign-off's timing groups alone. top-closure-6c and 6d are full
sign-off runs on round 5 and on the second 1.0 GHz round made from it;
their DRC column is sign-off's DRC group.

clean-3-top and clean-3-eco are the sign-off runs of ``make signoff``
and ``make signoff-eco`` on the top's layouts of a clean build at
52d7cee, which equal the probes of top-closure-6 byte for byte, and
clean-3-rec and clean-3-rec-eco the full runs with ``--record`` on the
same layouts after the views were renewed; their DRC column is
sign-off's DRC group.

clean-4-route is the top of a clean build at 25df80c, whose clock pin
is one track wide, routed before its closing rounds; clean-4-top the
full sign-off run with ``--record`` on its fifth closing round, made at
8b0dc2c, whose changes touch no stage input; clean-4-eco1 the first
1.0 GHz round on that layout, with the slack it started from (the
round's own figures), which stopped in its setup repair.

clean-5-slice, clean-5-top and clean-5-eco1 come from a clean build at
ddac559, whose rounds renew the guides that miss a pin: the slice's
sign-off run, the top's full run with ``--record`` on its fifth closing
round, sign-off's extraction and timing groups alone on the top's
first 1.0 GHz round, which ran its repairs to the end, and the
sign-off run of the second, stopped before its DRC group; their DRC
column is sign-off's DRC group, the round's router for clean-5-eco1
and the routing group's count for clean-5-eco2.

signoff.csv holds the main figures of the last recorded sign-off run of
each level; ``signoff run ... --record`` writes it.

