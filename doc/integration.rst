============================
Dakar-RXBF integration notes
============================

``rxbf_top`` is a hard block that holds the whole receive beamformer of the chip: sixteen patch
tiles in a 4 x 4 array with the control top around them. It is 352.62 x 369.90 um and is routed
on M1 to M7, with its supply straps on M8 and M9. The ADC array connects on its north edge. The
cable serializer, the register ring host, clocks, resets and scan connect on its south edge. All
signal pins are on M5 at the die edge. The ports and registers are specified in Dakar-RXBF
interface, Ports of rxbf_top, and the design in Dakar-RXBF specification.

The block is at release 2.1, release 2.0 with status counts that never read torn, and release
2.0 is release 1.5's function implemented again for area on a 78.30 um tile and a smaller top. Release 1.5 rounds the beam sums half to even (Dakar-RXBF specification,
Apodization, accumulation and output) by a fix in metal alone on release 1.4, and release 1.4 is
the low-power build of release 1.3 with spare cells in its base layers. Each release below lists
what changed for chip integration from the one before. The figures of the sections that follow
the releases (Hookup to Known limits) are those of release 1.1 unless a release or run is named.


Release 1.1
===========

What changed:

- Function. An element whose delay leaves the usable range adds nothing to its beam's sum for
  that output sample, where release 1.0 added its sample at the clamped delay. Lines whose delays
  stay in range give the same beam sums in both releases (Dakar-RXBF interface, Beam-sum stream).
- Tile layout. Three flag flops, their compare, two inverters and eight AND gates were added to
  the release 1.0 tile, 43 nets were routed again, and no cell was moved or removed
  (``runs/rxbf_tile/mute-eco.rst``). The tile GDS, netlist, SPEF and timing views are new, and so
  are the top's GDS, which holds the new tile in its 16 places, and the top's timing views, which
  are written with the new tile views.
- Scan. Tile chain 0 holds 1,785 flops instead of 1,782, so each top chain grows by 3 flops for
  each tile chain 0 that it passes: chains 1, 2, 4, 5, 7, 8, 10 and 11 by 3 and chains 0, 3, 6
  and 9 by 6. The table in Scan gives the new lengths. The three flops sit in the middle of tile
  chain 0, so a test pattern of release 1.0 does not apply.

What did not change: the ports, pins and abstract of the top and of the tile, the top's
netlist, SPEF, SDCs and layout, the power grid, the constraints, and every latency, register and
packet. The top's timing views moved by at most 0.27 ps at SS and 0.06 ps at FF on any arc, and
the hand-off checks passed on the release 1.1 views (``make handoff-checks-eco``).


Release 1.2, the 40 MS/s grade
==============================

Release 1.2 adds a second speed grade of the same block, for the probe's 40 MS/s ADC option. The
35 MS/s grade of release 1.1 stays as released, and a chip takes one grade or the other. The
grade's views are written by ``make g40-handoff`` into ``build/g40/handoff`` with the same names
as release 1.1's, and ``make g40-handoff-checks`` checks them as below.

What differs between the grades:

- Clock. ``clk`` runs at 1.28 GHz (781.25 ps), 32 times the 40 MS/s sample rate, and the ADC
  sample clock must be derived from it as before. ``ring_clk`` stays at 50 MHz, which is 25.6
  ``clk`` cycles, so the host's ring loads and arming margin change in ``clk`` cycles and frames
  (Dakar-RXBF interface, Host timing at 40 MS/s).
- Timing views. Every view is new. The top's clock insertion delay differs, because the north
  input registers are clocked early for the sample bus and the top's other registers later,
  toward the tiles' flops (Dakar-RXBF specification, 40 MS/s grade, Closing the top). The
  views give this insertion delay at a rising edge with a sharp input slew:

  =========  ============  ============  ============
  Clock      SS (ps)       TT (ps)       FF (ps)
  =========  ============  ============  ============
  clk        391 to 624    283 to 462    222 to 368
  ring_clk   525 to 565    388 to 420    306 to 339
  =========  ============  ============  ============

  The sample bus budget of 360 ps and the beam-sum budget of 400 ps are those of the
  requirements in both grades, so they leave the chip less of the shorter period.
- Scan. The flops are those of release 1.1 on each clock, but both levels were stitched again,
  so the chains have new orders and lengths, and chip-level patterns must be generated again. A
  tile holds 1,783, 1,783 and 1,784 flops on its ``clk`` chains and 991 on its ``ring_clk``
  chain, and the top adds 1,707 of its own:

  =========  ============  ==========  =========  ======  ===========
  Chain      Clock         Tile flops  Top flops  Length  Release 1.1
  =========  ============  ==========  =========  ======  ===========
  0          ``clk``       7,133       36         7,169   7,178
  1          ``clk``       7,133       39         7,172   7,175
  2          ``clk``       7,134       38         7,172   7,161
  3          ``clk``       7,133       162        7,295   7,300
  4          ``clk``       7,133       123        7,256   7,257
  5          ``clk``       7,134       103        7,237   7,248
  6          ``clk``       7,133       211        7,344   7,339
  7          ``clk``       7,133       214        7,347   7,335
  8          ``clk``       7,134       262        7,396   7,384
  9          ``clk``       7,133       94         7,227   7,231
  10         ``clk``       7,133       103        7,236   7,240
  11         ``clk``       7,134       103        7,237   7,240
  12 to 14   ``ring_clk``  3,964       1          3,965   3,965
  15         ``ring_clk``  3,964       216        4,180   4,180
  =========  ============  ==========  =========  ======  ===========

- Power. Sign-off gives 65.29 mW for the top with its sixteen tiles over the workload's load
  window at SS (top-g40-signoff-02), each tile at the 3.47 mW of its own run
  (tile-g40-signoff-05), against the grade's goals of 72 and 3.85 mW. The project's idle power
  check puts idle at 2.67 mW against a full load of 82.1 mW (3.3%). The static IR drop is 0.24% in
  the tile and 1.65% (VDD) and 2.15% (VSS) at the top, within the grade's split of 0.5% and 2.5%.
