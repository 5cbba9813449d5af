Loops on fixed registers
========================

The specified workload draws five registers anew for each iteration and sustained
97.99% at ``LSB_DEPTH`` 24. Loops that keep one register choice for the whole run did
worse. We wrote the loops case (``model/gen_cases.py``, ``loops_case``) with six of
them, each repeated 60 times in a rate segment of its own after a reset and a load of
every register, at VL 256, with ``cmpl_ready`` high, no dispatch gap and the LSU's
one-cycle turn-around on both credits. ``sh tests/rate/loops.sh`` builds the top-level
testbench at ``LSB_DEPTH`` 24 and 8 and held every loop to 94.12%, the worst figure
that release 1.0 listed (it now holds them to the specification's 95%). On the RTL of
release 1.0 (b2f4bae) it failed at both depths:

=====  =====================================================================  ========  =======
loop   instructions                                                           depth 24  depth 8
=====  =====================================================================  ========  =======
1      ``vld v8; vfmadd v30 = v8 * v16 + v30; vadd v1 = v30 + v11; vst v1``   91.43     91.43
2      ``vld v4; vfmadd v8 = v4 * v2 + v26; vadd v18 = v8 + v8; vst v18``     88.89     91.43
3      ``vld v20; vadd v24 = v20 + v29; vfmadd v6 = v24 * v24 + v0; vst v6``  72.73     72.73
4      ``vadd v15 = v19 + v4; vfmadd v12 = v15 * v13 + v29``                  91.43     91.43
5      ``vadd v5 = v24 + v18; vfmadd v10 = v5 * v21 + v29``                   91.43     91.43
6      ``vadd v24 = v20 + v29; vfmadd v6 = v24 * v8 + v0``                    91.43     91.43
=====  =====================================================================  ========  =======

Loop 2 at depth 24 settles at 36 cycles an iteration when it starts from an idle unit,
as in the case. Run straight after the register loads in one segment, it settles at
37 (86.49%).

Causes
------

We read cycle traces of the sequencer and the arbiter. Three rules of the bank arbiter
cost the cycles.

* The last read of a first group is held until the pipe may launch, and it then
  ranked behind every chained read and every older instruction's read at its bank. In
  loop 4 the next ``vadd``'s read of ``v4`` group 0 lost bank 4 three times in a row,
  to the older ``vfmadd``'s reads of ``v15`` group 13, ``v13`` group 15 and ``v29``
  group 15, all of which were running ahead of their pipe. The ``vadd`` launched five
  cycles after its predecessor's last group instead of two.
* Load words always went first at a write port. A pipe has four result slots and a
  result can be written from seven cycles after its launch, so an FMA result held off
  for two cycles by load writes stopped the next FMA launch (one cycle an iteration in
  loop 1).
* A read was granted only while no higher-ranked request targeted its bank, whatever
  the address. ``v8 + v8`` and ``v24 * v24`` therefore read every word twice, in two
  cycles, although the lane captures one word into every channel granted in the same
  command word.

Fix
---

The arbiter (fe53784) now ranks the reads of each pipe's front group before the reads
running ahead, and keeps the old order, chained reads by release and then the oldest,
inside each of the two classes. The front-group flag comes from registered counters.
The sequencer's own rule, by which a read running ahead gave way to a front-group read
of its pipe at the same bank, is covered by the new order and was removed. A read now
gives way only to a higher-ranked read of another word at its bank, so reads of one
word share one grant. At a write port a result word whose pipe has all four slots
taken and may launch now goes before a load word that has not yet been passed over,
and a passed-over load word goes first in the next cycle.

Latency repair
--------------

A review of the new order worked a directed sequence through it: a chained store read
of ``v17`` group 0 lost bank 1 in five cycles in a row to the front groups of a
``vfnmadd`` and a ``vsub`` and reached the bank at ``W+6``, against the limit of 4.
The latency script printed::

  LATENCY write_to_dependent_read 6 at edge 213: channel 5 bank 1 address 34, written at edge 207

That sequence is now the ``chain_store`` case of ``tests/latency/run.sh``, beside a
seeded random case on registers of one bank phase (``chain_stress``, 5 cycles on the
first order), and the script fails above 4. The arbiter (b9ff015) now puts a chained
read that has waited a cycle since its release before every read that has not, so a
front-group read can take a bank from a chained read only in that read's release
cycle. ``chain_store`` then measures 2 and ``chain_stress`` 3. Reads of one word are
still granted in two cycles when a read of another word ranks between them, because
the exact mend doubled the depth of the late request path.

Results
-------

``sh tests/rate/loops.sh`` met at both depths, on the first order (e2ff4ec) and after
the latency repair (6b01fea):

=====  ===============  ===============
loop   e2ff4ec, 24 / 8  6b01fea, 24 / 8
=====  ===============  ===============
1      96.97 / 96.97    96.97 / 96.97
2      96.97 / 96.97    96.97 / 96.97
3      100.00 / 100.00  100.00 / 100.00
4      96.97 / 96.97    96.97 / 96.97
5      99.58 / 99.58    96.97 / 96.97
6      99.41 / 99.41    99.33 / 99.33
=====  ===============  ===============

================================================  =============  =============  =============
measurement                                       b2f4bae        e2ff4ec        6b01fea
================================================  =============  =============  =============
workload, ``LSB_DEPTH`` 8 and 24                  98.20, 97.99   100.00,        99.57, 99.57
                                                                 100.00
review loop at depth 8, plain, drained, one more  100, 98.68,    100, 98.68,    100, 98.68,
                                                  98.25          98.25          98.25
INT to FMA pair (``tests/rate/pair.sh``)          94.12          100.00         100.00
issue to operands                                 4 (model 4)    4 (model 4)    4 (model 4)
producer write to dependent read                  3 (model 4)    3 (model 4)    3 (model 4)
``chain_store``, write to dependent read          2              6              2
================================================  =============  =============  =============

The 6b01fea figures come from ``sh tests/rate/run.sh``, ``sh tests/rate/pair.sh``,
``sh tests/latency/run.sh`` and ``sh tests/rate/loops.sh`` on that commit. The cause of
loop 5's fall from 99.58 to 96.97 under the repaired order was not traced.

The arbiter's own synthesis (Yosys, generic gates) shows the new terms one or two
levels deeper on the registered inputs of the grant, and no deeper from the late
request inputs. The deepest path into ``cmd_bank_raddr`` in a synthesis of the top's
units fell from 50 to 43 levels, because the sequencer's request masking is gone.
Timing after layout is in the top's run records.

What is left: loops 1, 2 and 4 take 33 cycles an iteration. In loop 4 the next
``vadd``'s first read meets the ``vfmadd``'s chained front-group read at one bank in
every iteration. In loops 1 and 2 the next ``vfmadd`` gets its slot only when the
previous one's last read is granted, and its first group then needs two reads of one
bank. A chained read running ahead of its pipe now also waits for front-group reads at
its bank, so the written latency bound counts those reads too (Oleron-VPU
specification, Chaining latency). The worst measured over every run stays at 3.

First groups and waiting reads
------------------------------

Five more loops, at the start of a loop from an idle unit as in the case, ran below
95% on the order above, and random register choices of the same shapes did too. The
loops case now holds eleven loops, and ``loops_random`` appends forty chains of three
shapes from a generator of its own, each instruction's sources in one bank phase and
registers drawn with repeats, at the limit of 94.

Cycle traces of the arbiter's requests and grants showed two causes.

* An instruction's last first-group read is held until the pipe may launch, and it
  then ranked below the older instruction's front-group reads. In loop 7 the
  ``vfmadd``'s reads of ``v10`` group 13, ``v17`` group 14 and ``v16`` group 15 and a
  waiting store read took bank 7 in the four cycles in which the next ``vadd`` asked
  for ``v7`` group 0 there, so the INT pipe launched nothing for four cycles.
* A chained read counted its wait from its release, whether it asked for its bank or
  not. In ``vld v24; vadd v22 = v24 + v0; vfmadd v12 = v22 * v6 + v30; vst v12`` the
  ``vadd``'s read of ``v24`` group 14 was released while its buffer was full, asked a
  cycle later, and went before everything at bank 6, in the cycle in which the next
  ``vfmadd`` needed that bank for the second of its three first-group reads.

The arbiter (1a6ddc4) ranks the reads of an instruction's first group at the front
of its pipe above the other front-group reads, below the waiting chained reads. A
chained read's wait (0876d09) now counts only the cycles in which it asks for its
bank. Both keep the write-to-read bound, which counts chained reads that ask from
their release, and a first-group read is a front-group read.

``sh tests/rate/loops.sh`` with the testbench of 3e19b76, the bench's
``loops_random`` run (``+seed=12``, Verilator), ``sh tests/rate/run.sh``, ``sh
tests/rate/pair.sh`` and ``sh tests/latency/run.sh`` gave the figures below. Those of
1a6ddc4 come from the same runs on its RTL, except the workload and the latencies,
taken with the testbench of 30c36ae on a scratch copy of the RTL that wrote the same
rule as ``launch_group == 0`` in place of ``role_count == 0``, which is equal for a
front-group read.

=====  ==============  ==============  ==============
loop   30c36ae, 24/8   1a6ddc4, 24/8   0876d09, 24/8
=====  ==============  ==============  ==============
1      96.97           96.97           96.97
2      96.97           96.97           96.97
3      100.00          100.00          100.00
4      96.97           100.00          100.00
5      96.97           96.97           99.58
6      99.33           99.41           99.41
7      88.89           100.00          100.00
8      100.00          100.00          100.00
9      100.00          100.00          100.00
10     91.43           96.97           96.97
11     91.43           96.97           96.97
=====  ==============  ==============  ==============

====================================  ================  ==============  ==============
measurement                           30c36ae           1a6ddc4         0876d09
====================================  ================  ==============  ==============
``loops_random``, slowest loop, 24/8  91.43 / 91.43     92.18 / 94.12   94.32 / 94.32
workload, ``LSB_DEPTH`` 8 and 24      99.57, 99.57      100.00, 100.00  100.00, 100.00
INT to FMA pair (``pair.sh``)         100.00            not run         100.00
write to dependent read, worst        3                 3               3
``chain_store``, ``chain_stress``     2, 3              2, 3            2, 3
issue to operands                     4                 4               4
====================================  ================  ==============  ==============

Each rate is the same at both depths unless two are given. Loops 8 and 9 ran at
91.43% and 91.56% in another order of the loops case, and at 100% in this one. On a
loop harness outside the tree, 560 register choices of the three shapes drawn at
random, each run 60 times, gave 94.12% or more at both depths on 0876d09 (91.43% on
30c36ae). The slowest were FMAs with their three sources in one bank phase behind
their INT producer. Their first group needs three cycles of one bank, and the next
``vfmadd`` can ask for it only once the last reads of the one before are granted,
because the two pipes share two instruction slots. That costs two cycles an
iteration, and it is listed in the integration notes (Known weaknesses).

Launch reads
------------

Five more loops on fixed registers still ran below 94.12% after those changes, the
slowest at 88.89% (36 cycles an iteration), and a scratch sweep of 1,728 loops found
a sixth at 92.79% at ``LSB_DEPTH`` 8. Cycle traces of the arbiter showed the same
cause in each. A pipe missed a launch because the last read of its front group lost
its bank to a read with slack: a read running ahead that had waited a cycle or two as
a chained read, or the first group of the other pipe. A missed launch cycle is never
made up. The class order that the earlier changes tuned cannot tell these reads
apart, so each new class had moved the loss to other register choices.

The sequencer (6e42827) now marks a *launch* read, which completes its pipe's front
group in a cycle in which the pipe may launch: every read that the group lacks is
asked for, and no two of them are for different words of one bank. The arbiter puts
launch reads after first groups and before the chained reads that have waited less
than three cycles. A chained read that has waited three cycles still goes first, so
a chained read alone at its bank keeps the write-to-read limit. We tried three
other places for the class on the loop harness. With launch reads above first
groups, loops 10 and 11 fell to 88.89%, because the ``vadd``'s first group reads two
words of one bank and lost it to the ``vfmadd``'s launch reads. With chained reads
after two cycles of wait above launch reads, loop 17 stayed at 92.79% at depth 8.
With launch reads below every waiting read, loop 12 stayed at 88.89%.

The loops case now holds loops 12 to 17 to the floor of 94.12% and the first eleven to
95%, and ``loops_random`` holds its eighty loops to 94.12% in place of 94%. The bench
takes a rate limit to a hundredth of a percent (4558690). ``sh tests/rate/loops.sh``
on the RTL before the change (0e9e7a1) and on 6e42827, with the testbench of 4558690,
gave the figures below. Loops 18 and 19, held to 95%, came later for two mutants of the
arbiter (Mutants, section After the launch reads), and run at 100% at both depths.

=====  =====================================================================  =============  =============
loop   instructions                                                           0e9e7a1, 24/8  6e42827, 24/8
=====  =====================================================================  =============  =============
6      ``vadd v24 = v20 + v29; vfmadd v6 = v24 * v8 + v0``                    99.41          96.97
12     ``vld v4; vfmadd v2 = v4 * v13 + v5; vadd v14 = v2 + v18; vst v14``    88.89          100.00 / 94.12
13     ``vld v4; vfmadd v1 = v4 * v20 + v13; vadd v5 = v1 + v16; vst v5``     91.43          97.05 / 96.97
14     ``vld v9; vfmadd v22 = v9 * v24 + v18; vadd v2 = v22 + v28; vst v2``   100.00         100.00
15     ``vld v0; vadd v29 = v0 + v27; vfmadd v9 = v29 * v21 + v13; vst v9``   92.50          95.56
16     ``vld v27; vfmadd v25 = v27 * v19 + v25; vadd v21 = v25 + v17; vst     94.12 / 91.43  97.21 / 96.97
       v21``
17     ``vld v21; vadd v2 = v21 + v26; vfmadd v16 = v2 * v18 + v26; vst v16`` 94.12 / 92.79  94.12
=====  =====================================================================  =============  =============

The other loops gave the same figures on both RTLs (96.97% to 100%). Loop 14 ran at
91.43% at depth 24 after a reset in the report of this bug but at 100% behind the
loops before it in this case, so the case does not show its loss.

====================================  ===============  ===============
measurement                           0e9e7a1          6e42827
====================================  ===============  ===============
``loops_random``, slowest loop, 24/8  94.32 / 94.32    94.12 / 94.12
workload, ``LSB_DEPTH`` 8 and 24      100.00, 100.00   100.00, 100.00
INT to FMA pair (``pair.sh``)         100.00           100.00
write to dependent read, worst        3                4
``chain_store``, ``chain_stress``     2, 3             4, 4
issue to operands                     4                4
====================================  ===============  ===============

On the loop harness outside the tree, 864 loops of the three shapes drawn at random
behind random traffic and 864 more each after a reset, half of them with one bank
phase per instruction, ran at 94.12% or more at both depths on 6e42827. On 0e9e7a1
three ran below it at depth 8 (slowest 92.79%) and one at depth 24 (89.09%). The
write-to-read latency now reaches the limit of 4 in ``chain_store`` and
``chain_stress``, against 2 and 3 before, because a chained read can now wait up to
three cycles for first-group and launch reads. Two or more chained reads at one bank
in one window can exceed it, which is listed in the integration notes (Known
weaknesses). The slowest loops are still held by two instruction slots shared by both
pipes. An FMA whose first group reads two or three words of one bank cannot read it
ahead, because the next ``vfmadd`` enters only once the last reads of the one before
are granted, so such loops lose two cycles an iteration (94.12%).
