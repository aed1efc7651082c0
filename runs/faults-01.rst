Faults of release 1.1 at the AHB port, across a frame sync and in CNT_LOST
==========================================================================

Four faults of the RTL frozen at commit 83373b0 and two of its hand-off
inputs. For each RTL fault a part of the top's main bench or a run of its
extra bench was written from the specification, seen to fail on the RTL of
commit bc98df7 (the same RTL as 83373b0) and to pass on the mended RTL of
commit 00d60a1, where ``tests/bench.sh`` passes every run of both benches but
the two listed map misses. The runs on bc98df7 were made with
``tests/bench.sh`` and, for the frame-end runs, with the extra bench's binary
and the same plusargs.

Transfers right after a fabric reset
------------------------------------

The bridge's fabric side kept its state register in IDLE by the synchronized
fabric reset at the edge that released it, while the address phase was
already loaded, so a transfer sampled at the second ``hclk`` edge after
``hresetn`` rose got wait states and OKAY without being performed, and a read
returned 0. ``HREADYOUT`` was reset low and held low until the core side left
reset. The state machine now runs in reset: an address phase sampled at the
releasing edge is performed once the link is up, one still in its data phase
while the reset holds gets the two-cycle error, and ``HREADYOUT`` is low only
in a data phase.

The ``resets`` run ends with reads and writes of ``SLICE_THRESHOLD`` sampled
at the first and the second edge, at 400 and 100 MHz, while another slave
answers outside this slave's data phases, and the bench checks ``HREADYOUT``
at every edge. On bc98df7 all eight tries fail (36 check lines)::

  CHECK FAIL at 2329127: HREADYOUT 0 and HRESP 0 at an hclk edge in a fabric reset
  CHECK FAIL cycle 2438: read of SLICE_THRESHOLD sampled at edge 1 after hresetn rose, hclk period 2.500 ns,
    IDLE with HSEL high before it: OKAY with 0x00000000, the register holds 0x14

On 00d60a1 a transfer sampled at the first edge gets the error and one
sampled at the second gets OKAY after 5 or 6 wait states and is performed.

A held write performed again after a short core reset
-----------------------------------------------------

With ``hclk`` at 100 MHz a core reset of 4 ``clk`` cycles can pass between two
``hclk`` edges. The request toggle was cleared only at an ``hclk`` edge, so
the core side left its reset with the old toggle in its synchronizer's first
stage and performed the held write after the registers took their reset
values, and again when the toggle fell.

A first mend (commit 46408f9) cleared the toggle asynchronously from either
port reset. It passed every bench run, but the top's sign-off then failed
its crossing check: through that clear the raw resets reached the bridge's
``hclk`` registers (40 of them) outside a reset synchronizer::

  fail reset/rst_n: rst_n to u_ahb_bridge.ahb_hrdata[0]: stage 1 of 2 (u_ahb_bridge.ahb_hrdata[0]) must feed
    one flip-flop of its own clock and nothing else, and feeds ahb_hrdata[0], ... and 36 more

The mend that stands keeps every control register on a synchronous reset.
Only the fabric reset clears the toggle, the core side's synchronizer of the
toggle is not reset, and while in reset the core side takes the toggle that
it sees as already answered (``taken`` and ``answer`` follow it). The toggle
cannot move during a core reset, since the fabric side needs the core ready
to toggle and sees it so only two ``hclk`` edges after ``rst_n`` rises, after
the core side has left its reset. The answer's synchronizer is now cleared by
the fabric reset alone, so that it follows the core side through a core
reset and no stale answer meets the next transfer. The answer path and the
fabric reset were checked for the same cause: the fabric reset lasts at
least four ``hclk`` edges and clears the toggle at the first, and the core
side, held in reset until ``hresetn`` has risen, takes the cleared toggle.

A first form of this mend still let the core side ask for the held access
in the cycle in which, while held in reset by both resets, it saw the toggle
fall, since the registers leave a core reset before the core side leaves a
longer fabric reset. The crossing run at 100 MHz caught it (``SEQ_SETTLE``
read the written 0x7e where its reset value 0x40 was expected), and the core
side now asks for no access while in reset.

The ``crossing`` run now runs again at 100 MHz and then makes ten core
resets of the minimum length 0 to 270 cycles after a write of another
register and of ``PROFILE_TOL``. On bc98df7 (9 check lines)::

  CHECK FAIL cycle 8220: register 0x00c reads 0x00000073, expected 0x00000040
  CHECK FAIL cycle 16078: PROFILE_TOL reads 0x00001024 after a core reset 60 cycles after its write

3 of the 10 tries fail, and 15 of the 40 of ``write_reset_sweep``. On the way
the bench's monitor was found to apply a write whose OKAY completes at the
first ``hclk`` edge after ``rst_n`` falls to the model after the model's own
reset; it now leaves such a response out.

A delimiter that ends after the frame sync
------------------------------------------

The search measured an entry's counted positions from the frame symbol count,
which the frame sync sets back to 0, and closed as soon as the frame parity
differed from the entry's, so a delimiter whose last symbol lay at or after
the sync was reported missed and its burst lost. Each search slot now also
holds its start less the frame length and uses it once the parity has moved
on. The runs ``frame_end25`` and ``frame_end50`` send one entry a frame near
its end. On bc98df7 every delimiter that ends at or after the sync is missed
(``CNT_DELIM_MISS`` 4 and 2)::

  CHECK FAIL cycle 129911: word 0 of burst 0 onu 180 start 3110370 length 300 at output cycle 129911:
    got count 0 first 1 last 1 onu 180 status 2 data 000000000000, expected count 48 first 1 last 0 ...

On the mended RTL all 28 and 21 words match. The reference model needed no change.

A window in flight at a rail cut left out of CNT_LOST
-----------------------------------------------------

The merge counted a window lost when it was activated lost or cut while still
being asked. Entries of lanes 4 to 7 asked before the cut and reaching the
select stage after it became lost bits there without a count. The count now
comes from the select stage, at the first lost item of each window. The
``rail`` run ends with rail losses 3 cycles before, at and 8 cycles after the
``stat_done`` of lane 6's third window, each from a port reset. On bc98df7::

  CHECK FAIL cycle 7306: rail lost in cycle 351 after the frame sync: CNT_LOST reads 6, 7 windows left marked lost

``rail_cut_sweep`` fails on bc98df7 at the offsets -4 to 0, +7 and +8, and
passes at every offset from -8 to +8 on 00d60a1. The cycle of that
``stat_done`` (354 after the frame sync) was measured with a probe of the
lane's pin and is a constant of the bench, since the bench reads only the
top's ports.

Power intent and IR feed points
-------------------------------

The UPF named the power controller's ``isolate`` bits as the isolation enable
and a clamp instance that does not exist. It now gives a strategy for each of
the four clamp groups of a switched lane, with its enable
``clamp_enable[lane - 4][group]`` and the kit gate of every output bit.
``make upf-check`` (``checks/upf_check.py``) holds it to a netlist: on the
synthesized top it reports 16 strategies, 540 clamps and every output of a
switched lane clamped once, the four unread ``dec_head`` outputs without a
gate, and passes. It fails on the release's UPF (no clamp instance named),
on one that names the ``isolate`` bits and on one whose enables are those of
other groups.

The top's ``[power]`` feed points were those of release 1.0's 638.064 x 351.0
um die. ``make power-sources`` wrote them anew from the routed DEF of the
delivered layout (synth-05): 13 x 8 bumps at 50 um, 26 on ``VDD``, 26 on
``VDD_SW`` and 52 on ``VSS``. The top's sign-off on them is signoff-top-08.
