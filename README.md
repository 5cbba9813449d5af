# Oleron-VPU

Oleron-VPU is the vector unit of one core of an HPC vector processor: eight lanes in
lockstep under a top that holds the instruction queue, the sequencer, the element-group
scoreboard and the bank arbiter. It executes 32 vector registers of 256 FP32 or INT32
elements, with an FP32 FMA pipe and an integer pipe in every lane, chained at element-group
granularity, and streams loads and stores on credited 256-bit links. It is implemented on
ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C). Each lane partition (`oleron_lane`) holds its
slice of the register file in eight two-port `fakeregfile_64x64` macros and is hardened once
and placed eight times under the top (`oleron_vpu`), 64 macros in all.

![Placed lane](runs/lane_place.png)

The placed lane (120 x 78 um): the eight register-file macros stand in facing pairs along
the south edge, and the M5 and M6 straps cross the whole lane.

## Targets and results

Figures come from the run named in the last column, at the commit given there. The design
is **not signed off**. Both levels are placed. The lane has a clock tree, a global route
without overflow and a first GDS, but its detailed route stopped after 2 of 64 passes, and
its first whole sign-off run failed on the items in signoff/pending. The top's clock tree,
route and GDS are open.

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| lane setup at SS, extracted, both modes | 1.25 ns | WNS +90.0 ps (signoff, unfinished route) | met on an unclean route | runs/lane_signoff.rst, 1f125f7 |
| lane hold at FF | no negative slack | -2.7 ps on one port path | open | runs/lane_signoff.rst, 1f125f7 |
| top placed timing at SS | 1.25 ns | WNS -38.3 ps (interim lane view) | open | runs/top_place.rst, 30d7db6 |
| issue to operands at the pipe inputs | at most 4 cycles | 4 (model 4) | met | tests/latency, 4a041a0 |
| producer write to dependent read | at most 4 cycles | 3 (model 4), 2,557 chained reads | met | tests/latency, 4a041a0 |
| sustained chained workload | at least 95% | 98.0 at LSB_DEPTH 24; 98.2 at 8 | met | bench workload and tests/rate, 4a041a0 |
| cells per lane | planned 28,000 | 19,015 synthesized at LSB_DEPTH 24 | planned size corrected | runs/lane_cells.rst |
| lane utilization | 54% at the floorplan | 53.9% | met | runs/lane_floorplan.rst |
| top outline | about 2:1, channels at most 12 um | 524 x 250 um, 2.10:1, 11.7 and 11.9 um | met | runs/top_floorplan.rst |
| testbench, both levels | every run passes | 10 of 10 runs pass | met | `signoff --only bench`, 4a041a0 |
| mutants | 26 of 30 and 14 of 20 | top 30 and 18, lane 29 and 16 | met, survivors listed | runs/function_mutants.rst, 1f125f7 |
| top setup and hold, extracted | no negative slack | not run | open | |
| SLVT share | at most 32% of cells | not measured at sign-off | open | |
| static IR drop | lane 0.5%, top 2.0% per rail | lane VDD 0.86%, VSS 0.81%; top not run | open | runs/lane_signoff.rst, 1f125f7 |
| DRC, LVS, routing | no error beyond a stock block's | lane: 2,202 router markers, 109 LVS shorts, DRC not run | open | runs/lane_route.rst, 1f125f7 |

Open items of the lane's whole sign-off run stand in signoff/pending with their figures.
The top has had no whole run yet, so it has no rows there. Coverage and gate-level
simulation have not been run at either level.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It builds the platform copy, runs `signoff` on both levels (lock, design, bench, mutants),
takes the lane's flow through placement, checks the floorplan and scan targets, runs
`signoff --early` on the placed lane and on the top's netlist, and runs the latency, rate
and unit scripts. Other targets: `make setup`, `make lane-place`, `make top-place`,
`make check-floorplan`; flow/README.rst lists the stages.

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
