Proofs of the top's surviving mutants, first round
==================================================

The top's sign-off run signoff-top-03 left mutants 5, 6, 7, 17, 23, 24 and
29 of the draw over all modules as survivors, and the command did not try
them for differences that no output uses because the design is too large.
Mutant 5 is reachable and is treated apart. The other six are to be
proved, each by a miter of the design with and without its mutation.

Method
------

Every miter is built from the command's own mutated RTL of that run
(``mutated.v`` in its mutant folder), never from a copy of the RTL changed by
hand. That netlist holds all 150 mutations at once, each as one gate on a bit
of the vector ``on`` of the module ``signoff_select``, which reads the number
from the plusarg ``+signoff_mutant`` (``runs/N.log.cmd`` passes it). The
proof replaces that module by a constant: ``1 << N`` on one side of the
miter and zero on the other. For example mutant 23 is
``assign _119897_ = _084861_[3] & ~(_120038_[23]);`` and mutant 7 is
``assign _119880_ = _080903_ | _120038_[7];``.

``mutated.v`` is flat and keeps no internal names apart from memories and
kept cells, so a scope cannot be cut at a module's ports. The scopes are cut
at clock domains instead, which the clock gates' instance names give:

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

A cut flip-flop's output becomes a free input of the miter in every cycle,
and its next state becomes a compared output, so the scope sees any value
that the logic outside could give, and every signal that leaves the scope
is compared in every cycle. An SRAM's read data is free and its pins are
compared. Because the lanes are cut at their flip-flops, the combinational
logic of a lane between its inputs and its registers stays in the spine
scope; a difference that this logic masks for every lane state is not
reported, which is sound.

Each clock gate is replaced by an enable on the flip-flops that it clocks
(``checks/mutant_proofs/prepare.py``), so that every flip-flop steps once in
each ``clk`` cycle. This is exact for a latch-based gate whose enable settles
before the rising edge. The reset synchronizers' asynchronous reset is taken
as a synchronous one (``async2sync``).

Start state and held inputs:

- Every flip-flop starts at zero, as in the command's own proofs. Both sides
  of a miter start from the same state.
- ``rst_n`` and ``hresetn`` are low for the first 4 cycles, the minimum
  length that the specification gives for both, and again for at least 4
  cycles whenever a free restart input is high, so a reset in mid-traffic is
  covered.
- ``scan_en`` and ``test_mode`` are held at 0: the proofs cover the
  functional modes, and scan shift is not what the mutants change.
- Every other top input is free in every cycle, as are the outputs of the
  cut flip-flops and SRAMs.

The miter is made by Yosys (``miter -equiv``), identical logic of the two
sides is merged, compares of merged nets are tied off
(``checks/mutant_proofs/prune.py``), and the rest is written as AIGER and
given to ABC's ``dprove -r`` (BMC to 20 frames, latch correspondence,
fraiging, min-register retiming, induction to depth 4, interpolation and
property directed reachability with a 600 s limit). Forward retiming is
switched off with ``-r``, because on the lane 4 miter it did not finish in
several minutes while the rest proved mutant 7 in 16 s. A mutant counts as
proved only on ``Networks are equivalent``. ``Networks are not
equivalent`` is a difference, and anything else, a time out included, is
undecided and fails.

The driver is ``checks/mutant_proofs/run.sh [mutant folder] [jobs]``; the
folder defaults to ``build/signoff/mlse_top/mutants``. It exits non-zero
unless every survivor is proved and every caught mutant listed beside it
shows a difference.

Results
-------

The runs below were made on the mutant folder that signoff-top-03 left, at
commit ce1655f and the driver changes after it. ``dprove`` was first given
900 s (1,200 s for 6 and 93); 23 was then run with ``-T 2400``, and 6 and 29
again with ``-T 3000``, which the driver now uses under its limit of
3,600 s. Preparing
``mutated.v`` took 32 s, the shared design 3.5 min and 3.4 GB, each scope
about 10 s. Each miter then took about 1 min, the tie-off about 1 min, and the
AIGER step 4 to 5 min at 4 to 4.6 GB. The proofs were run one by one through
the same steps as ``run.sh``, several at a time on 4 cores, because a whole
run of the driver does not fit in the time that was left. ``run.sh`` itself
was not run from end to end. The miter of mutant 7 was built before the lanes'
root enables became ports of their own, when lane 4's enable came from a cut
spine flip-flop and so was just as free.

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - miter (inputs, flip-flops, AND nodes)
     - result line of ``dprove -v -r``
     - time
   * - 7
     - lane 4
     - 125,446, 31,613, 444,081
     - ``Latch-corr (I= 15): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 16 s
   * - 24
     - spine
     - 129,165, 24,293, 312,477
     - ``K-step (K= 1,I= 51): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 771 s
   * - 6
     - spine
     - 129,165, 24,293, 312,477
     - first with ``-T 1200``: BMC ``No output failed in 19 frames``, then
       stopped by the limit; beside it, ``&scorr`` removed 396 of 24,293
       flip-flops and ``pdr -T 400`` gave ``Property UNDECIDED.`` Then with
       ``dprove -v -r -T 3000``: ``K-step (K= 2,I= 41): Latches = 0. Nodes
       = 0.`` and ``Networks are equivalent.``
     - 2,378 s
   * - 17
     - spine
     - 129,165, 24,293, 312,478
     - ``K-step (K= 1,I= 50): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.``
     - 682 s
   * - 29
     - spine
     - 129,165, 24,293, 312,477
     - none: BMC ``No output failed in 19 frames``, then stopped by the
       900 s limit; again with ``-T 3000``: ``Reached limit on the number of
       timeframes (20).`` and no result before the limit of 3,300 s
     - over 3,300 s
   * - 23
     - spine
     - 129,165, 24,293, 312,478
     - ``Latch-corr (I= 32): Latches = 0. Nodes = 0.`` then ``Networks are
       equivalent.`` (``dprove -v -r -T 2400``, run after the others)
     - 11 s

