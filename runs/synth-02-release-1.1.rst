Release 1.1: first synthesis counts and outlines
================================================

Run: ``make lane top`` at commit 891927f, the release 1.1 RTL (four windows
in flight, three coefficient sets written back when idle, 25 decision
entries, an order queue of 44 places, RV-6 in the scheduler, data bits from
each detector's own head bit), at the slow corner with three synthesis
threads. The top is synthesized with the lanes as black boxes. Release 1.0's
figures are those of the RTL freeze in the README.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 cells (registers)
     - release 1.1 cells (registers)
     - planned size, allowance
     - estimated slack at synthesis
   * - lane
     - 63,152 (16,440)
     - 65,329 (16,875)
     - 61,000, 91,500
     - +33 ps (the equalizer of detector 3)
   * - top
     - 41,084 (12,981)
     - 46,530 (13,689)
     - 44,000, 66,000
     - -3 ps (a lane's ``scan_out`` to the top's port, as in release 1.0)

The lane grows by 2,177 cells (3.4%), less than the plan's 5,000: a set is
about 130 flip-flops of a stored row, the decision buffer grows by one entry
only (the study chose 25, not about 40), and the fourth window record adds
to the controller; the registers grow by 435 in all. The top grows by 5,446 cells (13%): the
distributor's copy of every lane's schedule holds four records and checks
the slots of three of them, and tracks three sets with their ONUs and
write-back cycles. The order queue shrinks from 52 places to 44, so the
merge is smaller. The top passes its locked planned size of 44,000 by 5.8%
and the lane its 61,000 by 7.1%; both lie within the size check's
allowance, and the planned sizes stand corrected to the counts above.

Outlines
--------

The floorplan scripts derive both outlines by query. The lane core is sized
for 54% utilization of its synthesized cells, taps and SRAMs (0.539, core
22,358 um2). The spine's height is now the larger of the height that its
tracks need and the height at which its synthesized cells take release 1.0's
share of 28% of its rows (design review R11-4).

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
   * - lane die
     - 149.472 x 150.66 um, 22,519 um2
     - 151.632 x 152.82 um, 23,172 um2
   * - spine
     - 38.88 um (tracks 38.52, area 38.83)
     - 42.66 um (tracks 38.52, area 42.25)
   * - top die
     - 638.064 x 351.0 um, 223,960 um2
     - 646.704 x 359.1 um, 232,231 um2
   * - channels between lanes
     - 9.936 um
     - 9.936 um

Both outlines pass the locked goals on ``die_area_um2`` (22,520 and 223,961
um2), which were set for release 1.0, so each level lists its goal as pending
with the new figure.

Placed top
----------

The spine's cells take 7,432 um2 of its 26,802 um2 of rows after synthesis
(27.7%) and 9,203 um2 once placed with the scan flip-flops and the first
repair (34.3%, against 35.1% in release 1.0). The first global route of the
placed top leaves no gcell edge over capacity, and the route after the
repairs none. Timing at the slow corner is -139.4 ps after placement and
-43.0 ps after the clock tree and its repair (4.5% of the period), against
-87.6 ps and the 5% allowed before routing. The lane is at -39.6 ps after
placement and +24.4 ps after its tree.
