========================
Dakar-RXBF specification
========================

Dakar-RXBF is the receive beamformer of one chip in a 3-D cardiac matrix probe. The chip sits
under a 16 x 16 element patch of the transducer and has one ADC per element. The probe carries
nine of these chips, and this block is the entire receive beamformer of each. Samples are 10-bit
two's complement at 35 MS/s per element. We split the patch into sixteen 4 x 4 subpatches, form
two receive beams from each, and send the 32 patch sums of each sample to the cable serializer on
a 16-bit stream. Probe surface heating sets the power budget.

The block is sixteen instances of one hardened patch tile, ``rxbf_tile``, under a control top,
``rxbf_top``. It is built in ASAP7 and closed at 1.12 GHz (period 892.8 ps) at SS, 0.63 V,
100 C, with hold also checked at FF. It holds about 395,000 cells and no macros. The core clock
runs at 32 times the sample rate, so one sample period is a frame of 32 cycles. A tile handles one
element-beam per cycle, which is 16 elements times 2 beams in one frame. A register ring on its
own 50 MHz clock loads the configuration of each receive line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``rxbf_tile``, ``rxbf_top``
   * - Tile instances
     - ``u_tile_0`` to ``u_tile_15``, patch order p = 4 x row + column, row 0 at the north edge,
       column 0 at the west edge
   * - Clocks
     - ``clk`` (core, 892.8 ps), ``ring_clk`` (register ring, 20 ns)
   * - Resets
     - ``rst_n`` (core domain), ``ring_rst_n`` (ring domain), both active low
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift)
   * - Size parameter
     - ``LINE_DEPTH`` in ``rxbf_pkg``, delay-line depth in samples

Our estimate is about 24,000 cells per tile and about 11,000 cells of the top's own. The tile cell
count comes from the first synthesis and will be entered here from its report.

The port and register details that verification works from are in ``interface.rst``. The
hookup for chip integration is in ``integration.rst``.


Data flow
=========

The ADC array delivers one sample period as a frame of 32 cycles on an 80-bit bus, eight samples
per cycle in raster order. ``smp_strobe`` marks cycle 0. Cycle c carries array row c/2 and one
half of its columns, which is one patch row for each of two adjacent tiles. A tile therefore
receives its 16 samples as four patch rows spread over the frame. ``smp_line``, sampled with
``smp_strobe``, marks the frame of the firing and starts a receive line. The exact bit mapping is
given in ``interface.rst``.

The top registers the bus at the north edge and drives four column buses of 40 bits down the
array, one per tile column, with one register stage per tile row. Each stage sends its tile the
row data, a write strobe ``smp_we`` and the patch-row index ``smp_row``. The column stages hold
their value while the tiles are stopped, so no sample toggles reach a stopped tile.

The top sends each tile its own frame pulse ``seq_frame``. Tile p gets it 2p cycles after tile 0,
one input frame after the sample it reads has been written. Each tile then forms beam 0 and beam 1
of its patch sum on two consecutive cycles, 2p cycles after tile 0, so the sixteen tiles fill the
32 cycles of an output frame in patch order without collision. The gather is a pipelined 16:1
selection with no buffering. It ORs the tile outputs (a tile drives zero when its output is not
valid) and registers the result at the south pins. The stream carries tile 0 beam 0, tile 0
beam 1, tile 1 beam 0 and so on up to tile 15 beam 1, with ``bsum_first`` on the first word of each
sample. Consecutive samples follow without a gap, which is 1,000 valid words per 1,000 cycles. The
top testbench's workload run reports this figure over 32,000 cycles of a sustained window as
``beam_sums_per_kcycle``, and it must be 1,000.

One output sample k of a line moves through the block as follows. Frames are counted from the
trigger frame (frame 0), and W is the window start in samples.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input frame
     - Event
   * - W + k
     - Sample W + k of the line is written into all delay lines (it becomes age 0).
   * - W + k + 1, cycle 2p + X
     - ``seq_frame`` at tile p. The tile latches age 0 and the corner snapshot, then runs its 32
       element-beams.
   * - L_TILE cycles later
     - Tile p delivers beam 0 and beam 1 on two cycles.
   * - L_GATHER cycles later
     - The two words leave on ``bsum_data``, 2p and 2p + 1 cycles after ``bsum_first``.

