Release 1.0
===========

Release 1.0 is the RTL frozen at 683c804, laid out by the flow at commit
d53df62. The lane is signed off by a release run. The top is not: its
whole run ends SIGNOFF OPEN on the mutant check alone, where one survivor
(29) is neither caught nor proved.

Runs
----

Every run below began from a clean clone of the repository with an empty
build folder. The layouts that each clone built have the same DEF and
netlist SHA-256 as route-lane-03 and route-top-14, and ``strmcmp`` finds no
difference between the GDS files.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
     - time
   * - signoff-lane-05
     - 5c8fa69
     - ``signoff run --record -j 8 signoff/mlse_lane.toml``
     - SIGNOFF PASS, 28 checks
     - 29 min
   * - release run of the lane
     - 569cb3f
     - ``make signoff-mlse_lane SIGNOFF_FLAGS_mlse_lane=--release``
     - SIGNOFF PASS, 29 checks, the record's among them
     - 30 min, the build included
   * - signoff-top-04
     - d53df62
     - ``signoff run --record -j 6 signoff/mlse_top.toml``
     - SIGNOFF OPEN, 28 checks passed, open on mutants alone
     - 75 min
   * - hand-off
     - d53df62
     - ``make handoff``, on the layouts and whole runs above
     - every view written, no error
     - see below
   * - scripts-04
     - 5c8fa69
     - the project's scripts (``project-scripts`` of ``make signoff``)
     - every script passes
     - 20 min

The commits between 5c8fa69 and d53df62 change no RTL, constraint, flow
script or bench of the lane. They add the record rows, the pending row's
text, the Makefile's per-level flags, the proof records and the release 1.1
study of the reference model, whose default parameters leave the benches'
results unchanged (the lane and top bench checks passed on it with the same
figures).

The first attempt at ``make signoff SIGNOFF_FLAGS_mlse_lane=--release``
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, because the Makefile passed
``--record`` with ``--release``. The Makefile now leaves ``--record`` out of
a release run, and the record runs were made by themselves first. So the
release is not one ``make signoff``: the lane's release run, the top's
record run and the hand-off ran as three commands. The top's release run was
not made, since a release run fails on any pending item and the top's
pending row is a listed miss, not a fault of the command.

Lines from the lane's release run::

   PASS  bench        14 of 14 items passed, 524 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  gatesim      22 of 22 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  ir           2 of 2 items passed, 1395 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mlse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from the top's record run::

   OPEN  mutants      1 of 2 items passed, 3376 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4498 s
   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, every mode
     - +32.2 ps
     - +44.0 ps
   * - hold at FF, every mode
     - +9.6 ps
     - +5.2 ps
   * - flat timing (scripts-04)
     - setup +32.2 ps, hold +5.2 ps over both levels
     -
   * - power at the workload
     - 30.84 mW (lane bench ``workload``)
     - 273.0 mW (eight lanes and the spine)
   * - static drop
     - 0.244% against the lane's 0.3%
     - 1.036% on ``VDD_SW`` against the top's 2.1%; both levels at 1.25
       times the peak 1.600%, against 3%
   * - die area (goal)
     - 22,519.45 um2 (22,520)
     - 223,960.46 um2 (223,961)
   * - mutants, own bench alone
     - 28 of 30 (93.3%); control 18 of 20 (90%)
     - 24 of 30 (80.0%); control 16 of 20 (80%)
   * - coverage, own bench alone
     - 99.0% of lines, 96.5% of branches
     - 98.1% of lines, 95.7% of branches

Hand-off
--------

``make handoff`` in the top's record checkout wrote every view that the
integration notes list into ``build/handoff``. Its views, netlists, SPEF,
constraints and timing were written at the start of that checkout (a first
``make handoff`` that stopped at the missing whole runs), and the power,
idle power and drop maps once signoff-lane-05 and signoff-top-04 were in;
make reruns a view only when its inputs' content changes. The GDS is the
layout with the SRAM cells left empty, as sign-off judged it. From its
summaries:

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - lane timing, ``func``
     - +24.0 ps setup at SS, +9.6 ps hold at FF (the router's extraction)
   * - power at the workload and at idle, TT
     - 271.5 mW and 12.9 mW of standard cells (4.73%), SRAMs left out
   * - drop at 1.25 times the peak, both levels
     - 1.557% (``VDD``), 1.599% (``VDD_SW``), 1.500% (``VSS``), against 3%

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit d9761ff, with an empty home folder,
passed in 38 min 11 s (``real 38m11.389s``). The top's mutant check in it
reads ``OPEN mutants 1 of 2 items passed`` with the pending row, as in the
whole run. The commits after d9761ff add run records, the signed-off
figures and documents only.

What stays open at the top
--------------------------

The top's own bench catches 24 of the 30 mutants of its draw (80%, against
85%). Of the six survivors, 6, 7, 17, 23 and 24 are proved to change no
output by the project's miters (proofs-01). The proof of 29 (bit 3 of the
previous set-free time inverted in the distributor) did not end in 3,300 s,
so it stays a plain listed miss in ``signoff/pending`` and the top is not
signed off. The command's own survivor analysis does not finish on the top
(in one run it was stopped for lack of memory), so the miters stand in for
it where they are decided.
