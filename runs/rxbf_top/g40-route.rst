top-g40-route-01 to -16: the top at 781.25 ps
=============================================

The grade's top is release 1.1's top RTL, synthesized and laid out again at 781.25 ps with the
grade's tile views. Every run used the same floorplan, array, pins and spines as release 1.0.

The first pass missed by the amounts that review finding 21 had estimated, on the same paths.
Three causes lay behind them, each found in the path reports:

- Each tile input carried three hold buffers, about 100 ps at SS, for its zero minimum input
  delay. The grade's tile now takes its ``clk`` inputs with a 10% minimum delay
  (``runs/rxbf_tile/g40-route.rst``), and the first miss went.
- The north input registers are clocked by a short branch. With the clock derate on the part of
  their clock path that the reference register does not share, a port path with a zero minimum
  delay needed up to nine hold buffers, and the repair at global route added them on estimates
  that the routed layout did not need. Moving their clock pins, and their gate's, up the built tree
  by 110 ps at FF removed the need.
- The tree builder balances each gate's registers to the shortest clock path of the tile's view,
  which left the top's registers about 40 ps ahead of the tiles' flops. The top's own port budgets
  count from its registers' mean arrival, while flat timing counts from the mean of all registers,
  so every input port read about 40 ps worse flat. Two buffers ahead of each register root and of
  the ungated trunk clock the top's registers near the tiles' flops. The reset bound counts from
  the same mean, so this left ``rst_n`` 80 ps to reach its synchronizer, which now sits by its pin.

================  ===================================================================================  =======================================================================================================================
Run               Change                                                                               Result
================  ===================================================================================  =======================================================================================================================
top-g40-route-01  first pass on the first grade tile                                                   global route -56.6 ps at scan_in[1] into u_tile_1, -41.6 ps on the sample bus into u_tile_14
top-g40-route-02  tile clk inputs at a 10% minimum delay; SLVT released within the other barred cells  routed; sign-off +12.7 / +12.4 ps; flat -25.2 ps on the sample bus, behind hold buffers
top-g40-route-03  north registers two clock buffers later                                              flat -31.7 ps: nine hold buffers on each port path
top-g40-route-04  north clock pins moved up the tree, 40 ps at FF                                      flat -32.1 ps: hold buffers from global route stay
top-g40-route-05  the same, 75 ps                                                                      flat -24.9 ps
top-g40-route-06  top registers two buffers later                                                      stopped at global route: rst_n bound -30.2 ps
top-g40-route-07  north clock 110 ps sooner, no register buffers                                       flat -15.0 ps at the scan entries, sample bus met
top-g40-route-08  setup repaired to 45 ps at the top                                                   stopped at global route: rst_n bound -24.9 ps
top-g40-route-09  register buffers again, core reset synchroniser by its pin                           flat +3.4 / +4.2 ps; sign-off +2.1 / -0.4 ps (hold into u_tile_11)
top-g40-route-10  extracted layout repaired to 25 / 10 ps; leakage kept above 25 ps on each path       flat +13.0 / +4.2 ps; sign-off +13.2 / +13.6 ps; tile clock pins 8.6 ps apart at FF
top-g40-route-11  register buffers placed at their loads                                               tile clock pins still 8.3 ps apart at FF
top-g40-route-12  the latest spines' buffers to LVT until 6 ps                                         tile clock pins 4.8 ps at FF; flat +12.6 / +3.9 ps; sign-off +12.5 / +12.6 ps; its whole sign-off failed clocks (below)
top-g40-route-13  one trunk buffer in place of two                                                     flat +8.3 / +0.5 ps; sign-off slew fails on the scan enable tree (38 pins, 364 ps)
top-g40-route-14  ECO hold margin 15 ps, no leakage swap on constant nets                              stopped at the ECO stage: hold 15.0 ps after the round, under its own margin
top-g40-route-15  ECO round repairs 2 ps beyond its margins                                            flat +8.1 / +3.5 ps; slew still fails
top-g40-route-16  design rules counted and repaired with the scan ports free                           slew, clocks and slack pass: +7.4 / +16.6 ps; flat +8.3 / +3.5 ps; tile clock pins 5.1 ps at FF
================  ===================================================================================  =======================================================================================================================

Run 12 went into a whole sign-off in the clean rebuild, which failed one check, ``clocks``. Its
rule holds every register at a port within 5% of the period of their mean clock arrival::

  fail port_skew/func/SS/clk: 0.16037 ns (at most 0.039062), line$_SDFF_PP0_/CLK at 0.4609, mean 0.6212; 97 of 112 port registers over

Of the 97, 82 were the north input registers, clocked early on purpose, which the grade's top
configuration now lists under ``[[timing.offset]]`` with the reason. The other 15 were beam-sum
registers on the ungated trunk, 40 ps late, because each of the trunk's two delay buffers drives
a big first buffer of the trunk and is slower than the ones at the register roots. The trunk now
takes one. That run (13) showed a fault that had been there from the start: the mission mode holds
``scan_en`` at 0, so the timer gave its tree no slew, and the flow never saw a BUFx2 that drove 37
scan enable pins at 364 ps against 320. The extracted check and the ECO round now count and repair
design rules with the scan ports free (``DESIGN_RULE_PORTS``), and the leakage recovery leaves
cells on constant nets alone. The routed layout of run 16, in sign-off's slack, electrical and
clocks groups and the project's checks::

  figures: period_ns=0.78125 setup_slack_ns=0.007367 hold_slack_ns=0.016607
  CHECK flat_timing PASS worst setup 8.3 ps (func SS), worst hold 3.5 ps (func FF)
  CHECK clock_skew PASS tile clk pins spread 8.9 ps at SS (at most 27) and 5.1 ps at FF (at most 8)
  misses on the routed layout: SS setup 18.9 ps, SS hold 1.8 ps, FF hold 3.8 ps, 38 slew violations
  misses after the round: none

The worst setup paths are the scan entries into the north tiles and the sample bus, and the worst
hold in flat timing is the ring input into the bridge. No register was added and no RTL changed.

Runs 3 to 16 changed only the top, and each took about eight minutes from the floorplan to GDS.
Runs that stopped at the global route floor were not routed. The whole sign-off of run 16 is in
``runs/release-1.2.rst``.
