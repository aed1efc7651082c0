Decision errors at the end of short payloads
============================================

Run record lms-01 left two single-bit errors on clean 25G maps, in windows of
11 and 12 symbols, and run record maps-03 nine more in 361.7 million bits of
its random maps. All eleven have one cause, in the design: a sub-window at the
end of a payload whose samples hold no polarity of the line. The detector files
alone cannot remove it, so this record gives the cause, two fixes tried in the
model and the one proposed, and leaves the design unchanged.

Cause
-----

A detector decides the line symbols ``b``, and the merge takes each data bit
as ``b(k) xor b(k-1)``. A line and its complement give the same data bits, but
each sub-window fixes its own polarity from its own span of samples, and the
merge joins the sub-windows of a window by their line symbols. A run of data
ones alternates the line, so every sample of the run is a middle level, which
both polarities explain equally well. The polarity then comes only from an
outer level inside the span.

At the end of a payload the tail runs into the guard. The last symbol leaves
half an outer level in the first guard sample (``y`` about 16 against the
default levels of -32, 0, 0 and 32), and the guard after it reads as middle
levels. Each
polarity explains that sample with the same error of 16, since the trellis
lets the next symbol take either value. A sub-window whose span, from its
first warm-up symbol to the payload end, lies wholly in a run of ones has
therefore no polarity in its samples. Its decisions follow level differences
of one LSB and the tie rules, and when they go wrong every line symbol of the
sub-window is inverted. The first data bit of the sub-window is then wrong,
and the other end of the inverted run lies beyond the payload: one error. The
first sub-window of a burst is spared, since the merge starts it from its own
head bit, which is inverted with it.

Only sub-windows whose tail reaches the payload end can be affected, and the
run of ones must cover the last ``12 + D - rL`` data bits (``D`` the window's
length, ``r`` the sub-window, ``L`` the sub-window length). That is 13 for the
one-symbol window of a ``512k + 1`` payload, 15 for the last sub-window of a
12-symbol window and 140 for that of a full window. A detector run over the
whole payload would carry the polarity from the delimiter and make no error
here.

Map 141 of the 25G maps of lms-01, sub-window 3 of an 11-symbol payload of
ONU 4 on lane 0, its line symbols from position -3 to 10 and then the tail in
the guard, with one raw sample more at each end for the equalizer:

::

   samples   0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 8 0 0 0 0 0 0 0 0 0 0 0 0
   sent      01010101010101
   decided   10101010101010101010101010

Sub-windows 0 to 2 of the same window start their warm-up in the delimiter and
are decided without error.

Runs
----

.. code-block:: sh

   tests/legal_maps.py --mode 25 --maps 300 --out maps25.txt
   tests/legal_maps.py --mode 50 --maps 300 --out maps50.txt
   tests/map_study.sh maps25.txt
   tests/study_maps.py --mode 50 --random 3600 --out random50.txt
   tests/study_maps.py --mode 25 --random 3600 --out random25.txt
   tests/ideal_coefficients.py 0 1 2 ... 39 131 --noise 0 > rows.txt

The random maps of maps-03 ran in chunks of 200 with the chosen values
(``+write_back +windows=4 +sets=3 +slots=26 +entries=25 +places=44``), as
``tests/study.sh`` runs them, at noise 0 and seed 1, and reproduce its
463,267 and 472,285 windows, 361,680,794 bits and 9 errors. A local copy of
the map study printed, for each window with an error, the samples, the loaded
row and the sent and decided line symbols of every sub-window, and counted the
sub-windows whose tail reaches the payload end and whose span holds only
middle levels up to it. Local copies of the model carried each fix. None of
these copies is committed.

The eleven errors
-----------------

.. list-table::
   :header-rows: 1

   * - maps
     - map
     - window
     - symbols
     - sub-window
     - lane
     - row loaded
   * - lms-01, 25G
     - 106
     - 0 of ONU 8
     - 12
     - 3
     - 0
     - the lane's
   * - lms-01, 25G
     - 141
     - 0 of ONU 4
     - 11
     - 3
     - 0
     - the lane's
   * - maps-03, 25G
     - 295
     - 0 of ONU 8
     - 12
     - 3
     - 3
     - default
   * - maps-03, 25G
     - 350
     - 0 of ONU 38
     - 10
     - 3
     - 1
     - default
   * - maps-03, 25G
     - 1199
     - 2 of ONU 21
     - 2
     - 1
     - 1
     - default
   * - maps-03, 25G
     - 1797
     - 6 of ONU 2
     - 1
     - 0
     - 0
     - the lane's
   * - maps-03, 50G
     - 925
     - 1 of ONU 1
     - 1
     - 0
     - 6
     - the lane's
   * - maps-03, 50G
     - 1510
     - 8 of ONU 18
     - 1
     - 0
     - 0
     - the lane's
   * - maps-03, 50G
     - 1957
     - 9 of ONU 3
     - 1
     - 0
     - 4
     - the lane's
   * - maps-03, 50G
     - 2990
     - 8 of ONU 1
     - 1
     - 0
     - 0
     - the lane's
   * - maps-03, 50G
     - 3035
     - 4 of ONU 14
     - 2
     - 1
     - 7
     - default

