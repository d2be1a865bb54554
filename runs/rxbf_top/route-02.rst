top-route-02: tile clock spines
===============================

In top-route-01 the sixteen gated nets reached their tile pins 12.9 ps apart at FF, because the
tree builder moved the gates' own arrivals to balance each gate's registers and routed each
gated net differently. The clock tree stage now builds the part of the tree that the floorplan
makes symmetric before the builder runs:

- One buffer drives the clock pins of all sixteen gates, which sit in a 4 x 4 block at the array
  centre.
- Each gate drives two equal buffers side by side: the root of its own registers (column stages,
  ``seq_`` and gather) and the driver of its tile's spine.
- Each spine has three buffers: the driver at the array centre, a repeater where the route turns
  from the centre channel into the quadrant's channel, and a repeater at the quadrant centre,
  where the four tile pins of the quadrant sit at the corners of the crossing.
- The spine segments are kept on M6 and M7 and matched in length by the router. Routed, the
  driver segments are 105.4 to 106.4 um, the turn segments 92.7 to 93.7 um and the last ones
  11.7 to 12.7 um.

The buffers are fixed and kept from repair. The builder then builds the registers' trees and
balances each one against its spine plus the tile's insertion delay from the view. The same stage
now keeps every port buffer, which repair had removed from ring_rst_n in top-route-01.

We took the spines in two steps. With the spines alone the pins came 8.4 ps apart at FF: the
gates' arrivals were then equal within 2 ps, but each gate's delay still followed the load of its
own register tree. The register roots took that load off the gates.

The clock report gives, for each tile, the gated-net arrival at its pin and the middle of its own
flops (pin arrival plus the mean of the view's shortest and longest insertion delay), against the
mean of the top's registers on the same gated net. At FF, extracted::

  tile          gate     pin   early   slew          inside   flops  regs    mean  offset
  u_tile_0     106.6   215.2   182.5    8.9   136.6 to 157.7   362.4    73   358.0    -4.4
  u_tile_3     105.3   218.0   185.6    8.6   136.5 to 157.7   365.1    72   355.7    -9.5
  u_tile_15    105.3   214.7   182.7    8.4   136.5 to 157.6   361.7    80   355.7    -6.0
  tile clock pins: late arrival 211.6 to 218.2 ps, spread 6.6 ps

====================================  ==============  ==============  ================
Figure (extracted)                    top-route-01    spines only     top-route-02
====================================  ==============  ==============  ================
gate clock arrivals, SS               168.7 to 215.2  184.8 to 186.8  184.3 to 186.2
tile pin spread, SS                   25.7 ps         13.3 ps         8.7 ps
tile pin spread, FF                   12.9 ps         8.4 ps          6.6 ps
top registers against tile flops, SS  -26 to +17 ps   -39 to -4 ps    -18 to +12 ps
top registers against tile flops, FF  -8 to +15 ps    -22 to -4 ps    -10 to +1 ps
mean register arrival, SS             578 ps          582 ps          598 ps
setup WNS, SS (flow)                  +79.8 ps        +55.2 ps        +65.7 ps
hold WNS, FF (flow)                   +13.3 ps        +9.2 ps         +12.5 ps
setup / hold (sign-off)               +93.8 / +12.6   not run         +66.3 / +11.9 ps
====================================  ==============  ==============  ================

The offsets of top-route-01 are converted from its report, which compared the registers with the
longest insertion delay instead of the middle one. The builder balances to an estimate from the
placement. The routed tree is about 15 ps faster than that estimate, mostly on the register
trees, so the registers end a little early. ``set_wire_rc -clock`` changed nothing, because the
builder prices clock wires by the layers they will be routed on.

Global routing again ended with no overflow (5 gcell edges over the 25% adjusted capacity by 6
tracks, all with free tracks), with 0 router violations and 0 antenna violations, and the ECO stage
found no miss. The partial sign-off (slack, electrical, placement, routing, grid) passed every item
of its own, including ``port_buffers``. It took 399 s and 6.5 GB.

The project's clock skew check holds the spread to the hold uncertainty (8 ps) at FF and to the
setup uncertainty (27 ps) at SS. On the tree of top-route-01 the clock report gives 12.0 ps at FF
already on its placement estimate.
