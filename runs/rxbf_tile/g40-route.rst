tile-g40-route-01 to -05: the tile at 781.25 ps
================================================

The 40 MS/s grade builds release 1.1's tile RTL from synthesis at 781.25 ps, with synthesis on
RVT and LVT and the layout free to release SLVT for paths that still miss (``grades/g40.mk``,
``grades/g40_tile.cfg``). Synthesis met the period with its own estimate 60 ps short
(``wns -59.9``), and the netlist after the scan swap came to 3,362 um2, above the 3,344 um2 that
the 80.46 um die holds under the sizing rule. The floorplan therefore keeps the die by setting::

  after scan swap             3362.3 um2
  die                          80.46 x 80.46 um (fixed)
  utilization with margin       60.8 %

The first pass (tile-g40-route-01) routed clean with no SLVT cell at all, and sign-off's slack
groups read +28.6 ps of setup and +8.4 ps of hold. The whole sign-off (tile-g40-signoff-01) then
passed with 3.50 mW against the grade's 3.85 mW.

The top could not close its scan entries and sample bus into the tiles, because each tile input
carried three hold buffers (about 100 ps at SS) for a zero minimum input delay at the tile's mean
clock arrival. The grade's tile SDC now takes its ``clk`` inputs with a minimum delay of 10% of
the period (``constraints/rxbf_tile_g40.inputs.sdc``). The first version set it in ``func`` only,
and sign-off's slack groups failed hold in ``shift`` at ``smp_data[37]`` by 26.8 ps
(tile-g40-route-02); the bound now holds in both modes and the layout is the same.

Leakage is then recovered after routing (tile-g40-route-04): a cell goes back to the next higher
threshold voltage where it keeps the margin. With the margin held on the worst path only, 3,369
cells went back to RVT, power fell by 0.03 mW and setup by 8 ps (tile-g40-signoff-02). The margin
now holds on every path through the swapped cell, at 25 ps, and 1,156 of 2,375 LVT cells go
back (tile-g40-route-05)::

  misses on the routed layout: none
  threshold voltage swaps for leakage: 1156 of 2375 tried
  SS setup WNS     18.7 ps  TNS      0.0 ps
  FF hold WNS       9.4 ps  TNS      0.0 ps

==========================  ===========  =================  =================
Figure                      release 1.1  tile-g40-route-01  tile-g40-route-05
==========================  ===========  =================  =================
clk period                  892.8 ps     781.25 ps          781.25 ps
die                         80.46 um     80.46 um (fixed)   80.46 um (fixed)
utilization after routing   60.0%        60.5%              60.3%
LVT / SLVT cells            2,055 / 0    2,375 / 0          1,219 / 0
hold buffers (named hold*)  1,205        not counted        959
setup WNS, SS (sign-off)    +57.6 ps     +28.6 ps           +28.1 ps
hold WNS, FF (sign-off)     +9.2 ps      +8.4 ps            +8.7 ps
power (tile workload, SS)   3.10 mW      3.50 mW            3.47 mW
==========================  ===========  =================  =================

The clock tree is as at 35 MS/s, 317 to 333 ps of latency with 15 ps of skew at SS. The stages
from the floorplan to the GDS take about two minutes.

Not checked here: the top's view of the new input budget. The top times its paths into the tiles
against the views, which now carry the tile's larger hold requirement at those pins, and flat
timing checks both together (``runs/rxbf_top/g40-route.rst``).
