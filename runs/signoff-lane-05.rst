Lane sign-off, fifth run
========================

The lane's whole sign-off in every mode (``func`` and ``shift``) with the
lane bench as the lane's own bench (mutants-05), at commit 5c8fa69, on a
clean checkout whose layouts were built anew
(``signoff run --record -j 8 signoff/mlse_lane.toml``, 29 minutes)::

   SIGNOFF PASS mlse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layouts built from that checkout are those of signoff-lane-04: the DEF
and the netlists have the same SHA-256, and ``strmcmp`` finds no difference
between the GDS files. The picture of the routed lane
(``runs/pictures/lane-final.png``) stands.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-04
     - signoff-lane-05
   * - setup at SS (``func``)
     - +32.2 ps
     - +32.2 ps
   * - hold at FF
     - +9.6 ps
     - +9.6 ps
   * - power at the workload
     - 24.57 mW (lane 0 in the top's ``workload``)
     - 30.84 mW (the lane bench's ``workload``)
   * - drop on ``VDD``
     - 0.200%
     - 0.244% (1.71 mV), against the lane's share of 0.3%
   * - mutants over all modules, own bench alone
     - 25 of 30 (83.3%)
     - 28 of 30 (93.3%)
   * - control mutants, own bench alone
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - coverage, lines and branches, own bench alone
     - 99.4% and 97.1% (the top's bench)
     - 99.0% and 96.5%; 100% and 97.7% with the extra benches
   * - goal ``die_area_um2`` (at most 22,520)
     - 22,519.45, passes
     - 22,519.45, passes

Lines from the report::

   PASS  bench        14 of 14 items passed, 639 s
   PASS  coverage     3 of 3 items passed, 1105 s
   PASS  gatesim      22 of 22 items passed, 1207 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1407 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  power        3 of 3 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  goals        1 of 1 items passed, 0 s

Power
-----

The power now comes from the lane bench's ``workload`` run, which sends full
windows back to back at the densest 50G rate, each of a new ONU, so that
every detector is busy, the LMS adapts and the coefficient store swaps a row
at every window. signoff-lane-04 took lane 0's share of the top's
``workload``, whose windows come with the gaps of the map. The energy of the
two runs is close (118.6 nJ over 3,844 ns against 131.3 nJ over 5,345 ns),
so the rise is the higher activity a nanosecond, and it is spread over every
part of the lane, as a busier lane gives:

.. list-table::
   :header-rows: 1

   * - part
     - signoff-lane-04 (mW)
     - signoff-lane-05 (mW)
   * - combinational
     - 4.09
     - 5.86
   * - sequential
     - 8.04
     - 10.55
   * - clock
     - 3.58
     - 4.58
   * - SRAMs
     - 8.86
     - 9.85
   * - leakage
     - 0.37
     - 0.37
   * - total
     - 24.57
     - 30.84

The SRAM figure rests on the abstract view's Liberty, so power and drop are
estimates, as the command notes. The activity comes from the RTL run without
cell delays, so glitch power is left out.

Not run here: the release run (``--release``), which is release-1.0, and the
top, which is signoff-top-04.
