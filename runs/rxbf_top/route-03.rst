top-route-03: scan entries as in the RTL, a stronger grid at the array centre
=============================================================================

The first whole sign-off of top-route-02 (top-signoff-01) found three faults that the flow had
not seen. We fixed each on a scratch build from a clean checkout before taking them into the
main build.

Scan entries
------------

Equivalence failed on 16 tile inputs::

  fail macros: 16 of 1104 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[1],
  u_tile_8/scan_in[0], u_tile_8/scan_in[3], u_tile_7/scan_in[0], u_tile_7/scan_in[3] and 11 more

The stitching put a head of top flops between each scan_in pin and the chain's first tile. With
scan_en low those flops hold functional data, so the tile's scan input no longer matched the RTL,
and sign-off cannot see that the tile ignores it. The stitching now puts all of a chain's top flops
after its last tile, so every tile input is wired as in the RTL. Equivalence and the RTL check then
passed on the scratch build (``--only equiv,rtl``).

Without the head flops, the scan_in pins drive the first tiles directly, and in mission mode these
nets keep clk's port budget (357 ps of input delay). For the tiles in the north rows that is about
330 um of wire. On the first try the path to u_tile_2 missed by 84 ps at global route::

  Startpoint: scan_in[2] (input port clocked by clk)
  Endpoint: u_tile_2 (rising edge-triggered flip-flop clocked by clk)
  ...  -84.4   slack (VIOLATED)

The clock tree stage now collects the nets from each scan_in pin to its tile, and a hook has the
router keep them on M6 and M7. The path then met, and the top's worst setup path is again in the
column stages.

IR drop
-------

Sign-off read 2.14% on VDD and 2.69% on VSS, both at the array centre, where the sixteen gates,
their spines, the register roots and the tree's first buffers draw their current through the one
M5 strap of each net in the centre channel. The segment currents put most of the drop in that
0.12 um strap (0.5 mA at 3.9 ohm/um) and in the rails between straps. We changed three things:

- The bump feed points now cover each bump's width (five points 5 um apart on each strap under a
  20 um bump) instead of one point at its centre, and the bump array is centred on the die.
- The M5 straps went from 0.12 to 0.6 um, at the same pitch of 5.4 um.
- The M8 straps went from 1.6 to 0.6 um (see the DRC below). M9 stays at 1.6 um.

Drop on the scratch build (57.7 to 58.2 mW in all):

===================================  ========  =====  ==================
Grid                                 VDD       VSS    tile pin spread FF
===================================  ========  =====  ==================
top-route-02 (sign-off)              2.14%     2.69%  6.6 ps
bump width as feed points            under 2%  2.27%
M5 0.408 um, M8 1.6 um               0.97%     1.60%  6.3 ps
M5 0.408 um, M8 0.544 um             1.61%     1.64%
M5 0.312 um every 2.7 um, M8 0.6 um  0.95%     1.19%  10.7 ps
M5 0.792 um, M8 0.6 um               1.21%     1.18%  6.7 ps
M5 0.6 um, M8 0.6 um (this run)      1.38%     1.70%  4.7 ps
===================================  ========  =====  ==================

The first two rows are sign-off's own (the second from ``--only power,ir``, which gives only a
pass for VDD). The others come from sign-off's grid analysis run again by hand on each scratch
layout, with that run's resistances and instance powers.

Straps every 2.7 um dropped least, but their stacks to M8 left every other M6 track in the
horizontal centre channel blocked, and two spine segments wove through it from track to track
(18.2 ps of wire against 11 to 12.5 ps for the others), which spread the tile pins 10.7 ps at FF.
Straps of 0.792 um break the deck's largest width of M7 (0.64 um across), because the M7 pad of
each stack is as wide as the M5 strap. The run keeps 0.6 um, the widest allowed.

DRC
---

Of the rules that stock blocks do not break, the merged GDS of top-route-02 broke ``M6.W.2``
(largest width of M6 across its direction, 0.64 um) at every stack from M5 to M8: pdngen makes
the M6 pad of a stack as tall as the M8 strap, 1.6 um. The tile has no M8, so its own sign-off
could not show it. Splitting the stacks into one pad per cut (``-split_cuts``) and limiting their
rows (``-max_rows``) both left 283,888 spacing and end-of-line faults in the router, so the M8
straps are now 0.6 um. A KLayout run of sign-off's deck on three clips of the final GDS (the array
centre, a tile corner and the south band) found no marker outside the stock rules.

Results
-------

================================  ============  ============
Figure                            top-route-02  top-route-03
================================  ============  ============
cells (no fill, decap or tap)     14,587        15,515
cell area (top cells)             1,884 um2     1,920 um2
setup WNS, SS (flow)              +65.7 ps      +21.3 ps
hold WNS, FF (flow)               +12.5 ps      +11.0 ps
tile pin spread SS / FF           8.7 / 6.6 ps  8.6 / 4.7 ps
registers against tile flops, FF  -10 to +1 ps  -12 to -3 ps
global route overflow             0             0
router violations                 0             0
================================  ============  ============

Setup at SS lost 44 ps. The worst path now runs from the strobe register in the north band to
the column stage of column 3 (+21.3 ps). The smp_data input paths carry up to nine hold buffers
each (about 350 ps at SS) from the hold repair after the tree, because the input registers sit
25 to 32 ps after the mean arrival that the port delays count from.

The scratch build ran the whole flow from synthesis in 267 s (the tile included) with 1.9 GB at
most, and gave the same figures as the main build for the same scripts. Stage times of the main
build on 6 threads:

================  ======  =======
Stage             Wall    Peak
================  ======  =======
5_cts             12.6 s  705 MB
6_1_global_route  14.9 s  967 MB
6_2_route         9.2 s   1.33 GB
6_3_eco           3.5 s   615 MB
6_final           4.5 s   584 MB
GDS merge         13.4 s  604 MB
================  ======  =======
