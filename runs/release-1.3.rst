release-1.3: clean rebuild of commit 763f937
============================================

Release 1.3 is commit 763f937. We cloned the project into a new folder beside the project's
folder, linked its ``build/`` to a new, empty folder under ``/var/cache``, and ran from the
clone's root::

  make all
  make eco
  make g40-all
  make lp-all
  signoff run signoff/rxbf_tile_lp.toml --record --out build/lp/signoff/rxbf_tile.full
  signoff run signoff/rxbf_top_lp.toml --record --out build/lp/signoff/rxbf_top.full
  make lp-checks-final                     (beside the top's run)
  make lp-power-breakdown
  signoff run signoff/rxbf_tile_lp.toml --release --out build/lp/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top_lp.toml --release --out build/lp/signoff/rxbf_top.release
  make lp-handoff-checks                   (beside the top's release run)

The two whole runs were made with ``--record``, which wrote the build's rows of
``runs/signoff.csv``, and the release runs compared their figures with those rows. Nothing was
edited or carried over between the steps.

The builds took 77 s for ``make all``, 101 s for ``make eco``, 213 s for ``make
g40-all`` and 105 s for ``make lp-all``.

Releases 1.0, 1.1 and 1.2
-------------------------

The release changed shared files: the clock tree stage (settings that are unset for releases 1.0
to 1.2), the make rules that start sign-off, the breakdown script and the make include of the
ECO. We built release 1.1's commit 3b8ecbf and release 1.2's commit 4bdcd12 each in a scratch
clone with a new build folder (``make all`` and ``make eco``; ``make g40-all``) and compared every
built file that their sign-offs read with the clone's, by content:

- releases 1.0 and 1.1: the synthesized netlists, the final DEFs, netlists and SPEFs of both levels
  and of the ECO tile, the stage DEFs, the tile views of both releases, the chain reports, the SDCs
  written by the flow, and the case and clamp map files of release 1.1: 206 files, all
  byte-identical to 3b8ecbf's build;
- release 1.2: the same files of ``build/g40``: 173 files, all byte-identical to 4bdcd12's build.

The GDS files were not compared, because the merge writes the date into them. The patched
sources under ``build/eco/src`` hold the same RTL; their model and documents differ from 3b8ecbf's
as release 1.2 made them, and the cases they write are among the identical files above. The
35 MS/s constraints, written back from the routed layouts, were line for line those of 3b8ecbf in
both modes at both levels (``make check-sdc-release``, in the project's folder on the same
build). We did not run ``make signoff`` of releases 1.0 and 1.1 or the 40 MS/s grade's sign-offs
again; their whole and release runs in ``runs/release-1.1.rst`` and ``runs/release-1.2.rst``
therefore stand for this commit.

Verdicts
--------

==================  ======================================================================================================  =======
Run                 Verdict line                                                                                            Minutes
==================  ======================================================================================================  =======
tile-lp-signoff-02  SIGNOFF PASS rxbf_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record  7
top-lp-signoff-02   SIGNOFF PASS rxbf_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record                   23
tile-lp-release-01  SIGNOFF PASS rxbf_tile_lp: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels          4
top-lp-release-01   SIGNOFF PASS rxbf_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt                           22
==================  ======================================================================================================  =======

The whole runs could not compare their figures with ``runs/signoff.csv``, which had no rows for the
build, and wrote them (``record`` not applicable). The release runs compared them and passed
``record``, 16 of 16 items at the tile and 21 of 21 at the top. The tile's rows equal those that
the whole run in the project's folder (tile-lp-signoff-01) had written before, figure for figure.

Figures
-------

============================  ==============================  ==================================
Figure                        tile                            top
============================  ==============================  ==================================
setup slack, func SS          +44.0 ps                        +40.8 ps
hold slack, func FF           +9.6 ps                         +9.4 ps
power, workload, SS           2.326 mW (goal at most 2.79)    44.29 mW (goal at most 52.1)
IR drop, VDD and VSS          0.13%, 0.16%                    0.95%, 1.21%
die area (goal)               6,473.8 um2 (at most 6,473.82)  139,677.6 um2 (at most 139,677.57)
cell area                     3,576.4 um2                     1,934.6 um2
synthesized cells             14,966                          5,303
throughput (goal)             \-                              1,000 beam sums per 1,000 cycles
coverage, lines and branches  100%, 100%                      100%, 100%
mutants, all and control      29/30, 20/20                    29/30, 19/20
planted faults caught         2 of 2                          7 of 7
bench, all runs               under a second                  65 s
============================  ==============================  ==================================

Against the README (release 1.3 column) every figure above agrees, and against the Margins of
the low-power build (Dakar-RXBF specification, Low-power build) setup keeps +44.0 and +40.8 ps
(at least +30) and hold +9.6 and +9.4 ps (at least +8). The cases are release 1.1's: the design
descriptions name ``build/eco/cases``, whose files were byte-identical to 3b8ecbf's above.

Sign-off's mutant draws differ from release 1.1's, because the tracker's RTL gives other sites.
The tile's survivor, number 7, inverts bit 0 of the phase that the high clamp sets (the logic of
``u_tap_select.fraction``), the same mutant as release 1.1's survivor number 8, which no bench run
can show because a clamped element-beam is muted (``tb/README.rst``). The top's survivors are the control draw's number 94, the sequencer's clock
plan registers without reset, as in releases 1.0 to 1.2, and a new one in the default draw::

  survivor 6 (all): rtl/lp/rxbf_tracker.sv:65: u_tile_9.g_beam[1].g_corner[1].u_tracker.seed_m[12] stuck at 1 in 'm <= seed_m;'

Every M seed that release 1.1's top cases load into that tracker is a small negative number
(-1 to -25,601) with bit 12 at 1, which we read from the model's line configurations, so no run
of the locked bench on release 1.1's cases can show the mutant. The bench and the cases stay
locked, so the better test is the project's own: ``make lp-tracker-equivalence`` runs the build's
tracker beside release 1.1's on random seeds, loads and steps, and reads 0 mismatching cycles of
20,000, and 9,821 with this mutant applied (``make lp-tracker-equivalence-mutant``). The mutant
stays a survivor of sign-off's draw and is listed in the README.

Checks
------

``make lp-checks-final`` printed ``11 passed, 0 failed`` in 20 minutes beside the top's whole run::

  CHECK tile_shape PASS 80.46 x 80.46 um die, 58.8% of the core (square, 58 to 62%)
  CHECK channels PASS 24 channels of 9.888 to 9.912 um (above 0, at most 10)
  CHECK slvt_share_tile PASS SLVT 0 of 18,060 cells (0.0%, at most 28%), LVT 874 (4.8%)
  CHECK slvt_share_top PASS SLVT 0 of 16,416 cells (0.0%, at most 28%), LVT 1,735 (10.6%)
  CHECK scan_shift_tile PASS 4 of 4 chains give back 64 bits as their flop count predicts
    (chain:flops 0:1783, 1:1783, 2:1784, 3:991)
  CHECK scan_shift_top PASS 16 of 16 chains give back 64 bits as their flop count predicts
    (chain:flops 0:7175, 1:7174, 2:7165, 3:7295, ..., 8:7387, ..., 15:4180)
  CHECK four_state PASS 0 unknown control outputs over 2,883 clk and 126 ring_clk edges after reset
  CHECK clock_activity PASS at most 8 edges of a tile clock (the swap burst allows 8) in 2 windows
  CHECK flat_timing PASS worst setup 38.1 ps (func SS), worst hold 9.6 ps (func FF), TNS 0.0 ps
    over 4 mode-corners, at least 20.0 and 8.0 ps wanted
  CHECK clock_skew PASS tile clk pins spread 8.1 ps at SS (at most 27) and 5.1 ps at FF (at most 8)
  CHECK idle_power PASS idle 2.464 mW against full load 54.211 mW, 4.5% (at most 15%, full load at
    most 64.2 mW)

The lines are shortened here. ``make lp-power-breakdown`` then wrote the tables of
``runs/lp-breakdown.rst`` from the tile's whole run and the idle check, identical to those of the
project's folder. ``make lp-handoff-checks`` printed 16 lines, all ``PASS``, in a minute beside
the top's release run: the top's SS and FF views agree with flat timing within 1.6 ps over 152
ports, the six abstracts and views match the final databases, each of the eight SDCs reads alone
with its netlist and SPEF (the tile's ``func`` +38.1 ps setup at SS and +10.1 ps hold at FF, the
top's +48.8 and +9.6 ps), and the top's GDS holds 16 copies of the build's tile that match its own
GDS on every layer. ``make check-sdc-release`` in the clone printed four ``PASS`` lines: the
35 MS/s constraints are line for line those of 3b8ecbf.

The power goal
--------------

Release 1.1's flat sustained full load was 71.34 mW, so the bound is 64.2 mW. The build reads
54.21 mW, 76% of release 1.1's, with idle at 2.46 mW (4.5%). Sign-off's figures on release 1.1's
workload are 2.326 mW a tile (release 1.1: 3.10) and 44.29 mW at the top (57.95). The bound was
seen to fail once on a bad input: ``make check-bad-inputs BAD_INPUTS=full-load-bound`` held
release 1.0's layout to it, and the check failed at 71.246 mW (``checks/README.rst``).

CI
--

``.ci/run`` of 7f89bb8 in a fresh clone with an empty HOME passed 20 of 20 steps in 17 minutes, the
tile's bench on the build's RTL with release 1.1's cases and the tracker test with its mutant
among them. An earlier run at 763f937, before the tracker test was added, passed 18 of 18.

Not checked
-----------

The top's DRC ran on the 289 of 1,443 windows that the command samples and the tile's on 36 of 81.
Antenna rules are not judged, because the kit has none. Of the bad-input trials, only the new one
of the full-load bound ran for this release. ``make signoff`` of releases 1.0 and 1.1 and the
grade's sign-offs were replaced by the comparisons above. The tile's power over its line windows
alone was not measured; the flat full load stands for it. The GDS files were not compared between
builds.
