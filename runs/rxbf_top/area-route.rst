top-area-route-10: the top of release 2.0 on the smaller die
=============================================================

Release 2.0 lays out the top again from synthesis in ``build/area`` (``make area-all``;
``grades/area.mk``, ``grades/area_top.cfg``), with the release's 78.30 um tiles, so the die
shrinks with them. The runs are top-area-route-01 to -10 in ``runs/runs.csv``. Most of the top's
cut came from its layout, not from its logic:

- The global route stage's repair buffered every net into or over the tiles against crosstalk,
  which no limit asks for: 2,854 nets and 2,430 buffers in the first pass (release 1.4: 2,317
  nets, 2,095 buffers). ``NOISE_CURES = 0`` turns those cures off from global routing on, through
  the hook ``tools/hooks/pre_global_route.tcl``; the repair then buffered one net
  (top-area-route-03). Set from the floorplan on instead, it changed timing-driven placement so
  that the chain stitching no longer traced scan chain 0 through a tile (top-area-route-02).
- Timing-driven global placement kept 5,509 buffers (536.8 um2) on the way. With
  ``PLACE_KEEP_REPAIRS = 0`` it keeps none, and the placement stage's repair adds what the placed
  netlist needs: 1,561.4 to 1,517.7 um2, with setup in the flow at +81.7 ps (top-area-route-04).
- The top's own flops are ordered again on the clock tree, as in the tile: shift-path hold buffers
  1,107 to 60 (top-area-route-06).
- The bands hold about 2% of their area in cells and are sized by their routes. At 10.8 and
  16.2 um in place of 13.5 and 21.6 um the top routed clean with no more cells; at 8.1 and 13.5 um
  it took 19 um2 more buffers and lost 19 ps of setup (top-area-route-07, -08).

Flat timing then read +6.6 ps of hold from ``ring_in[2]`` into ``u_bridge.in_byte[2]``, where the
top alone read +17.6 ps (top-area-route-08). Flat timing counts the ring inputs' budget from the
mean ``ring_clk`` arrival over the tiles' flops as well, 308.6 ps at FF against the top's 319.7 ps.
An ECO hold margin of 15 ps found nothing to repair, because the top does not see the miss. The
flow's repairs now give the bridge's input registers 12 ps more hold uncertainty than sign-off
(``HOLD_PADDING_PINS``), and flat hold rose to +12.4 ps (top-area-route-09). The first whole
sign-off then failed structure on 16 nets named ``scan_out[k]`` that the chain stitching had left
driving the first top flop of each chain, apart from the port; the clock tree stage now renames
them (top-area-route-10, the same cells and timing).

Clocking the north input registers 110 ps early, as the 40 MS/s grade does, moved 335 hold
buffers off the ``clk`` inputs and 296 onto the column sample registers behind them, for 3.9 um2
and 36 ps of setup; it was not kept (top-area-route-05).

Release 1.4 against release 2.0
-------------------------------

Figures of the whole sign-off runs top-spare-signoff-02 and top-area-signoff-02, the breakdowns
and the project's checks beside each:

==========================================  ===============  ===============
Figure                                      Release 1.4      Release 2.0
==========================================  ===============  ===============
die (goal 133,300 um2)                      139,677.6 um2    130,434.1 um2
top's own cell area (goal 1,665 um2)        1,852.1 um2      1,440.1 um2
top's own cells, fill left out              14,864           11,035
synthesized cells                           5,303            5,108
setup slack, func SS (sign-off)             +59.0 ps         +75.5 ps
hold slack, func FF (sign-off)              +10.9 ps         +11.7 ps
flat timing, setup and hold                 +36.9 / +9.3     +37.7 / +12.4
power, workload at SS (goal 44.5 mW)        44.30 mW         40.56 mW
flat sustained full load (at most 54.45)    54.29 mW         49.32 mW
idle over full load                         4.6%             4.0%
top's own cells under full load             6.923 mW         6.097 mW
each tile copy under full load              2.960 mW         2.701 mW
hold buffers: clk inputs                    619              197
hold buffers: shift paths                   1,408            68
hold buffers: functional paths              1,622            1,438
LVT cells                                   1,362            511
wire length (sign-off)                      242,232 um       235,953 um
tile clock pins apart, SS and FF            8.7 / 5.1 ps     9.0 / 5.1 ps
static IR drop, VDD and VSS                 0.86%, 1.25%     1.06%, 1.02%
==========================================  ===============  ===============

Cell area by class, routed, in um2 (``make spare-cell-breakdown``, ``make area-cell-breakdown``):

=========================================  ========  ========  =======
Class                                      1.4       2.0       Change
=========================================  ========  ========  =======
scan flops and plain flops                 623.7     623.7     0.0
clock gates                                4.7       4.7       0.0
spare cells                                21.7      21.7      0.0
clock tree buffers                         96.4      91.4      -5.1
hold buffers, clk inputs                   53.6      17.6      -36.0
hold buffers, shift paths                  121.5     4.3       -117.2
hold buffers, functional paths             134.3     89.4      -44.9
repair buffers, setup                      286.8     87.5      -199.3
repair buffers, electrical                 187.8     215.5     +27.7
port buffers                               8.2       11.4      +3.2
logic                                      313.5     273.0     -40.5
total                                      1,852.1   1,440.1   -412.1
=========================================  ========  ========  =======

The top's own power under flat full load fell by 0.83 mW: 0.34 mW in its hold buffers and
0.47 mW in its logic and the repair buffers counted with it, against 0.02 mW more in port buffers
and 0.03 mW more in registers. The clock trees draw 2.81 mW against 2.87 mW, and each tile copy
0.26 mW less (``make spare-power-breakdown``, ``make area-power-breakdown``).

Sign-off
--------

::

  SIGNOFF PASS rxbf_top_area: 30 passed; not applicable: frozen, antenna, rebuilt, record
  figures: die_area_um2=1.3043e+05 cell_area_um2=1440.1 wire_length_um=2.3595e+05 power_mw=40.562
    setup_slack_ns=0.075477 hold_slack_ns=0.011723
  PASS  power        4 of 4 items passed
        note: each rxbf_tile counts with the 2.158 mW of its own run
  PASS  ir           2 of 2 items passed
        drop/VDD 1.0595 % (at most 2), 6.67 mV at clkbuf_leaf_0__02189_ (173.07, 359.91)
        drop/VSS 1.0197 % (at most 2), 6.42 mV at tile_14_clock_drive38841 (177.174, 189.54)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 267 of the die's 1332 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  faults       7 of 7 items passed

The mutant survivors are release 1.5's: the tracker's M seed bit 12, which ``make
lp-tracker-equivalence`` catches, and the control draw's number 94, the sequencer's clock plan
registers without reset, which the clock activity check catches. The top's power counts each of
the sixteen tiles at the 2.158 mW of tile-area-signoff-02, so it fell by 3.85 mW against release
1.5's 44.41 mW, 3.04 mW of it in the tiles. The IR drop moved from 0.86% and 1.25% to 1.06% and
1.02% on the smaller die, with its grid and bumps refitted to it.

.. image:: area-final.png
   :width: 400

The routed top (``make area-all``, ``build/area/rxbf_top/6_final.png``).

Not checked
-----------

- The column sample registers were not moved on their trees, so their 894 or so hold buffers
  stay.
- The band heights come from three route trials, not from a congestion model.
- The top's pins were placed anew on the smaller die; their order along each edge is not release
  1.4's (``doc/integration.rst``).