X is one offset for all tiles, chosen in the top so that three conditions hold at each tile.
All four rows of age 0 are written before ``seq_frame``. The next sample is not complete at
``seq_frame``. The last bank read of the frame comes before the first write of the sample after
next, which lands in the slot of age LINE_DEPTH - 2. The values of X, L_TILE, L_GATHER and the
tile's read latency (cycles from ``seq_frame`` to the last bank read) are fixed by the RTL and
will be entered here at RTL freeze. The gather does not depend on any of them.

Each tile starts its corner trackers on its first ``seq_frame`` of the window, and its
``seq_run`` is staggered with it. Snapshot k is therefore taken 32k depth steps after the seed in
all tiles, and all sixteen patch sums of one sample are focused at one depth.


Patch tile
==========

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Content
     - Estimate
   * - Delay lines
     - 16 lines x LINE_DEPTH samples x 10 bits in flops, circular, four banks by slot mod 4, one
       clock gate per (patch row, slot) group of 40 flops
     - 2,560 flops at depth 16
   * - Read path
     - four bank multiplexers of (16 x LINE_DEPTH/4):1 x 10 bits, registered ahead of the
       multipliers
     - 2,500 cells
   * - Corner trackers
     - 8 (4 corners x 2 beams), one depth step per clock
     - 8 x 500 cells
   * - Snapshot
     - the 8 corner delays, registered on ``seq_frame``
     - 8 x 14 flops
   * - Interpolator
     - bilinear, constant weights as shifts and adds, 2 stages
     - 800 cells
   * - Filter
     - 4 taps, 8 phases, constant coefficient table, 2 stages
     - 1,500 cells
   * - Apodization
     - 8-bit weight per element and beam, 1 stage
     - 400 cells
   * - Accumulator
     - one per beam, round and saturate to 16 bits
     - 300 cells
   * - Configuration
     - shadow registers on ``ring_clk`` written by addressed ring packets, active copies on
       ``clk`` loaded by ``seq_swap``
     - 960 shadow and 272 active flops

The arithmetic below is bit exact. The Python reference model does the same steps in the same
order, and the RTL must match it bit for bit.

Delay lines
-----------

Each of the 16 elements has a circular line of LINE_DEPTH samples. Slot s lies in bank s mod 4 at
position s/4. A write of patch row r writes elements 4r to 4r + 3 into the current write slot, and
the write slot advances (mod LINE_DEPTH) after the row-3 write. Each (row, slot) group of 40 flops
has a separate clock gate, so only the group being written is clocked.

At ``seq_frame`` the tile latches age 0 as the newest complete sample. Age a is the sample written
a samples earlier. Ages 0 to LINE_DEPTH - 2 are readable. Age LINE_DEPTH - 1 is the slot that the
following sample is being written into and is never read. Four consecutive ages lie in four
different banks, so the four filter taps read one word from each bank.

LINE_DEPTH moves the tile size more than anything else. It is planned at 16 and accepted from 12
to 24 in steps of 4. It sets the in-patch steering range (see below), not the throughput. The
choice of LINE_DEPTH is confirmed by the first synthesis and will be entered here from it.

Corner trackers
---------------

The corners of all patches lie on a 5 x 5 grid of points (gx, gy) on the patch boundaries. gx
grows to the east with the array column and gy to the south with the array row. In element
pitches, point (gx, gy) sits at column 4gx - 1/2 and row 4gy - 1/2, with element centres at
integer positions. Because neighbouring tiles share corner points, the array has 25 points per
beam.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner
     - Position
     - Grid point of tile (pcol, prow)
   * - 0
     - north-west
     - (pcol, prow)
   * - 1
     - north-east
     - (pcol + 1, prow)
   * - 2
     - south-west
     - (pcol, prow + 1)
   * - 3
     - south-east
     - (pcol + 1, prow + 1)

The tracker unit of time is u = 1/32 sample, which is one ``clk`` period. Distances are in units
of c x u (1.375 um at 1540 m/s). For one corner point and one beam:

- D is the round-trip time of the focus, D = 2r for a focus at distance r from the beam origin.
  It advances by 1 per step.
- E is the position of the corner point relative to the beam origin. k = E . u_beam is its
  projection on the beam direction, and x^2 is its squared length.
- p is the time from the firing until the echo from the focus reaches the corner point,
  p = r + r_e, where r_e is the distance from the focus to the point.

