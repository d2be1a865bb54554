====================
Dakar-RXBF interface
====================

``rxbf_top`` has three interfaces. The sample bus enters on the north edge, facing the ADC array.
The beam-sum stream to the cable serializer and the register ring to the host are on the south
edge, together with the clocks, resets and scan ports. ``rxbf_tile`` connects only to the top and,
through the ring and scan ports, to its neighbours in ring order. All ports are sampled or
launched on the rising edge of their clock. The arithmetic that produces the beam sums, the line
sequence and the budgets are in the Dakar-RXBF specification.


Ports of rxbf_top
=================

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 16 9 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.12 GHz in ``func``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``smp_data``
     - in
     - 80
     - ``clk``
     - north
     - eight 10-bit samples per cycle
   * - ``smp_strobe``
     - in
     - 1
     - ``clk``
     - north
     - cycle 0 of an input frame
   * - ``smp_line``
     - in
     - 1
     - ``clk``
     - north
     - with ``smp_strobe``, frame 0 of a receive line
   * - ``bsum_data``
     - out
     - 16
     - ``clk``
     - south
     - beam sum, zero when not valid
   * - ``bsum_valid``
     - out
     - 1
     - ``clk``
     - south
     - ``bsum_data`` holds a beam sum
   * - ``bsum_first``
     - out
     - 1
     - ``clk``
     - south
     - first word of an output sample (tile 0, beam 0)
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 50 MHz in ``func``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte from the host
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ``ring_in`` holds a byte
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte back to the host, free while ``ring_out_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - ``ring_out`` holds a byte
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable, test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - high for the whole scan test, read by no logic
   * - ``scan_in``
     - in
     - 16
     - see Scan
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - see Scan
     - south
     - chain outputs


Ports of rxbf_tile
==================

The edges are given for a tile in R0. The Dakar-RXBF specification lists how the other orientations move
them.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 16 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south-east
     - the tile's gated clock from the top
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south-east
     - core reset from the top's synchronizer, used synchronously
   * - ``smp_data``
     - in
     - 40
     - ``clk``
     - north
     - one patch row, in-patch column c in bits [10c+9:10c]
   * - ``smp_we``
     - in
     - 1
     - ``clk``
     - north
     - write the row into the current slot
   * - ``smp_row``
     - in
     - 2
     - ``clk``
     - north
     - patch row r of the write
   * - ``seq_frame``
     - in
     - 1
     - ``clk``
     - north
     - start of a tile frame
   * - ``seq_swap``
     - in
     - 1
     - ``clk``
     - north
     - copy shadows to active, seed the trackers
   * - ``seq_run``
     - in
     - 1
     - ``clk``
     - north
     - trackers step while high
   * - ``bsum_data``
     - out
     - 16
     - ``clk``
     - south
     - patch sum, zero when not valid, from a flop
   * - ``bsum_valid``
     - out
     - 1
     - ``clk``
     - south
     - from a flop
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset from the top's synchronizer, used synchronously
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - west
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ``ring_in`` holds a byte
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - east
     - ``ring_in`` delayed by one ``ring_clk``
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ``ring_in_valid`` delayed by one ``ring_clk``
   * - ``ring_node``
     - in
     - 4
     - static
     - south
     - tied at the top to the patch index p
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable, test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - high for the whole scan test, read by no logic
   * - ``scan_in``
     - in
     - 4
     - see Scan
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - see Scan
     - south
     - chain outputs, tied to zero in the RTL

The tile registers ``smp_*`` and ``seq_*`` at its inputs, and drives ``bsum_*`` and ``ring_out*``
from flops.


Sample bus
==========

``smp_strobe`` is high in cycle 0 of each input frame, and frames follow each other every 32
cycles. The source must keep this spacing. The block does not check it. A core reset ends the
spacing: the first strobe may come in any cycle from the first edge after the release.

In cycle c (0 to 31) of a frame, sample i (0 to 7) in ``smp_data[10i+9:10i]`` is array element
8c + i, at array row c >> 1 and column 8(c & 1) + i. Tile p = 4 prow + pcol therefore receives
its patch row r in cycle 8 prow + 2r + (pcol >> 1) of the frame, in the 40-bit half
``smp_data[40(pcol & 1)+39 : 40(pcol & 1)]``, with in-patch column c in bits [10c+9:10c] of that
half.

``smp_line`` is sampled only in a cycle with ``smp_strobe``, and is ignored in other cycles.
A frame with both is a trigger and marks the firing. Input sample n of a line is the sample of the
n-th frame after the trigger frame, which is sample 0. The rules that accept or ignore a trigger
are in the Dakar-RXBF specification (Line sequence).


