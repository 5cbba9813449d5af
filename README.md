# Oleron-VPU

Oleron-VPU is the vector unit of one core of an HPC vector processor: eight lanes in
lockstep under a top that holds the instruction queue, the sequencer, the element-group
scoreboard and the bank arbiter. It executes 32 vector registers of 256 FP32 or INT32
elements, with an FP32 FMA pipe and an integer pipe in every lane, chained at
element-group granularity, and streams loads and stores on credited 256-bit links. It is
implemented on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C). Each lane partition
(`oleron_lane`, 120.042 x 82.350 um) holds its slice of the register file in eight
two-port `fakeregfile_64x64` macros and is hardened once and placed eight times under
the top (`oleron_vpu`, 523.962 x 249.750 um), 64 macros and 231,490 cells in all.

![Routed top](runs/top_final.png)

The routed top. The lanes are light blue with their register files outlined in dark
blue, the top's own cells grey and its M7 signal wires red. The north strip holds the
top's cells and the load/store pins, and the red columns over the upper lanes carry the
lower lanes' nets to their repeaters in the strip. `make top-picture` draws it from the
final DEFs of the clean run (99c93a7).

## Targets and results

Every figure comes from the clean run: one `make signoff` of 99c93a7 in a new clone
with an empty build folder, which passed all 12 steps in 6 h 57 min ([Clean sign-off
runs](runs/signoff_clean.rst), section Second attempt). Timing is on extracted
parasitics with 5% OCV; the lane's figures are its own run's, and the top's are timed
with the lanes' Liberty views and checked flat.

| target | limit | measured | status | record |
|---|---|---|---|---|
| verdict, `oleron_lane` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | clean run, 99c93a7 |
| verdict, `oleron_vpu` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met | clean run, 99c93a7 |
| project scripts in `make signoff` | every one passes | 12 of 12 steps pass | met | clean run, 99c93a7 |
| lane setup at SS, both modes | no negative slack at 1.25 ns | +142.8 ps | met | clean run, 99c93a7 |
| lane hold at SS, TT and FF | no negative slack | +7.6 ps at FF | met | clean run, 99c93a7 |
| top setup at SS, both modes | no negative slack at 1.25 ns | +5.5 ps | met | clean run, 99c93a7 |
| top hold at SS, TT and FF | no negative slack | +9.9 ps at FF | met | clean run, 99c93a7 |
| flat timing, every lane's own netlist and SPEF | no negative slack | func setup +5.5 ps at SS, hold +2.7 ps at FF; shift hold +8.2 ps at FF | met | clean run, 99c93a7 |
| slew and capacitance | the cells' limits, and each lane input's own | no pin over; worst 317.3 ps at `u_lane6/cmd_ld_word[0]` against its 319.9 ps | met | clean run, 99c93a7 |
| clock-pin slew at TT | 60 ps | lane 26.7 ps, top 35.5 ps | met | clean run, 99c93a7 |
| port registers from the mean clock arrival | 62.5 ps | lane 33.6 ps, top 42.7 ps, at SS | met | clean run, 99c93a7 |
| static IR drop, 1.2 mW a macro | 2.5% a rail: 0.5% lane, 2.0% top | lane 0.34% VDD, 0.29% VSS; top 1.16% VDD, 1.38% VSS | met (macro power an estimate) | clean run, 99c93a7 |
| routing, DRC, LVS | no violation, no DRC class beyond a stock block's | 0 violations, 0 opens, 0 shorts at both levels | met | clean run, 99c93a7 |
| layers | lane M1 to M6, top M1 to M7, power M8 and M9 | no net above | met | clean run, 99c93a7 |
| SLVT share | at most 32% of cells | lane 7.1%, top 4.7%, whole design 6.8% (15,643 of 231,490) | met | clean run, 99c93a7 |
| outlines | top about 2:1, channels at most 12 um; lanes at 54% | 523.962 x 249.750 um, 2.10:1, channels 11.718 and 11.880 um; lane 53.91% at the floorplan | met | floorplan checks (tests/floorplan) on the clean run's placed databases, 99c93a7 |
| issue to operands | at most 4 cycles | 4 (model 4) | met | clean run, 99c93a7; [Latencies](runs/latency.rst) |
| producer write to dependent read | at most 4 cycles | 3 (model 4) | met | clean run, 99c93a7; [Latencies](runs/latency.rst) |
| sustained chained workload | at least 95% | 97.99% at `LSB_DEPTH` 24, 98.20% at 8 | met | clean run, 99c93a7; [Sustained rate](runs/rate.rst) |
| testbench, RTL and netlists | every run passes | 10 of 10 runs at each level, and on the final netlists | met | clean run, 99c93a7 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.8% | met | clean run, 99c93a7 |
| mutants | 85% of all, 70% of control | lane 96.7% and 80%, top 96.7% and 90% | met, survivors listed | clean run, 99c93a7; [Mutants](runs/function_mutants.rst) |
| scan shift, 16 chains | pattern back after the traced length | 2,376 to 2,378 flops a chain, pass | met | clean run, 99c93a7 |
| four-state simulation | no control output unknown after reset | pass | met | clean run, 99c93a7 |
| power at TT, functional workload | none set | top 436.8 mW, lane 52.9 mW | estimate | clean run, 99c93a7 |
| `make signoff` wall-clock | about 5 hours aimed at | 25,023 s (6 h 57 min), with the release run of the top beside its last 70 minutes | not met | clean run, 99c93a7 |

## Signed off and open

Signed off: both levels give SIGNOFF PASS from the installed `signoff` command in one
`make signoff` from empty folders, and every project script passes ([Clean sign-off
runs](runs/signoff_clean.rst)).

