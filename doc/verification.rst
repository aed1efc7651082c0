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
     - extra bench, top ``mlse_top_extra_tb``, eleven runs and a
       ``map_file`` run for each map case
   * - ``tb/mlse_lane_model_pkg.sv``
     - the lane as its ports show it, cycle by cycle, for the lane bench
   * - ``tb/mlse_lane_tb.sv``
     - lane bench, top ``mlse_lane_tb``, twelve runs, one lane alone; the own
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
       cases, from the review table. A burst line may give, after the
       delimiter's distance, a number of data ones that end the payload
   * - ``tests/cases/study/*.map``
     - maps of ``tests/study_maps.py`` and of the directed search, with
       delimiters moved up to 8 symbols late or early, some across a frame
       boundary, each of which lost or dropped a window in the model with a
       lane resource or the order queue below its value at the time. The
       folder's ``smaller.txt`` gives the value with which each map that the
       study checks still loses or drops one
   * - ``tests/map_condition.sh``
     - the reference model alone on random and stress maps of each mode and
       on the map cases, failing on any window lost or dropped
       (``make map-condition``)
   * - ``tests/study.sh``, ``tests/study_maps.py``
     - the study of a lane's resources in the model (``make study``, run
       record maps-03)
   * - ``tests/check.sh``
     - the pass and fail lines that the test scripts share
   * - ``tests/map_study.sh``
     - builds ``tb/mlse_map_study.sv`` with the model of the working tree or
       of a git revision and runs it on a map file
   * - ``tests/map_bench.sh``
     - runs ``map_file`` on every map of a map file
   * - ``tests/ideal_coefficients.py``
     - fixed coefficient rows for the testbench's ONU channels

A run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The bench reads ``+period_ns`` for the core clock, drives
``hclk`` at 2.5 ns (``crossing`` also at 10 ns) with an offset of 0.377 ns,
and stops any run that passes 20,000 core cycles (40,000 for ``crossing``,
600,000 for the frame-end runs; ``+watchdog_cycles``).
``+seed`` changes the stimulus and ``+verbose`` prints the model's map
entries, window assignments and the bench's steps. ``tests/bench.sh`` builds
in ``build/bench`` unless ``BENCH_BUILD`` names another folder, compiles with
four jobs unless ``BENCH_JOBS`` gives another number, reads the RTL from
``rtl`` unless ``BENCH_RTL`` names a changed copy, reads the model from
``tb/mlse_model_pkg.sv`` unless ``BENCH_MODEL`` names another, prints each
run's result, time and figures, and exits with an error when a run does not
pass. A run named after a map file in ``tests/cases`` or ``tests/cases/study``
(for example ``map50_s1_034``) is ``map_file`` on that file. The sign-off
command asks for the twelve main runs to take less than 40 s together; they
took 43.1 s in the regression of run record maps-08.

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
every window and every indirect read are predicted. Each detector undoes the
precoding along its own decisions, the first from its own head bit, so the
entries hold data bits. The merge is modelled by its output: those bits as
they are, lost windows as zero bits, and packing into words.

Output words are compared in order, field by field, but not at an exact
cycle. Register reads are compared with the values written, counters and
the sticky status bits with the model's own counts when the port is quiet,
and indirect reads with the predicted SRAM row.

When the model finds no lane for a window, it prints ``MODEL NOTE`` with the
window and, for every lane of the mode, each readiness condition that fails
and by how many cycles (``fifth newest window running`` for condition 3,
``first slot`` and ``last slots`` of a detector of a window in flight for the
two checks of condition 4, ``decision buffer`` and ``no free set`` for
conditions 5 and 6).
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
   * - set empty for a command in cycle ``X``
     - its write-back, in cycle ``max(s(r), E(0) + 1) + 1`` of its last
       window, comes at or before ``X + 1``; until that cycle it holds its
       ONU
   * - rotation after a change from 50G to 25G
     - the lanes after the last taker in increasing order, lanes 4 to 7
       skipped, so lane 0 follows any of lanes 4 to 7
   * - frame symbol count at acceptance
     - 48 times the valid words of the frame up to and including the
       acceptance cycle, one word more than the design counts
       (specification, lead rule), so the model rejects an entry at the
       limit that the design takes; tests keep four words of margin on the
       lead rule
   * - frame length in the map rules
     - that of the mode that the model last read from ``STATUS`` at the
       frame sync or the acceptance
   * - an entry whose search has not begun at a frame sync
     - searched at the positions of its own frame, as the design measures
       them (specification, delimiter search); the ``map`` run drops such
       entries with a core reset and compares no word behind them
   * - records in the order queue
     - one for each status word, from the cycle in which its status is
       known, and one for each window that is not dropped, assigned or not,
       from the cycle in which it is given out
   * - a window dropped for a full order queue
     - the rotation does not move; a burst dropped whole is expected to give
       no word, and the later words of a burst that lost a window this way
       are checked for their shape only (ONU, first flag, status 0 or 1, no
       more bits than the payload) up to its last word
   * - status word of a rejected entry or a missed delimiter
     - in the order of the map entries, after the words of the bursts before
       it
   * - data bits of a status word
     - not compared
   * - ``CNT_BURSTS``
     - bursts whose last word has left, status words not counted
   * - ``CNT_LOST`` after a rail loss
     - between the windows the model loses and that number plus the windows
       seen lost in property-checked words; the design counts each window
       with lost bits once, but the instant of the cut is open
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
which the merge asks for an entry, which rests on the room in the merge's
output buffer (specification, merge). The model keeps no such buffer and
runs two merges. The faster one asks one entry a cycle from the cycle after
it sees ``stat_done``, frees each entry as it asks, and lets a record go with
the window's last request. The slower one starts four
cycles later, keeps to 48 bits a cycle plus one cycle at the end of each
burst, and frees the entries and the record at the window's end. The model
follows the faster merge. Where the two differ on a lane's readiness or on a
full order queue, it prints ``MODEL NOTE`` with the window, and a mismatch
in such a window is reported as a choice that the merge's timing decides.

Densest legal maps
------------------

By the lane demand of the specification, ``48 (P/8 + 12n) / (P + 128)`` lanes
for payloads of ``P`` symbols in ``n`` windows at the minimum gap, the densest
legal map has payloads of ``512k + 1`` symbols at the minimum gap, and the
demand grows with ``k`` (6.6, 6.8, 6.9 and 7.05 lanes for ``k`` = 1, 2, 3 and
8, towards 7.1). The one-symbol window at the end of such a payload lets a
lane hold more windows in flight than full windows alone, which the lane run
``in_flight`` and the review case RV-1 make. The ``workload`` run offers 48
payloads of 4,097 symbols (``k`` = 8) in 50G, and ``rate25`` 8 of them in 25G.
Each payload and its gap span 88 words and one symbol, so the payload start
visits a new offset of a word with each burst. Both runs print their figure
and fail below 48 (24) decided bits a cycle.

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
     - DR-02, DR-12, the sample buffer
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
       in flight and one in the first cycle after it; registers kept; then
       reads and writes of ``SLICE_THRESHOLD`` sampled at the first and the
       second ``hclk`` edge after ``hresetn`` rises, at 400 and 100 MHz,
       while another slave answers outside this slave's data phases: each
       gets the error or is performed, and ``HREADYOUT`` is high with OKAY
       at every edge in reset and outside a data phase
     - DR-10, the reset table of the specification, the bridge's release
   * - ``crossing``
     - main
     - ``hresetn``, ``rst_n`` and both at their minimum length in each of ten
       ``hclk`` cycles of a register write, after random idle time, with
       ``hclk`` at 400 MHz and at 100 MHz; the first access after the reset,
       the written register is old or new, then traffic; then, at 100 MHz,
       ten core resets of the minimum length 0 to 270 cycles after a write
       of another register and of ``PROFILE_TOL``, after which both read
       their reset values
     - reset lengths, the AHB crossing
   * - ``map``
     - main
     - a 50G map of six payloads of one ONU whose row in lane 6 has a gain
       of 0, so that the words show which windows lane 6 took (it takes a
       full window while the one before still runs, and a later one once
       that window's slots are free); delimiter errors at the tolerance and
       beyond it, length 0, a gap of 127 and of exactly 128, a late entry, a
       new frame, profile 2; then an entry whose start plus length plus 128
       lies 40,000 symbols into the next frame, and after the frame sync
       entries that start at 39,999 (rejected) and 40,000 (accepted), at
       the frame length (rejected) and one symbol before it (accepted), each
       outcome read from ``CNT_REJECT``; then a core reset at, before and
       after the acceptance edge of an entry
     - scheduler rules, RV-6, lane choice, DR-10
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
       a margin of 1 LSB (below); last, after a port reset, one-symbol
       payloads on lanes 0 to 6 and a 64-symbol payload at offset 29 on lane
       7, whose detector 3 reads a near tie on sample 36 of the word in slot
       1
     - DR-01, DR-03, equalizer, metrics and LMS of every detector, the
       sample buffer and its read ports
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
       windows in their places, a 2,048-symbol burst followed by 24 bursts of
       49 symbols of new ONUs that find no free coefficient set and are lost
       while the merge waits for the long burst, so that lost bits fill its
       output buffer, a 50G request that brings lanes 4 to 7 back
       once the rail is good, with traffic; then 16 one-window bursts of
       488 symbols ending in eight ones, with the rail lost at up to four
       points until one loss falls while the merge reads a window of lanes
       4 to 7 after its first item (below), the rail brought back after each;
       25G traffic, a 50G request on a rail that never comes good (timeout,
       SEQ_ERROR); then, each from a port reset, the rail lost 3 cycles
       before, at and 8 cycles after the ``stat_done`` of lane 6's third
       window in 50G bursts of 4,096 symbols (cycle 354 after the frame
       sync), after which ``CNT_LOST`` equals the windows whose bits leave
       marked lost
     - DR-06, ``CNT_LOST``
   * - ``capacity``
     - main
     - a 512-symbol payload followed by 48 one-symbol payloads, then one
       followed by 24 payloads of 16 symbols, then a 4,097-symbol payload
       followed by 48 one-symbol payloads of nine ONUs in turn, all at the
       minimum gap, 50G; then, once the rotation gives lane 5 the last full
       window of a 4,097-symbol payload, 30 one-symbol payloads of new ONUs
       at the minimum gap, with lane 5's rows of all 31 ONUs read back;
       fails if the order queue holds fewer than 36 records with the faster
       merge, or if a window is lost or dropped
     - decision buffer, order queue, coefficient sets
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
     - rows with a gain of 0 written to lane 0 on a clean line: one after
       the ONU's last window, read back as written and used by its next
       window (more than 64 decision errors), and one while a long burst of
       the ONU holds its set, replaced by the set's write-back; in 50G, and
       again in 25G on an ONU that lane 0 last decoded in 50G
     - R11-2, coefficient access against the sets
   * - ``frame_end25``, ``frame_end50``
     - extra
     - one entry a frame with its start at ``F - 1 - k`` and its delimiter
       sent at ``start + d``, the next frame sync exactly one frame later;
       in 25G (k, d) = (29, -1), (0, 8), (0, -8) and (20, 0), whose
       delimiters end 0, 38, 22 and 10 symbols after the sync, in 50G (5, 4),
       (29, 8) and (29, -2), ending 29 and 9 symbols after it and one before
       it; exact words. A case takes a whole frame (about 70 s), so the
       sign-off's extra bench runs the first case of each
       (``+frame_end_cases=1``)
     - the delimiter search across a frame sync
   * - ``write_reset_sweep``
     - extra
     - the core resets of ``crossing`` after a register write, 40 tries
     - the request handshake across a core reset
   * - ``rail_cut_sweep``
     - extra
     - the rail losses of ``rail`` at every offset from -8 to +8
     - ``CNT_LOST``
   * - ``map_file``
     - extra
     - the map of ``+map=FILE``, a file of ``tests/cases`` or
       ``tests/cases/study``, with its delimiters moved and its frame
       boundary where the file gives them; fails if the model loses or
       drops a window or the design marks a word lost, and, where the file
       ends payloads in data ones, on any bit decided wrongly
     - legal maps that mix short and long payloads, the review cases RV-1
       to RV-3, the runs of 513 and 1,537 symbols that lost a window in
       release 1.0, R11-3, sub-windows without polarity

Lane bench
----------

The lane bench drives one ``mlse_lane`` as the distributor, the merge and the
coefficient registers of the top would, and compares every output of the lane
with the lane model (``tb/mlse_lane_model_pkg.sv``) in every cycle. The model
follows the specification's lane timing and the lane output timing of the
interface document. It keeps the input registers, the window records with
their detector starts and ends, the six coefficient sets with their
write-backs, the SRAM rows, the decision ring of 26 entries with its head
bits, the indirect access and the store fill. The entries hold each
detector's data bits, as in the reference model. It
runs the detectors of ``tb/mlse_model_pkg.sv`` on the words that each window
received, from the set as it stands in the detector's start cycle, and fails
a run when a detector starts in another cycle than the specification's
formula gives. The model keeps a mask of the output bits that a reset, the
fill, a write or a read defines, and bits outside it, such as ``coef_rdata``
before the first read, are not compared. Nothing is compared before the first
reset has been sampled, so the runs also hold from a random start. Built with
random initial values, every run passes from three random starts and from all
ones (run record mutants-05).

The model takes the resources of release 1.1 from the reference model and
schedules a lane exactly as its ``schedule`` does. A lane holds up to five
windows in flight. A window of an ONU that a set holds uses that set, and a
new ONU takes the lowest empty set, whose row the SRAM returns at ``a(0) +
2``. A set is written back in the cycle after its last window has started
every detector and its detector 0 has finished, ``max(last s(r), E(0) + 1) +
1``, and is empty from then on. Until then it holds its ONU. The readiness
rule asks for the fifth newest window to have finished, checks the slots of
the four newest, and asks for a set that holds the ONU or is empty by the
cycle after the command.

The SRAM cycles follow the interface document: the fill first, then the read
of a new row, then a write-back, which goes a cycle early when the read of a
new row takes its cycle, then an indirect access. A write-back due in the
cycle in which a window of its ONU arrives still writes the row, and the set
keeps the ONU.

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
     - full windows at 25G, ten of one ONU, then eight of two ONUs in turn;
       then nine times a full window, a window of 504 symbols whose detector
       0 starts just after the first one's, a four-symbol window on the
       third set and a one-symbol window of a new ONU, whose command arrives
       with the short window's result, two cycles before its last detector
       starts, and a write to the short window's row whose SRAM cycle is the
       cycle after that command; fails unless the case occurred
     - the word rate of 25G, one set over many windows, the write-back of
       a set whose window has not started every detector
   * - ``in_flight``
     - full windows with a one-symbol window behind each, then full,
       one-symbol and 200-symbol windows of three ONUs, then a full window
       and two one-symbol windows ahead of the next full one; fails unless
       the rule held a command back and five windows were in flight at once
     - five windows in flight, conditions 3, 4 and 6
   * - ``sets``
     - two, three and four ONUs in turn, one ONU over eight full windows,
       then two full windows and three one-symbol windows of new ONUs, six
       times, so that the set of the first ONU stays until its last detector
       has loaded it; reads and writes of idle and live rows before, between
       and during them; fails unless six sets were held at once, and if a
       command waited for a set (it waited 460 cycles with three sets)
     - set choice, write-back of idle sets, a set kept while a window uses
       it, accesses to live sets
   * - ``adapt``
     - a full window of one ONU, a window of another taken before the first
       one's result is in, and the first ONU again, six times, with both rows
       read back after their write-back; then a row written after an ONU's
       last window, read back and used by its next window, four times; then
       a row written while the ONU's set is live, which the write-back
       replaces; fails unless each case occurred
     - R11-1, R11-2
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
       access, with a new ``COEF_DEFAULT``, and a slower merge; then a reset
       and a lost rail, each with five windows in flight (the lost rail holds
       every input low for 40 cycles, as the spine's clamps do, before the
       reset that follows it)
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

Sub-windows without polarity
----------------------------

A detector takes the line's polarity from the outer levels in its own span
of samples. A sub-window whose span, from its first warm-up symbol to the
payload end, lies in a run of data ones sees only middle levels and may be
decided with every line symbol inverted (run record lms-02). Its data bits
are still right, because each detector undoes the precoding from its own
head bit. The map case ``map25_s1_141_ones24`` is map 141 of the 25G maps of
``tests/legal_maps.py`` (seed 1), on which lms-01 found such an error, with
the last 24 data bits of every payload set to one. The extra bench's
``map_file`` run on it compares every word with the model and also fails on
any bit that differs from the sent data.

On the RTL of commit 669c990, whose merge joins the sub-windows by their line
symbols, the run fails on four words of four bursts, each with one or two
bits wrong at the start of an inverted sub-window:

::

   CHECK FAIL cycle 683: word 32 of burst 5 onu 2 start 4904 length 1556 at output cycle 683:
     got ... data 0000000f7bff, expected ... data 0000000fffff (payload bit 1546, detector 2 of window 3 ...)

With the model of that commit as well, the RTL and the model agree and the
run fails on 6 decision errors against the sent data. With the newer model
the main bench's ``map`` and ``coefficients`` runs fail on that RTL too, on
windows decided with a gain of 0 or with levels at saturation, whose
sub-windows disagree on the polarity. Every other run of both benches passes
there.

Coefficient writes and the sets
-------------------------------

A set is written back once no window in flight uses it, and is then empty,
so the SRAM row is current whenever the ONU has no window in flight. A
software write made then is used by the ONU's next window, and one made
while a set holds the ONU is replaced by that set's write-back. In release
1.0 a set kept its ONU until another ONU took it, so a write to an ONU that
a set held was not used (run record coef-write-01). The ``held_write`` run
writes a row with a gain of 0 on a clean line, where the default row decides
without error and the written row about half the bits wrongly, so the
decision errors of lane 0's window in the model tell the rows apart. It also
checks the words against the model and the rows read back. The lane runs
``adapt`` and ``sets`` make the same cases at the lane's ports.

Windows lost by the readiness rule
----------------------------------

The model applies the readiness rule of release 1.1, so a run in which the
rule itself finds no lane for a window fails its own check whatever the DUT
does. With the stimulus of the benches the rule loses no window, except in
``rail``, where the 50G bursts after the loss of ``vdd_sw_good`` have only
lanes 0 to 3. The figures below are the model's, from ``tests/bench.sh`` on
the RTL of commit f8a4792, with four windows in flight, five coefficient sets
and the order queue of 44 places. They were not tabulated again for the
resources of commit 83373b0 or for 28 slots.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - lost by the rule
     - order queue, faster and slower merge
   * - ``workload``
     - 432
     - 0
     - 12, 12
   * - ``rate25`` (with ``map25_s1_295``)
     - 195
     - 0
     - 10, 11
   * - ``capacity``
     - 173
     - 0
     - 37, 42
   * - ``rail``
     - 112
     - 7
     - 25, 26
   * - ``odd50``
     - 134
     - 0
     - 20, 22
   * - ``odd25``
     - 50
     - 0
     - 10, 10
   * - ``clean50``
     - 162
     - 0
     - 12, 12
   * - ``review25_three_in_flight`` (RV-1)
     - 21
     - 0
     - 12, 12
   * - ``review50_order_queue`` (RV-2)
     - 180
     - 0
     - 30, 33
   * - ``review50_new_onus`` (RV-3)
     - 32
     - 0
     - 23, 24
   * - ``dense50_513_offset0``
     - 80
     - 0
     - 26, 28
   * - ``dense25_513_offset5``
     - 80
     - 0
     - 14, 14
   * - ``dense25_1537_offset5``
     - 160
     - 0
     - 11, 11
   * - ``entries24`` (50G, moved delimiters, frame boundary)
     - 80
     - 0
     - 26, 28
   * - ``places43`` (50G, moved delimiters, frame boundary)
     - 48
     - 0
     - 36, 39
   * - ``slots25`` (25G, moved delimiters, frame boundary)
     - 80
     - 0
     - 11, 11
   * - ``sets3_loses`` (25G)
     - 39
     - 0
     - 20, 20
   * - ``entries24_slow`` (50G)
     - 160
     - 0
     - 20, 22

The review cases RV-1 and RV-3, the runs of 40 payloads of 513 symbols at
the minimum gap (one ONU, first start at word offset 0 in 50G and 5 in 25G)
and a run of 40 payloads of 1,537 symbols in 25G (word offset 5) lost a
window in release 1.0, in the model and in the design. They are now
``map_file`` runs of the extra bench, and each fails on the RTL of release
1.0 with the lost-window check (for example ``design: 1 words marked lost on
legal map 1 of tests/cases/review25_three_in_flight.map``).

The maps ``entries24``, ``places43`` and ``slots25`` of ``tests/cases/study``
are the study's maps that lose a window in the model with one resource one
smaller (run record maps-03). Every delimiter in them is found 8 symbols late
or early, alternately, and each crosses a frame boundary. The map
``sets3_loses``, found by the directed search of run record maps-05, loses a
window with three coefficient sets; on the RTL with three sets its run failed
with ``design: 1 words marked lost on legal map 1 of
tests/cases/study/sets3_loses.map``, and it passes with five. The line runs on
through the boundary, the frame sync comes with the word that the map names,
and the entries of the next frame are sent after it.

With 44 places (40 records) the slower merge reached 42 records in
``capacity`` and marked five windows as doubtful, where the faster merge
reached 37, so the choice between the two merges decided whether a window
was dropped. The order queue now admits a burst while fewer than 96 records
are held, far above every figure of the table, and the model's logs of the
runs on commit 83373b0 hold no note of a full order queue.

The maps that the directed search of run record maps-05 built to defeat the
release 1.1 resources of that time are kept in ``tests/cases/study``. On the
RTL of commit a69e0a6 (four windows in flight, 26 slots, 25 entries, 44
places) five of them failed in the extra bench: ``windows4_loses50`` and
``windows4_loses25`` (``design: 1 words marked lost`` and ``11 words marked
lost``), ``entries25_slots26_loses`` (``12 words marked lost``),
``places44_drops`` (``port not drained after 1091 cycles``, the model
dropping a window that the design takes) and ``places44_overflows`` (words of
later bursts that do not match the model, once the queue has lost a record).
They stayed outside the sign-off's bench while they failed, since a run that
fails with no mutant on stops its mutant check. On the RTL of commit 83373b0
all five pass, and they are among the extra bench runs of the top's
sign-off. ``entries25_slow_loses`` lost a window with the slower merge only,
and its run passes on the RTL, which frees records as the faster merge does.
``sets4`` lost a window with four sets and passes with five and with six.

Five legal 50G maps at the minimum gap lose a window with 27 slots:
``slots27_loses50`` and ``windows5_loses50``, which the search of run record
maps-07 found at the resources of commit 83373b0, and ``slots27_min_gap_a``,
``_b`` and ``_c``. Each holds 22 1,537-symbol payloads, then short payloads
and payloads of about 512 symbols. In the three ``slots27_min_gap`` maps the
first window of a 510- to 514-symbol payload, whose delimiter is found 8
symbols early or late, needs 13 words and finds lanes 0 to 6 held by their
slots (readiness condition 4) and lane 7 by command spacing. With 27 slots
each of the five loses a window with both merges, in the model and on the
RTL (``model: 1 windows lost``, ``design: 11 words marked lost``), and with
28 slots all five pass in the model and on the RTL (run record maps-08).
They run in the second extra bench of ``signoff/mlse_top.toml``, and
``tests/cases/study/smaller.txt`` lists each with ``+slots=27``, so that the
study checks that each loses a window with 27 slots.

With 28 slots ``entries25_slow_loses25`` (25G), the study's map for 25
decision entries in run record maps-07, loses no window with 25 entries. It
stays a case of ``make map-condition`` and of ``tests/bench.sh``. Its line in
``smaller.txt`` is taken by ``entries25_slots28_loses25`` (25G, 51
payloads), which also runs in the top's extra bench. The second window of its
last payload finds two lanes held by their slots and two by their decision
entries, and is lost with 25 entries and the slower merge. 26 entries or 29
slots hold it, and six windows in flight or seven sets do not (run record
maps-08). At 28 slots ``tests/study.sh`` passes with every family of maps and
every line of ``smaller.txt`` (run record maps-08).

The directed searches of run record maps-08 ran with ``--go-on`` at 28 slots
and the other values of the RTL. None of their maps lost or dropped a window
with either merge:

.. list-table::
   :header-rows: 1

   * - mode
     - runs
     - maps
     - minutes
   * - 50G
     - 7
     - 136,882
     - 30, 30 and 8.3 from the map cases, four of 60 from their closest maps
   * - 25G
     - 4
     - 108,446
     - 30 and 30 from the map cases, two of 60 from their closest maps

At 25 entries the 25G search found ``entries25_slots28_loses25``, and the
50G search found no loss in 9,955 maps. No closed bound is derived for the
slots (specification, section Lane resources), so 28 slots rest on these
searches and on the study.

The map cases of ``tests/cases`` come from the random legal maps of
``tests/legal_maps.py``, 40 payloads each at the minimum gap, half of them
short (1 to 192 symbols) and half long (193 to 4,608), with ONUs drawn from
16. Each case lost windows with 13 slots and loses none with 26 (run record
maps-01), except ``map25_s1_141_ones24``, which is kept for its payload
ends. ``make map-condition`` runs the model alone on 300 random and 300
stress maps of each mode and on every map case, with the faster and the
slower merge, and fails on any window lost or dropped. With 28 slots it
passes, with no window lost or dropped on the random and stress maps of
either mode or on the cases, with either merge (run record maps-08). Before
commit 83373b0 it passed with the model of release 1.1 (74,011 random
windows, 78,831 stress windows and 1,602 case windows with
``map25_s1_141_ones24``, none lost) and failed with that of release 1.0
(``tests/map_condition.sh -r 569cb3f``: 6 windows lost on 4 stress maps in
50G, 36 on 20 in 25G and 5 on the cases).

With 28 slots every run of ``tests/bench.sh`` passed, the five maps that
lose a window with 27 slots among them (run record maps-08: 56 runs in
767 s, the twelve main runs in 43.11 s). The whole sign-off runs of both
levels ran the benches, coverage and mutant checks with 28 slots
(signoff-lane-11, signoff-top-09), and ``make lms-latency`` passed with them
(scripts-08).

Runs on the RTL of release 1.1
------------------------------

On the RTL of commit 3a76489 every run of both benches of the top passes
(``tests/bench.sh``: 28.3 s for the twelve main runs, 30.5 s for the 23 runs
of the extra bench), and so do the twelve runs of the lane bench (11.0 s in
all, built without optimization). ``make lms-latency`` passes on it too, with
a loop latency of 8 cycles to taps and levels over 100 runs on 32 detectors,
so a set that a detector loads from stays outside the loop (R11-1).

On the RTL of commit 8819b8b, which holds the polarity fix, every run of
both benches of the top passes (``tests/bench.sh``: 32.2 s for the main runs,
28.1 s for the 24 runs of the extra bench, ``map25_s1_141_ones24``
included). The sign-off command's bench check passes the twelve runs of the
lane bench, and its coverage check passes with 100% of the lines and 97.8%
of the branches over all runs (99.8% and 97.5% by the lane bench alone).

With ``rail`` losing 24 short bursts and cutting a window in mid-read, every
run of both benches of the top passes on the RTL of commit 88aa40b
(``tests/bench.sh``: 28.9 s for the twelve main runs, ``rail`` 2.9 s of
them, and 28.8 s for the 24 runs of the extra bench, on a shared machine).
Coverage was not run again.

With the last part of ``rate25`` timed for lane mutant 30 (commit 479b30a,
the RTL of commit ff471ed), the twelve runs of the lane bench pass in 13.8 s
in all, built without optimization (``rate25`` 1.2 s of them), and ``signoff
run signoff/mlse_lane.toml -j 2 --only design,bench`` passes them with
``rtl_simulation_s`` 2.4 s on its own build. Coverage was not run again.

On the RTL of commit 83373b0, with five windows in flight, six coefficient
sets, 27 slots, 26 entries and the order queue of 100 places, every run of
both benches of the top passes (``tests/bench.sh``: 32.4 s for the twelve main
runs and 44.9 s for the 33 runs of the extra bench, the five maps of maps-05
among them). The sign-off command's bench check of the lane passes with 15 of
15 items, the twelve runs of the lane bench among them. ``sets`` held six sets
at once and no command waited for a set, and ``in_flight`` held five windows
in flight. Coverage, the mutant checks and ``make lms-latency`` were not run
on this RTL.

Checks seen to fail
-------------------

Each check added for release 1.1 was run once where it must fail: on the RTL
of release 1.0 (the ``rtl`` folder of commit 65e2a65, which is that of
683c804 with the package's new constants unused), or on a copy of it or of
the RTL of release 1.1 with a fault made by hand. The model was that of
release 1.1 throughout.

.. list-table::
   :header-rows: 1

   * - check
     - failed on
     - first failure
   * - lane bench with four windows in flight and three sets (all runs;
       five sets since the change for ``study/sets3_loses``, five windows
       and six sets since commit 83373b0, not run again on the release 1.0
       lane)
     - release 1.0 lane; every run but ``workload`` and ``rate25`` fails
     - ``in_flight``: the lane's assertion ``window command before the
       detectors of the window three back have finished``; ``sets``,
       ``adapt``, ``saturation``: ``coef_rdata`` against the model's row
   * - ``adapt``, R11-1
     - release 1.1 (commit 3a76489) with each result written into the
       newest set instead of its window's own
     - ``coef_rdata`` of the first ONU's row after its write-back; ``sets``
       and ``access`` fail as well
   * - ``adapt``, R11-2
     - release 1.1 with a written-back set still taken by its ONU's next
       window, whose row the SRAM then does not give
     - ``coef_rdata`` of the row read after the window that must use the
       written row; ``sets`` and ``resets`` fail as well
   * - ``map``, RV-6 part
     - release 1.0
     - ``register 0x088 reads 0x00000003, expected 0x00000004`` after the
       entry that starts one symbol before the lowered end
   * - ``held_write``
     - release 1.0
     - the window after a write made after the ONU's last window decides
       with the set's row, not the written one (``word 0 of burst 8 onu 90``)
   * - ``map_file`` on RV-1, RV-3 and the runs of 513 and 1,537 symbols
     - release 1.0
     - ``design: 1 words marked lost``
   * - ``map_file`` on the three maps of ``tests/cases/study``
     - release 1.0 with the delimiter search cut to positions ``start - 8``
       to ``start + 7``
     - the first delimiter found 8 symbols late is missed (status 2)
   * - ``map_file`` on the three maps of ``tests/cases/study``
     - release 1.0 with every other frame sync ignored by the frame count
     - the first burst of the next frame misses its delimiter (status 2)
       and the entries after it are rejected (status 3)
   * - ``make map-condition``
     - the model of release 1.0 (``tests/map_condition.sh -r 569cb3f``)
     - windows lost on stress maps and on five cases
   * - ``map_file`` on ``map25_s1_141_ones24``
     - release 1.1 before the polarity fix (commit 669c990), with the
       model of that commit and with the model that gives data bits
     - ``6 decision errors against the sent data``, and with the newer
       model word 32 of burst 5
   * - lane bench with data bits in the entries (``workload`` and
       ``clean`` run)
     - the lane of commit 669c990, which stores line symbols
     - ``dec_data is 5dfaf25cce2a0c5e, model e60f16e5527e14e3`` at the
       first entry read
   * - ``rail`` with 24 lost bursts of 49 symbols
     - mutant 1 of the top's release 1.1 draw, on the check's mutated
       netlist
     - ``word 1 of burst 27 onu 218``, status 0 where the model expects 1
   * - ``rate25``, a new ONU with the third set's result before its last
       start
     - lane mutant 30 of the release 1.1 draw, on the check's mutated
       netlist
     - ``coef_ack is 0, model 1`` for the write made in the cycle after
       the command, then ``coef_rdata`` of the written half read back
   * - ``rate25``, the count of rounds that reach that case
     - a draft of the part with the earlier window of 512 symbols at
       offsets 39 to 47
     - ``no new onu arrived with the result of the third set before its
       last start``
   * - the merge's assertion that every order record finds a place
     - a copy of the RTL of commit eee9220 with the merge of commit 83373b0,
       whose distributor writes a record for every window that it decides,
       on ``study/places44_overflows`` with the model of commit eee9220
     - ``Assertion failed in mlse_top_extra_tb.dut.u_merge: order queue
       full: a record of entry 25 is lost``, and the run stops
   * - ``sets``, the count of sets held
     - the lane bench of commit eee9220, with two one-symbol windows a
       round, on a lane of six sets
     - ``at most 5 sets held, not 6``
   * - ``offsets``, the near tie on lane 7's slot 1
     - the top's mutant 5 of signoff-top-07 (bit 2 of that sample at read
       port 3 held at 0), on that run's mutated netlist; a draft with the
       payload at offset 30 failed the part's own check of its lane and
       sample
     - the word of the 64-symbol burst on lane 7 against the model (payload
       bit 55); the draft: ``tie at sample 37 of a word``
   * - ``rail``, the count of bursts cut inside a window
     - a draft of the run with the first loss 4,000 symbols after the first
       burst and 250 between tries, before any window of lanes 4 to 7 is
       read
     - ``no rail loss in 4 tries fell inside a window of lanes 4 to 7``

The run of the 1.0 RTL passes ``entries24``, ``places43`` and ``slots25``,
since release 1.0 loses no window on them. ``coefficients`` and ``scan`` fail
on it as well, on rows read back before a set has been replaced. The lane
bench's other counts of what the stimulus reached (the most windows in
flight, a window taken before the result of the newest, an ONU back on a
held set or read back from the SRAM) were not seen to fail, nor was the
check of the last word of a window that the rail loss cuts in mid-read.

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

The sign-off command's coverage check counts the lines and branches of the RTL
reached by all runs of both benches. At the top it counts every module, and at
the lane only the lane's modules. The lane's own bench is the lane bench, and
the top's two benches are its extra benches. A release counts the own bench
alone, which reaches 99.0% of the lane's lines and 96.5% of its branches,
against 100% and 97.7% with the extra benches (run record mutants-05). Both
levels were above the 90% bar before the tests of this round, and the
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

On the lane of release 1.1 (commit 3a76489, the eleven runs of
``designs/mlse_lane.json``, which do not yet name ``adapt``, and the extra
benches), ``signoff run signoff/mlse_lane.toml --only
lock,design,bench,coverage`` passed with 100% of the lines (830 of 830) and
97.8% of the branches (310 of 317), and 99.8% and 97.5% with the own bench
alone. The branches not reached are six level steps of the LMS and one case
of the entry count in the lane control. At the top, ``signoff run
signoff/mlse_top.toml --only lock,design,bench,coverage`` on the same RTL,
with the extra bench runs that ``signoff/mlse_top.toml`` lists, passed with
98.3% of the lines (2,449 of 2,492) and 95.9% of the branches (903 of 942),
all reached by the main bench.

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

On the RTL with five coefficient sets (commit a69e0a6), the lane's whole
run signoff-lane-07 draws 30 mutants afresh. Its lane bench alone catches 27
of them (90.0%) and 18 of the 20 in control logic (90.0%). The survivors are
lane 2 and 15, with the reasons below; lane 23 (a case match of detector 1's
level adaptation) is caught only by the top's ``coefficients`` run, and lane
20 was proved equivalent by the command and replaced. The control survivors
96 (bit 2 of the drain counter's reset value) and 98 (the reset term of
sample slot 25's clock gate) are the changes of lane 95 and 97 of the draw
with three sets, and the reasons of lanes 14, 96 and 97 below hold for them.
Lane 30 of the draw with three sets is not in this draw.

On the RTL of release 1.1 with three sets (commit 891927f), the lane's function check with
mutants (``signoff run signoff/mlse_lane.toml -j 4 --only
lock,design,bench,coverage,mutants``, folder ``build/fn-lane``, bench of
commit dcd734a) passes with 86.7% of the 30 mutants drawn over all modules
and 90.0% of the 20 in control logic caught by the lane bench alone. Its
survivors are lane 2, 15, 30, 95 and 97, and ``rate25`` now catches lane
30 (below). Lane 15 (``drain[8]``, bit 3 of
detector 1's drain counter, stuck at 1) and lane 95 (the drain counter's
reset value 4) are the changes of lanes 14 and 96 of release 1.0 under the
numbers of the new draw, and the reason below holds for them. The
``resets`` run, which resets the lane during drains and with the most
windows in flight, does not catch them. No proof was made for them.

Lane 30 (``record_starting[2]`` stuck at 1) lets the third set count as
released in the cycle of a new ONU's command once its window's result is
in, before the window's last detector has started. The set is then written
back in the cycle after that command instead of at its write-back cycle
``B``, two cycles later, which the mutant skips. The last part of
``rate25`` makes this case in each of its nine rounds. The short window's
detector 3 waits for detector 3 of a window of 504 symbols at offset 47,
which starts 16 cycles after that window's detector 0, so the short window's
result comes in two cycles before its last start, and with 75 pairs in
that window the result lands on a cycle with a 25G word. The new ONU's
command arrives in that cycle. A write to the short window's row is
requested two cycles before, so it takes the SRAM in the cycle after the
command. The specification gives it that cycle without a wait and has the
set's write-back replace it, and the row read back at the end of the round
is the set's. On the mutant the write waits for the early write-back and
the row read of the new ONU, and then stays in the row. A draft of the part
that kept the earlier window of 512 symbols at offsets 39 to 47 brought the
command a cycle after the result in every round, when the last detector
starts in the next cycle and the mutant changes nothing, and it failed on
the part's own count (``no new onu arrived with the result of the third
set before its last start``).

The bench was built on the check's mutated netlist of commit 891927f (the
lane's RTL has not changed since), with its cell models and its unmutated
copy of the lane, as the check's compile command builds it but without C++
optimization, and ``rate25`` was run with ``+verilator+rand+reset+1`` and
``+verilator+seed+1`` (seeds 2 and 3 fail on the same first line and pass
with no mutant):

::

   +signoff_mutant=30:
   CHECK FAIL cycle 1862: coef_ack is 0, model 1
   CHECK FAIL cycle 1864: coef_ack is 1, model 0
   CHECK FAIL cycle 1898: coef_rdata is 514e479aae1423c4, model 400000
   BENCH FAIL

   +signoff_mutant=150 (none):
   NOTE 9 new onus arrived with the result of the third set, two cycles before its last start
   BENCH PASS

All twelve runs pass on the same build with no mutant selected. Lane 30 is
therefore caught by ``rate25``, which would make 27 of the 30 mutants drawn
over all modules caught by the lane bench alone (the check gives lane 23
to the top's ``coefficients``). The lane check with mutants was not run again
on this bench, and no other mutant was run on it.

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
   * - lane 14, lane 96 (15 and 95 in the draw of release 1.1)
     - detector 1's drain counter held above 0, or reset to 4
     - The detector's clock gate then stays open longer. Each register
       behind it has its own enable or is a pipeline stage that every run
       fills before it is read. The specification states clock gating only
       at each lane's root and gives no port an effect of a detector's
       clock gate, so no test can be written from it and this costs power
       only.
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
     - Mutant 1 of the release 1.1 draw changes the same statement. Its
       mutated netlist shows the change clearing the lost flag of the
       seventh granule in every cycle in which no item reaches that granule
       as its third, which the reason given here did not describe. The
       ``rail`` run of release 1.1 reaches it (below).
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
records proofs-01 and proofs-02).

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
     - spine, lanes cut; then the distributor alone, cut at its ports
     - undecided after 3,300 s in the spine and after 3,232 s in the
       distributor, where the mutation is seen to change a set's free time
       (proofs-02); a listed miss

The command's own analysis of survivors does not finish on the top, so
these miters stand in for it. A survivor that is neither caught nor proved
stays a listed miss in the pending list.

The release 1.1 RTL (``make ci`` at commit 88aa40b) draws 30 mutants afresh.
Its survivors 6, 7, 16 and 23 make the changes of 24, 7, 17 and 23 above,
and each is proved again on the new netlist in the same scope and by the same
method (run record proofs-03, ``make mutant-proofs
MUTANT_PROOFS=checks/mutant_proofs/release-1.1/proofs.txt``). Mutants 6 and
16 are proved by induction in 790 s and 777 s, and 7 and 23 by latch
correspondence in 34 s and 12 s. The draw's other survivors, 91 and 99,
have no proof, and 1 and 28 were caught by ``rail`` and ``capacity`` with
three sets but not with five (below). Each scope
is seen to fail on a caught mutant of the same draw (13 in the spine, 8 in
lane 6, and 104 in lane 4, the last by random simulation with lane 4 held
out of reset).

Release 1.1 draw
~~~~~~~~~~~~~~~~

On the RTL of release 1.1 the top's check (``make ci`` at commit 88aa40b)
caught 24 of the 30 mutants drawn over all modules and 18 of the 20 drawn in
control logic, against bars of 26 and 14. Mutants 6, 7, 16 and 23 of this
draw make the same changes as mutants 24, 7, 17 and 23 of signoff-top-03,
which the miters of proofs-01 proved to change no output. Those proofs were
made on the netlist of release 1.0, not yet on that of release 1.1, so the
four stay survivors of this draw until the miters are run again.

Each new check was run once on its mutant. The top bench was built on the
check's mutated netlist, with its cell models and its unmutated copy of the
top, as the check's own compile command builds it, and only the affected run
was made, with ``+signoff_mutant=N`` and with no mutant selected (number
150). With mutants 1 and 28 caught, this draw would count 26 of 30, which
meets the bar. Both were shown on the netlist with three coefficient sets.

With five sets (signoff-top-06, commit 2beacbc) the same draw catches 24 of
30 and 17 of 20 in control logic, and neither new part catches its mutant
any more. The lane then always finds an empty set, so the wrong set record
of mutant 28 in the distributor's copy changes no port in ``capacity``. The
``rail`` run loses 7 windows in place of 11, and none of its lost words
reaches the seventh granule that mutant 1 changes. Both are survivors again,
with no test, and control survivor 109 (bit 7 of the distributor's stage-2
select inverted in the loop that finds a free detector) is new.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 1
     - the lost flag of the seventh granule of the merge's output buffer
       kept only in a cycle in which an item reaches it as its third
       granule, and cleared in every other
     - Caught by ``rail``, whose 24 lost bursts of 49 symbols bring a
       lost word to the seventh granule. With mutant 1 selected the run
       fails on the second word of a lost burst (``word 1 of burst 27 onu
       218 start 73305 length 49 ...: got count 1 ... status 0 ..., expected
       count 1 ... status 1``), and with no mutant selected it passes. With
       16 such bursts, as before, the run passed on the mutant, and so did
       the cut of a window in mid-read, which does not fill that buffer.
   * - 28
     - the set that the distributor's copy gives a window of lane 5 on the
       shorter of its two lane choices: set 0 in place of the lowest empty
       set, when no set holds the window's ONU
     - Caught by the last part of ``capacity``. The mutated netlist changes
       only the choice among empty sets, so a window of an ONU that a set
       holds still takes that set. A new ONU on a short choice of lane 5 is
       recorded in set 0 of the copy, which then loses the ONU that set 0
       holds until that set is written back. Once two new ONUs, at least one
       of them on a short choice, have filled the lane's other two sets, the
       copy still sees an empty set and sends the next new ONU to lane 5, on
       either choice, when lane 5 comes first in the rotation. The lane puts
       that window in set 0, and the result of the window that set 0 held is
       written back to the new ONU's row. The decided bits did not change in
       any case tried, so only a read of the row shows it. Random maps seldom
       reach the case, because lane 5 must take three new ONUs while one
       window holds a set, and the rotation gives it one window in eight.

       The part first sends as many one-symbol payloads as the model's
       rotation needs for lane 5 to take the last full window of a
       4,097-symbol payload of ONU 160. It then sends 30 one-symbol payloads
       of new ONUs at the minimum gap from offset 16 of a word, and reads
       both halves of lane 5's rows of all 31 ONUs. With mutant 28 selected
       the run fails on the first read, lane 5's row of ONU 160 (``register
       0x04c reads 0x00400000, expected 0xdf400fdf``), and on the row of ONU
       190, which took its place. With no mutant selected it passes. Before
       the mutated netlist was built, a copy of the RTL with the change was
       run at payload offsets 0, 4, ..., 44. The case was reached and the run
       failed at 10 of them. With the short payloads 144 symbols apart, as
       first tried, the lane found no empty set at 5 offsets and the run
       still passed. Read from the RTL, the likely reason is that set 0 was
       released in the cycle after the command, and the coefficient store
       writes such a set back in the command cycle itself. This was not
       traced.
   * - 91 (control)
     - lane 5's detector drain counter never counts down
     - No test. As for lanes 14 and 96 above, the detector clock gate then
       stays open, which costs power only.
   * - 99 (control)
     - lane 3's sub-window placement made at every age of the newest
       record, not only at age 2
     - No test. A detector starts a window only at age 3, after the
       placement of age 2 has landed, so a placement at age 1 is overwritten
       before it is read. A placement at age 3 or later repeats that of age
       2, because its inputs are written only by the command and at age 1.
       Every reader of the placed fields in the lane control needs age 3:
       the detector start, the read port, which loads its slot and offset
       only at a start, and the check of unread slots. This was read from
       the RTL, not proved.
   * - 6, 7, 16, 23
     - the changes of release 1.0's mutants 24, 7, 17 and 23 (the early
       test of the delimiter search inverted, lane 4's fill flag held in the
       statement that ends the fill, bit 6 of the reset value of the
       coefficient acknowledge, the power controller's state bit 3 in the
       compare of its reset step)
     - Proved to change no output on the netlist of release 1.0
       (proofs-01), not yet on that of release 1.1.

The draw of signoff-top-07 (commit 2837100, whose RTL and benches are those
of release 1.1 so far) caught 23 of the 30 mutants and 17 of the 20 in
control logic. Its survivors are 1, 5, 6, 7, 17, 24 and 29, and 91, 98 and
109 in control logic. The part for mutant 5 was run as for the draw above,
with the top bench of the commit that adds it built on that draw's mutated
netlist. With mutant 5 caught the draw counts 24 of 30, still below the bar
of 26, and 17 of 20 in control logic. The other survivors of this draw,
mutant 1 among them, were not taken up here.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 5
     - bit 2 of sample 36 of slot 1 held at 0 in the read of lane 7's fourth
       detector (bank 4 of row 4 of read port 3)
     - Caught by the last part of ``offsets``. Lane 7 writes word ``j`` of a
       window into slot ``(base + j) mod 28`` (27 in the RTL of that draw),
       and the fourth detector of a full window reads words 8 to 12, so slot 1
       reaches it only at a base of 17 to 21 (16 to 20 with 27 slots). There a
       loss of 4 LSB in one sample moves ``y`` by 8, which changes a decision
       only near a tie. The threshold bursts place their ties on sample 44
       alone, and a clean channel without noise gives only the samples 16, 0
       and -16, whose bit 2 is 0. This was read from the RTL and the bench,
       not traced.

       The part starts from a port reset, so that every lane's base is 0.
       Seven one-symbol bursts take lanes 0 to 6, and the first window of
       lane 7 is a 64-symbol payload whose window starts at offset 16 of a
       word. Its fourth detector then decides word 1, which is in slot 1,
       and payload symbol 55 is sample 36 of that word. That symbol is 1 on
       a clean line, and the sample and the next sit 4 and 11 LSB below
       their levels, as in the threshold bursts. The part fails if the
       window is not lane 7's only window of the part or the tie is not on
       sample 36. A draft with the payload at offset 30 failed that check
       (``tie at sample 37 of a word``). With mutant 5 selected the run
       fails on that symbol (``word 1 of burst 7 onu 231 start 1341 length
       64 ...: got ... data 000000005df2, expected ... data 000000005c72
       (payload bit 55, detector 3 of window 0 ..., lane 7 ...)``), and
       with no mutant selected it passes. The bench's runs took 38.7 s
       together with the part (``BENCH_JOBS=2 tests/bench.sh``, beside
       another sign-off), of which ``offsets`` took 5.5 s and 7,718 cycles
       against 6,803 without the part.

       In the draw of release 1.3 (signoff-top-09, 28 slots) mutant 5 holds
       bit 2 of sample 28 of the same slot and port at 0 and survives: the
       part places its tie on sample 36 only, and no run places one on
       sample 28. It has no test yet.
   * - 109 (control)
     - the enable of the count-down of lane 7's first detector free time in
       the distributor's schedule copy, with bit 7 of the stage-2 select
       inverted
     - No test. The mutated netlist changes that one enable, for the first
       detector's field alone. With lane 7 selected the field then counts
       down in place of taking the new window's finish, and with lane 7 not
       selected it holds, so from its reset value of 0 it stays 0 and the
       copy sees lane 7's first detector always free. The field sets the
       earliest start of the next window's first detector, the floor
       ``G`` of all its starts, and the lead that the first detector keeps
       once its window is the second newest. Read from the RTL, it decides
       a readiness condition only when lane 7's first detector finishes
       later than its other three, that is when lane 7's windows queue
       behind each other, and the rotation gives lane 7 only one window in
       eight. This was not traced.

       Three drafts were run on a copy of the RTL with the netlist's change
       (the field held at 0), each with lane 7 deciding the ONU of the
       drafted payloads with a gain of 0, and each passed on that copy: the
       lane 6 part of ``map`` one lane on, eight full windows with lane 7
       finishing first followed by 48 one-symbol payloads, and 48 or 96
       full and one-symbol payloads in turn with lanes 1, 3, 5 and 7 taking
       the full windows. The first and the last also passed on the RTL
       without the change, and the second was not run there. In the last
       two the lanes' counts of the run's windows differed by at most one,
       which suggests that no lane refused one. A first copy that inverted
       the whole select of the statement failed ``capacity`` on coefficient
       rows read back, but it is not the netlist's mutation, and the
       check's mutated netlist passes ``capacity`` with mutant 109
       selected. No part was added.

Not covered
-----------

A burst inside the store fill after a lane start cannot be made at the ports,
because the map is closed during every start sequence. A window without a
ready lane is covered by the rail run instead. The exact cycle of a rail loss,
of a mode sequence and of output words is not checked. This bench checks the
LMS loop latency only through its effect on the decided bits and on the
adapted rows. The LMS latency test (``make lms-latency``) measures it on every
detector, following the working copies of four fraction bits from their load
half an LSB up (run record lms-01). A full order queue is not reached on
purpose by any run, because the model cannot place it to the cycle. With 100
places no run of the top's benches on commit 83373b0 fills it, so a burst
dropped whole, a window dropped inside an admitted burst, the last window
recorded as unassigned and the count of dropped windows in ``CNT_LOST`` (two
in one cycle with a lost window) are reached by no run at the ports. The
merge's assertion on a full queue was seen to fail on the earlier distributor
only (section "Checks seen to fail"). Scan shift, the four-state run and the
power-off behaviour of lanes 4 to 7 are covered by their own simulations, not
by this bench. Back pressure at ``mac_dec_*`` does not exist and is not
tested.

Legal maps are drawn at random by ``tests/legal_maps.py`` (300 in each mode
for the model alone, 100 in each mode on the design of release 1.0, run
record maps-01) and ``tests/study_maps.py`` (the model alone, run record
maps-03). On the design, three maps cross a frame boundary with moved
delimiters. A frame of the bench is far shorter than the specification's, so
a payload that runs into the next frame is only reached through the map
rules, and the search of an entry whose payload lies beyond the bench's frame
is never made. The lane bench models a lost rail as inputs held low, not as
a lane without power.
