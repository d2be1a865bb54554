tile-place-02: placement of the current RTL
===========================================

The RTL now sums the filter taps one stage after the multiplies, and the tile synthesizes to
13,395 cells with 5,050 registers at LINE_DEPTH 16 (2,392 um2, 2,760 um2 after the scan swap).
The die stays at 75.06 um square: the core side is the smallest whole number of row pairs that
holds the swapped cell area grown by 15% at 60% utilization.

=========================  ==============  ==============
Figure                     tile-place-01   tile-place-02
=========================  ==============  ==============
synthesized cells          13,529          13,395
placed cells (with taps)   14,578          14,996
cell area                  2,866 um2       2,864 um2
utilization                53.9%           53.9%
LVT cells                                  1,909 (12.7%)
WNS / TNS (setup)          +33.7 / 0 ps    +49.0 / 0 ps
hold (ideal clocks)        +18.1 ps        +19.6 ps
global placement overflow  0.0998          0.0986
=========================  ==============  ==============

The worst path is still a tracker decrement, now with 49 ps to spare. Of its 652 ps of data
path, 17 ps are wire (the router's per-register report), so it is the 19-gate carry chain and
not the placement::

  Startpoint: g_beam[0].g_corner[1].u_tracker.a1[2]$_DFFE_PP_
  Endpoint: g_beam[0].g_corner[1].u_tracker.a1[23]$_DFFE_PP_
  ...  775.7   data arrival time
       824.6   data required time
        49.0   slack (MET)

No SLVT cell is used. The run took 28 seconds from a clean build folder (synthesis 5.5 s,
floorplan 1.7 s, grid 1.6 s, global placement and stitching 9.9 s, repair and detailed
placement 3.8 s, picture 2.9 s).

The run was first made with the tile's file list on the make command line, while the design
description still named a file that the RTL no longer has. Once the description was corrected,
plain ``make`` synthesized the identical netlist, so its hash stamp left the layout as it was.
