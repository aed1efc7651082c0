Mutants, fourth round
=====================

Lane-side survivors and the folded runs
---------------------------------------

A release counts the design's own bench alone, so the extra bench's checks
of the sample buffer of 26 slots and of the detectors now also run inside
three of the twelve main runs, as phases after each run's own traffic. The
extra bench keeps its runs unchanged. ``workload`` is left as it was,
because the activity for power is counted from its first frame sync to its
last word.

.. list-table::
   :header-rows: 1

   * - run
     - phase added
     - from the extra bench
   * - ``rate25``
     - the map ``map25_s1_295``, no window lost, no word marked lost
     - ``map_file``
   * - ``offsets``
     - after a port reset, 24 payloads of 2,048 symbols, each of its own ONU,
       at a noise of 5 LSB with a delimiter tolerance of 9, then the maps
       ``map50_long4097_s1_044`` and ``map50_s1_034``
     - ``noisy50``, ``map_file``
   * - ``coefficients``
     - after a port reset, the ``clean50`` map and its check, then a rotation
       of the coefficient sets of every lane with rows read back
     - ``clean50``

The noisy phase is not a copy of ``noisy50``. Placed after the offsets
traffic at 4 LSB, 12 payloads of three ONUs missed two delimiters (tolerance
3) and caught none of top mutants 97, 5 and 28, and 36 payloads still missed
97. Each mutant of this kind changes one detector of one lane, so a catch
needs a decision near a threshold in that detector's sub-windows, and it is
a matter of chance within a run. The phase therefore starts from a port reset
with a random sequence of its own (seed 3), gives every payload its own ONU
so that every window adapts from the default row, and raises the noise to 5
LSB. Over the seeds tried, with the twelve-run replay of the mutated RTL of
mutants-13:

.. list-table::
   :header-rows: 1

   * - seed
     - top 97
     - top 99
     - top 12
     - top 28
   * - 1
     - 4 words
     - 10
     - missed
     - 5
   * - 2
     - 2
     - 12
     - 4
     - 3
   * - 3 (kept)
     - 2
     - 14
     - 3
     - 3
   * - 4
     - 1
     - 11
     - 4
     - 1

The delimiter tolerance of 9 is safe because every shift of profile 0's
pattern by 1 to 8 symbols against the preamble differs from it in 15 to 17
bits. The map files are read from ``tests/cases`` and are listed as the
bench's data in both design files.

The set rotation sends 48 one-window payloads of seven ONUs in turn, which
reach the lanes in rotation, so that each lane replaces a set at every window
from its third, and then brings each lane the two ONUs that its sets hold.
For every lane it reads half 0 of the row of the first ONU that the lane
replaced and of the two that it holds. The reads of all three ONUs of
``clean50`` in every lane (48 reads) were tried first and dropped: on a copy
of the RTL with the compare of set 1 held at 0 in every lane they failed only
in lanes 1, 3 and 5, because in lane 4 the ONU that repeated sat in set 0.

Each new check was seen to fail. On the mutants, with the replay of the
command's mutated RTL (``+signoff_mutant=N``; every run passes without it):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - first failing line
   * - lane 4
     - detector 3's error sign bit 12 inverted (every lane)
     - ``offsets``
     - ``word 9 of burst 3 onu 203 ... (payload bit 460, detector 3 of
       window 0 ..., lane 4, t 2156)``
   * - top 97 (control)
     - lane 0, detector 3: ``tap_owner`` held at 0
     - ``offsets``
     - ``word 8 of burst 4 onu 204 ... (payload bit 403, detector 3 of
       window 0 ..., lane 0, t 2201)``
   * - top 99 (control)
     - lane 0, detector 3: bit 6 of a level step held at 1
     - ``offsets``
     - ``word 10 of burst 0 onu 200 ... (payload bit 495, detector 3 of
       window 0 ..., lane 0, t 2020)``
   * - top 12
     - lane 5, detector 3: bit 7 of the zero tap term inverted
     - ``offsets``
     - ``word 21 of burst 1 onu 201 ... (payload bit 1011, detector 3 of
       window 1 ..., lane 5, t 2076)``
   * - top 28
     - lane 6, detector 1: ``from_state_q[0]`` held at 0
     - ``offsets``
     - ``word 25 of burst 3 onu 203 ... (payload bit 1200, detector 1 of
       window 2 ..., lane 6, t 2177)``
   * - top 93 (control)
     - lane 4: the compare of set 1 in ``holds`` held at 0
     - ``coefficients``
     - ``register 0x04c reads 0xcd400fd8, expected 0x00400000``, then
       ``half 0 of the row of onu 44 in lane 4 differs from the model``

