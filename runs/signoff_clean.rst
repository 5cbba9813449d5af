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
