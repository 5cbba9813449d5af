# Oleron-VPU

Oleron-VPU is the vector unit of one core of an HPC vector processor: eight lanes in
lockstep under a top that holds the instruction queue, the sequencer, the element-group
scoreboard and the bank arbiter. It executes 32 vector registers of 256 FP32 or INT32
elements, with an FP32 FMA pipe and an integer pipe in every lane, chained at
element-group granularity, and streams loads and stores on credited 256-bit links. It is
implemented on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C). Each lane partition
(`oleron_lane`, 120.042 x 82.350 um) holds its slice of the register file in eight
two-port `fakeregfile_64x64` macros and is hardened once and placed eight times under
the top (`oleron_vpu`, 523.962 x 249.750 um), 64 macros and 231,269 cells in all.

![Routed top](runs/top_final.png)

The routed top. The lanes are light blue with their register files outlined in dark
blue, the top's own cells grey and its M7 signal wires red. The north strip holds the
top's cells and the load/store pins, and the red columns over the upper lanes carry the
lower lanes' nets to their repeaters in the strip. `make top-picture` drew it from the
final DEFs of the top's layout on the present RTL (ECO stage at 915f3ce).

## Targets and results

This commit changes the top's RTL against release 1.1 (30c36ae) in two places. A store
now completes only when the LSU has taken each of its beats, so a store cut by a reset
that the LSU enters in the cycle in which `rst_n` falls no longer completes ([Stores cut
by a reset of the LSU](runs/store_reset.rst)). The bank arbiter now ranks the reads of
an instruction's first group above the other front-group reads, and a chained read's
wait counts only while it asks for its bank, which lifts the eleven loops on fixed
registers to 96.97% or more and the eighty random ones to 94.32% or more ([Loops on
fixed registers](runs/rate_loops.rst), section First groups and waiting reads). The
lane's RTL, constraints and flow are unchanged, and its layout is the clean run's. The
function rows below were measured on the RTL of 0876d09 with the testbench of 3e19b76.

This commit is not signed off. The top has been laid out again with the new RTL
(`make top-gds top-views`, the stages at 0876d09 and the detailed route and ECO stage at
915f3ce), and the flow's own extracted report on its final database reads +8.3 ps setup
and +10.0 ps hold ([Sign-off after the store and arbiter changes](runs/signoff_store.rst)).
Its sign-off fails on one item: the skew of the port registers' clock at SS is 63.5 ps,
1.0 ps over the specification's 62.5 ps. Flat timing and the scan simulation pass on it.
No `make signoff` run from a clean checkout has been made at this commit.

