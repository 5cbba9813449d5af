Lane sign-off
=============

We ran sign-off on the lane's final database, GDS and synthesized netlist from the
routing record, whose detailed route was stopped after two passes:

  signoff run signoff/oleron_lane.toml -j 6 --out build/lanepnr/signoff --only lock,design,size,
    equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
    parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,record

The bench group (bench, coverage, mutants, gatesim) belongs to the RTL and the testbench
and was left out, as were drc (the GDS holds the unfinished route), rebuilt, levels and
faults. The run took about 5 minutes:

  SIGNOFF FAIL oleron_lane (not signed off): 16 passed; failed: routing, ir, lvs, slack,
  clocks, electrical, record; not applicable: antenna, goals

Passed: lock, design, size (17,799 of 56,000 cells), structure, equiv, rtl, crossings,
placement, macros, grid, parasitics, corners, sdc, constrained, exceptions and power
(52.8 mW).

Failures
--------

================  ===========================================================  ===================================
check             the tool's figure                                            cause
================  ===========================================================  ===================================
routing           ``rules/Lef58EolKeepOut/M2: 657`` and 25 more rules          detailed route stopped after 2 passes
lvs               ``shorts: 109 shorts``                                       the same unfinished route
slack             ``hold/func/FF: -0.002682 ns``, ``cmd_bank_raddr[0] to       one port path, +0.2 ps at the flow's
                  bank_raddr_e1[0]``, 1 of 9,615 endpoints                     last hold repair
electrical        ``slew/func/SS: 123 pins over; worst _20065_/B1 0.7649 ns``  hold buffers after ``repair_design``
electrical        ``port_buffers: 51 ports meet logic with no buffer``         no port buffering in the flow
clocks            ``slew/func/TT: 125.79 ps (at most 60)``, 25 of 4,203 pins   not diagnosed
clocks            ``port_skew/func/SS/clk: 0.074935 ns (at most 0.0625)``,     gated branches about 95 ps ahead of
                  3 of 579 port registers                                      the register tree
ir                ``drop/VDD: 0.86143 % (at most 0.5)`` at ``u_bank7``,        banks fed only by the 5.4 um M5
                  VSS 0.81%                                                    straps
record            ``runs/signoff.csv has no row for oleron_lane``              no clean run to record yet
================  ===========================================================  ===================================

Setup passed with +90.0 ps at SS in both modes, which matches the flow's own extracted
figure (+90.0 ps). Hold at FF read -2.7 ps on one input port path against +1.0 ps in
the flow.

Next fixes
----------

None of these was fixed or rerun today. Each stands in ``signoff/pending``.

* Routing and LVS: route with the full 64 passes (``make lane-final`` without the
  override).
* Slew: run ``repair_design`` again after the hold repair at global route, so that the
  hold cells' loads are buffered before the incremental route.
* Port buffers: ``buffer_ports`` at the clock tree stage, ahead of repair.
* IR drop: a denser M5 strap pitch over the macro band in the banks' grid, since both
  worst points are at the middle of the banks' pin edges.
* Port skew and the hold miss: balance the register tree against the gated branches,
  and give port inputs the same 10 ps hold margin as the rest.

Second whole run
----------------

The second run is on the lane of commit 3db42d2 with the ECO stage of this commit: the
full clean route, M5 straps at 1.35 um over the banks, output port buffers, a bank
clock buffer per bank and hold repair after the last slew repair. The ECO stage found
no hold miss and so routed nothing. The whole run took about 7.5 minutes on 8 threads:

  signoff run signoff/oleron_lane.toml -j 8 --out build/signoff-lane2
  SIGNOFF FAIL oleron_lane (not signed off): 20 passed; failed: routing, ir, drc, lvs,
  slack, clocks, electrical; open: record

