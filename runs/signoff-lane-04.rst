Lane sign-off, fourth run
=========================

The lane's whole sign-off in every mode (``func`` and ``shift``) on the
layout of route-lane-03 routed again, with the SRAM's cell left empty in the
GDS (drc-sram-01), and with the own bench's new phases (mutants-04) and scan
run (gatesim-scan-01), at commit 7730f29
(``signoff run -j 6 --record signoff/mlse_lane.toml``, 46 minutes)::

   SIGNOFF PASS mlse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The route, ECO and final stages ran again with the router-violation stop and
wrote the same database as before, so the picture of the routed lane
(``runs/pictures/lane-final.png``, from route-lane-03) stands. Only the GDS
changed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-03
     - signoff-lane-04
   * - setup at SS (``func``)
     - +32.2 ps
     - +32.2 ps
   * - hold at FF
     - +9.6 ps
     - +9.6 ps
   * - power at the workload
     - 24.57 mW
     - 24.57 mW
   * - drop on ``VDD``
     - 0.200%
     - 0.200%
   * - drc markers judged
     - 0 (48 windows, none over an SRAM)
     - 0 (48 windows, none over an SRAM)
   * - goal ``die_area_um2`` (at most 22,520)
     - no goal
     - 22,519.45, passes
   * - mutants over all modules
     - 26 of 30 (86.7%); own bench alone 80.0%
     - 26 of 30 (86.7%); own bench alone 83.3%
   * - control mutants
     - 18 of 20 (90%)
     - 18 of 20 (90%); own bench alone 90%
   * - coverage, lines and branches
     - 99.4% and 97.1%
     - 99.4% and 97.1%, by the own bench alone

Lines from the report::

   PASS  drc          3 of 3 items passed, 2157 s
   PASS  gatesim      24 of 24 items passed, 2219 s
   PASS  mutants      2 of 2 items passed, 2480 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        1 of 1 items passed, 0 s

Not met at a release: the own bench alone catches 25 of the 30 mutants over
all modules, against 26. The 26th in this run is caught only by the lane
bench's ``read_ahead`` run, an extra bench, which a release does not count.
The five survivors of the own bench change bits that the merge masks,
registers that are written before they are read, or the lane's clock-gate
enable, which the top holds open through the distributor's own count
(mutants-04). No release run was made.
