28 sample slots: the map cases, the study and the search
=========================================================

Five legal 50G maps at the minimum gap lose one window each with the 27
sample slots of releases 1.1 and 1.2: ``study/slots27_loses50`` and
``study/windows5_loses50`` of maps-07, and three more, now kept as
``study/slots27_min_gap_a``, ``_b`` and ``_c``. Each begins with 22
1,537-symbol payloads and then runs short payloads and payloads of about 512
symbols at the minimum gap. The lost window is the first of a payload of 510
to 514 symbols. It spans 13 words (first sample at offset 39 or later), and
in the cycle of its decision lanes 0 to 6 would overwrite slots that a
detector of an earlier window in flight has not read (readiness condition 4),
and lane 7, which took the window before, is held by command spacing. On
``windows5_loses50`` three of the lanes have their fifth newest window
running instead. Its 512 or so bits leave as zeros with status 1, and
``CNT_LOST`` counts the window.

The lane now holds 28 slots (commit aca0b10: ``SLOTS`` in the RTL package,
which sizes the lane's sample buffer and control and the distributor's slot
check, and in the reference model). The other resources and the readiness
rule are unchanged, and the LMS loop stays at 8 cycles.

The five maps on the RTL
------------------------

The five maps ran in the top's extra bench at 27 slots (commit 66395a9) and
at 28 (the same tree with ``SLOTS`` = 28), four compile jobs::

   BENCH_BUILD=build/bench27 BENCH_JOBS=4 tests/bench.sh slots27_min_gap_a slots27_min_gap_b slots27_min_gap_c slots27_loses50 windows5_loses50

.. list-table::
   :header-rows: 1

   * - map
     - payloads
     - lost window (start, length, delimiter)
     - 27 slots
     - 28 slots
   * - ``slots27_min_gap_a``
     - 42
     - 42895, 514 symbols, 8 early
     - FAIL
     - PASS
   * - ``slots27_min_gap_b``
     - 40
     - 42639, 512 symbols, 8 late
     - FAIL
     - PASS
   * - ``slots27_min_gap_c``
     - 57
     - 43089, 510 symbols, 8 early
     - FAIL
     - PASS
   * - ``slots27_loses50``
     - 41
     - 40479, 513 symbols, 8 late
     - FAIL
     - PASS
   * - ``windows5_loses50``
     - 51
     - 42171, 512 symbols, as placed
     - FAIL
     - PASS

At 27 slots each run failed on the same two lines, here for
``slots27_min_gap_a``::

   MODEL NOTE cycle 1557: no lane for window 0 of onu 0 start 42895 (D 512, o 42, n 13, ...): lane 0: last slots of detector 0 11 ...; lane 6: first slot of detector 0 44; lane 7: command spacing;
   CHECK FAIL cycle 1848: model: 1 windows lost and 0 dropped on legal map 0 of tests/cases/study/slots27_min_gap_a.map
   CHECK FAIL cycle 1848: design: 11 words marked lost on legal map 0 of tests/cases/study/slots27_min_gap_a.map

At 28 slots every log reads 0 windows lost by the model and 0 words marked
lost. The map study model (``+timing +write_back +windows=5 +sets=6 +entries=26
+places=100``) loses one window on each map with 27 slots and none with 28,
with the faster and with the slower merge.

The five maps now run in the top's sign-off extra bench, and
``tests/cases/study/smaller.txt`` holds each with ``+slots=27``, so that the
study checks that 27 slots lose a window on it. The target ``make
map-misses`` and the pending row on lost windows were removed (commit
59942ce).

Regression at 28 slots
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``BENCH_BUILD=build/bench28all BENCH_JOBS=4 tests/bench.sh``, every
       run of both benches
     - 56 of 56 pass in 767 s; the main bench's twelve runs 43.11 s, 48.000
       and 24.000 decided bits a cycle, no decision error on clean samples
   * - ``MAP_CONDITION_BUILD=build/map_condition28 tests/map_condition.sh``
     - passes in 55 s: 300 random and 300 stress maps a mode and the 33 map
       cases, no window lost or dropped with either merge
   * - ``STUDY_BUILD=build/study28 STUDY_JOBS=3 tests/study.sh``
     - every family of the study passes with both merges; one line of the
       smaller values failed (below); 358 s