Beam-sum stream
===============

For each output sample k (k = 0 to N - 1) of a started line, the block delivers 32 words on 32
consecutive cycles with ``bsum_valid`` high. Word j (0 to 31) is the patch sum of tile j >> 1,
beam j & 1. ``bsum_first`` is high with word 0 only. Output samples follow each other without a
gap, so a line delivers 32N consecutive valid words.

Let t(f) be the cycle in which ``smp_strobe`` of input frame f of the line is at the pins, frame
0 being the trigger frame. Word 0 of output sample k is on the pins in cycle t(W + k) + 62. A line
that is dropped or ignored delivers no words. Whenever ``bsum_valid`` is low, ``bsum_data`` and
``bsum_first`` are zero.

An element whose delay leaves the usable range at output sample k adds nothing to its beam's word
of that sample (Dakar-RXBF specification, Usable delay range and clamping). This is the behaviour
of release 1.1. Release 1.0 added the element's sample at the clamped delay with its full weight,
and its host had to keep every delay of a line inside the range. A line whose delays stay inside
the range gets the same words from both releases, and every port, register, packet and latency is
the same in both.

From release 1.5 a beam sum that lies exactly halfway between two output values is rounded to the
even one, where releases up to 1.4 rounded it up (Dakar-RXBF specification, Apodization,
accumulation and output). A tie rounded up is half an LSB high, and the system adds 144 patch
sums per beam. Only the words on a tie with an odd half-up value change, each one LSB lower. A
saturated word stays saturated, so a tie at +32767.5 LSB still gives 0x7fff, while a tie at
-32767.5 LSB gives 0x8000. Ports, registers, packets and latencies are those of release 1.4.


Tile sequencing
===============

These are the rules between the top and a tile. They matter for a testbench of the tile alone.
Cycle t is the cycle in which ``seq_frame`` is at the tile's pins, and every input is registered
at the tile before use.

- ``smp_we`` writes ``smp_data`` as patch row ``smp_row`` into the current write slot, at the end
  of the cycle after ``smp_we``. The slot advances after the write of row 3.
- ``seq_frame`` is a one-cycle pulse, 32 cycles apart within a window. On it the tile latches the
  write slot (age 0 is the slot before it) and the corner snapshot, and starts that frame's 32
  element-beams.
- ``smp_we`` of row 3 of the age-0 sample must come before cycle t, ``smp_we`` of row 3 of the
  next sample in cycle t or later, and ``smp_we`` of row 0 of the sample after next in cycle
  t + 36 or later. The tile's last bank read of the frame is in cycle t + 36, which is its read
  latency of 35 cycles from the registered ``seq_frame``.
- ``seq_run`` rises in the cycle of the first ``seq_frame`` of the window and must stay high at
  least until the last one. The top holds it through the 31 cycles after the last. The trackers
  step once per cycle while it is high.
- ``seq_swap`` is a one-cycle pulse at least one cycle before the first ``seq_frame`` of a window
  and at least 37 cycles after the last ``seq_frame`` of the window before. It copies the
  apodization and offset shadows into the active copies and loads the eight trackers with their
  seeds.
- The tile delivers beam 0 in cycle t + L_TILE and beam 1 in the cycle after, with ``bsum_valid``
  high. L_TILE is 41 (``TILE_OUTPUT_LATENCY`` in ``rxbf_pkg``).

Counted in rising edges, the edge that samples ``seq_frame`` is followed 40 edges later by the
edge that launches the beam-0 word. The tile testbench labels each cycle by that edge, so it
prints 40 for the same latency.


Register ring
=============

The ring carries bytes on ``ring_in`` qualified by ``ring_in_valid``. A packet is a run of
consecutive valid bytes: byte 0 is the opcode, byte 1 the address, and the payload follows. The
opcode fixes the length. After a packet's last byte, the next valid byte starts a new packet, so
packets may follow each other in one valid run. All nodes know the length of all opcodes,
including those they do not take.

If ``ring_in_valid`` falls before a packet's last byte, the packet is cut. All nodes discard the
rest of it, bytes already written stay written, and the bridge sets CUT. An unknown opcode is
skipped to the end of its valid run and sets BAD. Its bytes still pass along the ring.

