Sequencing and arbitration
==========================

This part of the specification fixes how the top's four units schedule the lanes.
Everything here is in the top (``oleron_vpu``). The lanes follow the command word
described in the interface document, and keep no state of their own about the
schedule.

Instruction queue
-----------------

The queue takes one dispatch word a cycle while it has a free entry, and holds
``IQ_DEPTH`` entries. At acceptance it decodes the word, applies a configuration
packet's ``VL`` and mask, and stores with each entry the ``VL`` and mask then in force.
Entries leave the queue in order, one a cycle at most, into the sequencer.

Sequencer and the in-flight table
---------------------------------

Every instruction that has left the queue and has not yet sent its completion has an
entry in the in-flight table, which holds 8 entries in age order. An instruction
leaves the queue when the table has a free entry and, for a streaming instruction,
when its slot is free:

===============  =====  ====================================================================
slot             count  holds
===============  =====  ====================================================================
arithmetic       2      FMA or INT instructions, both may be on one pipe
load             1      one load
store            1      one store
===============  =====  ====================================================================

``config``, ``cntrd`` and illegal instructions need no slot and go straight to the
table. ``vext`` leaves the queue only when the table is empty, and the queue then
stops until its read is granted.

A slot is freed in the cycle in which its instruction's last reads are granted (a
load's: its last write), and a waiting instruction may take it in the next cycle. The
instruction stays in the table until it completes. The table's oldest entry sends its
completion once it is done, one a cycle, and ``cntrd`` and the presets of ``config``
act at the edge at which that completion is first offered.

Scoreboard
----------

When an instruction enters the table, the scoreboard records, for each register that
it reads, the youngest older entry that writes that register (its producer), and for
the register that it writes, the youngest older writer (WAW) and every older entry in
a slot that reads it (WAR). Every stream reads and writes groups in ascending order,
so one counter per operand stream, of groups granted, is enough. Counters are
registered: a grant in cycle ``d`` is seen by the scoreboard from cycle ``d+1``.

* A read of group ``g`` waits until its producer has been granted the write of ``g``
  (RAW).
* A write of group ``g`` waits until every older reader of that register has been
  granted its read of ``g`` (WAR), and the older writer its write of ``g`` (WAW).

An instruction of ``n`` groups (``ceil(VL/16)``, for loads and stores too) reads and
writes groups 0 to ``n-1`` only, so the waits above apply only to groups that both
instructions touch. A read of group ``g`` at or beyond its producer's group count
does not wait on it, and the same holds for WAR and WAW. To keep that safe, an
instruction whose youngest older writer of its destination has more groups than
itself stays in the queue until that writer has completed. Every older writer of a
register in flight then has at most as many groups as the youngest, and a group
beyond the youngest writer's count has no writer in flight.

A read is *chained* while its producer is still in the table.

Operand streams and launch
--------------------------

Each operand channel (FA, FB, FC, IA, IB) has three buffer slots in every lane, and
group ``g`` of a stream uses slot ``g mod 3``. A channel requests its next group
while that group is at most two groups ahead of the pipe's front group (the oldest
group not yet launched) and its slot is free.

A pipe *launches* a group when all its operand words are granted: in the launch cycle
``d`` the command register gets the group's last reads, and the element selects
follow at ``d+2`` and ``d+3``. The pipe launches at most one group every two cycles,
and only the front group. Two rules hold the issue latency at exactly four cycles:

* An instruction's first group, once it is the front, may be completed by a read
  only in a cycle in which the pipe may launch. A group already fully read when it
  becomes the front is launched in the first cycle in which the pipe may launch.
* For the first group of an instruction that is not yet the front, the channel with
  the highest number among those still lacking that group does not request it. The
  last read of an instruction's first group is therefore granted in its launch
  cycle.

*Issue* is the launch cycle of an instruction's first group. A launch also needs a
free result buffer slot (four for each pipe), which it reserves.

Store and load streams
----------------------

The store channel reads one group at a time into a free store buffer word, and the
top pops each word's two halves, one beat a cycle, while it holds a store credit and
``st_ready`` is high. A beat leaves four edges after its pop, and ``st_ready``
registered at the edge of the beat shows one edge later whether the LSU took it. A
store completes only when its last beat was taken and none of its beats left with
``st_ready`` low, which can happen only in the edges before a reset reaches the
ports. Load beats are pushed into the load buffer as they arrive, and a
word is ready for its bank write once both halves of it are in. A load credit is returned for
every beat whose buffer entry is freed by a granted write, one a cycle.

Bank arbiter
------------

In every cycle the arbiter grants each bank one read word and one write. At a read
port the requests are ranked in six classes:

1. chained reads that have asked for their bank for three cycles since their release
   without a grant