- Threshold voltages. The grade's cells are mostly RVT, with LVT where timing needs it and SLVT
  on a few of the top's paths (none in the tile, 30 of the top's 16,137 cells), and its leakage
  is recovered after routing.

What does not change: the outline (80.46 um tiles, a 361.26 x 386.64 um top), the pins, their
order and sides, the layers, the power grid and bumps, the ports, registers, packets and
latencies in cycles, and the function of release 1.1. The chip's clock tree must still deliver
``clk`` to the single pin at the middle of the south edge.


Release 1.3, the low-power build
================================

Release 1.3 is the 35 MS/s block implemented again from synthesis for power, at 1.12 GHz, with
release 1.1's function, ports and cycle-level behaviour. A chip takes it in place of release 1.1.
Its views are written by ``make lp-handoff`` into ``build/lp/handoff`` with the same names as
release 1.1's, and ``make lp-handoff-checks`` checks them as below.

What differs from release 1.1:

- Power. Sign-off gives 44.29 mW for the top with its sixteen tiles over the workload's load
  window at SS, each tile at 2.326 mW, against release 1.1's 57.95 and 3.10 mW. The flat sustained
  full load of the project's idle power check is 54.21 mW (release 1.1: 71.3 mW) with idle at
  2.46 mW (4.5%). The static IR drop is 0.16% in the tile and 0.95% (VDD) and 1.21% (VSS) at the top. The
  power by class is in Dakar-RXBF specification, Low-power build, Power by class.
- Timing views. Every view is new. The top's insertion delay, read from the views as in Clocks
  below:

  =========  ============  ============  ============
  Clock      SS (ps)       TT (ps)       FF (ps)
  =========  ============  ============  ============
  clk        525 to 627    379 to 449    295 to 349
  ring_clk   493 to 573    355 to 411    277 to 318
  =========  ============  ============  ============

  Release 1.1's are 528 to 618, 385 to 448 and 303 to 351 ps for ``clk`` and 479 to 519, 347 to
  376 and 271 to 298 ps for ``ring_clk``: the spread grew, most on ``ring_clk``, whose trees in
  the tile and the top now take the small buffers too.
- Scan. The flops on each chain are release 1.1's, but both levels were synthesized and stitched
  again, so the chains have new orders and lengths, and chip-level patterns must be generated
  again. A tile holds 1,783, 1,783 and 1,784 flops on its ``clk`` chains and 991 on its
  ``ring_clk`` chain, and the top adds 1,707 of its own:

  =========  ============  ==========  =========  ======  ===========
  Chain      Clock         Tile flops  Top flops  Length  Release 1.1
  =========  ============  ==========  =========  ======  ===========
  0          ``clk``       7,133       42         7,175   7,178
  1          ``clk``       7,133       41         7,174   7,175
  2          ``clk``       7,134       31         7,165   7,161
  3          ``clk``       7,133       162        7,295   7,300
  4          ``clk``       7,133       123        7,256   7,257
  5          ``clk``       7,134       122        7,256   7,248
  6          ``clk``       7,133       200        7,333   7,339
  7          ``clk``       7,133       200        7,333   7,335
  8          ``clk``       7,134       253        7,387   7,384
  9          ``clk``       7,133       97         7,230   7,231
  10         ``clk``       7,133       109        7,242   7,240
  11         ``clk``       7,134       108        7,242   7,240
  12 to 14   ``ring_clk``  3,964       1          3,965   3,965
  15         ``ring_clk``  3,964       216        4,180   4,180
  =========  ============  ==========  =========  ======  ===========

- Clock gates. Each tile has 245 clock gates, 16 more than release 1.1: each corner tracker clocks
  its recursion registers behind three gates instead of one. No flop was added or removed.
- Threshold voltages. The tile has 874 LVT cells of 18,060 and the top 1,735 of 16,416, no SLVT,
  and leakage is recovered after routing.

What does not change: the clock frequency, the outline (80.46 um tiles, a 361.26 x 386.64 um
top), the pins, their order and sides, the layers, the power grid and bumps, the top's SDCs, the
port budgets, the ports, registers, packets and latencies in cycles, and the function of release
1.1, which the locked benches show on release 1.1's cases at both levels. The tile's own SDC of
this build takes a 10% minimum input delay on its ``clk`` inputs, as the 40 MS/s grade does; that
is a budget inside the block, and flat timing checks it.

Release 1.4, spare cells
========================

Release 1.4 is release 1.3 with groups of spare cells fixed in the base layers of the tile and the
top, so that a later fix can be made in metal alone. Nothing else was changed, but both levels
were laid out again from the floorplan. Its views are written by ``make spare-handoff`` into
``build/spare/handoff`` with release 1.3's names.

Every group holds the same 16 cells, all RVT, and ties every spare input to its own tie-low cell.
Outputs are left open. A spare is named ``<group>_<cell>_<index>``, for example
``spare_4_0_nor2x1_6``.

=====================  =====  ============================================================
Cell                   Count  Use in a fix
=====================  =====  ============================================================
``TIELOx1``            1      holds the group's spare inputs on ``<group>_low``
``INVx1``              2      inversion, or the true output of a QN-only scan flop
``NAND2x1``            3      two-input AND or OR with the inverters, or a zero detect
``NOR2x1``             3      two-input OR or AND with the inverters, or a zero detect
``AOI22x1``            2      a 2:1 select with inverted output, or an AND-OR
``OAI22x1``            2      a 2:1 select with inverted output, or an OR-AND
``XOR2x1``             1      a compare or a parity bit
``BUFx4``              1      the clock tree's smallest buffer: a long wire, a hold delay
``DFFHQNx1``           1      one plain register, no reset and not on a scan chain
=====================  =====  ============================================================

