Top clock tree on the interim lane view
=======================================

``flow/top/cts.tcl`` builds one tree behind the clock mux: the tree builder
split ``core_clk`` into a macro tree for the eight lanes' clock pins (depth 3)
and a register tree for the 4,640 register sinks (398 clusters, 467 buffers,
depth 8 to 9), then inserted 233 delay buffers to balance the two. The SDC
was read again with the tree built, and timing repair started from a setup
WNS of -4592.7 ps in the flow SDC, with 3,207 failing endpoints. We stopped the
run there.

The latencies show the cause::

  2131.16         network latency u_lane6/clk
          6522.31 network latency u_lane4/clk
   338.93 1773.37 internal clock latency

The interim lane view, written from the lane's placed database before its
own tree, reports an internal clock latency of up to 1,773 ps. The tree
builder balanced the top's registers against that figure with delay
buffers, which put the clock at the lockup latches 7.1 ns late::

  625.0  625.0   clock clk (fall edge)
  7146.7 7771.7  clock network delay (propagated)
  -> u_lane6/scan_in[0] arrives at 7887.5 against a required 3361.1

Nothing in this run is a result of the design. The tree has to be built
again on the lane flow's views written after its clock tree, and its
latency then checked against the lanes' before repair.

Not run: hold repair, the repair after the tree, routing.

Top clock tree on the routed lane's views
-----------------------------------------

We built the top again up to its clock tree in ``build/flowtop/trial``, with the lane
views of the first clean lane route (commit 2144313, one session a corner). Those views
give the lane's clock tree as 202 to 222 ps at FF and 290 to 320 ps at SS
(``min_clock_tree_path`` and ``max_clock_tree_path``). The tree builder made a macro tree
of 5 buffers for the eight lane clock pins and a register tree of 429 buffers (364
clusters, at least 8 levels) for 4,288 sinks, and balanced them against the lanes'
insertion delay:

   267.14         network latency u_lane1/clk
          823.08 network latency scan_lockup8/CLK
   201.79    0.00 internal clock latency
   468.93  823.08 latency

The lockup latches, clocked on the falling edge at the lanes' scan inputs, are the
latest sinks. The worst setup path starts at a sequencer flop clocked at 684 ps at SS,
against about 560 to 590 ps for the lanes' registers (pin latency plus the views'
insertion delay), so the top's flops stand about 100 ps late. That costs hold at the
lanes' outputs and gives it back as setup.

=========================  ===========  ============  ==========  ==============
stage                      setup WNS    setup TNS     hold WNS    hold buffers
=========================  ===========  ============  ==========  ==============
after tree, before repair  -85.0 ps     -36.8 ns      -148.9 ps   none
after repair               +24.7 ps     0             +8.7 ps     1,310
global route, before       -39.6 ps     -5.0 ns       -130.7 ps
=========================  ===========  ============  ==========  ==============

Setup misses after the tree are in the sequencer's table (``u_sequencer.entry_value``),
about 1.1 ns of logic. Hold misses are at the lanes' ``ld_data`` inputs and the top's
``st_data`` registers. The global route uses only 4% of M7 and 20% of M2 to M4, with no
overflow, but its estimate moved hold at the lanes' ``ld_data`` inputs from +8.7 to
-130.7 ps.

The global route stage did not finish. With the incremental route opened ahead of
repair, ``repair_design`` legalized all 30,393 cells and timing repair then ran for
over 40 minutes without a line of progress. We reordered the stage as the lane's
(repair first, one incremental route after it) and started it again, and timing repair
had again not finished after about 50 minutes when the session had to end. The top's
detailed route, final database, GDS and sign-off run are therefore not done. The next
run should repair setup at the tree stage with more margin and limit the repair at
global route to the worst endpoints, or balance the top's flops about 100 ps earlier so that
hold repair has less to do.
