tile-place-01: first placement at 892.8 ps
==========================================

The first full run took the tile from synthesis to detailed placement in about 20 seconds. Setup
was timed at SS with the func SDC: 5% derate on cells and nets, 27 ps setup uncertainty, ideal
clocks with no latency estimate, scan flops swapped in and all 197 clock gates in place.

========================  ============
Figure                    Value
========================  ============
synthesized cells         13,529
scan flops                5,059
die                       75.06 um
placed cells (with taps)  14,578
cell area                 2,866 um2
utilization               53.9%
WNS / TNS (setup)         +33.7 / 0 ps
hold (ideal clocks)       +18.1 ps
========================  ============

The worst paths were the trackers' A0 and A1 decrements (``a1 - 4``), which synthesis had built
as a carry chain of 19 gates because it met the clock::

  Startpoint: g_beam[1].g_corner[2].u_tracker.a1[2]$_DFFE_PP_
  Endpoint: g_beam[1].g_corner[2].u_tracker.a1[23]$_DFFE_PP_
  ...  791.6   data arrival time
       825.3   data required time
        33.7   slack (MET)

No port or crossing path came near. ``signoff run --early`` on the placed DEF, with the port
budgets of the tile's SDC in a trial configuration, passed lock, placement (taps), exceptions,
constrained and sdc in both modes.

Not checked here: hold with a built clock tree, the FF corner, routing.
