Integration notes
=================

These notes are for the chip team that places one Wildspitze-MLSE block per
port. The block ``mlse_top`` holds eight copies of the hardened lane
``mlse_lane`` in two rows of four, with the top's shared logic in a spine
between them. Lanes 4 to 7 form the north row and sit on the board-switched
rail ``VDD_SW``. Function and timing are in the specification
(doc/specification.rst), ports and registers in the interface document
(doc/interface.rst).

Physical
--------

The block is a rectangle of 667.44 x 377.46 um and each lane 156.816 x
158.22 um (release 1.3: synth-06, see the README). The north row
is mirrored (MX), so that every lane has its pins on the edge that faces the
spine. The block routes signals on M2 to M7 and clocks on M4 to M7, and
leaves M8 and M9 to the power grid. A lane uses M2 to M6 only.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``clk``, ``smp_*``
     - M4, M6
   * - east
     - ``mac_*``
     - M4, M6
   * - south
     - ``hclk``, ``hresetn``, ``rst_n``, ``ahb_*``, ``vdd_sw_req``,
       ``vdd_sw_good``, ``scan_*``, ``test_mode``
     - M7
   * - lane, spine edge
     - every lane port
     - M3, M5

Bumps and rails
---------------

Bumps at a 50 um pitch feed the grid from above. Those over the spine and
the south row carry ``VDD`` and ``VSS``, those over the north row ``VDD_SW``
and ``VSS``. Each bump feeds the M9 straps under its pad at several points,
which the sign-off configuration of the top lists (``[power]`` in
``signoff/mlse_top.toml``, written by ``make power-sources``). The supply
pins of the top's LEF are ``VDD``, ``VDD_SW`` and ``VSS``, and lanes 4 to 7
have their ``VDD`` pin on ``VDD_SW`` in the netlist with supply pins.

Static drop is shared out between the levels, 0.3% to the lane and 2.1% to
the top, so that their sum stays below 3% at 1.25 times the peak power.

.. list-table::
   :header-rows: 1

   * - rail
     - lane
     - top
     - run
   * - ``VDD``
     - 0.256%
     - 1.022%
     - signoff-lane-11, signoff-top-09
   * - ``VDD_SW``
     - 0.256% (the lane's ``VDD``)
     - 1.055%
     - signoff-lane-11, signoff-top-09
   * - ``VSS``
     - 0.204%
     - 0.927%
     - signoff-lane-11, signoff-top-09
   * - both levels at 1.25 times the peak
     - 1.639% at most (``VDD_SW``)
     -
     - scripts-08

Switched rail
-------------

``vdd_sw_req`` drives the enable of the board load switch for ``VDD_SW``, and
``vdd_sw_good`` is that switch's power-good output. The request leaves a
register of the power controller, and power good enters a two-flop
synchronizer, so both are bounded to one core period (964.5 ps) rather than
timed to a clock. The block never needs ``VDD_SW`` in 25G mode, and a line
card for 25G networks may leave the switch out and tie ``vdd_sw_good`` low.

To enter 50G the controller raises ``vdd_sw_req``, waits for the
synchronized ``vdd_sw_good``, waits ``SEQ_SETTLE`` cycles (64 after reset),
runs the clocks of lanes 4 to 7 in reset, releases the clamps and then the
resets, and sets ``STATUS.MODE`` once all four lanes are ready. Each wait
ends after ``SEQ_TIMEOUT`` cycles (4,096 after reset) with
``STATUS.SEQ_ERROR``, and the port stays in 25G mode. If ``vdd_sw_good``
falls in 50G mode, lanes 4 to 7 are clamped, gated and reset,
``vdd_sw_req`` drops and ``STATUS.RAIL_LOST`` is set. The merge takes the
lanes' decisions as good until their clamps close (specification, power and
modes). The board switch must therefore never remove ``VDD_SW`` without a
fall of ``vdd_sw_good``, and must keep ``VDD_SW`` in its operating range for
at least 10 ns after that fall. The clamps close within about 7 ns of the
fall at the pin: 964.5 ps on the input path, up to one ``clk`` period until
the synchronizer's first stage takes the fall and five periods more. The
rest, over 3 ns, is margin for the clock tree and the clamp enables' own
delay.

