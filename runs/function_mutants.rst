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
