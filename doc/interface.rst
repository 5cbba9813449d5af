Oleron-VPU interface
====================

This document gives what is seen at the ports of both levels, the encodings of the
dispatch word, the completion packet and the lane command word, and the timing of
every lane field. It is written to verify from. Sizes that follow from a package
parameter name that parameter (``rtl/oleron_pkg.sv``).

Conventions
-----------

Every register is clocked on the rising edge of ``clk``. A transfer on a valid/ready
link takes place at an edge where both are high. Cycle ``d`` is the cycle in which
the top's control decides something. Its decision is in the top's command register
at edge ``d+1`` (E0), in the lane's input register at ``d+2`` (E1) and at the
register-file macros at ``d+3`` (E2). A read word is in its lane buffer at ``d+4``
(E3), and an operand selected from it is in the pipe input register at ``d+5``
(E4).

Package parameters
------------------

=================  =======  =====================================================
name               value    meaning
=================  =======  =====================================================
``LSB_DEPTH``      24       load and store buffer entries per lane, in beats
                            (even, 8 to 24)
``FMA_LATENCY``    4        FMA pipe input register to result buffer, cycles
``INT_LATENCY``    1        INT pipe input register to result buffer, cycles
``IQ_DEPTH``       8        instruction queue entries
``RESET_CYCLES``   8        minimum length of ``rst_n`` low, cycles of ``clk``
=================  =======  =====================================================

Top ports (``oleron_vpu``)
--------------------------

==================  ====  =====  ==================================================
port                dir   width  use
==================  ====  =====  ==================================================
``clk``             in    1      core clock, 1.25 ns
``scan_clk``        in    1      scan shift clock, 10 ns, asynchronous to ``clk``
``rst_n``           in    1      asynchronous reset, active low
``scan_mode``       in    1      selects ``scan_clk`` and holds the reset inactive
``scan_en``         in    1      scan shift enable
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs
``disp_valid``      in    1      dispatch beat valid
``disp_ready``      out   1      dispatch beat accepted
``disp_data``       in    128    instruction and scalar operand
``cmpl_valid``      out   1      completion packet valid
``cmpl_ready``      in    1      completion packet accepted
``cmpl_data``       out   64     completion packet
``ld_valid``        in    1      load beat valid
``ld_ready``        out   1      load link up
``ld_data``         in    256    load beat, lane ``k`` on bits ``[32k+31:32k]``
``ld_credit``       out   1      one load credit returned
``st_valid``        out   1      store beat valid
``st_ready``        in    1      store link up at the load/store unit
``st_data``         out   256    store beat, lane ``k`` on bits ``[32k+31:32k]``
``st_credit``       in    1      one store credit returned
==================  ====  =====  ==================================================

Dispatch word
-------------

``op2`` below is ``disp_data[31:0]`` when ``sc`` is set and element ``e`` of
``vs2`` otherwise.

=========  ========  ============================================================
bits       field     meaning
=========  ========  ============================================================
63:0       scalar    scalar operand
69:64      opcode    see below
74:70      vd        destination register
79:75      vs1       first source register, and the source of a store or extract
84:80      vs2       second source register
89:85      vs3       addend register of the fused forms
90         sc        second operand from ``scalar[31:0]``
98:91      tag       sequence tag, returned in the completion packet
127:99     --        ignored
=========  ========  ============================================================

Fields that an opcode does not use are ignored.