2. the reads of an instruction's first group while it is the front of its pipe
3. *launch* reads, which complete their pipe's front group in a cycle in which the
   pipe may launch: every read that the group still lacks is asked for in that
   cycle, and no two of them are for different words of one bank. With all four
   result slots taken, a pipe whose oldest result is ready for its write counts as
   free to launch, although that write can still lose its port in the cycle.
4. the other chained reads that have asked for a cycle or two since their release,
   the longest wait first
5. the other front-group reads
6. the reads that run ahead of their pipe's front group, among them every store and
   extract read

Within a class the chained reads go first and then the others, each oldest instruction
first. A read is released in the cycle in which its RAW wait ends. A read released
while it cannot ask yet, because its buffer slot is taken or its read-ahead window is
closed, starts to wait only when it asks. Waits are counted up to three cycles.

A pipe launches only in a cycle in which the last word of its front group is granted,
and a launch cycle that is missed is never made up, while a read running ahead has up
to two groups of slack. That is why front-group reads go before reads running ahead,
and why launch reads go before chained reads that have not yet waited three cycles.
In ``vld v21; vadd v2 = v21 + v26; vfmadd v16 = v2 * v18 + v26; vst v16``, the
``vfmadd``'s first group needs three cycles of bank 2, and the ``vadd``'s chained read
of ``v21`` group 13, running ahead, asks for bank 2 in the same cycles. With that read
ahead of the ``vfmadd``'s last read after two cycles of wait, the FMA pipe lost a third
cycle in most iterations and the loop ran at 92.79% at ``LSB_DEPTH`` 8. Behind it, the
loop keeps 94.12%. In ``vld v4; vfmadd v2 = v4 * v13 + v5; vadd v14 = v2 + v18; vst
v14``, the ``vfmadd``'s chained read of ``v4`` running ahead took bank 2 from its own
last front-group read of ``v5`` after a cycle of wait, and the loop ran at 88.89%;
with launch reads first it runs at 94.12% to 100%.

First groups go before every other class but the longest waits because the last read
of a first group is held until the pipe may launch (Operand streams and launch), so it
cannot be made early, and a pipe that loses it waits with no group to launch. In
``vld v26; vadd v10 = v26 + v7; vfmadd v30 = v10 * v16 + v17; vst v30``, the
``vfmadd``'s reads of ``v10`` group 13, ``v17`` group 14 and ``v16`` group 15 all fall
in bank 7 in the cycles in which the next ``vadd`` may launch. With the older
instruction's front group first, the ``vadd``'s read of ``v7`` group 0 lost bank 7 for
four cycles in every iteration, which took 36 cycles (88.89%). With the first group
first, the ``vfmadd`` loses at most a cycle there and the loop keeps its full rate.
In ``vadd v30 = v27 + v3; vfmadd v6 = v30 * v22 + v6`` the ``vadd``'s first group reads
two words of bank 3 and is not a launch read, so with launch reads ahead of first
groups the ``vadd`` lost two cycles to the ``vfmadd``'s launch reads in every
iteration and the ``vfmadd``, its consumer, lost them too (88.89%). With first groups
ahead, the pair runs at 96.97%.

A chained read waits three cycles at most for the reads of the other classes, so a
chained read alone at its bank always meets the write-to-read limit (Oleron-VPU
specification, Chaining latency).

A read gives way only to a higher-ranked read of another word at its bank. Reads of
one word by several channels in one cycle are granted together, and the lane captures
the word into each of them, so ``vadd v18 = v8 + v8`` reads each word of ``v8`` once.

At a write port load words go first, then the older instruction's result word. The
exception is a result word whose pipe has all four result slots taken and may launch
in that cycle. It goes before a load word that has not yet been passed over, and a
load word passed over goes first in the next cycle. A ready load word therefore waits
at most one cycle for its write grant, within the two cycles that the load credit
loop allows for it (Oleron-VPU specification, Load and store streams).

Latencies
---------

===========================================  =======  =======================================
latency                                      limit    measured between
===========================================  =======  =======================================
issue to operands at the pipe inputs         4        command register edge of the launch
                                                      and the pipe input register edge of
                                                      the first element
producer write to dependent read of a pair   4        macro write edge ``W`` of a group and
                                                      the macro read edge of a chained read
                                                      of that group
===========================================  =======  =======================================

The second latency is counted only for a chained read that waits on that write
alone, that is, a read whose request would otherwise be made in the cycle after the
producer's write grant (its other operands granted, its buffer slot free and its
read-ahead window open). It is at least 1 (``W+1``). The Oleron-VPU specification
(Chaining latency) derives its bound from the order of the bank arbiter, and more
chained readers of one bank at once than that bound allows is a listed limit of the
design.
