Clean sign-off runs
===================

The design counts as signed off once one ``make signoff``, in a clean checkout with an
empty build folder, gives SIGNOFF PASS at ``oleron_lane`` and ``oleron_vpu`` and every
step of ``scripts/signoff.sh`` passes. This record keeps each attempt, what it passed,
where it stopped and why.

First attempt, a246714
----------------------

The checkout was cloned from a246714 into a scratch folder with an empty build folder
of its own, and ``make signoff`` started at 16:57. The flow threads were 8 throughout,
as in the seventh build.

==============  =========  =======================================================
step            time       result
==============  =========  =======================================================
latency         32 s       pass
four-state      37 s       pass
rate            52 s       pass
lane-build      5,792 s    pass (lane to GDS and its three views)
scan-lane       32 s       pass
lane-signoff    756 s      SIGNOFF PASS oleron_lane: 28 passed; not applicable:
                           frozen, antenna, rebuilt, levels, faults, record
top-build       stopped    stopped at 20:06 in the ECO stage's first pass, about
                           93 min after it began (see below)
==============  =========  =======================================================

The lane's 14 figures (setup +142.78 ps, hold +7.593 ps, 52.907 mW, 19,244 synthesized
cells and the rest) left ``runs/signoff.csv`` unchanged, so they equal the sixth
build's. Its three views came out byte for byte equal to the seventh build's. The lane's
stages took 1 min to the floorplan, 5 min to the tree, 37 min in global route (its
timing repair on the routed estimate), 51 min in detailed route and 4 min from there to
the views. The top's took 1 min in synthesis, 10 min to global placement, 3 min in
placement, 40 min in the clock tree, 4 min in global route and 33 min in detailed route.
Both ran beside the scratch preview below, so on shared cores.

The top's synthesis, clock-tree figures (setup +21.2 ps, hold +6.8 ps) and routed
estimate (-51.7 ps, -20.2 ps) equal the seventh build's, and its ``route.odb`` has the
same MD5 as the seventh build's (90d86262...), so the ECO stage would have started from
the same database. That stage had been run ahead of it, from the seventh build's
route with the same scripts, in a scratch folder:

=====  ==========================================================  ======================
pass   repair on the extraction before it                          detailed route
=====  ==========================================================  ======================
1      -14.5 ps, hold -40.5 ps; 48 slew nets (11 column nets on    1,040 nets, 30.6 min;
       straight guides), 20 buffers and 12 inverters sized, 14     8,672, 314, 145, 11,
       nets split; 513 cells new or resized                        0 violations
2      +2.5 ps, +9.8 ps; 6 slew nets, 5 buffers sized, 2 nets      98 nets, 31.4 min
       split; 50 cells
3      -1.7 ps, +10.0 ps; 1 slew net (``net16725``), sized, split  26 nets, 28.8 min
       into three groups; 13 cells
4      +2.9 ps, +10.0 ps; 1 slew net (``net16725``, 432.5 ps at    4 nets, 26.3 min
       ``eco_3_buffer_1/A``); ``repair_design`` put a BUFx3 on it
5      +3.5 ps, +10.0 ps; 1 slew net (434.3 ps at                  not needed
       ``eco_3_buffer_3/A``); a fifth repairing pass
=====  ==========================================================  ======================

The stage allows four repairing passes, so the fifth fails it with ``eco: misses left
after 4 passes``, and the run could not have reached the top's sign-off. It was stopped
once its route had matched, rather than left to spend two more hours on that end.

The net is ``scan_en``'s last stretch. The port's repeaters climb the middle column
channel (``wire2645`` at y = 83 um, ``wire14731`` at 122 um, ``wire16353`` at 129 um,
``wire16725`` at 140 um), and the last one drives five loads along the strip's lower
edge between x = 225 and 356 um, 40 um above it. Pass 3 split the loads into three
groups, each with a buffer at its centre, but all three buffers still hung on one trunk
from the channel, and the far ones stayed over 320 ps. Pass 4 found nothing to size or
split and let ``repair_design``, which has no parasitics for a net that it changes, put
a BUFx3 in front, which pass 5 sized again and split once more in front of the same
three buffers.

Fix, 893c908: a buffer that drives spread groups from further than
``TOP_ECO_SPLIT_SPAN`` away from every one of them is now moved to their middle before
the split. On pass 5's database it moved ``wire16739`` 63.5 um, to (287.6, 182.0) um
(that run was stopped before its route).

Check of the fix, 893c908
-------------------------

A new checkout of 893c908 ran ``make signoff`` on a copy of the first attempt's build
folder, so that every stage up to the top's detailed route was the first attempt's and
make took up the work at the ECO stage, whose script had changed. The lane stages and
the simulations found nothing to do or ran again in seconds. This is not the clean run
that sign-off asks for, but with the flow's stages repeating exactly at 8 threads, a
clean run of this flow should give the same databases.

