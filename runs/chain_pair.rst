INT to FMA pair rate
====================

The chain ``vadd v2 = v4 + v9`` followed by ``vfmadd v21 = v2 * v10 + v10``, repeated
at full length (VL 256), was known to sustain about 94.1% of one instruction per 32
cycles on the RTL, against 98.0% for the chained workload, but no record gave the run.
We measured it with a case of its own and traced where the lost cycles go.

Case and run
------------

The ``pair`` case (``model/gen_cases.py``) loads v4, v9 and v10 after a reset, runs 48
pairs in one rate segment with the workload's stalls (5% dispatch gaps, 5% completion
stalls) and stores v2 and v21 in a last segment. Each stream retires 48 full-length
instructions, as in the workload, so the steady window keeps 29 of them. The testbench
checks every completion and both stores against the model as usual. The segment has no
rate limit of its own, because the specification's 95% is for the chained workload
(Oleron-VPU specification, Verification), and the case is not one of the sign-off
bench's runs. ``python3 model/gen_cases.py`` rewrote every case, and every committed
case file came out byte for byte the same.

We ran ``sh tests/rate/pair.sh`` on 99c93a7, with the case, its generated files and the
script of this change in the working tree and ``PAIR_OUT`` set to a folder outside the
build folder. The script builds the top-level testbench (Verilator 5.046, three build
threads) from a copy of the package with ``LSB_DEPTH`` at 24, the package's own value,
and runs the case with seed 11. It took 34.4 s of wall time, almost all of it the
build, and exited with status 0::

  FMA: 29 instructions in 986 cycles, 94.12 pct
  INT: 29 instructions in 986 cycles, 94.12 pct
  pair at LSB_DEPTH 24: chain_rate_pct 94.12 (the workload's limit of 95 is not applied), BENCH PASS

The testbench prints ``FIGURE chain_rate_pct`` for the workload case only, so the script
reads the busiest stream of the rate segment, which is the same figure::

  rate segment 1 stream 1: 29 instructions from cycle 592 to 1578, 94.12 pct
  rate segment 1 stream 2: 29 instructions from cycle 580 to 1566, 94.12 pct
  rate segment 1 busiest 94.12 pct

======  ============  ======  =================  ==============
stream  instructions  cycles  cycles at 32 each  chain_rate_pct
======  ============  ======  =================  ==============
FMA     29            986     928                94.12
INT     29            986     928                94.12
======  ============  ======  =================  ==============

The segment has no load or store. Every pair takes 34 cycles instead of 32, on both
pipes.

The script and the case, copied into an export of 0283c1b (the commit that the 94.1%
dates from), printed the same lines in 30 s, so the RTL changes since then have not
moved the figure:

=======  ==============================================  ==============
commit   run                                             chain_rate_pct
=======  ==============================================  ==============
0283c1b  none recorded                                   94.1
0283c1b  ``tests/rate/pair.sh`` with the ``pair`` case   94.12
99c93a7  ``tests/rate/pair.sh`` with the ``pair`` case   94.12
=======  ==============================================  ==============

Where the two cycles go
-----------------------

We built the same sources a second time with a probe module bound into the sequencer,
which printed every cycle's read requests and grants by channel and bank, the write
grants and the launches of both pipes. The probe was not committed. One pair of the
steady window reads as follows (the testbench's cycle numbers):

=====  ==========================================================================
cycle  event
=====  ==========================================================================
570    the next ``vadd`` enters the table once the previous one's last reads are
       granted
571    its IA read of v4 group 0 (bank 4) is granted, while IB is the channel held
       back for the first group
573    the previous ``vadd`` launches its group 15
575    IB asks for v9 group 0 in bank 1 and loses to the ``vfmadd``'s FB read of
       v10 group 15 in the same bank
576    IB loses again, to the FC read of that same word
577    IB is granted and the ``vadd`` launches group 0, two cycles late
580    the next ``vfmadd`` enters the table
581    its FB read of v10 group 0 is granted
582    its FC read of the same word is granted, and so is the ``vadd``'s write of
       v2 group 0
583    FA's chained read of v2 group 0 is granted and the ``vfmadd`` launches
       group 0
=====  ==========================================================================

The same steps recur 34 cycles later (the ``vadd`` launches group 0 at 611, the
``vfmadd`` at 617) and at every pair after that.

The ``vfmadd`` trails the ``vadd`` by exactly 6 cycles, or three groups. The INT pipe's
write of a group is granted 5 cycles after its launch, and the chained read follows one
cycle later, in the launch cycle of that group (``W + 1``, the least that the
specification's Chaining latency section allows). So when the ``vadd`` could launch
group 0 at 575, the ``vfmadd`` has just launched group 13, and its FB and FC channels,
which may read two groups ahead, are at group 15. Word 15 of v10 is in bank
(15 + 10) mod 8 = 1, and word 0 of v9 in bank (0 + 9) mod 8 = 1. FB and FC name the
same register, so they read that word one after the other. None of the three reads is
chained, so the older instruction goes first (Sequencing and arbitration, Bank arbiter)
and IB waits behind both. IB cannot ask earlier either. It is the highest-numbered
channel still lacking the first group, so it is held back while the ``vadd`` is not yet
the front (up to 573), and at 574 the pipe may not launch, so 575 is its first chance.
Both rules keep issue to operands at exactly four cycles (Sequencing and arbitration,
Operand streams and launch). The ``vfmadd`` then waits on its chained read of v2 group
0 and slips by the same two cycles, so the two streams meet again in the same place at
the next pair.

The trace shows the specified rules at work, and we found no departure from them in
the RTL.

Other registers
---------------

The loss depends on the register numbers. We made scratch cases with the generator's
own classes, with the same stalls and length and only the registers changed, and ran
them on the binary built above. They were not committed, so these rows cannot be
repeated from the repository:

=================  ==========================  ==============
``vadd``           ``vfmadd``                  chain_rate_pct
=================  ==========================  ==============
v2 = v4 + v9       v21 = v2 * v10 + v10        94.12
v2 = v9 + v4       v21 = v2 * v10 + v10        94.12
v2 = v4 + v1       v21 = v2 * v10 + v10        94.12
v2 = v4 + v17      v21 = v2 * v10 + v10        94.12
v2 = v4 + v8       v21 = v2 * v10 + v10        96.97
v2 = v4 + v10      v21 = v2 * v10 + v10        96.97
v2 = v4 + v9       v21 = v2 * v11 + v11        96.97
v2 = v4 + v9       v21 = v2 * v10 + v12        96.97
v2 = v4 + v9       v21 = v2 * v11 + v10        96.97
v2 = v4 + v9       v21 = v2 * v11 + v12        100.00
=================  ==========================  ==============

We traced three of the variants. With the sources swapped (v9 + v4) the ``vfmadd``
settles 15 cycles behind the ``vadd``, and the held IB read, now of v4 group 0, meets
FB and FC on v10 group 10 in bank 4, again for two cycles. With v11 + v11 the held IB
read of v9 group 0 loses one cycle, to a single FC read of v11 in bank 1. With v4 + v8
both pipes start group 0 a cycle late at every pair, and we did not work out which of
the two sets the period. The other rows at 96.97 were not traced. The last row, whose
three FMA sources lie in different bank phases, runs at the full rate.

The ``review`` case has a short INT to FMA segment of the same shape (``vadd v3 =
v5 + v9``, ``vfmadd v20 = v3 * v11 + v11``, 8 pairs, limit 95). On the same binary, with
seed 4 as in the sign-off bench, it printed 96.24 for the FMA stream and 100.00 for the
INT stream over a window of 4 instructions. Its limit is held against the busiest
stream, so it passes.

No fix was made, since the RTL is frozen and the pair is not the specified workload.
Register allocation can avoid the loss, as the last row shows. One read serving both FB
and FC when they name the same register might remove part of it, but that was not
tried.

Not run
-------

The pair was run only at ``LSB_DEPTH`` 24 and with seed 11, which sets only the
stalls. It was not run at depth 8 or 16, nor on any netlist. Neither ``signoff`` nor
``make ci`` was run, and their cases are unchanged. The probe trace and the variants
come from scratch builds and cases that are not in the repository.

The script fails when the bench does. In an export of the repository outside the
checkout, one element of the last store beat in ``tests/cases/pair.store.hex`` was
changed, and the script printed ``BENCH FAIL (1 errors)`` and exited with status 1.
With the rate flag of the rate segment cleared in ``pair.seg.hex`` instead, the bench
passed without a rate line, and the script printed ``chain_rate_pct none`` and exited
with status 1.
