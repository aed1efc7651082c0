Project scripts on the routed levels
====================================

Runs: the project's own simulations and checks on the routed lane
(route-lane-02) and the routed top of route-top-02, from the work tree of
commit "Add make signoff, the hand-off views and the top's later stages to
make". The simulations ran with ``make scan-shift-mlse_lane xprop xprop25
lms-latency scan-shift-mlse_top`` and wrote to ``build/sims``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
     - time
   * - ``scan-shift-mlse_lane``
     - ``build/mlse_lane/final/mlse_lane.v``
     - pass, 2 chains of 6,132 flip-flops, as the netlist gives them
     - 10 s
   * - ``scan-shift-mlse_top``
     - ``build/mlse_top/final/mlse_top.v`` with the lane's final netlist
     - pass, 19 chains: 16 of 6,132 through the lanes (lanes 4 to 7 on
       chains 8 to 15), 6,551 and 6,552 on the top's ``clk`` and 87 on
       ``hclk``
     - 10 min
   * - ``xprop``
     - RTL, four-state from reset
     - pass, 1,458 cycles, no control output unknown after reset
     - 5 s
   * - ``xprop25``
     - RTL, 25G, every output of lanes 4 to 7 forced unknown
     - pass, 1,508 cycles, 5,357 always-on registers and 24 arrays compared
       with a reference copy, no unknown top output, bursts decoded
     - 80 s
   * - ``lms-latency``
     - RTL, 32 detectors, 100 runs
     - pass, 8 cycles from decision to new taps and levels (limit 9)
     - 4 s

::

   SCAN PASS mlse_top: 19 chains shifted, lengths 6132 6132 ... 6551 6552 87 as in the netlist
   XPROP PASS power_off: 1508 cycles, 5357 registers and 24 arrays checked, no unknown output
   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9

Each script was seen to fail on a broken copy before these runs: a scan
enable tied off and a first scan input tied low (``SCAN FAIL``), the clamp
of the status outputs removed (``XPROP FAIL power_off``, 1,500 unknown
outputs), and one more register stage in the LMS update (``LMS FAIL``,
9 cycles).

What these runs leave out: the top's scan run forces each clamp enable of
lanes 4 to 7 open, as a 50G entry leaves it, because a real entry on the
netlist took over four minutes of simulation without finishing. The
four-state runs do not judge the first four cycles of the power-up reset,
in which the clamp enables and ``mac_dec_valid`` are not yet defined, and
they compare no SRAM contents (the registers that take read data are
compared). The latency script reads the RTL only.
