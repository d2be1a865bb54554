tile-eco-02 and tile-eco-signoff-02: the clamp mute as an ECO on the release 1.0 tile
======================================================================================

``eco/mute_clamped.tcl`` adds the release 1.1 clamp mute to the final database of the release
1.0 tile (``eco/README.rst``). Its report, ``build/eco/rxbf_tile/reports/eco.rpt``, lists every
added cell and every net it routed again::

  cells added: 20, of which 0 hold buffers
    eco_gate_high_bits_zero              AND4x1_ASAP7_75t_R     at (47.034, 35.640) um
    eco_gate_low_bits_zero               AND5x1_ASAP7_75t_R     at (48.600, 36.720) um
    ...
    u_tap_select.clamped$_DFF_P_         SDFHx1_ASAP7_75t_R     at (46.710, 37.260) um
    clamped_5$_DFF_P_                    SDFHx1_ASAP7_75t_R     at (31.482, 18.360) um
    clamped_6$_DFF_P_                    SDFHx1_ASAP7_75t_R     at (31.158, 18.090) um
    eco_gate_weight_mute_0               AND2x2_ASAP7_75t_R     at (26.838, 19.170) um
    ...
  nets routed again: 43
  router violations 0, antenna violations 0
  SS setup WNS 52.5 ps, hold WNS 33.3 ps
  FF setup WNS 257.3 ps, hold WNS 9.7 ps

The compare and the stage 3 flop sit beside the fine delay register, and the other two flops and
the eight ANDs beside the weight register, 25 um away. The 43 nets routed again are the 20 new
nets, the ten fine delay outputs that gained a load, the eight weight selects that now end on an
AND, two clock leaves, two scan enable nets and the scan link that the flops were spliced into.
Every new or rewired endpoint holds 22.8 ps or more of hold slack at either corner after
extraction, so no hold buffer was needed.

Clock leaves
------------

The first build (tile-eco-01) hung each new flop on the clock leaf of a neighbouring register of
its stage. The stage 3 flop joined ``clknet_leaf_43_clk``, which also clocks
``u_filter.bank_coefficient[2][1]``, the launch of the tile's worst setup path into
``u_filter.product[2][17]``. The added load and the rerouted leaf delayed that launch by 0.5 to
0.8 ps, and the stage's own report fell from +51.2 to +50.6 ps at SS, under the release 1.0
figure that the ECO's goal holds. The script now times the nearby leaves at the release 1.0
parasitics and picks, for each flop, the leaf whose registers launch with the most setup slack,
among those whose captures keep 15 ps of hold. The stage 3 flop went to ``clknet_leaf_70_clk``
(+165.3 ps launch, and the capture leaf of the worst path), the other two to
``clknet_leaf_35_clk`` (+58.2 ps).

Names
-----

The first whole sign-off of the ECO tile (tile-eco-signoff-01) failed::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 17 of 18885 loaded nets have no or partial parasitics (unrouted or open?): _07685_, ...
  ERROR power        the parasitics do not fit the layout (net eco_gate_weight_mute\[5\] not found)

The mute ANDs and their output nets had been named with brackets that the database keeps
unescaped, and sign-off's SPEF reader took them for bus bits. The 17 nets were the eight selects,
the eight AND outputs and the flag that drives the ANDs. With plain names
(``eco_gate_weight_mute_0``) the same layout passed every check (tile-eco-signoff-02).

==============================  ==================  ==================
Figure (sign-off)               release 1.0         release 1.1 ECO
==============================  ==================  ==================
setup slack, SS                 +56.8 ps            +57.6 ps
hold slack, FF                  +9.1 ps             +9.2 ps
cells added, removed, moved     (start)             20, 0, 0
nets routed again               (start)             43
cell area                       3,647.35 um2        3,649.84 um2
power, tile workload, SS        3.097 mW            3.103 mW
synthesized cells               15,574              15,640 (patched RTL)
tile chain 0                    1,782 flops         1,785 flops
==============================  ==================  ==================

The frozen check passed with the three flops under except as added clock sinks, equivalence
proved the layout equal to the patched RTL's netlist, and both planted faults (the release 1.0
review's shared offset and the removed mute) failed the bench.
