Mutants, second round
=====================

Runs: the sign-off command's mutant check at both levels (``signoff run
... --only lock,design,bench,mutants``), before and after the tests below,
on the RTL with the order queue of 48 records. Each new test was first run
on a copy of the RTL with the survivor's change made by hand, in a scratch
folder, to see it fail. mutants-07 ran the top's bench before the
saturating row took its final levels, and mutants-08 ran it after. The
lane's draw is the same as in mutants-02. The top's draw has moved since
mutants-03, so its survivors are listed again here.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
   * - mutants-04, before
     - lane
     - 24 of 30 (80.0%)
     - passed
   * - mutants-05, before
     - top
     - 19 of 30 (63.3%)
     - passed
   * - mutants-06, after
     - lane
     - 25 of 30 (83.3%)
     - passed
   * - mutants-07, after
     - top
     - 22 of 30 (73.3%)
     - passed, 14 of 20
   * - mutants-08, after
     - top
     - 22 of 30 (73.3%)
     - passed, 14 of 20

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - survivor
     - test
     - seen on the changed copy
   * - lane 4, the saturation compare of level 3 in detector 3 (``value ==
       9'h101`` read as ``9'h105``)
     - ``coefficients``: a default row with centre tap 2047, gain 63 and all
       four levels between -249 and -243, lanes 4 to 7 restarted with it,
       and a loud channel, so that level 3 walks down through -251 while
       decisions are close
     - ``coefficients`` fails, words of detector 3 of lane 4 differ; a
       first row that crowded only levels 0 to 2 missed it, since the
       command changes the compare of level 3 alone
   * - top 4, ``~upper_in_use`` in the live-request term of the power
       controller
     - ``rail``: a 50G request after the rail loss, which must bring lanes 4
       to 7 back
     - caught by ``rail`` in mutants-07
   * - top 5, a bit of detector 3's read port of lane 6 stuck at 1
     - ``coefficients``: the same crowded levels on lanes 4 to 7
     - caught by ``coefficients`` in mutants-07
   * - top 8, lane 6's SRAM A enabled in every cycle
     - ``coefficients``: a write of half 1 of a row in each lane, then a read
       of half 0, which must be unchanged
     - ``coefficients`` fails, ``COEF_RDATA0`` reads the half-1 data;
       caught by ``coefficients`` in mutants-07

Survivors without a test
------------------------

The reasons are in the verification plan, under Mutant survivors. At the
lane they are 0, 2, 6, 15 and 18. They change bits beyond a sub-window's length, which
the merge masks, a reset value that no run reads, a busy term that another
term covers, and a clock-gate enable held on.

At the top they are 1, 6, 7, 16, 17, 23, 25 and 28. Hand-made copies of 6
and 28 pass every run that was tried, and one of 23 fails every 50G entry,
so the command's change there was not reproduced. The command did not try
the top's survivors for differences that no output uses, because the
design is too large. Both levels stay below the 85% bar, so their rows in
the pending list stay.

Other checks on bad inputs
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``capacity``
     - the merge with the earlier order queue (36 places, limit 32)
     - fails: six one-symbol windows come out with status 1,
       ``STATUS.WINDOW_LOST`` set, ``CNT_LOST`` reads 6
   * - ``tests/random_start.sh``
     - the burst counter without its reset
     - all six runs of seeds 1 to 3 fail, ``CNT_BURSTS`` reads 0x91C1 where
       1 is expected; the same build passes from a zero start
   * - ``tests/random_start.sh``
     - one stage of every reset synchronizer removed, and separately the
       first stage without its reset
     - both pass; these move a release by one cycle, which the ports do not
       fix
