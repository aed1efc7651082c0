Release 1.1: routing the top
============================

The first layouts of the release 1.1 RTL (commits be22c92 to 891927f, the
outlines of synth-02) routed the lane at once, but the top twice failed its
route stage. Each failure was traced to its cause, and both fixes are in the
flow.

Hold after the final global route
---------------------------------

The route stage repairs setup and hold on the first global routes, places
the new buffers, routes again and starts detailed routing only within its
allowances (20 ps of setup, no hold miss, two gcell edges over). On the RTL
before the polarity fix it stopped there::

   route: global route slack -12.167236328125 ps setup, -8.079315185546875 ps hold, 0 overfull gcell edges
   Error: route.tcl, 71 route: the global routes overflow or miss timing by more than the allowance

The first repair had added 5,132 hold buffers for 756 endpoints, against
4,201 for 298 in release 1.0, and placing them moved enough cells that the
new global route left a few paths short. The stage now repairs once more on
those routes when either slack is negative, and judges the allowances after
that::

   route: after a second repair, global route slack 38.3662109375 ps setup, 5.922088623046875 ps hold, 0 overfull gcell edges

Knots at the lane edges
-----------------------

Detailed routing then took 27 minutes, where release 1.0's took half a
minute, and left 11 violations, all on M4 just above the north edge of lanes
2 and 3 (end-of-line keep-out, end-of-line spacing, metal spacing and one
minimum area)::

   [WARNING DRT-9910] 11 violations are left after 21 rounds; this call does not close the route.
   Error: route.tcl, 107 route: the detailed route left 11 violations

Each involved two nets to neighbouring lane pins, for example
``coef_wdata[45]`` and ``coef_default[97]`` of lane 2, M5 pins 0.096 um
(two tracks) apart, each reached by an M4 stub at the first track above the
lane. The lane's pin placer keeps pins two tracks apart by default, and
about a third of the lane's 659 pins on M3 and M5 stood at that pitch. Three
trials on the failed database did not clear them:

.. list-table::
   :header-rows: 1

   * - trial
     - violations left
   * - a second detailed route from the failed wires
     - 11 after four more rounds (6 minutes)
   * - an M4 blockage 0.27 um high above each lane edge, routed again from the global routes
     - 101 after 20 minutes, stopped
   * - the wires of the six nets named in the report removed and routed again
     - 4

The lane now places its pins four tracks apart (``pin_min_tracks``), which
still leaves room for the 659 pins almost three times over on its north
edge (5,236 slots). With that lane the top's first detailed-route iteration
found 13,715 violations, against 18,635 before, and the route closed in 58
seconds without the second repair::

   route: global route slack 41.434417724609375 ps setup, 3.833892822265625 ps hold, 0 overfull gcell edges
   [INFO LPN-0001] detailed_route: wall 57.68 s, cpu 191.08 s, peak 2822 MB

.. list-table::
   :header-rows: 1

   * - top, commit 891927f
     - setup at SS
     - hold at FF
     - overflow or violations
   * - after placement
     - -139.4 ps
     - +9.8 ps
     -
   * - after the clock tree
     - -43.0 ps
     - +5.1 ps
     -
   * - global route, after repair
     - +41.4 ps
     - +3.8 ps
     - 0 gcell edges
   * - detailed route and ECO
     - +61.2 ps
     - +3.2 ps
     - 0

The figures are the router's own, from the stage reports; sign-off's
extraction and timing follow in the level's whole run. The whole layout of
both levels took 8 min 49 s on four threads. ``make check-final-mlse_top``
reports every target met.

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed release 1.1 top
