Top, seventh build: the ECO rounds' work moved upstream
=======================================================

The sixth build was signed off through four ECO rounds, two of which routed the whole
top again. This build moves their work to where it arises: the lane's timing views
carry the slew that the top drives, placement keeps the lower row's logic in the strip,
and a single repair round that routes only what it changes is followed by the
threshold-voltage round. Both outlines are now fixed settings. The build ran in a
scratch folder at 8 threads with the flow of 3cefc7e, from the top's synthesis on the
sixth build's lane (whose layout is unchanged) with the new lane views. Its first ECO
round ran with an earlier form of ``flow/top/eco.tcl``, described below, that was never
committed.

Fixed outlines
--------------

``LANE_DIE`` (120.042 x 82.350 um) and ``TOP_DIE`` (523.962 x 249.750 um) replace the
outlines that the floorplan stages used to derive from the cell area. The lane's stage
reports the utilization and stops if it strays from 54% by more than one row's worth::

  outline: cells 3223.9 um2, macros 1872.6 um2, core 117.882 x 80.190 um, die 120.042 x 82.350 um
  outline: utilization 53.91%, target 54% within 0.18

The lane floorplan written this way is the same, DEF for DEF, as the one that the
derived outline gave. The checks were run on bad settings once each: a target of 53.5%
stops with ``outline: utilization off its target by more than a row``, and a die
110 um wide with ``outline: the register-file row needs 117.880 um, the core is
107.840 um wide``. The top's stage gives the same outline as before (strip of 255
rows, cells 10.3% of the strip, 2.10:1).

Lane timing views at the top's slews
------------------------------------

``write_timing_model`` gives each input one setup and one hold value, taken at the
session's input slew, which was ideal. The lane's ``rst_n`` at SS shows how far that
is from what the top drives:

=====================  ========  ========  ========  ========  ========  ========
``rst_n``, SS, ps      5 ps      20 ps     40 ps     80 ps     160 ps    320 ps
=====================  ========  ========  ========  ========  ========  ========
setup, rising          260.8     264.8     270.9     283.9     301.9     324.6
setup, falling         304.4     307.1     312.0     324.5     348.1     378.8
hold, rising           81.8      77.8      71.7      58.6      40.7      18.0
=====================  ========  ========  ========  ========  ========  ========

The views are now written once at each of those input slews and merged by
``flow/common/view_tables.py`` into tables over the constrained pin's transition, and
every input pin gets a ``max_transition``: the cells' 320 ps less what the lane's own
wire adds at that slew (``clk`` 304.1 ps, the data pins 305.2 to 319.9 ps at SS). With
the limit in the view the top's SDCs no longer hold every pin to 320 ps. The merge
stops unless every line but the checks' values is the same in all the models; it was
seen to stop on a model with one pin capacitance changed, on a model cut short, and
on a check with two values.

Placement
---------

Global placement runs before the lower row's repeaters exist, so it draws that row's
logic toward the lane pins, over the upper lanes and into the row channel, where
legalization kept it. On the sixth build 1,131 cells stood below the strip after
placement, among them 79 of the arbiter's flops, and 184 of them drove
repeaters; the second ECO round moved 72 of them back. The placement stage now moves
every cell below the strip straight up to the strip's lower edge before repair and
legalization (tie cells, port buffers and the lockup latches at the lane pins stay),
and gives no repeater to a lane pin fed by a lockup latch, which stands at the pin::

  place: 1632 lane repeaters of BUFx12f_ASAP7_75t_L in the strip above the lower lane row
  place: 1255 cells raised from below the strip

Column nets
-----------

About one in nine nets between a lower-row lane pin and its repeater still leaves its
straight column at global route (181 of 1,640 on the sixth build, 183 of 1,632 on this
one), so raising the logic did not change it. The cause is the top's M7 straps over the
lanes. A strap is 0.544 um wide and a gcell 0.57 um, so the strap takes most of the M7
tracks of the gcell column above the pin, and the router goes round through the
channels rather than jog on M6 to the next column. On the sixth build's global route:

=========================================  ===========  ==============
lane pin's distance to the nearest strap   column nets  leave column
=========================================  ===========  ==============
under the strap                            331          102 (31%)
within 0.3 um                              221          37 (17%)
0.3 to 1 um                                408          28 (7%)
1 um or more                               680          14 (2%)
=========================================  ===========  ==============

