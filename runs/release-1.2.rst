release-1.2: clean rebuild of commit 4bdcd12
============================================

Release 1.2 is commit 4bdcd12. We cloned the project into a new folder beside the project's
folder, linked its ``build/`` to a new, empty folder under ``/var/cache``, and ran from the
clone's root::

  make all
  make eco
  make g40-all
  signoff run signoff/rxbf_tile_g40.toml --record --out build/g40/signoff/rxbf_tile.full
  signoff run signoff/rxbf_top_g40.toml --record --out build/g40/signoff/rxbf_top.full
  make g40-checks-final                    (beside the top's run)
  signoff run signoff/rxbf_tile_g40.toml --release --out build/g40/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top_g40.toml --release --out build/g40/signoff/rxbf_top.release
  make g40-handoff-checks                  (beside the top's release run)

The two whole runs were made with ``--record``, which wrote the grade's rows of
``runs/signoff.csv``, and the release runs compared their figures with those rows. Nothing was
edited or carried over between the steps. ``make signoff`` of releases 1.0 and 1.1 was not run in
this rebuild (see Releases 1.0 and 1.1 below).

The clone was first made at commit 66d9311. Its tile signed off (tile-g40-signoff-04, the same
figures as below), and its top's whole run failed the ``clocks`` check on the registers at ports
(top-g40-signoff-01, ``runs/rxbf_top/g40-route.rst``). We stopped that run before its DRC, fixed
the top in the project's folder, pulled commit 4bdcd12 into the clone, built again and ran every
step above from the tile's sign-off on.

Verdicts
--------

===================  =======================================================================================================  =======
Run                  Verdict line                                                                                             Minutes
===================  =======================================================================================================  =======
tile-g40-signoff-05  SIGNOFF PASS rxbf_tile_g40: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record  9
top-g40-signoff-02   SIGNOFF PASS rxbf_top_g40: 30 passed; not applicable: frozen, antenna, rebuilt, record                   40
tile-g40-release-01  SIGNOFF PASS rxbf_tile_g40: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels          8
top-g40-release-01   SIGNOFF PASS rxbf_top_g40: 31 passed; not applicable: frozen, antenna, rebuilt                           33
===================  =======================================================================================================  =======

The whole runs could not compare their figures with ``runs/signoff.csv``, which had no rows for
the grade, and wrote them (``record`` not applicable). The release runs compared them and passed
``record``, 16 of 16 items at the tile and 21 of 21 at the top.

The builds of the clone took 109 s for ``make all``, 60 s for ``make eco`` and 195 s for ``make
g40-all`` after the pull, against 151, 191 and 412 s from the empty folder at 66d9311. The
project's checks took 36 minutes beside the top's whole run.

Figures
-------

============================  ==============================  ==================================
Figure                        tile                            top
============================  ==============================  ==================================
setup slack, func SS          +28.1 ps                        +7.4 ps
hold slack, func FF           +8.7 ps                         +16.6 ps
power, workload, SS           3.468 mW                        65.29 mW
IR drop, VDD and VSS          0.24%, 0.21%                    1.65%, 2.15%
die area (goal)               6,473.8 um2 (at most 6,473.82)  139,677.6 um2 (at most 139,677.57)
cell area                     3,668.4 um2                     2,014.6 um2
synthesized cells             15,784                          5,302
throughput (goal)             \-                              1,000 beam sums per 1,000 cycles
coverage, lines and branches  100%, 100%                      100%, 100%
mutants, all and control      29/30, 20/20                    30/30, 19/20
planted faults caught         2 of 2                          7 of 7
bench, all runs               under a second                  88 s
============================  ==============================  ==================================

The goals passed at both levels: power 3.468 mW (at most 3.85) and 65.29 mW (at most 72), the
outline as die area, and 1,000 beam sums per 1,000 cycles. The tile's one surviving mutant is
number 8, which changes only the phase of a muted element-beam, and the top's is the clock plan
mutant, number 92, as in releases 1.0 and 1.1 (``tb/README.rst``). The planted faults failed the
bench on the grade's cases, for example::

  faults clamp_unmuted caught by bench:run/test=tile_limits: word 1 (sample 0 beam 1) expected 0000, received 7f40
  faults arm_race caught by bench:run/test=arm_race: word 1024 (line 1 word 0) expected first 1 data 0000, received first 1 data ffff

Sign-off's mutants ran at the grade's clock on its cases. Of the two mutants that only the
dropped-line run catches, the core reset synchroniser without its reset is number 17 of the
default draw, which this run caught. Bit 10 of DROPPED stuck at 0 is number 11 of the draw with
seed 2, which the whole run does not make. Before the rebuild, both draws ran at 781.25 ps with
sign-off's mutant check on the grade's design description (30 of 30 and 19 of 20 each), and both
mutants were run by hand through all eleven top runs, where each failed ``dropped`` alone.

Checks
------

``make g40-checks-final`` printed ``11 passed, 0 failed``::

  CHECK tile_shape PASS 80.46 x 80.46 um die, 60.3% of the core (square, 58 to 62%)
  CHECK channels PASS 24 channels of 9.888 to 9.912 um (above 0, at most 10)
  CHECK slvt_share_tile PASS SLVT 0 of 18,425 cells (0.0%, at most 28%), LVT 1,219 (6.6%)
  CHECK slvt_share_top PASS SLVT 30 of 16,137 cells (0.2%, at most 28%), LVT 234 (1.5%)
  CHECK scan_shift_tile PASS 4 of 4 chains give back 64 bits as their flop count predicts
    (chain:flops 0:1783, 1:1783, 2:1784, 3:991)
  CHECK scan_shift_top PASS 16 of 16 chains give back 64 bits as their flop count predicts
    (chain:flops 0:7169, 1:7172, 2:7172, 3:7295, ..., 8:7396, ..., 15:4180)
  CHECK four_state PASS 0 unknown control outputs over 2,883 clk and 126 ring_clk edges after reset
  CHECK clock_activity PASS at most 8 edges of a tile clock (the swap burst allows 8) in 2 windows
  CHECK flat_timing PASS worst setup 8.3 ps (func SS), worst hold 3.5 ps (func FF), TNS 0.0 ps
  CHECK clock_skew PASS tile clk pins spread 8.9 ps at SS (at most 27) and 5.1 ps at FF (at most 8)
  CHECK idle_power PASS idle 2.670 mW against full load 82.121 mW, 3.3% (at most 15%)

The lines are shortened here. ``make g40-handoff-checks`` printed 16
lines, all ``PASS``: the top's SS and FF views agree with flat timing within 1.5 ps over 152
ports, the six abstracts and views match the final databases, each of the eight SDCs reads alone
with its netlist and SPEF (the tile's ``func`` +18.7 ps setup at SS and +9.4 ps hold at FF, the
top's +19.2 and +17.3 ps), and the top's GDS holds 16 copies of the grade's tile that match its
own GDS on every layer. The hand-off took 2 minutes beside the top's release run.

Releases 1.0 and 1.1
--------------------

The grade changed shared files: the constraints (numbers derived from the period), the flow
scripts (settings that are unset at 35 MS/s), the model (parameters with the 35 MS/s defaults)
and the release 1.1 model patch. We did not run ``make signoff`` of releases 1.0 and 1.1 again,
which takes two hours. Instead we built release 1.1's commit 3b8ecbf in a scratch folder with
``make all`` and ``make eco`` and compared every built file that its sign-offs read with the
clone's: the synthesized netlists, the final DEFs, netlists and SPEFs of both levels and of the
ECO tile, the tile views of both releases, the top's start database of the ECO, the chain reports,
and the 97 case and clamp map files of release 1.1. All were byte-identical. The GDS files were
not compared, because the merge writes the date into them. The 35 MS/s constraints, written back
from the routed layouts, were line for line those of 3b8ecbf in both modes at both levels (``make
check-sdc-release``). The model's default cases were byte-identical to ``tests/cases`` and to
release 1.1's regenerated cases. Release 1.1's whole and release runs in ``runs/release-1.1.rst``
therefore stand for this commit.

CI
--

``.ci/run`` of 4bdcd12 in a fresh clone with an empty HOME passed 17 of 17 steps in 19 minutes,
the grade's model tests and the tile's bench on the grade's cases among them.

Not checked
-----------

The top's DRC ran on the 289 of 1,443 windows that the command samples and the tile's on 36 of 81.
Antenna rules are not judged, because the kit has none. Of the bad-input trials, only the new one
of ``check-sdc-release`` ran for this release. ``make signoff`` of releases 1.0 and 1.1 was
replaced by the comparison above.
