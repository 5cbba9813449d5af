Top floorplan check on a bad input
==================================

``tests/floorplan/top_check.tcl`` holds a floorplanned or placed top to its
targets: aspect ratio, lane columns and rows, channel widths, pin edges and
table order, the load and store slots over their columns, clock and scan at
the south middle, the 16 scan chains through their lockup latches and lanes,
and routing on M7 at most. To see it fail, we took the grid-stage database
(lane of the lane flow's placed database), swapped ``u_lane1`` with
``u_lane6`` and moved ``ld_data[40]`` to the south edge, in a scratch copy.

The check exits with status 1 and names each miss::

  FAIL: u_lane1 in column 1, row 0 (2 lanes west, 0 south, R0, LOCKED)
  FAIL: u_lane6 in column 2, row 1 (1 lanes west, 1 south, R0, LOCKED)
  FAIL: channel u_lane0 to u_lane1: 143.478 um
  FAIL: row channel in column 1: -77.760 um
  FAIL: 751 pins on their table edge on M5: not {ld_data[40] (M5)}
  FAIL: load and store slots over column k mod 4: not {ld_data[32]} ...
  FAIL: clk on the south edge 65.9 um from the middle
  top floorplan: 15 target(s) missed in build/flowtop/bad.odb

The same check passes on the unchanged grid-stage database (chains reported
as not stitched yet) and on the placed database, where all 16 chains are
found through the repair buffers.

==========================  ======  ===========
database                    status  misses
==========================  ======  ===========
grid stage, unchanged       0       0
grid stage, lanes swapped   1       15
placed                      0       0
==========================  ======  ===========

Not checked by this script: utilization limits, keep-outs beyond the lanes'
own rows, and whether a chain's flop order is short in wire.