Each is the last active sub-window of its payload's last window, decided with
every line symbol inverted. The count over all maps:

.. list-table::
   :header-rows: 1

   * - maps
     - sub-windows whose tail reaches the payload end
     - of them without polarity
     - decided inverted
     - errors
   * - lms-01, 300 in 25G
     - 15,559
     - 2
     - 2
     - 2
   * - lms-01, 300 in 50G
     - 15,459
     - 0
     - 0
     - 0
   * - maps-03, 3,600 in each mode
     - 476,722
     - 14
     - 9
     - 9

Every error of these maps lies in a sub-window without polarity, and 5 of the
14 such sub-windows came out right by chance.

The same maps of lms-01 with the last 24 data bits of every payload set to one
have 6,375 sub-windows without polarity, of which 3,089 were decided inverted,
and 2,995 errors. The design does the same: release 1.0's testbench, with the
same change in a local copy, ran the extra bench's ``map_file`` on the first
10 maps of each mode on the RTL of 683c804, whose detector, lane, decision
buffer and merge are those of this branch. The RTL matched the model in all
20,483 words, and the model counted 80 errors against the sent data.

What is not the cause
---------------------

Coefficients
  Four of the eleven windows loaded the default row, whose levels make the
  two polarities tie exactly, so neither a row handed on by an earlier short
  window nor the ONU's history on the lane is needed. The map study's fixed
  rows (``+ideal=rows.txt``, taps and levels worked out from each ONU's
  channel, no adaptation) decide the same 7,200 maps with 5 errors, all in
  sub-windows without polarity (maps 295, 350 and 1797 in 25G, 1957 and 3035
  in 50G), and decide the two of lms-01 correctly.

Traceback and path metric start
  Both states start at 0, and the traceback starts from the better final
  state, state 0 on a tie. With state 1 taken on a tie, the 7,200 maps gave 3
  errors (maps 1957, 2509 and 2990 in 50G), all in sub-windows without
  polarity and one of them on a map that was decided correctly before. No
  start value or tie rule can choose a polarity that the samples of the span
  do not hold.

Warm-up
  The 12 warm-up symbols lie inside the run of ones. A longer warm-up would
  only lengthen the run needed, and it would change the lane timing.

Channel
  It is the testbench's own, with a silent guard, as in every earlier run,
  and it carries the polarity: the half level in the first guard sample has
  the sign of the last symbol. The tie arises because the sub-window sees no
  outer level and the trellis cannot read a half level.

Fix
---

Two changes, each tried in the model, remove all eleven errors:

Own head bits
  Each detector already delivers its head bit, its decision for the symbol
  before its first position, and the merge uses detector 0's for the first
  window of a burst and after a lost window. If every sub-window undoes the
  precoding from its own detector's head bit, an inverted sub-window gives the
  right data bits. In the model, ``compute`` keeps each sub-window's head bit
  and ``collect`` starts each sub-window from it.

Payload end in the tail
  The detector is told the step at which the payload ends, where that lies in
  its tail. The branch metrics then compare the first guard sample with half
  the outer level of the earlier state, for both next states, add nothing for
  later steps, and the LMS makes no update from that step on. This relies on
  a silent guard, which the specification does not state, and it leaves a
  sub-window whose span lies wholly in a run of ones but ends before the
  payload end, which the payloads ending in 24 ones show.

The own head bits are proposed. They rely on nothing in the channel, they
remove a polarity error of a sub-window anywhere in a payload, not only at its
end, and they bring every sub-window under the rule that a window after a lost
window already follows. Neither the LMS loop, the lane timing nor the
throughput changes. The change is not made here because it lies outside the
detector: the lane must keep the head bits of all four detectors with the
window's entries (three more bits a window in the decision buffer, returned
with them), and the merge must apply them at each sub-window start. An equivalent form has each detector deliver data bits
(``b(k) xor b(k-1)`` along its own path, its head bit first), so that the
decision buffer holds data and the merge no longer undoes the precoding; that
also changes the merge and the head bit's path. The model's ``compute`` and
``collect``, and the specification's sections Decision buffer and Merge
(precoding undo), change with it. The payload end in the tail would need the
lane control to pass each detector that step with its pairs.

Before and after
----------------

Decision errors in the model, against the sent data:

