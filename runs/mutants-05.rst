Mutants, fifth round
====================

The lane's own bench at the lane's ports
----------------------------------------

Until this round the lane design named the top's bench as its own bench, so
the lane was tested through the top. The merge masks the bits of every entry
to its sub-windows and never reads an entry ahead of ``stat_done``, so
changes to those bits and to ``stat_busy`` were not seen. The lane bench
(``mlse_lane_tb``) is now the lane design's own bench, and the top's bench
and the top's extra bench are the lane's extra benches. The bench compares
every lane output with a cycle model of the lane's ports in every cycle,
from the specification's lane timing and the lane output timing that the
interface document now gives.

Each figure below comes from::

    signoff run signoff/mlse_lane.toml -j 4 --only lock,design,bench,coverage,mutants --out build/fnN

with ``fn`` on the first version of the bench, ``fn2`` after the noise and
saturation changes, ``fn3`` after the entry pattern of ``offsets`` and
``fn4`` after the change to masks below. The own bench's figures are the
command's notes ``by the design's own bench alone``.

.. list-table::
   :header-rows: 1

   * - run
     - lines, own bench
     - branches, own bench
     - mutants, own bench
     - control, own bench
   * - mutants-14, record mutants-04 (the top's bench as the lane's own)
     - not recorded
     - not recorded
     - 25 of 30 (83.3%)
     - not recorded
   * - fn
     - 99.0%
     - 96.5%
     - 20 of 30 (66.7%)
     - 15 of 20 (75.0%)
   * - fn2
     - 99.0%
     - 96.5%
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
   * - fn3
     - 99.0%
     - 96.5%
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
   * - fn4
     - 99.0%
     - 96.5%
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)

With the extra benches the lane reaches 100% of lines and 97.7% of branches
in every run. The own bench's eleven runs take 1.6 s together (figure
``rtl_simulation_s`` of fn4, against the bench's budget of 40 s), and
``workload`` prints ``FIGURE cycles 3988``.

Cause and fix
-------------

In fn the own bench missed seven datapath mutants (3, 4, 6, 10, 22, 23 and
24) and three control mutants in the LMS (95, 99, 107) that the top's
``noisy50``, ``coefficients`` and ``offsets`` runs catch. Its line had
uniform noise of at most 5 LSB against a half level of 8, so every detector
decided every bit right whatever its metrics or its LMS did, and every ONU
was below 128, so an SRAM address bit 7 stuck at 1 changed nothing. The
``workload`` and ``noisy`` runs now add noise of 6 and 10 LSB with a
post-cursor, take ONUs above 127, and ``noisy`` reads its adapted rows back.
A new run, ``saturation``, drives rows at the ends of their ranges on a line
of twice the amplitude. In fn2 all ten are caught by the own bench, nine of
them first by ``saturation`` and 22 by ``noisy``.

Mutant 18 (entry 4, quarter 3 not cleared on read) survived fn2. The
alternating 13-symbol and one-symbol windows of ``offsets`` had the period
of the 24-entry ring, so each entry always took the same kind of window.
Three rounds of 16-symbol and one-symbol windows, moved by one entry between
rounds, give every entry a one-symbol window after a four-part one. In fn3
``offsets`` catches it::

    CHECK FAIL cycle 3810: dec_data is 0000000000000000000b000000000000, model 00000000000000000000000000000000

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 2
     - the reset of detector 2's pair index never taken
     - Every window loads the index with its first pair, so the reset value
       is never read, and every run clears all survivor bits at the sixth
       pair, before a decision leaves.
   * - 14 (control 96 alike)
     - detector 1's drain counter held above 0 (96: reset to 4)
     - The detector's clock gate stays open longer. Every register behind it
       has its own enable or is a pipeline stage that a run fills before it
       is read, so this costs power only.
   * - control 97
     - the reset term of the clock gate of sample slot 25
     - The slot's words carry no reset and every word is written before a
       detector reads it.
   * - 19
     - detector 0's survivor bit 129 held at 0 in the exchange
     - proved equivalent by the command

New checks and their first failure
----------------------------------

