top-eco-3: the top's second 1.0 GHz round, resizes on sign-off's extraction
==========================================================================

The second timing ECO round of the top at 1.0 GHz, on the first
(top-eco-2, variant eco1) and sign-off's extraction of it, with the
slice of the slice's own round (slice-eco-1). The first round had left
setup 1.7 ps short at func/SS on two endpoints of the tile-update input
path, ``tu0_valid`` to ``u_tu_buffer0/spare_data[32]`` and
``main_data[14]``.

Why the resizer could not mend it
---------------------------------

Setup repair on the first round's database stopped at its first move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold12909/Y' and net 'net12908' at grid (133665, 208335): found route to 1 pins, expected 2

The database's guides for ``net12908`` are those of round 5, word for
word. The first round resized ``u_tu_buffer0/_326_`` from AND3x2 to
AND3x4 in place, which moved its B pin from x = 133.614 to
133.992 um, into the next gcell column (570 nm), and the incremental
global route did not save new guides for the net. On the first round's
database 7,886 of 34,623 nets have a pin outside their stored guides,
and 7,851 already on round 5, from the closing rounds.

Renewing those guides was tried and taken out again (commits 1e56e6f to
4c96518). Each such net was marked for the incremental global route by
reconnecting one of its pins:

- after sign-off's extraction was read (probe), setup repair started
  from -84.2 ps on 23 endpoints, where the round's start had read
  -4.0 ps on 9, since the renewed nets lost their annotated parasitics
  to the router's estimate, and it broke hold by 58.6 ps;
- before the extraction was read, the figures stayed, but the repair
  found no move on the path (two resizes elsewhere; makeBufferedNet
  failed on every driver of the path, RSZ-0075), and the global router
  had taken up the wires of every net that it routed again: 26,737 of
  34,623 nets kept their wires (probe). The router's first iteration
  reached 7,760 violations halfway, and 7,009 with the start's guides put
  back into the database, where the first round had 1,239 in all.

What the path needs
-------------------

A what-if session on sign-off's extraction, one corner at a time as
sign-off reads it, tried every cell of the same function on each of
the 25 cells of the paths within 4 ps of failing. Only two moves gain, both on cells
that the first round's repair had upsized on its own estimate of the
changed nets:

=======================  =============  ===============  =====================
Instance                 Round 5        First round      Best on the path
=======================  =============  ===============  =====================
``hold12907``            BUFx2 (SLVT)   BUFx12f (SLVT)   BUFx6f, +2.9 ps
``u_tu_buffer0/_326_``   AND3x2 (SLVT)  AND3x4 (SLVT)    AND3x1 or x2, +2.2 ps
=======================  =============  ===============  =====================

The other five buffers after ``tu0_valid`` (four hold buffers and the
input buffer, all SLVT) gain nothing from any size, since a smaller or
larger buffer is slower at their 1.3 to 2.7 fF. Hold on the
path is +60.6 ps at the fast corner on sign-off's extraction (+58.8 ps
with both moves), so the moves cost no hold margin that the level needs.

The round
---------

flow/scripts/eco_sizing.tcl now makes this choice for a round: in a
session at the slow corner it takes the cells of every path short of a
margin (3 ps), moves each in path order to the member of its family that
raises the worst slack of the level most (or keeps it and raises the
total), and writes the list; a session at the fast corner applies the
list and fails if hold falls under 5 ps. The round applies the list
(repair ``sizes``) and routes as before (``make top-eco-sizing``, then
``make top-eco ECO_REPAIRS=sizes``, both in ``make signoff-eco``)::

   eco sizing slow: setup -1.67 ps, tns -1.79 ps; 43 cells on the paths under 3 ps
   eco sizing slow: hold12907 from BUFx12f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, setup 1.19 ps, tns 0.00 ps
   eco sizing slow: u_tu_buffer0/_326_ from AND3x4_ASAP7_75t_SL to AND3x1_ASAP7_75t_SL, setup 3.03 ps, tns 0.00 ps
   eco sizing fast: hold 10.04 ps, tns 0.00 ps with the resizes
   eco hiz_top changed           2 of 33906 instances, 0.01% (at most 4.0%)
   eco: routing pass 1 left 0 violations, and 4 of the start's own

