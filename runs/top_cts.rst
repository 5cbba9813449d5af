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

Top clock tree with its own lane branch
---------------------------------------

The global route of that run showed where the hold misses came from. The tree builder had
clustered the eight lane clock pins four to a cluster (240 um across) and, with fewer
sinks than its leaf limit of 15, hung every pin at the end of about 267 um of wire:
``u_lane3/clk`` saw 288 ps of slew and 96 ps of wire delay on the placement estimate,
and 649 ps and 216 ps on the routed one. The lanes' clocks therefore moved about 120 ps
later between the tree stage and global route, and hold at their inputs with them.
``-macro_clustering_size 1`` changed nothing at eight sinks (same 267 um average).

``flow/top/lane_clock.tcl`` now takes the lane clock pins off the tree builder's net
before it runs, and afterwards builds their branch by hand: a root buffer beside the
clock mux, an H over the four lane columns in the channel between the two lane rows
(a repeater wherever a wire would pass 70 um and a buffer can stand), a buffer for each
column and a leaf buffer one micron above each lane clock pin, 18 BUFx12 in all. Buffers
then go in front of the register tree's root until the top's registers stand a set lead
after the lane clock pins, at the fast corner, on the mean. The lead comes from the lane
views: a lane input holds for up to 134 ps after the lane clock pin and a lane output
changes 206 ps after it at the earliest, so paths without logic allow about 110 to
190 ps; ``TOP_LANE_CLOCK_LEAD`` is 150 ps.

Built against the lane views of the previous lane route (same LEF; Liberty without the
lane's last slew and hold repairs), in ``build/flowtop/top``:

  lane clock: 18 buffers from core_clk to the lane clock pins
  lane clock: fast corner, top registers at 400.2 ps, lane clock pins at 240.7 ps, lead 159.5 ps (target 150), 12 delay buffers
  cts_before_repair: setup WNS -60.5 ps, TNS -12576.2 ps, hold WNS -104.2 ps, TNS -25892.4 ps
  cts: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps, cell area 83342.7 um2, utilization 65.9%

At the slow corner the lanes' registers (pin latency plus the views' internal latency
of 311 ps) then sit at about 760 to 780 ps, against a mean of 761 ps for the top's
registers. Hold repair after the tree still inserts 1,194 hold buffers, mostly at the
``ld_data`` input registers, which the input budgets count from the tree's mean arrival.
The worst lane input path of the earlier run (``ld_data_q[125]`` to
``u_lane3/ld_data[29]``) reads +58.7 ps of hold before any repair.

Global route on that tree
-------------------------

With the lanes' clock fixed, the routed estimate read setup -426 ps at
``u_lane0/cmd_bank_wsrc[13]``: the router had put that net, from the arbiter in a lane
channel to the strip and the row channel, on 137 um of M2 and 174 um of M3 (66 fF against
31 fF on the placement estimate). With ``global_route -resistance_aware`` the same tree
read setup -16.1 ps and hold +4.6 ps, and with the top's smaller layer adjustments
(``M2 0.3 M3 0.25 M4 0.15``, the top uses 15% of its resources) -11.3 ps and +1.3 ps.
Slew stays the open point: 463 pins over their limit on the routed estimate, against one
on the placement estimate after the tree, all on routes longer or more resistive than
their Steiner estimate.

Repair on the routed estimate is slow on the top because every repeater reroutes its
nets through the global router (``updateDirtyRoutes`` under ``repair_design``, seen in a
stack trace), inside an incremental route or not: ``repair_design`` took about 25 minutes
for 536 slew and capacitance misses (413 cells resized, 144 buffers). A repair on a
placement estimate with pessimistic wires (twice M2's resistance) was fast but took the
misses only from 473 to 202 and setup from -16 to -70 ps, and with 1.5 times M2's
resistance from 463 to 415 and setup to -56 ps, so it is not in the flow.
