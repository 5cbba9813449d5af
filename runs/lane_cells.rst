Lane cell count
===============

The lane was synthesized as soon as its RTL compiled, with the flow's own settings
(``make lane-synth``, then ``make lane-cells``): flat, mapped at SS, LVT first with SLVT
allowed, ``DFFHQx4`` barred, no adder map and ``-noabc`` ahead of ABC. The counts below
include the eight ``fakeregfile_64x64`` macros and the 61 clock gates, and the area
includes the macros' 1,872.6 um2. Depths 8 and 24 were synthesized from a copy of the
package under ``build/flow`` with only ``LSB_DEPTH`` changed.

=============  ======  =====  ===================  =================  ==========
``LSB_DEPTH``  cells   flops  area, with macros    standard cells     SLVT cells
=============  ======  =====  ===================  =================  ==========
8              17,712  3,123  4,322.1 um2          2,449.5 um2        2,077
16             17,911  3,663  4,503.4 um2          2,630.8 um2        2,597
24             19,015  4,203  4,724.0 um2          2,851.4 um2        2,197
=============  ======  =====  ===================  =================  ==========

The plan expects about 28,000 cells and 4,700 um2 of standard cells per lane. Every
depth in the allowed range falls well short of that: the nearest is 24, with 19,015
cells, 32% below the plan. The depth moves the count by only 1,300 cells across the
whole range, because each entry adds only 64 flops (32 in the load buffer and 32 in the store
buffer) and their muxing. Logic is not
added to reach a size, so ``LSB_DEPTH`` stays at 16 and the outline is derived from the
area that synthesis gives (see the floorplan record). The count was taken from the RTL
as it stood at the time and moves with every RTL change.

The scan swap replaces each ``DFFHQN`` by an ``SDFH`` of the same drive at the
floorplan, which adds 305 um2 at depth 16 (2,630.8 to 2,935.8 um2 of standard cells).
