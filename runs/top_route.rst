Top route, GDS and the first whole sign-off run
===============================================

Build: ``build/flowtop/top``, commits 217a5ad (flow) and 56388d3 (this record's
scripts), stages through the tree on 4 threads, global route on 5 and detailed route on
14. The top's implementation stages read the lane views of the previous lane route
(``TOP_LANE_LEF``, ``TOP_LANE_LIB`` and ``TOP_LANE_FAST_LIB`` pointed at a copy of them);
their LEF is byte-identical to the final lane's, and their Liberty lacks the lane's last
slew repair and its nine hold swaps. The GDS merges the final lane's GDS, and sign-off
reads the final lane views.

Stages
------

  cts: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps, cell area 83342.7 um2, utilization 65.9%
  global_route_before_repair: setup WNS -11.3 ps, TNS -381.7 ps, hold WNS 1.3 ps, TNS 0.0 ps
  global_route_before_repair: 463 pins over their slew or capacitance limit
  global_route: setup WNS -4.7 ps, TNS -17.9 ps, hold WNS -9.4 ps, TNS -19.8 ps, cell area 83387.3 um2, utilization 65.9%
  global_route: 2 pins over their slew or capacitance limit
  detailed route: 1 marker left after the last pass (M2 spacing, 13 nm, at the west edge of u_lane2)
  final: setup WNS -57.6 ps, TNS -4012.8 ps, hold WNS -85.1 ps, TNS -7704.0 ps (extracted, the lanes' views)

The repair at global route (slew and capacitance, then setup on the worst endpoints,
then hold) took about 35 minutes; ``repair_design`` alone about 25 (536 slew and
capacitance misses, 413 cells resized, 144 buffers), since every repeater reroutes its
nets through the global router. Extraction then moved the worst hold path to
``u_lane3/ld_data[26]`` (-85.1 ps) and the lanes of the north row in general: their clock
reaches them over 89 um of wire from the row channel, which the routed estimate read
faster than extraction does. The worst setup paths are in the sequencer
(``u_sequencer.pipe_order_count[0][1]``, -57.6 ps) and ``u_lane7/rst_n`` (-40.7 ps). The
top has no ECO stage yet; the lane's threshold-voltage swaps would serve its hold misses
only in part, since most of them need about 70 ps.

Picture: ``runs/top_route.png`` (the routed top from its DEF; lanes grey, M5 blue, M6
red): the strip's traffic gathers over the sequencer and arbiter in the middle, and the
lane command and data nets run down the three column channels and along the row channel.

Whole sign-off run
------------------

  signoff run signoff/oleron_vpu.toml --out build/signoff-top1 -j 8

  SIGNOFF FAIL oleron_vpu (not signed off): 17 passed; failed: equiv, rtl, structure, power, drc, lvs, clocks, electrical, ...

Checks ``power``, ``drc``, ``lvs``, ``rebuilt`` and ``levels`` failed only because their
pending rows from before the route had nothing left under them: the top's GDS passes the
DRC deck (stock markers aside), LVS traces clean, the bump file matches the flow's, and
the lane below it has a whole run that passes. Those rows are gone. What is open, with
its figure (``signoff/pending``):

=====================  ===========================================  ===============
check                  measured                                     limit
=====================  ===========================================  ===============
setup, SS              -57.6 ps, 277 endpoints (sequencer)          0
hold, FF               -85.0 ps, 264 endpoints (north lanes' ld)    0
slew, SS               241 pins, worst 551 ps                       320 ps
capacitance            4 to 5 pins, worst 124 fF                    92.2 fF
IR drop                2.78% VDD, 3.75% VSS                         2.0%
port skew, SS          97.8 ps (33 of 900 port registers)           62.5 ps
routing                1 M2 spacing marker                          0
structure              29 unread inputs not listed                  0
equiv                  16 lane scan inputs (stitched after synth)   0
rtl                    2,998 of 3,986 register next states          0
=====================  ===========================================  ===============

Figures of the run: 26,327 synthesized cells at the top, die 130,860 um2, wire length
618,410 um, power 436.5 mW (each lane at its own 52.9 mW), 23,223 timed endpoints.

Flat timing (``make flat-timing``, every mode and corner, one sta session each) ran and
failed at every corner: 3,524 drivers carried no parasitics, so the lanes' SPEF, read
under each instance path, did not annotate them, and the slacks it printed (setup
-617 ps and hold -685 ps at SS in func) are not a measurement. The script's annotation
parser also had to learn OpenSTA's "Found N unannotated drivers" line; before that it
stopped on the report, as a check that cannot read its input should. The scan shift
simulation and the SLVT count were not run on the final top.

Next: an ECO stage at the top (the lane's threshold-voltage swaps, then hold buffers and
slew repair on the extracted route), the north-row lane leaf buffers fed so that their
89 um wire is not the last segment, the lanes' SPEF annotation in flat timing, and
denser M8/M9 straps or more feed points for the drop.
