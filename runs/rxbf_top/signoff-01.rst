top-signoff-01: first whole sign-off of the top
===============================================

We ran ``signoff run signoff/rxbf_top.toml -j 4`` on top-route-02, with the tile views and the
tile GDS of the tile's passing sign-off run. It took 6,512 s and 6.5 GB at most. The DRC of the
merged GDS took 6,506 s of it, on 289 of the die's 1,443 windows of 10 um.

Every check passed its own items but four. The other failures came only from pending rows that
no longer failed, and those rows are gone.

========  ======================================================================  ==============
Check     Finding                                                                 Fixed in
========  ======================================================================  ==============
equiv     16 of 1104 tile inputs differ from the synthesized netlist (the tiles'  top-route-03
          scan_in pins behind the head flops of the stitching)
rtl       the same 16 tile inputs differ from the RTL                             top-route-03
ir        2.141% on VDD and 2.687% on VSS, both at the array centre (limit 2%)    top-route-03
drc       ``M6.W.2``, 933 markers at the stacks from M5 to M8                     top-route-03
record    runs/signoff.csv has no row for rxbf_top                                top-signoff-02
========  ======================================================================  ==============

Lines from the report::

  OPEN  ir           0 of 2 items passed, 1150 s
          fail drop/VDD: 2.141 % (at most 2), 13.5 mV at tile_5_clock_drive5378 (179.982, 198.45)
          fail drop/VSS: 2.6871 % (at most 2), 16.9 mV at clkbuf_6_0__f__02157_ (183.6, 201.42)
  OPEN  drc          3 of 4 items passed, 6506 s
          fail rule/M6.W.2: 933 of 'Max. vertical width of M6 : 640nm' at (177.39, 19.44) ...
          note: the deck ran on 289 of the die's 1443 windows; --seed draws others
          note: 114665 markers lie in 15 rules that stock blocks break too, and are not judged

The rest, in figures:

=================================  =======================================
Figure                             top-signoff-01
=================================  =======================================
setup slack, func SS / shift SS    +66.3 / +105.9 ps
hold slack, func FF / shift FF     +11.9 / +11.9 ps
port skew, clk at SS               32.3 ps (at most 44.6)
clock slew at registers, TT        25.1 ps (at most 60)
power, workload                    58.16 mW (the tiles 49.56 mW, 3.097 each)
top clock power                    4.57 mW
bench                              11 of 11 runs, 1000 beam sums per kcycle
mutants                            96.7% (control 95.0%)
levels                             the tile's whole run passed on the same GDS
=================================  =======================================