The bridge registers the stream at the top's ``ring_in`` and forwards it into tile 0. Each tile
passes it on with one ``ring_clk`` of delay and takes the payload of the packets addressed to it
as the bytes pass. The bridge drives ``ring_out`` from the output of tile 12, the last in ring
order, so a byte on ``ring_in`` in cycle c is on ``ring_out`` in cycle c + 19. Bytes come back in
the order sent, with two changes: write packets dropped while armed or arming do not come back,
and the payload of a READ comes back filled in.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 36 12

   * - Opcode
     - Name
     - Byte 1
     - Payload
     - Bytes
   * - 0x10
     - CORNER
     - {beam, gy[2:0], 0, gx[2:0]}
     - seeds T, M, A0, A1 of one grid point and beam, 11 bytes
     - 13
   * - 0x20
     - APOD
     - {beam, 000, node[3:0]}
     - weight of in-tile element i in payload byte i, 16 bytes
     - 18
   * - 0x30
     - OFFSET
     - {0000, node[3:0]}
     - O_0 then O_1, 8-bit signed, whole samples
     - 4
   * - 0x40
     - TOPWR
     - register address
     - 16-bit value, low byte first
     - 4
   * - 0x50
     - ARM
     - 0x00
     - none
     - 2
   * - 0x60
     - READ
     - register address
     - two bytes sent as zero, filled by the bridge, low byte first
     - 4
   * - 0x70
     - CLEAR
     - 0x00
     - none
     - 2

Address bits shown as zero are reserved. The host sends them as zero, and the tiles ignore them
(bit 3 of a CORNER address, bits 6:4 of an APOD address, bits 7:4 of an OFFSET address). The bridge
ignores byte 1 of ARM and CLEAR, and decodes the whole address byte of TOPWR and READ.

CORNER payload
--------------

The 11 payload bytes hold 88 bits, little endian: T in bits 13:0, M in 37:14, A0 in 61:38, A1 in
85:62, and bits 87:86 zero.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Bits 7 to 0
   * - 2
     - T[7:0]
   * - 3
     - M[1:0], T[13:8]
   * - 4
     - M[9:2]
   * - 5
     - M[17:10]
   * - 6
     - A0[1:0], M[23:18]
   * - 7
     - A0[9:2]
   * - 8
     - A0[17:10]
   * - 9
     - A1[1:0], A0[23:18]
   * - 10
     - A1[9:2]
   * - 11
     - A1[17:10]
   * - 12
     - 00, A1[23:18]

Top registers
-------------

The top's registers are 16 bits wide. TOPWR writes WSTART and WLEN while not armed, each byte as
it arrives, and READ reads all six. A TOPWR to any other address does nothing. A READ of an
address above 5 returns zero.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Content
   * - 0
     - WSTART
     - rw
     - window start W in samples (shadow)
   * - 1
     - WLEN
     - rw
     - window length N in samples (shadow)
   * - 2
     - STATUS
     - r
     - flags, arm error code and LINE_DEPTH, below
   * - 3
     - LINES
     - r
     - lines started, counted on ``clk``
   * - 4
     - IGNORED
     - r
     - triggers ignored (see Line sequence in the Dakar-RXBF specification)
   * - 5
     - DROPPED
     - r
     - accepted lines whose swap saw armed_s low, so the line did not start

WSTART and WLEN keep and return all 16 bits, and ARM checks the 16-bit values. The sequencer takes
bits 13:0, which hold the whole value whenever ARM succeeds.

LINES, IGNORED and DROPPED count on ``clk``, wrap at 65,536 and cross into the ring in Gray code.
A core reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - STATUS bits
     - Name
     - Meaning
   * - 0
     - armed
     - set by a successful ARM, cleared when the bridge sees taken or by a ring reset. It reads 1
       from the ARM's acceptance on, while the ARM still travels round the chain (see Arming)
   * - 1
     - taken
     - the core's taken level, as synchronized into ``ring_clk``
   * - 2
     - CUT
     - sticky, a packet was cut
   * - 3
     - BAD
     - sticky, an unknown opcode was seen
   * - 4
     - REFUSED
     - sticky, a write packet was dropped while armed
   * - 7:5
     - arm error code
     - result of the last ARM, below
   * - 15:8
     - LINE_DEPTH
     - constant, 24

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 0
     - the last ARM succeeded, or no ARM has come since the last CLEAR or ring reset
   * - 1
     - refused, W < LINE_DEPTH + 4
   * - 2
     - refused, N = 0
   * - 3
     - refused, W + N > 16383
   * - 4
     - refused, CUT or BAD is set
   * - 5
     - refused, already armed or arming, or taken (synchronized) still high

