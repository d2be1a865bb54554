=================
Design review
=================

The plan was reviewed once before any design work, by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it, recomputed its budgets
and reported only faults they could show. Findings 1 to 10 changed the plan, and
the Dakar-RXBF specification describes the design after these fixes. Finding 11 is our own. The
reference model found it in the line sequence of the RTL while the testbench cases were being
generated, and it was first handled by a host rule.

A second review of the plan, made in the same way after the first full pass, reported three more
cases. One was finding 11 again, and the RTL now fixes it. Findings 12 and 13 are the other two.
The specification had already closed both, and a directed bench run now shows each.

The plan of release 1.1, which mutes clamped element-beams by an ECO on the release 1.0
databases, was reviewed in the same way against the requirements, the specification, the tile
RTL, the model, the flow and the sign-off configurations. Findings 14 to 18 changed that plan.
Finding 19 is our own. The patched model found it when the cases were written again.

The plan of the 40 MS/s grade (release 1.2) was reviewed in the same way against the
requirements, the specification, release 1.1's RTL, model, bench, constraints, flow and
sign-off configurations. Findings 20 to 24 changed that plan.

The plan of release 1.3, which implements the 35 MS/s block again from synthesis for power, was
reviewed in the same way against the requirements, the released specification, flow, sign-off
configurations, checks, cases and run records. Findings 25 to 28 changed that plan.

The plan of releases 1.4 and 1.5, which add spare cells to the low-power build and then take the
beam sums' ties to even by a fix in metal alone, was reviewed in the same way against the
requirements, the released specification, RTL, model, flow, sign-off configurations and checks.
Findings 29 to 33 changed that plan.

The plan of release 2.0, which implements release 1.5's function again from synthesis for area on
a smaller tile and top, was reviewed twice in the same way, against the requirements, release
1.5's records, the cell area breakdowns, the flow settings, the scan and spare scripts, the
sign-off configurations, the kit's LEF and sign-off's own rules. The findings of the two reviews
overlapped and were merged into findings 34 to 39, which changed that plan.

The plan of the D16 derivative, release 2.0 at LINE_DEPTH 16 on its own smaller tile and top, was
reviewed in the same way against the requirements, release 2.0's records, model, cases, settings,
checks and sign-off configurations. Findings 40 to 44 changed that plan.