One group can build a fix of about ten gates, or a 2:1 select of two bits. A fix that needs
more takes cells from the nearest groups, as release 1.5's 19 cells came from three groups. A
register added from a spare flop is not scanned, and its clock must come from the nearest leaf
of the tree, which the fix must time.

==============  =======  ===============================================================
Level           Groups   Place
==============  =======  ===============================================================
``rxbf_tile``   36       6 x 6 grid over the 78.30 um core, 13.05 um apart: group
                         ``spare_<column>_<row>`` at (1.08 + 13.05 (column + 0.5), 1.08 +
                         13.05 (row + 0.5)) um in the tile's own orientation, columns from
                         the west and rows from the south. Every cell lies within about
                         9.2 um of a group. Mirrored copies mirror their groups.
``rxbf_top``    12       ``spare_north_0`` to ``_2`` in the north band, ``spare_south_0`` to
                         ``_3`` across the south band, and ``spare_crossing_<column>_<row>``
                         at the channel crossings 2,1, 2,2, 2,3, 1,2 and 3,2 (columns and
                         rows 1 to 3 from the west and north)
==============  =======  ===============================================================

The groups leak 0.6 uW in a tile and 0.2 uW in the top's own cells, and take 1.8% of the tile's
cell area (``runs/rxbf_tile/spare-route.rst``). What else differs from release 1.3:

- Power. Sign-off gives 44.30 mW for the top and 2.341 mW for each tile (release 1.3: 44.29 and
  2.326 mW), and the flat sustained full load is 54.29 mW (54.21 mW).
- Timing views. Every view is new. The top's insertion delay is that of release 1.5 below, which
  shares release 1.4's top, and each end lies within 10 ps of release 1.3's.
- Scan. The flops on each chain are release 1.3's, but both levels were placed and stitched
  again, so the chains have new orders and, at the top, new lengths. A tile holds 1,783, 1,783,
  1,784 and 991 flops on its chains, as before, and the top's chains are 7,174, 7,176, 7,177,
  7,304, 7,248, 7,236, 7,333, 7,333, 7,390, 7,228, 7,244 and 7,245 flops on ``clk`` and 3,965
  (three) and 4,180 on ``ring_clk``. Chip-level patterns must be generated again. No spare flop
  is on a chain.

What does not change: as for release 1.3.


Release 1.5, ties to even in metal
==================================

Release 1.5 rounds a beam sum that lies exactly halfway between two outputs to the even one,
where releases up to 1.4 rounded it up. Only a word on an in-range tie whose half-up value is
odd changes, each one LSB lower, and a saturated word stays saturated. The fix is made in the
tile's metal alone, from release 1.4's spare cells: 19 spares of three groups are wired and 40
nets routed again on M2 to M5 (``runs/rxbf_tile/metal-eco.rst``). No cell is added, removed,
moved or resized, so release 1.4's base layers serve release 1.5, and a chip that has release
1.4's base masks needs new metal and via masks of the tile's layers only. The top's own layout is
release 1.4's, unchanged; its GDS is merged again with the fixed tile. Its views are written by
``make metal-handoff`` into ``build/metal/handoff``.

What differs from release 1.4:

- Function. Every port, register, packet and latency is release 1.4's. The beam-sum words differ
  as above (Dakar-RXBF interface, Beam-sum stream).
- Timing views. The tile's views are new, and the top's are written again with them. The top's
  insertion delay, read from the views as in Clocks below:

  =========  ============  ============  ============
  Clock      SS (ps)       TT (ps)       FF (ps)
  =========  ============  ============  ============
  clk        524 to 623    377 to 442    294 to 340
  ring_clk   495 to 568    354 to 403    273 to 308
  =========  ============  ============  ============

- Power. Sign-off gives 2.348 mW for each tile, against release 1.4's 2.341 mW.
- Spares. The groups ``spare_3_0``, ``spare_4_0`` and ``spare_5_0`` of each tile have given 1, 11
  and 7 cells, and every other group is whole.

What does not change: the base layers of both levels, the outline, pins, scan chains, clock tree,
power grid, constraints and the top's own netlist.


Release 2.0, area build
=======================

Release 2.0 is release 1.5's function implemented again from synthesis for area, on a smaller tile
and a smaller top (Dakar-RXBF specification, Area build). A chip takes it in place of release 1.5.
Its views are written by ``make area-handoff`` into ``build/area/handoff`` with release 1.4's
names (Hand-off views), and ``make area-handoff-checks`` checks them there.

What differs from release 1.5:

- Outline. The tile is 78.30 um square in place of 80.46 um, and the top is 352.62 x 369.90 um
  (130,434 um2) in place of 361.26 x 386.64 um (139,677.6 um2). The array keeps its order,
  orientations, 9.9 um channels (9.864 to 9.936 um once the tiles sit on the routing tracks) and
  4.86 um margins at the sides. The north band is 10.8 um and the south band 16.2 um, against
  13.5 and 21.6 um.
- Tile pins. Every pin is on the same edge, on the same layer and in the same order as in release
  1.4. The first pin of each edge stays 2.988 um from the corner, and the others are spread over
  the shorter edge, so each lies up to 2.16 um nearer the first than before. ``clk`` and
  ``rst_n`` keep their distance from the south-east corner (1.008 and 1.488 um). Pin centres in R0,
  from the tiles' abstracts, measured from the west corner on the north and south edges and from
  the south corner on the west and east edges:

  =====  =====================================  =====  ================  ================
  Edge   Pins                                   Layer  Release 2.0 (um)  Release 1.4 (um)
  =====  =====================================  =====  ================  ================
  north  ``smp_data[0]`` to ``seq_run``, 46     M5     2.988 to 75.324   2.988 to 77.484
  south  ``ring_clk`` to ``clk``, 35            M5     2.988 to 77.292   2.988 to 79.452
  west   ``ring_in[0]`` to ``ring_in_valid``    M4     2.988 to 75.324   2.988 to 77.484
  east   ``ring_out[0]`` to ``ring_out_valid``  M4     2.988 to 75.324   2.988 to 77.484
  =====  =====================================  =====  ================  ================

