top-d16-route-05: the D16 top on its smaller die
================================================

The D16 derivative lays out the top again from synthesis in ``build/d16`` (``make d16-all``;
``grades/d16.mk``, ``grades/d16_top.cfg``) with the derivative's 71.28 um tiles, so the die shrinks
to 324.54 x 341.82 um with release 2.0's channels, margins and bands. The runs are top-d16-route-01
to -05 in ``runs/runs.csv``. The first top had release 2.0's settings and came out at
1,481.4 um2 of its own cells, over the 1,450 um2 goal. The hold repair was the cause, and three
changes, each read off a report, cured it:

- The router's hold repair also pads ends that meet the hold margin narrowly. At global routing
  it found 2 ends under the margin and added 1,271 buffers, and the column sample registers ended
  with 35 to 45 ps of hold at FF. Repair now buffers only the ends that miss
  (``HOLD_REPAIR_MISSES_ONLY``, through ``tools/hooks/hold_repair.tcl``). Set at the tree and at
  global routing alone, it moved the padding into the routed ECO round, which added 1,143 buffers
  for 4 ends (top-d16-route-02), so every hold repair of the flow takes it (top-d16-route-03).
- Sign-off then read +8.3 ps on a column link (``u_column_1.data_2[28]`` into ``data_3[28]``)
  that the flow read at +10.2 ps. The hold margins are now 14 ps in the flow and 12 ps in the ECO
  round (top-d16-route-04).
- Sign-off next read +8.1 ps into ``u_tile_5/smp_data[3]``, where the flow read +14.4 ps. The
  capture edge comes 9 ps later in sign-off: its extraction puts more delay on the spine wires to
  the tiles' clk pins (29.0 and 32.5 ps on two segments against 26.8 and 29.9). The tiles' clk
  pins now take the bridge's 12 ps of extra hold uncertainty in the repairs
  (``HOLD_PADDING_PINS``), and 109 of the 640 sample inputs had less than 22 ps of hold at FF in
  the flow (top-d16-route-05).

=============================  ========  ========  ========  ========  ========
Figure                         -01       -02       -03       -04       -05
=============================  ========  ========  ========  ========  ========
top's own cells (um2)          1,481.4   1,469.3   1,403.5   1,405.7   1,416.9
hold buffers                   1,872     1,624     526       580       735
hold buffers (um2)             119.9     105.2     40.9      44.0      53.5
flow, setup SS / hold FF (ps)  61.5/9.2  58.6/15.7 58.6/10.2 45.5/14.3 90.1/14.4
sign-off, hold FF (ps)         --        --        8.3       8.1       15.1
=============================  ========  ========  ========  ========  ========

Release 2.0's top pads the same way (1,058 buffers at global routing for 22 ends), and its 1,438
functional hold buffers are mostly that padding. Release 2.0 is not laid out again.

The combinational cells that the breakdown counted under output ports (238 in release 1.4, 845 in
release 2.0, 844 in the first D16 top) are the inverters after the column registers' QN that drive
the tiles' sample pins, and a few more cells that feed tile pins first. The breakdowns read no
connection of the tiles' bus pins, so every net into a tile looked unloaded. In release 1.4 most
of those inverters also fed their register's hold multiplexer, and were counted with the column.
The breakdowns now read the bus pins and count these cells as tile inputs: release 2.0 has 811
there (51.8 um2) and 34 under output ports, release 1.4 199 and 39, and D16 810 (35.5 um2) and 34.

Release 2.0 against D16
-----------------------

Figures of the whole sign-off runs top-area-signoff-02 and top-d16-signoff-01, the breakdowns and
the project's checks beside each. The muted shares are the generator's counts for each
derivative's own top workload:

==========================================  ===============  ===============
Figure                                      Release 2.0      D16
==========================================  ===============  ===============
die (goal 112,300 um2 for D16)              130,434.1 um2    110,933.4 um2
top's own cell area (goal 1,450 um2)        1,440.1 um2      1,416.9 um2
top's own cells, fill left out              11,035           10,707
synthesized cells                           5,108            5,096
setup slack, func SS (sign-off)             +75.5 ps         +95.1 ps
hold slack, func FF (sign-off)              +11.7 ps         +15.1 ps
flat timing, setup and hold                 +37.7 / +12.4    +38.1 / +10.3
power, workload at SS (goal 40.6 mW)        40.56 mW         38.16 mW
flat sustained full load (at most 49.32)    49.32 mW         46.15 mW
idle over full load                         4.0%             4.1%
top's own cells under full load             6.097 mW         5.959 mW
each tile copy under full load              2.701 mW         2.512 mW
hold buffers: clk inputs                    197              182
hold buffers: shift paths                   68               33
hold buffers: functional paths              1,438            520
LVT cells                                   511              392
wire length (sign-off)                      235,953 um       220,041 um
tile clock pins apart, SS and FF            9.0 / 5.1 ps     8.8 / 5.3 ps
static IR drop, VDD and VSS                 1.06%, 1.02%     1.31%, 1.29%
muted element-beams of the workload         0.86%            3.54%
==========================================  ===============  ===============

