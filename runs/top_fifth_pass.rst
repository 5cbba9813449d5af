Top fifth build: placed against the 320 ps limit at the lane pins
===================================================================

The fourth build (runs/top_fourth_pass.rst) was placed and repaired before the SDC held
the lane input pins to a slew limit, and left port skew open at ``lane_reset_q[7]``.
The fifth build (``build/flowtop/top``, 8 threads throughout, on the lane of the fourth
build, whose sign-off passes) reruns the top from its floorplan with:

====================================================  ======================================
change                                                cause in the fourth build
====================================================  ======================================
``set_max_transition 320`` on every pin in the top's  the lane input pins had no slew limit;
SDCs (ec8374c), so placement and every repair see     1,552 pins over 320 ps at SS, worst
the lane input pins                                   1,887 ps; flat setup -130.3 ps
the eight lane reset registers are placed in the      ``lane_reset_q[6]`` and ``[7]`` in the
strip beside the reset synchronizer (3535532)         channel between the lane rows, on a
                                                      leaf 81 ps after the port registers'
                                                      mean arrival at SS
the second ECO round first gives ``BUFx12f`` to the   62 lane command repeaters under 320 ps
buffers that drive a pin over 240 ps on the first     on the first round's extraction went
round's extraction (``TOP_ECO2_SIZING_SLEW``)         over it after that round's new route
====================================================  ======================================

The synthesized netlist is the fourth build's (the RTL and synthesis inputs are
unchanged, so its stage did not rerun).

Placement
---------

Timing-driven global placement ran ``repair_design`` twice (534, then 145 slew
misses; 2,642 and 622 buffers), and the placement stage's ``repair_design`` found 34
more (83 buffers). On the placed database, with the flow SDC and the placement
estimate, a probe session counted no pin over its slew or capacitance limit, the lane
input pins included. The lane reset registers stand in the strip at x = 262.0 um, with
the reset synchronizer.

Clock tree and route
--------------------

================================================  ==========  =========  ==============
stage                                             setup, SS   hold, FF   slew pins, SS
================================================  ==========  =========  ==============
tree, placement estimate, before repair           -88.1 ps    -127.5 ps
tree, after repair (629 hold buffers)             +22.8 ps    +7.2 ps
global route (CUGR), routed estimate, no repair   -46.5 ps    -35.9 ps   501 (305 lane)
detailed route, extracted                         -12.3 ps    -52.8 ps   454 (269 lane)
================================================  ==========  =========  ==============

The lane clock branch gives a lead of 162.2 ps at FF over the lane clock pins (target
150), with 18 delay buffers. CUGR counted a wire overflow of 347 (766 on the fourth
build). Detailed route ended with no violation after six passes (6,090, 495, 177, 1, 1
and 0) in 27.8 minutes, with 604,972 um of wire, 100,446 um of it on M7 (fourth build
595,004 and 52,065).

ECO rounds
----------

==========================================  ==========  =========  ========================
point                                       setup, SS   hold, FF   slew pins, SS
==========================================  ==========  =========  ========================
route, extracted, before the first round    -12.3 ps    -52.8 ps   454
first round, repaired (estimate)            +0.5 ps     +10.0 ps
first round, routed again, extracted        +9.0 ps     +1.1 ps    267 (170 lane)
second round, repaired (estimate)           +9.0 ps     +10.0 ps
second round, routed again, extracted       -1.4 ps     +7.6 ps    153
third round (2 threshold-voltage swaps)     +5.7 ps     +7.6 ps    151 (128 lane)
==========================================  ==========  =========  ========================

The first round sized 208 slew drivers to ``BUFx12f``; ``repair_design`` then found
301 misses (10% margin), resized 8 cells and added 154 buffers, setup repair swapped 77
cells' threshold voltage, and hold repair added 170 buffers. Its route of the whole top
ended with no violation after four passes (6,178, 453, 169 and 0) in 27.6 minutes.

On the first round's extraction 267 pins were over 320 ps, on the nets of 174 drivers,
71 of which were ``BUFx12f`` already. A probe session on ``eco.odb`` read the routes of
four of them, lane command nets from the strip to lanes 2 and 6 (lane 6 lies below lane
2). Three run 110 to 176 um on M3 and 160 to 239 um on M4, down the channel between
lanes 2 and 3 and back along the row channel, and their global route guides take the
same way; the fourth runs 52 um on M3 and 108 um on M7. The slew at lane 6's pin was 556
to 652 ps where lane 2's, nearer the driver on the same net, was 23 to 136 ps. A net
over lane 2 would cross it on M7 alone, since the lane blocks M1 to M6; the grid's M7
straps (both rails) cover 35.9 um of lane 2's 120.0 um width.

The second round's first run stopped in legalization (DPL-0033, 152 overlaps): the
buffers that it had sized before the round were taken by the round's snapshot as
unchanged, and so held fixed. The sized buffers are now legalized before the round. The
round counted 763 pins over 240 ps, sized 208 buffers, which left 149 pins over 320 ps,
then added 15 buffers and 13 hold buffers, and routed the whole top again: no violation
after five passes (5,963, 481, 201, 1 and 0) in 27.9 minutes. The third round swapped 2
cells' threshold voltage.

Final database
--------------

