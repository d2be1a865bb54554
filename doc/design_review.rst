=================
Design review
=================

The plan was reviewed once before any design work, by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it, recomputed its budgets
and reported only faults they could show. Findings 1 to 10 changed the plan, and
``specification.rst`` describes the design after these fixes. Finding 11 is our own. The
reference model found it in the line sequence of the RTL while the testbench cases were being
generated. It leaves the architecture as it was and is handled by a host rule.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 23 22 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - W and N were plain ring registers. Line k (W = 300, N = 1,200) swaps at frame 282, and the
       ring then loads line k+1 and writes N = 2,000 at frame 290. Line k runs to 2,000 samples,
       and line k+1's trigger falls inside it and is lost. A new N below the count already
       reached never ends the window with an equality compare, and the path was an unqualified
       multi-bit crossing.
     - high
     - Each per-line top register has a shadow and an active copy on ``clk``, loaded in the same
       swap cycle as the tiles. Window control reads only the active copies.
     - Bench run ``back_to_back``, with N of 64, 48 and 32, each line loaded during the one
       before, and the word count of every line checked.
     - passes
   * - 2
     - One ``seq_run`` started all trackers in the same cycle, while tile p takes its snapshot 2p
       cycles later. Tile 15's corners were 30 steps (0.94 sample) deeper than tile 0's for the
       same output sample.
     - high
     - Each tile starts its trackers on its first ``seq_frame`` of the window, so snapshot k
       is 32k steps after the seed in all tiles. The model does the same.
     - Bench run ``workload``, whose two lines are bit exact against the model over 1,200
       samples each at two steering angles (exit criterion 1). Model unit test ``test_tile_models_agree``, a
       cycle-level tile against the line model at LINE_DEPTH 12 and 24.
     - passes
   * - 3
     - With W + N filling the line period, tile 15's last word leaves in frame n+2 and the tile
       clocks stop at its end. Trigger k+1 in frame n+1 fell inside the window and was ignored,
       so every second line was lost. Accepting it with an immediate swap would change the
       apodization while the tiles still accumulate line k.
     - high
     - A trigger is accepted once the window's last sample has been written, and the swap waits
       for the drain. The minimum window start keeps the swap ahead of the next pre-roll. Windows
       need no gap.
     - Bench run ``back_to_back`` at LINE_DEPTH 24, with W = LINE_DEPTH + 4 and each trigger in
       the frame after the previous window's last sample. Model unit test
       ``test_back_to_back_lines`` at LINE_DEPTH 12 and 24.
     - passes
   * - 4
     - A done pulse of one ``clk`` cycle is caught by a 50 MHz synchronizer on about 4.5% of
       lines, so armed never clears and the ring refuses all later loads. A binary status count
       read across the domains returns torn values (7 to 8 read as 15 or 0).
     - high
     - armed and taken are levels of a four-phase handshake, each through a two-flop
       synchronizer. The counters cross in Gray code. Crossings in both directions have a bounded
       maximum delay.
     - Sign-off's crossings check at both levels. Bench runs ``control`` and ``back_to_back``,
       in which every armed line starts and every count read over the ring matches the model.
     - Bench runs pass. The crossings check passed at the tile (tile-signoff-01) and at the top
       (top-signoff-01).
   * - 5
     - A trigger is accepted at frame 0 with W = 200 and the swap planned at frame 182.
       ``ring_rst_n`` pulses at 1 us and the host reloads from 2 us. The swap copies a mixture of
       reset and half-written shadows, asynchronously to ``clk``, and a line with cleared
       apodization gives all-zero sums with no error.
     - high
     - The swap happens at acceptance (or at the end of the previous drain) and only with the
       synchronized armed still high. Shadows have no reset. A ring reset clears only the bridge,
       the flags and armed. A line whose swap sees armed low is not started and is counted.
     - Bench runs ``ring_reset`` (ring reset alone while the next line loads, and a reload from
       the first cycle after it), ``swap_armed_low`` (ring reset in the trigger frame of a
       deferred swap) and ``core_reset`` (core reset alone in mid-window, and a trigger in the
       first frame after it).
     - passes
   * - 6
     - At LINE_DEPTH 24 and W = 16 the clocks would have to start 10 frames before the trigger.
       An unsigned count wraps to 65,526 frames and ignores triggers for 1.9 ms. A clamped count
       reads taps from the previous line, or unknown values after reset.
     - medium
     - ARM is refused with a status code when W is below LINE_DEPTH + 4.
     - Bench run ``control``, which arms with W = LINE_DEPTH + 3 and checks the refusal with code
       1, then runs a line with W = LINE_DEPTH + 4.
     - passes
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
     - The project's idle-power script on the routed top, with the activity of the ``workload``
       run's idle window and sustained window.
     - passes: idle 2.95 mW against 71.5 mW at full load, 4.1% (``checks/idle_power.py`` on
       top-route-02 and tile-route-03, SS 100 C).
   * - 8
     - Each line shifted the whole chain, 2,600 bytes or 52 us at 50 MHz, against a transmit gap
       of 10 to 20 us. Loading during the window instead still missed the next trigger and lost
       every second line.
     - high
     - Addressed packets, apodization written only when it changes, and the 25 shared corner
       points per beam written once and taken by all tiles that use them. The load overlaps the
       previous window. The specification derives the bytes per line and the minimum line period.
     - Bench run ``workload``, which loads the next line during the idle gap. Bench run
       ``back_to_back``, which loads each line during the one before at the minimum line period.
     - passes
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
       and flat timing of the top-to-tile paths at SS and FF.
     - Tile pins within 8.1 ps at SS and 6.1 ps at FF (``checks/clock_skew.py`` on
       top-route-02). Flat timing of the top-to-tile paths misses by 3.8 ps of setup on
       top-route-03, one sample-bus input (``signoff/pending``).
   * - 10
     - The plan's 80 ps of flop overhead holds only for SLVT flops. An RVT SDFHx1 at SS needs 130
       to 160 ps with setup, which leaves about 690 ps per stage, and a 10 x 10 multiply with its
       20-bit final add takes about 735 ps in RVT.
     - medium
     - We budget about 690 ps per stage inside a tile and 660 ps on top-to-tile paths. The filter
       takes two stages, and the tracker registers may be LVT.
     - Placed and routed timing at SS and FF at both levels, with scan flops, clock gates, 5%
       derate and the uncertainty, and sign-off's slack check.
     - Tile met at every step. Placed at LINE_DEPTH 16, setup +49.0 ps (tile-place-02). Routed
       at LINE_DEPTH 24, sign-off slack gives setup +56.8 ps at SS and hold +9.1 ps at FF
       (tile-signoff-01). The routed top gives +66.3 ps setup at SS and +11.9 ps hold at FF in
       sign-off (top-signoff-01).
   * - 11
     - The bridge raises armed two ``ring_clk`` edges after the ARM, while the bytes sent just
       ahead of it are still on their way down the chain. The host sends the CORNER packet of
       grid point (4, 4), then ARM, and the array fires 4 frames (114 ns) later. Tile 15 (ring
       position 12) takes the last byte of that seed 12 ``ring_clk`` cycles (240 ns) after armed
       rises, so the swap loads a seed whose A1[23:18] is still the previous line's, and no flag
       shows it.
     - high
     - None in the RTL. The host must leave the gap between ARM and trigger that
       ``interface.rst`` (Arming) gives. Holding the armed level to the core back until the ARM
       has passed the chain would remove the rule.
     - The case generator keeps this gap in every top case, so every bench run obeys the rule.
       No run drives a trigger inside the gap.
     - Open in the RTL. The host rule is in place.

All seven runs of the top testbench and the three of the tile testbench pass on the RTL in
Verilator and in the project's four-state simulator (``tools/README.rst``), and the model's 17
unit tests pass. The tile's whole sign-off passed (tile-signoff-01), its runs on the
synthesized and routed netlists included. The top's first whole sign-off (top-signoff-01, on
top-route-02) passed its bench, coverage, mutants, timing, crossings, gate-level and layout checks,
and found three faults: 2.69% IR drop against the top's 2%, M6 width markers at the grid's
M5-to-M8 stacks, and tile scan inputs rewired against the RTL. The layout of top-route-03 fixes
all three, and its whole sign-off (top-signoff-02) passed.
