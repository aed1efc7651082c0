Proofs of the top's carried-over survivors on release 1.1
=========================================================

The top's function check on the release 1.1 RTL (``make ci`` at commit
88aa40b) drew 30 mutants over all modules and 20 in the control draw. Four of
its survivors make the same change as a survivor of release 1.0 that run
record proofs-01 proved, so they were proved again on the new netlist:

.. list-table::
   :header-rows: 1

   * - mutant of 1.1
     - mutant of 1.0
     - change
     - gate in ``mutated.v``
   * - 6
     - 24
     - the early-position test of the delimiter search inverted
       (``rtl/mlse_distributor.sv:289``, ``u_distributor.below_early``)
     - ``assign _134006_ = _033075_ ^ _134166_[6];``
   * - 7
     - 7
     - lane 4's fill flag held at 1 in the statement that ends the fill
       (``rtl/mlse_coef_store.sv:149``)
     - ``assign _134007_ = _093197_ | _134166_[7];``
   * - 16
     - 17
     - bit 6 of the reset value of the coefficient acknowledge register
       (``rtl/mlse_top.sv:927``, ``back_coef_ack``)
     - ``assign _134017_ = 1'h0 ^ _134166_[16];``
   * - 23
     - 23
     - bit 3 of the power controller's state held at 0 in the compare of its
       reset step (``rtl/mlse_power_ctrl.sv:90``)
     - ``assign _134024_ = _097352_[3] & ~(_134166_[23]);``

The draw's other survivors (1, 28, 91 and 99) are not treated here.

Method
------

The method is that of proofs-01, unchanged. Each miter is built from the
draw's own ``mutated.v`` (folder ``/var/cache/wildspitze-top-mutants-11``,
read only), with the command's mutant select replaced by ``1 << N`` on one
side and by zero on the other. Clock gates become enables on the flip-flops
they clock, and the scopes are cut at clock domains:

.. list-table::
   :header-rows: 1

   * - scope
     - kept
     - cut (outputs free, inputs compared)
   * - spine
     - every flip-flop on ``clk`` and on the top's own clock gates
     - every flip-flop of the eight lanes, every ``hclk`` flip-flop, the 16
       SRAMs, and each lane's root clock-gate enable
   * - lane 4
     - every flip-flop on lane 4's root clock gate and the gates under it
     - every other flip-flop, lane 4's root clock-gate enable and both of its
       SRAMs
   * - lane 6
     - as lane 4, for lane 6
     - as lane 4, for lane 6

Start state, held inputs and assumptions are those of proofs-01:

- Every flip-flop starts at zero, the same on both sides.
- ``rst_n`` and ``hresetn`` are low for the first 4 cycles and again for at
  least 4 whenever a free restart input is high.
- ``scan_en`` and ``test_mode`` are held at 0.
- Every other top input is free in every cycle, as are the outputs of the cut
  flip-flops and SRAMs. Every signal that leaves a scope is compared in every
  cycle.

ABC runs ``dprove -v -r -T 3000`` under a limit of 3,600 s. Only ``Networks
are equivalent`` counts as a proof. A caught mutant counts as shown when the
result is ``Networks are not equivalent`` or an output is asserted in some
frame.

Driver changes
--------------

Mutant 19 of this draw holds the clock pin of one of lane 4's decision-entry
clock gates at 1 (``assign _134020_ = _131987_ | _134166_[19];``), so that
gate's clock no longer comes from ``clk`` or from another gate, and
``prepare.py`` stopped with ``clock gate ... is not rooted at clk``. A clock
held at 1 or 0 gives no edge, so ``prepare.py`` now takes such a pin as its
parent clock and adds ``~on[N]`` to the gate's enable. The flip-flops of that
gate then step only while mutant 19 is off, which is every proof of this
record.

The draws number their mutants afresh, so the list of proofs now goes with
the draw. ``run.sh`` takes it as a third argument
(``checks/mutant_proofs/run.sh [mutant folder] [jobs] [list]``). The default
is ``checks/mutant_proofs/proofs.txt``, release 1.0's list, whose scripts
``mN.ys`` are used as before. The list of this draw is
``checks/mutant_proofs/release-1.1/proofs.txt``. A proof with no script of its
own is mutant N of the command's select in the scope that its line names,
through the same ``select.v`` and ``miter.ys``, and its results go into
``build/mutant_proofs/release-1.1/N``. Before any step the driver checks each
line against the draw's ``mutants.csv``: a survivor must be listed as
``proved`` and a caught mutant as ``differs``, so a list is never run on a
draw whose numbers mean other changes. Only the scopes that the list names
are built, which leaves out the distributor scope for this draw.

The check was seen to fail on a wrong pair: this draw's list on release
1.0's folder (``build/signoff/mlse_top/mutants`` of the main tree) stops at
once with ``FAIL mutant 16 is 'caught' in .../mutants.csv,
checks/mutant_proofs/release-1.1/proofs.txt expects it proved`` and exit
status 1. Release 1.0's own list passes the check on that folder, but its
proofs were not run again with the new driver.

Results
-------

The driver was run once from end to end with two proofs at a time::

  checks/mutant_proofs/run.sh /var/cache/wildspitze-top-mutants-11 2 \
    checks/mutant_proofs/release-1.1/proofs.txt

