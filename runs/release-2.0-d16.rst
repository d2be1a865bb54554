release-2.0-d16: clean rebuild of commit 98b971c, every release, and the D16 derivative's sign-off
==================================================================================================

The D16 derivative is built from commit 98b971c; its last step ran at f4136f5 (tag
``v2.0-d16``), which changes two recipes of ``d16/cases.mk`` that no step before it uses (Cases,
benches and faults, below). We cloned the project into a new folder beside the project's folder,
linked its ``build/`` to a new, empty folder under ``/var/cache``, and ran from the clone's root,
one step after another::

  make all                                    91 s
  make eco                                   119 s
  make g40-all                               236 s
  make lp-all                                104 s
  make metal-all                             232 s  (release 1.4 by make spare-all, then 1.5)
  make round-cases                             0 s  (already written by make metal-all)
  make area-all                              109 s
  make d16-all                               178 s
  make compare-builds REFERENCE=<build of 3b8ecbf> RELEASES="1.0 1.1"
  make compare-builds REFERENCE=<build of 4bdcd12> RELEASES=1.2
  make compare-builds REFERENCE=<build of 763f937> RELEASES=1.3
  make compare-builds REFERENCE=<build of 8db320f> RELEASES="1.4 1.5"
  make compare-builds REFERENCE=<build of c53c19d> RELEASES=2.0
  signoff run signoff/rxbf_tile_d16.toml --record --out build/d16/signoff/rxbf_tile.full
  signoff run signoff/rxbf_top_d16.toml --record --out build/d16/signoff/rxbf_top.full
  make d16-checks-final                           (beside the top's run)
  make d16-cell-breakdown
  make d16-power-breakdown
  make d16-pictures
  make d16-handoff
  signoff run signoff/rxbf_tile_d16.toml --release --out build/d16/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top_d16.toml --release --out build/d16/signoff/rxbf_top.release
  make d16-handoff-checks                         (beside the top's release run)
  make d16-check-bad-inputs                1,816 s  (on the rebuilt tree, see Lost build folder)
  make d16-case-checks                       740 s  (the same, at f4136f5)

The reference builds are the clean builds made for the earlier releases' records
(``runs/release-1.1.rst``, ``runs/release-1.2.rst``, ``runs/release-1.3.rst``,
``runs/release-1.5.rst``, ``runs/release-2.0.rst``), each of its own release commit. The whole runs
were made with ``--record`` and wrote the derivative's rows of ``runs/signoff.csv``, figure for
figure those of the working folder's runs (tile-d16-signoff-02, top-d16-signoff-01). The release
runs compared their figures with these rows. Nothing was edited or carried over between the
steps, but for what the sections Lost build folder and Cases, benches and faults say.

Releases 1.0 to 2.0
-------------------

The derivative changed files that earlier releases use: the hold repairs of the clock tree,
global route and ECO stages of both levels (one procedure, ``repair_hold`` in ``flow/load.tcl``), a
new hook, the equivalence target, the bad-input script and the breakdowns' netlist reader. Each
change to the flow acts only under a setting that the earlier builds leave unset. ``make
compare-builds`` compared every built file of each earlier release with the build of its own
release commit, the GDS by layout:

=========  ==================  ================  ===============  ======  =======
Release    Reference           Same in content   GDS same layout  Differ  Missing
=========  ==================  ================  ===============  ======  =======
1.0, 1.1   build of 3b8ecbf    238               4                0       0
1.2        build of 4bdcd12    200               2                0       0
1.3        build of 763f937    183               2                0       0
1.4        build of 8db320f    183               2                0       0
1.5        build of 8db320f    151               2                0       0
2.0        build of c53c19d    178               2                0       0
=========  ==================  ================  ===============  ======  =======

We did not run the sign-offs of releases 1.0 to 2.0 again; their records stand for this commit.
The D16 tree of the clone matched the working folder's (``scripts/compare_builds.py --tree
d16``): 178 files identical in content and the two GDS by layout.

Verdicts
--------

=====================  ===============================================================================  =======
Run                    Verdict line                                                                     Minutes
=====================  ===============================================================================  =======
tile-d16-signoff-03    SIGNOFF PASS rxbf_tile_d16: 28 passed; not applicable: frozen, macros, antenna,   4
                       rebuilt, levels, record
top-d16-signoff-02     SIGNOFF PASS rxbf_top_d16: 30 passed; not applicable: frozen, antenna, rebuilt,  19
                       record
tile-d16-release-01    SIGNOFF PASS rxbf_tile_d16: 29 passed; not applicable: frozen, macros, antenna,   4
                       rebuilt, levels
top-d16-release-01     SIGNOFF PASS rxbf_top_d16: 31 passed; not applicable: frozen, antenna, rebuilt     17
=====================  ===============================================================================  =======

Figures
-------

====================================  ==========================  ===========================
Figure                                tile                        top
====================================  ==========================  ===========================
setup slack, func SS                  +45.4 ps                    +95.1 ps
hold slack, func FF                   +13.5 ps                    +15.1 ps
power, workload at SS                 2.016 mW (goal 2.16)        38.16 mW (goal 40.6)
IR drop, VDD and VSS                  0.14%, 0.13%                1.31%, 1.29%
cell area                             2,779.9 um2 (goal 2,860)    1,416.9 um2 (goal 1,450)
die area                              5,080.8 um2 (goal 5,081)    110,933 um2 (goal 112,300)
wire length                           71,541 um                   220,041 um
synthesized cells                     13,153                      5,096
coverage, lines and branches          100%, 100%                  100%, 100%
mutants, all and control              29/30, 20/20                29/30, 19/20
planted faults caught                 3 of 3                      7 of 7
====================================  ==========================  ===========================

Both levels keep the Margins (setup at least +30 ps and hold at least +8 ps at each level). The
mutant survivors are release 2.0's, drawn on the same files: in the tile, bit 0 of the high
clamp's phase in ``u_tap_select``, which no output shows because the clamped element-beam is muted;
at the top, the tracker's M seed bit 12 and the control draw's number 94. The tile's three faults
and the top's seven are release 2.0's on the derivative's files and cases.

Checks
------

``make d16-checks-final`` printed ``14 passed, 0 failed`` on the shipped stage (``6_final``) of
both levels:

===============  ==============================================================================
Check            D16
===============  ==============================================================================
tile_shape       71.28 um square, 58.7% of the core
channels         9.864 to 9.912 um
slvt_share       tile 0 of 15,320 (LVT 834), top 0 of 10,707 (LVT 392)
scan_shift       4 and 16 chains give back 64 bits
four_state       0 unknown control outputs
clock_activity   at most 8 edges of a tile clock between lines
flat_timing      +38.1 ps setup, +10.3 ps hold
clock_skew       8.8 ps at SS, 5.3 ps at FF
idle_power       1.878 of 46.146 mW (4.1%), at most 49.32 mW
scan_chains      tile: 4 chains, every flop but the 36 spare flops on one; top: 16 chains
equivalence      the tile's 6_final netlist EQUIVALENT to the derivative's RTL, with no RTL
                 unknown taken as a don't-care
===============  ==============================================================================

The top floorplan check, run by hand on the clone's routed top with the derivative's settings,
passed all 14 items, ``clock_gates`` among them. The release runs passed ``record`` with 16 of 16
items at the tile and 21 of 21 at the top. ``make d16-handoff-checks`` passed 16 of 16 beside the
top's release run: the top's views against the flat netlists at every port (largest difference
1.9 ps), the abstracts of both levels at each corner (71.28 um and 324.54 x 341.82 um), the SDCs
written from the final databases in both modes at SS and FF, and the top's GDS with 16 copies of
the tile's own layout. The hand-off carries both levels' chain reports.

Lost build folder
-----------------

A restart of the machine emptied ``/var/cache`` while ``make d16-check-bad-inputs`` ran, and with
it the clone's build folder, the reference builds and the Python packages that ``.ci/run``
installs. The steps before it had finished and are recorded above; the bad-input step's partial
output was lost. We linked the clone's ``build/`` to a new, empty folder again, installed pytest
and numpy as ``.ci/run`` does, and rebuilt the derivative's tree with ``make d16-all`` (528 s,
with the model sources of releases 1.0 and 1.5 that its cases come from). The lost tree could not
be compared file by file with the new one. ``make d16-checks-final`` on the new tree printed
``14 passed, 0 failed`` with every figure of the Checks table above (flat +38.1 and +10.3 ps,
8.8 and 5.3 ps at the tile clock pins, idle 1.878 of 46.146 mW). The sign-off runs were not made
again on it.

