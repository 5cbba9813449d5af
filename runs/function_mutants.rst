Mutants at both levels
======================

The sign-off's mutant check runs on every landing (``make ci``), with the default draw.
Its first run on the top failed before any mutant was on: the RTL as Yosys reads it
(through slang) gave a completion with UF set where the model had none::

  error run: with no mutant on, run test=random1,seed=1 of oleron_tb does not pass on the
  RTL as Yosys reads it: ... expected 140d000000000000, seen 140f000000000000

A cycle-by-cycle comparison of the two simulations found the cause in the sequencer's
arithmetic read requests. The loop computed the read channel at run time and wrote the
channel's bank, address and rank fields through that index. Yosys kept the request bit
of channel FC but lost its field writes, so FC read bank 0 instead of bank 4 and captured
the wrong operand. The loop now runs over the five channels with constant indices, and
both readings agree (commit efbda2d).

The first passing runs left survivors, and each got a directed case in the ``counters``
run: products that reach the whole partial-product array, checked through their exact
rounding error (``vfmsub`` of the product and its rounded value), eight back-to-back
same-phase ``vfmadd`` and ``vxor`` held to a full rate, and full-length stores behind
short producers.

==================  =============================  =============================
draw                before the new cases           after
==================  =============================  =============================
top, all            28 of 30                       30 of 30
top, control        17 of 20 (3 equivalent)        18 of 20 (3 equivalent)
lane, all           28 of 30 (2 equivalent)        29 of 30 (2 equivalent)
lane, control       17 of 20                       16 of 20 (new draw)
==================  =============================  =============================

Survivors left, with the reason read from the RTL. None of these was proved, so each
stays a listed weakness of the bench:

* top 93, the extract channel's request stuck at 0 in the read grant: a ``vext`` enters
  only with the in-flight table empty and blocks later entries until its read is
  granted, so its request never meets another at a bank;
* top 112 and lane 15 and 107, the reset of a command capture register lost: the lane's
  reset lasts at least ``RESET_CYCLES`` edges, and the register is cleared by the copy
  from the stage before it;
* lane 94, a load-buffer clock gate not opened during reset: nothing behind it is reset,
  and a word is always pushed before it is read;
* lane 100, ``int_valid`` dropped from the INT pipe gate's enable: the pipe then rewrites
  the same slot with the same value until the next select opens the gate;
* lane 105, the reset of ``int_go_e1`` lost: it follows ``cmd_int_go``, which the top
  clears at the first edge of the shared reset.

Directed cases for other draws
------------------------------

The default draw still leaves top mutants 93 and 112 and lane mutants 15, 94, 100, 105
and 107. For each we looked for a legal input that tells it apart and found none:

* Top 93 (the extract read request no longer blocks other reads). A ``vext`` enters
  only when the in-flight table is empty, and no new entry is accepted until its read
  is granted, so the request never meets another. A probe over all ten runs saw 39
  extract requests, none beside another request.
* Top 112 and lane 15 (``capture_e2`` loses its reset). ``capture_e1`` clears on the
  first reset edge, so ``capture_e2`` is zero from the second, and in that one cycle its
  loads are clock gates forced open in reset and a register that is itself reset.
* Lane 94 (a load-buffer gate not forced open in reset). Nothing behind that gate has
  a reset, and a load word reaches a bank only after both its halves are pushed after
  reset. The probe counted no bank write of an unpushed word.
