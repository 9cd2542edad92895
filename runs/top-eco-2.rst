top-eco-2: the top's 1.0 GHz round, tried again from round 4
============================================================

The top's first timing ECO round at 1.0 GHz, started again from round 4
of the closing rounds (top-closure-4) and sign-off's extraction of it
(``make -f flow/flow.mk top-eco ECO_VARIANT=eco1 ECO_SLICE_VARIANT=eco1
ECO_PERIOD=1000``, eight threads), with the slice of the slice's own
round (slice-eco-1). This record holds four tries; the last routed to a
database.

Try a: the resizer found no global route
----------------------------------------

With ``ECO_REPAIRS='crossings design setup hold slews'`` the round stopped
at the first buffering move of setup repair::

   eco start      slow setup    -66.2 ps  tns   -6751.0 ps    hold    18.9 ps  tns      0.0 ps
   eco start      endpoints failing setup 354, hold 0; slew misses 0 (worst 317.2 ps against 320.0 ps), cap misses 0
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_axi_regs/bvalid$_SDFFE_PP0P_/QN' and net 'u_axi_regs/_008_' at grid (14535, 3705): found route to 2 pins, expected 4

A probe with the resizer's debug output printed the pins' grid points
and no route segment at all for the net, while ``grt::write_segments``
in a session of its own wrote a connected route from the same
database. The global router loads a routed database's guides only when
it is asked whether it has routes. The first try of top-eco-1 had
stopped the same way; its second had run the design repair first,
which changed the netlist and so loaded the routes. Round 4 has no slew
miss, so the design repair changed nothing. Running ``pin_access``
first did not help (probe). eco.tcl now asks
``grt::have_routes`` right after ``global_route -start_incremental``
and stops if the start holds no guides (commit 378fc43). With that, the
repairs ran through.

Reading the paths
-----------------

Setup repair (Vt swap, sizing, buffering) then stopped at -16.6 ps on
15 endpoints in its own estimate, with 759 instances changed (2.25%).
The worst path, read in a probe after repair, runs from
``u_slice_port3/clear_busy`` in the strip beside slice 3 (x = 610 um)
along the strip to ``u_sequencer`` at x = 66 um, and from there to the
port-accept registers in the north band (y = 205 um), about 900 um in
one cycle::

   542.5 ^ u_slice_port3/clear_busy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   ...    u_sequencer/wire7470 .. wire7467 (BUFx16f_ASAP7_75t_SL)  77.3, 99.0, 70.9, 109.1 ps
   ...    u_sequencer/_178_, _180_ (OR4x1_ASAP7_75t_SL)              106.6, 44.0 ps
   ...    wire6916 .. wire6911 (BUFx12f_ASAP7_75t_SL)                31.7 to 86.1 ps
   1421.7 ^ g_port_accept[3].u_port_accept/accepting$_SDFF_PP0_/D
   1459.4 ^ .../CLK, 30.0 uncertainty, 24.2 setup               -16.6 slack

The capture clock arrives 83 ps before the launch clock (north-band
tap against strip tap), which the frozen tree keeps.
``report_wire_length -detailed_route`` on round 4 showed why the strip
stages are slow: ``clear_busy[3]`` and ``u_sequencer/net7469`` to
``net7466`` run 87 to 114 um on M2 each, whose resistance is about four
times M6's (the platform's layer table), and net13692 runs 184 um on M4
and M5.

Try b: a wide rule, stopped
---------------------------

A step ``wide`` gave the seven nets of 60 um or more on the failing
paths twice the minimum width and spacing on M4 to M7. Detailed routing
left 21 markers after four iterations and 39 after the carried-on pass,
all ``Rect Only`` on M4 (12) and M5 (30) at its first iteration. The
kit's width table allows 0.024 and then 0.12 um on M4 and M5, and the
deck forbids a width that is an even multiple of the minimum
(M4.W.3, M5.W.3): twice the minimum is not a legal width. The run was
stopped before its pass over every wire, and the step was taken out.
The same rule had been given to two crossing nets by round 4; see
runs/top-closure-5.rst.

Try c: repeaters on the long nets (probe)
-----------------------------------------

A step ``repeaters`` (flow/scripts/repeaters.tcl) gives each net of
60 um or more on a failing setup path a BUFx12f halfway to its far
loads, in the driver's threshold voltage. On round 4, in a probe that
stopped before routing, it added 7 repeaters and moved the round's own
estimate from -16.6 ps on 15 endpoints to -10.9 ps on 12::

   repeaters: u_sequencer/net7468, 111 um to its farthest load, on a path at -16.6 ps: long_repeater_5 (BUFx12f_ASAP7_75t_SL) for 1 of its 1 loads
   repeaters: 7 repeaters on long nets of 15 failing setup paths
   eco repeaters  slow setup    -10.9 ps  tns     -57.9 ps    hold    18.9 ps  tns      0.0 ps

