Lane sign-off, ninth run: the unchanged lane on a new machine
=============================================================

The whole sign-off of the lane of release 1.2, whose RTL and layout are
release 1.1's, in every mode (``func`` and ``shift``), on a new machine with
an empty build folder. ``make lane`` rebuilt the lane from a clean checkout in
3 min 50 s at the figures of synth-04 at every stage, and the run was made at
commit 8a056b1, which holds the mended top RTL of its first form (the lane's
extra benches run the top)::

   signoff run --record -j 8 signoff/mlse_lane.toml --out build/signoff/mlse_lane

It took 39 min 7 s::

   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the goal on ``die_area_um2``, which holds release
1.0's outline and stays open on its pending row. Every recorded figure equals
signoff-lane-08's, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-08 (release 1.1)
     - signoff-lane-09 (release 1.2)
   * - setup at SS (``func``)
     - +47.1 ps
     - +47.1 ps (an equalizer's partial sum)
   * - hold at FF
     - +9.2 ps
     - +9.2 ps
   * - power at the workload
     - 32.21 mW
     - 32.21 mW
   * - drop on ``VDD``
     - 0.259%
     - 0.259% (1.82 mV), against the lane's share of 0.3%
   * - cells at synthesis, placed cells
     - 68,879, 78,655
     - 68,879, 78,655
   * - mutants over all modules
     - 26 of 30 by its own bench, 27 with the top's benches
     - 26 of 30 (86.7%) by its own bench, 27 with the top's benches and
       one proved equivalent by the command
   * - control mutants, own bench alone
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - coverage, lines and branches, own bench alone
     - 99.8% and 97.2%
     - 99.8% and 97.2% (100% and 97.5% with the top's benches)

Lines from the report::

   PASS  bench        15 of 15 items passed, 898 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  slack        36 of 36 items passed, 1518 s
   PASS  mutants      2 of 2 items passed, 1609 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1961 s
   OPEN  goals        0 of 1 items passed, 0 s

The survivors are those of signoff-lane-08: 2, 3 and 16 over all modules,
and 96 and 98 in control logic.

After this run the top's bridge changed again (commit 00d60a1) and the top's
benches gained new parts, which the lane's extra benches run. The lane's RTL,
layout and own bench did not change, and the lane was not signed off again.
