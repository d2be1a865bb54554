top-lp-route-01 to -03: the top for power at 892.8 ps
=====================================================

The low-power top is release 1.1's top RTL, synthesized and laid out again at 892.8 ps with the
build's tile views (``make lp-all``; ``grades/lp_top.cfg``). Every run used the floorplan, array,
channels, pins and spines of release 1.1. The tile is that of ``runs/rxbf_tile/lp-route.rst``.

Before: release 1.1's flat full load
------------------------------------

The idle power check on release 1.1's tree, with its full-load window broken down by class
(``make eco-power-breakdown``), gave 71.34 mW: 3.935 mW for each tile copy under load and
8.378 mW for the top's own cells. Of the top's own, the gated clock tree, which balances
the top's registers toward the tiles' flops and drives the sixteen tile clock pins, took
3.868 mW in 431 buffers, and the registers behind it 1.527 mW.

Runs
----

================  ======================================================================  ======================================================================
Run               Change                                                                  Result
================  ======================================================================  ======================================================================
top-lp-route-01   the top's tree builder may take BUFx4 to BUFx8 besides the large        the top's clock power in a quick estimate of the full-load window,
                  buffers, on the build's tile                                            3.96 to 2.70 mW; not routed to the end
top-lp-route-02   the same, routed, with the ECO round held to 30 and 8 ps                flat full load 54.96 mW; flat +35.3 / +11.6 ps; the tile clock pins
                                                                                          9.5 ps apart at FF (clock_skew allows 8)
top-lp-route-03   the latest spines get LVT cells until the tile clock pins lie within 6  tile clock pins 5.1 ps apart at FF; flat +38.1 / +9.6 ps; flat full
                  ps at FF (as in the 40 MS/s grade), on the final tile (2dd554f)         load 54.21 mW
================  ======================================================================  ======================================================================

Run 02 used a tile without the clock gates at their groups and without leakage recovery. The
small buffers give the top's balancing delay toward the tiles' flops in more, smaller steps; the
sixteen spines keep their own cells. With them, the spines' routes left the tile clock pins up to
9.5 ps apart at FF, where the top's 8 ps of hold uncertainty covers 8. The ECO round then swaps
the latest spines' buffers to LVT, as the 40 MS/s grade's does (``TILE_CLOCK_SPREAD``)::

  tile clock pins at FF: spread 5.9 ps after 3 spine buffers to LVT: tile_12_clock_near5160 tile_9_clock_near5151 tile_8_clock_near5148
  misses on the routed layout: none

The flow's final report of run 03: setup +47.2 ps at SS and hold +9.6 ps at FF, with no miss left
for the ECO round to repair.

After: the release 1.3 top
--------------------------

The flat full-load window of the idle power check on the build's tree, by class (``make
lp-power-breakdown``). The top's own cells, in mW:

=====================================  ===============  ===============
Line                                   Release 1.1      Release 1.3
=====================================  ===============  ===============
clock tree buffers, free, clk          0.446 (43)       0.327 (44)
clock tree buffers, gated, clk         3.868 (431)      2.658 (485)
clock gates, clk                       0.057 (17)       0.043 (17)
registers, free clock, clk             0.285 (256)      0.285 (256)
registers, gated clock, clk            1.527 (1,234)    1.521 (1,234)
hold buffers, clk inputs               0.216 (671)      0.198 (657)
hold buffers, shift paths              0.097 (1,271)    0.118 (1,490)
hold buffers, functional paths         0.096 (1,517)    0.105 (1,690)
combinational and port buffers         1.757            1.869
ring_clk network and registers         0.029            0.028
**top's own cells**                    **8.378**        **7.150**
each tile copy under load              3.935            2.941
**flat full load**                     **71.34**        **54.21**
=====================================  ===============  ===============

The top's gated clock tree gave 1.21 of the 1.23 mW that the top's own cells lost. The top's hold
buffers were left as they are: the top's own SDCs are release 1.1's, and their 0.42 mW is under 1%
of the full load. The combinational line rose by 0.11 mW and the shift and functional hold buffers
by 0.03 mW; the top was synthesized and repaired again against the new tile views.

Sign-off of the layout of run 03 in the project's folder, with the tile's whole run
(tile-lp-signoff-01) as its tile report, for every group but the DRC, mutants, gate simulation,
coverage, RTL and faults (top-lp-signoff-01, partial)::

  PASS  slack        42 of 42 items passed, 37 s
  PASS  clocks       16 of 16 items passed, 80 s
  PASS  bench        15 of 15 items passed, 87 s
  PASS  power        4 of 4 items passed, 179 s
  PASS  ir           2 of 2 items passed, 302 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=44.294 period_ns=0.8928 setup_slack_ns=0.040836 hold_slack_ns=0.009397 ...
  SIGNOFF PARTIAL rxbf_top_lp (not signed off): 24 passed; not applicable: frozen, rebuilt; not run: coverage, mutants, gatesim, rtl, antenna, drc, faults, record

The IR drop was 0.95% on VDD and 1.21% on VSS (at most 2%).

The whole runs and release runs are those of the clean rebuild (``runs/release-1.3.rst``): the
top's whole run there (top-lp-signoff-02) passed with the same figures, and the full breakdown
tables are in ``runs/lp-breakdown.rst``.

==============================  ===============  ==================
Figure                          release 1.1      top-lp-route-03
==============================  ===============  ==================
setup WNS, SS (sign-off)        +44.8 ps         +40.8 ps
hold WNS, FF (sign-off)         +8.6 ps          +9.4 ps
flat setup / hold               +29.8 / +9.6 ps  +38.1 / +9.6 ps
tile clock pins at FF           \-               5.1 ps apart
power, workload, SS (sign-off)  57.95 mW         44.29 mW
flat full load, SS              71.3 mW          54.21 mW
idle / full load                4.2%             4.5%
LVT / SLVT cells                \-               1,735 / 0
==============================  ===============  ==================

.. image:: lp-final.png
   :width: 600

The picture is the routed top of run 03 (``build/lp/rxbf_top/6_final.png``, scaled to 600 pixels).
