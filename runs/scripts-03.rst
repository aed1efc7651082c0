Project scripts on the signed-off layouts (scripts-03)
=======================================================

The project's own checks on the netlists and parasitics of signoff-lane-03
and signoff-top-02 (route-lane-03, route-top-14), run after those sign-off
runs had written them, at commit ff89f4a for the design and the flow.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-final-mlse_lane``, ``check-final-mlse_top``
     - every target met; the top's new target finds no load of a switched
       output outside its clamps (555 clamps)
   * - ``make scan-shift-mlse_lane``, ``scan-shift-mlse_top``
     - 2 lane chains of 8,220, and 19 top chains (16 through the lanes of
       8,220, then 6,433, 6,434 and 87) shift as the netlists give them
   * - ``make xprop``, ``make xprop25``
     - no top output or always-on register unknown from reset, nor in 25G
       with lanes 4 to 7 unknown
   * - ``make lms-latency``
     - 8 cycles to taps and levels over 100 runs on 32 detectors
   * - ``make flat-timing``
     - setup +32.2 ps at SS flat (+38.3 ps with the lanes' views), hold
       +5.2 ps at FF, every mode
   * - ``make slvt-share``
     - 6.62% of all cells (lane 6.45%, top 8.16%), against 32%
   * - ``make idle-power``
     - idle 12.72 mW against 268.08 mW at the workload, 4.74%, against 15%
   * - ``make ir-maps``
     - both levels together at 1.25 times the peak: 1.255% (``VDD``),
       1.282% (``VDD_SW``), 1.224% (``VSS``), against 3%

The flat timing table::

   mode    corner           flat         views           flat         views       setup       hold
   func50  slow         32.2/0/0      38.3/0/0       20.2/0/0      20.2/0/0        -6.1        0.0
   func50  fast        260.7/0/0     263.3/0/0        5.2/0/0       5.2/0/0        -2.6        0.0
   shift   slow        145.4/0/0     145.4/0/0       20.2/0/0      20.2/0/0         0.0        0.0

The drop maps of the top are ``runs/pictures/ir-top-vdd.png`` and
``ir-top-vdd_sw.png``. The idle-power check ran with the activity reading
now shared with the lane's power estimate; the lane's power estimate itself
(``make lane-power``) was not run again.
