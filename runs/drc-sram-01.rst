M4 spacing at the SRAM pin edges
================================

The top's sign-off run signoff-top-02 failed drc on rule M4.S.2 (40 nm
horizontal spacing on M4) with 168 markers. They lie in the lanes, at the
pin edge of an SRAM, in six of the eleven windows of that run that cross an
SRAM pin edge (lanes 0, 1, 2 and 3 in the lower row, 6 and 7 in the upper
row)::

   fail rule/M4.S.2: 168 of 'Min. horizontal spacing between M4 : 40nm' at (501.16, 328.40) in mlse_top, (501.16, 330.71) in mlse_top, (501.18, 330.71) in mlse_top and 165 more; stock blocks have none

Every marker is a pair of vertical edges 24 nm long, 24 nm apart. In lane 7
at (501.16, 328.40) the window that sign-off cut holds three M4 shapes
there, all on the drawn layer once pins count as metal:

.. list-table::
   :header-rows: 1

   * - shape (top coordinates, um)
     - source
   * - 484.536 to 501.160 by 328.368 to 328.464
     - the SRAM's VDD pin, an M4 rail of its LEF abstract
   * - 501.184 to 501.208 by 328.392 to 328.416
     - the SRAM's signal pin ``rd_out[52]`` of the same abstract
   * - 501.184 to 502.056 by 328.392 to 328.416
     - the router's M4 wire to that pin

Cause
-----

The markers lie between two shapes of the SRAM's own abstract. Its signal
pins are 24 nm squares at the pin edge (x 0 to 0.024 um in the macro), and
its VDD and VSS pins are M4 rails 96 nm high every 0.384 um, from x 0.048 um.
Of the 139 signal pins, 35 share a track with a rail (``rd_out`` and
``wd_in`` bits 0, 4, 8 and so on, ``addr_in[1]``, ``addr_in[5]`` and
``we_in``), so each of them stands 24 nm from the end of a rail. The router
reaches each pin from the logic side and ends its wire on the pin's inner
edge, where the access point at the pin's centre and the wire's half-width
extension put it, so the wire adds no edge that the pin does not have.

These shapes reached the GDS because the stream gave every block without a
layout of its own the pins of its LEF, supplies included, on the pin
datatype, and the check counts pin shapes as metal. The router's wires and
vias were not the cause, so a change of pin access or an M4 blockage along
the edge would have left every marker in place.

The lane's own sign-off never drew a window over either SRAM. Six runs of
``signoff run signoff/mlse_lane.toml --only drc --seed N`` (N = 1 to 6)
cut 288 windows, 167 different ones of the die's 240, and none of them
overlaps an SRAM; 215 windows lie outside both, and six draws of 48 from
215 give 167.7 different windows on average. More seeds cannot reach the
pin edges at the lane level. At the top the same windows inside the lanes
are drawn.

Fix
---

The stream now leaves a block without a layout, the SRAM, as an empty
black box, for the SRAM's own layout to fill at the merge, as the stock flow
does. LVS takes the black box as its LEF pins, and the wires and supply vias
still end on them::

   PASS  lvs          7 of 7 items passed, 227 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64

The lane was routed again (route, ECO and final stages, now with the
router-violation stop in route and ECO); the database came out unchanged:
0 router violations, +32.2 ps setup and +9.6 ps hold as before.

Two checks stand in for the windows that the lane's sign-off does not draw:
``make sram-edges`` runs the flow's KLayout deck on strips along both pin
edges (x 12 to 24 um and 125 to 137 um, y 2 to 44 um), with pins counted as
metal, and fails on any M4.S.2 marker. On the lane as streamed before:

.. code-block:: text

   FAIL sram edges west M4.S.2: 70 markers in x 12-24 um, y 2-44 um, first at (17.776,35.952;17.776,35.976)
   FAIL sram edges east M4.S.2: 70 markers in x 125-137 um, y 2-44 um, first at (131.72,33.648;131.72,33.672)

and on the new GDS:

.. code-block:: text

   pass sram edges west M4.S.2: 0 markers in x 12-24 um, y 2-44 um
   pass sram edges east M4.S.2: 0 markers in x 125-137 um, y 2-44 um

At the top, the default draw cuts the same windows from the new GDS, eleven
of them across an SRAM pin edge:

.. list-table::
   :header-rows: 1

   * - lane
     - row
     - edge
     - windows
   * - 0
     - lower
     - west
     - 298, 323, 336, 360, 416
   * - 1
     - lower
     - west
     - 263, 319
   * - 2
     - lower
     - west
     - 387
   * - 3
     - lower
     - east
     - 456
   * - 6
     - upper
     - west
     - 415
   * - 7
     - upper
     - west
     - 249

In window 249 only the router's wire is left at the place above. The flow's
deck on all eleven of these windows, as sign-off cut them from the new top
GDS (``--only drc,lvs``, stopped once the windows were cut), gives no M4.S.2
marker; the M4 rules that remain there (M4.S.3 and M4.S.5) are among those
that stock blocks break too. The top's whole sign-off run on the new lane
gives the verdict of the check itself (see the release record).

.. list-table::
   :header-rows: 1

   * - run
     - M4.S.2 markers at the SRAM pin edges
   * - signoff-top-02, abstract pins drawn
     - 168 (six windows)
   * - ``make sram-edges``, abstract pins drawn
     - 70 west, 70 east
   * - ``make sram-edges``, black box left empty
     - 0 west, 0 east
   * - lane ``--only drc,lvs`` on the new GDS
     - drc and lvs pass; no window over an SRAM

Not checked
-----------

The router's wire still ends 24 nm from the end of the abstract's rail on
35 pins of each SRAM, as the abstract's own pin does. Whether a real SRAM of
this abstract keeps 40 nm there is for its own layout and checks at the
merge; no layout of it exists in the kit. The lane's sign-off drc does not
judge any window over an SRAM, with or without the pins.
