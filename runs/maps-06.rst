The study at five coefficient sets
==================================

The directed search of run record maps-05 found a legal 25G map,
``study/sets3_loses``, that loses a window with the three coefficient sets
that maps-03 had chosen, in the reference model with both merges and in the
RTL. The lane now holds five sets, the closed bound of the specification
(section "Lane resources", Coefficient sets), so that no command waits for a
set. These runs repeat the study of maps-03 at five sets, and check whether
the other values still lose a window when one smaller.

Runs
----

Both runs used the map study model built by ``tests/study.sh`` at commit
465bf39, 3 jobs each, side by side:

.. code-block:: sh

   STUDY_BUILD=build/study STUDY_JOBS=3 tests/study.sh
   STUDY_BUILD=build/study24 STUDY_JOBS=3 tests/study.sh +entries=24

The chosen values were ``+write_back +windows=4 +sets=5 +slots=26
+entries=25 +places=44``. The first run took 534 s and the second 523 s.

At the chosen values
--------------------

No map loses or drops a window with either merge. The peaks are the most
that a lane held when it took a window, the window included, and the most
records held when a window came (faster and slower merge).

.. list-table::
   :header-rows: 1

   * - maps
     - windows
     - lost, either merge
     - windows in flight
     - sets held
     - decision entries
     - records
   * - random, 50G (3,600)
     - 463,267
     - 0
     - 4
     - 4
     - 25
     - 35, 36
   * - random, 25G (3,600)
     - 472,285
     - 0
     - 4
     - 4
     - 25
     - 21, 23
   * - built, 50G (5,184)
     - 365,760
     - 0
     - 4
     - 4
     - 25
     - 37, 39
   * - built, 25G (5,184)
     - 365,760
     - 0
     - 4
     - 5
     - 25
     - 22, 23

The maps of release 1.0 (random, stress, dense and the map cases) lose none
either. The built 25G maps hold five sets on one lane, the closed bound.

One value smaller
-----------------

Each map of ``tests/cases/study/smaller.txt`` lost a window with the value of
its line: ``review25_three_in_flight`` with 3 windows in flight,
``review50_new_onus`` with 2 sets, ``sets3_loses`` with 3 sets, ``slots25``
with 25 slots and ``places43`` with 43 places (slower merge). The map that
maps-03 kept for the entries, ``study/entries24``, no longer loses one with 24
entries, because its even lanes had refused for want of a set. With 24
entries the second run lost windows on 209 maps, all with the slower merge:

.. list-table::
   :header-rows: 1

   * - maps
     - losing with 24 entries, slower merge
   * - random, 25G and 50G
     - 42 and 22
   * - built, 25G
     - 60
   * - release 1.0 dense runs, 25G and 50G
     - 36 and 44
   * - release 1.0 stress, 25G and 50G
     - 2 and 3

Random map 2 of 50G is kept as ``study/entries24_slow``
(``tests/study_maps.py --mode 50 --random 3600 --pick 2``). In the model it
loses one window with 24 entries and the slower merge, and none with 25 and
either merge. Its run of the top's extra bench passes on the RTL with five
sets. With four sets no map that loses a window is known, so five rests on
the bound and not on a map.

``make map-condition`` passes at five sets (1,801 case windows, none lost
with either merge, 67 s).

Not run
-------

The study was not run with four sets, and the directed search at five sets
is the subject of maps-05. The RTL's own order queue count was not measured
here.
