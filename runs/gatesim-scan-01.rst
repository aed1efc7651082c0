Gate-level scan run of the top (gatesim-scan-01)
================================================

The ``scan`` run of the top's own bench failed on the final netlist of
signoff-top-02 from all four starts, while the synthesized netlist passed::

   fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: mlse_decision_buffer.sv:56: Assertion failed in mlse_top_tb.dut.u_u_lane_7.u_decisions: window allocated 1 entries with 31 of 24 in use

Cause
-----

Scan flip-flops are swapped in only at layout, so the failure shows only on
the final netlist. There the lanes are RTL models without scan or
``test_mode``, and their root clock gates pass the clock while ``scan_en`` is
high. During the shift they take whatever the top's shifting registers drive
on their window commands, resets and reads, and lane 7's decision-buffer
assertion fires. With the assertions held off, the model's output checks
then fail on the words that the shift and capture cycles put on the MAC
ports. Neither is a fault of the design: a shift has no function, and the
specification asks only that the rail request and the isolation enables hold
through test mode and that a core reset follow scan.

Fix
---

The run (commit 91bd59b) now checks what test mode must give:

* ``vdd_sw_req`` is watched at every ``clk`` edge while ``test_mode`` is
  high, shift and reset included.
* In test mode with ``scan_en`` low, a 4,097-symbol burst in 50G is decoded
  over all eight lanes and compared word for word with the model, the
  coefficient rows of lanes 4 to 7 are read, and ``STATUS`` must show all
  eight lanes ready, 50G and the rail requested. Between them they pass
  through every group of the clamps of lanes 4 to 7.
* Four random loads of 8 to 40 shift cycles, each followed by a capture
  cycle, then both port resets through the bypass while ``test_mode`` is
  still high, for eight cycles. The fabric reset is needed because chain 18
  runs through the AHB bridge.
* ``test_mode`` falls with the resets still low, the resets are released
  through the synchronizers, and after ``STATUS`` is checked following a new
  50G entry (as before), a map of a 4,097-symbol and a 1,025-symbol payload
  is decoded and compared with the model.

The design's assertions (``$assertoff`` and ``$asserton``, which both
Verilator and the simulator obey, tried on a small module first) and the
model's output checks are held off from the first shift cycle until eight
cycles into the reset, by which time the reset has reached the lanes and the
merge. The model ignores the MAC outputs as it does after power-up, until it
has seen four edges with ``rst_n`` low.

The word at the MAC port after the reset in test mode
-----------------------------------------------------

In test mode ``rst_n`` reaches the core through the bypass of
``u_core_reset``. In the final netlist the pin goes through rebuffer6741,
rebuffer6740, load_slew13708, load_slew10734 and load_slew13756 (net13274)
to ``_70607_`` (OA222x2_ASAP7_75t_R), which forms
(``test_mode`` ? ``rst_n`` : ``stable_n``) with ``stable_n`` from
``\u_core_reset.stable_n$_DFF_PN0_``. Its output (``_43246_``, then
rebuffer7117 and load_slew18072) is the D input of the reset copy
``\merge_rst_n$_DFF_P_`` (SDFHx1_ASAP7_75t_L, on the ``scan_en`` tree).
The copy's QN (``_12660_``, rebuffer1952) and the QN of
``\u_merge.leave_pipe[4]$_DFF_P_`` (SDFHx3_ASAP7_75t_SL) meet in ``_45177_``
(OR2x4_ASAP7_75t_R), the D input of ``\u_merge.mac_valid_n$_DFF_P_``
(SDFHx1_ASAP7_75t_R). Its QN (net2078) drives ``mac_dec_valid`` through
load_slew7829, load_slew16923 and output7707. The other MAC pins come from
the QN outputs of ``u_merge.mac_count_n``, ``mac_first_n``, ``mac_onu_n``,
``mac_data_n`` and ``mac_status_n`` in the same way.

The MAC registers are therefore cleared only at the second rising edge of
``clk`` after ``rst_n`` falls. At the first edge the copy takes the reset,
and the MAC registers take their functional next state from the merge's
pipeline registers, which after scan hold what the shift and the last
capture left. Where ``leave_pipe[4]`` is 1 a word of random contents leaves
for one cycle. A trial of the run with ``rst_n`` falling one cycle after the
last capture (outside the repository, on the final netlist, with a probe on
the flip-flops above) showed it:

.. list-table::
   :header-rows: 1

   * - start
     - edge 1585 (capture, ``rst_n`` high)
     - edge 1586 (``rst_n`` fell at 1528.04 ns)
     - edge 1587
   * - seed 2 and seed 3
     - ``merge_rst_n`` 1, ``leave_pipe[4]`` 1
     - ``mac_dec_valid`` 1, count 60, first and last 1, ONU 255, status 3
     - ``mac_dec_valid`` 0
   * - seed 1 and ones
     - ``leave_pipe[4]`` 0
     - ``mac_dec_valid`` 0
     - ``mac_dec_valid`` 0

