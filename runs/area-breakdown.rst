Cell area by class: releases 1.4 and 2.0
========================================

Release 2.0 must take the tile from 3,618.8 to 3,440 um2, so we sorted the cells of release 1.4's
tile and top by what each one does and summed their area at three stages of each level: the
synthesized netlist after the scan swap (``1_floorplan``), the placed layout (``4_place``) and the
routed layout (``6_final``). The tables were written by ``make spare-cell-breakdown`` from the
databases in ``build/spare``. Cell area is each cell's LEF size, with fill, decap and tap cells left
out. The routed totals, 3,618.8 um2 for the tile and 1,852.1 um2 for the top, equal sign-off's
``cell_area_um2`` of the same layouts.

How the cells are sorted
------------------------

The classes are those of the power tables (Power by class: release 1.4), with a few more:

- registers split into scan flops, plain flops and lockup latches (``DLL*``)
- repair buffers apart from the logic, by their names: setup (``rebuffer``) and electrical
  (``load_slew``, ``max_length``, ``wire``)
- the cells of the routed ECO round, found as the cells of ``6_final`` that ``6_2_route`` lacks

The ECO round names its buffers as the repairs before it do (``hold``, ``rebuffer`` and so on,
numbered after the earlier ones), so its cells can be told only by that comparison.
Release 1.4's round made no cells at either level, because the routed layouts missed none of the
ECO margins (``misses on the routed layout: none`` in the stage's report). Gates that setup repair
rebuilt (``remap``, 26 in the tile) stay with the logic of their unit. Below, the logic units
under 5 um2 at every stage are summed into one line. The tables of the target give every unit.

Tile
----

==================================  ============  ============  ============  =============
Class                                1_floorplan       4_place       6_final  cells, routed
==================================  ============  ============  ============  =============
scan flops                               2,311.5       2,311.5       2,311.5          6,341
plain flops                                  0.0           0.0           0.0              0
lockup latches                               0.0           0.0           0.0              0
clock gates, clk                            34.1          34.1          34.1            123
clock gates, ring_clk                       33.8          33.8          33.8            122
clock tree buffers, clk                      0.0           0.0          56.5            439
clock tree buffers, ring_clk                 0.0           0.0          21.7            161
hold buffers, clk inputs                     0.0           0.0           0.3              3
hold buffers, shift paths                    0.0           0.0          95.9          1,220
hold buffers, functional paths               0.0           0.0           0.6              8
repair buffers, electrical                   0.0           0.5           0.6              7
repair buffers, setup                        0.0          79.8          89.4            975
port buffers                                 0.0           6.9           7.2             94
spare cells, free                           65.1          65.1          65.1            576
routed ECO round                             0.0           0.0           0.0              0
combinational, u_delay_lines               287.4         288.1         287.8          2,146
combinational, g_beam                      263.5         263.0         262.8          2,826
combinational, u_filter                    129.9         129.7         130.3          1,126
combinational, u_accumulator                70.7          70.8          70.8            609
combinational, u_interpolator               68.9          68.8          69.0            593
combinational, output ports                 29.0          28.7          29.0            248
combinational, u_ring_node                  24.8          25.2          25.9            276
combinational, apodization                  11.3          11.2          11.2            256
combinational, u_tap_select                  5.0           5.0           5.0             56
combinational, 13 other units               10.7          10.3          10.4            204
----------------------------------  ------------  ------------  ------------  -------------
total                                    3,345.8       3,432.6       3,618.8         18,409
==================================  ============  ============  ============  =============

Figures are in um2. The scan flops are 64% of the routed tile, and the logic 902.2 um2. Placement
adds 86.8 um2, almost all of it setup repair (79.8 um2) and port buffers (6.9 um2). The stages
from the clock tree to the routed layout add 186.2 um2 more: the clock tree (78.2 um2), the hold
buffers (96.8 um2) and 9.6 um2 of setup repair, with 1.6 um2 from port buffers and logic that the
repairs changed. The shift-path hold repair is 95.9 um2, all of it
the 1,220 hold buffers on shift paths, with no lockup latch.

Top
---

==================================  ============  ============  ============  =============
Class                                1_floorplan       4_place       6_final  cells, routed
==================================  ============  ============  ============  =============
scan flops                                 622.2         622.2         622.2          1,707
plain flops                                  1.5           1.5           1.5              4
lockup latches                               0.0           0.0           0.0              0
clock gates, clk                             4.7           4.7           4.7             17
clock tree buffers, clk                      0.0           0.0          87.0            500
clock tree buffers, ring_clk                 0.0           0.0           9.4             37
hold buffers, clk inputs                     0.0           0.0          53.6            619
hold buffers, shift paths                    0.0           0.0         121.5          1,408
hold buffers, functional paths               0.0           0.0         134.3          1,622
repair buffers, electrical                   0.0          13.6         187.8          2,135
repair buffers, setup                        0.0         504.4         286.8          2,870
port buffers                                 0.0           8.2           8.2            112
spare cells, free                           21.7          21.7          21.7            192
routed ECO round                             0.0           0.0           0.0              0
combinational, u_bridge                     54.6          55.1          54.6            598
combinational, u_sequencer                  42.0          42.3          43.1            442
combinational, u_gather                     40.5          43.0          43.0            446
combinational, u_column_1                   33.6          33.7          33.1            397
combinational, u_column_0                   33.9          33.4          32.8            403
combinational, u_column_3                   31.7          33.6          32.4            398
combinational, u_column_2                   31.7          32.2          31.9            389
combinational, output ports                  5.2           9.9          11.5            238
combinational, u_ignored_counter             9.8           9.9          10.4            112
combinational, u_dropped_counter             9.9          10.1          10.3            107
combinational, u_lines_counter               9.8           9.9           9.9            100
combinational, 6 other units                 0.4           0.6           0.6             11
----------------------------------  ------------  ------------  ------------  -------------
total                                      953.2       1,490.1       1,852.1         14,864
==================================  ============  ============  ============  =============

The top's own cells leave out the 16 tiles. Its netlist after the scan swap is 953.2 um2, and the
layout almost doubles it. Placement adds 518.0 um2 of repair buffers, 504.4 um2 of them for setup.
In the routed top the setup repair is down to 286.8 um2 and the electrical repair up to 187.8 um2,
beside 96.4 um2 of clock tree and 309.3 um2 of hold buffers. Clock tree, hold and repair buffers
take 880.3 um2, 48% of the routed top.

The tile's cut
--------------

The cut is 178.8 um2. The routed tile holds 96.8 um2 of hold buffers and 90.0 um2 of repair
buffers, 186.8 um2 together, so the cut could come from these buffers alone only if 96% of them
went. With every hold buffer gone, 82.1 um2 of the cut would remain, which is 92% of the setup
repair buffers. Those buffers answer the timing of the synthesized logic at its sizes, and 822 of
them (79.8 um2) are in the placed tile already, before any clock tree or hold repair. We therefore
count at least 82.1 um2, 46% of the cut, as the part that must come from synthesis and sizing,
including what they save in setup repair. Note also that release 1.4's netlist after the scan swap
is 3,345.8 um2 with its spare groups, so on that netlist the layout could add only 94.2 um2 of the
273.0 um2 that it added.

What was not checked
--------------------

- The hold buffers are sorted by their endpoint as in the power tables, from the netlist's
  connections. Their classes were not traced path by path.
- The text tables print 0.01 um2, so a column of them can differ from its total in the last
  digit. The TSV beside each holds the exact sums.
- Release 1.4 has one layout of each level, so these figures carry its placement and tree as they
  are.

Release 2.0
-----------

The same tables of release 2.0, written by ``make area-cell-breakdown`` from the databases in
``build/area`` (tile-area-route-05 and top-area-route-10). The routed totals, 3,391.7 and
1,440.1 um2, equal sign-off's ``cell_area_um2`` (tile-area-signoff-02, top-area-signoff-02). Power
by the same classes is in ``build/area/breakdown`` beside them (``make area-power-breakdown``),
and the route records compare both with release 1.4 (``runs/rxbf_tile/area-route.rst``,
``runs/rxbf_top/area-route.rst``).

Tile:

==================================  ============  ============  ============  =============
Class                                1_floorplan       4_place       6_final  cells, routed
==================================  ============  ============  ============  =============
scan flops                               2,311.5       2,311.5       2,311.5          6,341
plain flops                                  0.0           0.0           0.0              0
lockup latches                               0.0           0.0           0.0              0
clock gates, clk                            34.1          34.1          34.1            123
clock gates, ring_clk                       33.8          33.8          33.8            122
clock tree buffers, clk                      0.0           0.0          49.4            370
clock tree buffers, ring_clk                 0.0           0.0          18.4            148
hold buffers, clk inputs                     0.0           0.0           0.1              2
hold buffers, shift paths                    0.0           0.0           1.0             18
hold buffers, functional paths               0.0           0.0           3.4             57
repair buffers, electrical                   0.0           0.8           0.8             10
repair buffers, setup                        0.0         101.7         105.1          1,273
port buffers                                 0.0           6.9           6.1             95
spare cells, free                           65.1          65.1          65.1            576
ECO hold buffers, clk inputs                 0.0           0.0           0.1              2
ECO hold buffers, functional paths           0.0           0.0           2.0             35
ECO hold buffers, shift paths                0.0           0.0           6.0            103
combinational, u_delay_lines               247.8         249.6         251.9          2,924
combinational, g_beam                      220.8         222.7         223.0          2,714
combinational, u_filter                    114.9         115.5         117.5          1,209
combinational, u_interpolator               59.4          59.4          59.6            582
combinational, u_accumulator                57.8          57.8          57.9            632
combinational, u_ring_node                  18.0          18.3          18.5            265
combinational, apodization                  11.3          11.2          11.2            256
combinational, 15 other units               15.7          15.3          15.1            273
----------------------------------  ------------  ------------  ------------  -------------
total                                    3,190.1       3,303.7       3,391.7         18,130
==================================  ============  ============  ============  =============

Synthesis for area with the xp cells took the netlist after the scan swap from 3,345.8 to
3,190.1 um2, 155.7 um2 of logic. The routed ECO round added 140 hold buffers (8.2 um2), 103 of
them on shift paths, and the shift-path hold repair is 121 buffers and 7.1 um2 with no lockup
latch. Placement adds 113.6 um2, again almost all setup repair (101.7 um2).

Top:

==================================  ============  ============  ============  =============
Class                                1_floorplan       4_place       6_final  cells, routed
==================================  ============  ============  ============  =============
scan flops                                 622.2         622.2         622.2          1,707
plain flops                                  1.5           1.5           1.5              4
lockup latches                               0.0           0.0           0.0              0
clock gates, clk                             4.7           4.7           4.7             17
clock tree buffers, clk                      0.0           0.0          81.3            443
clock tree buffers, ring_clk                 0.0           0.0          10.0             46
hold buffers, clk inputs                     0.0           0.0          17.6            197
hold buffers, shift paths                    0.0           0.0           4.3             68
hold buffers, functional paths               0.0           0.0          89.4          1,438
repair buffers, electrical                   0.0         180.5         215.5          2,261
repair buffers, setup                        0.0           0.0          87.5          1,056
port buffers                                 0.0          10.8          11.3            152
spare cells, free                           21.7          21.7          21.7            192
routed ECO round                             0.0           0.0           0.0              0
combinational, output ports                 34.3          39.4          53.8            845
combinational, u_bridge                     41.5          41.3          44.3            532
combinational, u_gather                     37.9          37.9          42.3            447
combinational, u_sequencer                  32.4          33.2          33.6            421
combinational, u_column_2                   18.2          18.5          19.4            232
combinational, u_column_1                   17.9          17.8          18.9            223
combinational, u_column_3                   18.8          18.2          18.4            217
combinational, u_column_0                   18.4          18.0          17.9            212
combinational, u_dropped_counter             7.9           7.8           8.3            109
combinational, u_lines_counter               7.8           7.8           7.9            102
combinational, u_ignored_counter             7.9           7.9           7.9            103
combinational, 6 other units                 0.4           0.6           0.6             11
----------------------------------  ------------  ------------  ------------  -------------
total                                      893.6       1,090.0       1,440.1         11,035
==================================  ============  ============  ============  =============

At the top the placement stage keeps no buffers of timing-driven placement, so its setup repair
line is empty at ``4_place`` and its electrical repair carries the long nets (180.5 um2). Global
routing adds no crosstalk cures, and the clock tree stage's repairs add the setup repair of
87.5 um2. Clock tree, hold and repair buffers take 505.6 um2, 35% of the routed top, against 48%
in release 1.4.
