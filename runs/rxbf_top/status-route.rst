top-area-route-11 to -14 and top-d16-route-06 to -08: the status count filter at both tops
==========================================================================================

The bridge now takes LINES, IGNORED and DROPPED only when two consecutive ``ring_clk`` samples of
the Gray code agree (design review finding 45). Both tops were laid out again from synthesis with
their tiles unchanged. Each line below is a whole top run from synthesis to the final stage,
judged by ``signoff run --only placement,slack`` (cell area, setup at SS and hold at FF as
sign-off reads them). The pre-fix D16 top is commit e19d3c6 built again in a clean clone, which
gave top-d16-route-05's 1,416.9 um2 exactly.

=================  ==================================================  ========  ======  =====
Run                RTL and settings                                    Cells     Setup   Hold
                                                                       um2       ps      ps
=================  ==================================================  ========  ======  =====
top-d16-route-05   before the fix (e19d3c6)                            1,416.9   +95.1   +15.1
top-d16-route-06   filter on the old counters (binary and Gray         1,477.9   +81.4   +11.7
                   registers, three decoders)
top-d16-route-07   count in its Gray register alone, stepped by an     1,462.9   +56.9   +13.4
                   adder; one decoder after the address mux
top-d16-route-08   Gray register stepped without an adder (parity      1,457.1   +83.9   +11.6
                   flop); the layout that ships
top-area-route-11  as top-d16-route-06                                 1,531.7   +55.2   +14.5
top-area-route-12  as top-d16-route-07                                 1,496.4   +96.0   +5.5
top-area-route-13  as -12, with the D16 top's hold repair settings     1,434.5   +101.7  +11.3
top-area-route-14  as top-d16-route-08, with those settings; ships     1,429.1   +55.9   +11.2
=================  ==================================================  ========  ======  =====

Cost of the filter
------------------

The first form added 96 scan flops (35.0 um2) and 169 gates in the bridge (16.5 um2) to the D16
top. Since each counter's binary register only fed its Gray register, the count now lives in the
Gray register alone, and the bridge decodes the one count that the READ address selects. In
top-d16-route-07 the adder of the Gray step ran through the decoder in one ``clk`` cycle, and
that loop became the top's worst path. The clock tree stage's repair could not close it ("Unable
to repair all setup violations", 3,805 cells upsized against 1,800 before the fix). The step now
toggles bit 0 on an even count and otherwise the bit above the lowest set bit, with a parity flop
per counter, so no adder lies in the loop and the sequencer's paths are the worst again.

Release 2.0's top, laid out again, read 5.5 ps of hold at FF into ``u_tile_8`` from the column
sample registers (top-area-route-12), under the 8 ps goal. That is where sign-off reads the tile
clk pins 9 ps later than the flow's extraction, which the D16 top traced (``d16-route.rst``).
Release 2.0's settings now repair hold only where it misses, with the D16 margins and padding at
the tiles' clk pins, and ``grades/d16_top.cfg`` is gone since the D16 top took exactly these. The
functional hold buffers fell from 1,517 (94.0 um2) to 437 and 70 in the ECO round (35.2 um2).

Cell area of the D16 top by class, routed, in um2 (``make d16-cell-breakdown``):

=======================================  ===========  ===========  =======
Class                                    before fix   shipped      Change
=======================================  ===========  ===========  =======
scan flops and plain flops               623.7        642.3        +18.6
combinational, ``u_bridge``              42.0         53.9         +11.9
combinational, the three counters        24.2         12.8         -11.5
repair buffers, electrical               215.4        233.8        +18.4
repair buffers, setup                    144.1        132.4        -11.7
hold buffers, with the ECO round         53.5         59.6         +6.1
clock tree buffers                       93.1         96.5         +3.4
the rest                                 220.9        225.9        +5.0
total                                    1,416.9      1,457.1      +40.2
=======================================  ===========  ===========  =======

The filter and counters add 19.0 um2 (51 flops and the filter, less 16 flops and the code
converters of each counter). The rest of the top came out 21.2 um2 larger, most of it in slew
buffers on the nets from the column registers and their inverters to the tiles' sample pins,
against less setup repair. The next section traces it.

top-d16-route-09: hold buffers kept for hold repair
---------------------------------------------------

The pre-fix D16 top (top-d16-route-05) and top-d16-route-08 were built again in clean clones
with the same tile, and gave 1,416.9 and 1,457.1 um2 exactly, so each is a fixed draw of the
same flow. Their top pins are placed at the floorplan, before any repair, and top-d16-route-09
places every signal pin where top-d16-route-08 does (compared in the floorplan DEF of a clone of
92e82f9). Repair buffers named by the step that made them, from the routed databases:

==================================  ==============  ==============  ==============
Step                                route-05        route-08        route-09
==================================  ==============  ==============  ==============
worst slack at placement (ideal)    -291.5 ps       -718.0 ps       -1,072.3 ps
its path                            sequencer       core reset      core reset
                                    ``line_frame``  into ``line``   into ``u_tile_7``
slew buffers after placement        1,636, 125.5    1,740, 135.3    3,018, 226.6
slew buffers after the clock tree   1,880, 190.6    2,159, 215.0    2,484, 251.5
cells the tree stage sized up       1,800           2,902           5,316
buffers it inserted, removed        1,827, 459      1,637, 256      1,323, 656
==================================  ==============  ==============  ==============

(slew buffers as count and um2)

In top-d16-route-08 electrical repair at placement buffered the core reset's net, from
``u_core_reset_sync`` to the sequencer, the column registers and the tiles' ``rst_n``, as chains of
HB1xp67 delay cells, which release 2.1's top settings leave free for hold repair (``*xp*`` is not
barred there). Its worst path with ideal clocks, from the synchronizer to ``line``, ran through
nine of them in series and missed by 718 ps, and the clock tree stage's setup repair sized up
2,902 cells to recover. The slew buffers that grew by 18.4 um2 against the pre-fix top, spread
over the column registers' nets to the tiles' sample pins, the tiles' beam sums and ring and the
sample input register, were mostly added by that stage's repair: 244 in route-05 and 419 in
route-08.

