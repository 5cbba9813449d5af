Integration notes
=================

Oleron is placed in the core as one hard block (``oleron_vpu``, 523.962 x 249.750 µm) that
contains its eight lanes. The scalar core abuts its north edge, where the dispatch and
completion pins are, and the load/store unit (LSU) sits across a spine to the north,
facing the load and store pins. It has one functional clock, ``clk`` at 800 MHz, and
the load and store streams run on that clock, so no link crosses a clock boundary. The
block routes signals on M1 to M7 and uses M8 and M9 for power only.

The layout figures below come from the top's layout of 0876d09, the RTL before the
launch reads (Sign-off after the store and arbiter changes, in the run records), unless
they name release 1.1's, and from the lane's clean
run of 99c93a7, whose RTL, constraints and flow the lane keeps. Each table or
paragraph names the step or the read-only session that gave its figures.

Ports and budgets
-----------------

The budgets are input and output delays in functional mode, counted from the mean clock
arrival at the block's port registers (the Clock section gives that arrival). Every data
bus is registered at the port. The internal share is what remains of the 1,250 ps cycle
after the budget and the 35 ps setup uncertainty. The meaning of every port is given in
the Oleron-VPU interface (Top ports).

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
``scan_out[15:0]``. The SDC of each mode sets the rest of what the block was closed
against (the scan ports here are ``scan_in``, ``scan_out``, ``scan_en`` and
``scan_mode``):

==============================  ===================================  ===================================
setting                         func                                 shift
==============================  ===================================  ===================================
clock                           ``clk``, 1,250 ps                    ``scan_clk``, 10,000 ps
uncertainty                     35 ps setup, 8 ps hold               35 ps setup, 8 ps hold
link ports                      budgets above                        2,000 ps in and out
scan ports                      500 ps in and out                    2,000 ps in and out
minimum delay, every port       0 ps                                 0 ps
``rst_n``                       at most 1,000 ps to the              at most 1,000 ps to the
                                synchronizer, no hold check          synchronizer, no hold check
driver of every input           ``BUFx4_ASAP7_75t_L``                ``BUFx4_ASAP7_75t_L``
load of every output            4 fF                                 4 fF
slew at every pin               the cells' 320 ps, and the lane      the cells' 320 ps, and the lane
                                view's limit at lane input pins      view's limit at lane input pins
==============================  ===================================  ===================================

In the top's sign-off run of release 1.1 (``signoff run signoff/oleron_vpu.toml``),
whose layout the present hand-off holds, the 899 port registers stand within 40.1 ps
of their mean clock arrival at SS, 32.1 ps at TT and 27.7 ps at FF, against 62.5 ps.
The layout of 0876d09 gave 63.5 ps at SS, and that of the present RTL has not yet been
signed off. The five flow-control outputs
``disp_ready``, ``cmpl_valid``, ``ld_ready``, ``ld_credit`` and ``st_valid`` are a
register ANDed with the units' registered reset, so that they fall at an edge of
``clk``, one edge before the logic behind them enters reset.

The load/store unit's side of the links
---------------------------------------

Both links carry lane ``k`` on bits ``[32k+31:32k]``, and beat ``b`` of an instruction
carries elements ``8b`` to ``8b+7``. A load or store of ``VL`` elements moves
``2*ceil(VL/16)`` beats (whole element groups). The LSU must keep to the rules below.

* It sends a load beat only while it holds a load credit. It starts with none, and
  Oleron returns ``LSB_DEPTH`` (24) credits on ``ld_credit``, one a cycle, after
  ``ld_ready`` rises, the first in the first cycle in which ``ld_ready`` is high. Each pulse on ``ld_credit`` returns one beat's credit.
* Load beats are taken by load instructions in dispatch order, and a beat may be sent
  before its load is dispatched. Every beat sent while ``ld_ready`` is high is
  accepted.
* It returns one store credit per pulse on ``st_credit`` and holds ``st_ready`` high
  while its side of the store link is up. Oleron sends a store beat only while it holds
  a credit and ``st_ready`` is high, apart from the few beats at a reset that Reset
  below describes. Oleron's count of store credits is sized for
  ``LSB_DEPTH``, so the LSU must never have more than ``LSB_DEPTH`` store credits
  out at a time.
* It sends a load beat within one cycle of receiving a credit and returns a store
  credit within one cycle of taking the beat, because the sustained rates of the
  specification assume these turn-arounds (Oleron-VPU interface, Links).

