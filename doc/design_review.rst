Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below states the failing case, its severity, the fix now in
the specification (or the reason for none) and the test or run that covers
it. Test names are runs of the top testbench (``+test=NAME``) or of the extra
bench (``extra:NAME``), described in the verification plan
(doc/verification.rst). A second review of the plan found the cases RC-1 to
RC-6, a review of the changed sections for the sample buffer of 26 slots
and the LMS working copies found RV-1 to RV-9, and a review of the plan for
release 1.1 found R11-1 to R11-4, at the end of the table. Their tests ran
on the RTL of release 1.1 and were each seen to fail on the RTL of release
1.0 or on a hand-made fault (verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - DR-01
     - The four detectors of a lane start a few cycles apart, so at the
       minimum gap they are never idle together for the 6-cycle swap and the
       LMS tail; in 25G overlapping windows of new ONUs fall behind and the
       sample buffer is overwritten.
     - serious
     - Two coefficient sets per lane, the next ONU's row prefetched into the
       free set, each window on its own ONU's set, the result of a window
       taken from its first detector, the older set written back when it is
       replaced.
     - ``workload``, ``rate25`` and ``extra:long25`` (ONUs in turn at the
       minimum gap, both modes), ``offsets`` (one-symbol last windows, then a
       new ONU)
   * - DR-02
     - Plain round-robin gives every full window of 513-symbol bursts to the
       even lanes, which then overrun while the odd lanes idle.
     - serious
     - Each window goes to the next lane in rotation that can accept it, the
       merge follows the recorded order, and the budget is the lane pool
       against the densest legal map.
     - ``workload``, ``rate25``, ``extra:odd50`` and ``extra:odd25``
       (payloads of 512k + 1 symbols, k = 1, 2, 3 and 8, at the minimum gap,
       against the model, failing on any lost window)
   * - DR-03
     - A payload starting late in a word needs samples of the word before;
       that word has left the west register before the search result exists.
     - serious
     - A delay of the search latency plus two words between the west register
       and the first column register.
     - ``offsets`` (payload start at each of the 48 offsets of a word)
   * - DR-04
     - Gating the sample path outside search windows stops a long payload
       that arrives after its search window closed.
     - serious
     - Only the delimiter search is gated on its window; the sample path runs
       until the burst's last window has passed the last column.
     - ``workload`` (long bursts), ``idle`` (idle power activity)
   * - DR-05
     - An indirect coefficient access that waits for an idle lane stalls the
       bus for ever under back-to-back traffic.
     - serious
     - Live coefficients are in registers, so an access takes any SRAM cycle
       that the swap does not use, at most two cycles later.
     - ``coefficients`` (reads and writes in all eight busy lanes, at most
       24 wait states)
   * - DR-06
     - A fall of ``vdd_sw_good`` in 50G leaves lanes 4 to 7 unclamped and the
       merge waiting; a 50G request on a card whose rail never comes good
       waits for ever.
     - serious
     - A fall clamps, gates and resets lanes 4 to 7, the clamps at the sixth
       ``clk`` edge after it, flags the error and closes their windows as
       lost; every wait has a timeout.
     - ``rail`` (drop in 50G traffic, never rising, then a 50G request with
       ``vdd_sw_good`` low)
   * - DR-07
     - The SRAMs of lanes 4 to 7 come up unknown, so the first window of each
       ONU decodes garbage and writes it back.
     - serious
     - Every lane reset fills all rows with the programmable defaults before
       the lane reports ready; the distributor uses ready lanes only.
     - ``modes`` (50G entry with traffic)
   * - DR-08
     - A coefficient access to lane 5 in 25G waits for ever or is lost with
       an OKAY response.
     - serious
     - An access to an isolated, resetting or filling lane gets an error
       response at once.
     - ``coefficients`` and ``modes`` (lane 5 in 25G and during its start)
   * - DR-09
     - A mode change at the next burst leaves queued 50G bursts on four lanes,
       and the MAC cannot tell when 50G bursts may start.
     - serious
     - The mode belongs to the port and changes with the map drained, with a
       status bit for the new mode.
     - ``modes`` (both directions, traffic before and after)
   * - DR-10
     - A registered ready with a synchronous reset accepts a map entry at the
       reset edge; registers behind a clock gate without a reset term miss
       the reset.
     - serious
     - Every ready is gated by the asynchronously asserted synchronizer
       output; every clock-gate enable includes the reset and ``scan_en``.
     - ``map`` (a core reset before, at and after the acceptance edge of an
       entry), ``resets``, ``crossing`` (minimum-length resets in each cycle
       of an AHB transfer), both also from a random start
       (``tests/random_start.sh``)
   * - DR-11
     - A switched lane has at most two ``VDD_SW`` bumps; with the old 1.9%
       share fed at one point per bump, the two SRAMs alone use most of it.
     - serious
     - 2.1% to the top and 0.3% to the lane, each bump fed as a spread of
       points under its pad, M8 and M9 used densely, the lane's power
       estimated at placement.
     - run: placed lane power estimate (runs/), sign-off IR at both levels
   * - DR-12
     - With at least 128 symbols between payloads, bits per cycle over a whole
       run cannot reach 48.
     - minor
     - The figure counts decided bits against the payload's own cycles.
     - ``workload`` and ``rate25`` print the figures
   * - DR-13
     - The plan called the locked cell figures ceilings; they are planned
       sizes at twice the estimates.
     - minor
     - The plan says so; cells are counted at each synthesis against 26,000
       and 15,000 and ``TAPS`` is set to come nearest.
     - run: first synthesis of each level (runs/)
   * - RC-1
     - With two whole-window decision buffers per lane, a 512-symbol window
       followed by 16-symbol payloads at the minimum gap fills every buffer
       before the long window can be read, and samples cannot stall.
     - serious
     - The decision buffer is 24 entries of 64 bits in a ring; a window takes
       only the entries it needs (one for up to 64 symbols).
     - ``capacity``, ``extra:capacity25``
   * - RC-2
     - In 25G, 513-symbol payloads at the minimum gap need a lane for 82
       cycles per full window, not 76, once the region fill is counted; a
       readiness rule that waits for the first region to be read loses the
       fourth long window.
     - serious
     - The readiness rule predicts, with the command latency and the word
       rate, that every word is overwritten only after its last read by the
       detectors of the two newest windows, and a lane holds three windows
       in flight; the budget is checked at peak occupancy by the model.
     - ``rate25``, ``extra:odd25``, ``extra:odd50``, ``extra:map_file`` on
       the map cases of ``tests/cases``; closed by the sample buffer of 26
       slots, now 28, see the note below
   * - RC-3
     - Scan shift through the ``vdd_sw_req`` and isolation-enable registers
       would switch the rail and the clamps during a test.
     - serious
     - These registers are not scan flip-flops and hold their value while
       ``test_mode`` is high.
     - ``scan``; the floorplan and scan check (no such register on a chain)
   * - RC-4
     - A window that finds no ready lane is dropped without trace, so the MAC
       gets a burst with missing pieces and shifted bits, or the merge hangs.
     - serious
     - Every window is recorded in the order queue; an unassigned one gives
       its length in placeholder bits with status 1.
     - ``rail`` (lanes 4 to 7 lost with traffic); a burst inside the store
       fill cannot be made at the ports, since the map is closed then
   * - RC-5
     - The 50G entry sequence waits for the ready status of lanes 4 to 7
       through their own clamps, so it never completes.
     - serious
     - The clamps are released after the clocked reset cycles while the
       lanes are still in reset; the distributor uses them only once they
       report ready.
     - ``modes``
   * - RC-6
     - The precoder state at payload start was undefined, so the first bit of
       every burst whose delimiter ends in line symbol 1 could be inverted.
     - serious
     - The precoder runs on through the delimiter; the first window's
       detector delivers the decision of the last delimiter symbol as its head
       bit, and the merge starts from it.
     - ``offsets`` (delimiters ending in both line symbols)
   * - RV-1
     - In 25G, a map whose long payload leaves each of the four lanes with a
       late full window and two one-symbol windows behind it loses the next
       one-symbol window: condition 3 holds a lane to three windows in
       flight (bursts (969, 512), (1609, 1), (1738, 513), (2379, 1025),
       (3532, 1), (3661, 2049) and eight one-symbol bursts at the minimum gap).
     - serious
     - A lane holds five windows in flight. Four, chosen in the reference
       model (maps-03), held this map, but the directed search of maps-05
       built legal maps in both modes that four lose a window on and five
       hold. No closed bound gives five, which rests on the searches of
       maps-05, maps-07 and maps-08. With 27 slots maps-07 found legal 50G
       maps that lose a window at five, ``study/windows5_loses50`` (which six
       windows in flight also hold) and ``study/slots27_loses50``. The 28th
       slot holds both and closes the item. It rests on the searches of run
       record maps-08, which found no legal map that loses a window at 28
       slots.
     - ``extra:map_file`` on ``tests/cases/review25_three_in_flight.map``,
       no window lost; the same run lost one on the RTL of release 1.0.
       ``extra:map_file`` on ``study/windows4_loses50`` and
       ``study/windows4_loses25`` failed with four windows and passes on the
       RTL of commit 83373b0. ``extra:map_file`` on
       ``study/windows5_loses50`` and ``study/slots27_loses50`` failed with
       27 slots and passes with 28 (run record maps-08)
   * - RV-2
     - The bound of 42 order records was derived for a window that starts at
       once; with 26 slots a full window can wait behind two others in its
       lane (one 512-symbol payload and fourteen one-symbol payloads,
       repeated 12 times in 50G).
     - minor
     - The specification no longer calls 42 a bound. The reference model
       loses no window on the case, so release 1.0 kept 52 places. With the
       resources of release 1.1 the release 1.0 cases hold at most 30 records
       with the faster merge and 33 with the slower one (maps-03). The
       directed search of maps-05 then built a legal map that drops a window
       at 40 records (44 places), and one on which the design wrote records
       for windows decided without room, overflowed the queue and lost a
       payload's words. The queue now has 100 places and admits a burst at
       its first window while fewer than 96 records are held. A burst that
       finds no room is dropped whole, and a later window of an admitted
       burst that finds the queue full is dropped, while the burst's last
       window still takes a record to end it. The three records on their
       way and that last record fit in the four places above the limit, and
       the merge asserts that every record finds a place. Open: the limit
       of 96 rests on the directed searches (maps-07 and maps-08), not on a
       closed bound, and a map that holds more records loses words, counted
       in ``CNT_LOST``.
     - ``extra:map_file`` on ``tests/cases/review50_order_queue.map`` (44
       records held at most in release 1.0, against 48). ``extra:map_file``
       on ``study/places44_drops`` and ``study/places44_overflows`` failed
       with 44 places and passes on the RTL of commit 83373b0. The merge's
       assertion fired on ``places44_overflows`` with the earlier
       distributor. No run fills the queue at 100 places, so the admission
       rule is reached by no run
   * - RV-3
     - With a new ONU in every burst, three windows in flight need three
       coefficient sets, and a lane has two (lengths 2049, 1, 1, 1536, 1025,
       513 and seventeen one-symbol payloads in 50G).
     - serious
     - Fixed in release 1.1 with the change of RV-1: six sets a lane, each
       written back and emptied once no window uses it. Three sets, the
       study's first choice, still lost a window on a legal 25G map that a
       directed search found (``study/sets3_loses``, maps-05). The closed
       bound is ``W + 1``, six with five windows in flight, so no window
       waits for a set.
     - ``extra:map_file`` on ``tests/cases/review50_new_onus.map`` and
       ``tests/cases/study/sets3_loses.map``, no window lost; the first lost
       one on the RTL of release 1.0, the second on the RTL with three sets.
       The lane bench's ``sets`` holds six sets at once with no command
       waiting for one
   * - RV-4
     - Condition 5 may bind before a lane holds three full windows if the
       decision buffer is sized for fewer entries than they need.
     - note
     - None needed: 24 entries of 64 bits hold three full windows of eight
       entries each, the most that condition 3 lets a lane hold; the
       reviewed sections lacked the decision buffer's section. With 25
       entries and 26 slots the directed search of maps-05 built a legal 25G
       map that loses a window through them together. A lane now has 26
       entries and 28 slots, which rest on the searches of maps-05, maps-07
       and maps-08, not on a closed bound. At 28 slots the search of run
       record maps-08 found a legal 25G map that loses a window with 25
       entries and the slower merge (``study/entries25_slots28_loses25``),
       which 26 entries or 29 slots hold.
     - ``capacity``, ``capacity25``. ``extra:map_file`` on
       ``study/entries25_slots26_loses`` failed with 25 entries and 26 slots
       and passes on the RTL of commit 83373b0. ``extra:map_file`` on
       ``study/entries25_slots28_loses25``, no window lost
   * - RV-5
     - The datapath truncated the working copy while the result rounded it,
       so the handed-on coefficients stood half an LSB above the values
       decided with, and the rounding adders needed one more bit.
     - minor
     - The working copy is loaded half an LSB up, so the same truncation
       gives the rounded value in the datapath and in the result.
     - ``extra:clean50``, ``extra:noisy50``, ``workload``, the LMS latency
       bench
   * - RV-6
     - The map rules compare an entry only with entries of its own frame, so
       a payload that runs past the end of its frame can overlap the first
       payload of the next, and a start beyond the frame length is accepted.
     - minor
     - Fixed in release 1.1. The previous entry stays across
       ``mac_frame_sync``, and at each frame sync its end reference (start,
       length and 128) is lowered by the frame length of the mode, which the
       next entry's start must reach. A start at or beyond the frame length
       is a fault, rejected and counted like the other rule faults.
     - The RV-6 part of ``map``: an entry that overlaps the last payload of
       the frame before and a start at or beyond the frame length are
       rejected, their legal neighbours accepted. The study maps of run
       record maps-03 cross a frame boundary at the gap of this rule, and
       three of them are ``extra:map_file`` runs.
   * - RV-7
     - The sections did not say how the rotation moves after a lost window,
       used one symbol for a pair index and the word rate, and gave 12.5
       cycles for a one-symbol window that runs 13.
     - note
     - Text corrected.
     - none needed
   * - RV-8
     - The reviewed sections did not restate what happens to the lanes'
       schedules and windows when the switched rail is lost in 50G.
     - note
     - Stated in the specification's power section, outside the reviewed
       sections.
     - ``rail``
   * - RV-9
     - The LMS updates of a pair come after the detector has finished, when
       the pair's slots may already be overwritten.
     - note
     - The raw samples of a pair travel with it from S0, as the
       specification now states.
     - ``workload``, ``extra:clean50``
   * - R11-1
     - The plan for release 1.1 let only the newest coefficient set adapt. In
       50G a lane takes a 512-symbol window of ONU 3 into set 0 and, about 22
       cycles later, a window of ONU 9 into set 1. The result of ONU 3 lands
       in set 0 at about 80 cycles, so it is either lost or loaded a cycle
       late, from old or (after a reset) unknown contents.
     - serious
     - Every window's result is written into its own set when its detector
       0 finishes, newest or not, as in release 1.0. Each detector loads its
       working copy from its window's set in its start cycle through an
       ``S``:1 set selection (6:1 with six sets), which feeds only that
       load and lies outside the add-compare-select recursion and the LMS
       loop (8 cycles). The start rule keeps a load and a result from
       meeting in one set.
     - The reference model follows the rule, and decides the 7,200 random
       maps of the run record maps-03 with it. The lane bench's ``adapt``
       (windows of ONU A, then ONU B before A's result lands, then A again,
       rows read back) and ``make lms-latency`` (8 cycles) on the new RTL.
   * - R11-2
     - A map with no more ONUs than a lane has sets (the workload's three
       ONUs) never replaces a set, so no row is written back. A coefficient
       read returns the default row, and a write made while the map holds no
       burst for the ONU is never used. The same holds after a change from 50G
       to 25G. Release 1.0 has the fault with two sets.
     - serious
     - A set is released once every detector of its newest window has
       started and that window's result is in (cycle ``X``), written back in
       ``X + 1``, or in ``X`` when a row read takes ``X + 1``, and is then
       empty. It holds its ONU up to ``X + 1``. A software write is used by the
       ONU's next window once the set is written back, and a write to an ONU
       that a set still holds is overwritten by the write-back. Release 1.0
       lists the fault as a known weakness.
     - The write-back is in the reference model, and the run record maps-03
       sizes the sets with it. ``extra:held_write`` writes a row after the
       ONU's last window and sends it another, in 50G and in 25G, and the
       lane bench's ``adapt`` does the same at the lane's ports.
   * - R11-3
     - The study for release 1.1 placed every delimiter at its nominal start
       and drew no map across a frame boundary. The search accepts a
       delimiter up to 8 symbols early or late, so two payloads may start 112
       symbols apart instead of 128, and a full order queue drops a window
       without a record.
     - serious
     - The study moves every found delimiter alternately late and early by up
       to 8 symbols, and every study map crosses a frame boundary at the gap
       of RV-6. The windows in flight, sets, slots, decision entries and order
       queue places are chosen against those maps, and the specification
       derives them with payloads 112 symbols apart (section Lane resources).
     - Run records maps-03 (``tests/study.sh``) and maps-04. The
       ``extra:map_file`` runs of ``tests/cases/study`` (two in 50G, one in
       25G), whose delimiters are found 8 symbols late and early and which
       cross a frame boundary.
   * - R11-4
     - The size budget of release 1.1 counted only the lane's sets. The
       decision buffer, the distributor's copy of every lane's schedule, the
       overlap check over every window in flight and the order queue grow
       too, and the top may reach about 55,000 cells against a spine sized by
       its tracks alone.
     - minor
     - The plan counts the top's growth and derives the spine's height from
       both its track count and its cell area before the outline is locked
       again.
     - Run record synth-02: 65,329 cells a lane and 46,530 at the top, the
       spine 42.66 um high by its cell area, its placed cells 34.3% of its
       rows, and no gcell edge over capacity. With five windows in flight,
       six sets and the order queue of 100 places, run record synth-04:
       68,881 cells a lane and 56,645 at the top, within the allowances of
       91,500 and 66,000, and the spine 50.22 um high by its cell area.

RC-2 after the first full pass
------------------------------

After the second review, condition 3 asked only for the third newest window
to have finished and condition 4 also checked the second newest window's
slots, so a lane held three windows in flight, and no run of the testbench
lost a window. Legal maps that mix short and long payloads at the minimum gap
still lost windows under the rule itself, nearly always the first, full
window of a payload behind short ones. A full window needed 12 or 13 of the 13
slots of a lane's sample buffer, so a lane could take one only when the
detectors of its newest window had nearly finished.

The sample buffer of release 1.0 holds 26 slots, the words of two full
windows, and condition 4 checks only the second newest window. On 300 random
legal maps of 40 payloads in each mode, the model alone lost 804 windows on
286 maps in 50G and 1,384 windows on 297 maps in 25G with 13 slots, and none
with 26 slots. The testbench ran the first 100 maps of each mode on the design
of 26 slots without a lost window, and the first 50 failed on the design of 13
slots (48 in 50G, all 50 in 25G), with the design and the model in agreement.
Seven of these maps, one of them with 4,097-symbol payloads, are ``map_file``
cases of the extra bench. With 26 slots a lane takes a second full window
three cycles after the first and settles at one every 77 cycles when fed
without a break, in both modes and at every offset. The figures are in the run
record maps-01. RC-2 is closed for the maps that the study draws.

A lane now has 28 slots, and condition 4 checks the four newest windows. The
lane timing gives no bound above the 26 slots of two full windows. With 27
slots five legal 50G maps at the minimum gap lose a window, in the model and
in the design. In each the first window of a payload of 510 to 514 symbols
needs 13 words and finds every lane held by its slots, its fifth newest
window or command spacing (specification, section Sample slots). 28 slots
hold all five, and the searches of run record maps-08 found no legal map that
loses a window at 28 slots. The 28 slots rest on those searches, not on a
closed bound.

Two review cases of the 26-slot rule lose a window in the model and in the
design, where 13 slots lost none: RV-1 in 25G, when every lane holds a late
full window and two one-symbol windows (condition 3), and RV-3 in 50G, when a
new ONU in every burst needs a third coefficient set. Their ``map_file`` runs
failed in release 1.0 and were kept outside the sign-off's bench, because a
bench run that fails with no mutant on stops the sign-off's mutant check
(mutants-12). Release 1.1 holds five windows and six sets a lane, and both
runs pass among the top's extra bench runs.

In release 1.0 the order queue holds 48 records (52 places). The review case
RV-2 reaches 44 records with the faster merge and 45 with the slower one,
above the 42 that the specification derived for a window that starts at
once.

Other weaknesses found
----------------------

The sign-error LMS with steps of one tap LSB per unit of sample and one level
LSB per symbol left decision errors that the channel alone would not give.
With the working copies of four fraction bits the model decides the
``workload`` map without error at a noise of 1 LSB (0 of 196,656 bits in each
of three noise seeds, against 258 to 296 with the whole steps), as do fixed
coefficients worked out from the channel. On the ONUs' channels without
noise it gives no error in 300 random 50G maps (14.9 million bits), and 2
single-bit errors in 300 25G maps (15.1 million bits), both in windows of 11
and 12 symbols on a lane that had seen the ONU before. The whole steps gave
21,593 and 23,605 errors on the same maps. The ``clean50`` run fails on the
design with whole steps (97 errors after the first window of an ONU in a
lane) and passes on the new one. The figures are in the run record lms-01.