The map phases fail with a review map in their place:
``review25_three_in_flight`` in ``rate25`` gives ``model: 1 windows lost and
0 dropped`` and ``design: 1 words marked lost``, and ``review50_new_onus`` in
``offsets`` the same. The clean-channel check fails on a line with a noise of
3 LSB: ``28 decision errors after the first window of an ONU in a lane (24
first windows)``.

Survivors left
~~~~~~~~~~~~~~

Top 7 (lane 4's ``filling`` held at 1 in the statement that ends the fill)
is equivalent: the mutated netlist reads the held value only inside the
branch that it selects (``_091282_ = filling ? _091279_ : filling`` with
``_091279_ = last_row ? 0 : filling | mutant``). Top 91 and lanes 14 and 96
hold a detector's clock gate open, which costs power only. Top 101 (lane 6's
``dec_first`` register held at 1) changes the head bit only for a read of an
entry other than a window's first, whose head bit is always 0, and top 103
repeats a placement with the same inputs. Top 104 takes the written-back set
from the cycle before the write-back; on a copy of the RTL with that change
in every lane and a print of each difference, the two choices differed only
in lanes 0 and 4, where the window's ONU reaches the lane with its command,
and never in lane 6. Top 5 (bit 2 of sample 44 of slot 3 at detector 3's
port in lane 7) is read in about one lane 7 window in six. A trial phase of
96 one-window payloads on a clean line of amplitude 3 LSB, where that bit is
set in every positive outer sample, reached it in 2 of 12 lane 7 windows,
and the detector corrected the one changed sample, so the trial was not
kept. The noisy phase with 24 to 48 payloads did not reach it either.

