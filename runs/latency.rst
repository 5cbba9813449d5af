Architectural latencies
=======================

We ran ``sh tests/latency/run.sh`` at 9ca57ea, in a clean export of that commit, so
that the script's outputs stayed out of the build folder in use. It builds the
top-level testbench with the latency probe around it (Verilator 5.046, three build
threads), runs five cases at the package's ``LSB_DEPTH`` of 24 and compares the worst
figure of each latency with the reference model's (``python3 model/oleron_model.py
--latencies``, 4 and 4). The run took 30.5 s of wall time and exited with status 0.

Issue to operands is counted from the command register edge that holds the launch of
an instruction's first group to the edge at which lane 0's pipe input register takes
that group's first element, for every instruction on both pipes. Producer write to
dependent read is counted from the edge at which a word is written into one of lane 0's
macros to the edge at which a chained read of that word reaches the macro. It is taken
for every chained read, of any group, that waited on that write alone. The lanes act on
one command word, so lane 0 stands for all eight. Each case also checks every
completion and store beat against the model, as the testbench always does::

  review: issue to operands 4, write to dependent read 3 over 609 reads, BENCH PASS
  random3: issue to operands 4, write to dependent read 3 over 271 reads, BENCH PASS
  workload: issue to operands 4, write to dependent read 3 over 1335 reads, BENCH PASS
  vl: issue to operands 4, write to dependent read 2 over 298 reads, BENCH PASS
  random1: issue to operands 4, write to dependent read 3 over 101 reads, BENCH PASS
  issue to operands at the pipe inputs: measured 4, model 4
  producer write to dependent read: measured 3, model 4

========  ============  =================  =============  =======================  =======
case      instructions  issue to operands  chained reads  write to dependent read  bench
========  ============  =================  =============  =======================  =======
review    84            4                  609            3                        pass
random3   161           4                  271            3                        pass
workload  96            4                  1,335          3                        pass
vl        102           4                  298            2                        pass
random1   154           4                  101            3                        pass
worst     597           4 (limit 4)        2,614          3 (limit 4)
========  ============  =================  =============  =======================  =======

Both latencies are within the architecture's four cycles. Issue to operands is exactly
four on every instruction, as the pipeline gives with no cycle to spare (Oleron-VPU
specification, Pipeline and issue latency), and a chained read reaches its bank at most
three cycles after the write.

The latencies were not measured on the routed netlist. The probe reads signals inside
the RTL hierarchy (the sequencer's launches, lane 0's element selects and macro ports,
the arbiter's chained-read grants). In the top's final netlist the top's own logic is
flat, its registers carry generated names and most of those nets no longer exist. We
tried to build the probe on the flattened copy of that netlist that the top's sign-off
run simulates (with its cell models and the lanes as RTL, in a scratch folder), and
Verilator stopped at the first references::

  %Error: tests/latency/latency_tb.sv:13:26: Can't find definition of 'unit_rst_n' in dotted variable/method: 'bench.dut.unit_rst_n'
  %Error: tests/latency/latency_tb.sv:27:36: Can't find definition of 'u_sequencer' in dotted scope/variable: 'bench.dut.u_sequencer'
  %Error: tests/latency/latency_tb.sv:31:37: Can't find definition of 'u_lane0' in dotted scope/variable: 'bench.dut.u_lane0'

No gate-level probe was written. The sign-off bench does run on the routed netlists, the
top's in the top's sign-off run (db6a515, with the lanes as RTL) and the lane's in the
lane's sign-off run in ``make signoff`` (819577b, under the top's RTL), and all ten of
its cases pass there from four start states. That bench checks every completion and
store beat but measures no latency. The same runs' ``rtl`` check proves every register's
next state and every output of the routed netlists equal to the RTL's with scan held off
(4,412 registers and 325 outputs at the top, 4,203 and 68 in the lane), so the cycle
counts above should hold on the netlist. That is an argument from equivalence, not a
measurement.

Not run: the other five testbench cases (``random2``, ``counters``, ``reset``,
``reset_sweep``, ``reset_random``), any ``LSB_DEPTH`` but 24, and the lanes other than
lane 0.
