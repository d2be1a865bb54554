top-signoff-02: whole sign-off of top-route-03
==============================================

We ran ``signoff run signoff/rxbf_top.toml -j 4 --record --out build/signoff/rxbf_top.full`` on
the layout of top-route-03, with the tile views and GDS of tile-route-03. The verdict was::

  SIGNOFF PASS rxbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 6,526 s and 6.9 GB at most. The DRC of the merged GDS took 6,517 s of it, again on 289 of
the die's 1,443 windows, and the run wrote the top's rows of ``runs/signoff.csv``. Every fault of
top-signoff-01 is gone:

==========  ==========================  ===================================
Check       top-signoff-01              top-signoff-02
==========  ==========================  ===================================
equiv, rtl  16 tile scan inputs differ  6 of 6 items each
ir          VDD 2.141%, VSS 2.687%      VDD 1.387%, VSS 1.716% (at most 2%)
drc         933 markers of M6.W.2       no rule beyond the stock ones
record      no row for rxbf_top         19 figures recorded
==========  ==========================  ===================================

Lines from the report::

  ir drop/VDD pass 1.3873 % (at most 2), 8.74 mV at tile_7_clock_registers5285 (180.36, 198.45)
  ir drop/VSS pass 1.7163 % (at most 2), 10.8 mV at hold10648 (184.167, 202.5)
  slack setup/func/SS pass 0.012515 ns (at least 0), strobe$_SDFF_PP0_/QN to u_column_3.data_0[8]$_DFFE_PP_/D
  slack hold/func/FF pass 0.013317 ns (at least 0), u_column_3.data_0[37]$_DFFE_PP_/QN to u_column_1.data_0[36]$_DFFE_PP_/SI

================================  =========================================
Figure                            top-signoff-02
================================  =========================================
setup slack, func SS / shift SS   +12.5 / +557.8 ps
hold slack, func FF / shift FF    +13.3 / +13.3 ps
recovery, rst_n at SS             +154.2 ps
port skew, clk at SS              21.5 ps (at most 44.6)
clock latency, clk at SS          591 ps (mean register arrival)
clock slew at registers, TT       22.0 ps (at most 60)
power, workload                   58.11 mW (the tiles 49.56 mW, 3.097 each)
top clock power                   4.50 mW
cells, top (no fill, decap, tap)  15,499, none of them SLVT
wire                              255,056 um, 127,309 vias
================================  =========================================

The worst setup path reads 9 ps worse in sign-off than in the flow's extracted timing
(+21.3 ps). The project's own checks on the same databases passed for clock skew (tile pins
8.5 ps apart at SS and 4.4 ps at FF), channels, the top's SLVT share and the top's scan shift.
Flat timing failed by 3.8 ps at func SS on smp_data[3], where the flat run counts the port delay
from the mean arrival of every register, tiles included; that row stays pending.
