Top third build, third ECO round: supply straps and slew
=========================================================

The third build's sign-off left static IR drop (2.25% on VDD, 2.74% on VSS against
2.0%), 89 slew pins and one M6 short open. A third ECO round (``flow/top/eco3.tcl``)
works on the routed database, so the floorplan, placement, tree and global route of the
third build stand.

Where the drop arises
---------------------

The lanes draw 423 mW of the top's 437 mW, so a grid database with no standard cells
gives the same drop as the routed top (2.25% and 2.74%, checked). Sign-off's own IR
script was run on such databases with one layer set to a negligible resistance at a
time, which gives each layer's share of the worst VSS drop:

===================================  ==========
layers at negligible resistance      VSS drop
===================================  ==========
none (the third build)               2.74%
lanes' and top's M6                  0.72%
M7 and V6                            1.61%
M8 and V7                            1.81%
M9, V8 and V9                        2.03%
M8, M9 and their vias                1.35%
===================================  ==========

Most of the drop is made in the lanes' M6 pins, between the points where sign-off draws
a lane's current and the nearest M7 strap of their net (up to 5.4 um away on a 10.8 um
pitch), and in the M7 and M8 straps above them. Signals never use M8 and M9, and M7 over
the lanes carried almost no signal (12 of 2,240 M7 segments touched a lane), so straps
can be added there after routing. Trials on the grid database:

=======================================================  ===========  ===========
straps added                                             VDD          VSS
=======================================================  ===========  ===========
none                                                     2.25%        2.74%
one M8 strap in each gap of the grid's M8                1.72%        2.04%
and two M9 straps between the bump columns' groups       1.67%        1.91%
and over the lanes one M7 strap beside each grid strap   1.16%        1.38%
=======================================================  ===========  ===========

The round adds all three. Each new strap has the width of the grid's own on its layer,
so the grid's vias fit it unchanged (the DRC deck requires a V7 exactly as wide as its
M8). The new M7 straps stand 0.1 um beside the grid's, of the other net, so each net has
a strap about every 5.4 um over the lanes. The round's script gave 1.16% and 1.38% on
the routed database before its route.

Slew
----

The 89 pins over the slew limit lay on 78 nets, almost all driven by buffers. Their nets
run between the middle channel and the strip, and the router takes them around a lane
through the vertical channels (``net13343``: 285 um of wire between pins 95 um apart).
On the extraction, giving those buffers the 12-drive size (``BUFx12f``) left 19 pins over;
the rest are dominated by their wire. The round sizes them so and then runs
``repair_design`` on the extraction.

The round on the third build
----------------------------

