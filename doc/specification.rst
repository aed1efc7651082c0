Wildspitze-MLSE specification
=============================

Wildspitze-MLSE is the upstream duobinary maximum-likelihood sequence
estimation (MLSE) receiver of one 50G PON OLT port. It takes 48 six-bit samples
a cycle from the ADC deserializer on the core clock ``clk`` (1.0368 GHz, period
964.5 ps) and delivers 48 decided bits a cycle to the MAC (24 in 25G mode). It
is built in ASAP7 as a top of shared logic, ``mlse_top``, holding eight copies
of one hardened lane partition, ``mlse_lane`` (instances ``u_lane_0`` to
``u_lane_7``). Lanes 4 to 7 sit on the board-switched rail ``VDD_SW`` and are
isolated, gated and unpowered in 25G mode.

The ports and registers are specified in the interface document
(doc/interface.rst), the power intent in ``constraints/mlse_top.upf`` and the
integration rules in the integration notes (doc/integration.rst). This document
fixes the function, the timing that the reference model and the testbench rely
on, and the main sizes and margins.

.. contents::
   :local:
   :depth: 1

Signal model
------------

Each ONU precodes its data bits before transmission, ``b(k) = d(k) xor
b(k-1)``, and sends the line symbols ``b`` as NRZ. The channel and the
feed-forward equalizer shape the received signal to the duobinary target 1+D,
so that an equalized sample has one of four nominal levels, one for each pair
``(b(k-1), b(k))``: low for 00, middle for 01 and 10, high for 11. The
two-state Viterbi detector decides the line symbols ``b`` and delivers the
data ``d(k) = b(k) xor b(k-1)``. A middle level therefore carries a data
one and an outer level a data zero, which the delimiter search uses directly on
the raw samples.

A symbol index counts symbols from the start of the 125 us frame. In 50G mode
a frame holds 6,220,800 symbols (129,600 words), in 25G mode 3,110,400
(64,800 words). Sample word ``m`` of a frame carries symbols ``48m`` to
``48m+47``; bit field ``smp_data[6i+5:6i]`` is symbol ``48m+i``, a two's
complement number.

Sample timing
~~~~~~~~~~~~~

While the port is up, the deserializer delivers a valid word in every cycle in
50G mode and in every other cycle in 25G mode (``smp_valid`` alternates). The
lane schedule below relies on this fixed rate. ``mac_frame_sync`` is high
together with the first valid word of a frame.

Data flow
---------

Samples are registered at the west edge (the west register). The delimiter
search reads the west register. A delay of five cycles (the search latency of
three cycles plus two words in 50G) follows, so that the first window of a
burst still finds the words before its payload when the search result is
known. The distributor sits at the end of the delay. It cuts each payload into
lane windows, gives each window to a lane and sends the sample word and the
window command east through one column register per lane column. Column ``c``
(0 to 3, west to east) drives lane ``c`` below the spine and lane ``c+4``
above it. Each lane captures the words of its own windows, equalizes and
detects them, and holds the decisions until the merge at the east end reads
them. The merge reads windows in the order in which they were given out and
sends 48-bit words to the MAC.

Pipeline latencies between the top and a lane are fixed and equal for all
lanes in one column:

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - distributor output register to lane input register, column ``c``
     - ``c + 2`` cycles
   * - lane output register to the top logic (one return register in the spine)
     - 1 cycle
   * - merge read request register to lane input register
     - 2 cycles
   * - merge read request to decision data usable in the merge
     - 4 cycles

Bandwidth map and scheduler
---------------------------

The MAC sends one map entry for each burst over ``mac_bwm_valid`` and
``mac_bwm_ready``. An entry holds the ONU (8 bits), the burst profile (2 bits),
the start symbol (23 bits), which is the nominal index of the first delimiter
symbol, and the payload length in symbols (20 bits, 1 to 1,048,575). The
payload starts right after the 32-symbol delimiter.

The scheduler keeps the frame symbol count from the valid words at the port
(reset to 0 by ``mac_frame_sync``) and a queue of four accepted entries. Each
entry is checked on acceptance against the previous entry, which is the last
entry accepted without a fault. The previous entry has an end reference,
its start plus its length plus 128. It stays the previous entry across
``mac_frame_sync``, and at each frame sync its end reference is lowered by
the frame length of the mode (6,220,800 symbols in 50G, 3,110,400 in 25G).
A payload that runs past the end of its frame is therefore kept 128 symbols
clear of the first payloads of the next frame. A core reset clears the
previous entry.

.. list-table::
   :header-rows: 1

   * - rule
     - condition
   * - length
     - length is at least 1
   * - frame
     - start is less than the frame length of the mode
   * - gap
     - start is at least the end reference of the previous entry (no
       condition without a previous entry or once the reference is at or
       below 0)
   * - lead
     - start minus 8 is more than 48 times the valid words of the frame
       before the acceptance cycle, plus 96

The gap rule keeps nominal payloads at least 128 symbols apart, within a
frame and across a frame boundary. An entry that breaks a rule is not
decoded. It is counted (``CNT_REJECT``), sets ``STATUS.MAP_REJECT`` and takes
its place in the output order as one status word (count 0, first and last
set, status 3). It does not become the previous entry.

``mac_bwm_ready`` is high when the queue has room, the core is out of reset
and the power controller is in a steady mode. It is gated by the output of the
core reset synchronizer, which is asserted asynchronously, so it falls in the
cycle in which ``rst_n`` falls and no entry is accepted at the reset edge.

Delimiter search
----------------

Each profile ``p`` has a 32-bit pattern (``PROFILE_PATTERN[p]``, bit 0 first
on the line) and an error tolerance (``PROFILE_TOL``). The search slices every
raw sample to a data bit, one when ``|x| < SLICE_THRESHOLD`` and zero
otherwise. For the word in the west register, the search checks every
delimiter position ``p`` whose last symbol lies in that word, 48 positions from
``48m - 31`` to ``48m + 16``, using the word before it. A position matches when
the number of differing bits is at most the tolerance. Only positions from
``start - 8`` to ``start + 8`` of the head entry count, and the lowest matching
position wins. The payload then starts at ``p + 32``. For an entry of the
frame before the current one these positions are measured from its start
minus the frame length of the mode, so a delimiter that ends in the first
words of the next frame is found like any other.

The search window of an entry opens with the first word that holds a counted
position and closes with the last one, and a frame sync does not close it.
If no position matches, the entry is
counted (``CNT_DELIM_MISS``), sets ``STATUS.DELIM_MISS`` and takes its place
in the output order as one status word (count 0, first and last set, status
2). The result is registered three cycles after the word was in the west
register, and the distributor uses it in that cycle.

