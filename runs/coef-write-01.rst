Coefficient writes to a held ONU
================================

In release 1.0 a coefficient set keeps its ONU until a window of another ONU
takes it (review table, R11-2). In ``mlse_coef_store`` a set's ONU tag and
valid bit change only with a command that no set holds (``take``), the
write-back is ``command & take & set_valid[command_set]``, and a software
access is issued only in an SRAM cycle that neither the write-back nor the
swap read uses, always to the SRAM row. The RTL was read, not changed. The
condition under which a write takes effect is given in the integration
notes, open items and known weaknesses.

The run
-------

The extra bench's new run ``held_write`` (``tests/bench.sh held_write``)
starts from a port reset in 50G on a clean line (amplitude 8, no noise) and
sends rounds of eight one-window payloads of one ONU, one for each lane, four
in 25G. The written half-row is that of the default row with a gain of 0, so
that a window that uses it decides about half its bits wrongly, and the
default row decides without error. Every word is compared with the model,
every read with the model's SRAM row, and the run checks the decision errors
of lane 0's window in the model and the gain read back.

.. list-table::
   :header-rows: 1

   * - step
     - lane 0's sets after it
     - seen
   * - round of ONU 90; write 90 (held) and 91 (not held); read 90
     - 90, empty
     - gain 0 read back
   * - round of ONU 90
     - 90, empty
     - 0 decision errors, the set is used
   * - round of ONU 91
     - 90, 91
     - 242 decision errors, the written row is used
   * - round of ONU 92; read 90
     - 92, 91
     - gain 32: set 0 written back over the write
   * - round of ONU 90
     - 92, 90
     - 0 decision errors
   * - 25G; write 90 (held) and 93; read 90
     - 92, 90
     - gain 0 read back
   * - round of ONU 90
     - 92, 90
     - 0 decision errors, the set is used
   * - round of ONU 93
     - 93, 90
     - 253 decision errors, the written row is used
   * - round of ONU 94; read 90
     - 93, 94
     - gain 32: set 1 written back over the write

The sets are the model's, which keeps each lane's sets and SRAM rows and
predicts the same in every step. Its words matched the design's and no read
differed (``tests/bench.sh held_write`` at this commit)::

   BENCH 50G window after a write to its held onu: lane 0, onu 90, 1 windows, 0 decision errors, sets hold onus 90 and -1
   BENCH 50G window after a write to its onu, not held: lane 0, onu 91, 1 windows, 242 decision errors, sets hold onus 90 and 91
   BENCH 50G write-back of the held onu: row of onu 90 in lane 0 reads gain 32, sets hold onus 92 and 91
   BENCH 25G window after a write to its held onu: lane 0, onu 90, 1 windows, 0 decision errors, sets hold onus 92 and 90
   BENCH 25G window after a write to its onu, not held: lane 0, onu 93, 1 windows, 253 decision errors, sets hold onus 93 and 90
   BENCH 25G write-back of the held onu: row of onu 90 in lane 0 reads gain 32, sets hold onus 93 and 94
   MODEL windows 52 assigned, 0 lost, 0 dropped, per lane 8 8 8 8 5 5 5 5; words compared 572; decision errors against sent data 495
   BENCH PASS

The run takes 3,756 cycles, about 1.8 s. It also passes in the simulator
(the extra bench's files in the order of ``tools/power.mk``), with the same
lines and 3,782 cycles. It is listed in both extra-bench
entries of the sign-off configurations and in ``tests/bench.sh``, so the own
bench keeps its twelve runs.

Seen to fail
------------

On a copy of the RTL in which no set ever holds an ONU (``holds`` at 0 in
every lane), the window after the held write uses the written row and the
words differ from the model, and the gain reads 0 after the round that
should write it back::

   CHECK FAIL cycle 1282: word 0 of burst 8 onu 90 start 392 length 512 ... got ... data ffffffffffff, expected ... data f46d57cd3d85 (payload bit 1, detector 0 of window 0 of onu 90 start 392 (D 512, o 27, n 12, lane 0, t 1164))
   CHECK FAIL cycle 2135: 50G write-back of the held onu: row of onu 90 in lane 0 reads gain 0, expected 32

With the model changed in the same way (``BENCH_MODEL``) and the RTL as it
is, the model's decisions show the written row in use::

   CHECK FAIL cycle 1461: 50G window after a write to its held onu: 242 decision errors in lane 0, the written row was expected unused

Not checked
-----------

Only lane 0 was written. A write that reaches the lane within two cycles of
the ONU's command, where the model marks the outcome as doubtful, was not
made. On the command's mutated RTL of signoff-top-03 the run passes with no
mutant and catches none of its survivors (5, 6, 7, 17, 23, 24, 29, 91, 101,
103 and 104), nor mutant 93, which changes lane 4 only.
