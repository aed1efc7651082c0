Mutants, third round
====================

Runs: the sign-off command's mutant check at the lane level
(``signoff run signoff/mlse_lane.toml -j 4 --only mutants``), before and after
the tests below, on a copy of the RTL with the sample buffer of 26 slots and
the LMS working copies, taken before the RTL's own sign-off. The lane's
sample buffer, lane control, LMS and lane modules changed, so the draw moved
and the survivors are listed again. The top's check was not run in this
round (see the end).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
     - time
   * - mutants-09, before
     - lane
     - 23 of 30 (76.7%)
     - passed, 90%
     - 8 min
   * - mutants-10, after
     - lane
     - 25 of 30 (83.3%)
     - passed, 90%
     - 7.5 min
   * - mutants-11, after ``read_ahead``
     - lane
     - 26 of 30 (86.7%)
     - passed, 90%
     - 8 min

Tests added
-----------

Each new test was first run on the survivor itself, with the command's
mutated lane and ``+signoff_mutant=N``, and without a mutant.

.. list-table::
   :header-rows: 1

   * - survivor
     - test
     - seen on the mutant
   * - lane 4, bit 12 of detector 3's error signs inverted in the branch
       metric
     - ``noisy50`` (extra bench): 12 payloads of 2,048 symbols at a noise of
       4 LSB, where the model and the design make about 220 equal decision
       errors and many decisions lie near a threshold, compared word for word
     - fails, ``word 10 of burst 0 ... (payload bit 495, detector 3 of
       window 0 ...)``; at 3 LSB the run passed on the mutant, at 5 LSB it
       missed delimiters without a mutant
   * - lane 10, SRAM B's address bit 7 stuck at 1
     - ``coefficients``: rows of ONUs 20 and 148, which differ only in that
       bit, written in both halves in lanes 1 and 6, then ONU 20 read back
     - fails, ``register 0x050 reads 0xa5a50001, expected 0x5a5a0001``;
       ``noisy50`` also fails on it

A lane-level bench, ``tb/mlse_lane_tb.sv`` (extra bench of the lane's
configuration), drives one lane alone with four windows (512, 100, 1 and 512
symbols, offsets 0, 47, 20 and 31) from a noiseless 1+D line, compares every
decided bit and the head bit with the model's detectors, and checks that
``stat_busy`` is high from five cycles after a command until the window is
read and low again afterwards. It passes on the RTL and catches no further
survivor: ``stat_busy`` also holds on the lane's decision entries, which
cover every cycle of a window from its command until the merge reads it.

Read ahead of ``stat_done``
---------------------------

Survivor 5 (``windows_busy`` stuck at 0 in ``stat_busy``) shows only when a
window is in progress while the lane holds no decision entry. The merge never
reads before ``stat_done``, but the lane's ports put no such condition on
``dec_rd``, and ``stat_busy`` is defined by the window in progress. The lane
bench's new run ``read_ahead`` reads the entries of a 64-symbol and a
200-symbol window right after their commands and checks that ``stat_busy``
stays high until ``stat_done`` and falls afterwards. Windows of 100 and 512
symbols, read as usual, follow each of them and are compared with the model.
On a copy of the RTL with the change made by hand the run fails, and in the
sign-off run it catches the mutant::

   CHECK FAIL cycle 300: stat_busy low in 30 cycles while a window of 64 symbols was in progress
   CHECK FAIL cycle 396: stat_busy low in 42 cycles while a window of 200 symbols was in progress
   BENCH FAIL

   5,all,caught,mlse_lane_tb.test=read_ahead,"rtl/mlse_lane.sv:341: windows_busy stuck at 0 ..."

