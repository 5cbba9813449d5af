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
final DEFs of the top's layout of 0876d09, the RTL before the launch reads (ECO stage
at 915f3ce).

## Targets and results

This commit changes the top's RTL against release 1.1 (30c36ae) in two places. A store
now completes only when the LSU has taken each of its beats, so a store cut by a reset
that the LSU enters in the cycle in which `rst_n` falls no longer completes ([Stores cut
by a reset of the LSU](runs/store_reset.rst)). The bank arbiter ranks its reads in six
classes, among them the *launch* reads that complete a pipe's front group in a cycle in
which it may launch, so that every loop on fixed registers measured runs at 94.12% or
more ([Loops on fixed registers](runs/rate_loops.rst), section Launch reads). The
top's clock tree stage now takes one buffer stage off the port registers' leaves that
stand furthest from the mean arrival ([Layout after the launch reads](runs/layout_launch.rst)).
The lane's RTL, constraints and flow are unchanged, and its layout is the clean run's.
The function rows below were measured on the RTL of 5c5f94e with the testbench of
3988e92.

This commit is not signed off. The top's layout of the present RTL was in its ECO
stage when this commit was made: clock tree +23.1 ps setup and +8.9 ps hold, global
route -62.3 ps setup with an overflow of 231, detailed route -83.4 ps setup and
-15.5 ps hold on its extraction, and the first ECO pass's repair +7.0 ps and +10.0 ps
ahead of its detailed route ([Layout after the launch reads](runs/layout_launch.rst)).
No top sign-off, flat timing or scan simulation has been run on it. The top's rows below that come from a
layout are those of the layout of 0876d09, the RTL before the launch reads, whose
sign-off failed on port skew at SS (63.5 ps against 62.5 ps). No `make signoff` run
from a clean checkout has been made at this commit.

