Sign-off after the store and arbiter changes
============================================

The store completion rule (1a6ddc4) and the arbiter's first-group class and asked-for
wait (0876d09) change the top's RTL only, so the top was laid out again from its
synthesis with ``make top-gds top-views``. The lane's RTL, constraints and flow are
unchanged, and its build is the clean run's, which its stamps kept. The stages ran
at 8 flow threads, and the detailed route and ECO passes at 14 (``TOP_ROUTE_THREADS``,
915f3ce), beside function checks and the lane's sign-off runs of this work until the
detailed route.

Top
---

The first run, on the RTL of 1a6ddc4, was stopped in its clock tree stage when the
wait rule of 0876d09 was added, and a second run started from synthesis at 02:37.
Synthesis gave 49,650.8 um2 of the top's own cells (2.60% sequential), against
49,664 um2 for release 1.1. The placement put the 1,632 lane repeaters in the strip
and raised 1,304 cells from below it (1,165 for release 1.1). The clock tree stage
ended at 03:26::

  cts_before_repair: setup WNS -57.5 ps, TNS -9501.4 ps, hold WNS -145.5 ps, TNS -38667.2 ps, cell area 83827.9 um2, utilization 66.3%
  cts: setup WNS 25.7 ps, TNS 0.0 ps, hold WNS 6.2 ps, TNS 0.0 ps, cell area 83975.3 um2, utilization 66.4%

after 1,435 hold buffers (644 for release 1.1). Global route followed at 03:33::

  global route: 192 of 1632 column nets leave their column
  global_route: setup WNS -48.7 ps, TNS -14089.7 ps, hold WNS -6.8 ps, TNS -16.5 ps, cell area 83975.3 um2, utilization 66.4%
  global_route: 128 pins over their slew or capacitance limit

with a wire overflow of 289. Its make was restarted at the start of detailed route, so
that the route took the new thread count (the stamps kept every stage before it). The
route took 52 minutes at 14 threads and ended with no violation. On its extraction
the ECO stage's first pass read::

  eco_1_before: setup WNS -12.0 ps, TNS -232.5 ps, hold WNS -11.8 ps, TNS -76.6 ps, cell area 83975.3 um2, utilization 66.4%
  eco: 42 nets over the slew limit, 18 of them column nets

=====================  ====================  ===================
figure                 release 1.1, 35d7ee6  this layout
=====================  ====================  ===================
tree, setup and hold   +22.7, +7.3 ps        +25.7, +6.2 ps
routed estimate setup  -85.9 ps              -48.7 ps
routed estimate TNS    -47,593.8 ps          -14,089.7 ps
routed estimate hold   -6.9 ps               -6.8 ps
wire overflow          216                   289
extracted route setup  -26.0 ps              -12.0 ps
extracted route TNS    -414.6 ps             -232.5 ps
extracted route hold   -28.9 ps              -11.8 ps
detailed route         67 min, 8 threads     52 min, 14 threads
=====================  ====================  ===================

ECO stage
~~~~~~~~~

The ECO stage ran at 14 threads from 04:28, and its fourth pass found nothing to
repair at 07:15:

====  ====================================================  =========================
pass  repair on the extraction before it                    detailed route
====  ====================================================  =========================
1     -12.0 ps setup, -11.8 ps hold; 42 slew nets (18       1,193 nets, 44.8 min;
      column nets), 10 drivers and 9 inverters sized, 11    no violation
      nets split, 336 hold buffers; 564 cells new or
      resized
2     -5.9 ps, +8.0 ps; 8 slew nets, 7 drivers sized, 3     204 nets, 41.2 min;
      nets split; 90 cells new or resized                   no violation
3     +6.5 ps, +10.0 ps; 1 slew net, 1 driver sized; 3      4 nets, 41.0 min;
      cells new or resized                                  no violation
4     +8.3 ps, +10.0 ps; no slew net: nothing to repair     (none)
====  ====================================================  =========================

Each pass's detailed route covers the whole top, so the one slew net of pass 3 cost
41 minutes. The threshold-voltage round swapped no cell, and the final stage read::

  final: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, cell area 84031.5 um2, utilization 66.4%

against +8.7 ps and +10.0 ps for release 1.1. The GDS and the three views followed by
07:31.

Sign-off
--------

``signoff run signoff/oleron_vpu.toml -j 10 --record -D top_dir=build/flowtop/top``
started at 07:35 on this build, beside ``make flat-timing``, ``make scan-top`` and
``make figures``, which passed::

  flat func  slow    setup WNS      8.3 ps TNS       0.0 ps  hold WNS    14.4 ps TNS      0.0 ps  unannotated 0  unloaded 3512  PASS
  flat func  fast    setup WNS    320.6 ps TNS       0.0 ps  hold WNS     2.6 ps TNS      0.0 ps  unannotated 0  unloaded 3512  PASS
  all 38045 scan flops are on the chains
  PASS  whole design: SLVT 15663 of 231269 cells, 6.8% (at most 32%)

Flat hold at FF is 2.6 ps, against 3.5 ps for release 1.1. The shift mode passed at
every corner, and every one of the 16 chains (2,377 to 2,379 flops) gave its pattern
back after exactly its traced length. The sign-off run ended at 08:58 with::

  fail port_skew/func/SS/clk: 0.063505 ns (at most 0.0625), ld_data_q[2]$_DFF_P_/CLK at 0.8664, mean 0.8029; 21 of 899 port registers over
  SIGNOFF FAIL oleron_vpu (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

Every other check passed: setup +8.3 ps at SS (``u_sequencer.result_head[0][0]`` to
``u_scoreboard.war_arith[0][3]``), hold +10.0 ps at FF, IR drop 1.16% on VDD and
1.38% on VSS, clock slew 27.2 ps at TT, 24 of 24 gate-level runs, DRC, LVS and
routing. Port skew at TT and FF is 55.4 and 50.3 ps, and release 1.1 gave 40.1 ps at
SS. The port registers' mean arrival rose from 785.4 to 802.9 ps at SS, and the
latest, ``ld_data_q[2]``, stands 63.5 ps after it. Its cause was not traced in this
work. The run's figures are in ``runs/signoff.csv`` (``--record``). The hand-off, the
clock table of the integration notes and a ``make signoff`` run from a clean
checkout were not made on this layout.
