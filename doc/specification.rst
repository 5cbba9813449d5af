Oleron-VPU specification
========================

Oleron is the vector unit of one core. It takes decoded vector instructions from the
scalar core, runs them on eight lanes in lockstep, streams load and store data to and
from the load/store unit (LSU), and sends one completion packet back for every
instruction. It runs on one clock, ``clk``, at 800 MHz (1.25 ns) at the slow corner of
ASAP7 (SS, 0.63 V, 100 C). The encodings and the timing at the ports are given in the
Oleron-VPU interface, and the rules by which the top schedules the lanes in Sequencing
and arbitration.

Registers and elements
----------------------

There are 32 vector registers of 256 elements, each element FP32 or INT32. Element
``e`` lives in lane ``e mod 8``, so each lane holds 32 elements of every register, two
to a 64-bit word. One word in each of the eight lanes makes an element group of 16
elements, and a full-length instruction is 16 groups. Every pipe handles one element
per lane per cycle, so a full-length instruction keeps its pipe busy for 32 cycles.
Instructions on different streams overlap by chaining on element groups.

Units
-----

The top (``oleron_vpu``) contains four units of its own and eight copies of the lane
partition (``oleron_lane``).

========================  ===================================================================
unit                      job
========================  ===================================================================
instruction queue         takes dispatch beats, applies configuration packets in order,
                          holds ``IQ_DEPTH`` instructions
sequencer                 keeps two arithmetic instructions (on either pipe, or both on one),
                          one load and one store in flight, and sends completions in order
                          from its in-flight table
element-group scoreboard  counts the groups written and read by every in-flight
                          instruction and releases reads and writes group by group
bank arbiter              grants the eight bank read ports and eight bank write ports every
                          cycle and sends the lanes one command word
lane                      eight register banks, read crossbar, FMA pipe, INT pipe, write
                          crossbar with result buffers, load and store buffers
========================  ===================================================================

The lanes are datapaths. They keep no copy of the schedule and act only on the command
word, so the eight copies are identical and are hardened once. Each lane finds its own
elements from ``lane_id``, which is tied at the top. When a vector length ends inside
a group, the command word carries the count of active elements, and each lane masks its
write and its exception flags with it.

A stream's slot in the sequencer is freed once the last reads of its instruction are
granted (for a load, its last write), so the next instruction on that stream starts
without a bubble. Every register may have two producers queued, and their writes of a
group are kept in dispatch order.

Register banks
--------------

Each lane has eight two-port ``fakeregfile_64x64`` macros (64 words of 64 bits, one
read and one write port). The 128x64 shape that the architecture first assumed has been
withdrawn. The set-up script deletes it from the run-time copy of the platform, so an
instance of it fails the build. The macro's shipped Verilog has the wrong ports, and we
use our own model, written from the LEF's pins.

Word ``p`` (0 to 15) of register ``r`` is placed in bank ``(p + r) mod 8`` at address
``2r + p div 8``. For example, word 3 of ``v5`` is in bank 0 at address 10, and word
11 of ``v5`` is also in bank 0, at address 11. The map is one to one, because an
address gives ``r`` and ``p div 8``, and the bank then gives ``p mod 8``. The lane's
512 words fill the eight macros exactly.

Consecutive groups of a register rotate through the banks, so an operand stream visits
each bank once every 16 cycles. Two streams reading registers that are equal mod 8
would meet at the same bank on every group. To avoid that, each operand channel has a
buffer of three words and may read up to two groups ahead of its pipe. Colliding
streams then settle one or two groups apart, and an FMA with three sources in one
phase keeps one element per cycle. Chained behind the INT instruction that writes its
first source, as in ``vadd v5 = v24 + v18; vfmadd v10 = v5 * v21 + v29``, it sustains
99.58% of that rate. Every loop on fixed registers measured so far, of a load, an FMA,
an INT instruction and a store or of an INT and FMA pair, runs at 94.12% (32 cycles
of work in 34) or more (run records, Loops on fixed registers). A lane assertion checks that no buffered word is
overwritten before both its elements are used.

A read and a write of one word at the same edge return the old word. The top never
issues that pair, and the macro model asserts on it.

Pipeline and issue latency
--------------------------

