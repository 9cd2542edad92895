top-place-3: the top placed in its new outline at eight threads
===============================================================

Made by ``make -f flow/flow.mk top-final`` on commit 516d3a6 against the
views of slice-route-5, eight threads; this record covers its placement.
Excerpts are in reports/top-place-3.txt and the picture in
img/top-place-3.png (highlighted: the eight largest units).

The floorplan is that of top-place-2: a 713.016 x 213.57 um die (3.34:1,
152,279 um2), a 56.376 um top region and the units held to regions. One
thing differs. In top-place-2 the sequencer stood in the west strip, and
``tu3_ready``, ``tu2_ready`` and ``tu1_ready`` missed by 234, 160 and
50 ps, since the sequencer's accepting state gates every ``tuN_ready`` up
to 650 um east. Left without a region (a first try of this run, stopped
at the tree), the placer still kept its state in the west and
``tu3_ready`` missed by 107 ps. Here it has a region at the head of the
channel between the two middle slices.

::

   u_sequencer              103  (380.48 149.85) (388.10 202.50)
   worst setup slack at the slow corner: -230.7 ps (all corners)
   setup TNS: -750.0 ps
   worst hold slack: -5.2 ps (all corners, ideal clocks)

================================================  ==============  ============
Endpoint, setup at the slow corner, ideal clocks  top-place-2     top-place-3
================================================  ==============  ============
``tu3_ready`` (and ``tu2_ready``, ``tu1_ready``)  -234.0 ps       met
``u_sequencer/quiet``                             met             -230.7 ps
``u_counters/update_taken[3]``                    -78.8 ps        -90.3 ps
level-2 address from the slice ports              -48.6 ps        -49.9 ps
``u_combiner/stage1_cell_select``                 met             -20.6 ps
worst slack, TNS                                  -234.0, -1,203  -230.7, -750
================================================  ==============  ============

The ports now meet, and the sequencer's ``quiet`` register takes the
miss instead: its path starts at ``u_slice_port3/region_valid`` in the
strip under the east slice, runs 600 um west into the combiner's idle
term and 400 um back to the sequencer. Each remaining miss crosses most
of the die in one cycle:

- ``quiet`` samples the combiner's idle term, which holds the east slice
  port's ``region_valid``.
- ``update_taken[3]`` samples an accept that starts at the ``tu3`` port.
- the level-2 address is selected from the port registers of all four
  slices, and those of slices 2 and 3 lie 400 to 600 um from the macro.

No placement of the sequencer closes both of its ends, and the slice
ports' registers cannot stand nearer the combiner without moving the
slices' own paths. These paths are the record that an RTL change needs
under the freeze: registered copies of ``accepting`` beside each
tile-update port, a register on the idle terms that ``quiet`` samples,
and a second strip register for the region updates of the far slices,
which the three spare cycles of the 15-cycle bound allow. None of it is
made here; the layout goes on to routing with these misses open.

Not checked at this stage: hold with the tree, slew, and IR drop.
