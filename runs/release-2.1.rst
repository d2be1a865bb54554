release-2.1: sign-off of release 2.1 and its D16 derivative
===========================================================

Release 2.1 is tagged ``v2.1`` at commit 92e82f9, which holds the status count filter, its tests,
the sign-off configurations with both reset entries in every mode, CI and ``make signoff`` on the
delivered builds, and the rows that the whole runs below recorded.

Working folder
--------------

The whole runs were made one at a time in the working folder with ``--record``, the tile before
its top, and the project's checks ran beside each top's run. The tiles' rows came out unchanged.

=====================  ================================================================  =======
Run                    Verdict line                                                      Minutes
=====================  ================================================================  =======
tile-area-signoff-03   SIGNOFF PASS rxbf_tile_area: 28 passed; not applicable: frozen,   4
                       macros, antenna, rebuilt, levels, record
top-area-signoff-03    SIGNOFF PASS rxbf_top_area: 30 passed; not applicable: frozen,    21
                       antenna, rebuilt, record
tile-d16-signoff-04    SIGNOFF PASS rxbf_tile_d16: 28 passed; not applicable: frozen,    4
                       macros, antenna, rebuilt, levels, record
top-d16-signoff-03     SIGNOFF OPEN rxbf_top_d16 (not signed off): 29 passed; open:      17
                       goals; not applicable: frozen, antenna, rebuilt, record
=====================  ================================================================  =======

The D16 top's open goal is its cell area, 1,457.1 um2 against 1,450 (``signoff/pending``,
``runs/rxbf_top/status-route.rst``). ``make area-checks-final`` and ``make d16-checks-final``
printed ``15 passed, 0 failed`` on the shipped stages, the reset fan-out check among them, and
``make area-handoff-checks`` and ``make d16-handoff-checks`` passed 16 of 16 each. The reset
fan-out check's bad input was caught in both trees (``make GRADE=area check-bad-inputs
BAD_INPUTS=reset-fanout``, and ``GRADE=d16``).

=====================================  =========================  =========================
Figure                                 Release 2.1 tile, top      D16 tile, top
=====================================  =========================  =========================
setup at SS                            +47.4 ps, +55.9 ps         +45.4 ps, +83.9 ps
hold at FF                             +15.0 ps, +11.2 ps         +13.5 ps, +11.6 ps
cell area                              3,391.7 um2, 1,429.1 um2   2,779.9 um2, 1,457.1 um2
power at SS                            2.158 mW, 40.54 mW         2.016 mW, 38.27 mW
static IR drop, VDD and VSS (top)      0.85%, 1.00%               1.26%, 1.51%
mutants at the top, all and control    28/30, 19/20               28/30, 19/20
flat timing, setup and hold            +37.7 ps, +12.8 ps         +38.1 ps, +13.6 ps
flat full load, idle share             49.29 mW, 4.0%             46.26 mW, 4.0%
=====================================  =========================  =========================

Clean clone
-----------

We cloned the project at 92e82f9 into a new folder beside the project's folder, linked its
``build/`` to a new, empty folder under ``/var/cache``, and ran ``make signoff`` from its root. It
ended with exit 0 after 51 minutes:

=====================  ================================================================  =======
Run                    Verdict line                                                      Minutes
=====================  ================================================================  =======
tile-area-signoff-04   SIGNOFF PASS rxbf_tile_area: 29 passed; not applicable: frozen,   4
                       macros, antenna, rebuilt, levels
top-area-signoff-04    SIGNOFF PASS rxbf_top_area: 31 passed; not applicable: frozen,    21
                       antenna, rebuilt
tile-d16-signoff-05    SIGNOFF PASS rxbf_tile_d16: 29 passed; not applicable: frozen,    4
                       macros, antenna, rebuilt, levels
top-d16-signoff-04     SIGNOFF OPEN rxbf_top_d16 (not signed off): 30 passed; open:      18
                       goals; not applicable: frozen, antenna, rebuilt
=====================  ================================================================  =======

Each run's ``record`` check compared its figures with the rows of the working folder's runs and
passed, and every figure of the four reports but the bench's own run time equals the working
folder's. The checks beside each top printed ``15 passed, 0 failed`` with the same lines as in the
working folder. ``scripts/compare_builds.py --tree`` found the clone's built files of both levels
of both builds identical to the working folder's (24 and 25 files in content, each GDS by
layout), so the pictures and figures in the route record are those of this build.

The first ``make`` after a clean checkout writes release 1.5's patched sources and cases twice:
the stamp of those sources lists release 1.1's patched files, which do not exist yet when make
reads the makefiles, so the next call finds a new list. The second write gives the same files.

Release runs and hand-off
-------------------------

After ``make signoff`` the same clone ran ``make area-release-tile`` and ``make area-release-top``,
one after the other, then ``make area-handoff-checks`` and ``make d16-handoff-checks``:

=====================  ================================================================  =======
Run                    Verdict line                                                      Minutes
=====================  ================================================================  =======
tile-area-release-02   SIGNOFF PASS rxbf_tile_area: 29 passed; not applicable: frozen,   4
                       macros, antenna, rebuilt, levels; record 16 of 16
top-area-release-02    SIGNOFF PASS rxbf_top_area: 31 passed; not applicable: frozen,    21
                       antenna, rebuilt; record 21 of 21
=====================  ================================================================  =======

The hand-off checks passed 16 of 16 for each build there, as in the working folder. The D16
derivative had no release run: its top's open goal fails the release bar by definition.

CI
--

``.ci/run`` in a fresh clone of 92e82f9 with an empty home folder passed 27 of 27 steps in 775 s
(12.9 minutes), beside the clean clone's ``make signoff``. The top's bench with coverage and
mutants took 705 s in the first lane; the layout lane took 97 s and the model lane 192 s in its steps. At
eaccb26, before the status test's mutant step, 26 of 26 passed in 666 s beside other runs. On the
records commit dcfd8f6, alone on the machine, 27 of 27 passed in 635 s.

Cases and bad inputs
--------------------

In the working folder, on the builds that equal the clone's, ``make d16-case-checks`` passed in
6 minutes: the derivative's model tests, its depth-24 identity and limits with their bad inputs,
both benches on every case and the ten faults, each caught. ``make area-check-bad-inputs`` and
``make d16-check-bad-inputs`` then ran side by side and printed ``26 of 26 bad inputs caught``
each, in 33 and 27 minutes, the reset fan-out trial among them.

Not run
-------

- The D16 derivative's ``--release`` runs, and the build comparison of releases 1.0 to 2.0, whose
  builds at this commit take the new bridge and so differ from their tags by design.
