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
100 C, with hold also checked at FF. It contains no macros. The core clock runs at 32 times the
sample rate, so one sample period is a frame of 32 cycles. A tile handles one element-beam per
cycle, which is 16 elements times 2 beams in one frame. A register ring on its own 50 MHz clock
loads the configuration of each receive line.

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
     - ``LINE_DEPTH`` in ``rxbf_pkg``, delay-line depth in samples, set to 24

The port and register details that verification works from are in the Dakar-RXBF interface. The
hookup for chip integration is in the Dakar-RXBF integration notes.


Size
====

LINE_DEPTH moves the tile size more than anything else, and the requirements accept 12 to 24.
The first synthesis of the tile gave 12,260, 13,376 and 15,298 cells at depths 12, 16 and 24
(RVT and LVT cells at SS). Depth 24 comes nearest the requirements' estimate of 24,000 cells per
tile, and it also gives the widest steering range, so we set LINE_DEPTH to 24. The current tile
netlist has 15,574 cells, 6,338 of them flops (synthesis of run tile-route-03).

The first synthesis of the top gave 5,163 cells against an estimate of 11,000, with its function
complete. The current top netlist has 5,169 cells and 1,688 flops (the top's synthesis report).
The block therefore holds about 16 x 15,574 + 5,169 = 254,000 synthesized cells, well below the
395,000 that the requirements estimate for the placed block. The figure of the requirements was an
estimate, and we add no logic to reach it.

The RTL is frozen as of commit ffa5367. A later change needs a failing test, a report or a
review finding as its reason. The routed tile measures 3,647 um2 of cell area in 18,352 placed
cells (tile-signoff-01), which at 60% utilization gives its 80.46 um square die.


Data flow
=========

The ADC array delivers one sample period as a frame of 32 cycles on an 80-bit bus, eight samples
per cycle in raster order. ``smp_strobe`` marks cycle 0. Cycle c carries array row c/2 and one
half of its columns, which is one patch row for each of two adjacent tiles. A tile therefore
receives its 16 samples as four patch rows spread over the frame. ``smp_line``, sampled with
``smp_strobe``, marks the frame of the firing and starts a receive line. The exact bit mapping is
given in the Dakar-RXBF interface.

The top registers the bus at the north edge and drives four column buses of 40 bits down the
array, one per tile column, with one register stage per tile row. Each stage sends its tile the
row data, a write strobe ``smp_we`` and the patch-row index ``smp_row``. A stage loads only a word
on its way to its own row or a row below, and it holds its value while the tiles are stopped, so
no sample toggles reach a stopped tile.

The top sends each tile its own frame pulse ``seq_frame``, 2p cycles after tile 0 for tile p.
Each tile forms beam 0 and beam 1 of its patch sum on two consecutive cycles, so the sixteen tiles
fill the 32 cycles of an output frame in patch order without collision. The gather ORs the tile
outputs (a tile drives zero when its output is not valid) in three register stages: one beside
each tile, one per column in the south band, and the output register at the south pins. The
stream carries tile 0 beam 0, tile 0 beam 1, tile 1 beam 0 and so on up to tile 15 beam 1, with
``bsum_first`` on the first word of each sample. Consecutive samples follow without a gap, which
is 1,000 valid words per 1,000 cycles. The top testbench's workload run measures this figure over
32,000 cycles of a sustained window as ``beam_sums_per_kcycle`` and reports 1,000.

Timing of one line
------------------

We write t(f) for the cycle in which ``smp_strobe`` of input frame f is at the top's pins, with
frame 0 the trigger frame of the line. W and N are the window start and length in samples.
Output sample k reads age 0 = input sample W + k. The cycles below come from
``rxbf_top_sequencer`` and the column and gather stages.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Cycle
   * - Trigger accepted or ignored
     - t(0) + 1
   * - Swap, when no earlier window is draining
     - t(0) + 5
   * - Swap behind a draining window of start W' and length N'
     - t(W' + N' + 2) + 5 in the frames of that window
   * - ``seq_swap`` at tile p
     - swap + 2 + prow
   * - Row r of input sample n written into the delay line of tile p
     - t(n) + c + 3 + prow, where c = 8 prow + 2r + (pcol >> 1) is the bus cycle of the row and
       ``smp_we`` is at the tile's pins one cycle earlier
   * - ``seq_frame`` at tile p for output sample k
     - t(W + k + 1) + 2p + X, with X = -14
   * - Beam 0 word of tile p at the tile's pins
     - ``seq_frame`` + L_TILE (Dakar-RXBF interface, Tile sequencing)
   * - The same word on ``bsum_data``
     - 3 cycles later
   * - Last word of the line on ``bsum_data``
     - t(W + N + 1) + 29
   * - Tile clocks running
     - t(W - LINE_DEPTH - 2) + 6 to t(W + N + 2) + 5, and swap + 1 to swap + 8

X is one offset for all tiles. It must satisfy three conditions at every tile: all four rows of
age 0 are written before ``seq_frame``, the next sample is not complete at ``seq_frame``, and the
last bank read of the frame comes no later than the first write of the sample after next, which
lands in the slot of age LINE_DEPTH - 2. The sequencer checks these at elaboration, and they hold
for X from -20 to -7. We use -14, near the middle. Tile 0 thus takes its frame 18 cycles after the
strobe of frame W + k, and tile 15 takes it 48 cycles after that strobe. The cycle of
``bsum_first`` at the pins follows from this table and is stated in the Dakar-RXBF interface. The gather
does not depend on any of these values.

Each tile starts its corner trackers on its first ``seq_frame`` of the window, and its
``seq_run`` is staggered with it. Snapshot k is therefore taken 32k depth steps after the seed in
all tiles, and all sixteen patch sums of one sample are focused at one depth.


Patch tile
==========

The flop counts below follow from the RTL at LINE_DEPTH 24 and add up to the 6,338 flops of the
synthesized tile.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Content
     - Flops
   * - Delay lines
     - 16 lines x LINE_DEPTH samples x 10 bits, circular, four banks by slot mod 4, one clock gate
       per (patch row, slot) group of 40 flops, and the write slot
     - 3,845
   * - Read path
     - four bank multiplexers of (16 x LINE_DEPTH/4):1 x 10 bits, registered ahead of the
       multipliers, and the tap-slot registers
     - 57
   * - Corner trackers
     - 8 (4 corners x 2 beams), one depth step per clock, each behind its own clock gate
     - 688
   * - Snapshot
     - the 8 corner delays and the write slot, registered on ``seq_frame``
     - 117
   * - Interpolator
     - bilinear, constant weights as shifts and adds, 2 stages
     - 49
   * - Filter
     - 4 taps, 8 phases, constant coefficient table, multiply and sum in 2 stages
     - 123
   * - Apodization
     - 8-bit weight per element and beam, 1 stage
     - 27
   * - Accumulator
     - one per beam, round and saturate to 16 bits, output register
     - 65
   * - Sequencing
     - input registers, element-beam counter and valid pipeline
     - 104
   * - Configuration
     - ring node and parser (31), shadow registers on ``ring_clk`` written by addressed ring
       packets (960), active copies on ``clk`` loaded by ``seq_swap`` (272)
     - 1,263

The arithmetic below is bit exact. The Python reference model does the same steps in the same
order, and the RTL must match it bit for bit.

Delay lines
-----------

Each of the 16 elements has a circular line of LINE_DEPTH samples. Slot s lies in bank s mod 4 at
position s/4. A write of patch row r writes elements 4r to 4r + 3 into the current write slot, and
the write slot advances (mod LINE_DEPTH) after the row-3 write. Each (row, slot) group of 40 flops
has a separate clock gate, so only the group being written is clocked.

At ``seq_frame`` the tile latches the write slot, and age 0 is the newest complete sample, in the
slot before it. Age a is the sample written a samples earlier. Ages 0 to LINE_DEPTH - 2 are
readable. Age LINE_DEPTH - 1 is the slot that the following sample is being written into and is
never read. Four consecutive ages lie in four different banks, so the four filter taps read one
word from each bank.

LINE_DEPTH sets the in-patch steering range (see below), not the throughput.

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

The 25 corner points are shared by the tiles around them, so the corner delays span the steering
delay of the whole array and not of one patch. At 36 degrees of azimuth the delay grows by about 8
samples per patch, 32 samples across the array, while one patch spans about 6. The offsets take
each tile's coarse part out, so that only the spread within the patch must fit the line.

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
8(LINE_DEPTH - 4) + 7 eighths. At LINE_DEPTH 24 that is 1 to 20 7/8 samples, a span of 19 7/8
samples or 636 u (875 um of path). A delay outside the range is clamped to its nearest end, with
phase 0 at the low end and phase 7 at the high end, so the bank read stays in range. The
element-beam is then muted: it adds nothing to its beam's sum for that output sample, as if its
weight were zero. A delay of exactly 8 or 8(LINE_DEPTH - 4) + 7 eighths is in range and is not
muted, and a muted first element leaves its sum at the rounding constant. The model clamps and
mutes in the same way.

Release 1.0 added the element's filtered sample at the clamped delay with its full weight. That
sample comes from the wrong depth, so it added clutter, and the host had to refuse any line whose
delays left the span at any output sample of the window. With muting, an element that leaves the
span for part of the window drops out of the aperture while it is out of range, as with a dynamic
aperture, so the host can run a steeper line or a nearer focus. Wherever no delay clamps, every
beam sum is the same as in release 1.0, bit for bit.

All delays of a patch must fit this span together over the whole window. In the far field the
outer element centres of a patch, three pitches apart, differ by ``3 d (|u_x| + |u_y|) / c`` in
time, where d is the element pitch. At 150 um that is ``327 u (|u_x| + |u_y|)``, at most 463 u for
any steering direction. At LINE_DEPTH 24 this leaves at least 173 u (5.4 samples) for the
near-field curvature and the depth drift of T over the window. At 16 (380 u) only steering in one
plane would have fitted, and at 12 (252 u) only up to ``|u_x| + |u_y| = 0.77``. The host checks
the span at every output sample of the window when it computes the seeds and picks O_b, and
decides how many element-beams it lets the mute take out of the aperture.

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

    P   = Y w[b][i]                        w = 8-bit unsigned weight, 0 to 255, and 0 if E was clamped
    acc = sum over i = 0..15 of P          per beam, exact
    q   = floor((acc + 32) / 64)           round half up
    out = sat16(q)                         saturate to -32768..32767, then clear bit 0 if
                                           (acc + 32) mod 64 = 0 and -32768 <= q <= 32767

From release 1.5 the output rounds half to even. A sum that lies exactly half an LSB above an
integer (a tie) goes to the even neighbour, where releases up to 1.4 took it up. A tie rounded up
is half an LSB high, and the system beamformer adds 144 patch sums per beam (nine chips of 16
tiles), so these errors add up instead of cancelling. Each beam's sum starts from 32, so a tie is
a 23-bit sum whose six low bits are zero. Ahead of the output register, the tile clears bit 0 of
the word of such a sum unless the sum saturates, which shows as bits 22 and 21 differing. A tie at
+32767.5 LSB therefore stays at 0x7fff, and a tie at -32767.5 LSB gives -32768 (0x8000). No port,
register, cycle or latency changes. A word differs from release 1.4 only on a tie whose half-up
value is odd, and is then one LSB lower:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 20

   * - acc + 32
     - acc / 64
     - Release 1.4
     - Release 1.5
   * - 3 x 64
     - 2.5
     - 3
     - 2
   * - 4 x 64
     - 3.5
     - 4
     - 4
   * - -3 x 64
     - -3.5
     - -3 (0xfffd)
     - -4 (0xfffc)
   * - 32767 x 64
     - 32766.5
     - 0x7fff
     - 0x7ffe
   * - 32768 x 64
     - 32767.5
     - 0x7fff
     - 0x7fff
   * - -32767 x 64
     - -32767.5
     - 0x8001
     - 0x8000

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
     - -640 to 639
   * - P
     - 19, signed
     -
   * - acc
     - 23, signed
     - can exceed the 16-bit output, hence the saturation

Pipeline
--------

One element-beam enters per cycle, and every stage is one cycle with no multicycle path. With
``seq_frame`` at the tile's pins in cycle t, element-beam j (0 to 31) of that frame passes the
stages in the cycles below, and each stage's result is registered at the end of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Stage
   * - t + 1
     - input registers hold ``seq_frame``, and the snapshot and write slot load at the end
   * - t + 2 + j
     - 1, interpolator edge sums
   * - t + 3 + j
     - 2, row weights and the shift to eighths of a sample
   * - t + 4 + j
     - 3, clamp and tap slots, and the clamp flag
   * - t + 5 + j
     - 4, bank read and coefficient rotation
   * - t + 6 + j
     - 5, filter multiply
   * - t + 7 + j
     - 6, tap sum and rounding, apodization weight select, forced to zero by the flag
   * - t + 8 + j
     - 7, apodization multiply
   * - t + 9 + j
     - 8, accumulate
   * - t + 10 + j
     - 9, round, saturate and take ties to even into the output register (j = 30 and 31)

A 10 x 10 multiply with its 20-bit final add does not fit one RVT stage, so the filter sums its
taps one stage after the multiplies. The clamp flag is registered with the phase at the end of
stage 3 and again at the ends of stages 4 and 5, so it reaches the weight register of stage 6
with its own element-beam. With one flop fewer it would mute the next element-beam, which is the
other beam of the same element or the next element. No latency changes. These cycles give the tile's read latency and output latency,
which the Dakar-RXBF interface (Tile sequencing) states together with the rules for ``seq_swap``.


Control top
===========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Content
   * - Sample distribution
     - north input register behind its own clock gate, strobe and line registers, four 40-bit
       column buses with a register stage per tile row on that tile's gated clock, write strobe
       and row index per tile
   * - Line sequencer
     - trigger decision, armed and taken handshake, swap in all tiles and in the top in one cycle,
       staggered ``seq_frame`` and ``seq_run`` per tile, the plan of the tile and input clocks
   * - Window control
     - window start W and length N (14 bits each), read only from active copies on ``clk`` loaded
       at the swap
   * - Tile clock gates
     - 16 gates with test enable, one per tile, at the array centre, all on one enable, so the
       tiles run and stop together
   * - Gather
     - OR of the staggered tile outputs in three register stages, ``bsum_first`` from the rise of
       tile 0's valid
   * - Status counters
     - LINES, IGNORED and DROPPED on ``clk``, each with a Gray-coded copy
   * - Ring bridge
     - ring port registers, packet decode for the top registers, arm and status, synchronizers for
       taken and the counters, both ends of the tile chain
   * - Resets
     - one synchronizer per domain (``rxbf_reset_sync``), asserted at once and released on the
       second clock edge after the pin rises


Line sequence
=============

The host loads the next line's configuration into the shadow registers over the ring and then
arms. A line then runs as follows.

#. The bridge accepts the ARM when its last byte arrives, drops write packets from the next byte
   on, and forwards the ARM into the chain. It sets armed only when that ARM comes back from the
   last tile, since every byte sent ahead of it has then reached its shadows (see Register ring).
   armed crosses into ``clk`` through a two-flop synchronizer as armed_s.
#. A frame with both ``smp_strobe`` and ``smp_line`` is a trigger, decided in the cycle after the
   strobe. It is accepted when armed_s is high, taken is low, no accepted line waits for its swap
   and no window is running. A window runs until its last sample (index W + N - 1) has been
   written. A trigger that is not accepted is ignored and counted in IGNORED. An accepted
   trigger's frame is frame 0 of the new line.
#. The swap comes 4 cycles after the trigger decision, or, if an earlier window is still
   draining, at the same point of its frame W + N + 2 (see the timing table under Data flow). In
   that cycle the top checks armed_s again. If it is high, the top pulses ``seq_swap`` to all
   tiles with their clocks enabled, copies the W and N shadows into the active copies, raises
   taken and counts LINES. If it is low, the line is not started and DROPPED counts it.
#. taken crosses into ``ring_clk`` through a two-flop synchronizer. The bridge clears armed when
   it sees taken, and the core clears taken when it sees armed_s low. The tiles take the swap
   within 7 cycles of it, while their clocks still run, and the ring can't write a shadow until
   taken has crossed, armed has cleared and the next write packet has reached a tile, which is at
   least 5 ``ring_clk`` edges later.
#. The tile clocks run in whole clock frames, each from cycle 6 after a strobe to cycle 5 after
   the next. A line keeps them on from clock frame W - LINE_DEPTH - 2 to W + N + 1, so that the
   delay lines hold ages up to LINE_DEPTH - 2 for the first output sample and the last sum
   leaves. The lower limit that ARM puts on W places the pre-roll at frame 2 or later. The clocks
   also run for 8 cycles from the swap, for the clock frame after any frame that has a swap
   pending at its cycle 18, and throughout a core reset up to the first ``clk`` edge after the
   synchronized reset releases, which is the third edge after ``rst_n`` rises. In every other
   cycle they are stopped.
#. Output sample k, for k = 0 to N - 1, is formed with age 0 = input sample W + k, and the block
   outputs its 32 words as described under Data flow.
#. The north input register's gate opens only for the input frames that the tiles write. A frame
   is written only when the tile clocks run in both clock frames that its writes span.

Back-to-back lines need no gap. A trigger in frame W + N, the frame after the window's last
sample, is accepted. Its swap waits for the drain and falls in frame 2 of the new line, one cycle
before the new line's earliest pre-roll. The ring can load the following line as soon as armed
has cleared, which overlaps the running window.

A core reset alone stops the window and clears the top's and the tiles' pipelines, the stream
and the status counters, and keeps the configuration and armed. A ring reset alone clears the
ring's framing, flags and armed, and keeps all configuration. A swap that then sees armed_s low
does not start its line. A swap that still sees armed_s high, before the cleared armed has
crossed into ``clk``, starts the line with the shadows as loaded, since no write reaches them
while armed. The exact lists and the outcome at the ports are in the Dakar-RXBF interface (Resets).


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
byte by byte in the Dakar-RXBF interface.

A byte passes the bridge's input and chain registers, one register per tile and the bridge's
output register. A configuration byte lands in the last tile of the chain 17 ``ring_clk`` edges
after it reached the bridge's parser. The bridge therefore does not set armed when it accepts an
ARM, but when the same ARM returns from the last tile, 17 edges later, and refuses writes from the
acceptance on. A swap can then never copy a shadow that is still being written, however soon the
trigger follows the ARM. A trigger before armed has crossed into ``clk`` is ignored and counted.
An ARM that was refused just before the accepted one may still be in the chain, so the bridge
counts the ARMs in flight and waits for its own.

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

The handshake adds about 1.7 us to a load. Armed clears within four ``ring_clk`` cycles after the swap,
the host reads STATUS to see it clear and reads it again to confirm the arm (each READ returns
after about 23 ``ring_clk`` cycles), and a trigger is accepted only from the time given in
the Dakar-RXBF interface (Arming) after the ARM. A line's load starts when the previous line has been taken, which is
at its trigger, so it overlaps that line's window. The minimum line period is the larger of the
load time and the window (W + N samples) plus the transmit gap. The load is about 16.2 us, or
27.7 us with new apodization, which is 567 or 970 samples at 35 MS/s. A line of W = 40 and
N = 1,200 lasts 35.4 us, so the window sets the line period and the ring keeps up even when the
apodization changes every line.


Clocks and clock gating
=======================

``clk`` enters at the middle of the south edge and runs up the centre channel to the array centre,
where the 16 tile clock gates sit. ``ring_clk`` is asynchronous to it and reaches the bridge and
each tile. Each tile receives its gated clock at the east end of its south edge (in R0).

Columns of tiles alternate R0 and MY, and rows alternate R0 and MX. The four clock pins of each
2 x 2 quadrant therefore meet at the quadrant's centre, the crossing of the channels between its
tiles, and the four quadrant centres are equally far from the array centre (one tile plus one
channel in each direction, about 90 + 90 um). The sixteen gated nets run over equal lengths, so
the tree is balanced by construction and clock tree synthesis only trims it.

The top's per-tile registers (that tile's column stage with its ``seq_`` registers, and its first
gather stage) hang on the tile's gated branch, and each column's gather register hangs on the
branch of the column's row-3 tile. They stop with the tiles in idle and share the clock path with
them up to the gate. They are balanced to the tile's sink latency from its timing view, not to its
pin.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Clock gate
     - On while
   * - Tile gates (16, at the array centre, one enable)
     - a line is between its pre-roll and the end of its drain, for 8 cycles from a swap, for a
       frame after a swap is found pending, and throughout a core reset (see Line sequence)
   * - North input register gate
     - the tiles write the input frame that the register is taking
   * - Delay-line group (inside the tile, per row and slot)
     - that row is written into that slot
   * - Sample input register (inside the tile)
     - ``smp_we`` is high
   * - Tracker, snapshot and active-copy gates (inside the tile)
     - the unit loads or steps
   * - Shadow register gates (inside the tile, ``ring_clk``)
     - a packet writes that byte