Squaring the path from the focus to the point gives the delay curve::

    (p - r)^2 = r^2 - 2 r k + x^2
    p^2 - D (p - k) - x^2 = 0

We quantize k and x^2 to quarter units, k4 = round(4k) and x2_4 = round(4 x^2), and multiply by
4::

    f(p, D) = 4 p^2 - 4 D p + D k4 - x2_4

On the physical branch (p >= D/2) f rises with p, and the root moves by 0 to 1 per unit step of D.
The tracker keeps p at the nearest integer to the root by testing the midpoint between the two
candidates at the next D::

    M  = f(p + 1/2, D + 1) = (2p + 1)^2 - (D + 1)(4p + 2 - k4) - x2_4

If M < 0 the root lies above p + 1/2, so p advances (s = 1). Otherwise p holds (s = 0). The change
of M for each move is itself linear in p and D::

    A0 = f(p + 1/2, D + 2) - f(p + 1/2, D + 1) = -4p + k4 - 2        (p holds)
    A1 = f(p + 3/2, D + 2) - f(p + 1/2, D + 1) =  4p - 4D + k4 - 2   (p advances)

After a step A0 falls by 4 when p advanced, and A1 falls by 4 when p held. The tile carries
T = 32G + D - p in place of p. T holds when p advances and grows by 1 when p holds. G is a
constant of the line. One step, done in each clock while ``seq_run`` is high, is::

    if (M < 0) { M = M + A1;  A0 = A0 - 4;             }   // s = 1
    else       { M = M + A0;  A1 = A1 - 4;  T = T + 1; }   // s = 0

The method is the general parametric approach of the thesis "Compact beamforming in medical
ultrasound scanners", section 4.5, which advances the focus one unit per clock and follows the
sign of the delay curve's equation. We take the round-trip time as the independent variable so
that p moves by 0 or 1 per step, test at the midpoint with quarter-unit k and x^2, and carry the
differences A0 and A1. A step is then two adds in parallel and a sign select, with no multiplier.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Width
     - Note
   * - M
     - 24, signed
     - midpoint decision variable
   * - A0
     - 24, signed
     - change of M while p holds
   * - A1
     - 24, signed
     - change of M when p advances
   * - T
     - 14, signed
     - corner delay in u

