The top laid out with the mended bridge, search and merge
=========================================================

The RTL of release 1.2 (commit 00d60a1) changes only units of the top: the
AHB bridge, the delimiter search, the scheduler's frame length port and the
merge (run record faults-01). The lane is unchanged, and its rebuild from a
clean checkout gave the figures of synth-04 at every stage. The top was
synthesized and laid out anew by ``make top`` twice: at commit 5b9a470 with
the first mend of the bridge (6 min 44 s at four threads), whose sign-off
failed its crossing check, and at commit 00d60a1 (4 min 58 s), the layout of
release 1.2.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - die
   * - lane
     - 68,881 (synth-04: 68,881)
     - 155.52 x 156.6 um, unchanged
   * - top
     - 57,136 (synth-04: 56,645)
     - 662.256 x 374.76 um, 248,187 um2; spine 50.76 um

The spine's height follows the top's cell area, which grew to 9,083 um2 with
the search slots' second start and the bridge's and merge's new registers,
so the die is two rows (0.54 um) taller than release 1.1's 374.22 um.

Setup and hold in ps at the slow corner, by the router's estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - top at 00d60a1
     - top at 5b9a470
     - top in synth-04
   * - place
     - -86.6, +9.6
     - -183.5, +9.5
     - -116.4, +9.5
   * - cts
     - -53.4, +2.5
     - -9.8, +5.9
     - -51.4, +4.2
   * - route
     - +36.7, +6.2
     - +22.0, +7.1
     - +36.0, -3.5
   * - eco
     - +36.7, +6.2
     - +21.5, +7.1
     - +35.9, +9.0

The placement's worst paths run from a lane's ``scan_out`` to the top's port
with ideal clocks, as before; the built tree and the repair after global
route close them. At 00d60a1 global route left no gcell edge over its free
tracks (two at 5b9a470), and detailed route ended with no violation. The eco
stage found nothing to mend, so no ECO or metal patch applies to this
layout. The final target checks report every target met (545 clamps at their
lanes' edges, 19 scan chains, 16,671 scan flip-flops in the top).

The IR feed points of the top's sign-off configuration were written from this
layout's DEF (faults-01).

.. image:: pictures/top-final.png
   :width: 640
   :alt: routed top of release 1.2