- Top pins. The sample bus is on the north edge and every other signal pin on the south edge, all
  on M5, as before. The pin placer places them on the new die, so their positions and their order
  along each edge are new. ``clk`` stays at the middle of the south edge, at x = 176.32 um.
  Positions from the west corner, from each release's routed DEF:

  =====  ==========================================  ==================  ==================
  Edge   Pins                                        Release 2.0 (um)    Release 1.4 (um)
  =====  ==========================================  ==================  ==================
  north  ``smp_data``, ``smp_strobe``, ``smp_line``  144.64 to 224.89    83.10 to 353.44
  south  the other 74                                25.50 to 327.13     26.08 to 335.20
  =====  ==========================================  ==================  ==================

- Bumps and supply pins. The bumps keep their 20 um size, the 43.2 um grid and the checkerboard,
  refitted to the new die. There are still 72, eight columns of nine, and the first is centred at
  (26.46, 12.15) um in place of (28.62, 20.52) um. Each feeds two M9 straps of its own net. The
  supply pins are the M9 straps, 32 of VDD and 33 of VSS (33 and 34 before).
- Spare groups. Every group is whole again, because the fix of release 1.5 is in the RTL. The tile
  keeps its 6 x 6 grid over the smaller core, 12.69 um apart, with group ``spare_<column>_<row>``
  at (1.08 + 12.69 (column + 0.5), 1.08 + 12.69 (row + 0.5)) um in the tile's own orientation, and
  every cell lies within about 9.0 um of a group. The top keeps its 12 groups, by name, in its new
  bands and at the same channel crossings.
- Scan. Each clock has release 1.4's flops, but both levels were stitched again on the clock tree,
  so every chain holds its flops in a new order, and chip-level patterns must be generated again. A
  tile holds 1,783, 1,783, 1,784 and 991 flops on its chains, as before. The top's chains are 7,202,
  7,222, 7,222, 7,287, 7,277, 7,244, 7,289, 7,305, 7,344, 7,227, 7,234 and 7,235 flops on ``clk``
  and 3,965 (three) and 4,180 on ``ring_clk``. No chain holds a lockup latch.
- Timing views. Every view is new, and the top's insertion delay is to be read from them as in
  Clocks below.
- Power. Sign-off gives 2.158 mW for each tile and 40.56 mW for the top with its sixteen tiles,
  against release 1.5's 2.348 and 44.41 mW (tile-area-signoff-02, top-area-signoff-02). The flat
  sustained full load of the project's idle power check is 49.32 mW (release 1.5: 54.45 mW) with
  idle at 1.983 mW (4.0%). The static IR drop is 0.16% on VDD and 0.15% on VSS in the tile, and
  1.06% and 1.02% at the top.
- Threshold voltages. The tile has 760 LVT cells of 18,130 and the top 511 of 11,035, with no
  SLVT.

What does not change: the function and beam sums of release 1.5, every port, register, packet and
latency in cycles, the clock frequency, the constraints of both levels and the port budgets at the
pins, which are release 1.5's files, the pin sides and layers, the routing layers and the power
grid's layers and pitch.


Release 2.1
===========

Release 2.1 is release 2.0 with a fix in the bridge: a READ of LINES, IGNORED or DROPPED never
returns a mixture of two counts across a core reset. Its views are written by ``make
area-handoff`` into ``build/area/handoff`` with the same names as before, and ``make
area-handoff-checks`` passed 16 of 16 on them.

What changed:

- Function. The bridge takes a count only when two consecutive ``ring_clk`` samples agree, so a
  READ is exact once the count has been steady for four ``ring_clk`` cycles, one more than
  before (Dakar-RXBF interface, Reads). A host that reads a count right after the event that
  changes it, for example IGNORED just after a trigger, must allow one more ring cycle.
- Top layout. The top was laid out again from synthesis with the tiles unchanged. Its cells are
  1,429.1 um2 (release 2.0: 1,440.1), since the hold repair now buffers only ends that miss, and
  its netlist, SPEF, GDS and every timing view are new. The tile's views and GDS are release
  2.0's.
- Top pins. Every pin keeps its edge and layer, and ``clk`` stays at x = 176.32 um on the south
  edge, but the pin placer ran again: 34 of the 155 signal pins keep their positions. The north
  pins now lie from 169.02 to 225.85 um (release 2.0: 144.64 to 224.89 um), and the south pins
  still span 25.50 to 327.13 um in a new order. Take the top's LEF of release 2.1.
- Scan. Each counter traded its 16-bit binary register for one parity flop, and the bridge gained
  96 sample and hold registers on ``ring_clk``, so the top's chains changed: 7,207, 7,228, 7,230, 7,293, 7,264,
  7,248, 7,298, 7,297, 7,322, 7,217, 7,219 and 7,220 flops on ``clk``, and 3,965 (three) and
  4,276 on ``ring_clk``. Patterns must be generated again.
- Timing views. The top's views give a ``clk`` insertion delay of 507 to 598 ps at SS, 364 to
  430 ps at TT and 283 to 333 ps at FF, and a ``ring_clk`` one of 562 to 635, 403 to 452 and 310
  to 349 ps, read as in Clocks below.
- Power. Sign-off gives 40.54 mW for the top with its sixteen tiles (top-area-signoff-03). The
  flat sustained full load is 49.29 mW with idle at 1.966 mW (4.0%). The static IR drop at the top
  is 0.85% on VDD and 1.00% on VSS. The top has 467 LVT cells of 10,223, with no SLVT.

