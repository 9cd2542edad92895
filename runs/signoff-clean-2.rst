signoff-clean-2: make signoff on a newly laid machine
=====================================================

``make signoff`` followed by ``make signoff-eco`` was started in a clean
clone of commit 16e3a06 on a machine whose build folder was empty, at
the pinned eight threads. Nothing of the earlier builds was left, so
every stage ran from synthesis. The later commits of this record change
no stage input (checks, documents, sign-off configuration and the
Makefile's check targets only), so the stamps of this build stand for
them as well.

Slice
-----

The slice's flow, its closing round and its views took 55 minutes, from
07:07 to 08:02. Its hand-off views (``make handoff-slice
HANDOFF_REVISION=base``) equal the committed ones, and sign-off of the
slice, run beside the top's flow (``signoff run signoff/hiz_slice.toml
-j 6``, 12 min 40 s), passes with the record::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hiz_slice: 30 passed; not applicable: frozen, antenna, levels, faults

===================  =========  ===========
Figure               Recorded   Clean run
===================  =========  ===========
setup_slack_ns       0.137815   0.137815
hold_slack_ns        0.017335   0.017335
power_mw             79.9396    79.9396
wire_length_um       250617     250617.2
cell_area_um2        2558.13    2558.13
timed_endpoints      9852       9852
===================  =========  ===========

The scan shift through the eight chains of the slice's final netlist
passes (``make scan-shift-slice``, 1,854 flops, 49 s).

The slice's 1.0 GHz round was run ahead of ``make signoff-eco`` from
sign-off's extraction above (``make slice-eco ECO_VARIANT=eco1
ECO_PERIOD=1000 ECO_REPAIRS=setup``, 12 min 33 s). As in slice-eco-1 it
changes none of the 21,149 instances, and its netlist equals the
closing round's byte for byte. The shift through its chains passes as
well (``make scan-shift-slice SCAN_SLICE_VARIANT=eco1``, the target that
``make scan-shift-eco`` runs for the slice).

Top
---

The top's synthesis started at 08:02. Its synthesised netlist equals,
but for the checkout's path in its source attributes, the one that CI
synthesised against the slice's abstract from global placement, on
which the four-state reset simulation fails (runs/ci-checks-1.rst). Its
placement passes the floorplan check with its eight chains.

Its closing rounds 1 to 3 start from the same figures and change the
same instances as those of signoff-clean-1 (round 1: -154.1 ps setup at
SS, -54.4 ps hold at FF, 356 slew misses, 538 instances; round 2:
-30.5 ps, -4.1 ps, 75, 54; round 3: -84.4 ps, +9.5 ps, 26, 33). Round 4
(start +1.6 ps, +7.2 ps, 19 slew misses, 4 instances changed) stopped in
routing again at 12:57, although its full pass now has the router's 64
iterations::

   eco: routing pass 1 left 1 violations, and 5 of the start's own
   eco: routing pass 1b left 1 violations, and 5 of the start's own
   eco: routing pass 2 left 6 violations, and 0 of the start's own
   [ERROR FLW-0946] eco: detailed routing left 6 violations

``make signoff`` therefore ended with rc 2, and ``make signoff-eco``
after it stopped at once, since sign-off's extraction of the slice that
its slice round reads (build/signoff/hiz_slice/parasitics) had not been
written. The cause of round 4's six violations was not read before the
session ended.

Not yet run
-----------

Everything of the top after round 4: round 5, the hand-off views,
sign-off of the top and the project's checks on its final layout, and
``make signoff-eco`` for the top.
