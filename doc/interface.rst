Wildspitze-MLSE interface
=========================

This document gives every port of ``mlse_top`` and of the lane partition
``mlse_lane``, the register map, and the outcome wherever two requests can
meet on one address or resource. Function and timing are in the
specification (doc/specification.rst).

Ports of mlse_top
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 964.5 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns or slower, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, low active
   * - ``smp_data``
     - in
     - 288
     - ``clk``
     - 48 samples, ``smp_data[6i+5:6i]`` is symbol ``i`` of the word
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - word valid; every cycle in 50G, every other cycle in 25G
   * - ``mac_frame_sync``
     - in
     - 1
     - ``clk``
     - high with the first valid word of a frame
   * - ``mac_bwm_valid``
     - in
     - 1
     - ``clk``
     - map entry valid
   * - ``mac_bwm_ready``
     - out
     - 1
     - ``clk``
     - map entry accepted when high together with ``mac_bwm_valid``
   * - ``mac_bwm_data``
     - in
     - 53
     - ``clk``
     - map entry: [7:0] ONU, [9:8] profile, [32:10] start symbol within
       the frame, [52:33] payload length
   * - ``mac_dec_valid``
     - out
     - 1
     - ``clk``
     - decided word valid
   * - ``mac_dec_data``
     - out
     - 48
     - ``clk``
     - decided data bits, bit 0 first
   * - ``mac_dec_count``
     - out
     - 6
     - ``clk``
     - number of valid bits, 0 to 48
   * - ``mac_dec_first``
     - out
     - 1
     - ``clk``
     - first word of a burst
   * - ``mac_dec_last``
     - out
     - 1
     - ``clk``
     - last word of a burst
   * - ``mac_dec_onu``
     - out
     - 8
     - ``clk``
     - ONU of the burst
   * - ``mac_dec_status``
     - out
     - 2
     - ``clk``
     - 0 good, 1 bits from a lost window, 2 delimiter missed, 3 map entry
       rejected
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - size; only word (2) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - burst type; every beat is taken as a single transfer
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - protection; not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - error response
   * - ``vdd_sw_req``
     - out
     - 1
     - ``clk``
     - request for the switched rail, from a register
   * - ``vdd_sw_good``
     - in
     - 1
     - async
     - power good of the switched rail
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: bypasses the reset synchronizers, holds the rail and clamp
       registers
   * - ``scan_in``
     - in
     - 19
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 19
     -
     - scan chain outputs

Scan chains 0 to 15 run through the lanes (lane ``i`` has chains ``2i`` and
``2i+1``), chains 16 and 17 through the top's ``clk`` logic and chain 18
through its ``hclk`` logic. Chains 8 to 15 belong to the switched lanes and
can be left out in 25G mode.

Ports of mlse_lane
------------------

Every input is registered at the lane's edge and every output leaves a lane
register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - lane clock, from the lane's root clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active, from the power controller
   * - ``smp_valid``
     - in
     - 1
     - sample word valid
   * - ``smp_data``
     - in
     - 288
     - sample word
   * - ``win_valid``
     - in
     - 1
     - window command with this word
   * - ``win_len``
     - in
     - 10
     - window length ``D``, 1 to 512
   * - ``win_off``
     - in
     - 6
     - offset ``o`` of the window's first sample in this word
   * - ``win_onu``
     - in
     - 8
     - ONU of the window
   * - ``coef_default``
     - in
     - 128
     - default coefficient word for the store fill
   * - ``coef_req``
     - in
     - 1
     - indirect access request, one cycle
   * - ``coef_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``coef_onu``
     - in
     - 8
     - row
   * - ``coef_half``
     - in
     - 1
     - 0 for SRAM A (row bits 63:0), 1 for SRAM B (row bits 127:64)
   * - ``coef_wdata``
     - in
     - 64
     - write data
   * - ``coef_ack``
     - out
     - 1
     - access done, one cycle
   * - ``coef_rdata``
     - out
     - 64
     - read data, valid with ``coef_ack``
   * - ``dec_rd``
     - in
     - 1
     - read the next decision entry
   * - ``dec_first``
     - in
     - 1
     - the entry read is a window's first; return its head bit
   * - ``dec_data``
     - out
     - 64
     - decision entry of data bits, two cycles after ``dec_rd``
   * - ``dec_head``
     - out
     - 1
     - head bit of the window, with its first entry (not used by the merge)
   * - ``stat_ready``
     - out
     - 1
     - out of reset and store filled
   * - ``stat_done``
     - out
     - 1
     - one cycle for each completed window, in window order
   * - ``stat_busy``
     - out
     - 1
     - a window, fill or access is in progress
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan inputs
   * - ``scan_out``
     - out
     - 2
     - scan outputs, tied low in the RTL and stitched in the layout

