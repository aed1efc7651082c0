Top sign-off, ninth run: 28 sample slots
========================================

The top's whole run on the layout of synth-06, with the lane of
signoff-lane-11 and the bump feed points written from this layout (commit
64657b4), at commit 796f660, three cores::

   signoff run --record -j 3 signoff/mlse_top.toml --out build/signoff/mlse_top

It took 155 min 7 s, with the project's scripts and the hand-off's drop maps
beside it once its parasitics and drop files were written (scripts-08,
handoff-03)::

   SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Three earlier starts did not finish. The first, at 59942ce, was stopped by
hand after three minutes, since the feed points in the configuration were
still those of release 1.2's outline. The second and third, at 64657b4 with
four cores, were stopped by the kernel for want of memory 16 minutes in, the
run itself holding 16 to 17 GB and one of its synthesis sessions 16 GB; the
second had the top's scan shift check and the hand-off views beside it, the
third only directed searches and the SRAM edge check::

   Out of memory: Killed process 4753 (python3) total-vm:21222412kB, anon-rss:16243616kB

At three cores the run peaked at 36.6 GB of the machine's 47 GB, and the
Makefile's whole run of the top now takes three cores (796f660).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-08 (27 slots)
     - this run (28 slots)
   * - setup at SS, every mode
     - +54.0 ps
     - +73.5 ps (the scheduler's start check to a queue record)
   * - hold at FF, every mode
     - +7.1 ps
     - +7.0 ps (the delimiter's tag to a scan input)
   * - power at the workload, TT
     - 288.5 mW
     - 288.3 mW (each lane counted with its own run's 32.25 mW)
   * - static drop at the bumps of the layout
     - 0.919% (``VDD``), 0.946% (``VDD_SW``), 1.007% (``VSS``)
     - 1.022%, 1.055%, 0.927%, against 2.1%
   * - decided bits a cycle, 50G and 25G
     - 48 and 24
     - 48 and 24
   * - cells at synthesis, as recorded
     - 57,128
     - 57,114 (57,059 buffers and ties aside, at most 66,000; 44,000
       planned)
   * - die area
     - 248,187 um2
     - 251,932 um2 (locked goal 223,961, pending)
   * - mutants, own bench alone
     - 24 of 30 (80.0%), control 18 of 20
     - 23 of 30 (76.7%), control 18 of 20 (90%)
   * - coverage, own bench alone
     - 98.6% of lines, 96.5% of branches
     - 98.6% of lines, 96.5% of branches

The drc check ran the deck on 510 of the die's 2,546 windows and passed. The
levels check reads the lane's open verdict (signoff-lane-11), which is open
on the lane's outline goal alone.

The survivors of the top's draw are 1, 5, 6, 7, 17, 24 and 29, and 91 and 98
in control logic. All but 5 are those of signoff-top-08. Mutant 5 of this
draw holds bit 2 of sample 28 of lane 7's sample slot 1 at 0 in the read of
its fourth detector, where release 1.2's draw held sample 36; the last part
of ``offsets`` was written for that draw and places its tie on sample 36
alone, so no run catches the new one. It has no test yet, and the pending
row lists it::

   OPEN  mutants      1 of 2 items passed, 7648 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivor 5 (all): rtl/mlse_sample_buffer.sv:122: u_lane_7.u_samples.slot[458] stuck at 0 in '{6{slot_select[q][s]}} & slot[s][(q * BANKS + b) * 6 +: 6]', in the logic of u_lane_7.u_samples.g_port[3].bank_sample (Yosys's $and, pin B, bit 2 of 6)

The mutant check's baseline ran every run of both extra benches with no
mutant, the five maps that 27 slots lose and ``entries25_slots28_loses25``
among them, and each passed.

The open notes quote the pending rows as they stood at 796f660; the mutant
row was then given this run's figures.

Not run: the top's release run, since a release run allows nothing open.
