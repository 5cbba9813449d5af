Top third pass: reset flops, register names, slew estimate and an ECO stage
==========================================================================

The third top build (``build/flowtop/top4``, 8 threads, against the final lane views)
carries four changes, each read from a report of the earlier builds. This record gives
the cause and fix of each, the trial of the new ECO stage on the first routed top, and
the third build's figures.

Reset flops
-----------

The second build's tree stage spent 60 minutes of setup repair on ``u_lane4/rst_n``,
because one flop drove the resets of all eight lanes. The synthesis log showed why::

  Removed top 7 bits (of 8) from FF cell oleron_vpu.$driver$lane_reset_q ($dff).

The nine reset flops take the same input, so Yosys merged them. Each is now its own
process with a keep attribute (``g_lane_reset``), and the third build's synthesis has all
nine (``lane_reset_q[0..7]``, ``unit_reset_q``).

The synchronizer output is also ANDed in behind each flop, so the path from
``u_reset_sync.stage2`` to every lane's ``rst_n`` remained, and it was the worst path of
the flat timing run (-126.3 ps to a lane 7 clock-gate enable). That path is false. The
stage falls only by its asynchronous clear, and in the cycle after it rises each lane's
flop still holds 0, so the release reaches the lane a cycle later through the flop. Both
the flow and the functional SDC declare it (``-from u_reset_sync.stage2*`` ``-through
u_lane*/rst_n``), and the top smoke test checks at every release that each lane's and the
units' reset is still low. The check was seen to fail with either kind of reset flop
forced high (``+break_reset_path``, ``+break_unit_reset``), and both cases run on every
landing.

Register names for the rtl check
--------------------------------

The ``rtl`` check of the first top paired 476 RTL and 180 netlist registers with nothing.
Yosys widened the sequencer's and scoreboard's register arrays (``opt_mem_widen``) and
renamed their words, and ``opt_merge`` folded registers that hold the same value in two
units (``u_sequencer.entry_vd`` and ``u_scoreboard.entry_vd``). The top's synthesis now
maps every array one word to a row right after elaboration and keeps every flop
(``KEEP_REGISTERS``, set only for the top, so the lane's netlist is unchanged byte for
byte). On floorplan databases the check's counts fell as follows:

==========================  ========  ==================  ==============
item                        before    arrays mapped       and flops kept
==========================  ========  ==================  ==============
registers failing           2,036     1,712               512
RTL registers, no partner   470       300                 54
netlist registers, no       290       138                 42
partner
macro inputs failing        168       88                  0
==========================  ========  ==================  ==============

The 54 left were the use bit of role 0 in ``entry_use``, ``arith_use`` and
``slot_use``, which every arithmetic instruction sets. Synthesis made them constants,
while the check starts the RTL's copy from any value. The bit is no longer stored, and
role 0 reads as used. Keeping the flops costs 148 flops and 59 um2 (0.12% of the chip's
cell area).

Slew at sign-off
----------------

The first top's sign-off found 241 pins over the 320 ps slew limit at SS, 211 of them on
repeaters from placement that drive lane command pins across the lanes on M6 and M7. The
flow's global route had left 2. Loaded in OpenROAD, the extracted wire capacitance of
these nets was 1.42 to 1.50 times the global-route estimate:

=============  ==================  =========
net            global route (fF)   SPEF (fF)
=============  ==================  =========
``net8997``    81.2                121.5
``net8902``    89.7                134.3
``net8916``    90.0                133.3
``net8726``    86.0                122.3
``net9318``    43.8                65.6
=============  ==================  =========

Global route now estimates M6 and M7 at 1.5 times the platform's capacitance. The third
build's global route then read 635 pins over the limit before its repair, against 463
at the first build.

ECO stage
---------

The top had no stage after detailed routing. ``flow/top/eco.tcl`` now reads the routed
database with its extracted parasitics, repairs slew (10% margin), setup (worst path) and
hold (5 ps margin), legalizes only new and resized cells and routes again only the nets
that changed. On a copy of the first routed top it gave:

===========================  ===============  ==============  ==============
stage                        setup at SS      hold at FF      slew pins, SS
===========================  ===============  ==============  ==============
before (extracted)           -57.6 ps         -85.0 ps        241 (worst 551 ps)
after, first trial           +9.8 ps          -49.0 ps        31 (worst 1,007 ps)
after, resistance-aware      +1.0 ps          -44.3 ps        44 (worst 436 ps)
===========================  ===============  ==============  ==============

The hold left is at ``u_lane1``'s command inputs, whose clock lead was the first build's
20 ps. The slew left came from the ECO's own reroute: without resistance-aware layer
assignment, the incremental global route put command nets of 109 um on M2 and M3
(``cmd_bank_waddr[13]`` reached 1,007 ps). Both incremental calls now assign layers by
resistance, as the main global route does. A second trial with that change brought the
worst slew down to 436 ps, but left 44 pins over the limit (the first trial's 31 were
fewer but far worse). Each trial changed 810 cells and routed 1,570 nets again; the
detailed route took 48 and 70 minutes on 4 threads (the second beside other runs) and
ended with no violation. One ECO round does not clear slew, so a second round on the
ECO's own extraction is the next step.

