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
