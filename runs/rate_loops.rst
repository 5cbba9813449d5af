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
