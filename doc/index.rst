Oleron-VPU
==========

Oleron is the vector unit of one core, with eight lanes, built on ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   control
   integration
   design_review