All clock gates are the kit's integrated clock gate behind ``rxbf_clock_gate``, with the test
enable on ``scan_en``. Only the strobe and line input registers, the sequencer, the status
counters, the armed and core reset synchronizers and the output register run on the ungated
``clk``.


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

The design has full scan with each chain inside one clock domain. All logic of both levels takes
its reset synchronously from the two reset synchronizers, so shift needs no bypass of them.
``scan_mode`` is declared at both levels, so that every tile carries the top's whole test
interface, and no logic reads it.

A tile has four chains, 0 to 2 on ``clk`` and 3 on ``ring_clk``. The tile flow stitches them by
location after global placement. In run tile-route-03 they hold 1,782, 1,782 and 1,783 flops on
``clk`` and 991 on ``ring_clk``.

The top has sixteen chains, 0 to 11 on ``clk`` and 12 to 15 on ``ring_clk``. In the RTL
(``rxbf_top``) they are wired only through the tiles' scan ports, in ring order. The tile chains
on ``clk`` form a run of 48 segments, segment 3q + i being chain i of the tile at ring position q,
and top chain j runs through segments 4j to 4j + 3. Top chain 12 + m runs through chain 3 of the
tiles at ring positions 4m to 4m + 3.

After global placement the top flow (``flow/top/scan_chains.tcl``) adds the top's own scan flops
to these chains by location:

- Every flop joins the chain of its clock that passes the tile nearest to it, and of two equally
  near chains the shorter. The column, ``seq_`` and gather registers beside a tile therefore join
  that tile's chain.
- A chain's own flops all follow its last tile segment, ordered from nearest neighbour to nearest
  neighbour, and end at the flop nearest its ``scan_out`` pin, because that port path keeps only
  the part of the period that the port budget leaves. Registers that drive an output port are
  passed over, so the chain adds no load to a port path.
- The tiles' scan inputs stay wired as in the RTL, so the functional netlist compares with the RTL
  at every tile pin.

The four flops of the two reset synchronizers are the only ones left out. The routed top
(top-route-05) stitched 1,707 top flops, from 28 to 251 per ``clk`` chain and from 1 to 216 per
``ring_clk`` chain (its stitching report). With the tile's chains of 1,782, 1,782, 1,783 and 991
flops, the top's ``clk`` chains hold 7,158 to 7,381 flops and its ``ring_clk`` chains 3,965 to
4,180. The project's scan shift check shifts random bits through every chain of both levels'
stitched netlists (``checks/README.rst``).

