tile-area-route-05: the tile of release 2.0, built for area on the 78.30 um square
===================================================================================

Release 2.0 lays out release 1.5's tile again from synthesis in ``build/area`` (``make
area-all``; ``grades/area.mk``, ``grades/area_tile.cfg``), on the 78.30 um die, with release
1.4's spare groups and every other setting of release 1.4. Four changes carry the cut, in the
order in which they were tried (``runs/runs.csv``, tile-area-route-01 to -05):

- Synthesis maps for area where the clock allows, and the xp cells are let back in. The whole
  tile, and the top after it, routed with no router violation on them (tile-area-route-01), so the
  trial route that the plan asks for is the first full layout itself. The smallest hold buffer is
  then HB1xp67 (0.058 um2) in place of BUFx2 (0.073 um2).
- The chains are stitched again inside the clock tree stage, before its repairs, by the order of
  the built tree (tile-area-route-02). Shift-path hold buffers fell from 1,548 to 124 in the
  layout that had the first pass's order. No link needed a lockup latch.
- The routed ECO round keeps every footprint: it mends setup by threshold-voltage swaps alone and
  adds only hold buffers, which the area table counts (tile-area-route-05, the same layout as -02).
- The die is fixed at the 78.30 um square (``DIE_SIDE``), so the pins keep release 1.4's edges and
  order at new positions.

Two trials were not kept. Keeping none of timing-driven placement's buffers, as the top does, took
16.4 um2 off but left +9.7 ps of hold at FF after routing (tile-area-route-03). Giving the setup
slack above 40 ps to area after the tree took 11.5 um2 off and left +9.6 ps of hold; with the ECO
round held to 10 ps of hold it added 208 hold buffers back, 12.1 um2, and the top lost 47 ps of
setup on the new views (tile-area-route-04). ``repair_timing -recover_power`` changed nothing on
this tile at margins of 15 to 40 ps.

Release 1.4 against release 2.0
-------------------------------

Figures of the whole sign-off runs tile-spare-signoff-02 and tile-area-signoff-01, the area and
power breakdowns (``make spare-cell-breakdown``, ``make area-cell-breakdown``,
``make spare-power-breakdown``, ``make area-power-breakdown``) and the project's checks:

==========================================  ===============  ===============
Figure                                      Release 1.4      Release 2.0
==========================================  ===============  ===============
die (goal 6,131 um2)                        80.46 um square  78.30 um square
cell area (sign-off, goal 3,440 um2)        3,618.8 um2      3,391.7 um2
utilization (tile_shape check)              59.5%            59.0%
placed cells, fill left out                 18,409           18,130
synthesized cells                           14,966           15,461
setup slack, func SS (sign-off)             +42.4 ps         +47.4 ps
hold slack, func FF (sign-off)              +9.1 ps          +15.0 ps
setup and hold, the flow's final report     +36.9 / +9.3     +37.7 / +15.6
power, workload at SS (goal 2.35 mW)        2.341 mW         2.158 mW
leakage at SS                               0.0512 mW        0.0427 mW
LVT cells                                   928              760
wire length (sign-off)                      90,642 um        90,316 um
hold buffers: clk inputs                    3                4
hold buffers: shift paths                   1,220            121
hold buffers: functional paths              8                92
lockup latches                              none             none
==========================================  ===============  ===============

Cell area by class, routed, in um2. The hold buffer lines include the 140 that the routed ECO
round added (8.2 um2, 103 of them on shift paths):

=========================================  ========  ========  =======
Class                                      1.4       2.0       Change
=========================================  ========  ========  =======
scan flops                                 2,311.5   2,311.5   0.0
clock gates                                67.9      67.9      0.0
spare cells                                65.1      65.1      0.0
clock tree buffers                         78.2      67.8      -10.5
hold buffers, shift paths                  95.9      7.1       -88.9
hold buffers, clk inputs and functional    0.9       5.6       +4.7
repair buffers, setup                      89.4      105.1     +15.6
repair buffers, electrical, port buffers   7.7       6.8       -0.9
logic, ``u_delay_lines``                   287.8     251.9     -35.9
logic, ``g_beam`` (trackers)               262.8     223.0     -39.8
logic, ``u_filter``                        130.3     117.5     -12.8
logic, ``u_accumulator``                   70.8      57.9      -12.9
logic, ``u_interpolator``                  69.0      59.7      -9.3
logic, output ports                        29.0      1.5       -27.6
logic, the rest                            52.4      50.2      -2.2
total                                      3,618.8   3,391.7   -227.2
=========================================  ========  ========  =======

Synthesis and sizing gave 131.7 um2 (the logic lines, less the setup repair taken back), and the
chain order 88.9 um2. The shift-path hold repair is 7.1 um2 of buffers and no latch, under the
20 um2 aim.

Power by class, in mW at SS, from the sign-off power runs. Lines that moved by 1 uW or more:

=====================================  ======  ======  =======
Line                                   1.4     2.0     Change
=====================================  ======  ======  =======
clock tree buffers, free, clk          0.4118  0.4287  +0.0169
clock tree buffers, gated, clk         0.1075  0.1080  +0.0005
registers, free clock, clk             0.5313  0.5353  +0.0040
registers, gated clock, clk            0.4486  0.4458  -0.0028
hold buffers, shift paths              0.0172  0.0002  -0.0170
combinational, ``u_filter``            0.2535  0.1913  -0.0622
combinational, ``u_delay_lines``       0.1684  0.1258  -0.0426
combinational, ``u_accumulator``       0.1064  0.0826  -0.0238
combinational, ``u_interpolator``      0.0817  0.0631  -0.0186
combinational, ``g_beam``              0.0787  0.0676  -0.0111
combinational, output ports            0.0229  0.0002  -0.0227
combinational, ``element_beam``        0.0154  0.0202  +0.0048
=====================================  ======  ======  =======

The free ``clk`` tree has 67 buffers where release 1.4's had 49 and draws 17 uW more, which we did
not trace further. No latch was inserted, so the table has no latch clock power line.

Sign-off
--------

::

  SIGNOFF PASS rxbf_tile_area: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  figures: die_area_um2=6130.9 cell_area_um2=3391.7 power_mw=2.1579 setup_slack_ns=0.047402
    hold_slack_ns=0.014984 wire_length_um=90316
  PASS  mutants      2 of 2 items passed
        note: survivor 7 (all): rtl/area/rxbf_tile_tap_select.sv:29: bit 0 of a constant inverted
  PASS  faults       3 of 3 items passed

The mutant survivor is release 1.3's (``tb/README.rst``), drawn on the new file. The three faults
are release 1.5's on the new RTL files: the shared offset, the clamp flag not reaching the weight,
and the tie gate blind to overflow.

.. image:: area-final.png
   :width: 400

The routed tile (``make area-all``, ``build/area/rxbf_tile/6_final.png``).

Not checked
-----------

- Only one placement seed and one synthesis draw were tried.
- The lockup-latch path of the flow ran on a test tile with the deficit set to 0 (10 latches,
  whose chain checks, shift check and equivalence passed); no shipped layout has a latch.
