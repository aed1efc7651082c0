Project scripts on the layouts of release 1.3 (scripts-08)
==========================================================

The project's own checks at commit 796f660, whose RTL, constraints, flow and
checks are those of aca0b10 and 64657b4, on the layouts of synth-06, with the
netlists, parasitics and drop files of signoff-lane-11 and signoff-top-09.
The checks that need no sign-off run went first, one target after another;
the others started once the top's run had written its parasitics and drop
files, while its mutant and drc checks were still going. Every target passed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-final-mlse_lane``, ``check-final-mlse_top``
     - every target met (lane 156.816 x 158.22 um, 63.2% placed; top 667.44
       x 377.46 um, channels 9.936 um, 548 clamps at the lanes' edges, 17
       rail and clamp registers out of scan)
   * - ``make scan-shift-mlse_lane``, ``scan-shift-mlse_top``
     - 2 lane chains of 9,105 shift as the netlist gives them; 19 top chains
       (16 through the lanes of 9,105, then 8,290, 8,290 and 88) shift as
       the netlists give them
   * - ``make xprop``, ``make xprop25``
     - no top output or always-on register unknown from reset (1,487
       cycles), nor in 25G with lanes 4 to 7 unknown (1,536 cycles), 6,189
       registers and 20 arrays checked
   * - ``make lms-latency``
     - 8 cycles to taps and levels over 100 runs on 32 detectors, against 9
   * - ``make flat-timing``
     - setup +39.4 ps at SS flat and +73.5 ps with the lanes' views, hold
       +7.0 ps at FF, in ``func50`` and ``func25``; ``shift`` +150.5 ps and
       +7.0 ps
   * - ``make slvt-share``
     - 9.68% of all cells (lane 8.42%, top 19.73%), against 32%
   * - ``make idle-power``
     - idle 15.92 mW against 295.02 mW at the workload, 5.40%, against 15%
   * - ``make ir-maps``
     - top 1.022% (``VDD``), 1.055% (``VDD_SW``), 0.927% (``VSS``) against
       its 2.1% share, fed at the bumps of this layout; both levels together
       at 1.25 times the peak 1.597%, 1.639% and 1.414%, against 3%
   * - ``make upf-check``
     - 16 strategies, 536 clamps, every output of a switched lane that
       something reads clamped once; the four unread ``dec_head`` outputs
       named by none
   * - ``make sram-edges``
     - the flow's deck along both pin edges of the lane's SRAMs finds no
       marker of M4.S.2

Lines from the logs::

   SCAN PASS mlse_top: 19 chains shifted, lengths 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 9105 8290 8290 88 as in the netlist
   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9
   pass flat timing setup func50 slow: worst slack 39.4 ps
   pass flat timing hold func50 fast: worst slack 7.0 ps
   pass slvt share all: 9.68% against at most 32%
   pass idle power: idle is 5.40% of workload, against at most 15%
   VDD_SW with the block's VDD: (1.055% + 0.256%) x 1.25 = 1.639% at the peak, against 3%
   pass power intent matches the clamps of the netlist
   pass sram edges west M4.S.2: 0 markers in x 12-24 um, y 2-44 um

Against scripts-07 the lane chains are 156 flip-flops longer, the 28th slot's
bits, so a pattern takes 9,105 shift cycles, 91.1 us at 100 MHz. Flat setup
is bound by a path inside a lane's equalizer (+39.4 ps), 34.1 ps below the
top timed with the lanes' views, whose worst path is the scheduler's queue
record (+73.5 ps). The top's SLVT share rose from 9.13% to 19.73%: its
stage netlists hold 11,898 SLVT cells after the clock tree and 16,091 after
routing, where the repair after global route took SLVT cells for setup, and
the eco stage's hold buffers are RVT. The drop at 1.25 times the peak rose from 1.509% to 1.639% at most; the
bumps are those of this layout (64657b4), and the worst ``VDD`` and
``VDD_SW`` points lie on lanes 3 and 7 at the east end.

.. image:: pictures/ir-top-vdd-1.3.png
   :width: 640
   :alt: drop on the top's VDD at the workload, release 1.3

The scan shift of the top ran from 15:09 to 15:19 beside the top's second
start and the hand-off views; the kernel stopped that start of the top's run
for want of memory at 15:11 (release-1.3). The shift reads the build's final
netlists, not the sign-off run's, so it stands.