Repair at global route
----------------------

On the third build the repair on the routed estimate took 35 minutes for its slew
misses, and its setup repair had made no reported progress after another 35 (1,277
endpoints, worst -72.2 ps), because each repeater is routed again through the global
router. The build was stopped there and run again from global route without that repair
(``TOP_ROUTE_REPAIR`` = 0, now the default), leaving slew, setup and hold to the ECO
stage.

Third build
-----------

================================================  ==========  =========  ==============
stage                                             setup, SS   hold, FF   slew pins, SS
================================================  ==========  =========  ==============
tree, placement estimate, before repair           -92.5 ps    -140.0 ps
tree, after repair (1,399 hold buffers)           +22.1 ps    +3.8 ps
global route, routed estimate, no repair          -72.3 ps    -30.2 ps   635
detailed route, extracted, before the ECO         -16.1 ps    -19.8 ps   618 (10% margin)
ECO repairs, before their reroute                 +12.3 ps    +5.7 ps    0 (estimated)
================================================  ==========  =========  ==============

The lane clock branch gave a lead of 161.6 ps at FF over the lane clock pins (target
150), and no branch wire crosses a lane. Detailed route ended with no violation. Extracted
before the ECO, the setup and hold misses were a quarter of the first build's (-57.6 and
-85.0 ps), so the clock branch and the reset flops did what they were meant to. The
global-route estimate is now pessimistic for setup (-72.3 ps against -16.1 extracted),
since the raised M6 and M7 capacitance applies to every net on them and not only to those
over the lanes.

The ECO resized 421 cells and added 118 buffers for 618 slew misses, swapped 66 cells'
Vt for 45 setup endpoints and added 37 hold buffers, and routed 1,248 nets again. Its
detailed route stopped once on a pin without an access point (DRT-1231, at
``ld_data_q[195]``), and the stage took up the wires of 50 nets around it and routed
again. That second route ran all 64 iterations (2 h 21 min) and ended with 262
violations, which it had reached by about the twentieth iteration and did not lower after.
They lie in the channels and along the lanes' edges (``eco_drc.rpt``): 159 cut spacing on
V3 to V6, most of them pairs of V6 cuts every 4 um where two nets (``cmd_int_scalar[17]``
and a repeater's net) run side by side up the channel between lanes 1 and 2; 39 shorts,
20 of them on M6 against the east edges of lanes 1 and 2 and their supply pins; 37 metal
spacing and 29 end-of-line markers. The resistance-aware layer assignment put the
rerouted command nets on M6 and M7, and in the channels those meet the lanes' edges and
the wires that the route stage had already laid.

Extracted, the first round's database reads setup +14.2 ps and hold -13.7 ps (17
endpoints, TNS -62.6 ps, worst ``fma_flags_q[0]`` at its scan input), with 165 pins over
the slew limit (worst 657 ps at ``_37622_/A2``) and none over capacitance. One round on
extracted parasitics therefore leaves slew misses on the nets that it rerouted, as the
trial on the first top had shown (44 pins).

Second ECO round
----------------

A second round (``flow/top/eco2.tcl``, stage ``eco2``) extracts the first round's
database and repairs again where anything fails. On the third build it found 288 slew
misses with the 10% margin, resized 76 cells, added 32 buffers and 12 hold buffers, and
read setup +14.2 ps and hold +5.2 ps before its reroute; legalization moved one new cell
34.4 um. Since the first round's incremental route had stalled, the second round takes up
the wires of every signal net (31,094) and routes the whole top again on its guides, as
the route stage had done without a violation.

The second round's route ran 64 iterations in 38.7 minutes: 10,098 violations after the
first, 15 after the fourth, and 1 at the end, a short on M6 between ``net13281`` and the
edge of ``u_lane2`` (387.83 um). Its final report, with both corners loaded and the
extracted parasitics, reads setup +15.6 ps and hold +5.4 ps, and 89 pins over the slew
limit.

The slew misses that are left have one cause. Their drivers are buffers that the ECO
rounds added themselves (``wire13344``, ``wire13296`` and ``wire13270`` are not in the
routed database before the ECO): ``repair_design`` gave each new net only a wire-load
estimate (EST-0027), so it put a ``BUFx3`` in the row channel at y = 96 um to drive a
load 86 um north in the strip, across lane 2 where no buffer can stand, and the routed
wire carries 70 fF. The ECO needs an estimate of the new nets' wires before it sizes
their drivers. ``estimate_parasitics`` is no such estimate here: a probe on the final
database (extracted SPEF read, then ``estimate_parasitics -placement``) replaced the
extracted values of every net, took ``net13343`` from 70.2 fF of wire to 16.5 fF and the
slew misses from 89 to 0. In the final DEF that net's wire is 286 um long (164 um on
M6 and 121 um on M7) for a span of 95 um, and its two neighbours ``net13295`` and
``net13269`` 275 and 274 um: the router took each far to the side before it climbed to
the strip. What is left for
the next build is to size these drivers for their routed wire, on the extracted
database, as a scripted ECO.

