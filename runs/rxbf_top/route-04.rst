top-route-04 and top-route-05: the bridge waits for the returning ARM
======================================================================

The bridge now sets armed only when the accepted ARM comes back from the last tile (review
finding 11). The change adds a second packet parser on the chain's return and two 4-bit counts,
all on ``ring_clk``: 5,319 synthesized cells against 5,153. The tile is unchanged, and its
database, views and GDS content were reused.

top-route-04: the new netlist on the same scripts
-------------------------------------------------

Timing met with more margin than before, but the tile clock pins spread further:

==========================  ============  ============
Figure                      top-route-03  top-route-04
==========================  ============  ============
flow setup WNS, SS          +21.3 ps      +32.2 ps
flow hold WNS, FF           +11.0 ps      +10.1 ps
tile clk pin spread, SS     8.6 ps        17.2 ps
tile clk pin spread, FF     4.7 ps        12.1 ps
==========================  ============  ============

``checks/clock_skew.py`` failed on the FF spread, which must stay under the 8 ps hold uncertainty.
Tile 7 arrived last (358.2 ps at SS against 341.0 to 350.7 for the others). Tracing the arrival
along each spine showed where::

  tile 0: drive out 254.4  turn in 264.9  turn out 302.2  pin 345.1
  tile 7: drive out 256.6  turn in 272.7  turn out 314.8  pin 358.2

The drive-to-turn segments of the sixteen spines are matched in length (105.8 to 106.7 um) and run
side by side on M6 in the centre channel. Tile 7's picked up 6 ps more wire delay, and its turn
buffer 5 ps more, from its neighbours and its vias. The new placement had changed which wires ran
next to which, so matching length alone did not make the segments alike.

top-route-05: spines with a non-default rule
--------------------------------------------

The clock tree stage now gives every spine segment a rule of double width and double spacing on
M6 and M7, before the router's length matching. Each segment then has the same resistance and no
close neighbour.

==========================  ============  ============
Figure                      top-route-04  top-route-05
==========================  ============  ============
flow setup WNS, SS          +32.2 ps      +57.1 ps
flow hold WNS, FF           +10.1 ps      +11.4 ps
tile clk pin spread, SS     17.2 ps       10.2 ps
tile clk pin spread, FF     12.1 ps       5.7 ps
flat timing setup, SS       +3.8 ps       +29.8 ps
flat timing hold, FF        +9.6 ps       +9.6 ps
==========================  ============  ============

Flat timing, which missed by 3.8 ps of setup on ``smp_data[3]`` at top-route-03, now meets by
29.8 ps. The global route overflowed on 26 gcell edges (28 tracks) before its reroute passes, as
at top-route-03, and detailed routing ended with no violation.
