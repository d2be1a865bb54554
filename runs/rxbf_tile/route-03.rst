tile-route-03: LINE_DEPTH 24, recorded sign-off
===============================================

The package value LINE_DEPTH went from 16 to 24, and the flow was rebuilt unchanged. Synthesis
gave 15,574 cells with 6,338 registers and 229 clock gates, the floorplan grew the die to
80.46 um, and the tile routed at 60.0% utilization.

The clk tree drives 1,288 more registers and is about 40 ps later than at LINE_DEPTH 16. Hold
repair at FF added 843 buffers after the tree and 353 more on global routes::

  [INFO CTS-0901]  Latency 317.1 - 332.9 ps, skew 15.8 ps, largest slew at a register 46.2 ps
  [INFO CTS-0901]  Latency 265.5 - 272.4 ps, skew 6.9 ps, largest slew at a register 37.2 ps

Global routing had no overflow (M4 at 38% of its tracks), the router ended clean, and the ECO
stage found no miss on the extracted layout.

=================================  ===============  ===============
Figure                             tile-route-01    tile-route-03
=================================  ===============  ===============
LINE_DEPTH                         16               24
die                                75.06 um         80.46 um
cells (no fill, decap or tap)      15,473           18,352
LVT / SLVT cells                                    2,055 (11.2%) / 0
utilization after routing          57.0%            60.0%
setup WNS, SS (sign-off)           +35.5 ps         +56.8 ps
hold WNS, FF (sign-off)            +9.0 ps          +9.1 ps
clock latency / skew (SS)          250 / 14.4 ps    287 / 21.3 ps
port skew                          3.8 ps           6.0 ps
clock slew at registers (TT)       30.9 ps          30.2 ps
wire length                        72,797 um        91,534 um
IR drop                            0.20%            0.21%
power (tile workload)              2.80 mW          3.10 mW
=================================  ===============  ===============

The full sign-off run was made with ``--record``, which wrote the tile's row to
``runs/signoff.csv``. Every check's own items passed. The verdict was FAIL only because the
pending list still holds rows for checks that now pass::

  FAIL  routing      6 of 7 items passed, 556 s
          fail pending/*: nothing fails under the pending row rxbf_*:routing: remove the row
  FAIL  drc          3 of 4 items passed, 1242 s
          fail pending/*: nothing fails under the pending row rxbf_*:drc: remove the row
          note: 12118 markers lie in 8 rules that stock blocks break too, and are not judged

The same holds for gatesim, equiv, rtl, structure, crossings, placement, grid, antenna, power,
ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions.

Run times on 8 threads, with other jobs on the machine:

=======================  ==========  ============
Stage                    Wall        Peak memory
=======================  ==========  ============
clock tree, repair       13.7 s      663 MB
global route, repair     8.9 s       703 MB
fill, detailed route     7.9 s       782 MB
extracted check (ECO)    5.1 s       593 MB
final netlist, SPEF      5.5 s       588 MB
GDS merge                8.7 s       485 MB
=======================  ==========  ============

The whole ``make tile-final`` from the changed package took 75 s, and the sign-off run
21 minutes with 6 cores.

Not checked here: drc ran on 36 of the die's 81 windows of 10 um, as sign-off draws them. The
antenna check passes trivially, because the ASAP7 technology LEF has no antenna rules. Both
corners read one SPEF, from the platform's single set of extraction rules.
