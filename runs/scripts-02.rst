Project checks on the sign-off runs
===================================

Runs: ``make ir-maps slvt-share flat-timing idle-power`` on the netlists and
parasitics of signoff-lane-02 (``build/signoff/mlse_lane``) and of
signoff-top-01 (``build/signoff/mlse_top``), two threads each.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - flat timing, func50 and func25, SS
     - setup +35.3 ps flat against +63.4 ps with the lane's views, hold
       +18.4 ps
     - 0
   * - flat timing, func50 and func25, FF
     - setup +228.2 ps, hold +7.5 ps, flat and with views alike
     - 0
   * - flat timing, shift, SS and FF
     - setup +140.9 and +522.1 ps, hold +18.4 and +7.5 ps
     - 0
   * - SLVT share
     - 6.48% of 513,720 cells over all levels; lane 5.60%, top 12.43%
     - 32%
   * - idle power
     - 12.711 mW idle against 272.425 mW at the workload, 4.67%, typical
       corner, SRAMs left out
     - 15%
   * - IR maps
     - ``VDD`` 0.887%, ``VDD_SW`` 0.795%, ``VSS`` 0.823% at the top; 0.213%
       and 0.180% in the lane; 1.37% at most for both levels at 1.25 times
       the peak
     - 3%

::

   mode    corner           flat         views           flat         views       setup       hold
   func50  slow         35.3/0/0      63.4/0/0       18.4/0/0      18.4/0/0       -28.1        0.0
   func50  fast        228.2/0/0     245.0/0/0        7.5/0/0       7.5/0/0       -16.8        0.0
   pass idle power: idle is 4.67% of workload, against at most 15%
   pass slvt share all: 6.48% against at most 32%

Flat setup at the slow corner is 28.1 ps worse than with the lane's views:
the views time the top against the lane's pins and leave out the paths
inside each lane, which the flat run joins to the top's. Each of these
checks was seen to fail on broken inputs before these runs (over-limit
shares, a cut netlist, missing parasitics, missing activity, an unreadable
drop file). The idle figure rests on register activity from the RTL matched
to the netlists by name, with combinational nets and the clock tree
propagated by the timer and no glitches.
