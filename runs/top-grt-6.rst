top-grt-6: the top's first converged global route in the new outline
====================================================================

The top from floorplan to global route under the stage driver, eight
threads, with the flow of commit 86411aa against the slice views of
slice-closure-1. Excerpts are in reports/top-grt-6.txt and the picture
of the tree stage is img/top-grt-6.png.

Two changes follow top-grt-5. The combiner's selection of four group
maxima out of 64, the 2,106 cells that feed ``stage2_cell_groups``, now
stands in the coarse test's region beside the registers that it reads,
so 64 bits cross between the two regions in place of all 1,024. The
north band's register groups have a trunk of their own, up the west
edge and along the band, in place of one riser over a slice each.

Global routing converged with no overflow in its extra iterations::

   Total          5775927        554624            9.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 375921 um

The wire is 12.6% shorter than that of the run that had converged on the
top-grt-5 floorplan (430,324 um), and the top region no longer
overflows. Repair after global routing took setup from -223.8 ps on
1,296 endpoints, mostly the combiner's region-update inputs from the
east slice's port, to -28.4 ps on 7 endpoints (the flow's estimate):

::

   0* | ... | -223.817 |   -55479.5 |   -80741.5 |   1296 | u_combiner/input_data\[91\]$_DFFE_PP_/D
   final | ... |  -28.401 |   -50489.6 |     -132.4 |      7 | g_port_accept\[3\].u_port_accept/accepting$_SDFF_PP0_/D

The tree balanced every group and the slices to 550.7 to 574.2 ps with
placement parasitics; the blocks came at 565.8 ps, so the slice clock
pins at about 367 ps. With the slice's latest SRAM 244.6 ps after its
pin, that is about 612 ps against the 595 ps insertion limit, which the
trunk buffers set 150 um apart did not bring down (559.7 ps for the
blocks in top-grt-5 with 100 um).

====================================  =============  ===========================
Figure, slow corner                   top-grt-5      top-grt-6
====================================  =============  ===========================
worst setup slack after the tree      -52.7 ps (1)   -43.5 ps (1, ``quiet``)
hold after the tree's repair          +7.1 ps        +3.4 ps, 3,056 hold buffers
worst setup slack after global route  n/r            -28.4 ps (7), TNS -132.4 ps
global-route overflow                 5,731 (it.15)  none
wirelength                            n/r            375,921 um
SLVT share after the tree             22.6%          22.8% of 32,305
====================================  =============  ===========================

Hold after global routing ended at -2.5 ps on ``s_axi_wready`` with 157
more buffers, the repair unable to reach its 10 ps margin. With
setup nearly met and no overflow, detailed routing was started from
this database (``make -f flow/flow.mk top-final``).

Not run at this record: sign-off and the flat checks.
