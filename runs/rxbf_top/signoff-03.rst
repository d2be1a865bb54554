top-signoff-03 and top-signoff-04: whole sign-off of top-route-05
================================================================

Both runs read the layout of top-route-05 (the bridge that waits for the returning ARM, and the
spines with a non-default rule), with the tile views and GDS of tile-route-03. Before them the
tile's whole sign-off was run again on its unchanged database (tile-signoff-02), since its GDS had
been streamed again. It passed with the figures of tile-signoff-01.

top-signoff-03
--------------

``make signoff-top`` ran ``signoff run signoff/rxbf_top.toml --out build/signoff/rxbf_top.full``.
Every check passed but one::

  FAIL  record       17 of 21 items passed, 0 s
          fail cell_area_um2: 1865.3, recorded as 1919.7 (within 38.4)
          fail setup_slack_ns: 0.044765, recorded as 0.012515 (within 0.0179)
          fail synth_cells: 5303, recorded as 5153 (within 103)
          fail wire_length_um: 2.4125e+05, recorded as 2.5506e+05 (within 5.1e+03)
  SIGNOFF FAIL rxbf_top (not signed off): 29 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, faults

``runs/signoff.csv`` still held top-route-03's figures. The new bridge adds 150 cells, and the
new layout has less repair, shorter wire and more setup margin, so four figures moved by more than
the 2% that the record allows. Nothing else failed, so we ran the whole sign-off again with
``--record``, on the same databases.

top-signoff-04
--------------

``signoff run signoff/rxbf_top.toml --record --out build/signoff/rxbf_top.full`` gave::

  SIGNOFF PASS rxbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took about 50 minutes, of which the DRC of the merged GDS took 2,012 s, on 289 of the die's
1,443 windows as before. The run wrote the top's rows of ``runs/signoff.csv``. Lines from its
report, which match those of top-signoff-03::

  ir drop/VDD | 1.1659 % (at most 2), 7.35 mV at tile_9_clock_drive5130 (179.82, 197.91)
  ir drop/VSS | 1.8502 % (at most 2), 11.7 mV at _06386_ (184.221, 201.96)
  slack setup/func/SS | 0.044765 ns (at least 0), scan_in[5] to u_tile_5/scan_in[2]
  slack hold/func/FF | 0.008611 ns (at least 0), u_gather.g_column[0].data[12]$_SDFF_PP0_/QN
    to u_gather.g_column[0].data[4]$_SDFF_PP0_/SI
  mutants all | 96.667 % (at least 85), 29 of 30 caught
  mutants control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  coverage lines | 100 % (at least 90), 539 of 539 covered
  coverage branches | 100 % (at least 90), 239 of 239 covered
  power total | 57.87 mW on the run test=workload, mode func, corner SS
  drc: the deck ran on 289 of the die's 1443 windows

================================  ==============  ==============
Figure                            top-signoff-02  top-signoff-04
================================  ==============  ==============
setup slack, func SS              +12.5 ps        +44.8 ps
hold slack, func FF               +13.3 ps        +8.6 ps
IR drop, VDD / VSS                1.39% / 1.72%   1.17% / 1.85%
synthesized cells, top            5,153           5,303
cell area, top                    1,919.7 um2     1,865.3 um2
wire                              255,056 um      241,250 um
power, workload                   58.11 mW        57.87 mW
top bench, ten runs               (seven) 60 s    92 s
================================  ==============  ==============

The worst setup path is now a scan entry (``scan_in[5]`` to ``u_tile_5``), which keeps clk's port
budget in mission mode, and no longer the strobe register's path into the column stages. The worst
hold path is a scan input in the gather at FF. The mutant survivors are the two that
``tb/README.rst`` explains. The bench's ten runs took 92 s, over the 40 s that sign-off suggests.

The project's ten target scripts passed on the same databases (``make checks
CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final``)::

  CHECK flat_timing PASS worst setup 29.8 ps (func SS), worst hold 9.6 ps (func FF)
  CHECK clock_skew PASS tile clk pins spread 10.2 ps at SS (at most 27) and 5.7 ps at FF (at most 8)
  CHECK idle_power PASS idle 2.979 mW against full load 71.246 mW, 4.2% (at most 15%)
  CHECK slvt_share_top PASS SLVT 0 of 14,396 cells (0.0%, at most 28%), LVT 1,227 (8.5%)
  CHECK four_state PASS 0 unknown control outputs over 2,883 clk and 126 ring_clk edges after reset

Flat timing, pending since top-signoff-02 at -3.8 ps, now passes, so ``signoff/pending`` is empty.
