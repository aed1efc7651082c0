Legal maps that the release 1.1 lane resources do not hold
==========================================================

The specification derives lower bounds for the lane resources of release 1.1,
but for the windows in flight, the coefficient sets, the decision entries and
the order records the chosen values rested on the maps that the model study
drew (run records maps-03 and maps-04). These runs search the reference model
for legal maps that lose or drop a window at the chosen values instead of
drawing more maps at random.

The first search found ``study/sets3_loses``, a 25G map that loses a window
with three coefficient sets, and the lane now holds five (run record
maps-06). With five sets no lane refused a window for a set in any run at
four windows in flight, but within minutes the search found legal maps that
defeat every other resource at the chosen values:

- four windows in flight, in both modes with both merges
  (``study/windows4_loses50``, ``study/windows4_loses25``),
- 25 decision entries with 26 slots, in 25G with both merges
  (``study/entries25_slots26_loses``), and with the slower merge alone
  (``study/entries25_slow_loses``),
- the order queue of 44 places, in 50G (``study/places44_drops``,
  ``study/places44_overflows``).

The RTL loses the same window as the model on ``windows4_loses50``,
``windows4_loses25`` and ``entries25_slots26_loses``, and follows the faster
merge on ``entries25_slow_loses``. On ``places44_overflows`` the design
decides 13 windows without order room, the records of those windows fill all
44 places, and one payload's record is lost, so that payload gets no word and
the port does not drain. The chosen values
therefore do not hold every legal map, and neither does the order queue's
reserve of four places. With four sets ``study/sets4`` loses a window that
five sets take.

Method
------

``tests/bound_study.sv`` runs the model on a map file as the map study does,
with the clock edges after the reset spelt out, so that before each
distribution every lane of the mode is asked whether it would take the window.
A lane that refuses counts 1. A lane that accepts counts ``1 - d/16``, where
``d`` is the smallest number of cycles earlier, up to 16, at which it would
have refused. The mean over the lanes of the mode is the window's closeness, and
a closeness of 1 is a lost window. For each map it prints the highest
closeness, the sum of the five highest, the most lanes that refused one window
(in all and by resource), the most windows in flight and decision entries that
a lane, and that the emptiest lane, would hold with the window, and the peaks
and records of the map study.

``tests/bound_search.py`` keeps each map as a list of payloads (length, gap
above the minimum, a new ONU or the ONU of a payload 1 to 9 places before,
delimiter shift from -8 to 8), the word offset of the first start and the
frame boundary, placed as ``tests/study_maps.py`` places it or left out. It
starts from the maps of ``tests/cases`` and ``tests/cases/study`` and from the
built patterns of ``tests/study_maps.py --worst`` (long payloads followed by
one-symbol payloads of new ONUs, runs of ``512k + 1`` and ``1536k + 1``
symbols, runs of tiny payloads) with shifts of 8 alternately late and early.
Every generation makes 80 children by changing lengths, gaps, ONUs, shifts,
the offset or the boundary, by the same change on every ``p``-th payload, by
copying a stretch of payloads over another, and by crossing two maps. Each
child runs with both merges. Four populations of 30 keep the children with the
highest closeness, the most records with the faster merge, and the most
windows in flight and decision entries on the emptiest lane. The search stops
at the first map that loses a window with either merge or drops one with the
faster merge, unless told otherwise:

.. list-table::
   :header-rows: 1

   * - option
     - effect
   * - ``--places 204``
     - no window is dropped, so the search climbs past the order queue
   * - ``--faster-only``
     - a map that loses a window only with the slower merge is kept aside
   * - ``--attribute NAME``
     - a loss counts only if one more of the resource removes it
   * - ``--go-on``
     - losing maps are counted and left out, and the search runs its time
   * - ``--reduce MAP``
     - drops payloads and zeroes shifts while the map still loses (under the
       same options)

