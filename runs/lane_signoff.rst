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
