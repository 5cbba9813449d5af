Sustained chained rate
======================

We ran ``sh tests/rate/run.sh`` at 9ca57ea, in a clean export of that commit, so that
the script's outputs stayed out of the build folder in use. The script builds the
top-level testbench twice (Verilator 5.046), from copies of the package with
``LSB_DEPTH`` set to 8 and to 24, the package's own value, and runs the ``workload``
case (seed 10) on each. The workload is a sustained chained stream of full-length
loads, FMA and INT instructions and stores on registers drawn at random. The run took
59.0 s of wall time and exited with status 0::

  LSB_DEPTH 8: chain_rate_pct 98.20, BENCH PASS
  LSB_DEPTH 24: chain_rate_pct 97.99, BENCH PASS
  load beat 192 paused until cycle 1985 with the load buffer empty, then 0 more
  load beat 192 paused until cycle 1985 with the load buffer empty, then 1 more
  chained loop at LSB_DEPTH 8: 100.00 undisturbed, 98.68 after draining the load buffer, 98.25 with one cycle more

``chain_rate_pct`` is 100 x 32 x the full-length instructions retired on the busiest
stream in a steady window, divided by the window's cycles. The window leaves out the
first quarter and the last eighth of the stream's instructions, which keeps 29
instructions on every stream here. The testbench prints each stream's figure:

=============  ======  ======  ======  ======  ================  =====  =====
``LSB_DEPTH``  FMA     INT     load    store   chain_rate_pct    limit  bench
=============  ======  ======  ======  ======  ================  =====  =====
8              97.89   98.10   98.20   98.20   98.20             95     pass
24             97.79   97.99   97.99   97.99   97.99             95     pass
=============  ======  ======  ======  ======  ================  =====  =====

Both depths are above the 95% that the architecture asks for. At depth 24 the INT,
load and store streams each retire 29 instructions in 947 cycles, against 928 at one
instruction per 32 cycles.

The last lines check that the figure sees a single lost cycle. The ``review`` case holds
a chained loop on fixed registers, which reads 100.00 at depth 8. Pausing the load
beats until the load buffer is empty brings it to 98.68, and pausing one cycle longer
to 98.25, so one more cycle of stall lowers the figure as it should.

The same workload on the routed netlists was run by the sign-off bench, not by this
script. The top's sign-off run (db6a515) simulates the top's final netlist with the
lanes as RTL, and the lane's sign-off run in ``make signoff`` (819577b) the lane's final
netlist under the top's RTL, each from four start states at depth 24. Every one of them
printed ``FIGURE chain_rate_pct 97.99``, the RTL's figure.

Not run: depth 8 on any netlist (no netlist is built at that depth), depth 16, and
workload seeds other than 10.
