Project scripts on the layouts with five windows in flight (scripts-06)
=======================================================================

The project's own checks in the clone of the whole runs (signoff-lane-08 and
signoff-top-07, both at commit 2837100), on the layouts of synth-04, with the
netlists, parasitics and drop files of those runs. The checks that read the
top's run started once its parasitics and drop files were written, while its
mutant and drc checks were still running, one target after another (26 min).
Every target passed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-final-mlse_lane``, ``check-final-mlse_top``
     - every target met (lane 155.52 x 156.6 um, 63.1% placed; top channels
       9.936 um, 543 clamps at the lanes' edges, 17 rail and clamp
       registers out of scan)
   * - ``make scan-shift-mlse_lane``, ``scan-shift-mlse_top``
     - 2 lane chains of 8,949 shift as the netlist gives them; 19 top chains
       (16 through the lanes of 8,949, then 8,262, 8,262 and 87) shift as
       the netlists give them
   * - ``make xprop``, ``make xprop25``
     - no top output or always-on register unknown from reset (1,474
       cycles), nor in 25G with lanes 4 to 7 unknown (1,523 cycles), 6,181
       registers and 20 arrays checked
   * - ``make lms-latency``
     - 8 cycles to taps and levels over 100 runs on 32 detectors, against 9
   * - ``make flat-timing``
     - setup +16.9 ps at SS flat and +31.4 ps with the lanes' views, hold
       +8.7 ps at FF, in ``func50`` and ``func25``; ``shift`` +116.5 ps and
       +8.7 ps
   * - ``make slvt-share``
     - 8.69% of all cells (lane 8.77%, top 8.04%), against 32%
   * - ``make idle-power``
     - idle 16.12 mW against 297.16 mW at the workload, 5.43%, against 15%
   * - ``make ir-maps``
     - top 1.023% (``VDD``), 1.192% (``VDD_SW``), 0.991% (``VSS``) against
       its 2.1% share; both levels together at 1.25 times the peak 1.602%,
       1.814% and 1.489%, against 3%

Lines from the log::

   SCAN PASS mlse_top: 19 chains shifted, lengths 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8262 8262 87 as in the netlist
   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9
   pass flat timing setup func50 slow: worst slack 16.9 ps
   pass flat timing hold func50 fast: worst slack 8.7 ps
   pass slvt share all: 8.69% against at most 32%
   pass idle power: idle is 5.43% of workload, against at most 15%
   VDD_SW with the block's VDD: (1.192% + 0.259%) x 1.25 = 1.814% at the peak, against 3%

The flat setup slack lies 14.5 ps below the one timed with the lanes' views
(scripts-05 gave +26.1 ps for both). The worst flat path runs from the
sample input ``smp_data[164]`` to the distributor's ``west_data[164]``
register, a path of the top alone; why the views give it more margin was not
looked into. Against scripts-05 the SLVT share rose from 8.39% to 8.69% and the
idle share from 4.87% to 5.43%, with 16.12 mW idle (14.11 before), of which
3.38 mW is leakage.