Every output check of the bench was seen to fail on a mutant or on a
hand-made fault. The lines are from ``build/fn/mutants/runs/N.log`` (replay with
``+signoff_mutant=N``) or, for the hand-made faults, from a copy of
``mlse_lane.sv`` in ``build/fault`` with the fault chosen by a plusarg.

.. list-table::
   :header-rows: 1

   * - check
     - mutant or fault
     - first failing line
   * - ``dec_data``, bits beyond a sub-window
     - mutant 0
     - ``CHECK FAIL cycle 443: dec_data is 0039d172d5fd195b, model 00000172d5fd195b``
   * - ``dec_data``, decisions
     - mutant 25
     - ``CHECK FAIL cycle 348: dec_data is aaaabf18a8eab67e, model 7deebf18a8eab67e``
   * - ``dec_data``, an entry cleared on read
     - mutant 18 (fn3)
     - ``CHECK FAIL cycle 3810: dec_data is 000b000000000000, model 0000000000000000``
   * - ``stat_busy`` of a window
     - mutant 5
     - ``CHECK FAIL cycle 283: stat_busy is 0, model 1``
   * - ``stat_busy`` of an access
     - control 101
     - ``CHECK FAIL cycle 264: stat_busy is 1, model 0``
   * - ``stat_done`` cycle
     - mutant 12
     - ``CHECK FAIL cycle 341: stat_done is 1, model 0``
   * - ``stat_ready``
     - control 93
     - ``CHECK FAIL cycle 8: stat_ready is 1, model 0``
   * - ``coef_rdata``
     - mutant 8
     - ``CHECK FAIL cycle 665: coef_rdata is 040000077e000000, model 0400000782000000``
   * - ``coef_ack``
     - fault 1, ``coef_ack`` a cycle late
     - ``CHECK FAIL cycle 271: coef_ack is 0, model 1`` (``access``)
   * - ``dec_head``
     - fault 2, ``dec_head`` high in the cycle of a first read
     - ``CHECK FAIL cycle 278: dec_head is 1, model 0`` (``read_ahead``)
   * - ``scan_out``
     - fault 3, ``stat_done`` on ``scan_out[0]``
     - ``CHECK FAIL cycle 292: scan_out is 1, model 0`` (``offsets``)

That version of the bench printed every value zero-extended to 128 bits,
and the lines are shortened here to the port's width. With no fault (``+fault=0``) the same
build passes ``access``, ``read_ahead`` and ``offsets``.

The ``scan_out`` check was later taken out. On the laid-out lane's netlist
every run of the gate-level check failed in its second cycle
(``CHECK FAIL cycle 2: scan_out is 3, model 0``, run ``gatesim/final`` of a
``--only lock,design,bench,gatesim`` run at commit 052831b), because the
stitched chains end on functional flip-flops, so the port is not defined
outside scan shift. The interface now says so, and the chains are checked
only by the scan shift runs. A fault on ``scan_out`` in functional mode is
therefore not caught by the lane bench.

Random starts
-------------

The netlist runs of the sign-off start from random values and from all ones.
To see the bench's part of that before any netlist exists, the RTL bench was
built with Verilator's ``--x-initial unique --x-assign unique`` and run with
``+verilator+rand+reset+2`` for seeds 1 to 3 and with
``+verilator+rand+reset+1``. The first version of the model marked undefined
outputs with X, which that build turns into random values, and all eleven
runs failed in their first cycle::

    CHECK FAIL cycle 1: dec_data is 00000000...

The model now keeps two-state values with a mask of the bits that a reset,
the fill, a write or a read defines, and compares nothing before its first
reset has been sampled. All 44 runs then pass, and so do the eleven runs
from a zero start. fn4 is the sign-off run of that version.

Not run or not checked
----------------------

Gate-level simulation (gatesim) was not run on this bench, so its runs on
the netlists are unchecked, and only the RTL runs from random starts above
were made. The release run (``--release``) was not made. The model's own check that
every detector starts in the cycle of the specification's formula compares
the model with itself and was never seen to fail. The lane's scan mode is
not driven. Runs of the top's bench read the three map files of
``tests/cases`` that the design file listed as that bench's data, which an
extra bench cannot list. They are read from the project's root, and the
mutant check, which needs every run to pass with no mutant on, passed in
every run above.