* Lane 100 (``int_valid`` left out of the INT pipe's gate enable). While the gate is
  closed the operands, ``int_valid`` and the result slot all hold, so the pipe writes
  back the value that the slot already holds.
* Lanes 105 and 107 (``int_go_e1`` and ``capture_e1`` lose their resets). Their inputs
  come from the top's command registers, which reset on the lane's own edges, so both
  are zero from the second reset edge.

These are arguments, not proofs, so the mutants stay listed as survivors. The draw with
``--seed 2`` left others, and four directed cases now cover them: the FMA's leading one
at every product bit (a leading-zero count mutant), every lane, bank and half through
the extract channel, an INT-to-FMA chain with all operands in one bank phase held to
95% (a read priority mutant; the RTL gives 100%), and a reset at each of 40 cycles of a
short FMA chain. Each case was seen to fail on its mutant. With them the top's seed-2
draw went from 26 to 29 of 30 mutants. The lane's function check takes about 2 minutes
and the top's about 11 at ``-j 3``, most of it in the tool's equivalence attempts before
it simulates each mutant.

Draw after the reset and use-bit changes
----------------------------------------

The top's RTL changed in two places after the freeze, each for a sign-off report: the
nine reset flops are kept apart (synthesis had merged them), and role 0's use bit is no
longer stored (it is always set, so synthesis made it a constant and the ``rtl`` check
found no partner for it). The default draw changed with the RTL. Function check of the
top at that RTL (``--only lock,design,bench,coverage,mutants``):

========================  ======================
item                      result
========================  ======================
bench                     14 of 14 runs pass
coverage                  lines 100%, branches 99.8%
mutants, all              29 of 30 (96.7%)
mutants, control          18 of 20 (90%)
========================  ======================

The new survivor is top 14, ``unit_reset_q`` stuck at 1. The units then leave reset one
cycle before the lanes. At the ports this is legal: ``disp_ready`` may rise at any time
within ``RESET_CYCLES`` of the release, and no command reaches a lane earlier than
three edges after the units' release, when every lane is already out of reset. The
top's smoke test (``tests/top``) kills it: its reset path check fails with
``+break_unit_reset``, which forces the flop high, and the test runs that case on every
landing. The bench itself has no check for it, so it stays listed. Top 93 and 112 are
as above.

Draw after the arbiter's release-wait order
-------------------------------------------

The arbiter's new read order (a chained read that has waited a cycle goes first) and
its write-port exception moved the top's default draw. The function check of b9ff015's
RTL met both bars (30 of 30 of all, 16 of 20 of control) and left four control
mutants, all in ``oleron_arbiter``:

======  ================================================================================
number  change
======  ================================================================================
94      ``rst_n`` stuck at 1 in the reset of ``cmd_st_pop``
100     ``load_before_fma`` stuck at 1, so an urgent FMA result never goes before a load
        word
102     ``!read_released[channel]`` inverted in the update of ``release_wait``
106     ``|(release_wait[first] & ~release_wait[second])`` stuck at 1 in ``read_before``
======  ================================================================================

Mutants 100, 102 and 106 change only when a read or write is granted, never a value,
so no data check can see them. The bench had no rate floor on the loops on fixed
registers, and that is where they show. We made each mutant by hand in a copy of the
RTL outside the repository and ran the bench's runs on it.

Mutant 100 costs loop 1 of the loops case (``vld v8; vfmadd v30 = v8 * v16 + v30;
vadd v1 = v30 + v11; vst v1``) one cycle in most iterations. The loops case is now a
bench run (``+test=loops +seed=12``), and each of its rate segments carries the
specification's chained rate of 95% as its floor. On the mutant::

  rate segment 1 busiest 94.27 pct
  ERROR cycle 3114: segment 1: busiest stream at 94.27 pct of one instruction per 32 cycles, below 95
  BENCH FAIL (1 errors)

The true RTL gives 96.97 there and passes. ``tests/rate/loops.sh`` now holds every
loop to the same 95% instead of 94.12%.

Mutants 102 and 106 each act on one instance of a loop over the channels, and the
draw's text does not say which. We therefore built a copy in which a plusarg puts the
change on any one channel (102) or any one ordered pair of channels (106) and ran all
twelve runs on each. A second new run, ``loops_random``, holds forty more loops on
fixed registers, drawn from three shapes (INT to FMA, load to FMA to INT, FMA to
XOR). It first had the same floor of 95. It now has 94, because some fixed choices
run at 94.12% (see the end of this section); the figures in this section were taken
with the floor at 95.

======================  ===========================  ===========================
mutant                  caught by the ten old runs   caught with the two new runs
======================  ===========================  ===========================
102, one channel        0 of 7                       5 of 7 (FA, FB, FC, IA, IB)
106, one ordered pair   11 of 42                     13 of 42
======================  ===========================  ===========================

On the channels FA to IA, mutant 102 takes one or more of loops 3, 5 and 6 down to
between 88.89% and 94.12%, and on IB it takes one loop of ``loops_random`` under
95%. Under 106 the pairs (FC, FB) and (ST, FA) now fail the loops run.

The function check with the twelve runs (``--only lock,design,bench,coverage,mutants``)
gave:

================  ==================================================
item              result
================  ==================================================
bench             16 of 16 items
coverage          3 of 3 items
mutants, all      30 of 30
mutants, control  18 of 20 (2 equivalent), survivors 94 and 106
================  ==================================================

It reports 100 and 102 caught by ``test=loops,seed=12``, so the drawn 102 sits on one
of FA to IA. The instances that no run catches are listed below, and the drawn 106 is
one of them.

* 102 on EX. The extract channel's release flag is tied low, so its wait now counts
  up whenever it is not granted, idle cycles included. A ``vext`` read never meets
  another request, so the order never decides its grant.
* 102 on ST. The store channel's wait now counts while no chained read is released,
  idle cycles included, so a store read that is not chained goes before every read
  that has not waited, and a chained store read loses the waiting priority. Over the twelve runs
  and 120 more probe loops no rate fell below 95% (the workload went from 99.57 to
  99.46). What it can lengthen is the write-to-dependent
  read latency of a chained store read, which is seen only inside the top. The
  latency script was not run on this mutant.
* 106 on a pair that contains EX (12 pairs), for the same reason as 102 on EX.
* 106 on the other 17 pairs: (FA, FB), (FA, FC), (FA, IA), (FA, IB), (FA, ST),
  (FB, FC), (FB, IB), (FC, IB), (IA, FB), (IA, FC), (IA, IB), (IA, ST), (IB, FB),
  (ST, FB), (ST, FC), (ST, IA), (ST, IB). When the second read has waited longer, both
  reads now block each other while their waits differ, which costs a few cycles
  (``chain_stress`` takes up to 12,846 cycles against 12,791) and no rate under
  95% in any run. The lost cycles also raise the chaining latency, which the ports do
  not show.

Mutant 94 is not visible either. Without its reset, ``cmd_st_pop`` takes the
sequencer's ``store_pop`` at the first edge of a reset, from the state before it, and
can be high for that one cycle. The lanes' reset registers fall at the same edge as
the units' register, so every lane clears ``pop_e1`` at the next edge and never
acts on that pop. From the second edge ``store_pop`` is low because ``word_ready`` is
cleared. A lane's pop only loads its store data register, and ``st_valid`` comes from
the sequencer's own reset stages, so no beat can leave because of it.

We also tried random loops from three other generator seeds. On the true RTL one loop
in each stayed at 94.12%, all INT to FMA chains with the FMA's sources in one bank
phase (for example ``vadd v18 = v20 + v31; vfmadd v26 = v18 * v24 + v2``). The
specification sets its 95% for the workload, drawn anew for each iteration, so they
are a known weakness of the read order. ``loops_random`` is therefore held to 94, the
whole percent below 94.12, so that its floor does not rest on the seed that was drawn.
Mutant 102 on IB, which took one of its loops under 95, may now pass it. The drawn 102
is caught by the loops run, whose six loops keep the floor of 95.

After the store and arbiter changes
-----------------------------------

The function check of the top (``--only lock,design,bench,coverage,mutants``) at
764be40, with the RTL of 0876d09 and the testbench of 3e19b76, gave 12 of 12 runs,
100% of lines and 99.8% of branches, and 30 of 30 mutants with 18 of 20 control
mutants caught. The survivors are 94, as above, and 104, which is the mutant numbered
106 above: ``|(release_wait[first] & ~release_wait[second])`` stuck at 1 in
``read_before``, one line further down the arbiter. Its argument above still holds,
and it was not tried against the new loops one pair of channels at a time.

The lane's sign-off at 764be40 caught 15 of 20 control mutants, one fewer than before.
The new survivor is lane 91, the clock gate of the FMA result buffer's slot 1 high
half stuck open. That half then takes the pipe's output at every edge, so its word is
wrong whenever its bank write waits a cycle while the pipe goes on. The old read order
made some run of the lane's bench list meet such a wait, and the new one does not.
The ``counters`` case now ends with an FMA that overwrites the source of an older
``vadd``, which reads it only as fast as a load with 60% gaps allows, so that the
FMA's writes wait behind those reads. On a scratch copy of the RTL with that gate held
open, the ``counters`` run then failed at ``LSB_DEPTH`` 24::

  ERROR cycle 5088: segment 10 store beat 47 (beat 1287 of the case) element 0:
  expected c0f181bb, seen c3f22220

and the true RTL passed at 24 and 8.

The lane's sign-off at 9807147 then caught 16 of 20 control mutants and 29 of 30 in
all. Its survivors are 15, 94, 100, 105 and 107, each listed above with its argument.

After the launch reads
----------------------

The launch reads (6e42827) and their rewrite (1615c88, 5c5f94e) move the top's draw.
The function check of 5c5f94e (``--only lock,design,bench,coverage,mutants``) with the
testbench of 4558690 caught 29 of 30 mutants and 17 of 20 control mutants. Its
survivors were 26, 94, 102 and 107:

* 102, ``read_launch[4]`` stuck at 0 in one instance of ``read_launch[first] !=
  read_launch[second]`` in ``read_before``, so that IB's launch mark is lost in one
  comparison.
* 107, ``!read_released[channel]`` inverted in the arbiter's ``release_wait``, so that
  the wait counts for the reads that are not released chained reads.
* 26, ``read_rank[9]`` inverted on one side of the equal-rank comparison in
  ``read_before_below``, so that the lowest bit of IA's rank is inverted against one
  other channel.
* 94, the arbiter's reset of ``cmd_st_pop`` stuck off, as above.

We ran the loop harness outside the tree with the check's own mutant bench
(``+signoff_mutant=N``) over the 1,728 random loops of the scratch sweep and the
loops of the loops case. Under 102, ``vadd v30 = v26 + v27; vfmadd v13 = v30 * v4 +
v15`` fell from 100% to 94.12%, and under 107 ``vld v19; vadd v27 = v19 + v25;
vfmadd v11 = v27 * v19 + v27; vst v11`` fell from 100% to 94.19%. Mutant 107 also
lengthens the write-to-read latency, which the latency script shows on a hand-made
copy of the RTL (``chain_store`` 6, ``workload`` 5), but the bench cannot see it at the
ports. The loops case now ends with these two loops, held to 95% (3988e92), and both
run at 100% at ``LSB_DEPTH`` 24 and 8 on the true RTL. The loops run of the mutant
bench fails under 102 and 107 and passes with no mutant on::

  ERROR cycle 38626: segment 35: busiest stream at 94.12 pct of one instruction per 32 cycles, below 95.00
  ERROR cycle 40644: segment 37: busiest stream at 94.19 pct of one instruction per 32 cycles, below 95.00

The function check of 3988e92 then gave 12 of 12 runs, 100% of lines and 99.8% of
branches, and 29 of 30 mutants with 19 of 20 control mutants caught. The survivors are
26 and 94. Mutant 26 changed no rate in any of the 3,456 loop runs of the harness and
no run failed under it. IA and IB of one instruction share a rank, and the comparison
it changes is one of IA against another channel, so it can make IA's read pass an
older store or extract read of one rank lower in the classes below the launch reads.
Such a read has two groups of slack, so we expect no rate or data to change, but no
proof was run and it stays a survivor.

The lane's sign-off at 5c5f94e caught 29 of 30 mutants and 16 of 20 control mutants,
with the survivors 15, 94, 100, 105 and 107 listed above.