Straight M7 guides for all 181 leaving nets, in a detailed route of the sixth build's
global route (8 threads), did not converge: 41,908 violations after the first pass,
then 910, 648, 320, 310, 306, 299 and 296, when it was stopped at 55 minutes. The same
route on CUGR's own guides had 5,393 after its first pass and none after its fourth.
The straight guides therefore stay in the ECO round, for the column nets that miss the
slew limit, where the sixth build's third round routed ten of them clean. Straps that
leave a free track in every gcell column over the lane pins would fix the cause, but
they change the grid whose IR drop is signed off, and were not tried.

Clock tree, route and the ECO rounds
------------------------------------

=============================  =====================  =====================
stage (setup WNS, hold WNS)    sixth build            seventh build
=============================  =====================  =====================
clock tree, before repair      -88.5 ps, -128.3 ps    -79.6 ps, -126.1 ps
clock tree, repaired           +14.7 ps, +6.7 ps      +21.2 ps, +6.8 ps
hold buffers in that stage     649                    1,396
global route, routed estimate  -118.2 ps, -48.0 ps    -51.7 ps, -20.2 ps
pins over a slew limit there   285                    168
detailed route, extracted      -76.0 ps, -74.6 ps     -14.5 ps, -40.5 ps
ECO rounds                     four, two of them      one repair round that
                               routing the whole top  routes 891 nets, and
                                                      the swap round
after the ECO rounds           +6.9 ps, +7.4 ps       +5.9 ps, +10.0 ps
time from route to final       about 2 h 50 min       1 h 13 min
=============================  =====================  =====================

The placement estimate gained 9 ps of setup and 7.6 ns of TNS before repair, and the
routed estimate 66 ps of setup and 28 ps of hold. The clock tree stage needed twice the
hold buffers, mostly on the top's own scan paths (the last endpoint repaired was
``u_iq.entry_vs1[0][4]/SI``): with the lower row's logic raised into the strip, flops
that stood apart now stand side by side on their chains. The stage took 51 minutes
against 43. The detailed route ended with no violation after seven passes (5,532, 563,
251, 6, 4, 4, 0) in 31.7 minutes.

On the route's extraction 48 nets had a pin over a slew limit at SS, 11 of them column
nets. The ECO round sized 20 buffers and 12 inverters, and ``repair_design`` added 35
buffers on 59 nets; 11 nets behind 12-drive drivers took a second buffer, setup repair
resized 27 cells (25 of them by threshold voltage), and hold repair added 329 buffers.
It took up the wires of 505 nets, gave the 11 column nets their straight M7 guides and
routed 891 nets in 30 minutes (6,051, 160, 89 and 0 violations), at a peak of 31 GB.
The round took 40 minutes. On its extraction setup was -0.7 ps and hold +10.0 ps, and
the swap round took two cells to SLVT for +5.9 ps. The lanes' ``rst_n`` paths no longer
need a round of their own, because the views now give their setup at the slew that the
top drives.

The top's views broke the merge at first: the clock mux and clock gates take the worse
of their inputs' slews, so ``scan_clk`` at each model's slew moved the clock tree's
insertion (by 1.7 fs on the minimum path). Clock ports now keep an ideal edge in every model
(``VIEW_CLOCK_PORTS``), and a delay arc may differ between the models by 0.01 ps at
most (the top's maximum clock path moved by 0.3 fs). A delay arc 1 ps apart still stops
the merge.

First sign-off run, and the ECO stage made a loop
-------------------------------------------------

The top's sign-off run on that first result (stopped once the reports below were in,
not recorded; its lock check did not apply, since the scratch checkout had no locked
limits beside it) failed two checks, and flat timing failed on the same cause::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 2 of 34403 loaded nets have no or partial parasitics (unrouted or open?): _10508_, net8719
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 10 pins over; worst place11256/A 0.3932 ns (at most 0.32), u_lane2/cmd_rd_valid[2] 0.3811 ns (at most 0.3198)