Open, each a weakness rather than a miss:

- `make signoff` took 6 h 57 min, over the 5 hours aimed at, mostly because the top's
  ECO stage needs three repairing passes of 25 to 35 minutes of detailed route each
  ([Clean sign-off runs](runs/signoff_clean.rst)).
- About one in nine lower-row repeater nets still leaves its column under an M7 strap in
  global route, and the ECO stage straightens those that miss the slew limit ([Top
  seventh build](runs/top_seventh_pass.rst), section Column nets).
- In shift mode the register-file macros see random read and write enables, so the
  scan simulation runs with assertions off, and shift power is not analyzed
  ([Integration notes](doc/integration.rst), section Known weaknesses).
- The INT to FMA pair `vadd v2 = v4 + v9; vfmadd v21 = v2 * v10 + v10` sustains
  94.12%, because the next `vadd`'s first read meets the older `vfmadd`'s reads in one
  bank at every pair; the specified workload sustains 97.99% ([INT to FMA pair
  rate](runs/chain_pair.rst), measured at 3746478 on the RTL of 99c93a7).
- The register-file macro has only a typical view, so every figure through it is an
  estimate ([Integration notes](doc/integration.rst), section What rests on the
  register-file model).
- Further weaknesses of the flow are kept in [Top closure](runs/top_closure.rst).

## Release 1.0

Release 1.0 is the commit tagged `1.0`, which added this section. Its RTL, constraints, flow and sign-off
configuration are those of 99c93a7, the commit of the clean run; the commits after it
changed only the README, documents, run records and a measurement case with its
script (`tests/rate/pair.sh`). On the clean run's build, `signoff run
signoff/oleron_lane.toml --release` gave `SIGNOFF PASS oleron_lane: 29 passed` and
`signoff run signoff/oleron_vpu.toml --release -D top_dir=build/flowtop/top` gave
`SIGNOFF PASS oleron_vpu: 31 passed; not applicable: frozen, antenna, faults`, each with its figures within the record's 2% of runs/signoff.csv
([Clean sign-off runs](runs/signoff_clean.rst), section Release runs).

`make handoff`, the last step of `make signoff`, writes build/handoff from the signed-off
databases. For `oleron_lane` and for `oleron_vpu` it holds the GDS (the top's with its
lanes merged in), the routed ODB and DEF, the LEF abstract, the routed Verilog netlist,
the SPEF (one set of extraction rules serves every corner), Liberty at SS, TT and FF,
each written with that corner alone loaded, and a plain SDC for each mode (`func`,
`shift`) and corner, with the port budgets resolved to delays from reference pins. It
also holds the set-up script that removes the withdrawn `fakeregfile_128x64` from the
kit, the top's pin order (`pins.tsv`), and `manifest.tsv`, which gives each file's stage,
size, SHA-256 and commit. The pin order table, the clock, reset, scan and power figures
and the known weaknesses are in the [Integration notes](doc/integration.rst); the
latency and throughput measurements are in [Latencies](runs/latency.rst) and
[Sustained rate](runs/rate.rst).

The open items and weaknesses listed above are not fixed in 1.0.

## Building

The kit is ASAP7 as installed with the OpenROAD flow scripts (`FLOW_HOME`, by default
/opt/orfs/flow); `make setup` writes a run-time copy without the withdrawn
`fakeregfile_128x64`. The tools are used where they are installed, and .ci/run stops if
one is missing:

| tool | version | used for |
|---|---|---|
| `signoff` | 1.6d | the project's sign-off |
| Yosys with `read_slang` | 0.69 | synthesis |
| OpenROAD | 26Q2 | floorplan to GDS, views and the hand-off SDC |
| OpenSTA (`sta`) | 3.1.0 | flat timing |
| Verilator | 5.046 | latency, rate and unit tests |
| Icarus Verilog | 13.0 | scan shift and four-state simulations |
| KLayout | 0.30.8 | GDS streaming and pictures |
| Python 3 | 3.11 | reference model, scan chain tracing, test vectors |

The test command, which CI runs on every landing, takes about 20 minutes:

    make ci

It checks the lock and runs `signoff` on both levels (design, bench, coverage,
mutants), checks that the withdrawn macro stops synthesis, takes the lane through
placement, holds it to the floorplan and scan targets, runs `signoff --early` on the
placed lane and on the top's netlist, and runs the latency, rate and unit scripts.

| target | work |
|---|---|
| `make signoff` | both levels to GDS, `signoff` on each, the project's own checks and the hand-off, side by side at 8 flow threads |
| `make lane-gds lane-views` | the lane to GDS and its timing views |
| `make top-gds top-views` | the top to GDS, with the lanes merged in, and its views |
| `make handoff` | the hand-off in build/handoff (see Release 1.0) |
| `make flat-timing` | the top with every lane's own netlist and parasitics, each mode and corner |
| `make scan-lane scan-top` | shift simulation through every chain of the final netlists |
| `make figures` | SLVT share of each level and of the whole design |
| `make top-picture` | the picture above |

The stages are described in [Implementation flow](flow/README.rst).

## Documents

- [Oleron-VPU specification](doc/specification.rst): the design, its floorplan, clocking, reset and derived margins
- [Oleron-VPU interface](doc/interface.rst): ports, encodings and the lane command word
- [Sequencing and arbitration](doc/control.rst)
- [Integration notes](doc/integration.rst): what chip integration needs
- [Design review](doc/design_review.rst): the review findings and what covers them
- runs/: the run records, the [table of top runs](runs/runs_top.csv) and the [account of the top's closure](runs/top_closure.rst)
