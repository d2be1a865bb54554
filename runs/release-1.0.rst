release-1.0: clean rebuild of commit 1718035
============================================

Release 1.0 is commit 1718035. We cloned it into a new folder beside the project's folder, so that
the lock check applies, linked its ``build/`` to a new, empty folder under ``/var/cache``, and ran
from the clone's root::

  make signoff
  make handoff
  make handoff-checks
  signoff run signoff/rxbf_tile.toml --release --out build/signoff/rxbf_tile.release
  signoff run signoff/rxbf_top.toml --release --out build/signoff/rxbf_top.release

``make signoff`` builds every stage (synthesis, tile layout to GDS, tile views, top layout to
GDS), then runs the whole sign-off of the tile and of the top and the project's checks. Nothing
was edited or carried over between the steps. The tile's release run started once the top's whole
run had ended, and the top's once the tile's had.

Verdicts
--------

=================  =====================================================================  ========
Run                Verdict line                                                           Minutes
=================  =====================================================================  ========
tile-signoff-04    ``SIGNOFF PASS rxbf_tile: 29 passed; not applicable: frozen, macros,   11
                   antenna, rebuilt, levels``
top-signoff-05     ``SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, antenna,   41
                   rebuilt``
tile-release-02    ``SIGNOFF PASS rxbf_tile: 29 passed; not applicable: frozen, macros,   9
                   antenna, rebuilt, levels``
top-release-02     ``SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, antenna,   34
                   rebuilt``
=================  =====================================================================  ========

The layout stages took about 4 minutes, and ``make signoff`` 81 minutes in all, of which the
project's checks took 30. The top's DRC (2,295 s in top-signoff-05, 1,899 s in top-release-02) ran,
as in every run, on the 289 of 1,443 windows that the command samples.

Every check that compares with ``runs/signoff.csv`` passed (``record 16 of 16`` at the tile,
``21 of 21`` at the top), so the figures equal those recorded from top-signoff-04 and
tile-signoff-02 within 2%. They came out the same, to the rounding of that file:

================================  ================  ================
Figure                            rxbf_tile         rxbf_top
================================  ================  ================
setup slack, func SS              +56.8 ps          +44.8 ps
hold slack, func FF               +9.1 ps           +8.6 ps
IR drop                           0.21%             1.17% VDD, 1.85% VSS
die area (goal)                   6,473.8 um2       139,678 um2
                                  (at most 6,480)   (at most 140,000)
synthesized cells                 15,574            5,303
power, workload                   3.10 mW           57.87 mW
coverage, lines and branches      100%, 100%        100%, 100%
mutants, all and control          30/30, 20/20      30/30, 19/20
planted faults caught             1 of 1            7 of 7
================================  ================  ================

The top's one surviving mutant is the clock plan mutant (number 92), which the clock activity
check below catches outside sign-off. The top bench's eleven runs took 117 s in top-signoff-05
and 108 s in top-release-02, against the 40 s that sign-off suggests. Each planted fault failed the bench, the top's on these
runs::

  faults common_seq_run caught by bench:run/test=core_reset
  faults taken_pulse caught by bench:run/test=core_reset
  faults swap_ignores_armed caught by bench:run/test=swap_armed_low
  faults swap_clock_burst caught by bench:run/test=ring_reset
  faults drain_refuses_trigger caught by bench:run/test=ring_reset
  faults plain_window caught by bench:run/test=ring_reset
  faults arm_race caught by bench:run/test=arm_race

Project checks
--------------

``make signoff`` ran ``make checks CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final``, which printed
``11 passed, 0 failed``::

  CHECK tile_shape PASS 80.46 x 80.46 um die, 60.0% of the core (square, 58 to 62%)
  CHECK channels PASS 24 channels of 9.888 to 9.912 um (above 0, at most 10)
  CHECK slvt_share_tile PASS SLVT 0 of 18,352 cells (0.0%, at most 28%), LVT 2,055 (11.2%)
  CHECK slvt_share_top PASS SLVT 0 of 14,396 cells (0.0%, at most 28%), LVT 1,227 (8.5%)
  CHECK scan_shift_tile PASS 4 of 4 chains give back 64 bits as their flop count predicts
  CHECK scan_shift_top PASS 16 of 16 chains give back 64 bits as their flop count predicts
  CHECK four_state PASS 0 unknown control outputs over 2,883 clk and 126 ring_clk edges after reset
  CHECK clock_activity PASS at most 8 edges of a tile clock (the swap burst allows 8) in 2 windows
  CHECK flat_timing PASS worst setup 29.8 ps (func SS), worst hold 9.6 ps (func FF)
  CHECK clock_skew PASS tile clk pins spread 10.2 ps at SS (at most 27) and 5.7 ps at FF (at most 8)
  CHECK idle_power PASS idle 2.979 mW against full load 71.246 mW, 4.2% (at most 15%)

The lines are shortened here. ``make handoff-checks`` printed 16 lines, all ``PASS``: the top's SS
and FF views agree with flat timing within 1.5 ps over 152 ports, the six abstracts and views
match the final databases, each of the eight handed-off SDCs reads alone with its netlist and
SPEF, and the top's GDS holds 16 copies of the tile that match its own GDS on every layer.

After the release runs, ``make check-bad-inputs`` ran on the same build and printed
``13 of 13 bad inputs caught``: each project check, and each of the two CI floorplan checks,
failed on a broken copy of its input.

Hand-off views
--------------

``make handoff`` took one minute and wrote these files into ``build/handoff/``:

====================  ==========  ====================  ==========
Top                   Bytes       Tile                  Bytes
====================  ==========  ====================  ==========
rxbf_top.gds          54,953,742  rxbf_tile.odb         41,086,755
rxbf_top.lef          27,781      rxbf_tile.def         21,950,463
rxbf_top_SS.lib       423,466     rxbf_tile.gds         24,748,264
rxbf_top_TT.lib       427,590     rxbf_tile.lef         16,801
rxbf_top_FF.lib       425,324     rxbf_tile_SS.lib      259,037
rxbf_top.v            6,512,555   rxbf_tile_TT.lib      256,899
rxbf_top.spef         17,727,641  rxbf_tile_FF.lib      260,950
rxbf_top.func.sdc     71,827      rxbf_tile.v           3,518,010
rxbf_top.shift.sdc    71,953      rxbf_tile.spef        18,449,915
\                                 rxbf_tile.func.sdc    47,635
\                                 rxbf_tile.shift.sdc   47,686
====================  ==========  ====================  ==========

Their sizes equal those of the build that the integration notes were first written from.

Compared with the README
------------------------

No figure moved. The README's targets table and ``runs/signoff.csv`` give the same slack, drop,
power, area, cell counts and check figures as this rebuild. The README and the review table now
name these runs.

Failed or not checked
---------------------

- Nothing failed.
- The top's DRC covered the command's sample of 289 of 1,443 windows, and the tile's 36 of 81.
- Antenna rules were not judged, because the ASAP7 technology files have none.
- The TT timing views were checked only for their pins, and the ``shift`` mode was not compared at
  the ports. Nothing reads the top's LEF but the project's own abstract check.
- The clock plan mutant is caught only by the project's clock activity check, not by sign-off.
