tile-eco-01: ECO round on a routed tile
=======================================

The ECO stage extracts the routed tile and repairs it only where slack at SS or FF falls under
its margins (5 ps for setup and hold) or where a slew, capacitance or fanout limit is broken.
Since no layout so far has missed, its repair path was run once in a scratch copy of
tile-route-02 with the setup margin raised to force it.

With a margin of 40 ps the round gained 11.7 ps and the stage stopped, as it must::

  misses on the routed layout: SS setup 27.1 ps
  misses after the round: SS setup 38.8 ps
  Error: eco.tcl, 72 the routed tile still misses: SS setup 38.8 ps

With 35 ps the round closed. The fillers came out, repairs sized cells and added 210 hold
buffers, and the router finished the touched nets in about a second (18, 2, then 0 violations).
That layout then went through the final stage, the GDS merge and sign-off's routing, drc, lvs,
slack, electrical and clocks checks, whose own items all passed (setup +41.9 ps at SS, hold
+12.3 ps at FF).

============================  ============  ============
Figure                        Before        After
============================  ============  ============
setup WNS, SS (extracted)     +27.1 ps      +35.5 ps
hold WNS, FF (extracted)      +9.3 ps       +13.1 ps
cells with taps               16,095        16,305
cell area with taps           3,010 um2     3,026 um2
router violations             0             0
============================  ============  ============

The other sign-off checks were not run on this scratch layout, and it was not kept.
