Reset at a clock edge
=====================

In release 1.0 the reset synchronizer cleared both of its stages asynchronously, and
its second stage was ANDed into the five flow-control outputs (``disp_ready``,
``cmpl_valid``, ``ld_ready``, ``ld_credit``, ``st_valid``) and into every unit and lane
reset. Each lane ANDs its reset into its macros' read and write enables. The fall of
``rst_n`` therefore reached the ports and the macro enables through paths that no
constraint timed: the SDC bounded ``rst_n`` only to the synchronizer and declared the
path from the second stage through the lanes' ``rst_n`` false. With ``rst_n`` falling
300 ps before the edge at which an FMA's last group write reaches its macro, the write
enable could fall before that edge while ``cmpl_valid`` was still seen high at the
scalar core, which would then take the completion of an instruction whose last group
was not written. The outputs also changed inside the setup window of registers in the
scalar core and the LSU, which are not in reset. A zero-delay simulation does not show
this.

Fix
---

The synchronizer now samples ``rst_n`` on ``clk`` at both edges and has no clear. The
nine reset registers take its output, the units and the lanes use them alone, and the
five outputs are ANDed with the units' register. Every port and macro enable then falls
at an edge of ``clk``, the outputs one edge before the logic behind them is reset, and
the eight lanes at the same edge, so a group is written in every lane or in none. The
interface restates the promise in cycles: the outputs are low from the third edge after
``rst_n`` falls, or the fourth when it falls within a setup time of the first. The
registered reset stays low for as many edges as the first stage sampled ``rst_n`` low,
at least 7 at the minimum length of 8 cycles, against the 6 that the specification's
reset table needs.

The two synchronizer stages are plain flops now, which the floorplan stage's scan swap
would have put on the chains. A chain through the first stage gives it a second load,
so the floorplan stage swaps both back to ``DFFHQN`` and leaves them off the chains. The
placement stage moves the synchronizer and all nine reset registers into one column of
the strip, the units' register included, which the placer had been left to put.

The false path through the lanes' ``rst_n`` is gone, since that path now starts at the
lane reset registers and is timed. A first placement of the new netlist in a scratch
folder stopped at the repair stage's constraint check::

  Warning: There is 1 unconstrained endpoint.
    u_reset_sync.stage1$_DFF_P_/D
  Error: resize.tcl, 16 check_setup reports unconstrained or unclocked logic

The old first stage's ``rst_n`` pin was an asynchronous clear. ``rst_n`` now gets a zero
input delay on the ideal clock under its 1,000 ps bound in every mode, which gives the
bound a start. (A first version counted it from the mean arrival's reference pin, which
put the clock latency into the bound; the top's global route showed it, see Sign-off
after the arbiter and reset changes.) The placement then passed, with ``place: 11 reset registers moved into the strip``, and
``signoff run signoff/oleron_vpu.toml --early`` on the new netlist passed its
``constrained``, ``exceptions`` and ``sdc`` checks.

Checks
------

The top-level testbench checks at the ports that the five outputs change only at a
rising edge of ``clk`` and are low from the edge that the interface gives, and, against
the model, that every store beat after a reset holds for each lane either the value from
before an open instruction or its result. The macro model checks that its read and
write enables do not change between a falling edge of their clock and the next rising
edge. The reset cases drop ``rst_n`` at 300 ps, 625 ps, 20 ps and 0 ps before an edge,
and at random offsets, among them a sweep that drops it 300 ps before the edge at which
a full-length ``vfmadd``'s group writes reach their macros.

On the RTL of release 1.0 the reset runs failed on the new checks alone::

  reset_sweep: ERROR cycle 43: disp_ready fell at 54.075 ns, 0.950 ns after the edge of clk
  reset: Assertion failed in oleron_tb.dut.u_lane0.u_bank0.u_macro.read_enable_settled
  reset_random: Assertion failed in oleron_tb.dut.u_lane0.u_bank3.u_macro.write_enable_settled

On the mended RTL all ten runs of the bench pass, from random and all-ones start states
in Verilator. Copies of the mended RTL with a fault were each caught: the asynchronous
clear restored with the outputs ANDed to it, the same with the lanes ANDed to it, one
lane's reset a register late (a group split between lanes), and the outputs a register
late.

For the first four edges after power-up the lanes are not yet in reset and hold
whatever the start state gave, so the bench turns assertions off until then and takes
the five outputs as low. Later resets are judged in full.

What is not checked: the bench sees only the ports, so the edge at which the logic
behind them enters reset is not observed, and lane resets taken one register early pass.
The enable check misses a change in the first half of a cycle. Neither zero-delay
simulation nor these checks see a setup window. The timing of the new paths is judged
by the top's sign-off run on the new layout.
