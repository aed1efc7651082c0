Top placement timing
====================

Runs: synthesis of ``mlse_top`` with the lanes as black boxes, floorplan of
two rows of four lanes from the lane's own views (north row mirrored),
scan insertion and timing-driven placement (``make place-mlse_top``, four
threads), timed at the slow corner with 5% derate, 30 ps setup uncertainty
on ``clk`` and 75 ps on ``hclk``, scan flip-flops and clock gates, and ideal
clocks.

The first trial missed by 297 ps. The data flow of the plan puts the
delimiter search at the west edge and the scheduler at the east edge beside
the MAC pins, so every path between them crosses about 450 um of spine, and
the map entry went straight from its input pins into the scheduler's gap and
lead adders::

   startpoint  mac_bwm_data[41] (input port, 390 ps budget)
   endpoint    u_scheduler.previous_limit[20]
   slack       -297.2 ps (distributor 363, merge 148, scheduler 53 and
               delimiter 50 failing endpoints)

The fixes were made in the RTL, keeping every cycle rule of the
specification: the map entry is registered before its checks, the
scheduler's search request and the delimiter's result cross the spine
through pipeline registers, the delimiter's compare and priority are split
over its three cycles, the merge's bit extraction and packing are
restructured, and the distributor's readiness copy compares registered
predictions. The last runs moved the worst path into the distributor's
readiness evaluation.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - top cells
     - WNS (ps)
     - TNS (ps)
   * - place-top-01
     - first RTL, five taps
     - 41,602
     - -297.2
     - -51,000
   * - place-top-02
     - taps 3, revised rule not yet in
     - not recorded
     - -312.8
     - -82,367
   * - place-top-03
     - spine pipelining
     - not recorded
     - -132.4
     - -16,263
   * - place-top-04
     - delimiter and scheduler split
     - not recorded
     - -64.6
     - -1,178
   * - place-top-05
     - landed RTL, revised readiness rule
     - 41,559
     - -47.2
     - -409.8

place-top-05 is within the 5% of the period (48 ps) that placement is held
to, with 0.095 final overflow in global placement. Its worst paths start at
the distributor's mode flag (``u_distributor.full_rate``) and end at the
per-lane readiness registers. The die is 563.8 x 313.2 um with 9.9 um
channels and a 38.9 um spine. The floorplan and scan target check passes on
the placed top (eight lanes, north row MX, 546 clamps at their lanes' edges,
19 chains with lanes 4 to 7 on their own, the 17 rail and clamp registers
out of scan). Hold was not repaired: no clock tree was built. The early
sign-off of the top ran on its synthesized netlist in continuous
integration, not on the placed database.

.. image:: pictures/mlse_top_place.png
   :width: 560
   :alt: placed top
