============================
Dakar-RXBF integration notes
============================

``rxbf_top`` is a hard block that holds the whole receive beamformer of the chip: sixteen patch
tiles in a 4 x 4 array with the control top around them. The ADC array connects on its north edge.
The cable serializer, the register ring host, clocks, resets and scan connect on its south edge.
With the LINE_DEPTH 24 tile the die is 361.26 x 386.64 um (``specification.rst``, Floorplan).
The ports and registers are specified in ``interface.rst``.


Hookup
======

Clocks
------

``clk`` is the core clock at 1.12 GHz, 32 times the sample rate. The sample bus is synchronous to
it, so the ADC sample clock must be derived from ``clk`` with one sample per 32 cycles.
``ring_clk`` runs at 50 MHz and may be asynchronous to ``clk``. The block holds the clock gates
and builds the clock tree from the ``clk`` pin at the middle of the south edge, so the chip
delivers ``clk`` to that pin only. In scan shift both clocks run at 10 ns.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously. Each goes through
a synchronizer inside the block. Hold each low for at least four cycles of its clock with
the clock running. The domains are independent, so either can be reset while the other keeps
working. The first cycle in which each port accepts a transfer after its reset is defined in
``interface.rst`` (Resets).

Sample bus and beam-sum stream
------------------------------

The ADC array drives ``smp_data``, ``smp_strobe`` and ``smp_line`` with ``smp_strobe`` in the first
cycle of each frame and ``smp_line`` with it on the frame of each firing. The cable serializer
takes ``bsum_data`` when ``bsum_valid`` is high. A sample's 32 words follow one another with
``bsum_first`` on the first, and a line's samples follow without a gap.

The patch sums leave the block with each patch's coarse delay G - O_b still to be applied
(``specification.rst``, Interpolation and offset). The system that adds the 32 patch sums of a
beam must align them by these lags.

Register ring host
------------------

The host loads each line over the ring while the previous line runs. Its duty per line is:

#. Read STATUS until armed reads 0, which shows that the previous line has been taken. Writes sent
   while armed are dropped.
#. Send the CORNER packets of the 25 grid points for both beams, the OFFSET packet of each of the
   16 tiles, the APOD packets of the tiles whose weights changed, and TOPWR of WSTART and WLEN.
#. Send ARM.
#. Read STATUS. If armed is set, the line will start at the next accepted trigger. Otherwise the
   arm error code gives the reason.
#. Fire the line no sooner after the ARM than ``interface.rst`` (Arming) gives. The block takes
   the ARM only once it has passed every tile, so an earlier trigger is ignored and counted in
   IGNORED, and the line waits for the next one.

The bytes per line and the resulting minimum line period are derived in ``specification.rst``
(Register ring).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Host action
   * - Code 1, 2 or 3
     - Correct WSTART or WLEN, then arm again.
   * - Code 4
     - A packet was cut or had an unknown opcode. Send CLEAR, rewrite the whole line, then arm.
   * - Code 5
     - The previous line is still armed or its handshake has not finished. Wait, then arm again.
   * - REFUSED set
     - A write reached the bridge while armed and was dropped. Send CLEAR and rewrite that write
       after the line has been taken.
   * - DROPPED grows
     - A line was accepted but not started because armed had been cleared, usually by a ring
       reset. Reload and arm again.
   * - IGNORED grows
     - A trigger came while not armed, too soon after the ARM, or inside the running window.

After a ring reset the host rewrites the whole configuration, apodization included, before it
arms, because a packet in flight at the reset may be partly written without a flag. LINES counts
started lines, and the three counters wrap at 65,536.

Scan
----

``scan_en`` and ``scan_mode`` are held low in functional operation. No logic reads
``scan_mode``, which the block keeps for the test interface. The top has sixteen chains, 0 to 11
on ``clk`` and 12 to 15 on ``ring_clk``, with their composition given in ``interface.rst``
(Scan) and their lengths in ``specification.rst`` (Modes, scan and resets).


Hand-off views
==============

The block is handed over as the top's GDS, abstract, netlists and constraints, the tile's
database, and the run records in ``runs/``. The tile is built through routing to GDS (run
tile-route-03). No run of the top past placement is on record, so none of its hand-off views has
been built.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - View
     - Target
     - State
   * - Tile database, netlist, SPEF, SDC and GDS
     - ``make tile-final``
     - routed, with every sign-off check passing its own items in run tile-route-03, into
       ``build/rxbf_tile/``
   * - Tile LEF and Liberty
     - ``make views``
     - abstract of ``rxbf_tile`` and its timing views at SS, TT and FF, for the top-level flow
   * - Top placement
     - ``make top``
     - floorplan, grid, placement and scan stitching of ``rxbf_top``
   * - Top GDS with the tiles merged in, LEF, Liberty at SS and FF, routed netlist, SPEF
     - not yet recorded
     - no run of the top past placement is on record
   * - SDC
     - none
     - the files in ``constraints/``, one per level and mode with a common part, and the tile's
       final SDC that ``make tile-final`` writes


Constraints by mode
===================

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * -
     - ``func``
     - ``shift``
   * - Files
     - ``constraints/rxbf_top.func.sdc``, ``constraints/rxbf_tile.func.sdc``
     - ``constraints/rxbf_top.shift.sdc``, ``constraints/rxbf_tile.shift.sdc``
   * - Clocks
     - ``clk`` 892.8 ps, ``ring_clk`` 20 ns, asynchronous to each other
     - both 10 ns
   * - Mode pins
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``scan_en`` = 1, ``scan_mode`` = 1
   * - Corners
     - setup at SS, 0.63 V, 100 C, hold at SS and FF
     - same

Both modes share the uncertainty, the 5% derate and the crossing bounds. The port delays count
from the mean clock arrival at the block's port registers, and ``specification.rst`` (Timing
budget) derives them and the crossing rules.


Power
=====

The block has one supply pair, VDD and VSS, with its supply pins on M9 straps over the whole die. M8
and M9 carry power only. We plan 20 um bumps on a 43.2 um grid with VDD and VSS in a checkerboard,
each feeding the M9 straps of its net under it (``specification.rst``, Floorplan). The chip must
deliver the supply at these bumps, because the block's 3% static IR-drop limit per rail is used up
inside it, 1% in the tile and 2% in the top.

The tile measures 0.21% in its sign-off (run tile-route-03). The top's drop is estimated at about
0.5% and has not been analysed. Sign-off gives 3.10 mW for one tile under the tile workload, which
puts full load near 50 mW. Idle power must be at most 15% of full load at SS, 100 C, and the idle
ratio has not been measured.


Known limits
============

- The in-patch steering range is set by LINE_DEPTH. The corner points are shared, so the host
  picks each tile's coarse offsets to take out the array's steering delay. An element delay
  outside the usable range is clamped without a flag, so the host must check it when it picks
  the offsets.
- ARM refuses a window outside the limits of the arm error codes (``interface.rst``, Top
  registers).
- The tracker widths hold for corner points within 8,000 u (11 mm) of the beam origin.
- The block does not check the 32-cycle spacing of ``smp_strobe``.
- Writes are dropped from an accepted ARM until the line is taken, so a line's load can start
  only after the previous line has been taken.
- The block is signed off at both levels (tile-signoff-02, top-signoff-04), and flat timing
  across the hierarchy meets setup and hold. ``design_review.rst`` lists what has run for each
  review finding.
