Release history
===============

These are the status notes, figures and open items of the earlier releases as the README gave
them when each was current, each figure with the run that made it. The README covers the current
release, 2.1. Releases 1.4 and 1.5 are recorded in ``runs/release-1.5.rst``, and the built files of
releases 1.0 to 1.5 were shown identical again in the rebuild of release 2.0
(``runs/release-2.0.rst``).

=======  ========  ===============================================================
Release  Tag       Content
=======  ========  ===============================================================
1.0      ``v1.0``  the 35 MS/s block at 1.12 GHz
1.1      ``v1.1``  clamped element-beams muted, an ECO on release 1.0
1.2      ``v1.2``  the 40 MS/s grade at 1.28 GHz
1.3      ``v1.3``  the 35 MS/s block implemented again for power
1.4      ``v1.4``  release 1.3 with spare cells in the base layers
1.5      ``v1.5``  beam sums rounded half to even, in metal on release 1.4
2.0      ``v2.0``  release 1.5's function implemented again for area on a smaller tile
2.1      ``v2.1``  release 2.0 with status counts that a core reset cannot tear
=======  ========  ===============================================================

Release 2.0
-----------

Release 2.0 (commit c53c19d, tag ``v2.0``) is release 1.5's function written whole in the RTL
(``rtl/area``) and implemented again from synthesis for area on a 78.30 um tile and a 352.62 x
369.90 um top. A clean clone built every release, found releases 1.0 to 1.5 identical to the
builds of their own commits, and signed off release 2.0 at both levels, whole and ``--release``,
with its checks and hand-off checks (``runs/release-2.0.rst``). The D16 derivative of release 2.0
is tagged ``v2.0-d16`` at commit f4136f5 (``runs/release-2.0-d16.rst``).

=========================================  ===========================  ========================
Figure                                     Tile                         Top
=========================================  ===========================  ========================
cell area (goals 3,440 and 1,665 um2)      3,391.7 um2                  1,440.1 um2
setup at SS, hold at FF                    +47.4 ps, +15.0 ps           +75.5 ps, +11.7 ps
power at SS (goals 2.35 and 44.5 mW)       2.158 mW                     40.56 mW
flat timing, setup and hold                                             +37.7 ps, +12.4 ps
flat full load, idle share                                              49.32 mW, 4.0%
mutants, all and control                   29/30, 20/20                 29/30, 19/20
=========================================  ===========================  ========================

Figures of tile-area-signoff-02 and top-area-signoff-02, and of the checks beside the top's run.
Its open items were those of release 2.1 in the README, and also: the top kept 1,438 functional
hold buffers (89.4 um2) that the router's hold repair padded onto ends that met the margin
narrowly, and a READ of LINES, IGNORED or DROPPED could return a count that the counter never held
when a core reset cleared it, which release 2.1 fixes (design review finding 45).

Releases 1.4 and 1.5
--------------------

Release 1.5 (tag ``v1.5``) was built with release 1.4 (tag ``v1.4``) from commit 8db320f.
Release 1.4 is release 1.3, the 35 MS/s block built for power at 1.12 GHz, with groups
of spare cells fixed in the base layers of both levels: 36 groups of 16 cells on a 13.05 um
grid in each tile and 12 at the top (``make spare-TARGET``, ``grades/spare*``). Release 1.5
rounds the beam sums half to even instead of half up. It is a fix in metal alone on release 1.4's
routed tile, made from 19 of its spare cells, with no cell added, removed, moved or resized
(``make metal-*``, ``eco/metal``, ``runs/rxbf_tile/metal-eco.rst``). What a chip integrator sees
differently is in ``doc/integration.rst`` (Release 1.4 and Release 1.5).

