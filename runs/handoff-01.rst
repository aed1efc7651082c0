Hand-off views (handoff-01)
============================

``make handoff-views`` on the final layouts of route-lane-03 and route-top-14
and the whole sign-off runs signoff-lane-03 and signoff-top-02, at commit
ace15fc, wrote every view that the integration notes list into
``build/handoff`` with no error. The figures below come from the router's own
extraction of the final layouts, not from sign-off's, so they differ a
little from the sign-off runs.

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - SDC of every mode, read back
     - the written file gives the source constraints' worst slack of each
       clock at SS and FF in all five modes (``sdc/readback.txt``)
   * - lane timing (``timing/summary.txt``)
     - func: +24.0 ps setup at SS, +9.6 ps hold at FF on ``clk``; every port
       group met in both modes
   * - top timing, flat, func50
     - +24.0 ps setup at SS (+28.0 ps with the lanes' views), +1.8 ps hold
       at FF
   * - power (``power/summary.txt``)
     - 271.5 mW of standard cells at the workload, 12.9 mW at idle (4.73%),
       TT, SRAMs left out
   * - drop maps at 1.25 times the peak (``ir/summary.txt``)
     - 1.256% (``VDD``), 1.283% (``VDD_SW``), 1.224% (``VSS``) for both
       levels together, against 3%

Hold at the fast corner reads +1.8 ps here against +5.2 ps in sign-off's own
extraction; the views carry the router's figure.