Each domain has a reset pin and a synchronizer. No port accepts a transfer while the logic behind
it is in reset.


Floorplan
=========

The tile is square and sized for 60% utilization after routing. The floorplan script takes the
cell area after the scan swap, grows it by 10% for taps, port and repair buffers, the clock tree
and hold buffers, and rounds the core side up to whole row pairs. At LINE_DEPTH 24 this gives a die
of 80.46 um square, which routed at 60.0% (run tile-route-03). The first tile, at LINE_DEPTH 16,
was 75.06 um square (tile-place-01).

The top places the tiles 4 x 4 in patch order with 9.9 um channels (at most 9.91 um once the tiles
sit on the routing tracks), a north band of 13.5 um, a south band of 21.6 um and 4.86 um margins at
the sides. With the LINE_DEPTH 24 tile the die is 361.26 x 386.64 um, and the array centre lies at
(180.63, 197.37) um (the top's floorplan report).

The north band holds the sample input register, the strobe and line registers and the input clock
gate. The south band holds the ring bridge, the ring reset synchronizer and the gather's column
and output registers. The sequencer, its status counters and the core reset synchronizer are left
free and settle near the array centre, because they drive the tile clock gates and every column
and take strobe and line from the north band. In a trial placement that held them in the south
band, the path from the north-band line register arrived 333 ps late. The column stages and the
per-tile gather registers are free as well, so that each sits beside its own tile. The 16 tile
clock gates are placed in four rows where the two centre channels cross.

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
the bands and channels, M5 straps with one strap of each net in every channel, and M8 and M9 straps
1.6 um wide on a 10.8 um pitch over the whole die, with stacked vias from M8 down to the tiles' M5
straps. The top's supply pins are on M9.

We plan 20 um bumps on a 43.2 um grid (four M9 pitches) over the whole die, with VDD and VSS
alternating as on a checkerboard. Each bump feeds the M9 straps of its own net that pass under it,
and the top's sign-off configuration takes those strap points as the supply sources of its IR
analysis.

Static IR drop is limited to 3% per rail. The drops of the two levels add, so we give 1% to the
tile (6.3 mV at 0.63 V) and 2% to the top (12.6 mV), each measured from the supply pins of its
level. The top's sign-off feeds each rail at five points 5 um apart on each M9 strap under a
bump, across the bump's width, over the whole die. The tile reaches 0.21% in its sign-off
(tile-signoff-02), and the top 1.17% on VDD and 1.85% on VSS (top-signoff-04), each within its
share.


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
   * - ``scan_*``, in ``func``
     - 357 ps (40% of the period) on ``clk`` chains, 9 ns on ``ring_clk`` chains
     - the chains carry no data in ``func`` but stay timed like the other ports of their clock
   * - all, in ``shift``
     - 4 ns input and output
     - 6 ns less uncertainty

The reset pins are bounded to one ``clk`` period from the pin to their synchronizers, with no hold
check, because only the synchronizers take them.

The tile's port budgets follow from the boundary and count from the mean clock arrival at the
tile's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside the tile
     - Reason
   * - ``smp_*``, ``seq_*``, ``rst_n`` in, ``bsum_*`` out
     - 40% of the period (357 ps)
     - They face a top register in the channel beside the tile. The top's side needs about
       200 ps: a register's clock to output, a buffer driving up to 100 um of wire to the pin,
       derate and the skew to the tile's mean clock arrival.
   * - ``ring_*``, ``scan_*`` in and out
     - 55% of the period of their clock
     - They pass from tile to tile, so the sending and the receiving tile share one period, with
       10% left for the channel's wire and the skew between tiles.
   * - ``ring_node``
     - static
     - It is tied at the top to the patch index. Its paths are bounded to 5 ns, well inside
       ``ring_clk``, with no hold check.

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
     - Gray code, two-flop synchronizer per bit, taken when two consecutive samples agree
   * - shadows to active copies and tracker seeds
     - ring to core
     - qualified by armed, since armed rises only after the last write ahead of the ARM has
       landed, no write enters the chain from the ARM until taken clears armed, and ``seq_swap``
       follows armed_s

Margins
-------

Each level is closed with slack left over after the uncertainty, 27 ps for setup and 8 ps for
hold. The 8 ps of hold uncertainty covers the spread of the tile clock pins at the top, which the
clock skew check holds to 8 ps at FF, so a path between a top register and any tile copy is timed
against the worst copy. The slack above it covers what a level cannot see alone.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Setup at SS
     - Hold at FF
     - Run
   * - ``rxbf_tile``
     - +56.8 ps
     - +9.1 ps
     - tile-signoff-04
   * - ``rxbf_top`` with the tile views
     - +44.8 ps
     - +8.6 ps
     - top-signoff-05
   * - Flat, both netlists with each copy's SPEF
     - +29.8 ps
     - +9.6 ps
     - project check, release-1.0

We keep at least 8 ps of hold slack above the uncertainty at each level. Flat timing sees the
top's clock tree and the real load on each tile pin in place of the view's, so it can read a path
a few ps worse than its level alone, and 8 ps leaves room for that. The flat figure shows the
result, +9.6 ps, above both levels' own. The thinnest hold paths are shift paths (the top's is a
gather column register into the next column's scan input). The release 1.1 ECO keeps every figure
of the table: +57.6 and +9.2 ps in the tile (tile-eco-signoff-02), +44.8 and +8.6 ps at the top
with the new tile views, and +29.8 and +9.7 ps flat (checks on the ECO tree). The timing views are written one corner a session from constraints
without port drivers, so the FF view carries the fast clock to output and hides no hold miss at
the top. Later runs keep every figure of this table at or above its value here.


Threshold voltages and power
============================

Both levels use RVT by default, LVT where timing needs it, and SLVT only on paths that fail
without it, with SLVT at most 28% of the cells at each level. The 35 MS/s layouts hold no SLVT
cell and have no step that recovers leakage after routing. The 40 MS/s grade has one (40 MS/s
grade, Threshold voltages). The routed tile of tile-route-03 has
2,055 LVT cells (11.2%) and no SLVT cell.

Idle is the gap between receive windows. The tile gates and the north input gate are off and the
ring loads the next line. Idle power must be at most 15% of full load, both at SS and 100 C, for
the standard cells. Our hand estimate puts full load near 50 mW and idle near 2 to 3 mW once the
sample path is gated. Leakage is the largest idle part. A scan flop (SDFHx1) leaks about 2 nW in
RVT, 13 nW in LVT and 81 nW in SLVT, so 10,000 SLVT flops add about 0.8 mW, or 1.6% of full
load. Leakage, not the 28% cap, therefore limits SLVT.

Sign-off's power check gives 57.87 mW for the routed top with its sixteen tiles under the top
workload at the power corner (top-signoff-04). The project's idle power check, on the routed
netlists of both levels with the activity of the workload run's idle and sustained windows, puts
idle at 4.2% of full load at SS and 100 C. The routed levels hold no SLVT cell.


40 MS/s grade
=============

Release 1.2 adds a faster speed grade of the same block for the probe's faster ADC option.
Samples arrive at 40 MS/s per element, and the core clock runs at 32 times that rate, 1.28 GHz
(781.25 ps). The register ring keeps its 50 MHz clock. The function is that of release 1.1, with
clamped element-beams muted, and the ports, registers, packets and latencies in cycles are those
of release 1.1. The 35 MS/s grade stays as released.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - 35 MS/s (release 1.1)
     - 40 MS/s (release 1.2)
   * - ``clk`` in ``func``
     - 1.12 GHz, 892.8 ps
     - 1.28 GHz, 781.25 ps
   * - Frame (one sample period, 32 cycles)
     - 28.57 ns
     - 25.00 ns
   * - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``ring_clk`` period in ``clk`` cycles
     - 22.4
     - 25.6
   * - Both clocks in ``shift``
     - 10 ns
     - 10 ns

The grade is a configuration of the same flow and not a copy of it. ``make g40-TARGET`` builds
TARGET from release 1.1's patched sources in a separate tree, ``build/g40``. These files hold
what differs from the 35 MS/s grade:

- ``grades/g40.mk`` selects the grade's files and threshold voltages and writes its cases
- ``constraints/rxbf_tile_g40.*.sdc`` and ``constraints/rxbf_top_g40.*.sdc`` set the period,
  source the 35 MS/s mode files and add the tile's input hold budget
- ``grades/g40_tile.cfg`` and ``grades/g40_top.cfg`` are read after each level's layout
  settings
- ``designs/rxbf_*_g40.json`` and ``signoff/rxbf_*_g40.toml`` name the grade's sources, cases
  and limits

The testbench is the same. It runs at the grade's clock on cases that the model writes for
1.28 GHz and 40 MS/s, with the seeds and echoes computed at the grade's distance unit.

Stage budget
------------

A stage inside a tile is budgeted as follows at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 781.25
   * - Setup uncertainty
     - -27
   * - RVT scan flop, clock to output plus setup
     - -130 to -160
   * - Left for logic and wire
     - 594 to 624
   * - After 5% late derate on the data path
     - 566 to 595

We budget about 580 ps of logic and wire per stage inside a tile, 110 ps less than at 1.12 GHz.
Top-to-tile paths also pay about 30 ps of derate on the clock latency below the tile gate, which
leaves about 550 ps. The tile's worst path in release 1.1 runs from the filter's coefficient into
the product register and has +57.6 ps at 892.8 ps. With the period 111.55 ps shorter it would miss
by about 54 ps as it stands. The trackers must still take one step per cycle in all 128 copies.

We close the grade by these means, in this order:

- placement, sizing and buffering with the grade's clock from the first run
- threshold-voltage swaps before upsizing, since a swap keeps the cell's footprint in ASAP7
- LVT, and then SLVT only on paths that fail without it (see Threshold voltages below)
- RTL changes only for a path that the above cannot close. Such a change keeps the cycle-level
  behaviour at the functional ports, and a register added on a scan path lengthens its chain by
  one, which must be stated with the chain lengths.

Port budgets
------------

Each number in the constraints that follows from the period is derived from it. The grade's mode
files set ``mission_period`` to 781.25 ps before they source the 35 MS/s mode files, which otherwise
set it to 892.8 ps. The crossing bounds, the reset-pin bounds and the top's scan-port budget on
``clk`` are taken from it, in ``func`` and in ``shift``. The tile's shares were already percentages
of the period. The budgets that the requirements give in picoseconds or nanoseconds stay absolute.

.. list-table::
   :header-rows: 1
   :widths: 38 26 18 18

   * - Constraint
     - Rule
     - 892.8 ps
     - 781.25 ps
   * - Top, ``smp_*`` input delay
     - absolute, requirements
     - 360 ps
     - 360 ps
   * - Top, ``bsum_*`` output delay
     - absolute, requirements
     - 400 ps
     - 400 ps
   * - Top, ``ring_*`` and the ``ring_clk`` chains' ``scan_*``, in ``func``
     - absolute, on ``ring_clk``
     - 9 ns
     - 9 ns
   * - Top, the ``clk`` chains' ``scan_*``, in ``func``
     - 40% of the period, to 0.1 ps
     - 357.1 ps
     - 312.5 ps
   * - Top, all ports in ``shift``
     - absolute, at 10 ns
     - 4 ns
     - 4 ns
   * - Top, ``rst_n`` and ``ring_rst_n`` to their synchronizers, both modes
     - one ``clk`` period of ``func``
     - 892.8 ps
     - 781.25 ps
   * - Both levels, crossings between ``ring_clk`` and ``clk``, both modes
     - one ``clk`` period of ``func``
     - 892.8 ps
     - 781.25 ps
   * - Tile, ``smp_*``, ``seq_*`` and ``rst_n`` in, ``bsum_*`` out, in ``func``
     - 40% of the period
     - 357.1 ps
     - 312.5 ps
   * - Tile, ``scan_in[2:0]`` and ``scan_out[2:0]``, in ``func``
     - 55% of the period
     - 491.0 ps
     - 429.7 ps
   * - Tile, ``ring_*``, ``scan_in[3]`` and ``scan_out[3]``, in ``func``
     - 55% of 20 ns
     - 11 ns
     - 11 ns
   * - Tile, minimum input delay of ``smp_*``, ``seq_*``, ``rst_n`` and ``scan_in[2:0]``, both
       modes
     - 10% of the ``func`` period, in the grade only
     - 0
     - 78.1 ps

In ``shift`` the budgets are taken at the 10 ns shift period and are the same in both grades,
apart from the reset and crossing bounds and the tile's minimum input delay in the table.

Because the sample bus and beam-sum delays stay absolute, the part left inside the top shrinks by
the whole 111.55 ps. It leaves 394 ps for the wire and setup at the north input register and 354 ps
for the clock to output and the wire from the south output register, each less derate, against 506
and 466 ps at 892.8 ps. At the tile's ports the top's side needs about 200 ps, which 312.5 ps still
covers. The tile keeps 442 ps (60% of the period less uncertainty) for its input or output register
and its wire.

Input hold budget
-----------------

At 1.12 GHz the tile takes its ``clk`` inputs with a zero minimum input delay, and its hold
repair pads the input paths that are short of hold. Those hold buffers lie at the end of the top's
scan-entry and sample-bus paths into the tiles, where they cost about 100 ps of setup at SS, and
these paths are among the top's worst at 781.25 ps.

In the grade, the tile's ``clk`` inputs (``smp_*``, ``seq_*``, ``rst_n`` and ``scan_in[0]`` to
``scan_in[2]``) have a minimum input delay of 10% of the period, 78.1 ps. Each of them is driven by
a register of the top or of a tile, or at the start of a top chain by a scan input of the top, over
a wire across the channel or longer. The launching register's clock to output and the wire delay the
data after the tile's mean clock arrival, and the 10% stands for that delay. The wires are the same
in ``shift``, so the bound keeps the ``func`` period's 78.1 ps in both modes. The tile then adds no
hold buffers on these inputs. Where a path of the top is shorter, the top's hold repair pads it on
the top's side, because the tile's timing views carry the hold requirement at the pins. The flat
timing check times both netlists together with each copy's parasitics and verifies hold across the
boundary at FF. Outputs keep a zero minimum, as does the 35 MS/s grade on all ports.

