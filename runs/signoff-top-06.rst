Top sign-off, sixth run: five coefficient sets
==============================================

The whole sign-off of the top with five coefficient sets, in every mode
(``func50``, ``func25`` and ``shift``), in the clean clone of signoff-lane-07
pulled to commit 2beacbc, on the layouts of synth-03 and route-top-16 (the
clone's top DEF has the same SHA-256 as the one of route-top-16)::

   signoff run --record -j 4 signoff/mlse_top.toml --out build/signoff/mlse_top

It took 105 min 40 s. Two earlier starts of the same run at six cores were
stopped by the kernel for want of memory, 16 and 18 minutes in: the run
itself held 15 GB, two synthesis sessions of its checks 13.7 GB each, and its
bench builds and other work on the machine the rest of 47.5 GB. The Makefile
now gives the top's whole run four cores::

   SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but three, each open on a pending row or on the lane's
verdict: the mutant check (below), the goal on ``die_area_um2`` (release
1.0's outline) and levels, which reads the lane's open verdict of
signoff-lane-07. The drc check passed on the release 1.1 top for the first
time (signoff-top-05 had been stopped in it).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-04 (release 1.0)
     - signoff-top-06 (five sets)
   * - setup at SS, every mode
     - +44.0 ps
     - +26.5 ps
   * - hold at FF, every mode
     - +5.2 ps
     - +6.7 ps
   * - power at the workload
     - 273.0 mW
     - 281.8 mW (each lane at the 31.70 mW of signoff-lane-07)
   * - worst static drop
     - 1.036% on ``VDD_SW``
     - 1.197% on ``VDD_SW`` (8.38 mV), against the top's share of 2.1%
   * - decided bits a cycle, 50G and 25G
     - 48 and 24
     - 48 and 24
   * - cells at synthesis, placed cells
     - 41,002, 62,985
     - 48,319, 75,163
   * - mutants over all modules, own bench alone
     - 24 of 30 (80.0%)
     - 24 of 30 (80.0%)
   * - control mutants, own bench alone
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - coverage, lines and branches, own bench alone
     - 98.1% and 95.7%
     - 98.5% and 96.3%
   * - drc
     - passes
     - passes, 489 of the die's 2,442 windows drawn
   * - goal ``die_area_um2`` (at most 223,961)
     - 223,960.46, passes
     - 235,853.08, open (pending, synth-03)

Lines from the report::

   PASS  bench        16 of 16 items passed, 1781 s
   PASS  gatesim      24 of 24 items passed, 2129 s
   PASS  sdc          30 of 30 items passed, 3230 s
   OPEN  mutants      1 of 2 items passed, 5262 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 6320 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail mlse_lane: build/signoff/mlse_lane/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.3585e+05 (at most 2.2396e+05)

Mutants
-------

The survivors over all modules are 1, 6, 7, 16, 23 and 28, with the numbers
and changes of the draw with three sets (``make ci`` at commit 29438d5). Mutants 6, 7, 16 and
23 are the mutations that proofs-03 proved to change no output on the
netlist with three sets; they were not proved again with five. Mutant 28 (an
empty set of lane 5's copy in the distributor taken as set 0) was caught by
the new part of ``capacity`` on the netlist with three sets, where lane 5 then
finds no empty set. With five sets the lane always finds one, so the
distributor's wrong record changes no port in that part, and no test for it
is known. Mutant 1 (the lost flag of the merge's seventh granule) was caught
by ``rail`` with three sets, where 11 windows were lost; with five sets the
same run loses 7 and no lost word reaches that granule. In control logic the
survivors are 91 and 99, with the reasons of the verification plan, and 109
(bit 7 of the distributor's stage-2 select inverted in the detector-free
loop), which is new and has no test.

The pending row now gives these figures. The top stays at 80% of its draw,
against 85%.

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed top with five coefficient sets a lane
