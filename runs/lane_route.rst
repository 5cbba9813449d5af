Lane routing
============

``make lane-gds lane-views`` takes the lane from the clock tree to the final database,
the GDS and the top's views. Global route runs on M2 to M6 with a 0.25 adjustment on
every layer (``flow/lane/global_route.tcl``), then repairs slew, setup and hold on its
own parasitics and routes the moved nets again. Detailed route, fill and the final
database follow in their own stages.

Global route
------------

The first global route, on the clock tree with 8,450 ``BUFx2`` hold buffers, was still
removing overflow after two rounds of extra iterations and was stopped (see the clock
tree record). A short trial on the database with HB hold cells, five congestion
iterations and ``-allow_congestion``, left 50 overflowed edges, all in the banks' pin
channels and the strip under the macro row:

  violation type: Horizontal congestion
  comment: capacity:6 usage:7 overflow:1
  bbox = (69.5400, 17.1000) - (70.1100, 17.6700)

The full run needed about 6.5 minutes of extra iterations and ended with no overflow:

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              195982         97637           49.82%             0 /  0 /  0
  M3              270770        136563           50.44%             0 /  0 /  0
  M4              211223         71033           33.63%             0 /  0 /  0
  M5              221765         60721           27.38%             0 /  0 /  0
  M6              160303         47865           29.86%             0 /  0 /  0
  Total          1060043        413819           39.04%             0 /  0 /  0

Setup lost 175 ps against the placement estimate. The worst paths end at the banks'
write data, where hold buffers from the clock tree stage (``HB4xp67``) sit inside the
write-data select and a ``BUFx2`` drives 53 fF:

  global_route_before_repair: setup WNS 54.5 ps, TNS 0.0 ps, hold WNS -3.0 ps, ...
  [INFO RSZ-0034] Found 109 slew violations.
  [INFO RSZ-0038] Inserted 219 buffers in 109 nets.
  [INFO RSZ-0046] Found 138 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 129 hold buffers.
  global_route: setup WNS 113.8 ps, TNS 0.0 ps, hold WNS 0.2 ps, TNS 0.0 ps, cell area 5821.5 um2

The repair left 81 pins over the 320 ps slew limit (down from 662 before it), the worst
at 735 ps on ``B1`` inputs of the write-data selects. The hold buffers of the same
repair load those nets after ``repair_design`` has run.

Detailed route
--------------

Detailed route with the stock 64 iterations was slow on this lane. Pin access took
1.2 minutes, and the first pass 11 minutes on 6 threads, after which 11,277 markers
were left:

  [INFO DRT-0267] cpu time = 01:03:09, elapsed time = 00:10:59, memory = 8620.19 (MB), peak = 9731.93 (MB)
  [INFO DRT-0199]   Number of violations = 11277.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 40% with 8586 violations.
      elapsed time = 00:05:47, memory = 10207.70 (MB).

At about 14 minutes a pass the run could not end in the time we had, so we stopped it
and routed with ``LANE_ROUTE_ITERATIONS=1`` on the make command line (the setting
stays 64 in ``flow/lane/config.mk``, and the stamp holds the value, so a plain
``make lane-final`` routes again in full). The database, GDS and views below are
therefore not clean-routed.

After the two passes 2,202 markers were left:

  [INFO DRT-0199]   Number of violations = 11277.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 2202.

Fill, final database and views
------------------------------

The first fill stopped with ``[ERROR DPL-0050] No fillers found for SLVTN``, because the
rows hold LVT, SLVT and RVT cells. The fill list now has ``FILLER`` and ``FILLERxp5`` of
all three, and 109,610 fillers were placed. Decaps are left out, because they would go
in after routing. The final stage writes ``final.odb`` and ``final.def`` before
extraction, then the netlist, the abstract LEF and one SPEF (the kit has one set of
rules), and times the lane with that SPEF read for each corner:

  final: setup WNS 90.0 ps, TNS 0.0 ps, hold WNS 1.0 ps, TNS 0.0 ps, cell area 5821.5 um2, utilization 61.6%

