Runs
====

One row for each run that decided something, failed ones too. Timing is at
the slow corner with 5% derate, 30 ps setup uncertainty, scan flip-flops and
clock gates, and ideal clocks (no run has built a clock tree yet). Columns
that a stage does not produce are left empty; a run that did not reach
routing has no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-01
     - lane, top
     - synthesis
     -
     -
     -
     -
     -
     - 47,013 and 42,714 cells
     - synth-01-first-counts.rst
   * - place-lane-01
     - lane
     - detailed placement
     - -133.2
     - -5,300
     -
     -
     -
     - 48,814 cells, 60.1%
     - place-lane-01-timing.rst
   * - place-lane-02
     - lane
     - detailed placement
     - -55.7
     - -120.9
     -
     -
     -
     - 45,792 cells
     - place-lane-01-timing.rst
   * - place-lane-03
     - lane
     - detailed placement
     - +22.7
     - 0
     -
     - 0.10
     -
     - 47,039 cells, 61%
     - place-lane-01-timing.rst
   * - place-lane-04
     - lane
     - detailed placement
     - +14.4
     - 0
     - -0.2
     - 0.10
     -
     - 49,357 cells, 61%
     - place-lane-01-timing.rst
   * - place-lane-05
     - lane
     - detailed placement
     - +14.9
     - 0
     - -0.6
     - 0.10
     -
     - 49,565 cells, 61%
     - place-lane-01-timing.rst
   * - place-top-01
     - top
     - detailed placement
     - -297.2
     - -51,000
     -
     -
     -
     - 41,602 cells
     - place-top-01-timing.rst
   * - place-top-02
     - top
     - detailed placement
     - -312.8
     - -82,367
     -
     -
     -
     -
     - place-top-01-timing.rst
   * - place-top-03
     - top
     - detailed placement
     - -132.4
     - -16,263
     -
     -
     -
     -
     - place-top-01-timing.rst
   * - place-top-04
     - top
     - detailed placement
     - -64.6
     - -1,178
     -
     -
     -
     -
     - place-top-01-timing.rst
   * - place-top-05
     - top
     - detailed placement
     - -47.2
     - -409.8
     -
     - 0.095
     -
     - 41,559 cells, 563.8 x 313.2 um
     - place-top-01-timing.rst
   * - early-lane-01
     - lane
     - early sign-off on the placed DEF
     -
     -
     -
     -
     -
     - lock, placement, exceptions, constrained, sdc pass
     - (this table)
   * - checks-01
     - lane
     - the project's checks on broken inputs
     -
     -
     -
     -
     -
     - each check failed
     - checks-01-bad-inputs.rst
   * - mutants-01 to 03
     - lane, top
     - mutant check
     -
     -
     -
     -
     -
     - 80% lane, 63% top (85% needed)
     - mutants-01.rst
   * - lane-power-01
     - lane
     - power estimate on placement
     -
     -
     -
     -
     -
     - 29.7 mW typical
     - lane-power-01.rst
