Release 1.1 with five windows in flight: counts and outlines
============================================================

Run: ``make lane top`` in the working tree that became commit 83373b0, at the
slow corner with three synthesis threads and four layout threads. The lane
holds five windows in flight, six coefficient sets, 27 sample slots and 26
decision entries, and the order queue has 100 places (run record maps-07).
The lane's port list stays as it was.

.. list-table::
   :header-rows: 1

   * - level
     - five sets (synth-03), cells (registers)
     - this tree, cells (registers)
     - planned size, allowance
     - estimated slack at synthesis
   * - lane
     - 66,605 (17,173)
     - 68,881 (17,898)
     - 61,000, 91,500
     - +7 ps (the controller's window state to the SRAM address)
   * - top
     - 48,327 (14,007)
     - 56,645 (16,638)
     - 44,000, 66,000
     - -5 ps (a lane's ``scan_out`` to the top's port, as before)

The lane grew by 2,276 cells (3.4%) and 725 registers, mostly the 27th slot
of 288 bits, the sixth set and the fifth window record. The top grew by
8,318 cells (17.2%): the order queue's 56 more places of 30 bits each, and
the distributor's schedule copies of one more window and one more set for
each of the eight lanes. The lane is 12.9% and the top 28.7% over the locked
planned sizes, within the size check's allowance.

Outlines
--------

The floorplan scripts derive both outlines by query, as before.

.. list-table::
   :header-rows: 1

   * - level
     - five sets (synth-03)
     - this tree
   * - lane die
     - 152.928 x 153.9 um, 23,536 um2
     - 155.52 x 156.6 um, 24,354 um2 (core at 0.535)
   * - spine
     - 43.2 um (tracks 38.52, area 43.20)
     - 50.22 um (tracks 38.52, area 49.97)
   * - top die
     - 651.888 x 361.8 um, 235,853 um2
     - 662.256 x 374.22 um, 247,830 um2
   * - channels between lanes
     - 9.936 um
     - 9.936 um

Both outlines exceed the locked goals on ``die_area_um2`` (22,520 and
223,961 um2, release 1.0's outlines), so each level keeps its goal pending
with the new figure.

Top timing
----------

The first placement of the top ended at -180.2 ps. Its worst paths started
at the distributor's copy of the port mode for lane 1, which now fed the
slot compares of three held windows, four detectors each: the mode net took
five buffers and 370 ps before its first gate. The next ones started at the
set number of a window three stages after its decision, which selected the
set's free time for all eight lanes and six sets (-106.7 ps). Each held
window and detector now compares with its own copy of the mode, and each lane
reads its set's free time with its own copy of the set number. The second
placement ended at -116.4 ps on a lane's ``scan_out`` to the top's port with
ideal clocks, as before (-139.4 ps in route-top-15), and at -38.8 ps on the
distributor's reset to a window's finish time.

Timing at the slow corner, by the router's estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup, hold (ps)
     - top setup, hold (ps)
   * - place
     - -39.4, -2.6
     - -116.4, +9.5
   * - cts
     - +28.6, +10.0
     - -51.4, +4.2
   * - route
     - +38.0, +9.5
     - +36.0, -3.5
   * - eco
     - +38.0, +9.5
     - +35.9, +9.0

After the clock tree the top's worst path runs from a held window's first
slot to the lane's readiness (-45.0 ps, with 82 ps of clock skew against it);
the repair after global route closes it. The lane's global route left 19
gcell edges over their adjusted capacity, each with free tracks, and its
detailed route ended with no violation. The top's global route left none. The
final target checks of both levels report every target met.

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed top with five windows in flight a lane, as signed off in signoff-top-07