Bad inputs
----------

``make d16-check-bad-inputs`` on the rebuilt tree printed ``25 of 25 bad inputs caught``: every
check of the Checks table, the tile and top floorplan checks, the case comparison, the released
constraints' comparison and the cell area breakdown failed once on a broken copy of its input.
The trials that the derivative's tree gained at 98b971c (finding 42) all ran and failed as they
should:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Trial
     - Failure line (shortened)
   * - chain items, tile: links into flops 100 and 200 of chain 0 swapped
     - ``scan_chains_tile FAIL scan/coverage: 100 flops on no chain``
   * - chain items, tile: links of chain 0 (clk) and chain 3 (ring_clk) swapped
     - ``scan_chains_tile FAIL scan/chains: chain 0 ends at scan_out[3]``, clocked by clk and
       ring_clk
   * - scan shift, tile: flops 100 and 200 of chain 0 swapped
     - ``scan_shift_tile FAIL 3 of 4 chains give back 64 bits``, chain 0 with 34 of 64 bits wrong
   * - chain items, top: top flops 10 and 20 of chain 8 swapped
     - ``scan_chains_top FAIL scan/coverage: 10 flops on no chain``
   * - chain items, top: chain 0 (clk) and chain 15 (ring_clk) swapped
     - ``scan_chains_top FAIL scan/chains: chain 0 ends at scan_out[15]``
   * - scan shift, top: top flops 10 and 20 of chain 8 swapped
     - ``scan_shift_top FAIL 15 of 16 chains give back 64 bits``, chain 8 with 35 of 64 bits wrong
   * - cell area breakdown: a master renamed to a threshold voltage that no LEF holds
     - ``area_breakdown: no LEF size for INVxp33_ASAP7_75t_Q``
   * - idle power: full load bound at 30 mW
     - ``idle_power FAIL``, full load 46.146 mW against at most 30 mW
   * - clock gates of the routed top: clk nets of u_tile_3 and u_tile_5 swapped
     - ``clock_gates: u_tile_gate_3.u_icg`` reaches ``u_tile_5/clk``

