signoff-clean-6: a routing gate that measures the start
=======================================================

The top's 1.0 GHz revision built on signoff-clean-5 failed sign-off's
routing group on one M3 spacing violation between VSS and ``net9472``
at (23.032, 3.256) um. The revision's first round made it, and its
routing gate let it stand::

   eco: marker of the start, between nets that the round did not take up: Metal Spacing  srcs: net:VSS net:net9472  bbox = (23.0250, 3.2560) - (23.0400, 3.2570) on Layer M3

The gate in flow/scripts/eco.tcl held a marker to be the start's
whenever none of its nets had its wires taken up by the round, supply
nets included, and never compared it with the markers that the start
has. The router's repair can move or lay a wire beside an untouched
net, so such a marker can be the round's own. Every ECO round used
that gate, and the base revision's closing rounds 3 to 5 of
signoff-clean-5 let 2, 5 and 6 markers stand on it.

The mend
--------

Each round now starts with a session of its own
(flow/scripts/start_markers.tcl) that reads the start database and
writes the markers of the detailed router's checker
(``drt::check_drc``) on it, and never writes the database. eco.tcl
stops unless that report exists and every marker in it can be read. In
each routing pass a marker then counts as the round's violation unless
the start has one of the same type, between the same sources, with the
same box on the same layer (flow/scripts/eco_gate.tcl). The touched-net
rule and the list of markers gathered from earlier passes are gone.
Both new scripts are inputs of the slice's closing round and of the
top's rounds.

``make eco-gate-bad`` (in ``make ci`` and ``make checks-bad``) runs the
gate on a start report and a round report in tests/eco_gate, the round's
holding the VSS-net9472 marker::

   pass eco_gate: 1 marker of the start
   pass eco_gate: VSS and net9472 counted as the round's own
   pass eco_gate: a start marker with a moved box counted as the round's own
   pass eco_gate: a marker without sources counted as the round's own
   pass eco_gate: a missing start report stops the gate
   pass eco_gate: an unreadable start marker stops the gate

The old rule, run on the same round report with no net of the markers
taken up, took the VSS-net9472 marker and the moved-box marker for the
start's. ``make ci`` passed at 01b8f36 in a clean clone with an empty
HOME (23 minutes, beside the top's flow).

The router's checker finds markers on routed databases read back from
disk that the router's last pass had not reported and that sign-off's
DRC passes: 218 on the slice's routed layout, 265 on its closing round
and 382 on the top's routed layout. The rounds so far ended with none
of their own and none of the start's.

The rebuild
-----------

The build folder was empty, so both levels were built again from
01b8f36 at eight threads. This machine ran slower than in
signoff-clean-5: the top's first detailed-routing iteration took 21
minutes and its second 30.

==============================  ==============  ==============
Step                            signoff-clean-5 signoff-clean-6
==============================  ==============  ==============
slice to its final database     24 min          43 min
slice closing round             17 min          28 min
top, synthesis to final         1 h 10 min      2 h 11 min
top closing round 1             32 min          76 min
==============================  ==============  ==============

The slice came out as before. Its closing round changed 626 of 20,524
instances (3.05%) and its full reroute left no violation; its GDS has
the manifest's 34,742,292 bytes. Its 1.0 GHz round changed none of
21,149 instances and routed with none of its own. Both sign-off runs
passed, their record groups matching runs/signoff.csv::

   SIGNOFF PASS hiz_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hiz_slice_eco: 31 passed; not applicable: antenna, levels, faults

with setup +137.8 ps and hold +17.3 ps at 960 MHz, and +97.5 ps and
+17.2 ps at 1.0 GHz. ``make guides-bad``, ``make scan-shift-slice`` on
both revisions' slices (8 chains, 1,854 flops) and ``make
scan-shift-bad`` gave the results of signoff-clean-5.

The top's routed layout ended with no violation, and its first closing
round started as in signoff-clean-5 (-199.5 ps setup, -56.9 ps hold),
changed 578 of 33,506 instances (1.73%) and rerouted every net with no
marker left::

   eco: 382 markers of the start, from .../closure1/eco_start_markers.rpt
   eco: wires of all 33117 routed nets taken up
   eco: routing pass 2 left 0 violations, and 0 of the start's own

The second round renewed the guides of 11 nets, started at -39.4 ps
setup and -1.7 ps hold, changed 38 of 33,689 instances (0.11%) and
rerouted every net with no marker left, against 370 of its start, as in
signoff-clean-5. The third round, the first that reroutes only the
changed nets, started at -8.8 ps setup and +5.6 ps hold and changed 24
of 33,718 instances, against 374 markers of its start.

Not finished
------------

The session ended with the top's third closing round in its routing, so the
base revision's top, the 1.0 GHz rounds on it and every sign-off and
check of the top were not run on this build. The gate has therefore not
yet been seen on the top's first 1.0 GHz round, where the VSS-net9472
marker stood. The committed views and runs/signoff.csv still come from
signoff-clean-5 (and signoff-clean-3 for the 1.0 GHz top), and no
layout picture of this build was made.