Run mutants-11 is ``signoff run signoff/mlse_lane.toml -j 4 --only
bench,mutants`` on the RTL as it stands. Its draw leaves the same survivors
as mutants-10 apart from survivor 5. The bench passed (15 of 15 items) and every run of the three benches passed
without a mutant. The mutant check then reports the pending row
``mlse_lane:mutants:all`` as one under which nothing fails, so the row must be
removed. The command also notes that the design's own bench alone catches 80%,
which is what binds at a release, because the lane bench is an extra bench
and the top's merge never reads ahead. Gate-level runs of ``read_ahead`` were
not made.

Survivors without a test
------------------------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reason
   * - lane 0
     - detector 3's sub-window length, bit 4 stuck at 1
     - The detector also writes tail decisions into bits beyond its
       sub-window, which the merge masks.
   * - lane 2
     - the reset of detector 2's pair index never taken
     - Every run loads the index with its first pair, so the reset value is
       never read.
   * - lane 14 and 96 (control)
     - detector 1's drain counter held or reset non-zero
     - Both hold the detector's clock gate open longer. The registers behind
       it have their own enables or are filled before they are read.
   * - lane 18
     - entry 4, quarter 3 of the decision buffer not cleared on read
     - Stale bits stay in a quarter that the next window leaves unwritten,
       and the merge masks them.
   * - lane 97 (control)
     - the reset term of slot 25's clock gate in the sample buffer
     - The slot's words carry no reset and are written before they are read.

Survivors 0 and 18 change only the bits of an entry outside its window's
sub-windows, which the specification leaves undefined. A check that those
bits read 0 would catch both, but it would test a property that no document
states. Survivor 2 changes the survivor bits only while the reset clocks them,
and every run clears them at its sixth pair. Survivors 14 and 96 change only
when detector 1's clock stops. These reasons rest on a reading of the RTL and
are not proved.

Top level
---------

Run mutants-12 is ``signoff run signoff/mlse_top.toml -j 2 --only mutants``
on the RTL as it stands, with the top, the distributor and the lane changed
since mutants-08. It stopped before any mutant was simulated, after 993 s::

   ERROR mutants      0 of 1 items passed, 993 s
           error run: with no mutant on, run test=map_file,map=review25_three_in_flight.map
           of mlse_top_extra_tb does not pass on the RTL as Yosys reads it: BENCH FAIL,
           after: CHECK FAIL cycle 744: model: 1 windows lost and 0 dropped on legal map 1
           of tests/cases/review25_three_in_flight.map

The check needs every run to pass without a mutant. The two runs of the
design review's maps that are listed as misses (``review25_three_in_flight``
and ``review50_new_onus``) fail there as they do in the bench, and the other
22 runs passed twice. No mutant got a verdict, so the run gives no
survivors, and no mutant is reported as caught by the two failing runs. The
top's check cannot run while both maps stay in its extra bench and still lose
a window, so no test was added for the top in this round.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
     - time
   * - mutants-12
     - top
     - not reached, error without a mutant
     - not reached
     - 16.5 min

Not run
-------

Before mutants-12 the top's mutant check was not run in this round. It needs
about 22 GB, and the machine had 22 to 25 GB free while other jobs ran. Its survivors of
mutants-08 were drawn from the RTL before this change and cannot be matched
to a new draw without the run. Coverage after the new tests
(``--only bench,coverage``) is 98.1% of lines and 95.7% of branches at the
top, and 99.4% and 97.1% at the lane.

Top level in the test command (mutants-13)
------------------------------------------

With the two failing maps moved to ``make review-misses``, the test command's
run of the top's function checks on a clean checkout of commit ff89f4a
reached a verdict (``signoff run signoff/mlse_top.toml -j 2 --only
lock,design,bench,coverage,mutants``, 39 minutes for the whole test
command)::

   OPEN  mutants      1 of 2 items passed, 2337 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)

