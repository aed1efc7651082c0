Release 1.3
===========

Release 1.3 is the RTL frozen at aca0b10 with both levels laid out anew by
the flow at that commit (synth-06), and the runs below. It gives each lane 28
sample slots, one more than releases 1.1 and 1.2, which removes the windows
that five legal 50G maps at the minimum gap lose with 27 (maps-08). It adds
no feature and changes nothing else in the RTL. Neither level is signed off: both are open on their goals on die area, whose
locked values are release 1.0's outlines, and the top on its mutant check.
No legal map is known that loses a window.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
     - time
   * - maps-08
     - 66395a9 (27 slots), aca0b10 to 312499a
     - ``tests/bench.sh``, ``tests/map_condition.sh``, ``tests/study.sh``,
       ``tests/bound_search.py``
     - the five maps fail with 27 slots and pass with 28; every run of both
       benches, the map condition and the study pass at 28; no loss in
       245,328 maps of the searches
     - about 2 hours of searches on up to seven cores
   * - synth-06
     - aca0b10
     - ``make lane top``
     - every target of the final checks met
     - 8 min 19 s
   * - signoff-lane-11
     - aca0b10
     - ``signoff run --record -j 8 signoff/mlse_lane.toml``
     - SIGNOFF OPEN, 27 checks passed, open on the outline goal alone
     - 26 min 52 s
   * - signoff-top-09
     - 796f660 (layouts of aca0b10, feed points of 64657b4)
     - ``signoff run --record -j 3 signoff/mlse_top.toml``
     - SIGNOFF OPEN, 26 checks passed; open on mutants (23 of 30), the outline goal and levels (the lane's open verdict)
     - 155 min 7 s
   * - scripts-08
     - 796f660
     - the targets of ``PROJECT_SCRIPTS`` and ``make sram-edges``
     - every script passes
     - about 30 min, partly beside the top's run
   * - handoff-03
     - 64657b4
     - the targets of ``make handoff-views`` but the drop maps, then the
       drop maps once the top's whole run had written its drop files
     - every view written, no error
     - 25 min 6 s, then 49 s

All of them ran in one checkout with its build folder kept between them.
The top's whole run was started three times before signoff-top-09: once at
59942ce, stopped by hand after three minutes when the bump feed points were
found to be those of release 1.2's outline (64657b4 writes them from the new
layout), and twice at 64657b4 with four cores, each stopped by the kernel
for want of memory 16 minutes in (the first with the top's scan shift check
and the hand-off views beside it, the second with only small runs beside
it). The top's run now takes three cores (796f660).

The test command's run (``.ci/run``) on a clean clone of commit 1108e7f,
whose code is that of 796f660, with an empty home folder, passed in 42 min
47 s with no other run beside it, the top's mutant check open on its pending
row with 23 of 30 and every other part passing, the power intent check on
the synthesized top among them. The commits after it change only run
records, documents and the reasons of pending rows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, every mode
     - +40.0 ps
     - +73.5 ps
   * - hold at FF, every mode
     - +9.4 ps
     - +7.0 ps
   * - flat timing (scripts-08)
     - setup +39.4 ps (+73.5 ps with the lanes' views), hold +7.0 ps over
       both levels
     -
   * - power at the workload
     - 32.25 mW (lane bench ``workload``)
     - 288.3 mW (eight lanes and the spine)
   * - static drop
     - 0.256% against the lane's 0.3%
     - 1.055% on ``VDD_SW`` against the top's 2.1%; both levels at 1.25
       times the peak 1.639%, against 3%
   * - die area (locked goal)
     - 24,811.43 um2 (22,520), pending
     - 251,931.90 um2 (223,961), pending
   * - mutants, own bench alone
     - 26 of 30 (86.7%); control 18 of 20 (90%)
     - 23 of 30 (76.7%); control 18 of 20 (90%)
   * - coverage, own bench alone
     - 99.8% of lines, 97.2% of branches
     - 98.6% of lines, 96.5% of branches
   * - hand-off (handoff-03), the router's extraction
     - +31.8 ps setup, +9.5 ps hold
     - +31.8 ps flat (+58.3 ps with the views), +7.0 ps hold; 298.6 mW and
       16.1 mW (5.38%); drop 1.640% at most at 1.25 times the peak

What stays open
---------------

- The goals on die area of both levels hold release 1.0's outlines in the
  locked limits; release 1.3's outlines are pending rows (lane 24,811 um2,
  top 251,932 um2).
- The top's own bench catches 23 of 30 mutants, against 85%; survivors 1,
  5, 6, 7, 17, 24 and 29 and control survivors 91 and 98 (signoff-top-09).
  Survivor 5 is new in this draw and has no test.
- The weaknesses that the README lists.
