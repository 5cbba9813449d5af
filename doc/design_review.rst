Design review
=============

The architecture was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below came with a failing case worked
through the plan by hand, and the plan was fixed before the specification was written.
No requirement was eased. Rows R1 to R12 come from the first review. Rows S1 to S3 come
from a second review of the later changes to the architecture, and rows T1 to T4 from a
third review, of the changes to bank arbitration and to the reset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - ``vadd v4 = v2 + v10`` reads two registers in the same bank phase. With one
       staging word per operand, group 1 overwrites the second element of group 0, or
       the arbiter realigns every group and the rate falls to 67%. A three-source FMA
       in one phase falls to 50%.
     - Three-word buffer per operand channel, reads up to two groups ahead of the
       pipe, and a lane assertion that no buffered word is overwritten early.
     - Directed case: full-length two-way and three-way same-phase instructions,
       checked against the model for 32 cycles of occupancy. Workload run with random
       registers.
   * - R2
     - high
     - ``vld v1``, ``vfmadd v2``, ``vadd v4``, ``vst v4`` repeated. Slots held until
       retirement and one producer per register keep the FMA stream busy for only 32
       of every 35 or more cycles (82% to 89%).
     - Slot freed when the last reads are granted, completions built from a retire
       list, two queued producers per register with WAW by group.
     - Workload run with five registers drawn anew for each iteration, chained rate at
       least 95 (100.00 at both depths). The loops case (``tests/rate/loops.sh``) runs
       that loop on fixed registers (``vld v8``, ``vfmadd v30 = v8 * v16 + v30``,
       ``vadd v1 = v30 + v11``, ``vst v1``) and twelve other fixed-register loops at
       ``LSB_DEPTH`` 8 and 24, each at least 95, and gives 96.97 for that loop. Six
       more fixed-register loops and the eighty of the bench's ``loops_random`` run
       are held to 94.12. An FMA whose first group reads two or three words of one
       bank runs at 94.12 (integration notes, Known weaknesses).
   * - R3
     - high
     - The same loop retires four instructions per 32 cycles, so a rate against one
       instruction per 32 cycles reads about 400% and passes at a quarter of the real
       throughput.
     - The chained rate counts full-length instructions on the busiest stream only,
       so it cannot exceed 100.
     - Workload run. Directed case: a single FMA chain reads about 100, and a
       one-cycle bubble lowers the figure.
   * - R4
     - high
     - Under oldest-first, a dependent read of group ``g`` that competes with four
       older streams at its bank reaches the bank at ``W+5`` (up to ``W+7``), past the
       limit of four.
     - Chained reads first at every read port. The bound claimed then (``W+2``) was
       wrong, see S3.
     - Directed case: that register choice. The latency script reports the worst over
       every group, not only the first.
   * - R5
     - high
     - A load at ``LSB_DEPTH`` = 8 whose write phase matches both result writes. With
       the credit returned when the entry is free, the loop plus write delay exceeds
       8 and the load runs at 8 beats in 9 cycles.
     - Credit returned at the write grant, load words first at a write port, and the
       loop plus two cycles of write delay bounded at 8.
     - Workload run at depth 8 with matched write phases, and an assertion that no
       cycle of a streaming load is short of credit.
   * - R6
     - high
     - ``rst_n`` falls mid-load while the LSU holds 5 credits. After reset it holds 21
       for 16 entries, the store credits held by Oleron are lost and the first store
       hangs, and a ready flop is still high at the edge on which reset lands.
     - ``ld_ready`` low is a reset of both links. Ready and credit outputs are gated
       by the internal reset, and ``st_credit`` is ignored in reset. The integration
       notes give the LSU's side.
     - Directed case: resets at the minimum length in mid-load and mid-store, with
       the first load and the first store after reset completing. Assertion that
       neither side holds more than ``LSB_DEPTH`` credits.
   * - R7
     - high
     - A gated flop with a synchronous reset gets no edge in reset. A load buffer left
       with its pointers at 9 and 4 puts every later pair five beats off.
     - Each clock gate's wrapper enables the gate while its local reset is asserted,
       and the minimum reset length counts the latch cycle.
     - Directed case: gate-level run from a random start, with a load first after a
       minimum-length reset. RTL reset during a load.
   * - R8
     - high
     - At VL = 9, lane 0 must write both halves of word 0 and lanes 1 to 7 only the
       low half, which identical lanes with whole-word enables cannot do. An inactive
       ``0 x Inf`` raises NV.
     - ``lane_id`` tied at the top, and the element count in the command word drives
       the write mask and masks the flags.
     - Directed case: FMA, INT and load at VL = 1, 8, 9, 255 and 256, with NaN and Inf
       in the inactive elements, stored at full length and compared with the model.
   * - R9
     - medium
     - In shift mode the functional outputs have no output delay, and in functional
       mode ``scan_out`` has none. A flow run with ``scan_en`` held at 1 leaves the
       gated registers untimed.
     - Every port has a delay in both modes, and the flow uses one constraint set with
       ``scan_en`` and ``scan_mode`` left free.
     - ``signoff run --early`` on both levels in both modes, and shift-mode hold at
       FF in the full run.
   * - R10
     - high
     - M5 straps over the macro band only leave the M2 rails of the 76 µm logic area
       unconnected, since M2 and M6 are both horizontal.
     - M5 straps across the whole lane.
     - Power grid check at the lane floorplan in CI, and the layout checks of the lane
       sign-off.
   * - R11
     - medium
     - Eight 1.2 mW macros in a 117 x 28 µm band draw about 2.9 W/mm². The top's drop
       there was estimated near 1.7% against a share of 1.75%, and the lane's own drop
       near 0.2% of its 0.75%.
     - Shares moved to 0.5% for the lane and 2.0% for the top, and the limits set to
       match.
     - Top IR run with the bumps as sources, worst drop read at the south-row macro
       band, and the lane IR run.
   * - R12
     - low
     - A 64-bit counter with its tag, status and flags does not fit one 64-bit
       completion packet.
     - 48-bit counters and results under a 16-bit header, and a configuration packet
       can preset the cycle counter.
     - Directed case: counter read after presetting the cycle counter near its wrap,
       against the model.
   * - S1
     - high
     - Oleron is reset alone. Load beats the LSU had not yet sent and stores it had not
       finished are then taken by the first new instructions.
     - The link-reset rule. On ``ld_ready`` low the LSU discards every unsent load beat
       and every unfinished store.
     - Run ``+test=reset``: a 32-beat load reset after 12 beats, then a new load and
       store whose data must match the model.
   * - S2
     - high
     - One element enable in the command word cannot serve several groups written in
       the same cycle (an FMA result, an INT result and a load word at different
       vector lengths).
     - A count field for each writing stream (``cmd_wr_fma_cnt``, ``cmd_wr_int_cnt``,
       ``cmd_wr_ld_cnt``) and one for the FMA's flags (``cmd_fma_cnt``).
     - Run ``+test=vl``: an FMA at ``VL`` = 250 and a later load, swept over the load's
       start so that their writes meet in one cycle, stored at full length.
   * - S3
     - high
     - Five chained reads of different words at one bank. Under oldest-first among
       the chained reads, later releases of older instructions keep going first and
       one read lands past ``W+4``.
     - Chained reads are granted in order of release. The ``W+2`` bound is corrected
       to ``W+n`` for ``n`` chained reads released in the window. The five-reader case
       stays within four. Row T1 gives the bound under the present read order.
     - Run ``+test=review`` holds the five-reader sequence, and the latency script
       reports the worst group over it (1 cycle; the worst over every case of the
       script is 3).
   * - T1
     - high
     - With every front-group read ranked before every read running ahead, a chained
       store read of ``v17`` group 0 loses bank 1 in five cycles in a row to the front
       groups of a ``vfnmadd`` and a ``vsub`` and reaches it at ``W+6``.
     - A chained read that has asked for its bank for three cycles since its release
       goes before every read that has not. Before that, first-group reads and reads
       that let their pipe launch in that cycle may pass it, and in its release cycle
       any front-group read. A read reaches its bank by ``W+k+1`` when its bank goes
       to another word in ``k`` cycles, so a chained read alone at its bank meets the
       limit, and two or more at one bank in one window can exceed it (a listed limit).
     - Latency script, cases ``chain_store`` (that sequence, 4 cycles) and
       ``chain_stress`` (seeded random, 4 cycles), limit 4.
   * - T2
     - medium
     - Two channels reading one word are granted in two cycles when a read of another
       word at that bank ranks between them (FB and ST on word 34, FC on word 2, in
       ``chain_store``).
     - None. Granting every read of the highest-ranked word doubles the depth of the
       late request path (6 to 12 levels). It costs rate alone, and the integration
       notes list it.
     - The loops, pair and workload runs never meet it.
   * - T3
     - high
     - The testbench still expected the five flow-control outputs low from the first
       edge of a reset, so the reset runs failed and stopped at their tenth error,
       before their mid-traffic cases.
     - The testbench takes the interface's rule, low from the third edge after
       ``rst_n`` falls, or the fourth.
     - Runs ``+test=reset``, ``+test=reset_sweep`` and ``+test=reset_random``.
   * - T4
     - low
     - At power-up the synchronizer has no reset, so the five outputs are unknown
       until the third edge of ``clk`` with ``rst_n`` low, and the interface did not
       say so.
     - The interface (Reset) states that ``clk`` must run during a reset and that the
       outputs are unknown until that edge.
     - The testbench starts from random and all-ones states, with assertions off for
       the first four edges.