The delimiter search is clock-gated outside search windows. The west
register, the delay and the column registers run from two words before a
search window opens until the last word of the burst's last window has passed
the last column register.

Windows and sub-windows
-----------------------

A payload of ``P`` symbols is cut into ``ceil(P/512)`` windows. Window ``k``
decides payload symbols ``512k`` to ``512k + D - 1`` with ``D = min(512, P -
512k)``.

A window of ``D`` symbols is split into four sub-windows of length ``L =
ceil(D/4)``. Sub-window ``r`` (0 to 3) decides window positions ``rL`` to
``rL + Lr - 1`` with ``Lr = min(L, max(0, D - rL))``; it is active when ``Lr >
0``. Each active sub-window runs on its own detector (detector ``r``) over
``Nr = Lr + W + W'`` trellis steps, with a warm-up of ``W = 12`` symbols
before and a tail of ``W' = 12`` symbols after, or 13 where ``Lr`` is odd so
that ``Nr`` is even. A full window gives four sub-windows of 128 symbols and
152 steps, 76 cycles.

The equalizer has ``TAPS`` taps (``T``, 3 to 7, set to 3) with the centre tap
``M = floor((T-1)/2)``. The equalized sample at position ``k`` uses raw
samples ``k - M`` to ``k + T - 1 - M``.

Window geometry
~~~~~~~~~~~~~~~

The first sample that a window needs is at window position ``-W - M``. Its
frame symbol index is ``Q = payload start + 512k - W - M``. The window
command travels with the word that holds ``Q`` (word 0 of the window), and
carries the offset ``o = Q mod 48``. Counting samples from the first sample of
word 0 (the stream index), sub-window ``r`` needs stream indices ``o + rL`` to
``o + rL + Lr + W + W' + T - 2``. Its first and last words are