Control logic passed (70% is its bar); the design's own bench alone catches
60% of it. The survivors, none of which has a test yet:

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
   * - 1
     - all
     - rtl/mlse_merge.sv:872: the value after 'if (insert && 4'(g) == start_granule + 4'd1 && span > 7'd48) begin' stuck at 0 in 'if (insert && 4'(g) == start_granule + 4'd2 && span > 7'd96) begin', in the logic of u_merge.granule_lost
   * - 5
     - all
     - rtl/mlse_sample_buffer.sv:122: u_lane_7.u_samples.slot[1130] stuck at 0 in '{6{slot_select[q][s]}} & slot[s][(q * BANKS + b) * 6 +: 6]', in the logic of u_lane_7.u_samples.g_port[3].bank_sample (Yosys's $and, pin B, bit 2 of 6)
   * - 6
     - all
     - rtl/mlse_distributor.sv:1004: 'pending_set[i] == 1'(k)' stuck at 1, in the logic of u_distributor.next_choice_free
   * - 7
     - all
     - rtl/mlse_coef_store.sv:125: u_lane_4.u_store.filling stuck at 1 in 'filling <= 1'b0;', in the logic of u_lane_4.u_store.filling
   * - 12
     - all
     - rtl/mlse_lms.sv:136: bit 7 of a constant inverted in 'first_term = '0;', in the logic of u_lane_5.g_detector[3].u_lms.update_new (Yosys's $mux, pin A, bit 7 of 8)
   * - 16
     - all
     - rtl/mlse_reset_sync.sv:11: u_core_reset.meta_n is never reset
   * - 17
     - all
     - rtl/mlse_top.sv:926: bit 6 of a constant inverted in 'if (!spine_rst_n) begin', in the logic of back_coef_ack (Yosys's $mux, pin A, bit 6 of 8)
   * - 23
     - all
     - rtl/mlse_power_ctrl.sv:90: u_power_ctrl.state[3] stuck at 0 in 'if (step_count >= 16'(reset_length)) begin', in the logic of u_power_ctrl.state_next (Yosys's $logic_not, pin A, bit 3 of 4)
   * - 24
     - all
     - rtl/mlse_distributor.sv:277: 'p + 48 < int'(search_params.count_threshold) + SPLIT' inverted, in the logic of u_distributor.below_early
   * - 28
     - all
     - rtl/mlse_viterbi.sv:102: u_lane_6.g_detector[1].u_viterbi.from_state_q[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 2)
   * - 29
     - all
     - rtl/mlse_distributor.sv:912: bit 3 of 'set_free_time[i]' inverted in 'set_free_time[i][stage3_set]', in the logic of u_distributor.stage3_previous_free (Yosys's $mux, pin A, bit 3 of 8)
   * - 91
     - control
     - rtl/mlse_lane_ctrl.sv:429: bit 0 of a constant inverted in 'drain[r] - 5'd1', in the logic of u_lane_5.u_ctrl.drain
   * - 93
     - control
     - rtl/mlse_coef_store.sv:49: 'set_onu[k] == command_onu' stuck at 0, in the logic of u_lane_4.u_store.holds
   * - 98
     - control
     - rtl/mlse_distributor.sv:1111: the value after 'if (stage1_select[i]) begin' stuck at 0 in 'if (!rst_n || lane_clear[i]) begin', in the logic of u_distributor.older_lead
   * - 101
     - control
     - rtl/mlse_lane.sv:67: u_lane_6.dec_first_q stuck at 1
   * - 103
     - control
     - rtl/mlse_lane_ctrl.sv:343: 'age[k] == 2'd2' stuck at 1, in the logic of u_lane_3.u_ctrl.placing
   * - 104
     - control
     - rtl/mlse_coef_store.sv:150: u_lane_6.u_store.writeback inverted as the condition of 'end else if (writeback) begin', in the logic of u_lane_6.u_store.sram_set

The same test command (ci-01: ``.ci/run`` on a clean clone of commit ff89f4a
with an empty ``HOME``, ``make -j5 --output-sync=target ci``) passed as a
whole in 39 minutes, against about 50 when its parts ran one after the
other.
