Lane placement
==============

``make lane-place`` runs global placement, stitches the two chains, buffers, legalizes
and reports timing at SS (setup) and FF (hold) with both corners loaded, the 5% and 10%
derates and 35 ps of setup uncertainty, from the flow SDC. Clocks are ideal at this
stage.

First run: scan_en
------------------

The first run on the real lane missed by almost 200 ps, every worst path ending at a
scan enable:

  u_operand_ia.g_slot[0].stored[15]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1161.56 1358.08 -196.53 (VIOLATED)
  placed: setup WNS -196.5 ps, TNS -53544.1 ps, hold WNS -1.3 ps

The flow SDC leaves ``scan_en`` free, so that shift paths get hold repair, and so it
timed the enable into 3,663 ``SE`` pins within one 1250 ps cycle after its 450 ps input
budget. That check never applies on the chip: in ``func`` the enable is held at 0, and it
changes only in ``shift``, where the clock period is 10 ns. The flow SDC now gives the
enable 8 cycles for setup (``set_multicycle_path -setup 8`` and ``-hold 7`` from
``scan_en``) and keeps its hold check on the same edge. The mode SDCs are unchanged.

Result
------

==========================  ============  ==========  ==========  ================
run                         setup WNS     TNS         hold WNS    area (with macros)
==========================  ============  ==========  ==========  ================
first, scan_en in 1 cycle   -196.5 ps     -53544 ps   -1.3 ps     4,906.3 um2
scan_en multicycle          +246.2 ps     0           -0.5 ps     4,907.0 um2
after a lane RTL update     +276.1 ps     0           +1.0 ps     4,860.4 um2
==========================  ============  ==========  ==========  ================

The last run was repeated with the same inputs and gave the same figures. A trial global
route of the placed lane on M2 to M6 had no overflow (36% of the resources used, M2 the
fullest at 47%).

Worst paths
-----------

Worst path of each start and end group at SS, for the RTL:

=======  =============================================  ==============================
slack    start                                          end
=======  =============================================  ==============================
276 ps   ``u_fma.s3_norm_shift[1]``                     ``u_fma_results`` (FMA result buffer)
291 ps   ``u_fma.s2_addend_operand[11]``                ``u_fma.s3_norm_shift[0]``
295 ps   ``int_b[2]``                                   ``u_int_results`` (INT result buffer)
341 ps   ``lane_id[0]`` (input)                         ``write_halves_e1[0][0]``
364 ps   ``u_fma.s3_norm_shift[1]``                     ``sts_fma_flags[0]``
420 ps   ``fma_b[16]``                                  ``u_fma.s1_product_sum[23]``
=======  =============================================  ==============================

On the worst path, ``s3_norm_shift[1]`` drives 97 loads through two ``BUFx3`` (160 ps)
before a chain of 15 AND and OA gates that ends in the result buffer's select. All
paths meet with more than 20% of the period to spare, so nothing in the RTL needs to
change for placement. Hold is repaired after the clock tree.

Not done at this stage: the clock tree, hold repair, routing and the sign-off modes.
Reading the shift-mode SDC into the placed lane reports unconstrained ``SI`` pins behind
the clock gates, because OpenSTA passes no edge through an ICG whose test enable is
held at 1. The flow's own checks use the flow SDC, where the enable is free.
