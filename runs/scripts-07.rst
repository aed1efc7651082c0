Project scripts on the layouts of release 1.2 (scripts-07)
==========================================================

The project's own checks at commit 00d60a1, with later commits changing only
records and documents, on the lane of signoff-lane-09 and the top of
synth-05, with the netlists, parasitics and drop files of signoff-lane-09 and
signoff-top-08. The checks that read the top's run started once its
parasitics and drop files were written, while its mutant and drc checks were
still running, one target after another in two queues. Every target passed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-final-mlse_lane``, ``check-final-mlse_top``
     - every target met (lane 155.52 x 156.6 um, 63.1% placed; top 662.256 x
       374.76 um, channels 9.936 um, 545 clamps at the lanes' edges, 17 rail
       and clamp registers out of scan)
   * - ``make scan-shift-mlse_lane``, ``scan-shift-mlse_top``
     - 2 lane chains of 8,949 shift as the netlist gives them; 19 top chains
       (16 through the lanes of 8,949, then 8,291, 8,292 and 88) shift as
       the netlists give them
   * - ``make xprop``, ``make xprop25``
     - no top output or always-on register unknown from reset (1,487
       cycles), nor in 25G with lanes 4 to 7 unknown (1,536 cycles), 6,185
       registers and 20 arrays checked
   * - ``make lms-latency``
     - 8 cycles to taps and levels over 100 runs on 32 detectors, against 9
   * - ``make flat-timing``
     - setup +46.0 ps at SS flat and +30.7 ps with the lanes' views, hold
       +7.1 ps at FF, in ``func50`` and ``func25``; ``shift`` +142.9 ps and
       +7.1 ps
   * - ``make slvt-share``
     - 8.81% of all cells (lane 8.77%, top 9.13%), against 32%
   * - ``make idle-power``
     - idle 15.82 mW against 297.18 mW at the workload, 5.32%, against 15%
   * - ``make ir-maps``
     - top 0.919% (``VDD``), 0.946% (``VDD_SW``), 1.007% (``VSS``) against
       its 2.1% share, fed at the bumps of the delivered layout; both levels
       together at 1.25 times the peak 1.472%, 1.507% and 1.509%, against 3%
   * - ``make upf-check``
     - 16 strategies, 540 clamps, every output of a switched lane clamped
       once; the four unread ``dec_head`` outputs have no gate

Lines from the log::

   SCAN PASS mlse_top: 19 chains shifted, lengths 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8949 8291 8292 88 as in the netlist
   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9
   pass flat timing setup func25 slow: worst slack 46.0 ps
   pass flat timing hold func50 fast: worst slack 7.1 ps
   pass slvt share all: 8.81% against at most 32%
   pass idle power: idle is 5.32% of workload, against at most 15%
   VSS with the block's VSS: (1.007% + 0.200%) x 1.25 = 1.509% at the peak, against 3%
   pass power intent matches the clamps of the netlist

Against scripts-06 the worst drop at 1.25 times the peak fell from 1.814%
to 1.509%: the release 1.1 runs fed the top at release 1.0's bump sites and
left out the row of ``VDD_SW`` bumps along the north edge, which now feeds
the switched lanes (``VDD_SW`` 0.946% against 1.192%). The flat setup slack
now lies 15.3 ps above the one timed with the lanes' views, where scripts-06
had it 14.5 ps below; why the two differ was not looked into. The scan chain of ``hclk`` gained the
bridge's new register.

.. image:: pictures/ir-top-vdd-1.2.png
   :width: 400
   :alt: static drop on the top's VDD at the workload, release 1.2