What the LSU does when ``ld_ready`` falls is given under Reset below.

Pin order
---------

Every signal pin is an M5 pin of 0.024 x 0.5 µm on the die edge. The dispatch,
completion, load and store pins are on the north edge in the LSU's pin order, which
interleaves the LSU's two half-beats, so its element slots run 0, 4, 1, 5, 2, 6, 3, 7
from west to east. Slot ``k`` holds bits ``[32k+31:32k]`` of both ``ld_data`` and
``st_data``. The lanes stand under this order as the Oleron-VPU specification
(Floorplan) places them. Lane ``k`` is in column ``k mod 4`` and row ``k div 4``, so
slots ``k`` and ``k+4`` share the span over column ``k mod 4``. The upper-row lane's
slot takes the west half of the span and the lower-row lane's slot the east half,
where its wires drop into the row channel.

Within a slot the ``ld_data`` bits come first, in ascending order from west to east,
followed by the ``st_data`` bits in ascending order. The pin placement script reads
the order from ``flow/top/pins.tsv``, which holds every pin with its edge, group and
place in the order. The positions below were read from the top's final database of the
clean run of 99c93a7 in a read-only OpenROAD session. The pin order, the pin placement
script and the outline have not changed since, and in release 1.1's final DEF (35d7ee6)
``clk``, ``ld_data[0]``, ``disp_valid``, ``st_data[255]`` and ``scan_out[15]`` stand
where the table and the text below put them. The other pins were not read again.

====  ===================================================================  ================  ============
 no.  pins, west to east                                                   x (µm)            lane below
====  ===================================================================  ================  ============
1     ``ld_data[31:0]``, ``st_data[31:0]`` (slot 0)                        5.3 to 63.9       0
2     ``ld_data[159:128]``, ``st_data[159:128]`` (slot 4)                  64.8 to 123.4     4
3     ``ld_data[63:32]``, ``st_data[63:32]`` (slot 1)                      137.1 to 186.6    1
4     ``ld_data[191:160]``, ``st_data[191:160]`` (slot 5)                  187.4 to 236.8    5
5     ``ld_valid``, ``ld_ready``, ``ld_credit``, ``disp_valid``,           237.9 to 269.5    centre
      ``disp_ready``, ``disp_data[127:0]``                                                   channel
6     ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data[63:0]``, ``st_valid``,   269.8 to 286.1    centre
      ``st_ready``, ``st_credit``                                                            channel
7     ``ld_data[95:64]``, ``st_data[95:64]`` (slot 2)                      287.1 to 336.6    2
8     ``ld_data[223:192]``, ``st_data[223:192]`` (slot 6)                  337.4 to 386.9    6
9     ``ld_data[127:96]``, ``st_data[127:96]`` (slot 3)                    400.6 to 459.2    3
10    ``ld_data[255:224]``, ``st_data[255:224]`` (slot 7)                  460.1 to 518.7    7
====  ===================================================================  ================  ============

Data pins stand on a pitch of about 0.93 µm over columns 0 and 3 and 0.79 µm over
columns 1 and 2, and the link pins of groups 5 and 6 on a pitch of 0.24 µm. The clock,
reset and scan pins are at the middle of the south edge on a pitch of 0.96 µm, from
west to east ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``, ``scan_mode``, ``clk``,
``scan_clk``, ``rst_n`` and ``scan_out[0]`` to ``scan_out[15]`` (244.7 to 279.3 µm,
``clk`` at 262.0 µm).

Clock
-----

``clk`` enters at the south edge and passes a clock mux behind a wrapper, which selects
``scan_clk`` in shift mode. From the mux the lane clock pins get a branch of their own,
and the top's registers are clocked from a separate tree behind delay buffers, so that
they stand a set lead after the lane clock pins (Oleron-VPU specification, Floorplan).
The lanes' registers then sit behind each lane's own tree.