All four wrap at their width (two's complement). M + A0 and M + A1 are both formed from registers,
and the sign bit of the registered M selects one. No other logic is in the loop. The widths hold
for D < 2^19 (W + N below 16,384 samples) and a point within 8,000 u (11 mm) of the beam origin.

The host computes the seeds for each line from D0, the focus of output sample 0, with k4 and
x2_4 rounded half up. The tile computes no square root.

::

    p0 = floor((D0 + 1 + isqrt(D0^2 - D0 k4 + x2_4)) / 2)
    M  = (2 p0 + 1)^2 - (D0 + 1)(4 p0 + 2 - k4) - x2_4
    A0 = -4 p0 + k4 - 2
    A1 =  4 p0 - 4 D0 + k4 - 2
    T  = 32 G + D0 - p0

p0 is the nearest integer to the root (D0 + sqrt(D0^2 - D0 k4 + x2_4)) / 2, and isqrt is the
integer square root. The host takes D0 = 32W, the focus whose round-trip time is the arrival of
input sample W. Output sample k reads age 0 = input sample W + k, which arrived 32(W + k) u after
the firing, and the echo for its focus (D = 32(W + k)) reaches the point at p. The age of that echo
in u is D - p, which is T - 32G. With quarter-unit k and x^2 the tracked p stays the nearest
integer of the quantized curve. The model's unit test compares it with the exact geometry and
requires it within 1 u.

The host model places the beam origin at the array centre and assumes an element pitch of 150 um
(109.09 u). Grid point (gx, gy) then lies 4gx - 8 pitches east and 4gy - 8 pitches south of the
origin.

Worked example
--------------

Take grid point (3, 2), which lies 4 pitches (436.364 u) east of the origin, a beam steered
20 degrees in azimuth (u_beam = (sin 20, 0, cos 20)), W = 40 and G = 40, so D0 = 32 x 40 = 1280.
Then k = 149.245, k4 = 597, x2_4 = 761,653, and the root at D0 is 1279.510, so p0 = 1280.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 14 14 10 10 10 12

   * - Step
     - D
     - s
     - M
     - A0
     - A1
     - T
     - p
     - Root
   * - seed
     - 1280
     -
     - 543
     - -4525
     - 595
     - 1280
     - 1280
     - 1279.510
   * - 1
     - 1281
     - 0
     - -3982
     - -4525
     - 591
     - 1281
     - 1280
     - 1280.394
   * - 2
     - 1282
     - 1
     - -3391
     - -4529
     - 591
     - 1281
     - 1281
     - 1281.278
   * - 3
     - 1283
     - 1
     - -2800
     - -4533
     - 591
     - 1281
     - 1282
     - 1282.162
   * - 4
     - 1284
     - 1
     - -2209
     - -4537
     - 591
     - 1281
     - 1283
     - 1283.046
   * - 32
     - 1312
     -
     - -1345
     - -4637
     - 579
     - 1284
     - 1308
     - 1307.869

s is the decision of the step that produced the row, taken from the sign of M in the row above.
Root is the root of the quantized curve at that D. The seed rounds 1279.510 up to 1280, so the
first step holds p while the root catches up, and p advances in the next three. After 32 steps
snapshot 1 holds T = 1284, against 1284.126 for the exact geometry. Grid point (2, 2) lies at the
beam origin, which gives k4 = x2_4 = 0, p0 = D0, M = -2 D0 - 1 = -2561, A0 = -5122 and A1 = -2.
p then advances on every step and T stays at 32G = 1280. The model's unit test repeats both cases,
seeds and steps, against these numbers.

Snapshot
--------

On ``seq_frame`` the eight T values are registered. The trackers also step in that cycle, since
``seq_run`` rises with the first ``seq_frame`` of the window. Snapshot k therefore holds T after
32k steps from the seed, in all tiles.

Within a tile frame the tile processes one element-beam per cycle in the order (i = 0, b = 0),
(0, 1), (1, 0), (1, 1) up to (15, 1). In cycle j of the frame i = j >> 1 and b = j & 1. All 32
use that frame's snapshot and the age 0 latched with it.

Interpolation and offset
------------------------

For element i = 4r + c (row r and column c within the patch) and beam b, with corner delays T0 to
T3 from the snapshot::

    wx = 2c + 1                      east weight, in eighths
    wy = 2r + 1                      south weight, in eighths
    S  = (8 - wx)(8 - wy) T0 + wx (8 - wy) T1 + (8 - wx) wy T2 + wx wy T3
    E0 = floor((S + 128) / 256)      1/8 sample, rounded half up
    E1 = E0 - 8 O_b
    E  = min(max(E1, 8), 8 (LINE_DEPTH - 4) + 7)
    Dint  = E >> 3
    phase = E & 7

The weights sum to 64, so S/64 is the element delay in u and S/256 is in eighths of a sample.
floor rounds toward minus infinity (an arithmetic shift). O_b is the tile's coarse offset for
beam b, 8-bit signed, in whole samples.

E1 is T/4 - 8 O_b in eighths of a sample, so the tile reads each element G - O_b samples further
back than the age of its echo. The host picks O_b per tile and beam to put the patch's delays in
the middle of the usable range, which makes G - O_b the coarse delay of that patch. The patch sum
therefore lags its focus by G - O_b samples, and the system that combines the patch sums after the
cable must align them by these lags. G is a constant of the line, and the host model uses
G = 40.

Usable delay range and clamping
-------------------------------

Sample n + 1 is written while sample n is read, so taps Dint - 1 to Dint + 2 must lie in ages 0 to
LINE_DEPTH - 2. The integer delay is therefore 1 to LINE_DEPTH - 4, and E runs from 8 to
8(LINE_DEPTH - 4) + 7 eighths. At LINE_DEPTH 16 that is 1 to 12 7/8 samples, a span of 11 7/8
samples or 380 u (522 um of path). A delay outside the range is clamped to its nearest end, with
phase 0 at the low end and phase 7 at the high end. No flag is raised, and the model clamps in the
same way.

All delays of a patch must fit this span together over the whole window. In the far field the
outer element centres of a patch, three pitches apart, differ by ``3 d (|u_x| + |u_y|) / c`` in
time, where d is the element pitch. At 150 um that is ``327 u (|u_x| + |u_y|)``, which fits the
span at LINE_DEPTH 16 (380 u) for any steering in one plane, but at LINE_DEPTH 12 (252 u) only up
to ``|u_x| + |u_y| = 0.77``. The near-field curvature and the depth drift of T over the window
come on top of this. The host checks the span when it computes the seeds and picks O_b.

Filter
------

The filter is a 4-tap, 8-phase Lagrange fractional-delay filter with 10-bit signed coefficients
at a scale of 256. Tap t (0 to 3) reads age Dint - 1 + t. The coefficient h[phase][t] is
256 x L_t(phase/8) rounded half up, with nodes at ages -1, 0, 1 and 2 relative to Dint. Each
row sums to 256.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Phase
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1
     - -9
     - 236
     - 34
     - -5
   * - 2
     - -14
     - 210
     - 70
     - -10
   * - 3
     - -16
     - 179
     - 107
     - -14
   * - 4
     - -16
     - 144
     - 144
     - -16
   * - 5
     - -14
     - 107
     - 179
     - -16
   * - 6
     - -10
     - 70
     - 210
     - -14
   * - 7
     - -5
     - 34
     - 236
     - -9

::

    F = sum over t of h[phase][t] x_t      x_t = 10-bit signed sample at age Dint - 1 + t
    Y = floor((F + 128) / 256)             fits 11 bits signed

The integer part of the delay indexes the line and the phase selects the coefficient row, in the
coarse-plus-fine form of "Integrated 16-channel Transmit and Receive Beamforming ASIC for
Ultrasound Imaging", section III. The four taps lie in four banks. The RTL reads one word per bank
and rotates the coefficients to match. It must not rotate the samples, because a 10-bit rotator
would sit in the critical path between the bank multiplexer and the multipliers.

Apodization, accumulation and output
------------------------------------

::

    P   = Y w[b][i]                        w = 8-bit unsigned weight, 0 to 255
    acc = sum over i = 0..15 of P          per beam, exact
    out = sat16(floor((acc + 32) / 64))    round half up, saturate to -32768..32767

The tile delivers beam 0's sum and then beam 1's sum on two consecutive cycles with
``bsum_valid`` high, and drives ``bsum_data`` to zero whenever ``bsum_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Value
     - Width
     - Range
   * - S
     - 21, signed
     - with the +128 of the rounding
   * - E0, E1
     - 13, signed
     - -3064 to 3072 for E1
   * - E
     - 8, unsigned
     - 8 to 167 at LINE_DEPTH 24
   * - Y
     - 11, signed
     - at most 632 in magnitude
   * - P
     - 19, signed
     -
   * - acc
     - 23, signed
     - can exceed the 16-bit output, hence the saturation

Pipeline
--------

One element-beam enters per cycle. The stages are the element count and weights, interpolation
(two stages), clamp and tap slots, bank read, filter multiply, filter sum, apodization,
accumulation, and the output register. A 10 x 10 multiply with its 20-bit final add does not fit
one RVT stage, so the filter takes two. Each stage is one cycle, and there is no multicycle path.


Control top
===========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Content
   * - Sample distribution
     - north input register behind a separate clock gate, four 40-bit column buses with a register
       stage per tile row, write strobe and row index per tile
   * - Line sequencer
     - armed and taken handshake, shadow-to-active swap in all tiles and in the top in one cycle,
       staggered ``seq_frame`` and ``seq_run`` per tile
   * - Window control
     - window start W and length N, read only from active copies on ``clk`` loaded at the swap
   * - Tile clock gates
     - 16 gates with test enable, one per tile, at the array centre
   * - Gather
     - pipelined 16:1 OR selection, output register at the south pins
   * - Ring bridge
     - ring port registers, packet decode for the top registers, arm and status, crossings of
       armed, taken and the status counters
   * - Resets
     - one synchronizer per domain (``rxbf_reset_sync``), asserted at once and released two
       clocks after the pin rises


Line sequence
=============

The host loads the next line's configuration into the shadow registers over the ring and then
arms. A line then runs as follows.

#. The bridge raises armed when it accepts the ARM packet, and from then on drops write packets.
   The level that the core sees rises when the ARM has passed all tiles and returned to the
   bridge, so the writes sent before the ARM have landed. It crosses into ``clk`` through a
   two-flop synchronizer as armed_s.
#. A frame with both ``smp_strobe`` and ``smp_line`` is a trigger. It is accepted if armed_s is
   high and either no window is running or the running window's last sample (index W + N - 1) has
   already been written. Otherwise it is ignored and counted in IGNORED. An accepted trigger's
   frame is frame 0 of the new line.
#. The swap happens at acceptance, or when the previous window's drain has finished if that is
   later. In that cycle the top checks armed_s again. If it is high, the top pulses ``seq_swap``
   to all tiles with their clocks enabled, copies the W and N shadows into the active copies,
   raises taken and counts LINES. If it is low, the line is not started and DROPPED counts it.
#. Taken (``clk``) crosses into the ring through a two-flop synchronizer. The ring clears armed
   when it sees taken, and the core clears taken when it sees armed_s low.
#. The tile clocks turn on at input frame W - LINE_DEPTH - 2, at the latest, so that the delay
   lines hold ages up to LINE_DEPTH - 2 for the first output sample. W >= LINE_DEPTH + 4 puts this
   at frame 2 or later.
#. Output sample k, for k = 0 to N - 1, is formed with age 0 = input sample W + k, and the block
   outputs its 32 words as described under Data flow.
#. After the last sum has left, the tile clocks stop at a frame boundary unless the next line's
   pre-roll has begun. The north input register's gate is on while any tile clock is on, plus the
   cycles needed to fill the column pipeline.

Back-to-back lines need no gap. A trigger in the frame after the window's last sample starts the
next line, its swap waits for the drain, and the drain ends well before the new line's first
tile frame at input frame W + 1 >= LINE_DEPTH + 5. The ring can load the following line as
soon as armed has cleared, which overlaps the running window.

A core reset alone (``rst_n``) stops the window and clears the top's pipelines, the gather, the
stream outputs, the sequencer, taken and the status counters. In the tiles it clears the valid
pipelines, frame counters, write slot and output. While it is asserted all tile clock gates are
enabled, so the tiles see their synchronous reset. Delay lines, trackers, snapshots, the shadows
in the tiles and the top, the active copies and armed keep their values.

A ring reset alone (``ring_rst_n``) clears the bridge, the packet parser and pass-through register
of each node, the sticky flags, the arm error code and armed. It leaves the shadows, the active
copies and the status counters as they are. A swap that then sees armed_s low does not start its
line, and DROPPED counts it. A swap that still sees armed_s high, before the cleared armed has
crossed into ``clk``, starts the line with the shadows as loaded, since no write reaches them
while armed. The outcome at the ports and in the first cycle after each reset is given in
``interface.rst``.


Register ring
=============

The ring carries bytes on ``ring_clk`` with a valid qualifier. The host drives the top's
``ring_in``. The bridge forwards the stream into the tiles in snake order (tiles 0, 1, 2, 3, 7,
6, 5, 4, 8, 9, 10, 11, 15, 14, 13, 12), and the chain's output returns to the bridge, which drives
``ring_out``. Each node delays the stream by one ``ring_clk``. A packet is a run of consecutive
valid bytes with an opcode, an address and a payload whose length the opcode fixes. Packets are
addressed: a CORNER packet carries the seeds of one grid point and beam and is taken by all tiles
that have that point as a corner, APOD and OFFSET go to one tile, and TOPWR, READ, ARM and CLEAR
serve the bridge. While armed, the bridge drops all write packets. The packet formats are given
byte by byte in ``interface.rst``.

Bytes per line and line period
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Packets
     - Count
     - Bytes each
     - Bytes
     - Time at 20 ns
   * - CORNER, 25 points x 2 beams
     - 50
     - 13
     - 650
     -
   * - OFFSET, one per tile
     - 16
     - 4
     - 64
     -
   * - TOPWR, WSTART and WLEN
     - 2
     - 4
     - 8
     -
   * - ARM
     - 1
     - 2
     - 2
     -
   * - Every line
     -
     -
     - 724
     - 14.48 us
   * - APOD, 16 tiles x 2 beams, only when the weights change
     - 32
     - 18
     - 576
     - 11.52 us
   * - Line with new apodization
     -
     -
     - 1,300
     - 26.00 us

The handshake adds about 1.5 us to a load: two synchronizer delays before armed clears, one STATUS
read by the host to see it clear, the ARM's pass through the chain (16 tiles plus the bridge's
registers), and one STATUS read to confirm the arm. A line's load starts when the previous line
has been taken, which is at its trigger, so it overlaps that line's window. The minimum line period
is the larger of the load time and the window (W + N samples) plus the transmit gap. The load is
about 16 us, or 27.5 us with new apodization, which is 560 or 963 samples at 35 MS/s. A line of
W = 40 and N = 1,200 lasts 35.4 us, so the window sets the line period and the ring keeps up even
when the apodization changes every line.


