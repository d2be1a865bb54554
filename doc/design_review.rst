=================
Design review
=================

The plan was reviewed once before any design work, by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it, recomputed its budgets
and reported only faults they could show. Each finding below changed the plan, and
``specification.rst`` describes the design after these fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - W and N were plain ring registers. Line k (W = 300, N = 1,200) swaps at frame 282, and the
       ring then loads line k+1 and writes N = 2,000 at frame 290. Line k runs to 2,000 samples,
       and line k+1's trigger falls inside it and is lost. A new N below the count already
       reached never ends the window with an equality compare, and the path was an unqualified
       multi-bit crossing.
     - high
     - Each per-line top register has a shadow and an active copy on ``clk``, loaded in the same
       swap cycle as the tiles. Window control reads only the active copies.
     - Bench run ``back_to_back``, which loads line k+1 with a shorter N during line k's window
       and checks the length of both lines.
   * - 2
     - One ``seq_run`` started all trackers in the same cycle, while tile p takes its snapshot 2p
       cycles later. Tile 15's corners were 30 steps (0.94 sample) deeper than tile 0's for the
       same output sample.
     - high
     - Each tile starts its trackers on its first ``seq_frame`` of the window, so snapshot k
       is 32k steps after the seed in all tiles. The model does the same.
     - Bench runs ``workload`` and ``angle2`` against the model (exit criterion 1), with a
       steering angle at which a one-sample depth error changes the filter phase. Model unit
       tests (``tests/test_model.py``) for the step count of a snapshot.
   * - 3
     - With W + N filling the line period, tile 15's last word leaves in frame n+2 and the tile
       clocks stop at its end. Trigger k+1 in frame n+1 fell inside the window and was ignored,
       so every second line was lost. Accepting it with an immediate swap would change the
       apodization while the tiles still accumulate line k.
     - high
     - A trigger is accepted once the window's last sample has been written, and the swap waits
       for the drain. The minimum window start keeps the swap ahead of the next pre-roll. Windows
       need no gap.
     - Bench run ``back_to_back`` at the chosen LINE_DEPTH. Model unit tests of back-to-back
       lines at LINE_DEPTH 12 and 24.
   * - 4
     - A done pulse of one ``clk`` cycle is caught by a 50 MHz synchronizer on about 4.5% of
       lines, so armed never clears and the ring refuses all later loads. A binary status count
       read across the domains returns torn values (7 to 8 read as 15 or 0).
     - high
     - armed and taken are levels of a four-phase handshake, each through a two-flop
       synchronizer. The counters cross in Gray code. Crossings in both directions have a bounded
       maximum delay.
     - The sign-off crossings check. Bench run ``control``, which runs many lines and checks that
       each armed load is taken and that the counts read over the ring are exact.
   * - 5
     - A trigger is accepted at frame 0 with W = 200 and the swap planned at frame 182.
       ``ring_rst_n`` pulses at 1 us and the host reloads from 2 us. The swap copies a mixture of
       reset and half-written shadows, asynchronously to ``clk``, and a line with cleared
       apodization gives all-zero sums with no error.
     - high
     - The swap happens at acceptance (or at the end of the previous drain) and only with the
       synchronized armed still high. Shadows have no reset. A ring reset clears only the bridge,
       the flags and armed. A line whose swap sees armed low is not started and is counted.
     - Bench runs ``ring_reset`` (ring reset alone in mid-traffic and between arm and trigger,
       with a byte in the first cycle after it), ``swap_armed_low`` and ``core_reset`` (core
       reset alone in mid-traffic, with a trigger in the first cycle after it).
   * - 6
     - At LINE_DEPTH 24 and W = 16 the clocks would have to start 10 frames before the trigger.
       An unsigned count wraps to 65,526 frames and ignores triggers for 1.9 ms. A clamped count
       reads taps from the previous line, or unknown values after reset.
     - medium
     - ARM is refused with a status code when W is below LINE_DEPTH + 4.
     - Bench run ``limits``, which arms with W = LINE_DEPTH + 3 and checks the refusal, then with
       W = LINE_DEPTH + 4 and checks the line.
   * - 7
     - With the tiles gated but the sample path and the ring shadows clocked, about 1,450 top
       flops at 1.12 GHz (1.8 mW), 640 column wires toggling into stopped tiles (4 mW), 20,800
       shadow flops shifting at 50 MHz (1.4 mW) and leakage (1.5 mW) give about 8.7 mW against
       about 50 mW at full load, which is 17%.
     - high
     - The north input register is behind a separate gate. The per-tile column, ``seq_`` and gather
       registers are on the tile's gated branch, and the column data holds while the tiles are
       stopped. Shadows are written by addressed packets and gated except on a write. SLVT is
       kept to what leakage allows.
     - The project's idle-power script on the routed layout, with the bench's idle and workload
       activity. Not yet written and not yet run.
   * - 8
     - Each line shifted the whole chain, 2,600 bytes or 52 us at 50 MHz, against a transmit gap
       of 10 to 20 us. Loading during the window instead still missed the next trigger and lost
       every second line.
     - high
     - Addressed packets, apodization written only when it changes, and the 25 shared corner
       points per beam written once and taken by all tiles that use them. The load overlaps the
       previous window. The specification derives the bytes per line and the minimum line period.
     - Bench run ``workload``, which loads the next line during the window and the idle gap.
       Bench run ``back_to_back`` at the minimum line period.
   * - 9
     - Mirroring about the array's centre lines gives the four tiles of a quadrant one
       orientation, so their clock pins sit 10, 106, 106 and 202 um from the centre gates. That
       is about 55 ps of branch spread at SS, and about 13 ps left at FF after padding, above the
       8 ps hold uncertainty.
     - medium
     - Columns alternate R0 and MY and rows alternate R0 and MX, so each quadrant's clock pins
       meet at its centre and the sixteen gated nets are equal. The per-tile top registers are on
       the tile's branch, balanced to its sink latency from its timing view.
     - The project's skew script on the routed top (arrival of the gated nets at each tile pin),
       not yet written and not yet run. Placed timing of the top-to-tile paths at SS and FF.
   * - 10
     - The plan's 80 ps of flop overhead holds only for SLVT flops. An RVT SDFHx1 at SS needs 130
       to 160 ps with setup, which leaves about 690 ps per stage, and a 10 x 10 multiply with its
       20-bit final add takes about 735 ps in RVT.
     - medium
     - We budget about 690 ps per stage inside a tile and 660 ps on top-to-tile paths. The filter
       takes two stages, and the tracker registers may be LVT.
     - Placed timing at SS at both levels, with scan flops, clock gates, 5% derate and the
       uncertainty.

None of the covering tests or runs has passed yet. When this table was written, the top
testbench existed but none of the named runs had been made, the model existed without
``tests/test_model.py``, the skew and idle-power scripts were not written, and neither the
crossings check nor placed timing had been run on a netlist of either level.
