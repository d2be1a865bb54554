tile-lp-route-01 to -06: the tile for power at 892.8 ps
=======================================================

Release 1.3 builds release 1.1's tile again from synthesis for power, at 1.12 GHz, in its own
tree (``make lp-all``; ``grades/lp.mk``, ``grades/lp_tile.cfg``). The 80.46 um outline is kept with
the fixed-die setting, and the routed tile lies at 58.8% (tile_shape check).

Before: release 1.1's tile
--------------------------

The baseline is release 1.1's routed tile in sign-off's own power run on its workload at SS
(``make eco-power-run``, run tile-eco-power-01), broken down by class from sign-off's instance
table (``make eco-power-breakdown``, ``checks/power_breakdown.py``). Lines of 1 uW or more, in mW:

=====================================  ======  ======  =====
Line                                   Cells   mW      Share
=====================================  ======  ======  =====
clock tree buffers, free, clk          139     0.773   24.9%
clock tree buffers, gated, clk         239     0.263   8.5%
clock gates, clk                       107     0.045   1.5%
registers, free clock, clk             391     0.541   17.4%
registers, gated clock, clk            4,959   0.661   21.3%
hold buffers, clk inputs               137     0.006   0.2%
hold buffers, shift paths              1,055   0.005   0.2%
hold buffers, functional paths         13      0.000   0.0%
combinational, u_filter                1,206   0.259   8.3%
combinational, u_delay_lines           2,692   0.172   5.5%
combinational, u_accumulator           647     0.110   3.5%
combinational, ring node (g_beam)      3,481   0.097   3.1%
combinational, u_interpolator          605     0.079   2.5%
other combinational and ring_clk       \-      0.093   3.0%
leakage, LVT (3,744 cells)             \-      0.017   0.5%
leakage, RVT                           \-      0.044   1.4%
**whole run**                          \-      3.103
=====================================  ======  ======  =====

Leakage is included in each class line and given by threshold voltage below them. The free clock
tree of ``clk`` (139 buffers) and the registers' clock pins made up two thirds of the tile. Of the gated registers, the trackers' recursion registers (688
flops, about 0.54 mW) clock on every step although each step changes only some of them. The hold
buffers were a small line: 0.011 mW in all, most of them on shift paths, and 137 on the clk inputs.

Runs
----

Each run was judged by sign-off's power alone on the tile workload and by the flow's slack, and
the next one kept what its breakdown line justified. Runs 01 to 05 were made before the
configuration was committed; their databases were not kept.

=================  ==============================================================  ========
Run                Change                                                          Tile mW
=================  ==============================================================  ========
tile-lp-route-01   release 1.1 RTL synthesized again, release 1.1's tree settings  2.906
tile-lp-route-02   designed tree: BUFx4 to BUFx8, 64-sink clusters of at most      2.622
                   40 um, leaves aimed at 55 ps at SS, 40 ps skew target
tile-lp-route-03   the trackers' m, a0 and a1 with t behind clock gates of their   2.364
                   own (``rtl/lp/rxbf_tracker.sv``)
tile-lp-route-04   each clock gate placed at the centre of its registers           2.356
tile-lp-route-05   leakage recovered after routing above 40 ps of setup            2.326
tile-lp-route-06   the committed build (2dd554f), signed off (tile-lp-signoff-01)  2.326
=================  ==============================================================  ========

Rejected, each for the reason given:

- A BUFx12f root in the designed tree (2.411 mW): the root's own power outweighed the shorter
  trunk.
- Driving the registers straight from an ICGx4 clock gate without a tree below it: leaf slews of
  131 to 246 ps at SS and setup misses. The setting was removed.
- Clock gates placed at their groups with the stock tree: 447 tree buffers, more than the
  designed tree.
- The small buffers without larger sink clusters: more levels and no saving.

The tile's insertion delay did not get shorter: the views give 238 to 305 ps at SS and 124 to
160 ps at FF for ``clk`` (release 1.1: 246 to 286 and 134 to 155 ps), at a rising edge with a sharp
input slew. The designed tree spends its 40 ps skew target on fewer, smaller buffers, not on a
shorter trunk.

