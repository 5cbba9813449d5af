Lane port budgets
=================

The lane's ports meet the top's command register, the top's port registers and the
load/store data pins, all in the top's north strip. The budgets in
``flow/lane/oleron_lane.ports.sdc`` are derived from the top's floorplan and give each
side room to close. They count from the mean clock arrival (``at_mean_arrival``).

Wire delay
----------

A lane sits up to about 250 um below the strip and up to 250 um to the side of the
command register, so the longest route is about 500 um, on M7 over the lanes. We timed a
chain of ten ``BUFx4_ASAP7_75t_L`` at SS with M7 segments in between (the platform's
M7 RC, 12.5 ohm/um and 0.147 fF/um, distributed over 20 pieces per segment) in ``sta``:

==============  =====================  ==========
segment (um)    stage delay (ps)       ps per um
==============  =====================  ==========
50              46.2                   0.92
100             65.8                   0.66
150             87.5                   0.58
==============  =====================  ==========

At 150 um segments the 500 um route takes 290 ps, or 305 ps with the 5% derate.

Inputs
------

The command word leaves a top register (``SDFHx1`` clock to QN is 69 ps at SS with
derate, from the placed lane's report) and fans out to the eight lanes. The budget is

  70 ps (clock to output) + 305 ps (wire) + about 35 ps (fan-out to eight lanes)
  = 410 ps, set to 450 ps.

This leaves the lane 1250 - 450 - 35 (uncertainty) - 44 (setup) = 721 ps from pin to
its input register. The top sees 410 ps plus the lane's own pin-to-register arc (about
60 ps) and the same setup and uncertainty, about 550 ps of the 1250 ps period. The
minimum input delay is 20 ps: the top register's clock to output at FF with the early
derate, with no wire.

Outputs
-------

``st_data`` and ``sts_*`` leave lane registers and reach top registers in the strip. The
budget is 305 ps of wire plus a 44 ps setup, 349 ps, also set to 450 ps. Inside the lane
the register's 70 ps and an output buffer fit easily in 1250 - 450 - 35 = 765 ps. The
minimum output delay is 0 ps, the top register's hold at FF.

Every port gets a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load (about 60 um of M7 to
the first repeater). The scan ports have the same budgets in both modes, against
``clk`` in ``func`` and ``scan_clk`` in ``shift``.

Results at placement
--------------------

The placed lane has 341 ps of slack on its worst input path (``lane_id[0]`` to
``write_halves_e1[0][0]``) and 429 ps on ``rst_n``, so the 450 ps budget is not the limit
inside the lane. The top's side is not timed yet.