On the first 200 built 50G maps the study top gave the same windows, losses,
drops and peaks as ``tb/mlse_map_study.sv``, map for map. A map runs in about
18 ms. Each search is one process, and at most two ran side by side. The first
run builds the study top into its ``--out`` folder, and the later ones took
it with ``--binary``. The figures of losing maps come from the map study model that
``tests/map_study.sh`` builds (``build/bound/work/mlse_map_study +maps=MAP
+timing +write_back +windows=4 +sets=5 +slots=26 +entries=25 +places=44
[+slow_merge]``).

Three coefficient sets
----------------------

At three sets the search of commit 7fef22e, with two populations, stopped in
its second generation after 130 maps:

.. code-block:: sh

   tests/bound_search.py --mode 25 --sets 3 --out build/bound/search25
   tests/bound_search.py --mode 25 --sets 3 --reduce build/bound/search25/loss.map --out build/bound/search25

``study/sets3_loses`` keeps eleven 513-symbol payloads of three ONUs in turn,
five one-symbol payloads, one of 1,024 symbols and ten one-symbol payloads of
new ONUs, at the minimum gap. The tenth one-symbol window after the long
payload finds no free set on any of the four lanes:

::

   MODEL NOTE cycle 468: no lane for window 0 of onu 18 start 11009 (D 1, o 36, n 2, lane -1, t 466): lane 1: no free set;
     lane 2: no free set; lane 3: fourth newest window running 3 no free set; lane 0: no free set;

It loses one window with both merges and in the RTL of ff471ed (``tests/bench.sh
sets3_loses``), and none with four sets.

Five coefficient sets
---------------------

All runs used four windows in flight, five sets, 26 slots and 25 entries, and
44 places unless the table says otherwise. The first two runs stopped at a
drop and at a loss with the slower merge. The next two went past the order
queue and past losses of the slower merge alone, and stopped at losses with
the faster merge. The last two asked whether five windows in flight hold.

