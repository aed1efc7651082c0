Release 1.2
===========

Release 1.2 is the RTL frozen at 00d60a1 with the top laid out anew by the
flow at that commit (synth-05) and the lane of release 1.1, with the runs
below. It mends four faults of release 1.1's RTL and two of its hand-off
inputs (faults-01): the AHB bridge's answer to a transfer right after a fabric
reset and its ``HREADYOUT`` in reset, a held write performed again after a
short core reset with a slow ``hclk``, a delimiter that ends after the frame
sync, ``CNT_LOST`` on a rail cut with entries in flight, the UPF's isolation
enable and clamp instances, and the top's IR feed points. It adds no feature.
Its power intent is that of commit f39caaf, which names only the clamps that
the delivered netlist holds (handoff-02).
Neither level is signed off: both are open on their goals on die area, whose
locked values are release 1.0's outlines, and the top on its mutant check.
The legal maps of ``make map-misses`` still lose a window.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
     - time
   * - lane build and signoff-lane-09
     - 8a056b1
     - ``make lane``; ``signoff run --record -j 8 signoff/mlse_lane.toml``
     - SIGNOFF OPEN, 27 checks passed, open on the outline goal alone
     - 3 min 50 s; 39 min 7 s
   * - synth-05
     - 00d60a1
     - ``make top``
     - every target of the final check met
     - 4 min 58 s
   * - signoff-top-08
     - 00d60a1
     - ``signoff run --record -j 4 signoff/mlse_top.toml``
     - SIGNOFF FAIL, 26 checks passed; failed on levels (the lane's run
       older than the bridge's last change), open on mutants and the
       outline goal
     - 134 min 7 s
   * - scripts-07
     - 00d60a1
     - the targets of ``PROJECT_SCRIPTS``
     - every script passes
     - about 35 min in two queues
   * - signoff-lane-10
     - 00d60a1
     - ``signoff run --record -j 8 signoff/mlse_lane.toml``
     - SIGNOFF OPEN, 27 checks passed, open on the outline goal alone; the
       top's levels check alone (``--only levels``) then reads OPEN
     - 37 min 55 s
   * - hand-off
     - 00d60a1
     - the views of ``make handoff-views`` but the drop maps, then the drop
       maps once the top's drop files were written
     - every view written, no error
     - 29 min, then 1 min
   * - handoff-02
     - f39caaf
     - ``make handoff-views`` with the mended power intent, then ``make
       upf-check`` on the delivered top netlist (at 1324740)
     - every view written, every figure as before; the power intent check
       passes
     - 39 min 23 s

All of them ran in one checkout with its build folder kept between them,
handoff-02 in a later checkout with the same build folder. The commits after
00d60a1 add run records, documents, the pending rows and the record figures,
and f39caaf and 1324740 mend the power intent and its check; they change no
RTL, timing constraint, flow script or bench, and the layouts were not
rebuilt. No release run was made: a release run allows nothing open, and
both levels have open items.

The test command's run (``.ci/run``) on a clean clone of commit b579dff,
with an empty home folder, passed in 59 min 30 s (exit 0), the top's mutant
check open on its pending row with 24 of 30. On a clean clone of commit
eda9780, with the mended power intent and its check, it passed in 66 min
14 s (exit 0), with handoff-02 running beside it for its first 39 minutes;
the power intent check on the synthesized top reads 16 strategies and 536
clamps, and the top's mutant check is open as before.

Hand-off
--------

From the hand-off's summaries (the router's extraction for timing, TT for
power):

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - lane timing, ``func``
     - +38.0 ps setup at SS, +9.5 ps hold at FF
   * - top timing, ``func50``, flat
     - +36.7 ps setup at SS, +6.2 ps hold at FF
   * - power at the workload and at idle, TT
     - 301.0 mW and 16.0 mW of standard cells (5.31%), SRAMs left out
   * - drop at 1.25 times the peak, both levels
     - 1.473% (``VDD``), 1.507% (``VDD_SW``), 1.509% (``VSS``), against 3%,
       at the bumps of the delivered layout
   * - UPF
     - the isolation strategies of the four clamp groups of each switched
       lane, with their enables ``clamp_enable[lane - 4][group]`` and the
       536 gates of the delivered netlist; ``dec_head``, which nothing at the
       top reads, is named by none (handoff-02; ``make upf-check`` passes on
       the delivered netlist)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, every mode
     - +47.1 ps
     - +54.0 ps
   * - hold at FF, every mode
     - +9.2 ps
     - +7.1 ps
   * - flat timing (scripts-07)
     - setup +46.0 ps (+30.7 ps with the lanes' views), hold +7.1 ps over
       both levels
     -
   * - power at the workload
     - 32.21 mW (lane bench ``workload``)
     - 288.5 mW (eight lanes and the spine)
   * - static drop
     - 0.259% against the lane's 0.3%
     - 1.007% on ``VSS`` against the top's 2.1%; both levels at 1.25 times
       the peak 1.509%, against 3%
   * - die area (locked goal)
     - 24,354.43 um2 (22,520), pending
     - 248,187.06 um2 (223,961), pending
   * - mutants, own bench alone
     - 26 of 30 (86.7%); control 18 of 20 (90%)
     - 24 of 30 (80.0%); control 18 of 20 (90%)
   * - coverage, own bench alone
     - 99.8% of lines, 97.2% of branches
     - 98.6% of lines, 96.5% of branches

What stays open
---------------

- The goals on die area of both levels hold release 1.0's outlines in the
  locked limits; release 1.2's outlines are pending rows.
- The top's own bench catches 24 of 30 mutants, against 85%; survivors 1, 6,
  7, 17, 24 and 29 and control survivors 91 and 98 (signoff-top-08).
- No lost window on every legal map: ``study/slots27_loses50`` and
  ``study/windows5_loses50`` lose a window (maps-07).
- The weaknesses that the README lists.