A clean clone of 8db320f beside the project's folder, with a new build folder, built releases
1.0 to 1.5. The built files that the sign-offs of releases 1.0 to 1.3 read were byte-identical to
the builds of their own release commits: 206 files of releases 1.0 and 1.1 (3b8ecbf), 173 of
release 1.2 (4bdcd12) and 75 of release 1.3 (763f937). Releases 1.4 and 1.5 then signed off at
both levels, whole and ``--release`` (``SIGNOFF PASS``), with their checks and hand-off checks
(``runs/release-1.5.rst``). The commits after 8db320f change records, documents, the pictures'
width and the layout of the floorplan checks' code, whose output is unchanged. CI (``make check``
from ``.ci/run`` with an empty home folder) passed 29 of 29 steps at 1c62cb6 in 16 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Target (requirements, section 5, and the releases' goals)
     - Limit
     - Release 1.5
     - Release 1.4, where it differs
   * - core clock, setup at SS with 5% OCV
     - 892.8 ps, 27 ps uncertainty; Margins +30 ps
     - tile +42.4 ps, top +41.5 ps
     - top +59.0 ps
   * - hold at FF
     - 8 ps uncertainty; Margins +8 ps
     - tile +9.1 ps, top +10.9 ps
     -
   * - flat timing across the hierarchy
     - Margins +20 ps setup, +8 ps hold
     - setup +36.9 ps, hold +9.3 ps
     -
   * - cells added, removed, moved, resized
     - release 1.5: 0 each, base layers kept
     - 0, 0, 0, 0 at both levels; 40 tile nets routed again
     - not applicable
   * - spare groups
     - release 1.4: tile grid of about 9.2 um reach, top bands and crossings
     - 19 of each tile's 576 spares used, from three groups
     - 36 in each tile (6 x 6, 13.05 um), 12 at the top
   * - power at SS (sign-off)
     - tile 2.79, top 52.1 mW; release 1.4: 2.37 and 45.1 mW
     - tile 2.348 mW, top 44.41 mW
     - tile 2.341 mW, top 44.30 mW
   * - flat sustained full load, idle share
     - at most 64.2 mW; idle at most 15%
     - 54.45 mW, idle 2.49 mW (4.6%); release 1.3: 54.21 mW (4.5%)
     - 54.29 mW, idle 2.49 mW (4.6%)
   * - SLVT share
     - at most 28% of cells
     - 0% at both levels (LVT 5.0% tile, 9.2% top)
     -
   * - tile shape and utilization
     - square, 58 to 62%
     - 80.46 um square, 59.5%
     -
   * - channels between tiles
     - at most 10 um
     - 9.89 to 9.91 um
     -
   * - tile clock pins at the top
     - within 27 ps at SS and 8 ps at FF
     - 8.7 ps at SS, 5.1 ps at FF
     -
   * - static IR drop
     - tile 1%, top 2%
     - tile 0.17% VDD, 0.17% VSS; top 0.86% VDD, 1.25% VSS
     - tile 0.16% VDD
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - clean at both levels (top: 289 of 1,443 DRC windows)
     -
   * - beam sums bit for bit
     - exit criterion 1
     - pass against the patched model on release 1.5's cases, tile and top
     - pass on release 1.1's cases
   * - throughput
     - 1,000 beam sums per 1,000 cycles
     - 1,000
     -
   * - coverage and mutants
     - 90% lines and branches; 85% of 30 and 70% of 20
     - 100%, 100%; tile 29/30 and 20/20, top 29/30 and 19/20; 13 of 13 tie-gate mutants
     - tie-gate mutants not applicable
   * - planted faults
     - each caught
     - tile 4 of 4, top 7 of 7
     - tile 2 of 2
   * - die area, frozen outline
     - tile 6,473.82 um2, top 139,677.57 um2
     - 6,473.8 and 139,677.6 um2
     -
   * - size
     - about 24,000 cells a tile, 11,000 in the top
     - 14,964 synthesized cells a tile (release 1.5's RTL), 5,303 in the top
     - 14,966 a tile

The figures come from the runs of ``runs/release-1.5.rst``: tile-spare-signoff-02,
top-spare-signoff-02, tile-metal-signoff-02 and top-metal-signoff-02, the checks beside each top
run, and the fix's own report. Release 1.5's layout is release 1.4's, so the rows that a fix in
metal cannot move (shape, channels, cells, threshold voltages, die) are the same in both.

Open items of releases 1.4 and 1.5
----------------------------------

These stood when release 1.5 was made and are kept as they were written then.

- Release 1.5: the top's setup slack fell from +59.0 to +41.5 ps. The fix's two gates in front of
  the output register sit on the tile's path from ``rst_n`` into ``bsum_data[0]``, the tightest
  path into that register, so the tile's timing view asks 46 ps more setup of ``rst_n``, which the
  top's reset tree feeds. It stays above the Margins (+30 ps).
- Release 1.5: the fix takes 19 spares, not the plan's 17, because the selected sum bits 22 and
  21 are not on nets of their own in the synthesized netlist, and its beam-select inverter, an
  INVx1, drives the eight selects with a 168 ps slew at SS, within the library's limits.
- Release 1.5's frozen check holds every layer of the tile but M1 to M5 and V1 to V4. M1 cannot
  be held, because each new V1 via lands its lower enclosure there; every M1 shape of the fixed
  tile's nets is such a via (62,915 of 62,915), none a wire.
- A register built from a spare flop is not on a scan chain.
- Release 1.4: the top lost 1,712 repair buffers against release 1.3 and its own cells draw 0.23
  mW less under full load, which we read as the noise of a new layout; it was not traced path by
  path. No second layout of either level was tried, and the groups' pitch and content were not
  varied.
- The top's default mutant draw keeps release 1.3's survivor: bit 12 of one tracker's M seed
  stuck at 1, which no case can show. ``make lp-tracker-equivalence`` catches it. The control
  draw's one survivor (the sequencer's clock plan registers without reset) is caught by the
  clock activity check.
- The tile's ``rtl`` check rests on 20,000 random cycles for 80 of its 19,049 compare points
  (``u_accumulator.product``), as sign-off notes.
- The top floorplan check's ``clock_gates`` item fails on every routed top (releases 1.0 to 1.5),
  because the tree puts buffers between the tile clock gates and the tile pins. CI runs that check
  on the placed top only, where it passes.
- Of the bad-input trials, only the new ones ran for releases 1.4 and 1.5:
  ``spare-tile-floorplan``, ``spare-top-floorplan``, ``round-compare-cases-bad``, and the
  placement stage with a spare prefix that names no cell.
- ``make signoff`` of releases 1.0 and 1.1 and the sign-offs of releases 1.2 and 1.3 were not run
  again. Their built files were shown byte-identical instead, and ``make signoff`` still ends with
  an error for the case comparison as planned (``signoff/pending``, review finding 19).
- The top's DRC runs on the 289 of 1,443 windows that the sign-off command samples, and the
  tile's on 36 of 81. Antenna rules are not judged, because the ASAP7 technology files have none.
- The top testbench takes about 50 to 120 s over its eleven runs, above the 40 s that keeps
  sign-off's gate-level and mutant runs short.
- No limit in the locked files was found to misstate the requirements.

Releases 1.0 to 1.3
-------------------

.. image:: ../runs/rxbf_top/final.png
   :width: 240

.. image:: ../runs/rxbf_top/g40-final.png
   :width: 240

.. image:: ../runs/rxbf_top/lp-final.png
   :width: 240

The top as routed for 35 MS/s (release 1.0, first), for 40 MS/s (release 1.2, second) and for
35 MS/s at lower power (release 1.3, third).

Release 1.3 is built from commit 763f937, which the tag ``v1.3`` marks. The commits after it
change only records, documents and one test. Release 1.3 is the 35 MS/s block implemented again from
synthesis for power, at 1.12 GHz, with release 1.1's function, ports and cycle-level behaviour, in
``build/lp`` (``make lp-TARGET``; ``grades/lp.mk``, ``grades/lp_*.cfg``,
``constraints/rxbf_tile_lp.*.sdc``, ``signoff/rxbf_*_lp.toml``). Its tile has a designed clock tree
with the clock gates placed at their registers, its corner trackers clock their recursion
registers behind three gates instead of one (``rtl/lp/rxbf_tracker.sv``, 16 more clock gates a
tile, no flop added), its clk inputs take their own hold budget, and leakage is recovered last; the
top's tree balances toward the tiles with small buffers. The flat sustained full load fell from
71.34 to 54.21 mW (at most 64.2 mW, 90% of release 1.1's), sign-off's power from 3.10 to 2.326 mW
a tile and from 57.95 to 44.29 mW at the top (goals 2.79 and 52.1 mW), and the power by class is
in the specification (Dakar-RXBF specification, Low-power build). What a chip integrator sees
differently is in ``doc/integration.rst`` (Release 1.3): the timing views, the scan chain lengths,
the clock gates and the power.

A clean clone of 763f937 beside the project's folder, with a new build folder, built releases 1.0
and 1.1, the 40 MS/s grade and release 1.3. Every built file of releases 1.0 and 1.1 (206 files:
netlists, DEFs, SPEFs, timing views, chain reports, SDCs written by the flow, cases) was
byte-identical to a build of release 1.1's commit 3b8ecbf, and every built file of the grade (173)
to a build of release 1.2's commit 4bdcd12. Release 1.3 then signed off at both levels, whole and
``--release`` (tile-lp-signoff-02, top-lp-signoff-02, tile-lp-release-01, top-lp-release-01,
``SIGNOFF PASS``), its eleven checks passed on its tree with the full-load bound among them, and
its hand-off checks passed 16 of 16 (``runs/release-1.3.rst``). ``make signoff`` of releases 1.0
and 1.1 and the grade's sign-offs were not run again for this release; their figures below are
those of ``runs/release-1.1.rst`` and ``runs/release-1.2.rst``. After 763f937 the commits add
records, documents and one test (``tests/lp``, the build's tracker against release 1.1's, in CI),
which changes no built file.

Release 1.2 (commit 4bdcd12, tag ``v1.2``) adds the 40 MS/s grade: release 1.1's function
with the core clock at 1.28 GHz, 32 times the sample rate, implemented again at both levels from
synthesis in ``build/g40`` (``make g40-TARGET``). The grade is a configuration of the same flow
(``grades/g40.mk``, ``grades/g40_*.cfg``, ``constraints/rxbf_*_g40.*.sdc``,
``signoff/rxbf_*_g40.toml``), keeps the 35 MS/s outline, pins and ports, and changes no RTL. The
35 MS/s grade stays as released (releases 1.0 and 1.1). What a chip integrator sees differently is
in ``doc/integration.rst`` (Release 1.2): the clock, the timing views, the scan chain lengths and
the power.

A clean clone of 4bdcd12 beside the project's folder, with a new build folder, built releases
1.0 and 1.1 and the grade. Every built file of releases 1.0 and 1.1 (netlists, DEFs, SPEFs,
timing views, chain reports, cases) was byte-identical to a build of release 1.1's commit
3b8ecbf, whose clean rebuild signed off, and the 35 MS/s constraints were shown unchanged in
content (``make check-sdc-release``). The grade then signed off at both levels, whole and
``--release`` (tile-g40-signoff-05, top-g40-signoff-02, tile-g40-release-01, top-g40-release-01,
``SIGNOFF PASS``), its eleven checks passed on its tree, and its hand-off checks passed 16 of 16
(``runs/release-1.2.rst``). ``make signoff`` of releases 1.0 and 1.1 was not run again in this
rebuild. Their figures below are release 1.1's (``runs/release-1.1.rst``).

Release 1.1 (commit 3b8ecbf, tag ``v1.1``) mutes clamped element-beams: an element whose delay
leaves the usable range adds nothing to its beam's sum for that output sample, where release 1.0
added its sample at the clamped delay (Dakar-RXBF specification, Usable delay range and clamping).
It is an ECO on the signed-off release 1.0 databases (``eco/README.rst``): a script on the routed
1.0 tile added 20 cells, moved and removed none, and routed 43 nets again, and only the top's GDS
was merged again. ``make signoff`` signs off release 1.0 and then the ECO, and still ends with an
error, because the comparison of the regenerated cases as planned fails and is listed in
``signoff/pending`` (review finding 19).

Release 1.0 is commit 1718035 (tag ``v1.0``). Its RTL was frozen at commit 696481b, and its
tile's RTL and database are unchanged since tile-signoff-01. The tile's measured cell area is
3,650 um2 in release 1.1 (3,647 um2 in 1.0, 18,352 placed cells), and at 60% utilization it
gives the 80.46 um square die.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Target (requirements, section 5 and exit criteria)
     - Limit
     - 35 MS/s, release 1.1 (runs of ``runs/release-1.1.rst``)
     - 40 MS/s, release 1.2 (runs of ``runs/release-1.2.rst``)
     - 35 MS/s, release 1.3 (runs of ``runs/release-1.3.rst``)
   * - core clock, setup at SS with 5% OCV
     - 892.8 / 781.25 ps, 27 ps uncertainty
     - tile +57.6 ps, top +44.8 ps
     - tile +28.1 ps, top +7.4 ps
     - tile +44.0 ps, top +40.8 ps (release Margins: +30 ps)
   * - hold at FF
     - 8 ps uncertainty
     - tile +9.2 ps, top +8.6 ps
     - tile +8.7 ps, top +16.6 ps
     - tile +9.6 ps, top +9.4 ps (release Margins: +8 ps)
   * - sample bus input, beam-sum output, ring ports
     - 360 ps, 400 ps, 9 ns
     - met within the top's slack
     - met within the top's slack
     - met within the top's slack
   * - flat timing across the hierarchy
     - no negative slack
     - setup +29.8 ps, hold +9.7 ps
     - setup +8.3 ps, hold +3.5 ps
     - setup +38.1 ps, hold +9.6 ps (release Margins: +20, +8 ps)
   * - SLVT share
     - at most 28% of cells
     - 0% at both levels (LVT 11.2% tile, 8.5% top)
     - tile 0% (LVT 6.6%), top 0.2% (LVT 1.5%)
     - 0% at both levels (LVT 4.8% tile, 10.6% top)
   * - idle power over full load, SS 100 C
     - at most 15%
     - 2.98 / 71.3 mW = 4.2%
     - 2.67 / 82.1 mW = 3.3%
     - 2.46 / 54.21 mW = 4.5%
   * - flat sustained full load, SS 100 C
     - release 1.3: at most 64.2 mW (90% of release 1.1's)
     - 71.3 mW
     - 82.1 mW
     - 54.21 mW
   * - power at SS (sign-off)
     - grade: tile 3.85 mW, top 72 mW; release 1.3: tile 2.79 mW, top 52.1 mW
     - tile 3.10 mW, top 57.95 mW
     - tile 3.47 mW, top 65.29 mW (each tile at 3.47 mW)
     - tile 2.326 mW, top 44.29 mW (each tile at 2.326 mW)
   * - tile shape and utilization
     - square, 58 to 62%
     - 80.46 um square, 60.0%
     - 80.46 um square, 60.3%
     - 80.46 um square, 58.8%
   * - channels between tiles
     - at most 10 um
     - 9.89 to 9.91 um
     - 9.89 to 9.91 um
     - 9.89 to 9.91 um
   * - tile clock pins at the top
     - within 27 ps at SS and 8 ps at FF
     - 10.2 ps at SS, 5.7 ps at FF
     - 8.9 ps at SS, 5.1 ps at FF
     - 8.1 ps at SS, 5.1 ps at FF
   * - routing layers
     - tile M1 to M5, top M7, power M8 and M9
     - routing checks pass
     - routing checks pass
     - routing checks pass
   * - static IR drop
     - 35 MS/s: tile 1%, top 2%; 40 MS/s: tile 0.5%, top 2.5%
     - tile 0.21%; top 1.17% VDD, 1.85% VSS
     - tile 0.24% VDD, 0.21% VSS; top 1.65% VDD, 2.15% VSS
     - tile 0.13% VDD, 0.16% VSS; top 0.95% VDD, 1.21% VSS
   * - DRC and LVS
     - no marker beyond a stock block's
     - clean at both levels
     - clean at both levels (top: 289 of 1,443 windows)
     - clean at both levels (top: 289 of 1,443 windows)
   * - beam sums bit for bit, 1,200 samples at two angles
     - exit criterion 1
     - pass against the patched model
     - pass against the patched model at 1.28 GHz and 40 MS/s
     - pass against the patched model, on release 1.1's cases
   * - throughput
     - 1,000 beam sums per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000
   * - coverage and mutants
     - 90% lines and branches; 85% of 30 and 70% of 20
     - 100%, 100%; top 30/30 and 19/20, tile 29/30 and 20/20
     - 100%, 100%; top 30/30 and 19/20, tile 29/30 and 20/20
     - 100%, 100%; top 29/30 and 19/20, tile 29/30 and 20/20
   * - review findings planted back as faults
     - each caught
     - 7 of 7 at the top, 2 of 2 in the tile
     - 7 of 7 at the top, 2 of 2 in the tile
     - 7 of 7 at the top, 2 of 2 in the tile
   * - die area, frozen outline
     - tile 6,473.82 um2, top 139,677.57 um2 in the grade
     - 6,473.8 um2 and 139,678 um2
     - 6,473.8 um2 and 139,677.6 um2
     - 6,473.8 um2 and 139,677.6 um2
   * - size
     - about 24,000 cells a tile, 11,000 in the top
     - 15,640 a tile, 5,303 in the top
     - 15,784 a tile, 5,302 in the top
     - 14,966 a tile, 5,303 in the top

The timing and power figures of the release 1.3 column come from tile-lp-signoff-02 and
top-lp-signoff-02, the checks from ``make lp-checks-final`` beside the top's run, all in the clean
rebuild of ``runs/release-1.3.rst``; the release's goals are the locked power goals and the
outline as a die-area goal, and both pass. The timing and power figures of the 40 MS/s column come
from tile-g40-signoff-05 and top-g40-signoff-02, the checks from ``make g40-checks-final`` beside
the top's run, all in the clean rebuild. The grade's goals are the locked limits' power goals and the outline as a die-area
goal, and both pass. The 35 MS/s column's figures are those of tile-eco-signoff-03,
top-eco-signoff-01 and the checks on the ECO tree.

The block is smaller than the requirements' estimate. LINE_DEPTH was set to 24, the depth that
comes nearest 24,000 cells a tile (12,260, 13,376 and 15,298 cells at 12, 16 and 24), and the top
is about half its estimate with its function complete. We add no logic to reach a size.

Open items of releases 1.0 to 1.3
---------------------------------

These stood when release 1.3 was made and are kept as they were written then.


- Release 1.3: the top's default mutant draw keeps one more survivor than release 1.1's (29 of
  30): bit 12 of one tracker's M seed stuck at 1. Every M seed that release 1.1's cases load for
  that tracker has the bit at 1, and the bench and cases stay locked as released, so no bench run
  can show it. ``make lp-tracker-equivalence`` catches it by running the build's tracker beside
  release 1.1's on random seeds, where sign-off's mutant check does not.
- Release 1.3: the tile's power over its line windows alone was not measured; the flat full load,
  in which every tile runs lines back to back, gives each copy 2.94 mW (release 1.1: 3.94 mW) and
  stands for it.
- Release 1.3: the tile's insertion delay did not get shorter (238 to 305 ps for ``clk`` at SS,
  against 246 to 286 ps), and the top's view spreads wider, 525 to 627 ps for ``clk`` and 493 to
  573 ps for ``ring_clk`` at SS (``doc/integration.rst``, Release 1.3). The tile's shift paths take
  1,499 hold buffers against 1,055. Downsizing after routing was not tried; the leakage recovery
  only swaps threshold voltages.
- Release 1.3: runs tile-lp-route-01 to -05 and top-lp-route-01 and -02 were made before the
  build's configuration was committed, and their databases were not kept
  (``runs/rxbf_tile/lp-route.rst``, ``runs/rxbf_top/lp-route.rst``).
- Of the seventeen bad-input trials, only the new one (``full-load-bound``) ran for release 1.3.

- The 40 MS/s grade's flat timing holds by +8.3 ps of setup (the scan entries into the north
  tiles) and +3.5 ps of hold (the ring inputs into the bridge), thinner than the 35 MS/s grade's
  +29.8 and +9.7 ps. The grade's top keeps +16.6 ps of hold at its own level, and flat timing reads
  the ring inputs about 13 ps worse, because its mean arrival takes in the tiles' ring flops.
- The grade's tile keeps +8.7 ps of hold at FF, above the 8 ps that the specification asks of
  each level. Its setup is +28.1 ps.
- The grade's north input registers are clocked about 140 ps ahead of the mean at SS, on purpose,
  and are listed under ``[[timing.offset]]`` of its top configuration with the reason.
- ``make signoff`` of releases 1.0 and 1.1 was not run again for release 1.2. Their built files
  were shown byte-identical to release 1.1's commit instead, and ``make signoff`` still ends with
  an error for the case comparison as planned (``signoff/pending``, review finding 19).
- The top testbench takes about 90 to 117 s over its eleven runs, above the 40 s that keeps
  sign-off's gate-level and mutant runs short. The two 1,200-sample lines of exit criterion 1 and
  the 1,025 dropped lines of ``dropped`` take over half of it.
- One control mutant of the top's default draw (the sequencer's clock plan registers without
  reset) survives sign-off's bench, and the project's clock activity check catches it. The tile's
  one survivor changes only the phase of a muted element-beam. ``tb/README.rst`` gives the
  arguments.
- The top's DRC runs on the 289 of 1,443 windows that the sign-off command samples, and the tile's
  on 36 of 81.
- Antenna rules are not judged, because the ASAP7 technology files have none.
- Of the hand-off views, the TT Liberty views are checked only for their pins, and the shift mode
  is not compared at the ports (``doc/integration.rst``).
- Of the sixteen bad-input trials of release 1.2, only the new one (``check-sdc-release``) ran
  for that release.
- No limit in the locked files was found to misstate the requirements.
