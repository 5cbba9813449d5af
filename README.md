# Oleron-VPU

Oleron-VPU is the vector unit of one core of an HPC vector processor: eight lanes in
lockstep under a top that holds the instruction queue, the sequencer, the element-group
scoreboard and the bank arbiter. It executes 32 vector registers of 256 FP32 or INT32
elements, with an FP32 FMA pipe and an integer pipe in every lane, chained at element-group
granularity, and streams loads and stores on credited 256-bit links. It is implemented on
ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C). Each lane partition (`oleron_lane`) holds its
slice of the register file in eight two-port `fakeregfile_64x64` macros and is hardened once
and placed eight times under the top (`oleron_vpu`), 64 macros in all.

![Routed lane](runs/lane_route.png)

The routed lane (120.042 x 82.350 um, M5 blue, M6 red): the eight register-file macros
stand in facing pairs along the south edge, under denser M5 straps than the logic above.

## Targets and results

Figures come from the run named in the last column, at the commit given there. The design
is **not signed off**: the lane is, the top is not yet. The RTL is frozen, with both
outlines (Oleron-VPU specification, RTL freeze and outlines). The lane's whole sign-off
run gives **SIGNOFF PASS** (28 checks with the present `signoff`; figures recorded in
runs/signoff.csv), again on a rebuild from empty folders with every figure equal. The
top's fourth build (runs/top_fourth_pass.rst), from empty folders, has its supply straps
in the grid stage, routes by CUGR and reaches GDS through three ECO rounds on extracted
parasitics; its whole sign-off run meets setup (+5.6 ps) and hold (+6.3 ps) in both
modes at every corner, static IR drop (1.38%), routing with no violation, the `rtl`
check, LVS and DRC, and leaves slew and port skew (81.4 ps at two registers) open. The
top's lane command nets reach the lane input pins with slews up to 1.9 ns, which neither
the lane's view nor the top's SDC limited, so the run counted 19 slew pins; the SDC now
holds every pin to 320 ps, and the electrical check then counts 1,552, which the fourth
build was not placed and repaired against. Flat timing misses setup by 130.3 ps on
those nets. Every open item stands in signoff/pending with its figure.
Rows that name the first and third routed tops are kept where the fourth build has no
figure of its own.

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| lane verdict, whole `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 with `signoff` 1.6d on the lane rebuilt at 19268bc, and again on the lane rebuilt from empty folders at 27d2a0e, every figure equal | met | runs/lane_signoff.rst (third pass), d399d31; runs/top_fourth_pass.rst |
| lane setup at SS, extracted, both modes | 1.25 ns | WNS +142.8 ps | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane hold at FF, TT and SS | no negative slack | +7.6 ps (8 ps kept for flat timing) | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane slew, capacitance, fanout | Liberty's limits | no pin over | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane clock-pin slew at TT | 60 ps | 26.7 ps | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane port registers from the mean arrival | 62.5 ps | 33.6 ps | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane routing, DRC, LVS | no marker, no error beyond a stock block's | 0 markers, 0 DRC (21,189 stock), LVS clean | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane static IR drop | 0.5% per rail | 0.34% VDD, 0.29% VSS, 52.9 mW | met | runs/lane_signoff.rst (third pass), d399d31 |
| lane scan shift, both chains | pattern back after the traced length | 2,101 and 2,102 flops, pass | met | tests/scan on the final netlist, d399d31 |
| top clock tree, placement parasitics | no negative slack | setup +22.2 ps, hold +7.2 ps (1,194 hold buffers); lanes' pins led by 159.5 ps at FF | interim | runs/top_cts.rst, 217a5ad |
| top global route, routed estimate | no negative slack, no slew miss | setup -4.7 ps, hold -9.4 ps, 2 slew pins | open | runs/top_cts.rst, 217a5ad |
| top clock tree, second build | lane clock pins led by 150 ps at FF, no wire over a lane | lead 150.3 ps at FF on the placement estimate (17 delay buffers, 53 branch buffers); before repair setup -95.7 ps, hold -117.3 ps; setup +20.2 ps after repair | interim | runs/top_second_pass.rst, 4e4fc0f |
| top clock tree, third build | lane clock pins led by 150 ps at FF, no negative slack | lead 161.6 ps at FF; setup +22.1 ps, hold +3.8 ps on the placement estimate (1,399 hold buffers) | interim | runs/top_third_pass.rst, d41e7f5 |
| top detailed route, third build, extracted before the ECO | no negative slack | setup -16.1 ps (SS), hold -19.8 ps (FF); 0 router violations | interim | runs/top_third_pass.rst, 6603590 |
| top ECO, third build, first round | no negative slack, no slew miss, no router violation | setup +12.3 ps, hold +5.7 ps before its reroute (618 slew misses repaired: 421 cells resized, 118 buffers, 37 hold buffers); its incremental route stalled at 262 violations; extracted setup +14.2 ps, hold -13.7 ps, 165 slew pins | interim | runs/top_third_pass.rst, 19268bc |
| top ECO, third build, second round | no negative slack, no slew miss, no router violation | 76 cells resized, 32 buffers, 12 hold buffers; whole top routed again: 1 violation (M6 short at lane 2's east edge) | open | runs/top_third_pass.rst, 19268bc |
| top ECO, third build, third round | no negative slack, no slew miss, no router violation | M7, M8 and M9 straps added after routing; 73 slew drivers sized to BUFx12f, then 7 cells resized and 13 buffers; whole top routed again: 1 violation (the same M6 short); extracted setup +7.8 ps, hold +1.3 ps | open | runs/top_third_eco3.rst, f5658aa |
| top clock tree, fourth build | lane clock pins led by 150 ps at FF, no negative slack | lead 161.8 ps at FF; setup +23.0 ps, hold +7.0 ps on the placement estimate (1,408 hold buffers) | interim | runs/top_fourth_pass.rst, 27d2a0e |
| top global and detailed route, fourth build | no overflow, no router violation | CUGR: 766 overflow by its own count, setup -45.4 ps, hold -42.3 ps, 507 slew pins on the routed estimate (FastRoute on the third build: -72.3, -30.2, 635); detailed route 0 violations in 31 minutes; extracted setup -0.9 ps, hold -90.1 ps | interim | runs/top_fourth_pass.rst, 27d2a0e |
| top ECO, fourth build, three rounds | no negative slack, no slew miss, no router violation | round 1: 336 slew drivers sized, 26 buffers, 180 hold buffers, whole top routed again (0 violations); round 2: 78 slew and 3 capacitance misses on its extraction, 66 drivers sized, 18 buffers, 14 hold buffers, whole top routed again (0 violations), setup -10.4 ps; round 3: 8 threshold-voltage swaps, no route; final setup +5.6 ps, hold +6.3 ps | interim | runs/top_fourth_pass.rst, cf5205b |
| top routing and GDS | no marker beyond a stock block's | fourth build routed to GDS with no router violation (the third build's M6 short is gone); DRC deck and LVS pass | met | runs/top_fourth_pass.rst, cf5205b |
| top verdict, whole `signoff run` | SIGNOFF PASS | fourth build: SIGNOFF FAIL, 27 checks pass; routing failed only on its pending row, which had nothing left under it (removed); open: clocks, electrical | open | runs/top_fourth_pass.rst, cf5205b |
| `make signoff`, every level and the project's checks | every step passes | 9 of 11 steps pass; top-signoff (SIGNOFF OPEN, 26 checks pass) and flat-timing fail; run on the third build's folders without redoing a stage | open | runs/top_third_pass.rst, 1e12ff6 |
| top setup and hold, extracted, both modes | no negative slack | setup +5.6 ps (SS), hold +6.3 ps (FF), with the lane views | met | runs/top_fourth_pass.rst, cf5205b |
| top `rtl` check, routed netlist against the RTL | every register's next state and every output equal | 6 of 6 comparisons pass | met | runs/top_fourth_pass.rst, cf5205b |
| top slew and capacitance | Liberty's limits, and 320 ps at every pin by the SDC | with the SDC's limit (ec8374c): 1,552 slew pins at SS, 1,358 at FF, worst 1,887 ps at `u_lane4/cmd_bank_raddr[46]`, nearly all lane input pins; without it (the whole run): 19 at SS, worst 450 ps; 1 capacitance pin (92.5 fF against 92.16) | open | runs/top_fourth_pass.rst, cf5205b and ec8374c |
| top port registers from the mean arrival | 62.5 ps | 81.4 ps at SS, 70.1 ps at FF, 2 of 898 port registers (worst `lane_reset_q[7]`) | open | runs/top_fourth_pass.rst, cf5205b |
| flat timing, every mode and corner | no negative slack, every loaded net annotated | every loaded net annotated; hold met (+1.6 ps at FF in func); setup -130.3 ps at SS in func (lane 4's `cmd_bank_raddr` inputs, 1,885 ps of slew at the pin) | open | `make flat-timing` on the fourth build, cf5205b |
| issue to operands at the pipe inputs | at most 4 cycles | 4 (model 4) | met | tests/latency, 4a041a0 |
| producer write to dependent read | at most 4 cycles | 3 (model 4), 2,557 chained reads | met | tests/latency, 4a041a0 |
| sustained chained workload | at least 95% | 98.0 at LSB_DEPTH 24; 98.2 at 8 | met | bench workload and tests/rate, 4a041a0 |
| cells per lane | planned 28,000 | 19,244 synthesized, 24,696 in the final lane | planned size corrected | runs/lane_signoff.rst (third pass), d399d31 |
| lane utilization | 54% at the floorplan | 53.9% | met | runs/lane_floorplan.rst |
| top outline | about 2:1, channels at most 12 um | 524 x 250 um, 2.10:1, 11.7 and 11.9 um | met | runs/top_floorplan.rst |
| SLVT share | at most 32% of cells | lane 7.1% (1,758 of 24,696), top 4.9% (1,512 of 30,845), whole design 6.8% (15,576 of 228,413), final databases | met | `make figures` on the lane of d399d31 and the fourth build, cf5205b |
| top scan shift, 16 chains | pattern back after the traced length | 2,376 to 2,378 flops a chain, each through one lane chain, pass | met | `make scan-top` on the fourth build, cf5205b |
| testbench, both levels | every run passes | 10 of 10 runs pass | met | `signoff --only bench`, 1810926 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.8% | met | `signoff --only coverage`, 1810926 |
| mutants | 85% of 30 and 70% of 20 | lane 96.7% and 80% (1810926); top 96.7% and 90% (29 of 30, 18 of 20; survivors 14, 93 and 112) | met, survivors listed | runs/function_mutants.rst; the top's whole run, runs/top_third_pass.rst, 19268bc |
| top static IR drop | 2.0% per rail | 1.38% (0.436 W) with the straps in the grid stage; third build 1.16% VDD and 1.38% VSS with the same straps added after routing, 2.25% and 2.74% without | met | runs/top_fourth_pass.rst, cf5205b; runs/top_third_eco3.rst, f5658aa |

Open items stand in signoff/pending with their figures, for the lane's whole run and for
the top, whose checks need a routed database. Known weaknesses found along the way: the
chain `vadd v2 = v4 + v9; vfmadd v21 = v2 * v10 + v10` sustains 94.1% on the RTL (it is
not the specified workload, which gives 98.0%); in shift mode the register-file macros
see random read and write enables, so the macro model's same-word check fires during
scan shift and the scan simulation runs with assertions off; the third build was
implemented against the lane views of the lane route before its last slew and hold
repairs (the fourth against the final views); repair on the top's routed estimate is slow (about 25 minutes for 536
misses; 35 minutes for 635 slew misses in the third build), because every repeater
reroutes its nets through the global router; and the lane's ECO script keeps its own copy
of the ECO procedures that the top's ECO takes from `flow/common/eco.tcl`, because any
edit to it would rebuild the signed-off lane; and the ECO rounds' `repair_design` sizes
the drivers of the nets that it creates on wire-load estimates (EST-0027), which left 89
slew pins on the third build and 4 of the fourth build's second-round misses. The top's SDC set no slew limit before the fourth build's sign-off, and the lane's
Liberty view gives its input pins none, so neither the flow's repair nor sign-off saw
the slew at the lane input pins: on the fourth build 1,532 of 2,768 are over 320 ps at
SS (worst 1,887 ps), the lanes having been closed with a `BUFx4` driving each input;
the lane command nets that reach all eight lanes are single buffered nets of up to
1,088 um, and this causes the flat setup miss. The SDC now sets the limit, and the next
build's placement repair is to buffer those nets. Each ECO round of the fourth build
routes the whole top again, which moves every wire, so the second round's route left
78 slew misses where the first round's extraction had none and its own route took
setup to -10.4 ps; a third round of threshold-voltage swaps, which moves no wire, then
met setup. In an OpenROAD session the global router takes up the wires of every net that
a swap touches, so that round applies its swaps to a second copy of the database. The
placed lane's abstract differs from the final one (its blockages start 1 um higher), so
the top is not begun before the lane is routed. `make signoff` has run once (9 steps
pass; the top's sign-off is OPEN and flat timing misses setup), but on the build folders
of the third build, whose stages it did not redo; the fourth build was made from empty
folders by the same `make` targets, step by step, and its sign-off and the project's
checks were run on it by hand, not through `make signoff`.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It builds the platform copy, runs `signoff` on both levels (lock, design, bench, coverage,
mutants),
takes the lane's flow through placement, checks the floorplan and scan targets, runs
`signoff --early` on the placed lane and on the top's netlist, and runs the latency, rate
and unit scripts. Other targets: `make lane-gds lane-views` (the lane to GDS and timing views),
`make top-gds`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels),
`make flat-timing`, `make scan-lane scan-top`, `make figures`, and `make signoff`, which
rebuilds every level to GDS and runs `signoff` and the project's own checks; it takes
hours and runs outside CI. flow/README.rst lists the stages.

Tools the project needs, all installed on the build machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform is taken
from the OpenROAD flow scripts' installation, and `make setup` writes a run-time copy
without the withdrawn `fakeregfile_128x64`.

## Documents

- doc/specification.rst: the design, its floorplan, clocking, reset and derived margins
- doc/interface.rst: ports, encodings and the lane command word, to verify from
- doc/control.rst: sequencing, scoreboard and arbitration
- doc/integration.rst: what chip integration needs
- doc/design_review.rst: the review findings and what covers them
- runs/: the run records and the table of runs