Every failure but one was a stale row of ``signoff/pending`` ("nothing fails under the
pending row ... remove the row"): routing, DRC, LVS, hold, clock slew, port skew, port
buffers and IR drop now pass. The one real miss is slew:

  fail slew/func/SS: 26 pins over; worst _20193_/A2 0.6405 ns (at most 0.32)

All 26 pins are inputs of the bank write-data selects on nets that a ``BUFx2`` from the
placement repair drives across the bank row. The routed estimate at global route read
them under the limit after two slew repairs, but the extracted route reads up to twice
the estimate. An ECO with slew repair on the extracted route (4 cells, 8 nets) stopped
the detailed router in every attempt with ``DRT-1231`` on the scan-enable pin of
``u_load.g_half[0].stored[4]``, even after the wires of all 83 nets within 1 um of that
cell were taken up, so the ECO now repairs hold only. The next step is to repair those
nets at global route with a wire length limit, so that the estimate no longer matters.

====================  =====================  =====================  ===============
figure                first run (2 passes)   second run             limit
====================  =====================  =====================  ===============
router markers        2,202                  0                      0
LVS shorts            109                    0                      0
DRC                   not run                0 (21,358 stock)       stock only
setup, SS             +90.0 ps               +138.0 ps              0
hold, FF              -2.7 ps                +1.5 ps                0
clock-pin slew, TT    126 ps                 24.7 ps                60 ps
port skew             75 ps                  32.5 ps                62.5 ps
slew, SS              123 pins (765 ps)      26 pins (640 ps)       320 ps
ports without buffer  51                     0                      0
IR drop, VDD          0.86%                  0.34% (2.35 mV)        0.5%
power                 52.8 mW                52.9 mW
====================  =====================  =====================  ===============

Other figures of the second run: 24,681 placed cells (17,799 logic cells, 4,203
registers), cell area 3,951.5 µm² and 62.4% utilization with the macros, clock latency
276 ps at SS with 66 ps of skew, coverage 100% of lines and branches, mutants 96.7% of
all and 80% of control, wire length 245,658 µm. Hold at FF is +1.5 ps, under the 4 to
6 ps that flat timing at the top is known to take away, so flat timing may still show
a miss inside the lanes.

The project's own checks on the final lane netlist and database:

  pass chain 0: 2101 flops, 2167 bits back after exactly 2101 cycles, inverted
  pass chain 1: 2102 flops, 2166 bits back after exactly 2102 cycles
  PASS  lane (build/flow/lane/final.odb): SLVT 1758 of 24681 cells, 7.1% (at most 32%)

``make test-scan`` saw each of its three mutants fail. The floorplan check
(``tests/floorplan/check.tcl``) passed its macro, keep-out and pin items on the final
database and then stopped at its routing-layer item (``invalid command name
odb::getWireShapes``), which it reads only on a placed database, so that item was not
checked on the routed lane.

With the stale rows taken out of ``signoff/pending``, a third whole run on the same
database recorded the lane's figures in ``runs/signoff.csv``:

  signoff run signoff/oleron_lane.toml -j 8 --record --out build/signoff-lane3
  SIGNOFF OPEN oleron_lane (not signed off): 26 passed; open: electrical


Third pass: slew repaired last, hold by threshold-voltage swaps
---------------------------------------------------------------

The lane flow changed in two places (commit 7d5afdf and the commit that records this
run):

- Global route ends with one more ``repair_design`` after the last hold repair. The
  write-data select that read 640 ps in sign-off was loaded by hold buffers placed after
  the last slew repair; the routed estimate gave it 636 ps, so the estimate was right and
  the order was wrong. The last repair fixed 8 nets with 15 buffers.
- The ECO on the extracted route repairs hold first by threshold-voltage swaps (SL to L to
  R, same footprint and pins), so nothing is routed again. The extracted route read hold
  -0.1 ps (at ``u_bank7.u_macro/waddr_in[2]``) against +8.3 ps on the routed estimate; 9
  swaps took every endpoint to at least 8 ps, the margin that flat timing at the top is
  known to take away. An incremental route of seven hold buffers had stopped on pins that
  the ECO had not touched (``DRT-1231`` on ``u_load.g_half[0].stored[4]/SE``, then on
  ``u_fma_results.g_half[5].stored[19]/SE``), in every attempt. A first version of the
  swap walked the path from the wrong end and swapped clock-tree buffers (hold -0.07 ps at
  SS in a sign-off run on that database); the swap now takes only the data part of each
  path, from the endpoint back to the startpoint, and no clock buffer changes flavour.

The route itself did not change (global route, 44-minute detailed route, 0 markers).

  signoff run signoff/oleron_lane.toml -j 5 --record --out build/signoff-lane6
  SIGNOFF PASS oleron_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================  =====================  ===============
figure                third pass             limit
====================  =====================  ===============
setup, SS             +142.8 ps              0
hold (worst corner)   +7.6 ps                0
slew, cap, fanout     no pin over            Liberty's
clock-pin slew, TT    26.7 ps                60 ps
port skew             33.6 ps                62.5 ps
clock latency, skew   276 ps, 67.9 ps
DRC                   0 (21,189 stock)       stock only
IR drop               0.34% VDD, 0.29% VSS   0.5%
power                 52.9 mW
====================  =====================  ===============

The final lane's scan chains shift through (``make scan-lane``: 2,101 and 2,102 flops,
pass) and its SLVT share is 7.1% (``make figures-lane``: 1,758 of 24,696 cells).
