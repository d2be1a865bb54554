top-route-01: first routed top, with the tree builder's own clock tree
======================================================================

The tile views were taken from the routed tile (``VIEW_STAGE=6_final``) for the first time. The
tile is now 80.46 um square, so the floorplan grew the die from 339.66 x 365.04 um to
361.26 x 386.64 um, and the top was placed again before the new stages ran. The placed top met
setup by 19.3 ps with ideal clocks.

The clock tree stage let the builder do everything below the clk port, with the tile's
insertion delay from its view and ``-max_skew 25``. It built the trunk to the sixteen gates at
the array centre and one tree behind each gate, and padded the ungated registers to the tile
flops' latency::

  [INFO CTS-0901]  Latency 352.3 - 654.5 ps, skew 302.2 ps, largest slew at a register 43.1 ps
  [WARNING CTS-0927] clk reaches a clock gate or divider 527.2 ps before its last register.

Before repair the core reset missed its recovery check by 158 ps. Its port delay counts from the
registers' mean arrival (about 650 ps at SS), which leaves the wire from the rst_n pin to the
synchroniser at the array centre about 200 ps of the 892.8 ps bound. Setup repair rebuffered that
wire, and the stage ended at +39.8 ps (SS) and +10.9 ps hold (FF). Global routing ended with no
overflow (10 gcell edges over the 25% adjusted capacity, all with free tracks), the router ended
with no violation, and the ECO stage found no miss on the extracted layout.

The tree was not the one of the plan. The builder moved the gates' own arrivals apart (169 to
215 ps at SS) to balance each gate's registers, so the sixteen gated nets reached their tile
pins 25.7 ps apart at SS and 12.9 ps at FF, above the 8 ps hold uncertainty::

  tile clock pins: late arrival 339.9 to 365.6 ps, spread 25.7 ps      (SS)
  tile clock pins: late arrival 193.7 to 206.6 ps, spread 12.9 ps      (FF)

Repair had also removed the ring_rst_n input buffer (the pin then drove its synchroniser
directly), which sign-off's electrical check failed. The next run builds the gated nets by
script and keeps the port buffers.

================================  ====================
Figure                            top-route-01
================================  ====================
die                               361.26 x 386.64 um
cells (no fill, decap or tap)     14,455 with 16 tiles
cell area (top cells)             1,858 um2
setup WNS, SS (flow, extracted)   +79.8 ps
hold WNS, FF (flow, extracted)    +13.3 ps
setup / hold (sign-off, partial)  +93.8 / +12.6 ps
tile pin spread SS / FF           25.7 / 12.9 ps
global route overflow             0
router violations                 0
================================  ====================

The partial sign-off (slack, electrical, placement, routing, grid) passed every item but
``port_buffers``, apart from the pending rows that no longer fail. It took 362 s and 6.5 GB.