Closing the top
---------------

The grade closed without an RTL change, so no chain is longer and every functional port behaves
as in release 1.1. The top's worst paths at 781.25 ps are wires into the tiles and the sample bus,
and flat timing reads them worse than the top alone. We closed them with the clock plan and the
flow's margins, in this order:

- The tree builder balances each gate's registers to the shortest clock path of the tile's view,
  which leaves the top's registers about 40 ps ahead of the tiles' flops at SS. The top's port
  budgets count from the mean arrival of its own registers, and flat timing counts them from the
  mean of all registers, the tiles' flops included, so every input port read about 40 ps worse
  flat. Two buffers ahead of each gate's register root, and one ahead of the ungated trunk, whose
  big first buffers make it slower, now clock the top's registers near the tiles' flops. Sign-off
  holds the registers at ports within 5% of the period of their mean, and these stay within it.
- The north input registers take the sample bus with a zero minimum delay at the mean arrival.
  Clocked at the mean, they need hold buffers for the derate on the clock path that they do not
  share with the reference register, and those buffers cost the bus its setup. The flow moves
  their clock pins, and their gate's, up the built tree until they arrive 110 ps sooner at FF.
  Their paths into the columns had about 100 ps to spare. Being about 140 ps ahead of the mean at
  SS, they are listed under ``[[timing.offset]]`` of the grade's top configuration with this
  reason.
- The reset pins' bound counts from the mean arrival too, which leaves the wire from ``rst_n`` to
  its synchronizer about 80 ps at 781.25 ps. The core reset synchronizer is held in the south
  band, next to its pin.
- The top's extracted layout is repaired to 25 ps of setup and 15 ps of hold, because sign-off
  reads the scan entries and the sample bus into the tiles up to about 13 ps worse than the flow,
  and flat timing reads the ring inputs into the bridge about 10 ps worse in hold.
- The mission mode holds ``scan_en`` constant, so the timer gave the scan enable tree no slew and
  the flow never saw a BUFx2 that drove 37 scan enable pins at 374 ps, against 320. The top's
  extracted check and its ECO round count and repair design rules with the scan ports free.
- The spines' routes left the tile clock pins up to 9 ps apart at FF. The spine buffers of the
  latest pins are swapped to LVT, which keeps their footprint, until 6 ps is left.

Threshold voltages
------------------

Synthesis maps the grade to RVT and LVT only, as at 1.12 GHz. Each setup repair of the layout, at
both levels, first runs with SLVT held back. If setup still misses after that round, SLVT is
released for a second round on the remaining paths (``SETUP_RESCUE_CELLS`` in the grade's
settings, used by ``repair_setup`` in ``flow/load.tcl``) and held back again after it.

After routing, leakage is recovered at both levels: a cell goes back to the next higher threshold
voltage wherever every path through it keeps 25 ps of setup and hold keeps the flow's margin.
Clock cells keep their threshold voltage.

SLVT stays capped at 28% of the cells at each level. The 8% that the tile's power goal allows
beyond its scaled power is about 0.28 mW. At the leakage figures under Threshold voltages and
power, an SLVT flop in place of an RVT one adds about 79 nW, and that margin would pay for about
3,500 SLVT flops if nothing else used it. The cap is about 5,100 cells of the tile (28% of release
1.1's 18,372). In this grade too, leakage and not the cap limits SLVT. The routed tile holds no
SLVT cell and the top 30 (0.2% of its cells), with LVT at 6.6% and 1.5% of the cells after the
leakage recovery (project checks, release-1.2).

Power and IR drop
-----------------

The grade delivers 32 beam sums every 32 cycles, as the 35 MS/s grade does, so at the same energy
per beam sum its power is 8/7 of release 1.1's. We add 8% for the SLVT leakage and the upsizing that
the shorter period needs. Sign-off counts each tile copy at the power of the tile's run (16 x 3.10
mW of the top's 57.9 mW), which leaves 8.3 mW for the top's own cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power at the power corner (SS)
     - Release 1.1
     - x 8/7 x 1.08
     - Goal of the grade
   * - Tile, over its whole tile workload run
     - 3.10 mW
     - 3.83 mW
     - at most 3.85 mW
   * - Top's own cells
     - 8.3 mW
     - 10.25 mW
     -
   * - Top with its sixteen tiles, over the load window of the top workload run
     - 57.9 mW
     - 71.5 mW
     - at most 72 mW

Both goals are measured as release 1.1 measures power. The tile's figure is an average over its
whole run, idle stretches included, and the top counts each tile at that average. With each tile
at its goal the top comes to 16 x 3.85 + 10.25 = 71.85 mW, inside 72 mW.

Sign-off gives 3.47 mW for the tile (tile-g40-signoff-05) and 65.29 mW for the top with its
sixteen tiles (top-g40-signoff-02), within both goals.

The project's sustained full-load figure is higher. The idle power check, on both routed
netlists with the workload run's sustained window, puts full load at 71.3 mW at 1.12 GHz (release
1.1) and 82.1 mW at 1.28 GHz, with idle at 2.67 mW (3.3%) (project checks, release-1.2).

Static IR drop stays at most 3% per rail, split as 0.5% for the tile (3.15 mV) and 2.5% for the
top (15.75 mV) in place of 1% and 2%. Static drop scales with the current. The top's VSS drop of
1.85% at sign-off's 57.9 mW becomes about 2.3% at 72 mW and its VDD drop of 1.17% about 1.5%. The
tile's 0.21% at 3.10 mW becomes about 0.26% at 3.85 mW. Sign-off measured 0.24% in the tile and
1.65% (VDD) and 2.15% (VSS) at the top.

Area
----

The grade keeps the 1.12 GHz outline. The tile is 80.46 um square (core 78.30 um) and the top
361.26 x 386.64 um (139,678 um2), with the same array, channels, pins and layers. The floorplan's
sizing rule (Floorplan) gives the 78.30 um core for 3,298 to 3,344 um2 of cells after the scan
swap. The grade's netlist has 3,362 um2 after the scan swap, 18 um2 above that ceiling, and the
rule would give an 81.00 um tile and move all pins of the top. The grade's tile settings therefore
fix the die with ``DIE_SIDE = 80.46``, and the floorplan then only reports the utilization.

The tile-shape check still holds the routed tile to 58 to 62% of its 6,131 um2 core. Release 1.1
routed at 60.0% (about 3,679 um2 of cells and taps), and 62% is 3,801 um2. This leaves the grade
about 123 um2, or 3.3%, for all upsizing, restructuring and hold buffers, which is one more reason
to swap threshold voltages before upsizing. The first routed tile of the grade came out at about
60%. A grade tile that does not fit would become the 60% square of its cell area, and the top's
array and pins would follow.

Steering range
--------------

The tracker's unit is 1/32 sample, which is c/(32 fs) of path, 1.375 um at 35 MS/s and 1.203 um
at 40 MS/s. The usable span of the delay line stays 1 to 20 7/8 samples (636 u) at LINE_DEPTH 24,
but covers 765 um of path in place of 875 um. A given angle therefore needs 14% more delay in
samples, and the in-patch steering range in angle is smaller. The figures below follow Usable
delay range and clamping with the 150 um pitch of the host model. For the same usable range we
keep 173 u (5.4 samples) for the near-field curvature and the depth drift in both grades, which
is what the steepest direction leaves at 35 MS/s, and give the other 463 u to the steering spread.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 35 MS/s
     - 40 MS/s
   * - Distance unit c/(32 fs)
     - 1.375 um
     - 1.203 um
   * - Element pitch
     - 109.09 u
     - 124.68 u
   * - Far-field spread of a patch, three pitches
     - ``327 u (|u_x| + |u_y|)``
     - ``374 u (|u_x| + |u_y|)``
   * - Spread at ``|u_x| + |u_y| = 1.41``, the steepest direction
     - 463 u
     - 529 u
   * - Left of 636 u for curvature and drift at that spread
     - 173 u (5.4 samples)
     - 107 u (3.3 samples)
   * - Largest ``|u_x| + |u_y|`` with 173 u kept
     - 1.41, any direction
     - 1.24
   * - Largest angle from broadside in azimuth or elevation alone, 173 u kept
     - any angle
     - any angle
   * - Largest angle from broadside in the plane of the array's diagonal, 173 u kept
     - any angle
     - 61 degrees

At 36 degrees of azimuth the delay grows by about 9.2 samples per patch and 37 samples across the
array at 40 MS/s, against 8 and 32, and one patch spans about 6.9 samples in place of 6. A steep
line in the diagonal plane thus leaves less of the span for curvature and drift, and the mute takes
element-beams out of the aperture at a farther focus than at 35 MS/s. The host checks the span at
every output sample of the window, as at 35 MS/s. The grid's corner points lie at most 1,410 u from
the beam origin (1,234 u at 35 MS/s), so T stays within 32G +/- 1,410 and the tracker widths, which
hold for a point within 8,000 u (9.6 mm at 40 MS/s), still cover the array. W + N below 16,384
samples is 410 us of window at 40 MS/s, against 468 us.

Scan chains
-----------

No register is added on a scan path, and each level has the flops of release 1.1 on each clock,
5,350 on ``clk`` and 991 on ``ring_clk`` in the tile, and 1,707 in the top itself. The chains are
stitched again by location at both levels. The tile's ``clk`` flops split evenly into chains of
1,783, 1,783 and 1,784 (the release 1.1 ECO left 1,785, 1,782 and 1,783), and the top's flops
fall on its chains as the grade's placement decides. The stitching reports give each chain's order
and length. Chip-level scan patterns must be generated again for the grade.

