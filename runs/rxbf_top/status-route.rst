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
against less setup repair. We did not trace that further.

What is open
------------

- The D16 top's 1,457.1 um2 misses its locked goal of 1,450 um2 by 7.1 um2 (0.5%). The goal is
  release 2.0's top before the fix, set so because the top's function did not grow; the fix grows
  it by 19.0 um2. It stands in ``signoff/pending``, and the D16 top's whole sign-off is therefore
  OPEN, not PASS.
- Release 2.1's top is 1,429.1 um2 against release 2.0's 1,440.1, because the hold cure took the
  padding out: 507 functional hold buffers (35.2 um2) against release 2.0's 1,438 (89.4 um2). The D16 top, on a smaller die, now needs 28 um2 more cells
  than release 2.1's, in slew buffers and setup repair, which was not traced.
- One synthesis draw and one placement seed at each level, as before.

.. image:: status-area-final.png
   :width: 320

Release 2.1's top as routed (top-area-route-14).

.. image:: status-d16-final.png
   :width: 300

The D16 top as routed (top-d16-route-08).
