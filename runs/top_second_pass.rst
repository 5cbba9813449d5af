Top second pass: lane clock branch, reset synchronizer and bump feed
====================================================================

The first routed top (``build/flowtop/top``, 56388d3) failed hold at the north-row lanes'
inputs, port skew at the reset synchronizer and static IR drop. We read the causes from
its extracted timing (the sign-off SPEF loaded in OpenROAD, one corner a report) and from
the sign-off drop run, changed the lane clock branch, the synchronizer's placement and the
M9 grid, and started a second top build (``build/flowtop/top2``, scripts of 4e4fc0f, 8 threads) from
synthesis against the final lane views. This record has the diagnosis, the changes and what the second build had
reached when this record was written.

Lane clock branch
-----------------

The lanes' clock pins all sit on each lane's north edge. The first branch ran an H in the
row channel, so a north-row lane's leaf buffer was fed over 89 um of M7 across its own
lane, and the root buffer beside the clock mux (placed in the strip) fed the H's centre
over 89 um across ``u_lane2``. Neither wire can take a buffer. Extracted at FF:

==========================  ===============  ===============
stage                        north row lane   south row lane
==========================  ===============  ===============
``lane_clk_centre/Y``        97.1 ps          97.1 ps
leaf buffer to the pin       72.4 ps          23.6 ps
lane clock pin               385.8 ps         337.0 ps
==========================  ===============  ===============

The top's registers came out at 424.7 ps on the mean, so the lead over the lane pins was
about 63 ps, against 159.5 ps on the placement estimate at the tree stage, and only about
20 ps for the north row. Hold at the lane inputs followed it exactly:

=====  ==================  =====  ==================
lane   worst ``ld_data``    lane   worst ``ld_data``
=====  ==================  =====  ==================
0      -37.4 ps             4      +71.0 ps
1      -50.7 ps             5      +73.5 ps
2      -68.8 ps             6      +46.5 ps
3      -85.0 ps             7      +32.4 ps
=====  ==================  =====  ==================

The new branch (``flow/top/lane_clock.tcl``) runs an H in the strip for the north row and a
trunk down the centre column channel to an H in the row channel for the south row. The
north H gets as many buffers in series as the trunk, the shorter half of each H gets
buffers up to the longer half's count, and the reach between buffers is 40 um instead of
70. No branch wire crosses a lane.

Reset synchronizer
------------------

Port skew failed at ``u_reset_sync.stage2`` (786.1 ps at SS against a mean of 688.3 ps).
The placer had put both synchronizer flops beside ``rst_n`` at the bottom of the centre
channel, and the tree gave them a leaf of their own (``clkbuf_leaf_359``, 117 ps at SS).
``flow/top/place.tcl`` now moves them into the strip above the centre channel after
global placement, among the port registers.

Bump feed
---------

The drop run read 2.78% on VDD and 3.75% on VSS against 2.0%. A hand estimate, with the
current of one bump (0.62 A over 40 VSS bumps, 15.6 mA each) spread along two 1.6 um M9
straps at 0.4 ohm a square, puts most of the drop in M9 within 25 um of each pad. VSS also had only 40 bumps
to VDD's 50, since a 50 um grid started at 50 um leaves four rows on a 250 um die. The
grid now starts at 12.5 um for VDD and 37.5 um for VSS (55 and 50 bumps), runs four 2 um
M9 straps (the deck's widest) of each net under every pad on a 4 um pitch, and feeds each
strap at four points under the pad, 16 points a bump. pdngen dropped every second strap
when each was its own ``add_pdn_stripe``, so the four go in one call with a net list.

Second build
------------

The second build was synthesised against the final lane views (the first used the views
of the previous lane route). At the tree stage the branch reported:

::

  lane clock: row channel at y 90.45 um, strip H at y 183.74 um, trunk at x 261.98 um, ...
  lane clock: 53 buffers from core_clk to the lane clock pins, 3 on the trunk
  lane clock: fast corner, top registers at 463.3 ps, lane clock pins at 313.0 ps, lead 150.3 ps (target 150), 17 delay buffers
  cts_before_repair: setup WNS -95.7 ps, TNS -21295.2 ps, hold WNS -117.3 ps, TNS -30405.5 ps

The worst setup endpoint before repair is ``u_lane4/rst_n``, which is the price of the
synchronizer's move: one register drives the resets of every lane, because synthesis
merged the eight per-lane reset flops that the RTL keeps apart (``lane_reset_q``).

The tree stage's setup repair took about 60 minutes (1,200 iterations on 1,109 endpoints,
worst ``u_lane4/rst_n`` throughout, against a few minutes in the first build) and ended at
setup +20.2 ps on the placement estimate (186 cells resized, 50 buffers). Hold repair then
started from -117.3 ps at 832 endpoints.

Not done: the second build was in its tree stage's hold repair when this record was
written, so it has no routed figure, no drop and no sign-off run. The drop figures above
are from the first build. The merged reset flops need a keep attribute in the RTL and a
new synthesis.
