top-signoff-01: first whole sign-off of the routed top
======================================================

The first whole sign-off of the top ran on the layout of top-route-02, with the tile views and
GDS of tile-route-03, from the tree of commit 90e53c1 with the top's flow not yet committed
(``signoff run signoff/rxbf_top.toml -j 4 --out build/signoff/rxbf_top.full``, about 95
minutes, most of it in drc). The pending list still named every top check, so the verdict was
FAIL on rows under which nothing failed. The checks that failed on their own items were:

=========  ==============================================================================
Check      Item and figure
=========  ==============================================================================
ir         drop/VDD 2.141% (at most 2), 13.5 mV at the array centre;
           drop/VSS 2.687%, 16.9 mV at the first clock buffers
drc        rule/M6.W.2, 933 markers of the largest vertical width of M6 (640 nm), at the
           M5-to-M8 stacks of the grid; stock blocks have none
equiv      macros: 16 of 1104 tile inputs differ from the synthesized netlist
           (u_tile_9/scan_in[1], u_tile_8/scan_in[0] and 14 more)
rtl        the same 16 tile inputs against the RTL
record     runs/signoff.csv had no row for rxbf_top
=========  ==============================================================================

Every other check passed its items: lock, design, bench, coverage (100% of lines and
branches), mutants (29 of 30 and 19 of 20), gatesim, size, structure, crossings, placement,
macros, grid, routing, antenna, power, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels and goals.

======================================  ==================
Figure                                  top-signoff-01
======================================  ==================
setup slack, SS, func / shift           +66.3 / +105.9 ps
hold slack, FF, func and shift          +11.9 ps
clock latency / skew                    608 / 52.1 ps
port skew                               32.3 ps
clock slew at registers, TT             25.1 ps
die                                     361.26 x 386.64 um
placed cells (top) / all levels         14,571 / 254,271
top registers                           1,688
router violations / DRC violations      0 / 933 (M6.W.2)
IR drop                                 2.69% (limit 2% at the top)
power, workload                         58.2 mW
beam sums per 1,000 cycles              1,000
======================================  ==================

The causes and their fixes are in top-route-03: the M5 straps of the grid widened from 0.12 to
0.6 um, the M8 straps narrowed to 0.6 um so that the stacks' M6 pads stay under the width limit,
feed points across each bump, and the top's scan flops placed after the last tile of each chain
so that every tile input is wired as in the RTL.
