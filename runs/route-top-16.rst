Top route: port buffers beside their pins
=========================================

The first route of the top with five coefficient sets (commit a69e0a6) ended
the eco stage at -12.5 ps of setup and -29.3 ps of TNS at the slow corner,
with 39 pins listed over the slew limit of 320 ps:

::

   Startpoint: mac_bwm_data[30] (input port clocked by clk)
   Endpoint: u_scheduler.entry_data[30]$_DFF_P_
        1   68.3  204.8   46.3 1072.4 v mac_bwm_data[30] (in)
        1    5.7   47.5  242.7 1315.1 v rebuffer74/Y (BUFx2_ASAP7_75t_SL)
                                  -12.5   slack (VIOLATED)
   rebuffer136/A                         320.00  835.82 -515.82 (VIOLATED)

Cause
-----

The timing-driven global placement inserts buffers of its own, among them
one on each MAC input net, and places them by their loads. The place stage
then keeps every net between a port and its one buffer (port buffers must
survive repair), so no later repair could split that net. The buffer of
``mac_bwm_data[51]`` stood at x = 320.9 um, 331 um from its pin on the east
edge, and drove its input through an unbuffered M4 wire. In the route with
three sets the same buffer had landed 85 um from its pin, by chance.

Fix
---

After ``buffer_ports`` the place stage moves the one buffer of every east and
west port beside its pin, on the row of the pin, and leaves detailed
placement to legalize it (412 buffers). ``repair_design`` then buffers the
nets behind them. South ports stay as they were, since the lanes cover the
die's south edge.

.. list-table::
   :header-rows: 1

   * - eco stage, slow corner
     - before
     - after
   * - setup WNS
     - -12.5 ps (MAC input to the scheduler)
     - +8.6 ps (coefficient register read)
   * - TNS
     - -29.3 ps
     - 0
   * - hold WNS
     - +7.1 ps
     - +5.8 ps
   * - slew misses
     - 39 pins listed
     - 0
   * - overflow, router violations
     - 0, 0
     - 0, 0

The lane was not laid out again. The sign-off run of the top judges the
routed result (signoff-top-06).

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed top with the port buffers beside their pins
