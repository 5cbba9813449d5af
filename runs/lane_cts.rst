Lane clock tree
===============

``make lane-cts`` builds the lane's tree from the placed lane at ``LSB_DEPTH`` 24
(``flow/lane/cts.tcl``). The tree uses ``BUFx12_ASAP7_75t_L`` only, with the clock wires
estimated on M5. The banks' ``rclk`` and ``wclk`` pins are taken off the clock net for the
build and then joined to the leaf net of the nearest register that the tree feeds
straight from the port, so that the banks are not clocked by a macro tree of their own.
After the tree the flow SDC is read again with ``::clock_tree_built`` set, so the port
budgets count from the built tree's mean arrival, and setup and hold are repaired with
both corners loaded.

Placement first
---------------

The deeper buffers made synthesis and placement run again. The outline grew from
120.042 x 77.760 um to 120.042 x 82.350 um (297 rows) at 53.91% utilization at the
floorplan, and the placed lane met setup with ideal clocks:

  outline: cells 3223.9 um2, macros 1872.6 um2, at 54% -> core 117.882 x 80.190 um, die 120.042 x 82.350 um
  placed: setup WNS 266.8 ps, TNS 0.0 ps, hold WNS -12.5 ps, cell area 5201.7 um2, utilization 55.0%

First run: hold repair with BUFx2
---------------------------------

The tree builder put the 73 clock gates on one tree (``clk``, about 120 ps at SS) and the
557 ungated registers on another (``clk_regs``, about 316 ps at SS), and inserted only
12 delay buffers to balance the gated branches against the register tree. The banks
hang on the register tree, so at FF they are clocked about 95 ps after the flops that
drive their write data:

  147.04 source latency u_load.g_half[22].stored[11]$_DFF_P_/CLK ^
 -241.41 target latency u_bank7.u_macro/wclk ^
 -102.36 hold skew

Before repair, 1,391 endpoints missed hold at FF: 588 bank inputs (down to -78 ps,
against the banks' 50 ps hold), 448 scan inputs and 347 data inputs. With a 15 ps margin
the repair saw 4,340 endpoints and inserted 8,450 ``BUFx2`` (``*xp*`` cells are on the
don't-use list, which bars the kit's HB delay cells). The lane went from 56.9% to 63.4%,
and global route on that database was still removing overflow after 90 iterations
(about 6 minutes) when we stopped it.

Fix
---

Hold repair now takes the HB delay cells back (``unset_dont_use`` on
``HB*xp67_ASAP7_75t_L`` before ``repair_timing -hold``), and the margin is 10 ps, which
still covers the 4 to 6 ps by which hold inside a block reads worse in flat timing. The
repair then saw 3,656 endpoints and inserted 3,725 buffers. A second trial with
``-balance_levels`` on the tree gave exactly the same tree and figures, so the tree
settings stayed as they were. The database in ``build/flow/lane`` comes from the trial
run of the final script (the two runs were identical to the last digit), and its stamp
was renewed afterwards.

=========================  ===========  ========  ===========  ==========  ===========
run                        setup WNS    TNS       hold WNS     buffers     area (util)
=========================  ===========  ========  ===========  ==========  ===========
after tree, before repair  +228.6 ps    0         -93.4 ps     none        5,374.8 um2 (56.9%)
BUFx2, 15 ps margin        +229.3 ps    0         +13.3 ps     8,450       5,990.9 um2 (63.4%)
HB cells, 10 ps margin     +229.2 ps    0         +8.5 ps      3,725       5,754.9 um2 (60.9%)
=========================  ===========  ========  ===========  ==========  ===========

Slack here is from placement parasitics, setup at SS and hold at FF, in the flow SDC.

Open
----

The 95 ps between the register tree and the gated branches is still there, and it is
what the bank inputs' hold buffers pay for. Balancing the two trees by hand (the banks on
an earlier level of the register tree, or delay on the gate inputs) was not tried.

Bank clock buffers
------------------

The first whole sign-off run found 25 clock pins over the 60 ps slew limit at TT,
all on register leaf nets near the banks. Each bank clock pin loads 25 fF (the
register file's Liberty is in pF), and ``cts.tcl`` had hung both pins of a bank on
the leaf net of the nearest register, so some leaf buffers drove four bank pins and
20 um of wire:

  clock: u_bank6.u_macro/rclk on clknet_leaf_45_clk_regs, 11.2 um from its register
  clock: u_bank7.u_macro/rclk on clknet_leaf_45_clk_regs, 20.3 um from its register

Each bank now gets a ``BUFx12`` of its own beside its pins. Fed from the leaf net, the
banks came 75 ps after the mean register arrival, 8 port registers fell outside the
62.5 ps window, and hold repair needed 3,275 buffers. Fed from the net above the leaf
buffer, the bank buffer stands level with that leaf buffer in the tree. The tree also
balances levels across the clock gates (``-balance_levels``), which an earlier trial
showed to change nothing by itself. ``report_clock_pins`` in ``flow/common/procs.tcl``
prints the figures below at the slow corner, on placement parasitics, for every
register and macro clock pin and for the 588 on port paths.

========================  ==============  ============  ================  ============
bank clock                arrival (SS)    port regs     worst clock slew  hold buffers
                                          outside 62.5  (SS)
========================  ==============  ============  ================  ============
leaf net of a register    258 to 362 ps   8             48.1 ps           3,275
net above the leaf        258 to 337 ps   0             49.3 ps           3,093
========================  ==============  ============  ================  ============

After repair the tree stage reads setup WNS +166.4 ps and hold WNS +8.8 ps (flow SDC,
placement parasitics), at 5,715.9 um2 (60.5%). Most hold buffers still sit on the
banks' write inputs, which need 50 ps of hold, and on scan hops between gated and
ungated branches.
