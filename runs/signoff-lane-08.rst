Lane sign-off, eighth run: five windows in flight
=================================================

The whole sign-off of the release 1.1 lane with five windows in flight, six
coefficient sets, 27 sample slots and 26 decision entries, in every mode
(``func`` and ``shift``), in a clone of the repository reset to commit
2837100 with no local change and its build folder kept from earlier runs
(``make signoff-mlse_lane``, which built the lane again, since its inputs
changed, and ran ``signoff run --record -j 8
signoff/mlse_lane.toml``; 33 min 41 s, the build included). The clone's lane
DEF has the same SHA-256 as the one of synth-04::

   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the goal on ``die_area_um2``, which holds release
1.0's outline and stays open on its pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-05 (release 1.0)
     - signoff-lane-07 (five sets)
     - signoff-lane-08 (five windows)
   * - setup at SS (``func``)
     - +32.2 ps
     - +49.4 ps
     - +47.1 ps (an equalizer's partial sum)
   * - hold at FF
     - +9.6 ps
     - +9.4 ps
     - +9.2 ps
   * - power at the workload
     - 30.84 mW
     - 31.70 mW
     - 32.21 mW (internal 20.38, switching 7.44, leakage 0.39)
   * - drop on ``VDD``
     - 0.244%
     - 0.242%
     - 0.259% (1.82 mV), against the lane's share of 0.3%
   * - cells at synthesis, size check
     - 63,152
     - 66,603
     - 68,879, of at most 91,500 (61,000 planned)
   * - placed cells, utilization
     -
     - 75,761, 63.1%
     - 78,655, 63.1%
   * - mutants over all modules, own bench alone
     - 28 of 30 (93.3%)
     - 27 of 30 (90.0%)
     - 26 of 30 (86.7%); 27 with the top's benches
   * - control mutants, own bench alone
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - coverage, lines and branches, own bench alone
     - 99.0% and 96.5%
     - 99.8% and 97.5%
     - 99.8% and 97.2% (100% and 97.5% with the top's benches)
   * - goal ``die_area_um2`` (at most 22,520)
     - 22,519.45, passes
     - 23,535.6, open
     - 24,354.4, open (pending, synth-04)

Lines from the report::

   PASS  slack        36 of 36 items passed, 772 s
   PASS  bench        15 of 15 items passed, 995 s
   PASS  coverage     3 of 3 items passed, 1246 s
   PASS  gatesim      24 of 24 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1674 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/mlse_coef_store.sv:243: u_store.writeback stuck at 1 in 'writeback & write_chosen[k]', in the logic of u_store.set_writing
           note: survivor 3 (all): rtl/mlse_viterbi.sv:65: rst_n_q stuck at 1 as the condition of 'pair_index <= '0;', in the logic of g_detector[2].u_viterbi.pair_index
           note: survivor 16 (all): rtl/mlse_lane_ctrl.sv:448: u_ctrl.drain[8] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 5)
   PASS  ir           2 of 2 items passed, 1793 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24354 (at most 22520) [open: release 1.1 outline 155.52 x 156.6 um, ...]

The draw moved with the RTL again. Survivors 3 and 16 are the mutations of
signoff-lane-07's 2 and 15 (detector 2's pair index reset and bit 3 of
detector 1's drain count), with the reasons of the verification plan. The new
survivor 2 marks a set as writing back whenever the store chooses it for a
write-back, whether or not the write-back is granted in that cycle. No run of
the lane bench tells the two apart with six sets. No test or proof was made
for it. One mutant was
proved equivalent by the command and replaced, and one is caught only by the
top's benches. The control survivors are 96 and 98, the reset value of the
drain count and the reset term of a sample slot's clock gate, as in
signoff-lane-07.

The record figures went to ``runs/signoff.csv`` with this run.

.. image:: pictures/lane-final.png
   :width: 400
   :alt: routed release 1.1 lane with five windows in flight, M4 to M6
