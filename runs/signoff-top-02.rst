Top sign-off, every mode (signoff-top-02)
==========================================

The whole sign-off of the top of route-top-14, with the lanes of
route-lane-03 and their views, in the modes ``func50``, ``func25`` and
``shift``, at commit ff89f4a (``signoff run signoff/mlse_top.toml -j 6
--record``, 80 minutes). A first start of the same run was ended by the
machine's out-of-memory killer after 12 minutes, while the test command's
run of the top's mutants shared the machine; the run below had it alone
from its bench onwards::

   figures: bench_decided_bits_per_cycle=48 bench_cycles=5545 bench_decided_bits_per_cycle_25g=24 synth_cells=41002 die_area_um2=2.2396e+05 core_area_um2=24066 cell_area_um2=9502.3 wire_length_um=8.2031e+05 power_mw=223.02 period_ns=0.9645 setup_slack_ns=0.04402 hold_slack_ns=0.005205 timed_endpoints=90821 exceptions=21 excepted_endpoints=3310 max_delays_ns=0.9645
   SIGNOFF FAIL mlse_top (not signed off): 25 passed; failed: gatesim, drc, levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top is not signed off. Timing in every mode and corner, structure,
crossings, electrical, equivalence, LVS, grid, routing, power and drop pass:
the fixes of route-top-07 to 14 and of the reset copies hold (no port without
its buffer, no reset synchronizer read as feeding more than one register).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +44.0 ps at SS, hold +5.2 ps at FF, 90,821 endpoints, timed
       with the lane's views
   * - ir
     - ``VDD`` 0.804%, ``VDD_SW`` 0.825%, ``VSS`` 0.799%, against 2.1%
   * - power
     - 223.0 mW at the workload, each lane counted with its own 24.57 mW
   * - coverage
     - 98.1% of lines, 95.7% of branches
   * - mutants
     - 19 of 30 (63.3%), open; the same draw as mutants-13
   * - size
     - 40,997 cells (buffers and ties aside) against 66,000
   * - gatesim
     - fails ``scan`` on the final netlist, the other 23 runs pass, see below
   * - drc
     - fails 168 markers of M4.S.2, see below
   * - levels
     - failed only on a pending row that the lane's passing run had made
       stale; ``--only levels`` passes on the same files (signoff-top-02l)

Gate-level scan run
-------------------

::

   fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: mlse_decision_buffer.sv:56: Assertion failed in mlse_top_tb.dut.u_u_lane_7.u_decisions: window allocated 1 entries with 31 of 24 in use

The error comes about six cycles after ``test_mode`` rises, during the shift
itself. The lanes are RTL models in this run and have no ``test_mode``; they
act on whatever the top's shifting registers, the lanes' reset copies among
them, put on their inputs, and lane 7's decision-buffer assertion fires. A
bench that resets the core before it leaves test mode fails the same way
(signoff-top-02g, ``--only gatesim``). With the design's assertions held off
during test mode (a trial outside the repository) the bench's own output
checks then fail on the words that the shift sends to the MAC ports, and on
two of four starts a word appears at the MAC port about two cycles after
``rst_n`` falls in test mode, which is not explained yet. The bench must hold
off the design's assertions and its output checks during test mode; that is
not done, and the reset order was left as it was.

DRC
---

::

   fail rule/M4.S.2: 168 of 'Min. horizontal spacing between M4 : 40nm' at (501.16, 328.40) in mlse_top, (501.16, 330.71) in mlse_top, (501.18, 330.71) in mlse_top and 165 more; stock blocks have none
   note: the deck ran on 461 of the die's 2304 windows; --seed draws others

The markers lie at the pin edge of lane 7's west SRAM (lane x 17.75 um).
There the SRAM's GDS view holds M4 shapes on datatype 251 that end at
x 17.752 um, and its pin shapes and the lane's wires to them begin at
17.776 um, 24 nm away. The flow's own DRC rule for M4.S.2, which reads
M4 on datatype 0, finds nothing on the whole top (own probe). signoff-top-01
showed the same rule at the same kind of place in lane 6, and the lane's own
runs drew no window there. Not fixed: the cause lies between the SRAM's GDS
view and the lane's pin access, and a fix needs the lane routed again.