Margins of the grade
--------------------

The grade keeps the hold rule of 1.12 GHz: at least 8 ps of hold slack above the uncertainty at
each level (Margins), with flat timing at no negative slack.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Setup at SS
     - Hold at FF
     - Run
   * - ``rxbf_tile``
     - +28.1 ps
     - +8.7 ps
     - tile-g40-signoff-05
   * - ``rxbf_top`` with the tile views
     - +7.4 ps
     - +16.6 ps
     - top-g40-signoff-02
   * - Flat, both netlists with each copy's SPEF
     - +8.3 ps
     - +3.5 ps
     - project check, release-1.2

The top's setup is thinner than at 1.12 GHz. Its worst paths are the scan entries into the north
tiles and the sample bus, wires that the grade's shorter period leaves little room, and sign-off
reads them a few ps worse than the flow's repair. Flat hold reads the ring inputs into the bridge
13 ps worse than the top alone, because its mean arrival on ``ring_clk`` takes in the tiles' ring
flops, which the top's own timing sees only as views.

Same as at 1.12 GHz
-------------------

- the RTL of release 1.1 at LINE_DEPTH 24, and its beam sums bit for bit for the same seeds and
  samples
- ports, registers and packets, and the latencies in ``clk`` or ``ring_clk`` cycles
- 32 beam sums every 32 cycles, which the workload run measures as 1,000 per 1,000 cycles
- SS, 0.63 V and 100 C with 5% OCV, hold also at FF, 27 ps of setup and 8 ps of hold uncertainty
- ``ring_clk`` at 50 MHz, both clocks at 100 MHz in ``shift``, and the absolute port budgets above
- SLVT at most 28% of the cells at each level, idle power at most 15% of full load, and static IR
  drop at most 3% per rail
- the outline, tile array, channels, pin sides and order, routing layers and power grid, and the
  clock plan of gates at the root and matched spines, with the changes of Closing the top

The host's ring loads and arming margin at 40 MS/s are given in the Dakar-RXBF interface (Host
timing at 40 MS/s).


Low-power build
===============

Release 1.3 implements the 35 MS/s block again from synthesis for power, at 1.12 GHz, with release
1.1's function, ports and cycle-level behaviour. The probe carries nine of these chips and its
surface heating sets their power budget, so the figure that counts is the flat sustained full
load of the project's idle power check: at most 64.2 mW, 90% of release 1.1's 71.3 mW, with idle
still at most 15% of full load. Sign-off's figures on release 1.1's workload, with release 1.1's
cases, are goals beside it: at most 2.79 mW for the tile and 52.1 mW for the top with its sixteen
tiles. Every other target of the 35 MS/s block holds as written.

Margins of the low-power build
------------------------------

Power is bought with slack and cells, so the margins that the build may spend are fixed before it
starts. The Margins table of release 1.1 (Timing budget, Margins) binds releases 1.0 and 1.1 and is
not lowered. The low-power build keeps at least these figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Setup at SS
     - Hold at FF
     - Reason
   * - ``rxbf_tile``
     - +30 ps
     - +8 ps
     - a tile path also pays the top's view of it
   * - ``rxbf_top`` with the tile views
     - +30 ps
     - +8 ps
     - flat setup reads about 15 ps under the top (+29.8 against +44.8 in release 1.1)
   * - Flat, both netlists with each copy's SPEF
     - +20 ps
     - +8 ps
     - the chip's own figure, which no level sees alone

The reasons:

- Flat setup read about 15 ps under the top in release 1.1, so the top keeps +30 ps for the flat
  figure to keep +20 ps or so; the flat floor itself is checked.
- Flat hold read 13 ps under the top at 40 MS/s, on the ring inputs into the bridge, so the flat
  floor is checked itself and not inferred from the levels'.
- The flow repairs hold before routing with its 10 ps margin. The repair on the routed layout, the
  ECO round, repairs to its own margin plus 2 ps, so its hold margin is set at 8 ps or more at
  each level, not at the 5 ps of release 1.1, and sign-off then keeps these figures.
- Leakage recovery and downsizing run last and stop at these floors.

Power by class
--------------

