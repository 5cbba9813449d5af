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
