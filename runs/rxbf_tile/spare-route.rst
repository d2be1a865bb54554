tile-spare-route-01: the low-power tile with 36 spare groups
============================================================

Release 1.4 is release 1.3's tile with groups of spare cells fixed in its base layers, laid out
again from the floorplan in ``build/spare`` (``make spare-all``; ``grades/spare.mk``,
``grades/spare_tile.cfg``). Everything else is release 1.3's: RTL, constraints, flow settings,
clock tree plan and the Margins table.

The groups
----------

``scripts/spare_cells.tcl`` places 36 groups on a 6 x 6 grid over the 78.30 um core, one at the
centre of each 13.05 um square, in the floorplan stage after the scan swap and before global
placement. Each cell takes the free site nearest its group's point, found by query among the rows,
taps and cells already placed, and is fixed there. Every group holds 16 cells (576 in the tile),
and every input of a group is tied to that group's own tie-low cell:

=====================  =====  =====================================================
Cell                   Count  Note
=====================  =====  =====================================================
``TIELOx1``            1      drives ``<group>_low``, which holds every spare input
``INVx1``              2
``NAND2x1``            3
``NOR2x1``             3
``AOI22x1``            2
``OAI22x1``            2
``XOR2x1``             1
``BUFx4``              1      the clock tree's smallest buffer
``DFFHQNx1``           1      plain register, clock and data tied low
=====================  =====  =====================================================

All are RVT. A group takes 1.81 um2, so the tile's 36 groups take 65.1 um2, 1.8% of release 1.3's
cell area and 1.1% of the core. Every cell of a group lies within 0.9 um of its point, and no cell
of the core is further than about 9.2 um in a straight line from a group
(``runs/rxbf_tile/spare-groups.png``, drawn by ``make spare-pictures``, the groups in red).

Three things in the flow had to follow the spares. The placement stage's ``check_setup`` stops on
an unclocked register pin, and each spare flop's clock pin is on the tie-low net, so that check
now lets pass exactly the spare flops' clock pins, found by name and being registers, and reports
how many (36). Every spare but the flop is kept from repair and sizing (dont-touch), and so is
each tie-low net; the flop is left free, because the tree builder stops on a dont-touch register.
The floorplan check of CI judges the groups (``checks/README.rst``).

Release 1.3 against release 1.4
-------------------------------

Figures of the whole sign-off runs tile-lp-signoff-02 and tile-spare-signoff-02, the breakdown of
their power runs (``make lp-power-breakdown``, ``make spare-power-breakdown``), and the project's
checks on each tree:

==========================================  ===============  ===============
Figure                                      Release 1.3      Release 1.4
==========================================  ===============  ===============
setup slack, func SS (sign-off)             +44.0 ps         +42.4 ps
hold slack, func FF (sign-off)              +9.6 ps          +9.1 ps
setup and hold, the flow's final report     +38.1 / +10.1    +36.9 / +9.3
power, workload at SS (goal 2.37 mW)        2.326 mW         2.341 mW
cell area (sign-off)                        3,576.4 um2      3,618.8 um2
placed cells, fill left out                 18,060           18,409
LVT cells                                   874              928
utilization (tile_shape check)              58.8%            59.5%
wire length (sign-off)                      90,665 um        90,642 um
hold buffers: clk inputs                    3                3
hold buffers: shift paths                   1,499            1,220
hold buffers: functional paths              15               8
==========================================  ===============  ===============

Power by class, in mW at SS, from sign-off's power run. The lines that moved by 1 uW or more are
given, and the rest together (the registers, clock gates and ``ring_clk`` lines among them):

=====================================  ======  ======  =======
Line                                   1.3     1.4     Change
=====================================  ======  ======  =======
clock tree buffers, free, clk          0.4075  0.4118  +0.0043
clock tree buffers, free, ring_clk     0.0120  0.0130  +0.0010
clock tree buffers, gated, clk         0.1050  0.1075  +0.0025
hold buffers, shift paths              0.0111  0.0172  +0.0061
port buffers                           0.0039  0.0031  -0.0008
combinational, u_filter                0.2559  0.2535  -0.0024
combinational, u_delay_lines           0.1631  0.1684  +0.0053
combinational, u_accumulator           0.1107  0.1064  -0.0043
combinational, element_beam            0.0168  0.0154  -0.0014
combinational, u_tap_select            0.0050  0.0061  +0.0011
combinational, frame_slot_3            0.0000  0.0015  +0.0015
spare cells, free (576)                \-      0.0006  +0.0006
every other line                       1.2346  1.2362  +0.0016
**whole run**                          2.3259  2.3408  +0.0149
=====================================  ======  ======  =======

The lines add up to 2.3256 and 2.3407 mW, a few tenths of a uW under the runs' totals, which
round each instance.

The spares themselves leak 0.6 uW and switch nothing. The rest of the 15 uW is placement: the
fixed groups sit in the placer's way, so every cell lands somewhere else, the tree takes ten more
``ring_clk`` buffers and a few more LVT cells, and the shift paths end up with 279 fewer but larger
hold buffers. The run is 0.6% above release 1.3's and within the 2% goal. Slack lost 1.6 ps of
setup and 0.5 ps of hold at sign-off and stays above the Margins (+30 and +8 ps).

Not done: no second layout was tried, and the groups' pitch and content were not varied.
