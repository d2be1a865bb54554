top-spare-route-01: the low-power top with 12 spare groups
==========================================================

Release 1.4's top is release 1.3's top RTL, laid out again from the floorplan with 12 spare
groups and release 1.4's tile (``make spare-all``; ``grades/spare_top.cfg``). The groups are the
tile's (``runs/rxbf_tile/spare-route.rst``), 16 cells each, 192 in all, fixed by
``scripts/spare_cells.tcl`` in the floorplan stage after the scan swap:

=======================================  ======  ==============================================
Groups                                   Count   Point
=======================================  ======  ==============================================
``spare_north_0`` to ``_2``              3       middle of the north band, at 1/6, 1/2 and 5/6
                                                 of the core's width, by the sample register
``spare_south_0`` to ``_3``              4       middle of the south band, at 1/8, 3/8, 5/8 and
                                                 7/8 of the core's width, among the bridge and
                                                 gather
``spare_crossing_<column>_<row>``        5       centres of the channel crossings 2,1, 2,2, 2,3,
                                                 1,2 and 3,2 (columns and rows 1 to 3 from the
                                                 west and north), where the sequencer and the
                                                 tile clock gates sit
=======================================  ======  ==============================================

Each cell takes the free site nearest its point outside the tiles and their 1.08 um halos, so
the group at crossing 2,2 packs round the sixteen tile clock gates
(``runs/rxbf_top/spare-groups.png``, drawn by ``make spare-pictures``, the groups in red). Every
other setting, the spines and the power grid are release 1.3's.

Release 1.3 against release 1.4
-------------------------------

Figures of the whole sign-off runs top-lp-signoff-02 and top-spare-signoff-02, and of the
project's checks and breakdown on each tree (``make lp-checks-final``, ``make
spare-checks-final``, ``make lp-power-breakdown``, ``make spare-power-breakdown``):

==========================================  ===============  ===============
Figure                                      Release 1.3      Release 1.4
==========================================  ===============  ===============
setup slack, func SS (sign-off)             +40.8 ps         +59.0 ps
hold slack, func FF (sign-off)              +9.4 ps          +10.9 ps
flat timing, setup and hold                 +38.1 / +9.6     +36.9 / +9.3
power, workload at SS (goal 45.1 mW)        44.29 mW         44.30 mW
flat sustained full load (at most 64.2)     54.21 mW         54.29 mW
idle over full load                         4.5%             4.6%
top's own cells under full load             7.150 mW         6.923 mW
each tile copy under full load              2.941 mW         2.960 mW
top's own cell area (sign-off)              1,934.6 um2      1,852.1 um2
top's own cells, fill left out              16,416           14,864
top's repair buffers (final report)         10,472           8,760
hold buffers: clk inputs                    657              619
hold buffers: shift paths                   1,490            1,408
hold buffers: functional paths              1,690            1,622
wire length (sign-off)                      257,328 um       242,232 um
tile clock pins apart, SS and FF            8.1 / 5.1 ps     8.7 / 5.1 ps
==========================================  ===============  ===============

The top's 192 spares leak 0.2 uW. The top lost cells rather than gained them: its repair
buffers fell by 1,712, most of them on the output ports and the gather (2,840 to 2,060 cells in the
breakdown's output-port line), and its gated clock tree by 35 buffers, so the top's own cells draw
0.23 mW less under full load. The tiles draw 0.02 mW more each, which is the tile's own placement
change. The new tile's views start the top's tree and repair from other arrivals, so we read the
difference as placement and repair noise of a new layout, not as an effect of the groups. The
spread of the tile clock pins stays within the flow's 6 ps target at FF after four spine buffers
went to LVT (three in release 1.3). The flat full load is 0.08 mW above release 1.3's and the
sign-off power 0.01 mW above, both within their bounds.

Not done: no second layout was tried, and the top's repair-buffer drop was not traced path by
path.