The GDS is streamed by ``flow/common/stream.py`` with the platform's layer map, the LEFs
by absolute path and the cells kept as instances. The banks have no layout and are
allowed to stay empty (``fakeregfile_.*``):

  [WARNING] fakeregfile_64x64 has no layout and stays an empty cell
  stream: build/flow/lane/final.gds, 128 cells, 0 errors

The Liberty views were written in one session a corner, from
``flow/lane/oleron_lane.views.sdc``, which has the clock alone and no driving cell.

============================  ===========  ========  ==========  ========  =============
stage                         setup WNS    TNS       hold WNS    overflow  area (util)
============================  ===========  ========  ==========  ========  =============
global route, before repair   +54.5 ps     0         -3.0 ps     0         5,754.9 um2
global route, after repair    +113.8 ps    0         +0.2 ps     0         5,821.5 um2 (61.6%)
final, extracted              +90.0 ps     0         +1.0 ps     0         5,821.5 um2 (61.6%)
============================  ===========  ========  ==========  ========  =============

``runs/lane_route.png`` shows the routed lane (cells grey, M5 blue, M6 red).

Not done: a full detailed route, and the slew fix (``repair_design`` after the hold
repair at global route). Both need the global route and detailed route stages again,
about 30 minutes on 6 threads.

Full detailed route
-------------------

The second global route used per-layer adjustments (M2 0.5, M3 0.4, M4 0.2, M5 and M6
0.15) in place of a flat 0.25, to keep the pin-access layers light, and a second slew
repair on the repaired routes. The first repair had left 121 pins over the slew limit,
worst a ``BUFx2`` from placement driving seven write-data selects (722 ps). After the
second repair the routed estimate showed no slew violation, at setup +191.1 ps and hold
-6.1 ps (one endpoint). The detailed route then ended clean after five passes in 38
minutes on 8 threads:

  [INFO DRT-0199]   Number of violations = 9562.
  [INFO DRT-0199]   Number of violations = 1803.
  [INFO DRT-0199]   Number of violations = 1286.
  [INFO DRT-0199]   Number of violations = 64.
  [INFO DRT-0199]   Number of violations = 0.

=======================  ==============  ==============  ===============
pass                     markers (flat   markers (per-   time, 8 threads
                         0.25)           layer)
=======================  ==============  ==============  ===============
first                    11,277          9,562           8.5 min
second                   2,202           1,803           13.4 min
third                    not run         1,286           9.8 min
fourth, fifth            not run         64, 0           6 min
=======================  ==============  ==============  ===============

The flat-adjustment column is from the earlier run on 6 threads, with another
placement, so it shows the order of size only. The extracted final database read
setup +226.8 ps and hold -8.6 ps at FF (7 bank write-data and ``pop_select`` endpoints,
-50.9 ps in all).

ECO on the routed database
--------------------------

A first ECO stage extracted parasitics, repaired hold with a 10 ps margin (135 hold
buffers, 70 output port buffers) and routed the 413 touched nets again. The detailed
router crashed after its first pass, with ``checkConnectivity break`` on nets that the
ECO had not touched and ``bp.y() >= ep.y()`` on zero-length segments. Extraction drops
the router's patches from the database in memory, and the same session had extracted
before it routed. Extraction now runs in a session of its own
(``flow/lane/extract.tcl``) that writes ``route.spef``, and the ECO session only reads it.
The output port buffers moved to the placement stage, and the global route stage now
repairs hold once more after its last slew repair, with a 15 ps margin, so that the ECO
has little left to do.


Route with the banks' denser straps
-----------------------------------

With M5 straps at 1.35 um over the banks, the global route left nine edges one track
over (three on M3, six on M5) in the pin channel between banks 4 and 5, whether or not
the banks' straps reached over their edges. The stage now allows that congestion and
leaves it to the detailed router, which ended clean after seven passes in 44 minutes
(11,348, 1,879, 1,440, 76, 5, 5 and 0 markers). The global route read setup +127.3 ps
and hold +8.3 ps after 750 hold buffers, and the extracted final database setup
+138.0 ps and hold +1.5 ps, so the ECO stage found no hold miss and routed nothing.