After: the release 1.3 tile
---------------------------

Sign-off's whole run (tile-lp-signoff-01, and tile-lp-signoff-02 of the clean rebuild with the
same figures) gives 2.326 mW, broken down the same way (``make lp-power-breakdown``; the full
tables are in ``runs/lp-breakdown.rst``):

=====================================  ==============  ==============  ========
Line                                   Release 1.1     Release 1.3     Change
=====================================  ==============  ==============  ========
clock tree buffers, free, clk          0.773 (139)     0.408 (49)      -0.366
clock tree buffers, gated, clk         0.263 (239)     0.105 (389)     -0.158
clock gates, clk                       0.045 (107)     0.057 (123)     +0.012
registers, free clock, clk             0.541           0.531           -0.010
registers, gated clock, clk            0.661           0.449           -0.212
hold buffers (all classes)             0.011 (1,205)   0.011 (1,517)   +0.000
combinational and port buffers         0.775           0.742           -0.033
ring_clk network and registers         0.034           0.023           -0.011
**whole run**                          **3.103**       **2.326**       -0.777
leakage, within the lines above        0.060           0.051           -0.010
=====================================  ==============  ==============  ========

Cell counts are in brackets. The tree and the tracker's gates gave 0.72 of the 0.78 mW, as the
breakdown ranked them. Leakage recovery swapped 1,187 of 2,061 LVT cells back to RVT and gave
0.010 mW, under half a percent (design review finding 27).

Hold buffers, by the class of their endpoint:

=================  ===========  ===========
Class              Release 1.1  Release 1.3
=================  ===========  ===========
clk inputs         137          3
shift paths        1,055        1,499
functional paths   13           15
=================  ===========  ===========

The clk inputs take a minimum input delay of 10% of the period in the build's own SDC
(``constraints/rxbf_tile_lp.inputs.sdc``), as the 40 MS/s grade does, and need 3 hold buffers;
the 1.12 GHz files are unchanged (``make check-sdc-release``). The shift paths took 444 more hold
buffers than in release 1.1: the designed tree leaves up to 40 ps between leaf clusters, where
release 1.1's stock tree kept them closer, and shift paths between clusters have no logic. They
cost 0.006 mW more, inside the hold line above. Flat hold at FF is +9.6 ps (checks on the build's
tree).

The flow's last report, after the ECO round (``build/lp/rxbf_tile/reports/6_3_eco.rpt``)::

  misses on the routed layout: SS setup 24.7 ps
  router violations 0
  misses after the round: none
  threshold voltage swaps for leakage: 1187 of 2061 tried
  SS setup WNS     38.1 ps  TNS      0.0 ps
  FF hold WNS      10.1 ps  TNS      0.0 ps

The ECO round repairs setup to 35 ps and hold to 8 ps, so that sign-off keeps the build's Margins
(+30 and +8 ps). Sign-off read +44.0 ps of setup at SS and +9.6 ps of hold at FF
(tile-lp-signoff-01).

==========================  ===========  =================
Figure                      release 1.1  tile-lp-route-06
==========================  ===========  =================
die                         80.46 um     80.46 um (fixed)
utilization after routing   60.0%        58.8%
synthesized cells           \-           14,966
placed cells                \-           18,060
LVT / SLVT cells            2,055 / 0    874 / 0
clock gates                 229          245
setup WNS, SS (sign-off)    +57.6 ps     +44.0 ps
hold WNS, FF (sign-off)     +9.2 ps      +9.6 ps
power (tile workload, SS)   3.10 mW      2.326 mW
IR drop                     0.21%        0.16%
==========================  ===========  =================

.. image:: lp-final.png
   :width: 600

The picture is the routed tile of tile-lp-route-06 (``build/lp/rxbf_tile/6_final.png``, scaled to
600 pixels).

Not measured here: the tile's power over its line windows alone. The sign-off bench has no
window for them; the flat full load of the idle power check, in which every tile runs lines back
to back, gives each copy 2.94 mW (release 1.1: 3.94 mW) and stands for it
(``runs/rxbf_top/lp-route.rst``).
