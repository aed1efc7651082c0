Top sign-off, fourth run
========================

The top's whole sign-off in every mode (``func50``, ``func25`` and
``shift``) at commit d53df62, on a clean checkout whose layouts were built
anew, with the lane's whole run signoff-lane-05 beside it
(``signoff run --record -j 6 signoff/mlse_top.toml``, 75 minutes)::

   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The layouts are those of signoff-top-03 (same DEF and netlist SHA-256, no
GDS difference by ``strmcmp``), so ``runs/pictures/top-final.png`` stands.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-03
     - signoff-top-04
   * - setup at SS, every mode
     - +44.0 ps
     - +44.0 ps
   * - hold at FF, every mode
     - +5.2 ps
     - +5.2 ps
   * - power at the workload
     - 222.9 mW
     - 273.0 mW
   * - drop, worst rail (``VDD_SW``)
     - 0.825%
     - 1.036%, against the top's share of 2.1%
   * - mutants over all modules, own bench alone
     - 23 of 30 (76.7%)
     - 24 of 30 (80.0%)
   * - control mutants, own bench alone
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - coverage, own bench alone
     - 98.1% and 95.7%
     - 98.1% and 95.7%
   * - drc, gatesim, levels, goals
     - pass
     - pass

Power and drop rise with the lane's figure, which now comes from the lane
bench's peak workload (signoff-lane-05): the top's run takes the lane's power
from the lane's own run, and eight lanes at 6.27 mW more give the 50 mW. The
sum of both levels' drops at 1.25 times the peak is 1.600% at most
(``VDD_SW``), against 3% (the hand-off's drop maps, release-1.0).

Lines from the report::

   PASS  bench        16 of 16 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   OPEN  mutants      1 of 2 items passed, 3376 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 4498 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

The survivors are 6, 7, 17, 23, 24 and 29, as in ``make ci`` at 22474ff. The
project's miters prove 6, 7, 17, 23 and 24 to change no output (proofs-01);
the proof of 29 did not end, so the pending row stays a listed miss.
