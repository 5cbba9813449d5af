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

- The ECO stage of the flow that gave the clean run (Clean sign-off runs, second
  attempt) still needs three repairing passes, each with 25 to 30 minutes of detailed
  route, so ``make signoff`` takes over the 5 hours aimed at.
- The cause inside the global router of the repeater nets that run down the column
  channels (183 of 1,632 in the seventh build, most under an M7 strap).
- An ECO round that could release a kept repeater net that misses, so that a buffer
  can be added where the router takes it down a channel.

Results table before the clean run
----------------------------------

Until the second attempt at a clean run (Clean sign-off runs), the README kept the table
below, each row naming the build and commit that gave its figure. It is kept here as it
stood at 99c93a7, with each link reduced to its record's title.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - status
     - run, commit
   * - lane verdict, whole ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks; 28 with ``signoff`` 1.6d on the lane rebuilt at 19268bc and again rebuilt from empty folders at 27d2a0e, every figure equal; again in ``make signoff`` at dc61bcc, 0830a30 and 819577b (27 pass, ``rebuilt`` not applicable), figures equal
     - met
     - Lane sign-off, third pass, d399d31; Top fourth build; Top fifth build; Top sixth build
   * - lane setup at SS, extracted, both modes
     - 1.25 ns
     - WNS +142.8 ps
     - met
     - Lane sign-off, third pass, d399d31
   * - lane hold at FF, TT and SS
     - no negative slack
     - +7.6 ps (8 ps kept for flat timing)
     - met
     - Lane sign-off, third pass, d399d31
   * - lane slew, capacitance, fanout
     - Liberty's limits
     - no pin over
     - met
     - Lane sign-off, third pass, d399d31
   * - lane clock-pin slew at TT
     - 60 ps
     - 26.7 ps
     - met
     - Lane sign-off, third pass, d399d31
   * - lane port registers from the mean arrival
     - 62.5 ps
     - 33.6 ps
     - met
     - Lane sign-off, third pass, d399d31
   * - lane routing, DRC, LVS
     - no marker, no error beyond a stock block's
     - 0 markers, 0 DRC (21,189 stock), LVS clean
     - met
     - Lane sign-off, third pass, d399d31
   * - lane static IR drop
     - 0.5% per rail
     - 0.34% VDD, 0.29% VSS, 52.9 mW
     - met
     - Lane sign-off, third pass, d399d31
   * - lane scan shift, both chains
     - pattern back after the traced length
     - 2,101 and 2,102 flops, pass
     - met
     - tests/scan on the final netlist, d399d31
   * - top clock tree, sixth build
     - lane clock pins led by 150 ps at FF, no negative slack
     - lead 162.0 ps at FF; setup +14.7 ps, hold +6.7 ps on the placement estimate (649 hold buffers), 1,640 lower-row lane repeaters placed
     - interim
     - Top sixth build, 9fcddef
   * - top global and detailed route, sixth build
     - no overflow, no router violation
     - CUGR overflow 198 by its own count (fifth build 347); routed estimate setup -118.2 ps, hold -48.0 ps, 285 slew pins, 13 of them lower-row lane pins (fifth build 501 and 236); 80 of 1,640 repeater nets with over 50 um of M3 guides (fifth build 299 of 1,656); detailed route 0 violations in 31 minutes; extracted setup -76.0 ps, hold -74.6 ps
     - interim
     - Top sixth build, 9fcddef
   * - top ECO, sixth build, four rounds
     - no negative slack, no slew miss, no router violation
     - round 1: 17 slew drivers sized, 97 buffers, 173 hold buffers, whole top routed (0 violations), extracted -39.7 ps, -40.8 ps, 96 slew pins; round 2: 72 repeater drivers moved into the strip, 11 repeaters out (setup +1.0 ps), buffers driving 431 pins over 240 ps sized, 18 buffers, 43 hold buffers, whole top routed (0 violations), extracted +3.9 ps, +8.2 ps; round 3: 10 column nets on straight M7 guides, 8 drivers sized, 8 buffers, 226 hold buffers (input ports against a reference 26 ps earlier), 493 nets routed (0 violations), extracted +6.9 ps, +10.0 ps, 0 slew pins; round 4: 31 cells on the lanes' reset paths to SLVT; final +6.9 ps, +7.4 ps
     - met
     - Top sixth build, a7773ef
   * - top, seventh build (the flow of this landing, scratch folder)
     - no negative slack, no slew miss, no router violation
     - clock tree +21.2 ps, +6.8 ps (1,396 hold buffers); routed estimate -51.7 ps, -20.2 ps, 168 slew pins (sixth -118.2, -48.0, 285); detailed route 0 violations in 31.7 min, extracted -14.5 ps, -40.5 ps, 48 slew nets (sixth -76.0, -74.6); ECO pass 1: 1,036 nets routed again (0 violations), 8 slew nets left, +0.6 ps, +10.0 ps; pass 2: 95 nets, 2 slew nets left, -1.0 ps, +9.9 ps; pass 3: 28 nets, 1 slew net left, so the stage stopped by its own rule; a fourth pass by hand with the split by place of 275e607: 8 nets, no slew net, +3.3 ps, +10.0 ps; not taken to sign-off
     - not met
     - Top seventh build, 3cefc7e
   * - top routing and GDS
     - no marker beyond a stock block's
     - sixth build routed to GDS with no router violation; DRC deck and LVS pass
     - met
     - Top sixth build, 819577b
   * - top verdict, whole ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, on the ECO stage of 893c908 over the first clean attempt's route (three repairing passes); earlier the sixth build after four ECO rounds
     - met, not yet from empty folders
     - Clean sign-off runs, 893c908
   * - ``make signoff``, every level and the project's checks
     - every step passes, from empty folders
     - first clean attempt at a246714: latency, rate, four-state, lane build (5,792 s), lane scan and the lane's SIGNOFF PASS passed; stopped in the top's ECO stage after its route had matched the seventh build's byte for byte, because the same stage on that route still repaired ``scan_en`` in a fifth pass, which fails the stage. With the fix (893c908) ``make signoff`` on a copy of that folder, taking up the work at the ECO stage, passed all 12 steps; not yet run from empty folders (about 6 hours)
     - open
     - Clean sign-off runs, a246714 and 893c908
   * - top setup and hold, extracted, both modes
     - no negative slack
     - setup +5.5 ps (SS), hold +9.9 ps, with the lane views (sixth build +6.9 and +7.4)
     - met
     - Clean sign-off runs, 893c908
   * - top ``rtl`` check, routed netlist against the RTL
     - every register's next state and every output equal
     - 6 of 6 comparisons pass
     - met
     - Top sixth build, 819577b
   * - top slew and capacitance
     - Liberty's limits and each lane input's own limit
     - no pin over at any corner, worst 317.3 ps at SS at ``u_lane6/cmd_ld_word[0]`` (limit 319.9 ps)
     - met
     - Clean sign-off runs, 893c908
   * - top port registers from the mean arrival
     - 62.5 ps
     - 51.8 ps at SS, 39.0 ps at FF, no port register over
     - met
     - Top sixth build, 819577b
   * - flat timing, every mode and corner
     - no negative slack, every loaded net annotated
     - pass: func setup +5.5 ps at SS, hold +17.6 ps at SS, +2.7 ps at FF, +12.4 ps at TT; shift hold +8.2 ps at FF; every loaded net annotated
     - met
     - ``make flat-timing`` in ``make signoff``, Clean sign-off runs, 893c908
   * - issue to operands at the pipe inputs
     - at most 4 cycles
     - 4 (model 4)
     - met
     - tests/latency, 4a041a0
   * - producer write to dependent read
     - at most 4 cycles
     - 3 (model 4), 2,557 chained reads
     - met
     - tests/latency, 4a041a0
   * - sustained chained workload
     - at least 95%
     - 98.0 at LSB_DEPTH 24; 98.2 at 8
     - met
     - bench workload and tests/rate, 4a041a0
   * - cells per lane
     - planned 28,000
     - 19,244 synthesized, 24,696 in the final lane
     - planned size corrected
     - Lane sign-off, third pass, d399d31
   * - lane utilization
     - 54% at the floorplan
     - 53.9%
     - met
     - Lane floorplan
   * - top outline
     - about 2:1, channels at most 12 um
     - 524 x 250 um, 2.10:1, 11.7 and 11.9 um
     - met
     - Top floorplan
   * - SLVT share
     - at most 32% of cells
     - lane 7.1% (1,758 of 24,696), top 4.7% (1,579 of 33,922), whole design 6.8% (15,643 of 231,490), final databases
     - met
     - ``make figures`` in ``make signoff``, Clean sign-off runs, 893c908
   * - top scan shift, 16 chains
     - pattern back after the traced length
     - 2,376 to 2,378 flops a chain, each through one lane chain, pass
     - met
     - ``make scan-top`` in ``make signoff``, Clean sign-off runs, 893c908
   * - testbench, both levels
     - every run passes
     - 10 of 10 runs pass
     - met
     - ``signoff --only bench``, 1810926
   * - coverage
     - 90% of lines and branches
     - lane 100% and 100%, top 100% and 99.8%
     - met
     - ``signoff --only coverage``, 1810926
   * - mutants
     - 85% of 30 and 70% of 20
     - lane 96.7% and 80% (1810926); top 96.7% and 90% (29 of 30, 18 of 20; survivors 14, 93 and 112)
     - met, survivors listed
     - Mutants at both levels; the top's whole run, Top third pass, 19268bc
   * - top static IR drop
     - 2.0% per rail
     - 1.16% VDD, 1.38% VSS (0.437 W)
     - met
     - Clean sign-off runs, 893c908