Mutant 6 is proved by induction of depth 2 once the limit was raised to
3,000 s: the distributor's choice of a free set never differs in a way that
reaches a compared signal. Mutant 23 is proved in the same way as 7: latch correspondence finds every
flip-flop of the mutated spine equal to its twin, so the held state bit in
the compare of the reset step never changes the power controller's next
state. Mutant 7 is proved. Latch correspondence found every flip-flop of the
mutated lane equal to its twin, so the held ``filling`` never changes a
value that leaves lane 4 or reaches its SRAMs. Mutants 24 and 17 are proved by
induction of depth 1 after latch correspondence, fraiging and retiming:
the inverted position of ``below_early`` never changes what the delimiter
counts or any other compared signal, and the false acknowledge of 17 under
the spine reset never reaches the register file's state. All three agree
with the reasons given in Mutants, fourth round, under Survivors without a
test.

The difference checks on caught mutants, with the same scripts:

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - caught by
     - result line
     - time
   * - 8, lane 6's SRAM 0 chip enable held at 1
     - lane 6 (the lane 4 script with lane 6 kept)
     - ``coefficients``
     - ``Output 0 of miter ... was asserted in frame 0.`` ``Networks are not
       equivalent.``
     - 1 s
   * - 14, ``u_ahb_bridge.core_error`` held at 0
     - spine
     - ``modes``
     - ``Output 0 of miter ... was asserted in frame 10.`` ``Networks are
       not equivalent.``
     - 2 s
   * - 93, the compare of set 1 in ``holds`` held at 0
     - lane 4
     - ``coefficients``
     - none: BMC ``No output failed in 16 frames``, then stopped by the
       1,200 s limit
     - over 1,200 s
   * - 21, lane 4 detector 3's ``partial_q[43]`` held at 0
     - lane 4
     - ``offsets``
     - none: BMC ``No output failed in 13 frames``, then stopped by the
       900 s limit
     - over 900 s
   * - 4, ``~upper_in_use`` held at 0 in ``request_live``
     - spine
     - ``rail``
     - none: BMC ``No output failed in 14 frames``, then stopped by the
       900 s limit
     - over 900 s

So both scopes are seen to fail on a caught mutant, the spine on 14 and the
lane scope on 8. A lane does not take a window until its store has filled both
SRAMs, 256 cycles after its reset, so a mutant in a detector or in the set
choice shows only after some 260 cycles. That is far beyond the 20 frames of
BMC in ``dprove``, and 93 and 21 gave no difference in them.


What failed or was not checked
------------------------------

- Mutant 29 is not proved. It stays listed as a miss with the
  reasons given in Mutants, fourth round, which are not proofs. Its run
  with ``dprove -v -r -T 3000`` reached BMC and the first induction steps
  and gave no result. As for 6, the latch correspondence keeps most
  flip-flops of the spine apart from their twins, because the distributor
  drives the column registers, the merge's records and the lanes' commands.
  The next attempt should cut the spine further, to the distributor alone.
  That needs the module boundaries that ``mutated.v`` no longer has, for
  example by matching its flip-flops to the named ones in ``rtl.json`` of
  the same folder.
- The lane 4 scope was seen to fail only through the lane 6 copy of its
  script (mutant 8), whose difference is at an SRAM pin. No caught mutant
  inside lane 4 gave a difference within the limits.
- The start state is all zeros. A start from random values, equal on both
  sides, was not tried, because a miter of two separate copies would start
  them apart.
- Comparing the next state of every cut flip-flop is stronger than
  comparing a lane's ports, so a difference that the lane's own logic
  masks only in the states that it reaches could be reported where there
  is none. No such report was seen.
- ``scan_en`` and ``test_mode`` were held at 0, so scan shift is not covered.
