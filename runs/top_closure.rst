Top closure
===========

The top ``oleron_vpu`` (523.962 x 249.750 um) places the hardened lane eight times, in
two rows of four under a north strip of the top's own cells. Every lane pin is on the
lane's north edge and the lane blocks M1 to M6, so a net from the strip to the lower
row has to cross an upper lane on M7 or go round it through the column channels. Most
of the work from the fourth build on went into those nets. This record gathers the
causes and fixes of the fourth, fifth and sixth builds and what is still open. The tool
lines and full figures stay in each build's own record (Top fourth build, Top fifth
build, Top sixth build).

Nothing was built or signed off again for this record. Every figure below is quoted
from the record and run named beside it.

Where each build ended
----------------------

============================  ==========  ========  ===========  =========  =============  ============
build, run's commit           setup, SS   hold, FF  slew pins,   port skew  flat func,     verdict
                                                    SS                      setup, hold
============================  ==========  ========  ===========  =========  =============  ============
fourth, cf5205b               +5.6 ps     +6.3 ps   19 (1,552    81.4 ps    -130.3 ps,     SIGNOFF FAIL
                                                    with the                +1.6 ps
                                                    320 ps
                                                    limit)
fifth, dc61bcc                +5.7 ps     +7.6 ps   151          41.7 ps    +5.7 ps,       SIGNOFF FAIL
                                                                            +4.1 ps
sixth, 0830a30                +8.1 ps     +8.2 ps   28           51.7 ps    -13.4 ps,      SIGNOFF OPEN
                                                                            -3.0 ps
sixth, 819577b                +6.9 ps     +7.4 ps   0            51.8 ps    +6.9 ps,       SIGNOFF PASS
                                                                            +3.4 ps
============================  ==========  ========  ===========  =========  =============  ============

The fourth build's figures come from a whole ``signoff run`` with the scripts of
cf5205b, the others from ``make signoff`` at the commit given. At 0830a30 the sixth
build had two ECO rounds that route and a round of threshold-voltage swaps. At 819577b
it had the new third round as well, and the swaps had become the fourth.

