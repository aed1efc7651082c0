Lane sign-off, seventh run: release 1.1 with five sets
======================================================

The whole sign-off of the release 1.1 lane with five coefficient sets, in
every mode (``func`` and ``shift``), from a clean clone of commit f8a4792 with
an empty build folder (``make signoff-mlse_lane``, which builds the lane and
runs ``signoff run --record -j 8 signoff/mlse_lane.toml``; 37 min 5 s, the
build included). The clone's lane DEF has the same SHA-256 as the one of
synth-03. The pending rows were those of commit 2beacbc, pulled into the clone
before the sign-off started::

   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the goal on ``die_area_um2``, which holds release
1.0's outline and stays open on its pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-05 (release 1.0)
     - signoff-lane-06 (three sets)
     - signoff-lane-07 (five sets)
   * - setup at SS (``func``)
     - +32.2 ps
     - +35.0 ps
     - +49.4 ps
   * - hold at FF
     - +9.6 ps
     - +8.4 ps
     - +9.4 ps
   * - power at the workload
     - 30.84 mW
     - 31.58 mW
     - 31.70 mW (internal 20.06, switching 7.26, leakage 0.39)
   * - drop on ``VDD``
     - 0.244%
     - 0.243%
     - 0.242% (1.70 mV), against the lane's share of 0.3%
   * - cells at synthesis, size check
     - 63,152
     - 65,327
     - 66,603, of at most 91,500 (61,000 planned)
   * - placed cells, utilization
     -
     -
     - 75,761, 63.1%
   * - mutants over all modules, own bench alone
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%); 28 with the top's bench
   * - control mutants, own bench alone
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - coverage, lines and branches, own bench alone
     - 99.0% and 96.5%
     - 99.8% and 97.5%
     - 99.8% and 97.5% (100% and 97.8% with the top's benches)
   * - goal ``die_area_um2`` (at most 22,520)
     - 22,519.45, passes
     - 23,172.4, fails
     - 23,535.6, open (pending, synth-03)

Lines from the report::

   PASS  bench        15 of 15 items passed, 1020 s
   PASS  slack        36 of 36 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1431 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  mutants      2 of 2 items passed, 1664 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/mlse_viterbi.sv:65: rst_n_q stuck at 1 as the condition of 'pair_index <= '0;', in the logic of g_detector[2].u_viterbi.pair_index
           note: survivor 15 (all): rtl/mlse_lane_ctrl.sv:448: u_ctrl.drain[8] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 5)
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 23536 (at most 22520) [open: release 1.1 outline 152.928 x 153.9 um, ...]

The draw moved with the RTL. Over all modules the survivors are 2 (the reset
of detector 2's pair index, as in release 1.0) and 15 (bit 3 of detector 1's
drain count held at 1), for which the verification plan gives the reasons;
mutant 20 was proved equivalent by the command and replaced. Mutant 23 (a
case match of detector 1's level adaptation) is caught only by the top's
``coefficients`` run, so the own bench alone catches 27. The control
survivors are 96 (a bit of the drain count's reset value) and 98 (the reset
term of sample slot 25's clock gate), the changes of release 1.1's 95 and 97.
The mutant of the controller's start flag that ``rate25`` now catches (lane
30 of the earlier draw) is not in this draw.

The setup slack gained 14.4 ps on signoff-lane-06 with a placement that the
larger netlist moved. The paths were not compared one by one.

The record figures went to ``runs/signoff.csv`` with this run.

.. image:: pictures/lane-final.png
   :width: 400
   :alt: routed release 1.1 lane with five coefficient sets, M4 to M6