Clocks and clock gating
=======================

``clk`` enters at the middle of the south edge and runs up the centre channel to the array centre,
where the 16 tile clock gates sit. ``ring_clk`` is asynchronous to it and reaches the bridge and
each tile. Each tile receives its gated clock at the east end of its south edge (in R0).

Columns of tiles alternate R0 and MY, and rows alternate R0 and MX. The four clock pins of each
2 x 2 quadrant therefore meet at the quadrant's centre, the crossing of the channels between its
tiles, and the four quadrant centres are equally far from the array centre (one tile plus one
channel in each direction, about 96 + 96 um). The sixteen gated nets run over equal lengths, so
the tree is balanced by construction and clock tree synthesis only trims it.

The top's per-tile registers (that tile's column stage, its ``seq_`` registers and its gather
stage) hang on the tile's gated branch. They stop with the tile in idle and share the clock path
with it up to the gate. They are balanced to the tile's sink latency from its timing view, not to
its pin.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Clock gate
     - On while
   * - Tile gate (16, at the array centre)
     - the tile's line is between pre-roll and the end of the drain, in the swap cycle, or the core
       reset is asserted
   * - North input register gate
     - any tile clock is on, plus the cycles needed to fill the column stages
   * - Delay-line group (inside the tile, per row and slot)
     - that row is written into that slot
   * - Tracker, snapshot and active-copy gates (inside the tile)
     - the unit loads or steps
   * - Shadow register gates (inside the tile and the bridge, ``ring_clk``)
     - a packet writes that byte