These runs came before ``study/entries25_slots28_loses25`` was added, so
they count 56 runs and 33 map cases; that map passes in the extra bench on
its own (below). The failing line was ``entries25_slow_loses25.map +entries=25 slow``::

   entries25_slow_loses25.map with +entries=25, slow merge: STUDY total maps 1 with_loss 0 windows 58 lost 0 dropped 0 doubts 1

With 27 slots two of its four lanes were held by their slots and two by their
decision entries. The 28th slot frees the first two, so 25 entries no longer
lose the window, nor do they on the other kept entries maps
(``entries25_slow_loses``, ``entries25_slots26_loses``, ``entries24``; with
24 entries ``entries24_slow`` still loses one). A search at 25 entries found
a map that does (below), which now takes the line for 25 entries. The old map
stays a case of the map condition and of the bench.

At commit 312499a, with the new map and its line, both were run again and
passed: the map condition on 34 map cases (``cases fast STUDY total maps 34
with_loss 0 windows 3223 lost 0 dropped 0``, 53 s) and the study with every
family and every line of the smaller values (377 s)::

   entries25_slots28_loses25.map with +entries=25, slow merge: STUDY total maps 1 with_loss 1 windows 144 lost 1 dropped 0 doubts 2
   slots27_min_gap_a.map with +slots=27, fast merge: STUDY total maps 1 with_loss 1 windows 111 lost 1 dropped 0 doubts 0
   worst50 slow maps 5184 windows 365760 losing 0 lost 0 dropped 0 doubts 48 moved 0 fails 0 peaks in_flight 5 sets 5 entries 26 records 37 39

