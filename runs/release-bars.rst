tile-release-01 and top-release-01: the release bars with the frozen outline
=========================================================================

The locked limits now hold the outline frozen with the RTL as goals on ``die_area_um2``: at most
6,480 um2 for ``rxbf_tile`` and 140,000 um2 for ``rxbf_top``. We ran the whole sign-off of the tile
once more with them, and then ``signoff run --release`` at both levels, the tile first. No bar
failed at either level, so there was nothing to burn down.

Databases
---------

Both levels were built again from commit de27b29 (the lock copied in) on a new machine. The flow
gave the databases of tile-route-03 and top-route-05 again, with the same final figures. The top's
release run read a clone of commit 20548cb beside the project's folder with a copy of that build,
so that its lock check applied and the bench changes then under way did not reach it.

Runs
----

================  ===========  ===========================================  ==========================
Run               Level        Command                                      Verdict
================  ===========  ===========================================  ==========================
tile-signoff-03   rxbf_tile    ``make signoff-tile``                        PASS, 28 checks, 16 min
tile-release-01   rxbf_tile    ``signoff run ... --release``                PASS, 29 checks, 18 min
top-release-01    rxbf_top     ``signoff run ... --release``                PASS, 30 checks, 48 min
================  ===========  ===========================================  ==========================

Verdict lines::

  SIGNOFF PASS rxbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxbf_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

tile-release-01 ran the tile's first planted fault, added to its configuration while the run
started (``faults 1 of 1 items passed``). top-release-01 had no fault yet. Both goals lines of the
top::

  goals bench_beam_sums_per_kcycle 1000 (at least 1000)
  goals die_area_um2 1.3968e+05 (at most 1.4e+05)

and the tile's ``die_area_um2`` of 6,473.8 um2 against 6,480. The record check passed at both
levels, so no figure moved by more than 2% from ``runs/signoff.csv``.

Figures
-------

==============================  ================  ================  ================
Figure                          tile-signoff-02   tile-release-01   top-release-01
==============================  ================  ================  ================
setup slack, func SS            +56.8 ps          +56.8 ps          +44.8 ps
hold slack, func FF             +9.1 ps           +9.1 ps           +8.6 ps
IR drop, VDD / VSS              0.21%             0.21%             1.17% / 1.85%
die area                        6,473.8 um2       6,473.8 um2       139,678 um2
mutants, all / control          30/30, 20/20      30/30, 20/20      29/30, 19/20
power                           3.10 mW           3.10 mW           57.87 mW
==============================  ================  ================  ================

What was not covered
--------------------

top-release-01 ran neither the planted faults nor the ``dropped`` bench run, which came later. The
release rebuild (``runs/release-1.0.rst``) runs both levels again with all of them. DRC at the top
ran, as in every run, on the 289 of 1,443 windows that the command samples.