The power of release 1.1 and of the low-power build, by what each cell does, at SS on the
workload's activity. The tile's figures are sign-off's power runs on the tile workload over the
whole run (``make eco-power-run`` for release 1.1, the build's whole sign-off for release 1.3),
and the flat figures are the full-load window of the idle power check, in which every tile runs
lines back to back, given per tile copy and for the top's own cells. ``checks/power_breakdown.py``
reads the instance tables of both and sorts each cell by its netlist: the clock tree's buffers
behind a clock gate or not, the clock gates, the registers by their clock (their internal power
is mostly their clock pin's), hold buffers by the class of their endpoint, and the other cells by
the unit of the first register that they feed. Leakage is inside each line and given apart by
threshold voltage. Glitch power is not counted, since the activity comes from simulation without
cell delays, and no change below is credited with it. All figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Line
     - Tile, 1.1
     - Tile, 1.3
     - Tile under load, 1.1
     - Tile under load, 1.3
     - Top's own, 1.1
     - Top's own, 1.3
   * - clock tree buffers, free (clk)
     - 0.773
     - 0.408
     - 0.781
     - 0.413
     - 0.446
     - 0.327
   * - clock tree buffers, gated (clk)
     - 0.263
     - 0.105
     - 0.397
     - 0.156
     - 3.868
     - 2.658
   * - clock gates (clk)
     - 0.045
     - 0.057
     - 0.049
     - 0.062
     - 0.057
     - 0.043
   * - registers, free clock (clk)
     - 0.541
     - 0.531
     - 0.603
     - 0.590
     - 0.285
     - 0.285
   * - registers, gated clock (clk)
     - 0.661
     - 0.449
     - 0.951
     - 0.622
     - 1.527
     - 1.521
   * - hold buffers, clk inputs
     - 0.006
     - 0.000
     - 0.013
     - 0.000
     - 0.216
     - 0.198
   * - hold buffers, shift and functional paths
     - 0.005
     - 0.011
     - 0.007
     - 0.016
     - 0.193
     - 0.223
   * - combinational and port buffers
     - 0.775
     - 0.742
     - 1.096
     - 1.058
     - 1.757
     - 1.869
   * - ring_clk network and registers
     - 0.034
     - 0.023
     - 0.037
     - 0.026
     - 0.029
     - 0.028
   * - **total**
     - **3.103**
     - **2.326**
     - **3.935**
     - **2.941**
     - **8.378**
     - **7.150**
   * - leakage within the total
     - 0.060
     - 0.051
     - 0.062
     - 0.051
     - 0.044
     - 0.046

The runs: tile-eco-power-01 and tile-lp-signoff-01 for the tile columns, and the idle power check
on release 1.1's tree and on the build's tree for the flat columns. The flat full load is sixteen
times the tile under load plus the top's own cells: 71.34 mW for release 1.1 and 54.21 mW
for release 1.3, against the bound of 64.2 mW. The records are ``runs/rxbf_tile/lp-route.rst``
and ``runs/rxbf_top/lp-route.rst``.

Where the power went
--------------------

Each change names the line it reduces, in the order the breakdown ranked them.

- Tile clock tree (free and gated tree buffers, 1.04 mW in release 1.1). The builder is given
  small buffers (BUFx4 to BUFx8), clusters of up to 64 registers within 40 um, leaves aimed at
  55 ps of slew at SS and a 40 ps skew target, and each clock gate is placed at the centre of its
  registers before the tree is built. The free tree fell from 139 to 49 buffers and both lines
  from 1.04 to 0.51 mW. The tile's insertion delay for ``clk`` is 238 to 305 ps at SS and 124 to
  160 ps at FF in the views (release 1.1: 246 to 286 and 134 to 155 ps): the tree spends its skew
  target on fewer, smaller buffers, not on a shorter trunk.
- Tracker registers (part of the gated registers, 0.66 mW). Each step changes M and one of A0 and
  A1, and T only with A1 (Corner trackers), so the low-power build gives M, A0 and A1 with T a
  clock gate each, opened on the steps that change them (``rtl/lp/rxbf_tracker.sv``). The values
  are the same in every cycle, no flop is added or removed, and each tile has 16 more clock gates
  (245). The gated registers fell from 0.66 to 0.45 mW. The locked benches of both levels pass on
  release 1.1's cases with it, and ``make lp-tracker-equivalence`` runs it beside release 1.1's
  tracker on random seeds, loads and steps and finds the four registers equal in every cycle.
- Hold buffers (0.011 mW in the tile). The breakdown counts 137 on clk inputs, 1,055 on shift
  paths and 13 on functional paths in release 1.1. The build's own tile SDC takes a minimum input
  delay of 10% of the period on the clk inputs, as the 40 MS/s grade does
  (``constraints/rxbf_tile_lp.inputs.sdc``), with the 1.12 GHz files unchanged in content
  (``make check-sdc-release``), and flat hold at FF checks the boundary. The inputs then need 3;
  the shift paths took 1,499 with the wider cluster skew. The line was small either way.
- Top clock (the top's gated tree, 3.868 mW in release 1.1). The top's tree builder may take
  the small buffers too, which give the balancing delay toward the tiles' flops for less power
  than large ones, and the latest spines get LVT cells until the sixteen tile clock pins lie
  within 6 ps at FF (the clock-pin spread check allows 8). The gated tree fell to 2.66 mW.
- Leakage, last (0.06 mW in the tile, about 2%). After routing, an LVT cell goes back to RVT
  where every path through it keeps 40 ps of setup, 10 ps above the Margins floor: 1,187 of 2,061
  cells, 0.010 mW.

None of these stops a clock outside a line that the chip would not already stop, so the tile's
whole-run saving and its saving under load agree in kind: 0.78 mW in the whole run, 0.99 mW
under load.

Against the Margins of the low-power build, the clean rebuild of release 1.3 keeps +44.0 ps of
setup at SS and +9.6 ps of hold at FF in the tile (tile-lp-signoff-02), +40.8 and +9.4 ps at the
top (top-lp-signoff-02), and +38.1 and +9.6 ps flat (the flat timing check beside the top's run).
Sign-off gives 2.326 mW a tile and 44.29 mW at the top on release 1.1's workload, against the
goals of 2.79 and 52.1 mW, and the idle power check 54.21 mW of flat full load against its bound
of 64.2 mW, with idle at 4.5% (``runs/release-1.3.rst``).


Spare cells and fixes in metal
==============================

Release 1.3 is the block a chip takes, and without spare cells any later fix to it, however
small, needs every mask again. Release 1.4 is release 1.3 with groups of spare cells fixed in the
base layers of both levels, and release 1.5 makes its first late fix, ties to even (Apodization,
accumulation and output), in metal alone from those spares.

Spare groups
------------

A group can build a fix of a few gates, so it holds two inverters, three NAND2, three NOR2, two
AOI22, two OAI22, an XOR2, a buffer of the clock tree's smallest size and one plain register,
with a tie-low cell that holds every spare input. The flop's clock and data are tied low as well.
All are RVT, because a spare spends its life leaking. A group takes 1.81 um2.

The tile takes 36 groups on a 6 x 6 grid over its 78.30 um core, 13.05 um apart, so that no cell
lies further than about 9.2 um from a group. That is 576 cells, 3.2% of release 1.3's 18,060 and
1.8% of its cell area, and the utilization rises from 58.8% by about one point, inside 58 to
62%. The top takes 12 groups where its own logic lies: three in the north band beside the sample
register, four across the south band among the bridge and the gather, and five at the crossings of
the two centre channels, where the sequencer and the tile clock gates sit.

The groups are fixed in the floorplan stage, after the scan swap, so that their flops stay plain
registers and join no chain, and no later step sizes, swaps, moves or removes a spare. No spare
is on a scan chain or on the clock tree.

Goals of releases 1.4 and 1.5
-----------------------------

Both releases keep the locked limits and the Margins of the low-power build. Release 1.4's own
goals bound sign-off's power at 2% above release 1.3's: at most 2.37 mW a tile (2.326 mW x 1.02)
and 45.1 mW at the top (44.29 mW x 1.02, rounded down), and the idle power check's bound of
64.2 mW stays. Release 1.5 adds, removes, moves and resizes no cell at either level, keeps
release 1.4's base layers, and changes only the tile's routing layers (M1 to M5) and their vias.
The top's own layout is release 1.4's.


Area build (release 2.0)
========================

Release 2.0 implements release 1.5's function again from synthesis for area, on a smaller tile
and a smaller top, at 1.12 GHz. Its beam sums are release 1.5's bit for bit, with clamped
element-beams muted and ties taken to even, and its ports, registers, packets and latencies in
cycles are release 1.1's. The RTL is whole in the project. The three tile files that differ from
release 1.0 are in ``rtl/area`` (the tile, the tap select with the mute, and the accumulator with
ties to even), the tracker is release 1.3's in ``rtl/lp``, and every other file is in ``rtl``. The
benches run on release 1.5's cases, ``tile_rounding`` among them. ``make area-TARGET`` builds
TARGET in ``build/area`` from ``grades/area.mk``, ``grades/area_tile.cfg`` and
``grades/area_top.cfg``, on top of release 1.4's settings and spare groups.

Goals
-----

Both levels' locked limits (``signoff/rxbf_tile_area.limits.toml``,
``signoff/rxbf_top_area.limits.toml``) hold these goals beside the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - ``rxbf_tile``
     - ``rxbf_top``
     - Reason
   * - cell area (sign-off's ``cell_area_um2``)
     - at most 3,440 um2
     - at most 1,665 um2
     - 95% of release 1.4's tile (3,618.8 um2) and 90% of its top's own cells (1,852.1 um2)
   * - die area
     - at most 6,131 um2
     - at most 133,300 um2
     - the 78.30 um square (Outline), and four such tiles a side in release 1.4's channels and
       bands (352.62 x 378.00 um)
   * - power at SS on release 1.5's workload
     - at most 2.35 mW
     - at most 44.5 mW
     - release 1.5's 2.348 and 44.41 mW, so that no area is bought with power
   * - setup at SS, hold at FF
     - +30 ps, +8 ps
     - +30 ps, +8 ps
     - the Margins below

A die goal that follows from the cell area judges nothing of its own. The floorplan sizes the die
from the cells, so die goals of 6,150 and 134,000 um2 would have passed exactly when the tile's
cell goal passed. The tile's die is therefore fixed at the 78.30 um square (``DIE_SIDE``), and its
goal is that square. At the top the tiles and channels fix the array, so the top's cell goal
moves no edge unless a band shrinks, and the top could meet it by moving its hold padding into the
tiles. The tile keeps release 1.3's 10% minimum input delay on its ``clk`` inputs to avoid that,
so the top's short paths into the tiles stay padded on the top's side.

Margins of the area build
-------------------------

Area is bought with slack as power is, so the build keeps the Margins of the low-power build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Setup at SS
     - Hold at FF
     - Reason
   * - ``rxbf_tile``
     - +30 ps
     - +8 ps
     - a tile path also pays the top's view of it
   * - ``rxbf_top`` with the tile views
     - +30 ps
     - +8 ps
     - flat setup reads about 15 ps under the top
   * - Flat, both netlists with each copy's SPEF
     - +20 ps
     - +8 ps
     - the chip's own figure, which no level sees alone

The idle power check bounds the flat sustained full load at 54.45 mW, release 1.5's figure
(``CHECK_FULL_LOAD_LIMIT_MW`` in ``grades/area.mk``), with idle at most 15% of it. Sign-off's
power goals average each tile over its whole run, idle stretches included, and this bound judges
the block as the chip loads it.

Area by class
-------------

The cell area of releases 1.4 and 2.0 by class, routed, in um2. The figures come from ``make
spare-cell-breakdown`` and ``make area-cell-breakdown`` (``checks/area_breakdown.py``) on the
final stages of tile-spare-route-01, top-spare-route-01, tile-area-route-05 and top-area-route-10.
Release 1.4's tables at all three stages are in ``runs/area-breakdown.rst``. The hold buffer lines
hold the routed ECO round's buffers, which release 2.0's tile has (140 cells, 8.2 um2) and its top
has not.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Tile, 1.4
     - Tile, 2.0
     - Top, 1.4
     - Top, 2.0
   * - scan flops and plain flops
     - 2,311.5
     - 2,311.5
     - 623.7
     - 623.7
   * - clock gates
     - 67.9
     - 67.9
     - 4.7
     - 4.7
   * - spare cells
     - 65.1
     - 65.1
     - 21.7
     - 21.7
   * - clock tree buffers
     - 78.2
     - 67.8
     - 96.4
     - 91.4
   * - hold buffers, ``clk`` inputs
     - 0.3
     - 0.2
     - 53.6
     - 17.6
   * - hold buffers, shift paths
     - 95.9
     - 7.1
     - 121.5
     - 4.3
   * - hold buffers, functional paths
     - 0.6
     - 5.4
     - 134.3
     - 89.4
   * - repair buffers, setup
     - 89.4
     - 105.1
     - 286.8
     - 87.5
   * - repair buffers, electrical, and port buffers
     - 7.7
     - 6.8
     - 196.0
     - 226.9
   * - logic
     - 902.2
     - 754.9
     - 313.5
     - 273.0
   * - **total**
     - **3,618.8**
     - **3,391.7**
     - **1,852.1**
     - **1,440.1**

Release 1.4's breakdown showed that the tile's cut of 178.8 um2 could not come from the layout
alone. Scan flops, clock gates and spares are 2,444.4 um2 of its routed 3,618.8 um2, and no step of
the flow changes them, so the cut is 15% of the other 1,174.4 um2. It is also more than all 2,213
hold and repair buffers of that tile would take as BUFx2 cells (161.3 um2). At least 82.1 um2, 46%
of the cut, had to come from synthesis and sizing. In release 2.0, synthesis for area took 155.7 um2
off the tile's logic after the scan swap (901.4 to 745.6 um2), and 147.4 um2 of it is still off in
the routed tile. Setup repair took 15.6 um2 back, so synthesis and sizing gave 131.7 um2, 58% of the
227.2 um2 that the tile lost. The hold buffers fell by 84.1 um2, nearly all of them on shift paths,
once the chains were stitched on the clock tree, and the smaller tree gave 10.5 um2. The routed tile
lies 48.3 um2 under its goal.

At the top, synthesis took 59.6 um2 off the logic (303.1 to 243.5 um2 after the scan swap), of
which 40.6 um2 is still off after routing. Most of the top's 412.1 um2 came from its layout. The
repair buffers fell by 171.5 um2, once the buffers of timing-driven placement and the crosstalk
cures of global routing were dropped (Recovery), and the hold buffers by 198.1 um2 (Scan chains on
the clock tree, and The top's clock plan). The routed top lies 225.0 um2 under its goal.

Outline
-------

The tile's die has a margin of 1.08 um on each side around a core of whole row pairs, and a row
is 0.27 um high, so the side steps by 0.54 um. The goal was 95% of release 1.4's die of
6,473.8 um2, which is 6,150 um2. The largest step under it is 78.30 um, a core of 76.14 um
(141 row pairs) and a die of 6,130.9 um2. The next step, 78.84 um, gives 6,215.7 um2. The new
die is release 1.4's core.

The tile-shape check holds the routed tile at 58 to 62% of its core, counting cells and taps. The
core is 5,797.3 um2, so the range is 3,362 to 3,594 um2. The 990 taps take 28.9 um2, which leaves
3,334 to 3,565 um2 for the cells, and the goal of 3,440 um2 lies at 59.8%. The routed tile holds
3,391.7 um2 of cells and sits at 59.0% (``tile_shape`` of the project checks on tile-area-route-05).
The spare groups keep their 6 x 6 grid over the smaller core, now 12.69 um apart, which brings
every cell within about 9.0 um of a group.

The top keeps release 1.4's plan of 4 x 4 tiles with 9.9 um channels and 4.86 um margins at the
sides. Its width is 2 x 4.86 + 4 x 78.30 + 3 x 9.9 = 352.62 um. The bands hold the sample input
register, the bridge, the gather's column and output registers and the spare groups there, and
in release 1.4 their cells filled 2.2% of the bands' area (276 um2 in 12,680 um2). The bands are
therefore sized by the routes from the pins to the array, and we routed the top with three pairs.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 18 22

   * - North and south band
     - Die height
     - Top's cell area
     - Setup in the flow
     - Run
   * - 13.5 and 21.6 um (release 1.4)
     - 378.00 um
     - 1,457.8 um2
     - +85.2 ps
     - top-area-route-06
   * - 10.8 and 16.2 um
     - 369.90 um
     - 1,451.1 um2
     - +74.8 ps
     - top-area-route-08
   * - 8.1 and 13.5 um
     - 364.50 um
     - 1,469.9 um2
     - +55.8 ps
     - top-area-route-07

We kept 10.8 and 16.2 um, the narrowest pair that cost no cell area. The height is
10.8 + 16.2 + 4 x 78.30 + 3 x 9.9 = 369.90 um, and the routed top's DEF gives
``DIEAREA ( 0 0 ) ( 352620 369900 )``, a die of 130,434 um2. With the tiles on the routing tracks the channels measure 9.864 to 9.936 um
(``channels`` of the project checks), and the array centre lies at (176.31, 187.65) um. On this die
a tap cell falls in the block of tile clock gates at the array centre, so the floorplan moves the
whole block sideways by 0.27 um, five sites. The earlier outlines need no shift.

The bumps keep the 20 um size, the 43.2 um grid and the checkerboard of VDD and VSS, refitted to
the new die by ``flow/top/power_sources.py``, which centres the array on the die and moves it
sideways by at most half a strap pitch so that every bump covers two M9 straps of its own net. The
die still takes 8 columns of 9 rows, 72 bumps, with the first centred at (26.46, 12.15) um
against (28.62, 20.52) um in release 1.4. The top's sign-off configuration takes five points on
each strap under a bump, 360 a net.

Synthesis for area
------------------

Synthesis maps for area where the clock allows, at high effort (``SYNTH_FOR_AREA``), with its own
dont-use list (``SYNTH_DONT_USE``), and the layout of both levels takes the same list
(``DONT_USE``). We read release 1.4's list again pattern by pattern.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Pattern
     - Cells
     - Release 2.0
     - Reason
   * - ``SDF*``
     - scan flops
     - barred
     - the scan swap after the floorplan makes every scan flop from a plain one, and stitching
       counts on it
   * - ``DFFHQx4``, ``DFFLQx4``
     - x4 flops with Q
     - barred
     - they have no scan twin, so the swap could not take them
   * - ``ICG*``
     - integrated clock gates
     - barred
     - the clock gates come only from the RTL's ``rxbf_clock_gate``, which the clock plan and the
       checks count (245 in the tile)
   * - ``DHL*``, ``DLL*``
     - latches
     - barred
     - no latch is intended in the logic. The chain stitching places its lockup latches (DLLx1)
       itself, which the bar does not stop.
   * - ``*x1p*``
     - NAND2x1p5 and NOR2x1p5 only
     - barred
     - barred for pin access as the platform does, and no trial route took them. They are larger
       than NAND2x1 and NOR2x1 (0.117 against 0.087 um2), so an area build gains nothing by them.
   * - ``*xp*``
     - 61 cells of the smallest drive strengths, HB1xp67 to HB4xp67 among them
     - let in
     - barred in release 1.4 for pin access as the platform does. A trial route of the whole tile
       and top with them reached every pin with no router violation (tile-area-route-01,
       top-area-route-01), and so did every route after it.

The routed tile holds 8,162 xp cells (634.6 um2) among its 18,130 cells, and the top 4,876
(331.2 um2) among its 11,035. The tile's netlist has 15,461 cells against release 1.5's 14,964,
more cells but smaller ones, and the top's 5,108 against 5,303 (tile-area-signoff-02,
top-area-signoff-02). The HB cells, which are xp cells too, became the hold buffers of both
levels.

Threshold voltages follow the low-power build: RVT by default, LVT where timing needs it and no
SLVT. In the tile, leakage is recovered after routing where every path through a cell keeps 40 ps of
setup (839 of 1,599 cells tried went back to RVT). The routed tile has 760 LVT cells (4.2%) and the
top 511 (4.6%), against release 1.4's 928 (5.0%) and 1,362 (9.2%), with no SLVT at either level
(``slvt_share`` of the project checks).

Scan chains on the clock tree
-----------------------------

Release 1.4 stitched its chains by location after global placement. The tree then put neighbours
on different branches, and a link across two branches pays the derate of both branches' own
clock paths at FF, so release 1.4's tile had 1,220 hold buffers on shift paths (95.9 um2).

Release 2.0 stitches the chains of both levels again inside the clock tree stage, after the tree
is built and before its repairs (``SCAN_RESTITCH``, ``restitch_scan_chains`` and
``restitch_top_tails`` in ``scripts/scan_stitch.tcl``), so that the hold repair sees the chains
that ship. The stitching report is written again there, and the chains of global placement stay
in a report of their own for the placement stage's check.

- Each clock's tree is walked from its port one branch at a time. At each clock net its own flops
  and the branches below it are taken in the order of their latest FF arrival, earliest first.
  Among those within 2 ps of the earliest left (``SCAN_ARRIVAL_WINDOW``) the nearest is taken,
  and a group of flops is walked from nearest to nearest.
- A branch thus ends on its latest flop and the next starts on its earliest, so every link between
  branches runs from a later to an earlier arrival, which gives hold slack instead of taking it.
- The tile keeps its chain count, ports, clocks and lengths (1,783, 1,783, 1,784 and 991 flops).
  At the top, each chain's own flops are ordered again within the chain, and the flop that drives
  ``scan_out`` stays last, because the port path chose it.

A link whose hold slack at FF lies more than 42 ps under the repair margin of 10 ps gets a lockup
latch (``SCAN_LOCKUP_DEFICIT``). The 42 ps are three HB1xp67, the smallest hold buffer, at
about 14 ps each at FF. Three of them take 0.175 um2, less than a DLLx1 at 0.219 um2, and a fourth
would take more. The latch is a DLLx1 whose clock pin is on the launch flop's own clock net, so it
holds the shifted bit until that clock falls. It stands only between two flops, and never last
before ``scan_out``. The chain walkers of the flow and of the checks pass such a latch and stop at
any other.

No link needed a latch at either level (the clock tree stage's logs of tile-area-route-05 and
top-area-route-10). The shift-path hold repair of the area table, hold buffers and latches on
shift paths, is 121 buffers and 7.1 um2 a tile, 103 of them from the routed ECO round, against an
aim of 20 um2 and release 1.4's 95.9 um2. At the top it is 68 buffers and 4.3 um2, against
121.5 um2. Chip-level patterns must be generated again, since the order of every chain is new
(Dakar-RXBF integration notes, Release 2.0).

The top's clock plan
--------------------

The top keeps the clock plan of releases 1.3 and 1.4: 16 tile clock gates at the array centre,
a spine of three buffers to each tile clock pin, the per-tile registers on their tile's gated
branch, and LVT on the latest spines until the tile clock pins lie within 6 ps at FF. Its hold
buffers by endpoint class, routed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint class
     - Cells, 1.4
     - um2, 1.4
     - Cells, 2.0
     - um2, 2.0
   * - ``clk`` inputs
     - 619
     - 53.6
     - 197
     - 17.6
   * - shift paths
     - 1,408
     - 121.5
     - 68
     - 4.3
   * - functional paths
     - 1,622
     - 134.3
     - 1,438
     - 89.4

- ``clk`` inputs. The north input registers take the sample bus with the locked minimum input
  delay of 0 at the registers' mean arrival. Clocked near that mean, they need hold buffers for
  the derate on the clock path that they do not share with the reference register.
- Shift paths. These fell with the chains stitched on the tree.
- Functional paths. Most end at the column sample registers (``u_column_k.data_*``), which load
  row to row, each row on a different tile's gated tree, and at the per-tile gather registers. In
  top-area-route-06, 894 of the 1,510 functional hold buffers ended at the column data registers
  and 340 at the gather's per-tile registers, and 346 of the 379 on ``clk`` inputs at the north
  input register.

A trial clocked the north input registers 110 ps early at FF, as the 40 MS/s grade does
(``NORTH_CLOCK_ADVANCE``, top-area-route-05 against top-area-route-06). The hold buffers on
``clk`` inputs fell from 379 to 44 (25.9 to 2.9 um2), but those on functional paths rose from
1,510 to 1,806 (94.3 to 116.0 um2), because the early registers launch into the first column
stages that much sooner. The top fell by only 3.9 um2 (1,457.8 to 1,453.9 um2), and its setup in
the flow fell from +85.2 to +49.4 ps, so the trial was not kept.

The column registers that load on every edge of their clock (``we_0``, ``swap_0``, ``frame_0`` and
``run_0``) stay on their tile's gated net, as in every release, so that they stop with the tiles.
The tile keeps its 10% minimum input delay on the ``clk`` inputs, which leaves it 4 hold buffers
there, and the top pads what its own paths lack.

Flat timing counts the budget of the ring inputs from the mean ``ring_clk`` arrival of all ring
registers, the tiles' ring flops included, which lies 11 ps earlier than the top's own. It read
+6.6 ps of hold from ``ring_in[2]`` into ``u_bridge.in_byte[2]`` in top-area-route-08, where the
top alone read +17.6 ps, as the 40 MS/s grade's flat timing did (40 MS/s grade, Margins of the
grade). The flow's repairs therefore give the bridge's input registers 20 ps of hold uncertainty,
12 ps above sign-off's 8 ps (``HOLD_PADDING_PINS`` and ``HOLD_PADDING_UNCERTAINTY`` in
``grades/area_top.cfg``). Flat hold rose to +12.4 ps, the top's cell area fell by 11.0 um2
and its setup in the flow by 8.2 ps (top-area-route-09).

Recovery
--------

Release 1.5 kept +9.1 ps of hold in the tile, +10.9 ps at the top and +9.3 ps flat, so recovery
after routing would spend hold slack that was not there. One hold buffer taken out costs 17 to
20 ps of hold at FF, downsizing changes footprints after the route is made, and flat setup reads
about 15 ps under the top. We therefore keep to these rules (Design review, finding 37):

- Downsizing and removal of repair buffers run only after the clock tree and its hold repair and
  before global routing, and keep at least 7 ps of hold above the uncertainty.
- Hold buffers go only through the order of the chains and the top's clock plan.
- After routing, a cell keeps its footprint. The ECO round mends setup by threshold-voltage swaps
  and adds only hold buffers (``ECO_SAME_FOOTPRINT``), which the area table counts.
- Recovery at the top is judged on flat timing, with about 5 ps to spare above its floors.

The trials, with the flow's figures (setup at SS and hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 28 16 40 16

   * - Trial
     - Run
     - Result
     - Kept
   * - no crosstalk cures from global routing on (``NOISE_CURES = 0``)
     - top-area-route-03
     - the global route's repair buffered 1 net with 6 buffers, in place of 2,854 nets with 2,430
       in top-area-route-01 (release 1.4: 2,317 nets, 2,095 buffers). 1,706.1 to 1,561.4 um2,
       setup +39.2 to +33.2 ps, hold +11.4 to +13.0 ps. Turned off from the floorplan on instead,
       global placement stopped, with scan chain 0 no longer traced through a tile
       (top-area-route-02).
     - yes, since no limit asks for the cures
   * - no buffers kept from timing-driven global placement (``PLACE_KEEP_REPAIRS = 0``)
     - top-area-route-04
     - 5,509 buffers (536.8 um2) not kept, and the placement stage's repair adds what the placed
       netlist needs. 1,561.4 to 1,517.7 um2, setup +81.7 ps, hold +14.7 ps.
     - yes
   * - the same at the tile
     - tile-area-route-03
     - 3,391.7 to 3,375.3 um2, setup +37.7 to +37.4 ps, hold +15.6 to +9.7 ps
     - no, 1.7 ps of hold above the Margins
   * - recovery on the built tree, down to 40 ps of setup
     - tile-area-route-04
     - the power recovery of the timing repair gave nothing (3,409.2 to 3,408.0 um2 on the clock
       tree stage). Downsizing that spends setup slack gave 3,391.7 to 3,380.2 um2 with hold at
       +9.6 ps. With the ECO round repairing hold to 10 ps, 208 hold buffers (12.1 um2) gave
       3,392.3 um2 and +15.8 ps, and the top's setup with these tile views fell to +38.5 ps.
     - no
   * - the ECO round with every footprint kept (``ECO_SAME_FOOTPRINT``)
     - tile-area-route-05
     - the same layout as tile-area-route-02
     - yes

The shipped build therefore runs no recovery of area. After routing it keeps the leakage recovery
of the low-power build, swaps that keep each footprint, and the ECO round's hold buffers.

Results of release 2.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 24 24 16

   * - Figure
     - Goal or floor
     - Release 2.1
     - Run
   * - tile, setup at SS, hold at FF
     - +30 ps, +8 ps
     - +47.4 ps, +15.0 ps
     - tile-area-signoff-03
   * - tile, cell area, die area
     - 3,440 um2, 6,131 um2
     - 3,391.7 um2, 6,130.9 um2
     - tile-area-signoff-03
   * - tile, power at SS
     - 2.35 mW
     - 2.158 mW
     - tile-area-signoff-03
   * - tile, static IR drop
     - 1%
     - 0.16% VDD, 0.15% VSS
     - tile-area-signoff-03
   * - top with the tile views, setup at SS, hold at FF
     - +30 ps, +8 ps
     - +55.9 ps, +11.2 ps
     - top-area-signoff-03
   * - top, cell area, die area
     - 1,665 um2, 133,300 um2
     - 1,429.1 um2, 130,434.1 um2
     - top-area-signoff-03
   * - top with its 16 tiles, power at SS
     - 44.5 mW
     - 40.54 mW
     - top-area-signoff-03
   * - top, static IR drop
     - 2%
     - 0.85% VDD, 1.00% VSS
     - top-area-signoff-03
   * - flat timing, setup at SS, hold at FF
     - +20 ps, +8 ps
     - +37.7 ps, +12.8 ps
     - project checks
   * - flat sustained full load, idle
     - 54.45 mW, idle at most 15%
     - 49.29 mW, idle 1.966 mW (4.0%)
     - project checks
   * - tile shape, channels
     - square at 58 to 62%, at most 10 um
     - 59.0%, 9.864 to 9.936 um
     - project checks
   * - tile clock pins at the top
     - within 27 ps at SS and 8 ps at FF
     - 6.0 ps at SS, 3.4 ps at FF
     - project checks
   * - SLVT share
     - at most 28% of cells
     - 0% at both levels (LVT 4.2% tile, 4.6% top)
     - project checks

Release 2.1 is release 2.0 with the status count filter (Dakar-RXBF interface, Reads) and the
top laid out again from synthesis, with the D16 top's hold repair: hold buffers only where an end
misses, and the tiles' clk pins padded where sign-off reads them 9 ps later than the flow's
extraction. The tile is release 2.0's, built again unchanged. Both levels signed off whole. The
tile keeps its three planted faults caught, 29 of 30 and 20 of 20 mutants and full line and
branch coverage. The top caught its seven planted faults, 28 of 30 and 19 of 20 mutants, with
full line and branch coverage; its survivor in the Gray step is caught by the status crossing
test (``tb/README.rst``). The flat full load lies 9.5% under release 1.5's 54.45 mW. The project
checks passed 15 of 15 on tile-area-route-05 and top-area-route-14
(``runs/rxbf_top/status-route.rst``).

D16 derivative
==============

The D16 derivative is release 2.1 at LINE_DEPTH 16, on its own smaller tile and top, for probes
whose sector fits a 16-sample line. It is a sibling of release 2.1, which stays the block at the
depth nearest the requirements' size estimate. Its function, ports, registers, packets, clocks,
modes and latencies in cycles are release 2.1's, and its beam sums follow the same rules of mute
and rounding. The RTL is release 2.1's files with the package of ``rtl/d16``, the one file that
sets the depth. ``make d16-TARGET`` builds TARGET in ``build/d16`` from ``grades/d16.mk`` and
``grades/d16_tile.cfg`` on top of release 2.1's settings, which its top takes unchanged, and the
benches run on cases that release 2.0's model writes at depth 16 (``d16/README.rst``).

What the depth changes
----------------------

Every figure below follows from LINE_DEPTH by the rules of the earlier sections.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - D16
   * - delay line
     - 24 samples, 4 banks of 6 rows
     - 16 samples, 4 banks of 4 rows
   * - clock gates of the line storage, bank read
     - 96, 96:1
     - 64, 64:1
   * - usable delay, E
     - 1 to 20 7/8 samples, 8 to 167 eighths
     - 1 to 12 7/8 samples, 8 to 103 eighths
   * - span of E
     - 636 u
     - 380 u
   * - smallest window start accepted (ARM code 1 below it)
     - 28
     - 20
   * - pre-roll frame
     - W - 26
     - W - 18
   * - STATUS bits 15 to 8
     - 24 (0x18)
     - 16 (0x10)
   * - registers of a tile, synthesized
     - 6,341
     - 5,053

Of the tile's 1,288 fewer registers, 1,280 are the eight missing slots of 40 bits in each of the
four element groups, and the rest are bits of the row and slot registers. At depth 16 every bank
row index lies in its bank, so the tile's equivalence proof takes no unknown of the RTL as a
don't-care (``EQUIVALENCE_STRICT_X`` in ``grades/d16.mk``).

Steering span
-------------

In the far field the outer element centres of a patch differ by ``327 u (|u_x| + |u_y|)`` (Usable
delay range and clamping). Keeping release 2.0's 173 u for the near-field curvature and the depth
drift of T, the 380 u span leaves 207 u to the steering spread, which allows
``|u_x| + |u_y|`` up to 207 / 327 = 0.63. That is 39 degrees from broadside in azimuth or
elevation alone and 27 degrees in the plane of the array's diagonal, where release 2.0 allows any
direction. A steeper line loses element-beams to the mute while its delays leave the span.

The 173 u were the margin that the steepest direction leaves at depth 24, not a bound of the near
field. At depth 16 the near field of a line's first samples takes more than that. The
derivative's workloads steer within 0.63 (the second line at azimuth -23 and elevation 13 degrees
in place of -25 and 15), and still mute 3.54% of the top workload's element-beams and 1.01% of
the tile workload's. Nearly all of them fall in the first 100 output samples of each line, where
the window starts 32 samples after the trigger.

Goals of the D16 derivative
---------------------------

The locked limits ``signoff/rxbf_tile_d16.limits.toml`` and ``signoff/rxbf_top_d16.limits.toml``
repeat release 2.0's limits with these goals.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - ``rxbf_tile``
     - ``rxbf_top``
     - Reason
   * - cell area
     - at most 2,860 um2
     - at most 1,450 um2
     - release 2.0's tile less the shorter lines' saving, with about 2% to spare, and release
       2.0's top, whose function does not grow
   * - die area
     - at most 5,081 um2
     - at most 112,300 um2
     - the 71.28 um square, and four such tiles a side in release 2.0's channels, margins and
       bands with 4 um of band to spare
   * - power at SS on the derivative's workload
     - at most 2.16 mW
     - at most 40.6 mW
     - release 2.0's 2.158 and 40.56 mW
   * - setup at SS, hold at FF
     - +30 ps, +8 ps
     - +30 ps, +8 ps
     - Margins of the area build

The project's checks keep release 2.0's bounds, with the flat sustained full load at most release
2.0's 49.32 mW (``CHECK_FULL_LOAD_LIMIT_MW`` in ``grades/d16.mk``) and idle at most 15% of it.

Outline of the D16 derivative
-----------------------------

The flow sizes a tile from the netlist after the scan swap. The cells less the spare groups get
10% for growth, and the die is the smallest of whole row pairs that holds them with the spares at
60%. The first synthesis gave 2,195.9 um2, 2,564.2 um2 after the swap and 2,651.8 um2 with the
taps. A core of 128 row pairs, 69.12 um square with release 2.0's margin of 1.08 um a side, holds
that at 55.5% now and 60.9% with the margin, so the tile's settings name ``DIE_SIDE`` 71.28 um
(5,080.8 um2). Release 2.0's 78.30 um can be replaced by a later settings file but not unset, so
the side is named once, in the derivative's own file.

The core is 4,777.6 um2, and the tile-shape check's 58 to 62% is 2,771 to 2,962 um2 of cells and
taps. The 770 taps take 22.5 um2, which leaves 2,749 to 2,940 um2 for the cells. The cell goal of
2,860 um2 lies at 60.3%, and the routed tile's 2,779.9 um2 at 58.7%. The spare groups keep their
6 x 6 grid over the smaller core, now 11.52 um apart.

The top keeps release 2.0's plan: 4 x 4 tiles with 9.9 um channels, 4.86 um margins at the sides
and bands of 10.8 and 16.2 um. Its width is 2 x 4.86 + 4 x 71.28 + 3 x 9.9 = 324.54 um and its
height 10.8 + 16.2 + 4 x 71.28 + 3 x 9.9 = 341.82 um, a die of 110,933.4 um2. The bands hold the
same cells as release 2.0's on a die 28 um narrower, so they keep the heights that release 2.0's
route trials found as the narrowest that cost no cell area (Outline). The bumps keep
their size, grid and checkerboard, refitted to the die: 8 columns of 8 rows, 64 bumps, the first
centred at (11.07, 19.71) um, with five source points on each strap under a bump, 320 a net.

Area by class of the D16 derivative
-----------------------------------

Cell area of the routed layouts by class, in um2, from ``make area-cell-breakdown`` and ``make
d16-cell-breakdown``. The tile's budget is the plan's, the top's is release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tile class
     - Release 2.0
     - D16
     - Change
   * - scan flops
     - 2,311.5
     - 1,841.9
     - -469.5
   * - clock gates
     - 67.9
     - 59.0
     - -8.9
   * - clock tree buffers
     - 67.8
     - 57.1
     - -10.6
   * - hold buffers, every class, ECO round included
     - 12.7
     - 6.2
     - -6.5
   * - repair buffers and port buffers
     - 111.9
     - 84.4
     - -27.5
   * - spare cells
     - 65.1
     - 65.1
     - 0.0
   * - logic, ``u_delay_lines``
     - 251.9
     - 172.6
     - -79.3
   * - logic, the rest
     - 503.0
     - 493.5
     - -9.5
   * - total
     - 3,391.7
     - 2,779.9
     - -611.8

The scan flops and the delay lines' logic give 549 um2 of the 612 um2, as the plan's estimate had
it (about 467 um2 and a third of the lines' 252 um2). At the top the function is unchanged, and
the hold repair of the next section is what moved.

Hold repair at the top
----------------------

The router's hold repair pads, beside the ends that miss the margin, ends that meet it narrowly.
In release 2.0's top that took 1,058 buffers at global routing for 22 ends that missed, and left
the column sample registers, whose stages sit on different tiles' gated trees, with 35 to 45 ps
of hold at FF after routing. The derivative's first top did the same (1,271 buffers for 2 ends at
global routing, 1,143 for 4 in the routed ECO round). Its flow has hold repair buffer only the
ends that miss (``HOLD_REPAIR_MISSES_ONLY``, through the hook ``tools/hooks/hold_repair.tcl``).

Sign-off then read two classes of path worse than the flow. The column links read 2 ps worse, so
the top's hold margins are 14 ps in the flow and 12 ps in the ECO round, 4 ps above release
2.0's. The paths into the tiles read 9 ps worse, because sign-off's extraction puts the tiles' clk
pins 9 ps later at FF on the spine wires, so the tiles' clk pins take the bridge's 12 ps of extra
hold uncertainty in the repairs (``HOLD_PADDING_PINS``). The top's functional and ECO round hold buffers
fell from 1,438 to 523, 89.4 to 35.3 um2, and all its hold buffers from 1,703 to 735, 111.3 to
53.5 um2.

Results of the D16 derivative
-----------------------------

From the clean rebuild of ``runs/release-2.0-d16.rst``, whose figures equal those of the working
folder's runs in the route records.

.. list-table::
   :header-rows: 1
   :widths: 36 24 24 16

   * - Figure
     - Goal or floor
     - D16
     - Run
   * - tile, setup at SS, hold at FF
     - +30 ps, +8 ps
     - +45.4 ps, +13.5 ps
     - tile-d16-signoff-04
   * - tile, cell area, die area
     - 2,860 um2, 5,081 um2
     - 2,779.9 um2, 5,080.8 um2
     - tile-d16-signoff-04
   * - tile, power at SS
     - 2.16 mW
     - 2.016 mW
     - tile-d16-signoff-04
   * - tile, static IR drop
     - 1%
     - 0.14% VDD, 0.13% VSS
     - tile-d16-signoff-04
   * - top with the tile views, setup at SS, hold at FF
     - +30 ps, +8 ps
     - +60.0 ps, +10.5 ps
     - top-d16-signoff-05
   * - top, cell area, die area
     - 1,450 um2, 112,300 um2
     - 1,447.3 um2, 110,933 um2
     - top-d16-signoff-05
   * - top with its 16 tiles, power at SS
     - 40.6 mW
     - 38.22 mW
     - top-d16-signoff-05
   * - top, static IR drop
     - 2%
     - 1.25% (worst of both nets)
     - top-d16-signoff-05
   * - flat timing, setup at SS, hold at FF
     - +20 ps, +8 ps
     - +38.1 ps, +13.6 ps
     - project checks
   * - flat sustained full load, idle
     - 49.32 mW, idle at most 15%
     - 46.21 mW, idle 1.865 mW (4.0%)
     - project checks
   * - tile shape, channels
     - square at 58 to 62%, at most 10 um
     - 58.7%, 9.864 to 9.912 um
     - project checks
   * - tile clock pins at the top
     - within 27 ps at SS and 8 ps at FF
     - 9.9 ps at SS, 4.2 ps at FF
     - project checks
   * - SLVT share
     - at most 28% of cells
     - 0% at both levels (LVT 5.4% tile, 4.8% top)
     - project checks

The derivative takes release 2.1's status count filter and counters. The tile signed off whole,
with its faults caught (3 of 3), full line and branch coverage and 29 of 30 and 20 of 20 mutants.
The top's own cells are 1,447.3 um2 against 1,450, with the D16 top's hold buffers kept for
hold repair alone (``grades/d16_top.cfg``, ``runs/rxbf_top/status-route.rst``). It caught its seven faults and 28 of 30 and 19 of 20
mutants, with full coverage, and the project checks passed 15 of 15 on the shipped stage.
