Top routing on the lane of 26 slots (route-top-06 to 14)
=========================================================

The lane with the sample buffer of 26 slots (route-lane-03) is 149.472 x
150.66 um, so the top grew to 638.064 x 351.0 um with 9.9 um channels and a
spine of 38.88 um. Each run below took the top from its floorplan to the
detailed route in about four minutes at four threads, so each idea was
judged on a whole route.

Global route gate
-----------------

route-top-06 stopped at the gate before detailed routing::

   route: global route slack 15.295593261718752 ps setup, 2.2001724243164062 ps hold, 1 overfull gcell edges

The first global route had no overflow. Setup repair on it removed 963
buffers and hold repair then added 4,909, nearly all on scan shift paths
(``.../SI`` endpoints, -21 ps before repair), and the new global route left
one vertical edge one track over at (479, 184) um. With buffer removal
turned off in that repair (route-top-07) the route was free of overflow and
setup rose from +15.3 to +32.0 ps.

Later netlists gave one or two such edges again, each in another place
(164, 191 and 184 um up in the spine). Every one lay on a ``VSS`` M7 strap
column, whose via stacks down to the M1 and M2 rails take about a fifth of
the spine's vertical tracks, next to clock leaves and hold buffers. A lower
placement density (0.50, route-top-10) moved the edge and cost 16 ps of
setup at the global route, so it was not kept. The gate now lets the
detailed route start with up to two edges one track over and fails the
stage if that route leaves any violation; route-top-11 started with two and
ended with none.

Clamps
------

route-top-08 met every target but one plain flip-flop outside the scan
chains, a clamp enable register whose clamps were gone. Repair had merged
142 clamps of lanes 4 to 7 into AO32 gates of the spine's logic, outside the
clamp strips. A new target, that every load of a switched lane's output is
one of that lane's clamps, failed on that layout::

   FAIL switched outputs into clamps       142 loads of lanes 4 to 7 outside their clamps {remap9749 (u_lane_4 coef_rdata[33])} ...

Keeping the clamps unchanged from the floorplan on (route-top-09 to 12)
showed three more faults in turn: buffers between a lane's ``scan_out`` and
its clamp (9 in route-top-11), the port buffer of ``scan_out[15]`` left out
because its clamp could not be touched (-23.5 ps at the global route of
route-top-12), and one buffer that timing-driven placement put on a switched
output before the nets were kept (route-top-13). The nets from the switched
lanes are now kept from the floorplan on and the clamps once their outputs
have port buffers (route-top-14).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route: setup, hold (ps), edges over
     - routed: setup, hold (ps)
   * - route-top-06
     - new lane
     - +15.3, +2.2, 1
     - not reached
   * - route-top-07
     - no buffer removal in setup repair on the global routes
     - +32.0, +6.6, 0
     - +39.9, +6.5
   * - route-top-08
     - reset copies for the bridge and lane clock gates (first form)
     - +17.6, +5.5, 0
     - +40.6, +7.0
   * - route-top-09
     - clamps kept from the floorplan on
     - +14.5, +7.7, 2
     - not reached
   * - route-top-10
     - placement density 0.50
     - -2.0, +7.7, 1
     - not reached
   * - route-top-11
     - up to two edges allowed
     - +14.5, +7.7, 2
     - routed with 0 violations
   * - route-top-12
     - switched nets kept too
     - -23.5, +3.4, 1
     - not reached
   * - route-top-13
     - clamps kept after the port buffers
     - +17.3, +6.4, 0
     - +59.4, +6.5
   * - route-top-14
     - switched nets kept from the floorplan on
     - +16.8, +7.6, 0
     - +28.0, +1.8

route-top-14 meets every target of the flow's check, routes with no
violation and holds 62,993 cells besides taps and fillers, of which 7,219
are hold buffers and 12,954 scan flip-flops. Its hold slack in the flow's
own extraction is +1.8 ps at the fast corner; the sign-off's own extraction
gives +44.0 ps setup at SS and +5.2 ps hold at FF with the lane's views. The
sign-off checks of structure, crossings, electrical, slack and routing pass
on it (``--only``, signoff-top-02p)::

   PASS  slack        63 of 63 items passed, 450 s
   PASS  routing      6 of 6 items passed, 627 s

Not run on these layouts: the whole sign-off of the top, its DRC, LVS,
power and drop.