| target | limit | measured | status | record |
|---|---|---|---|---|
| verdict, `oleron_lane` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met | lane sign-off at 9807147 (its bench runs the top's RTL) |
| verdict, `oleron_vpu` | SIGNOFF PASS | SIGNOFF FAIL, 29 passed, `clocks` failed on port skew at SS (63.5 ps against 62.5 ps, 21 of 899 port registers over) | not met | top sign-off on the new layout, b5cdf82 |
| project scripts in `make signoff` | every one passes | not run on this RTL; 13 of 13 at 35d7ee6 and f9e6b44 | open | [Sign-off after the arbiter and reset changes](runs/signoff_mend.rst) |
| lane setup at SS, both modes | no negative slack at 1.25 ns | +142.8 ps | met | lane sign-off at 9807147 |
| lane hold at SS, TT and FF | no negative slack | +7.6 ps at FF | met | lane sign-off at 9807147 |
| top setup at SS, both modes | no negative slack at 1.25 ns | +8.3 ps | met | top sign-off on the new layout, b5cdf82 |
| top hold at SS, TT and FF | no negative slack | +10.0 ps at FF | met | top sign-off on the new layout, b5cdf82 |
| flat timing, every lane's own netlist and SPEF | no negative slack | setup +8.3 ps at SS, hold +2.6 ps at FF, both modes pass | met | `make flat-timing` on the new layout, 2601db6 |
| slew, capacitance, clock-pin slew, port skew, IR drop, routing, DRC, LVS, layers, SLVT share | as in the specification | each met except port skew at SS, 63.5 ps against 62.5 ps (55.4 ps at TT, 50.3 ps at FF); IR drop 1.16% VDD and 1.38% VSS, clock slew 27.2 ps, SLVT 6.8% of the whole design | not met (port skew) | top sign-off and `make figures` on the new layout, b5cdf82 |
| outlines | top about 2:1, channels at most 12 um; lanes at 54% | 523.962 x 249.750 um, 2.10:1, channels 11.718 and 11.880 um; lane 53.91% at the floorplan | met (fixed settings, unchanged) | floorplan checks on the clean run's placed databases, 99c93a7 |
| issue to operands | at most 4 cycles | 4 (model 4) | met | `tests/latency/run.sh`, 3c15669 |
| producer write to dependent read | at most 4 cycles | 3 (model 4) over seven cases; `chain_store` 2, `chain_stress` 3 | met | `tests/latency/run.sh`, 3c15669 |
| sustained chained workload | at least 95% | 100.00% at `LSB_DEPTH` 8 and 24 | met | `tests/rate/run.sh`, 3c15669 |
| loops on fixed registers | at least 95% each | 96.97% to 100% at `LSB_DEPTH` 8 and 24 (eleven loops); the eighty of `loops_random` 94.32% or more, held to 94% | met for the eleven | `tests/rate/loops.sh`, 3c15669; [Loops on fixed registers](runs/rate_loops.rst) |
| testbench on RTL | every run passes | top 12 of 12 runs, lane 10 of 10 | met | top function check (`--only lock,design,bench,coverage,mutants`) and lane sign-off, 9807147 |
| testbench on netlists | every run passes | 24 of 24 gate-level runs | met | top sign-off on the new layout, b5cdf82 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.8% | met | top function check and lane sign-off, 9807147 |
| mutants | 85% of all, 70% of control | lane 96.7% and 80%, top 100% and 90% (survivors 94 and 104) | met, survivors listed | top function check and lane sign-off, 9807147; [Mutants](runs/function_mutants.rst) |
| four-state simulation | no control output unknown after reset | pass | met | `tests/top/run.sh` in CI, 79cad78 |
| scan shift, 16 chains | pattern back after the traced length | pass, 16 chains of 2,377 to 2,379 flops (38,045 scan flops); lane 2 chains | met | `make scan-top` on the new layout, 2601db6; `make scan-lane`, 35d7ee6 |
| power at TT, functional workload | none set | top 437.3 mW, lane 53.0 mW | estimate | top sign-off on the new layout, b5cdf82; lane sign-off, 9807147 |
| `make signoff` wall-clock | about 5 hours aimed at | not run as one; on this machine the lane's build took 3 h 15 min and the top's stages 4 h 26 min at 35d7ee6 (6 h 57 min for all of `make signoff` at 99c93a7, on another machine) | not met | [Sign-off after the arbiter and reset changes](runs/signoff_mend.rst) |

## Signed off and open

This commit is not signed off. Release 1.1 (Releases) was signed off step by step on
one build, with `SIGNOFF PASS` at both levels, flat timing, the scan simulations and the
hand-off passing, but the requirements call the design signed off only when one `make
signoff` run from a clean checkout passes, and that run was not made for release 1.1
either.

Open:

- The top's new layout fails sign-off on port skew at SS (63.5 ps against 62.5 ps,
  21 of 899 port registers over, the worst `ld_data_q[2]` at 866.4 ps against a mean
  of 802.9 ps). The clock tree of the port registers must be balanced again, and the
  hand-off and the integration notes' clock table were not redone on this layout. The
  lane's sign-off, whose
  bench runs the top's RTL and testbench, passed at 9807147.
- `make signoff` has not been run as one from empty folders. On this machine it would
  exceed the 5 hours aimed at: each repairing pass of the top's ECO stage routes the
  whole top again, and the two passes of release 1.1 took 48 minutes each at 14 threads
  ([Sign-off after the arbiter and reset changes](runs/signoff_mend.rst)).
