Mutants
=======

Run: the sign-off command's mutant check on a clean checkout, after every
run of the testbench passed at both levels (``signoff run ... --only
lock,design,bench,mutants``). The lane's draw comes from the lane's RTL,
exercised through the top's testbench.

The first lane run caught 23 of 30 mutants over all modules (76.7%, the bar
is 85%) and passed the control-logic bar. One survivor held the top address
bit of a coefficient SRAM at 1, which no run could see because no run used
two ONUs that differ only in that bit. The densest-map runs now pair ONUs 3
and 131, and 5 and 133, which caught it in the second run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
   * - mutants-01
     - lane
     - 23 of 30 (76.7%)
     - passed
   * - mutants-02
     - lane
     - 24 of 30 (80.0%)
     - passed
   * - mutants-03
     - top
     - 19 of 30 (63.3%), before the ONU pairing
     - passed

Survivors of mutants-02, each still needing a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - reading
   * - 0
     - ``mlse_lane_ctrl.sv`` line 429, ``u_ctrl.run_length[28]`` bit 4 stuck
       at 1
     - not yet analysed
   * - 2
     - ``mlse_viterbi.sv`` line 65, the reset of ``pair_index`` never taken
     - the first pair of every run sets the index anew; a run that starts a
       detector right after a lane reset mid-run may show it
   * - 4
     - ``mlse_lms.sv`` line 254, a constant of the level saturation compare
     - no run drives a level to saturation; needs a channel with a large
       amplitude
   * - 6
     - ``mlse_lane.sv`` line 341, ``windows_busy`` stuck at 0 in
       ``stat_busy``
     - the top's own terms keep the lane's clock running while it has work,
       so the lane's busy term may be redundant at the ports; not proved
   * - 15
     - ``mlse_lane_ctrl.sv`` line 404, ``u_ctrl.drain[8]`` bit 3 stuck at 1
     - not yet analysed
   * - 18
     - ``mlse_decision_buffer.sv`` line 137, clearing of an entry on read
       stuck off
     - the merge ignores the unused bits of an entry, so stale bits may not
       reach the ports; not proved

Survivors of mutants-03 at the top, over all modules (the top's draw takes
every module, the lanes included; the command did not try them for
differences that no output uses, since the design is too large):

.. list-table::
   :header-rows: 1

   * - mutant
     - place
   * - 1
     - ``mlse_merge.sv`` line 868, a lost-window granule condition
   * - 4
     - ``mlse_power_ctrl.sv`` line 81, ``~upper_in_use`` stuck at 0 in the
       live-request logic
   * - 5
     - ``mlse_sample_buffer.sv`` line 122, one bit of a read port of lane 6
       stuck at 1
   * - 6
     - ``mlse_distributor.sv`` line 1053, a set compare of the readiness copy
       stuck at 1
   * - 7
     - ``mlse_coef_store.sv`` line 125, lane 4's fill flag never cleared
   * - 8
     - ``mlse_sram.sv`` line 10, lane 6's SRAM A enable stuck at 1
   * - 15
     - ``mlse_top.sv`` line 585, the core reset term of the lane clock-gate
       enable
   * - 16
     - ``mlse_reset_sync.sv`` line 11, the first stage of the core reset
       synchronizer never reset
   * - three more
     - in the run's mutants.csv

The mutant run takes about 6 minutes at the lane and 26 at the top; both
run in continuous integration, and their shortfalls stand in the pending
list.