The round's own estimate after the resizes read -3.3 ps, since it gives
the two changed nets placement parasitics. The router took the six nets
of the two cells up again and finished with only the start's four
markers. ``make eco-count-top`` counts 2 of 33,906 instances (0.01%)
against the first round, and 763 of 33,787 (2.26%) for the first
against round 5.

Sign-off
--------

A full sign-off run of the round with the record (``signoff run
signoff/hiz_top_eco.toml --record -j 6``, with the revision's hand-off
SDC views committed and compared by its new ``[[rebuilt]]`` entry, and
the pending row of the first round's setup miss removed)::

   PASS  slack        42 of 42 items passed, 502 s
   PASS  clocks       16 of 16 items passed, 740 s
   PASS  frozen       5 of 5 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 823 s
   OPEN  ir           0 of 2 items passed, 1413 s
           fail drop/VDD: 2.7909 % (at most 1), 19.5 mV at u_slice2 (473.472, 112.677) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4501 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=359.57 period_ns=1 setup_slack_ns=0.003175 hold_slack_ns=0.010041 ... eco_changed_share=0.022508
   SIGNOFF OPEN hiz_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

===========================  ==============  ==============
Figure                       First round     Second round
===========================  ==============  ==============
setup, func/SS               -1.7 ps         +3.2 ps
setup, func/TT, func/FF      n/r             +110.5, +165.0 ps
hold, FF                     +10.0 ps        +10.0 ps
worst slew                   0.317 ns        0.317 ns
instances changed            763 (2.26%)     2 (0.01%)
changed against round 5      n/r             2.25%
SLVT, top and hierarchy      n/r             25.1%, 19.8%
===========================  ==============  ==============

The worst setup path is now ``tu0_data[3]`` to
``u_tu_buffer0/spare_data[3]`` at +3.2 ps, and ``spare_data[32]``
reads +3.8 ps. The changed share against round 5 is sign-off's goal
(added, resized and removed over placed cells, both rounds together).
Every group but IR passes, the function groups (bench, coverage,
mutants, gate-level simulation) and the DRC, which runs the deck on
sign-off's sample of windows, among them. The IR items stay open as a
fault of the check, now with a row of their own for this configuration:
19.5 mV (2.79%) at slice 2's node on each rail, against 2.75% on
round 5 at 960 MHz.

The project's checks on the revision (``make checks-eco``, each run on
its own here): flat insertion 552.1 ps and skew 77.9 ps at the slow
corner, 384.7 and 86.6 ps at the fast corner, both modes; flat timing
+4.9 ps setup at SS and +6.3 ps hold at FF; SLVT 25.1% of the top's
33,899 cells and 19.8% over the hierarchy; channels 8.208 um. The IR
sum fails on the top's own share at the revision's workload (359.6 mW):
6.38 mV on VDD (1.01%) and 6.50 mV on VSS (1.03%) against 6.3 mV, with
sums of 1.83% and 1.75% per rail. Scan shift through the 40 chains of
the round's netlists passes (``make scan-shift-top SCAN_VARIANT=eco2
SCAN_SLICE_VARIANT=eco1``). The layout is in img/top-eco-3.png;
excerpts are in reports/top-eco-3.txt.

Not run: ``make signoff-eco`` as one command. The round's stages were
run by their own targets with the same arguments, except that the
sizing and the round read the first round's extraction from
build/signoff/hiz_top_eco/parasitics, of which
build/signoff/hiz_top_eco.round1 (where the recipe writes it) is a copy.
The clean ``make signoff`` ran beside the round at eight threads.