One label is wrong: the second flat-timing trial calls its input ``release 1.0 layout`` in every
tree, though it holds the tree's own layout to 1 ps more than its own flat figure (here 38.1 ps,
the derivative's). The trial is right; its wording in ``checks/bad_inputs.sh`` is not, and stays
as shipped in this tag. Two trials read the same files in every tree, as they were written
to: the case comparison the ECO's cases, and the released constraints' comparison release 1.1's
constraints.

Cases, benches and faults
-------------------------

``make d16-case-checks`` stopped twice before it ran whole. The first time the restart had removed
pytest. The second time, at 98b971c, the depth-24 trial wrote its log into ``build/d16/tests``,
which nothing had made in a new build folder; the working folder had it from earlier runs, and
the limits trial's broken copy would have stopped the same way. Commit f4136f5 makes the folder in
both recipes and changes nothing else; no built file of any tree depends on the two recipes. At
f4136f5 the step passed in 740 s:

=================================  ==============================================================
Step                               Result
=================================  ==============================================================
model tests at depth 16            35 passed
cases at depth 24                  16 cases identical to release 1.5's; the copy with one digit
                                   changed differs, as it must
limits cases                       E 8 and 103 eighths and one beyond each hit at both levels
                                   (tile 13, 8, 9, 11 and top 268, 272, 280, 252 weighted
                                   element-beams at E 7, 8, 103, 104); window start 20 accepted
                                   and 19 refused; status depth field 16
limits check on broken cases       fails on the depth field and on the missing edge delays
locked bench, tile                 5 of 5 tests ``BENCH PASS``
locked bench, top                  11 of 11 tests ``BENCH PASS``
design review faults               3 of 3 in the tile and 7 of 7 at the top caught, the unpatched
                                   copies passing; a fault that changes only a comment is
                                   reported as not caught, as it must be
=================================  ==============================================================

CI
--

``.ci/run`` in a fresh clone of 98b971c, with an empty home folder, passed 36 of 36 steps in
1,203 s, 20.1 minutes against the aim of 20, while this rebuild ran beside it. The five new steps
(the derivative's model tests, cases, tile bench, tile to global placement and its floorplan
check) took 126 s, and the top's bench 572 s. A run at 3dce1e3, beside the working folder's runs,
passed the same 36 steps in 1,327 s, 634 s of it in the top's bench.

At f4136f5, in a fresh clone with an empty home folder, ``.ci/run`` passed 36 of 36 steps in
1,492 s (24.9 minutes, over the aim), of which 1,483 s in the steps; it ran beside this rebuild's
case checks for its first 8 minutes, and the top's bench took 651 s, the derivative's five steps
164 s.

At ec3bd3f, the records commit after the tag, ``.ci/run`` ran alone on the machine in a fresh
clone with an empty home folder and passed 36 of 36 steps in 1,390 s (23.2 minutes), 1,383 s of
it in the steps. CI misses the 20-minute aim by 3.2 minutes. The top's locked bench with its
coverage and mutants takes 585 s, and three case generations about 107 s each: release 1.1's
(``eco-cases``), release 1.5's (``round-cases``) and the derivative's (``d16-cases``, 109 s), of
which the tile bench reads only the tile cases. The derivative's five steps take 165 s. We did
not shorten any step.

Against the README
------------------

Every figure of the README's D16 table was compared with this rebuild: cell area 2,779.9 and
1,416.9 um2, die 5,080.8 and 110,933 um2, power 2.016 and 38.16 mW, setup and hold +45.4 and
+13.5 ps in the tile and +95.1 and +15.1 ps at the top (the sign-off runs above); flat timing +38.1
and +10.3 ps, full load 46.15 mW with idle 1.88 mW (4.1%), 58.7% of the tile's core, channels of
9.864 to 9.912 um, 8.8 and 5.3 ps at the tile clock pins, no SLVT cell, 4 and 16 chains that shift
and pass their chain items, and the tile's equivalence without a don't-care (``make
d16-checks-final``, on both trees); bench passes at both levels, 3 of 3 and 7 of 7 faults, and
mutants 29 of 30 and 20 of 20 in the tile and 29 of 30 and 19 of 20 at the top (the sign-off runs,
and ``make d16-case-checks``). All agree. The README's open items come from the route records,
not from this rebuild; the wrong label of the second flat-timing trial is added to them.
