Top placement with the lanes fixed
==================================

The top was synthesized with the lanes as black boxes, floorplanned around
an interim lane abstract (120.042 x 77.760 um) that we wrote from the lane
flow's placed database, and placed with the lanes locked. Its 4,241 flops were
swapped to SDFH before the outline was sized, and stitched after global
placement into 16 chains of 264 to 267 flops. Chain ``k`` runs from
``scan_in[k]`` through its top segment and a lockup latch (DLLx1, open while
the clock is low) into ``scan_in[k mod 2]`` of lane ``k div 2``, and leaves by
that lane's ``scan_out`` to ``scan_out[k]``. The reset synchronizer's two
flops have an asynchronous clear, are not swapped and are in no chain. The
timing below is the placed database under each sign-off SDC, with placement
parasitics, setup at SS and hold at FF, before any clock tree.

First run: latch at the end of the segment
------------------------------------------

The latch was first put where the segment's last flop stood, in the strip.
The worst setup paths in ``func`` were then the latches' wires down to the
south-row lanes' pins in the row channel::

  Startpoint: scan_lockup14 (negative level-sensitive latch clocked by clk)
  Endpoint: u_lane7 (rising edge-triggered flip-flop clocked by clk)
     625.0  625.0   clock clk (fall edge)
     231.6  945.9 ^ u_lane7/scan_in[0] (oleron_lane)
     809.8   data required time
    -136.0   slack (VIOLATED)

The latch opens at the falling edge, so a wire after it has only half a
cycle. The stitching script now places each latch beside its lane pin, and
the long wire falls between the last flop and the latch, which has the whole
high phase to settle before the latch opens. The four latch paths left the
violation list.

Second run
----------

=========================  ==============  ==============
figure                     first run       second run
=========================  ==============  ==============
func setup WNS (SS)        -136.0 ps       -38.3 ps
func setup TNS (SS)        -671.3 ps       -313.7 ps
func hold WNS (FF)         -239.7 ps       -239.7 ps
shift setup WNS (SS)       +1007.8 ps      +989.3 ps
global placement overflow  0.0998          0.0998
placed cells               27,219          27,953
=========================  ==============  ==============

The second run also buffers every port (357 input and 339 output buffers).
Its worst setup paths in ``func`` are inside the sequencer and scoreboard:

==========================================  ===================================================  ========
start                                       end                                                  slack
==========================================  ===================================================  ========
``u_sequencer.result_head[1][0]``           ``u_sequencer.channel_select_slot[4][1]``            -38.3 ps
``u_sequencer.result_head[1][0]``           ``u_sequencer.channel_select_slot[4][0]``            -37.5 ps
``u_sequencer.result_head[1][0]``           ``u_scoreboard.war_arith[2][4]``                     -13.1 ps
``u_sequencer.result_head[1][0]``           ``u_sequencer.result_cnt[0][32]``                    -8.4 ps
==========================================  ===================================================  ========

The first of these passes 30 cells (AO, OA and OR gates with two buffers)
and arrives at 1230.7 ps against 1192.4 ps, so it needs about 40 ps from
repair or a shorter path in the sequencer. No timing repair beyond
``repair_design`` runs at this stage yet.

The hold figure is not a design result. It comes from the interim lane
view, whose ``st_data`` outputs have a clock-to-output of -229.3 ps at FF
against an ideal top clock:

  ``u_lane2/clk -> u_lane2/st_data[24] -> st_data[88] port register: -239.7 ps``

The lane flow's own views, written after its clock tree, replace it.

Early sign-off run
------------------

``signoff run --early`` on the placed database needs a ``[[macro]]`` entry for
``oleron_lane``, which the top's configuration does not have yet. With one
added in a scratch configuration (pointing at the interim views), lock,
placement (taps), constrained and exceptions passed, and sdc failed::

  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: rst_n
  FAIL  sdc          11 of 21 items passed
        fail derate/func: u_lane0, u_lane1, u_lane2 and 5 more: derated 5%, with a typical view only
        fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
        fail driver/func: clk, cmpl_ready, disp_data[0] and 376 more: ... no [[timing.port]] gives its driver
        fail load/shift: cmpl_data[0], ... no [[timing.port]] gives load_ff (the SDC has 4)

The limits give budgets only for the functional links in ``func``, so the
scan ports in ``func``, every port in ``shift``, the driver and the load have
no bar to be held to. The derate item comes from the scratch entry, which
named one view for every corner.

Not run or not judged: clock tree, hold repair, routing, DRC and drop
analysis. Every figure here rests on an interim abstract and timing model of
a lane placed without a clock tree, so all of them are estimates.