======  ===========  =====  =====================================================
opcode  name         pipe   element result
======  ===========  =====  =====================================================
0x01    ``vfmadd``   FMA    ``vs1 * op2 + vs3``
0x02    ``vfmsub``   FMA    ``vs1 * op2 - vs3``
0x03    ``vfnmsub``  FMA    ``-(vs1 * op2) + vs3``
0x04    ``vfnmadd``  FMA    ``-(vs1 * op2) - vs3``
0x05    ``vfmul``    FMA    ``vs1 * op2``
0x06    ``vfadd``    FMA    ``vs1 + op2``
0x07    ``vfsub``    FMA    ``vs1 - op2``
0x10    ``vadd``     INT    ``vs1 + op2``
0x11    ``vsub``     INT    ``vs1 - op2``
0x12    ``vand``     INT    ``vs1 & op2``
0x13    ``vor``      INT    ``vs1 | op2``
0x14    ``vxor``     INT    ``vs1 ^ op2``
0x15    ``vsll``     INT    ``vs1 << op2[4:0]``
0x16    ``vsrl``     INT    ``vs1 >> op2[4:0]``, zero fill
0x17    ``vsra``     INT    ``vs1 >> op2[4:0]``, sign fill
0x18    ``vmin``     INT    signed minimum
0x19    ``vminu``    INT    unsigned minimum
0x1A    ``vmax``     INT    signed maximum
0x1B    ``vmaxu``    INT    unsigned maximum
0x1C    ``vslt``     INT    1 if ``vs1 < op2`` signed, else 0
0x1D    ``vsltu``    INT    1 if ``vs1 < op2`` unsigned, else 0
0x1E    ``vmv``      INT    ``op2``
0x20    ``vld``      load   ``vd`` from the load link
0x21    ``vst``      store  ``vs1`` onto the store link
0x28    ``vext``     --     element ``scalar[7:0]`` of ``vs1`` as the result
0x30    ``cntrd``    --     counter ``scalar[2:0]`` as the result
0x3F    ``config``   --     see below
======  ===========  =====  =====================================================

Every other opcode completes with status 2 and has no other effect. ``vext`` reads
the stored element whatever ``VL`` is.

FP arithmetic is IEEE 754 binary32 with round to nearest even. Subnormal inputs and
results are kept. A NaN result is the canonical NaN ``0x7FC00000``. The product and
the sum are rounded once. ``vfmul`` is computed as ``vs1 * op2 + (-0.0)`` and
``vfadd`` and ``vfsub`` as ``vs1 * 1.0 + op2`` and ``vs1 * 1.0 - op2``, so their
results and flags equal those of the plain operations. Tininess is detected after
rounding, and UF is raised only for a tiny inexact result. NV is raised for a
signaling NaN input, for ``inf * 0`` (also when the addend is a quiet NaN), and for
``inf - inf`` in the addition. The flags are ``{NV, OF, UF, NX}`` in bits 3 to 0.

Element ``e`` takes part in an instruction when ``e < VL``. An inactive element is
never written and never raises a flag. Every instruction works on whole element
groups of 16 elements: every instruction takes ``n = ceil(VL/16)`` groups, and a load
or store moves ``2n`` beats. A load beat's inactive elements are not written, and a
store beat carries the register's stored value in every element, active or not.
Whole groups keep every load on a word boundary of the load buffer, so beats that
arrive ahead of their load need no knowledge of its length. For example a load at
``VL`` = 9 moves two beats, and all eight elements of the first and only element 8
of the second are written.

Configuration packet
--------------------

==================  =======================================================================
bits of ``scalar``  meaning
==================  =======================================================================
8:0                 vector length ``VL``, 1 to 256; any other value makes the packet illegal
12:9                exception mask, ``{NV, OF, UF, NX}``; a set bit masks that exception
13                  preset counter 0 (cycles) to ``scalar[63:16]``
14                  clear counters 1 to 3
==================  =======================================================================

``VL`` and the mask take effect at the packet's acceptance on the dispatch link, for
every instruction accepted after it and for none accepted before. The presets take
effect at the edge at which the packet's completion is first offered (the edge
that raises ``cmpl_valid`` for it). An illegal packet
(status 2) changes nothing. After reset ``VL`` is 256, the mask is ``4'b1111`` and
every counter is 0.

Counters
--------

All counters are 48 bits and wrap.

=====  ===================================================================
index  counts
=====  ===================================================================
0      cycles of ``clk`` out of reset
1      completion packets accepted on the completion link
2      cycles with ``disp_valid`` high and ``disp_ready`` low
3      cycles with ``cmpl_valid`` high and ``cmpl_ready`` low
=====  ===================================================================

A ``cntrd`` reads its counter at the edge at which its completion packet is first
offered, so the value counts every event before that edge. An event counts at the
edge that samples it, so a read at edge Q counts the events sampled at edges before
Q, and a preset or clear at edge P keeps the event sampled at P. After a reset,
counter 0 counts every edge from the one before the edge that raises ``disp_ready``,
and counters 1 to 3 count the events sampled from that edge on. Any other index
completes with status 2.

Completion packet
-----------------

