top-eco-1: the top's first 1.0 GHz round, from round 3
========================================================

The first timing ECO round of the top at 1.0 GHz, on round 3 of the
closing rounds (top-closure-3) and sign-off's extraction of it, with
the slice of the slice's own round (``make -f flow/flow.mk top-eco
ECO_VARIANT=eco1 ECO_SLICE_VARIANT=eco1 ECO_PERIOD=1000 ECO_FROM=closure3
ECO_REPAIRS='crossings design setup hold slews'``, eight threads, commit
d3a8868 but for the variable noted below).

Start and repair
----------------

At the round's start, on sign-off's extraction of round 3::

   eco start      slow setup    -66.2 ps  tns   -7066.8 ps    hold    19.0 ps  tns      0.0 ps
   eco start      endpoints failing setup 375, hold 0; slew misses 10 (worst 402.3 ps against 320.0 ps), cap misses 0

The worst endpoints at 1.0 GHz are the AXI4-Lite outputs
(``s_axi_awready`` first) and the tile-update buffers' data registers,
as in the first try of the previous session. Setup repair, by Vt swap
and resizing first, reached -0.9 ps on 5 endpoints in its own estimate,
on sign-off's extraction for every net that it did not make. Hold
repair then found no miss. The slew step, last, gave both crossing nets
of slice 2 the wide rule and sized up one AO21::

   slews: 3 nets over the slew limit in sign-off's extraction, 2 of them across the slice row
   slews: u_combiner/_17181_ AO21x1_ASAP7_75t_SL to AO21x2_ASAP7_75t_SL, driving combiner_write_data\[174\] (222.4 against 320.0)
   eco hiz_top resized         178
   eco hiz_top vt_swapped      401
   eco hiz_top added            17
   eco hiz_top changed         596 of 33784 instances, 1.76% (at most 320.0%)

The change check now counts the INVx8 to CKINVDCx10 swap that had
stopped the first try as a resize. The limit that this run printed is
wrong: the slew step of that moment used the name ``limit`` for a pin's
slew limit in the round's own scope, and overwrote the round's share of
4%. It was renamed before commit d3a8868. The share, 1.76%, is within
4% either way; ``make eco-count-top`` was not run, since the round wrote
no database.

Routing
-------

361 nets were taken up. The router stalled at 4 violations in the first
pass and in the carried-on pass, and at 6 with every wire taken up, so
the round stopped at the project's gate and wrote no database::

   eco: routing pass 1 left 4 violations
   eco: routing pass 1b left 4 violations
   eco: routing pass 2 left 6 violations
   [ERROR FLW-0946] eco: detailed routing left 6 violations

Four of them are the clock-wire spacings to VDD in the strip that the
fourth closing round met (runs/top-closure-4.rst), and two are signal
wires (``net9270``, ``u_combiner/_05404_``) against VSS rails. Nothing
of this round was signed off, and the top's 1.0 GHz revision stays open.
