Top sign-off, third run
=======================

The top's whole sign-off in every mode (``func50``, ``func25`` and
``shift``) on the layout of route-top-14, streamed again with the lane's new
GDS (the SRAM's cell left empty, drc-sram-01), with the new scan run
(gatesim-scan-01) and the own bench's new tests (mutants-04), at commit
b9301c8 (``signoff run --record -j 6 signoff/mlse_top.toml``, 88
minutes)::

   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's database is unchanged since signoff-top-02, so
``runs/pictures/top-final.png`` stands.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-02
     - signoff-top-03
   * - drc
     - fail, 168 markers of M4.S.2 at lane SRAM pin edges
     - pass, the same 461 windows, eleven of them across a lane SRAM's pin
       edge in both rows
   * - gatesim
     - fail, ``scan`` on the final netlist
     - pass, 24 of 24
   * - levels
     - fail, stale pending row
     - pass, on the lane's signoff-lane-04
   * - goals
     - no outline goal
     - pass, 223,960.46 um2 against 223,961
   * - mutants, all modules
     - 19 of 30 (63.3%)
     - 23 of 30 (76.7%), own bench alone the same; open against 85%
   * - control mutants
     - 14 of 20 (70%)
     - 16 of 20 (80%)
   * - setup at SS, hold at FF
     - +44.0 ps, +5.2 ps
     - +44.0 ps, +5.2 ps
   * - power, drop
     - 223.0 mW, 0.825% at most
     - 222.9 mW, 0.825% at most

Lines from the report::

   PASS  drc          3 of 3 items passed, 4273 s
           note: the deck ran on 461 of the die's 2304 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1509 s
   OPEN  mutants      1 of 2 items passed, 3148 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
           note: all: 76.7% by the design's own bench alone, which is what binds at a release

Survivors over all modules: 5, 6, 7, 17, 23, 24 and 29. Of these 6, 17, 23,
24 and 29 change no output that an input reaches, by the reasoning in
mutants-04 (not proved), and 7 is equivalent in the mutated netlist. Even
with 5 caught the draw stands at 24 of 30, so the bar of 26 cannot be met by
tests of documented behaviour on this draw. The row stays in
``signoff/pending`` with this figure. No release run was made, and the
project's scripts were not run again on this run: the lane's and the top's
databases, netlists and parasitics are those of scripts-03, and only the
GDS changed.