The ECO stage needed three repairing passes, and the fourth found nothing to repair:

=====  ==========================================================  ======================
pass   repair on the extraction before it                          detailed route
=====  ==========================================================  ======================
1      -14.5 ps, hold -40.5 ps; 48 slew nets (11 column nets on    1,040 nets, 28.3 min;
       straight guides), 20 buffers and 12 inverters sized, one    8,339, 297, 146, 11,
       driver moved 64.6 um, 14 nets split; 513 cells new or       0 violations
       resized
2      +1.8 ps, +9.7 ps; 10 slew nets (``scan_en``'s five loads    82 nets, 24.5 min;
       among them), 7 buffers sized, 4 nets split; 42 cells        1,925, 65, 22, 1, 1, 0
3      -1.7 ps, +9.9 ps; 1 slew net (``scan_en`` at 343.1 ps),     21 nets, 25.8 min;
       driver sized; 9 cells                                       472, 31, 21, 1, 1, 0
4      +0.3 ps, +9.9 ps; nothing to repair                         none
=====  ==========================================================  ======================

The stage took 102 minutes. The threshold-voltage round swapped one cell
(``_44201_``, AO21x1 to SLVT) and took setup from +0.3 to +5.5 ps, and the final stage
reports setup +5.5 ps and hold +9.9 ps on its own extraction.

Every step of ``scripts/signoff.sh`` passed (``signoff run: 12 passed, 0 failed,
9576 s`` on this partly built folder):

==============  =========  =======================================================
step            time       result
==============  =========  =======================================================
lane-signoff    665 s      SIGNOFF PASS oleron_lane: 28 passed
top-build       6,693 s    pass (ECO stage 102 min, then the threshold-voltage
                           round, final stage, GDS and views)
top-signoff     2,835 s    SIGNOFF PASS oleron_vpu: 30 passed; not applicable:
                           frozen, antenna, faults, record
flat-timing     303 s      pass: func setup +5.5 ps at SS, hold +2.7 ps at FF,
                           +12.4 ps at TT, +17.6 ps at SS; shift hold +8.2 ps at
                           FF; every loaded net annotated
scan-top        138 s      pass, 16 chains of 2,376 to 2,378 flops
figures         8 s        pass: top 4.7% SLVT (1,579 of 33,922), whole design
                           6.8% (15,643 of 231,490)
handoff         343 s      pass
==============  =========  =======================================================

Against the sixth build's sign-off, the top's figures are setup +5.5 ps (sixth +6.9),
hold +9.9 ps (+7.4), 436.8 mW (437.1), wire length 590,418 um (626,100) and cell area
4,748.2 um2 (4,771.1); the worst slew is 317.3 ps at ``u_lane6/cmd_ld_word[0]`` against
its own 319.9 ps limit, and the IR drop 1.16% on VDD and 1.38% on VSS. The run wrote
these figures to ``runs/signoff.csv``.

Time of a clean run
-------------------

From the two runs above, a clean ``make signoff`` of 893c908 takes about 97 minutes for
the lane, 92 for the top to its detailed route, 102 for the ECO stage, 15 for the
threshold-voltage round, final stage, GDS and views, and 47 for the top's sign-off,
about 6 hours in all. That misses the 5 hours aimed at, mostly because each ECO pass
routes for 25 to 30 minutes however few nets it changes (the router's first two
iterations cover the whole top, about 13 minutes each, even for 21 nets).

A further change that splits every first miss whose loads spread wider than
``TOP_ECO_SPLIT_SPAN``, even when its new driver meets the limit on the old wires, was
tried on the same route in a scratch folder: its first pass split 30 nets instead of 14
and routed 1,056 nets, after which 8 slew nets were left (10 in the check above). That
saves no pass, so it was dropped, and its run was stopped there.

Second attempt, 99c93a7
-----------------------

A new clone of 99c93a7, whose flow files are those of 893c908, got an empty build
folder of its own, and ``make signoff`` started at 23:29:42 on 26 December and ended at
06:26:45 on 27 December, after 25,023 s (6 h 57 min). It ran at 8 flow threads
throughout. Every step passed::

  pass  latency (43 s)
  pass  four-state (55 s)
  pass  rate (74 s)
  pass  lane-build (6546 s)
  pass  scan-lane (27 s)
  pass  lane-signoff (726 s)
  pass  top-build (14262 s)
  pass  flat-timing (475 s)
  pass  scan-top (197 s)
  pass  figures (13 s)
  pass  handoff (467 s)
  pass  top-signoff (4215 s)
  signoff run: 12 passed, 0 failed, 25023 s

==============  =========  =======================================================
step            time       result
==============  =========  =======================================================
latency         43 s       pass: issue to operands 4, write to dependent read 3
four-state      55 s       pass
rate            74 s       pass: 98.20% at ``LSB_DEPTH`` 8, 97.99% at 24
lane-build      6,546 s    pass: synthesis 1 min, floorplan to the tree 5 min,
                           global route 41.5 min, detailed route 56.5 min, then
                           ECO, final stage, GDS and views 4.7 min
