Both levels laid out with 28 sample slots
=========================================

Run: ``make lane top`` in a clean build folder at the tree of commit aca0b10
(28 sample slots a lane, run record maps-08), three synthesis threads and six
layout threads for the lane, four for the top. It took 8 min 19 s for both
levels, the lane's views included. The slots are in the lane's sample buffer
and control and in the top's distributor, so both levels were synthesized
and laid out anew from the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2, cells (registers)
     - this tree, cells (registers)
     - planned size, allowance
     - estimated slack at synthesis
   * - lane
     - 68,881 (17,898), synth-04
     - 71,672 (18,210)
     - 61,000, 91,500
     - +21 ps (the controller's active windows to the SRAM address)
   * - top
     - 57,136, synth-05
     - 57,122 (16,695)
     - 44,000, 66,000
     - -3 ps (a lane's ``scan_out`` to the top's port, as before)

The lane grew by 2,791 cells (4.1%) and 312 registers, mostly the 28th slot
of 288 bits with its clock gate and the detectors' read selection over one
more slot. The distributor's slot check changes only a constant,
and the top's count moved by 14 cells.

Outlines
--------

The floorplan scripts derive both outlines by query, as before. The lane's
core follows its cell area at the same utilization, and the top's outline
follows the lane's.

.. list-table::
   :header-rows: 1

   * - outline
     - release 1.2
     - this tree
   * - lane die
     - 155.52 x 156.6 um, 24,354 um2 (core at 0.535)
     - 156.816 x 158.22 um, 24,811 um2 (core at 0.536)
   * - spine
     - 50.76 um
     - 50.22 um (tracks 38.52, area 49.91)
   * - top die
     - 662.256 x 374.76 um, 248,187 um2
     - 667.44 x 377.46 um, 251,932 um2
   * - channels between lanes
     - 9.936 um
     - 9.936 um

Both outlines exceed the locked goals on ``die_area_um2`` (22,520 and
223,961 um2, release 1.0's outlines), so each level keeps its goal pending
with the new figure.

Timing
------

Setup and hold in ps at the slow corner, by the router's estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - top
   * - place
     - -51.8, +8.0
     - -75.9, +10.8
   * - cts
     - +22.8, +10.0
     - +4.9, +5.4
   * - route
     - +31.8, +9.5
     - +58.1, -6.4
   * - eco
     - +31.8, +9.5
     - +58.3, +7.0

The placements' worst paths are those of ideal clocks that the built trees
and the repair after global route close, as in synth-04 and synth-05. The
lane's global route left two gcell edges over their free tracks and its eco
stage none, and the top's one, in both stages; each detailed route ended with
no violation. After detailed routing the top missed hold on 14 endpoints by
up to 6.4 ps. Its eco stage, a scripted ECO on the routed database, resized
193 cells, inserted 1,054 hold buffers and routed 2,023 nets again, and hold
then stood at +7.0 ps with setup at +58.3 ps. No other ECO or metal patch
applies to this layout, and none of an earlier layout stands in the tree.

The final target checks report every target met at both levels: the lane's
SRAMs flush with the west edge and their pins to the logic, the top's eight
lanes in their rows and rails, 548 clamps at their lanes' edges, 19 scan
chains and 16,668 scan flip-flops in the top.

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed top with 28 sample slots a lane

.. image:: pictures/lane-final.png
   :width: 400
   :alt: routed lane with 28 sample slots, M4 to M6
