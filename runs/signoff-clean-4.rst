signoff-clean-4: the top's clock pin, pin widths and spacing at short edges
===========================================================================

The top's routed layouts of signoff-clean-3 break the kit's rule M5.W.3
at the ``clk`` pin in the south-west corner, at (1.980, 0.192) um: the
pin was 0.048 um wide on M5, twice the minimum width, and an M5 width
that is an even multiple of 24 nm is not allowed. Sign-off's DRC runs
the flow's deck on 317 of the top's 1,584 windows of 10 um, and none of
its draws held that corner. No check of the project looked at pin
shapes, and ``make ci`` stopped at the top's synthesis, so nothing in it
placed the top's pins.

flow/scripts/top_pins.tcl now places the clock pin one track wide
(0.024 um), as every other pin of both levels already was, and a clean
build of that commit (25df80c) was started in a clone at the pinned
eight threads, from an empty build folder.

Checks added
------------

scripts/check_floorplan.tcl holds every pin shape on M4 to M7 to an odd
multiple of its layer's minimum width across the routing direction.
The slice passes at global placement (209 shapes), and the rebuilt top
at its floorplan, at placement and on its routed layout (702 shapes). ``make slice-check-bad`` now
also widens the slice's clock pin to 0.048 um, and the check fails on
it::

   FAIL pin widths
        clk is 0.048 um wide on M5 at (77.748, 0.000), not an odd multiple of 0.024 um

``make ci`` now runs the top's floorplan on the slice abstract from
global placement and check_floorplan on it. In a clean clone at d21a81f
.ci/run passed in 1,490 s, beside the clean build's eight threads; the
top's floorplan took about 2 minutes and its check 30 seconds.

The flow's deck, which sign-off runs, codes the kit's M2 and M3 spacing
rules at short edges so that M2.S.2 and M3.S.2 (tip to side, 25 nm)
drop every gap that touches a long edge, and it has no S.5 (a tip of
24 to 36 nm against a shorter one, 31 nm). scripts/short_edges.drc
measures S.2 to S.5 of the kit's design rule manual on M2 and M3 over a
whole layout, and ``make short-edges`` (in ``make checks`` and ``make
checks-eco``) runs it on both final layouts. Every marker found so far
is the 34 nm tip of an M3 pad of a supply via array, 21 nm from the side
of a signal wire:

==============================  ================  ================
Layout                          M3.S.2 at arrays  any other marker
==============================  ================  ================
slice, routed (base)            1,029             0
slice, closing round (closure)  997               0
top, routed (base), slices in   4,063             0
stock gcd of the flow, asap7    8                 0
==============================  ================  ================

The stock gcd design was built here with the flow's own configuration
at four threads for this comparison. Since a stock block has the same
class, the check counts markers at pads of via arrays apart and fails
on any other. ``make short-edges-bad`` writes a case with one gap below
each rule and one at each rule's value, and passes only with one marker
of each rule; the judgement then fails on it::

   FAIL short_edges_case spacing at short edges: M2.S.2 1, M2.S.3 1, M2.S.4 1, M2.S.5 1, M3.S.2 1, M3.S.3 1, M3.S.4 1, M3.S.5 1

The deck was first tried as sign-off's own deck (``[decks] own``) on
the slice's routed layout. Sign-off ran it over the whole die, while
the flow's deck ran on 61 of the 304 windows, and failed the DRC group
on the stock class::

   FAIL  drc          4 of 5 items passed, 892 s
           fail own/short_edges/M3.S.2: 1029 of 'M3.S.2 : Min. tip-to-side spacing, ...' at (93.12, 178.20) in hiz_slice, ...

so it stays a project check.

Other findings
--------------

A mutant of rtl/hiz_max16.v that makes the compare ``a >= b`` strict
passed every run of the bench, since no directed or random case tied two
tiles at a block's maximum. model/make_cases.py now writes such ties,
inside one group of four tiles and between two group maxima, in one
region per slice, each probed by the region test (14 patterns, 168
boxes). Built with Verilator, the bench's cases run fails on that mutant
at cycle 41027, and on ``a >= c`` and ``b >= c`` made strict as well.
The compares with ``d`` made strict fall through to ``d``, which holds
the same value, so those mutants are equivalent.

``make signoff`` at eb635f4 ends with rc 2 whenever one of its steps
fails. With the views renewed at 0c9cfda, the one step that failed on
the build of signoff-clean-3 was the four-state reset simulation on the
final netlists, the listed miss hiz_reset_xcheck (``box_ready`` unknown
at cycle 278), and sign-off of the top ended open on its IR item. It
now ends by naming every failed step. The flat timing check had printed
``Warning 101: flat_load.tcl line 121, object 'NULL' not found`` for an
unannotated driver pin on no net, which then passed as unloaded; that
pin is now skipped explicitly, and a name that is neither a pin nor a
net stops the check.

Rebuild
-------

The slice's flow and closing round repeated those of signoff-clean-3:
the round changed 626 of 20,524 instances (3.05%) and routed with no
violation, and its GDS has the manifest's 34,742,292 bytes.

The top's flow from synthesis (19:08) to its routed GDS (21:19) took
2 h 11 min, an hour of it in detailed routing, which ended with no
violation. Its first closing round started at::

   eco start      slow setup   -199.5 ps  tns   -5327.3 ps    hold   -47.3 ps  tns   -792.7 ps
   eco start      fast setup     37.6 ps  tns       0.0 ps    hold   -56.9 ps  tns  -3517.7 ps

Sign-off's DRC with another draw of windows (``signoff run
signoff/hiz_top.toml -D layout=base --only drc --seed 1 -j 4``) ran on
the rebuilt top's routed layout. That draw holds the south-west corner
in window 100 (1.32 to 10.2 um by 0 to 20.448 um), whose markers are all
in rules that stock blocks break too, none of them M5.W.3::

   PASS  drc          3 of 3 items passed, 5792 s

The closing rounds were still running when this record was written:
round 1 changed 578 of 33,506 instances and round 2 38 of 33,689.
Rounds 3 to 5, the top's sign-off, the 1.0 GHz revision, the views and
the record of runs/signoff.csv were not reached. .ci/run passed on a
clean clone at 533a146 in 1,775 s, beside the flow's rounds and this
DRC run.
