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
``coefficients`` also pass in the simulator (``poppy sim`` with the kit's
cell models, ``POPPY_OFF=link``), and so do the other nine runs, with the
same figures (``noisy_decision_errors 2092``, ``clean_decision_errors 0``).
The extra bench still builds and passes ``noisy50``, ``clean50`` and
``map50_s1_034``. Gate-level runs of the new phases were not made.