What does not change: the outline, the tile, every port, register, packet and latency in cycles
but the READ of a count just after it changes, the clock frequency, the constraints and port
budgets, the bumps, the spare groups and the power grid.

D16 derivative
==============

The D16 derivative is release 2.1 at LINE_DEPTH 16, on a smaller tile and top (Dakar-RXBF
specification, D16 derivative). A chip whose probe steers within ``|u_x| + |u_y|`` of about 0.63
takes it in place of release 2.1. Its views are written by ``make d16-handoff`` into
``build/d16/handoff`` with release 1.4's names (Hand-off views), and ``make d16-handoff-checks``
checks them there.

What differs from release 2.1:

- Function. The line holds 16 samples. The host sees three values change (Dakar-RXBF interface,
  D16 derivative): an ARM accepts a window start of 20 and more, the seeds may give element delays
  of 8 to 103 eighths, and STATUS bits 15 to 8 read 16. The steering range is about 39 degrees
  from broadside in azimuth or elevation alone and about 27 degrees in the plane of the array's
  diagonal, against any direction in release 2.0.
- Outline. The tile is 71.28 um square in place of 78.30 um, and the top is 324.54 x 341.82 um
  (110,933 um2) in place of 352.62 x 369.90 um. The array keeps its order, orientations, 9.9 um
  channels (9.864 to 9.912 um on the routing tracks), 4.86 um side margins and its bands of 10.8
  and 16.2 um.
- Tile pins. Every pin is on release 2.0's edge, layer and order. The first of each edge stays
  2.988 um from the corner, and the others are spread over the shorter edge. ``clk`` and
  ``rst_n`` lie 0.996 and 1.476 um from the south-east corner. Pin centres in R0 from the tile's
  abstract, measured as in Release 2.0, area build:

  =====  =====================================  =====  ================  ================
  Edge   Pins                                   Layer  D16 (um)          Release 2.0 (um)
  =====  =====================================  =====  ================  ================
  north  ``smp_data[0]`` to ``seq_run``, 46     M5     2.988 to 68.268   2.988 to 75.324
  south  ``ring_clk`` to ``clk``, 35            M5     2.988 to 70.284   2.988 to 77.292
  west   ``ring_in[0]`` to ``ring_in_valid``    M4     2.988 to 68.268   2.988 to 75.324
  east   ``ring_out[0]`` to ``ring_out_valid``  M4     2.988 to 68.268   2.988 to 75.324
  =====  =====================================  =====  ================  ================

- Top pins. The sample bus is on the north edge and every other signal pin on the south edge, on
  M5. The pin placer places them on the new die, so their positions are new, and 114 of the 155
  moved along their edges against the derivative of release 2.0. ``clk`` is at the
  middle of the south edge, at x = 162.25 um. Positions from the west corner, from the routed DEF:

  =====  ==========================================  ==================  ==================
  Edge   Pins                                        D16 (um)            Release 2.1 (um)
  =====  ==========================================  ==================  ==================
  north  ``smp_data``, ``smp_strobe``, ``smp_line``  126.30 to 179.00    169.02 to 225.85
  south  the other 74                                23.77 to 300.83     25.50 to 327.13
  =====  ==========================================  ==================  ==================

- Bumps and supply pins. The bumps keep their size, grid and checkerboard, refitted to the die:
  64 bumps, eight columns of eight, the first centred at (11.07, 19.71) um. The supply pins are
  the M9 straps, 30 of VDD and 30 of VSS.
- Spare groups. The tile keeps its 6 x 6 grid over the smaller core, 11.52 um apart, with group
  ``spare_<column>_<row>`` at (1.08 + 11.52 (column + 0.5), 1.08 + 11.52 (row + 0.5)) um in the
  tile's own orientation. The top keeps its 12 groups by name.
- Scan. A tile holds 1,354, 1,354, 1,354 and 991 flops on its chains. The top's chains are 5,498,
  5,505, 5,505, 5,593, 5,519, 5,513, 5,587, 5,585, 5,591, 5,497, 5,521 and 5,521 flops on ``clk``
  and 3,965 (three) and 4,276 on ``ring_clk``. Both levels are stitched on their own clock trees,
  and no chain holds a lockup latch. The hand-off carries both chain reports.
- Timing views. Every view is new. The top's views give a ``clk`` insertion delay of 493 to
  576 ps at SS, 358 to 419 ps at TT and 278 to 328 ps at FF, and a ``ring_clk`` one of 446 to
  499, 321 to 361 and 250 to 285 ps, read as in Clocks below.
- Power. Sign-off gives 2.016 mW for each tile and 38.22 mW for the top with its sixteen tiles,
  against release 2.1's 2.158 and 40.54 mW (tile-d16-signoff-06, top-d16-signoff-05), on
  workloads that mute 1.01% and 3.54% of their element-beams (Dakar-RXBF specification, Steering
  span). The flat sustained full load is 46.21 mW with idle at 1.865 mW (4.0%). The static IR drop
  is 0.14% on VDD and 0.13% on VSS in the tile, and at most 1.25% at the top (sign-off's worst
  over both nets).
- Threshold voltages. The tile has 834 LVT cells of 15,320 and the top 505 of 10,497, with no SLVT.
- Status counts. The derivative takes release 2.1's filter and counters, so what Release 2.1 says
  of READs holds here too.

What does not change: every port, packet, register and latency in cycles, the clock frequency,
the constraints of both levels and their port budgets, the pin sides and layers, the routing
layers and the power grid's layers and pitch.


Hookup
======

Clocks
------