* ``fw(r) = floor((o + rL) / 48)``
* ``lw(r) = floor((o + rL + Lr + W + W' + T - 2) / 48)``

and the window spans ``n = lw(last active r) + 1`` words, at most 13.

Lane readiness and assignment
-----------------------------

The distributor gives each window to the next lane in rotation that can accept
it: it tries the lanes after the one that took the previous window, in
increasing order with wrap-around (lanes 0 to 7 in 50G, 0 to 3 in 25G, so
after a change to 25G from one of lanes 4 to 7 it goes on at lane 0), and
the first that passes every condition below takes the window. A window that
no lane takes leaves the rotation where it was. After a core reset the
rotation starts at lane 0.

The distributor decides from its own copy of each lane's schedule, which
follows the lane timing below exactly, so no status round trip limits the
rate. The copy holds a record of each of the lane's ``W`` newest windows
(``W = 5``): word count, sub-window words, detector starts and ends and
decision entries, together with each coefficient set's ONU and write-back
cycle and the entries that the merge has not yet asked for. For a window
assigned in cycle ``t`` (command in the distributor output register) to lane
``i`` in column ``c``, the command arrives in cycle ``ta = t + c + 2``, word
``j`` of the window arrives in cycle ``a(j) = ta + j * q``, with ``q = 1`` in
50G and ``q = 2`` in 25G. Lane ``i`` can accept it when all of these hold:

1. The lane is usable: powered, out of reset, its store filled, its clamps
   released, and it belongs to the current mode.
2. At least three cycles have passed since its previous command arrived,
   ``ta >= ta(previous) + 3``.
3. Every detector of the ``W``-th newest window of the lane has finished,
   ``E(r) <= ta`` for that window.
4. No word of the new window overwrites a slot that a detector of one of the
   ``W - 1`` newest windows still reads. For such a window ``h``, let
   ``b(h)`` be the words of the windows assigned to the lane after ``h`` and
   ``d = 28 - n(h) - b(h)``, so that word ``j`` of the new window lands in
   the slot of word ``j - d`` of ``h``. For every active detector ``r`` of
   ``h`` with ``lw(r) + d >= 0``, the new words that land in the detector's
   first slot and in its last two slots are ``j0(r) = max(0, fw(r) + d)``
   and ``j1(r) = max(0, max(fw(r), lw(r) - 1) + d)``, and

   * either ``j1(r) >= n`` of the new window or ``a(j1(r)) >= E(r)``, and
   * either ``j0(r) >= n`` of the new window or ``a(j0(r)) >= E(r) - 20``.

   Where ``d`` is negative, ``h`` lies more than a lap of the ring back, the
   newer windows have already overwritten its words before word ``-d``, and
   the check starts from the new window's first word. A detector with
   ``lw(r) + d < 0`` has no slot left. The newest window always passes,
   since its ``d`` is at least 14 and no window spans more than 13 words.
5. The decision buffer has room for the window's entries: the entries
   reserved for the lane's windows and not asked for by the merge in cycle
   ``t - 3`` or before (see Merge), plus the new window's, are at most 26.
6. A coefficient set holds the window's ONU and has its write-back cycle
   ``B`` at ``ta`` or later, or a set is empty by ``ta + 1``: it holds no
   row, or its ``B`` is at most ``ta + 1`` (see Coefficient store).

The rule follows the slots of the sample buffer, which a lane fills in
rotation and which holds the words of two full windows and one word more. A
detector reads its slots in order at two samples a cycle, so it leaves every
slot but its last two at least 20 cycles before it finishes (``(49 - T) / 2``
cycles, rounded down, for ``T`` up to 7), and its last two slots when it
finishes. Condition 4 therefore holds a new word back from every slot that a
detector of a window in flight still has to read, and condition 3 makes sure
that the window before those has finished. A lane thus holds up to ``W``
windows in flight, the new one included, and the newer ones wait for their
detectors behind the older ones. Including the command latency ``c + 2`` and
the word rate in the prediction is what lets a lane take its next full window
before its detectors finish.

A window that no lane can accept is not assigned. It keeps its place in the
output order with an error mark, the merge emits ``D`` placeholder bits for it
with status 1, and ``CNT_LOST`` counts it. A window is also not assigned, and
is dropped without a record, when the order queue has no room for it or for
its burst (see Merge). A lane holds ``W = 5`` windows in flight, six
coefficient sets, 28 sample slots and 26 decision entries, and the order queue
has 100 places. Section "Lane resources" derives these values from the map
rules as far as a derivation reaches. The maps on which the directed searches
of run records maps-05, maps-07 and maps-08 lost or dropped a window at
smaller values lose none at these, in the model and in the design. Six sets
are the most that a lane can hold, so condition 6 never holds a window back.

Lane timing
-----------

All lane cycles are counted at the lane's input register.

Sample buffer
  28 word slots, the words of two full windows and two words more. Word
  ``j`` of a window is written at the end of cycle ``a(j)`` into slot ``(base
  + j) mod 28``. The next window's ``base`` is ``(base + n) mod 28``. After a lane
  reset ``base`` is 0.

Detector start
  Detector ``r`` of a window starts in cycle ``s(r) = max(a(lw(r)) + 1, F(r),
  G, a(0) + 4)``, where ``F(r)`` is the cycle in which detector ``r``
  finished its previous sub-window and ``G`` is the cycle after the previous
  window of the lane finished its first sub-window (the cycle in which that
  window's coefficient result is in its set).

Detector run
  In cycle ``s(r) + p`` the detector reads the samples of pair ``p`` (pipeline
  stage S0), for ``p = 0`` to ``Nr/2 - 1``. It is free again in cycle ``E(r) =
  s(r) + Nr/2``, when the next sub-window may start.

Decisions
  The decisions of detector ``r`` are in the decision buffer from cycle ``E(r)
  + 8``. A window is complete when all its active detectors' decisions are in.
  ``stat_done`` is high for one cycle in the lane output register in the cycle
  after completion, and never in the same cycle as, or before, the previous
  window's.

Coefficient set load
  The set for the window is chosen when the command arrives (see Coefficient
  store). A window that takes an empty set has its ONU's row read in cycle
  ``a(0) + 2``, and the set holds it at the end of ``a(0) + 3``. A window
  whose ONU a set holds uses that set as it stands, with no SRAM cycle.

Set write-back
  A set is released in cycle ``X``, the later of the last detector start of
  the newest window on the set and ``E(0) + 1`` of that window, the cycle in
  which its result is in the set. ``B = X + 1`` is the set's write-back
  cycle. The set is written back to its row in ``B``, or in ``X`` when the
  row read of a command takes the SRAM in ``B``. The set holds its
  ONU up to and including ``B`` and is empty after it. A command of the ONU
  that arrives in ``B`` or earlier takes the set again, and the set's
  release then follows from the new window.

The distributor copies this schedule. A lane checks with an assertion that no
word overwrites a slot that one of its detectors still has to read.

Detector datapath
-----------------

Each detector processes two trellis steps (one pair) a cycle in a six-stage
pipeline:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - read ``T + 1`` raw samples for the pair from the sample buffer
   * - S1
     - equalizer products and sum, with the taps in force in this cycle
   * - S2
     - gain and saturation, giving the equalized samples ``y``
   * - S3
     - branch metrics, with the levels in force in this cycle
   * - S4
     - two-step branch sums
   * - S5
     - add-compare-select; decisions registered at the end of the cycle

Equalizer
~~~~~~~~~

Taps ``c(i)`` are 12-bit two's complement with 10 fractional bits. The gain
``g`` is 6-bit unsigned with 5 fractional bits. For each symbol ``k``::

   z  = sum over i = 0 .. T-1 of (c(i) >>> 3) * x(k + i - M)     (18 bits)
   z1 = z >>> 6                                                  (12 bits)
   y  = sat9((z1 * g) >>> 5)

``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``sat9``
clips to -256 .. 255. ``y`` has one fractional bit relative to the raw
sample.

Branch metrics
~~~~~~~~~~~~~~

The four levels ``lambda(j)``, ``j = 2 b(k-1) + b(k)``, are 9-bit two's
complement in the units of ``y``. The metric of level ``j`` for symbol ``k``
is ``bm(j) = min(|y(k) - lambda(j)|, 63)``, with the difference taken in 10
bits. For a pair (symbols ``k`` and ``k+1``) and a path ``(s, m, e)`` through
states ``b(k-1) = s``, ``b(k) = m`` and ``b(k+1) = e``, the two-step sum is
``B(s, m, e) = bm_k(2s + m) + bm_k+1(2m + e)``.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The two state metrics are 9-bit unsigned and wrap. ``a`` is less than ``b``
when ``(a - b) mod 512 >= 256``; the spread of the metrics stays below 256, so
no normalization is needed. Both start at 0. For each end state ``e`` the new
metric is the least of ``M(s) + B(s, m, e)`` over the candidates ``(s, m)`` in
the order (0,0), (0,1), (1,0), (1,1); a later candidate replaces an earlier
one only when it is strictly less.

The tentative decision of a pair is the end state ``e*`` with the smaller new
metric (state 0 on a tie), with the ``(s, m)`` that won it. It gives the level
indices ``j1 = 2s + m`` for symbol ``k`` and ``j2 = 2m + e*`` for symbol
``k+1``.

After the last pair the final state is the one with the smaller metric (state
0 on a tie), and the detector traces its survivor path back. It delivers the
data bits ``d(k) = b(k) xor b(k-1)`` of its ``Lr`` decided positions, each
taken along its own path. For its first position ``b(k-1)`` is its own
decision for position -1 (the last warm-up symbol, the head bit), so a
sub-window decided with the line inverted still gives the right data bits
(run record lms-02). Detector 0 also delivers the head bit itself.

Sign-error LMS
~~~~~~~~~~~~~~

The working copy of a detector holds each tap and level with ``F = 4``
fraction bits below the stored word: a working tap ``cw(i)`` is 16-bit two's
complement, in units of 1/16 of a tap LSB (14 fractional bits), and a working
level ``lamw(j)`` is 13-bit two's complement, in units of 1/16 of a level LSB.
The working copy is kept half an LSB up, so that its stored-word part is the
working value rounded to the nearest LSB: a detector loads ``cw(i) = 16 *
c(i) + 8`` and ``lamw(j) = 16 * lambda(j) + 8``, and the equalizer and the
branch metrics use ``c(i) = cw(i) >>> 4`` and ``lambda(j) = lamw(j) >>> 4``.
The datapath of the previous sections is therefore unchanged, and the value
that a window decides with is the value that it hands on.

For each pair the LMS uses the signs ``sigma1 = sign(y(k) - lambda(j1))`` and
``sigma2 = sign(y(k+1) - lambda(j2))``, each -1, 0 or +1, with the levels that
the branch metrics of that pair used, and the raw samples that the pair read
in S0, which travel with it. The update of the pair is

* every tap but the centre tap: ``cw(i) = sat16(cw(i) - sigma1 * x(k + i - M)
  - sigma2 * x(k + 1 + i - M))``;
* ``lamw(j1) = sat13(lamw(j1) + sigma1)``, then ``lamw(j2) = sat13(lamw(j2) +
  sigma2)``.

A step is therefore 1/16 of a tap LSB for each unit of sample and 1/16 of a
level LSB for each symbol. With steps of a whole LSB (the first design) the
working copy wandered by several LSBs around its best value, and about 0.3%
of the bits of a clean channel were decided wrongly (review table).

The centre tap and the gain are not adapted.

Loop latency
  A tentative decision leaves the add-compare-select in the cycle after S5.
  The updated taps and levels are used by the equalizer (S1) and the branch
  metrics (S3) from the eighth cycle after that. The LMS loop latency is
  therefore 8 cycles, against a limit of 9, and it is fixed: the step sizes
  assume it. An assertion in the lane checks it.

In pair terms, pair ``p`` is equalized with the taps after the updates of
pairs 0 to ``p - 13``, and its branch metrics use the levels after the updates
of pairs 0 to ``p - 11``.

Coefficients of a window
~~~~~~~~~~~~~~~~~~~~~~~~

Each detector adapts a working copy of the taps and levels, loaded from the
window's coefficient set when it starts. The window's result is the working
copy of detector 0 with the updates of all its pairs except the last 13, in
the stored word: ``c(i) = cw(i) >>> 4`` and ``lambda(j) = lamw(j) >>> 4``,
which the saturation of the working copy keeps in range. It replaces
the contents of the window's own set when detector 0 finishes (cycle
``E(0)``), whether or not a newer window of the lane has taken another set
since, and the ONU's next window on that set starts from it. The result of
the other detectors is not kept. A detector loads the set as it stands in
its own start cycle, so a detector that starts after detector 0 of its own
window has finished starts from that window's result. The sets, the SRAM
rows and the coefficient word keep the stored word only.

The load goes through a 6:1 selection of the window's set, which feeds only
the working copy's load register in the detector's start cycle. It lies
outside the add-compare-select recursion and outside the LMS loop, which
stays 8 cycles. A set is never loaded in the cycle in which a result is
written into it, because every detector of a later window of the lane starts
at ``G`` or after, and the first window of an ONU after a reset loads the
row read from the SRAM, never an empty set.

Coefficient store
-----------------

Each lane keeps 256 rows of 128 bits, one for each ONU, in two 256 x 64 SRAMs
(``fakeram_256x64``). SRAM A holds bits 63 to 0 of a row and SRAM B bits 127
to 64.

.. list-table:: coefficient word
   :header-rows: 1

   * - bits
     - field
   * - ``12i+11 : 12i``, i = 0 .. 6
     - tap ``i`` (taps beyond ``T - 1`` are stored and unused)
   * - 89 : 84
     - gain
   * - ``90+9j+8 : 90+9j``, j = 0 .. 3
     - level ``j``
   * - 127 : 126
     - not used by the datapath; stored as written (``COEF_DEFAULT[3]`` and
       ``COEF_WDATA1`` bits 31:30) and read back, written as 0 by a set's
       write-back

Six coefficient sets (sets 0 to 5) hold the live rows. When a command
arrives in cycle ``ta``, the window uses the set that holds its ONU, which is
a set with that ONU whose write-back cycle ``B`` is ``ta`` or later.
Otherwise it takes the lowest-numbered set that is empty by ``ta + 1``, one
with no row or with ``B`` at most ``ta + 1``, and its row is read as in the
lane timing. Readiness condition 6 makes sure that one of the two exists, and
with six sets one always does (section Lane resources). A
set is written back once it is idle, in the cycle that the lane timing gives
(Set write-back), and is then empty. Since every detector runs at least 13
cycles, ``B`` is at most two cycles after the last ``E(r)`` of the newest
window on the set, so a set is empty at the latest three cycles after its
ONU's last window in the lane has finished.

The swap uses the SRAMs for the row read of a command and for the write-back
of a set, and for nothing else. The row reads of a lane are at least three
cycles apart. A window's release comes at most three cycles after its own
``E(0)`` (its detectors start within 16 cycles of detector 0, and every
detector runs at least 13), and the next window's ``E(0)`` comes at least 14
cycles after it, so the write-backs of a lane are at least 12 cycles apart. A
write-back moved to ``X`` by a row read therefore meets no other use of
the swap. The SRAM read data are captured only in the cycle after a read,
because the SRAM drives unknown data in any other cycle.

After any lane reset the store writes ``COEF_DEFAULT`` into every row of both
SRAMs (256 cycles), every set is emptied, and the lane reports ready
(``stat_ready``) only then.

Indirect access
~~~~~~~~~~~~~~~

Software reads and writes one half-row (64 bits) at a time through the
``COEF_*`` registers. The access uses the SRAM in the first cycle that the swap
does not use. The row reads of a lane are at least three cycles apart and its
write-backs at least 12, so an access waits at most five cycles in the lane.
An access always addresses the SRAM row and never a set. Once a set has been
written back, the row is current, so a read returns the ONU's latest result
and a write is used by the ONU's next window in that lane. While a set holds
the ONU, a read returns the row from before the set was loaded, and a write
is overwritten by the set's write-back. Software therefore writes an ONU's
coefficients while the map holds no burst for it.

An access to a lane that is isolated, in reset or filling is answered at once
with an error response and changes nothing.

Decision buffer
---------------

Each lane holds 26 entries of 64 bits, used as a ring in window order. A
window stores sub-window ``r`` at window bit ``r * S``, where the stride ``S``
is 16, 32, 64 or 128 for ``L`` up to 16, 32, 64 or 128. It takes ``ceil(R * S
/ 64)`` entries, with ``R`` its number of active sub-windows, so a full window
takes 8 entries, a window of up to 128 symbols two and one of up to 64 symbols
one. The entries are reserved when the window is assigned and freed when the
merge asks for them, so the distributor keeps the count itself (readiness
condition 5). The 26 entries hold three full windows and one window of up to
128 symbols (section Lane resources).

The entries hold data bits. The head bit of each window is kept beside its
entries and returned with the window's first entry; the merge does not use it.

Merge
-----

The distributor writes one record into the order queue for every burst that
ends as a status word and for every window that it assigns or loses. The
queue has 100 places, and the distributor has order room while fewer than 96
records are held.

The merge takes the order queue one record at a time and asks for one item a
cycle in output order: an entry of an assigned window, up to 64 zero bits of
an unassigned or lost window, marked lost, or a status word. A status record
(missed delimiter, rejected entry) becomes one word of count 0. An entry is
asked in the first cycle ``c`` that follows the ask of the item before it,
that is at least the second cycle after the window's ``stat_done`` at the
lane port for the window's first entry, and in which the output buffer has
room: the bits held at the start of ``c``, plus 64 for each entry or lost
item asked in the three cycles before, plus 64, are at most 256. Lost bits
wait for room in the same way. The bits held at the start of ``c`` are those
of the items asked in cycle ``c - 5`` or before, less those of the words at
the MAC pins by cycle ``c + 5``. The merge's read request register is high in
the cycle after the ask. It extracts the data bits of each entry and packs
48-bit words.

Output words
  A word holds at most 48 bits of one burst, bit 0 first. Every word but the
  last of a burst is full. The first word has ``mac_dec_first``, the last
  ``mac_dec_last``. ``mac_dec_status`` is 1 if any bit of the word comes from a
  lost window, 0 otherwise. A word leaves when 48 bits are ready or the burst's
  remaining bits are all in. The MAC takes every word; there is no back
  pressure.

Full order queue
  Order room is judged at a burst's first window. A burst whose first window
  finds no room is dropped whole: none of its windows takes a record or a
  lane, and the MAC gets no word of it. A burst whose first window finds room
  is admitted and keeps its room to its end, except that a later window that
  finds no room is dropped without a record, and the burst's words are short
  by that window's bits. The last window of an admitted burst always takes a
  record, as an unassigned window when it finds no room, so that the merge
  ends the burst with its ``D`` bits marked lost (status 1). Every dropped
  window is counted in ``CNT_LOST`` and sets ``STATUS.WINDOW_LOST``.

  The count that the distributor reads lags the queue by up to three records
  on their way, and above the limit only the last window of the burst in
  progress writes a record, so the four places above 96 keep every record
  that the distributor writes. An assertion in the merge fails when a record
  finds all 100 places taken.

When ``vdd_sw_good`` falls in 50G mode, the merge cuts lanes 4 to 7 at the
edge at which their clamps close (see Power and modes), and the
distributor's copies of those lanes are cleared. Every window assigned to
those lanes and not yet read out is lost. Of a window that is being read, or
whose entries were asked for and are still on their way, the entries that
passed the merge's select stage before the cut leave as decisions and the
rest as zeros marked lost, so a word can hold decided bits with status 1.
The select stage is the fifth cycle after an entry's ask, in which the merge
takes the entry from the return register. ``CNT_LOST`` counts each such
window once, when its first lost part passes the select stage.

Throughput
----------

A window of ``D`` symbols keeps a detector busy for ``N0/2`` cycles, with
``N0`` the steps of its first sub-window (``ceil(D/4) + 24``, or 25 where
``ceil(D/4)`` is odd), so a lane costs about ``D/8 + 12`` cycles for it. Against the
densest legal map, a payload of ``P`` symbols in ``n`` windows followed by the
minimum gap of 128 symbols needs ``48 (P/8 + 12n) / (P + 128)`` lanes in 50G:
5.7 at ``P = 512``, 6.6 at ``P = 513`` and 7.1 for long bursts, against 8. In
25G a window arrives every 21.3 cycles at most and needs 3.6 of 4 lanes.

With 26 slots a lane that takes every full window it can takes its second
full window 3 cycles after the first, its third 72 to 76 cycles later, and
then one every 77 cycles, at every offset and in both modes, against 85.3
cycles that the rate allows for eight and four lanes (run record maps-01,
three windows in flight). These are the figures of 26 slots and were not
measured again with 28. The steady rate of one full window every 77 cycles
is that of detector 0 under the start rule ``G`` (``N0/2 + 1`` cycles a
window), and the second window's 3 cycles are the command spacing of
condition 2. Neither depends on the slots, but the time of the third window
rests on condition 4 and may differ with 28.

The throughput figure counts decided payload bits against the payload's own
cycles: decided bits divided by ``payload symbols / 48`` in 50G and by
``payload symbols / 24`` in 25G. A design that keeps up gives exactly 48 (24).

Lane resources
--------------

A lane holds ``W = 5`` windows in flight, six coefficient sets, 28 sample
slots and 26 decision entries. The order queue has 100 places, and the
distributor takes a record while fewer than 96 are held. Only the sets have a
closed bound from the lane timing. For the other resources the map rules give
a lower bound at most, and the values rest on the model study and on the
directed search of legal maps (run records maps-05, maps-07 and maps-08).

.. list-table::
   :header-rows: 1

   * - resource
     - value
     - rests on
     - loses a window with one fewer
   * - windows in flight
     - 5
     - search, above the lower bound of 4
     - ``study/windows4_loses50`` (both merges), ``study/windows4_loses25``
       (slower merge)
   * - coefficient sets
     - 6
     - closed bound ``W + 1``
     - none known
   * - sample slots
     - 28
     - search, above the lower bound of 26
     - ``study/slots27_loses50``, ``study/slots27_min_gap_a`` to ``c`` and
       ``study/windows5_loses50`` (both merges)
   * - decision entries
     - 26
     - search
     - ``study/entries25_slots28_loses25`` (slower merge)
   * - order records
     - 96
     - search and estimate
     - none known

At these values no map of the model study loses a window, and neither do the
maps that the directed searches kept as losing a window at smaller values (run
record maps-08). This section derives what the map rules ask of each
resource, gives the closed bound where the lane timing yields one, and names a
map that loses a window with one fewer.

Map rules and work
~~~~~~~~~~~~~~~~~~

The gap rule keeps nominal payloads at least 128 symbols apart, within a frame
and across a frame boundary, and the words run on across the boundary, so a
payload that crosses it counts as any other. The search finds a delimiter from
8 symbols before to 8 after its nominal place. Two payloads can therefore
start 112 symbols apart, the first found late and the second early, but over
any run of payloads the found starts lie at most 16 symbols closer together
than the nominal ones, a third of a cycle in 50G and two thirds in 25G. Both
modes give a lane the same share of the stream, 6 symbols a cycle (48 over
eight lanes, 24 over four). They differ in the word rate ``q``.

A window holds detector 0 for ``N0/2`` cycles, and detector 0 of the lane's
next window starts one cycle after it at the earliest (``G``), so a window
costs its lane ``N0/2 + 1`` cycles: 77 for a full window and 14 for a window
of up to 8 symbols. The last words of the sub-windows of a full window lie 8
words apart, and a detector held back by the window before is held back by
less than in that window, so the detectors of a window start within ``8q``
cycles of detector 0 and have all finished at most 16 cycles after ``E(0)``.

A window that is not the last of its payload brings 77 lane cycles in 512
symbols of stream, 0.150 a symbol, and the last window of a payload with the
112 symbols that follow it at most 0.125 a symbol. The pool of lanes gives
1/6 of a lane cycle a symbol in both modes. Over any stretch of a map the work
is therefore at most 90.2% of the pool's time, plus the window at the
stretch's start and 16 symbols of compression:

.. list-table::
   :header-rows: 1

   * - payload (symbols)
     - lane cycles
     - share of the pool, 128 symbols apart
     - share of the pool, 112 symbols apart
   * - 1
     - 14
     - 0.651
     - 0.743
   * - 512
     - 77
     - 0.722
     - 0.740
   * - 513
     - 91
     - 0.852
     - 0.874
   * - 1,537
     - 245
     - 0.883
     - 0.891
   * - 4,097
     - 630
     - 0.895
     - 0.898
   * - long
     - 77 a window
     - 0.902
     - 0.902

The pool is never short over a stretch of a map. A window is lost only when,
in the cycle in which it comes, every lane of the mode is held by one of its
own conditions, or the order queue is full.

Sample slots
~~~~~~~~~~~~

A full window spans 12 words, or 13 when its first sample lies at offset 39
or later, so two full windows need 26 slots. A lane whose slots hold one full
window takes the next only when the detectors of the one before have nearly
finished, and the pool then loses that lane for most of 77 cycles (the
sample buffer of 13 slots lost windows on nearly every random map, review
table RC-2). With 25 slots the map ``study/slots25`` (1,537-symbol payloads
of one ONU, 25G, offset 3) loses a window. The derivation gives no bound
above two full windows.

Five windows in flight ask for more. On ``study/slots26_loses50`` (50G, 22
1,537-symbol payloads of one ONU, then one-symbol payloads, a 384-symbol and
two 513-symbol payloads at the minimum gap) the first window of the last
payload finds four lanes held by their slots, three with their fifth newest
window running and one held by command spacing, and is lost with 26 slots
and both merges.

With 27 slots five legal 50G maps lose a window with both merges:
``study/slots27_loses50``, ``study/windows5_loses50`` and
``study/slots27_min_gap_a`` to ``c``. Each begins with 22 1,537-symbol
payloads at the minimum gap, followed by short payloads and payloads of about
512 symbols, and the lost window is the first of a payload of 510 to 514
symbols, in four of them one whose delimiter is found 8 symbols early or late.
The window spans 13 words, its first sample lying at offset 39 or later, and
it comes while every lane of the mode is held: most by their slots, where its
13 words would overwrite slots that a detector of an earlier window in flight
has not yet read, the rest with their fifth newest window running, and the
lane that took the window before by command spacing. 28 slots hold all five,
in the model and in the design (run record maps-08).

Windows in flight
~~~~~~~~~~~~~~~~~

Take a long payload followed by one-symbol payloads at the minimum distance.
The lane that takes the payload's last full window gets one of the one-symbol
windows at least every 21.2 cycles in 50G (eight payloads span at least 8 x
129 - 16 symbols) and every 20.8 cycles in 25G, the first about 32 (50G) or
43 (25G) cycles after the full window. Each waits for detector 0 of the full
window (``G``) and the one before it. The third arrives before the full
window's last detector finishes, 89 to 90 cycles after its command in 50G and
101 to 103 in 25G, so the lane holds four windows in flight with it. A lane
with ``W = 3`` refuses it, and where every lane of the mode holds such a late
full window, as in ``review25_three_in_flight`` (RV-1, 25G), the window is
lost. ``W`` is therefore at least 4.

Above that the lane timing gives no bound: condition 3 refuses a window
beyond ``W``, and under a strict rotation, in which every lane takes every
eighth (fourth) window, the repeated patterns of the study ask for up to 6
windows and runs of 513-symbol payloads for more the longer they run (9 in
50G and 16 in 25G after 96 payloads, run record maps-03). That step is loose,
because a lane that refuses passes the window to the next lane, whose newest
windows lie further back, and no bound that counts the rotation is written
out. With eight windows in flight and the other resources as large, the
rotation gave no lane more than 5 windows in flight on the random and built
maps of the study (run record maps-04).

The rotation does not save every map at four. On ``study/windows4_loses50``
(50G) seven lanes have their fourth newest window running when a one-symbol
window comes and the eighth took the window before, and on
``study/windows4_loses25`` all four lanes do (run record maps-05). With four
windows in flight and the other values of this section the first map loses
the window with both merges and the second with the slower merge. Five hold
both, and on the maps of the study lanes then hold up to five windows in
flight with no window lost. With 27 slots
``study/windows5_loses50`` (50G), one of the maps of section Sample slots,
loses the first window of a 512-symbol payload, which finds three lanes with
their fifth newest window running, four held by their slots and one by
command spacing. Six windows in flight or 28 slots hold it (run record
maps-07).

Coefficient sets
~~~~~~~~~~~~~~~~

A set holds its ONU up to ``B = X + 1``, and ``X`` comes at most three cycles
after ``E(0)`` of the set's newest window. Since the ends of detector 0 in a
lane lie at least 14 cycles apart, a lane that takes a window holds a set for
it, one for each of its ``W - 1`` other windows in flight whose detector 0
has not finished, and one for at most one window whose detector 0 finished in
the last four cycles. With a new ONU in every window the closed bound is
``W + 1 = 6``, and the lane holds six sets, so condition 6 never refuses a
window. The lane bench's ``sets`` run holds all six.

Fewer sets rest on the rotation. In the worked case above, in 50G, the full
window's set is written back only about 82 cycles after its command, after
the third one-symbol window has come, so under a strict rotation that lane
needs 4 sets, and a lane that would need more refuses and passes the window
on. With two sets ``review50_new_onus`` (RV-3, 50G) loses the window of its
23rd new ONU. At four windows in flight ``study/sets3_loses`` lost a window
with three sets and ``study/sets4`` one with four (run record maps-05), but at
the other values of this section neither loses one. With five sets the search
found no legal map that loses a window for want of a set in 6,959 50G maps and
10,245 25G maps, although up to six of the eight lanes (three of the four in
25G) refused one window for a set, and the study's maps held at most five
sets on a lane (run record maps-07). Six sets therefore rest on the bound and
not on a map.

Decision entries
~~~~~~~~~~~~~~~~

A full window takes 8 entries, and a lane can hold four windows of 8 entries
in flight: condition 4 keeps a third full window out while the oldest full
window has more than about 20 cycles to run, but two windows of 257 symbols
(6 or 7 words, 8 entries each) fit behind two full windows. A fifth window in
flight adds at most 8, so the windows in flight hold at most 40 entries. The
finished windows that the merge has not read add to it, and the lane timing
alone does not bound them, since they wait for windows of other lanes. With
64 entries a lane of the study's maps held at most 32 when it took a window
(run record maps-04), and in the search a lane would have held at most 34
with the window (run record maps-07). Condition 5 makes a lane refuse a
window that would take it above 26, and on every map of the study another
lane takes the window.

With 25 entries and the slower merge ``study/entries25_slots28_loses25`` (25G,
17 1,537-symbol payloads of two ONUs, short payloads of new ONUs, then
1,537-symbol payloads of one ONU) loses the second window of its last payload,
which finds two lanes held by their slots and two by their decision entries.
26 entries or 29 slots hold it, and six windows in flight or seven sets do not
(run record maps-08). A search that stopped only at a loss with the faster
merge found none in 10,361 25G maps at 25 entries and 27 slots (run record
maps-07), and one at 25 entries and 28 slots found no loss with either merge
in 9,955 50G maps (run record maps-08), so 26 entries rest on the slower merge
in 25G. With 24 entries ``study/entries24_slow`` (random map 2, 50G) loses a
window with the slower merge too.

Order records
~~~~~~~~~~~~~

The order queue holds every record from the oldest one that the merge has not
finished. Take a full window whose detectors start as its words arrive. Its
command arrives at most 5 cycles after it is assigned, its last detector starts
at ``ta + 12q + 1`` at the latest, after word 12, and runs 76 cycles. The
merge, which asks one entry a cycle from the second cycle after ``stat_done``,
has asked for the window's 8 entries 18 cycles after that detector finishes.
Its record is held ``100 + 12q`` cycles: 112 in 50G and 124 in 25G. The next
payload starts at least 624 symbols after the full window's payload, and the
``k``-th one-symbol payload at least ``495 + 129k`` symbols after it, so 37
(50G) or 19 (25G) one-symbol payloads can follow while the full window's record
is held. The built maps of the study reach 37 and 22 records with the faster
merge and 39 and 23 with the slower one, which keeps to the output rate and
frees a window's entries at its end (run record maps-07).

The count is not a bound. A window that waits behind up to four others in
its lane holds its record up to 308 cycles longer, and the lane timing alone
does not keep that wait from meeting a run of one-symbol payloads, which
would give about 150 records in 50G (about 125 with three others).

The distributor judges order room at a burst's first window. A burst whose
first window finds fewer than 96 records held is admitted, and one that finds
96 or more is dropped whole, without a record.
In an admitted burst a later window that finds 96 or more held is dropped
without a record, but the burst's last window still takes one, as an
unassigned window, so that the merge ends the burst. Every dropped window is
counted in ``CNT_LOST``.

The 96 records rest on the search and on the estimate above. With no limit on
the order queue the search reached at most 73 records with the faster merge
and 77 with the slower in 50G, and 35 and 37 in 25G. At 95 records a search of
6,699 50G maps dropped no window and reached 69 and 72 (run record maps-07).
No legal map is known that drops a window at 95 or 96 records, so 96 is not
shown to be the least, and as the estimate of 150 lies above it, it is not a
bound either.

The 4 places above the limit take the records on their way, up to three, and
the record of an admitted burst's last window. The merge asserts that every
record finds a place. On ``study/places44_overflows`` (50G) the assertion
fired on the earlier distributor, which wrote a record for every window that
it decided even with the queue full, so that a record was lost, its payload
got no word and the port did not drain.

Power and modes
---------------

The port starts in 25G mode after a core reset: the power controller runs the
start sequence of lanes 0 to 3 (clocks on in reset for ``SEQ_RESET`` cycles,
reset released, store fill) and opens the map when they are ready. Lanes 4 to
7 stay clamped, gated and in reset, and ``vdd_sw_req`` stays low.

A mode request (``CTRL.MODE_REQ``) closes the map: ``mac_bwm_ready`` falls,
the accepted entries finish and their words leave, and then the sequence runs.
A request that arrives during a sequence waits for it to end.

.. list-table::
   :header-rows: 1

   * - sequence
     - steps
   * - enter 50G
     - raise ``vdd_sw_req``; wait for the synchronized ``vdd_sw_good``; wait
       ``SEQ_SETTLE`` cycles; run the clocks of lanes 4 to 7 in reset for
       ``SEQ_RESET`` cycles; release the clamps, still in reset; release reset;
       wait until all four report ``stat_ready``; set ``STATUS.MODE`` and let
       the distributor use them
   * - enter 25G
     - clamp lanes 4 to 7, gate their clocks, assert their resets, drop
       ``vdd_sw_req``, clear ``STATUS.MODE``

The waits for power good, the settle time and ``stat_ready`` have the
timeout ``SEQ_TIMEOUT``, and the lane reset step has none. A timeout ends the
sequence with ``STATUS.SEQ_ERROR``, returns lanes 4 to 7 to clamped, gated,
reset and unpowered, and leaves the port in 25G mode.

The clamps are released while the lanes are still in reset, because the
ready status itself passes through a clamp. The distributor does not use the
lanes until they report ready.

If the synchronized ``vdd_sw_good`` falls in 50G mode, the controller clamps,
gates and resets lanes 4 to 7, drops ``vdd_sw_req`` and sets
``STATUS.RAIL_LOST``. The clamps close at the sixth rising edge of ``clk``
after the fall, counting the edge at which the synchronizer's first stage
takes it (two synchronizer stages, three registers of the controller and the
clamp enables), and the merge stops reading those lanes at the same edge.
Until then it takes their decisions as good, and the integration notes give
how long ``VDD_SW`` must stay in range after the fall (switched rail). The
merge closes their outstanding windows as lost.
The port stays in 50G mode on lanes 0 to 3, so most windows are lost and
marked, until software requests a mode.

Scan and the rail
  The registers of ``vdd_sw_req`` and of the clamp enables are not scan
  flip-flops and hold their value while ``test_mode`` is high. Software sets
  the mode before raising ``test_mode``, so a shift never switches the rail or
  a clamp. Every other register, the lanes' included, holds whatever the
  shift left in it, so a core reset must follow scan before traffic, begun
  before ``test_mode`` falls (integration notes, scan).

Clock gating
  Each lane's clock gate enable is registered beside the gate and computed a
  cycle early. It is high while the lane has a window in flight or unread,
  a coefficient access, a reset sequence or a store fill, and during scan
  (``SE`` from ``scan_en``). At idle every lane is gated at its root.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - what it does alone
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - clears the core: map queue, search, distributor, merge, registers and
       power controller; lanes 0 to 3 restart, lanes 4 to 7 return to
       unpowered. ``mac_bwm_ready`` falls at once. The bridge reads it
       through a two-flop synchronizer on ``hclk``: an address phase sampled
       from the first ``hclk`` edge after ``rst_n`` falls to the second after
       it rises gets the error response, one sampled at the third edge after
       the rise or later is performed. Words in flight are lost without
       status.
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles
     - clears the AHB bridge. The core keeps its configuration and traffic
       runs on. An access in flight is dropped: the core performs it at most
       once and the bus sees no response for it.
   * - lane ``rst_n``
     - ``clk``
     - ``SEQ_RESET`` cycles (at least 4)
     - driven by the power controller; clears the lane's control, empties its
       sets and starts the store fill

Both port resets are asserted asynchronously and released through a
two-flop reset synchronizer in each clock domain that they clear, so a pulse
of any length is seen in both domains and the minimum lengths cover the
release. ``test_mode`` bypasses the synchronizers. Datapath registers carry no
reset; control registers use a synchronous reset, taken from a registered
copy of one synchronizer's output, so that no register samples a reset's
asynchronous assertion together with other logic. The bridge's core side is
cleared by either port reset, each through such a copy. A core reset can
pass between two ``hclk`` edges, so the fabric side's request toggle cannot
be relied on to move during it: the fabric reset alone clears the toggle,
the core side's synchronizer of the toggle is not reset, and while in reset
the core side takes the toggle that it sees as already answered. An access
held from before a core or fabric reset is therefore never performed after
it, at any ``hclk`` frequency.

AHB access
----------

The bridge is an AHB-Lite slave on ``hclk`` that takes single 32-bit accesses
(``HSIZE`` word). A request passes to the core by a toggle handshake through
``mlse_sync``, with the address and data held stable while it crosses, and the
core's answer returns the same way. A transfer takes about four ``hclk``
cycles of wait states plus the register's own wait. ``HREADYOUT`` is high in
reset and whenever no transfer of the bridge is in its data phase, so an
IDLE or BUSY transfer with ``HSEL`` high gets a zero-wait OKAY at any time.
Another size, an unmapped address or a core in reset gives the two-cycle
error response.

The fabric reset synchronizer releases the bridge at the second ``hclk`` edge
after ``hresetn`` rises, the first edge at which a master reset by the same
``hresetn`` can present a transfer. An address phase sampled at that edge or
later is performed, with wait states until the bridge's core side is out of
reset too. One sampled at an earlier edge, the first after ``hresetn`` rises
or one in reset, gets the two-cycle error response. This holds when the core
is out of reset by then: the core reset's bound (resets) applies as well, so
when both resets are released together the later of the two bounds holds.

Port budgets
------------

The top's port budgets are the specification's: 430 ps on the samples, 390 ps
in and out on the MAC links and 1.25 ns in and out on AHB-Lite, counted from
the mean clock arrival at the registers, with ``BUFx4_ASAP7_75t_R`` drivers and
10 fF loads. ``vdd_sw_good`` is asynchronous and ``vdd_sw_req`` leaves a
register; both are bounded to one core period.

Every path between the top and a lane runs between a spine register and a
lane edge register, so a lane budget is the share of one period that the top
side of such a path takes. Of the 964.5 ps, 30 ps are setup uncertainty,
leaving 934.5 ps. The top side of an input path is the spine register's
clock-to-output (about 85 ps at the slow corner), one column of buffered
route (125 to 150 um, about 120 ps) and about 40 ps of skew between the two
trees, about 250 ps in all. The lane side is its port buffer, the route to the
edge register and setup, 70 to 100 ps. The output side is about 135 ps in the
lane and 220 ps in the top (route, clamp, setup and skew). Giving the outside
580 ps leaves the lane 354.5 ps on each side, so both sides keep 2.3 to 4
times their estimate.

.. list-table::
   :header-rows: 1

   * - lane ports
     - mode
     - budget
   * - every input and output
     - ``func``
     - 580 ps max, 0 min, from the mean clock arrival
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 3,000 ps (the top's 2,000 ps scan budget and up to 1,000 ps of route
       from the south edge)

Numbers the testbench checks
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - decided bits a cycle, densest legal 50G map
     - 48
   * - decided bits a cycle, 25G
     - 24
   * - LMS loop latency
     - 8 cycles
   * - store fill after a lane reset
     - 256 cycles
   * - coefficient access wait in a busy lane
     - at most 5 core cycles in the lane
   * - wait states of a coefficient access, lane to bus
     - at most 24 ``hclk`` cycles
   * - ``mac_bwm_ready`` after ``rst_n`` falls
     - low in the same cycle
   * - frame length, for the frame rule and the lowering of the end reference
     - 6,220,800 symbols (50G), 3,110,400 (25G)
   * - gap, end reference of the previous entry
     - start + length + 128
   * - windows in flight a lane (``W``)
     - 5, the fifth newest window finished
   * - sample slots a lane
     - 28
   * - first-slot lead of a detector (condition 4)
     - 20 cycles
   * - command spacing in a lane
     - at least 3 cycles
   * - decision entries a lane
     - 26
   * - coefficient sets a lane
     - 6, lowest-numbered empty set first
   * - write-back cycle of a set
     - ``B = X + 1``, the write-back itself in ``B``, or in ``X`` when a row
       read takes ``B``
   * - row read of a window that takes an empty set
     - cycle ``a(0) + 2``
   * - order queue
     - 100 places, order room while fewer than 96 records are held, judged
       at a burst's first window

Sizes and margins
-----------------

The figures below are those of the layouts of route-lane-03 and
route-top-14.

Lane
  The core is sized so that the synthesized cells, the taps and the two
  SRAMs fill 54% of it. With 63,152 synthesized cells that gives a core of
  147.312 x 147.42 um and, with the margins of the grid and the pins, a die
  of 149.472 x 150.66 um (22,519 um2). Scan, the clock tree and repair then
  bring the routed lane to 63.0%. ``TAPS`` is 3, the value that comes nearest
  to the planned size; the planned 26,000 cells a lane were corrected to
  61,000 once the lane's four datapaths and its sample buffer of two windows
  were counted.

Channels
  Lanes stand at a pitch of the lane width plus 10 um, rounded to the site
  width (0.432 um): 159.408 um, which leaves channels of 9.936 um against
  the limit of 12 um.

Spine
  The spine carries the 289-bit broadcast and eight 64-bit decision buses,
  801 bits, on M2, M4 and M6, which give 62.4 tracks a micron together. The
  buses may take a third of them, the rest being left to the spine's logic,
  so the spine is 801 / (62.4 / 3) = 38.5 um, rounded up to whole rows:
  38.88 um. The die is then 638.064 x 351.0 um (223,960 um2) with margins of
  5.184 um and 5.4 um.

IR drop
  The limit is 3% of the supply on each rail at 1.25 times the workload's
  peak power, 2.4% at the workload itself. The top takes 2.1% and each lane
  0.3%, since a lane is fed at its M6 pins by the top's M7 straps every
  5.4 um and its own grid is short; the whole of both levels is checked by
  scaling each level's drop by 1.25.

Hold margin
  Hold repair in the lane keeps 10 ps, because hold inside a lane reads up
  to 6 ps worse in flat timing across the hierarchy than with the lane's
  own parasitics. The top keeps 5 ps.
