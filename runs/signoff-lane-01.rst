Lane sign-off
=============

Runs: ``signoff run signoff/mlse_lane.toml -j 4`` on the routed lane, every
check and both modes, twice. signoff-lane-01 judged route-lane-01 and
signoff-lane-02 judged route-lane-02 (see the lane routing record). Four
cores kept the run within the memory that the shared machine had free; each
run took about 75 minutes.

The first run failed on three faults of the flow and one missing record.

Scan stitching moved each ``scan_out`` port to the last flip-flop of its
chain but left the old tie-low net, still named ``scan_out[0]`` and
``scan_out[1]`` and driven by a buffer from a tie cell. Read back from the
DEF, that net took the port's name, so the port had two drivers and the
port's real net was tied low. The net also feeds the sample slots through
``smp_data_q[36]``, so the same fault showed in the structure, equivalence,
RTL and gate-level checks and in the workload that power and drop need::

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   fail registers: 13 of 12264 registers' next states differ from the synthesised netlist: u_samples.g_slot[0].data[36], ...
   error run: the workload test=workload fails on the final netlist: BENCH FAIL

Six ports met logic without a buffer, among them ``coef_req``, ``dec_rd``,
``smp_valid`` and both scan inputs. The scan inputs had no delay in the
functional constraints that the flow repairs, so shift-mode hold into the
first flip-flop of each chain was never repaired::

   fail hold/shift/SS: -0.032954 ns (at least 0), scan_in[0] to smp_data_q[177]$_DFF_P_/SI; 2 of 24800 endpoints miss

The stitch now removes the tie cell and the buffers behind the old net, the
placement puts a buffer on every port after stitching, and the flow gives
``scan_in`` the shift mode's earliest arrival (at the clock's mean, no
latest arrival) so that hold repair reaches the chain heads.

.. list-table::
   :header-rows: 1

   * - figure or check
     - signoff-lane-01
     - signoff-lane-02
   * - setup, func SS (ps)
     - +30.1
     - +35.8
   * - hold, worst mode and corner (ps)
     - -33.0 (shift SS)
     - +8.3 (func and shift FF)
   * - hold, func FF (ps)
     - +9.1
     - +8.3
   * - clock skew, port skew (ps)
     - 24.5, 4.9
     - 21.2, 6.6
   * - clock slew at registers (ps)
     - 27.5
     - 28.3
   * - utilization, die area
     - 62.6%, 17,891 um2
     - 62.5%, 17,891 um2
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - power, static drop
     - not run (workload failed)
     - 23.5 mW, 0.21% (limit 0.3%)
   * - failed checks
     - structure, equiv, rtl, gatesim, power, ir, slack, electrical,
       record
     - gatesim (``test=scan`` on the final netlist), record
   * - open checks
     - mutants (80% of 30 lane mutants caught, against 85%)
     - mutants (unchanged, 80%)

The second run failed only ``gatesim`` and ``record``. The gate-level ``scan`` test of the bench shifts 40 random
cycles through the top's chains and then expects ``LANE_READY`` (STATUS
[15:8]) unchanged. The synthesized lane has no scan flip-flops, so it
passed there. In the routed lane the shift does reach lane flip-flops, and
the ready flags of lanes 0 and 4 change::

   fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: CHECK FAIL cycle 975: STATUS 0x0003ff01 before scan, 0x0003ee01 after

Shifting overwrites the lane's state by design, so the fault lies in the
test's expectation, not in the layout. The bench's ``scan`` run now compares
only the top's own unscanned registers after a shift (mode and rail
request), as the specification's scan section now says. No whole lane run
has been made on that bench yet, so the check stays failed in the record of
signoff-lane-02.

Hold at the fast corner, +8.3 ps, is under the 10 ps that the flow keeps
for the top's flat timing, which can read hold inside a lane up to 6 ps
worse. The RTL check of run 2 rests 408 of its 37,291 compare points on
20,000 random cycles instead of a proof. The DRC deck ran on 40 of the
die's 196 windows, and 20,568 and 20,324 markers lay in rules that stock
blocks break too, which are not judged. Power and drop count each SRAM at
the 2 mW of the configuration and are estimates. ASAP7 has no LVS
deck, so LVS traced metal and vias to the cells' pins and extracted no
device, and the SRAM was traced to its pins only. Paths through the SRAMs
rest on their typical-only view and are estimates. The check ``record``
fails until ``runs/signoff.csv`` holds a row for the lane, which a run with
``--record`` writes; neither run was made with it.
