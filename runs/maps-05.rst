A legal map that three coefficient sets do not hold
===================================================

The specification derives lower bounds for the lane resources of release 1.1,
but for the windows in flight, the coefficient sets, the decision entries and
the order records the chosen values rest on the maps that the model study drew
(run records maps-03 and maps-04). These runs search the reference model for
a legal map that loses a window at the chosen values instead of drawing more
maps at random. The search found one in its second generation: a 25G map on
which every lane holds three sets when a one-symbol window of a new ONU comes.
The window is lost with the faster and with the slower merge, in the model and
in the RTL of release 1.1. Three sets a lane therefore do not hold every legal
map. The search stopped there.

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
(in all and by resource) and the peaks and records of the map study.

``tests/bound_search.py`` keeps each map as a list of payloads (length, gap
above the minimum, a new ONU or the ONU of a payload 1 to 9 places before,
delimiter shift from -8 to 8), the word offset of the first start and the
frame boundary, placed as ``tests/study_maps.py`` places it or left out. It
starts from the built patterns of ``tests/study_maps.py --worst`` (long
payloads followed by one-symbol payloads of new ONUs, runs of ``512k + 1`` and
``1536k + 1`` symbols, runs of tiny payloads) with shifts of 8 alternately late
and early. Every generation makes 80 children by changing lengths, gaps,
ONUs, shifts, the offset or the boundary, by the same change on every
``p``-th payload, by copying a stretch of payloads over another, and by
crossing two maps. Each child runs with both merges. Two populations of 30
keep the children with the highest closeness and the most records with the
faster merge. The search stops at the first map that loses a window with
either merge or drops one with the faster merge. ``--reduce`` then drops
payloads and zeroes shifts one at a time while the map still loses.

On the first 200 built 50G maps (``tests/study_maps.py --mode 50 --worst``)
the study top gave the same windows, losses, drops, record peaks and peaks
of windows in flight, sets and entries as ``tb/mlse_map_study.sv``, map for
map. It runs a map in about 18 ms, against 7.5 ms for the map study.

Result
------

.. code-block:: sh

   tests/bound_search.py --mode 25 --out build/bound/search25
   tests/bound_search.py --mode 25 --reduce build/bound/search25/loss.map --out build/bound/search25

::

   gen 0 evaluated 60 minutes 0.1 best lanes 0.9444 records 20 slow drops 0 | ... fast.closeness 0.9688 ... fast.refused 3 ...
   LOSS gen 1 evaluated 130: fast {'windows': 76, 'lost': 1, ... 'by_sets': 4, ... 'closeness': 1.0, ...} slow {... 'lost': 1, ...}
   reduced to 27 payloads: lost 1 and 1

The map found, 59 payloads, is eleven 513-symbol payloads of three ONUs in
turn followed by a 1,024-symbol payload and eight one-symbol payloads of new
ONUs, repeated, all at the minimum gap with shifts of 8 alternately late and
early. The reduced map, ``tests/cases/study/sets3_loses.map``, keeps the
eleven 513-symbol payloads, five one-symbol payloads, one of 1,024 symbols and
ten one-symbol payloads of new ONUs, with two shifts (one early, one late).
It has no frame boundary. The tenth one-symbol window after the long payload
finds no free set on any of the four lanes:

::

   MODEL NOTE cycle 468: no lane for window 0 of onu 18 start 11009 (D 1, o 36, n 2, lane -1, t 466): lane 1: no free set;
     lane 2: no free set; lane 3: fourth newest window running 3 no free set; lane 0: no free set;

.. list-table::
   :header-rows: 1

   * - ``sets3_loses.map``, 25G, 39 windows
     - faster merge
     - slower merge
   * - chosen values (4 windows, 3 sets, 25 entries, 44 places)
     - 1 lost
     - 1 lost
   * - 4 sets, the others chosen
     - 0 lost (1 doubt)
     - 0 lost (1 doubt)
   * - 3 sets, 5 or 8 windows in flight, 64 entries, 204 places (the map as
       found, 76 windows)
     - 1 lost
     - not run

The figures come from the map study:

.. code-block:: sh

   build/bound/work/mlse_map_study +maps=tests/cases/study/sets3_loses.map +timing +write_back +windows=4 +sets=3 +slots=26 +entries=25 +places=44 [+slow_merge]

where the model was built by ``tests/map_study.sh`` at commit ff471ed. The
extra bench runs the map on the RTL of the same commit:

.. code-block:: sh

   tests/bench.sh sets3_loses

::

   CHECK FAIL cycle 920: model: 1 windows lost and 0 dropped on legal map 1 of tests/cases/study/sets3_loses.map
   CHECK FAIL cycle 920: design: 1 words marked lost on legal map 1 of tests/cases/study/sets3_loses.map
   BENCH map 1 of tests/cases/study/sets3_loses.map, 27 payloads in 25G: 39 windows, 1 lost by the model, 1 words marked lost

The design marks the same window lost as the model, and every word agrees
with the model.

Consequences
------------

Since every map of ``tests/cases/study`` must lose no window in ``make
map-condition`` and passes as a ``map_file`` run of the extra bench,
both now fail on ``sets3_loses`` until the coefficient sets change. The
closed bound of the specification, ``W + 1 = 5`` sets, is not reached on this
map, which four sets hold.

Not run
-------

The search ran in 25G only, for two generations, and stopped at the loss. It
did not run in 50G, with more sets, or long enough to give margins for the
windows in flight, the decision entries or the order records. It was not
shown to find a loss with one resource smaller, since it found one at the
chosen values. The order records held by the RTL in the top bench's
``capacity`` run and in the map runs of the extra bench were not measured, so
which of the model's two merges the design's merge follows there is still
open.
