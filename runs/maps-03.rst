Lane resources for release 1.1
==============================

Release 1.0 loses windows on some legal maps: RV-1 in 25G, where condition 3
holds a lane to three windows in flight, RV-3 in 50G, where a third new ONU
finds a lane with two coefficient sets, and long runs of 513-symbol payloads
(both modes) and of 1,537-symbol payloads (25G) at the minimum gap. Release
1.1 gives a lane more windows in flight and more sets, writes back a set once
it is idle, and sizes the decision buffer and the order queue again. These
runs choose the five sizes in the reference model alone, before any RTL, on
maps whose delimiters are found up to 8 symbols off their nominal place and
that cross a frame boundary.

Model
-----

The model takes the five resources as fields, with the values of release 1.0
as defaults. Condition 3 of the readiness rule becomes "every detector of the
``W``-th newest window has finished", and condition 4 checks the slots of
every window in flight, not only the second newest. A new word overwrites the
word one lap of the ring before it, so a window more than a lap back is
checked from the slot that the new window's first word reaches. The
distributor assigns a window while fewer than the places less four records
are held, as in release 1.0.

With the write-back of idle sets (the study's ``+write_back``), a window of an
ONU that a set holds uses that set, and a new ONU takes an empty set, the
lowest first. A set is written back in the cycle after every window on it has
started all its detectors and the last result is in, one cycle being left
for an SRAM conflict, and is then empty. Until its write-back it counts as
holding its ONU. Condition 6 asks for a set that holds the ONU, or one that
is empty by the cycle after the command arrives. Every window's result goes
into its own set, and each detector loads from its window's set in its start
cycle, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - resource
     - option of the map study
     - release 1.0
     - chosen for release 1.1
   * - windows in flight a lane
     - ``+windows``
     - 3
     - 4
   * - coefficient sets a lane
     - ``+sets``
     - 2
     - 3
   * - sample slots a lane
     - ``+slots``
     - 26
     - 26
   * - decision entries a lane
     - ``+entries``
     - 24
     - 25
   * - order queue places (record limit)
     - ``+places``
     - 52 (48)
     - 44 (40)

At the defaults the model is unchanged. ``tests/bench.sh`` with the changed
model gave the same log for every run of both benches as with the model of
release 1.0, apart from the run times, and the map study printed the same
lines on 80 stress maps and the three review maps.

Maps
----

Every map of ``tests/study_maps.py`` moves each found delimiter off its
nominal start, alternately late and early: in the random maps half the
payloads by 8 symbols and the others by 0 to 8, in the built maps all by 8.
After a late payload an early one therefore starts 112 symbols after the first
one ends, against 128 at the nominal places. Every one of these maps also
crosses a frame boundary. The bursts from a split point on belong to the next
frame, whose first payload starts at the gap of RV-6 from the last payload
before it, at symbol 240 of its frame or later, so that an entry offered in
the cycle after the frame sync keeps the lead rule. The boundary lies at least
two words after the last search window of the frame before. The model has no
frame length, so the frame before the boundary is represented by its last
part, from the map's first word. In every map each delimiter was found where
it had been placed.

.. list-table::
   :header-rows: 1

   * - set
     - drawn by
     - maps a mode
     - windows, 50G and 25G
   * - review and loss cases of release 1.0
     - ``tests/cases/*.map`` (RV-1, RV-2, RV-3, the 513-symbol runs and the
       maps of maps-01)
     - 12 in all
     - 1,129 in all
   * - random, maps-01
     - ``tests/legal_maps.py --maps 300``
     - 300
     - 36,833 and 37,178
   * - stress at the minimum gap, maps-02
     - ``tests/legal_maps.py --maps 300 --stress``
     - 300
     - 38,888 and 39,943
   * - runs of 513 and 1,537 symbols, maps-02
     - ``tests/legal_maps.py --dense K --offsets``, one ONU and three
     - 192
     - 23,040 and 23,040
   * - random with moved delimiters and a frame boundary
     - ``tests/study_maps.py --random 3600``
     - 3,600
     - 463,267 and 472,285
   * - built against each resource
     - ``tests/study_maps.py --worst``
     - 5,184
     - 365,760 and 365,760

The random maps draw the families of release 1.0 (one map in four as in
maps-01, the others from the stress families at the minimum gap), with 16
ONUs, one ONU, three in turn or a new ONU in every burst. The built maps are
108 patterns at each of the 48 word offsets of the first start: a payload of
512, 513, 1,024, 1,025, 1,536, 1,537, 2,048, 2,049, 4,096 or 4,097 symbols
followed by 3, 7, 8, 14, 15, 16 or 31 one-symbol payloads of new ONUs, runs
of ``512k + 1`` (k = 1 to 8) and ``1536k + 1`` (k = 2, 3) symbols with one
ONU, three in turn or a new ONU in every burst, and runs of 1, 16, 64 and 512
symbols with one ONU or new ONUs. In all, 19,164 maps and 1,867,123 windows.

Runs
----

.. code-block:: sh

   tests/study.sh                      # the chosen values, exits 1 on any lost window
   tests/study.sh +entries=24          # one value changed, the kept maps skipped
   tests/study_maps.py --mode 25 --worst --pick 3651

``tests/study.sh`` runs every map at the chosen values twice: with the
model's faster merge, which frees a decision entry as the merge asks for it,
and with its slower merge, which keeps to the output rate and frees a
window's entries at its end. Lane choices and the order queue are then decided
by that merge. The design's merge lies between the two. The random maps are
also decided with the faster merge, the others only timed (``+timing``).
Then each map of ``tests/cases/study/smaller.txt`` runs with its resource one
below the chosen value and must lose a window. The values were found by
changing one resource at a time from a larger set and repeating the whole
run.

Results
-------

At the chosen values no map loses or drops a window with either merge. The
peaks are the most that any window found on its lane when it was assigned,
itself included, and the most records that the order queue held when a
window came, by the pace of either merge:

.. list-table::
   :header-rows: 1

   * - set
     - windows lost or dropped, faster and slower merge
     - windows in flight
     - sets held
     - decision entries
     - records, faster and slower merge
   * - release 1.0 cases
     - 0, 0
     - 4
     - 3
     - 25
     - 30, 33
   * - release 1.0 random and stress, both modes
     - 0, 0
     - 4
     - 3
     - 25
     - 35, 35
   * - release 1.0 runs of 513 and 1,537, both modes
     - 0, 0
     - 4
     - 3
     - 25
     - 26, 28
   * - random, 50G
     - 0, 0
     - 4
     - 3
     - 25
     - 35, 36
   * - random, 25G
     - 0, 0
     - 4
     - 3
     - 25
     - 21, 23
   * - built, 50G
     - 0, 0
     - 4
     - 3
     - 25
     - 37, 39
   * - built, 25G
     - 0, 0
     - 4
     - 3
     - 25
     - 20, 22

With the rules and values of release 1.0 (faster merge) the same maps lose
windows. The release 1.0 sets repeat the figures of maps-02:

.. list-table::
   :header-rows: 1

   * - set
     - release 1.0, maps that lose (windows lost)
     - chosen values, maps that lose
   * - release 1.0 cases
     - 4 (4)
     - 0
   * - release 1.0 random, both modes
     - 0
     - 0
   * - release 1.0 stress, 50G and 25G
     - 4 (6) and 20 (36)
     - 0
   * - release 1.0 runs of 513 and 1,537, 50G and 25G
     - 27 (27) and 110 (157)
     - 0
   * - random, 50G and 25G
     - 29 (38) and 171 (242)
     - 0
   * - built, 50G and 25G
     - 28 (28) and 274 (597)
     - 0

The random maps were decided as well. Of 361.7 million decided bits, 9 were
wrong, each the only error of its map. Four lie in a lane's first window of an
ONU, which starts from the default row, and five in windows of one symbol on
a lane that had decided the ONU before. The rules of release 1.0 give the
same error on the one map checked (map 1797 in 25G), so these are the short
windows' weakness that run record lms-01 reports, not an effect of the set
rule.

One value below
---------------

Each resource one below its chosen value, the others kept, loses a window on
a kept map:

.. list-table::
   :header-rows: 1

   * - resource
     - value
     - map
     - lost
     - cause
   * - windows in flight
     - 3
     - ``review25_three_in_flight`` (RV-1, 25G)
     - 1
     - every lane's third newest window still runs
   * - sets
     - 2
     - ``review50_new_onus`` (RV-3, 50G)
     - 1
     - no lane has a free set for the 23rd new ONU
   * - sample slots
     - 25
     - ``study/slots25`` (1,537-symbol payloads, one ONU, 25G, offset 3)
     - 1
     - a full window of 13 words finds every lane's slots still read
   * - decision entries
     - 24
     - ``study/entries24`` (random map 3275, 50G)
     - 1
     - odd lanes hold 17 entries, even lanes all three sets
   * - order queue places
     - 43
     - ``study/places43`` (512 symbols and seven one-symbol payloads of new
       ONUs, 50G, offset 0)
     - 1 dropped
     - the slower merge holds 39 records; the faster one holds 36 and loses
       nothing

::

   review25_three_in_flight.map with +windows=3, fast merge: STUDY total maps 1 with_loss 1 windows 21 lost 1 dropped 0 doubts 0
   review50_new_onus.map with +sets=2, fast merge: STUDY total maps 1 with_loss 1 windows 32 lost 1 dropped 0 doubts 0
   slots25.map with +slots=25, fast merge: STUDY total maps 1 with_loss 1 windows 80 lost 1 dropped 0 doubts 0
   entries24.map with +entries=24, fast merge: STUDY total maps 1 with_loss 1 windows 80 lost 1 dropped 0 doubts 7
   places43.map with +places=43, slow merge: STUDY total maps 1 with_loss 1 windows 48 lost 0 dropped 1 doubts 0

The searching runs over whole sets show more. Three windows in flight lost
windows on 2 random 25G maps, 2 sets on 357 maps and 25 slots on 24 maps of
both 25G sets (each with 32 entries and 42 places, the faster merge and the
four sets of this study only). Twenty-four entries lost windows on 1 map with
the faster merge and on 273 with the slower one (the chosen values otherwise,
every set), and 43 places dropped one on 48 built 50G maps with the slower
merge (with 32 entries).

Worst case from the map rules
-----------------------------

This is a draft for the specification. Both modes give a lane the same share
of the stream, 6 symbols a cycle (48 over 8 lanes, 24 over 4). A full window
costs its lane 77 cycles, 76 for detector 0 and one until the next window's
detectors may start, and a window of up to 4 symbols 14 cycles. Payloads
start at least their length plus 112 symbols apart (128 less a late
delimiter followed by an early one), and since the shifts alternate, two
consecutive gaps still average 128. With RV-6 the gap rule runs on across a
frame boundary, so a boundary never brings payloads closer than inside a
frame.

The lane pool is never short. A payload of ``P`` symbols with the gap after
it brings 14 cycles of work in 113 to 129 symbols at ``P = 1`` (0.65 to 0.74
of the pool), 91 in 641 at 513 (0.85), 245 in 1,665 at 1,537 (0.88) and 77 in
512 for long payloads (0.90). A window is lost only where it lands, when
every lane has run out of one of its own resources at that moment or the
order queue is full.

Sample slots. A lane that runs a full window must be able to take the next
full window that the rotation brings, or the pool loses that lane for up to 77
cycles. A full window spans 12 words, or 13 when its first sample lies at
offset 39 or later, so two need 26 slots. The study agrees: 25 slots lose a
window in runs of 1,537 symbols in 25G, 26 lose none.

Windows in flight and sets. If every lane took every ``n``-th window, a lane
would have to hold what the specification's lane timing gives for that
sequence. Worked through for every word offset with delimiters alternately
8 late and 8 early:

.. list-table::
   :header-rows: 1

   * - map
     - 50G, windows and sets
     - 25G, windows and sets
   * - one long payload, then one-symbol payloads of new ONUs
     - 4, 4
     - 4, 3
   * - 512 symbols and seven one-symbol payloads, repeated
     - 5, 4
     - 5, 5
   * - 2,049 symbols and fifteen one-symbol payloads, repeated
     - 3, 3
     - 4, 4
   * - 1,537 symbols, repeated
     - 4, 4
     - 6, 6
   * - 513 symbols, 48 payloads
     - 5, 5
     - 9, 9
   * - 513 symbols, 96 payloads
     - 9, 9
     - 16, 16

In the first case the lane that took the payload's last full window receives
a one-symbol window at least every 21.2 cycles (50G) or 20.8 cycles (25G),
the first about 32 (50G) or 43 (25G) cycles after the full window. The third
arrives before the full window's last detector finishes (89 to 90 cycles in
50G, 101 to 103 in 25G) and before the two ahead of it, which start only
after detector 0 of the full window, have finished. It therefore finds four
windows in flight with itself. In 50G the full window's set is written back
only at about 82 cycles, so that lane also needs four sets.

The repeated patterns ask more, and runs of 513 symbols ask more the longer
they run, the overload of every other lane that DR-02 found. No lane can
hold that, so the values rest on the rotation passing a lane that refuses to
the next, whose work lies further back. The draft does not bound what that
costs. Its first case asks 4 windows in flight, and the study loses RV-1 with
3, but the draft gives no upper value for the windows in flight or the
sets. The study's 4 windows and 3 sets therefore rest on the
maps drawn. The plan takes the smallest values that the derivation and the
study both allow, so they are not fixed until a derivation that counts the
rotation allows them. The planned 5 windows and 4 sets also lost no window
on the random and built maps of this study (with 40 entries and 104 places,
faster merge).

Decision entries and order records. These were not derived. A lane holds the
entries of its windows in flight and of those that it has finished and the
merge has not read. The study needs 25, three full windows and one more. The order queue holds
every record from the oldest one not yet read, at most one a payload start,
113 symbols (2.35 cycles in 50G, 4.7 in 25G) apart. The longest wait of the
oldest record is not bounded from the map rules alone, and the study's 40
records (39 with the slower merge, plus one) carry no margin beyond the maps
drawn.

Checks that fail
----------------

``tests/study.sh +entries=24`` printed 10 ``FAIL`` lines, the first
``FAIL random50 loses no window with the fast merge``, and exited with 1. A
copy of the script whose list asked ``places43.map`` to lose with the faster
merge ended with

::

   places43.map with +places=43, fast merge: STUDY total maps 1 with_loss 0 windows 48 lost 0 dropped 0 doubts 0
   FAIL places43.map loses a window with +places=43

and exited with 1.

The map study of release 1.0
----------------------------

The map study gave its model no core reset. Since the model counts the frame
from the first valid word after a reset and ignores frame syncs until then,
the frame began three words late, every delimiter search missed, and the
study counted no window. ``tests/map_study.sh`` then failed on its ``STUDY
FAIL`` lines, and ``make map-condition`` stopped after its first study run
with exit status 1:

::

   review25_three_in_flight.map STUDY total maps 1 with_loss 0 windows 1 lost 0 dropped 0 doubts 0

The study now takes its model through a reset first. ``make map-condition``
passes again, with the figures of maps-02 (39,082 and 40,207 windows on the
maps that keep the condition, none lost; 4 and 20 stress maps that lose,
every one breaking the condition; one window lost on each review map and on
each run of 513-symbol payloads).

Time
----

``tests/study.sh`` took 423 to 483 s at 3 jobs, each run of the model under
0.5 GB.
The simulator never frees a model, so a run of 3,600 maps grew to about
10 GB; the script therefore gives each run at most 200 maps. The search for
the values took eleven whole runs of about 8 minutes.

Not run
-------

No RTL of release 1.1 exists, so no bench ran these maps, and the benches
of release 1.0 reject a map with moved delimiters or a frame boundary. The
model's two merge paces bound the design's merge only as far as the model's
description of it holds. Missed delimiters, rejected entries, software
coefficient accesses, mode changes and a loss of the switched rail were not
drawn. The derivation of the windows in flight and the sets covers strict
rotation only, and that of the decision entries and order records is not
done.