=======  ========  =============================================================
bits     field     meaning
=======  ========  =============================================================
63:56    tag       the instruction's tag
55:52    status    0 done, 1 unmasked FP exception, 2 illegal instruction
51:48    flags     ``{NV, OF, UF, NX}`` raised by the instruction's active elements
47:0     result    extracted element (zero-extended) or counter value, else 0
=======  ========  =============================================================

Completions are sent in dispatch order, one for every accepted dispatch word,
configuration packets included. Status 1 is reported when ``flags`` has a bit
that the mask, as it was when the instruction was accepted, leaves unmasked. The
results are written in every case.

An arithmetic instruction or a load completes once its last group's write is granted
and, for FMA, once its last flags have reached the top. A store completes once the
LSU has taken each of its beats, that is, once its last beat has been sent with
``st_ready`` high and no earlier beat of it was sent with ``st_ready`` low. ``vext``
waits until every earlier instruction has completed, and later instructions wait
behind it.

Links
-----

Dispatch and completion are plain valid/ready links. ``cmpl_data`` stays unchanged
while ``cmpl_valid`` is high and ``cmpl_ready`` low.

The load and store links are credited. The load/store unit (LSU) sends a load beat
only while it holds a load credit, and Oleron sends a store beat only while it holds
a store credit and ``st_ready`` is high, apart from the beats at a reset described
below. One pulse on ``ld_credit`` or ``st_credit`` returns one beat's credit.
``ld_ready`` is high exactly while Oleron's load link is out of reset, and every beat
that the LSU sends then is accepted. Likewise
``st_ready`` is high exactly while the LSU is out of reset. It is a link state and
not a handshake of each beat: the LSU takes every beat that Oleron sends while it
is high, and it must not fall except in a reset of the LSU, which comes with a
reset of Oleron. Oleron registers ``st_ready`` and stops sending one edge after it
falls, and beats already on their way to the port still leave. Once the LSU enters
its reset, in the cycle in which ``rst_n`` falls or later, Oleron can therefore send
beats with ``st_ready`` low until ``st_valid`` falls with the other outputs (Reset).
The LSU ignores them, and a store with a beat that was not taken sends no
completion.

The LSU holds a store buffer of ``LSB_DEPTH`` beats for Oleron, so Oleron never
holds more than ``LSB_DEPTH`` store credits, and it returns each credit within one
cycle of taking the beat (the same turn-around as on the load side). The sustained
rates of the specification assume these turn-arounds.

Load beats are taken by load instructions in dispatch order. Beat ``b`` of a load
carries elements ``8b`` to ``8b+7``. A beat may arrive before its load is
dispatched. Store beats leave in dispatch order of the stores, beat ``b`` carrying
elements ``8b`` to ``8b+7``.

Reset
-----

``rst_n`` must stay low for at least ``RESET_CYCLES`` cycles of ``clk``. A reset
ends every instruction, empties both buffers and both links, and sets ``VL``, the
mask and the counters as above. ``rst_n`` is taken by a two-stage synchronizer on
``clk``, so a reset reaches every port and register at an edge of ``clk``, and
``clk`` must run while ``rst_n`` is low. At power-up the five outputs below are
unknown until the third edge of ``clk`` with ``rst_n`` low.

``disp_ready``, ``cmpl_valid``, ``ld_ready``, ``ld_credit`` and ``st_valid`` are
low from the third edge of ``clk`` after ``rst_n`` falls, or from the fourth when
``rst_n`` falls within a setup time of the first. The logic behind them enters reset
one edge later, so no port accepts a transfer while the logic behind it is in reset.
They stay low while the logic is in reset, and ``st_credit`` is ignored. After
``rst_n`` rises, ``disp_ready`` and ``ld_ready`` rise within ``RESET_CYCLES``
cycles, and Oleron then returns ``LSB_DEPTH`` load credits on ``ld_credit``, one a
cycle, the first in the first cycle in which ``ld_ready`` is high.

``ld_ready`` low is a reset of both links at the LSU. The LSU drops its unspent load
credits, discards every load beat and every unfinished store from before, and, when
``ld_ready`` rises, returns its store buffer's credits on ``st_credit``. The first
load beat after the rise belongs to the first load dispatched after the reset, and
the first store beat to the first store.

