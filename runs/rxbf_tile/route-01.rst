tile-route-01: first route to GDS
=================================

The placed tile of tile-place-02 (LINE_DEPTH 16, 75.06 um die) went through the new stages in
about 45 seconds: clock tree and repair, global route with repair, fill and detailed route, and
the final netlist, SPEF and GDS.

Both trees were built from their ports with clock wires priced on M5 and a skew bound of 25 ps.
All 197 clock gates were kept. The builder's own figures::

  [INFO CTS-0901]  Latency 279.6 - 291.8 ps, skew 12.2 ps, largest slew at a register 45.2 ps
  [INFO CTS-0901]  Latency 256.2 - 263.3 ps, skew 7.1 ps, largest slew at a register 34.5 ps

After the SDC was read again on the built tree, setup repair needed only sizing, and hold repair
at FF added 558 buffers for 466 endpoints. Global
routing had no overflow (M4 at 36% of its tracks), and the router ended with no violation after
five iterations.

====================================  ===========  ===========
Figure                                Flow         Sign-off
====================================  ===========  ===========
setup WNS, SS (func)                  +28.6 ps     +35.5 ps
hold WNS, FF (func and shift)         +9.0 ps      +9.0 ps
clock skew / port skew                             14.4 / 3.8 ps
clock slew at registers (TT)                       30.9 ps
utilization after routing             57.0%        57.0%
router violations / DRC               0 / 0        0 / 0
IR drop                                            0.20%
power (tile workload)                              2.80 mW
====================================  ===========  ===========

In the full sign-off run every check of the layout passed its own items: placement, grid,
routing, antenna, ir, drc, lvs, slack, clocks and electrical. The run still ended in FAIL,
because each of these checks also reports a stale row of the pending list ("nothing fails under
the pending row ...: remove the row"), and because the structure check found the unread input
scan_mode and the record check found no row for the tile yet.

Not checked here: the SPEF is the same file at both corners, since the platform has one set of
extraction rules.