The worst path is then an input path: ``tu0_valid`` (input delay
550 ps after the reference register's clock) through six hold buffers
(about 97 ps, SLVT already), the AND3 of the tile-update buffer and five
levels of its enable fan-out to ``u_tu_buffer0/spare_data[32]``, whose
clock arrives 110 ps before the reference register's. A timing ECO may
not take the hold buffers out (the fast corner's hold slack is
+10.0 ps), and setup repair found no move on it.

Try d: the round from round 5
-----------------------------

The round then ran from round 5 (runs/top-closure-5.rst), the base
revision's final top, and sign-off's extraction of it, with
``ECO_REPAIRS='crossings design setup repeaters setup hold slews'``
(scripts of commit 80a2176, the flow's ``make signoff-eco`` recipe)::

   eco start      slow setup    -66.2 ps  tns   -6693.5 ps    hold    19.0 ps  tns      0.0 ps
   eco start      endpoints failing setup 354, hold 0; slew misses 0 (worst 317.2 ps against 320.0 ps), cap misses 0
       final |       0 |     784 |      112 |      0 |     0 |    +0.0% |  -16.039 |   -48245.8 |     -101.8 |     15 | g_port_accept\[3\].u_port_accept/accepting$_SDFF_PP0_/D
   repeaters: 7 repeaters on long nets of 15 failing setup paths
       final |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -10.693 |   -48229.7 |      -55.7 |     12 | u_tu_buffer0/spare_data\[32\]$_DFFE_PP_/D
   [INFO RSZ-0033] No hold violations found.
   eco hiz_top resized         222
   eco hiz_top vt_swapped      422
   eco hiz_top added           119
   eco hiz_top changed         763 of 33787 instances, 2.26% (at most 4.0%)

The second setup repair found no move. The router took four
iterations (1,239, 55, 48 and 4 markers) and left only the start's four
markers, so the round wrote its database, netlist and GDS (variant
eco1). ``make eco-count-top`` on the two databases: 222 resized, 422
swapped, 119 added, 763 of 33,787 instances, 2.26%, pass.

Sign-off of the round (``signoff run signoff/hiz_top_eco.toml --only
parasitics,slack,electrical,clocks,frozen,goals -j 8``)::

   PASS  frozen       5 of 5 items passed, 145 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 148 s
   OPEN  slack        41 of 42 items passed, 149 s
           fail setup/func/SS: -0.001665 ns (at least 0), tu0_valid to u_tu_buffer0/spare_data[32]$_DFFE_PP_/D; 2 of 7767 endpoints miss, by 0.001791 ns in all

   PASS  clocks       16 of 16 items passed, 482 s
   ERROR goals        0 of 4 items passed, 0 s
           error bench_box_rate: this run measured no figure bench_box_rate; ...
   figures: period_ns=1 setup_slack_ns=-0.001665 hold_slack_ns=0.010041

The goals group reads figures that only the groups left out of this run
measure (bench, size, placement), so it could not judge them here; that
is an error of this partial run, not a pass. The repeaters took the
port-accept paths out of the failing set: on
sign-off's extraction only two endpoints of the tile-update input path
miss, 1.8 ps in all, the worst by 1.7 ps. Every other slack item passes
(hold +10.0 ps at FF, the fast corner, the shift mode), no pin is over
the slew limit, and the clocks check passes. The layout is in
img/top-eco-2.png.

Not run on this round: the layout groups (DRC, LVS, routing,
placement), the function groups, IR and the record, and the round's
hand-off views; the goals were not judged.
The next round starts from this database and sign-off's extraction of
it, for the two endpoints of the tile-update input path.

A second round, probed
----------------------

A probe of a second round's setup repair on this database and
sign-off's extraction of it (``ECO_REPAIRS='crossings setup'``, stopped
before routing) read -4.0 ps on 9 endpoints in the round's own timing
and stopped at its first move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold12909/Y' and net 'net12908' at grid (133665, 208335): found route to 1 pins, expected 2

Here the routes were loaded (the start has guides), so the net's guide
in the round's database does not reach one of its pins. The cause, a
resize of this round that moved a pin out of the net's stored guides,
and the second round are in runs/top-eco-3.rst.