``clk`` is the core clock at 1.12 GHz, 32 times the sample rate. The sample bus is synchronous to
it, so the ADC sample clock must be derived from ``clk`` with one sample per 32 cycles.
``ring_clk`` runs at 50 MHz or less, at any frequency and phase against ``clk``. The block holds its clock gates
and builds its clock tree from the ``clk`` pin at the middle of the south edge (x = 180.62 um), so
the chip delivers ``clk`` to that pin only. In scan shift both clocks run at 10 ns.

The port budgets count from the mean clock arrival at the block's registers, not from its pins.
The chip's clock tree must therefore deliver the block's clock pins earlier than its own registers
by the insertion delay that the timing views declare (``min_clock_tree_path`` and ``max_clock_tree_path``). We read these
from the views at a rising edge with a sharp input slew.

=========  ============  ============  ============
Clock      SS (ps)       TT (ps)       FF (ps)
=========  ============  ============  ============
clk        528 to 618    385 to 448    303 to 351
ring_clk   479 to 519    347 to 376    271 to 298
=========  ============  ============  ============

Note that a timer with ideal clocks applies this insertion delay by itself, because it moves the
view's clock pin ahead of the edge as if the chip's tree were balanced to the registers inside.
With propagated clocks the chip's tree must provide it.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously. Each goes through
a synchronizer inside the block, which asserts at once and releases on the second clock edge after
the pin rises. Hold each low for at least four cycles of its clock with the clock running. The
domains are independent, so either can be reset while the other keeps working. The first cycle in
which each port accepts a transfer after its reset is given in Dakar-RXBF interface, Resets. Both
pins are held high while the scan chains shift.

Sample bus and beam-sum stream
------------------------------

The ADC array drives ``smp_data``, ``smp_strobe`` and ``smp_line``, with ``smp_strobe`` in the
first cycle of each 32-cycle frame and ``smp_line`` with it on the frame of each firing. The cable
serializer takes ``bsum_data`` when ``bsum_valid`` is high. The 32 words of a sample follow one
another with ``bsum_first`` on the first, and a line's samples follow without a gap, which is
1,000 beam sums per 1,000 cycles. For a window that starts at input sample W, word 0 of output
sample k is on the pins 62 cycles after the strobe of input frame W + k.

Each patch sum leaves the block with its patch's coarse delay still to be applied. The tile reads
each element G - O_b samples further back than the age of its echo, where G is a constant of the
line (40 in the host model) and O_b is the tile's 8-bit signed offset for beam b. The patch sum
therefore lags its focus by G - O_b samples, and the system that adds the 32 patch sums of a beam
must align them by these lags (Dakar-RXBF specification, Interpolation and offset).

Register ring host
------------------

The host loads each line over the ring while the previous line runs. Its duty per line is:

#. Read STATUS until armed reads 0, which shows that the previous line has been taken. Writes sent
   while armed are dropped.
#. Send the CORNER packets of the 25 grid points for both beams, the OFFSET packet of each of the
   16 tiles, the APOD packets of the tiles whose weights changed, and TOPWR of WSTART and WLEN.
#. Send ARM.
#. Read STATUS. If armed is set, the line will start at the next accepted trigger. Otherwise the
   arm error code gives the reason.
#. Put the last byte of the ARM on ``ring_in`` at least 34 ``ring_clk`` cycles and at least 24
   frames (686 ns) before the strobe that carries the trigger. An earlier trigger is ignored and
   counted in IGNORED, and the line waits for the next one.

A line takes 724 bytes, which is 14.48 us at 20 ns a byte, and 1,300 bytes (26.00 us) when the
apodization changes. The handshake adds about 1.7 us, so a load takes about 16.2 us, or 27.7 us
with new apodization. The load starts when the previous line has been taken, at its trigger, so it
overlaps that line's window. The minimum line period is the larger of the load time and the window
(W + N samples, with N the window length) plus the transmit gap. A line of W = 40 and N = 1,200
lasts 35.4 us, so the window
sets the line period even when the apodization changes every line (Dakar-RXBF specification,
Register ring).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Host action
   * - Code 1, 2 or 3
     - Correct WSTART or WLEN, then arm again.
   * - Code 4
     - A packet was cut or had an unknown opcode. Send CLEAR, rewrite the whole line, then arm.
   * - Code 5
     - The previous line is still armed or its handshake has not finished. Wait, then arm again.
   * - REFUSED set
     - A write reached the bridge while armed and was dropped. Send CLEAR and rewrite that write
       after the line has been taken.
   * - DROPPED grows
     - A line was accepted but not started because armed had been cleared, usually by a ring
       reset. Reload and arm again.
   * - IGNORED grows
     - A trigger came while not armed, too soon after the ARM, or inside the running window.

After a ring reset the host rewrites the whole configuration, apodization included, before it
arms, because a packet in flight at the reset may be partly written without a flag. LINES counts
started lines, and the three counters wrap at 65,536.

Scan
----

``scan_en`` and ``scan_mode`` are held low in functional operation. No logic reads ``scan_mode``,
which the block keeps for the test interface. In shift both are high and both clocks run at 10 ns.
The top has sixteen chains, 0 to 11 on ``clk`` and 12 to 15 on ``ring_clk``. Each passes four tile
chains in ring order, with the top's own flops after the last tile (Dakar-RXBF interface, Scan).
Every scan flop inverts from its scan input to its output, and the four flops of the two reset
synchronizers are on no chain.

The lengths below come from the stitching reports of the final stages, the tile's as the ECO
rewrote it. A tile holds 1,785, 1,782 and 1,783 flops on its ``clk`` chains and 991 on its
``ring_clk`` chain, and the top adds 1,707 of its own. The longest chain takes 73.8 us to load at
10 ns. The scan shift check passed through every chain on the routed netlists of release 1.1
(``make eco-checks``). Release 1.0's lengths are 3 or 6 flops shorter on chains 0 to 11.