Each ARM writes the code. A refused ARM writes the lowest code whose condition holds and leaves
armed as it was. An ARM for which no condition holds sets armed and writes 0. CLEAR clears CUT,
BAD, REFUSED and the code. It takes effect at the second ``ring_clk`` edge after its last byte is
on ``ring_in``, as an ARM is accepted. It does not change armed.

Arming
------

The bridge accepts an ARM at the second ``ring_clk`` edge after its last byte is on ``ring_in``,
and drops write packets from the next byte on. It forwards the ARM into the chain like any other
packet and sets armed at the 19th edge, when the same ARM leaves on ``ring_out``. By then every
byte sent ahead of the ARM has reached the shadows of the last tile in the chain. From acceptance
to that edge the bridge is arming: STATUS bit 0 reads 1, writes are dropped and another ARM is
refused with code 5, but armed_s is still low. armed reaches the trigger decision at most three
``clk`` cycles after it is set.

A trigger before that is ignored and counted in IGNORED, and never starts a line with shadows that
are still being written. To have a trigger accepted, the host puts the last byte of the ARM on
``ring_in`` at least 34 ``ring_clk`` cycles and at least 24 frames (686 ns) before the cycle of the
``smp_strobe`` that carries it.

Host timing at 40 MS/s
----------------------

In the 40 MS/s grade (release 1.2) ``clk`` runs at 1.28 GHz (781.25 ps) and ``ring_clk`` stays at
50 MHz. One ``ring_clk`` cycle is then 25.6 ``clk`` cycles, or 0.8 frames, in place of 22.4 cycles
or 0.7 frames. The rules of this interface that count ``clk`` cycles or ``ring_clk`` cycles hold in
both grades as written, and the packets are the same. Times in nanoseconds elsewhere in this
interface, and the ``clk`` frequency in the port table, are those of the 35 MS/s grade. The host
computes the CORNER seeds at the grade's distance unit (Dakar-RXBF specification, 40 MS/s grade).

A ring load of a given length takes the same time in both grades, but 8/7 as many ``clk`` cycles
and frames at 40 MS/s. A host that fits its loads into the idle gap between receive windows and
counts that gap in ``clk`` cycles or frames must allow for this. The loads below are those of the
specification (Bytes per line and line period), whose handshake adds about 1.7 us in both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ring load
     - Time
     - 35 MS/s, ``clk`` cycles and frames
     - 40 MS/s, ``clk`` cycles and frames
   * - One byte
     - 20 ns
     - 22.4, 0.7
     - 25.6, 0.8
   * - Every line, 724 bytes
     - 14.48 us
     - 16,219, 506.8
     - 18,534, 579.2
   * - Line with new apodization, 1,300 bytes
     - 26.00 us
     - 29,122, 910.1
     - 33,280, 1,040
   * - Every line, with the handshake
     - 16.2 us
     - 18,145, 567
     - 20,736, 648
   * - Line with new apodization, with the handshake
     - 27.7 us
     - 31,026, 970
     - 35,456, 1,108

A line of W = 40 and N = 1,200 lasts 1,240 frames, which is 35.4 us at 35 MS/s and 31.0 us at
40 MS/s. The window still sets the line period at 40 MS/s when the apodization changes every line,
with about 3.3 us to spare in place of 7.7 us. The ring sets it for a line whose window and
transmit gap add up to fewer than about 1,108 frames with new apodization, or about 648 frames
without.

The arming rule above holds in both grades. At 35 MS/s its 24 frames (686 ns) are the longer term.
At 40 MS/s 24 frames last only 600 ns, and the 34 ``ring_clk`` cycles (680 ns, 870.4 ``clk``
cycles or 27.2 frames) bind. A host that places its trigger a whole number of frames after the ARM
must therefore wait at least 28 frames (700 ns). A trigger 24 frames after the ARM, as a 35 MS/s
host may place it, is not sure to be accepted. If armed_s has not yet risen, the trigger is ignored
and counted in IGNORED.

After a swap, the first shadow write can reach a tile no earlier than 5 ``ring_clk`` edges later
(Dakar-RXBF specification, Line sequence). That is 128 ``clk`` cycles at 40 MS/s and 112 at 35 MS/s,
against the 7 cycles in which the tiles take the swap.

D16 derivative
--------------