Port skew is measured from the mean arrival at the port registers against 62.5 ps, and
the flat columns give the worst func setup and hold over the three corners. The fifth
build failed only on a pending row under which nothing failed, with the electrical
check open. The final run of the sixth build reads::

  pass  lane-signoff (354 s)
  FAIL  top-signoff (2709 s)
  pass  flat-timing (229 s)
  signoff run: 10 passed, 1 failed

  fail pending/*: nothing fails under the pending row oleron_vpu:electrical: remove the row
  SIGNOFF PASS oleron_vpu: 30 passed; not applicable: frozen, antenna, faults, record

The last line is from ``signoff run signoff/oleron_vpu.toml -j 8 --record`` run again
on the same folders with both pending rows taken out. Its other figures are static IR
drop 1.16% on VDD and 1.38% on VSS (437.1 mW), and routing, the ``rtl`` check, LVS
and DRC passing.

Slew at the lane input pins
---------------------------

Until the fourth build's sign-off the top's SDC set no slew limit, and the lane's
Liberty view gives its input pins none, so neither the flow's repair nor sign-off saw
the slew at those pins. A probe of every lane input pin on the fourth build's final
database found 1,532 of 2,768 over 320 ps at SS, worst 1,887 ps at
``u_lane4/cmd_bank_raddr[46]``, and flat setup failed by 130.3 ps on one of those nets
(Top fourth build, section Slew at the lane pins, ec8374c).

The SDC now holds every pin to 320 ps (``set_max_transition 320 [current_design]``,
ec8374c). With that limit, sign-off's electrical check counted 1,552 pins over on the
fourth build (bac0b5d). The fifth build was placed against it, and its flat timing
passed at every corner.

Lower-row nets in the column channels
-------------------------------------

On the fifth build the command nets to the lower lane row crossed the upper row on M7
or ran down the column channels on M3, and the router took a share of them the second
way. 299 of the 1,656 nets to the lower row had more than 50 um of M3 guides, and on
such a net the far pin stays over the limit however strong the driver. Sign-off counted
151 pins over, 128 of them lane input pins, worst 662 ps (Top fifth build, 7c55716).
Probes at global route did not cure it by settings. CUGR gave the same result with
region adjustments as without them, and taking M3 away everywhere (layer adjustment 0.5
and 0.7) moved the nets off M3 but made every other figure worse (Top fifth build,
section Global route trials, f1f9297).

The sixth build gives every signal pin of the lower row a ``BUFx12f`` repeater in the
strip straight above it (9fcddef). A probe on the fifth build's clock tree database
with the repeaters left 90 nets on M3 (was 299) and 33 lower-row lane pins over the
limit on the routed estimate (was 236). On the sixth build's own global route 80 of
the 1,640 repeater nets had more than 50 um of M3 guides, and after two ECO rounds 28
pins were over, worst 607.5 ps (Top sixth build, ``make signoff`` at 0830a30).

We have not found the cause inside the global router. Of the 80 nets, 43 start at a
lane pin under an M7 strap of the grid and 19 within 0.5 um of one. Yet moving their
repeaters off the strap columns left 77 nets on M3, and cutting the 96 straps out of
the row channel left 70. Straight M7 guides for all 80 nets, in a detailed route of the
whole top, left 17,649, 653, 323, 129, 126 and 123 violations in six passes and were
stopped as not converging (bb22c0f).

The third ECO round (a7773ef) therefore gives such guides only to the nets that still
miss the limit (10 on the sixth build) and routes only the 493 nets that it changes.
That route converged in four passes (2,037, 92, 69 and 0 violations). The net between a
repeater and its lane pin is kept from the timing repair, so a detour there can only
be mended by its route.

Drivers placed before the repeaters
-----------------------------------

The repeaters are inserted after timing-driven global placement, which had already put
some of their drivers over the upper lanes. Legalization took those into the row
channel, so the net ran down to the channel and back up to the strip. The second ECO
round (0830a30) moves each buffer or inverter that drives repeaters alone from outside
the strip beside its first repeater. The 11 other drivers of one repeater alone (eight
scan lockup latches and three NOR gates in the row channel) drive the lane pin
themselves, with the repeater taken out. On the sixth build this moved 72 drivers and
took setup from -39.7 to +1.0 ps on the first round's extraction, before any repair
(Top sixth build, section ECO rounds). Inserting the repeaters before global placement
would make these moves unneeded.

ECO rounds and routing
----------------------

The ECO rounds repair on extracted parasitics, because repair on the routed estimate is
slow. Every repeater reroutes its nets through the global router, so it took about 25
minutes for 536 misses on the first routed top (Top clock tree on the interim lane
view, section Global route on that tree) and 35 minutes for 635 slew misses on the
third build (Top third pass, 6603590).

================  ===============================================  ==============================
round             work                                             route
================  ===============================================  ==============================
first, second     slew drivers to ``BUFx12f``, ``repair_design``,  whole top again
                  setup and hold repair (the second moves
                  repeater drivers first)
third             straight M7 guides for column nets, drivers      only the changed nets, on
                  sized, split of a miss behind a 12-drive         CUGR guides for the whole top
                  driver, input hold against a shifted reference
fourth            threshold-voltage swaps alone                    none
================  ===============================================  ==============================

A route of the whole top moves every wire, so each of the first two rounds leaves slew
misses of its own. ``repair_design`` in a round sizes the drivers of the nets that it
creates on wire-load estimates (EST-0027). That left 89 slew pins on the third build
(Top third pass, 87426f2) and 4 of the fourth build's second-round misses (Top fourth
build, ec8374c), which is why each round sizes its slew drivers to ``BUFx12f`` first.

An incremental FastRoute of the third round's 42 changed nets had not finished after
ten minutes (23 GB), so the round runs CUGR on the whole top (10 s) for guides, and the
detailed route keeps every wire that it did not take up. The fourth round applies its
swaps to a second copy of the database, read with no tool attached, because in an
OpenROAD session the global router takes up the wires of every net that a swap touches
(cf5205b).

Reset path and port budgets in flat timing
------------------------------------------

At 0830a30 flat timing failed in func, with setup -13.4 ps and hold -3.0 ps. Neither
was a routing fault. Each came from a difference between timing the top with the lane
views and timing it flat.

- The lane's view holds ``rst_n`` to one setup time taken at an ideal input slew. The
  path from ``lane_reset_q[7]`` through lane 7's repeater to a clock gate's enable in
  lane 7 read -13.4 ps in the flat session and +24.0 ps with the view, 37 ps kinder.
  The fourth round gives the 31 cells on the worst path into each lane's ``rst_n`` the
  SLVT flavor. Flat setup went to +6.9 ps, and hold at FF from +10.0 to +7.4 ps with
  the faster cells.
- The flat session counts the SDC's port budgets from the mean clock arrival over every
  register, the lanes' too, whose reference register is clocked 26 ps earlier at SS
  than the top's own (729.7 against 755.7 ps). The third round repairs input hold
  against a minimum delay that much earlier (``TOP_ECO_PORT_HOLD_SHIFT``), with 226 hold
  buffers.

The worst flat hold at FF is now +3.4 ps, on lane 7's ``st_data`` outputs into the
top's ``st_data`` registers, where the top's own run reads at least +7.4 ps (819577b).

Lane views and abstracts
------------------------

- The first routed top was implemented against the lane views of the previous lane
  route, whose Liberty lacks the lane's last slew repair and its nine hold swaps (the
  LEF is the same), and was signed off against the final views (Top route, GDS and the
  first whole sign-off run, 56388d3). Every later build reads the final views.
- The placed lane's abstract differs from the final one. Its blockages on M1 to M6
  start 1.057 um above the lane's south edge, the final one's at 0.053 um, so a top
  built on it could route into the lane's bottom micron. The top is not begun before
  the lane is routed (Top fourth build, ec8374c).
- The lane's ECO script (``flow/lane/eco.tcl`` at 9ca57ea) keeps its own copy of the
  ECO procedures that the top's rounds take from ``flow/common/eco.tcl``, because any
  edit to it would rebuild the signed-off lane.

How the sign-off was run
------------------------

``make signoff`` ran at 819577b on the sixth build's folders, where every stage up to
the second ECO round was current, and redid only the stages from the third round's
extraction on. The third round itself ran once in a copy of the build folder, with the
committed script and settings at 8 threads, and its database was copied into
``build/flowtop/top`` after make had written the round's content stamp (Top sixth
build, section Third and fourth ECO rounds). The sign-off therefore rests on a build
made stage by stage.

From empty folders, a copy of the repository at f1f9297 (the fifth build's flow) ran
``make signoff``. Its lane-build step passed in 5,758 s with the lane's Liberty views,
LEF and netlist byte for byte equal to the signed-off lane's, and it was stopped in
the top's clock tree stage (Top sixth build, section ``make signoff`` from empty
folders). So ``make signoff`` has not yet run from empty folders to its end. We expect
such a run to take about six and a half hours, from the lane step above, about four
hours for the sixth build's top stages by the times of their logs, and about an hour
for the sign-off steps at 819577b. That is an estimate, not a measurement.

Picture
-------

The README's picture of the routed top is drawn from the sixth build's ``final.def``
and the lane's ``final.def`` by ``make top-picture`` (``scripts/top_picture.py``),
which took 17 s on a working tree based on 9ca57ea. Lanes are light blue, their
register files dark blue outlines, the top's own cells grey (fill and taps left out)
and the top's M7 signal wires red. The supply grid is left out, since the DEF can
separate it from the signal wires and the GDS cannot. The register files are placed
from the lane DEF, because their GDS is empty. The script prints what it drew::

  top_picture: 8 lanes, 64 register files, 34039 cells, 2311 M7 wire shapes

What is open
------------

- ``make signoff`` from empty folders to its end.
- The cause inside the global router of the repeater nets that run down the column
  channels (about 80 of 1,640).
- Repeaters inserted before timing-driven global placement, so that the second round's
  driver moves are not needed.
- An ECO round that could release a kept repeater net that misses, so that a buffer
  can be added where the router takes it down a channel.
