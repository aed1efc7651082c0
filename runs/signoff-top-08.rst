Top sign-off, eighth run: release 1.2
=====================================

The whole sign-off of the top of release 1.2, in every mode (``func50``,
``func25`` and ``shift``), at commit 00d60a1 on the layout of synth-05, with
the feed points of the delivered layout's bumps::

   signoff run --record -j 4 signoff/mlse_top.toml --out build/signoff/mlse_top

It took 134 min 7 s. The project's scripts (scripts-07) and the hand-off's
views ran beside it::

   SIGNOFF FAIL mlse_top (not signed off): 26 passed; failed: levels; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but three. The mutant check and the goal on
``die_area_um2`` (release 1.0's outline) are open on their pending rows.
The levels check failed, since the lane's run that it read (signoff-lane-09)
was older than the bridge's last change, and the lane's configuration names
the top's RTL for the benches that reach the lane through the top::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mlse_lane: build/signoff/mlse_lane/report.json says OPEN, but changed since: rtl/mlse_ahb_bridge.sv

The lane was then signed off again at the same commit (signoff-lane-10),
and the levels check alone read its verdict (below).

An earlier start of this run, on the layout of the bridge's first mend
(commit 5b9a470), was stopped after five minutes, when its crossing check
failed on the raw resets reaching the bridge's ``hclk`` registers through the
request toggle's asynchronous clear (run record faults-01).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-07 (release 1.1)
     - signoff-top-08 (release 1.2)
   * - setup at SS, every mode
     - +31.4 ps
     - +54.0 ps (the distributor's ``held_full_rate[10]`` to
       ``ready_long[0]``); the lane clock's minimum period +38.0 ps
   * - hold at FF, every mode
     - +8.7 ps
     - +7.1 ps (the merge's ``mac_data_n[23]`` to the scan input of
       ``granule[6][24]``)
   * - power at the workload
     - 288.5 mW
     - 288.5 mW (each lane at the 32.21 mW of its own run)
   * - static drop, top's share 2.1%
     - 1.023% (``VDD``), 1.192% (``VDD_SW``), 0.991% (``VSS``), at
       release 1.0's bump sites
     - 0.919% (``VDD``), 0.946% (``VDD_SW``), 1.007% (``VSS``, 7.05 mV),
       at the 13 x 8 bumps of the delivered layout
   * - decided bits a cycle, 50G and 25G
     - 48 and 24
     - 48 and 24
   * - cells at synthesis, placed cells
     - 56,637, 84,487
     - 57,128 (57,136 by the synthesis log of synth-05), 82,324
   * - mutants over all modules, own bench alone
     - 23 of 30 (76.7%)
     - 24 of 30 (80.0%)
   * - control mutants, own bench alone
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - coverage, lines and branches, own bench alone
     - 98.4% and 96.3%
     - 98.6% and 96.5% (98.6% and 96.6% with the extra benches)
   * - drc
     - passes, 510 of 2,546 windows drawn
     - passes, 510 of 2,546 windows drawn

Lines from the report::

   PASS  crossings    10 of 10 items passed, 212 s
   PASS  bench        16 of 16 items passed, 1738 s
   PASS  slack        63 of 63 items passed, 2011 s
   PASS  ir           3 of 3 items passed, 2793 s
   OPEN  mutants      1 of 2 items passed, 5938 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys exited with -9: 9. Executing OPT_MERGE pass (detect identical cells).
   PASS  drc          3 of 3 items passed, 8013 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.4819e+05 (at most 2.2396e+05) [open: ...]

The goal's pending row still gave release 1.1's outline when the run read
it; it now gives release 1.2's.

Mutants
-------

The draw moved little. The part of ``offsets`` added after release 1.1 catches
mutant 5 (a bit of a sample of lane 7's slot 1, as read port 3 reads it), and
control mutant 109 is now a case match of lane 5's LMS level update, which
``coefficients`` catches. The survivors over all modules are 1, 6, 7, 17, 24
and 29, the mutations of signoff-top-07 with the same numbers: 1 has no test,
6, 7, 17 and 24 are the mutations proved to change no output with three sets
(proofs-03, not proved again), and 29 changes no port while a lane always
finds an empty set (not proved). In control logic 91 (the drain count of lane
5's controller) and 98 (lane 3's placing stage) survive.

Levels after the lane's new run
-------------------------------

After signoff-lane-10, at this commit, the levels check alone read the
lane's open verdict::

   signoff run -j 4 signoff/mlse_top.toml --only levels --out build/signoff/top_levels

   OPEN  levels       0 of 1 items passed, 32 s
           fail mlse_lane: build/signoff/mlse_lane/report.json says OPEN [open: listed at the block's level]

Every check of signoff-top-08 has then passed or is open on a pending row
or on the lane's verdict. The top's whole run was not made again.
