Platform set-up and the withdrawn macro
=======================================

``make setup`` built ``build/flow/platform`` from the installed ASAP7 platform and
removed the withdrawn shape:

  build/flow/platform/lef/fakeregfile_128x64.lef
  build/flow/platform/verilog/fakeregfile_128x64.v
  build/flow/platform/lib/NLDM/fakeregfile_128x64.lib
  platform copy in build/flow/platform without fakeregfile_128x64

No list in the platform names that macro (``ram/cva6.cfg`` names only
``fakeram7_128x64``), and the platform holds no GDS for the register files.

The first multi-corner session stopped at the second read of the macro's only Liberty
view (``[WARNING STA-1140] library fakeregfile_64x64 already exists``), which would
have left the fast corner without the macro. The set-up script now writes a copy named
``fakeregfile_64x64_fast`` for the fast corner.

``make test-withdrawn`` then showed both sides:

  ERROR: File `build/flow/platform/lib/NLDM/fakeregfile_128x64.lib' not found or is a directory
  macros: 1 placed legally
  withdrawn_case: linked and floorplanned with fakeregfile_64x64
  test-withdrawn: 128x64 stops synthesis, 64x64 is floorplanned

When a design instantiates the withdrawn macro without listing it, synthesis stops at
elaboration instead (``unknown module 'fakeregfile_128x64'``).
