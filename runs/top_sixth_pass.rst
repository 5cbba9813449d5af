Top sixth build: repeaters for the lower lane row
=================================================

The fifth build (runs/top_fifth_pass.rst) left one sign-off check open: 151 pins over
the 320 ps slew limit at SS, 128 of them lane input pins of the lower lane row, whose
nets the global router took down the column channels on M3. The sixth build
(``build/flowtop/top``, 8 threads throughout, on the same lane and the same netlist)
reruns the top from its placement stage (the global placement database is the fifth
build's, whose inputs are unchanged) with:

====================================================  ======================================
change                                                cause in the fifth build
====================================================  ======================================
every signal pin of the lower lane row (lane          299 of the 1,656 nets to the lower
constants and the clock pin aside) gets a             row had more than 50 um of M3 guides
``BUFx12f`` repeater in the strip straight above      on the global route, and 236
it, 1 um above the upper lane, and the net from       lower-row lane pins were over the
repeater to pin is kept from the timing repair        slew limit on the routed estimate
(9fcddef, ``flow/top/resize.tcl``)
the second ECO round first moves the buffers and      (found on this build, see below)
inverters that drive repeaters alone from outside
the strip beside them, and lets any other driver of
one repeater drive the lane pin itself (0830a30,
``flow/top/eco2.tcl``)
====================================================  ======================================

Global route trials
-------------------

Before the build, probe sessions inserted the repeaters into the fifth build's
databases and ran the global route with the flow's settings (3 or 4 threads), counting
as in the fifth build's trials. On the clock tree database (``BUFx6f`` repeaters, no
repair after them), and on the placement (the flow's ``BUFx12f`` repeaters and the
stage's own repair after them, no clock tree):

==============================================  =======  ======  ================  ==========
database and setting                            M3 nets  slew    of them lower-    setup, SS
                                                         pins    row lane pins
==============================================  =======  ======  ================  ==========
fifth build's global route, no repeaters        299      501     236               -46.5 ps
clock tree database, repeaters                  90       345     33                -233.3 ps
clock tree database, repeaters, the grid's      106      358     not counted       -252.5 ps
M7 straps beside the regular ones taken off
placement, no repeaters                         330      572     262               -135.2 ps
placement, repeaters                            77       267     not counted       -135.0 ps
placement, repeaters, every buffer of the       81       462     not counted       -795.7 ps
timing-driven global placement taken out first
==============================================  =======  ======  ================  ==========

The repeaters took three quarters of the nets off M3. Taking off the grid's extra M7
straps over the upper lanes changed nothing, so M7 room over the lanes is not what
sends the rest down the channels (see the build's own global route below for where
they start). Taking out the placement's buffers wrecked setup. A further trial
replaced the guides of the 90 nets left on M3 by a straight M7 column and ran the
detailed route on that database (4 threads): the kernel ended it when the machine's
memory ran out, with two other routes running, in its second pass; its first pass had
left 20,898 violations (the fifth build's route, on the repaired database, 6,090). It
was not taken further.

Placement
---------

The placement stage inserted 1,640 repeaters (12 pins were lane constants); its
``repair_design`` then found 38 slew misses (87 buffers, 4 cells resized). Legalization
moved no cell more than 49.4 um. In a probe on the placed database, every repeater
stood within 1.0 um in x of its pin, at most 2.4 um above the upper lane.

Clock tree and route
--------------------

================================================  ==========  =========  ==============
stage                                             setup, SS   hold, FF   slew pins, SS
================================================  ==========  =========  ==============
tree, placement estimate, before repair           -88.5 ps    -128.3 ps
tree, after repair (649 hold buffers)             +14.7 ps    +6.7 ps
global route (CUGR), routed estimate, no repair   -118.2 ps   -48.0 ps   285 (66 lane,
                                                                         13 lower row)
detailed route, extracted                         -76.0 ps    -74.6 ps   200 (43 lane,
                                                                         6 lower row)
================================================  ==========  =========  ==============

The lane clock branch gives a lead of 162.0 ps at FF (target 150). CUGR counted a wire
overflow of 198 (fifth build 347); 80 of the 1,640 repeater nets had more than 50 um of
M3 guides. A probe on the global-route database measured each repeater net's lane pin
against the M7 straps of the grid over the upper lanes:

=============================================  ==============  ========================
lane pin                                       all 1,640 nets  80 nets with >50 um M3
=============================================  ==============  ========================
under an M7 strap                              331             43
within 0.5 um of one                           347             19
0.5 to 1.5 um from one                         599             16
farther                                        363             2
=============================================  ==============  ========================

So the router sends a net down the channels mostly when the M7 track straight above
its pin is a strap's, and does not take the short M6 step in the row channel beside it.
A probe on the build's clock tree database moved the 739 repeaters whose lane pin lies
within 0.6 um of a strap to the nearest free column, legalized them alone and ran the
global route again: 77 nets still had more than 50 um of M3 guides (80 without the
move), and 13 lower-row lane pins were over the limit on the routed estimate (13
without), so the cause lies at the pin's end, in the row channel, not at the
repeater's. A second probe cut the grid's 96 M7 straps out of the row channel (from
0.6 um below the upper lanes' bottom edge down to the lower lanes' top edge): 70 nets
on M3, 12 lower-row lane pins over the limit. The grid's M5 straps do not reach the
lower lanes' pins: 13 of them cross the row channel, all near a lane's side edge. What
sends the rest of these nets down the channels is not yet found. Detailed route ended with no violation after four passes (5,393, 475, 188
and 0) in 31.3 minutes, with 643,180 um of wire, 182,511 um of it on M7 (fifth build
604,972 and 100,446). The route's slew count comes from a probe session that read
``route.odb`` with its extraction after the build: besides the lane pins, 22 repeater
inputs were over the limit, and 79 repeater nets were routed with more than 50 um of
M3.

The worst setup path on the global route ran from ``u_arbiter.cmd_wr_fma_cnt[0]``
through ``place11070``, a ``BUFx2`` in the row channel at (217.5, 95.6) um, up to the
repeater of ``u_lane5/cmd_wr_fma_cnt[0]`` in the strip (605.8 ps in the ``BUFx2``
and its wire). Timing-driven global placement had put that buffer at (217.5, 110.2) um,
over lane 1, and legalization took it to the row channel. A probe on the global-route
database counted 184 repeaters driven from outside the strip: 102 by a driver of that
repeater alone.

ECO rounds
----------

==========================================  ==========  =========  ========================
point                                       setup, SS   hold, FF   slew pins, SS
==========================================  ==========  =========  ========================
route, extracted, before the first round    -76.0 ps    -74.6 ps   200 (43 lane)
first round, repaired (estimate)            -54.6 ps    +10.0 ps
first round, routed again, extracted        -39.7 ps    -40.8 ps   96 (1 capacitance)
second round, drivers moved                 +1.0 ps     -40.8 ps
second round, repaired (estimate)           +1.0 ps     +10.0 ps
second round, routed again, extracted       +3.9 ps     +8.2 ps    not counted
third round (1 threshold-voltage swap)      +8.1 ps     +8.2 ps    28 (10 lane)
==========================================  ==========  =========  ========================

The first round sized 17 slew drivers; ``repair_design`` found 97 misses (10%
margin), resized 21 cells and added 97 buffers; setup repair swapped 72 cells'
threshold voltage and sized 2, and stopped at 13 endpoints it could not repair; hold
repair added 173 buffers. Its route of the whole top ended with no violation after four
passes (5,340, 490, 162 and 0). The worst setup path left by the round ran from
``scan_lockup13``, a lockup latch in the row channel beside lane 6's ``scan_in[1]``,
up to its repeater in the strip and down again (-54.6 ps).

The second round therefore begins by moving the drivers of repeaters that stand
outside the strip: 72 buffers and inverters that drove repeaters alone, from an input
in the strip, went beside their first repeater (legalized alone, at most 2.1 um in a
trial on the route database), and the 11 other drivers of one repeater alone (the
eight lockup latches and three NOR gates in the row channel) now drive their lane pin
themselves, the repeater taken out. ``remove_buffers`` given those 11 repeaters in a
trial left setup at -11 ns and 727 um2 less cell area, so the script disconnects and
removes them itself. The round then sized the buffers driving 431 pins over 240 ps,
which left 62 pins over 320 ps; ``repair_design`` found 46 (18 buffers, 1 cell
resized); there was no setup miss, and hold repair added 43 buffers.
Its route of the whole top ended with no violation after seven passes (5,305, 465,
208, 3, 1, 1 and 0) in 30.3 minutes. The third round swapped one cell's threshold
voltage.

Final database
--------------

The routed top is pictured in runs/top_sixth_route.png (``make top-final-image``; M5
blue, M6 red, lanes grey; M7 is not drawn), as it stands after the fourth ECO round
described below.

The final stage reads setup +8.1 ps at SS and hold +8.2 ps at FF on its extraction,
with the lane views (fifth build +5.7 and +7.6). A probe session on ``final.odb`` with
that extraction and the flow SDC counted 28 pins over the slew limit at SS (fifth build
151), worst 607.5 ps; none over capacitance:

==========================================  =====  ========================================
pins                                        count  nets read
==========================================  =====  ========================================
inputs of lane 7's repeaters                4      lane 7's own outputs (``st_data``) to
                                                   their repeaters: 88 to 100 um of M3 and
                                                   206 to 228 um of M4, down the channel
lane pins                                   10     lane 6's ``cmd_fma_scalar[12]`` and
                                                   ``cmd_int_scalar[25]`` from their
                                                   repeaters: 98 to 110 um of M3 and 121 to
                                                   152 um of M4; lane 1's
                                                   ``cmd_rd_slot[7]``, behind a ``BUFx2``
                                                   that the first round put in a column
                                                   channel (135 um of M5, 131 um of M6)
other buffers and cells                     14     not read one by one
==========================================  =====  ========================================

So the slew misses left are, as in the fifth build, nets that the router took down the
channels, now a tenth as many: every lower-row net that a repeater drives on its own
is held from the timing repair, and only the repeater's size can change.

Sign-off through ``make signoff``
---------------------------------

``make signoff`` ran once at 0830a30 on the sixth build's folders. Every stage's content
stamp was current, so the lane and top build steps redid nothing::

  pass  lane-build (0 s)
  pass  top-build (1 s)
  pass  lane-signoff (340 s)
  FAIL  top-signoff (2607 s)
  FAIL  flat-timing (143 s)
  pass  scan-lane (23 s)
  pass  scan-top (118 s)
  pass  figures (9 s)
  pass  latency (2 s)
  pass  rate (1 s)
  pass  four-state (5 s)
  signoff run: 9 passed, 2 failed

The lane: SIGNOFF PASS, figures unchanged. The top::

  SIGNOFF OPEN oleron_vpu (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

==============  =================================================================
check           result
==============  =================================================================
electrical      open (on its pending row): 28 pins over the slew limit at SS,
                12 at TT and 12 at FF, in both modes, worst 607.5 ps at
                ``lane_repeater_7_159514658/A``; no pin over capacitance
slack           pass: setup +8.1 ps (func, SS), hold +8.2 ps (FF)
clocks          pass: port skew 51.7 ps at SS, 43.6 at TT, 39.0 at FF against
                62.5 ps, 0 of 899 port registers over (worst ``st_data[22]``);
                clock-pin slew 32.9 ps at TT against 60
ir              pass: 1.16% VDD, 1.38% VSS (437.1 mW)
drc, lvs        pass
rtl             pass: 6 of 6 comparisons
routing         pass: no router violation
==============  =================================================================

Flat timing (``make flat-timing``, both netlists with their own parasitics, every
loaded net annotated) fails at SS and FF in func, where the fifth build passed::

  flat func  slow    setup WNS    -13.4 ps  hold WNS    -3.0 ps  FAIL (setup, hold)
  flat func  fast    setup WNS    316.5 ps  hold WNS    -2.5 ps  FAIL (hold)
  flat func  typical setup WNS    224.8 ps  hold WNS     2.0 ps  PASS
  flat shift slow    setup WNS    886.6 ps  hold WNS     9.6 ps  PASS
  flat shift fast    setup WNS    915.9 ps  hold WNS     7.1 ps  PASS
  flat shift typical setup WNS    907.5 ps  hold WNS    11.0 ps  PASS

- The setup miss runs from ``lane_reset_q[7]`` through lane 7's repeater to the
  enable of a clock gate inside lane 7 (``u_operand_fa.g_slot[1].u_gate.u_cell``).
  With the lane's timing view the same path, to ``u_lane7/rst_n``, has +24.0 ps at SS
  in the sign-off run, so the view is 37 ps kinder than the lane's own netlist on this
  path.
- The hold misses are input ports to the top's registers (``scan_in[8]`` at SS,
  ``disp_data[6]`` and 9 more at FF, TNS -18.4 ps). The SDC counts its port budgets
  from the mean clock arrival at the registers, which the sign-off's SDC procedure
  measures over every register of the design it is given. In the flat session the
  lanes' registers join that mean, and the input delay's reference arrives at 729.6 ps
  on the SS hold path above, where the sign-off run's mean at the top's own registers
  is 807.3 ps at SS; each input's hold margin shrinks by the difference. The fifth
  build's flat hold passed by 4.1 ps at FF under the same rule.

``make figures``: SLVT 4.7% of the top's cells (1,599 of 33,805), 6.8% of the whole
design (15,663 of 231,373). ``make scan-top``: 16 chains of 2,376 to 2,378 flops,
each pattern back after its traced length.

``make signoff`` from empty folders
-----------------------------------

During this build a second copy of the repository at f1f9297 (the fifth build's flow),
cloned into an empty folder, ran ``make signoff`` at low priority. Its lane-build step
passed in 5,758 s, and the lane's Liberty views at the three corners, its LEF and its
netlist came out byte for byte equal to the signed-off lane's. Its top build reached
clock tree repair, where the report before repair equalled the fifth build's; it was
then stopped, to give the sixth build the machine, and no sign-off step ran. So
``make signoff`` has still not run from empty folders to its end.

Third and fourth ECO rounds
---------------------------

The 28 slew pins above sat on 18 nets, read one by one on the final database. Nine
ran between a lower-row lane pin and its repeater straight above: lane 7's
``st_data[30]`` left its pin on M5, went 114 um west on M4 along the row channel, 97 um
up the channel between lanes 6 and 7 on M3 and 114 um back east on M4 to its repeater
96 um above the pin, while its neighbours ``st_data[29]`` and ``st_data[31]`` went
straight up on M7. Seven were long strip nets behind a ``BUFx2`` or an ``INVx4``. One
``BUFx12f`` drove three loads 120 to 150 um away over 266 um of wire, because the
router had taken it 54 um up the strip and back; in a probe, ``BUFx24`` in its place
took their slew only from 342 to 333 ps. The flat setup miss ran through the reset
path into lane 7, whose lane view holds ``rst_n`` to one scalar setup time, taken at an
ideal input slew.

So the old third round (threshold-voltage swaps) became the fourth, and a new third
round (``flow/top/eco3.tcl``, a7773ef) works on the second round's extraction and
routes only what it changes:

=============================================  =========================================
step                                           on the sixth build
=============================================  =========================================
nets over the slew limit at SS                 19, of them 10 column nets
column nets: wires taken up, straight M7       10
guides (M5 and M6 at a lane pin, M1 to M6 at
a cell pin, 9 gcells wide)
drivers of the other misses sized              5 buffers to ``BUFx12f``, 3 inverters to
                                               ``INVx13``
``repair_design`` (10% margin)                 7 buffers in 14 nets
misses left behind a 12-drive driver, split    1 (``net10663``, buffer at 250.9, 180.6 um)
by a second buffer halfway to the loads
hold repair, input ports' minimum delay 26 ps  226 buffers
earlier (``TOP_ECO_PORT_HOLD_SHIFT``)
cells new or resized, legalized alone          242
nets routed again (CUGR guides, detailed       493; passes 2,037, 92, 69 and 0
route keeping every other wire)                violations; antennas clean
=============================================  =========================================

The round took 63 minutes at 8 threads, half of it in the detailed route's first two
passes, which read the whole top. Its first form ran ``global_route
-start_incremental`` and ``-end_incremental`` around the edits: FastRoute had not
finished the 42 changed nets after ten minutes (23 GB), so it was stopped, and the
round now runs CUGR on the whole top (10 s) for guides, of which the detailed route
takes only those of the nets without wires. The whole-top wire length went from
627,733 um to 625,731 um in the trial below, so the other wires stayed put.

Two trials in a copy of the build folder led to this form. Without the split and the
port hold repair, the round's extraction had 3 slew pins left, all on ``net10663``
(341.9 ps at ``place10661/A``). With the split and without the port hold repair (79
nets routed, 19 hold buffers), no pin was over the limit, and flat timing after the
fourth round read setup +6.3 ps at SS, hold -2.1 ps at SS and -3.0 ps at FF on input
ports (``disp_data``, ``ld_data``). In the flat session the SDC's reference register
for the port budgets is clocked at 729.7 ps at SS, against 755.7 ps for the top's own
sign-off reference, which is why the round repairs input hold against a minimum delay
26 ps earlier.

The fourth round (``flow/top/eco4.tcl``) found no path under its 5 ps margin and
swapped the 31 cells on the worst path into each lane's ``rst_n`` to SLVT (the eight
``lane_reset_q`` flops, their buffers and NOR gates, and lane 7's repeater). Hold at
FF went from +10.0 to +7.4 ps with those faster cells.

=======================================  ==========  =========  =============  ==============
point                                    setup, SS   hold, FF   slew pins, SS  flat func
=======================================  ==========  =========  =============  ==============
second round, extracted                  +3.9 ps     +8.2 ps    28 (final)     setup -13.4,
                                                                               hold -3.0 ps
third round, extracted                   +6.9 ps     +10.0 ps   0 (worst
                                                                311.7 ps)
fourth round and final database          +6.9 ps     +7.4 ps    0              setup +6.9,
                                                                               hold +13.4 SS,
                                                                               +3.4 FF,
                                                                               +9.6 TT
=======================================  ==========  =========  =============  ==============

The third round ran once, in a copy of the build folder with the committed script and
settings at 8 threads; its database was copied into ``build/flowtop/top`` after make
had written the round's content stamp, and make ran the later stages there. The
worst flat hold at FF is now on lane 7's ``st_data`` outputs into the top's
``st_data`` registers (+3.4 ps), where the top's own sign-off reads at least +7.4 ps.

Sign-off after the fourth round
-------------------------------

``make signoff`` ran at 819577b on the build's folders, where every stage up to the
second ECO round was current, and redid the stages from the third round's extraction
on::

  pass  lane-build (0 s)
  pass  top-build (1 s)
  pass  lane-signoff (354 s)
  FAIL  top-signoff (2709 s)
  pass  flat-timing (229 s)
  pass  scan-lane (34 s)
  pass  scan-top (184 s)
  pass  figures (11 s)
  pass  latency (2 s)
  pass  rate (1 s)
  pass  four-state (6 s)
  signoff run: 10 passed, 1 failed

The top's run failed only on its pending row::

  FAIL  electrical   13 of 14 items passed, 1396 s
          fail pending/*: nothing fails under the pending row oleron_vpu:electrical: remove the row
  SIGNOFF FAIL oleron_vpu (not signed off): 29 passed; failed: electrical

With both pending rows taken out, the same command (``signoff run
signoff/oleron_vpu.toml -j 8 --record``) ran again on the same folders::

  PASS  electrical   13 of 13 items passed, 1250 s
  PASS  slack        36 of 36 items passed, 1251 s
  SIGNOFF PASS oleron_vpu: 30 passed; not applicable: frozen, antenna, faults, record

==============  =================================================================
check           result
==============  =================================================================
electrical      pass: no pin over the slew or capacitance limit
slack           pass: setup +6.9 ps (SS), hold +7.4 ps (FF), both modes
clocks          pass: port skew 51.8 ps at SS, 43.6 at TT, 39.0 at FF against
                62.5 ps, 0 of 899 port registers over; clock-pin slew 32.9 ps
ir              pass: 1.16% VDD, 1.38% VSS (437.1 mW)
drc, lvs        pass
rtl, routing    pass
==============  =================================================================

Flat timing passed in both modes at every corner: func setup +6.9 ps at SS, hold
+13.4 ps at SS, +3.4 ps at FF and +9.6 ps at TT; shift hold +8.2 ps at FF, every
loaded net annotated. ``make figures``: SLVT 4.8% of the top's cells (1,632 of 34,039),
6.8% of the whole design (15,696 of 231,607). ``make scan-top``: 16 chains of 2,376 to
2,378 flops, each pattern back after its traced length. The lane's run gave SIGNOFF
PASS with its figures unchanged. ``make signoff`` has still not run from empty folders
to its end.

What this leaves for the next build
-----------------------------------

The list below was written after the second ECO round. The third round now mends the
nets that still miss by their own route, and the last item describes the first two
rounds only. What is left is ``make signoff`` from empty folders, and the cause inside
the global router of the detours:

- The repeater nets that run down the channels start, most of them, at a lane pin
  under or beside an M7 strap of the grid, but neither moving their repeaters off the
  strap columns nor cutting the straps out of the row channel changed the count much
  (80, 77 and 70 nets). After the build, a trial on its global-route database rewrote
  the guides of those 80 nets to a straight M7 column (2.85 um wide around the pin and
  the repeater, with M5 and M6 at the pin's end and M1 to M6 at the repeater's) and ran
  the detailed route (6 threads): its passes left 17,649, 653, 323, 129, 126 and 123
  violations (the build's own route 5,393, 475, 188 and 0), and it was stopped there as
  not converging. The third ECO round gives such guides (9 gcells wide) to the few nets
  that miss and routes those alone, which converged.
- The repeaters are inserted after timing-driven global placement, which had already
  placed buffers for the lower row over the upper lanes; inserting them before it would
  make the second round's moves unneeded.
- A net between a repeater and its lane pin is kept from the repair, so where the
  router takes it down a channel no buffer can be added (lane 7's outputs above drive
  such nets themselves); the ECO rounds could release the kept nets that miss.
- Each ECO round routes the whole top again and moves every wire, so a round can
  still create misses of its own; the third round swaps threshold voltage alone.