| target | limit | measured | status | record |
|---|---|---|---|---|
| verdict, `oleron_lane` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met | lane sign-off at 5c5f94e (its bench runs the top's RTL) |
| verdict, `oleron_vpu` | SIGNOFF PASS | not run on this RTL; the layout of 0876d09 gave SIGNOFF FAIL, `clocks` failed on port skew at SS (63.5 ps against 62.5 ps) | not met | top sign-off on 0876d09's layout, b5cdf82 |
| project scripts in `make signoff` | every one passes | not run on this RTL; 13 of 13 at 35d7ee6 and f9e6b44 | open | [Sign-off after the arbiter and reset changes](runs/signoff_mend.rst) |
| lane setup at SS, both modes | no negative slack at 1.25 ns | +142.8 ps | met | lane sign-off at 5c5f94e |
| lane hold at SS, TT and FF | no negative slack | +7.6 ps at FF | met | lane sign-off at 5c5f94e |
| top setup at SS, both modes | no negative slack at 1.25 ns | not measured on this RTL's layout; +8.3 ps on 0876d09's | open | top sign-off on 0876d09's layout, b5cdf82 |
| top hold at SS, TT and FF | no negative slack | not measured on this RTL's layout; +10.0 ps at FF on 0876d09's | open | top sign-off on 0876d09's layout, b5cdf82 |
| flat timing, every lane's own netlist and SPEF | no negative slack | not run on this RTL's layout; setup +8.3 ps at SS, hold +2.6 ps at FF on 0876d09's | open | `make flat-timing` on 0876d09's layout, 2601db6 |
| slew, capacitance, clock-pin slew, port skew, IR drop, routing, DRC, LVS, layers, SLVT share | as in the specification | not run on this RTL's layout; on 0876d09's each met except port skew at SS (63.5 ps against 62.5 ps) | open | top sign-off and `make figures` on 0876d09's layout, b5cdf82 |
| outlines | top about 2:1, channels at most 12 um; lanes at 54% | 523.962 x 249.750 um, 2.10:1, channels 11.718 and 11.880 um; lane 53.91% at the floorplan | met (fixed settings, unchanged) | floorplan checks on the clean run's placed databases, 99c93a7 |
| issue to operands | at most 4 cycles | 4 (model 4) | met | `tests/latency/run.sh`, 5c5f94e |
| producer write to dependent read | at most 4 cycles | 4 (model 4) over seven cases; `chain_store` 4, `chain_stress` 4 | met, at the limit | `tests/latency/run.sh`, 5c5f94e |
| sustained chained workload | at least 95% | 100.00% at `LSB_DEPTH` 8 and 24 | met | `tests/rate/run.sh`, 3988e92 |
| loops on fixed registers | at least 95% each | nineteen loops at `LSB_DEPTH` 8 and 24: thirteen at 96.97% to 100%, six held to the specification's floor at 94.12% to 100% (loop 12 at 94.12% at depth 8, loop 17 at 94.12% at both); the eighty of `loops_random` 94.12% or more, held to 94.12% | not met for two loops, each at the floor | `tests/rate/loops.sh` and the bench's `loops_random` run, 3988e92; [Loops on fixed registers](runs/rate_loops.rst) |
| testbench on RTL | every run passes | top 12 of 12 runs, lane 10 of 10 | met | top function check (`--only lock,design,bench,coverage,mutants`), 3988e92, and lane sign-off, 5c5f94e |
| testbench on netlists | every run passes | not run on this RTL's layout; 24 of 24 gate-level runs on 0876d09's | open | top sign-off on 0876d09's layout, b5cdf82 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.8% | met | top function check, 3988e92, and lane sign-off, 5c5f94e |
| mutants | 85% of all, 70% of control | lane 96.7% and 80%, top 96.7% and 95% (survivors 26 and 94) | met, survivors listed | top function check, 3988e92, and lane sign-off, 5c5f94e; [Mutants](runs/function_mutants.rst) |
| four-state simulation | no control output unknown after reset | pass | met | `tests/top/run.sh` in CI, 79cad78 |
| scan shift, 16 chains | pattern back after the traced length | not run on this RTL's layout; pass on 0876d09's, 16 chains of 2,377 to 2,379 flops; lane 2 chains | open (top) | `make scan-top` on 0876d09's layout, 2601db6; `make scan-lane`, 35d7ee6 |
| power at TT, functional workload | none set | top 437.3 mW on 0876d09's layout, lane 53.0 mW | estimate | top sign-off on 0876d09's layout, b5cdf82; lane sign-off, 5c5f94e |
| `make signoff` wall-clock | about 5 hours aimed at | not run as one; on this machine the lane's build took 3 h 15 min and the top's stages 4 h 26 min at 35d7ee6 (6 h 57 min for all of `make signoff` at 99c93a7, on another machine) | not met | [Sign-off after the arbiter and reset changes](runs/signoff_mend.rst) |

## Signed off and open

This commit is not signed off. Release 1.1 (Releases) was signed off step by step on
one build, with `SIGNOFF PASS` at both levels, flat timing, the scan simulations and the
hand-off passing, but the requirements call the design signed off only when one `make
signoff` run from a clean checkout passes, and that run was not made for release 1.1
either.

Open:

- The top's layout of the present RTL is not finished: the ECO stage's detailed routes,
  the final stage and the views, then the top's sign-off, flat timing, the scan
  simulation, the figures, the hand-off and the integration notes' clock table and
  port figures. The port registers' clock step ([Layout after the launch
  reads](runs/layout_launch.rst)) took the port skew on the tree's estimate from
  44.5 ps to 23.8 ps on 0876d09's clock tree database, and to 29.5 ps on this RTL's
  own tree, but the routed figure that the sign-off judges has not been measured.
- `make signoff` has not been run as one from empty folders. On this machine it would
  exceed the 5 hours aimed at: each repairing pass of the top's ECO stage routes the
  whole top again, and the passes of the last two layouts took 41 to 48 minutes each
  at 14 threads ([Sign-off after the store and arbiter changes](runs/signoff_store.rst)).
- The write-to-dependent-read latency reaches its limit of 4 in the latency script's
  directed cases, and two or more chained reads at one bank in one window, behind
  first-group or launch reads, can exceed it. Two loops on fixed registers run at the
  floor of 94.12%, under the 95% that the specified workload meets ([Integration
  notes](doc/integration.rst), section Known weaknesses).
- Top mutant 26 (the age order of IA against a read of equal rank) survives the
  function check with no test that catches it ([Mutants](runs/function_mutants.rst)).
- About one in eight lower-row repeater nets still leaves its column under an M7 strap
  in global route, and the ECO stage straightens those that miss the slew limit ([Top
  seventh build](runs/top_seventh_pass.rst), section Column nets).
- Reads of one bank word by two channels are not always granted together ([Integration
  notes](doc/integration.rst), section Known weaknesses).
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
some loops on fixed registers below 94.12%, the slowest at 88.89% ([Stores cut by a reset of the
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