- About one in nine lower-row repeater nets still leaves its column under an M7 strap in
  global route, and the ECO stage straightens those that miss the slew limit ([Top
  seventh build](runs/top_seventh_pass.rst), section Column nets).
- An FMA with its three sources in one bank phase, chained behind the INT instruction
  that writes its first source, can run at 94.12%, under the 95% that the specified
  workload meets, and reads of one bank word by two channels are not always granted
  together ([Integration notes](doc/integration.rst), section Known weaknesses).
- The testbench sees the reset only at the ports and in the macro model, so the edge at
  which the logic enters reset is not checked ([Reset at a clock edge](runs/reset_edge.rst)).
- In shift mode the register-file macros see random read and write enables, so the
  scan simulation runs with assertions off, and shift power is not analyzed
  ([Integration notes](doc/integration.rst), section Known weaknesses).
- The register-file macro has only a typical view, so every figure through it is an
  estimate ([Integration notes](doc/integration.rst), section What rests on the
  register-file model).
- Further weaknesses of the flow are kept in [Top closure](runs/top_closure.rst).

## Releases

This commit is not a release. Release 1.1 completes a store whose last beat the LSU did
not take when the LSU enters its reset in the cycle in which `rst_n` falls, and runs
some loops on fixed registers at 88.89% to 91.43% ([Stores cut by a reset of the
LSU](runs/store_reset.rst), [Loops on fixed registers](runs/rate_loops.rst)).

Release 1.1 is the commit tagged `1.1`. Against release 1.0 it changes the bank
arbiter's order and the reset, and the top's layout that follows from them (Targets and
results). On the build signed off above, `signoff run signoff/oleron_lane.toml
--release` gave `SIGNOFF PASS oleron_lane: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` and `signoff run signoff/oleron_vpu.toml --release -D
top_dir=build/flowtop/top` gave `SIGNOFF PASS oleron_vpu: 31 passed; not applicable:
frozen, antenna, faults`, each in a folder of its own, with every figure within the
record's 2% of runs/signoff.csv ([Sign-off after the arbiter and reset
changes](runs/signoff_mend.rst), section Release runs).

Release 1.0 is the commit tagged `1.0` (b2f4bae), with the RTL, constraints, flow and
sign-off configuration of 99c93a7, whose clean run passed both release runs ([Clean
sign-off runs](runs/signoff_clean.rst), section Release runs).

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
latency and throughput measurements are in [Latencies](runs/latency.rst), [Sustained
rate](runs/rate.rst) and [Loops on fixed registers](runs/rate_loops.rst).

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
placed lane and on the top's netlist, and runs the latency, rate, loops and unit scripts.

| target | work |
|---|---|
| `make signoff` | both levels to GDS, `signoff` on each, the project's own checks and the hand-off, side by side at 8 flow threads at each level (14 in the top's detailed route and ECO passes) |
| `make lane-gds lane-views` | the lane to GDS and its timing views |
| `make top-gds top-views` | the top to GDS, with the lanes merged in, and its views |
| `make handoff` | the hand-off in build/handoff (see Releases) |
| `make flat-timing` | the top with every lane's own netlist and parasitics, each mode and corner |
| `make scan-lane scan-top` | shift simulation through every chain of the final netlists |
| `make figures` | SLVT share of each level and of the whole design |
| `make clock-table CLOCK_LEVEL=top CLOCK_CORNER=SS` | the clock insertion figures of the integration notes, one level and corner a session |
| `make top-picture` | the picture above |

The stages are described in [Implementation flow](flow/README.rst).

## Documents

- [Oleron-VPU specification](doc/specification.rst): the design, its floorplan, clocking, reset and derived margins
- [Oleron-VPU interface](doc/interface.rst): ports, encodings and the lane command word
- [Sequencing and arbitration](doc/control.rst)
- [Integration notes](doc/integration.rst): what chip integration needs
- [Design review](doc/design_review.rst): the review findings and what covers them
- runs/: the run records, the [table of top runs](runs/runs_top.csv) and the [account of the top's closure](runs/top_closure.rst)
