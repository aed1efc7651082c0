Hand-off views with the mended power intent (handoff-02)
=========================================================

``make handoff-views`` at commit f39caaf, in the checkout's build folder of
release 1.2 (the lane of signoff-lane-10, the top of synth-05 and
signoff-top-08, unchanged), wrote every view that the integration notes list
into ``build/handoff``, exit 0, in 39 min 23 s beside the test command's run.
The only input that changed since release 1.2's hand-off is the power intent
(commit f39caaf): its strategies no longer name a clamp for ``dec_head``,
which nothing at the top reads and whose gate synthesis removes. No layout
was rebuilt; ``make lane top`` before it found every stage's inputs
unchanged and only streamed the GDS files again.

The power intent check on the delivered top netlist, at commit 1324740::

   make upf-check UPF_NETLIST=build/handoff/netlist/mlse_top.v

   strategies 16, clamps 536, switched outputs 536
   switched outputs that nothing reads: 4 (u_lane_4/dec_head, u_lane_5/dec_head, u_lane_6/dec_head, u_lane_7/dec_head)
   pass power intent matches the clamps of the netlist

The hand-off's copy ``upf/mlse_top.upf`` is equal to
``constraints/mlse_top.upf``. The same check passes on the signed-off netlist
(``make upf-check``) and on the synthesized top. On the delivered netlist it
fails on the power intent of release 1.2 before f39caaf and on two other
broken copies (checks-01).

.. list-table::
   :header-rows: 1

   * - view
     - result (the router's extraction for timing, TT for power)
   * - lane timing, ``func``
     - +38.0 ps setup at SS, +9.5 ps hold at FF
   * - top timing, ``func50``, flat and with the lanes' views
     - +36.7 ps setup at SS, +6.2 ps hold at FF
   * - power at the workload and at idle, TT
     - 301.001 mW and 15.972 mW of standard cells (5.31%), SRAMs left out
   * - drop at 1.25 times the peak, both levels
     - 1.473% (``VDD``), 1.507% (``VDD_SW``), 1.509% (``VSS``), against 3%
   * - UPF
     - 16 strategies, 536 clamps; ``dec_head`` of lanes 4 to 7 named by none

Every figure equals that of release 1.2's first hand-off (release-1.2).
Hold at the fast corner reads +6.2 ps here against +7.1 ps in sign-off's own
extraction (signoff-top-08); the views carry the router's figure.

Lines from ``build/handoff/ir/summary.txt``::

   VDD with the block's VDD: (1.149% + 0.324%) x 1 = 1.473% at the peak, against 3%
   VDD_SW with the block's VDD: (1.183% + 0.324%) x 1 = 1.507% at the peak, against 3%
   VSS with the block's VSS: (1.259% + 0.250%) x 1 = 1.509% at the peak, against 3%