After the D16 derivative, three faults of the delivered builds were shown against the interface
and the requirements: a status count that a core reset can tear, a crossing waiver that rests on
a bypass the RTL does not have, and CI and ``make signoff`` that judged release 1.0 instead of the
delivered builds. Findings 45 to 47 are these, and release 2.1 fixes them.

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
       before, and the word count of every line checked. Sign-off fault
       ``tests/faults/plain_window.patch`` makes window control read the shadows, and
       ``back_to_back`` fails on it.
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
       cycle-level tile against the line model at LINE_DEPTH 12 and 24. Sign-off fault
       ``tests/faults/common_seq_run.patch`` gives every tile the seq_run of tile 0, and
       ``workload`` fails on it.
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
       ``test_back_to_back_lines`` at LINE_DEPTH 12 and 24. Sign-off fault
       ``tests/faults/drain_refuses_trigger.patch`` ignores a trigger until the drain ends, and
       ``back_to_back`` fails on it.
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
       Sign-off fault ``tests/faults/taken_pulse.patch`` makes taken a one-cycle pulse, and both
       runs fail on it.
     - Bench runs pass. The crossings check passed at the tile and at the top in every whole
       sign-off, last in tile-signoff-04 and top-signoff-05 (release 1.0).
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
       first frame after it). Sign-off fault ``tests/faults/swap_ignores_armed.patch`` lets the
       swap start its line with armed low, and ``swap_armed_low`` fails on it.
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
     - passes: idle 2.979 mW against 71.246 mW at full load, 4.2% (``checks/idle_power.py`` on
       top-route-05 and tile-route-03, SS 100 C, in the release 1.0 rebuild).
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
     - Tile pins within 10.2 ps at SS and 5.7 ps at FF (``checks/clock_skew.py`` on
       top-route-05). Flat timing across the hierarchy meets setup by 29.8 ps and hold by 9.6 ps
       on top-route-05, both in the release 1.0 rebuild. It had missed by 3.8 ps of setup on
       top-route-03.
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
       (tile-signoff-01 to tile-signoff-04). The routed top of top-route-05 gives +44.8 ps setup
       at SS and +8.6 ps hold at FF (top-signoff-04 and top-signoff-05).
   * - 11
     - The bridge raised armed two ``ring_clk`` edges after the ARM, while the bytes sent just
       ahead of it were still on their way down the chain. The host sends the last seed packet,
       for a corner of ``u_tile_12`` (last in the chain), then ARM, and the array fires a few
       frames later. ``u_tile_12`` takes the last bytes of that seed up to 15 ``ring_clk`` cycles
       after armed rises, so the swap loads a seed that is partly the previous line's, and no flag
       shows it. Tiles have no armed input, so the late write also breaks the rule that qualifies
       the shadow crossing.
     - high
     - The bridge refuses writes from the ARM's acceptance on and forwards the ARM, and sets armed
       only when that ARM comes back from the last tile. It counts the ARMs in flight, so a
       refused ARM ahead of it is not taken for its own. A trigger before armed has crossed is
       ignored and counted.
     - Bench run ``arm_race``: line 1's load ends on a corner of ``u_tile_12``, the trigger comes
       in the first frame after the ARM and must be ignored, and the next one starts line 1 bit
       exact. On the RTL before the fix the early trigger started line 1 and its sums were wrong
       from the first word. Sign-off fault ``tests/faults/arm_race.patch`` raises armed at the
       ARM's acceptance again, and line 1 is then wrong from its first word.
     - Fixed in the RTL. ``arm_race`` passes, and failed before the fix.
   * - 12
     - The 25 corner points are shared between tiles, so the corner delays cover the steering
       delay of the whole array, not of one patch. At LINE_DEPTH 16 (delay 1 to 12 samples),
       steering that adds 8 samples per patch puts the corner columns at 2, 10, 18, 26 and 34
       samples. Only tile column 0 fits, the others are clamped for most or all of their
       elements, and the model clamps the same way, so bit-exact tests still pass.
     - high
     - Each tile has a coarse offset per beam (OFFSET packet, 64 bytes a line, counted in the
       ring load), which it subtracts from the interpolated delays before the clamp. The
       specification had it before the RTL was written.
     - Model unit test ``test_steep_steering_needs_tile_offsets`` at LINE_DEPTH 16 and 24: at 36
       degrees no delay is clamped with the tiles' own offsets, and 12,122 of 32,768 are with one
       offset for all tiles (20,436 at LINE_DEPTH 16). Bench run ``steep`` at 36 degrees, bit exact, whose generator refuses a
       clamped delay. Sign-off fault ``tests/faults/shared_offset.patch`` at the tile makes every
       tile take every OFFSET packet, and ``steep`` and the tile bench's ``tile_ring`` fail on it.
     - Already handled. Both pass.
   * - 13
     - The top pulses the tile clocks for one cycle at the swap, but ``seq_swap`` is registered
       on the same gated branch, so the tile never samples it. With W = 1,000 the swap stays
       pending until the pre-roll, 28 us later, by which time the host has loaded line k+1 into
       the shadows, and line k runs with line k+1's seeds. With W near 20 the pre-roll comes
       first, so short tests pass.
     - high
     - The tile clocks run for 8 cycles from the swap. The swap pulse passes the column registers
       and the tile's input register and loads the active copies within 7, so ``seq_swap`` is 0
       again in every register of the branch when the clocks stop. The ring can write a shadow
       only after taken has crossed, armed has cleared and the next write packet has reached a
       tile, at least 5 ``ring_clk`` edges (100 ns) after the swap.
     - Bench run ``idle_swap``: line 0 with W = 300, the next line loaded right after the swap
       and long before line 0's pre-roll, both lines bit exact. With the clock burst cut to one
       cycle, as sign-off fault ``tests/faults/swap_clock_burst.patch`` does, line 0's sums are
       wrong.
     - Already handled. ``idle_swap`` passes, and fails with the one-cycle burst.

   * - 14
     - The ECO copied the new fan-in cone of the weight register and swept the old one, so every
       gate of the 1.0 weight select left the database. The frozen check counts a removed start
       cell, and the except entries for the new flops matched no change and failed as unused. At
       the top, a start byte-identical to the final layout is refused.
     - high
     - The ECO adds cells only: the three flag flops, the flag's compare, and one AND gate on each
       weight D input. The clock tree is kept, with the new flops under except as added sinks.
       The top's start is its 1.0 database and its files name the DEF, with nothing under except.
     - The ECO's sign-off at both levels: frozen passes with cells_removed and cells_moved at
       zero, and goals bound cells_added to the ECO's 20 at the tile and 0 at the top.
     - passes
   * - 15
     - ``tile_limits`` and ``limits`` clamp on purpose, and their expected data came from the 1.0
       model, so on the 1.1 RTL both fail by up to about 2,036 LSB in bench, gate simulation and
       mutants. Keeping the 1.0 design description at the top would simulate the 1.0 tile there
       and pass without running the mute.
     - high
     - The cases are written again by the patched model into the ECO tree, and both ECO design
       descriptions list the patched tile RTL and the regenerated cases.
     - The case comparison (``make eco-compare-cases``), and the ECO's bench at both levels with
       the regenerated cases.
     - bench passes at both levels; the comparison as planned fails (finding 19)
   * - 16
     - Phase loads at the end of stage 3 and the weight register at the end of stage 6. With two
       flag flops, the flag seen at stage 6 belongs to element-beam j + 1, so element 5 clamping
       on beam 1 only would mute element 5 of beam 0 and keep the clamped sample of beam 1.
     - high
     - The flag is registered at the ends of stages 3, 4 and 5.
     - Bench run ``tile_clamp`` (clamps at both ends, on one beam only and on both, some elements
       for part of the window), bit exact against the patched model. The case generator refuses
       the case unless it catches the mute landing one element-beam early or late. Sign-off fault
       ``tests/faults/clamp_unmuted.patch`` removes the mute, and the bench fails on it.
     - passes
   * - 17
     - The plan's goals covered only cells added and moved, and the flow's ECO round repairs hold
       to 5 ps. New scan links repaired only that far would pass sign-off but leave the tile near
       +5 ps and flat hold near zero, below the specification's Margins table.
     - medium
     - The new paths are padded to the flow's 10 ps hold margin, and each ECO configuration holds
       setup and hold slack at or above the Margins table. The flat timing check on the ECO tree
       is held to +29.8 and +9.6 ps.
     - Goals of both ECO sign-offs and the flat timing check on the ECO tree.
     - passes
   * - 18
     - The checks read chain lengths from the tile's chain report and the views from one folder.
       With three flops added to tile chain 0 (1,785 against 1,782) the scan shift check would see
       each bit three cycles late and inverted, and overwriting the report and views in place
       would break the 1.0 checks and the 1.0 top sign-off.
     - high
     - The ECO is built in its own tree (``build/eco``) with its own chain report, views, tile
       GDS and merged top GDS. The checks run on it by pointing them at that tree, and the 1.0
       tree is never written by it.
     - ``make signoff`` of release 1.0 and the checks on the ECO tree in one clean rebuild.
     - passes
   * - 19
     - The plan expected every case but ``limits`` and ``tile_limits`` to come out byte-identical
       under the mute. Eight more cases of release 1.0 (``workload``, ``core_reset``,
       ``ring_reset``, ``back_to_back``, ``control``, ``swap_armed_low``, ``arm_race`` and
       ``tile_ring``) clamp a few element-beams, most in the first output samples of windows that
       start near the minimum W, so their expected data change too. The 1.0 host model never
       checked the span, against the specification.
     - medium
     - None to the design. The comparison as planned stays in and fails, and is listed in
       ``signoff/pending``. A second comparison reads a clamp map that the patched generator
       writes for each case, and requires every changed word to be a sum with a clamped
       element-beam and every other file to be byte-identical.
     - ``make eco-compare-cases``, which runs both comparisons.
     - as planned fails; word by word passes
   * - 20
     - The model's sequencer, the tile bench's ring cycles and the seeds were set for 1.12 GHz and
       35 MS/s, and the generator had no clock option. At 781.25 ps the 20 ns ring is 25.6
       cycles, so the tile workload's load would still be on the ring at its 1.12 GHz swap, and
       the top workload's first load would outlast its frames, ignoring line 0.
     - high
     - The model's timing and geometry are parameters with the 35 MS/s values as defaults, and
       ``--core-period-ps`` writes the grade's cases into ``build/g40/cases``. Arming margins,
       swap points and ring loads follow from the clock (the 680 ns term binds at 1.28 GHz: 28
       frames). Both releases' cases come out byte-identical with the defaults.
     - The grade's bench at both levels on its cases (the grade's sign-off runs); the strict case
       comparison of both releases; ``tests/test_grade_timing.py``.
     - passes
   * - 21
     - The top's SDC held the clk-chain scan ports to a fixed 357.1 ps and bounded the crossings
       and reset pins to a fixed 892.8 ps. At 781.25 ps the scan entries into the north tiles and
       the sample bus behind its hold buffers missed at the top, and worse in flat timing.
     - high
     - Every period-based number is derived from ``mission_period``, and the 35 MS/s constraints
       are unchanged in content. The tile takes its clk inputs with a 10% minimum input delay, so
       it adds no hold buffers that cost the top's paths their setup. At the top, the registers
       get two clock buffers toward the tiles' flops, the north input registers are clocked 110 ps
       sooner at FF so that the sample bus needs no hold buffer, and the core reset synchroniser
       sits by its pin. No register was added on a scan path.
     - ``make check-sdc-release``; the grade's top sign-off and flat timing check at 781.25 ps.
     - passes
   * - 22
     - The floorplan sizes the die from the netlist, and the grade's netlist after the scan swap
       (3,362 um2) lies above the 3,344 um2 that 80.46 um allows, so the tile and the top would
       have grown and every pin moved.
     - medium
     - ``DIE_SIDE = 80.46`` in the grade's tile settings keeps the outline, and the routed tile
       lies within 58 to 62%. Threshold-voltage swaps come before upsizing. The outline is a
       die-area goal of both grade configurations.
     - The tile-shape check on the grade's tree, and the goals of both grade sign-offs.
     - passes
   * - 23
     - The plan's power goals did not add up the way sign-off adds them: sixteen tiles at 3.9 mW
       and the top's own cells scaled to 10.25 mW give 72.65 mW against 72 mW.
     - medium
     - One budget: tile at most 3.85 mW and top at most 72 mW, each measured as release 1.1
       measures it, with the sustained full-load figure stated beside them. The IR split is 0.5%
       for the tile and 2.5% for the top.
     - The power goals and the IR check of both grade sign-offs, and the idle power check at
       1.28 GHz.
     - passes
   * - 24
     - The dropped-line case runs its ring at 850 ps, which fits 892.8 ps but not 781.25 ps, so
       at the grade the case would ignore lines that it should drop, and the two mutants that
       only it catches (bit 10 of DROPPED, the core reset synchroniser without its reset) would
       survive.
     - high
     - The generator derives that ring period from the clock, the largest multiple of 10 ps
       within 0.96 of the period: 750 ps at 781.25 ps.
     - The grade's top bench with the dropped-line run, and the top's mutants at the grade's
       clock, in which both mutants are caught only by that run.
     - passes
   * - 25
     - The goals could be met with savings that only the tile bench sees. Sign-off's tile figure
       (3.10 mW) is the average of a run in which the tile clock runs freely and a line runs in
       10,240 of 14,976 cycles, while in the chip the top stops the tile clock outside a line. A
       gate that stops the free flops outside a line would be credited over a third of the run,
       sixteen times at the top, and save almost nothing in the chip, where a tile under load
       draws about 3.9 mW.
     - high
     - The flat sustained full load of the idle power check is a failing bound of the release at
       64.2 mW (90% of release 1.1's 71.3 mW), with idle still at most 15% of it
       (``CHECK_FULL_LOAD_LIMIT_MW`` in ``grades/lp.mk``). The breakdown gives each tile copy's
       power under that load beside the tile's whole-run figure, and no change stops a clock
       outside a line.
     - The idle power check on the build's tree (``make lp-checks-final``); the bad-input trial
       ``full-load-bound``, in which release 1.0's layout (71.25 mW) fails the bound.
     - passes: 54.21 mW
   * - 26
     - The plan's margin floors gave away the specification's Margins: setup could fall to +25 ps
       at each level, which reads about +10 ps flat, flat hold to anything positive, and the ECO
       round repaired hold only to its 5 ps margin plus 2 ps.
     - high
     - The specification's Margins of the low-power build, written before any change: setup at
       SS at least +30 ps at each level and +20 ps flat, hold at FF at least +8 ps at each level
       and flat. Release 1.1's table is not lowered. Hold is repaired before routing with the
       flow's 10 ps margin, and the ECO round repairs to 35 and 8 ps at the tile and 30 and 8 ps
       at the top. The flat timing check holds the build to 20 and 8 ps.
     - The build's sign-off slack (tile +44.0 / +9.6 ps, top +40.8 / +9.4 ps) and the
       flat timing check (+38.1 / +9.6 ps).
     - passes
   * - 27
     - Leakage was counted as a large part of the saving. The 40 MS/s grade's recovery after
       routing saved 0.03 mW of a tile, and a tile leaks under 0.19 mW against the 0.31 mW it
       had to lose.
     - medium
     - Leakage is struck from the large parts. Recovery runs last, after routing, and stops 10
       ps above the Margins floor; it is counted at its measured size.
     - The breakdown's leakage line before and after: 0.060 and 0.051 mW in the tile's sign-off
       run, 1,187 of 2,061 LVT cells back to RVT (``runs/rxbf_tile/lp-route.rst``).
     - passes
   * - 28
     - The hold-buffer premise used the wrong corner and missed the boundary: hold is judged at
       FF, where the tree's delay and its derate are about 57% of SS, and the clk inputs took
       three hold buffers each for a zero minimum input delay, which a shorter tree alone leaves.
     - medium
     - The breakdown counts hold buffers by endpoint class. Release 1.1's tile had 137 on clk
       inputs, 1,055 on shift paths and 13 on functional paths. The build takes its own input hold
       budget in its own SDC, a 10% minimum input delay on the clk inputs, with the 1.12 GHz files
       unchanged in content, and flat hold at FF checks the boundary.
     - Hold buffer counts by class in ``runs/rxbf_tile/lp-route.rst`` (3, 1,499 and 15 in the
       build); ``make check-sdc-release``; flat hold at FF +9.6 ps.
     - passes
   * - 29
     - Ties at positive saturation. A beam sum of 32767.5 LSB leaves the accumulator at 0x200000,
       so its six low bits are zero and it reads as a tie, while its output saturates to 0x7fff.
       Clearing bit 0 would give 0x7ffe where half to even (32768) still saturates. No case had
       to hold a tie at either rail, so bench, mutants and the case comparison could all miss it.
     - high
     - Bit 0 is cleared only on a tie without overflow, when the selected sum's bits 22 and 21 are
       equal. The case generator requires a tie at +32767.5 LSB and one at -32767.5 LSB in the
       set, and the new tile case ``tile_rounding`` holds both among 14 chosen sums.
     - The tile bench of release 1.5 on ``tile_rounding``; the derived case comparison (``make
       round-compare-cases``), which passes only if exactly the words of the model's tie map
       change by -1; the tie-gate mutants (``make round-mutants``), of which three are caught
       only by ``tile_rounding``; and the planted fault ``tie_at_rail`` (the gate blind to
       overflow), which the bench fails in the tile's sign-off.
     - passes: ties at the rails 1 and 3 in the set; 757 words changed in 15 cases; 13 of 13
       mutants caught
   * - 30
     - The frozen table did not hold the base layers. A cell swapped to LVT with its footprint
       kept leaves cells added, removed and moved at zero and passes the placement item, which
       compares places only, so a change that needs a new implant mask would pass.
     - high
     - Both levels keep ``base_layers``, and the tile holds every layer but its routing layers
       and their vias (M1 stays free only for the lower enclosures of new V1 vias). Goals bound
       ``cells_resized`` at 0 beside ``cells_added``, ``cells_removed`` and ``cells_moved``. No
       own GDS comparison is written.
     - The planted fault ``metal_fix_resized``: the cell driving ``round_data`` swapped to LVT in
       a copy of the fixed DEF (``tests/faults/resize_fix_cell.py``), which must fail
       ``frozen``.
     - passes: the fault fails frozen; the fix itself keeps 17 of 17 items
   * - 31
     - The top's frozen start was its own final layout. The top is not edited, so its final DEF
       is release 1.4's, and naming that file as the start makes sign-off stop, which fails.
     - medium
     - The top's start is a database written from release 1.4's top DEF by
       ``eco/top_start.tcl`` (``build/metal/rxbf_top/start.odb``), as release 1.1 did.
     - The top's whole sign-off of release 1.5, with ``frozen`` judged.
     - passes: 8 of 8 frozen items, 0 cells changed
   * - 32
     - Spare flops stop the flow at placement. Each spare flop's clock pin is on a tie-low net,
       so the placement stage's setup check stops on an unclocked register. A scan-type spare
       would be taken by chain stitching, and the CI floorplan check wants every flop on a
       chain.
     - high
     - The spare flop is a plain ``DFFHQNx1``, placed after the scan swap. The placement stage's
       check lets pass exactly the spare flops' clock pins, found by name and being registers,
       and the floorplan check's chain coverage leaves out exactly the same flops. The floorplan
       check counts the groups and their flops and judges grid, content, tie-offs and that no
       spare is on a chain or a clock net.
     - ``make spare-global-place`` and the floorplan check's spare items in CI; the bad-input
       trials ``spare-tile-floorplan`` and ``spare-top-floorplan``; the placement stage run once
       with a spare prefix that names no cell, which stops on the 36 unclocked pins.
     - passes: 36 and 12 flops let pass; both trials and the placement run caught
   * - 33
     - One group cannot build the fix. With the sum flops giving only QN, the rounding takes
       about 17 cells, against a group of two NOR2 and three AOI22 or OAI22, and 25 groups at
       15.66 um leave cells 11.1 um from a group.
     - medium
     - Groups of 16 cells with three NAND2, three NOR2, two AOI22, two OAI22, two inverters, an
       XOR2, a buffer, a flop and the tie cell, on a 6 x 6 grid (13.05 um pitch, about 9.2 um
       reach). The fix's record names the groups and cells it used.
     - The fix's record (``runs/rxbf_tile/metal-eco.rst``) and release 1.5's sign-off at the
       Margins with spare cells only.
     - passes: 19 cells from three groups; setup +42.4 ps, hold +9.1 ps
   * - 34
     - The plan put a lockup latch on every link between clock branches. Its dont-use list barred
       every xp cell, the HB hold buffers among them, so the smallest hold buffer was a BUFx2
       (0.0729 um2), while a DLLx1 takes 0.2187 um2. Release 1.4's 1,220 hold buffers on shift
       paths, at least 89 um2 as BUFx2 cells, would have become 133 to 267 um2 of latches, and a
       latch's clock pin switches in functional operation too.
     - high
     - The chains are stitched again on the built tree, in an order that makes every link between
       branches run from a later to an earlier FF arrival. A link gets a latch only where it would
       take four or more hold buffers, a DLLx1 on the launch flop's clock net, never last before
       ``scan_out``. The shift-path hold repair is recorded in um2 with the latches, aiming at
       20 um2 a tile, and the area table gives the latches a line of their own.
     - The area tables by class of release 2.0 (``make area-cell-breakdown``); shift-mode timing
       in the sign-off of both levels. The power table by class (``make area-power-breakdown``)
       counts a latch with the registers of its clock, so latch clock power has no line of its
       own; with no latch in either level it would be empty.
     - passes: no latch at either level; shift-path hold repair 7.1 um2 a tile (121 buffers) and
       4.3 um2 at the top (68); shift hold at FF +15.0 ps in the tile (tile-area-signoff-02) and
       +11.7 ps at the top (top-area-signoff-02)
   * - 35
     - The plan looked for the tile's area goal in the layout alone. Of release 1.4's routed
       3,618.8 um2, 2,444.4 um2 are scan flops, clock gates and spares, so the cut of 178.8 um2 is
       15% of the other 1,174.4 um2. It is more than all 2,213 hold and repair buffers of that tile
       would take as BUFx2 cells (161.3 um2).
     - high
     - Cell area by class comes first, with the means ranked and the share that synthesis and
       sizing must give stated (at least 82.1 um2). The dont-use list is read again pattern by
       pattern, and a barred xp cell is let back in only where a trial route reaches its pins.
     - ``make spare-cell-breakdown`` and ``make area-cell-breakdown`` at synthesis, placement and
       routing (``runs/area-breakdown.rst``); the tile's sign-off with its ``cell_area_um2`` goal;
       the trial route of both levels with the xp cells.
     - passes: 3,391.7 um2 against 3,440 um2 (tile-area-signoff-02); synthesis and sizing gave
       131.7 um2; no router violation in the trial route or any later one
   * - 36
     - The plan's die goals, 6,150 um2 for the tile and 134,000 um2 for the top, restated the
       tile's cell goal. The floorplan sizes the die from the cells, so both passed exactly when
       that goal passed. The top's cell goal moves no edge unless a band shrinks, and it would
       reward moving the top's hold padding into the tiles.
     - medium
     - The tile's die goal is the 78.30 um square (6,131 um2), fixed in its settings, and the
       top's is 133,300 um2, with bands sized to what they hold (10.8 and 16.2 um). The tile keeps
       its 10% minimum input delay on the ``clk`` inputs. The power goals are release 1.5's
       measured 2.35 and 44.5 mW, and the flat sustained full load is bounded at 54.45 mW.
     - Sign-off of both levels with the locked goals; the ``tile_shape`` and ``channels`` checks;
       the idle power check with ``CHECK_FULL_LOAD_LIMIT_MW``.
     - passes: tile 6,130.9 um2 and 2.158 mW (tile-area-signoff-02) at 59.0% of its core; top
       130,434.1 um2, 1,440.1 um2 of cells and 40.56 mW (top-area-signoff-02); channels 9.864 to
       9.936 um; flat full load 49.32 mW with idle at 4.0%
   * - 37
     - Release 1.5 held +9.1 ps of hold in the tile, +10.9 ps at the top and +9.3 ps flat, against
       +8 ps, so recovery after routing would spend hold slack that was not there. A hold buffer
       taken out gives back 17 to 20 ps at FF, downsizing changes footprints, and flat setup reads
       about 15 ps under the top.
     - high
     - Downsizing and removal of repair buffers run only after the tree and its hold repair and
       before global routing, and keep at least 7 ps of hold. Hold buffers go only through the
       chain order and the top's clock plan. After routing a cell keeps its footprint, and the ECO
       round's buffers are counted. Recovery at the top is judged on flat timing, with about 5 ps
       to spare.
     - Flat timing at SS and FF on the routed release 2.0 (the project checks); the ECO line of
       the area table; the recovery trials (Dakar-RXBF specification, Area build, Recovery).
     - passes: flat +37.7 ps setup and +12.4 ps hold on top-area-route-10. It had failed at
       +6.6 ps of hold from ``ring_in[2]`` into the bridge (top-area-route-08), which the top's
       repairs now pad with 12 ps more hold uncertainty. No recovery of area was kept. The ECO
       round added 140 hold buffers (8.2 um2) in the tile and none at the top.
   * - 38
     - Chains stitched again after the tree would escape the checks. The chain walkers stopped at
       any cell but a scan flop, buffer or inverter, CI runs the flow only to global placement,
       equivalence proved the placed netlist, and the shift check took only the lengths from the
       stitching report. The tree stage repairs right after the tree, so chains stitched after it
       would ship with their hold unrepaired.
     - high
     - The chains are stitched again inside the tree stage, before its repairs, and the stitching
       report is written again there. The walkers step through a DLL latch clocked from its launch
       flop's net and reject any other cell. Chain items, shift check and equivalence run on the
       shipped stage (``CHECK_CHAINS``, ``make area-checks-final``), and a latch is listed under
       the structure allowances of sign-off.
     - The chain items and shift checks on release 2.0's final tile and top, and the tile's
       equivalence on ``6_final``; the six bad-input trials that swap two links, and
       ``lockup-clock`` (``checks/README.rst``).
     - passes: shift checks (4 of 4 and 16 of 16 chains) and chain items at both levels on
       ``6_final``, and the tile's ``6_final`` is equivalent. The six trials were caught, and
       ``lockup-clock`` on a tile built with 10 latches. No latch was placed, so none is listed.
       The hand-off does not carry the stitching report.
   * - 39
     - The rebuild of the earlier releases could not pass as the plan wrote it. The GDS merge
       writes the date into the file, and the stamps of stages 3 and 4 of every release hash the
       scan stitch script, so a change to it reruns each release from global placement. The trees
       of releases 1.4 and 1.5 had never been compared with an earlier build.
     - medium
     - Every built file that a release's sign-off reads is identical in content to the build of
       its own release commit (3b8ecbf for releases 1.0 and 1.1, 4bdcd12, 763f937, and 8db320f for
       ``build/spare`` and ``build/metal``), and the GDS identical by layout.
     - ``make compare-builds`` (``scripts/compare_builds.py``) in the clean rebuild of
       ``runs/release-2.0.rst``; the bad-input trial ``compare-builds``.
     - passes: the clean rebuild of release 2.0 found releases 1.0 to 1.5 identical to their own
       commits' builds (238, 200, 183, 183 and 151 files), and the trial was caught
   * - 40
     - The depth-16 cases would come from release 1.0's model. The plain generator in ``model/``
       adds clamped element-beams at full weight, rounds ties half up and writes no
       ``tile_clamp`` or ``tile_rounding`` case, so the derivative's RTL would fail the limits
       cases at both levels and the two area faults would lose the runs that catch them. Release
       2.0's generator, the copy patched by releases 1.1 and 1.5, reads the depth from the
       24-sample package unless it is named (W 40 and status 0x18 against 0x10). The model's tests
       ran at depths 12 and 24 only.
     - high
     - The derivative's cases are written by release 2.0's generator with ``--line-depth 16``
       (``make d16-cases``, ``d16/cases.mk``). The design descriptions, workloads and sign-off
       configurations point at ``build/d16/cases``, and the model's tests gain depth 16.
     - The locked bench on the derivative's cases at both levels (sign-off's ``bench`` and
       ``make d16-tile-bench``, ``make d16-top-bench``); ``make d16-model-tests``; the three tile
       and seven top faults on the derivative's files (``make d16-faults`` and sign-off's
       ``faults``); ``make d16-limits-check`` and its bad input.
     - passes: 5 of 5 tile and 11 of 11 top tests, 35 model tests, 3 of 3 and 7 of 7 faults
       caught; E of 7, 8, 103 and 104 reached at both levels, window starts 20 and 19, depth field
       16 (``d16/README.rst``)
   * - 41
     - The outline could not follow the netlist, and the die goals could not fail on their own.
       Release 2.0's settings fix ``DIE_SIDE`` at 78.30 um, which a later settings file cannot
       unset, so the 16-deep tile would land at about 49% and fail ``tile_shape``. At the plan's
       72.36 um the estimated 2,810 um2 tile sits at 57.5%, and a tile at the cell goal then in
       the plan maps to 72.36 um under the sizing rule, so the die goal passed exactly when the
       cell goal did.
     - high
     - The derivative's tile settings name ``DIE_SIDE`` 71.28 um (128 row pairs), the sizing
       rule's die for about 2,567 um2 after the scan swap. The goals are a tile die of 5,081 um2,
       a tile cell area of 2,860 um2 and a top die of 112,300 um2 (324.54 x 341.82 um and 4 um of
       band).
     - The ``tile_shape`` and ``channels`` checks; the locked die and cell goals at both levels;
       the derivative's tile floorplan check at global placement in CI.
     - passes: the first synthesis gave 2,564.2 um2 after the swap, 60.9% with margin, so the side
       did not move; the routed tile fills 58.7% of its core
   * - 42
     - The chain and breakdown bad-input trials ran only in a build named area.
       ``checks/bad_inputs.sh`` added the cell breakdown's trial and the six chain trials only
       for that grade, so a derivative run would drop them without a message and no chain item
       would be seen to fail on the derivative.
     - medium
     - The trials are listed wherever the tile's settings stitch the chains again on the clock
       tree (``SCAN_RESTITCH``), whatever the build's name.
     - ``make d16-check-bad-inputs``, where each chain item fails once on a copy with two links
       swapped.
     - passes: on the clean rebuild's tree all six chain trials failed as they should, four chain
       items and two shift checks, and the cell breakdown's trial with them; 25 of 25 trials
       caught (``runs/release-2.0-d16.rst``)
   * - 43
     - The workloads steered beyond the derivative's span. The second line of release 2.0's
       workloads sits at ``|u_x| + |u_y|`` of 0.644 and 0.690, beyond the 0.63 that the 16-sample
       span leaves after 173 u for curvature and drift, so the power goals would be judged on
       fewer element-beams.
     - medium
     - The derivative's generator pulls a line in to ``(32 (LINE_DEPTH - 4) - 4 - 173) / 327``
       in ``|u_x| + |u_y|``, 0.63 at depth 16: the second line steers at (-23, 13) degrees in
       place of (-25, 15). The route records give the muted share of each workload.
     - The sign-off power runs on the derivative's workloads; the muted shares in the generator's
       log (``make d16-cases``) and in the route records.
     - passes, with a finding of its own: the workloads still mute 3.54% (top) and 1.01% (tile)
       of their element-beams, nearly all in the near field of each line's first 100 samples,
       which the 173 u taken from depth 24 does not cover at depth 16. The steering took 2 of
       105 muted element-beams out of the tile's workload.
   * - 44
     - Equivalence kept a don't-care that depth 16 no longer needs. The tile's job treats
       unknowns in the RTL as don't-cares, because at depth 24 a bank row index can pass the end
       of its bank. At depth 16 every index is in range, so the setting only weakens the proof.
     - low
     - The derivative's equivalence runs without it (``EQUIVALENCE_STRICT_X`` in
       ``grades/d16.mk``).
     - The equivalence of the derivative's final tile netlist against its RTL, in
       ``make d16-checks-final``.
     - passes: equivalent in 8 s. Release 2.0's final tile without the don't-care ended
       undecided after its 1,800 s budget with 793 points apart, so the setting stays there.
   * - 45
     - A READ of LINES, IGNORED or DROPPED could return a count that the counter never held. A core
       reset clears a count in one ``clk`` cycle and changes many Gray bits at once. A
       ``ring_clk`` edge that falls while the bits are on their way (LINES 5, Gray 0x0007, bits 0
       and 1 cleared, bit 2 not yet) samples Gray 0x0004, and two edges later a READ returns 7.
       IGNORED at 21,845 could read as anything up to 32,767. The crossing waiver of every top
       configuration and the comment on the ``clk`` to ``ring_clk`` bound rested on one bit
       changing between samples.
     - high
     - The bridge takes a count only when two consecutive ``ring_clk`` samples of its Gray code
       agree, and holds the last one taken while they differ. The bits of one change arrive
       within one ``clk`` period, so only one sample can be mixed. A READ is exact once the count
       has been steady for four ``ring_clk`` cycles (Dakar-RXBF interface, Reads). To pay for the
       filter, each counter keeps its count in its Gray register alone and the bridge decodes
       the selected count once. The waiver and the constraint comment now state this premise.
     - ``make check-status-crossing``: the bridge and its counters with a delay of its own on
       every Gray bit (50 to 800 ps), 516 core resets over 43 phases and 4,644 READs at every
       edge from 3 before to 24 after the clear. Its bad input, the bridge without the filter,
       must fail. The top bench and sign-off's crossings check.
     - passes: every READ returned the old count or 0, and 0 from the fourth edge; the bridge
       without the filter returned LINES 5 as 4 and was caught. In CI.
   * - 46
     - The shift-mode reset crossing was waived on a false reason. Every top configuration
       limited the two ``reset`` entries to ``func`` and waived ``rst_n`` and ``ring_rst_n`` in
       ``shift`` with scheme ``other`` because "the reset pins bypass the synchronisers". No
       bypass exists, and ``other`` is taken on its reason alone, so a later change that let a
       raw reset into logic in test mode would pass.
     - medium
     - Both ``reset`` entries cover every mode, and the ``other`` entry is deleted in all eight
       top configurations.
     - Sign-off's crossings check. It does not search ``shift`` (its note: mode shift only shifts
       scan chains, and was not searched), so ``make check-reset-fanout`` stands in there: on the
       top's netlist each raw reset may reach, through buffers, only the ``RESETN`` pins of its
       synchronizer's flops, which no mode can change (``signoff/pending``, a tool row).
     - passes: crossings 8 of 8 in ``func``; the fan-out check passes on both tops and fails on a
       netlist with one NAND2 input moved onto ``rst_n``.
   * - 47
     - CI and ``make signoff`` judged release 1.0, not the delivered build. CI benched, placed,
       proved and ran early sign-off on release 1.0's RTL and flow, and release 2.0 only as its
       tile through global placement. ``make signoff`` signed off release 1.0 and the release
       1.1 ECO, and release 2.0's sign-off ran from a hand list of commands, so an edit to the
       delivered RTL, settings or constraints could land on a green CI.
     - medium
     - CI benches release 2.0 at both levels with coverage and mutants, takes its tile through
       global placement with equivalence, runs the early sign-off of both levels and its
       floorplan checks, and keeps the D16 steps. The steps that judged only superseded
       releases left CI. ``make signoff`` rebuilds and signs off release 2.1 and then the D16
       derivative, each with the project's checks beside its top.
     - ``.ci/run`` with an empty home folder; ``make signoff`` in a clean clone.
     - passes: CI 27 of 27 in 775 s at 92e82f9; ``make signoff`` in a clean clone of 92e82f9
       signed off release 2.1 at both levels and the D16 tile, and the D16 top ended OPEN on its
       area goal (``runs/release-2.1.rst``).