Every net that leaves a switched lane and is read at the top passes a
clamp, an AND gate of the kit in the always-on spine next to the lane's
edge, which holds it at 0 while its clamp enable is high (see Power
intent).

Clocks
------

``clk`` is the deserializer clock at the line rate over 48 (1.0368 GHz,
964.5 ps) and enters on the west edge. ``hclk`` is the AHB fabric clock, at
any frequency up to 400 MHz (2.5 ns), with no phase relation to ``clk``, and
enters on the south edge. The testbench runs the clock crossing at 400 MHz
and at 100 MHz, the lowest frequency tested. Scan shift runs both at 100 MHz.

Each lane's clock leaves a root clock gate in the spine, one a lane. Its
enable is registered beside the gate and computed a cycle early, and it holds
the clock on during a window, a coefficient access, a reset sequence, a store
fill and scan shift. At idle every lane is gated at its root.

The lane's Liberty views give its clock insertion as clock tree path arcs of
``clk``. In the top's sign-off (signoff-top-09, mode ``func50``) the mean
clock arrival at the registers of the top's ports is 571 ps for ``clk`` and
159 ps for ``hclk`` at SS (430 and 114 ps at TT, 348 and 90 ps at FF), and
every such register of ``clk`` lies within 18 ps of that mean at SS. Port
budgets count from the mean clock arrival at the registers.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - effect
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - clears the core and the power controller, restarts lanes 0 to 3 and
       returns lanes 4 to 7 to unpowered; ``mac_bwm_ready`` falls in the
       same cycle
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles
     - clears the AHB bridge; the core keeps its configuration and traffic
       runs on

Both resets may be asserted at any time and in any order. Each is asserted
asynchronously and released through a two-flop synchronizer in each clock
domain that it clears, with that domain's clock running. During scan,
``test_mode`` is high and bypasses the synchronizers. The bridge takes
address phases from the second ``hclk`` edge after ``hresetn`` rises, the
first at which a master released by the same reset can present one, and
from the third after ``rst_n`` rises, whichever is later; it answers an
earlier one with an error (specification, AHB access and resets).

After ``rst_n`` the block comes up in 25G mode on lanes 0 to 3 and opens the
map once they have filled their coefficient stores (about 270 cycles). A
driver then writes the delimiter profiles and ``SLICE_THRESHOLD``, writes
``COEF_DEFAULT`` and known per-ONU coefficients, and for 50G sets
``CTRL.MODE_REQ``, waits for ``STATUS.MODE`` and switches the deserializer
to 50G.

Scan
----

The block has 19 scan chains on ``scan_in[18:0]`` and ``scan_out[18:0]``,
shifted while ``scan_en`` is high. Chains 0 to 17 are clocked by ``clk`` and
chain 18 by ``hclk``. The lengths are those of scripts-08, where the scan
shift simulation passed every chain of release 1.3's final netlists.

.. list-table::
   :header-rows: 1

   * - chains
     - logic
     - flip-flops a chain
   * - 0 to 7
     - lanes 0 to 3, two chains a lane (lane ``i`` has ``2i`` and ``2i+1``)
     - 9,105
   * - 8 to 15
     - lanes 4 to 7, on ``VDD_SW``
     - 9,105
   * - 16, 17
     - top, ``clk``
     - 8,290 and 8,290
   * - 18
     - top, ``hclk``
     - 88

At 100 MHz a pattern takes 9,105 shift cycles, 91.1 us, set by the lanes'
chains.
Chains 8 to 15 can be left out in 25G mode, and ``VDD_SW`` must be up for a
test that includes them. ``test_mode`` is high during scan. The registers of
``vdd_sw_req`` and of the clamp enables are not scanned and hold their value
while ``test_mode`` is high, so software sets the mode before scan and a
shift never switches the rail or a clamp. Every other register holds what
the shift left, so a core reset must follow scan before traffic. After scan,
``rst_n`` is held low for at least two ``clk`` cycles with ``scan_en`` low
before ``test_mode`` falls. The power controller's request and isolation
registers and the registered copies of the core reset hold shifted data, and
if ``test_mode`` fell first they would reach ``vdd_sw_req`` and the clamps
for a cycle or more, on a 25G card opening clamps onto the unpowered lanes.

