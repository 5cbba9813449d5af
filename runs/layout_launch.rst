Layout after the launch reads
=============================

The launch reads (6e42827, 1615c88, 5c5f94e) and the port registers' clock step
(ce3af73) change the top's RTL and its clock tree stage, so the top was laid out again
from its synthesis with ``make top-gds top-views``. The lane's RTL, constraints and
flow are unchanged, and its build is the clean run's, which its stamps kept. The
stages ran at 8 flow threads and the detailed route at 14 (``TOP_ROUTE_THREADS``),
beside the function checks and the lane's sign-off.

Port registers' clock
---------------------

The top's layout of 0876d09 failed sign-off on port skew at SS, 63.5 ps against
62.5 ps, with ``ld_data_q[2]`` latest. We measured each port register's clock arrival
at one corner a session against the mean over every register of the top, as the
sign-off does, on the layout's own databases:

==========================  ==================  ======================  =============
layout                      tree (estimate)     route (extracted)       final
==========================  ==================  ======================  =============
0876d09                     44.5 ps             60.8 ps                 64.4 ps
release 1.1                 44.6 ps             36.9 ps                 40.4 ps
==========================  ==================  ======================  =============

(our measure, without derates; the sign-off read 63.5 ps on the same final database).
The spread was made by the tree builder and grown by the route, and no ECO pass or hold
repair touched a clock net. ``clock_tree_synthesis -repair_clock_nets`` puts a
long-wire repeater in front of the leaf buffers at either end of the north strip
(``wire14057`` and ``wire14058`` on 0876d09), so the port registers there have eight
buffers in their clock path against seven for the rest, and the tree is not balanced
again afterwards. Release 1.1 had the same tree, and its route happened to shorten
those wires.

``flow/top/port_clock.tcl`` now runs in the clock tree stage after the lanes' branch.
It groups the port registers by leaf buffer and tries each leaf that stands more than
``TOP_PORT_CLOCK_WINDOW`` (25 ps) from the mean with one stage less, on its driver's
input net or with its driver moved one level up. It keeps the move that brings the
leaf closest to the mean, takes no other port leaf further out, and keeps the slew
under the worst at those buffers. Applied to the clock tree database of 0876d09, it
took the estimate from 44.5 to 23.8 ps at SS (27.3 ps at TT, 29.4 ps at FF). In this
layout it moved three buffers::

  port clock: 900 port registers on 118 leaf buffers, mean arrival 931.1 ps, slew at most 85.7 ps
  port clock: 3 buffers moved, port registers at most 29.5 ps from the mean

Top
---

A first run on 6e42827 read, at its clock tree stage::

  cts_before_repair: setup WNS -113.1 ps, TNS -35071.2 ps, hold WNS -122.9 ps, TNS -32665.6 ps

against -57.5 ps and -9,501 ps for 0876d09. The launch marks had put the request and
write-grant paths into the read priority, ahead of the grants (``result_head`` through
the write grant, the marks, the read order and the grants into ``launch_group``). That
run made no repair step in 50 minutes and was stopped. 1615c88 and 5c5f94e rewrote the
marks from registered state and the RAW compare, with the same rates on every loop
measured. On the top's netlist with no wire delay, the worst path into
``launch_group`` then arrived at 954.7 ps, against 1,003.8 ps for 6e42827 and 950.5 ps
for 0876d09.

The second run, on 5c5f94e, started from synthesis at 17:51. Synthesis gave
49,716.2 um2 of the top's own cells, against 49,650.8 um2 for 0876d09. The placement
put the 1,632 lane repeaters in the strip and raised 1,198 cells from below it. The
clock tree stage read::

  cts_before_repair: setup WNS -85.2 ps, TNS -25318.8 ps, hold WNS -114.3 ps, TNS -30775.6 ps
  cts: setup WNS 23.1 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps, cell area 84051.4 um2, utilization 66.5%

after 1,298 hold buffers. Global route followed::

  global route: 207 of 1632 column nets leave their column
  global_route: setup WNS -62.3 ps, TNS -23662.8 ps, hold WNS -3.7 ps, TNS -10.8 ps, cell area 84051.4 um2, utilization 66.5%
  global_route: 120 pins over their slew or capacitance limit

with a wire overflow of 231. Detailed route started at 19:00, beside a CI run, and
took 51 minutes at 14 threads with no violation left. Its extraction read much worse
than the global route's estimate, the reverse of the layout of 0876d09::

  eco_1_before: setup WNS -83.4 ps, TNS -33810.7 ps, hold WNS -15.5 ps, TNS -52.2 ps, cell area 84051.4 um2, utilization 66.5%
  eco: 32 nets over the slew limit, 8 of them column nets

The worst endpoints are the in-flight table's entry fields (``entry_value``,
``entry_tag``), from the scoreboard's ``head`` through the slot-free logic, which we
did not trace further. The ECO stage's first pass repaired it on that extraction::

  eco_1_repaired: setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, cell area 84099.3 um2, utilization 66.5%
  eco: 713 cells new or resized

with 352 hold buffers, and its detailed route of 1,553 nets started at 20:04. The
rest of the ECO stage, the final stage, the GDS and views, and every check on this
layout had not run when this record was written.

=====================  ====================  ===================
figure                 0876d09               this layout
=====================  ====================  ===================
tree, setup and hold   +25.7, +6.2 ps        +23.1, +8.9 ps
hold buffers           1,435                 1,298
routed estimate setup  -48.7 ps              -62.3 ps
routed estimate TNS    -14,089.7 ps          -23,662.8 ps
routed estimate hold   -6.8 ps               -3.7 ps
wire overflow          289                   231
extracted route setup  -12.0 ps              -83.4 ps
extracted route TNS    -232.5 ps             -33,810.7 ps
extracted route hold   -11.8 ps              -15.5 ps
detailed route         52 min, 14 threads    51 min, 14 threads
=====================  ====================  ===================
