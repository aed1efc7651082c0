What the rotation asks of a lane
================================

The specification derives the lane resources of release 1.1 from the map
rules (section "Lane resources"). Under a strict rotation the derivation asks
more than the values that the model study chose (run record maps-03), and
for the sets and the windows in flight it also gives closed bounds above
them. These runs measure what the rotation itself puts on a lane when no
resource holds it back, and check two steps of the lane timing that the
coefficient store's write-back rests on.

Resources without a limit
-------------------------

The random and built maps of the study (``tests/study_maps.py --random 3600``
and ``--worst`` in each mode, cut into runs of 200 maps as
``tests/study.sh`` cuts them) ran in the model with the faster merge, timed
only, with every resource but the slots far above its chosen value:

.. code-block:: sh

   build/spec/work/mlse_map_study +maps=CHUNK +timing +write_back +windows=8 +sets=8 +slots=26 +entries=64 +places=204

The model was built by ``tests/map_study.sh`` at the branch's revision. The
peaks are those of maps-03: the most that a lane held when it took a window,
the window included, and the most records held when a window came.

.. list-table::
   :header-rows: 1

   * - maps
     - windows (lost)
     - windows in flight
     - sets held
     - decision entries
     - records
   * - random, 50G (3,600)
     - 463,267 (0)
     - 5
     - 4
     - 32
     - 35
   * - random, 25G (3,600)
     - 472,285 (0)
     - 5
     - 5
     - 32
     - 21
   * - built, 50G (5,184)
     - 365,760 (0)
     - 5
     - 5
     - 32
     - 37
   * - built, 25G (5,184)
     - 365,760 (0)
     - 5
     - 5
     - 32
     - 22

The rotation puts up to 5 windows in flight, 5 sets and 32 decision entries
on a lane. With the chosen values (4, 3 and 25) a lane refuses there, and the
next lane in rotation takes the window on every one of these maps (maps-03).
The peaks of 5 sets and 32 entries equal the closed bounds of the derivation
(``W + 1`` sets for ``W = 4``, four windows of 8 entries). No map asked for 6
windows in flight, although condition 3 allowed 8. The records are the
figures of maps-03 within two, so the order queue's need does not come from
the limits of the lane. Windows in flight by map, 50G built maps: 384 maps
peak at 1, 1,652 at 2, 1,930 at 3, 1,170 at 4 and 48 at 5.

The two review maps that set the lower bounds ask for the same with the
large resources as with the chosen ones: ``review25_three_in_flight`` (RV-1)
peaks at 4 windows in flight and ``review50_new_onus`` (RV-3) at 3 sets, and
neither loses a window.

::

   review25_three_in_flight.map, large: STUDY total maps 1 with_loss 0 windows 21 lost 0 dropped 0 doubts 0
     peaks in_flight 4 sets 1 entries 23 records 12
   review50_new_onus.map, large: STUDY total maps 1 with_loss 0 windows 32 lost 0 dropped 0 doubts 0
     peaks in_flight 3 sets 3 entries 17 records 23

Steps of the write-back
-----------------------

The specification places a set's write-back in cycle ``X`` or ``X + 1`` and
states that no SRAM use of the swap then collides with another, because the
detectors of a window start within 16 cycles of its detector 0, ``X`` comes
at most three cycles after ``E(0)``, and the releases of a lane lie at least
12 cycles apart. A copy of the model (kept in the build folder, not in the
repository) printed a ``PROBE`` line for every window that broke one of these,
with the releases of consecutive windows of a lane compared whatever their
sets. On the same 17,568 maps, at the chosen values (``+timing``), it printed
none.

The check was seen to fail on a tightened copy, a spread over 8 cycles and
releases less than 16 apart, on the first 200 built 25G maps: 1,216 spread
lines (the largest spread 16, in full windows) and 2,142 release lines (every
one 14 apart). The spread of 16 and the 14 cycles are therefore reached, and
the bounds of the specification hold with 0 and 2 cycles to spare.

Time
----

The 88 runs of each set took about 5 minutes at 2 jobs.

Not run
-------

The release 1.0 cases, random, stress and dense maps of maps-03 did not run
with the large resources, and neither merge ran decided. The slower merge
did not run here. The probe is a copy of the model, not a check of the
project, and no bench ran it.