The ``rail`` and ``rail_cut_sweep`` runs cut the rail at cycles around the
``stat_done`` of lane 6's third window, a constant of the bench
(``RAIL_DONE_CYCLE``, 354) that was measured on release 1.2's RTL. The probe
``tests/rail_probe.sv``, bound into the extra bench beside
``rail_cut_sweep``, prints the cycle of each ``stat_done`` of lane 6 after
the frame sync. It gives the same cycles with 27 and with 28 slots (180, 268
and 356 by its own count, which starts at 1 on the frame sync's edge), so the
constant still falls on that window. It was built and run as the extra
bench is, with the probe added, once with the RTL of the tree and once with a
copy whose package and model hold 27 slots::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module mlse_top_extra_tb --Mdir build/rail_probe/obj -o sim CELLS tb/fakeram_256x64.sv rtl/*.sv tb/mlse_top_if.sv tb/mlse_model_pkg.sv tb/mlse_tb_pkg.sv tb/mlse_top_extra_tb.sv tests/rail_probe.sv
   build/rail_probe/obj/sim +test=rail_cut_sweep +period_ns=0.9645

   RAIL PROBE frame 2 window 3 of lane 6 done 356 cycles after the frame sync

where ``CELLS`` are the kit's two cell models that ``tests/bench.sh`` reads.
Both runs end with ``BENCH PASS``.

Searches at 28 slots
--------------------

The searches took the model of ``tests/bound_study.sv`` at aca0b10, built
once into ``build/search/model``, with the chosen values (five windows in
flight, six sets, 28 slots, 26 entries, 100 places) and ``--go-on``. Their
seeds were the maps of ``tests/cases`` and ``tests/cases/study`` of commit
fe2ed78, with the three new maps (written ``SEEDS`` below)::

   tests/bound_search.py --mode 50 --seed 81 --go-on --minutes 30 --binary build/search/model/mlse_bound_study --out build/search/s50_81 --seeds SEEDS

and seeds 82 and 83 in 50G, 81 and 82 in 25G alike. s50_83 was stopped after
8.3 minutes to free a core for the lane's sign-off run. Six more runs of 60
minutes (t50_91 to t50_94, t25_91 and t25_92) took as further seeds the
closest and best maps that the first runs of their mode kept
(``best_lanes``, ``closest_fast`` and ``closest_slow`` of s50_81 and s50_82,
or of s25_81 and s25_82, copied to ``build/search/best50`` and
``build/search/best25``)::

   tests/bound_search.py --mode 50 --seed 91 --go-on --minutes 60 --binary build/search/model/mlse_bound_study --out build/search/t50_91 --seeds SEEDS build/search/best50/*.map

.. list-table::
   :header-rows: 1

   * - run
     - minutes
     - maps
     - lost or dropped
     - most lanes refusing one window (by windows in flight, by slots, by
       entries)
     - most records, faster and slower merge
   * - s50_81
     - 30.1
     - 13,700
     - 0
     - 7 of 8 (6, 6, 5)
     - 71, 76
   * - s50_82
     - 30.1
     - 13,455
     - 0
     - 7 of 8 (7, 6, 5)
     - 71, 76
   * - s50_83
     - 8.3
     - 4,131
     - 0
     - 7 of 8 (6, 6, 4)
     - 72, 77
   * - s25_81
     - 30.1
     - 17,970
     - 0
     - 3 of 4 (3, 3, 2)
     - 35, 37
   * - s25_82
     - 30.0
     - 18,778
     - 0
     - 3 of 4 (3, 3, 2)
     - 34, 36
   * - t50_91
     - 60.1
     - 26,396
     - 0
     - 7 of 8 (7, 6, 5)
     - 72, 77
   * - t50_92
     - 60.0
     - 26,311
     - 0
     - 7 of 8 (6, 6, 5)
     - 68, 72
   * - t50_93
     - 60.0
     - 25,540
     - 0
     - 7 of 8 (6, 6, 5)
     - 72, 76
   * - t50_94
     - 60.1
     - 27,349
     - 0
     - 7 of 8 (6, 6, 5)
     - 72, 76
   * - t25_91
     - 60.1
     - 35,217
     - 0
     - 3 of 4 (3, 3, 2)
     - 35, 37
   * - t25_92
     - 60.1
     - 36,481
     - 0
     - 3 of 4 (3, 3, 2)
     - 36, 38

No map of the 136,882 in 50G and 108,446 in 25G lost or dropped a window
with either merge, and no map of either mode had every lane refusing a
window. No lane refused one for want of a set. The most records held when a
window came, 72 and 77, lie below the 96 at which the distributor stops
taking records.

One fewer
---------

The searches for a map that one fewer decision entries lose stopped only at
a loss that 26 entries hold::

   tests/bound_search.py --mode 25 --seed 41 --entries 25 --attribute entries --minutes 25 --binary build/search/model/mlse_bound_study --out build/search/entries25_25 --seeds SEEDS
   tests/bound_search.py --mode 50 --seed 41 --entries 25 --attribute entries --minutes 25 --binary build/search/model/mlse_bound_study --out build/search/entries25_50 --seeds SEEDS
   tests/bound_search.py --mode 25 --entries 25 --attribute entries --binary build/search/model/mlse_bound_study --reduce build/search/entries25_25/loss.map --out build/search/reduce_entries25

The 25G run found a map that loses a window with the slower merge in
generation 9 (709 maps). The reduction kept its 51 payloads and set the
delimiter shift of all but one to 0; the result is kept as
``study/entries25_slots28_loses25``. The 50G run found none in 9,955 maps
(25.0 minutes). With ``+notes`` the model gives the lanes::

   MODEL NOTE cycle 2300: no lane for window 1 of onu 19 start 54520 (D 512, o 43, n 13, lane -1, t 2300): lane 0:; lane 1: last slots of detector 0 4; lane 2: last slots of detector 0 6; lane 3:;

Lanes 0 and 3 are held by condition 5, which the note leaves blank. The map
loses the window with 25 entries and the slower merge, and holds it with 26
entries or 29 slots; six windows in flight or seven sets do not hold it. The
maps of the other lines of ``smaller.txt`` still lose a window with their
smaller value at 28 slots.

Not run
-------

No closed bound was derived for the slots, the windows in flight, the
decision entries or the order records; 28 slots rest on the maps and the
searches above. The searches at 25 entries ran with one seed in each mode, and
no search ran at 27 slots again. The 25G map for 25 entries ran on the RTL
in the extra bench, where it passes with 26 entries
(``BENCH_BUILD=build/bench_new tests/bench.sh entries25_slots28_loses25``,
1.68 s); the RTL was not run with 25 entries.
