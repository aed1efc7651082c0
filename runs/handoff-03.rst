Hand-off views of release 1.3 (handoff-03)
==========================================

The hand-off views of the layouts of synth-06 (28 sample slots), written by
the targets of ``make handoff-views`` at commit 64657b4 into
``build/handoff``. Every view but the drop maps was made first, in 25 min 6 s,
exit 0, while the top's first whole runs were going on beside it; the drop
maps, which need the top's whole run, were written in 49 s once its drop
check had ended (``make build/handoff/ir/summary.txt``).

.. list-table::
   :header-rows: 1

   * - view
     - result (the router's extraction for timing, TT for power)
   * - lane timing, ``func``
     - +31.8 ps setup at SS, +9.5 ps hold at FF
   * - top timing, ``func50`` and ``func25``, with the lanes' views
     - +58.3 ps setup at SS, +7.0 ps hold at FF
   * - top timing, ``func50`` and ``func25``, flat
     - +31.8 ps setup at SS (a lane's equalizer, as in the lane alone),
       +7.0 ps hold at FF
   * - power at the workload and at idle, TT
     - 298.641 mW and 16.078 mW of standard cells (5.38%), SRAMs left out
       (45.84 mW and 2.06 mW)
   * - drop at 1.25 times the peak, both levels
     - 1.598% (``VDD``), 1.640% (``VDD_SW``), 1.415% (``VSS``), against 3%,
       at the bumps of this layout
   * - constraints read back
     - every mode of both levels gives the same slacks from the written SDC
       as from the source
   * - UPF
     - equal to ``constraints/mlse_top.upf``; 16 strategies, 536 clamps on
       the signed-off netlist (scripts-08)

The flat top is bound by a path inside lane 6's equalizer, as in the lane
alone, so the flat setup slack lies 26.5 ps below the slack with the lanes'
views; hold is the same both ways. The sign-off's own extraction reads the
lane +40.0 ps (signoff-lane-11); the views carry the router's figures, as in
earlier hand-offs.

Lines from ``build/handoff/timing/flat_against_views.txt`` and
``build/handoff/power/summary.txt``::

   func50  slow         31.8/0/0      58.3/0/0       19.2/0/0      19.2/0/0       -26.5        0.0
   func50  fast        260.5/0/0     247.3/0/0        7.0/0/0       7.0/0/0        13.2        0.0
   pass idle power: idle is 5.38% of workload, against at most 15%

Lines from ``build/handoff/ir/summary.txt``::

   VDD with the block's VDD: (1.277% + 0.321%) x 1 = 1.598% at the peak, against 3%
   VDD_SW with the block's VDD: (1.319% + 0.321%) x 1 = 1.640% at the peak, against 3%
   VSS with the block's VSS: (1.159% + 0.256%) x 1 = 1.415% at the peak, against 3%

The drop maps scale each level's drop to 1.25 times the peak before they add
the levels, where ``make ir-maps`` scales the sum, so the two differ in the
last digit by rounding (1.598% against 1.597% on ``VDD``, scripts-08).
