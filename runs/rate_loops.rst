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
