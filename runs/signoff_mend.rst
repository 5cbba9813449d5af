Sign-off after the arbiter and reset changes
============================================

The arbiter's new order and the reset at a clock edge change the top's RTL, its
constraints and its floorplan and placement stages, so the top must be laid out again.
The lane's RTL, constraints and flow are unchanged. Both levels were built from empty
folders on a new machine, with the build folder under /var/cache, at 8 flow threads
(the top's ECO passes at 14).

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

``make top-gds top-views`` started at 16:00 (8 flow threads). Synthesis gave a top
of 49,664 um2 of its own cells (2.59% sequential). The floorplan swapped 4,410 flops
to scan flops and put the synchronizer's two back, the placement moved the synchronizer
and the nine reset registers into the strip (``place: 11 reset registers moved into the
strip``), and the run reached the clock tree at 16:19. Before its repair the tree
stage reported::

  cts_before_repair: setup WNS -68.0 ps, TNS -34948.5 ps, hold WNS -118.6 ps, TNS -34004.4 ps, cell area 83850.8 um2, utilization 66.3%

The seventh build of release 1.0 read -60.5 ps and -12,576.2 ps there (Top clock
tree), so the new arbiter gives the repair more to do. The stage ended at 16:55 with::

  cts: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps, cell area 83991.0 um2, utilization 66.4%

after 644 hold buffers, against +21.2 ps and +6.8 ps in the clean run of 99c93a7. The
placement had raised 1,165 cells from below the strip (1,255 in the clean run).

Global route followed at 17:02::

  global route: 198 of 1632 column nets leave their column
  global_route: setup WNS -103.0 ps, TNS -49893.3 ps, hold WNS -9.7 ps, TNS -203.8 ps, cell area 83991.0 um2, utilization 66.4%
  global_route: 161 pins over their slew or capacitance limit

with a wire overflow of 224 (257 in the clean run, whose routed estimate read -51.7 ps
and -11,247.5 ps). The worst paths end in the sequencer and the scoreboard (the first,
from ``u_scoreboard.slot_read[1][8]`` to ``u_sequencer.launch_group[1][0]``, starts
with a 456 ps slew on the flop's output). The path group of ``rst_n`` failed too::

  u_reset_sync.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  983.52 1005.04  -21.52 (VIOLATED)

Its zero input delay was counted from the mean clock arrival's reference pin, so the
launch stood at 906.6 ps and the bound of 1,000 ps covered the clock latency as well
as the 98 ps of wire. Each mode's SDC now gives that input delay on the ideal clock.
Because the flow SDC changed, the run was stopped in detailed route, and a second run
started again from the floorplan at 17:14 (synthesis was kept, since its stamp does
not hold the SDC).

The second run (4567074) reached the clock tree at 17:30 and global route at 18:06::

  cts: setup WNS 22.7 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps, cell area 83990.9 um2, utilization 66.4%
  global route: 199 of 1632 column nets leave their column
  global_route: setup WNS -85.9 ps, TNS -47593.8 ps, hold WNS -6.9 ps, TNS -44.2 ps, cell area 83990.9 um2, utilization 66.4%
  global_route: 177 pins over their slew or capacitance limit

with a wire overflow of 216. The bound on ``rst_n`` is now met with 831.3 ps to spare
(151.9 ps of wire against 983.2 ps). Detailed route started at 18:13 and was stopped
with the session that ran it; it was started again from ``global_route.odb`` at 18:36
(the stages are stamped by content, so the saved stages were kept). It took 67 min at
8 threads and ended with no violation (``route_drc.rpt`` empty). On its extraction the
ECO stage's first pass read::

  eco_1_before: setup WNS -26.0 ps, TNS -414.6 ps, hold WNS -28.9 ps, TNS -265.6 ps, cell area 83990.9 um2, utilization 66.4%
  eco: 24 nets over the slew limit, 3 of them column nets

against -14.5 ps, -270.6 ps and -40.5 ps in the clean run. The three worst setup paths
start at ``u_sequencer.table_head[0]`` and end at ``launch_group[1][0]`` (-26.0 ps),
``arith_valid[0]`` (-25.7 ps) and ``pipe_order_head[1][0]`` (-18.2 ps); the worst hold
path runs from ``ld_valid`` to ``u_arbiter.cmd_ld_push`` (-18.5 ps).

=====================  ==================  ==================  ==================
figure                 clean run, 99c93a7  first run, 079ab9e  second run, 4567074
=====================  ==================  ==================  ==================
tree, setup and hold   +21.2, +6.8 ps      +9.9, +7.3 ps       +22.7, +7.3 ps
routed estimate setup  -51.7 ps            -103.0 ps           -85.9 ps
routed estimate TNS    -11,247.5 ps        -49,893.3 ps        -47,593.8 ps
routed estimate hold   -20.2 ps            -9.7 ps             -6.9 ps
wire overflow          257                 224                 216
extracted route setup  -14.5 ps            (stopped)           -26.0 ps
extracted route TNS    -270.6 ps           (stopped)           -414.6 ps
extracted route hold   -40.5 ps            (stopped)           -28.9 ps
=====================  ==================  ==================  ==================

The routed estimate was 34 ps worse than the clean run's and its total four times
larger, with the worst paths in the sequencer's launch and pipe order registers and the
scoreboard. On the extraction of the detailed route the gap is 11.5 ps and the total
1.5 times the clean run's, which the ECO stage's passes are made for.

ECO stage
~~~~~~~~~

The ECO stage ran at 14 threads (35d7ee6), since each pass's detailed route covers the
whole top however few nets it changes, and nothing else of the build runs beside it.
The stage started at 19:49 and its third pass found nothing to repair at 21:56:

====  =====================================================  ========================
pass  repair on the extraction before it                     detailed route
====  =====================================================  ========================
1     -26.0 ps setup, -28.9 ps hold; 24 slew nets (3 column  1,055 nets, 48.4 min;
      nets), 14 drivers and 4 inverters sized, 10 nets       no violation
      split; 515 cells new or resized
2     +0.7 ps, -3.7 ps; 4 slew nets, 3 drivers sized, 1 net  94 nets, 47.6 min;
      split; 47 cells new or resized                         no violation
3     +0.8 ps, +10.0 ps; no slew net: nothing to repair      (none)
====  =====================================================  ========================

Setup repair on the worst endpoints took the first pass's extraction from -26.0 ps to
+4.1 ps before its route, which settled at +0.7 ps. The threshold-voltage round then
swapped two cells to SLVT (``_35455_`` to ``AO21x2``, ``place8056`` to ``BUFx3``),
on the paths to ``entry_value[7]`` and ``launch_group[1][0]``, and the final stage read::

  eco2_repaired: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, cell area 84042.4 um2, utilization 66.4%
  final: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, cell area 84042.4 um2, utilization 66.4%

against +5.5 ps and +9.9 ps in the clean run, whose ECO stage needed three repairing
passes. The GDS and the three views followed by 22:10.

Sign-off and the project's checks
---------------------------------

The steps of ``make signoff`` (``scripts/signoff.sh``) were run one by one on this
build, with the same commands, rather than as one run from empty folders. The lane's
build was the one signed off at 1aa50d8, which its stamps kept. The latency, rate,
loops and four-state scripts passed at 35d7ee6, and the lane's sign-off, at 2 cores
beside the top's ECO stage, gave again::

  SIGNOFF PASS oleron_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure of ``runs/signoff.csv`` unchanged. From 22:10 the rest ran at
35d7ee6::

  pass  scan-lane (35 s)
  pass  top-build (0 s)
  pass  flat-timing (613 s)
  pass  scan-top (287 s)
  pass  figures (20 s)
  FAIL  handoff (265 s)
  pass  top-signoff (6045 s)

  SIGNOFF PASS oleron_vpu: 30 passed; not applicable: frozen, antenna, faults, record

The hand-off stopped at the top's first SDC::

  port budget without a reference pin in 'set_input_delay 0.0000 -clock [get_clocks {}] -add_delay [get_ports {}]'

Its check wants every port delay to count from a register's clock pin, and the new
SDC gives ``rst_n``'s zero input delay on the ideal clock on purpose. The check now
allows that one delay on ``rst_n``, and exactly one at the top (f9e6b44). A copy of
the func SDC with a second such delay, on ``cmpl_ready``, still stops it.
``make handoff`` then passed, with the top's func SDC at SS giving setup +8.74 ps
and hold +26.50 ps, as the mode SDC does.

==============================  ==================  ==================
figure                          clean run, 99c93a7  this layout
==============================  ==================  ==================
top setup at SS                 +5.5 ps             +8.7 ps
top hold at FF                  +9.9 ps             +10.0 ps
flat setup at SS, func          +5.5 ps             +8.7 ps
flat hold at FF, func           +2.7 ps             +3.5 ps
port skew at SS                 42.7 ps             40.1 ps
IR drop, VDD and VSS            1.16%, 1.38%        1.16%, 1.38%
top power at TT                 436.8 mW            437.1 mW
SLVT, whole design              6.8%                6.7%
scan flops                      38,031              38,032
==============================  ==================  ==================

The worst setup path at SS now runs from ``u_sequencer.result_head[1][1]`` to
``pipe_order_head[1][0]`` and the worst hold path at FF between two
``u_sequencer.entry_value`` registers on the scan path. Every slew and capacitance
limit is met with no pin over. The smallest flat margin is the hold at FF from
``u_lane7/u_store.st_data[21]`` into the top's ``st_data[245]`` register. Chain 1 now
holds 2,378 flops and does not invert (2,377 flops, inverted, in the clean run).

Release runs
~~~~~~~~~~~~

Beside the sign-off runs, each level also ran ``--release`` in a folder of its own
(``-j 2`` for the lane and ``-j 4`` for the top, from 22:11)::

  signoff run signoff/oleron_lane.toml --release -j 2 --out build/signoff_release/oleron_lane
  SIGNOFF PASS oleron_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ended at 00:41, its 265 DRC windows having taken most of its 6,675 s past
routing, with its record check comparing 17 figures to ``runs/signoff.csv``::

  signoff run signoff/oleron_vpu.toml --release -j 4 -D top_dir=build/flowtop/top --out build/signoff_release/oleron_vpu
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS oleron_vpu: 31 passed; not applicable: frozen, antenna, faults