The table gives the insertion delay from the ``clk`` pin in functional mode, as the
latest rise arrival without the 5% OCV derate. It was read by ``make clock-table``
(``scripts/clock_table.tcl``), a read-only OpenSTA session in ``openroad`` for one level
and one corner, with only that corner's Liberty views loaded. The top's session reads
the top's final database, the lane's Liberty views, the top's sign-off SPEF of the
corner and ``flow/top/oleron_vpu.func.sdc``. It sets the derates back to 1 and reads
``arrival_max_rise`` at the clock pins of ``all_registers -edge_triggered``, without the
lane clock pins, which the lane's view also makes register clock pins. The lane's
session reads the lane's final database with the lane's sign-off SPEF and
``flow/lane/oleron_lane.func.sdc``, from the lane's ``clk`` pin. Both ran on the top's
final database of the layout at commit 35d7ee6 and on the lane's final database and
the sign-off SPEFs of both levels in the same build. For example, the top at SS is
read by ``make clock-table CLOCK_LEVEL=top CLOCK_CORNER=SS``.

===================================  ===============  ===============  ===============
arrival                              SS               TT               FF
===================================  ===============  ===============  ===============
top registers, mean                  795.9 ps         598.7 ps         488.1 ps
top registers, range                 765.6 to 836.3   574.4 to 630.9   466.9 to 516.0
lane clock pins, mean                510.3 ps         385.1 ps         314.2 ps
lane clock pins, range               496.6 to 524.3   375.2 to 395.7   306.6 to 322.3
lane pin to lane registers, mean     282.7 ps         208.2 ps         166.2 ps
lane pin to lane registers, range    247.8 to 338.9   182.3 to 256.0   144.9 to 209.6
lead over the lane clock pins, mean  285.6 ps         213.5 ps         173.9 ps
===================================  ===============  ===============  ===============

The top has 4,410 register clock pins and eight lane clock pins. In the lane the 4,203
flops and the read clocks of the eight macros make 4,211 clock pins. A range runs from
the earliest to the latest pin, and the lead is the top's register mean less the lane
clock pins' mean. The lane's RTL, constraints and flow have not changed since the clean
run of 99c93a7, and its figures equal that run's to the 0.1 ps.

Adding the two levels, a lane's registers are clocked 793.0 ps after ``clk`` at SS on
the mean, 593.3 ps at TT and 480.4 ps at FF, close to the top's own. The clock tree
stage sets the lead on early arrivals at FF against a target of 150 ps, and on the
final database the same session gives 169.1 ps at FF. The port budgets count from the
mean over the port registers alone, which the top's sign-off run gives as 785.4 ps at
SS, 591.5 ps at TT and 482.5 ps at FF. The session above, which reads the latest
arrival without the derate, gives 793.2, 598.0 and 488.5 ps over the same 899
registers. Clock slew at the register pins is at most 28.0 ps at TT in the top and 26.7 ps at
the lane's flops, against 60 ps. The macros' read clock pins in the lane see more,
44.2 ps at TT and 58.1 ps at SS.

Reset
-----

``rst_n`` is asynchronous and active low. A two-stage synchronizer behind a wrapper
takes both of its edges on ``clk`` and drives a registered reset to the top's units
and to each lane. Every flop has a synchronous reset, so ``clk`` must run while
``rst_n`` is low. The rules below are those of the Oleron-VPU interface (Reset)
and the Oleron-VPU specification (Reset).

=====================================  ======================================================
rule                                   value
=====================================  ======================================================
minimum low time                       ``RESET_CYCLES`` (8) cycles of ``clk``
``scan_mode`` during a reset           low, because shift mode holds the synchronized reset
                                       inactive
outputs in reset                       ``disp_ready``, ``cmpl_valid``, ``ld_ready``,
                                       ``ld_credit`` and ``st_valid`` low from the third
                                       edge of ``clk`` after ``rst_n`` falls, or the fourth
                                       when it falls within a setup time of the first
inputs in reset                        the logic enters reset one edge after the outputs
                                       fall, so no transfer is accepted, and ``st_credit``
                                       is ignored
after ``rst_n`` rises                  ``disp_ready`` and ``ld_ready`` high within 8 cycles,
                                       then 24 pulses on ``ld_credit``, one a cycle, the
                                       first in the first cycle in which ``ld_ready`` is
                                       high
state after a reset                    every instruction ended, both buffers and both links
                                       empty, ``VL`` 256, exception mask ``4'b1111``, every
                                       counter 0
vector registers                       not reset; an element that an instruction open at
                                       the reset writes holds its old value or one that
                                       such an instruction wrote
=====================================  ======================================================

Instructions in flight at a reset send no completion. The scalar core must therefore
treat a reset of Oleron as the end of every instruction that it has dispatched.