top-d16-route-09 keeps the HB* cells for hold repair alone (``HOLD_ONLY_CELLS`` in
``grades/d16_top.cfg``). The reset net is still a serial chain, now of BUFx2 and BUFx3, and
slower with ideal clocks, but the tree stage's repair ended with fewer setup buffers. By class,
routed (``make d16-cell-breakdown``), in um2:

=======================================  ===========  ===========  =======
Class                                    route-08     route-09     Change
=======================================  ===========  ===========  =======
scan flops and plain flops               642.3        642.3        0.0
combinational, ``u_bridge``              53.9         56.4         +2.5
combinational, the three counters        12.8         13.1         +0.3
repair buffers, electrical               233.8        254.4        +20.6
repair buffers, setup                    132.4        97.2         -35.2
hold buffers, with the ECO round         59.6         56.5         -3.1
clock tree buffers                       96.5         92.0         -4.5
the rest                                 225.9        235.3        +9.4
total                                    1,457.1      1,447.3      -9.8
=======================================  ===========  ===========  =======

Sign-off's placement and slack read 1,447.3 um2, setup +60.0 ps and hold +10.5 ps on
top-d16-route-09. Release 2.1's top built with the same setting (top-area-route-15) read 1,419.7
um2, +65.7 ps and +4.2 ps of hold at FF, under its 8 ps goal, so release 2.1 keeps its settings;
built again without it, its top equals top-area-route-14 (1,429.1 um2, +55.9 and +11.2 ps).

What is open
------------

- The D16 top meets its goal by 2.7 um2 (0.2%), in one draw. The cut came from less setup
  repair, not from fewer slew buffers: the core reset's net is still built as a serial chain by
  electrical repair at placement, more than a tree of a few buffers would need, in both tops. A
  buffer tree for that net was not tried.
- Release 2.1's top is 1,429.1 um2 against release 2.0's 1,440.1, because the hold cure took the
  padding out: 507 functional hold buffers (35.2 um2) against release 2.0's 1,438 (89.4 um2). The
  D16 top, on a smaller die, needs 18 um2 more cells than release 2.1's, in slew buffers, which was
  not traced.
- One synthesis draw and one placement seed at each level, as before.

.. image:: status-area-final.png
   :width: 320

Release 2.1's top as routed (top-area-route-14).

.. image:: status-d16-final.png
   :width: 300

The D16 top as routed (top-d16-route-08).