The two nets are the inputs of an AOI22 whose pins the setup repair swapped. Its master
did not change, so the round kept the old wires, which now ended at the wrong pins. The
round now takes up the wires of every net whose pins changed. The ten slew pins sat on
four long strip nets that the round had given a stronger driver and routed again: on
``cmd_rd_valid[2]`` the far pin went from 333 ps on the route (INVx4) to 393 ps after
the round (INVx13), because the new wires had to find their way among all the kept
ones. The round now repairs slew to 20% under the limit, and the stage repeats the pass
on its own extraction until a pass finds no slew or hold miss (three repairing passes at
most). Every other check of that run passed, slack among them (36 of 36), and flat
timing met setup and hold at every corner (func setup +5.9 ps at SS, hold +3.5 ps at
FF) but failed on the two open nets. The scan simulation of the 16 chains, the figures
and ``make handoff`` passed on that result.

The stage's second run, from the same route:

=====  ======================================================  ============================
pass   repair on the extraction before it                      route
=====  ======================================================  ============================
1      48 slew nets (11 column nets on straight guides), 20    1,036 nets, 30.2 min; 8,659,
       buffers and 12 inverters sized, 10 nets split, setup    307, 130, 11, 0 violations;
       and hold repair; 509 cells new or resized; 39 min       then +0.6 ps, +10.0 ps
2      8 slew nets, 5 buffers sized, 3 nets split; 48 cells    95 nets, 30.9 min; 2,550,
       new or resized                                          111, 47, 4, 4, 2, 0; then
                                                               -1.0 ps, +9.9 ps
3      2 slew nets, 1 buffer sized, 2 nets split; 13 cells     28 nets, 27.7 min; 509, 36,
       new or resized                                          29, 0; then -0.0 ps, +10.0 ps
4      1 slew net (``eco_3_net_1``, the one that pass 3's      8 nets, 28 min; 97, 15, 14,
       own split had made), split by place into three groups   0; then +3.3 ps, +10.0 ps,
       (275e607, run by hand on pass 3's database)             no slew net
5      nothing to repair                                       none
=====  ======================================================  ============================

The stage in 3cefc7e allows three repairing passes, so it stopped after the fourth
pass's repair began; that pass was then run by hand, with the split of 275e607, on the
third pass's database and extraction, and a fifth pass on its extraction found nothing
to repair.

One chain of nets shows the fault of the split. ``wire14731`` (a BUFx24 in the middle
channel) fed five loads along the strip's lower edge between x = 225 and 356 um: a
lane repeater and four buffers. Each pass split the net that was left with one buffer
halfway between the driver and the loads' centre, and each time the new buffer drove
the same five loads, 130 um apart, so the far ones stayed over the limit (pass 3 split
``net16724``, pass 4 the net that pass 3 had made). A split now divides the loads by
place (275e607): loads wider than ``TOP_ECO_SPLIT_SPAN`` (50 um) go into groups, each
with a buffer at its centre, and the fourth pass split that net into groups of two, one
and two loads and left no slew net. The other nets that each pass leaves are the same kind: long command nets along the strip's
lower edge, such as ``net10683`` from ``place10683`` at x = 305 um to three loads at
172 to 196 um, which a pass sizes, whose new route then comes in slower, and which the
next pass splits. Each pass's detailed route takes about 30 minutes however few nets it
routes (95 nets in pass 2: its first two passes took 14 minutes each), because the
router's first passes cover the whole top. Three passes therefore cost about 100
minutes, where the stage was meant to take one.

What this leaves
----------------

* The seventh build is not signed off. After its fourth ECO pass (by hand) it has no
  slew miss, setup +3.3 ps and hold +10.0 ps on the extraction, but the
  threshold-voltage round, the final stage, the sign-off run and flat timing were not
  run on it before this landing, and its stage history is not one that ``make``
  reproduces.
* With the split by place from the first pass, fewer passes should be needed, but that
  was not run. The first pass could also split every long net that it sizes, and the
  placement stage could buffer the strip's long command nets by length; neither was
  tried.
* ``make signoff`` has not run from empty folders with this flow. From this build's
  stage times it should take about 4.3 hours plus 30 minutes for each ECO pass (an
  estimate: lane 96 minutes, top 100 minutes to the detailed route and 15 after the ECO
  stage, top sign-off about 45 minutes).
* The column nets keep their cause, the M7 straps over the lane pins.