All clock gates are the kit's integrated clock gate behind ``rxbf_clock_gate``, with the test
enable on ``scan_en``. Only the sequencer, the status counters, the synchronizers and the shared end
of the gather with the output register run on the ungated ``clk``.


Modes, scan and resets
======================

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``clk`` 892.8 ps, ``ring_clk`` 20 ns
   * - ``shift``
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - both 10 ns

The design has full scan with each chain inside one clock domain. A tile has four chains, 0 to 2
on ``clk`` and 3 on ``ring_clk``. The top has sixteen, 0 to 11 on ``clk`` and 12 to 15 on
``ring_clk``, each running through four tile chains in ring order and through the top's own flops
of its domain. The flops of the two reset synchronizers are the only ones left out. In the RTL the
chains are wired only through the ports, and the flow stitches the flops after synthesis. The
chain lengths come from the first stitched netlist.

Each domain has a reset pin and a synchronizer, and its behaviour in reset is given under Line
sequence. No port accepts a transfer while the logic behind it is in reset.


Floorplan
=========

The tile is square at 60% utilization. At 24,000 cells this is about 86 x 86 um. The top places
the tiles 4 x 4 in patch order with 10 um channels, a north band of 13.5 um for the sample input
register and a south band of 21.6 um for the gather, ring bridge, sequencer and output registers,
with 4.86 um margins at the sides. The first estimate is a die of about 385 x 410 um. The die size
comes from the first synthesis of the tile and will be entered here from the floorplan run.