A reset of Oleron is also a reset of both load and store links, which the LSU sees as
``ld_ready`` low. While ``ld_ready`` is low the LSU drops its unspent load credits and
discards every load beat not yet sent and every unfinished store. When ``ld_ready``
rises, it returns its store buffer's credits on ``st_credit`` (``LSB_DEPTH``, one a
cycle), while Oleron returns its ``LSB_DEPTH`` load credits, the first in the first
cycle in which ``ld_ready`` is high. After that rise, the first
load beat belongs to the first load dispatched after the reset, and the first store
beat to the first store. The specification defines no reset of the LSU alone, and
``st_ready`` must not fall except in a reset of the LSU, so ``rst_n`` must be held low
whenever the LSU is reset. The LSU may enter its reset in any cycle in which ``rst_n``
is low, the first one included. Oleron can then still send a few store beats with
``st_ready`` low before ``st_valid`` falls. The LSU must ignore them, and a store that
loses a beat this way sends no completion (Oleron-VPU interface, Links).

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each lane has two
chains of its own, and chain ``k`` runs through a segment of the top's flops nearest its
lane, then through chain ``k mod 2`` of lane ``k div 2``, and back out. A lockup latch
(``scan_lockup0`` to ``scan_lockup15``, a ``DLL`` cell open while the clock is low)
stands at each lane's ``scan_in`` pin and is clocked from the top's register tree, so it
holds the top's last bit for half a cycle before the lane's first flop takes it. The
chains below were traced from the final netlists by ``make scan-top``, which shifted a
pattern through every chain and got it back after exactly the traced length.

===================  ==================  ======  =======  ===========
chains               lane chain          flops   lockup   at
                                                 latches  ``scan_out``
===================  ==================  ======  =======  ===========
0, 2, 4 ... 14       chain 0 of lane     2,377   1        inverted
                     ``k div 2`` (2,101
                     flops)
1, 3, 5              chain 1 of lane     2,378   1        as shifted
                     ``k div 2`` (2,102
                     flops)
7, 9, 11 ... 15      chain 1 of lane     2,379   1        inverted
                     ``k div 2`` (2,102
                     flops)
===================  ==================  ======  =======  ===========

The figures are those of the top's layout of 0876d09. The chains hold all
38,045 scan flops. The two stages of the reset synchronizer are
plain ``DFFHQN`` flops on no chain, so that the first stage feeds only the second. A full load of
the longest chain takes 2,379 shift cycles, or 23.8 µs at 100 MHz.

======  =============  ===========  ====================================================
mode    ``scan_mode``  ``scan_en``  effect
======  =============  ===========  ====================================================
func    0              0            ``clk`` at every register, functional inputs
shift   1              1            ``scan_clk`` at every register, scan inputs, every
                                    clock gate open, synchronized reset held inactive
======  =============  ===========  ====================================================

Shift runs at 100 MHz on ``scan_clk``. ``scan_en`` is also the test enable of every
clock gate. Only these two modes are constrained and signed off. With ``scan_mode``
high and ``scan_en`` low the flops take their functional inputs on ``scan_clk``, and no
timing of that state has been checked. After a scan test a reset with ``scan_mode`` low
is needed before functional use.

The register-file macros are not held off in shift mode, so they see the random read
and write enables that the shifted flops give them, including a read and a write of one
word on the same edge. Their contents after a scan test are undefined, and a tester
model of the macro must tolerate that. The macro model asserts on a read and a write of
one word at one edge, so the scan simulation runs with assertions off. Known weaknesses
below gives what this means for power.

Power
-----

The block's grid is fed from the package bumps on its M9 straps. The bump model places
16 µm pads on a 50 µm pitch for each rail, VDD at (12.5 + 50i, 12.5 + 50j) µm and VSS at
(37.5 + 50i, 37.5 + 50j) µm, which gives 55 VDD and 50 VSS bumps on the die. Four 2 µm
M9 straps of the pad's net run under each pad on a 4 µm pitch, and the pad feeds each
of them at four points, so the grid has 880 VDD and 800 VSS feed points. The grid stage
(``flow/top/pdn.tcl``) lays the straps under the pads and writes these points, and the
top's sign-off reads the same list from ``signoff/oleron_vpu.power.toml``, which it
holds equal to the flow's copy. The drop figures hold for bumps at these places, and
another bump map needs the analysis run again.

