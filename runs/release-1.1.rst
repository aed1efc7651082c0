Release 1.1
===========

Release 1.1 is the RTL frozen at 83373b0, laid out by the flow at commit
2837100, with the runs below. It removes the windows that release 1.0 loses
on the design review's maps RV-1 and RV-3 and on long runs of 513- and
1,537-symbol payloads, and the single-bit decision errors of lms-01. It does
not reach its goal of no lost window on every legal map: after three changes
of the lane resources (maps-03 with maps-04, maps-06, maps-07) the directed
search still builds legal 50G maps that lose a window, and two of them are
listed misses (``make map-misses``). Neither level is signed off: both are
open on their goals on die area, whose locked values are release 1.0's
outlines, and the top on its mutant check.

Resource changes
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - release 1.0
     - first change (maps-03)
     - second (maps-06)
     - third, released (maps-07)
   * - windows in flight a lane
     - 3
     - 4
     - 4
     - 5
   * - coefficient sets a lane
     - 2
     - 3
     - 5
     - 6, the closed bound ``W + 1``
   * - sample slots a lane
     - 26
     - 26
     - 26
     - 27
   * - decision entries a lane
     - 24
     - 25
     - 25
     - 26
   * - order queue places (records)
     - 52 (48)
     - 44 (40)
     - 44 (40)
     - 100 (96), a burst admitted at its first window
   * - legal maps found to lose a window
     - RV-1, RV-3, long runs
     - ``sets3_loses`` (maps-05)
     - ``windows4_loses50``, ``windows4_loses25``,
       ``entries25_slots26_loses``, ``places44_drops``,
       ``places44_overflows`` (maps-05)
     - ``slots27_loses50``, ``windows5_loses50`` (maps-07), which 28 slots
       hold

Each change was made for maps that the one before lost a window on, and each
of those maps passes on the released RTL in the sign-off's extra bench. The
third change also fixed a fault of the design against its specification: the
distributor wrote a record for windows decided with the order queue full,
which overflowed the queue on ``places44_overflows``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
     - time
   * - signoff-lane-08
     - 2837100
     - ``make signoff-mlse_lane`` (``signoff run --record -j 8
       signoff/mlse_lane.toml``)
     - SIGNOFF OPEN, 27 checks passed, open on the outline goal alone
     - 33 min 41 s, the build included
   * - signoff-top-07
     - 2837100
     - ``signoff run --record -j 4 signoff/mlse_top.toml``
     - SIGNOFF OPEN, 26 checks passed, open on mutants, the outline goal
       and the lane's verdict
     - 138 min 27 s
   * - scripts-06
     - 2837100
     - the targets of ``PROJECT_SCRIPTS``
     - every script passes
     - 26 min
   * - release run of the lane
     - e4091ce
     - ``make signoff-mlse_lane SIGNOFF_FLAGS_mlse_lane=--release``
     - SIGNOFF FAIL, 28 checks passed, the record's among them; failed on
       the outline goal alone, which a release run cannot leave open
     - 27 min 2 s
   * - hand-off
     - e4091ce
     - ``make handoff``, on the layouts and runs above
     - every view written, no error
     - 28 min with ``make handoff-views handoff-timing``, then 15 s

All of them ran in one clone of the repository, at commit 2837100 for the
whole runs and the scripts and at e4091ce for the release run and the
hand-off, with its build folder kept between them. The commits between
2837100 and e4091ce add run records, the record figures, documents, the
listed misses' make target and pending rows; they change no RTL, constraint,
flow script or bench, and the layouts were not rebuilt. The top's release
run was not made: a release run allows nothing open, and the top has three
open items, one of them the locked outline.

Lines from the lane's release run::

   PASS  bench        15 of 15 items passed, 748 s
   PASS  coverage     3 of 3 items passed, 1017 s
   PASS  record       15 of 15 items passed, 0 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24354 (at most 22520) [open: release 1.1 outline 155.52 x 156.6 um, ...]
   SIGNOFF FAIL mlse_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those of signoff-lane-08 in
``runs/signoff.csv`` and found every one within 2%.

Lines from the top's record run::

   OPEN  mutants      1 of 2 items passed, 6352 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 8282 s
   SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Hand-off
--------

``make handoff-views handoff-timing`` started in the clone while the lane's
release run was still going, and ``make handoff`` then found every view
written and wrote none again. The lane's drop maps read the lane's drop
files while the release run was writing them anew; their figures equal those
of signoff-lane-08 (0.259% and 0.200%). The GDS is the layout with the SRAM
cells left empty, as sign-off judged it. From its summaries:

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - lane timing, ``func``
     - +38.0 ps setup at SS, +9.5 ps hold at FF (the router's extraction)
   * - top timing, ``func50``, flat
     - +15.2 ps setup at SS (+29.7 ps with the lanes' views), +9.0 ps hold
       at FF
   * - power at the workload and at idle, TT
     - 301.1 mW and 16.3 mW of standard cells (5.41%), SRAMs left out
   * - drop at 1.25 times the peak, both levels
     - 1.602% (``VDD``), 1.814% (``VDD_SW``), 1.489% (``VSS``), against 3%

The router's extraction of the top gives its flat setup 1.7 ps below
sign-off's flat figure of scripts-06; both name the path from
``smp_data[164]`` to the distributor's ``west_data[164]``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, every mode
     - +47.1 ps
     - +31.4 ps
   * - hold at FF, every mode
     - +9.2 ps
     - +8.7 ps
   * - flat timing (scripts-06)
     - setup +16.9 ps (+31.4 ps with the lanes' views), hold +8.7 ps over
       both levels
     -
   * - power at the workload
     - 32.21 mW (lane bench ``workload``)
     - 288.5 mW (eight lanes and the spine)
   * - static drop
     - 0.259% against the lane's 0.3%
     - 1.192% on ``VDD_SW`` against the top's 2.1%; both levels at 1.25
       times the peak 1.814%, against 3%
   * - die area (locked goal)
     - 24,354.43 um2 (22,520), pending
     - 247,829.44 um2 (223,961), pending
   * - mutants, own bench alone
     - 26 of 30 (86.7%); control 18 of 20 (90%)
     - 23 of 30 (76.7%); control 17 of 20 (85%)
   * - coverage, own bench alone
     - 99.8% of lines, 97.2% of branches
     - 98.4% of lines, 96.3% of branches

What stays open
---------------

- No lost window on a legal map: ``study/slots27_loses50`` and
  ``study/windows5_loses50`` lose a window in the model and in the RTL; 28
  slots hold both in the model. The windows in flight, the slots, the
  decision entries and the order records have no closed bound (maps-07).
- The top's mutants: 23 of 30 by its own bench, against 85%. Survivors 6, 7,
  17 and 24 make the mutations proved to change no output with three sets
  (proofs-03) and were not proved again; 29 changes no port while a lane
  always finds an empty set, not proved; 1 and 5 have no test in the run,
  nor do 91, 98 and 109 in control logic.
- Both outline goals hold release 1.0's figures in the locked limits.
- No run fills the order queue of 100 places, so its admission rule is
  reached by no run.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 9ee38a6, with an empty home folder,
passed in 40 min 17 s (``real 40m16.729s``). That commit adds to e4091ce
run records, documents and the part of ``offsets`` for the top's mutant 5.
The top's mutant check in it reads ``24 of 30 caught`` with the pending row,
one more than the whole run, since the new part catches 5; control stays at
17 of 20. The lane's reads 26 of 30 by its own bench and 18 of 20.