scan-lane       27 s       pass, chains of 2,101 and 2,102 flops
lane-signoff    726 s      SIGNOFF PASS oleron_lane: 28 passed
top-build       14,262 s   pass: synthesis 1 min, floorplan and grid 4.6 min,
                           placement 5.6 min, clock tree 42 min, global route
                           4.7 min, detailed route 33.8 min, ECO stage 132 min,
                           then 12.5 min to the views
flat-timing     475 s      pass: func setup +5.5 ps at SS, hold +2.7 ps at FF,
                           +12.4 ps at TT, +17.6 ps at SS; shift hold +8.2 ps at
                           FF; every loaded net annotated
scan-top        197 s      pass, 16 chains of 2,376 to 2,378 flops
figures         13 s       pass: lane 7.1% SLVT (1,758 of 24,696), top 4.7%
                           (1,579 of 33,922), whole design 6.8% (15,643 of
                           231,490)
handoff         467 s      pass
top-signoff     4,215 s    SIGNOFF PASS oleron_vpu: 30 passed
==============  =========  =======================================================

The verdict lines::

  SIGNOFF PASS oleron_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS oleron_vpu: 30 passed; not applicable: frozen, antenna, faults, record

The run repeated the check of 893c908 stage for stage. The lane's three views and the
top's ``route.odb`` came out byte for byte equal to the first attempt's (MD5
90d86262... for the route), and the top's ``final.odb`` equal to the check's
(881de121...). The ECO stage repaired 48, 10 and 1 slew nets in its three passes and
routed 1,040, 82 and 21 nets again, and its fourth pass found nothing to repair, as in
the check. Every item of both sign-off reports reads as in the check, and ``--record``
left ``runs/signoff.csv`` unchanged. The floorplan checks (``tests/floorplan``) passed
on both placed databases of the run, and ``make top-picture`` drew the README's
picture again byte for byte.

The run took an hour longer than the 6 hours estimated. The ECO stage's three detailed
routes took 35.3, 33.5 and 33.2 minutes (25 to 28 in the check), and the top's sign-off
4,215 s (2,835 s), because a second sign-off run of the top (the release run below) and
some read-only timing sessions ran beside it from 05:17 on. The lane's ``--release``
run ran beside the top's clock tree stage.

Release runs
~~~~~~~~~~~~

The release runs read the clean run's build. The lane's ran in the clean checkout once
its sign-off step had passed, and the top's in a second clone of 99c93a7 whose build
folder linked to the clean run's lane and top folders and to the lane's sign-off
report, so that it could run beside the top's sign-off step::

  signoff run signoff/oleron_lane.toml --release -j 4
  SIGNOFF PASS oleron_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/oleron_vpu.toml --release -j 6 -D top_dir=build/flowtop/top
  SIGNOFF PASS oleron_vpu: 31 passed; not applicable: frozen, antenna, faults

In both, ``record`` passed, so every main figure lies within 2% of
``runs/signoff.csv``. The top's release run took 75 minutes beside the top's sign-off
step and ended at 07:15. A first start of the top's release run, without the link to the
lane's sign-off report, noted that the lanes' power was only what their Liberty views
state, so its power and drop would not have been the sign-off's; it was stopped after
25 minutes and started again with the link.

Against the sixth build
~~~~~~~~~~~~~~~~~~~~~~~

The lane's figures equal the sixth build's. The top's:

===========================================  ==================  ===================
figure                                       sixth build         clean run, 99c93a7
===========================================  ==================  ===================
setup, SS                                    +6.9 ps             +5.5 ps
hold, FF                                     +7.4 ps             +9.9 ps
port registers from the mean arrival, SS     51.8 ps             42.7 ps
clock-pin slew, TT                           32.9 ps             35.5 ps
worst slew against its limit                 no pin over         317.3 of 319.9 ps
IR drop, VDD and VSS                         1.16%, 1.38%        1.16%, 1.38%
power                                        437.1 mW            436.8 mW
wire length                                  626,100 um          590,418 um
cell area                                    4,771.1 um2         4,748.2 um2
top's own cells, SLVT                        34,039, 4.8%        33,922, 4.7%
flat func setup SS, hold FF                  +6.9 ps, +3.4 ps    +5.5 ps, +2.7 ps
flat shift hold FF                           +8.2 ps             +8.2 ps
ECO                                          four rounds, one    one stage of three
                                             in a copied folder  passes, in the run
===========================================  ==================  ===================

What is open
------------

* The ECO stage still takes three repairing passes, not one, and each pass routes for
  over 25 minutes however few nets it changes, so ``make signoff`` takes about 6 to 7
  hours, over the 5 aimed at.
