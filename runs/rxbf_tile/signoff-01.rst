tile-signoff-01: whole sign-off of the routed tile
==================================================

The whole sign-off of the tile ran on the layout of tile-route-03 (LINE_DEPTH 24), from commit
b74fce2, with ``signoff run signoff/rxbf_tile.toml -j 6 --out build/signoff/rxbf_tile.full``. The
pending list no longer names the tile, so every check was judged on its own items. The run took
17 minutes on 6 threads beside other jobs.

Result lines from the log::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  lvs          7 of 7 items passed, 171 s
  PASS  equiv        5 of 5 items passed, 177 s
  PASS  grid         7 of 7 items passed, 192 s
  PASS  crossings    4 of 4 items passed, 227 s
  PASS  parasitics   3 of 3 items passed, 381 s
  PASS  electrical   13 of 13 items passed, 381 s
  PASS  corners      11 of 11 items passed, 382 s
  PASS  slack        30 of 30 items passed, 382 s
  PASS  bench        7 of 7 items passed, 527 s
  PASS  routing      6 of 6 items passed, 614 s
  PASS  rtl          6 of 6 items passed, 661 s
  PASS  coverage     3 of 3 items passed, 693 s
  PASS  exceptions   3 of 3 items passed, 724 s
  PASS  clocks       16 of 16 items passed, 724 s
  PASS  constrained  19 of 19 items passed, 724 s
  PASS  sdc          21 of 21 items passed, 724 s
  PASS  power        4 of 4 items passed, 760 s
  PASS  gatesim      6 of 6 items passed, 766 s
  PASS  ir           2 of 2 items passed, 866 s
  PASS  drc          3 of 3 items passed, 1020 s
  PASS  mutants      2 of 2 items passed, 1022 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rxbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Main figures from its report:

======================================  ==============
Figure                                  Value
======================================  ==============
setup slack, SS, func / shift           +56.8 / +619.7 ps
hold slack, FF, func and shift          +9.1 ps
clock latency / skew, SS                287 / 21.3 ps
port skew                               6.0 ps
clock slew at registers, TT             30.2 ps
placed cells / registers                18,352 / 6,338
utilization                             60.0%
die                                     80.46 um square
router violations / DRC violations      0 / 0
IR drop                                 0.21% (limit 1%)
power, tile workload at SS              3.10 mW
lines / branches covered                100% / 100%
mutants caught, all / control           100% / 100%
======================================  ==============

Not judged here: antennas (the kit has no antenna rules), and 12,118 DRC markers in 8 rules that
stock blocks break too, which the command counts apart. The drc check covers 36 of the die's 81
windows of 10 um, as the command draws them.