=========  ============  ==========  =========  ======  ===========
Chain      Clock         Tile flops  Top flops  Length  Release 1.0
=========  ============  ==========  =========  ======  ===========
0          ``clk``       7,135       43         7,178   7,172
1          ``clk``       7,132       43         7,175   7,172
2          ``clk``       7,133       28         7,161   7,158
3          ``clk``       7,135       165        7,300   7,294
4          ``clk``       7,132       125        7,257   7,254
5          ``clk``       7,133       115        7,248   7,245
6          ``clk``       7,135       204        7,339   7,333
7          ``clk``       7,132       203        7,335   7,332
8          ``clk``       7,133       251        7,384   7,381
9          ``clk``       7,135       96         7,231   7,225
10         ``clk``       7,132       108        7,240   7,237
11         ``clk``       7,133       107        7,240   7,237
12 to 14   ``ring_clk``  3,964       1          3,965   3,965
15         ``ring_clk``  3,964       216        4,180   4,180
=========  ============  ==========  =========  ======  ===========


Constraints by mode
===================

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * -
     - ``func``
     - ``shift``
   * - Clocks
     - ``clk`` 892.8 ps, ``ring_clk`` 20 ns, asynchronous to each other
     - both 10 ns
   * - Mode pins
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``scan_en`` = 1, ``scan_mode`` = 1
   * - Port budgets outside the block
     - 360 ps on ``smp_*``, 400 ps on ``bsum_*``, 9 ns on ``ring_*``, 357.1 ps on the ``clk``
       chains' scan ports and 9 ns on the ``ring_clk`` chains'
     - 4 ns on every port
   * - Resets
     - at most 892.8 ps from each pin to its synchronizer, no hold check
     - same
   * - Corners
     - setup at SS, 0.63 V, 100 C, hold at SS and FF
     - same

Both modes share the 27 ps setup and 8 ps hold uncertainty, the 5% derate, a BUFx2 driver on
every input, a 4 fF load on every output and the bounds on the paths between the two clocks.
Dakar-RXBF specification, Timing budget derives the budgets and the crossing rules.

Timing at the pins
------------------

We timed the top's SS and FF views in a one-instance wrapper against flat timing of the handed-off
netlists and SPEF of both levels, at every port but the clocks, with the ``func`` SDC (``make
handoff-checks``). For the comparison both sides count the budgets from the clock pins. The view
and flat timing then agree within 1.5 ps at all 152 compared ports. Counted from the mean clock
arrival, as in the flat timing check, the same flat timing gives that check's figures (+29.8 ps at
``scan_in[5]``, +31.9 ps at ``smp_data[52]``). The two bases differ by the clock latency to the
reference register, 665 ps at SS for setup.

The worst slack of each port group, in ps:

=============  ========  ============  ===============  ===============  ============
Ports          Check     Mean arrival  Clock pin, flat  Clock pin, view  Difference
=============  ========  ============  ===============  ===============  ============
``smp_*``      SS setup  +31.9         +696.7           +696.9           0.2
``smp_*``      FF hold   +49.9         -268.7           -269.1           0.7
``bsum_*``     SS setup  +167.2        -412.6           -413.7           1.2
``bsum_*``     FF hold   +27.1         +390.3           +390.4           0.3
``ring_in*``   FF hold   +15.1         -260.8           -260.9           0.3
``ring_out*``  FF hold   +39.2         +338.0           +338.5           0.5
``scan_in``    SS setup  +29.8         +694.6           +694.3           0.6
``scan_out``   FF hold   +19.9         +379.3           +379.5           0.5
``rst_n``      SS setup  +157.2        +822.1           +1,366.2         not compared
=============  ========  ============  ===============  ===============  ============

The reset pins are not compared. Their bound ignores clock latency, while the view's setup arcs
from them hold the insertion delay of the synchronizer's clock, so the view reads 544 ps more than
flat timing at ``rst_n`` and 474 ps more at ``ring_rst_n`` at SS. The chip must time its reset
nets against its own requirement and not rely on the view for this bound.


Power
=====

The block has one supply pair, VDD and VSS, with its supply pins on M9 straps 1.6 um wide on a 10.8
um pitch over the whole die, 33 of VDD and 34 of VSS. M8 and M9 carry power only. We plan 72 bumps of
20 um on a 43.2 um grid, nine rows of eight with VDD and VSS in a checkerboard, each feeding the
M9 straps of its own net under it. The top's sign-off takes five points along each strap under a
bump as the supply sources of its IR analysis. The chip must deliver the supply at these bumps,
because the block's 3% static drop per rail is used up inside it, 1% in the tile and 2% in the top.

=============================  =======================  ===================
Figure                         Value                    Run
=============================  =======================  ===================
IR drop, tile                  0.21%                    tile-eco-signoff-03
IR drop, top, VDD              1.17% (7.35 mV)          top-eco-signoff-01
IR drop, top, VSS              1.85% (11.7 mV)          top-eco-signoff-01
Power, workload run, SS        57.95 mW                 top-eco-signoff-01
Idle over full load, SS 100 C  2.98 / 71.3 mW (4.2%)    checks on the ECO tree, release-1.1
=============================  =======================  ===================

The worst drop of both rails lies near the array centre, where the 16 tile clock gates and the
spine drivers sit. The idle figure comes from the idle power check, which takes the workload run's
idle and sustained windows, so its full load differs from sign-off's power over the load window.


Hand-off views
==============

