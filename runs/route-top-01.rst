Top routing
===========

Runs: the stages ``floorplan place cts route eco final`` of ``mlse_top``
on the synthesized top netlist, with four router threads, first with the
views of the placed lane and then with the views of the routed lane. The
last run is timed on extracted wires at the slow corner with 5% derate and
30 ps setup uncertainty, and was then read by the sign-off timing checks
alone (``signoff run ... --only timing``) from a copy of the configuration
that points at the run's own files.

Placement
---------

The first placement with the lane clock gates beside the lanes missed by
353 ps. The gates and their enable flip-flops had been moved to the lanes'
clock pins after repair, which left the enable logic behind with an
``INVx1`` driving 43 fF across the spine::

   startpoint  lane_enable[7]
   endpoint    g_lane_clock[7].u_lane_gate.u_icg/ENA
   slack       -353.3 ps (clock gating check)

Each gate and its flip-flop are now fixed in the spine rows at the lane's
clock pin before the first global placement, so that the enable logic is
placed around them. The worst placed path is again the distributor's
readiness logic, -87 ps with the placed lane's views and -179 ps with the
routed lane's, whose input setup times are real. Repair after the clock
tree closes it.

Clock tree
----------

The tree builder balances the top's registers against the latency that the
lane's Liberty gives behind its clock pin. With the placed lane's views that
pin was a load of 1,059 fF with no tree behind it, the top's
registers came at 676 to 703 ps, and hold repair added over 6,000 buffers.
With the routed lane's views (230 to 262 ps of latency behind a 1.4 fF pin)
the tree reports 256 to 512 ps over all its sinks, the lanes' included, and
hold repair adds 1,982 buffers after the tree and 3,433 more on the global
routes, mostly on scan shift paths.

Routing
-------

Four faults were found and mended on the way to a clean route.

* The router's own cures of nets beside and over the lanes added about
  10,000 buffers at the first global route. No limit asks for them, so
  route-top-01 to 03 ran with them turned off by a router setting. The
  committed flow keeps them on (see route-top-04 and 05 below).
* The first detailed route left 16 shorts, each the ``VSS`` rail of the
  spine's outer rows lying 9 nm into a lane's M1 and M2 obstruction. The
  spine's outer rows now stay empty.
* Extraction does not reach the timer on its own, so the first routed
  figures were still those of the global routes. Every stage now writes the
  SPEF and reads it back. On the placed lane's views this showed a hold miss
  of -75.6 ps into the lanes, caused by the placed view's clock pin load.
* The first global route leaves one gcell edge in the spine (200, 160 um)
  one track over. The stage reports it, routes the whole design again after
  the repairs, and starts the detailed route only when that route has no
  overflow.

The sign-off timing checks on the first routed top with the routed lane's
views failed on 18 AHB and MAC inputs that met logic without a buffer, and
on one shift hold path of -2.8 ps from ``scan_in[17]``. Ports now get
buffers after placement, and the scan inputs get the shift mode's earliest
arrival for hold repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lane views
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - top cells
   * - route-top-01
     - placed lane
     - detailed route
     - not extracted
     -
     -
     - 3 edges
     - 16 shorts
     -
   * - route-top-02
     - routed lane
     - eco
     - +31.6
     - 0
     - +9.1
     - 0
     - 0
     -
   * - route-top-03
     - routed lane
     - final, GDS
     - +37.7
     - 0
     - +5.8
     - 0
     - 0
     - 59,649

The sign-off timing checks on route-top-03 report::

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   figures: setup_slack_ns=0.046112 hold_slack_ns=0.006421 timed_endpoints=92188

Its worst setup slack is +46.1 ps (func50 and func25 at SS) and its worst
hold slack +6.4 ps (FF, every mode). The route-top-03 figures in the table
are the flow's own, on extracted wires with the
SPEF read back, at the slow corner (setup) and both corners (hold). The
top holds 59,649 cells besides taps and fillers, of which 13,190 are scan
flip-flops, 5,415 hold buffers and 1,008 clock buffers, and 5.5% are SLVT.
The die is 572.4 x 318.6 um with 9.9 um channels. Its GDS holds the lane's
layout and every cell's (266 of 266).

.. image:: pictures/top-final.png
   :width: 560
   :alt: routed top

The layout checks ``placement``, ``grid``, ``macros`` and ``routing`` also
passed on route-top-03 (``routing`` 6 of 6 items, 821,330 um of signal
wire, cell area 9,368.7 um2 in a 21,548 um2 spine).

Runs on the rebuilt lane
------------------------

route-top-04 is the top of the committed flow (``make`` with
``STAGES_mlse_top`` from floorplan to final) on the views of route-lane-02,
the lane that the scan fix rebuilt, with the router's noise cures on. It
routed clean, and its final database is the one that the top's whole
sign-off judges (signoff-top-01)::

   Design area 153142 um^2 89% utilization.
   worst slack max 14.7
   worst slack min 7.7
   tns max 0.0
   overflow 0
   router violations 0

route-top-05 ran the same flow with the noise cures off. It stopped at the
flow's gate before detailed routing, with one overfull gcell edge and -9.7 ps
of hold on the global routes::

   route: global route slack 60.67092895507813 ps setup, -9.68011474609375 ps hold, 1 overfull gcell edges
   Error: route.tcl, 67 route: the global routes overflow or miss timing by more than the allowance

The noise cures therefore stay on in the committed flow. They cost about
6,000 cells against route-top-03 (65,776 against 59,649), and the SLVT share
of the top rises to 12.4%.

What was not run
----------------

The whole sign-off of the top was not run, nor its power, drop, antenna,
DRC and LVS checks, so the generated bump feed points have not yet been read
by the drop analysis. The top is timed by the lane's Liberty views, not flat. The lane's
views are those of its route at the time of the run, and the lane was being
rebuilt for a scan fault when the top was routed. Hold repair spends over
5,000 buffers because of the latency that the top must match, and a tree
that reaches the lanes' gates earlier was not tried.
