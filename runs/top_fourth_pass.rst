Top fourth build: straps in the grid stage, CUGR, ECO rounds that route the whole top
=====================================================================================

The third build (runs/top_third_pass.rst, runs/top_third_eco3.rst) ended with slew
(46 pins), port skew at one register, one M6 short and both flat timing misses open,
and its supply straps were added after routing. The fourth build
(``build/flowtop/top``, 8 threads, on the lane rebuilt from empty folders) carries the
changes that its records call for:

====================================================  ======================================
change                                                cause in the third build
====================================================  ======================================
the M7, M8 and M9 straps of the third ECO round move  drop 2.25% and 2.74% with the regular
into the grid stage (``flow/top/straps.tcl``)         grid; 1.16% and 1.38% with the straps
signals keep off M7 for 0.2 um either side of each    the one M6 short (``net13281``), whose M7
lane's east and west edges                            ran 26 nm inside lane 2's outline
global route by CUGR (``flow/top/groute.tcl``)        FastRoute put no M7 guide over a lane,
                                                      so the nets between the strip and the
                                                      middle channel, and one tree net, ran
                                                      around a lane through the channels:
                                                      most slew pins, the port skew miss and
                                                      the flat setup miss
each ECO round sizes slew drivers to ``BUFx12f``      ``repair_design`` sized new nets'
first, and routes the whole top again                 drivers on wire-load estimates; the
                                                      first round's incremental route ran
                                                      2 h 21 min to 262 violations
ECO hold margin 10 ps (was 5)                         flat hold -3.9 ps behind lane 6's flags
====================================================  ======================================

The top was first synthesized, floorplanned and placed against the placed lane's views,
to start while the lane was routed. The placed lane's abstract turned out not to equal
the final one: its blockages on M1 to M6 start 1.057 um above the lane's south edge, the
final one's at 0.053 um, so a top built on it could route into the lane's bottom
micron. That start was dropped, and every top stage reads the final views.

Global route trials
-------------------

On the placed database of that first start (before its tree), each router was run in
a probe session:

==========================================  ============  ============  ==========
router                                      wire length   M7 guides     overflow
                                                          over a lane
==========================================  ============  ============  ==========
FastRoute, resistance-aware, adjustments    665,439 um    0 of 524      0
CUGR, resistance-aware, adjustments         646,112 um    373 of 766    786 (CUGR's count)
CUGR, no layer adjustments                  623,855 um    380 of 535    2,699
==========================================  ============  ============  ==========

FastRoute took 3 min 42 s and CUGR 13 s. CUGR reports an overflow where FastRoute's
extra iterations had removed it, so a detailed route on CUGR's guides was tried on the
same database in a probe session (6 threads, 20 iterations at most): 5,371 violations
after the first pass, then 422, 145, 2 and 0 after the fifth, in 20.8 minutes, with
589,280 um of wire (49,279 um on M7). The build therefore routes on CUGR's guides.

Fourth build
------------

Build: ``build/flowtop/top``, from empty folders, 8 threads throughout, against the lane
rebuilt from empty folders at 27d2a0e. The stages up to detailed route ran with the
scripts of 27d2a0e, the first two ECO rounds with those of d225c8a (which only moves a
``source`` line of the rounds after the database read) and the third round, the final
stage, GDS and views with those of cf5205b; each later commit leaves the content stamps
of the earlier stages unchanged. That lane's whole sign-off run
(``signoff run signoff/oleron_lane.toml -j 4``) gives SIGNOFF PASS with 28 checks, and
every figure that it reports equals the signed-off lane's in runs/signoff.csv (setup
+142.8 ps, hold +7.6 ps, 52.9 mW, 24,696 cells, 245,606 um of wire).

The lane clock branch gives a lead of 161.8 ps at FF over the lane clock pins (target
150; third build 161.6 ps).