The register contents are not reset. An instruction is open from its acceptance
until its completion is accepted. After a reset, an element that an open instruction
writes holds its old value or one that such an instruction wrote, and every other
element keeps its value. In scan shift mode (``scan_mode`` high) the synchronized
reset is held inactive.

Ordering where requests meet
----------------------------

===================================================  ===================================================
case                                                 outcome
===================================================  ===================================================
read and write of one bank word at one edge          never issued; the macro model asserts on it
two producers of one register in flight              each group is written in dispatch order
read of a group behind a pending write (RAW)         returns the newer data
reads of one bank word by several channels at once   one read for all of them that no read of another
                                                     word at that bank outranks, in one command word
                                                     whose ``cmd_rd_valid`` bits name one
                                                     ``cmd_rd_bank``; a channel that such a read
                                                     outranks reads the word in a later cycle
reads of different words of one bank at once         in this order: chained reads that have asked
                                                     for the bank for three cycles since their
                                                     release; the first groups of instructions at
                                                     the front of their pipes; reads that complete
                                                     their pipe's front group in a cycle in which
                                                     it may launch; the other waiting chained
                                                     reads, the longest wait first; the other
                                                     front groups; the reads running ahead. Each
                                                     class goes chained reads first and then the
                                                     others, oldest first (Sequencing and
                                                     arbitration, Bank arbiter)
load word and result word at one write port          load word first, unless the result's pipe needs
                                                     the slot to launch; a load word waits one cycle
                                                     at most
write of a group behind a pending read (WAR)         the read returns the older data
configuration packet behind instructions in flight   no effect on them (taken at acceptance)
full load buffer                                     no credit is outstanding, so no beat arrives
``cmpl_ready`` held low                              later completions wait; execution goes on until
                                                     the in-flight table is full
store credit withheld                                the store waits; later instructions go on where
                                                     they do not depend on it
store beat sent while ``st_ready`` is low            not taken; its store sends no completion, and
                                                     the reset that comes with it ends the store
credits across a reset of Oleron alone               as in Reset above
``vext`` against a pending write                     waits, and returns the newest value
two ``cntrd`` or ``config`` in a row                 in order; each counter read sees every earlier preset
===================================================  ===================================================

Lane ports (``oleron_lane``)
----------------------------

Each lane holds element ``e`` of every register where ``e mod 8`` is its
``lane_id``. Group ``p`` (0 to 15) of register ``r`` is word ``p`` of the lane, in
bank ``(p + r) mod 8`` at address ``2r + p div 8``. The word's low half holds element
``16p + lane_id`` and its high half element ``16p + 8 + lane_id``.

All command fields come from the top's command register and are taken into the
lane's input register. A count field ``cnt`` (0 to 16) gives the active elements of
a group: the low half is active when ``lane_id < cnt`` and the high half when
``lane_id + 8 < cnt``.

Read channels are numbered FA 0, FB 1, FC 2 (FMA operands), IA 3, IB 4 (INT
operands), ST 5 (store) and EX 6 (extract).