``make top-eco3`` with 8 threads: 73 buffers took the 12-drive size; ``repair_design`` then
found 220 pins over its 10% margin, most of them upstream of the larger buffers' inputs,
and fixed them with 7 resized cells and 13 buffers. No setup or hold repair was needed
(setup +15.6 ps, hold +5.4 ps on the extraction with the new cells' wire-load estimates).
The first version routed only what changed: 222 nets taken up (38 under the new straps
or in the last violation, 184 of the changed cells). Its incremental route had 232
violations after its first pass, stopped on a pin without an access point, and had not
ended 100 minutes into its second attempt, so it was stopped. The round now routes the
whole top again on its guides, as the second round does: 39 minutes, 10,937 violations
after the first pass and 1 after the last. That one is again ``net13281`` at lane 2's east
edge. Its M7 runs on a track 26 nm inside the lane's outline, and its jog down to M6
there meets the lane's M6 blockage.

The extracted final database gives setup +7.8 ps at SS and hold +1.3 ps at FF.

The global router over the lanes
--------------------------------

FastRoute, the default global router, gives M7 no room over the lanes. A fresh global
route of the whole top put no M7 guide over a lane, with or without the supply grid, and
its resource table counts M6 and M7 alike, each at about 39% of the die's tracks, though
the lanes' abstracts block M1 to M6 only. CUGR (``global_route -use_cugr``) on the same
database put 320 M7 guides over the lanes, routed ``net13343`` straight over lane 2, and
cut the total wire from 676,046 um to 653,339 um. On the routed estimate of each (M6 and
M7 at 1.5 times the platform's capacitance), before any repair:

================================  ============  ============
figure                            FastRoute     CUGR
================================  ============  ============
slew and capacitance pins         143           72
setup WNS, SS                     -72.6 ps      -44.1 ps
setup TNS, SS                     -24,765 ps    -9,515 ps
hold WNS, FF                      -30.5 ps      -44.4 ps
================================  ============  ============

The same detours cause the port skew miss (the tree net to the leaf buffer of
``fma_flags_q[0..3]`` in the middle channel runs 238 um around lane 2 from the strip,
and the stage that ends at its leaf buffer takes 128.6 ps at SS, against 30 to 41 ps
for the tree's other stages on that path) and the flat
timing misses below. A global route by CUGR changes every route, so it is left for the
next build; this round keeps the third build's guides.

Sign-off
--------

Whole run on the third build after this round, with the scripts of f5658aa (the run came
before their commit, on the same content)::

  signoff run signoff/oleron_vpu.toml -D top_dir=build/flowtop/top4 -j 8 --record --out DIR
  SIGNOFF FAIL oleron_vpu (not signed off): 26 passed; failed: ir; open: routing, clocks, electrical

``ir`` failed only because its pending row had nothing left under it: the drop is 1.16%
on VDD and 1.38% on VSS, and the row is removed, so the next run reads 27 passed and
routing, clocks and electrical open. A run of ``ir`` alone with the row removed
(``--only ir``) passes, 2 of 2 items. The DRC deck passes with the new straps, and LVS
and the ``rtl`` check pass.

=====================  ===========================================  ==================  ========
check                  after the third round                        after the second    limit
=====================  ===========================================  ==================  ========
setup, SS              +7.8 ps, both modes                          +15.6 ps            0
hold, FF               +1.3 ps, both modes                          +5.4 ps             0
slew, SS               46 pins, worst 495 ps (12 at FF)             89 pins, 607 ps     320 ps
capacitance            none over                                    none over           92.2 fF
IR drop                1.16% VDD, 1.38% VSS (0.437 W)               2.25%, 2.74%        2.0%
port skew, SS          75.4 ps, 1 of 899 (``fma_flags_q[0]``)       71.2 ps             62.5 ps
routing                1 M6 short at lane 2's east edge             the same            0
=====================  ===========================================  ==================  ========

The probe on the second round's routes left 19 pins over after the sizing. The whole
reroute changed the routes, and 46 pins are over on the new ones (the worst is
``_37622_/A2`` again); they were not analysed further. Port skew grew by 4 ps, as the
clock nets were routed again, and now misses at FF as well (65.3 ps).

Flat timing (``make flat-timing``, every loaded net annotated) misses setup at SS in func
by 29.8 ps (-33.8 ps before the round), on the same command paths into lane 7, and now
misses hold at FF by 3.9 ps in both modes (+0.7 ps before): lane 6's flag outputs reach
``fma_flags_q[1..3]``, whose clock comes from the detoured leaf about 108 ps after lane 6
launches. ``make scan-top``: 16 chains of 2,376 to 2,378 flops pass. ``make figures``: SLVT
5.1% of the top's own cells (1,580 of 30,734) and 6.9% of the whole design (15,644 of
228,302). Picture: ``runs/top_third_eco3.png`` (from the final DEF; lanes grey, M5 blue,
M6 red).

What is left for the next build: a CUGR global route, so that the nets between the strip
and the middle channel, and the tree net to the middle channel's leaf, cross the lanes
on M7; the M7 and M8 straps of this round in the grid stage itself; and a keep-out for
signal M7 on the tracks at a lane's edge, where the short arises.
