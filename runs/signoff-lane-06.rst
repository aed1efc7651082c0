Lane sign-off, sixth run: release 1.1
=====================================

The first whole sign-off of the release 1.1 lane, in every mode (``func``
and ``shift``), at commit 891927f, on the layout of route-top-15 and
synth-02 (``make signoff-mlse_lane``, which runs ``signoff run --record -j 8
signoff/mlse_lane.toml``; 31 min 39 s)::

   SIGNOFF FAIL mlse_lane (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the goals passed. The goal on ``die_area_um2`` still holds
release 1.0's outline (22,520 um2), and the release 1.1 outline is 23,172
um2. Its pending row was added to ``signoff/pending`` two minutes after this
run had read the list, so the run failed it instead of leaving it open. A run
of ``--only goals`` afterwards reads the row and ends open on it. The whole
run was not repeated for that.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-05 (release 1.0)
     - signoff-lane-06 (release 1.1)
   * - setup at SS (``func``)
     - +32.2 ps
     - +35.0 ps
   * - hold at FF
     - +9.6 ps
     - +8.4 ps
   * - power at the workload
     - 30.84 mW
     - 31.58 mW (internal 20.01, switching 7.17, leakage 0.40)
   * - drop on ``VDD`` and ``VSS``
     - 0.244%
     - 0.243% and 0.247% (1.73 mV), against the lane's share of 0.3%
   * - cells at synthesis, size check
     - 63,152
     - 65,327, of at most 91,500 (61,000 planned)
   * - mutants over all modules, own bench alone
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
   * - control mutants, own bench alone
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - coverage, lines and branches, own bench alone
     - 99.0% and 96.5%
     - 99.8% and 97.5%
   * - goal ``die_area_um2`` (at most 22,520)
     - 22,519.45, passes
     - 23,172.4, fails (pending, synth-02)

Lines from the report::

   PASS  bench        15 of 15 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1489 s
   PASS  power        3 of 3 items passed, 1609 s
   PASS  mutants      2 of 2 items passed, 1678 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1710 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 23172 (at most 22520)

The power is 2.4% above release 1.0's on the same bench run, against 3.4%
more cells at synthesis. The parts were not compared one by one.

The mutant draw is new, since the RTL changed. Its survivors are 2 and 97,
which release 1.0 left too and which the verification plan explains, and
three new ones in the lane controller: 15 (bit 3 of the drain count of
record 8 held at 1), 30 (record 2's start flag held at 1) and 95 (a bit of
the drain count's reset value inverted). They have no test yet.

The record figures went to ``runs/signoff.csv`` with this run, and replace
release 1.0's. Release 1.0's own figures stay at its commit, which a release
run of release 1.0 reads.

.. image:: pictures/lane-final.png
   :width: 400
   :alt: routed release 1.1 lane, M4 to M6
