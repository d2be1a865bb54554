release-1.5: clean rebuild of commit 8db320f, releases 1.4 and 1.5
===================================================================

Releases 1.4 and 1.5 are both built from commit 8db320f. We cloned the project into a new folder
beside the project's folder, linked its ``build/`` to a new, empty folder under ``/var/cache``,
and ran from the clone's root, one step after another::

  make all                                   91 s
  make eco                                   93 s
  make g40-all                              210 s
  make lp-all                               129 s
  make metal-all                            235 s  (release 1.4 by make spare-all, then 1.5)
  make round-cases                            1 s  (already written by make metal-all)
  signoff run signoff/rxbf_tile_spare.toml --record --out build/spare/signoff/rxbf_tile.full
  signoff run signoff/rxbf_top_spare.toml --record --out build/spare/signoff/rxbf_top.full
  make spare-checks-final                        (beside the top's run)
  make spare-power-breakdown
  make spare-pictures
  signoff run signoff/rxbf_tile_spare.toml --release --out build/spare/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top_spare.toml --release --out build/spare/signoff/rxbf_top.release
  make spare-handoff-checks                      (beside the top's release run)
  signoff run signoff/rxbf_tile_metal.toml --record --out build/metal/signoff/rxbf_tile.full
  signoff run signoff/rxbf_top_metal.toml --record --out build/metal/signoff/rxbf_top.full
  make metal-checks                              (beside the top's run)
  signoff run signoff/rxbf_tile_metal.toml --release --out build/metal/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top_metal.toml --release --out build/metal/signoff/rxbf_top.release
  make metal-handoff-checks                      (beside the top's release run)
  make round-checks
  make check-sdc-release

The whole runs were made with ``--record``. The commit already held the rows that the whole runs
of releases 1.4 and of release 1.5's tile in the project's folder had written, and the clone's
runs wrote them again figure for figure, and the release 1.5 top's rows equal those that its run
in the project's folder wrote after the commit. The release runs compared their figures with
them. Nothing was edited or carried over between the steps, except that the release 1.5 tile's
picture was drawn again at 700 px for this record after the runs had read their files.

Releases 1.0 to 1.3
-------------------

The release changed files that earlier releases use: the floorplan and placement stages and the top's floorplan
(spare code behind settings that are unset for releases 1.0 to 1.3), the picture script, the
power breakdown script, the floorplan checks and the top's sign-off rules. We compared every
built file that the sign-offs of releases 1.0 to 1.3 read with the builds of their own release
commits, by content:

- releases 1.0 and 1.1: 206 files, all byte-identical to the build of 3b8ecbf (the netlists, the
  final and stage DEFs, SPEFs, tile views, chain reports, SDCs written by the flow, and release
  1.1's case and clamp map files);
- release 1.2: 173 files of ``build/g40``, all byte-identical to the build of 4bdcd12;
- release 1.3: 75 files of ``build/lp`` (netlists, stage and final DEFs, SPEFs, views, chain
  reports, SDCs), all byte-identical to the build of 763f937 made for ``runs/release-1.3.rst``.

The GDS files were not compared, because the merge writes the date into them. We did not run the
sign-offs of releases 1.0 to 1.3 again; their runs in ``runs/release-1.1.rst``,
``runs/release-1.2.rst`` and ``runs/release-1.3.rst`` stand for this commit. ``make
check-sdc-release`` found the 35 MS/s constraints, written back from the routed layouts, line for
line those of release 1.1 in both modes at both levels.

Verdicts
--------

=====================  =========================================================================================================  =======
Run                    Verdict line                                                                                               Minutes
=====================  =========================================================================================================  =======
tile-spare-signoff-02  SIGNOFF PASS rxbf_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record  4
top-spare-signoff-02   SIGNOFF PASS rxbf_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, record                   25
tile-spare-release-01  SIGNOFF PASS rxbf_tile_spare: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels          4
top-spare-release-01   SIGNOFF PASS rxbf_top_spare: 31 passed; not applicable: frozen, antenna, rebuilt                           19
tile-metal-signoff-02  SIGNOFF PASS rxbf_tile_metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, record          5
top-metal-signoff-02   SIGNOFF PASS rxbf_top_metal: 31 passed; not applicable: antenna, rebuilt, record                           28
tile-metal-release-01  SIGNOFF PASS rxbf_tile_metal: 30 passed; not applicable: macros, antenna, rebuilt, levels                  6
top-metal-release-01   SIGNOFF PASS rxbf_top_metal: 32 passed; not applicable: antenna, rebuilt                                   21
=====================  =========================================================================================================  =======

The release runs passed ``record`` with 16 of 16 items at the tile and 21 of 21 at the top for
release 1.4, and 16 of 16 at the tile and 21 of 21 at the top for release 1.5.

Figures
-------

====================================  ====================  ====================  ====================  ====================
Figure                                tile, release 1.4     top, release 1.4      tile, release 1.5     top, release 1.5
====================================  ====================  ====================  ====================  ====================
setup slack, func SS                  +42.4 ps              +59.0 ps              +42.4 ps              +41.5 ps
hold slack, func FF                   +9.1 ps               +10.9 ps              +9.1 ps               +10.9 ps
power, workload, SS                   2.341 mW (goal 2.37)  44.30 mW (goal 45.1)  2.348 mW (goal 2.79)  44.41 mW (goal 52.1)
IR drop, VDD and VSS                  0.16%, 0.17%          0.86%, 1.25%          0.17%, 0.17%          0.86%, 1.25%
cells added, removed, moved, resized  \-                    \-                    0, 0, 0, 0            0, 0, 0, 0
nets routed again                     \-                    \-                    40                    0
cell area                             3,618.8 um2           1,852.1 um2           3,618.8 um2           1,852.1 um2
wire length                           90,642 um             242,232 um            90,894 um             242,232 um
synthesized cells                     14,966                5,303                 14,964                5,303
coverage, lines and branches          100%, 100%            100%, 100%            100%, 100%            100%, 100%
mutants, all and control              29/30, 20/20          29/30, 19/20          29/30, 20/20          29/30, 19/20
planted faults caught                 2 of 2                7 of 7                4 of 4                7 of 7
====================================  ====================  ====================  ====================  ====================

Both releases keep the low-power build's Margins (setup at least +30 ps and hold at least +8 ps
at each level). The top of release 1.5 is release 1.4's layout and loses 17.5 ps of setup, on the
path from its core reset synchroniser into the tiles' ``rst_n``, because the fix lengthened the
tile's own path from ``rst_n`` into ``bsum_data[0]`` by two gates (``runs/rxbf_tile/metal-eco.rst``).
The tile's synthesized cell count of release 1.5 is that of its patched RTL, which equivalence
compares with the fixed layout; the layout's cells are release 1.4's.

The mutant survivors are release 1.3's: in the tile, number 7, bit 0 of the high clamp's
constant in ``u_tap_select`` (``tb/README.rst``); at the top, the tracker's M seed bit 12
(``make lp-tracker-equivalence`` catches it) and the control draw's number 94, the sequencer's
clock plan registers without reset. The faults of release 1.5's tile are release 1.1's two, the
tie gate blind to overflow (``tie_at_rail``, caught by the bench on ``tile_rounding``) and one fix
cell swapped to LVT in a copy of the fixed DEF (``metal_fix_resized``, caught by ``frozen`` on
``base_layers``).

Checks
------

``make spare-checks-final`` and ``make metal-checks`` each printed ``11 passed, 0 failed``:

==============  =======================================================  ==========================================
Check           Release 1.4                                              Release 1.5
==============  =======================================================  ==========================================
tile_shape      80.46 um square, 59.5%                                   the same
channels        9.888 to 9.912 um                                        the same
slvt_share      tile 0 of 18,409 (LVT 928), top 0 of 14,864 (LVT 1,362)  the same
scan_shift      4 and 16 chains give back 64 bits                        the same
four_state      0 unknown control outputs                                the same
clock_activity  at most 8 edges of a tile clock between lines            the same
flat_timing     +36.9 ps setup, +9.3 ps hold                             +36.9 ps setup, +9.3 ps hold
clock_skew      8.7 ps at SS, 5.1 ps at FF                               8.7 ps at SS, 5.1 ps at FF
idle_power      2.487 of 54.285 mW (4.6%), at most 64.2 mW               2.488 of 54.446 mW (4.6%), at most 64.2 mW
==============  =======================================================  ==========================================

The hand-off checks passed 16 of 16 for release 1.4 (``make spare-handoff-checks``) and
16 of 16 for release 1.5 (``make metal-handoff-checks``).

Release 1.5's cases
-------------------

``make round-checks`` ran the patched model's 30 unit tests (all pass), the derived case
comparison, its trial on a damaged copy, both benches on the patched RTL and the tie-gate mutants.
The generator's set holds 1,545 ties, of which 785 have an odd half-up value, and the two keys of
review finding 29: a tie at +32767.5 LSB once (``tile_rounding``) and at -32767.5 LSB three
times (``tile_rounding`` once, ``limits`` twice). The comparison with release 1.4's cases::

  arm_race         ok   21 of 2,048 words changed by -1, exactly the 21 marked, 5 other files identical
  back_to_back     ok   39 of 4,608 words changed by -1, exactly the 39 marked, 5 other files identical
  control          ok   7 of 1,024 words changed by -1, exactly the 7 marked, 5 other files identical
  core_reset       ok   23 of 3,072 words changed by -1, exactly the 23 marked, 5 other files identical
  dropped          ok   0 of 0 words changed by -1, exactly the 0 marked, 5 other files identical
  idle_swap        ok   12 of 1,024 words changed by -1, exactly the 12 marked, 5 other files identical
  limits           ok   35 of 5,120 words changed by -1, exactly the 35 marked, 5 other files identical
  ring_reset       ok   31 of 4,096 words changed by -1, exactly the 31 marked, 5 other files identical
  steep            ok   16 of 2,048 words changed by -1, exactly the 16 marked, 5 other files identical
  swap_armed_low   ok   12 of 2,048 words changed by -1, exactly the 12 marked, 5 other files identical
  tile_clamp       ok   0 of 192 words changed by -1, exactly the 0 marked, 3 other files identical
  tile_limits      ok   6 of 320 words changed by -1, exactly the 6 marked, 3 other files identical
  tile_ring        ok   3 of 96 words changed by -1, exactly the 3 marked, 3 other files identical
  tile_rounding    ok   new, not compared, 4 files, 28 of 256 sums marked
  tile_workload    ok   5 of 640 words changed by -1, exactly the 5 marked, 3 other files identical
  workload         ok   547 of 76,800 words changed by -1, exactly the 547 marked, 5 other files identical
  CHECK case_compare_rounding PASS 15 cases changed in their marked ties only, 757 words by -1, every other word and file identical, 1 new (tile_rounding)

On the damaged copy (one word of ``tile_workload`` raised by one) it failed, as it must::

  CHECK case_compare_rounding FAIL tile_workload line 4 not marked, 0005 to 0006

The tile bench passed all five tile cases and the top bench all eleven top cases on the patched
RTL, and every one of the 13 mutants of the tie gate failed the tile bench, three of them
(overflow dropped, overflow from bits 22 and 20, overflow from the saturated word) only on
``tile_rounding``.

CI
--

``.ci/run`` in a fresh clone of 1c62cb6, with an empty home folder, passed 29 of 29 steps in 16
minutes, the nine new ones among them (release 1.4's tile to global placement, its floorplan
check and bad input, and release 1.5's model tests, cases, comparison and its bad input, tile
bench and mutants).

Against the README
------------------

Every figure of the README's table agrees with the runs above. The release 1.3 figures quoted
there come from ``runs/release-1.3.rst``.
