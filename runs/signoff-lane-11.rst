Lane sign-off, eleventh run: 28 sample slots
============================================

The lane's whole run on the layout of synth-06, at commit aca0b10 (28 sample
slots a lane), with the top's RTL and benches of that commit in its extra
benches::

   signoff run --record -j 8 signoff/mlse_lane.toml --out build/signoff/mlse_lane

It took 26 min 52 s, with directed searches of the reference model running
beside it on five to seven cores for its first 20 minutes::

   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal on die area is open on its pending row: the outline is 24,811 um2
against release 1.0's locked 22,520. The run quoted the row as it stood at
aca0b10, with release 1.2's outline; commit 59942ce gave the row this
layout's outline, and changed no input of the lane's run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-10 (27 slots)
     - this run (28 slots)
   * - setup at SS, every mode
     - +47.1 ps
     - +40.0 ps (a detector's equalizer, partial sum to output)
   * - hold at FF, every mode
     - +9.2 ps
     - +9.4 ps (a sample register to a slot register's scan input)
   * - power at the workload, TT
     - 32.21 mW
     - 32.25 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.259%, 0.200%
     - 0.256%, 0.204% (at most 0.3%)
   * - synthesized cells, as recorded
     - 68,879
     - 71,670 (71,572 buffers and ties aside, at most 91,500; 61,000
       planned)
   * - die area
     - 24,354 um2
     - 24,811 um2 (locked goal 22,520, pending)
   * - mutants, own bench alone
     - 26 of 30 (86.7%), control 18 of 20
     - 26 of 30 (86.7%), control 18 of 20 (90%)
   * - coverage, own bench alone
     - 99.8% of lines, 97.2% of branches
     - 99.8% of lines, 97.2% of branches

The survivors are those of signoff-lane-10: 2 (the coefficient store's
write-back term), 3 (a Viterbi detector's pair index reset) and 16 (a bit of
the controller's drain count), and 96 and 98 in control logic. With the top's
benches 27 of 30 are caught and one more is proved equivalent by the command
(90%). The drc check ran the deck on 52 of the die's 256 windows, none over
an SRAM, so ``make sram-edges`` still stands in along the SRAMs' pin edges.

Not run: the lane's release run, since a release run allows nothing open.
