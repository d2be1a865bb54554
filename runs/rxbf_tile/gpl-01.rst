tile-gpl-01: scan stitching after global placement
==================================================

The first global placement finished (overflow 0.0998, HPWL 43,735 um), but the stitching step
stopped at its own check::

  Error: global_place.tcl, 13 apodization\[0\]$_DFF_P_ has SE off scan_en

Timing-driven global placement repairs as it goes, and it had already split the scan_en net
into a buffer tree, so the SE pins no longer sat on the port's net. The flops were right and the
check was too narrow.

The check now follows each SE net back through buffers and inverters to the port that drives it
(the same walk that finds a flop's clock), and passes only if that port is scan_en. With it the
chains stitched as 1,356, 1,356 and 1,356 flops on clk and 991 on ring_clk.

We also saw the swap, stitch and chain checks fail once each on deliberately broken copies of
the layout (a plain DFFHQx4 left in the netlist, a buffer in place of the scan_out tie, two
neighbours swapped in the chain report), in scratch runs outside the flow.
