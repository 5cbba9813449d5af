Stores cut by a reset of the LSU
================================

The LSU may enter its own reset in any cycle in which ``rst_n`` is low, the first one
included, and ``st_ready`` then falls. With the reset at a clock edge (Reset at a clock
edge), ``st_valid`` and ``cmpl_valid`` stay live until the third edge after the fall of
``rst_n``. The store stream popped its beats on ``st_ready_q``, which shows ``st_ready``
one edge late, and a beat reached the port four edges after its pop. A store was
marked complete at the edge at which its last beat left, on the rule that every beat
sent is taken. So a beat could leave with ``st_ready`` already low, and its store still
complete. In a two-beat ``vst`` at VL 16, with ``rst_n`` falling just after the edge
that sent beat 0 and ``st_ready`` later in that cycle, beat 1 left unseen at the next
edge, the completion rose two edges later, and the scalar core took it at the third
edge, before the outputs fell.

Test
----

The testbench now checks, whenever the scalar core takes the completion of a ``vst``,
that the LSU has taken every beat of that store at an edge with ``st_valid`` and
``st_ready`` high. The case generator writes each store's last beat and beat count
into its completion line. A segment flag lets the LSU enter its reset half way between
a fall of ``rst_n`` between edges and the next edge. The ``reset_sweep`` case ends
with 95 new segments: the cut is swept over a two-beat ``vst`` at VL 16 (15 points)
and set at 12 points of a 32-beat ``vst`` at VL 256, and 40 resets then cut random
traffic rich in short stores, each with ``rst_n`` falling 50 ps after an edge or
elsewhere in the cycle. ``tests/top/run.sh`` runs the sweep at ``LSB_DEPTH`` 24 and 8,
and the top's bench list runs it at 24.

On the RTL of 30c36ae the sweep failed at both depths, for example at 24::

  ERROR cycle 4271: segment 121 completion 1 (dispatch word 490): store completion
  taken with 1 of its 2 beats taken by the load/store unit (last beat 1407 of the case)
  ERROR cycle 5515: segment 149 completion 1 (dispatch word 532): store completion
  taken with 31 of its 32 beats taken by the load/store unit (last beat 1645 of the case)

The new check also failed the existing ``reset_random`` run, on a 32-beat store.

Fix
---

The sequencer (1a6ddc4) keeps each beat that leaves for one more cycle and reads
``st_ready_q`` then, which holds ``st_ready`` at the edge of the beat. A beat that left
with ``st_ready`` low marks its store, and a store completes only when its last beat
was taken and no beat of it is marked. The reset that must come with the LSU's reset
then ends the store. Store completions come one cycle later than before. A store word
is still freed when its high half is popped, because the beats lost this way come
only just ahead of a reset.

=================================================  ======================  ======================
Verilator, testbench of 3e19b76, ``+seed=8``       RTL of 30c36ae          RTL of 0876d09
=================================================  ======================  ======================
``reset_sweep``, ``LSB_DEPTH`` 24 and 8            FAIL, 6 and 5 errors    PASS, PASS
``reset_random``, ``LSB_DEPTH`` 24 and 8           FAIL, 1 and 1 error     PASS, PASS
=================================================  ======================  ======================

Not checked: the gate-level runs of the top's sign-off run the same sweep on the new
layout's netlist, and that layout was not signed off when this record was written.
