Lane sign-off, every mode (signoff-lane-03)
============================================

The whole sign-off of the lane of route-lane-03, in the modes ``func`` and
``shift``, at commit "Catch a busy flag that ignores the window in progress"
(``signoff run signoff/mlse_lane.toml -j 8 --record``, 41 minutes)::

   figures: bench_decided_bits_per_cycle=48 bench_cycles=5545 bench_decided_bits_per_cycle_25g=24 synth_cells=63152 die_area_um2=22519 core_area_um2=21717 cell_area_um2=12206 wire_length_um=5.8034e+05 power_mw=24.571 period_ns=0.9645 setup_slack_ns=0.032194 hold_slack_ns=0.009551 timed_endpoints=66598 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS mlse_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane is signed off. A first run of the same commit's predecessor was
stopped after its function checks had passed, once the lane bench's
``read_ahead`` run had been added, so that the mutant check would count it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +32.2 ps at SS, hold +9.6 ps at FF, 66,598 endpoints, both modes
   * - gatesim
     - all 12 runs on the synthesized and the final netlist, from three
       random starts and from all ones; the corrected ``scan`` run passes
   * - mutants
     - 26 of 30 (86.7%), control logic 18 of 20 (90%); the design's own bench
       alone catches 80%, the lane bench the rest
   * - coverage
     - 99.4% of lines, 97.1% of branches
   * - power
     - 24.57 mW at the workload, TT, every pin annotated
   * - ir
     - ``VDD`` 0.200%, ``VSS`` 0.180%, against 0.3%
   * - drc
     - 48 of 240 windows, no judged marker
   * - lvs, equiv, rtl, crossings, electrical
     - pass

The record check wrote the lane's 15 figures to ``runs/signoff.csv`` for the
first time, so it compared nothing. The rate at which the design's own bench
catches mutants (80%) is what a release run would judge, and it is under
85%.
