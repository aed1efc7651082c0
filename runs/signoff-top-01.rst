Top sign-off
============

Run: ``signoff run signoff/mlse_top.toml -j 6 --record`` on route-top-04
(the committed flow on the views of route-lane-02), every check and the
modes ``func50``, ``func25`` and ``shift``, from commit "Add make signoff,
the hand-off views and the top's later stages to make" with the work tree's
testbench of that hour. The lane's verdict came from signoff-lane-02,
copied to ``build/signoff/mlse_lane``.

The top meets timing in every mode at both corners, timed by the lane's
Liberty views, and its layout, grid, routing, LVS (metal traced to the
pins), power and static drop checks pass::

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           3 of 3 items passed

The drop is 0.887% on ``VDD``, 0.795% on ``VDD_SW`` and 0.823% on ``VSS``
against the top's 2.1% share; with the lane's 0.213% and 0.180% and the
1.25 peak factor the two levels together come to 1.37%, 1.26% and 1.25%
against the 3% of the specification (``make ir-maps``; maps in
``runs/pictures/ir-top-vdd.png`` and ``ir-top-vdd_sw.png``).

Misses
------

::

   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
   fail unlisted/func50: 1 crossings with no [[crossing]] entry: u_fabric_reset_core.stable_n (clk) to u_ahb_bridge.u_link_sync.meta (hclk)
   fail reset/rst_n: hresetn to u_ahb_bridge.answer: stage 1 of 2 (u_ahb_bridge.answer) must feed one flip-flop of its own clock and nothing else, ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ahb_htrans[1]
   fail rule/M4.S.2: 140 of 'Min. horizontal spacing between M4 : 40nm' at (308.94, 308.68) in mlse_top, ... and 137 more; stock blocks have none
   fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: CHECK FAIL cycle 975: STATUS 0x0003ff01 before scan, 0x00000032 after

The unread AHB inputs (burst, protection and the low transfer-type bit) are
unused by design in a single-transfer slave, and the core copy of the fabric
reset is a level that the bridge's two-flop link synchronizer samples. Both
now have entries with their reasons in the configuration; no run has been
made with them yet.

The reset crossing check takes ``hresetn`` through the core-domain reset
synchronizer ``u_fabric_reset_core`` to the bridge's core-side toggle and
busy registers, and then reads those registers as the first stage of a
reset synchronizer of their own. It has not been analysed further: whether
the bridge's core side needs its reset taken from the synchronizer's output
only, or whether the check misreads an asynchronously asserted reset, is
open.

The three AHB inputs lost the buffers that placement puts on every port:
the AND of ``hsel``, ``htrans[1]`` and ``hready`` that starts a transfer
sits on the ports in the final netlist, so a later repair removed the port
buffers. route-top-03, with the router's noise cures off, kept them.

The DRC deck, run on 372 of the die's 1,856 windows, found 140 markers of
the 40 nm horizontal M4 spacing rule in the top cell, all near (308.9,
308.7) um, and 799,565 markers in 17 rules that stock blocks break too,
which are not judged. The router reported no violation, so the markers lie
where the router's rules and the deck differ; they have not been analysed
yet.

The gate-level ``scan`` run read STATUS after a shift, which overwrites the
power controller's and the lanes' scanned state in a netlist. The bench now
checks the rail request through the shift and then a core reset and a new
50G entry; no run of the sign-off has used that bench yet.

Figures
-------

::

   figures: bench_decided_bits_per_cycle=48 bench_cycles=5545 bench_decided_bits_per_cycle_25g=24 synth_cells=43149
     die_area_um2=1.8237e+05 core_area_um2=21548 cell_area_um2=9961.9 wire_length_um=8.1987e+05 power_mw=215.33
     period_ns=0.9645 setup_slack_ns=0.063628 hold_slack_ns=0.00751 timed_endpoints=92188
   SIGNOFF FAIL mlse_top (not signed off): 22 passed; failed: gatesim, structure, crossings, drc, electrical, levels; open: mutants

Setup slack is +63.6 ps and hold slack +7.5 ps over 92,188 endpoints, with
the lane's views. Power is 215.3 mW at the workload, each lane counted with
the 23.51 mW of its own run. The mutant check caught 22 of 30 (73.3%). The
levels check failed because signoff-lane-02 says FAIL. The figures were
written to ``runs/signoff.csv`` by the run's ``--record``.

Not judged by this run: flat timing (the project's ``make flat-timing``,
scripts-02), the clamps and power states of the UPF, and paths inside the
lane, which the lane's own run covers.
