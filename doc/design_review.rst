Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below states the failing case, its severity, the fix now in
the specification (or the reason for none) and the test or run that covers
it. Test names are runs of the top testbench (``+test=NAME``) or of the extra
bench (``extra:NAME``), described in the verification plan
(doc/verification.rst). A second review of the plan found the cases RC-1 to
RC-6 at the end.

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
     - A fall clamps, gates and resets lanes 4 to 7 at once, flags the error
       and closes their windows as lost; every wait has a timeout.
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
     - ``rate25``, ``extra:odd25``, ``extra:odd50``; residual cases in the
       note below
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

Open after the second review
----------------------------

RC-2 is closed for the maps of the testbench but not in general. Condition 3
now asks only for the third newest window to have finished, and condition 4
also checks the second newest window's slots, so a lane holds three windows
in flight. On its own, the model then loses no window on payloads of
``512k + 1`` symbols (k = 1, 2, 3 and 8) or on long bursts at the minimum gap,
in both modes and at all 48 offsets (768 runs), and every run of the
testbench passes.

Legal maps that mix short and long payloads still lose windows under the
rule itself, with the DUT and the model in agreement, so the port falls short
of its throughput on such maps and marks the windows lost. The lost window is
nearly always the first, full window of a payload that follows short payloads
at the minimum gap. A full window needs 12 or 13 of the 13 slots of a lane's
sample buffer, so a lane can take one only when the detectors of its newest
window have nearly finished. The short payloads take the lanes in rotation,
and the long payload's first window then finds every lane held by condition 4
on its newest window. Counting the exact cycle in which each slot is last
read, a fourth window record or another choice among the ready lanes removes
only part of the losses, so the sample buffer is the limit.

A study script that applies the rule alone (not part of the repository) lost
624 windows in 268 of 300 random legal 50G maps of 40 payloads with 13
slots, and none with 24 or 26 slots. A copy of the extra bench that read
payload lengths from a file lost the same windows on two of those maps (1 of
119 windows in 50G, 4 of 95 in 25G). With 26 slots a lane holds two windows
of 13 words and condition 4 on the newest window always holds, but the
sample buffer alone grows from 13,186 to 24,239 cells at synthesis (about
22% of the placed lane) and the slot numbers widen to 5 bits in the lane
control and the distributor. That is an architecture change, with a new lane
floorplan and its own review, and it is not built. The 4,097-symbol case of
an earlier distributor bench was not reproduced, since that bench is not in
the repository.

The order queue now holds 48 records (52 places), against the 42 that a
legal map needs at most.

Other weaknesses found
----------------------

The sign-error LMS with the specified steps (one tap LSB per unit of sample
for each symbol, one level LSB for each symbol) leaves decision errors that
the channel alone would not give: in the ``workload`` run, 336 decided bits
of about 221,000 differ from the sent data at a noise of 1 LSB, and the model
gives about 0.3% wrong bits on a clean channel. The RTL and the model agree
bit for bit, so this is a property of the arithmetic, not a fault of the
RTL. Smaller steps need wider taps in the coefficient word; not changed yet.

The predicted schedule counts a negative word index as 0 in the checks of
the second newest window, as the specification says, but no stimulus has yet
told this apart from skipping the check. The model counts the windows for which
the two readings would pick different lanes, and none was found in the
testbench runs or in about 800 random legal maps run on the model alone
(see the verification plan).
