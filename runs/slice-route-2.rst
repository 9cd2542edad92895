slice-route-2: bank-select copies, a gap between the bank rows, SRAM tree by row
===================================================================================

Three routes of the slice followed slice-route-1. slice-route-2 ran
from synthesis on the RTL and floorplan of commit 186bd0b, but with the
SRAM tree still drawn at one height (uncommitted at the time), with
eight threads. slice-route-3 ran from the tree on at 186bd0b, with the
SRAM tree drawn for each row, with eight threads. slice-route-4 ran
from the tree on, with six threads, after the registers that the tree
builder had left on a branch net were moved to a leaf buffer (the
commit of this record).

Changes against slice-route-1:

- Each bank pair holds its own copy of the update lane's bank select,
  loaded with the ingress's register. The single register had driven
  512 multiplexer selects through three buffer stages and missed setup
  by 15.4 ps.
- The bank rows stand 2.16 um apart. The north macros' lowest read pins
  lie 0.048 um above their edge and broke M4 spacing against the south
  macros' obstruction where the rows abutted. The south band gave up the
  2.16 um, so the die is unchanged.
- ``scan_out`` ports get an output buffer after stitching.

Detailed routing ended clean in every run::

   [INFO DRT-0199]   Number of violations = 0.

The SRAM clock pins lie at the top of each macro's west edge, so the
north row's pins are 86 um above the south row's. With the SRAM tree
drawn at one height between the rows (slice-route-2), the north row was
clocked 96 ps after the south row and up to 116 ps after the earliest
registers, and hold repair needed 1,130 buffers at the tree and 23 at
global route. Drawn with one half for each row at the height of its pins
(slice-route-3), the SRAMs came within the registers' spread (205 to
271 ps over every sink, placement estimate) and hold repair needed 849
and 107 buffers.

================================  =============  =============  =============  =============
Figure                            slice-route-1  slice-route-2  slice-route-3  slice-route-4
================================  =============  =============  =============  =============
setup slack, flow's final report  -15.4 ps       +76.8 ps       +69.8 ps       +40.3 ps
setup slack, sign-off (func/SS)   -15.4 ps       not run        +69.8 ps       +40.3 ps
hold slack, sign-off (FF)         +5.6 ps        not run        -0.07 ps       -1.7 ps
detailed-route violations         4              0              0              0
hold buffers, tree + global rt.   n/r + 594      1,130 + 23     849 + 107      830 + 952
view insertion, slow (min, max)   129, 221 ps    140, 251 ps    131, 230 ps    144, 249 ps
================================  =============  =============  =============  =============

The full ``signoff run`` of slice-route-3 (reports/slice-signoff-3.txt)
failed five checks. ``structure`` and ``rtl`` were configuration: the
slice's ``test_mode`` input is unread, since the slice has no clock
gate, and synthesis removes the queue's copies of bit 0 of the second
tile mask, which is always set; both are now listed with their reasons.
``slack`` missed hold at the fast corner by 0.07 ps on one SRAM write
data pin, ``electrical`` found 6 pins at 0.3227 ns against the 0.32 ns
slew limit on the east pair's select, and ``clocks`` found 3 clock pins
with a slew of up to 104 ps at the typical corner, against 60 ps: the
tree builder had left one register on a branch net beside its leaf
buffers. slice-route-4 moves such registers to the nearest leaf buffer
after the tree is built.

slice-route-4 (reports/slice-signoff-4.txt) passed ``structure``,
``rtl`` and the clock-pin slew, and failed three checks by small
margins:

- ``slack``: hold at the fast corner by 1.7 ps on one endpoint, from the
  port ``tu_data[2]`` to ``u_ingress/evt_drop``.
- ``electrical``: 9 pins at up to 0.3272 ns against 0.32 ns at the slow
  corner (11 at the fast corner), on the east pair's and the crossbar's
  selects.
- ``clocks``: 14 of 807 port registers lie more than 5% of the period
  (52.1 ps) from the mean arrival, the worst
  ``u_ingress/held_x[0]`` at 273.4 ps against 205.2 ps.

slice-route-4 ran with six threads where slice-route-3 had eight, so its
tree and repairs are not those of slice-route-3 with one register moved;
the port-register spread that it fails was inside the limit there, and
its global route needed 952 hold buffers where slice-route-3's needed
107. The
flow's report shows the SRAMs late in both (``u_bank0/u_ram_high/clk``
at 302.5 ps against a register at 170.3 ps in slice-route-4): the SRAM
tree runs from the clock port on the south edge to a root between the
rows and back out to each row, one level deeper than the register tree.
Each slice's sinks spread over about 101 ps in the flat clock-tree check
(top-route-1), which is most of the hierarchy's skew.