Lane 0 (detector 3's ``run_length`` bit 4 stuck at 1) was looked at for a
change in the coefficients that the LMS hands back or in the window's
finishing time. ``run_length`` drives only the survivor write mask of the
Viterbi detector (``exchange_write``); the pair count comes from
``pick_pairs``, and detector 3's working copy is never kept. The extra bits
land in unused bits of detector 3's part of the entry, which the merge masks.
Lanes 2, 18 and 97 change values that are overwritten before use or bits
that the merge masks, and lane 5 (``windows_busy``) only the lane's clock
gate enable, which the distributor's entry count already holds. None of
these six is caught by the new phases, so the lane stays at 25 of 30 from
its own bench, one short of the 26 that a release needs. doc/verification.rst
gives the reason for each survivor.

Runs
~~~~

The lane's check, ``signoff run signoff/mlse_lane.toml -j 4 --only
bench,mutants --out build/mutants-lane`` (mutants-14), at commit 98341fb::

   PASS  bench        15 of 15 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 496 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

   4,all,caught,test=offsets,"rtl/mlse_branch_metric.sv:50: g_detector[3].u_metric.error_sign[12] inverted ..."

The survivors are lane 0, 2, 14 and 18 (all) and 96 and 97 (control).

The top's check, ``signoff run signoff/mlse_top.toml -j 2 --only
bench,mutants --out build/mutants-top`` (mutants-15), at the same commit::

   PASS  bench        16 of 16 items passed, 108 s
   OPEN  mutants      1 of 2 items passed, 2339 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
           note: all: 70.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release

   12,all,caught,test=offsets,"rtl/mlse_lms.sv:136: bit 7 of a constant inverted in 'first_term = '0;' ..."
   28,all,caught,test=offsets,"rtl/mlse_viterbi.sv:102: u_lane_6.g_detector[1].u_viterbi.from_state_q[0] stuck at 0 ..."
   93,control,caught,test=coefficients,"rtl/mlse_coef_store.sv:49: 'set_onu[k] == command_onu' stuck at 0 ..."
   97,control,caught,test=offsets,"rtl/mlse_lms.sv:194: u_lane_0.g_detector[3].u_lms.tap_owner stuck at 0 ..."
   99,control,caught,test=offsets,"rtl/mlse_lms.sv:235: bit 6 of the value after 'DOWN_UP: ...' stuck at 1 ..."

The top's survivors are 1, 5, 6, 7, 16, 17, 23, 24 and 29 (all) and 91, 98,
101, 103 and 104 (control). Of these, 1, 6, 16, 17, 23, 24, 29 and 98 lie
outside the lanes and are not treated in this section. The control draw now
passes from the own bench alone (15 of 20 against 14), and the draw over all
modules stays open at 21 of 30.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all, own bench alone
     - control, own bench alone
   * - lane
     - mutants-11 (before)
     - 24 of 30 (80%)
     - 18 of 20 (90%)
   * - lane
     - mutants-14 (after)
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
   * - top
     - mutants-13 (before)
     - 19 of 30 (63.3%)
     - 12 of 20 (60%)
   * - top
     - mutants-15 (after)
     - 21 of 30 (70%)
     - 15 of 20 (75%)

The twelve main runs took 10.7 s together in the lane's bench check and
11.0 s in the top's, on a machine shared with other sign-off runs. Alone and
one after the other, with the main bench built by ``tests/bench.sh``, they
took 28.7 s of processor time against 22.1 s before, on a machine with a load
of 11 to 16. The added phases take about 1.4 s of that in ``rate25``, 2.2 s
in ``offsets`` and 3.2 s in ``coefficients``. ``rate25``, ``offsets`` and
``coefficients`` also pass in the team's simulator, with the kit's cell
models (its command line is in tools/), and so do the other nine runs, with the
same figures (``noisy_decision_errors 2092``, ``clean_decision_errors 0``).
The extra bench still builds and passes ``noisy50``, ``clean50`` and
``map50_s1_034``. Gate-level runs of the new phases were not made.

Top control survivors
---------------------

This part answers the survivors of the top's test-command run mutants-13
(runs/mutants-03.rst) that lie in the top's control logic: 1, 6, 16, 17,
23, 24 and 29 of the draw over all modules, and 98 of the control draw. Each
was replayed alone. The own bench was built in Verilator against the mutated
RTL that mutants-13 left (``mutated.v`` with its unmutated top), as that
run's ``bench0/build.log.cmd`` shows, and each run was started once with
``+signoff_mutant=N`` and once with no mutant (number 150). The RTL was not
changed. Three survivors now fail a run of the own bench, and five change no
output that any input reaches.

Tests added
~~~~~~~~~~~

Core reset release (16)
  With the first flop of the core reset synchronizer never reset, that flop
  is high at every clock edge while ``rst_n`` is low, and the core leaves
  reset one cycle early. The specification releases both port resets
  through a two-flop synchronizer and takes every control register's reset
  from a registered copy of its output, so the core takes its first inputs
  on the fourth ``clk`` edge after ``rst_n`` rises. The model now holds the
  core in reset for the three edges after the release, sees no frame sync
  there, and counts the frame from the first valid word after them. The
  ``resets`` run releases its core reset so that the third edge takes a
  valid 25G word, and starts the new line with no frame sync at the fifth
  edge's word. A core that counts from the third edge's word is one word
  ahead and misses the delimiter.

Lost bits at the end of the output buffer (1)
  The mutant drops the lost flag of one granule of the merge's output
  buffer, the seventh, which the bench never filled: the fullest buffer of
  any run reached three granules. The ``rail`` run, still in 50G on lanes 0
  to 3 after the rail loss, now sends a 2,048-symbol burst and then 16
  bursts of 49 symbols of new ONUs at the minimum gap. The long burst holds
  a coefficient set in each lane, the short bursts find no free set and are
  lost, and the merge asks their bits at once while it waits for the long
  burst, so two granules per burst pile up to the seventh. The model marks
  12 windows lost in the run, 9 of them these.

Lane choice in 50G (98)
  The mutant keeps lane 6's lead for detector 1 of its second newest window
  instead of counting it down, so lane 6 refuses a window that fits its
  slots once that detector is done, and the window goes to lane 7. No run
  could see a lane choice, since every lane decides an ONU alike. The
  ``map`` run now starts with a 50G map of six payloads (120, 1,025, 4,097,
  120, 513 and 4,097 symbols) of ONU 61, whose row in lane 6 has a gain of
  0, so that lane 6's decisions for it do not follow the line and the words
  show which windows it took. The map was found among random maps of one
  ONU on the RTL with the change made by hand, and the model prints no
  doubtful choice for it. The model predicts lane 6's 770 wrong bits; the
  run still counts them under ``decision errors against sent data``.

.. list-table::
   :header-rows: 1

   * - survivor
     - run
     - seen on the mutant
   * - 16, ``u_core_reset.meta_n`` never reset
     - ``resets``
     - ``CHECK FAIL cycle 1355: word 0 of burst 0 onu 33 start 14696 length
       700 at output cycle 1347: got count 0 first 1 last 1 onu 33 status 2
       ..., expected count 48 first 1 last 0 onu 33 status 0 ...``
   * - 1, ``granule_lost`` of granule 6 cleared
     - ``rail``
     - ``CHECK FAIL cycle 2278: word 1 of burst 16 onu 207 start 71358
       length 49 at output cycle 2278: got count 1 first 0 last 1 onu 207
       status 0 ..., expected count 1 first 0 last 1 onu 207 status 1 ...``
   * - 98, ``older_lead`` of lane 6, detector 1, held
     - ``map``
     - ``CHECK FAIL cycle 1131: word 64 of burst 5 onu 61 start 6978 length
       4097 at output cycle 1131: got count 48 first 0 last 0 onu 61 status 0
       data 42516a1f12eb, expected count 48 first 0 last 0 onu 61 status 0
       data fffffffffffe ...``

With no mutant, all twelve runs pass in Verilator (``tests/bench.sh``) and in
the simulator (the file list of ``tools/power.mk`` with ``+test=`` for each
run), the extra bench's runs pass in Verilator, and ``resets`` and
``crossing`` pass from random starts (``tests/random_start.sh``, seeds 1 to
5). Each of the three mutants fails only the run named above among the
twelve.

Survivors without a test
~~~~~~~~~~~~~~~~~~~~~~~~

The reasons below come from the mutated netlist and the RTL, and were
checked by simulation where a line says so. None of them is a proof of the
sign-off command's kind.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reason
   * - 6
     - ``pending_set[i] == 1'(k)`` stuck at 1 in ``next_choice_free``
       (lane 1, set 0)
     - While a set of lane 1 is pending, set 0 no longer counts as free for
       the choice of a set. The pending set is the one the lane took last,
       which is also the lane's most recent set, and the set rule then takes
       the other set in both cases: with neither set free it takes the set
       that was not taken last, which is set 0 when set 1 is pending. Lane
       readiness uses its own copy of the expression and is unchanged.
   * - 17
     - ``back_coef_ack[6]`` set to 1 under the spine reset
     - The register file takes its reset from a copy of the same
       synchronizer output as the spine and leaves reset in the same cycle.
       It sees the false acknowledge in its first cycle out of reset, when no
       coefficient access can be waiting, and every use of the acknowledge
       is gated by a waiting access.
   * - 23
     - ``state[3]`` stuck at 0 in the decode of ``START_RESET``
     - The decode then also matches ``UP_FILL`` (8). Synthesis built the case
       as a tree of multiplexers in which the select of states 5 to 8 wins
       over that of states 0 to 3, so ``UP_FILL`` still takes its own
       branch. No other state has a code that the change moves.
   * - 24
     - ``below_early[29]`` inverted
     - The mutant inverts one position only. ``below_early`` counts only
       when the lowest hit lies below position 12, and the positions that a
       search counts are 17 in a row, so a hit at position 29 is never
       counted with it. On the RTL with every position inverted by hand, a
       25G map of 14 payloads gives lane 0 instead of lane 3 to one window
       and fails; the drawn mutant passes that map, so it was not added.
   * - 29
     - bit 3 of lane 0's set 0 free time inverted where a new window of
       that set takes it
     - The free time of the window before is at least 14 cycles below the
       new window's own result time, because the new window's first
       detector starts after that window's result and runs at least 13
       cycles, so a change of 8 never wins the maximum. In 291 such events
       over ten runs of the own bench and 16 random maps the smallest
       margin was 14.

Survivors 5, 7, 12 and 28 and the control survivors inside the lanes are
answered in another part of this round.

Run times
~~~~~~~~~

``tests/bench.sh`` on a shared machine, before (commit 096f77e, built the
same way) and after. The added phases cost about 560 cycles in ``map`` and
290 in ``rail``; the other runs keep their cycle counts.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds before
     - seconds after
   * - workload
     - 5545
     - 5545
     - 3.59
     - 3.50
   * - rate25
     - 2002
     - 2002
     - 1.20
     - 1.40
   * - idle
     - 2760
     - 2760
     - 1.36
     - 1.26
   * - modes
     - 1868
     - 1868
     - 1.00
     - 0.98
   * - resets
     - 2093
     - 2093
     - 1.27
     - 1.05
   * - crossing
     - 3219
     - 3219
     - 1.71
     - 1.75
   * - map
     - 3092
     - 3652
     - 1.80
     - 1.98
   * - offsets
     - 1331
     - 1331
     - 0.85
     - 0.83
   * - coefficients
     - 6126
     - 6126
     - 3.76
     - 3.22
   * - rail
     - 4129
     - 4419
     - 2.19
     - 2.37
   * - capacity
     - 1331
     - 1331
     - 0.91
     - 0.90
   * - scan
     - 1678
     - 1678
     - 1.03
     - 0.89

Confirming run
~~~~~~~~~~~~~~

Run mutants-16 is ``signoff run signoff/mlse_top.toml -j 2 --only
bench,mutants`` on the branch with the three tests, 36 minutes. The draw is
that of mutants-13, and 1, 16 and 98 are now caught by ``rail``, ``resets``
and ``map``::

   PASS  bench        16 of 16 items passed, 88 s
   OPEN  mutants      1 of 2 items passed, 2151 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
           note: all: 70.0% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release

   1,all,caught,test=rail,...
   16,all,caught,test=resets,...
   98,control,caught,test=map,...

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
     - own bench, control
     - time
   * - mutants-13, before
     - top
     - 19 of 30 (63.3%)
     - passed
     - 60%
     - 39 min (test command)
   * - mutants-16, after
     - top
     - 21 of 30 (70.0%)
     - passed
     - 65%
     - 36 min

The draw over all modules still needs 26 caught. Of its nine survivors, 6,
17, 23, 24 and 29 above change no output that an input reaches, so the bar
can be met only if 5, 7, 12 and 28 are all caught, and even then it stands
at 25 of 30 unless one more mutant of the draw is replaced. The own bench
catches 13 of the 20 control mutants, one short of 14. Gate-level runs of the
changed runs, the lane's mutant check and coverage were not run in this
part.
