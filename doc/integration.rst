Integration notes
=================

These notes are for the chip team that places one Wildspitze-MLSE block per
port. Function and timing are in the specification (doc/specification.rst),
ports and registers in the interface document (doc/interface.rst).

Clocks and resets
-----------------

``clk`` comes from the port's deserializer clock at the line rate over 48
(1.0368 GHz) and enters on the west edge at the spine. ``hclk`` is the AHB
fabric clock, up to 400 MHz, with no phase relation to ``clk``. Scan shift
runs both at 100 MHz.

``rst_n`` and ``hresetn`` may be asserted at any time and in any order. Each
is synchronized inside the block into both clock domains, so no external
sequencing is needed; hold each low for at least four cycles of its own
clock with that clock running. During scan, ``test_mode`` is high and the
synchronizers are bypassed.

Software start-up
-----------------

After ``rst_n`` the block comes up in 25G mode on lanes 0 to 3 and opens the
map once they have filled their coefficient stores (about 270 cycles). A
driver then:

1. writes the delimiter profiles (``PROFILE_PATTERN``, ``PROFILE_TOL``) and
   ``SLICE_THRESHOLD``;
2. writes ``COEF_DEFAULT`` if the reset value does not suit the line, and
   writes per-ONU coefficients through the ``COEF_*`` registers where they
   are known;
3. for 50G, sets ``CTRL.MODE_REQ`` and waits for ``STATUS.MODE``, then
   switches the deserializer to 50G.

Stores are filled with ``COEF_DEFAULT`` after every lane reset, so a value
written there takes effect at the next mode change or core reset.

Switched rail
-------------

``vdd_sw_req`` drives the enable of the board load switch for ``VDD_SW``, and
``vdd_sw_good`` is that switch's power-good output. Both are slow signals: the
request leaves a register, and power good is synchronized inside. The block
never needs ``VDD_SW`` in 25G mode, and a line card for 25G networks may
leave the switch out and tie ``vdd_sw_good`` low. Keep the rail up during
scan tests that include chains 8 to 15.

Physical
--------

The block is a rectangle with two rows of four lanes and a spine between
them. Samples and ``clk`` use the west edge, the MAC links the east edge, and
AHB-Lite, resets, the rail pins and the scan pins the south edge. The block
uses M1 to M7 for signals and M8 and M9 for power; bumps at a 50 um pitch
above it carry ``VDD`` and ``VSS`` over the spine and the south row, and
``VDD_SW`` and ``VSS`` over the north row.

Hand-off views
--------------

``make`` builds, per level, the GDS, the LEF, Liberty for the SS, TT and FF
corners, the netlist, SPEF and the SDC of each mode, under ``build/``. None of
them is committed.