Lane output timing
~~~~~~~~~~~~~~~~~~

Cycles below are counted at the lane's ports. A window whose command is at
the port in cycle ``c`` has ``a(0) = c + 1`` in the lane timing of the
specification, and ``s(r)`` and ``E(r)`` are that timing's detector start and
end. Every output holds its value in every cycle that the table does not
name. ``scan_out`` is tied low in the RTL. In the laid-out lane it is the
inverted output of the last flip-flop of its chain, a functional register,
so it is not defined at the port while ``scan_en`` is low and must be
ignored outside scan shift.

.. list-table::
   :header-rows: 1

   * - output
     - changes
     - value
   * - ``stat_ready``
     - falls two cycles after ``rst_n`` falls; rises in the 258th cycle after
       the first cycle with ``rst_n`` high
     - 1 once every row holds ``COEF_DEFAULT``
   * - ``stat_done``
     - high for one cycle in ``max E(r) + 9`` over the window's active
       detectors, or in the cycle after the previous window's ``stat_done``
       if that is later
     - one pulse per window, in command order
   * - ``stat_busy``
     - see below
     - 1 while a window, an entry, an access or the fill is held
   * - ``dec_data``
     - two cycles after each ``dec_rd``, and in every cycle of a reset
     - the entry at the ring's read position
   * - ``dec_head``
     - with ``dec_data``
     - the window's head bit where ``dec_first`` was high, else 0
   * - ``coef_ack``
     - high for one cycle, two cycles after the access's SRAM cycle
     - 1
   * - ``coef_rdata``
     - with the ``coef_ack`` of a read
     - the half-row as the SRAM held it in the access's SRAM cycle

``stat_busy`` is low from the second cycle after ``rst_n`` falls. After the
reset it is high from the third cycle with ``rst_n`` high until
``stat_ready`` rises. For a window command in cycle ``c`` it is high from
``c + 4`` through the window's ``stat_done`` and through the second cycle
after the last ``dec_rd`` that reads the window's entries. For a taken
``coef_req`` in cycle ``p`` it is high from ``p + 3`` through the cycle after
its ``coef_ack``.

``coef_req`` is taken when ``stat_ready`` is high in the next cycle and no
access is in progress, that is, not in the cycles from the one after a taken
request to the one before its ``coef_ack``. A request that is not taken is
ignored and gets no ``coef_ack``. A taken request uses the SRAM three cycles
after ``coef_req``, so ``coef_ack`` follows five cycles after it, unless the
fill, the read of a new row or the write-back of a set needs that SRAM cycle,
and the access then takes the next free cycle. ``coef_rdata`` is not reset.
It is unknown until the first read after power-up, and a write leaves it
unchanged.

A window whose ONU no set holds reads its row in cycle ``a(0) + 2``. A set is
written back when the last window that took it has started every active
detector and its result is in the set, in cycle ``B = max(s(r), E(0) + 1) +
1`` of that window, or in ``B - 1`` when the read of a new row takes cycle
``B``, and holds no row after that cycle. A window of the same ONU
whose command arrives in ``B - 1`` or earlier becomes the set's last window
instead, and the set is not written back for the one before. One whose
command arrives in ``B`` also uses the set, which is written back in ``B``
all the same.