The bench sees the word at cycle 1587, about two cycles after the fall,
which is the word of the earlier trial on two of four starts. In the
committed run ``rst_n`` falls with the last capture, so the copy is already
low at edge 1585, and no start showed a word at the reset. Words with
``mac_dec_valid`` high came at the capture edges instead (edge 1521, all
four starts).

The same one-edge delay holds outside test mode, since the synchronizer
asserts at once but every unit takes the reset through its registered copy,
as the specification's reset section says. A trial on the RTL with
``rst_n`` falling while a burst left the merge showed one more word, count
48, at the first edge. No promise of the specification is broken, because
only ``mac_bwm_ready`` is promised low at once and words in flight are lost
without status. The interface now states both cases (commit 1bfd6ff): the
MAC side drops a word at the first edge with the rest of its burst, and
ignores the MAC outputs from the first shift cycle until the second edge of
the core reset after scan, with ``mac_bwm_valid`` held low.

Bad designs
-----------

Copies of the RTL outside the repository, run with the new bench
(``tests/bench.sh scan`` with ``BENCH_RTL``), each fail:

.. list-table::
   :header-rows: 1

   * - change
     - first lines (Verilator)
   * - ``vdd_sw_req <= ~vdd_sw_req`` in test mode (power controller)
     - ``CHECK FAIL cycle 907: vdd_sw_req moved to 0 in test mode``,
       ``CHECK FAIL cycle 1602: vdd_sw_req moved at 348 clock edges in test
       mode``
   * - ``clamp_enable[i] <= 4'hF`` in test mode (top)
     - ``CHECK FAIL AHB write of 0x040: response ERROR, expected OKAY`` (four
       times, a coefficient access of lanes 4 to 7), ``CHECK FAIL cycle 1473:
       STATUS 0x00030f01 in test mode, 0x0003ff01 before it``
   * - ``clamp_enable[i] <= ~clamp_enable[i]`` in test mode (top)
     - ``CHECK FAIL AHB write of 0x040: response ERROR, expected OKAY`` (four
       times)

In the simulator the same three copies give ``BENCH FAIL``, the toggling
clamp there also with words of lane 4 that differ from the model's. With the
clamps closed, the burst in test mode still decodes, because lanes 4 to 7
look unready through their status clamp and the distributor keeps to lanes 0
to 3. The coefficient access and ``STATUS`` catch that case.

Results
-------

.. list-table::
   :header-rows: 1

   * - simulation
     - before (signoff-top-02)
     - after (this bench)
   * - RTL, Verilator (``signoff run --only design,bench``)
     - passes
     - ``PASS bench 16 of 16 items passed``, ``scan`` 0.76 s, the twelve
       runs 12.2 s together
   * - RTL, simulator (the twelve runs, one by one)
     - passes
     - ``BENCH PASS`` in all twelve
   * - synthesized netlist, ``scan``, seeds 1 to 3 and ones
     - passes
     - ``BENCH PASS`` from all four
   * - final netlist, ``scan``, seeds 1 to 3 and ones
     - fails from all four
     - ``BENCH PASS`` from all four, 2.6 to 2.9 s each
   * - both netlists, the other eleven runs, four starts each
     - pass
     - ``BENCH PASS`` in all 88

The gate-level simulations were first rebuilt from the build, compile and
run commands of signoff-top-02's gate-level check, on its flat netlists and
with this bench, and run from the same starts (``+verilator+rand+reset+2``
with seeds 1 to 3, and ``+verilator+rand+reset+1``). The sign-off command's
own check then ran on the same netlists (``signoff run signoff/mlse_top.toml
-j 4 --only gatesim``, flat netlists identical to those of signoff-top-02)::

   FAIL  gatesim      24 of 25 items passed, 349 s
           fail pending/*: nothing fails under the pending row mlse_top:gatesim: remove the row

Every run passed, and the check failed only on the pending row of this miss.
With that row taken out of a working copy of ``signoff/pending`` the same
check gave::

   PASS  gatesim      24 of 24 items passed, 324 s

The row is not removed in this change, since the pending list, the README
and the integration notes still describe the miss and are updated together.

Not run or not covered
----------------------

The loads are 8 to 40 cycles, not the full chains. The lanes are RTL
models at gate level, so the lanes' own chains are not shifted and the
clamps of lanes 4 to 7 on ``scan_out[15:8]`` carry only zeros. A clamp
enable that closes only during the core reset in test mode is not seen at
the ports, because the lanes behind it are in reset then too. The model
still fails a word at the first edge after ``rst_n`` falls outside scan
(``mac_dec_valid high while the core is in reset``), which the interface now
allows. The twelve runs pass, so none of them resets the core while a word
leaves.
