Bandwidth map condition
=======================

A lane of release 1.0 holds at most three windows in flight and two
coefficient sets, so the review maps RV-1 (25G) and RV-3 (50G) lose a window,
and the fix (up to five windows in flight a lane) comes after the release.
These runs check a condition on the bandwidth map under which no window is
lost, for the MAC's scheduler to keep until then. The integration notes give
the condition and its derivation (bandwidth map condition).

Condition
---------

Window ``k`` of a payload starts at symbol ``S + 32 + 512k``, ``S`` being the
entry's start symbol. Of any ``n + j`` windows in order of start (``j`` at
least 1), the last starts at least ``462 j`` symbols after the first, with
``n`` = 8 in 50G and 4 in 25G. In 462 symbols the lanes of either mode
finish one full window between them (77 cycles of 48 symbols over 8 lanes,
or of 24 over 4). The derivation covers conditions 2, 3, 4 and 6 of the
readiness rule, with 206 symbols to spare in 50G and 110 in 25G, and leaves
condition 5 to the model.

Runs
----

.. code-block:: sh

   make map-condition
   MAP_CONDITION_BUILD=build/map_condition_13 tests/map_condition.sh -r ae01398
   tests/legal_maps.py --mode M --maps 300 --seed S --stress --condition --out maps.txt    # S = 2 to 11
   tests/legal_maps.py --mode M --maps 300 --payloads 100 --stress --condition --out long.txt
   tests/legal_maps.py --mode M --dense K --payloads 40 --onus O --offsets --out dense.txt  # K = 1, 2, 3, 8
   tests/map_condition.py --study study.log maps.txt
   tests/bench.sh odd50 odd25                                             # builds the extra bench
   tests/map_bench.sh build/map_condition/condition50.txt 50

``make map-condition`` runs ``tests/map_condition.sh``. It draws 300 maps a
mode that keep the condition (``--stress --condition``: tiny payloads, short
and long ones, a long payload followed by short ones, the review cases'
lengths, ``512k + 1`` throughout, and the mixed draw of maps-01, with a new
ONU in every burst, one ONU or three in turn, each payload at the earliest
start that the condition allows or, in two maps of five, up to 48 or 200
symbols later), and 300 maps a mode of the same families at the minimum gap
(``--stress``). It runs the reference model alone on them and fails if a map
that keeps the condition loses a window. The other runs used the same tools
by hand. The looser conditions below were drawn with ``RATE`` or ``LANES`` of
``tests/map_condition.py`` changed, and the losing maps that the bench ran
were copied out of the stress files. The model and the RTL are those of
release 1.0 (683c804).

Maps that keep the condition
----------------------------

.. list-table::
   :header-rows: 1

   * - maps
     - mode
     - payloads a map
     - windows
     - lost or dropped
     - decision-buffer doubts
   * - 300 (``make map-condition``, seed 1)
     - 50G
     - 40
     - 39,082
     - 0
     - 0
   * - 300 (``make map-condition``, seed 1)
     - 25G
     - 40
     - 40,207
     - 0
     - 0
   * - 3,000 (seeds 2 to 11)
     - 50G
     - 40
     - 392,140
     - 0
     - 0
   * - 3,000 (seeds 2 to 11)
     - 25G
     - 40
     - 406,156
     - 0
     - 0
   * - 300 (seed 1)
     - 50G
     - 100
     - 95,769
     - 0
     - 0
   * - 300 (seed 1)
     - 25G
     - 100
     - 98,645
     - 0
     - 0

No window was lost or dropped on 3,600 maps in each mode. A doubt is a lane
choice that the model's two merge paces decide differently, so with none the
verdict holds for any merge between them. The order queue held at most 18
records with the faster merge and 21 with the slower one, against 48. Moving
any of the 6,230 payloads that the condition alone holds back (seed 1, both
modes) one symbol earlier breaks it, so the generator and the checker agree
at the boundary.

On the design, built by ``tests/bench.sh`` from the RTL of release 1.0, the
first 50 of these maps in each mode passed the extra bench's ``map_file``
run (6,965 windows in 50G and 6,547 in 25G, none lost).

Maps that break the condition
-----------------------------

The checker on the review maps and on 40 payloads of 513 symbols at the
minimum gap, from ``make map-condition``:

::

   review25_three_in_flight.map mode 25 breaks, windows 1 to 19: 19 windows start within 5003 symbols, at most 14 allowed
   review50_new_onus.map mode 50 breaks, windows 4 to 31: 28 windows start within 5909 symbols, at most 20 allowed
   dense50.txt mode 50 breaks, windows 1 to 76: 76 windows start within 23846 symbols, at most 59 allowed
   dense25.txt mode 25 breaks, windows 1 to 76: 76 windows start within 23846 symbols, at most 55 allowed

Each of the four loses one window in the model. The stress maps at the
minimum gap, with every map that loses a window among those that break the
condition:

.. list-table::
   :header-rows: 1

   * - maps at the minimum gap
     - windows
     - maps that lose
     - windows lost
     - keep the condition
     - lose and keep it
   * - 300 in 50G
     - 38,888
     - 4
     - 6
     - 72
     - 0
   * - 300 in 25G
     - 39,943
     - 20
     - 36
     - 24
     - 0

The condition is strict. Of the 300 random legal maps of maps-01 in each mode,
none of which loses a window, 197 keep it in 50G and 29 in 25G.

Runs of ``512k + 1``-symbol payloads
------------------------------------

Seven of the 24 losing stress maps are runs of 513-symbol payloads, and one
is a run of 1,537-symbol payloads in 25G. The benches run these lengths in
runs of three to sixteen payloads (``extra:odd50``, ``extra:odd25``). The
model was therefore run on 40 payloads of each length at every word offset of
the first start:

.. list-table::
   :header-rows: 1

   * - payload
     - 50G, one ONU
     - 50G, ONUs 3, 7, 131
     - 25G, one ONU
     - 25G, ONUs 3, 7, 131
   * - 513
     - 6 of 48 offsets lose
     - 21
     - 31
     - 38
   * - 1,025
     - 0
     - 0
     - 0
     - 0
   * - 1,537
     - 0
     - 0
     - 28
     - 13
   * - 4,097
     - 0
     - 0
     - 0
     - 0

With 513-symbol payloads every other window is full, so the rotation gives
the full windows to every other lane until those lanes fall behind. The lost
window then finds lanes held by condition 3, by the decision buffer (17
entries held) or by condition 6. All 137 losing maps break the condition,
and those of 4,097 symbols keep it. The design loses a window where the
model does on the 513-symbol maps at offset 0 in both modes and on a
1,537-symbol map in 25G, and fails all 24 losing stress maps, each time with
only the lost-window check (for example ``model: 1 windows lost and 0
dropped`` and ``design: 11 words marked lost``). These are legal maps that lose a window
in release 1.0 beyond RV-1 and RV-3. They are not in the design review's
table or in ``tests/cases``.

Checks that fail
----------------

With the model of 13 slots (revision ae01398), ``tests/map_condition.sh -r
ae01398`` fails, because that rule loses windows on maps that keep the
condition:

::

   condition50 STUDY total maps 300 with_loss 82 windows 39082 lost 137 dropped 0 doubts 0
   FAIL no map of condition50 that keeps the condition loses a window
   FAIL condition50 loses no window

In the script's first version the last two checks read the wrong fields of
the study's totals and passed on this run, which is how that fault was found
before the commit. The checker fails (exit 1) on the
review maps, as above. Looser conditions drawn by the same generator lose
windows in the model, so the generator reaches the maps that matter:

.. list-table::
   :header-rows: 1

   * - mode
     - ``n``
     - symbols a window
     - maps that lose, of 300
   * - 50G
     - 8
     - 340
     - 5
   * - 50G
     - 8
     - 400
     - 1
   * - 50G
     - 12
     - 462
     - 1
   * - 50G
     - 16
     - 462
     - 3
   * - 25G
     - 4
     - 400
     - 1
   * - 25G
     - 4
     - 440
     - 0
   * - 25G
     - 6
     - 462
     - 0

Time
----

``make map-condition`` took 35 to 42 s from an empty build folder (42 s on a
fresh clone of the branch), the model's Verilator build included, and 26 s
with the model built. Its four runs of the model go side by side, about
0.8 GB each.

Not checked
-----------

Condition 5 is not derived, only checked in the model. The model places
every delimiter at its nominal start, so the 8 symbols that the search may
move a payload, which the derivation allows for, were not drawn. Maps that
cross a frame boundary, missed delimiters, rejected entries, a loss of the
switched rail and mode changes during traffic were not drawn. The design ran
100 of the 7,200 maps that keep the condition.