Final figures of the third build
--------------------------------

Build: ``build/flowtop/top4``, scripts of 19268bc (the stages up to the first ECO round
ran with those of 6603590, which 19268bc does not change), 8 threads throughout.

  signoff run signoff/oleron_vpu.toml -D top_dir=build/flowtop/top4 -j 8 --record --out DIR

  SIGNOFF FAIL oleron_vpu (not signed off): 24 passed; failed: rtl, slack; open: routing, ir, clocks, electrical

``rtl`` and ``slack`` failed only because their pending rows had nothing left under
them; those rows are removed. Every comparison of the ``rtl`` check passes on the routed
netlist, so the top's synthesis change (arrays mapped word by word, every flop kept, role
0's use bit no longer stored) did what it was meant to. LVS traces no short, and the DRC
deck passes (265 of 1,325 windows, stock rules aside).

=====================  ===========================================  ============  ===========
check                  third build                                  first build   limit
=====================  ===========================================  ============  ===========
setup, SS              +15.6 ps, both modes                         -57.6 ps      0
hold, FF               +5.4 ps, both modes                          -85.0 ps      0
slew, SS               89 pins, worst 607 ps (27 at FF)             241 pins      320 ps
capacitance            none over                                    4 to 5 pins   92.2 fF
IR drop                2.25% VDD, 2.74% VSS (0.437 W)               2.78%, 3.75%  2.0%
port skew, SS          71.2 ps, 1 of 899 (``fma_flags_q[0]``)       97.8 ps (33)  62.5 ps
routing                1 M6 short at lane 2's east edge             1 M2 marker   0
rtl                    pass                                         3004 regs     pass
=====================  ===========================================  ============  ===========

The drop is worst where sign-off draws each lane's current (52.9 mW a lane): VDD at
``u_lane5``, VSS at ``u_lane7``, and the four inner lanes of each row read more than the
outer ones. The top draws 0.437 W on 0.131 mm2, 3.3 W/mm2, from bumps at a 50 um pitch
a rail; the grid above the lanes (M7 to M9) needs more metal or straps aligned to where
the lanes draw, which a later build's grid stage must take. Port skew is down to one
register whose clock comes 71 ps after the mean.

Flat timing (``make flat-timing``, the lanes' own netlists and SPEF, every loaded net
annotated) meets hold at every corner (+0.7 ps at FF, against -98.4 ps on the first
build) and setup in shift mode, and misses setup at SS in func by 33.8 ps: the command
paths from the arbiter to lane 7's inputs (``u_arbiter.cmd_rd_st_word[2]`` to
``u_lane7/store_capture_e1[11]``) run through a 108 fF repeater net from the strip to
lane 7 whose wire takes 639 ps, which the lane's timing view does not show the top.

``make scan-top``: 16 chains of 2,376 to 2,378 flops, each through one lane chain, pass.
``make figures``: SLVT 5.2% of the top's own cells (1,588 of 30,721) and 6.9% of the whole
design (15,652 of 228,289). Picture: ``runs/top_third_route.png`` (the routed third build
from its DEF; lanes grey, M5 blue, M6 red).

The lane was rebuilt through its own targets at 19268bc's scripts: its synthesized and
final netlists, DEF, LEF and three Liberty views are byte for byte those of the
signed-off lane, its SPEF differs only in its date line, and its GDS and database differ
in bytes (the GDS header carries a date; neither was compared further). Its whole run
with ``signoff`` 1.6d gives SIGNOFF PASS with 28 checks.

``make signoff``
----------------

Run once at 1e12ff6 in the main checkout, with ``TOP_DIR=build/flowtop/top4`` and 8
threads::

  pass  lane-build (0 s)
  pass  top-build (1 s)
  pass  lane-signoff (427 s)
  FAIL  top-signoff (3097 s)
  FAIL  flat-timing (194 s)
  pass  scan-lane (31 s)
  pass  scan-top (191 s)
  pass  figures (11 s)
  pass  latency (34 s)
  pass  rate (55 s)
  pass  four-state (7 s)
  signoff run: 9 passed, 2 failed

The build folders were those of this record, so the two build steps redid no stage: every
stage's stamp matched the content of its inputs. This run therefore shows the script
end to end on these builds, not a rebuild from empty folders. The lane gives SIGNOFF PASS (27 checks, and ``record`` not
applicable since the run writes its figures); the top gives SIGNOFF OPEN with 26 checks
passing and routing, ir, clocks and electrical open, as in the table above, now that the
pending rows of ``rtl`` and ``slack`` are gone. Flat timing fails on the func setup miss
at SS (-33.8 ps) described above.

A third ECO round followed on this build; runs/top_third_eco3.rst records it.