Preparing ``mutated.v`` took 50 s, the shared design 4.3 min and each scope
about 15 s. Each miter took about 1.5 min, the tie-off under 10 s (9,157
compares tied off in the spine, 8,940 in lane 4), and the AIGER step about 6
min at 4.3 to 4.6 GB.

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - miter (inputs, flip-flops, AND nodes)
     - result lines of ``dprove -v -r -T 3000``
     - time
   * - 6
     - spine
     - 132,401, 25,673, 342,808
     - ``K-step (K= 1,I= 50): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 790 s
   * - 7
     - lane 4
     - 128,998, 32,410, 460,866
     - ``Latch-corr (I= 15): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 34 s
   * - 16
     - spine
     - 132,401, 25,673, 342,809
     - ``K-step (K= 1,I= 49): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 777 s
   * - 23
     - spine
     - 132,401, 25,673, 342,809
     - ``Latch-corr (I= 33): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 12 s

Each time is that of the whole ABC run as the driver measures it. All four are
proved in the same way as on release 1.0. Mutants 7 and 23 fall to latch
correspondence alone, which finds every flip-flop of the mutated side equal
to its twin. Mutants 6 and 16 need fraiging, retiming to 22,820 and 22,819
flip-flops and induction of depth 1. On release 1.0 the same two took 771 s
and 682 s.

The same run checked that the spine and lane scopes fail on a caught mutant
of this draw. Mutant 13 holds ``u_ahb_bridge.core_error`` at 0 and mutant 8
holds lane 6's SRAM 0 chip enable at 1, the changes of release 1.0's 14 and 8.

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - caught by
     - miter (inputs, flip-flops, AND nodes)
     - result line
     - time
   * - 13
     - spine
     - ``modes``
     - 132,401, 25,671, 342,798
     - ``Output 0 of miter "miter" was asserted in frame 10.`` then
       ``Networks are not equivalent.``
     - 1 s
   * - 8
     - lane 6
     - ``coefficients``
     - 129,020, 32,409, 460,961
     - ``Output 0 of miter "miter" was asserted in frame 0.`` then
       ``Networks are not equivalent.``
     - 2 s

The run ended with these lines::

  PASS mutant 6 (spine, expected proved): Networks are equivalent.  Time =   785.93 sec (790 s)
  PASS mutant 16 (spine, expected proved): Networks are equivalent.  Time =   774.73 sec (777 s)
  PASS mutant 7 (lane4, expected proved): Networks are equivalent.  Time =    16.40 sec (34 s)
  PASS mutant 23 (spine, expected proved): Networks are equivalent.  Time =     9.22 sec (12 s)
  PASS mutant 13 (spine, expected differs): Networks are not equivalent. (1 s)
  PASS mutant 8 (lane6, expected differs): Networks are not equivalent. (2 s)

It took 39 min with two proofs at a time.

Lane 6's scope is a copy of lane 4's with the other lane kept, so it shows
the lane cut at work but not lane 4's own script. Lane 4's caught mutants in
this draw are 19 (the clock of one decision-entry gate held at 1), 21
(detector 3's ``partial_q[43]`` held at 0) and 104 (the reset of detector 2's
``first_pipe`` in the Viterbi inverted, caught by ``modes``). They act only
once a detector of the lane runs. Mutant 104 was tried in the lane 4 scope:

.. list-table::
   :header-rows: 1

   * - inputs held
     - engine
     - result
     - time
   * - none
     - ``sim3 -F 2000 -W 16 -R 1000 -T 600``
     - ``Simulated 2000 frames for 8 rounds ... solved 0 outputs. Reached
       timeout (600 sec).``
     - 600 s
   * - the spine's ``lane_reset_n`` register (cut flip-flop ``_086081_``) at
       all ones and lane 4's root clock enable at 1
     - same
     - ``Output 0 of miter "miter" was asserted in frame 79.``
     - 6 s

The miter with the held inputs has 128,989 inputs, 32,410 flip-flops and
456,996 AND nodes. Holding inputs can hide a difference but never make one,
so the lane 4 scope is seen to fail on 104. ``release-1.1/m104.ys`` builds it
and ``m104.abc`` runs ``sim3`` in place of ``dprove``, as ``m98`` does in the
distributor (proofs-02). The held run shown above was made after the
driver's run, through its ``prove`` function alone, and 104 was then added to
the list. The run without held inputs was made by hand through the same steps
on a copy of the lane 4 scope.
While it writes the AIGER file, Yosys reports 2,455 undriven input bits of
the held miter that it treats as ``$anyseq``. They are free in every cycle,
as the other inputs are, and the input count is that of the unheld miter
less the 9 held bits.

What failed or was not checked
------------------------------

- The draw's survivors 1, 28, 91 and 99 have no proof and no list entry.
- The list with 104 in it was not run from end to end. 104 went through the
  driver's ``prove`` function alone, on the scopes of the whole run.
- ``dprove`` was not run on 104. Its bounded model checking reached 13 to 20
  frames on the miters of this record, short of frame 79, so the lane 4 scope
  is seen to fail through random simulation with two inputs held, not through
  the proof script. Mutants 19 and 21 were not tried.
- Release 1.0's list was not run again with the changed driver, only checked
  against its draw's verdicts.
- The start state is all zeros, and ``scan_en`` and ``test_mode`` are held at
  0, as in proofs-01.