Cycle ``d`` is the cycle in which the arbiter decides a grant. The grant then moves one
register per edge.

====  =========  =====  =================================================================
edge  time       where  captured
====  =========  =====  =================================================================
E0    ``d+1``    top    grant in the command register
E1    ``d+2``    lane   command word in the lane's input register
E2    ``d+3``    macro  read address and enable at the bank
E3    ``d+4``    lane   read word, after the 8:1 bank select, in the operand buffer
E4    ``d+5``    lane   operand, after element select and crossbar, in the pipe input
                        register
====  =========  =====  =================================================================

Issue is the launch of an instruction's first group, and its last read is granted in
the launch cycle ``d``. The first element select follows two command edges after that
read, at ``d+3``, and puts the element in the pipe input register two edges later, at
``d+5``. From E0 to E4 is therefore exactly four cycles, which is the architectural
limit with no cycle to spare. The launch rules of Sequencing and arbitration keep this
true when some operands were read early. A group can be completed by a read only in a
cycle in which the pipe may launch, and for a first group that is not yet at the front,
the last channel still lacking it holds back its request. The last read of a first
group therefore always lands in its launch cycle.

The E2 to E3 cycle holds the macro read (218 ps typical, 240 ps with the 10% derate)
and the 8:1 bank select. We estimate it at about 500 ps of the 1,250 ps cycle. This is
an estimate, because the macro has only a typical timing view. The pipe depths are set
in the package (``FMA_LATENCY`` 4 and ``INT_LATENCY`` 1).

Chaining latency
----------------

A producer's write of group ``g`` is granted in cycle ``w`` and reaches the macro at
edge ``W = w + 3``. The scoreboard's counters are registered, so a dependent read of
``g`` can be granted from cycle ``w + 1`` and reaches its bank at ``W + 1`` at the
earliest. The limit is four cycles from ``W`` to that read edge.

At a read port a chained read that has asked for its bank for three cycles since its
release goes before every read that has not. Before that it can lose its bank to the
reads of a first group at the front of its pipe, to reads that let their pipe launch
in that cycle, to chained reads that have waited longer and, in its release cycle, to
any front-group read (Sequencing and arbitration, Bank arbiter). The limit is counted
for a chained read that asks for its bank from its release. Such a read, released in
cycle ``r`` (at the earliest ``w + 1``), reaches its bank by ``W + k + 1`` if its bank
goes to another word in ``k`` cycles from ``r`` on, and at ``W + 1`` with no contention.

The limit therefore holds while a chained read loses its bank in three cycles at most.
A chained read alone at its bank always meets it, because from its fourth cycle of
asking only chained reads that have waited as long go before it. Two or more chained
reads at one bank in one window, behind first-group or launch reads that take the
bank in their first cycles of wait, can exceed the limit, and that case is a listed
limit of the design. The latency script measures the worst over every group of its
cases, among them a directed case in which front-group reads of two instructions meet
a chained store read at one bank (``chain_store``) and a seeded random case on
registers of one bank phase (``chain_stress``).

Load and store streams
----------------------

Both links carry one 256-bit beat per cycle, lane ``k`` on bits ``[32k+31:32k]``, and
both are credited. The top registers every beat at its port, and each lane buffers
``LSB_DEPTH`` beats for loads and as many for stores. ``LSB_DEPTH`` moves the lane's
size more than anything else. The first synthesis gave 17,712 cells per lane at a
depth of 8, 17,911 at 16 and 19,015 at 24 (runs, lane cell count), all short of the
planned 28,000, so ``LSB_DEPTH`` is set to 24, the nearest. One beat per cycle must
still hold at every depth from 8 to 24.

Oleron returns a load credit when it grants the bank write that frees the entry, not
when the entry is free. The count below follows the timing of the Oleron-VPU interface
(Lane timing), starting from the high-half beat of a load word captured at edge 0.

