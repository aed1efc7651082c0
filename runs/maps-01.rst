Legal maps, sample buffer of 26 slots
=====================================

With 13 slots a lane took a full window only when the detectors of its newest
window had nearly finished, so legal maps that mix short and long payloads at
the minimum gap lost windows. The sample buffer now holds 26 slots and
condition 4 checks only the second newest window. These runs count the lost
windows on random legal maps with both rules, in the model alone and in the
testbench.

Runs
----

The maps come from ``tests/legal_maps.py`` (seed 1): 40 payloads a map at the
minimum gap, half of them 1 to 192 symbols long and half 193 to 4,608, ONUs
drawn from 16. A second family of 100 maps of 12 payloads has every long
payload at 4,097 symbols (``--long 4097``), the eight full windows and one
one-symbol window of an earlier distributor bench.

.. code-block:: sh

   tests/legal_maps.py --mode 50 --maps 300 --seed 1 --out maps50.txt
   tests/legal_maps.py --mode 25 --maps 300 --seed 1 --out maps25.txt
   tests/legal_maps.py --mode 50 --maps 100 --payloads 12 --long 4097 --seed 1 --out long4097.txt
   tests/map_study.sh maps50.txt                # 26 slots, the working tree's model
   tests/map_study.sh -r ae01398 maps50.txt     # 13 slots
   tests/bench.sh odd50                         # builds the extra bench
   tests/map_bench.sh maps50.txt 100

``tests/map_study.sh`` runs the reference model alone (``tb/mlse_map_study.sv``)
and ``tests/map_bench.sh`` the extra bench's ``map_file`` run on each map. The
design of 13 slots is the RTL of revision ae01398 with that revision's model
(``BENCH_RTL`` and ``BENCH_MODEL``), the design of 26 slots a copy of the RTL
in its present state, before its own sign-off.

Model alone
-----------

.. list-table::
   :header-rows: 1

   * - maps
     - windows
     - 13 slots: maps with a loss
     - 13 slots: windows lost
     - 26 slots: maps with a loss
     - 26 slots: windows lost
   * - 300 in 50G
     - 36,833
     - 286
     - 804
     - 0
     - 0
   * - 300 in 25G
     - 37,178
     - 297
     - 1,384
     - 0
     - 0
   * - 100 in 50G with 4,097-symbol payloads
     - 6,096
     - 56
     - 69
     - 0
     - 0

The study's model is the bench's model, so its counts are the bench's
predictions. On the first 50 maps of each mode the bench's model lost the same
windows as the study (127 in 50G, 214 in 25G), and the design of 13 slots
agreed with the model word for word.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - design
     - maps
     - windows
     - failed
     - lost by the model
     - words marked lost by the design
   * - 13 slots
     - first 50 in 50G
     - 6,040
     - 48
     - 127
     - 1,417
   * - 13 slots
     - first 50 in 25G
     - 6,235
     - 50
     - 214
     - 2,339
   * - 26 slots
     - first 100 in 50G
     - 12,388
     - 0
     - 0
     - 0
   * - 26 slots
     - first 100 in 25G
     - 12,294
     - 0
     - 0
     - 0

Every failure on the design of 13 slots was the lost-window check
(``model: N windows lost and 0 dropped``, ``design: N words marked lost``),
with no word that differed from the model. A run takes about 1.3 s in 50G and
1.7 s in 25G.

Cases
-----

Three maps of each mode that lost windows with 13 slots, and the map of the
4,097-symbol family that lost the most, are kept in ``tests/cases`` and run by
``tests/bench.sh``. On the design of 13 slots:

::

   map50_s1_034  BENCH FAIL  model: 6 windows lost and 0 dropped on legal map 34
                             design: 67 words marked lost on legal map 34
   map50_long4097_s1_044  BENCH FAIL  model: 3 windows lost and 0 dropped on legal map 44
                                      design: 27 words marked lost on legal map 44
   map25_s1_295  BENCH FAIL  model: 10 windows lost and 0 dropped on legal map 295
                             design: 110 words marked lost on legal map 295

On the design of 26 slots all seven pass. In ``map50_long4097_s1_044`` the
13-slot rule lost window 1 and window 0 of two 4,097-symbol payloads and the
first window of a 184-symbol payload behind them, so the 4,097-symbol case
of the earlier bench is rebuilt as a case, and it no longer loses.

Windows in flight
-----------------

The three review cases in ``tests/cases`` were run the same way. Two of them
lose a window with 26 slots and none with 13, because a lane now takes its
second and third windows early and then holds three windows in flight:

.. list-table::
   :header-rows: 1

   * - case
     - windows
     - 13 slots: lost
     - 26 slots: lost
     - records, faster and slower merge, 26 slots
   * - ``review25_three_in_flight`` (25G)
     - 21
     - 0
     - 1
     - 12, 12
   * - ``review50_new_onus`` (50G)
     - 32
     - 0
     - 1
     - 23, 24
   * - ``review50_order_queue`` (50G)
     - 180
     - 0
     - 0
     - 44, 45

The design of 26 slots loses the same window as the model in both failing
cases (one word marked lost each). The two runs stay in ``tests/bench.sh`` as
failing runs. With 13 slots ``review50_order_queue`` held at most 30 and 33
records.

Throughput of one lane
----------------------

A probe in ``tb/mlse_map_study.sv`` (``+probe``) offers one lane full windows
of one ONU, each in the first cycle that the readiness rule allows, at each of
the 48 word offsets in both modes, and prints the cycles between consecutive
commands:

.. list-table::
   :header-rows: 1

   * - rule
     - second window
     - third window
     - fourth and later
   * - 13 slots, 50G
     - 77 to 78
     - 77 to 78
     - 77 to 78
   * - 13 slots, 25G
     - 77 to 79
     - 77 to 79
     - 77 to 79
   * - 26 slots, 50G
     - 3
     - 73 to 75
     - 77
   * - 26 slots, 25G
     - 3
     - 72 to 76
     - 77

The 13-slot figures repeat the 77 to 79 cycles of the specification (offset 0
gives 77, offset 47 gives 78 in 50G and 79 in 25G). With 26 slots a lane takes
a second full window three cycles after the first (condition 2), and a lane
fed without a break settles at one full window every 77 cycles at every offset,
against the 85.3 cycles that the rate allows for eight and four lanes.

Not checked
-----------

The design of 26 slots was a copy of the RTL before its own sign-off, so these
runs do not replace the sign-off bench. Maps that cross a frame boundary were
not drawn. The random maps were run on the design in part only (100 of 300 in
each mode).