Power intent
------------

``constraints/mlse_top.upf`` has two domains. ``PD_AON`` holds the top and
lanes 0 to 3 on ``VDD``, and ``PD_SW`` holds ``u_lane_4`` to ``u_lane_7`` on
``VDD_SW``. Both share ``VSS``. The block holds no power switch, since
``VDD_SW`` is switched on the board. The isolation strategies describe the
clamps of the delivered netlist: outputs of each switched lane, clamp value
0, on the parent's side. The clamps of lane ``i`` (4 to 7) are four groups
of kit AND gates, the ``mlse_clamp`` instances ``g_upper[i].u_clamp_coef``
(``coef_rdata`` and ``coef_ack``), ``u_clamp_low`` (``dec_data[31:0]``),
``u_clamp_high`` (``dec_data[63:32]``) and ``u_clamp_status``
(``stat_ready``, ``stat_done``, ``stat_busy`` and ``scan_out``). Each group
is enabled high by its own register, ``clamp_enable[i-4][0]`` to ``[3]`` in
the spine, which follows the power controller's ``isolate[i-4]`` one
``clk`` cycle later. The UPF names those enables and these instances, so
nothing is inserted. ``dec_head`` of a switched lane is read by nothing at
the top: the netlist holds no clamp for it and the UPF names none.

.. list-table::
   :header-rows: 1

   * - state
     - ``VDD``
     - ``VDD_SW``
     - ``VSS``
   * - ``mode_50g``
     - on, 0.7 V
     - on, 0.7 V
     - 0 V
   * - ``mode_25g``
     - on, 0.7 V
     - off
     - 0 V

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on every port. Setup is timed
at SS with 30 ps uncertainty on ``clk`` and 75 ps on ``hclk``, hold at FF
with 8 ps, and both with 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - input delay
     - output delay
   * - ``smp_*``
     - ``clk``
     - func50, func25
     - 430 ps max, 0 min
     -
   * - ``mac_*``
     - ``clk``
     - func50, func25
     - 390 ps max, 0 min
     - 390 ps max, 0 min
   * - ``ahb_*``
     - ``hclk``
     - func50, func25
     - 1,250 ps max, 0 min
     - 1,250 ps max, 0 min
   * - ``rst_n``, ``hresetn``, ``vdd_sw_good``
     - none
     - every mode
     - 964.5 ps at most to the synchronizer, hold not checked
     -
   * - ``vdd_sw_req``
     - none
     - every mode
     -
     - 964.5 ps at most from its register, hold not checked
   * - ``scan_out``
     - ``clk`` (chain 18 ``hclk``)
     - func50, func25
     -
     - 390 ps max, 0 min
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 18 ``hclk``), 10 ns
     - shift
     - 2,000 ps max, 0 min
     - 2,000 ps max, 0 min

Paths between ``clk`` and ``hclk`` pass the AHB bridge's handshake and are
bounded to 964.5 ps without hold checks.

Hand-off views
--------------

