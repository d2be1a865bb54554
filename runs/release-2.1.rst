release-2.1: sign-off of release 2.1 and its D16 derivative
==========================================================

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

Not run
-------

- The ``--release`` runs, the whole bad-input suites (only the new trial ran) and the build
  comparison of releases 1.0 to 2.0, whose builds at this commit take the new bridge and so
  differ from their tags by design.