The static drop limit of 2.5% per rail is split as 0.5% for the lane and 2.0% for the
top, because the drops of the two levels add. The figures below are the sign-off's
static analysis at the power of the workload run at TT, as a share of the 0.70 V that
the analysis applies. The current per rail is that power divided by 0.70 V, and the
largest segment current is the highest current in one grid segment of the rail.

===========  ========  =======  ================  ================  =====  =============
level        power     current  VDD drop          VSS drop          limit  largest
                       per                                                 segment
                       rail                                                current
===========  ========  =======  ================  ================  =====  =============
lane         52.9 mW   75.6 mA  0.34% (2.35 mV)   0.29% (2.03 mV)   0.5%   0.51 mA
top          437.1 mW  624 mA   1.16% (8.13 mV)   1.38% (9.69 mV)   2.0%   6.31 mA VDD,
                                                                           5.41 mA VSS
both levels                     1.50% (10.48 mV)  1.67% (11.72 mV)  2.5%
===========  ========  =======  ================  ================  =====  =============

The lane's row comes from its sign-off run (the same figures as in the clean run of
99c93a7) and the top's from the top's sign-off run of release 1.1's layout (35d7ee6), which was not repeated on the present RTL's layout. The top's power includes its eight lanes, and the
last row adds the drops of the two levels. The lane's worst drop is
at the pins of ``u_bank0.u_macro`` and the top's in the macro band of lane 6 in the
lower row (327.9, 41.9 µm). The top counts each lane with the 52.9 mW of the lane's own
run, so its own logic draws 13.6 mW. In millivolts the specification's shares are 3.2 mV
for the lane and 12.6 mV for the top at 0.63 V, and the figures above are within them
too.

The specification assumes 1.2 mW per register-file macro at full rate. The sign-off adds
that 1.2 mW to each macro on top of the power that the macro's Liberty view gives for
the workload (4.47 mW a macro at TT), so each macro counts 5.67 mW, and the eight
macros make 45.3 mW of the lane's 52.9 mW. Both parts rest on the macro's typical-only
model, so these power and drop figures are estimates.

Lane timing view
----------------

The lane's Liberty views are written with ``write_timing_model``, once at each input
slew from 5 to 320 ps, and merged, so that each setup, hold, recovery and removal check
on a lane input is a table over that pin's own transition. The lane's ``rst_n`` at SS,
for example, needs 260.8 ps of setup at a 5 ps slew and 324.6 ps at 320 ps. Each input
pin also carries a ``max_transition``: the cells' 320 ps less what the lane's own wire
adds at that slew (``clk`` 304.1 ps, the data pins 305.2 to 319.9 ps at SS). The clock
pin's own slew is not an index of the tables, so the top must keep it near the
values that its clock tree gives (28.0 ps at TT at most, the Clock section).
Flat timing (``make flat-timing``, the top with every lane's own netlist and
parasitics) stays the cross-check. On the top's layout of 0876d09 it passed in
both modes at every corner, with functional setup +8.3 ps at SS and hold +2.6 ps at FF.

What rests on the register-file model
-------------------------------------

The ``fakeregfile_64x64`` macro has a single typical timing and power view, which
stands in at SS and at FF with a 10% derate. Every figure below uses that view, so each
is an estimate.

=====================  ===================================================================
figure                 value and run
=====================  ===================================================================
E2 to E3 read cycle    about 500 ps of the 1,250 ps cycle for the macro read and the 8:1
                       bank select, with a read of 218 ps typical and 240 ps derated
                       (Oleron-VPU specification, Pipeline and issue latency)
lane setup at SS       +142.8 ps on the worst path, which ends at
                       ``u_bank0.u_macro/wdata_in[51]`` (lane's sign-off run, clean
                       run of 99c93a7)
top timing             setup +8.7 ps at SS and hold +10.0 ps at FF through the lane's
                       views, which hold the macros' arcs (top's sign-off run)
power                  lane 52.9 mW, top 437.1 mW (the Power table)
static drop            every figure of the Power table
=====================  ===================================================================

Known weaknesses
----------------

The points below are not fixed in this release.

* In shift mode the register-file macros see random read and write enables, including
  a read and a write of one word on one edge. The macro model's same-word check would
  fire, so the scan simulation runs with assertions off and cannot catch any other
  assertion in shift. Any macro can be read and written on every shift edge, so macro
  activity in shift is not bounded by the functional workload, and neither the power
  nor the drop in shift has been analyzed (both sign-off analyses run the functional
  workload). If the specification's 1.2 mW at full rate holds, a macro read and written
  on every edge at 100 MHz would draw at most an eighth of it, 0.15 mW, or 9.6 mW for
  the 64 macros, which is an estimate that no run has checked.