The tile's pins are placed for R0. The other orientations move them as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 20 10 10 14

   * - Orientation
     - Tiles
     - ``smp_``, ``seq_``
     - ``bsum_``, ``ring_clk``, ``ring_node``, ``scan_``
     - ``ring_in``
     - ``ring_out``
     - ``clk``, ``rst_n``
   * - R0
     - 0, 2, 8, 10
     - north
     - south
     - west
     - east
     - south-east
   * - MY
     - 1, 3, 9, 11
     - north
     - south
     - east
     - west
     - south-west
   * - MX
     - 4, 6, 12, 14
     - south
     - north
     - west
     - east
     - north-east
   * - R180
     - 5, 7, 13, 15
     - south
     - north
     - east
     - west
     - north-west

The channels between rows 0 and 1 and between rows 2 and 3 face the tiles' south sides. They
carry the clock pins, the ``bsum_`` pins with the per-tile gather stages, and the ring and scan
pins. The channel between rows 1 and 2 and the two bands face the ``smp_`` and ``seq_`` sides, and
hold the column stages of the adjacent tile rows. Ring hops cross one tile each, on M6 or M7, which
costs nothing at 20 ns. The top's sample bus is on the north edge, facing the ADC array. The
beam-sum stream, the ring, scan, ``clk`` and the resets are on the south edge.