================================================  ==========  =========  ==============
stage                                             setup, SS   hold, FF   slew pins, SS
================================================  ==========  =========  ==============
tree, placement estimate, before repair           -89.8 ps    -137.0 ps
tree, after repair (1,408 hold buffers)           +23.0 ps    +7.0 ps
global route (CUGR), routed estimate, no repair   -45.4 ps    -42.3 ps   507
================================================  ==========  =========  ==============

The third build's global route (FastRoute) read -72.3 ps, -30.2 ps and 635 slew pins at
the same point. CUGR reported a wire overflow of 766 by its own count. Detailed route on
its guides ended with no violation after six passes (5,232, 400, 153, 1, 1 and 0) in
31.3 minutes, with 595,004 um of wire, 52,065 um of it on M7.

ECO rounds
----------

==========================================  ==========  =========  ========================
point                                       setup, SS   hold, FF   slew and capacitance
==========================================  ==========  =========  ========================
route, extracted, before the first round    -0.9 ps     -90.1 ps   336 drivers of misses
first round, repaired (estimate)            +3.6 ps     +10.0 ps
first round, routed again, extracted        -5.5 ps     +3.9 ps    78 slew, 3 capacitance
second round, repaired (estimate)           +0.1 ps     +10.0 ps
second round, routed again, extracted       -10.4 ps    +6.3 ps
third round (threshold-voltage swaps)       +5.6 ps     +6.3 ps
==========================================  ==========  =========  ========================

The first round sized 336 slew drivers to ``BUFx12f``, then ``repair_design`` found 94
misses (10% margin), resized 6 cells and added 26 buffers, and hold repair added 180
buffers at 171 endpoints. Its route of the whole top ended with no violation after six
passes (5,301, 496, 246, 1, 1 and 0) in 31.8 minutes.

On the first round's extraction the slew misses lie on 71 nets (read in a probe
session on ``eco.odb`` with ``eco.spef``). 62 are the placement's lane command
repeaters (``BUFx2`` and ``BUFx3``, ``place9xxx``), each driving two to four lane pins
across both lane rows (pins at y = 84.5 and 179.4 um, spans of 193 to 247 um); they
were under the limit on the route's extraction, so the first round did not size them,
and its new route of the whole top put them over. Four are ``BUFx2`` buffers that the
first round's ``repair_design`` added (``wire1332x``) to drive 86 um from the middle
channel to the strip on a wire-load estimate, and three are ``OA21x2`` gates in the
middle channel that drive 95 um to the strip, as on the third build. The second round
sized 66 drivers, added 18 buffers and 14 hold buffers, and routed the whole top again:
no violation after seven passes (5,536, 418, 162, 2, 1, 1 and 0) in 29.6 minutes. Its
final database read setup -10.4 ps at 43 endpoints (worst
``u_sequencer.cycle_count[17]``), since a route of the whole top moves every wire.

A third round (``flow/top/eco3.tcl``) therefore repairs setup on the second round's
extraction by threshold-voltage swaps alone, which keep each cell's place and outline,
so no wire changes; it checks that no cell was added, removed or moved. Its first run
crashed in ``swapMaster`` (signal 11 in ``GlobalRouter::addDirtyNet``), because a swap
marks the cell's nets for a global router that had not been started; with the global
router's incremental mode on around the repair it swapped 8 cells and read setup
+5.6 ps. The final stage then read setup +5.7 ps and hold -3.6 ps (a scan shift path
into ``u_scoreboard.entry_written[3][3]``), because ending the incremental mode had
routed the 22 nets of the swapped cells again in the global router and taken up their
wires (found by a probe that counted connected nets without wires: 0 in ``eco2.odb``,
22 in ``eco3.odb``). The round now leaves the mode on, and stops if any connected net
has no wires.

Final database
--------------

The final stage (fill, netlist, abstract, parasitics) reads setup +5.6 ps at SS and hold
+6.3 ps at FF on its extraction, with the lane views. The routed top is pictured in
runs/top_fourth_route.png (``make top-final-image``; M5 blue, M6 red, lanes grey).
``make handoff`` wrote both levels' GDS, LEF, Liberty by corner, netlist, SPEF and SDC.

