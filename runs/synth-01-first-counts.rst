First synthesis and the choice of TAPS
======================================

Run: synthesis of each level at the slow corner (RVT and LVT), on the RTL as
first completed, with ``TAPS`` set to 3, 4, 5, 6 and 7 at the lane. The top
was synthesized with the lanes as black boxes. Counts are logic cells, with
buffers and ties apart.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - 3
     - 4
     - 5
     - 6
     - 7
   * - lane logic cells
     - 47,013
     - 48,712
     - 50,735
     - 53,015
     - 54,208
   * - lane registers
     - 11,508
     - 11,660
     - 11,812
     - 11,964
     - 12,116

The top's own logic came to 42,714 cells on the same snapshot (12,509
registers). With ``TAPS = 3`` the lane is nearest the planned 26,000 cells,
so the specification sets ``TAPS`` to 3. All levels together are then about
8 x 47,000 + 42,700 = 419,000 cells, against the planned 223,000.

The lane is 81% above its estimate with ``TAPS`` at its best value, and the
top 185% above its own. Neither is padded or cut. The causes, from the
per-unit counts of the synthesis reports:

* The four detectors are 26,500 cells of the lane: each has its own equalizer
  slice with a working copy of the taps, its branch metrics, a two-state
  detector with a 129-bit register-exchange survivor memory per state, and
  its own LMS with an 8-cycle pipeline of samples and error signs.
* The sample buffer is 15,900 cells: 3,744 flip-flops for 13 words and four
  read ports, each of which can reach every stored sample, because the
  windows rotate through the slots.
* The decision buffer is 5,100 cells of flip-flops, since the plan allows two
  SRAMs a lane and both hold coefficients.
* In the top, the distributor's copy of every lane's schedule (17,400) and
  the merge with its 256-bit output buffer and bit extraction (11,400) are
  most of the excess.

Both levels stay below the sign-off size allowance (1.5 times the locked
planned sizes: 78,000 at the lane, 45,000 at the top). The top is at 94% of
its allowance, so any growth there is watched.
