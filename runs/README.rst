Runs
====

One row for each run that decided something, failed ones too. Timing is at
the slow corner with 5% derate, 30 ps setup uncertainty, scan flip-flops and
clock gates; placement runs use ideal clocks and later runs the built tree
and extracted wires. Hold is at the fast corner. Columns that a stage does
not produce are left empty; a run that did not reach routing has no DRC
count.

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
   * - mutants-04 to 08
     - lane, top
     - mutant check
     -
     -
     -
     -
     -
     - 83% lane, 73% top (85% needed)
     - mutants-02.rst
   * - route-lane-01
     - lane
     - routed to GDS
     - +22.2
     - 0
     - +9.8
     - 2 edges
     - 0
     - 56,078 cells, 10,747 um2, 63%
     - route-lane-01.rst
   * - signoff-lane-01
     - lane
     - whole sign-off
     - +30.1
     - 0
     - -33.0 (shift SS)
     -
     - 0 judged
     - 62.6%
     - signoff-lane-01.rst
   * - route-lane-02
     - lane
     - final, GDS, views
     - +29.0
     - 0
     - +8.5
     - 2 edges
     - 0
     - 55,993 cells, 10,737 um2, 63%
     - route-lane-01.rst
   * - signoff-lane-02
     - lane
     - whole sign-off
     - +35.8
     - 0
     - +8.3
     -
     - 0 judged
     - 62.5%
     - signoff-lane-01.rst
   * - route-top-01
     - top
     - detailed route (placed lane views)
     -
     -
     -
     - 3 edges
     - 16 shorts
     -
     - route-top-01.rst
   * - route-top-02
     - top
     - eco (routed lane views)
     - +31.6
     - 0
     - +9.1
     - 0
     - 0
     -
     - route-top-01.rst
   * - route-top-03
     - top
     - final, GDS
     - +37.7
     - 0
     - +5.8
     - 0
     - 0
     - 59,649 cells
     - route-top-01.rst
   * - route-top-04
     - top
     - final, GDS (router's noise cures on)
     - +14.7
     - 0
     - +7.7
     - 0
     - 0
     - 65,776 cells, 153,142 um2
     - route-top-01.rst
   * - route-top-05
     - top
     - stopped before detailed route (noise cures off)
     - +60.7 (global)
     -
     - -9.7 (global)
     - 1 edge
     -
     -
     - route-top-01.rst
   * - scripts-01
     - lane, top
     - project simulations
     -
     -
     -
     -
     -
     - all pass
     - scripts-01.rst
   * - signoff-top-01
     - top
     - whole sign-off
     - +63.6
     - 0
     - +7.5
     -
     - 140 judged
     - 65,776 cells
     - signoff-top-01.rst
   * - scripts-02
     - lane, top
     - project checks
     - +35.3 (flat)
     - 0
     - +7.5 (flat)
     -
     -
     - idle 4.67%, SLVT 6.48%
     - scripts-02.rst
   * - synth-02
     - lane, top
     - synthesis
     -
     -
     -
     -
     -
     - 63,152 and 41,084 cells
     - route-lane-03.rst
   * - maps-01
     - model, lane, top
     - testbench and model
     -
     -
     -
     -
     -
     - 0 of 80,107 windows lost on 700 legal maps (2,257 with 13 slots)
     - maps-01.rst
   * - lms-01
     - model, top
     - testbench and model
     -
     -
     -
     -
     -
     - 0 errors at 1 LSB of noise (296 with whole-LSB steps)
     - lms-01.rst
   * - mutants-03
     - lane
     - mutants
     -
     -
     -
     -
     -
     - 25 of 30 (83.3%)
     - mutants-03.rst
   * - route-lane-03
     - lane
     - ECO, GDS
     - +24.1
     - 0
     - +9.6
     - 0
     - 0
     - 71,568 cells, 63.0%
     - route-lane-03.rst
   * - signoff-lane-03p
     - lane
     - sign-off without function checks
     - +32.2
     - 0
     - +9.6
     -
     - 0 judged
     - 21 checks pass
     - route-lane-03.rst
   * - route-top-06
     - top
     - global route
     - +15.3
     -
     - +2.2
     - 1 edge
     -
     -
     - route-top-02.rst
   * - route-top-07
     - top
     - ECO, GDS
     - +39.9
     - 0
     - +6.5
     - 0
     - 0
     -
     - route-top-02.rst
   * - route-top-08
     - top
     - ECO, GDS
     - +40.6
     - 0
     - +7.0
     - 0
     - 0
     - 142 clamps merged
     - route-top-02.rst
   * - route-top-09
     - top
     - global route
     - +14.5
     -
     - +7.7
     - 2 edges
     -
     -
     - route-top-02.rst
   * - route-top-10
     - top
     - global route
     - -2.0
     -
     - +7.7
     - 1 edge
     -
     -
     - route-top-02.rst
   * - route-top-11
     - top
     - detailed route
     -
     -
     -
     - 2 edges
     - 0
     - 9 buffered switched outputs
     - route-top-02.rst
   * - route-top-12
     - top
     - global route
     - -23.5
     -
     - +3.4
     - 1 edge
     -
     -
     - route-top-02.rst
   * - route-top-13
     - top
     - ECO, GDS
     - +59.4
     - 0
     - +6.5
     - 0
     - 0
     - 1 buffered switched output
     - route-top-02.rst
   * - route-top-14
     - top
     - ECO, GDS
     - +28.0
     - 0
     - +1.8
     - 0
     - 0
     - 62,993 cells
     - route-top-02.rst
   * - signoff-top-02p
     - top
     - structure, crossings, electrical, slack, routing
     - +44.0
     - 0
     - +5.2
     -
     -
     - all five pass
     - route-top-02.rst
   * - mutants-11
     - lane
     - mutants
     -
     -
     -
     -
     -
     - 26 of 30 (86.7%)
     - mutants-03.rst
   * - mutants-12
     - top
     - mutants
     -
     -
     -
     -
     -
     - stopped: two listed misses fail unmutated
     - mutants-03.rst
   * - signoff-lane-03
     - lane
     - whole sign-off
     - +32.2
     - 0
     - +9.6
     -
     - 0 judged
     - SIGNOFF PASS, 27 checks
     - signoff-lane-03.rst
   * - mutants-13
     - top
     - mutants (test command)
     -
     -
     -
     -
     -
     - 19 of 30 (63.3%)
     - mutants-03.rst
   * - ci-01
     - lane, top
     - test command on a clean checkout
     -
     -
     -
     -
     -
     - passes in 39 min (50 before)
     - mutants-03.rst
   * - signoff-top-02
     - top
     - whole sign-off
     - +44.0
     - 0
     - +5.2
     -
     - 168 judged (M4.S.2)
     - SIGNOFF FAIL: drc, gatesim, levels; mutants 63%
     - signoff-top-02.rst
   * - signoff-top-02l
     - top
     - levels only
     -
     -
     -
     -
     -
     - passes
     - signoff-top-02.rst
   * - scripts-03
     - lane, top
     - project checks
     - +32.2 (flat)
     - 0
     - +5.2 (flat)
     -
     -
     - all pass; idle 4.74%, SLVT 6.62%, drop 1.282% at 1.25 x peak
     - scripts-03.rst
   * - signoff-top-02g
     - top
     - gatesim only, reset before test mode ends
     -
     -
     -
     -
     -
     - scan still fails during the shift
     - signoff-top-02.rst
   * - handoff-01
     - lane, top
     - hand-off views
     - +24.0 (flat)
     - 0
     - +1.8 (flat)
     -
     -
     - every view built, SDC read back equal
     - handoff-01.rst
   * - gatesim-scan-01
     - top
     - gatesim only, new scan run
     -
     -
     -
     -
     -
     - every run passes on both netlists; fails only on the stale pending row
     - gatesim-scan-01.rst
   * - maps-02
     - model, top
     - model and testbench
     -
     -
     -
     -
     -
     - 0 of 1,071,999 windows lost on 7,200 maps that keep the map condition
     - maps-02.rst
   * - mutants-14
     - lane
     - mutants
     -
     -
     -
     -
     -
     - 25 of 30 (83.3%) by the own bench alone, 26 with the extra benches
     - mutants-04.rst
   * - mutants-15
     - top
     - mutants
     -
     -
     -
     -
     -
     - 21 of 30 (70%); control 15 of 20 (75%), own bench alone
     - mutants-04.rst
   * - drc-sram-01
     - lane, top
     - drc probes, lvs
     -
     -
     -
     -
     -
     - M4.S.2 at the SRAM pin edges: 70 a side before, 0 after
     - drc-sram-01.rst
   * - signoff-lane-04
     - lane
     - whole sign-off, every mode
     - +32.2
     -
     - +9.6
     -
     -
     - SIGNOFF PASS, 28 checks
     - signoff-lane-04.rst
   * - signoff-top-03
     - top
     - whole sign-off, every mode
     - +44.0
     -
     - +5.2
     -
     -
     - SIGNOFF OPEN, 28 checks; mutants 23 of 30
     - signoff-top-03.rst
   * - mutants-06
     - top
     - replay of single mutants on signoff-top-03's mutated RTL
     -
     -
     -
     -
     -
     - top 5 caught by ``offsets``; 24 of 30 by replay
     - mutants-06.rst
   * - coef-write-01
     - top
     - extra bench run ``held_write``
     -
     -
     -
     -
     -
     - held write unused and written back, as the model predicts
     - coef-write-01.rst
   * - mutants-05
     - lane
     - mutants, coverage
     -
     -
     -
     -
     -
     - lane bench as own bench: 28 of 30 (93.3%), control 18 of 20 (90%),
       lines 99.0%, branches 96.5% (fn4)
     - mutants-05.rst
   * - proofs-01
     - top
     - miters of the surviving mutants
     -
     -
     -
     -
     -
     - 6, 7, 17, 23 and 24 proved to change no output; 29 undecided
     - proofs-01.rst
   * - maps-03
     - model
     - model
     -
     -
     -
     -
     -
     - 0 of 1,867,123 windows lost on 19,164 maps with 4 windows in flight, 3 sets, 26 slots, 25 entries, 44 places
     - maps-03.rst
   * - scripts-04
     - lane, top
     - project scripts on the release layouts
     - +32.2
     -
     - +5.2
     -
     -
     - every script passes; flat timing, SLVT 6.62%, idle 4.74%, drop 1.282%
     - scripts-04.rst
   * - signoff-lane-05
     - lane
     - whole sign-off, every mode, lane bench as own bench
     - +32.2
     -
     - +9.6
     -
     - 0
     - SIGNOFF PASS, 28 checks; 30.84 mW, drop 0.244%
     - signoff-lane-05.rst
   * - signoff-top-04
     - top
     - whole sign-off, every mode
     - +44.0
     -
     - +5.2
     -
     - 0
     - SIGNOFF OPEN, 28 checks; mutants 24 of 30; 273.0 mW
     - signoff-top-04.rst
   * - release-1.0
     - lane, top
     - lane release run, hand-off
     - +32.2
     -
     - +5.2
     -
     - 0
     - lane SIGNOFF PASS as a release run; top open on mutant 29
     - release-1.0.rst
   * - proofs-02
     - top
     - mutant 29 in the distributor alone
     -
     -
     -
     -
     -
     - undecided after 3,232 s; the mutation changes a set's free time there
     - proofs-02.rst
   * - maps-04
     - model
     - model, large resources
     -
     -
     -
     -
     -
     - 0 lost on 17,568 maps with 8 windows, 8 sets, 64 entries, 204 places;
       peaks 5, 5 and 32
     - maps-04.rst
   * - lms-02
     - model, top
     - cause of the single-bit errors, data bits from each detector
     -
     -
     -
     -
     -
     - 11 errors traced to sub-windows without polarity; 0 with the fix on
       the lms-01 and maps-03 maps
     - lms-02.rst
   * - synth-02
     - lane, top
     - synthesis, floorplan, placement
     - -139.4 (top, placed)
     - -1,560 (top)
     - +9.8 (top)
     - 0
     -
     - 65,329 and 46,530 cells; dies 23,172 and 232,231 um2
     - synth-02-release-1.1.rst
   * - route-top-15
     - top
     - GDS
     - +61.2
     - 0
     - +3.2
     - 0
     - 0
     - second repair on the final global routes; lane pins four tracks apart
     - route-top-15.rst
   * - signoff-lane-06
     - lane
     - whole sign-off, every mode, release 1.1
     - +35.0
     -
     - +8.4
     -
     - 0
     - SIGNOFF FAIL on the outline goal alone (pending added after the run
       read the list); 31.58 mW, drop 0.247%
     - signoff-lane-06.rst
   * - signoff-top-05
     - top
     - sign-off without mutants, release 1.1, stopped in drc
     -
     -
     -
     -
     -
     - 21 checks passed, none failed; drc and ten others not reached
     - signoff-top-05.rst
   * - proofs-03
     - top
     - release 1.1 miters of the four carried-over survivors
     -
     -
     -
     -
     -
     - 6, 7, 16 and 23 proved again on the release 1.1 netlist
     - proofs-03.rst
   * - maps-05
     - model, top
     - directed search for maps that lose a window
     -
     -
     -
     -
     -
     - at five sets, legal maps lose a window through four windows in
       flight, 25 entries and the order queue, in the model and in the RTL;
       the queue overflows on ``places44_overflows``; ``sets3_loses`` and
       ``sets4`` lose one with three and four sets
     - maps-05.rst
   * - maps-06
     - model
     - the study again at five sets
     -
     -
     -
     -
     -
     - 0 lost on 19,166 maps; 24 entries lose windows on 209 with the slower
       merge (``study/entries24_slow``)
     - maps-06.rst
   * - synth-03
     - lane, top
     - synthesis to GDS, five coefficient sets
     - +38.0 (lane), +8.6 (top)
     - 0
     - +9.6 (lane), +5.8 (top)
     - 0
     - 0
     - 66,605 and 48,327 cells; dies 23,536 and 235,853 um2
     - synth-03-five-sets.rst
   * - route-top-16
     - top
     - GDS
     - -12.5, then +8.6
     - -29.3, then 0
     - +7.1, then +5.8
     - 0
     - 0
     - each east and west port's buffer moved beside its pin; 39 slew
       misses to none
     - route-top-16.rst
   * - signoff-lane-07
     - lane
     - whole sign-off, every mode, release 1.1 with five sets
     - +49.4
     -
     - +9.4
     -
     - 0
     - SIGNOFF OPEN on the outline goal alone (pending); 31.70 mW, drop
       0.242%, mutants 27 of 30 and 18 of 20 by the own bench
     - signoff-lane-07.rst
   * - signoff-top-06
     - top
     - whole sign-off, every mode, five sets
     - +26.5
     -
     - +6.7
     -
     - 0
     - SIGNOFF OPEN on mutants (24 of 30), the outline goal and the lane's
       verdict; drc passes; 281.8 mW, drop 1.197%; two starts at six cores
       stopped for memory
     - signoff-top-06.rst
   * - scripts-05
     - lane, top
     - project scripts on the layouts with five sets
     - +26.1 (flat)
     -
     - +6.7 (flat)
     -
     -
     - every script passes: SLVT 8.39%, idle 4.87%, drop at 1.25 x peak
       1.798%, scan shift through every chain, LMS 8 cycles
     - scripts-05.rst
   * - synth-04
     - lane, top
     - synthesis to GDS, five windows in flight, order queue of 100 places
     - +38.0 (lane), +35.9 (top)
     - 0
     - +9.5 (lane), +9.0 (top)
     - 0 (lane: 19 gcell edges over adjusted capacity at global route)
     - 0
     - 68,881 and 56,645 cells; dies 24,354 and 247,830 um2; the top's
       first placement at -180.2 ps, on the distributor's mode and set
       fanouts, which now take copies
     - synth-04-five-windows.rst
   * - maps-07
     - model, top
     - the study and the directed search at five windows in flight
     -
     -
     -
     -
     -
     - 0 lost on the study's maps; the search built legal 50G maps that lose
       a window at 27 slots, which 28 slots hold (``study/slots27_loses50``,
       ``study/windows5_loses50``); both fail in the extra bench on the RTL
     - maps-07.rst
   * - signoff-lane-08
     - lane
     - whole sign-off, every mode, five windows in flight
     - +47.1
     -
     - +9.2
     -
     - 0
     - SIGNOFF OPEN on the outline goal alone (pending); 32.21 mW, drop
       0.259%, mutants 26 of 30 and 18 of 20 by the own bench
     - signoff-lane-08.rst
   * - signoff-top-07
     - top
     - whole sign-off, every mode, five windows in flight
     - +31.4
     -
     - +8.7
     -
     - 0
     - SIGNOFF OPEN on mutants (23 of 30), the outline goal and the lane's
       verdict; drc passes; 288.5 mW, drop 1.192%; 138 min at four cores
     - signoff-top-07.rst
   * - scripts-06
     - lane, top
     - project scripts on the layouts with five windows in flight
     - +16.9 (flat), +31.4 (views)
     -
     - +8.7 (flat)
     -
     -
     - every script passes: SLVT 8.69%, idle 5.43%, drop at 1.25 x peak
       1.814%, scan shift through every chain, LMS 8 cycles
     - scripts-06.rst
   * - release-1.1
     - lane, top
     - release 1.1, marked at e4091ce (RTL 83373b0)
     - +47.1 (lane), +31.4 (top)
     -
     - +9.2 (lane), +8.7 (top)
     -
     - 0
     - the lane's release run fails on the locked outline goal alone, its
       record check passes; the hand-off wrote every view; two legal maps
       still lose a window
     - release-1.1.rst
   * - faults-01
     - top
     - tests and mends of four faults of release 1.1's RTL, the UPF and the
       IR feed points
     -
     -
     -
     -
     -
     - each new test fails on release 1.1's RTL and passes on 00d60a1; the
       first mend of the bridge failed the top's crossing check
     - faults-01.rst
   * - synth-05
     - top
     - synthesis to GDS of release 1.2's top
     - +36.7
     - 0
     - +6.2
     - 0
     - 0
     - 57,136 cells; die 662.256 x 374.76 um, 248,187 um2
     - synth-05-mended.rst
   * - signoff-lane-09
     - lane
     - whole sign-off, every mode, the unchanged lane on a new machine
     - +47.1
     -
     - +9.2
     -
     - 0
     - SIGNOFF OPEN on the outline goal alone; every figure as
       signoff-lane-08
     - signoff-lane-09.rst
   * - signoff-top-08
     - top
     - whole sign-off, every mode, release 1.2
     - +54.0
     -
     - +7.1
     -
     - 0
     - SIGNOFF FAIL on levels (the lane's run older than the bridge's last
       change), open on mutants (24 of 30) and the outline goal; 288.5 mW,
       drop 1.007% at the delivered layout's bumps
     - signoff-top-08.rst
   * - scripts-07
     - lane, top
     - project scripts on release 1.2's layouts
     - +46.0 (flat), +30.7 (views)
     -
     - +7.1 (flat)
     -
     -
     - every script passes: SLVT 8.81%, idle 5.32%, drop at 1.25 x peak
       1.509%, scan shift through every chain, LMS 8 cycles, power intent
     - scripts-07.rst
   * - signoff-lane-10
     - lane
     - whole sign-off, every mode, at release 1.2's RTL and benches
     - +47.1
     -
     - +9.2
     -
     - 0
     - SIGNOFF OPEN on the outline goal alone; every figure as
       signoff-lane-09; the top's levels check alone then reads OPEN
     - signoff-lane-10.rst
   * - release-1.2
     - lane, top
     - release 1.2 (RTL 00d60a1)
     - +47.1 (lane), +54.0 (top)
     -
     - +9.2 (lane), +7.1 (top)
     -
     - 0
     - not signed off: the outline goals at both levels and the top's
       mutants open; the hand-off wrote every view
     - release-1.2.rst
   * - handoff-02
     - lane, top
     - hand-off views with the mended power intent (commit f39caaf)
     - +36.7 (flat)
     -
     - +6.2 (flat)
     -
     -
     - every view written, figures as release 1.2's first hand-off; the
       power intent check passes on the delivered netlist (536 clamps)
     - handoff-02.rst
   * - maps-08
     - model, top
     - 28 sample slots: the map cases, the study and the directed search
     -
     -
     -
     -
     -
     - five legal 50G maps that lose a window with 27 slots lose none with
       28, in the model and on the RTL; no loss in 245,328 maps of the
       searches at 28 slots in both modes
     - maps-08.rst
   * - synth-06
     - lane, top
     - synthesis to GDS of both levels with 28 sample slots
     - +31.8 (lane), +58.3 (top)
     - 0
     - +9.5 (lane), +7.0 (top)
     - 0 (lane), 1 (top)
     - 0
     - 71,672 and 57,122 cells; dies 24,811 and 251,932 um2; the top's eco
       stage inserted 1,054 hold buffers
     - synth-06-28-slots.rst
   * - signoff-lane-11
     - lane
     - whole sign-off, every mode, 28 sample slots
     - +40.0
     -
     - +9.4
     -
     - 0
     - SIGNOFF OPEN on the outline goal alone; 32.25 mW, drop 0.256%,
       mutants 26 of 30
     - signoff-lane-11.rst
   * - signoff-top-09
     - top
     - whole sign-off, every mode, 28 sample slots, three cores
     - +73.5
     -
     - +7.0
     -
     - 0
     - SIGNOFF OPEN on mutants (23 of 30), the outline goal and levels (the
       lane's open verdict); 288.3 mW, drop 1.055%; three earlier starts
       stopped (stale feed points, then twice for want of memory at four
       cores)
     - signoff-top-09.rst
   * - scripts-08
     - lane, top
     - project scripts on release 1.3's layouts
     - +39.4 (flat), +73.5 (views)
     -
     - +7.0 (flat)
     -
     -
     - every script passes: SLVT 9.68%, idle 5.40%, drop at 1.25 x peak
       1.639%, scan shift through every chain (9,105 a lane chain), LMS 8
       cycles, power intent, SRAM edges
     - scripts-08.rst
   * - handoff-03
     - lane, top
     - hand-off views of release 1.3
     - +31.8 (flat)
     -
     - +7.0 (flat)
     -
     -
     - every view written; 298.6 mW, idle 5.38%, drop at 1.25 x peak 1.640%
     - handoff-03.rst
   * - release-1.3
     - lane, top
     - release 1.3 (RTL aca0b10)
     - +40.0 (lane), +73.5 (top)
     -
     - +9.4 (lane), +7.0 (top)
     -
     - 0
     - not signed off: the outline goals at both levels and the top's
       mutants open; no legal map known that loses a window
     - release-1.3.rst
