release-1.1: clean rebuild of commit 3b8ecbf
============================================

Release 1.1 is commit 3b8ecbf. We cloned it into a new folder beside the project's folder, linked
its ``build/`` to a new, empty folder under ``/var/cache``, and ran from the clone's root::

  make signoff
  make handoff-checks-eco
  make release-eco-tile
  make release-eco-top

``make signoff`` builds every stage of release 1.0, runs the whole sign-off of the 1.0 tile and
top with the project's checks beside the top's run, then builds the ECO (patched sources and
their netlist, the ECO on the routed tile, its views and GDS, the merged top GDS and the
regenerated cases) and runs the ECO's whole sign-off at both levels with the checks on the ECO
tree beside the top's run, the patched model's tests and the two case comparisons. The hand-off
of the ECO ran beside the release runs, which ran one after the other. Nothing was edited or
carried over between the steps.

Verdicts
--------

====================  ===================================================================  ========
Run                   Verdict line                                                         Minutes
====================  ===================================================================  ========
tile-signoff-05       ``SIGNOFF PASS rxbf_tile: 29 passed; not applicable: frozen,         14
                      macros, antenna, rebuilt, levels`` (release 1.0)
top-signoff-06        ``SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen,          45
                      antenna, rebuilt`` (release 1.0)
tile-eco-signoff-03   ``SIGNOFF PASS rxbf_tile_eco: 30 passed; not applicable: macros,     8
                      antenna, rebuilt, levels``
top-eco-signoff-01    ``SIGNOFF PASS rxbf_top_eco: 32 passed; not applicable: antenna,     42
                      rebuilt``
tile-eco-release-01   ``SIGNOFF PASS rxbf_tile_eco: 30 passed; not applicable: macros,     8
                      antenna, rebuilt, levels``
top-eco-release-01    ``SIGNOFF PASS rxbf_top_eco: 32 passed; not applicable: antenna,     34
                      rebuilt``
====================  ===================================================================  ========

The layout stages of release 1.0 took about 3 minutes and the ECO's build under 3, of which the
patched model took 2 to write the cases. ``make signoff`` took 117 minutes in all. The project's
checks ran beside each top run and took 40 minutes beside release 1.0's and 41 beside the ECO's.
The top's DRC ran, as in every run, on the 289 of 1,443 windows that the command samples (2,361
s in top-eco-signoff-01).

Compared with runs/signoff.csv
------------------------------

Every check that compares with ``runs/signoff.csv`` passed (``record 16 of 16`` and ``21 of 21``
for release 1.0, the same for the ECO), so the figures equal those recorded from tile-signoff-04,
top-signoff-05, tile-eco-signoff-02 and the top's ECO runs in the project's folder within 2%.
They came out the same, to the rounding of that file:

================================  ==============  ==============  ==============  ==============
Figure                            tile 1.0        tile 1.1 ECO    top 1.0         top 1.1 ECO
================================  ==============  ==============  ==============  ==============
setup slack, func SS              +56.8 ps        +57.6 ps        +44.8 ps        +44.8 ps
hold slack, func FF               +9.1 ps         +9.2 ps         +8.6 ps         +8.6 ps
cells added, removed, moved       \-              20, 0, 0        \-              0, 0, 0
nets routed again                 \-              43              \-              0
IR drop                           0.21%           0.21%           1.17%, 1.85%    1.17%, 1.85%
cell area                         3,647.3 um2     3,649.8 um2     1,865.3 um2     1,865.3 um2
synthesized cells                 15,574          15,640          5,303           5,303
power, workload                   3.10 mW         3.10 mW         57.87 mW        57.95 mW
coverage, lines and branches      100%, 100%      100%, 100%      100%, 100%      100%, 100%
mutants, all and control          30/30, 20/20    29/30, 20/20    30/30, 19/20    30/30, 19/20
planted faults caught             1 of 1          2 of 2          7 of 7          7 of 7
================================  ==============  ==============  ==============  ==============

The ECO's goals passed at both levels: at the tile 20 cells added (at most 20), none removed or
moved, setup +57.58 ps (at least +56.775) and hold +9.216 ps (at least +9.132); at the top no
cell added, removed or moved, setup +44.835 ps (at least +44.765) and hold +8.611 ps (at least
+8.611). The frozen check of the tile passed on ports, pins, pin order, outline, placement and
clock tree, with the three flag flops as added clock sinks, and that of the top on all eight
items. Equivalence proved all 6,341 registers of the ECO tile equal to the patched RTL's netlist.

The tile's one surviving mutant of the release 1.1 draw (number 8) sets phase 6 for a delay
clamped at the high end, which reaches no output because that element-beam is muted
(``tb/README.rst``). The top's is the clock plan mutant (number 92), as in release 1.0. The
planted faults failed the bench, the tile's on these runs::

  faults clamp_unmuted caught by bench:run/test=tile_limits
  faults shared_offset caught by bench:run/test=tile_ring

