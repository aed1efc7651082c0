Top sign-off, fifth run: release 1.1, without mutants (stopped in drc)
======================================================================

A first run of the sign-off on the release 1.1 top, at commit b42fff8 (the
RTL and layouts of 891927f, route-top-15), on every check but the mutant
check and the record, so that the layout's checks were seen before the
mutant survivors had their tests::

   signoff run signoff/mlse_top.toml -j 6 --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults --out build/signoff-top-11

It was stopped after 31 minutes, during drc, to leave memory for the
continuous-integration run of the same tree, so it gave no verdict line and
no figures in ``report.json``. Every check that had ended passed::

   PASS  equiv        6 of 6 items passed, 489 s
   PASS  bench        16 of 16 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  gatesim      24 of 24 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 835 s
   PASS  electrical   19 of 19 items passed, 922 s
   PASS  slack        63 of 63 items passed, 933 s
   PASS  lvs          7 of 7 items passed, 953 s
   PASS  power        4 of 4 items passed, 979 s
   PASS  ir           3 of 3 items passed, 1461 s
   PASS  routing      6 of 6 items passed, 1876 s

with lock, size, structure, design, placement, crossings, grid, macros,
parasitics and corners as well: 21 checks. Not reached: drc, antenna, clocks,
sdc, constrained, exceptions, frozen, rebuilt, levels, goals and faults, and
the mutant check was left out. The levels check would read the lane's
verdict of signoff-lane-06, which failed on the outline goal. The whole run
with the record, every check included, is still to be made.
