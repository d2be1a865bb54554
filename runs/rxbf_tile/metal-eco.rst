tile-metal-eco-01: ties to even from release 1.4's spare cells
==============================================================

Release 1.5 clears bit 0 of a beam sum on an in-range tie (Dakar-RXBF specification, Apodization,
accumulation and output). It is made on release 1.4's routed tile by ``eco/metal/round_even.tcl``
(``make metal-tile``), which wires spare cells of release 1.4 and routes the changed nets again.
No cell is added, removed, moved or resized; fill, tie cells and the clock tree stay.

The logic
---------

The sum registers and ``output_beam`` are scan flops with only QN, so the fix selects the
inverted sums with AOI22 and OAI22 cells, which give the selected beam's true bits. The script
finds the registers by name, the free spares by query (a spare is free while every input is on
its group's tie-low net), and gives each cell the free spare of its kind nearest the cells that
drive it. The two gates in front of the output register go first, to the spares nearest it,
because its data path from ``rst_n`` is the tightest path into it.

===========================  =======  ===========================================  ====================================
Net                          Cell     Function                                     Spare used
===========================  =======  ===========================================  ====================================
``round_beam``               INVx1    ``output_beam`` from its QN                  ``spare_4_0_invx1_1``
``round_sum_0`` and ``_2``   AOI22x1  selected sum bits 0 and 2                    ``spare_4_0_aoi22x1_8`` and ``_9``
``round_sum_1`` and ``_3``   OAI22x1  selected sum bits 1 and 3                    ``spare_4_0_oai22x1_10`` and ``_11``
``round_sum_4`` and ``_22``  AOI22x1  selected sum bits 4 and 22                   ``spare_5_0_aoi22x1_8`` and ``_9``
``round_sum_5`` and ``_21``  OAI22x1  selected sum bits 5 and 21                   ``spare_5_0_oai22x1_11`` and ``_10``
``round_zero_01``            NOR2x1   bits 0 and 1 both zero                       ``spare_4_0_nor2x1_5``
``round_zero_23``            NOR2x1   bits 2 and 3 both zero                       ``spare_4_0_nor2x1_7``
``round_zero_45``            NOR2x1   bits 4 and 5 both zero                       ``spare_5_0_nor2x1_5``
``round_zero_low_n``         NAND2x1  bits 3:0 not all zero                        ``spare_4_0_nand2x1_4``
``round_zero_low``           INVx1    bits 3:0 all zero                            ``spare_3_0_invx1_0``
``round_tie_n``              NAND2x1  not a tie                                    ``spare_4_0_nand2x1_2``
``round_overflow``           XOR2x1   bit 22 xor bit 21                            ``spare_5_0_xor2x1_12``
``round_clear``              NOR2x1   a tie and no overflow                        ``spare_5_0_nor2x1_7``
``round_data_n``             INVx1    release 1.4 D of ``bsum_data[0]``, inverted  ``spare_4_0_invx1_0``
``round_data``               NOR2x1   new D of ``bsum_data[0]``                    ``spare_4_0_nor2x1_6``
===========================  =======  ===========================================  ====================================

That is 19 cells from three groups: 11 from ``spare_4_0`` (at 59.8, 7.4 um), 7 from
``spare_5_0`` (72.8, 7.4 um) and one inverter from ``spare_3_0`` (46.7, 7.4 um), all in the
south row of groups, beside the accumulator's registers at 60 to 65 um. The plan's count was 17,
because it took the selected bits 22 and 21 from the saturation logic. Those bits are not on nets
of their own in the synthesized netlist, so the fix selects them itself with two more cells.
Group ``spare_4_0`` gave both its inverters, which is why ``round_zero_low`` comes from the next
group west.

The script routed 40 nets again: the 19 new ones, the 16 QN nets of the sum bits it reads,
``output_beam``'s QN, the old D net of ``bsum_data[0]``, and the tie-low nets of the three
groups, which the used pins left. The router took them on M2 to M5::

  router violations 0, antenna violations 0

Stage 9 before and after
------------------------

From the fix's report (``build/metal/rxbf_tile/reports/metal.rpt``), with release 1.4's
parasitics before and the fixed tile's own after:

============================================================  ============  ============
Path into ``bsum_data[0]``                                    Before        After
============================================================  ============  ============
SS setup, worst (from ``rst_n`` through the reset and valid)  +93.1 ps      +47.3 ps
SS setup, worst from the sum registers                        +459.1 ps     +387.7 ps
SS setup, worst through ``round_clear``                       \-            +185.6 ps
FF hold, worst                                                +52.0 ps      +58.0 ps
tile WNS, SS setup and FF hold                                +36.9 / +9.3  +36.9 / +9.3
============================================================  ============  ============

The worst path into the register is still the one from ``rst_n``, which now passes two more
gates::

  _15867_/Y (AO221x1_ASAP7_75t_R)            73.0  968.2 v
  _15868_/Y (INVx1_ASAP7_75t_R)              21.2  989.5 ^
  spare_4_0_invx1_0/Y (INVx1_ASAP7_75t_R)    16.9 1006.4 v
  spare_4_0_nor2x1_6/Y (NOR2x1_ASAP7_75t_R)  19.9 1026.2 ^
                                                   47.3   slack (MET)

The worst path through the tie logic starts at ``output_beam``, whose inverter ``round_beam``
(an INVx1) drives the eight selects with a 168 ps slew at SS, within the library's limits.
Sign-off passed the electrical check on it. A first attempt gave each cell the spare nearest its
drivers in logic order; it put the last two gates in ``spare_5_0``, 13 um east of the register, and
left +25.8 ps on the ``rst_n`` path, under the 30 ps floor, so the script now serves the register's
gates first.

Sign-off
--------

The tile's whole run (tile-metal-signoff-01, in the project's folder) passed 29 checks with
``frozen`` 17 of 17: ports, pins, pin order, outline, base layers and clock tree unchanged, no
layer but M1 to M5 and V1 to V4 changed, and 0 cells added, removed, moved or resized, with 40
nets routed again. M1 is not held, because each new V1 via to a cell pin lands its lower
enclosure there. Every M1 shape of the fixed tile's routed nets is such a via (62,915 of 62,915
in the DEF, 62,896 before), and none is a wire. Slack is +42.4 ps of setup and +9.1 ps of hold,
as in release 1.4, and power 2.348 mW against release 1.4's 2.341.

The figures of the release are those of the clean rebuild (``runs/release-1.5.rst``), which gave
the same fix, cell for cell, and the same sign-off figures.

.. image:: metal-final.png
   :width: 360

The fixed tile as routed (``scripts/save_image.tcl`` with ``IMAGE_WIDTH=700`` on the clean
rebuild's final DEF). At this size it cannot be told from release 1.4's, because the fix's
wires are few and short and lie near the accumulator's registers at the south edge.