The final stage reads setup +5.7 ps at SS and hold +7.6 ps at FF on its extraction,
with the lane views, and 151 pins over the slew limit, 128 of them lane input pins
(82 on lane 6, 33 on lane 5, 5 on lane 4, 4 on lane 2, 2 each on lanes 0 and 1), worst
662 ps at ``place12340/A``; no pin is over its capacitance limit. A probe session on
``final.odb`` read the routes of the nets behind those pins (131 of them; two pin names
were not resolved): 74 run more than 50 um on M3, and 13 more than 50 um on M7. The
routed top is pictured in runs/top_fifth_route.png (``make top-final-image``; M5 blue,
M6 red, lanes grey).

Sign-off through ``make signoff``
---------------------------------

``make signoff`` (``scripts/signoff.sh``) ran once at dc61bcc on the fifth build's
folders. Every stage's content stamp was current, so the lane and top build steps redid
nothing (0 s each); the steps then ran the lane's and the top's whole sign-off
(``signoff run ... -j 8 --record``) and the project's checks::

  pass  lane-build (0 s)
  pass  top-build (0 s)
  pass  lane-signoff (365 s)
  FAIL  top-signoff (2606 s)
  pass  flat-timing (147 s)
  pass  scan-lane (24 s)
  pass  scan-top (126 s)
  pass  figures (9 s)
  pass  latency (25 s)
  pass  rate (45 s)
  pass  four-state (30 s)
  signoff run: 10 passed, 1 failed

The lane: SIGNOFF PASS, 27 checks pass (``rebuilt`` not applicable in this run), every
recorded figure unchanged. The top::

  SIGNOFF FAIL oleron_vpu (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, faults, record

==============  =================================================================
check           result
==============  =================================================================
clocks          every item passes: port skew 41.7 ps at SS, 33.0 at TT and 28.5 at
                FF against 62.5 ps, 0 of 899 port registers over (worst
                ``ld_data_q[3]``); clock-pin slew 44.3 ps at TT against 60. The
                check failed only on its pending row, which had nothing left
                under it; the row is removed
electrical      open: 151 pins over the slew limit at SS, 128 at TT, 126 at FF,
                worst 662 ps at ``place12340/A``; no pin over capacitance, every port buffered
slack           pass: setup +5.7 ps (func, SS), hold +7.6 ps (FF, func and
                shift)
ir              pass: 1.16% VDD, 1.38% VSS (0.436 W)
drc, lvs        pass
rtl             pass: 6 of 6 comparisons (4,412 registers, 325 outputs, 2,768 lane
                inputs)
routing         pass: no router violation
==============  =================================================================

Flat timing (``make flat-timing``, both netlists with their own parasitics, every
loaded net annotated)::

  flat func  slow    setup WNS      5.7 ps  hold WNS    19.8 ps  PASS
  flat func  fast    setup WNS    313.2 ps  hold WNS     4.1 ps  PASS
  flat func  typical setup WNS    220.6 ps  hold WNS    12.8 ps  PASS
  flat shift slow    setup WNS    892.0 ps  hold WNS    26.1 ps  PASS
  flat shift fast    setup WNS    922.3 ps  hold WNS     7.6 ps  PASS
  flat shift typical setup WNS    912.9 ps  hold WNS    16.2 ps  PASS

The fourth build's flat setup miss (-130.3 ps on lane 4's ``cmd_bank_raddr``, 1,885 ps
of slew at the pin) is gone. ``make figures``: SLVT 4.9% of the top's cells (1,566 of
32,171), 6.8% of the whole design (15,630 of 229,739). ``make scan-top``: 16 chains of
2,376 to 2,378 flops, each pattern back after its traced length.

Global route trials
-------------------

Probe sessions on the fifth build's ``cts.odb`` ran the global route again with one
setting changed (3 threads each), and counted the nets that reach a lane of the lower
row (1,656) whose guides run more than 50 um on M3, and the pins over their limits on
the routed estimate:

==================================================  =======  ======  =========  ==========
setting                                             M3 nets  slew    of them    setup, SS
                                                             pins    lane pins
==================================================  =======  ======  =========  ==========
the build's (``global_route.odb``)                  299      501     305        -46.5 ps
region adjustment 0.9 on M3 and M5, upper channels  299      501     305        -46.5 ps
M3 layer adjustment 0.5 (was 0.25)                  191      577     341        -127.8 ps
M3 layer adjustment 0.7 (was 0.25)                  72       661     349        -873.6 ps
M7 layer adjustment 0 (was 0.1)                     281      500     303        -127.8 ps
==================================================  =======  ======  =========  ==========

With the region adjustment every count and the slack came out equal to the last digit,
so CUGR does not appear to read region adjustments. Taking M3 away everywhere moved the
lane nets off it in step with the adjustment, but made every other figure worse, and
more M7 capacity alone changed little, so no such setting is the cure; the next build
is to judge, at global route, repeaters for the lower row in the row channel and the M7
that the grid takes over the upper lanes.

What this leaves for the next build: the lane command nets to the lower lane row have
to cross the upper row on M7, and the router takes a share of them down the column
channels on M3 instead, where no repair of the drivers brings the far pin under
320 ps. The M7 that the grid leaves over the lanes, and guides or buffers that hold
those nets to M7 or split them in the row channel, are the items to judge at global
route.