The D16 derivative is release 2.1 at LINE_DEPTH 16 (Dakar-RXBF specification, D16 derivative).
Its ports, packets, registers and timing in cycles are those of this interface, except for the
three values that follow from the depth.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Value
     - Release 2.0
     - D16
   * - smallest window start W that an ARM accepts (code 1 below it)
     - 28
     - 20
   * - element delay E that the seeds may give, in eighths of a sample, before the mute takes the
       element-beam
     - 8 to 167
     - 8 to 103
   * - STATUS bits 15 to 8
     - 24 (0x18)
     - 16 (0x10)

A host can tell the two apart by the depth field. The span of E is 380 u, which allows steering
up to ``|u_x| + |u_y|`` of about 0.63 with 173 u kept for curvature and drift. Near the start of a
line the near field can take more of the span than that, and the mute then takes element-beams
out of the aperture, as in release 2.0.

Reads
-----

The bridge fills in a READ's two payload bytes as they pass into the chain, and the response
leaves on ``ring_out`` 19 cycles after the request entered. Both bytes come from one sample of the
register, taken at the second ``ring_clk`` edge after the first payload byte is on ``ring_in``.
A READ of LINES, IGNORED or DROPPED returns a count that the counter held, never a mixture of
two. The bridge takes a count when two consecutive ``ring_clk`` samples of its Gray code agree,
because a core reset clears many bits at once. The count is exact when it has not changed for four
``ring_clk`` cycles before that edge. While a count changes between every two samples, which a
trigger in every frame can do with ``ring_clk`` slower than the frame rate, a READ returns the
last count taken before.

Tile shadow registers
---------------------

A tile decodes its patch column pcol = ``ring_node[1:0]`` and row prow = ``ring_node[3:2]``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Packet
     - Taken when
     - Writes
   * - CORNER
     - (gx, gy) is one of the tile's corners: corner 0 at (pcol, prow), 1 at (pcol + 1, prow), 2 at
       (pcol, prow + 1), 3 at (pcol + 1, prow + 1)
     - the seeds of that corner's tracker for the beam in bit 7 of byte 1
   * - APOD
     - node = ``ring_node``
     - the 16 apodization weights of the beam in bit 7 of byte 1
   * - OFFSET
     - node = ``ring_node``
     - O_0 and O_1

A CORNER packet for a shared point is taken by all tiles that have the point as a corner, each
into the tracker of that corner. A point with gx or gy above 4 is taken by none. Shadow bytes are
written as they arrive, with no staging, and the shadows are never reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Trigger while armed_s is low
     - Ignored, IGNORED counts it.
   * - Trigger while a window runs, before its last sample has been written (the pre-roll
       included)
     - Ignored, IGNORED counts it, and the running line is not affected.
   * - Trigger after the running window's last sample, during the drain
     - Accepted as frame 0 of the new line. The swap waits for the end of the drain and then
       checks armed_s.
   * - Trigger while an accepted line waits for its swap
     - Ignored, IGNORED counts it. The pending swap also keeps the tile clocks on for one more
       frame.
   * - Trigger while taken is still high from the last swap
     - Ignored, IGNORED counts it.
   * - Trigger while the core reset is asserted
     - Neither accepted nor counted.
   * - Trigger sooner after an ARM than Arming allows
     - Ignored and counted in IGNORED while armed_s is still low. The line starts with the next
       trigger after armed_s has risen.
   * - ARM and a write packet
     - Packets are serial at the bridge, so their order decides. A write ahead of the ARM is
       forwarded and lands in the shadows, and a write after the ARM is dropped.
   * - Write packet (CORNER, APOD, OFFSET, TOPWR) while armed or arming
     - Dropped at the bridge. It is not forwarded, does not come back on ``ring_out``, changes no
       register, and sets REFUSED. Whether a write packet is dropped is decided at its opcode
       byte, for the whole packet.
   * - Write packet while armed that is also cut
     - Dropped, and sets both REFUSED and CUT.
   * - ARM while armed or arming, or while taken (synchronized) is high
     - Refused with code 5. armed stays as it was. A refused ARM is still forwarded round the
       chain, and the bridge does not take its return for that of the accepted ARM.
   * - ARM with more than one failing condition
     - Refused with the lowest code that applies.
   * - Successful ARM while an error code stands
     - armed is set and the code becomes 0. The sticky flags stay.
   * - READ, CLEAR or an unknown opcode while armed
     - Handled as usual and passed along. CLEAR does not change armed.
   * - TOPWR of WSTART or WLEN while a window runs (not armed)
     - Changes the shadow only. The running window uses its active copies.
   * - Swap and ring reset
     - If the swap still sees armed_s high, before the cleared armed has crossed into ``clk``,
       the line starts with the shadows as loaded. If it sees armed_s low, the line does not
       start and DROPPED counts it. Since no write enters the chain while armed, the line never
       gets a mixture of old and new shadows from a load made after the ARM.
   * - Swap and core reset in the same cycle (``rst_n`` low at the edge that ends the swap cycle)
     - The reset wins. There is no swap, taken never rises and armed stays set, so the next
       accepted trigger starts a line with the same configuration.
   * - Core reset within three ``ring_clk`` cycles after a swap
     - Taken may be cleared before the ring has seen it. armed then stays set, and the next
       accepted trigger starts a line with the same configuration.
   * - READ of LINES, IGNORED or DROPPED while the count changes
     - Returns a count that the counter held, as given under Reads.
   * - Packet cut by ``ring_in_valid``
     - All nodes drop the rest, and CUT is set. Shadow or register bytes already written stay
       written, so a TOPWR cut after its first payload byte has changed the low byte only. A cut
       ARM or CLEAR has no effect. A READ cut after its first payload byte returns that byte
       filled in. ARM is refused with code 4 until CLEAR, so the host rewrites, clears and then
       arms.
   * - Reserved address bits set
     - Ignored, as under Register ring.