Cell area by class, routed, in um2. The hold lines hold the routed ECO round's 167 buffers
(10.0 um2):

=========================================  ========  ========  =======
Class                                      2.0       D16       Change
=========================================  ========  ========  =======
scan flops and plain flops                 623.7     623.7     0.0
clock gates                                4.7       4.7       0.0
clock tree buffers                         91.4      93.1      +1.8
hold buffers, clk inputs                   17.6      16.1      -1.5
hold buffers, shift paths                  4.3       2.2       -2.1
hold buffers, functional paths             89.4      35.2      -54.2
repair buffers, setup                      87.5      144.1     +56.6
repair buffers, electrical                 215.5     215.3     -0.2
port buffers                               11.3      11.2      -0.1
spare cells                                21.7      21.7      0.0
logic, tile inputs                         51.8      35.5      -16.2
logic, the rest                            221.2     213.9     -7.3
total                                      1,440.1   1,416.9   -23.2
=========================================  ========  ========  =======

The setup repair grew by 586 buffers, most of them on paths into ``u_gather`` and ``u_bridge``
registers and on shift links, which we did not trace further. The hold cure saved more than that.

Power under flat full load, in mW, from ``make area-power-breakdown`` and ``make
d16-power-breakdown`` (release 2.0's run again with the breakdowns' new reading of tile pins).
Lines of the top that moved by 5 uW or more:

=====================================  ======  ======  =======
Line                                   2.0     D16     Change
=====================================  ======  ======  =======
clock tree buffers, gated, clk         2.4839  2.4083  -0.0756
clock tree buffers, free, clk          0.3077  0.2890  -0.0187
registers, gated clock, clk            1.5484  1.5329  -0.0155
hold buffers, functional paths         0.0442  0.0188  -0.0254
combinational, tile inputs             0.2178  0.2435  +0.0257
combinational, ``u_column_0`` to 3     0.8057  0.7592  -0.0465
combinational, ``input_data``          0.0401  0.0524  +0.0123
combinational, ``u_sequencer``         0.0073  0.0176  +0.0103
=====================================  ======  ======  =======

The top's power of 38.16 mW counts each tile at the 2.016 mW of tile-d16-signoff-02, so 2.27 mW
of the 2.40 mW cut lies in the tiles. The workload mutes 3.54% of its element-beams at depth 16
against 0.86% at depth 24 (``d16/README.rst``), which takes a little activity off the tiles'
filters and accumulators. The IR drop rose from 1.06% to 1.31% on the die's 64 bumps, against 72.

Sign-off
--------

::

  SIGNOFF PASS rxbf_top_d16: 30 passed; not applicable: frozen, antenna, rebuilt, record
  figures: die_area_um2=1.1093e+05 cell_area_um2=1416.9 wire_length_um=2.2004e+05 power_mw=38.161
    setup_slack_ns=0.095081 hold_slack_ns=0.01511
  PASS  power        4 of 4 items passed
        note: each rxbf_tile counts with the 2.016 mW of its own run
  PASS  ir           2 of 2 items passed
        drop/VDD 1.3148 % (at most 2), 8.28 mV at tile_1_clock_registers25014 (163.512, 175.23)
        drop/VSS 1.2925 % (at most 2), 8.14 mV at clkbuf_leaf_1__02189_ (159.03, 331.56)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 231 of the die's 1155 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  faults       7 of 7 items passed

The mutant survivors are release 2.0's: the tracker's M seed bit 12, which ``make
lp-tracker-equivalence`` catches, and the control draw's number 94, the sequencer's clock plan
registers without reset, which the clock activity check catches. The project's checks passed 14
of 14 on the shipped stage beside the run (``make d16-checks-final``).

.. image:: d16-final.png
   :width: 400

The routed top (``make d16-all``, ``build/d16/rxbf_top/6_final.png``).

Not checked
-----------

- The setup repair's growth of 56.6 um2 was not traced.
- The 9 ps by which sign-off reads the tiles' clk pins later than the flow was measured on one
  path and covered by padding, not by matching the flow's extraction to sign-off's.
- Release 2.0's top was not laid out again with the hold cure.
- One seed and one synthesis draw; the bands were not sized again for the narrower die.
