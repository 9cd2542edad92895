ci-checks-1: scan chains in the floorplan check, coverage and mutants in CI, the four-state reset simulation
===========================================================================================================

Runs at commits 2ccae18 to 58c23d0 on a newly laid machine, whose build
folder started empty. The slice's placed database is that of the clean
``make signoff`` started at 16e3a06 (signoff-clean-2), whose slice
stages are unchanged since.

Scan chains in the floorplan check
----------------------------------

The scan verdict of scripts/check_floorplan.tcl counted the ``scan_in``
ports whose net reached an SI pin and only printed the count, so a slice
stitched with four chains, or not stitched at all, passed. From the
stage at which the chains are stitched (global placement) it now traces
each scan flop's SI back through buffers and inverters to a ``scan_in``
port or to another scan flop, walks every chain from its port, and fails
unless there are exactly eight chains (the specification's figure at
each level) and every scan flop lies on one. On the slice's global
placement, in both modes of ``make ci``::

   pass scan flops and chains (1854 of 1854 flops, 0 asynchronous without a scan twin, 8 chains from scan_in ports)

``make slice-check-bad`` now builds two more broken copies
(scripts/scan_chain_break.tcl) besides the turned macro, and each fails
on its own verdict::

   FAIL scan flops and chains
        7 chains, the specification gives 8
   check_floorplan: 1 checks failed on hiz_slice 3_3_place_gp_scan_join
   FAIL scan flops and chains
        u_query/queue_entry\[0\]\[4\]$_DFFE_PP_: SI is driven by u_query/_09117_ (AO21x1_ASAP7_75t_R), not by a scan_in port or a flop
        202 scan flops are on no chain from a scan_in port
   check_floorplan: 1 checks failed on hiz_slice 3_3_place_gp_scan_off

The database before stitching, read as if it were the stitched stage,
stands for a configuration without the stitch hook::

   FAIL scan flops and chains
        1854 scan flops are on no chain from a scan_in port
        0 chains, the specification gives 8

On the top's placed stage of signoff-clean-2 (``make top-check``),
where resizing has already put buffers on some chains, the verdict
passes with the top's own chains::

   pass scan flops and chains (3502 of 3514 flops, 12 asynchronous without a scan twin, 8 chains from scan_in ports)

The twelve asynchronous flops are the reset synchronisers, which have
no scan twin.

Coverage and mutants in CI
--------------------------

``make ci`` ran ``signoff run --only lock,design,bench,mutants`` on the
top and ``--only lock,design,bench`` on the slice. It now runs coverage
and mutants at both levels. ``.ci/run`` on a clean clone of 5c3fd16
with an empty home folder passed in 14 min 48 s, while the clean build
took eight other threads::

   top    PASS  bench 46 s   PASS  coverage 46 s   PASS  mutants 178 s
   slice  PASS  bench 40 s   PASS  coverage 66 s   PASS  mutants 103 s

The lock group reads not applicable in such a clone, which has no
locked limits beside it.

Four-state reset simulation
---------------------------

``make reset-xcheck`` on the RTL passes (cycle 964), and its bad input,
the RTL without the reset of ``address_held``, fails on
``s_axi_awready``. On the synthesised netlists of both levels (in the
CI clone, where the top is synthesised against the slice's abstract
from global placement) it fails::

   RESET XCHECK FAIL box_ready is x at 289155 ps, cycle 278, 262 cycles after the last release

The unknown comes from one flop of the sequencer,
``level2_clear_address[3]``. Synthesis folded its synchronous reset into
its own feedback. Its D input is an OA211 whose first input is the
flop's QN and whose last is a NAND2 of QN and a term that the reset
holds at 1, and the reset holds the OA211's other terms so that D is QN
and not QN. That is 0 for either start value, but four-state simulation
gives X for X and its inverse, so the flop never leaves X, the level-2
clear address stays unknown, and with it the sequencer's state when the
clear ends. With that one flop set to its reset value at the end of the
reset (a probe outside the repository, not a change of the check), the
same run passes to its end at cycle 964.

At the end of the reset, 142 of the 2,038 flops that the synthesised
netlists map with a synchronous reset are still unknown: 43 in the
register file, whose clock is stopped during a joint reset and which is
reset after the clock restarts, as the Specification gives, 98 data
registers that the RTL does not reset (the combiner's stage registers
and box ingress), in which synthesis took a constant part of the data
for a reset, and the flop above. Only the last reaches a control output
in this run.

The check stays as it is and is a listed miss (``hiz_reset_xcheck`` in
signoff/pending). The final netlists of both revisions come from this
synthesis and were not simulated, since the layouts are still being
rebuilt (signoff-clean-2). ``make reset-xcheck-eco`` and ``make
scan-shift-eco`` were added to ``make signoff-eco`` and have not run.