.. list-table::
   :header-rows: 1

   * - maps
     - bits
     - design now
     - own head bits
     - payload end in the tail
   * - lms-01, 300 in 25G, noise 0
     - 15,053,840
     - 2
     - 0
     - 0
   * - lms-01, 300 in 50G, noise 0
     - 14,852,589
     - 0
     - 0
     - 0
   * - maps-03, 3,600 in 50G, noise 0
     - 178,629,839
     - 5
     - 0
     - 0
   * - maps-03, 3,600 in 25G, noise 0
     - 183,050,955
     - 4
     - 0
     - 0
   * - ``workload`` map, noise 1, 2 and 3 LSB, seeds 1 to 3
     - 196,656 (192,559 at 3 LSB, seed 2)
     - 0, 0 and 88, 105, 98
     - 0, 0 and 87, 105, 98
     - 0, 0 and 88, 105, 98
   * - ``rate25`` map, noise 1, 2 and 3 LSB, seeds 1 to 3
     - 32,776
     - 0, 0 and 8, 12, 6
     - 0, 0 and 8, 12, 6
     - 0, 0 and 8, 12, 6
   * - lms-01, 300 in 50G and 300 in 25G, noise 0, last 24 data bits one
     - 29,906,429
     - 2,995
     - 0
     - 14
   * - maps-03, first 600 in 50G, noise 2 LSB
     - 29,840,959
     - 270
     - 251
     - 245
   * - maps-03, first 600 in 25G, noise 2 LSB
     - 31,136,629
     - 198
     - 194
     - 189
   * - maps-03, first 600 in 50G, noise 3 LSB
     - 29,820,081
     - 46,360
     - 46,225
     - 46,155
   * - maps-03, first 600 in 25G, noise 3 LSB
     - 31,115,002
     - 48,168
     - 48,021
     - 47,950

No window was lost in any of these runs. At 2 LSB the own head bits gave no
map more errors than the design now, and the payload end gave one more error
on each of two 25G maps. At 3 LSB each fix gave some maps more errors and more
maps fewer (own head bits: 47 maps with 48 more errors, 277 with 330 fewer),
since the boundary bit then comes from the other detector. At 3 LSB 15 and 19
payloads of these maps were not decoded in every column, their delimiters
missed.

Not checked
-----------

No fix was made in the RTL or the committed model, so the fixes ran in the
model alone, no bench ran with them and the LMS latency test was not
repeated. The RTL was compared with the model only on the 20 maps with
payloads ending in ones, through release 1.0's testbench, and the testbench
draws other data than the map study, so the eleven errors themselves were not
run on the RTL. The noise runs cover the first 600 random maps of each mode at
seed 1 only, and the payload end in the tail was not tried with a guard that
is not silent.

Data bits in the committed model
--------------------------------

Release 1.1 takes the equivalent form of the own head bits. From commit
9b07314 the reference model's ``compute`` gives the data bits of each
sub-window along its own decisions, the first from its own head bit, and
``collect`` passes them out as they are. The lane model puts the same data
bits into the decision entries, and the map study decides its fixed rows the
same way. The runs, with the map study built from the model of 669c990 (the
line symbols joined in the merge) and from that of 9b07314:

.. code-block:: sh

   tests/legal_maps.py --mode 25 --maps 300 --out maps25.txt
   tests/map_study.sh maps25.txt
   STUDY_JOBS=3 tests/study.sh
   build/study/work/mlse_map_study +maps=build/study/chunks/random50.000.txt +noise=2 \
     +write_back +windows=4 +sets=3 +slots=26 +entries=25 +places=44

The last command stands for the first three chunks of the study's random maps
of each mode at noise 2 and 3 LSB.

.. list-table::
   :header-rows: 1

   * - maps
     - bits
     - model of 669c990
     - model of 9b07314
   * - lms-01, 300 in 25G, noise 0
     - 15,053,840
     - 2 (maps 106 and 141)
     - 0
   * - maps-03, 3,600 in 25G, noise 0
     - 183,050,955
     - 4 (maps-03)
     - 0
   * - maps-03, 3,600 in 50G, noise 0
     - 178,629,839
     - 5 (maps-03)
     - 0
   * - maps-03, first 600 in 50G, noise 2 and 3 LSB
     - 29,840,959 and 29,820,081
     - 270 and 46,360
     - 251 and 46,225
   * - maps-03, first 600 in 25G, noise 2 and 3 LSB
     - 31,136,629 and 31,115,002
     - 198 and 48,168
     - 194 and 48,021
   * - ``tests/cases/map25_s1_141_ones24.map``, noise 0
     - 39,275
     - 11
     - 0

The noise figures equal those of the local copy with its own head bits above.
``tests/study.sh`` passes every check with the committed model: no window is
lost or dropped on any map of the study with either merge (472,285 random
windows in 25G and 463,267 in 50G), and each kept map still loses one with
its resource one below.

The last map of the table is map 141 with the last 24 data bits of every
payload set to one. As the extra bench's ``map_file`` run it fails on the RTL
of 669c990: with that commit's model on 6 decision errors against the sent
data, and with the model of 9b07314 on four output words, the first

::

   CHECK FAIL cycle 683: word 32 of burst 5 onu 2 start 4904 length 1556 at output cycle 683:
     got ... data 0000000f7bff, expected ... data 0000000fffff (payload bit 1546, detector 2 of window 3 ...)

On the RTL of 8819b8b, whose detectors give data bits and whose merge passes
them out, the run passes, as does every other run of ``tests/bench.sh`` and
the lane bench in the sign-off command's bench check. ``make lms-latency``
passes on it with a loop latency of 8 cycles to taps and levels over 100 runs
on 32 detectors, and ``make map-condition`` passes with the committed model
(1,602 windows of the map cases, none lost).