Tiles route on M1 to M5. The top routes its signals up to M7, over the tiles, and carries power on
M8 and M9. The tile's supply pins are M5 straps placed symmetrically about its centre lines, so
the straps line up in all four orientations. The top's grid has M1 and M2 rails for the cells in
the bands and channels, M5 straps, and M8 and M9 straps over the whole die, with stacked vias from
M8 down to the tiles' M5 straps. The top's supply pins are on M9.

Static IR drop is limited to 3% per rail. The drops of the two levels add, so we give 1% to the
tile (6.3 mV at 0.63 V) and 2% to the top (12.6 mV), each measured from the supply pins of its
level.


Timing budget
=============

A stage inside a tile is budgeted as follows at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 892.8
   * - Setup uncertainty
     - -27
   * - RVT scan flop, clock to output plus setup
     - -130 to -160
   * - Left for logic and wire
     - 706 to 736
   * - After 5% late derate on the data path
     - 672 to 701

We budget about 690 ps of logic and wire per stage inside a tile. A path between a top register and
a tile register also pays derate on the clock path below the tile gate that the two do not share.
At about 300 ps of unshared latency, 5% on launch and on capture costs about 30 ps, which leaves
about 660 ps on top-to-tile paths. The trackers' registers may be LVT. The filter multiply and its
final add take two stages.

The top's port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Ports
     - External delay
     - Left inside the block
   * - ``smp_*``
     - 360 ps input
     - 506 ps for the wire and setup at the north input register, less derate
   * - ``bsum_*``
     - 400 ps output
     - 466 ps for clock to output and the wire from the south output register, less derate
   * - ``ring_*``
     - 9 ns input and output, on ``ring_clk``
     - 11 ns less uncertainty
   * - all, in ``shift``
     - 4 ns input and output
     - 6 ns less uncertainty

The tile's port budgets follow from the boundary. Ports that face a top register in the channel
beside the tile (``smp_``, ``seq_``, ``bsum_``, ``rst_n``) leave 40% of the period (357 ps)
outside the tile. The top's side of such a path needs about 200 ps: a register's clock to output, a
buffer driving up to 100 um of wire to the pin, derate and the skew to the tile's mean clock
arrival. Ports that pass from tile to tile (``ring_``, ``scan_``) split one period between the
sending and the receiving tile, 55% outside on each side.

Each path between ``ring_clk`` and ``clk``, in either direction, goes through a two-flop
synchronizer or is qualified by one, and its maximum delay is bounded to one ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - armed
     - ring to core
     - level, two-flop synchronizer
   * - taken
     - core to ring
     - level, two-flop synchronizer
   * - LINES, IGNORED, DROPPED
     - core to ring
     - Gray code, two-flop synchronizer per bit
   * - shadows to active copies and tracker seeds
     - ring to core
     - qualified by armed, since no write reaches a shadow while armed and ``seq_swap`` follows
       armed_s


Threshold voltages and power
============================

Both levels use RVT by default, LVT where timing needs it, and SLVT only on paths that fail
without it, with SLVT at most 28% of the cells at each level. Leakage is recovered after routing by
swapping cells back to a higher threshold where slack allows.

Idle is the gap between receive windows. The tile gates and the north input gate are off and the
ring loads the next line. Idle power must be at most 15% of full load, both at SS and 100 C, for
the standard cells. Our hand estimate puts full load near 50 mW and idle near 2 to 3 mW once the
sample path is gated. Leakage is the largest idle part. A scan flop (SDFHx1) leaks about 2 nW in
RVT, 13 nW in LVT and 81 nW in SLVT, so 10,000 SLVT flops add about 0.8 mW, or 1.6% of full
load. Leakage, not the 28% cap, therefore limits SLVT.

The ratio is measured from the routed layout with the testbench's activity from an idle window and
from the sustained workload. The script that does this is not written yet, so no idle or full-load
figure exists.