Resets
======

Each reset pin goes through a synchronizer, which asserts at once and releases on the second
rising edge of its clock at which the pin reads high. Hold each reset low for at least four cycles
of its clock, with the clock running. A port ignores any transfer that it samples while its
domain's synchronized reset is asserted. The third rising edge at which the pin reads high is the
first edge after the release, and a transfer sampled there is accepted as usual.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - Outputs during reset
     - ``bsum_valid``, ``bsum_first`` and ``bsum_data`` low from the second rising ``clk``
       edge after ``rst_n`` falls, at the latest
     - ``ring_out_valid`` and ``ring_out`` low from the second rising ``ring_clk`` edge after
       ``ring_rst_n`` falls, at the latest
   * - Ignored during reset
     - ``smp_strobe``, ``smp_line``, ``smp_data``
     - ``ring_in``, ``ring_in_valid``
   * - Cleared
     - window, pending swap, sequencer, taken, pipelines, column strobes, gather, stream outputs,
       LINES, IGNORED, DROPPED, and in the tiles the valid pipelines, frame counters, write slot
       and output
     - bridge, the parser and pass-through register of each node, CUT, BAD, REFUSED, arm error
       code, armed
   * - Kept
     - armed, and armed_s, which follows it through the reset, all shadows, the active copies,
       delay lines, trackers, snapshots
     - all shadows (WSTART and WLEN included), the active copies, LINES, IGNORED, DROPPED
   * - Other domain
     - The ring keeps working. READs return the cleared counts once they have crossed.
     - armed_s falls within one ``ring_clk`` cycle and three ``clk`` cycles after ``ring_rst_n``
       falls. A running line is not affected.
   * - First edge after the release
     - No line is running. A trigger there is accepted if armed_s is high.
     - The byte there starts a packet.

While the core reset is asserted, all tile clock gates are enabled so the tiles see their
synchronous reset. A ring reset in mid-packet loses the packet without setting CUT, and may leave
part of it written, so the host rewrites the whole line's configuration after a ring reset before
it arms.


Scan
====

In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high. Each chain stays in
one clock domain, and every scan flop inverts from its scan input to its output. The tile's chains
0 to 2 are on ``clk`` and chain 3 on ``ring_clk``. Ring positions 0 to 15 are tiles 0, 1, 2, 3, 7,
6, 5, 4, 8, 9, 10, 11, 15, 14, 13, 12.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Top chain
     - Clock
     - Tile chains it passes, in order
   * - j = 0 to 11
     - ``clk``
     - segments 4j to 4j + 3, where segment 3q + i is chain i of the tile at ring position q
       (chain 0 passes chains 0, 1 and 2 of ring position 0 and chain 0 of ring position 1)
   * - j = 12 to 15
     - ``ring_clk``
     - chain 3 of the tiles at ring positions 4(j - 12) to 4(j - 12) + 3

The top's own scan flops of each clock follow the last tile segment of their chain, as
the Dakar-RXBF specification (Modes, scan and resets) describes. The flops of the two reset
synchronizers are not on any chain. In the RTL the chains are wired through the tiles' ports only.
The flow stitches the flops and writes each chain's order to its stitching report, and the scan
shift check runs on the stitched netlist.

In shift the functional outputs are free. func mode starts with both resets, as under Resets.