``dec_data`` and ``dec_head`` are registered and change only as the table
says. A reset of four or more cycles leaves both at 0 until the first read.
The entries of a window hold sub-window ``r`` at window bit ``r * S`` (see
the specification's decision buffer). Bit ``k`` of the part is the data bit
``b(k) xor b(k-1)`` of the line symbols that detector ``r`` decided, and
``b(-1)`` is that detector's own head bit, its decision for the symbol before
its first position. A sub-window that a detector decides inverted therefore
gives the right data bits. Every other bit of the window's entries is 0: the
bits of a sub-window beyond its ``Lr`` decisions, the parts of inactive
sub-windows, and ``dec_head`` with every entry but a window's first.
``dec_head`` is detector 0's head bit, a line symbol and not a data bit.
The low 64 bits of a sub-window's part are in the entry from cycle ``E(r) +
7`` and the high 64 bits of a 128-bit part from ``E(r) + 8``. A read frees
its entry and clears it, except for a part that is written in the same cycle,
which keeps its decisions while the read returns the part as it was.

An entry may be read ahead of its window's ``stat_done``. The read returns
each part as it stands: the decisions that are in, and 0 for the rest. The
decisions written after the read stay in the entry until it is read again,
so the next window that takes the entry shows them in the parts that it
does not write itself. The merge reads a window only after its ``stat_done``
and never has this case. Reading more entries than the ring holds is not
defined.

``coef_default`` is taken in every cycle of a reset and of the fill, and
must be stable from the reset until ``stat_ready`` rises.

Register map
------------

All registers are 32 bits at word addresses. Reads of unused bits return 0.
A write to a read-only register gets OKAY and changes nothing. An access to
an address that is not listed gets an error response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4C5345
     - design identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``MODE_REQ`` (1 requests 50G); [1] ``CLEAR`` (write 1 clears the
       sticky status bits, reads 0). A write of ``CTRL`` starts a sequence
       only if ``MODE_REQ`` differs from ``STATUS.MODE``, or is 1 after a
       rail loss
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - [0] ``MODE`` (1 is 50G), [1] ``SEQ_BUSY`` (1 while a power sequence
       runs, from the drain of the map for a mode request and in the start
       sequence after a core reset), [2] ``SEQ_ERROR``, [3]
       ``RAIL_LOST``, [4] ``MAP_REJECT``, [5] ``DELIM_MISS``, [6]
       ``WINDOW_LOST``, [15:8] ``LANE_READY``, [16] synchronized
       ``vdd_sw_good``, [17] ``vdd_sw_req``
   * - 0x00C
     - ``SEQ_SETTLE``
     - RW
     - 64
     - [15:0] settle cycles after power good
   * - 0x010
     - ``SEQ_RESET``
     - RW
     - 8
     - [7:0] lane reset cycles; values below 4 count as 4
   * - 0x014
     - ``SEQ_TIMEOUT``
     - RW
     - 4096
     - [19:0] timeout of every sequence wait, in cycles; 0 times out at
       once, so a 50G entry ends with ``SEQ_ERROR``
   * - 0x018
     - ``SLICE_THRESHOLD``
     - RW
     - 8
     - [5:0] slicer threshold of the delimiter search
   * - 0x020 + 4p
     - ``PROFILE_PATTERN[p]``
     - RW
     - 0
     - delimiter of profile ``p`` (0 to 3), bit 0 first on the line
   * - 0x030
     - ``PROFILE_TOL``
     - RW
     - 0
     - [4p+3:4p] error tolerance of profile ``p``
   * - 0x040
     - ``COEF_CTRL``
     - RW
     - 0
     - [7:0] ONU, [10:8] lane, [11] half, [12] write; a write performs the
       access
   * - 0x044
     - ``COEF_WDATA0``
     - RW
     - 0
     - write data, bits 31:0 of the half-row
   * - 0x048
     - ``COEF_WDATA1``
     - RW
     - 0
     - write data, bits 63:32
   * - 0x04C
     - ``COEF_RDATA0``
     - RO
     - 0
     - read data of the last read, bits 31:0
   * - 0x050
     - ``COEF_RDATA1``
     - RO
     - 0
     - read data, bits 63:32
   * - 0x060 + 4w
     - ``COEF_DEFAULT[w]``
     - RW
     - see below
     - default coefficient word, bits ``32w+31 : 32w``
   * - 0x080
     - ``CNT_BURSTS``
     - RO
     - 0
     - [15:0] bursts whose last word has left with status 0 or 1 (status
       words do not count), saturating
   * - 0x084
     - ``CNT_DELIM_MISS``
     - RO
     - 0
     - [15:0] missed delimiters, saturating
   * - 0x088
     - ``CNT_REJECT``
     - RO
     - 0
     - [15:0] rejected map entries, saturating
   * - 0x08C
     - ``CNT_LOST``
     - RO
     - 0
     - [15:0] lost and dropped windows, saturating

The reset value of ``COEF_DEFAULT`` holds the centre tap at 1.0 (1024 in tap
``M``), the other taps at 0, the gain at 1.0 (32) and the levels -32, 0, 0 and
32. Every register keeps its value through a fabric reset.

``CNT_LOST`` counts every window whose bits leave marked lost (status 1) once,
when its first lost part passes the merge's select stage: a window lost when
the merge takes it up (unassigned, or assigned to lanes 4 to 7 while the rail
is down), one that a rail loss cuts while it is read, and one whose entries
were asked for and still on their way at the cut. It also counts every window
that the distributor drops without a record for a full order queue, alone or
with its whole burst, when it is dropped (specification, Merge). A window of
each kind in one cycle adds two. ``STATUS.WINDOW_LOST`` is set by both.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a coefficient access and the read of a new row or a set's write-back
       on one SRAM
     - the read and the write-back go first; the access takes the next SRAM
       cycle that neither uses, at most five cycles later, since reads are at
       least three cycles apart and a set is written back at most once in
       twelve cycles
   * - a coefficient access to an ONU that a set holds
     - the access addresses the SRAM row only; a read returns the row as the
       set's last write-back or the fill left it, without the adaptation of
       the windows that use the set, and a write is overwritten by the set's
       write-back. A write made while no set holds the ONU is used by the
       ONU's next window
   * - a coefficient access to a lane that is isolated, in reset or filling
     - error response at once, nothing changes
   * - a map entry and a core reset
     - no entry is accepted in the cycle in which ``rst_n`` is low, since
       ``mac_bwm_ready`` falls with it; accepted entries are lost
   * - a decided word and a core reset
     - The merge takes the reset through a registered copy, so the first
       rising edge of ``clk`` after ``rst_n`` falls can still present a word
       of a burst that the reset cuts short. ``mac_dec_valid`` is low from the
       second edge on. The MAC side drops that word with the rest of its
       burst.
   * - the MAC ports and scan
     - From the first cycle with ``scan_en`` high in test mode until the
       second rising edge of ``clk`` after ``rst_n`` falls in the core reset
       that must follow scan, ``mac_bwm_ready`` and the ``mac_dec_*`` outputs
       show what the shift and capture cycles leave in the top's registers.
       That reset begins at least two ``clk`` cycles, with ``scan_en`` low,
       before ``test_mode`` falls (integration notes, scan).
       The MAC side holds ``mac_bwm_valid`` low and ignores ``mac_dec_*`` over
       that time.
   * - a map entry that breaks a rule
     - rejected with a status word in order; the previous entry for the next
       check stays the last good one, also across frame syncs
   * - a map entry and ``mac_frame_sync`` in one cycle
     - the entry belongs to the new frame and is checked against the last
       good entry of the frame before, whose end the frame sync has moved
       back by one frame length
   * - a mode request during a sequence
     - waits until the sequence ends, then starts
   * - a mode request and traffic
     - the map closes at once; accepted bursts finish before the sequence
   * - an AHB access and a core reset
     - error response for an address phase sampled from the first ``hclk``
       edge after ``rst_n`` falls to the second after it rises; one sampled
       at the third edge after the rise or later is performed. An access in
       flight is not performed after the reset
   * - an AHB access and a fabric reset
     - the access is dropped; the core performs it at most once, never after
       the reset. After the reset the bridge takes address phases from the
       second ``hclk`` edge after ``hresetn`` rises (specification, AHB
       access)
   * - a sticky status bit's event and ``CTRL.CLEAR``
     - ``SEQ_ERROR`` is set when a sequence ends on a timeout or a fall of
       power good, ``RAIL_LOST`` at a rail loss, ``MAP_REJECT`` when an
       entry is checked and breaks a rule, ``DELIM_MISS`` when a search ends
       without a match and ``WINDOW_LOST`` when ``CNT_LOST`` counts a
       window, not when a status word leaves. An event in the cycle of a
       clear sets its bit
   * - ``COEF_CTRL`` written during an access still in progress
     - cannot happen, the bus is held until the access ends
   * - windows for one lane
     - at least three cycles apart at the lane, at most five in flight, by
       the readiness rule
   * - a burst and a full order queue
     - A burst whose first window finds 96 or more records held gives no
       word at ``mac_dec_*``, and each of its windows counts in
       ``CNT_LOST``. In a burst whose first window found room, a later
       window that finds the queue full gives no bits, so the burst carries
       fewer bits than its payload. Its last window gives its bits marked
       lost (status 1) if it too finds the queue full, and the burst still
       ends with ``mac_dec_last``
   * - ``vdd_sw_good`` falling during the 50G entry sequence
     - During the wait for power good the wait goes on. During the settle
       time the settle count starts again, so the step times out only if
       ``SEQ_SETTLE`` cycles of power good do not follow within
       ``SEQ_TIMEOUT`` cycles of its start. During the lane reset, the
       release of the clamps or the fill the sequence ends at once with
       ``SEQ_ERROR``. Once lanes 4 to 7 are in use the fall is a rail loss