``make`` builds both levels and then the views below into
``build/handoff``. They are generated and never committed. The lane's LEF,
Liberty and parasitics are those that the top was built and signed off with.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
     - make target
   * - ``gds/mlse_lane.gds``, ``gds/mlse_top.gds`` (lanes merged)
     -
     -
     - ``handoff``
   * - ``lef/mlse_lane.lef``, ``lef/mlse_top.lef``
     -
     -
     - ``handoff``
   * - ``lib/mlse_lane_{ss,tt,ff}.lib``, ``lib/mlse_top_{ss,tt,ff}.lib``
     - SS, TT, FF, each written in a session of its own
     - func (lane), func50 (top), without driving cells
     - ``handoff``
   * - ``netlist/mlse_lane.v``, ``netlist/mlse_top.v``
     -
     -
     - ``handoff``
   * - ``netlist/mlse_lane.pg.v``, ``netlist/mlse_top.pg.v``, with supply
       pins and the tap, filler and decap cells
     -
     -
     - ``handoff``
   * - ``spef/mlse_lane_{ss,tt,ff}.spef``, ``spef/mlse_top_{ss,tt,ff}.spef``
     - SS, TT, FF
     -
     - ``handoff``
   * - ``sdc/mlse_lane.{func,shift}.sdc``,
       ``sdc/mlse_top.{func50,func25,shift}.sdc``
     - SS and FF
     - one file a mode
     - ``handoff``
   * - ``sdc/readback.txt``
     - SS, FF
     - every mode
     - ``handoff``
   * - ``upf/mlse_top.upf``
     -
     - both power states
     - ``handoff``
   * - ``ir/workload/LEVEL/NET.png`` and ``NET.voltage.csv``,
       ``ir/peak/LEVEL/...``, ``ir/summary.txt``
     - TT
     - func50 workload, and 1.25 times the peak
     - ``handoff-ir``
   * - ``timing/summary.txt``, ``timing/*.paths``,
       ``timing/flat_against_views.txt``
     - setup at SS, hold at FF
     - lane func and shift; top func50, func25 and shift, with the lanes'
       views and flat
     - ``handoff-timing``
   * - ``power/summary.txt``, ``power/workload.txt``, ``power/idle.txt``
     - TT
     - func50, workload and idle runs of the testbench
     - ``handoff-power``

The netlists without supply pins leave out the tap, filler and decap cells,
which have no function.

The SDC files are the source constraints read on the final netlist and
parasitics with the clock tree built, and written out again. Every port
delay that the source places at the mean clock arrival names its reference
register pin, so nothing is computed or sourced when they are read. The
reasons for the exceptions stand in the source constraints. Each file is
read back in OpenSTA on the netlist without supply pins, and the worst slack
of each clock at SS and FF must equal that of the source constraints to
0.01 ps (``sdc/readback.txt``). Sign-off places the reference at one corner
at a time, so its choice of register can differ from the file's, which picks
the register nearest the mean at both corners.

The platform has one set of extraction rules, so the parasitics of the three
corners carry the same resistance and capacitance, and only the cells
differ. Sign-off extracts its own.

The SRAMs (``fakeram_256x64``) have a typical Liberty view only, which is
used at every corner with a 10% derate. Figures that rest on it are
estimates. ``flow/handoff/sram_arcs.tcl`` finds on each final netlist the
pins whose arcs pass through an SRAM, in the lane or in a lane below the
top, and the header of every Liberty file names them. In the lane these are
the arcs of ``clk``, whose clock reaches the SRAMs' clock pins, and no data
pin has an arc through an SRAM.

The drop maps come from sign-off's drop analysis at the workload (``ir``
in ``build/signoff``), and the maps at 1.25 times the peak scale every drop
and the level's share by that ratio. When a level has no whole sign-off run
in ``build/signoff``, ``make handoff-ir`` makes one first, the lane's before
the top's.

Bandwidth maps
--------------

A lane of this tree holds up to five windows in flight, six coefficient sets,
28 sample slots and 26 decision entries, and writes a set back once no window
uses it. The order queue has 100 places and admits a burst while fewer than 96
records are held (specification, lane readiness and assignment, merge, and
lane resources). No window is lost on the benches' maps, among them the design
review's RV-1 and RV-3, the long runs of 513- and 1,537-symbol payloads that
lost a window in release 1.0, and the maps that the study and the directed
searches built to lose or drop a window with a resource below its value. Five
of these are legal 50G maps at the minimum gap that lose a window with 27
slots, in the model and in the design (``study/slots27_loses50``,
``study/windows5_loses50`` and ``study/slots27_min_gap_a`` to ``c``). 28 slots
hold all five (run record maps-08). These maps run in the sign-off's extra
bench of the top.

The sets take a closed bound of the lane timing. The windows in flight, the
slots, the decision entries and the order queue's limit rest on the study and
the searches, not on a closed bound. At the values of this tree the directed
searches of run record maps-08 lost or dropped no window with either merge on
136,882 legal 50G maps and 108,446 legal 25G maps. A map that fills the order
queue loses words: a burst whose first window finds no room gives no word at
all, and a later window of a burst that found room gives no bits, while the
burst's last window still ends it (interface, requests that meet). Every such
window counts in ``CNT_LOST``. No condition on the MAC's maps is stated for
this tree, because no legal map is known to lose a window on it. Release 1.0
needs the bandwidth map condition of its integration notes (commit 569cb3f).
``make map-condition`` runs the reference model on random, stress and case
maps and fails on any lost window. It passes with the model of this tree (run
record maps-08).

The map rules also hold across a frame boundary (design review RV-6): the
last accepted entry stays the previous entry across ``mac_frame_sync``, its
end reference lowered by the frame length of the mode, and a start at or
beyond the frame length is rejected.

Open items and known weaknesses
-------------------------------

Release 1.3 is signed off at neither level, and the figures of these notes are
release 1.3's unless a release is named beside them. Both levels are open on
their goals on die area, whose locked values are release 1.0's outlines
(``signoff/pending``). The lane passes every other check of its whole run
(signoff-lane-11). The top passes every other check of its whole run
(signoff-top-09) but the mutant check, which catches 23 of 30 against 85% and
stands in ``signoff/pending``, and its levels check, which reads the lane's
open verdict. 6, 7, 17 and 24 make the mutations proved to change no output
with three sets (proofs-03), 29 changes no port while a lane always finds an
empty set (not proved), and 1 and 5 have no test. 5 holds bit 2 of sample 28
of lane 7's sample slot 1 at 0 in the read of its fourth detector; the last
part of ``offsets`` places its tie on sample 36 of that slot, the sample that
the draw of release 1.2 held, and no run places one on sample 28. The GDS
leaves the SRAM's cell empty, as a black box for the SRAM's own layout at the
merge, because its abstract puts 35 signal pins 24 nm from the end of its own
M4 supply rails (drc-sram-01). The MAC side ignores the MAC outputs from the
first shift cycle until the second edge of the core reset that follows scan,
and drops a word presented at the first edge of any core reset (interface,
requests that meet).

The lane's own bench is the lane bench, which compares every lane output
with the model in every cycle. In the laid-out lane ``scan_out`` shows the
last flip-flop of its chain outside scan shift, so it must be ignored there
(interface, lane output timing).

Coefficient writes through ``COEF_CTRL`` address the SRAM row of the named
lane, never a set. From release 1.1 on, a set is written back and emptied once
no window in flight uses it and its last result is in, a few cycles after the
ONU's last window in that lane has finished (specification, coefficient
store). A write made after that is used by the ONU's next window in the lane.
A write made while a set still holds the ONU is overwritten by the set's
write-back, so software writes an ONU's coefficients while the map holds no
burst for it, as the interface says. The extra bench's ``held_write`` run
writes a row after the ONU's last window and checks that its next window uses
it, in 50G and in 25G. In release 1.0 a set kept its ONU until another ONU
took it, and a write to a held ONU was never used; its integration notes give
the exact condition (coef-write-01).

Flat timing reads a setup slack of +39.4 ps at SS, on a path inside a lane,
34.1 ps less than the top timed with the lanes' views, and a hold slack of
+7.0 ps at FF (scripts-08). In release 1.0 the flat setup slack was 6.1 ps
less than the views' (scripts-03), so the views can flatter paths that cross
into a lane a little, and the chip's own timing of the block should be flat or
keep that margin.

The top's Liberty leaves out the bound on ``vdd_sw_req``, because the
timing model takes no exception with ``-to``, so its arc for that output is
tighter than the constraint.

The hand-off build's own timing and power summaries come from the router's
extraction of the final layouts (handoff-03) and read hold at the top's fast
corner as +7.0 ps, as sign-off's extraction does (signoff-top-09);
the other figures above come from the sign-off runs and the project's
scripts.