=======================  ====  =====  ===========================================================
port                     dir   width  meaning
=======================  ====  =====  ===========================================================
``clk``                  in    1      lane clock
``rst_n``                in    1      synchronous reset, active low
``lane_id``              in    3      lane number, tied at the top
``scan_en``              in    1      scan shift enable
``scan_in``              in    2      scan chain inputs
``scan_out``             out   2      scan chain outputs
``cmd_bank_ren``         in    8      read enable of bank ``b`` at E2
``cmd_bank_raddr``       in    48     read address of bank ``b``, bits ``[6b+5:6b]``
``cmd_rd_valid``         in    7      channel ``c`` captures a read word at E3
``cmd_rd_bank``          in    21     bank that channel ``c`` captures, bits ``[3c+2:3c]``
``cmd_rd_slot``          in    10     operand buffer slot (0 to 2) of channels 0 to 4
``cmd_rd_st_word``       in    4      store buffer word for channel ST
``cmd_rd_ex_half``       in    1      element half for channel EX
``cmd_fma_go``           in    1      FMA element select
``cmd_fma_half``         in    1      element half to select
``cmd_fma_slot``         in    6      buffer slots of FA, FB, FC
``cmd_fma_bsel``         in    2      b: 0 buffer FB, 1 scalar, 2 the value 1.0
``cmd_fma_csel``         in    2      c: 0 buffer FC, 1 scalar, 2 the value -0.0
``cmd_fma_neg``          in    2      bit 1 negates the product, bit 0 the addend
``cmd_fma_scalar``       in    32     scalar for ``bsel`` or ``csel`` 1
``cmd_fma_cnt``          in    5      active elements of the group
``cmd_fma_rslot``        in    2      FMA result buffer slot
``cmd_int_go``           in    1      INT element select
``cmd_int_half``         in    1      element half to select
``cmd_int_slot``         in    4      buffer slots of IA, IB
``cmd_int_bsel``         in    1      b: 0 buffer IB, 1 scalar
``cmd_int_scalar``       in    32     scalar for ``bsel`` 1
``cmd_int_op``           in    4      opcode minus 0x10
``cmd_int_rslot``        in    2      INT result buffer slot
``cmd_bank_wen``         in    8      write enable of bank ``b`` at E2
``cmd_bank_waddr``       in    48     write address of bank ``b``
``cmd_bank_wsrc``        in    16     source of bank ``b``: 0 FMA, 1 INT, 2 load
``cmd_wr_fma_slot``      in    2      FMA result buffer slot written
``cmd_wr_fma_cnt``       in    5      active elements of the FMA write
``cmd_wr_int_slot``      in    2      INT result buffer slot written
``cmd_wr_int_cnt``       in    5      active elements of the INT write
``cmd_wr_ld_word``       in    4      load buffer word written
``cmd_wr_ld_cnt``        in    5      active elements of the load write
``cmd_ld_push``          in    1      push ``ld_data`` into the load buffer
``cmd_ld_word``          in    4      load buffer word
``cmd_ld_half``          in    1      half of that word
``cmd_st_pop``           in    1      send a store element
``cmd_st_word``          in    4      store buffer word
``cmd_st_half``          in    1      half of that word
``ld_data``              in    32     load element, valid with ``cmd_ld_push``
``st_data``              out   32     store element
``sts_fma_flags``        out   4      flags of the FMA element just written
``sts_ext``              out   32     extracted element
=======================  ====  =====  ===========================================================

Packed fields keep their index order: channel ``c`` of ``cmd_rd_slot`` is bits
``[2c+1:2c]``, FA, FB and FC of ``cmd_fma_slot`` are bits ``[1:0]``, ``[3:2]`` and
``[5:4]``, IA and IB of ``cmd_int_slot`` bits ``[1:0]`` and ``[3:2]``, and bank ``b``
of ``cmd_bank_waddr`` and ``cmd_bank_wsrc`` bits ``[6b+5:6b]`` and ``[2b+1:2b]``.

Lane timing
-----------

Times are edges after the command register edge E0 that holds the field.

=====================  ============================================================
field                  effect
=====================  ============================================================
bank read              address and enable at the macro at E2; the word is captured
                       by each channel whose ``cmd_rd_valid`` was set in the same
                       command word, at E3
operand select         the selected element in the pipe input register at E0+2
FMA element            result and flags in the result buffer at E0+2+``FMA_LATENCY``;
                       ``sts_fma_flags`` shows them in the following cycle
INT element            result in the result buffer at E0+2+``INT_LATENCY``
bank write             source read during E1 to E2; written at E2
load push              ``ld_data`` taken at E1 with the command; in the buffer at E2
store pop              ``st_data`` register at E2
extract                ``sts_ext`` register at E3
=====================  ============================================================

The top keeps to the rules below, written with the command register edges of the
fields concerned. The lane's assertions check the first two.

=====================================================  =============================================
rule                                                   edges
=====================================================  =============================================
no read and write of one bank address at one edge      --
an operand select comes after its slot's capture       select >= read + 2
a slot is captured again only after its last select    next read >= last select - 1
an FMA word is written after its high element          write >= high select + 1 + ``FMA_LATENCY``
an INT word is written after its high element          write >= high select + 1 + ``INT_LATENCY``
a load word is written after its high beat             write >= high push + 1
a store element is popped after its word's read        pop >= read + 2
a store word is read again only after its last pop     next read >= last pop - 1
a load word is pushed again only after its write        next push >= write    
a result slot is reserved again only after its write   next select >= write
=====================================================  =============================================

Inactive halves are masked on every bank write (``wmask``), and an inactive FMA
element gives no flags.
