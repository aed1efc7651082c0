Lane clock tree and routing
===========================

Runs: ``make lane`` from the synthesized lane netlist through the stages
``floorplan place cts route eco final``, six router threads, then the GDS
stream and the timing views. Timing in the flow is at the slow and the fast
corner loaded in one session, with 5% derate, 30 ps setup and 8 ps hold
uncertainty, propagated clocks and, after routing, extracted parasitics.

The first clock tree hung each SRAM clock pin on the nearest leaf net of the
register tree. That pin loads 25 fF, so the two shared leaves slowed to
110 ps at the slow corner and took their flip-flops with them::

   u_samples.g_port[3].row_select[46]$_DFF_P_/CLK   50.00  112.25  -62.25 (VIOLATED)
   u_store.g_sram[0].u_sram.u_ram/clk               50.00   95.79  -45.79 (VIOLATED)

Each SRAM now gets a buffer of its own at its clock pin, fed from the net of
the nearest leaf buffer, and no clock pin is left over the 50 ps that the
flow asks for. The register tree came out at 215 to 229 ps with 14 ps of
skew, and every port register lies within 30 ps of the mean arrival::

   [INFO CTS-0901]  Latency 215.1 - 229.1 ps, skew 14.1 ps, largest slew at a register 41.1 ps, wire 30169 um

Global routing ends with two gcell edges over the adjusted capacity, both
with free tracks. The detailed route falls from 6,524 violations in its
first pass to none in the sixth::

   [INFO DRT-0199]   Number of violations = 6524.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage found nothing to mend on either run and passed the
routed database on unchanged.

The first whole sign-off (see the lane sign-off record) failed on the
stitched scan outputs, on six ports without a buffer and on shift-mode hold
at the scan inputs. The second run, route-lane-02, has the scan stitch
remove the tie-low cell and buffers that used to drive each ``scan_out``
port, a buffer on every port after stitching, and the shift mode's
earliest arrival on ``scan_in`` in the flow so that hold repair reaches the
first flip-flop of each chain. The port buffers changed the placement, and
hold came out 1.5 ps under the 10 ps margin that the
repair aims at.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - hold buffers at the tree
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - route-lane-01
     - 56,078
     - 1,294
     - +22.2
     - 0
     - +9.8
     - 2
     - 0
     - 10,747 um2, 63%
   * - route-lane-02
     - 55,993
     - 792
     - +29.0
     - 0
     - +8.5
     - 2
     - 0
     - 10,737 um2, 63%

Cells exclude taps, fill and decap. The utilization counts cells, taps and
the SRAMs over the core of 133.1 x 134.5 um, which the floorplan sized for
54% of the synthesized netlist. Of the cells in route-lane-02, 5.6% are
SLVT (3,137), most of them the clock tree and the port buffers.

Not checked in the flow: the typical corner, antennas (ASAP7 states no
antenna rules, so ``check_antennas`` finds nothing by construction), and
timing through the SRAMs beyond their typical-only view, whose figures are
estimates. The picture ``runs/pictures/lane-final.png`` shows the routed
lane of route-lane-02 on M4 to M6.