``make handoff-eco`` writes the release 1.1 views into ``build/eco/handoff/``, with the ECO tile's
database, GDS, netlist, SPEF and timing views, the top's GDS merged with it, and the top's timing
views written with the new tile views. ``make handoff-checks-eco`` checks them there, and
``make handoff`` and ``make handoff-checks`` do the same for release 1.0 in ``build/handoff/``.
None of them is committed. The table describes the views of both releases. The checks passed on
the release 1.1 views in the rebuild of ``runs/release-1.1.rst``, with the figures below, and on
the release 1.0 views in ``runs/release-1.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - File
     - Holds
     - Made by
     - Checked
   * - ``rxbf_top.gds`` (55.0 MB)
     - the top with the tile's own GDS in its 16 places
     - top GDS merge of the final stage (``flow/top/merge_gds.py``, ``make top-gds``)
     - 16 copies of ``rxbf_tile`` that match the tile's GDS on every layer, outline of the
       abstract. DRC and LVS clean in top-eco-signoff-01 (release 1.0: top-signoff-05), on the
       same build.
   * - ``rxbf_top.lef`` (27.8 kB)
     - abstract of 156 signal pins and two supply pins, with M1 to M9 blocked over the die
     - ``flow/views/lef.tcl`` on the final stage
     - outline, and every pin's direction, use and shapes against the final database. Nothing in
       sign-off reads it.
   * - ``rxbf_top_SS.lib``, ``_TT.lib``, ``_FF.lib`` (425 kB each)
     - timing views, each written in its own session with the tile's view of that corner and no
       input drivers
     - ``flow/views/liberty.tcl`` on the final stage
     - SS and FF against flat timing at 152 ports, within 1.5 ps. Pins of all three against the
       database. The TT view's timing is not compared.
   * - ``rxbf_top.v``, ``rxbf_top.spef``
     - routed netlist with its physical cells, and the router's extraction
     - final stage (``flow/finish.tcl``)
     - flat timing at the ports as above, and the top's SDCs
   * - ``rxbf_top.func.sdc``, ``rxbf_top.shift.sdc``
     - constraints of each mode, with each port budget naming its reference register
     - ``flow/views/sdc.tcl`` on the final stage and its SPEF
     - read alone with the netlist and SPEF: ``func`` +53.0 ps setup at SS and +11.4 ps hold at
       FF, ``shift`` +180.2 and +11.4 ps (release 1.0: +52.9 ps setup in ``func``)
   * - ``rxbf_tile.odb``, ``rxbf_tile.def``
     - the tile's final database, and its DEF for tools that cannot read the router's database
     - final stage of the tile
     - whole sign-off and release run in tile-eco-signoff-03 and tile-eco-release-01 (release
       1.0: tile-signoff-04 and tile-release-02), each on the same build as its views
   * - ``rxbf_tile.gds`` (24.8 MB)
     - the tile's layout
     - tile GDS merge (``make gds``; ``make eco`` for release 1.1)
     - equal to the copies in the top's GDS. DRC and LVS clean in tile-eco-signoff-03 (release
       1.0: tile-signoff-04).
   * - ``rxbf_tile.lef``
     - the tile's abstract, M1 to M5 blocked
     - ``flow/views/lef.tcl`` (``make views``)
     - sign-off's macros check at the top (0 differences from the LEF that the layout was made
       with, and none in the Liberty or RTL pins), and against the tile's own database
   * - ``rxbf_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the tile's timing views
     - ``flow/views/liberty.tcl`` (``make views``)
     - pins against the database and sign-off's macros check. Their timing is judged only through
       flat timing across the hierarchy, +29.8 ps setup and +9.6 ps hold.
   * - ``rxbf_tile.v``, ``rxbf_tile.spef``
     - routed netlist and extraction
     - final stage of the tile
     - flat timing as above, and the tile's SDCs
   * - ``rxbf_tile.func.sdc``, ``rxbf_tile.shift.sdc``
     - the tile's constraints of each mode
     - ``flow/views/sdc.tcl``
     - ``func`` +52.5 ps setup at SS and +9.7 ps hold at FF, ``shift`` +618.0 and +9.7 ps (release
       1.0: +51.2, +9.6, +618.0 and +9.6 ps)

At the top, the written ``func`` SDC gives 4.2 ps less setup slack than the final stage reported
in top-route-05 (+57.1 ps), because the final stage picked its reference register before
extraction. The tile's figures equal its final stage's. Sign-off extracts the layout itself at
each corner's RC and picks its reference registers there, which gives +44.8 ps and +8.6 ps at the
top and +57.6 ps and +9.2 ps in the tile of release 1.1 (+56.8 ps and +9.1 ps in release 1.0).

Each check was also run once on a broken copy of its inputs and failed: the TT view offered as
the SS view (298 port differences), a pin moved by 0.1 um in the abstract, a pin missing from a
Liberty view, a clock period cut to 800 ps (-39.9 ps setup), an SDC that names a missing register,
and one shape removed from the tile inside the top's GDS.

What was not checked:

- The SPEF is the router's extraction with the platform's one set of rules, read at both corners.
  Sign-off's own extraction at each corner is not handed over.
- The TT views were compared with nothing but the pin lists. The ``shift`` mode was not compared
  at the ports.
- The netlists hold taps, decaps and fill cells, which have no timing model. A timer links them as
  empty boxes with a warning.


Known limits
============

- The in-patch steering range is set by LINE_DEPTH. The corner points are shared, so the host
  picks each tile's coarse offsets to take out the array's steering delay. An element delay
  outside the usable range is muted (release 1.1), so the host decides how much of the aperture
  it lets the mute take out when it picks the offsets.
- ARM refuses a window outside the limits of the arm error codes (Dakar-RXBF interface, Top
  registers).
- The tracker widths hold for corner points within 8,000 u (11 mm) of the beam origin.
- The block does not check the 32-cycle spacing of ``smp_strobe``.
- Writes are dropped from an accepted ARM until the line is taken, so a line's load can start
  only after the previous line has been taken.
- The top's hold margin at FF is +8.6 ps in sign-off, on a scan shift path in the gather. Flat
  timing across the hierarchy holds by +9.6 ps.
- Antenna rules are not judged, because the ASAP7 technology files have none.