.. code-block:: sh

   tests/bound_search.py --mode 50 --seed 5 --out build/bound/s5/search50 --seeds tests/cases/*.map tests/cases/study/*.map
   tests/bound_search.py --mode 25 --seed 5 --out build/bound/s5/search25 --seeds ...
   tests/bound_search.py --mode 50 --seed 6 --places 204 --faster-only --out build/bound/s5/lanes50 --seeds ...
   tests/bound_search.py --mode 25 --seed 6 --places 204 --faster-only --out build/bound/s5/lanes25 --seeds ...
   tests/bound_search.py --mode 50 --seed 7 --places 204 --windows 5 --faster-only --minutes 40 --out build/bound/s5/lanes50w5 --seeds ...
   tests/bound_search.py --mode 25 --seed 7 --places 204 --windows 5 --faster-only --minutes 40 --out build/bound/s5/lanes25w5 --seeds ...

.. list-table::
   :header-rows: 1

   * - run
     - maps
     - stopped at
     - kept as
   * - search50
     - 131
     - 7 windows dropped, both merges
     - ``places44_overflows`` (as found), ``places44_drops`` (reduced)
   * - search25
     - 797
     - 1 lost, slower merge
     - ``entries25_slow_loses``
   * - lanes50, 204 places
     - 568
     - 1 lost, both merges
     - ``windows4_loses50``
   * - lanes25, 204 places
     - 944
     - 1 lost, both merges
     - ``windows4_loses25``
   * - lanes50w5, 5 windows, 204 places
     - 12,794
     - none in 40 minutes
     -
   * - lanes25w5, 5 windows, 204 places
     - 5,296
     - 1 lost, both merges
     - ``entries25_slots26_loses``

Each kept map was reduced with ``--reduce`` under the options of its run,
except ``places44_overflows``, which is kept as found, and
``entries25_slots26_loses``, which was found at five windows in flight and
reduced at four with ``--attribute entries``. The table gives each at the
chosen values and the smallest change tried that holds it.

.. list-table::
   :header-rows: 1

   * - map (mode, payloads)
     - faster merge
     - slower merge
     - refusing lanes
     - holds it
   * - ``windows4_loses50`` (50G, 51)
     - 1 lost
     - 1 dropped
     - seven with the fourth newest window running, one by command spacing
     - 5 windows in flight (the slower merge still drops one at 44 places);
       not 26 entries, not 27 slots
   * - ``windows4_loses25`` (25G, 42)
     - 1 lost
     - 1 lost
     - four with the fourth newest window running
     - 5 windows in flight, or 26 entries
   * - ``entries25_slots26_loses`` (25G, 16)
     - 1 lost
     - 1 lost
     - three by their slots, one holding 18 entries
     - 26 entries, or 27 slots; not 5 windows in flight
   * - ``entries25_slow_loses`` (25G, 16)
     - none (1 doubt)
     - 1 lost
     - two by their slots, two holding 18 entries
     - 26 entries, or 27 slots
   * - ``places44_drops`` (50G, 53)
     - 1 dropped (40 records)
     - 2 dropped
     - order queue
     - 48 places
   * - ``places44_overflows`` (50G, 97)
     - 7 dropped (40 records)
     - 13 dropped
     - order queue
     - 52 places with the faster merge, 60 with the slower

``windows4_loses50`` is twenty 1,537-symbol payloads of one ONU, some a few
symbols above the minimum gap, then one-symbol payloads and a 384-symbol
payload at the minimum gap. The last one-symbol window finds no lane:

::

   MODEL NOTE cycle 812: no lane for window 0 of onu 1 start 38568 (D 1, o 43, n 2, lane -1, t 811): lane 0: fourth newest
     window running 5; lane 1: fourth newest window running 1; lane 2: fourth newest window running 12; ... lane 7: command spacing;

``entries25_slots26_loses`` is nine 1,537-symbol payloads of one ONU, two of a
second, a 513-symbol payload, three one-symbol payloads and a 2,049-symbol
payload, whose second window is lost:

::

   BOUND worst window 1 of onu 5 start 20305 (D 512, o 44, n 13, lane -1, t 0): lane 0: last slots of detector 0 3;
     lane 1: first slot of detector 0 5; lane 2: first slot of detector 0 27; lane 3: decision buffer 18 held;

Without a limit on the order queue (204 places) the search reached 67
records with the faster merge and 70 with the slower in 50G, and 32 and 34 in
25G, against the 40 that the distributor allows. At five windows in flight
the search in 50G found no loss in 12,794 maps, with at most seven of the
eight lanes refusing one window. In 25G it found ``entries25_slots26_loses``,
which five windows in flight do not hold. In the 25G run at five windows in
flight three maps lost a window with the slower merge alone. At five windows
in flight lanes did refuse for a set (up to six of eight in one window in
50G), as the closed bound of ``W + 1`` sets leads one to expect.

Margins at the chosen values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two last runs at the chosen values went on past every losing map for 48
minutes, counting them and leaving them out of the populations:

.. code-block:: sh

   tests/bound_search.py --mode 50 --go-on --minutes 48 --seed 10 --out build/bound/margins/search50 --seeds tests/cases/*.map tests/cases/study/*.map
   tests/bound_search.py --mode 25 --go-on --minutes 48 --seed 10 --out build/bound/margins/search25 --seeds ...

::

   end: evaluated 15354, 500 maps lost a window with either merge or dropped one with the faster merge | fast.dropped 496 fast.mixed 1 slow.mixed 3
   end: evaluated 28106, 2761 maps lost a window with either merge or dropped one with the faster merge | fast.by_flight 2707 fast.mixed 1 slow.by_flight 2670 slow.mixed 6

A loss is counted under a resource when some window of the map had every lane
of the mode refusing by it, and as mixed otherwise. In 50G the losses are
almost all drops by the order queue, and the slower merge dropped a window on
8,467 of the 15,354 maps. In 25G they are almost all losses by the windows in
flight. The best figures over all maps of each run, the losing ones included,
were these (faster merge, then slower where it differs):

.. list-table::
   :header-rows: 1

   * - figure
     - chosen value
     - 50G
     - 25G
   * - most lanes refusing one window
     - all lanes is a loss
     - 8 of 8
     - 4 of 4
   * - most lanes refusing one window by the windows in flight
     - 4 windows
     - 7
     - 4
   * - windows in flight on the emptiest lane, with the window
     - at most 4
     - 4
     - 5
   * - most lanes refusing one window for a set
     - 5 sets
     - 0
     - 0
   * - most sets held on a lane that took a window
     - 5
     - 5
     - 5
   * - most lanes refusing one window by the decision entries
     - 25 entries
     - 5, 6
     - 3
   * - entries on the emptiest lane, with the window
     - at most 25
     - 22, 24
     - 24, 25
   * - most lanes refusing one window by the slots
     - 26 slots
     - 6
     - 3
   * - most records held when a window came
     - fewer than 40
     - 40
     - 32, 34

Four coefficient sets
---------------------

One run at four sets, the other values chosen, stopped only at a loss that a
fifth set removes:

.. code-block:: sh

   tests/bound_search.py --mode 25 --sets 4 --attribute sets --minutes 25 --seed 8 --out build/bound/s4/search25 --seeds tests/cases/*.map tests/cases/study/*.map
   tests/bound_search.py --mode 25 --sets 4 --attribute sets --reduce build/bound/s4/search25/loss.map --out build/bound/s4/reduce25

It stopped in generation 6, after 494 maps. ``study/sets4`` keeps nine
1,537-symbol payloads of one ONU and then twenty short payloads (1, 16 and 17
symbols) of new ONUs at the minimum gap. Its last window finds one lane with
no free set and three with their fourth newest window running:

::

   BOUND worst window 0 of onu 20 start 18449 (D 1, o 36, n 2, lane -1, t 0): lane 0: no free set;
     lane 1: fourth newest window running 1; lane 2: fourth newest window running 23 no free set;
     lane 3: fourth newest window running 1 no free set;

.. list-table::
   :header-rows: 1

   * - ``sets4.map``, 25G, 56 windows
     - faster merge
     - slower merge
   * - 3 sets
     - 3 lost
     - 3 lost
   * - 4 sets
     - 1 lost
     - 1 lost
   * - 5 sets
     - 0 lost
     - 0 lost

``sets4`` is therefore the map that loses a window with one set fewer than
the chosen five. Its run of the extra bench passes on the RTL with five sets.

A check with three windows in flight
------------------------------------

At three windows in flight and five sets, stopping only at a loss that a
fourth window in flight removes, the search found one in its second
generation after 123 maps (2 windows lost with both merges, every lane
refusing by its windows in flight):

.. code-block:: sh

   tests/bound_search.py --mode 25 --windows 3 --attribute windows --minutes 5 --seed 9 --out build/bound/w3/search25

Order records in the design
---------------------------

``tests/order_probe.sv`` binds a module into ``mlse_top`` that only counts.
It reads the merge's order queue count (``order_count``), the records on
their way and in the merge's own registers, and, at each window that the
distributor decides, whether it had order room and a lane. The benches were
built with the RTL and the probe, from links in one folder, and run at
0ee6dc2 (main at 2beacbc merged, five sets in the RTL and the model):

.. code-block:: sh

   mkdir -p build/bound/rtl_probe
   ln -sf $PWD/rtl/*.sv $PWD/tests/order_probe.sv build/bound/rtl_probe/
   BENCH_BUILD=build/bound/probe5 BENCH_JOBS=1 BENCH_RTL=build/bound/rtl_probe tests/bench.sh capacity capacity25 MAPS...

where ``MAPS`` are the names of every map of ``tests/cases`` and
``tests/cases/study``. The bench's model uses the faster merge. The model
columns are its peaks of records held when a window came, the design columns
the most records in the order queue when a window was decided, and in all.

.. list-table::
   :header-rows: 1

   * - run
     - model, faster
     - model, slower
     - design, at a decision
     - design, queue
     - design, without room
     - bench
   * - ``capacity``
     - 37
     - 42
     - 37
     - 37
     - 0
     - pass (5 doubts)
   * - ``capacity25``
     - 16
     - 17
     - 14
     - 15
     - 0
     - pass
   * - ``review50_order_queue``
     - 30
     - 33
     - 28
     - 29
     - 0
     - pass
   * - ``places43``
     - 36
     - 39
     - 35
     - 35
     - 0
     - pass
   * - ``windows4_loses50``
     - 38
     - 40
     - 36
     - 37
     - 0
     - fail, 1 lost by both
   * - ``places44_drops``
     - 40
     - 41
     - 38
     - 39
     - 0
     - fail, dropped by the model only
   * - ``places44_overflows``
     - 40
     - 45
     - 44
     - 44
     - 13
     - fail, record lost
   * - the other 21 map runs
     - 7 to 26
     - 8 to 28
     - 6 to 24
     - 6 to 25
     - 0
     - pass, except ``windows4_loses25`` and ``entries25_slots26_loses``
       (1 lost by both)

In ``capacity`` the design's merge follows the faster merge. Its queue held at
most 37 records when a window was decided, as the faster merge predicts,
against 42 with the slower merge, which would have dropped the five windows
that the model marks doubtful:

::

   MODEL order queue at most 37 records (42 with the slower merge)
   MODEL doubtful predictions: decision buffer 0, order queue 5, coefficient rows 0
   PROBE order records queued at most 37, 37 when a window was decided, 40 with the merge's own
   PROBE windows decided 173, late 0, without order room 0, without a lane 0

The design dropped no window there and assigned all 173. On the map runs the
design's queue held up to two records fewer at a decision than the faster
merge predicts, and one or two more once the records in the merge's own
registers are counted. On ``places44_drops`` this is the difference between
the model's drop (40 records) and the design's assignment (38), so the bench
fails on a word without a record and on the lost-window counters, not on a
drop by the design.

On ``places44_overflows`` the design decides 13 windows without order room.
Each of them still puts a record into the queue, which is what lets the merge
mark its words lost, but the four places above the limit take only the
records on their way. The queue filled all 44 places, a record was not taken,
and the last payload got no word:

::

   CHECK FAIL cycle 2132: port not drained after 1295 cycles: 0 entries unsent, 1 records open
   CHECK FAIL cycle 2196: design: 5 words marked lost on legal map 1 of tests/cases/study/places44_overflows.map
   CHECK FAIL cycle 2285: no output for burst 96 onu 47 start 13495 length 1 (kind 0, 0 of 1 bits seen)
   PROBE order records queued at most 44, 44 when a window was decided, 47 with the merge's own
   PROBE windows decided 113, late 0, without order room 13, without a lane 0

At ff471ed, with three sets and the earlier ``capacity`` run of 131 windows,
the order figures were the same on every run that both builds had.

Consequences
------------

Every map of ``tests/cases/study`` must lose no window with either merge in
``make map-condition`` and pass as a ``map_file`` run of the extra bench.
``make map-condition`` therefore fails on the six new maps other than
``sets4``, and the extra bench on ``windows4_loses50``, ``windows4_loses25``,
``entries25_slots26_loses``, ``places44_drops`` and ``places44_overflows``,
until the resources change. The check was run once at 0ee6dc2
(``MAP_CONDITION_BUILD=build/bound/map_condition tests/map_condition.sh``,
62 s). It passed the random and stress maps and failed the cases:

::

   cases fast STUDY total maps 26 with_loss 5 windows 2329 lost 3 dropped 8 doubts 7
   cases slow STUDY total maps 26 with_loss 6 windows 2329 lost 3 dropped 16 doubts 10

``sets4`` loses a window only with four sets and passes at five, and belongs
in ``tests/cases/study/smaller.txt`` with ``+sets=4``.

Not run
-------

The searches ran for at most 48 minutes each, and most stopped at their first
loss. The run at four sets was made in 25G only. No search ran with values
above the chosen ones except five windows in flight, so which values hold
every legal map is not known. ``places44_overflows`` was not reduced, and no
map was reduced against the design. The probe was
not run on the top bench's other runs or on the extra bench's runs without a
map file other than ``capacity25``. The design's behaviour when records of
windows without room meet a full queue was read from its output and from the
probe, not traced in the RTL beyond ``order_push``.
