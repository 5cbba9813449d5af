Top floorplan: outline, lanes, pins and grid
============================================

Outline
-------

The top is sized from the lane abstract, so it follows whatever outline the
lane flow gives. Lanes stand in two rows of four, with channels of at most
12 um. We step the columns on 0.432 um, which both the site width (0.054 um)
and the M5 pitch (0.048 um) divide, so every lane lands its M5 pins on the
top's own tracks. The row step is a whole number of 0.27 um rows.

For a lane of width ``w`` and height ``h``:

* column pitch ``px = floor((w + 12) / 0.432) x 0.432``
* row pitch ``py = floor((h + 12) / 0.27) x 0.27``
* core width ``3 px + w``, die width core width plus 2 x 4.32 um
* core height ``py + h + strip``, die height core height plus 2 x 2.16 um

The strip takes the larger of two row counts: the rows that the top's own
cells (scan flops included) fill to 40%, and the rows that keep the die no
wider than 2.1:1. The 40% leaves room for the tree, hold buffers and repair
(20 to 25% more area at this size) and for the 714 north pins and the lanes'
command fan-out, which all cross the strip.

Two lane outlines were run through the same script:

======================  ===================  ====================
figure                  lane of the plan     lane as placed
======================  ===================  ====================
lane                    116.964 x 103.950    120.042 x 77.760
channels (x, y)         11.772, 11.880       11.718, 11.880
top cells (post scan)   3,561 um2            3,554 um2
strip rows for cells    66                   64
strip rows for 2.1:1    73                   289
strip                   73 rows, 19.71 um    289 rows, 78.03 um
die                     511.812 x 243.810    523.962 x 249.750
aspect                  2.10:1               2.10:1
cells in the strip      36%                  8.8%
======================  ===================  ====================

The first column is a throwaway abstract of the plan's lane (117 x 104 um) and
gives the plan's 512 x 245 um outline. The second is an interim abstract that
we wrote from the lane flow's placed database (``write_abstract_lef``), since
the lane flow does not publish views yet. That lane is 26% lower than the
plan's, because its cells came to 2,933 um2 against the plan's 4,700. With a
strip sized by cells alone the die would be 523.962 x 189.0 um, 2.77:1, so the
aspect rule sets the strip and leaves it 91% empty. The outline is fixed at RTL
freeze, so this has to be settled before then: either the lane grows (the
load and store buffer depth is the main lever) or the 2:1 target moves.

Lanes and pins
--------------

Lane ``k`` is placed at column ``k mod 4`` and row ``k div 4`` (row 0 under
the strip), unturned and locked, so every lane's pins face north. The pins
are placed from ``flow/top/pins.tsv`` on M5:

* Load and store slots ``0, 4, 1, 5, 2, 6, 3, 7`` from west to east, each slot
  being lane ``k``'s ``ld_data[32k+31:32k]`` then ``st_data[32k+31:32k]``.
  Slots ``c`` and ``c+4`` share the span over column ``c``, so the north-row
  lane's data sits over its own west half and the south-row lane's over the
  east half, where its wires drop into the row channel.
* ``ld_valid``, ``ld_ready``, ``ld_credit``, the dispatch and completion
  ports, then ``st_valid``, ``st_ready``, ``st_credit``, centred on the
  centre channel at 0.24 um pitch (48 um wide, over the inner edges of
  columns 1 and 2).
* Scan inputs, ``scan_en``, ``scan_mode``, ``clk``, ``scan_clk``, ``rst_n``
  and the scan outputs at the middle of the south edge at 0.96 um pitch, with
  ``clk`` right under the centre channel.

With the placed lane, column 1's slots run from 137.1 to 236.9 um and
column 2's from 287.1 to 386.9 um, clear of the 237.9 to 286.1 um link group.

Grid and bumps
--------------

The strip and channels carry M1 and M2 rails, M5 and M6 straps at 5.4 um
pitch (cut away over the lanes), and M7 straps (0.544 um, 10.8 um pitch)
over the whole core, which take the lanes' M6 supply pins. M8 (1.6 um,
12.5 um pitch) and M9 form the mesh. VDD bumps sit at (25 + 50i, 25 + 50j) um
and VSS bumps at (50 + 50i, 50 + 50j) um, each rail on a 50 um pitch with its
16 um pad inside the die. Each bump column has two M9 straps of its net 6.25
um either side, so every pad covers two straps, and each bump feeds the grid
at four points on them (4 um above and below its centre). The grid script
writes these points to ``bumps.tsv`` and, as signoff's ``power.sources``, to
``power_sources.toml`` in the stage folder, and stops if any point misses a
strap of its net. The M6 to M7 and M8 to M9 vias use cut pitches of 0.078
and 0.114 um.

=====================  ============================
figure                 placed lane
=====================  ============================
bumps                  50 VDD, 40 VSS
source points          360, all on their straps
check_power_grid       VDD and VSS fully connected
=====================  ============================

An earlier attempt ran these scripts as hooks of the stock flow, whose grid
stage calls ``pdngen`` again after the project's grid script. The second call
on the finished grid grew to 25 GB and ran 28 minutes before we stopped it,
and the top moved to the project's own stage scripts, which call ``pdngen``
once.

Not checked yet: drop analysis with these sources, DRC of the grid vias, and
the grid with the lane flow's final abstract.
