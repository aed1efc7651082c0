Top sign-off, seventh run: five windows in flight
=================================================

The whole sign-off of the top with five windows in flight a lane and the
order queue of 100 places, in every mode (``func50``, ``func25`` and
``shift``), in the clone of signoff-lane-08 at commit 2837100, on the layouts
of synth-04 (the clone's top DEF has the same SHA-256 as the one of
synth-04)::

   signoff run --record -j 4 signoff/mlse_top.toml --out build/signoff/mlse_top

It took 138 min 27 s. The project's scripts (scripts-06) ran beside its last
40 minutes, and the study's model runs beside its first hour::

   SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but three, each open on a pending row or on the lane's
verdict: the mutant check (below), the goal on ``die_area_um2`` (release
1.0's outline) and levels, which reads the lane's open verdict of
signoff-lane-08.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-04 (release 1.0)
     - signoff-top-06 (five sets)
     - signoff-top-07 (five windows)
   * - setup at SS, every mode
     - +44.0 ps
     - +26.5 ps
     - +31.4 ps (``smp_data[164]`` to the distributor's ``west_data[164]``)
   * - hold at FF, every mode
     - +5.2 ps
     - +6.7 ps
     - +8.7 ps
   * - power at the workload
     - 273.0 mW
     - 281.8 mW
     - 288.5 mW (each lane at the 32.21 mW of signoff-lane-08)
   * - worst static drop
     - 1.036% on ``VDD_SW``
     - 1.197% on ``VDD_SW``
     - 1.192% on ``VDD_SW`` (8.34 mV), against the top's share of 2.1%
   * - decided bits a cycle, 50G and 25G
     - 48 and 24
     - 48 and 24
     - 48 and 24
   * - cells at synthesis, placed cells
     - 41,002, 62,985
     - 48,319, 75,163
     - 56,637, 84,487
   * - mutants over all modules, own bench alone
     - 24 of 30 (80.0%)
     - 24 of 30 (80.0%)
     - 23 of 30 (76.7%)
   * - control mutants, own bench alone
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - coverage, lines and branches, own bench alone
     - 98.1% and 95.7%
     - 98.5% and 96.3%
     - 98.4% and 96.3%
   * - drc
     - passes
     - passes, 489 of 2,442 windows drawn
     - passes, 510 of 2,546 windows drawn

Lines from the report::

   PASS  slack        63 of 63 items passed, 1738 s
   PASS  bench        16 of 16 items passed, 1782 s
   OPEN  mutants      1 of 2 items passed, 6352 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys exited with -9: 9. Executing OPT_MERGE pass (detect identical cells).
   PASS  drc          3 of 3 items passed, 8282 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.4783e+05 (at most 2.2396e+05) [open: release 1.1 outline 662.256 x 374.22 um, ...]

Mutants
-------

The draw moved with the RTL. The survivors over all modules are:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - earlier draw
   * - 1
     - the merge's condition that marks a lost window's granule two after
       its first as lost, held at 0
     - 1 of signoff-top-06, no test
   * - 5
     - bit 2 of one sample of lane 7's slot 1, as read port 3 reads it,
       held at 0
     - new
   * - 6
     - a compare of the distributor's early sample bound inverted
     - 6 of signoff-top-06, proved with three sets (proofs-03)
   * - 7
     - lane 4's coefficient fill flag held at 1 at its clear
     - 7 of signoff-top-06, proved with three sets
   * - 17
     - bit 6 of the spine's reset value of ``back_coef_ack``
     - 16 of signoff-top-06, proved with three sets
   * - 24
     - bit 3 of the power controller's state held at 0 where it ends the
       reset step
     - 23 of signoff-top-06, proved with three sets
   * - 29
     - lane 5's short lane choice held at 0 where the distributor gathers
       the chosen lane's empty sets
     - 28 of signoff-top-06, whose reason (a lane always finds an empty
       set) holds with six sets too; not proved

In control logic 91 (the drain count of lane 5's controller), 98 (lane 3's
placing stage) and 109 (the distributor's copy of lane 7's detector free
times, its lane select inverted) survive, as 91, 99 and 109 did. The
command's own equivalence attempt on the survivors ended when the kernel
stopped its synthesis session for want of memory (16.4 GB, logged by the
kernel at about 11:09, in the run's first hour); in signoff-top-06 it did
not finish either. No proof was made of this draw's survivors; 6, 7, 17 and
24 make the same changes as the mutants proved with three sets. The mutant
folder of this run is kept for the tests of the survivors.

The record figures went to ``runs/signoff.csv`` with this run.

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed release 1.1 top with five windows in flight a lane
