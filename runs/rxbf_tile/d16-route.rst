tile-d16-route-01: the D16 tile on the 71.28 um square
=====================================================

The D16 derivative lays out release 2.0's tile at LINE_DEPTH 16 from synthesis in ``build/d16``
(``make d16-all``; ``grades/d16.mk``, ``grades/d16_tile.cfg``), with every setting of release 2.0
but the die. The first synthesis gave 2,195.9 um2 of cells (13,153 cells, 5,053 registers), and
2,564.2 um2 after the scan swap. With the taps and the flow's 10% of growth that fills 60.9% of a
core of 128 row pairs, so the side stayed at the plan's 71.28 um (``DIE_SIDE``), and the first full
layout is the one that ships (tile-d16-route-01 in ``runs/runs.csv``). The router left no
violation, and the flow's final report read +38.1 ps of setup at SS and +13.6 ps of hold at FF.

The pins keep release 2.0's edges, layers and order, spread over the shorter edges
(``doc/integration.rst``). The chains were stitched again on the clock tree as in release 2.0:
1,354, 1,354, 1,354 and 991 flops, with no lockup latch.

Release 2.0 against D16
-----------------------

Figures of the whole sign-off runs tile-area-signoff-02 and tile-d16-signoff-02, the breakdowns
(``make area-cell-breakdown``, ``make d16-cell-breakdown``, ``make area-power-breakdown``, ``make
d16-power-breakdown``) and the project's checks:

==========================================  ===============  ===============
Figure                                      Release 2.0      D16
==========================================  ===============  ===============
die (goal 5,081 um2 for D16)                78.30 um square  71.28 um square
cell area (sign-off, goal 2,860 um2)        3,391.7 um2      2,779.9 um2
utilization (``tile_shape`` check)          59.0%            58.7%
placed cells, fill left out                 18,130           15,320
synthesized cells, registers                15,461, 6,341    13,153, 5,053
setup slack, func SS (sign-off)             +47.4 ps         +45.4 ps
hold slack, func FF (sign-off)              +15.0 ps         +13.5 ps
power, workload at SS (goal 2.16 mW)        2.158 mW         2.016 mW
leakage at SS                               0.0427 mW        0.0350 mW
LVT cells                                   760              834
wire length (sign-off)                      90,316 um        71,541 um
static IR drop, VDD and VSS                 0.16%, 0.15%     0.14%, 0.13%
hold buffers: clk inputs                    4                25
hold buffers: shift paths                   121              66
hold buffers: functional paths              92               15
muted element-beams of the workload         none             103 of 10,240 (1.01%)
==========================================  ===============  ===============

Cell area by class, routed, in um2. The hold buffer line holds the routed ECO round's 59 buffers
(3.4 um2):

=========================================  ========  ========  =======
Class                                      2.0       D16       Change
=========================================  ========  ========  =======
scan flops                                 2,311.5   1,841.9   -469.5
clock gates                                67.9      59.0      -8.9
clock tree buffers                         67.8      57.1      -10.6
hold buffers, every class                  12.7      6.2       -6.5
repair buffers, setup                      105.1     78.3      -26.8
repair buffers, electrical, port buffers   6.8       6.1       -0.7
spare cells                                65.1      65.1      0.0
logic, ``u_delay_lines``                   251.9     172.6     -79.3
logic, ``g_beam`` (trackers)               223.0     217.8     -5.3
logic, the rest                            279.9     275.7     -4.2
total                                      3,391.7   2,779.9   -611.8
=========================================  ========  ========  =======

The scan flops and the delay lines' logic give 549 um2 of the 612 um2, where the plan expected
about 467 um2 and a third of 252 um2. The setup repair fell with the shorter bank multiplexers.

Power by class, in mW at SS, from the sign-off power runs. Lines that moved by 1 uW or more:

=====================================  ======  ======  =======
Line                                   2.0     D16     Change
=====================================  ======  ======  =======
clock tree buffers, free, clk          0.4287  0.3913  -0.0374
clock tree buffers, gated, clk         0.1080  0.1114  +0.0034
clock tree buffers, free, ring_clk     0.0105  0.0119  +0.0014
clock gates, clk                       0.0568  0.0457  -0.0111
registers, free clock, clk             0.5353  0.5236  -0.0117
registers, gated clock, clk            0.4458  0.4215  -0.0243
combinational, ``u_delay_lines``       0.1258  0.0807  -0.0451
combinational, ``u_filter``            0.1913  0.1749  -0.0164
combinational, ``element_beam``        0.0202  0.0177  -0.0025
=====================================  ======  ======  =======

The workload mutes 1.01% of its element-beams at depth 16 and none at depth 24, so a small share
of the filter's and accumulator's fall comes from the mute and not from the design.

The free clk tree
-----------------

Release 2.0's free ``clk`` tree had 67 buffers where release 1.4's had 49, and drew 17 uW more.
The sinks are the same in both, 123 clock gates and 391 registers on the free clock, in about the
same spread over the core. The difference is in the tree's leaves: release 1.4 drove its free
registers from 17 leaf buffers, most of them BUFx8, and release 2.0 from 28, most of them BUFx4
with about half the fanout. D16's tree is release 2.0's again, 66 buffers (32 BUFx4) and 28 leaf
buffers for 384 registers and 91 gates.

We built the tile once with the tree's buffers held to BUFx6f and BUFx8 (tile-d16-route-02, a
trial build outside the release's tree). The free tree came out at 51 buffers and 13 leaves, as
in release 1.4:

=====================================  ================  ================
Figure                                 tile-d16-route-01  tile-d16-route-02
=====================================  ================  ================
free clk tree buffers, leaves          66, 28            51, 13
free clk tree power                    0.3913 mW         0.3834 mW
tile power at SS (sign-off's run)      2.0163 mW         2.0008 mW
setup, hold (sign-off's timing)        +45.4, +13.5 ps   +46.0, +10.5 ps
=====================================  ================  ================

The trial saved 15.5 uW, 0.8% of the tile, and cost 3 ps of hold at FF. Flat timing reads hold
inside a tile 4 to 6 ps worse than the tile alone, and the top would have needed new views and a
new layout, so we did not keep it. The choice of leaf buffer is the tree builder's.

Sign-off
--------

::

  SIGNOFF PASS rxbf_tile_d16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  figures: die_area_um2=5080.8 cell_area_um2=2779.9 wire_length_um=71541 power_mw=2.0163
    setup_slack_ns=0.045422 hold_slack_ns=0.013469
  PASS  mutants      2 of 2 items passed
        note: survivor 7 (all): rtl/area/rxbf_tile_tap_select.sv:29: bit 0 of a constant inverted
  PASS  faults       3 of 3 items passed

The first whole run (tile-d16-signoff-01) passed every item but ``record``, because the signed-off
figures had no row yet; the second wrote the rows of ``runs/signoff.csv`` with ``--record``. The
mutant survivor is release 1.1's phase of a high clamp, which no output can show because the
clamped element-beam is muted (``tb/README.rst``). The three faults are release 2.0's on the
derivative's files and cases.

.. image:: d16-final.png
   :width: 400

The routed tile (``make d16-all``, ``build/d16/rxbf_tile/6_final.png``).

Not checked
-----------

- Only one placement seed and one synthesis draw were tried.
- The trial of the free tree's buffers was judged on the tile alone; it was never taken to the top.
