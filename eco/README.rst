Release 1.1 ECO
===============

Release 1.1 mutes clamped element-beams (Dakar-RXBF specification, Usable delay range and
clamping). It is built as an ECO on the signed-off release 1.0 databases, so that the block that
chip integration has already taken changes only where the mute needs it. The release 1.0 RTL,
flow scripts and make targets are unchanged, and ``make signoff`` still builds and signs off
release 1.0 before it signs off the ECO.

Files
-----

====================== ===========================================================================
File                   Content
====================== ===========================================================================
``rtl.patch``          the clamp flag in ``rxbf_tile_tap_select``, its two stage registers in
                       ``rxbf_tile`` and the weight mute in ``rxbf_tile_accumulator``
``bench.patch``        both benches read their cases from ``build/eco/cases``
``model.patch``        the mute in the model, its unit tests, the ``tile_clamp`` case and the clamp
                       map of the case generator
``mute_clamped.tcl``   the ECO on the routed release 1.0 tile
``mute_clamped.cfg``   its settings, appended to the tile's own
``top_start.tcl``      the top's start database for the frozen check
``eco.mk``             the make targets below
====================== ===========================================================================

The patches are applied to a copy of ``rtl/``, ``tb/``, ``model/`` and the model tests under
``build/eco/src``, and everything the ECO builds stays under ``build/eco``: the patched RTL's
netlist, the cases written by the patched model, the tile database with its chain report, the
tile views, the tile GDS, the top GDS merged with the ECO tile, the hand-off views, the checks and
the sign-off runs. Nothing under ``build/eco`` is read by release 1.0.

The ECO
-------

``mute_clamped.tcl``   reads the final database of the release 1.0 tile and adds cells only:

* the flag's compare, seven gates on the inverted outputs of the fine delay register, next to it
* the three flag flops (``u_tap_select.clamped``, ``clamped_5`` and ``clamped_6``, as the patched
  RTL names them) and the two inverters between them, since the scan flop has only QN
* one AND gate on each of the eight D inputs of the weight register, between the 1.0 select and
  the register

Each new flop joins the nearby leaf net of ``clk`` whose registers launch with the most setup
slack, because the added load delays that leaf by up to a picosecond. The first placement
attempt hung the stage 3 flop on the leaf that launches the tile's worst setup path and cost it
0.6 ps. The flops are stitched into tile chain 0 in shift order, ahead of the chain flop nearest
to them, so that chain grows from 1,782 to 1,785 flops, and the script writes the new chain
report by walking the chains.

Fillers come out, the release 1.0 cells are locked while the new cells are legalised, and every
net whose pins changed loses its wires and is routed again. Each new or rewired endpoint must
hold the flow's 10 ps hold margin at both corners, with a buffer in front of it where the
estimate falls short. The stage ends with fill, detailed routing, extraction and a check of the
new endpoints and the tile's slack, and writes ``reports/eco.rpt`` with every added cell, its
place, and the nets routed again. The flow's own final stage then writes the netlist, SPEF and
reports.

Targets
-------

=========================== ====================================================================
Target                      What it does
=========================== ====================================================================
``make eco``                patched sources, their netlist, the ECO tile, its views and GDS, the
                            merged top GDS and the regenerated cases
``make signoff-eco``        whole sign-off of both ECO configurations, the checks on the ECO
                            tree, the patched model's tests and the case comparisons
``make release-eco-tile``   ``--release`` run of the tile's ECO configuration, and
``release-eco-top``         of the top's
``make eco-checks``         the project's checks on the ECO tree
``make eco-compare-cases``  the regenerated cases against release 1.0's
``make handoff-eco``        the release 1.1 hand-off views in ``build/eco/handoff``, and
``handoff-checks-eco``      the hand-off checks on them
=========================== ====================================================================


Release 1.5 fix in metal
========================

Release 1.5 rounds the beam sums half to even (Dakar-RXBF specification, Apodization,
accumulation and output) by a fix in metal alone on release 1.4's routed tile, from its spare
cells. Its files are in ``eco/metal``, and everything it builds stays under ``build/metal``.

Files
-----

======================  ==========================================================================
File                    Content
======================  ==========================================================================
``rtl.patch``           the tie detect, the overflow term and the gate on bit 0 in
                        ``rxbf_tile_accumulator``
``model.patch``         ties to even in the model, its unit tests, the tie map of the case
                        generator, the ``tile_rounding`` case and the coverage of ties at both rails
``round.mk``            the patched copy under ``build/metal/src``, the cases, the case comparison,
                        the bench runs and the mutants of the tie gate
``round_even.tcl``      the fix on the routed release 1.4 tile
``round_even.cfg``      its settings (the Margins it must keep), after the tile's own
``metal.mk``            the layout, views, GDS, sign-off, checks and hand-off targets
======================  ==========================================================================

The patches apply to a copy of release 1.1's patched sources (``build/eco/src``), so releases 1.1
to 1.4 keep theirs. The designs name the copy's RTL with release 1.3's tracker from ``rtl/lp``.

The fix
-------

``round_even.tcl`` reads release 1.4's final database and finds the sum, beam and output
registers by name and the free spare cells by query. It wires 19 spares of three groups, lets the
used pins leave their groups' tie-low nets, and routes every net whose pins changed again on the
tile's routing layers. No cell is added, removed, moved or resized, and fill and the clock tree
stay. It writes ``reports/metal.rpt`` with the spares used, the nets routed again and the stage-9
paths before and after at SS and FF (``runs/rxbf_tile/metal-eco.rst``). The flow's final stage
then writes the netlist, SPEF and reports.

Targets
-------

==============================  ================================================================
Target                          What it does
==============================  ================================================================
``make metal-all``              release 1.4 (``make spare-all``), then release 1.5's layout
``make metal-layout``           the patched RTL's netlist, the fixed tile, its views and GDS, the
                                top GDS merged with it, the top's start database and the cases
``make metal-signoff``          whole sign-off of both levels, the checks beside the top's
``make metal-release-tile``     the ``--release`` run of the tile, and ``metal-release-top`` of
                                the top
``make metal-checks``           the project's checks on release 1.4's tree with the fixed tile
``make metal-handoff``          the release 1.5 hand-off views in ``build/metal/handoff``, and
                                ``metal-handoff-checks`` their checks
``make round-cases``            the cases written by the patched model, with the tie map
``make round-compare-cases``    the cases against release 1.4's, derived from the tie map, and
                                ``round-compare-cases-bad`` on a damaged copy, which must fail
``make round-checks``           model tests, comparisons, both benches and the mutants
==============================  ================================================================
