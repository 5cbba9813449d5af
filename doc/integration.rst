Integration notes
=================

Oleron is placed in the core as one hard block (``oleron_vpu``, 523.962 x 249.750 µm) that
contains its eight lanes. The scalar core abuts its north edge, where the dispatch and
completion pins are, and the load/store unit (LSU) sits across a spine to the north,
facing the load and store pins. It has one functional clock, ``clk`` at 800 MHz, and
the load and store streams run on that clock, so no link crosses a clock boundary.

Ports and budgets
-----------------

The budgets are input and output delays in functional mode, measured from the mean
clock arrival at the port registers. Every data port is registered inside the block.
The internal share is what remains of the 1,250 ps cycle after the budget and the
35 ps setup uncertainty.

============  =========================================================  ======  ========
interface     ports                                                      budget  internal
============  =========================================================  ======  ========
dispatch      ``disp_valid``, ``disp_ready``, ``disp_data[127:0]``       500 ps  715 ps
completion    ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data[63:0]``        500 ps  715 ps
load          ``ld_valid``, ``ld_ready``, ``ld_data[255:0]``,            560 ps  655 ps
              ``ld_credit``
store         ``st_valid``, ``st_ready``, ``st_data[255:0]``,            560 ps  655 ps
              ``st_credit``
============  =========================================================  ======  ========

The clock, reset and scan ports are ``clk``, ``scan_clk`` (100 MHz, asynchronous to
``clk``), ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. The meaning of every port is given in the Oleron-VPU interface
(Top ports).

``rst_n`` is asynchronous and must stay low for at least ``RESET_CYCLES`` (8) cycles of
``clk``. Within 8 cycles after it rises, ``disp_ready`` and ``ld_ready`` rise.

The load/store unit's side of the links
---------------------------------------

Both links carry lane ``k`` on bits ``[32k+31:32k]``, and beat ``b`` of an instruction
carries elements ``8b`` to ``8b+7``. A load or store of ``VL`` elements moves
``2*ceil(VL/16)`` beats (whole element groups). The LSU must keep to the rules below.

* It sends a load beat only while it holds a load credit. It starts with none, and
  Oleron returns ``LSB_DEPTH`` credits on ``ld_credit``, one a cycle, after
  ``ld_ready`` rises. Each pulse on ``ld_credit`` returns one beat's credit.
* Load beats are taken by load instructions in dispatch order, and a beat may be sent
  before its load is dispatched. Every beat sent while ``ld_ready`` is high is
  accepted.
* It returns one store credit per pulse on ``st_credit`` and holds ``st_ready`` high
  while its side of the store link is up. Oleron sends a store beat only while it holds
  a credit and ``st_ready`` is high. Oleron's count of store credits is sized for
  ``LSB_DEPTH``, so the LSU must never have more than ``LSB_DEPTH`` store credits
  out at a time.
* It takes ``ld_ready`` low as a reset of both links. It then drops its unspent load
  credits and discards every load beat not yet sent and every unfinished store. When
  ``ld_ready`` rises, it returns its store buffer's credits on ``st_credit``.
* After that rise, the first load beat belongs to the first load dispatched after the
  reset, and the first store beat to the first store.

While Oleron is in reset, ``disp_ready``, ``cmpl_valid``, ``ld_ready``, ``ld_credit``
and ``st_valid`` are low, from the edge after ``rst_n`` falls at the latest, and
``st_credit`` is ignored. The specification does not define a reset of the LSU alone,
so ``rst_n`` must be held low whenever the LSU is reset.

Pin order
---------

The dispatch, completion, load and store pins are on the north edge. The LSU's pin
order interleaves its two half-beats, so its element slots run 0, 4, 1, 5, 2, 6, 3, 7
from west to east. Slot ``k`` holds bits ``[32k+31:32k]`` of both ``ld_data`` and
``st_data``, and lane ``k`` sits in column ``k mod 4``, directly below its slot.

========  ==========================================  ============
position  pins                                        lanes below
========  ==========================================  ============
1 (west)  slot 0, slot 4                              0, 4
2         slot 1, slot 5                              1, 5
3         dispatch and completion                     (sequencer)
4         slot 2, slot 6                              2, 6
5 (east)  slot 3, slot 7                              3, 7
========  ==========================================  ============

The clock, reset and scan pins are at the middle of the south edge. The table that the
pin placement script reads, with the order of the individual bits and the place of the
single-bit link controls, is kept in the flow's top-level folder.

Scan
----

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``). Each lane has
two chains of its own, and they join top chains, so each of the 16 passes through one
lane.

======  =============  ===========  ==================================================
mode    ``scan_mode``  ``scan_en``  effect
======  =============  ===========  ==================================================
func    0              0            ``clk`` at every register
shift   1              1            ``scan_clk`` at every register, internal reset
                                    held inactive
======  =============  ===========  ==================================================

Shift runs at 100 MHz on ``scan_clk``. ``scan_en`` is also the test enable of every
clock gate. The register-file macros are not held off in shift mode, so they see the
random read and write enables that the shifted flops give them, including a read and a
write of one word on the same edge. Their contents after a scan test are undefined, and
a tester model of the macro must tolerate that. ``make scan-lane`` and ``make scan-top``
shift a pattern through every chain of the final netlists and check what comes out.

Power
-----

The block's grid is fed from the package bumps on its M9 straps, under 16 µm pads on a
50 µm pitch for each rail. The block uses M8 and M9 for power only and routes signals
up to M7. Its static drop stays within 2.5% per rail for both levels together, with
every register-file macro at 1.2 mW.

Hand-off views
--------------

``make handoff`` builds the views below from the routed databases into
``build/handoff``. The lane's set is complete; the top's needs its routed database,
which is not built yet.

* GDS of the top with its eight lanes merged in, and of the lane.
* LEF abstract of the top and of the lane.
* Liberty timing models at the slow, fast and typical corners, each written in a
  session with only that corner loaded.
* Verilog netlist of the top and of the lane.
* SPEF of the top and of the lane. The kit has one set of extraction rules, so one
  SPEF serves every corner.
* SDC of each level for the func and shift modes. They read their port budgets from
  the mean clock arrival with the sign-off command's ``sdc.tcl`` helper
  (``at_mean_arrival``), which the integrating flow must provide.