=======  ===================================================================
time     step
=======  ===================================================================
edge 0   beat captured in the port register
edge 1   push of the beat in the command register
cycle 1  write of the word decided (its command edge is at least one after
         the push's), and the word's first credit with it
edge 2   ``ld_credit`` register high
edge 3   credit captured at the LSU
edge 4   LSU sends a beat on it, after a turn-around of one cycle
edge 5   that beat captured in the port register
=======  ===================================================================

The word's two credits leave one per cycle, at edges 2 and 3, and the low-half beat was
sent one cycle before the high half. Each credit is therefore out for six cycles,
from the send of one beat to the send of the next on the same credit. We add two cycles
for a ready load word that waits for its write grant, which gives 8. The write port
passes over a ready load word at most once, for a result word that a launch needs
(Sequencing and arbitration, Bank arbiter), so one of the two cycles can go to that. This fits
``LSB_DEPTH`` = 8 exactly, with no margin. One cycle more anywhere in the loop would
cost a ninth of the load rate at depth 8 (8 beats in 9 cycles). At the planned depth of
16 there are 8 spare cycles, and at 24 there are 16.

The early return is safe. The write reads its buffer entry between its E1 and E2 and
frees it at edge 4, while the first beat sent on the returned credit is written into
the lane's buffer at edge 8.

A reset of Oleron alone resets both links. The rule is given in the Oleron-VPU
interface (Reset), and the LSU's side of it in the integration notes.

Clocks and modes
----------------

==============  ================================================================
clock           definition
==============  ================================================================
``clk``         core clock, 1.25 ns, south edge
``scan_clk``    scan shift clock, 10 ns, south edge, asynchronous to ``clk``
==============  ================================================================

Both clocks have a setup uncertainty of 35 ps and a hold uncertainty of 8 ps.

======  =============  ===========  ==========================
mode    ``scan_mode``  ``scan_en``  clock at every register
======  =============  ===========  ==========================
func    0              0            ``clk``
shift   1              1            ``scan_clk``
======  =============  ===========  ==========================

A clock mux behind a wrapper at the top's clock root selects ``scan_clk`` in shift
mode, so every lane sees one clock on its ``clk`` pin. The lane's shift-mode
constraints name that clock ``scan_clk``. Clock gates (the ICG behind a wrapper, with
its test enable on ``scan_en``) stop the FMA pipe, the INT pipe and the buffers when
they are idle.

Reset
-----

``rst_n`` is asynchronous. A two-stage synchronizer behind a wrapper takes both of
its edges on ``clk``, and its output drives a registered reset to the top's units and
to each lane. Every flop has a synchronous reset, because ASAP7's scan flops have no
asynchronous one. A reset therefore reaches every register, port and macro enable at
an edge of ``clk``, and the eight lanes take it at the same edge. In shift mode the
synchronizer output is held inactive.

The five flow-control outputs are ANDed with the units' registered reset, so they
fall at the edge at which it falls, one edge before the logic behind them is reset.
Each lane ANDs its own reset into its macros' read and write enables, so a group is
written in every lane or in none.

Each lane and the units get a reset register of their own, so that each drives a net
of its own. The placement puts the synchronizer and the nine reset registers in one
column of the north strip above the middle channel, among the port registers, because
there they share the port registers' clock leaves and stay within the port skew
limit. The lower-row lanes' reset nets therefore cross the upper row.

A flop behind a stopped clock gate would never see its synchronous reset. Each gate's
wrapper therefore enables the gate while its local reset is asserted, and the first
gated edge in reset comes one latch cycle after the reset reaches the gate.

The synchronizer delays the fall and the rise of ``rst_n`` alike, so the registered
reset stays low for as many edges as the first stage sampled ``rst_n`` low. At the
minimum length ``RESET_CYCLES`` = 8 that is at least 7 edges, since the first edge
may fall within a setup time. The steps below must fit in it, counted from the edge
at which the registered reset falls.

=============================================================  ======
step                                                           cycles
=============================================================  ======
outputs low, logic behind them reset at the next edge          1
clock gate's enable latch, first edge at the gated registers   1
``ld_ready`` low captured at the LSU                           1
LSU turn-around, last beat or ``st_credit`` sent before it     1
that beat captured in the port register                        1
push it would cause held off in the command register           1
total                                                          6
=============================================================  ======

Every pipeline stage resets its valid bit on the first edge that reaches it, so the
pipes and the command path clear within the gate step. The return of ``LSB_DEPTH``
load credits comes after ``rst_n`` rises and is not part of the count.

Levels and names
----------------

==============  ===============  ========================  ======  =========================
level           module           sign-off configuration    copies  planned cells
==============  ===============  ========================  ======  =========================
lane partition  ``oleron_lane``  signoff/oleron_lane.toml  8       about 19,000 each
top             ``oleron_vpu``   signoff/oleron_vpu.toml   1       about 21,600 of its own,
                                                                   about 175,000 in all
==============  ===============  ========================  ======  =========================

The lane is hardened once and placed eight times. Its ports are listed in the
Oleron-VPU interface (Lane ports). Every lane signal pin is on M5 along its north edge.

Floorplan
---------

The requirements planned 28,000 cells per lane and 16,000 for the top, about 240,000
in all. Trial synthesis gives about 19,000 per lane (about 2,900 µm² of cells with
scan flops, against the planned 4,700) and about 21,600 for the top's own logic, so
the planned size is corrected to about 175,000 cells before placement. No logic is
added to reach the old figure. The derivation below still shows the planned figures,
and the measured outlines are in the run records (lane floorplan, top floorplan).
The smaller lane keeps the 117 µm width of its macro row and is about 78 µm high, so
the top is about 524 x 250 µm and holds its 2.1 aspect with a taller north strip, which
also carries the command fan-out buffers and the south-row data routes. Both outlines
are fixed at RTL freeze.

A macro is 8.36 x 28.0 µm, so the eight take 1,873 µm². With 4,700 µm² of cells a lane
needs 6,573 µm², which at 54% utilization is about 12,170 µm². The macros stand in one
row along the lane's south edge, as four facing pairs (one mirrored, one plain), so
that each pair's M4 pins face a common channel. The row is 66.9 µm of macros, and at a
lane width of 117 µm each of the four pin channels is 12.5 µm wide. The height is then
12,170 / 117, or 104 µm. The macro band takes the south 28 µm, and its pin channels hold
the bank address and write data registers and the hold buffers. The 76 µm above the
band holds, from south to north, the read select and staging registers, the pipes, and
the command input registers with the load and store buffers along the north edge.

The top places the lanes in two rows of four under a north strip. Lane ``k`` is in
column ``k mod 4`` and row ``k div 4``, so each column sits under its own 128 data pins
in the LSU's pin order. The channels between lanes, and the row channel, are 12 µm, the
specification's maximum.

==============  =====================================================  =========
dimension       made of                                                µm
==============  =====================================================  =========
width           4 lanes of 117, 3 channels of 12, 4 at each side edge  512
height          2 lanes of 104, row channel of 12, north strip of 25   245
==============  =====================================================  =========

The top is 512 x 245 µm, an aspect ratio of 2.09. At the lane's average of 0.168 µm²
per cell, the top's own 16,000 cells take about 2,700 µm², which is about 21% of the
strip. Routing along a channel is light, so the channel width is kept for the clock
buffers and the top's straps (M4 alone has 250 tracks across 12 µm).

A north-row lane reaches its pins through the strip. A south-row lane's signals run
north on M7 over the lane above it (lanes route only up to M6) and drop to its pins in
the row channel. Its 422 pins need 23% of the 1,828 M7 tracks across a lane. Each of
these signals has a repeater in the strip straight above its pin, at the upper lane's
north edge, so that the way over the upper lane is the short one: without them the
router took about a fifth of these nets down the column channels on M3 and back along
the row channel, where the far pin misses the slew limit whatever drives it. The
clock trunk runs north from the south edge up the centre channel to the row channel and
the strip. The pin order is given in the integration notes.

Every lane has its clock pin on its north edge. The lane clock pins get a branch of
their own, apart from the tree of the top's registers: from the clock mux in the strip,
an H in the strip feeds the north row, and a trunk down the centre channel feeds an H
in the row channel for the south row. The north H has as many buffers in series as the
trunk, so both rows see the same number of stages, and no branch wire crosses a lane or
runs more than 40 µm without a buffer. Delay buffers in front of the register tree then
clock the top's registers 150 ps after the lane clock pins on the mean at FF, inside
the window that the lane views allow for paths without logic.

RTL freeze and outlines
-----------------------

The RTL is frozen from this version on, together with both outlines. A later change to
the RTL needs a reason from a report, a review or a failing test, and the outlines
stay as below unless the specification changes.

================  ===================  ===================  =================
level             die (µm)             core (µm)            core origin (µm)
================  ===================  ===================  =================
``oleron_lane``   120.042 x 82.350     117.882 x 80.190     (1.080, 1.080)
``oleron_vpu``    523.962 x 249.750    515.322 x 245.430    (4.320, 2.160)
================  ===================  ===================  =================

The lane's height follows from 54% utilization of its synthesized cells and macros at
``LSB_DEPTH`` = 24. The top is 2.10:1 with channels of 11.718 µm between lane columns
and 11.880 µm between the rows. Die areas are 9,885 µm² for a lane and 130,860 µm² for
the top.

Layers and power grid
---------------------

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. In the
lane, M1 and M2 rails are tied by M5 straps across the whole lane (over the macros they
also take the macros' M4 supply pins), and M6 straps above them are the lane's supply
pins. Note that M2 and M6 are both horizontal, so the M5 straps must cover the logic
area as well as the macro band. The top has M7 straps that land on the lanes' M6 pins,
an M8 and M9 mesh, and its own rails and straps in the strip and channels. The grid is
fed from the package bumps, modelled as VDD and VSS points on the M9 straps under 16 µm
pads, on a 50 µm pitch for each rail. VDD bumps stand at (12.5 + 50i, 12.5 + 50j) µm and
VSS bumps at (37.5 + 50i, 37.5 + 50j) µm, which gives 55 VDD and 50 VSS bumps on the
524 x 250 µm die. Four 2 µm M9 straps of its net run under each pad on a 4 µm pitch, and
the pad feeds each of them at four points, 16 points a bump.

The grid stage lays the top's M7 straps on a 10.8 µm pitch for each net and its M8
straps on a 12.5 µm pitch, then adds an M7 strap beside each one over the lanes, of the
other net, so that each net has a strap about every 5.4 µm there, one M8 strap in each
gap of the mesh, and two M9 straps between the bump columns' groups. Signals never use
M8 and M9, and over the lanes the added M7 straps cover another tenth of M7's width (the
grid's own cover a tenth).
Most of the top's drop arises in the lanes' M6 pins on their
way to the nearest M7 strap, which is why the M7 pitch over the lanes matters most.

The static drop limit of 2.5% per rail (15.8 mV at 0.63 V) is split between the
levels, because their drops add. The lane gets 0.5% (3.2 mV) and the top 2.0%
(12.6 mV), with every macro at 1.2 mW. The macro bands carry most of the current. Eight
macros in a 117 x 28 µm band draw 9.6 mW, or about 2.9 W/mm², and all of it comes down
through the top's mesh to a narrow strip of each lane. Inside the lane the current
enters over the whole M6 grid and travels a short way to the macros' pins, so the
lane's own drop is small. The top's worst drop is read at the south-row macro bands.

Timing and threshold voltage
----------------------------

Timing is signed off at SS and FF with extracted parasitics, 5% OCV on cells and nets,
10% on the macros (their views are typical only) and the uncertainties above. It is
checked flat across both levels by a project script. The macros' input hold
requirement of 50 ps is met with buffers in the pin channels.

LVT is used for flops, clock buffers and by default. SLVT is used only where timing
needs it, on at most 32% of all cells, counted by a project script.

Verification
------------

The reference model (Python) executes the instruction stream and gives every register
value, completion packet and store beat, and the two architectural latencies. The
self-checking testbench drives random and directed instruction streams with random
ready and credit stalls, and checks every completion and store beat in order.

The two measured results are obtained as follows.

* Latencies. A project script measures both latencies on the RTL, as the worst case
  over every element group of each instruction, and prints them beside the reference
  model's. Both must be at most four cycles.
* Chained rate. The workload run is a sustained chained stream of full-length
  instructions with loads and stores (for example ``vld v1``,
  ``vfmadd v2 = v1 * v3 + v2``, ``vadd v4 = v2 + v5``, ``vst v4``, repeated with
  five distinct registers drawn anew for each iteration). It prints ``FIGURE chain_rate_pct``, which is
  100 x 32 x the full-length instructions retired on the busiest stream in a steady
  window, divided by the window's cycles. The figure is 100 at best and falls with every
  bubble on that stream. It must be at least 95. A project script repeats the run with
  ``LSB_DEPTH`` at 8 and at 24. The run also gives the activity for the power analysis.
