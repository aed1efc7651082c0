Lane placement timing
=====================

Runs: synthesis, floorplan, scan insertion and timing-driven placement of
``mlse_lane`` (``make place-mlse_lane``, four threads), timed at the slow
corner with 5% derate, 30 ps setup uncertainty, scan flip-flops and clock
gates in, and ideal clocks.

The first trial, on the first complete RTL with five taps, missed by 133 ps.
The worst paths all started at the detectors' first-pair flag, which reset
the path metrics inside the add-compare-select loop and decoded the survivor
write position through about 70 loads::

   startpoint  g_detector[2].u_viterbi.first_pipe[4]
   endpoint    g_detector[2].u_viterbi.survivor[174], metric[13]
   slack       -133.2 ps (78 failing endpoints in the detector, 20 in the control)

The fix was made in the RTL and keeps every stated latency: the zero start
metric is loaded a cycle early from the stage-4 flag, the survivor exchange
takes the registered choices one cycle after the add-compare-select with a
one-hot write mask decoded a cycle ahead, and the sample-buffer slot and row
selects are registered from the next read position. With ``TAPS`` set to 3
the lane then met timing. Enlarging the decision ring to 24 entries made one
detector's survivor select (129 loads) the worst path; it is now registered
once per quarter of the survivor bits.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - place-lane-01
     - first RTL, ``TAPS = 5``
     - 48,814
     - -133.2
     - -5,300
     - 60.1%
   * - place-lane-02
     - ``TAPS = 3``, before the fixes
     - 45,792
     - -55.7
     - -120.9
     -
   * - place-lane-03
     - ``TAPS = 3``, detector and read-path fixes
     - 47,039
     - +22.7
     - 0
     - 61%
   * - place-lane-04
     - 24-entry decision ring
     - 49,357
     - +14.4
     - 0
     - 61%
   * - place-lane-05
     - three windows in flight
     - 49,565
     - +14.9
     - 0
     - 61%

The worst path of place-lane-04 is the sample-buffer read into the equalizer
(stage S0 to S1); in place-lane-05 it is the control path from the newest
window's flag through the coefficient set choice to the SRAM address. Hold at
placement, with ideal clocks, is -0.6 ps on an input register; hold is repaired with the clock tree, which
was not built in these runs. The lane's sequential equivalence against the
RTL before the timing changes was not proved (a sequential check gave a
counterexample whose replay in simulation showed identical outputs), so the
unchanged port behaviour rests on 3.2 million cycles of lockstep simulation
against the earlier RTL; the placed netlist itself is proved equal to the
current RTL by the equivalence check in CI.