The top bench's eleven runs took 201 s in top-eco-signoff-01, beside the checks, against 100 to
117 s on an idle machine.

Checks
------

``make signoff`` ran the checks on the ECO tree with ``make eco-checks``, which printed ``11
passed, 0 failed``::

  CHECK tile_shape PASS 80.46 x 80.46 um die, 60.0% of the core (square, 58 to 62%)
  CHECK channels PASS 24 channels of 9.888 to 9.912 um (above 0, at most 10)
  CHECK slvt_share_tile PASS SLVT 0 of 18,372 cells (0.0%, at most 28%), LVT 2,055 (11.2%)
  CHECK slvt_share_top PASS SLVT 0 of 14,396 cells (0.0%, at most 28%), LVT 1,227 (8.5%)
  CHECK scan_shift_tile PASS 4 of 4 chains give back 64 bits as their flop count predicts
    (chain:flops 0:1785, 1:1782, 2:1783, 3:991)
  CHECK scan_shift_top PASS 16 of 16 chains give back 64 bits as their flop count predicts
    (chain:flops 0:7178, 1:7175, 2:7161, 3:7300, ..., 8:7384, ..., 15:4180)
  CHECK four_state PASS 0 unknown control outputs over 2,883 clk and 126 ring_clk edges after reset
  CHECK clock_activity PASS at most 8 edges of a tile clock (the swap burst allows 8) in 2 windows
  CHECK flat_timing PASS worst setup 29.8 ps (func SS), worst hold 9.7 ps (func FF), TNS 0.0 ps
    over 4 mode-corners, at least 29.8 and 9.6 ps wanted
  CHECK clock_skew PASS tile clk pins spread 10.2 ps at SS (at most 27) and 5.7 ps at FF (at most 8)
  CHECK idle_power PASS idle 2.980 mW against full load 71.338 mW, 4.2% (at most 15%)

The lines are shortened here. The checks of release 1.0 printed the same ``11 passed, 0 failed``
with release 1.0's chain lengths and +9.6 ps of flat hold. ``make handoff-checks-eco`` printed 16
lines, all ``PASS``: the top's SS and FF views agree with flat timing within 1.5 ps over 152
ports, the six abstracts and views match the final databases, each of the eight SDCs reads alone
with its netlist and SPEF (the tile's ``func`` +52.5 ps setup at SS and +9.7 ps hold at FF), and
the top's GDS holds 16 copies of the ECO tile that match its own GDS on every layer. The ECO's
hand-off views in ``build/eco/handoff/`` have the sizes of release 1.0's but for the tile's
database, DEF, GDS (24,770,872 bytes), netlist, SPEF and Liberty views, and the top's GDS
(54,976,350 bytes) and Liberty views.

CI (``.ci/run`` of 3b8ecbf in a fresh clone with an empty HOME) passed 14 of 14 steps in 25
minutes, beside this rebuild, the three ECO steps among them (the patched model's tests, the tile
cases and the tile's bench on the patched RTL).

Case comparisons
----------------

``make eco-compare-cases`` ran both comparisons of the regenerated cases with release 1.0's::

  CHECK case_compare FAIL arm_race differs in expect.hex (8 of 2,048 lines); back_to_back ...
    (149 of 4,608 lines); control (2 of 1,024); core_reset (45 of 3,072); ring_reset (174 of 4,096);
    swap_armed_low (5 of 2,048); tile_ring (36 of 96); workload (1,116 of 76,800 lines)
  CHECK case_compare_clamped PASS 10 cases changed in clamped sums only, 4 with expect.hex
    unchanged, every other file byte-identical, 1 new (tile_clamp)

The comparison as planned fails, because eight release 1.0 cases besides ``limits`` and
``tile_limits`` already clamp a few element-beams (review finding 19), and it stays listed in
``signoff/pending``. Every changed word is a sum that holds a clamped element-beam, and every
other file of every case is byte-identical. The patched model's 25 unit tests passed.

Failed or not checked
---------------------

- ``make signoff`` ended with an error, from the comparison of the cases as planned, as listed
  in ``signoff/pending``. Everything else that it ran passed.
- The top's DRC covered the command's sample of 289 of 1,443 windows, and the tile's 36 of 81.
- Antenna rules were not judged, because the ASAP7 technology files have none.
- The TT timing views were checked only for their pins, and the ``shift`` mode was not compared at
  the ports.
- The clock plan mutant of the top is caught only by the project's clock activity check, and the
  tile's surviving mutant by no test.
- ``make check-bad-inputs`` was not run on this rebuild. It ran in the project's folder on the same
  release 1.0 layout and the ECO's cases, and printed ``15 of 15 bad inputs caught``.

Compared with the README
------------------------

No figure moved. The figures of this rebuild equal those that the README's targets table, the
specification's Margins table and ``runs/signoff.csv`` give for release 1.1, and those of
release 1.0 equal ``runs/release-1.0.rst``. The README, the integration notes and the review table
name these runs.
