The study and the search at five windows in flight
==================================================

The lane now holds five windows in flight, six coefficient sets, 27 sample
slots and 26 decision entries, and the order queue 100 places, of which the
distributor fills 96 with records (commit 83373b0). Order room is judged at
a burst's first window, and a burst that finds none is dropped whole. These
runs repeat the study at the new values, search for a map that loses a window
with one fewer of each resource, and search for maps that lose one at the
new values.

No map of the study loses or drops a window at the new values, with either
merge. With one fewer, maps are named for the windows in flight, the slots
and the decision entries, but none was found for the sets or the order
records. The search found 15 legal 50G maps that lose a window at the new
values. Six were kept, and 28 slots hold every one of them. Two searches at 28
slots that started from the six found no map that loses a window.

Runs
----

The study ran at the chosen values of ``tests/study.sh`` (commit caaa488,
with the maps and lines of ``tests/cases/study/smaller.txt`` of 926999b) and
took 453 s at 3 jobs:

.. code-block:: sh

   STUDY_BUILD=build/study STUDY_JOBS=3 tests/study.sh

The searches took the model of ``tests/bound_study.sv`` at 83373b0, built
once by the search's own build step into ``build/model``, through
``--binary build/model/mlse_bound_study``. Their seeds were the maps of
``tests/cases`` and ``tests/cases/study`` as they stood when each run started
(``--seeds tests/cases/*.map tests/cases/study/*.map``, written ``SEEDS``
below). At most four runs were side by side. Seven earlier runs in
``build/bound7`` are part of this record, with their model built there before
83373b0. Every map of them quoted here was run again with the model of
83373b0 and gave the same result.

At the chosen values
--------------------

No map loses or drops a window with either merge. The peaks are the most that
a lane held when it took a window, the window included, and the most records
held when a window came (faster and slower merge where they differ).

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
     - 5
     - 4
     - 25, 26
     - 35, 36
   * - random, 25G (3,600)
     - 472,285
     - 0
     - 5
     - 5
     - 26
     - 21, 23
   * - built, 50G (5,184)
     - 365,760
     - 0
     - 5
     - 5
     - 26
     - 37, 39
   * - built, 25G (5,184)
     - 365,760
     - 0
     - 5
     - 5
     - 25, 26
     - 22, 23
   * - release 1.0 stress, 50G (300)
     - 38,888
     - 0
     - 5
     - 5
     - 25, 26
     - 35
   * - release 1.0 stress, 25G (300)
     - 39,943
     - 0
     - 5
     - 5
     - 26
     - 20, 21

The release 1.0 random and dense maps and the map cases lose none either,
with lower peaks. The doubts, windows that the two merges would place
differently, were 240 and 309 on the random 50G maps and 138 and 157 on the
random 25G maps (faster and slower merge).

One fewer
---------

Each line of ``tests/cases/study/smaller.txt`` passed, the map losing a window
with the value of its line:

::

   review25_three_in_flight.map with +windows=3, fast merge: STUDY total maps 1 with_loss 1 windows 21 lost 1 dropped 0 doubts 0
   windows4_loses50.map with +windows=4, fast merge: STUDY total maps 1 with_loss 1 windows 111 lost 1 dropped 0 doubts 0
   windows4_loses25.map with +windows=4, slow merge: STUDY total maps 1 with_loss 1 windows 75 lost 1 dropped 0 doubts 1
   review50_new_onus.map with +sets=2, fast merge: STUDY total maps 1 with_loss 1 windows 32 lost 1 dropped 0 doubts 0
   slots25.map with +slots=25, fast merge: STUDY total maps 1 with_loss 1 windows 80 lost 1 dropped 0 doubts 0
   slots26_loses50.map with +slots=26, fast merge: STUDY total maps 1 with_loss 1 windows 119 lost 1 dropped 0 doubts 0
   entries24_slow.map with +entries=24, slow merge: STUDY total maps 1 with_loss 1 windows 160 lost 1 dropped 0 doubts 15
   entries25_slow_loses25.map with +entries=25, slow merge: STUDY total maps 1 with_loss 1 windows 58 lost 1 dropped 0 doubts 2
   places43.map with +places=43, slow merge: STUDY total maps 1 with_loss 1 windows 48 lost 0 dropped 1 doubts 0

The lines for ``sets3_loses`` (3 sets) and ``sets4`` (4 sets) were taken out.
At the new values neither map loses a window with three or four sets, in the
model with both merges. ``windows4_loses25`` loses one with four windows in
flight only with the slower merge now, and ``entries25_slots26_loses`` and
``entries25_slow_loses`` lose none with 25 entries.

The map for each resource came from these runs:

.. code-block:: sh

   tests/bound_search.py --mode 50 --seed 41 --sets 5 --attribute sets --minutes 20 --out build/sets5_50 --seeds SEEDS
   tests/bound_search.py --mode 25 --seed 41 --sets 5 --attribute sets --minutes 20 --out build/sets5_25 --seeds SEEDS
   tests/bound_search.py --mode 25 --seed 41 --entries 25 --attribute entries --minutes 20 --out build/entries25_25 --seeds SEEDS
   tests/bound_search.py --mode 25 --seed 42 --entries 25 --attribute entries --faster-only --minutes 20 --out build/entries25_25f --seeds SEEDS
   tests/bound_search.py --mode 50 --seed 41 --entries 25 --attribute entries --minutes 20 --out build/entries25_50 --seeds SEEDS
   tests/bound_search.py --mode 50 --seed 41 --places 99 --attribute places --minutes 20 --out build/places99_50 --seeds SEEDS

The first runs gave the other values on the command line, as the defaults
were still those of maps-05. The reductions ran with ``--reduce``:

.. code-block:: sh

   tests/bound_search.py --mode 50 --slots 26 --attribute slots --reduce build/bound7/s50_21/loss_1.map --out build/reduce_slots26
   tests/bound_search.py --mode 25 --entries 25 --attribute entries --reduce build/entries25_25/loss.map --out build/reduce_entries25

.. list-table::
   :header-rows: 1

   * - resource, one fewer
     - run
     - maps
     - result
     - kept as
   * - 4 windows in flight
     - maps-05
     -
     -
     - ``windows4_loses50`` (both merges), ``windows4_loses25`` (slower
       merge)
   * - 5 sets, 50G
     - sets5_50, 20.1 minutes
     - 6,959
     - none lost, up to 6 of 8 lanes refusing one window for a set
     -
   * - 5 sets, 25G
     - sets5_25, 20.0 minutes
     - 10,245
     - none lost, up to 3 of 4 lanes refusing one window for a set
     -
   * - 26 slots, 50G
     - s50_21 (below)
     - 3,932
     - 6 maps lost a window, the five kept all held by 27 slots
     - ``slots26_loses50`` (loss_1, 73 payloads reduced to 51)
   * - 25 entries, 25G
     - entries25_25, generation 5
     - 426
     - 1 lost with the slower merge
     - ``entries25_slow_loses25`` (31 payloads reduced to 16)
   * - 25 entries, 25G, faster merge only
     - entries25_25f, 20.1 minutes
     - 10,361
     - none lost
     -
   * - 25 entries, 50G
     - entries25_50, 20.2 minutes
     - 5,943
     - none lost that 26 entries hold (one seed, ``slots27_loses50``, lost
       one with 26 as well)
     -
   * - 99 places (95 records), 50G
     - places99_50, 20.0 minutes
     - 6,699
     - none dropped, at most 69 and 72 records
     -

``slots26_loses50`` loses the first window of its last payload, a 513-symbol
payload found 8 symbols late, with 26 slots and both merges:

::

   MODEL NOTE cycle 887: no lane for window 0 of onu 0 start 42158 (D 512, o 41, n 13, lane -1, t 886): lane 4: last slots
     of detector 0 15; lane 5: last slots of detector 0 27 first slot of detector 0 9 first slot of detector 1 6; lane 6: first
     slot of detector 0 18; lane 7: first slot of detector 0 45 decision buffer 19 held; lane 0: fifth newest window running 7;
     lane 1: fifth newest window running 3; lane 2: fifth newest window running 14; lane 3: command spacing;

``entries25_slow_loses25`` loses the second window of its last payload with
25 entries and the slower merge. With the faster merge the decision buffer
of lanes 2 and 3 frees in time:

::

   MODEL NOTE cycle 982: no lane for window 1 of onu 1 start 22871 (D 512, o 26, n 12, lane -1, t 982): lane 3:; lane 0: last
     slots of detector 0 2; lane 1: last slots of detector 0 8 last slots of detector 1 4; lane 2:;
   BOUND worst window 1 of onu 1 start 22871 (D 512, o 26, n 12, lane -1, t 0): lane 0: last slots of detector 0 2; lane 1:
     last slots of detector 0 8 last slots of detector 1 4; lane 2: decision buffer 18 held; lane 3: decision buffer 18 held;

26 entries or 28 slots hold it, and six windows in flight do not. No map
was found that loses a window with five sets or drops one at 95 records, so
the sets rest on the closed bound ``W + 1`` and the order records on the
search's peak figures.

Searches at the new values
--------------------------

The runs of ``build/bound7`` had five windows in flight, six sets and 26
entries, no limit on the order queue, and 26 or 27 slots:

.. code-block:: sh

   tests/bound_search.py --mode 50 --seed 21 --windows 5 --sets 6 --entries 26 --places 204 --go-on --minutes 40 --out build/bound7/s50_21 --seeds SEEDS
   tests/bound_search.py --mode 25 --seed 21 --windows 5 --sets 6 --entries 26 --places 204 --go-on --minutes 40 --out build/bound7/s25_21 --seeds SEEDS
   tests/bound_search.py --mode 50 --seed 31 --windows 5 --sets 6 --slots 27 --entries 26 --places 204 --go-on --minutes 30 --out build/bound7/t50_31 --seeds SEEDS build/bound7/s50_21/loss_*.map

with seeds 22 (s50_22, s25_22) and 32 and 33 (t50_32, t50_33) alike. Four
more runs at the new values, 100 places included, went on past every losing
map for 20 minutes:

.. code-block:: sh

   tests/bound_search.py --mode 50 --seed 51 --go-on --minutes 20 --out build/go50_51 --seeds SEEDS
   tests/bound_search.py --mode 50 --seed 52 --go-on --minutes 20 --out build/go50_52 --seeds SEEDS
   tests/bound_search.py --mode 25 --seed 51 --go-on --minutes 20 --out build/go25_51 --seeds SEEDS
   tests/bound_search.py --mode 25 --seed 52 --go-on --minutes 20 --out build/go25_52 --seeds SEEDS

The records are the most held when a window came, over every map of the run,
with the faster and the slower merge. The logs of s50_21 and s50_22 end
after 11 minutes of their 40, so those runs have no end line.

.. list-table::
   :header-rows: 1

   * - run
     - mode, slots, places
     - minutes
     - maps
     - losing maps
     - records
   * - s50_21
     - 50G, 26, 204
     - 10.7
     - 3,932
     - 6
     - 71, 75
   * - s50_22
     - 50G, 26, 204
     - 11.6
     - 4,577
     - 0
     - 69, 74
   * - s25_21
     - 25G, 26, 204
     - 40.0
     - 21,278
     - 0
     - 34, 35
   * - s25_22
     - 25G, 26, 204
     - 40.2
     - 19,456
     - 0
     - 33, 35
   * - t50_31
     - 50G, 27, 204
     - 30.1
     - 9,608
     - 1
     - 71, 74
   * - t50_32
     - 50G, 27, 204
     - 30.0
     - 8,924
     - 14
     - 70, 71
   * - t50_33
     - 50G, 27, 204
     - 30.0
     - 9,186
     - 0
     - 73, 77
   * - go50_51
     - 50G, 27, 100
     - 20.0
     - 6,820
     - 0
     - 67, 74
   * - go50_52
     - 50G, 27, 100
     - 20.2
     - 7,072
     - 0
     - 66, 70
   * - go25_51
     - 25G, 27, 100
     - 20.1
     - 11,103
     - 0
     - 33, 34
   * - go25_52
     - 25G, 27, 100
     - 20.1
     - 10,442
     - 0
     - 35, 37

The end lines of the two runs with losses count them as mixed, no resource
having every lane refusing by itself:

::

   end: evaluated 9608, 1 maps lost a window with either merge or dropped one with the faster merge | fast.mixed 1 slow.mixed 1
   end: evaluated 8924, 14 maps lost a window with either merge or dropped one with the faster merge | fast.mixed 14 slow.mixed 14

The four runs of 20 minutes found no loss. The losses at 27 slots came only
in t50_31 and t50_32, which, with t50_33, also took the five kept losing maps
of s50_21 as seeds.
The best figures over the maps at 27 slots were these (faster merge, then
slower where it differs):

.. list-table::
   :header-rows: 1

   * - figure
     - chosen value
     - 50G, go50
     - 50G, t50
     - 25G, go25
   * - most lanes refusing one window
     - all lanes is a loss
     - 7 of 8
     - 8 of 8
     - 3 of 4
   * - most lanes refusing one window by the windows in flight
     - 5 windows
     - 5
     - 6
     - 3
   * - windows in flight on the emptiest lane, with the window
     - at most 5
     - 4
     - 5
     - 5
   * - most lanes refusing one window for a set
     - 6 sets
     - 0
     - 0
     - 0
   * - most sets held on a lane that took a window
     - 6
     - 6
     - 6
     - 6
   * - most lanes refusing one window by the decision entries
     - 26 entries
     - 4, 5
     - 5
     - 2, 3
   * - entries on the emptiest lane, with the window
     - at most 26
     - 24, 25
     - 24, 25
     - 25
   * - most lanes refusing one window by the slots
     - 27 slots
     - 6
     - 7
     - 3
   * - most records held when a window came
     - fewer than 96
     - 67, 74
     - 73, 77
     - 35, 37

Losing maps at the new values
-----------------------------

The six kept maps (t50_31 loss_1, t50_32 loss_1 to loss_5) each begin with 22
1,537-symbol payloads, followed by short payloads and payloads of about 513
symbols, and lose one window with both merges. Each was run with one more of
every resource in turn:

.. list-table::
   :header-rows: 1

   * - map
     - payloads
     - refusing lanes
     - holds it
   * - t50_31 loss_1
     - 73
     - seven by their slots, one by command spacing
     - 28 slots, but not 6 windows in flight, 7 sets or 27 entries
   * - t50_32 loss_1 to loss_3
     - 118, 119
     - three with their fifth newest window running, four by their slots,
       one by command spacing
     - 28 slots or 6 windows in flight, but not 7 sets or 27 entries
   * - t50_32 loss_4
     - 120
     - three with their fifth newest window running, three by their slots,
       one holding 19 entries, one by command spacing
     - 28 slots, 6 windows in flight or 27 entries, but not 7 sets
   * - t50_32 loss_5
     - 119
     - as loss_1
     - 28 slots or 6 windows in flight, but not 7 sets or 27 entries

t50_31 loss_1 was reduced to 41 payloads and kept as ``study/slots27_loses50``:

.. code-block:: sh

   tests/bound_search.py --mode 50 --attribute slots --reduce build/bound7/t50_31/loss_1.map --out build/reduce_slots27

::

   MODEL NOTE cycle 852: no lane for window 0 of onu 2 start 40479 (D 512, o 42, n 13, lane -1, t 851): lane 4: first slot of
     detector 0 30; lane 5: first slot of detector 0 41; lane 6: last slots of detector 0 4 last slots of detector 1 2; lane 7:
     first slot of detector 0 6; lane 0: last slots of detector 0 17; lane 1: first slot of detector 0 8; lane 2: first slot of
     detector 0 18; lane 3: command spacing;

t50_32 loss_1 was reduced with ``--attribute windows``, keeping only maps
that six windows in flight hold, to 51 payloads and kept as
``study/windows5_loses50``:

.. code-block:: sh

   tests/bound_search.py --mode 50 --attribute windows --reduce build/bound7/t50_32/loss_1.map --out build/reduce_windows5

::

   MODEL NOTE cycle 887: no lane for window 0 of onu 0 start 42171 (D 512, o 46, n 13, lane -1, t 886): lane 4: last slots of
     detector 0 17; lane 5: first slot of detector 0 7; lane 6: first slot of detector 0 18; lane 7: last slots of detector 0 32
     first slot of detector 0 14; lane 0: fifth newest window running 7; lane 1: fifth newest window running 4; lane 2: fifth
     newest window running 14; lane 3: command spacing;

The reductions took 7 and 28 minutes. The map study model gives the same as
the search's model on both maps (``mlse_map_study +maps=MAP +timing
+write_back +windows=5 +sets=6 +slots=27 +entries=26 +places=100
[+slow_merge]``):

.. list-table::
   :header-rows: 1

   * - map
     - chosen values
     - 28 slots
     - 6 windows in flight
   * - ``slots27_loses50`` (41 payloads, 109 windows)
     - 1 lost, both merges
     - 0
     - 1 lost, both merges
   * - ``windows5_loses50`` (51 payloads, 118 windows)
     - 1 lost, both merges
     - 0
     - 0

Both lose a window at the chosen values, so the map condition and their runs
of the extra bench fail on them until the resources change. The map condition
was run once at c00698d (``BENCH_JOBS=2
MAP_CONDITION_BUILD=build/map_condition tests/map_condition.sh``, 89 s). It
passed the random and stress maps and failed the cases:

::

   cases fast STUDY total maps 30 with_loss 2 windows 2733 lost 2 dropped 0 doubts 6
   cases slow STUDY total maps 30 with_loss 2 windows 2733 lost 2 dropped 0 doubts 15
   cases: map 0 loses a window

Every map of the cases file is numbered 0, so its last line does not name the
two maps.

Searches at 28 slots
~~~~~~~~~~~~~~~~~~~~

Two runs at 28 slots, the other values chosen, started from the six losing
maps and the maps of ``tests/cases`` and ``tests/cases/study``:

.. code-block:: sh

   tests/bound_search.py --mode 50 --seed 61 --slots 28 --go-on --minutes 20 --out build/slots28_50_61 --seeds SEEDS build/losses/*.map
   tests/bound_search.py --mode 50 --seed 62 --slots 28 --go-on --minutes 20 --out build/slots28_50_62 --seeds SEEDS build/losses/*.map

where ``build/losses`` held copies of the six. They found no map that loses
or drops a window, in 6,140 and 5,988 maps, with at most 7 of 8 lanes refusing
one window (6 by the windows in flight, 6 by the slots), and at most 71
records with the faster merge and 73 with the slower.

Not run
-------

The losing maps were run in the model only, not on the RTL, and the extra
bench was not run. The searches at
five sets, at 25 entries and at 28 slots ran for 20 minutes each, and the one
at 99 places in 50G only. The nine losing maps of t50_32 that the search did
not keep, and the sixth of s50_21, were not looked at. ``slots27_loses50``
and ``windows5_loses50`` were not added to ``tests/cases/study/smaller.txt``,
since they lose a window at the chosen values and not only with one fewer.
