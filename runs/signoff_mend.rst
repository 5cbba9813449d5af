Sign-off after the arbiter and reset changes
============================================

The arbiter's new order and the reset at a clock edge change the top's RTL, its
constraints and its floorplan and placement stages, so the top must be laid out again.
The lane's RTL, constraints and flow are unchanged. Both levels were built from empty
folders on a new machine, with the build folder under /var/cache, at 8 flow threads on
the lane and 10 on the top.

Lane
----

``make lane-gds lane-views`` ran from 12:45 to 16:00, beside the RTL simulations and
function checks of this work, which took up to 9 of the 15 cores:

=======================  ==============  ===================
stage                    this run        clean run, 99c93a7
=======================  ==============  ===================
synthesis                1 min           1 min
floorplan to the tree    9 min           5 min
global route             70 min          41.5 min
detailed route           108 min         56.5 min
ECO to the views         7 min           4.7 min
=======================  ==============  ===================

``signoff run signoff/oleron_lane.toml -j 4 --record`` at 1aa50d8 then gave::

  SIGNOFF PASS oleron_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slacks are those of the clean run (setup +142.781 ps at SS, hold +7.593 ps at FF),
as are its cell area, synthesized cells and endpoints. The record changed in three
figures only, all from the bench, whose workload now runs on the new arbiter:
``bench_chain_rate_pct`` 97.99 to 99.57, ``bench_cycles`` 2,694 to 2,679 and
``power_mw`` 52.907 to 52.939. ``make scan-lane`` passed, with chains of 2,101 and
2,102 flops.

Top
---

``make top-gds top-views TOP_FLOW_THREADS=10`` started at 16:00. Synthesis gave a top
of 49,664 um2 of its own cells (2.59% sequential). The floorplan swapped 4,410 flops
to scan flops and put the synchronizer's two back, the placement moved the synchronizer
and the nine reset registers into the strip (``place: 11 reset registers moved into the
strip``), and the run reached the clock tree at 16:19. Before its repair the tree
stage reported::

  cts_before_repair: setup WNS -68.0 ps, TNS -34948.5 ps, hold WNS -118.6 ps, TNS -34004.4 ps, cell area 83850.8 um2, utilization 66.3%

The seventh build of release 1.0 read -60.5 ps and -12,576.2 ps there (Top clock
tree), so the new arbiter gives the repair more to do.

The run is not finished, so the top's sign-off, flat timing, the top's scan simulation
and the hand-off were not run on this RTL, and no figure of the top's layout in the
README comes from it.
