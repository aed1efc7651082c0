Proof of the top's mutant 29 in the distributor alone
=====================================================

Mutant 29 of the top's draw over all modules inverts bit 3 of
``set_free_time[i]`` where ``stage3_previous_free`` reads
``set_free_time[i][stage3_set]`` (``rtl/mlse_distributor.sv:912``). It
survived the top's own bench, and its miter in the spine scope of run record
proofs-01 was undecided after 3,300 s. This record tries it again with the
scope cut to the distributor alone. The mutant folder is that of
signoff-top-04, whose draw leaves the same six survivors as that of
proofs-01, with the same change as mutant 29.

Scope
-----

``mutated.v`` is flat and names none of the distributor's registers, so the
scope is taken from ``rtl.json`` of the same folder instead. That is the
command's own elaboration of the RTL, the netlist from which ``mutated.v`` was
made, and it still names every net of the distributor's ports
(``u_distributor.*``). ``rtl22.sv`` of the folder is an unchanged copy of
``rtl/mlse_top.sv`` and holds no mutation, so it gives nothing that
``rtl.json`` does not.

``checks/mutant_proofs/distributor/distributor.py`` keeps every cell on which
an output of the distributor depends, back to its input ports, with the
memories that the kept read ports use. All 3,509 cells of the netlist whose
source is ``rtl/mlse_distributor.sv`` are kept, and no cell of another
module is reached, so the cut is exactly the module boundary. The 25 clock
gates of the distributor become enables on the flip-flops and memory write
ports that they clock, as in ``prepare.py``. The result is a module
``mlse_distributor`` of 4,001 cells with the 44 ports of the RTL.

The mutation is applied with Yosys's ``mutate`` to the cell that the
command's list names. Its gate in ``mutated.v`` is

