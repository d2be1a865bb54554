tile-grid-01: power grid symmetry
=================================

The first grid run stopped in the symmetry check of ``flow/power_grid.tcl``::

  Error: power_grid.tcl, 70 VDD strap at 5.07 um has no mirror image

We had given ``add_pdn_stripe -offset`` the distance from the core edge to the strap's left
edge, but pdngen counts it to the strap's centre, so every M5 strap sat 60 nm west of where the
script placed it and no strap had a partner about the centre line. A trial grid with a 1.0 um
offset put its first strap at 2.02 to 2.14 um on a core that starts at 1.08 um, which showed the
convention.

The offset is now the centre's distance from the core edge. On the 75.06 um die the VDD straps
sit at 37.53 um (the centre line) and every 5.4 um from it, and the VSS straps halfway between,
from 2.43 to 72.63 um. The check passes, and a copy mirrored by MY or MX meets the top's vias at
the same places.

========================  ==========  ==========
Figure                    Before      After
========================  ==========  ==========
first VDD strap centre    5.07 um     5.13 um
straps with a mirror      none        all 27
========================  ==========  ==========
