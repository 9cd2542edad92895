top-route-2: detailed routing of top-grt-6
==========================================

``make -f flow/flow.mk top-final`` under the stage driver, eight
threads, with the flow of commit 86411aa, on the top-grt-6 database.
Excerpts are in reports/top-route-2.txt and the layout in
img/top-route-2.png.

Detailed routing took 48 minutes and ended without a violation::

   [INFO DRT-0199]   Number of violations = 9485.
   [INFO DRT-0199]   Number of violations = 1315.
   [INFO DRT-0199]   Number of violations = 743.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

This is the first routed top in the new outline. The flow's final
report, on its own extraction and with the scan controls left free as
in every stage of the flow, gives setup -94.5 ps (TNS -960.0 ps, 46
endpoints), 163 hold misses (the worst in the report -43.9 ps, from
``u_axi_regs/clear_pulse`` to ``u_sequencer/command_delayed``) and 208
slew misses. These are not sign-off's figures.

=================  ===============  ===================
Figure             top-grt-6        top-route-2
=================  ===============  ===================
router violations  n/a              0
worst setup slack  -28.4 ps (7)     -94.5 ps (46)
setup TNS          -132.4 ps        -960.0 ps
hold misses        -2.5 ps (worst)  163, -43.9 ps shown
slew misses        n/r              208
=================  ===============  ===================

Not run: sign-off on this layout, its IR drop and the flat checks, the
diagnosis of the paths that routing made worse, and the closing round.
