Wildspitze-MLSE verification
============================

The top level is verified by a self-checking testbench of ``mlse_top`` that
drives the ports as the ADC deserializer, the MAC, the board load switch and
software would, and compares every word at ``mac_dec_*`` with a reference
model. The model is written from the specification and the interface
document alone. It observes the ports in every core cycle and never looks
inside the DUT.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/mlse_model_pkg.sv``
     - reference model and scoreboard
   * - ``tb/mlse_tb_pkg.sv``
     - ONU precoder, channel, quantizer, map builder, AHB-Lite master, MAC
       and deserializer drivers, board load switch, monitors
   * - ``tb/mlse_top_if.sv``
     - the ports of ``mlse_top`` as one interface
   * - ``tb/mlse_top_dut.svh``
     - the instance of ``mlse_top`` that every bench of the top uses
   * - ``tb/mlse_top_tb.sv``
     - main bench, top ``mlse_top_tb``, twelve runs
   * - ``tb/mlse_top_extra_tb.sv``
     - extra bench, top ``mlse_top_extra_tb``, eight runs
   * - ``tb/mlse_lane_model_pkg.sv``
     - the lane as its ports show it, cycle by cycle, for the lane bench
   * - ``tb/mlse_lane_tb.sv``
     - lane bench, top ``mlse_lane_tb``, eleven runs, one lane alone; the own
       bench of the lane's sign-off
   * - ``tb/mlse_map_study.sv``
     - the reference model alone on a file of bandwidth maps
   * - ``tb/fakeram_256x64.sv``
     - behavioural model of the SRAM macro
   * - ``tests/bench.sh``
     - builds both benches in Verilator and runs each run
   * - ``tests/random_start.sh``
     - runs ``resets`` and ``crossing`` from a random initial state
   * - ``tests/legal_maps.py``
     - draws random legal bandwidth maps and writes map files
   * - ``tests/cases/*.map``
     - map files for the ``map_file`` run and for ``rate25`` and
       ``offsets``, written by ``tests/legal_maps.py`` or, for the review
       cases, from the review table
   * - ``tests/map_study.sh``
     - builds ``tb/mlse_map_study.sv`` with the model of the working tree or
       of a git revision and runs it on a map file
   * - ``tests/map_bench.sh``
     - runs ``map_file`` on every map of a map file
   * - ``tests/ideal_coefficients.py``
     - fixed coefficient rows for the testbench's ONU channels

A run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The bench reads ``+period_ns`` for the core clock, drives
``hclk`` at 2.5 ns with an offset of 0.377 ns, and stops any run that passes
20,000 core cycles (``+watchdog_cycles``). ``+seed`` changes the stimulus and
``+verbose`` prints the model's map entries, window assignments and the
bench's steps. ``tests/bench.sh`` builds in ``build/bench`` unless
``BENCH_BUILD`` names another folder, compiles with four jobs unless
``BENCH_JOBS`` gives another number, reads the RTL from ``rtl`` unless
``BENCH_RTL`` names a changed copy, reads the model from
``tb/mlse_model_pkg.sv`` unless ``BENCH_MODEL`` names another, prints each
run's result, time and figures, and exits with an error when a run does not
pass. A run named after a map file in ``tests/cases`` (for example
``map50_s1_034``) is ``map_file`` on that file. The twelve main runs must
take less than 40 s together.

Every run starts with both port resets at their minimum length, asserted
together at time zero. The model judges no output until ``rst_n`` has been
low at four clock edges, and the design's assertions are held off until
four cycles after ``rst_n`` first rises, because the units take the core
reset through registers and a random start leaves them unknown until then.

Each ONU has its own channel (amplitude 7 to 9 LSB per NRZ level, a
precursor and a second postcursor below one LSB) and the receiver adds noise
of 1 LSB standard deviation from a seeded generator, so every lane adapts.
Preambles are 40 symbols of data zero, and the four profiles use delimiters
that differ from any shift by a zero preamble in at least 15 bits. The
tolerance is 3 in every profile.

Reference model
---------------

The model keeps the sample stream of the frame and takes every map entry
that is accepted by ``mac_bwm_valid`` and ``mac_bwm_ready``. It applies the
scheduler rules, the delimiter search, the window cut and geometry, and the
distributor's readiness rule with its own copy of every lane's schedule. For
each assigned window it runs the four detectors in pair terms (equalizer with
three taps, gain, saturation, branch metrics, modulo add-compare-select,
traceback, head bit) with the sign-error LMS of the specification, on
working copies with four fraction bits, and it
keeps each lane's coefficient sets and SRAM rows, so that the coefficients of
every window and every indirect read are predicted. The merge is modelled by
its output: precoding undo, lost windows as zero bits, and packing into words.

Output words are compared in order, field by field, but not at an exact
cycle. Register reads are compared with the values written, counters and
the sticky status bits with the model's own counts when the port is quiet,
and indirect reads with the predicted SRAM row.

When the model finds no lane for a window, it prints ``MODEL NOTE`` with the
window and, for every lane of the mode, each readiness condition that fails
and by how many cycles (``third newest window running`` for condition 3,
``first slot`` and ``last slots`` of a detector of the second newest window
for the two checks of condition 4, ``decision buffer`` and ``no free set``
for conditions 5 and 6).
Every log ends with the number of windows assigned, lost and dropped, the
windows per lane and the largest occupancy of the order queue.

After a loss of ``vdd_sw_good`` the instant at which the DUT stops using
lanes 4 to 7 is open. The bursts then in flight, and those accepted in the
next 64 cycles, are checked by properties only: the bit count, first, last
and ONU of every word, status 0 or 1, bits equal to the sent data in a good
word and equal to the sent data or zero in a word marked lost. That run uses
a clean channel without noise, so every decided bit equals the sent bit.
Later bursts are compared exactly again.

Readings of the specification
-----------------------------

The model takes these readings where the documents leave a choice.

.. list-table::
   :header-rows: 1

   * - item
     - reading
   * - ``G`` in the detector start
     - ``E(0) + 1`` of the previous window of the lane, any ONU
   * - set free at a cycle ``X``
     - every detector of the last window using the set has ``s(r) <= X``,
       and ``E(0) + 1 <= X``
   * - rotation after a change from 50G to 25G
     - the lanes after the last taker in increasing order, lanes 4 to 7
       skipped, so lane 0 follows any of lanes 4 to 7
   * - frame symbol count at acceptance
     - 48 times the valid words of the frame up to and including the
       acceptance cycle; tests keep four words of margin on the lead rule
   * - records in the order queue
     - one for each status word, from the cycle in which its status is
       known, and one for each window that is not dropped, assigned or not,
       from the cycle in which it is given out
   * - a window dropped for a full order queue
     - the rotation does not move; the burst's later words are checked for
       their shape only (ONU, first flag, status 0 or 1, no more bits than
       the payload), and the burst ends at its last word or at the next word
       with ``mac_dec_first``, since the merge may never see its last window
   * - status word of a rejected entry or a missed delimiter
     - in the order of the map entries, after the words of the bursts before
       it
   * - data bits of a status word
     - not compared
   * - ``CNT_BURSTS``
     - bursts whose last word has left, status words not counted
   * - ``CNT_LOST`` after a rail loss
     - between the windows the model loses and that number plus the windows
       seen lost in property-checked words
   * - STATUS bits 2 to 6
     - sticky until ``CTRL.CLEAR``
   * - COEF_DEFAULT of lanes 0 to 3
     - the reset value, since their store fills right after the core reset;
       lanes 4 to 7 fill with the value at the 50G request
   * - the core's release from ``rst_n``
     - the core takes its first inputs on the fourth ``clk`` edge after
       ``rst_n`` rises, after the two flops of the reset synchronizer and
       the registered copy of its output; a frame sync before that is not
       seen, and without one the frame count starts with the first valid
       word that the core takes

Merge timing
~~~~~~~~~~~~

The release of decision-buffer entries (condition 5 of the readiness rule)
and the departure of a record from the order queue depend on the cycle at
which the merge asks for an entry, which the specification does not fix.
The model therefore runs two merges. The faster one asks one entry a cycle
from the cycle after it sees ``stat_done``, frees each entry as it asks, and
lets a record go with the window's last request. The slower one starts four
cycles later, keeps to 48 bits a cycle plus one cycle at the end of each
burst, and frees the entries and the record at the window's end. The model
follows the faster merge. Where the two differ on a lane's readiness or on a
full order queue, it prints ``MODEL NOTE`` with the window, and a mismatch
in such a window is reported as a choice that the merge's timing decides.

Densest legal maps
------------------

By the lane demand of the specification, ``48 (P/8 + 12n) / (P + 128)`` lanes
for payloads of ``P`` symbols in ``n`` windows at the minimum gap, the
densest legal map has payloads of ``512k + 1`` symbols at the minimum gap,
and the demand grows with ``k`` (6.6, 6.8, 6.9 and 7.05 lanes for ``k`` = 1,
2, 3 and 8, towards 7.1). The one-symbol window at the end of such a
payload is also the case in which a lane holds three windows (see below). The
``workload`` run offers 48 payloads of 4,097 symbols (``k`` = 8) in 50G, and
``rate25`` 8 of them in 25G. Each payload and its gap span 88 words and one
symbol, so the payload start visits a new offset of a word with each burst.
Both runs print their figure and fail below 48 (24) decided bits a cycle.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - what it does and checks
     - covers
   * - ``workload``
     - main
     - the densest legal 50G map, 48 payloads of 4,097 symbols at the
       minimum gap, three ONUs in turn; exact words; indirect reads of
       adapted rows afterwards; prints ``decided_bits_per_cycle`` and
       ``cycles``, fails below 48
     - DR-01, DR-02, DR-04, DR-12, activity for power
   * - ``rate25``
     - main
     - the densest legal 25G map, 8 payloads of 4,097 symbols at the minimum
       gap, two ONUs in turn; prints ``decided_bits_per_cycle_25g``, fails
       below 24; then the map ``map25_s1_295``, which fails as ``map_file``
       does
     - DR-02, DR-12, the sample buffer of 26 slots
   * - ``idle``
     - main
     - port up in 50G, four frames of noise and no entries; no word, counters
       at 0
     - idle power run
   * - ``modes``
     - main
     - 25G traffic, 50G request with an access to lane 5 during its start
       (error), 50G traffic, 25G request with bursts in flight and the map
       held closed, 25G traffic
     - DR-07, DR-08, DR-09
   * - ``resets``
     - main
     - ``rst_n`` alone in 50G traffic with a map entry and a read waiting in
       the first cycle after it, released so that the core's last edge in
       reset takes a valid word; the new line starts with no frame sync at
       the first valid word that the core takes, and its burst is found only
       at that count; then ``hresetn`` alone during 25G traffic with a read
       in flight and one in the first cycle after it; registers kept
     - DR-10, the reset table of the specification
   * - ``crossing``
     - main
     - ``hresetn``, ``rst_n`` and both at their minimum length in each of ten
       ``hclk`` cycles of a register write, after random idle time; the first
       access after the reset, the written register is old or new, then
       traffic
     - reset lengths, the AHB crossing
   * - ``map``
     - main
     - a 50G map of six payloads of one ONU whose row in lane 6 has a gain
       of 0, so that the words show which windows lane 6 took (it takes a
       full window while the one before still runs, and a later one once
       that window's slots are free); delimiter errors at the tolerance and
       beyond it, length 0, a gap of 127 and of exactly 128, a late entry, a
       new frame, profile 2, and a core reset at, before and after the
       acceptance edge of an entry
     - scheduler rules, lane choice, DR-10
   * - ``offsets``
     - main
     - payload starts at all 48 offsets of a word, delimiters 1 to 8 symbols
       off their nominal start, one-symbol last windows followed by a new ONU
       at the minimum gap, the four cases of last delimiter symbol and first
       data bit; then, after a port reset, 24 payloads of 2,048 symbols, each
       of its own ONU, at a noise of 5 LSB with a delimiter tolerance of 9,
       compared word for word (prints ``noisy_decision_errors``); then the
       maps ``map50_long4097_s1_044`` and ``map50_s1_034``; then, after a
       port reset, 48 one-window payloads of ONUs of their own on a clean
       line without noise, in which sample 44 of every word decides a bit by
       a margin of 1 LSB (below)
     - DR-01, DR-03, equalizer, metrics and LMS of every detector, the
       sample buffer of 26 slots and its read ports
   * - ``coefficients``
     - main
     - reads and writes of rows in all eight busy lanes, at most 24 wait
       states, rows of two ONUs that differ only in the top address bit, a burst decoded with a written row whose outer taps differ
       from the default, lane 5 in 25G answered with an error; then a
       ``COEF_DEFAULT`` with centre tap 2047, gain 63 and all four levels
       between -249 and -243, a new 50G entry, and twelve bursts of
       new ONUs through a channel of twice the usual amplitude, one of them on
       a steady line, with the adapted levels read back; then, after a port
       reset, the ``clean50`` map and check; then 48 one-window payloads of
       seven ONUs in turn, which make every lane replace a set at each window
       from its third and then bring back the two ONUs that its sets hold,
       with the rows of the first ONU each lane replaced and of the two it
       holds read back
     - DR-05, DR-08, saturation of the equalizer and of the levels, LMS
       precision, coefficient sets and their write-back
   * - ``rail``
     - main
     - ``vdd_sw_good`` lost in 50G traffic while partial last windows are in
       flight, 50G bursts on lanes 0 to 3 with lost windows marked and later
       windows in their places, a 2,048-symbol burst followed by 16 bursts of
       49 symbols of new ONUs that find no free coefficient set and are lost
       while the merge waits for the long burst, so that lost bits fill its
       output buffer, a 50G request that brings lanes 4 to 7 back
       once the rail is good, with traffic, 25G traffic, a 50G request on a
       rail that never comes good (timeout, SEQ_ERROR)
     - DR-06
   * - ``capacity``
     - main
     - a 512-symbol payload followed by 48 one-symbol payloads, then one
       followed by 24 payloads of 16 symbols, then a 4,097-symbol payload
       followed by 48 one-symbol payloads of nine ONUs in turn, all at the
       minimum gap, 50G; fails if the order queue holds fewer than 36
       records with the faster merge, or if a window is lost or dropped
     - decision buffer, order queue of 48 records, coefficient sets
   * - ``scan``
     - main
     - test mode in 50G with the rail on: a 4,097-symbol burst decoded and
       coefficient reads of lanes 4 to 7 before the shift, ``vdd_sw_req``
       steady at every edge, four random loads with a capture cycle each,
       both port resets in test mode, then a new 50G entry and a 4,097 and a
       1,025-symbol burst compared word for word; the design's assertions
       and the model's output checks are held off from the first shift cycle
       until the reset has reached the lanes
     - scan and the rail
   * - ``odd50``, ``odd25``
     - extra
     - payloads of 512k + 1 symbols (k = 1, 2, 3 and 8; 8, 6, 16 and 4 of
       them in 50G, 4, 4, 3 and 2 in 25G), two ONUs in turn, at the minimum
       gap; fails if any window is lost
     - DR-02
   * - ``long25``
     - extra
     - 4,096-symbol bursts of two ONUs in turn at the minimum gap in 25G; fails
       if any window is lost
     - DR-01
   * - ``capacity25``
     - extra
     - the ``capacity`` run in 25G with 16 short payloads after each long one
     - decision buffer
   * - ``clean50``
     - extra
     - 18 payloads of 4,097 symbols of ONUs 3, 7 and 131 in turn at the
       minimum gap in 50G, on the ONUs' own channels without noise; fails on
       any decision error in a window after the first of its ONU in its lane;
       prints ``clean_decision_errors`` and
       ``clean_errors_after_first_window``
     - LMS precision
   * - ``noisy50``
     - extra
     - 12 payloads of 2,048 symbols of ONUs 3, 7 and 131 at the minimum gap
       in 50G at a noise of 4 LSB, so that many decisions lie near a
       threshold and a small arithmetic error in a detector changes words;
       prints ``noisy_decision_errors``
     - equalizer, metrics and LMS of every detector
   * - ``held_write``
     - extra
     - a row with a gain of 0 written to an ONU that lane 0 holds in a set
       and to one that it does not, on a clean line, in 50G and again in 25G
       on the sets kept through the change; the held row reads back as
       written, its next window decides without error, and after the set's
       write-back it reads a gain of 32; the other row is used by its next
       window, which decides more than 64 bits wrongly
     - coefficient access against the sets, release 1.0 weakness
   * - ``map_file``
     - extra
     - the map of ``+map=FILE``, a file of ``tests/cases``; fails if the model
       loses or drops a window or the design marks a word lost
     - legal maps that mix short and long payloads, the sample buffer of 26
       slots, review cases RV-1 to RV-3

Lane bench
----------

The lane bench drives one ``mlse_lane`` as the distributor, the merge and the
coefficient registers of the top would, and compares every output of the lane
with the lane model (``tb/mlse_lane_model_pkg.sv``) in every cycle. The model
follows the specification's lane timing and the lane output timing of the
interface document. It keeps the input registers, the window records with
their detector starts and ends, both coefficient sets, the SRAM rows, the
decision ring with its head bits, the indirect access and the store fill. It
runs the detectors of ``tb/mlse_model_pkg.sv`` on the words that each window
received, from the set as it stands in the detector's start cycle, and fails
a run when a detector starts in another cycle than the specification's
formula gives. The model keeps a mask of the output bits that a reset, the
fill, a write or a read defines, and bits outside it, such as ``coef_rdata``
before the first read, are not compared. Nothing is compared before the first
reset has been sampled, so the runs also hold from a random start. Built with
random initial values, every run passes from three random starts and from all
ones (run record mutants-05).

The bench issues each window in the first cycle in which the readiness rule
(conditions 2 to 6) lets it in, and reads a window's entries one a cycle, or
slower where a run says so, from the cycle after its ``stat_done``. The line
is a 1+D line of 8 LSB per level (16 in ``saturation``), 48 samples a word
in every cycle (50G) or every other cycle (25G), with a small post-cursor and
uniform noise where a run adds them. Each run starts with ``rst_n`` low for six cycles and stops
after 30,000 cycles. ``+seed`` changes the line and ``+verbose`` prints the
commands and the detector starts.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - aimed at
   * - ``workload``
     - 48 full windows at 50G back to back, each of a new ONU from the whole
       range, on a line with noise of 6 LSB and a post-cursor, so every
       detector runs and adapts; prints ``cycles``
     - activity for power, sets replaced at every window
   * - ``rate25``
     - full windows at 25G, ten of one ONU, then eight of two ONUs in turn
     - the word rate of 25G, one set over many windows
   * - ``in_flight``
     - full windows with a one-symbol window behind each, then full,
       one-symbol and 200-symbol windows of three ONUs; fails unless the rule
       held a command back
     - three windows in flight, conditions 3, 4 and 6
   * - ``sets``
     - two ONUs in turn, three ONUs in turn, one ONU over eight full
       windows, with reads and writes of idle rows and reads of live rows
       before and between them
     - set choice, prefetch, write-back, reads of live rows
   * - ``access``
     - 60 accesses two cycles apart during traffic, twelve in the cycle of a
       window command, and sixteen back to back, of which those made during
       an access are ignored
     - the access beside the swap, ignored requests
   * - ``offsets``
     - one-symbol windows at every offset 0 to 47, then windows of 2 to 60
       and of 61 to 130 symbols at every offset, then three rounds of
       16-symbol and one-symbol windows in turn, moved by one entry between
       rounds, so that every entry takes a one-symbol window after one whose
       four parts were written
     - window geometry, entry strides, bits beyond a sub-window, entries
       cleared on read
   * - ``read_ahead``
     - windows whose entries are read six cycles after their command, among
       windows read after ``stat_done``
     - entries read ahead, parts written after the read
   * - ``resets``
     - resets of four and five cycles in traffic, in the fill and after an
       access, with a new ``COEF_DEFAULT``, and a slower merge
     - the fill, resets in traffic, the first cycles after a reset
   * - ``noisy``
     - 48 windows of random length, offset and ONU (four ONUs, two above
       127) on a line with noise of 10 LSB and a post-cursor, so that many
       decisions lie near a threshold, with a random merge pace; the four
       adapted rows read back after their write-back
     - equalizer, metrics and LMS of every detector, the SRAM address
   * - ``clean``
     - 24 windows of random length at 25G on a clean line, with idle gaps
     - clean decisions, the idle lane
   * - ``saturation``
     - after a reset with a ``COEF_DEFAULT`` of centre tap 2047, gain 63 and
       levels near -249, and again near +249, ten windows of new ONUs on a
       line of twice the amplitude, with the adapted rows read back
     - saturation of the equalizer and of the levels

Decisions at a near tie
-----------------------

On a clean line a detector corrects a change of a few LSB in one sample,
because the nearest other path differs from the sent one by a full step of
16 LSB in two samples. The last phase of ``offsets`` therefore sets the line
symbol of sample 44 of every word to 1 and lowers that sample and the next by
4 and 11 LSB. With the default row the path that clears the symbol is then
1 LSB from a tie, and a loss of 4 LSB in either sample flips the decided bit.
Sample 44 then has bit 2 set. Every payload has an ONU of its own, so that
each window adapts from the default row, and the window lengths of 512, 464
and 416 symbols move each lane's slot base from window to window. The phase
catches the top's mutant of bit 2 of sample 44 of slot 3 at detector 3 in
lane 7 (run record mutants-06). Whether every slot and read port meets such
a sample was not worked out.

Coefficient writes to a held ONU
--------------------------------

In release 1.0 a coefficient set keeps its ONU until a window of another ONU
takes it, and a software access addresses only the SRAM row. A write to an
ONU that the lane holds in a set is read back as written but is not used by
the ONU's next window in that lane, and the set's write-back overwrites it
when another ONU takes the set. A write to an ONU that neither set holds is
used by its next window. The ``held_write`` run shows both in 50G and in 25G
on the sets that lane 0 keeps through the change, and the model predicts the
same (run record coef-write-01). The run checks the words against the model,
the gain read back, and the decision errors of lane 0's window in the
model, which tell the written row (a gain of 0, more than 64 errors) from the
set's row (none on a clean line).

Windows lost by the readiness rule
----------------------------------

The model applies the readiness rule as the specification states it, so a
run in which the rule itself finds no lane for a window fails its own check
whatever the DUT does. With the stimulus of the benches the rule loses no
window, except in ``rail``, where the 50G bursts after the loss of
``vdd_sw_good`` have only lanes 0 to 3, and in the review cases RV-1 and RV-3:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - lost by the rule
   * - ``workload``
     - 432
     - 0
   * - ``rate25``
     - 72
     - 0
   * - ``odd50``
     - 134
     - 0
   * - ``odd25``
     - 50
     - 0
   * - ``long25``
     - 48
     - 0
   * - ``clean50``
     - 162
     - 0
   * - ``resets``
     - 16
     - 0
   * - ``rail``
     - 95
     - 12
   * - ``map50_long4097_s1_044``
     - 44
     - 0
   * - ``map50_s1_034``
     - 94
     - 0
   * - ``map25_s1_295``
     - 123
     - 0
   * - ``review25_three_in_flight``
     - 21
     - 1
   * - ``review50_new_onus``
     - 32
     - 1
   * - ``dense50_513_offset0``
     - 80
     - 1
   * - ``dense25_513_offset5``
     - 80
     - 1

The three map cases of the sign-off's extra bench also run inside
``rate25`` and ``offsets``, and the ``clean50`` map inside ``coefficients``,
with the same windows, because a release counts the main bench alone.

The two review cases and the two runs of 40 payloads of 513 symbols at the
minimum gap (one ONU, first start at word offset 0 in 50G and 5 in 25G) lose
a window. They run in ``make review-misses``, which fails, and are listed
misses; they stay out of the sign-off's bench, whose mutant check stops on a
run that fails with no mutant on. All four break the map condition of the
integration notes. At word offsets 3 and 4 in 25G the design loses a window
of the same run where the model, whose prediction of the decision buffer is
marked doubtful there, loses none.

The sample buffer holds 26 word slots, the words of two full windows, so
condition 4 checks only the second newest window, and no word index of that
check can fall below the detector's first word. The earlier reading of an
index below 0 (checked as word 0, with the windows that a skipped check would
place differently counted by the model) therefore no longer exists.

The map cases of ``tests/cases`` come from the random legal maps of
``tests/legal_maps.py``, 40 payloads each at the minimum gap, half of them
short (1 to 192 symbols) and half long (193 to 4,608), with ONUs drawn from
16. Each case lost windows with 13 slots and loses none with 26. On the
design of 13 slots they fail with the model and the design in agreement word
for word, for example ``model: 6 windows lost`` and ``design: 67 words
marked lost`` on ``map50_s1_034``. ``map50_long4097_s1_044`` holds four
payloads of 4,097 symbols among short ones and lost three windows, two of
them of the long payloads. ``tests/map_study.sh`` runs the model alone on
300 such maps in each mode. With 26 slots no map loses a window, with the
13 slots of revision ae01398 nearly every map does. The figures are in the
run record maps-01.

A payload of ``512k + 1`` symbols leaves a one-symbol window between two
full windows. The lane that takes it can then hold three windows: the full
window whose detectors run, the one-symbol window and the next full window.
Condition 3 still limits a lane to three windows in flight, and with two
coefficient sets a lane cannot hold three windows of three ONUs. The review
cases RV-1 (25G, every lane holding a late full window and two one-symbol
windows) and RV-3 (50G, a new ONU in every burst) lose one window each in
the model and in the design, and their ``map_file`` runs fail as listed
misses. RV-2 (50G, one 512-symbol payload and fourteen one-symbol payloads,
twelve times) loses none and holds at most the records given below.

With the faster merge the order queue holds at most 44 records (in
``review50_order_queue``, where the slower merge reaches 45), 38 in
``capacity`` (42 with the slower merge) and at most 23 in every other run.
The specification's limit of 48 records covers this. On a copy
of the RTL with the earlier queue (36 places, limit 32), ``capacity``
fails: six one-symbol windows behind the full window come out with status 1,
``STATUS.WINDOW_LOST`` is set and ``CNT_LOST`` reads 6, where the model
expects none lost.

Resets from a random start
--------------------------

``tests/random_start.sh`` builds the main bench with Verilator's
``--x-initial unique`` and ``--x-assign unique`` and runs ``resets`` and
``crossing`` with ``+verilator+rand+reset+2`` for seeds 1 to 5
(``+verilator+seed`` and ``+seed``). Every register, memory word and bench
variable without an initial value then starts from a random value, so the
first reset of each run, both port resets together at their minimum length,
meets a random state. ``crossing`` then applies each reset alone and both
together at the minimum length in each of ten ``hclk`` cycles of a register
write, and ``resets`` each reset alone in traffic. The script builds in
``build/random_start`` and exits with an error when a run fails.

All ten runs pass. On a copy of the RTL whose burst counter has lost its
reset, the six runs of seeds 1 to 3 fail (``CNT_BURSTS`` reads 0x91C1 where
the model expects 1), and the same build passes from a zero start. A copy
with one stage of every reset synchronizer removed, and one whose first
stage keeps no reset, pass all six runs. These faults move the release of a
reset by one cycle, and the ports do not fix the cycle in which the core
leaves reset.

Coverage
--------

The sign-off command's coverage check counts the lines and branches of the
RTL reached by all runs of both benches. At the top it counts every module,
and at the lane only the lane's modules. The lane's own bench is the lane
bench, and the top's two benches are its extra benches. A release counts the
own bench alone, which reaches 99.0% of the lane's lines and 96.5% of its
branches, against 100% and 97.7% with the extra benches (run record
mutants-05). Both levels were above the 90% bar before the tests of this round, and the
saturation part of ``coefficients`` adds the equalizer's saturation and the
level saturation branches.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - top
     - 97.7% (2,436 of 2,493)
     - 95.2% (913 of 959)
     - 97.9% (2,441 of 2,493)
     - 96.0% (921 of 959)
   * - lane
     - 98.2% (775 of 789)
     - 95.8% (296 of 309)
     - 98.7% (779 of 789)
     - 98.1% (303 of 309)

After the sample buffer of 26 slots, the LMS working copies and the runs
``clean50``, ``noisy50``, ``map_file`` and ``windows``, a copy of the RTL in
its state before its own sign-off reached 98.1% of lines (2,415 of 2,461) and
95.7% of branches (899 of 939) at the top, and 99.4% (791 of 796) and 97.1%
(302 of 311) at the lane (``signoff run ... --only bench,coverage``, run
record mutants-03).

The figures in the table come from ``signoff run ... --only lock,design,bench,coverage``
before and after this round. At the lane the rest is two branches of the
sub-window count, two of the choice of a window record, one case of the
entry count and the level step that moves a level at the top of its range
down again after a step up. At the top it is mostly the timeout and abort
branches of the power controller, the rail cut in the merge, and register
reads that no run makes (``SEQ_RESET``, ``COEF_DEFAULT``). Each run's
``coverage/uncovered.txt`` lists them.

Mutant survivors
----------------

The mutant check draws from the RTL as synthesis reads it, so a survivor may
change a signal that no port shows. Each survivor below has no test, for the
reason given. None of these reasons is proved, except where the top's table
below says so. The lane's rows are those of
the lane's own bench in run record mutants-05. The top's rows of mutants
inside a lane (top 7, 91, 101, 103 and 104) come from the draws of run
record mutants-04, on the sample buffer of 26 slots, and the other top rows
from mutants-08, before it. The lane bench catches lane mutants 0 (bits
beyond a sub-window), 5 (``stat_busy`` of a window read ahead) and 18 (an
entry not cleared on read), which the top's benches miss, because it
compares every bit of ``dec_data`` and ``stat_busy`` in every cycle. Top
survivor 5 of signoff-top-03 (bit 2 of sample 44 of slot 3 at detector 3's
read port in lane 7) is caught by the near-tie phase of ``offsets``
(mutants-06).

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - reason
   * - lane 2
     - the reset of detector 2's pair index never taken
     - Every run loads the index with its first pair, so the reset value is
       never read. The index still drives the survivor write mask while the
       reset clocks the survivors, but every run clears all survivor bits at
       its sixth pair, before any decision leaves.
   * - lane 14, lane 96
     - detector 1's drain counter held above 0, or reset to 4
     - The detector's clock gate then stays open longer. Each register
       behind it has its own enable or is a pipeline stage that every run
       fills before it is read. The specification does not state when a
       detector's clock stops, so this costs power only.
   * - lane 97
     - the reset term of the clock gate of sample slot 25
     - The slot's words carry no reset and every word is written before a
       detector reads it.
   * - top 91
     - lane 5's drain counter never counts down
     - As lanes 14 and 96: detector clock gate held open, power only.
   * - top 101
     - lane 6's ``dec_first`` input register held at 1
     - A head bit is kept only beside the first entry of a window and is
       cleared when that entry is read. The merge reads every first entry
       with ``dec_first`` high and ignores the head bit of later entries.
   * - top 103
     - lane 3's sub-window placement also made at ages other than 2
     - The placement at age 1 is overwritten at age 2 before a detector can
       start (at least four cycles after the command), and later ones repeat
       age 2's inputs, which stay unchanged while the record is the newest.
   * - top 104
     - the set that lane 6 writes back taken from the cycle before the
       write-back
     - The set choice of that cycle differs only where the window's ONU
       reaches the lane with its command, as in column 0 (lanes 0 and 4).
       Lane 6 is in column 2, where the ONU arrives a cycle earlier, so the
       two choices differ only if a set became free in exactly that cycle.
       A copy of the RTL with the change in every lane saw the two choices
       differ only in lanes 0 and 4 over all twelve runs.
   * - top 1
     - the lost flag of the third granule that an item reaches
     - A lost window is cut into 64-bit items, and every window before the
       last of a burst holds 512 bits, so a lost item starts at bit 0, 16 or
       32 of a word and never reaches the third granule. Only an item that
       the rail loss cuts while the merge reads a partial window of lanes 4
       to 7 can reach it. The ``rail`` run cuts partial windows, but its
       loss has not fallen on such an item.
   * - top 16
     - the reset term of the lane clock-gate enables held on
     - Every lane clock then runs in every cycle. This saves no power but
       changes no port, for the reason given for lanes 14 and 96.
   * - top 17
     - the first stage of the core reset synchronizer without its reset
     - The core then leaves a reset one cycle early when the stage held 1.
       The ports do not fix the cycle in which the core leaves reset, since
       a synchronizer may take a cycle more in silicon, and no run can tell
       the difference.
   * - top 25
     - one bit of the early carry mask of the delimiter search inverted
       (position 29)
     - It matters only for a counted hit at position 29 in the early case,
       which no run makes. Not analysed further.
   * - top 6
     - the distributor's choice of a free set ignores which set is pending
     - It changes the set that the distributor's copy expects a window to
       take only while a set load is pending in that lane. A copy with the
       change passes ``workload``, ``rate25``, ``modes``, ``offsets``,
       ``coefficients`` and ``capacity``, whose second part makes the sets
       decide the lane. Open.
   * - top 7
     - the select of lane 4's fill branch held at 1 for the statement that
       ends the fill
     - The changed select is read only inside the branch that it selects,
       where it is 1 anyway, so the mutant is equivalent. A copy in which
       the fill never ends fails nine runs.
   * - top 23
     - bit 3 of the state held at 0 in the compare of the power
       controller's first state
     - A copy written by hand, in which ``UP_FILL`` also takes the first
       state's branch, breaks every 50G entry and fails ten runs, so the
       command's change acts in a way that was not found. Open.
   * - top 28
     - bit 3 of the previous set-free time inverted in the distributor
     - The previous window's free time decides a set's new free time only
       when it is later than the new window's own result, which the
       detector order of one lane makes rare. A copy with the change passes
       the same six runs as top 6. Open.

The top's draw of signoff-top-03, which ``make ci`` draws again, leaves six
survivors once ``offsets`` catches mutant 5. Each was tried by a miter of the
command's mutated netlist with and without that one mutation, in the
smallest scope that the netlist's flip-flops allow, from a reset of the
minimum length and with every other input free (``make mutant-proofs``, run
record proofs-01).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - scope
     - result
   * - 6
     - the distributor's choice of a free set ignores which set is pending
     - spine, lanes cut
     - proved to change no output (induction, 2,378 s)
   * - 7
     - lane 4's fill flag held at 1 in the statement that ends the fill
     - lane 4, SRAMs cut
     - proved to change no output
   * - 17
     - bit 6 of the reset value of the coefficient acknowledge register
     - spine, lanes cut
     - proved to change no output
   * - 23
     - bit 3 of the power controller's state held at 0 in the compare of its
       reset step
     - spine, lanes cut
     - proved to change no output
   * - 24
     - the early-position test of the delimiter search inverted
     - spine, lanes cut
     - proved to change no output
   * - 29
     - bit 3 of the previous set-free time inverted in the distributor
     - spine, lanes cut
     - undecided after 3,300 s; a listed miss

The command's own analysis of survivors does not finish on the top, so
these miters stand in for it. A survivor that is neither caught nor proved
stays a listed miss in the pending list.

Not covered
-----------

A burst inside the store fill after a lane start cannot be made at the
ports, because the map is closed during every start sequence. A window
without a ready lane is covered by the rail run instead. The exact cycle of
a rail loss, of a mode sequence and of output words is not checked. This
bench checks the LMS loop latency only through its effect on the decided bits
and on the adapted rows. The LMS latency test (``make lms-latency``) measures
it on every detector, following the working copies of four fraction bits from
their load half an LSB up (run record lms-01). A full order queue is not reached on purpose by any run,
because the model cannot place it to the cycle. Scan shift, the four-state
run and the power-off behaviour of lanes 4 to 7 are covered by their own
simulations, not by this bench. Back pressure at ``mac_dec_*`` does not
exist and is not tested.

Legal maps are drawn at random only by ``tests/legal_maps.py``, 300 in each
mode for the model alone and 100 in each mode on the design (run record
maps-01). Maps that cross a frame boundary are not drawn.
