Project scripts on the layouts with five coefficient sets (scripts-05)
======================================================================

The project's own checks in the clean clone of the whole runs
(signoff-lane-07 at commit f8a4792, signoff-top-06 at 2beacbc), on the
layouts of synth-03 and route-top-16, with the netlists, parasitics and drop
files of those runs. The commits between f8a4792 and 2beacbc change documents
and pending rows only. The checks that read the top's run started once its
parasitics and drop files were written, while its drc was still running.
Every target passed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-final-mlse_lane``, ``check-final-mlse_top``
     - every target met (channels 9.936 um, 544 clamps at the lanes'
       edges, 17 rail and clamp registers out of scan)
   * - ``make scan-shift-mlse_lane``, ``scan-shift-mlse_top``
     - 2 lane chains of 8,586 and 8,587 shift as the netlist gives them;
       19 top chains (16 through the lanes of 8,586 and 8,587, then 6,946,
       6,947 and 87) shift as the netlists give them
   * - ``make xprop``, ``make xprop25``
     - no top output or always-on register unknown from reset (1,474
       cycles), nor in 25G with lanes 4 to 7 unknown (1,523 cycles), 5,788
       registers and 20 arrays checked
   * - ``make lms-latency``
     - 8 cycles to taps and levels over 100 runs on 32 detectors, against 9
   * - ``make flat-timing``
     - setup +26.1 ps at SS and hold +6.7 ps at FF, flat and with the
       lanes' views alike, in ``func50`` and ``func25``; ``shift`` +156.3 ps
       and +6.7 ps
   * - ``make slvt-share``
     - 8.39% of all cells (lane 8.37%, top 8.56%), against 32%
   * - ``make idle-power``
     - idle 14.11 mW against 290.03 mW at the workload, 4.87%, against 15%
   * - ``make ir-maps``
     - top 1.042% (``VDD``), 1.197% (``VDD_SW``), 0.989% (``VSS``) against
       its 2.1% share; both levels together at 1.25 times the peak 1.605%,
       1.798% and 1.506%, against 3%

Lines from the logs::

   SCAN PASS mlse_top: 19 chains shifted, lengths 8586 8587 8586 8587 8586 8587 8586 8587 8586 8587 8586 8587 8586 8587 8586 8587 6946 6947 87 as in the netlist
   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9
   pass flat timing setup func50 slow: worst slack 26.1 ps
   pass flat timing hold func50 fast: worst slack 6.7 ps
   pass slvt share all: 8.39% against at most 32%
   pass idle power: idle is 4.87% of workload, against at most 15%
   VDD_SW with the block's VDD: (1.197% + 0.242%) x 1.25 = 1.798% at the peak, against 3%

The flat setup slack (+26.1 ps) lies 17.5 ps above the router's +8.6 ps of
route-top-16. Against release 1.0 (scripts-04), the SLVT share rose from
6.62% to 8.39% and the idle share from 4.74% to 4.87%.
