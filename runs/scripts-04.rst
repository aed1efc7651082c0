Project scripts on the release layouts (scripts-04)
===================================================

The project's own checks at commit 5c8fa69, on the layouts that the release
checkout builds again (the DEF and netlists of both levels have the same
SHA-256 as route-lane-03 and route-top-14, and ``strmcmp`` finds no
difference between the GDS files), with the netlists, parasitics and drop
files of signoff-lane-04 and signoff-top-03. Every target passed
(``status=0``, 20 minutes).

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-final-mlse_lane``, ``check-final-mlse_top``
     - every target met (lane placed at 63.0%, channels 9.936 um, 555 clamps
       at the lanes' edges, 17 rail and clamp registers out of scan)
   * - ``make scan-shift-mlse_lane``, ``scan-shift-mlse_top``
     - 2 lane chains of 8,220, and 19 top chains (16 through the lanes of
       8,220, then 6,433, 6,434 and 87) shift as the netlists give them
   * - ``make xprop``, ``make xprop25``
     - no top output or always-on register unknown from reset (1,474
       cycles), nor in 25G with lanes 4 to 7 unknown (1,523 cycles)
   * - ``make lms-latency``
     - 8 cycles to taps and levels over 100 runs on 32 detectors, against 9
   * - ``make flat-timing``
     - setup +32.2 ps at SS flat (+38.3 ps with the lanes' views), hold
       +5.2 ps at FF, in ``func50``, ``func25`` and ``shift``
   * - ``make slvt-share``
     - 6.62% of all cells (lane 6.45%, top 8.16%), against 32%
   * - ``make idle-power``
     - idle 12.72 mW against 268.08 mW at the workload, 4.74%, against 15%
   * - ``make ir-maps``
     - both levels together at 1.25 times the peak: 1.255% (``VDD``),
       1.282% (``VDD_SW``), 1.224% (``VSS``), against 3%

Lines from the log::

   SCAN PASS mlse_top: 19 chains shifted, lengths 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 8220 6433 6434 87 as in the netlist
   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9
   pass flat timing hold func50 fast: worst slack 5.2 ps
   pass idle power: idle is 4.74% of workload, against at most 15%
   VDD_SW with the block's VDD: (0.825% + 0.200%) x 1.25 = 1.282% at the peak, against 3%

Not taken into account here: the lane's drop of signoff-lane-05 (0.244%,
from the lane bench's peak workload), which came later. With it, the worst
sum is (0.825% + 0.244%) x 1.25 = 1.336% on ``VDD_SW``, still against 3%;
the hand-off's drop maps (release-1.0) are made from that run.
