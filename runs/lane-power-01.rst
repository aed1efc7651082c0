Placed lane power from the workload
===================================

Run: ``make lane-power`` on the placed lane (54,950 instances, 12,072
registers, 124 clock gates and two SRAMs on 132.6 x 133.4 um). The simulator
ran the top testbench's ``workload`` run, the densest legal 50G map, once to
find its traffic window and once to count the activity of
``mlse_top_tb.dut.u_lane_0`` over that window as SAIF. The window runs from
the workload's frame sync, which follows the 50G start sequence, to the last
word of the last burst at the MAC port: 666,606 ps to 4,861,934 ps, or
4,195.3 ns and 4,350 core cycles. Lane 0's clock ran in 4,266 of them. The
bench passed in that run, with 48.000 decided bits a cycle.

The router read the placed database at the typical corner (0.7 V, 25 C),
estimated parasitics from placement and read the activity. The typical
corner is used because the drop limits are shares of 0.7 V at the
workload's power, and sign-off judges power and drop there as well. The
netlist is flat and its nets are renamed, so the SAIF matched only the 659
ports by name. The script matched the rest by instance name: every register
by its RTL bit (the scan flip-flop's QN taken as the inverted bit), every
clock gate by its wrapper's gated clock and the SRAM outputs by pin. All
12,072 registers matched. The 212 registers of the indirect coefficient
access stayed unknown through the window, since no access reached lane 0,
and count as static. The annotated pins drive 23.3% of the nets, and the
other nets take activities propagated through the cells::

   registers matched: 12072 of 12072
   clock gates matched: 124 of 124
   annotated: 12983 of 253979 pins (5.1%), 12848 of 55071 net drivers (23.3%), the rest propagated
   power at typ: cells 25.66 mW, SRAMs 2 x 2.0 mW (Liberty 5.84 mW left out), lane 29.66 mW, 42.4 mA at 0.70 V

Results
-------

Each SRAM counts 2 mW in place of its Liberty power, as the lane's sign-off
configuration counts it.

.. list-table::
   :header-rows: 1

   * - figure
     - typical (0.7 V, 25 C)
     - slow (0.63 V, 100 C)
   * - registers and their clock pins
     - 10.21 mW
     - 8.30 mW
   * - combinational cells
     - 14.41 mW
     - 11.83 mW
   * - clock network
     - 1.04 mW
     - 0.80 mW
   * - standard cells
     - 25.66 mW
     - 20.92 mW
   * - SRAMs
     - 4.00 mW
     - 4.00 mW
   * - lane
     - 29.66 mW
     - 24.92 mW
   * - lane current
     - 42.4 mA at 0.7 V
     - 39.6 mA at 0.63 V

Drop inside the lane
--------------------

The router's drop analysis ran on the placed lane before the clock tree,
with each supply pin (M6) fed every 5.4 um, where the top's M7 straps of
the same net cross it. The lane's share is 0.3% of 0.7 V, or 2.1 mV.

.. list-table::
   :header-rows: 1

   * - net
     - worst
     - 99th percentile
     - instances above 2.1 mV
   * - ``VDD``
     - 12.30 mV (1.76%), clock gate of detector 2
     - 2.70 mV
     - 806 of 54,950
   * - ``VSS``
     - 13.74 mV (1.96%), clock gate of detector 0
     - 2.83 mV
     - 859 of 54,950

The worst points are the detectors' clock gates, which drive all their
flip-flops directly until the clock tree is built. Farther than 10 um from
them the worst drop is still 9.3 mV on ``VDD`` and 9.0 mV on ``VSS``, in a
few dense clusters of logic. The lane's grid of 0.12 um M5 and 0.288 um M6
straps at 4.32 um cannot hold 0.3% at this power. That is the shortfall to
be addressed, in the lane's grid or in the split of the drop between the
levels.

Bumps of a switched lane
------------------------

The top's share (bumps to lane pins) is 2.1% of 0.7 V, or 14.7 mV. A first
order estimate for two ``VDD_SW`` bumps 50 um apart over one lane, each
carrying half of 42.4 mA, assumes:

* M8 and M9 at 0.4 ohm per square, each net with one 1.5 um strap every
  5 um on both layers, which makes its mesh 1.33 ohm per square in each
  direction;
* the M7 straps and the via stacks down to the lane's M6 pins left out;
* the load spread evenly over the lane, and the lanes of the north row
  equally loaded, so that no current crosses a lane's edge.

A disk of the same area as half the lane (radius 53 um), fed over a 25 um
pad, gives 3.9 mV. A disk reaching the farthest corner (78 um) at the lane's
current density gives 12.1 mV and bounds it from above. A resistor mesh of
the lane's 27 by 27 strap crossings (1.33 ohm between neighbours), solved
directly, gives:

.. list-table::
   :header-rows: 1

   * - feed of each bump
     - bumps side by side
     - bumps on a diagonal
   * - one crossing
     - 18.5 mV (2.64%)
     - 19.5 mV (2.79%)
   * - 3 by 3 crossings (10 um)
     - 10.1 mV (1.44%)
     - 11.1 mV (1.59%)
   * - 5 by 5 crossings (20 um)
     - 7.2 mV (1.03%)
     - 8.3 mV (1.19%)

Two bumps can therefore carry the placed lane within the top's 2.1% if
each is fed as a spread of at least 3 by 3 strap crossings under its pad,
and cannot if each is fed at one point. ``VSS`` is symmetric. The worst
figures of the two levels add up to 20 to 22 mV (2.8 to 3.1%), against the
2.4% that the two shares allow at the workload.

Estimates and what was not run
------------------------------

All figures are estimates: parasitics come from placement, there is no
clock tree, 77% of the nets carry propagated activity without glitches, and
the SRAMs are counted at 2 mW on a typical-only model. The lane's clock root
is taken as running in every cycle, 2% more than in the window. The kit's
cell models set a 10 ps time precision, which rounds the bench's clock to
960 ps (and makes the bench's reset check fail at time 0 in the simulator),
so the runs use 1 ps throughout. The clock tree, routing, extraction, the
sign-off power and drop checks and any drop analysis of the top (which has
no floorplan yet) were not run. The bump figures are calculations on the
assumptions above, made outside the flow, and not an analysis of a layout.
