release-2.0: clean rebuild of commit c53c19d, every release, and release 2.0's sign-off
======================================================================================

Release 2.0 is built from commit c53c19d. We cloned the project into a new folder beside the
project's folder, linked its ``build/`` to a new, empty folder under ``/var/cache``, and ran from
the clone's root, one step after another::

  make all                                    82 s
  make eco                                   110 s
  make g40-all                               187 s
  make lp-all                                 88 s
  make metal-all                             190 s  (release 1.4 by make spare-all, then 1.5)
  make round-cases                             0 s  (already written by make metal-all)
  make area-all                               94 s
  make compare-builds REFERENCE=<build of 3b8ecbf> RELEASES="1.0 1.1"
  make compare-builds REFERENCE=<build of 4bdcd12> RELEASES=1.2
  make compare-builds REFERENCE=<build of 763f937> RELEASES=1.3
  make compare-builds REFERENCE=<build of 8db320f> RELEASES="1.4 1.5"
  signoff run signoff/rxbf_tile_area.toml --record --out build/area/signoff/rxbf_tile.full
  signoff run signoff/rxbf_top_area.toml --record --out build/area/signoff/rxbf_top.full
  make area-checks-final                          (beside the top's run)
  make area-cell-breakdown
  make area-power-breakdown
  make area-pictures
  signoff run signoff/rxbf_tile_area.toml --release --out build/area/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top_area.toml --release --out build/area/signoff/rxbf_top.release
  make area-handoff-checks                        (beside the top's release run)

The reference builds are the clean builds made for the earlier releases' records
(``runs/release-1.1.rst``, ``runs/release-1.2.rst``, ``runs/release-1.3.rst``,
``runs/release-1.5.rst``), each of its own release commit. The whole runs were made with
``--record`` and wrote release 2.0's rows of ``runs/signoff.csv``: the tile's equal those of
tile-area-signoff-01 in the project's folder figure for figure, and the top's are new, because
the top's first whole run in the project's folder failed on ``levels`` (``runs/runs.csv``). The
release runs compared their figures with these rows. Nothing was edited or carried over between
the steps.

Releases 1.0 to 1.5
-------------------

Release 2.0 changed files that earlier releases use: the synthesis script, the global
placement, clock tree, global route and ECO stages of both levels, the settings reader and repair
procedure (``flow/load.tcl``), the chain stitching script, the top's floorplan, a new hook, the
spare pictures' rules, the hand-off list and the floorplan checks. Each change acts only under a
setting that the earlier builds leave unset, or does nothing on their layouts. ``make
compare-builds`` (``scripts/compare_builds.py``) compared every built file of each earlier
release with the build of its own release commit: netlists, stage and final DEFs, SPEFs,
databases, tile views, chain reports, SDCs written by the flow, cases and maps, the files that
the sign-off configurations name, and the GDS by layout, because the merge writes the date into
the file:

=========  ==================  ================  ===============  ======  =======
Release    Reference           Same in content   GDS same layout  Differ  Missing
=========  ==================  ================  ===============  ======  =======
1.0, 1.1   build of 3b8ecbf    238               4                0       0
1.2        build of 4bdcd12    200               2                0       0
1.3        build of 763f937    183               2                0       0
1.4        build of 8db320f    183               2                0       0
1.5        build of 8db320f    151               2                0       0
=========  ==================  ================  ===============  ======  =======

The counts are larger than release 1.5's record gave (206, 173 and 75), because the comparison
now takes the databases, the GDS, the cases that each release's workload reads and the patched
sources, and leaves out synthesis's stage list. We did not run the sign-offs of releases 1.0 to
1.5 again; their records stand for this commit.

Release 2.0 against the working folder's build: ``scripts/compare_builds.py --tree area`` found
the clone's 94 built files of ``build/area`` identical to those in the project's folder, the two
GDS by layout; the project's folder holds 15 more, from trial checks and an earlier stage.

Verdicts
--------

=====================  ===============================================================================  =======
Run                    Verdict line                                                                     Minutes
=====================  ===============================================================================  =======
tile-area-signoff-02   SIGNOFF PASS rxbf_tile_area: 28 passed; not applicable: frozen, macros, antenna,  4
                       rebuilt, levels, record
top-area-signoff-02    SIGNOFF PASS rxbf_top_area: 30 passed; not applicable: frozen, antenna,          21
                       rebuilt, record
tile-area-release-01   SIGNOFF PASS rxbf_tile_area: 29 passed; not applicable: frozen, macros, antenna,  5
                       rebuilt, levels
top-area-release-01    SIGNOFF PASS rxbf_top_area: 31 passed; not applicable: frozen, antenna,          20
                       rebuilt
=====================  ===============================================================================  =======

Figures
-------

====================================  =======================  =======================
Figure                                tile                     top
====================================  =======================  =======================
setup slack, func SS                  +47.4 ps                 +75.5 ps
hold slack, func FF                   +15.0 ps                 +11.7 ps
power, workload, SS                   2.158 mW (goal 2.35)     40.56 mW (goal 44.5)
IR drop, VDD and VSS                  0.16%, 0.15%             1.06%, 1.02%
cell area                             3,391.7 um2 (goal 3,440) 1,440.1 um2 (goal 1,665)
die area                              6,130.9 um2 (goal 6,131) 130,434.1 um2 (goal 133,300)
wire length                           90,316 um                235,953 um
synthesized cells                     15,461                   5,108
coverage, lines and branches          100%, 100%               100%, 100%
mutants, all and control              29/30, 20/20             29/30, 19/20
planted faults caught                 3 of 3                   7 of 7
====================================  =======================  =======================

Both levels keep the Margins of the area build (setup at least +30 ps and hold at least +8 ps at
each level). The mutant survivors are release 1.5's, drawn on the new files: in the tile, bit 0 of
the high clamp's constant in ``u_tap_select``; at the top, the tracker's M seed bit 12 and the
control draw's number 94. The tile's faults are release 1.5's three on the new RTL files.

Checks
------

``make area-checks-final`` printed ``14 passed, 0 failed`` on the shipped stage (``6_final``) of
both levels:

===============  ==============================================================================
Check            Release 2.0
===============  ==============================================================================
tile_shape       78.30 um square, 59.0% of the core
channels         9.864 to 9.936 um
slvt_share       tile 0 of 18,130 (LVT 760), top 0 of 11,035 (LVT 511)
scan_shift       4 and 16 chains give back 64 bits
four_state       0 unknown control outputs
clock_activity   at most 8 edges of a tile clock between lines
flat_timing      +37.7 ps setup, +12.4 ps hold
clock_skew       9.0 ps at SS, 5.1 ps at FF
idle_power       1.983 of 49.320 mW (4.0%), at most 54.45 mW
scan_chains      tile: 4 chains, every flop but the 36 spare flops on one; top: 16 chains
equivalence      the tile's 6_final netlist EQUIVALENT to rtl/area's RTL
===============  ==============================================================================

The top floorplan check, run by hand on the clone's routed tops, passed all 14 items on release
1.4's (also release 1.5's top) and release 2.0's, ``clock_gates`` among them::

  PASS clock_gates: 16 tile gates in their places at the centre crossing, each reaching its own
    tile's clk alone, through 3 buffers or inverters                          (release 1.4, 1.5)
  PASS clock_gates: 16 tile gates in their places at the centre crossing (block shifted 0.270 um),
    each reaching its own tile's clk alone, through 3 buffers or inverters    (release 2.0)

The release runs passed ``record`` with 16 of 16 items at the tile and 21 of 21 at the top.
``make area-handoff-checks`` passed 16 of 16 beside the top's release run: the top's views
against the flat netlists at every port (largest difference 1.5 ps), the abstracts of both
levels at each corner (78.3 um and 352.62 x 369.9 um), the SDCs written from the final databases
in both modes at SS and FF, and the top's GDS with 16 copies of the tile's own layout. The hand-off
now also carries both levels' chain reports.

CI
--

``.ci/run`` in a fresh clone of d0ee3c9, with an empty home folder, passed 31 of 31 steps in 19
minutes, the two new ones among them (release 2.0's tile to global placement and its floorplan
check). It ran while the top's release run took most of the machine, which made the top's bench
step 11 minutes long.

Against the README
------------------

Every figure of the README's table agrees with the runs above. The release 1.4 and 1.5 figures
quoted there and in the route records come from ``runs/release-1.5.rst``.
