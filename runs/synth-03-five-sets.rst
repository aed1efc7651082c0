Release 1.1 with five coefficient sets: counts and outlines
===========================================================

Run: ``make lane top`` at commit a69e0a6, the release 1.1 RTL with five
coefficient sets a lane in place of three (run records maps-05 and maps-06),
at the slow corner with three synthesis threads. Only the package's set
count changed, and the lane's port list stays as it was.

.. list-table::
   :header-rows: 1

   * - level
     - three sets, cells (registers)
     - five sets, cells (registers)
     - planned size, allowance
     - estimated slack at synthesis
   * - lane
     - 65,329 (16,875)
     - 66,605 (17,173)
     - 61,000, 91,500
     - +22 ps (the controller's window count to the SRAM address)
   * - top
     - 46,530 (13,689)
     - 48,327 (14,007)
     - 44,000, 66,000
     - -3 ps (a lane's ``scan_out`` to the top's port, as before)

Two more sets cost the lane 1,276 cells (2.0%) and 298 registers, and the
distributor's copies of the eight lane schedules 1,797 cells at the top
(3.9%). The lane is 9.2% and the top 9.8% over the locked planned sizes,
within the size check's allowance.

Outlines
--------

The floorplan scripts derive both outlines by query, as before.

.. list-table::
   :header-rows: 1

   * - level
     - three sets
     - five sets
   * - lane die
     - 151.632 x 152.82 um, 23,172 um2
     - 152.928 x 153.9 um, 23,536 um2 (core at 0.536)
   * - spine
     - 42.66 um (tracks 38.52, area 42.25)
     - 43.2 um (tracks 38.52, area 43.20)
   * - top die
     - 646.704 x 359.1 um, 232,231 um2
     - 651.888 x 361.8 um, 235,853 um2
   * - channels between lanes
     - 9.936 um
     - 9.936 um

Both outlines exceed the locked goals on ``die_area_um2`` (22,520 and
223,961 um2, release 1.0's outlines), so each level keeps its goal pending
with the new figure.

Timing at the slow corner, by the router's estimate (the top's route with the
port buffers of run record route-top-16):

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup, hold (ps)
     - top setup, hold (ps)
   * - place
     - -8.5, +9.7
     - -99.6, +10.5
   * - cts
     - +25.4, +10.0
     - +9.0, +7.0
   * - route
     - +38.0, +9.6
     - +8.6, +5.8
   * - eco
     - +38.0, +9.6
     - +8.6, +5.8

Neither level left an overflowed gcell edge or a router violation. The
final target checks of both levels report every target met.
