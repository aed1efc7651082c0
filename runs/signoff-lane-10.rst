Lane sign-off, tenth run: release 1.2's benches
===============================================

The lane's whole run again, at commit 00d60a1 with later commits changing
only records and documents, after the top's run (signoff-top-08) had failed
its levels check on signoff-lane-09, which was older than the bridge's last
change. The lane's RTL, layout and own bench are those of signoff-lane-09;
the top's RTL and benches that its extra benches run are release 1.2's::

   signoff run --record -j 8 signoff/mlse_lane.toml --out build/signoff/mlse_lane

It took 37 min 55 s::

   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals signoff-lane-09's: +47.1 ps of setup at SS, +9.2 ps of
hold at FF, 32.21 mW, a drop of 0.259%, mutants 26 of 30 by its own bench
(27 with the top's benches and one proved equivalent by the command) and 18
of 20 in control logic, coverage 99.8% and 97.2% by its own bench (100% and
97.5% with the top's benches). The survivors are 2, 3 and 16, and 96 and 98
in control logic.

The top's levels check alone then read this run's verdict::

   signoff run -j 4 signoff/mlse_top.toml --only levels --out build/signoff/top_levels

   OPEN  levels       0 of 1 items passed, 32 s
           fail mlse_lane: build/signoff/mlse_lane/report.json says OPEN [open: listed at the block's level]
