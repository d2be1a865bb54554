tile-route-02: die sized for 60% after routing
==============================================

tile-route-01 reached only 57.0% utilization after routing, against the 60% that the floorplan
aims for. The floorplan had grown the swapped cell area by 15% for taps, port and repair
buffers, the tree and hold buffers, but the tile used about 10%: from 2,760 um2 after the scan
swap to 3,028 um2 routed.

The growth margin is now 10%. The core side falls to 71.28 um (die 73.44 um), the placement
check of CI still passes at 54.8%, and the routed tile closes with the same slack.

=================================  ===============  ===============
Figure                             tile-route-01    tile-route-02
=================================  ===============  ===============
die                                75.06 um         73.44 um
utilization after placement        52.4%            54.8%
utilization after routing          57.0%            59.1%
setup WNS, SS (flow)               +28.6 ps         +27.1 ps
hold WNS, FF (flow)                +9.0 ps          +9.3 ps
global route overflow              0                0
router violations                  0                0
=================================  ===============  ===============

No sign-off was run on this layout. The change was judged at global route and in the final
stage's reports, and the next layout (tile-route-03) was signed off whole.