* Two or more chained reads released at one bank in one window can exceed the
  four-cycle chaining latency when first-group or launch reads of other words take the
  bank in their first cycles of wait. A chained read alone at its bank always meets
  it. This is a listed limit of the design (Oleron-VPU specification, Chaining
  latency). The worst measured over every case of the latency script is 4 cycles, at
  the limit.
* The sustained rate is measured for the specified workload, with registers drawn
  anew for each iteration (``sh tests/rate/run.sh``), for nineteen loops on fixed
  registers (``sh tests/rate/loops.sh``), for the eighty loops of the bench's
  ``loops_random`` run and for one INT to FMA pair (``sh tests/rate/pair.sh``). No rate
  is proven as a bound. Every loop on fixed registers measured runs at 94.12% (32
  cycles of work in 34) or more, and the loops case and ``loops_random`` hold their
  loops to that floor. Two loops of the loops case and two of ``loops_random`` run at
  94.12%, below the 95% that the specified workload meets, as in ``vld v21; vadd v2 =
  v21 + v26; vfmadd v16 = v2 * v18 + v26; vst v16``. The ``vfmadd``'s first group needs
  two or three cycles of one bank, and the next ``vfmadd`` can ask for it only once the
  last reads of the one before are granted, because the two pipes share two
  instruction slots.
* Reads of one bank word by two channels are granted together only when no read of
  another word at that bank ranks between them. Otherwise the word is read twice, in
  two cycles. This costs rate alone, and the loops, the pair and the workload never
  meet it. Granting every read of the highest-ranked word would double the depth of
  the arbiter's late request path.
* The lane's timing view tables its input checks over the input slew alone, not over
  the clock pin's slew, so a change of the top's clock tree must be checked with flat
  timing too. The smallest flat margin on the top's layout of 0876d09 is the
  hold at FF from lane 4's store data register ``u_store.st_data[14]`` into the top's
  ``st_data[142]`` register, +2.6 ps (``make flat-timing``).
* Each repairing pass of the top's ECO stage routes the whole top again, however few
  nets it changes. The top's layout of 0876d09 needed three, of 41 to 45
  minutes each at 14 threads on the machine of its run, the last of them for a single
  net over the slew limit, and a rebuild from empty folders takes over 6 hours there.

Hand-off views
--------------

``make handoff`` collects the views below from the final databases of both levels into
``build/handoff``, and rebuilds no stage, so ``make lane-gds lane-views top-gds
top-views`` must have run first (``make signoff`` runs it last).

* GDS of the top with its eight lanes merged in, and of the lane.
* The routed databases (ODB) and DEF of both levels.
* LEF abstract of the top and of the lane.
* Liberty timing models at the slow, fast and typical corners, each written in a
  session with only that corner loaded.
* Verilog netlist of the top and of the lane.
* SPEF of the top and of the lane. The kit has one set of extraction rules, so one
  SPEF serves every corner.
* SDC of each level for each mode and corner (``LEVEL.MODE.CORNER.sdc``, ps and fF).
  Each is written by ``write_sdc`` in a timing session of the routed database and its
  SPEF at that corner, after the mode SDC. It is plain SDC, and counts every port
  budget from the clock pin of the register nearest the mean clock arrival at that
  corner (``-reference_pin``), so the SDC of the corner being timed must be used. The
one port delay without a reference pin is ``rst_n``'s zero input delay, on the ideal
clock, under its 1,000 ps bound. Read
  back in fresh sessions, the twelve SDCs of the clean run of 99c93a7 give the same
  worst setup and hold slack as the mode SDCs in its ``make handoff``, within 0.01 ps.
  In the lane's shift mode the reference register differs from the one that the
  sign-off run picks, because with ``scan_en`` held at 1 the hand-off session's mean
  counts 557 of the 4,203 registers only, where the sign-off run counts them all. The
  shift budgets are 2,000 ps, so this moves no check near its limit.
* The set-up script that removes the withdrawn ``fakeregfile_128x64`` from the kit and
  writes the register file's fast-corner library (``fakeregfile_64x64_fast``, which the
  lane's fast SDC names), and the top's pin order (``pins.tsv``).
* ``manifest.tsv``: every file with the stage that made it, its size, its SHA-256 and
  the commit.