Project checks on this build:

==================  ==============================================================
check               result
==================  ==============================================================
``make scan-top``   pass: 16 chains of 2,376 to 2,378 flops, each pattern back after
                    its traced length
``make figures``    pass: SLVT 4.9% of the top's cells (1,512 of 30,845), 6.8% of the
                    whole design (15,576 of 228,413)
``make flat-timing``  fail: setup -130.3 ps (TNS -569.0 ps) at SS in func; every other
                    mode and corner passes, hold +1.6 ps at FF in func and +6.3 ps in
                    shift; every loaded net annotated
==================  ==============================================================

Slew at the lane pins
---------------------

The flat setup miss runs from ``u_arbiter.cmd_bank_raddr[40]`` through ``place9619``
(``BUFx10``) to lane 4's ``bank_raddr_e1[40]``: ``net9619`` carries the bit to all
eight lanes, 1,088 um of wire (482 um on M6, 217 on M4, 136 on M7) and 191.9 fF, and
the wire alone takes about 850 ps to lane 4. Timed with the lane views in a probe
session on the final database, the same path passes with +257.3 ps: the slew at
``u_lane4/cmd_bank_raddr[40]`` is 1,885 ps, and the view takes it with a setup time of
139.8 ps, while inside the lane the pin drives a hold buffer whose delay grows with that
slew. Neither the lane's Liberty view nor the top's SDC gives the lane input pins a
slew limit, so neither the flow's repair nor sign-off's electrical check sees them. A
probe of every lane input pin on the final database found 1,532 of 2,768 over 320 ps at
SS, on 591 nets, worst 1,887 ps at ``u_lane4/cmd_bank_raddr[46]``. The lane itself was
closed with a ``BUFx4`` driving each input. This applies to the third build as well,
whose slew counts therefore left these pins out too.

Sign-off
--------

Whole run on the fourth build, with the scripts and SDC of cf5205b::

  signoff run signoff/oleron_vpu.toml -j 8 --record --out DIR
  SIGNOFF FAIL oleron_vpu (not signed off): 27 passed; failed: routing; open: clocks, electrical; not applicable: frozen, antenna, faults, record

==============  =================================================================
check           result
==============  =================================================================
routing         failed only on its pending row (the third build's M6 short), under
                which nothing fails: the router reports no violation, so the row
                is removed
slack           pass, 36 of 36: setup +5.6 ps (SS), hold +6.3 ps (FF)
electrical      open: 19 pins over the slew limit at SS (2 at TT, 1 at FF), worst
                450 ps at ``_47165_/A2``; 1 over capacitance (``place9700/Y``,
                92.5 fF against 92.16)
clocks          open: port skew 81.4 ps at SS (73.4 at TT, 70.1 at FF) against
                62.5 ps, 2 of 898 port registers at SS, worst ``lane_reset_q[7]``
ir              pass: 1.38% (0.436 W)
drc, lvs        pass
rtl, equiv      pass
==============  =================================================================

The run took 50 minutes. The third build's port skew register (``fma_flags_q[0]``,
behind a tree net that FastRoute took around lane 2) no longer leads the list.

The SDC then took a slew limit of 320 ps on every pin (``set_max_transition 320
[current_design]``, commit ec8374c), so that the lane input pins are held to the kit's
limit too. Sign-off's electrical check alone on the same build with it::

  signoff run signoff/oleron_vpu.toml --only electrical,sdc -j 8 --out DIR

counts 1,552 pins over the slew limit at SS, 1,408 at TT and 1,358 at FF in each mode,
worst 1,887 ps at ``u_lane4/cmd_bank_raddr[46]``, all but 20 of them lane input pins,
and the same capacitance pin; its ``sdc`` check passes with the new limit (21 of 21
items). The build was placed and repaired before that limit, so
the next build's placement repair is to buffer those nets for it; that is the first
item for the next build, with the port skew at ``lane_reset_q[7]``.
