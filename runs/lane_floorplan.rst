Lane floorplan
==============

The first floorplan of the real lane (``make lane-pdn``, uncommitted RTL at
``LSB_DEPTH`` 16) decided the outline, the register-file row, the grid and the pins.

Outline
-------

The width comes from the register-file row and the height from the utilization. Each
``fakeregfile_64x64`` is 8.36 x 28.0 um. The row holds four facing pairs with a 9.0 um
pin channel inside each pair, 4.0 um between pairs and 1.5 um at each end:

  width = 2 x 1.5 + 4 x (2 x 8.36 + 9.0) + 3 x 4.0 = 117.88 um, or 117.882 um on the
  0.054 um site grid.

The area is taken after the scan swap, because the ``SDFH`` flops are part of the lane
from the floorplan on:

  core area = (2,935.8 um2 of cells + 1,872.6 um2 of macros) / 0.54 = 8,904.4 um2

  height = 8,904.4 / 117.882 = 75.54 um, or 280 rows of 0.27 um = 75.600 um.

With a 1.08 um margin the die is 120.042 x 77.760 um, and the floorplan stage reports
``outline: utilization 53.96%``. The width is the plan's 117 um, but the height is 28 um
below its 104 um, because synthesis gives 2,936 um2 of cells where the plan expected
4,700 (see the cell count record). The top's floorplan must take the lower lane height.

Register-file row
-----------------

Banks 0 to 7 stand west to east on the south core edge. The even bank of each pair is
mirrored (``MY``), so both banks' M4 pins face the pair's channel:

====  ====================  =========  ===========
bank  origin (um)           orient     channel
====  ====================  =========  ===========
0     2.592, 1.104          MY         0 (east side)
1     19.920, 1.104         R0         0 (west side)
2     32.304, 1.104         MY         1
3     49.680, 1.104         R0         1
4     62.016, 1.104         MY         2
5     79.392, 1.104         R0         2
6     91.728, 1.104         MY         3
7     109.104, 1.104        R0         3
====  ====================  =========  ===========

The y origin sits on the M4 track grid (0.048 um), so the macros' pins are on tracks.
Rows are cut 1.0 um around every macro, which is the keep-out, so each channel keeps
7.0 um of rows for the address, write-data and hold buffers. Taps stand every 25 um
(348 taps and 2,288 end caps).

Grid and pins
-------------

M1 and M2 rails follow the rows. M5 straps (0.12 um, pitch 5.4 um, VDD and VSS
0.072 um apart) run over the whole lane. Over the macros they come from a macro grid
that also connects them to the banks' M4 supply pins. M6 straps (0.288 um, pitch
5.4 um) cross the lane and are its supply pins. ``check_power_grid`` passed:

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The 414 signal pins are spread along the north edge on M5 tracks that no strap
covers (2,243 free tracks, so a pin every 0.28 um on average).

Floorplan check
---------------

``make check-floorplan`` holds the placed lane to the targets, and
``make test-floorplan`` turns bank 0 to ``R0`` in a copy of the placed database
(``tests/floorplan/turn_macro.tcl``) and expects the check to fail. It did, on the
three items that a turned macro breaks (the turn also moves the macro over placed
cells):

  FAIL  facing pairs, even banks mirrored: bank 0 R0 (expected MY)
  FAIL  pins of each pair face the shared channel
  FAIL  keep-out of 1.0 um around each macro: 595 cells inside
  floorplan check: 3 failed

On the real placed lane every item passed:

  PASS  utilization at the floorplan 53.96% (target 54% +- 1.0)
  PASS  414 signal pins north on M5, 84 supply pin shapes on M6
  PASS  chain 0: scan_in[0] through 1831 flops to scan_out[0]
  PASS  chain 1: scan_in[1] through 1832 flops to scan_out[1]
  floorplan check: all passed

The first version of the check followed a flop's output through an inverter into the
functional port ``st_data[2]`` and reported a fork in chain 1. The trace now ends a
chain only at ``scan_out``.

Not checked yet: routing congestion inside the pin channels, and the IR drop of the
lane grid against its 0.5% share.