Findings 7 and 8 are high but have no planted fault, because no bench run judges them: finding 7
is a power figure, which the idle power check measures on the routed top, and finding 8 is the
load time per line, set by the packet format and the host's schedule. The faults of findings 4 and
5 plant one part of each fix. The Gray-coded counters of finding 4 cannot tear in zero-delay
simulation, so sign-off's crossings check and the delayed wires of finding 45's test cover them,
and the shadows and the ring reset of finding 5 have no fault of their own.

All eleven runs of the top testbench and the three of the tile testbench pass on the RTL and on
the synthesized and routed netlists, and the model's 20 unit tests pass. The top's first whole
sign-off (top-signoff-01, on top-route-02) found three faults: 2.69% IR drop against the top's 2%,
M6 width markers at the grid's M5-to-M8 stacks, and tile scan inputs rewired against the RTL. The
layout of top-route-03 fixed all three. After the fix of finding 11, top-route-05 passed its whole
sign-off with its moved figures recorded (top-signoff-04). The release 1.0 rebuild ran the whole
sign-off and the release run of both levels with the eight planted faults above, and the bench
failed on each of them (``runs/release-1.0.rst``). The release 1.1 rebuild ran the ECO's whole sign-off and release run of
both levels with the same faults and the removed mute of finding 16, and the bench failed on each
of them (``runs/release-1.1.rst``). The release 1.2 rebuild ran the 40 MS/s grade's whole sign-off
at both levels with the same nine faults on the grade's cases at 1.28 GHz, and the bench failed on
each of them too (``runs/release-1.2.rst``). The release 1.3 rebuild ran the low-power build's whole
sign-off and release run of both levels with release 1.1's nine faults on release 1.1's cases, and
the bench failed on each of them (``runs/release-1.3.rst``). The rebuild of releases 1.4 and 1.5 ran the
whole sign-off and release run of both levels: release 1.4 with release 1.1's nine faults, and
release 1.5 with the same nine on its own cases, the tie gate blind to overflow of finding 29,
which the bench fails, and the fix cell swapped to LVT of finding 30, which ``frozen`` fails
(``runs/release-1.5.rst``). The release 2.0 rebuild ran the area build's whole sign-off and
release run of both levels, and the bench failed on the tile's three faults and the top's seven
(``runs/release-2.0.rst``). The D16 derivative's rebuild did the same on the derivative's files
and cases, and ``make d16-case-checks`` applied the ten faults again outside sign-off, each
failing at least one bench test that the unpatched copy passes (``runs/release-2.0-d16.rst``).
