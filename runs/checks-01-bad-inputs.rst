The project's checks on bad inputs
==================================

Each check that the project writes was run once on a deliberately broken
input, in a scratch folder, to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan and scan target check (``make check-mlse_lane``)
     - a copy of the placed lane with one SRAM turned, one pin moved to the
       south edge and one scan chain cut
     - 7 targets failed, exit 1
   * - constraint check (``make constraints-mlse_lane``)
     - the lane's ``func`` constraints plus an input delay on a port that
       does not exist and the output delays of ``stat_*`` removed
     - "constraints match" failed on the empty query, "constrained
       endpoints" failed with ``stat_done`` among the unconstrained endpoints,
       exit 1
   * - equivalence of the placed lane (``make equiv-mlse_lane``)
     - a copy of the placed netlist with one XOR2 cell swapped for an XNOR2
     - not equivalent, exit 1, after 3.5 minutes
   * - slot assertion of the lane
     - a stand-in distributor one cycle past the readiness rule
     - fired in the 16 of 24 runs (first rule) and 9 of 36 runs (rule with
       three windows) in which samples were really overwritten, and in no
       run at the exact limit
   * - testbench against the model
     - the RTL before the distributor followed the revised rule
     - ``rate25``, ``odd25``, ``odd50`` and ``resets`` failed on lost windows
   * - power intent against the netlist (``make upf-check``), on the
       synthesized top of commit 5b9a470
     - the power intent of release 1.1; a copy that names the ``isolate``
       bits as the enables; a copy whose strategies take the enables of
       other clamp groups (``[3 - group]``)
     - failed with "names no clamp instance, so a tool would insert its
       own" on every strategy; with "is enabled by clamp_enable[0], not by
       isolate[0][0]"; with "is enabled by clamp_enable[0], not by
       clamp_enable[0][3]" and 496 more; exit 1 each time
   * - power intent against the netlist (``make upf-check``), as mended at
       commits f39caaf and 1324740 (run at 5adbcff), on the delivered top
       netlist of release 1.2 (``build/handoff/netlist/mlse_top.v``)
     - the power intent of release 1.2 before that commit, which names the
       clamp ``g_upper[i]/u_clamp_high/g_bit[32]/u_and`` of ``dec_head``; a
       copy that leaves ``dec_data[31]`` out of ``u_clamp_low``; a copy that
       names ``u_clamp_state`` for ``u_clamp_status``
     - failed with "no clamp g_upper[4]/u_clamp_high/g_bit[32]/u_and in the
       netlist" for each of lanes 4 to 7 and "u_lane_4/dec_head is read by
       nothing, but 1 strategies name a clamp for it" for each; with
       "u_lane_4/dec_data[31] is clamped by 0 strategies" for each lane;
       with "no clamp g_upper[4]/u_clamp_state/g_bit[0]/u_and in the
       netlist" for all 20 of those gates; exit 1 each time. The power
       intent of f39caaf passes on the same netlist
