Mutants, sixth round: top survivor 5
====================================

Top mutant 5 of the draw of signoff-top-03 holds bit 2 of sample 44 of slot 3
at 0 where detector 3 reads it in lane 7 (``rtl/mlse_sample_buffer.sv:122``,
``u_lane_7.u_samples.slot[1130]`` in ``g_port[3].bank_sample``). It survived
the own bench and the extra bench. The own bench now catches it with a new
phase at the end of the ``offsets`` run, and the twelve runs still pass with
no mutant.

Why it survived
---------------

On a clean line the samples sit at -16, 0 and +16, where bit 2 is never set,
so only noise could reach the mutant. Where bit 2 is set, the loss of 4 LSB in
one sample is corrected by the detector, because the nearest other path
changes two samples by a full step of 16 LSB each. The noisy phase of
``offsets`` and a trial of 96 one-window payloads at an amplitude of 3 LSB
(mutants-04) read the changed bit but never at a decision that it could
flip.

Where the sample lands
----------------------

Sample ``i`` of word ``m`` is frame symbol ``48m + i``, and a window's word
``j`` is written into slot ``(base + j) mod 26`` of its lane. The changed
sample is therefore always a frame symbol of 44 modulo 48, in a word that lane
7 writes into slot 3. For a full window detector 3 reads window words
``fw(3) = floor((o + 384) / 48) = 8`` to ``lw(3) = floor((o + 538) / 48)``,
11 or 12, so the read happens only in a lane 7 window whose base puts one of
those words into slot 3. The base moves by the span ``n`` of every window
that the lane takes, and the lane takes every eighth window, so the phase
does not aim at one word. It puts a near tie at sample 44 of every word of
every payload, and lets the window lengths move lane 7's base.

The near tie
------------

In every payload the data bit at each frame symbol ``k`` of 44 modulo 48 is
chosen so that the line symbol ``b(k)`` is 1, and samples ``k`` and ``k + 1``
are lowered by 4 and 11 LSB. Clearing ``b(k)`` lowers both samples by one
step, so with the default row (``y = 2x``) the sent path has a metric of 30
and the path that clears ``b(k)`` one of 34. A loss of 4 LSB in either sample
gives 38 against 26 and flips the decided bit. Sample 44 then reads -4 or
12, both with bit 2 set.

The phase starts from a port reset in 50G and sends 48 one-window payloads on
the clean channel (amplitude 8, no precursor or postcursor, no noise), of
ONUs 150 to 197 so that every window adapts from the default row, with
lengths of 512, 464 and 416 symbols in turn at the minimum gap. The model
predicts every word, including 116 decided bits that differ from the sent
data, where the levels that the LMS moved during the window put a near tie
the other way.

A copy of the RTL with the mutant made by hand in lane 7 and a print of each
read of that sample through port 3 (not kept) saw the read in seven stretches
of the ``offsets`` run, four of them with bit 2 set. Only the one in the new
phase (sample value 12) changed a word.

Results
-------

Replay of the command's mutated RTL of signoff-top-03, copied from its
mutant folder and built with the own bench of this commit as that run's
``bench0/build.log.cmd`` does, each run started with ``+signoff_mutant=N``
(150 for none):

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first failing line
   * - 5
     - ``offsets``
     - ``word 9 of burst 39 onu 189 start 23480 length 512 ... got ... data
       0217665b5c15, expected ... data 0217665b5c25 (payload bit 436,
       detector 3 of window 0 of onu 189 start 23480 (D 512, o 27, n 12, lane
       7, t 6417))``
   * - 28
     - ``offsets``
     - ``word 25 of burst 3 onu 203 ... (payload bit 1200, detector 1 of
       window 2 ..., lane 6, t 2177)``
   * - 97
     - ``offsets``
     - ``word 8 of burst 4 onu 204 ... (payload bit 403, detector 3 of window
       0 ..., lane 0, t 2201)``
   * - 99
     - ``offsets``
     - ``word 10 of burst 0 onu 200 ... (payload bit 495, detector 3 of
       window 0 ..., lane 0, t 2020)``
   * - 12
     - ``offsets``
     - ``word 21 of burst 1 onu 201 ... (payload bit 1011, detector 3 of
       window 1 ..., lane 5, t 2076)``
   * - 93
     - ``coefficients``
     - ``register 0x04c reads 0xcd400fd8, expected 0x00400000``

Payload bit 436 is window position 436, in detector 3's sub-window, and
stream index 476 (with ``o = 27`` and 13 samples before position 0), which is
sample 44 of window word 9. The lines for 28, 97, 99, 12 and 93 are those of
mutants-04. Each of the 39 mutants that signoff-top-03 caught (23 over all
modules, 16 of control) still fails the run that caught it there, and with
no mutant all twelve runs pass on the mutated RTL. The
``offsets`` run with the new phase does not catch the other survivors of
signoff-top-03 (6, 7, 17, 23, 24 and 29 of the draw over all modules, 91,
101, 103 and 104 of the control draw).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``offsets`` cycles (``FIGURE cycles``)
     - 5,265
     - 6,803
   * - ``offsets`` windows assigned
     - 304
     - 352
   * - ``offsets`` decided bits that differ from the sent data
     - 2,092
     - 2,208
   * - ``offsets`` processor time, replay on the mutated RTL
     - 1.98 s
     - 2.58 s
   * - twelve runs, processor time, replay on the mutated RTL
     - 16.6 s
     - 17.8 s
   * - top mutant 5
     - survived
     - caught by ``offsets``
   * - top, all modules, own bench alone (draw of signoff-top-03)
     - 23 of 30
     - 24 of 30, by replay of the survivors only

The times are from a machine with a load of about 6, and the "before" runs
are signoff-top-03's own. The command's bench check on this commit
(``signoff run signoff/mlse_top.toml --only bench -j 3 --out
build/top-bench/bench-top``) passes, its twelve runs taking 12.6 s together
and ``offsets`` 2.1 s::

   PASS  bench        16 of 16 items passed, 76 s
   figures: bench_decided_bits_per_cycle=48 bench_cycles=5545 bench_decided_bits_per_cycle_25g=24 bench_noisy_decision_errors=2092 bench_clean_decision_errors=0 bench_clean_errors_after_first_window=0

All twelve runs also pass on the unchanged RTL with ``tests/bench.sh``
(23.7 s together on the loaded machine). ``offsets`` passes in the simulator
as well (the file list of ``tools/power.mk`` with ``+test=offsets``), with
2,092 noisy and 2,208 total decision errors as in Verilator and 6,842 cycles
against 6,803. The figure of 24 of 30 comes from the replay of the
seven survivors and was not made by the command's mutant check, which was not
run again. It stays below the 26 that a release needs, as signoff-top-03
foresaw.

Not checked
-----------

The new phase was not run at gate level nor from random starts, and the
other eleven runs were not run again in the simulator. The whole mutant check of the top was not run. Whether the phase
still reaches the mutant under another draw of the same mutant place depends
on lane 7's base and was not studied.