::

  assign _028362_ = \u_distributor.set_free_time [3'h0];
  assign _028370_ = _074767_ ? _028362_[15:8] : { _028362_[7:4], _119904_, _028362_[2:0] };
  assign _119904_ = _028362_[3] ^ _120038_[29];

which is pin A, bit 3, of the ``$mux`` ``$4249`` in ``rtl.json``: the
select is ``stage3_set`` and pin A is the low byte of entry 0 of
``set_free_time``. ``m29.ys`` inverts that bit with ``mutate -mode inv``.
Only lane 0's set 0 is affected, and only while lane 0 alone is in
``stage3_select``.

Start state, held inputs and assumptions:

- Every flip-flop starts at zero, as in proofs-01.
- ``rst_n`` is low for the first 4 cycles and for at least 4 whenever the
  free input ``reset_restart`` is high. In the top it is a register copy of
  the core reset, so its low pulses are at least that long.
- ``scan_en`` is held at 0.
- ``head_window`` is limited to 512. The scheduler never offers a first
  window longer than 512 (``check_window`` in ``rtl/mlse_scheduler.sv``),
  and a longer one would wrap the 7-bit detector step counts, which the
  design never meets.
- Every other input is free in every cycle, among them ``mode_50g``,
  ``lane_usable``, ``lane_clear``, the search results and ``entry_read``.

Free inputs over-approximate the top, so a proof here holds for the design.
A difference found here can be unreachable in the top and then proves
nothing.

The miter, its tie-off and the AIGER step are those of proofs-01
(``miter -equiv``, ``prune.py``, ``aiger.ys``), and ABC runs ``dprove -v -r
-T 3000`` under a limit of 3,600 s. ``run.sh`` builds this scope from
``rtl.json`` beside the other scopes and runs the two proofs of the folder
``checks/mutant_proofs/distributor`` from ``proofs.txt``.

Results
-------

The runs were made one or two at a time on the signoff-top-04 folder. The
scope took 8 s (1.0 GB) and each miter and AIGER step under 10 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - miter (inputs, flip-flops, AND nodes)
     - result line of ``dprove -v -r -T 3000``
     - time
   * - 29, without the limit on ``head_window``
     - 389, 12,073, 101,867
     - BMC ``No output failed in 11 frames``, latch correspondence to 4,717
       flip-flops, induction to K = 4 and interpolation undecided, property
       directed reachability at frame 12 when stopped, then ``Networks are
       UNDECIDED.``
     - 3,182 s
   * - 29
     - 389, 12,073, 101,876
     - BMC ``No output failed in 11 frames``, latch correspondence to 4,716
       flip-flops, induction to K = 4 and interpolation undecided, property
       directed reachability at frame 12 when stopped, then ``Networks are
       UNDECIDED.``
     - 3,232 s

Both runs stopped at the limit of property directed reachability, so
mutant 29 is not proved in this scope. The second run was made through the
``prove`` function of ``run.sh``, which left its reduced miter ``sm01.aig``
in the proof's folder.

Why it stays open
-----------------

A miter of one copy shows where the mutation acts. ``activation.py`` and
``a29.ys`` build the distributor alone, with the same wrapper, and with one
output that is high when lane 0 alone is in ``stage3_select``, ``stage3_set``
is 0 and the inverted bit changes ``stage3_set_free``. If that output never
rose from the start state, both sides of the miter would take the same
states in every cycle and the mutant would be equivalent. The check is run
by hand::

  python3 checks/mutant_proofs/distributor/activation.py \
    build/mutant_proofs/distributor/distributor.json build/mutant_proofs/distributor/scope.v \
    build/mutant_proofs/distributor/activation/activation.json build/mutant_proofs/distributor/activation/scope.v
  yosys -s checks/mutant_proofs/distributor/a29.ys
  yosys-abc -c "read build/mutant_proofs/distributor/activation/activation.aig; bmc3 -F 40"

The AIG has 389 inputs, 2,853 flip-flops and 39,660 AND nodes. ``bmc3``
gives ``Output 0 ... was asserted in frame 14.`` in 0.3 s, and ``pdr`` had
found the same frame in 22 s without the limit on ``head_window`` and in
15 s with it. The trace of that run with the limit, replayed with Yosys's
``sim``:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0 to 3
     - reset
   * - 7
     - a match with a length over 512, so that the burst has a second window
   * - 10
     - the first window is due and decided, already passed, so it is not
       assigned
   * - 11
     - the second window is due at once and assigned to lane 0, set 0, with
       ``current_params`` still at their start value of zero, since the next
       window's parameters are loaded only three cycles after the step
   * - 14
     - ``stage3_result`` is 4, because the zero parameters give 0 detector
       steps. The set's free time was 0, and the mutant writes 7 where the
       design writes 4.

Every window that the distributor plans itself has at least 12 detector
steps, so ``stage3_result`` is at least 16 and an inversion of bit 3 of a free
time below 8 can never raise the new free time above it. The mutation can
still act on a larger free time, when lane 0 takes a window on a set that is
still busy. Three more runs of the check, each from a working copy of
``activation.v`` and the wrapper, looked for that:

.. list-table::
   :header-rows: 1

   * - output also requires
     - held inputs
     - engine
     - result
   * - ``stage3_result`` of at least 16
     - none
     - ``pdr -T 1200``, then ``bmc3``
     - ``Property UNDECIDED.`` at frame 14, then ``bmc3`` high in frame 16
       (1 s), again through zero ``current_params``
   * - ``next_words_valid`` seen at least three cycles before, so that every
       window in the pipeline has planned parameters
     - none
     - ``bmc3``
     - high in frame 19 (5 s), with ``lane_clear`` toggling while lane 0
       has windows in flight
   * - as above
     - ``reset_restart`` and ``lane_clear`` at 0, ``mode_50g`` at 1
     - ``bmc3``
     - high in frame 19 (2 s)

In the last trace lane 0 takes three first windows of ONU 0 on its set 0, in
cycles 10, 13 and 16, the last two because the set already holds that ONU.
In cycle 19 the set's free time is 65 and the new window's result 64, so the
design writes 64 and the mutant 72. The mutation therefore acts in this
scope with planned parameters and without lane resets. The miter of 29
with the same inputs held, started from the state that this trace reaches,
showed no difference in 13 frames of ``bmc3`` (71 s) nor in 300 s of
``sim3``. The set counts as free only when its free time is down to 4, some
60 cycles later, and 8 cycles later on the mutant's side than on the
design's. Whether the top can offer three bursts of one ONU three cycles
apart, and whether the later free time then reaches an output, was not
examined. A proof in this scope would need a limit on how close the
distributor's windows can follow each other, taken from the delimiter and
shown there.

Caught mutant
-------------

Mutant 98 of the control draw is the only caught mutant of the distributor
(``map``). It holds lane 6's count-down enable of ``older_lead[6][15:8]``
at 0 (``assign _119981_ = _094653_ & ~(_120038_[98]);``), which is pin A,
bit 0, of ``$procmux$138961`` in ``rtl.json``. ``m98.ys`` applies it with
``mutate -mode const0`` to the same scope.

.. list-table::
   :header-rows: 1

   * - engine
     - result
     - time
   * - ``dprove -v -r -T 3000``
     - BMC ``No output failed in 11 frames``, induction to K = 4 undecided,
       then property directed reachability at frame 11 when stopped
     - stopped at 588 s
   * - ``scorr`` (4,626 flip-flops left), then ``bmc3 -F 100``
     - no difference in 16 frames, 41 s for the last
     - stopped at 180 s
   * - SymbiYosys BMC with yices on the word-level miter
     - no difference in steps 0 to 13
     - stopped at 480 s
   * - ABC's random simulation ``sim3 -F 4000 -W 16 -R 1000``
     - no difference
     - 300 s
   * - ``sim3 -F 2000 -W 16 -R 1000``, with ``reset_restart`` and ``lane_clear`` held at
       0, ``mode_50g`` at 1 and ``lane_usable`` at all ones
     - ``Output 0 of miter "miter" was asserted in frame 206.``
     - 1 s

The miter of 98 with the held inputs has 371 inputs, 12,072 flip-flops and
99,195 AND nodes. In the trace lane 6 takes windows in cycles 125 and 184.
In cycle 205 lane 6 is a candidate on the design's side and not on the
mutant's, so in cycle 206 ``record_lane`` is 6 on one side and 0 on the
other, while ``record_valid`` is low. Every output bit is compared in every
cycle, as in proofs-01, so this counts as a difference. It lies far beyond
the reach of bounded model checking on this miter. The held inputs can
only hide a difference, never make one, so ``m98.ys`` holds them and
``m98.abc`` runs ``sim3`` in place of ``dprove``. The scope is seen to fail
on 98.

What failed or was not checked
------------------------------

- Mutant 29 is not proved, and it stays a listed miss. The mutation acts in
  this scope, and none of the traces that show it is shown to be reachable
  or unreachable in the top. No miter trace carries its effect to an
  output, because bounded model checking of the miter reaches only 11 to 16
  frames.
- ``dprove`` does not find the difference of the caught mutant 98, so the
  scope is seen to fail through random simulation with four inputs held,
  not through the proof script.
- ``run.sh`` was not run from end to end. The distributor's two proofs were
  run through its ``prove`` function, and the other proofs of proofs-01
  were not run again.
- The variants of the activation check in the second table were run from a
  working copy and are not in the repository.
- ``mode_50g`` and ``lane_clear`` are free in every cycle, although the top
  changes the mode only with the map drained. A proof would not depend on
  it, a counterexample could.
