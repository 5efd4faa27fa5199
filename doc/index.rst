Orpharion-PSE
=============

Orpharion-PSE selects a fabric path for every packet of up to 512
connections in an 800 Gb/s SmartNIC.  It is built in ASAP7 at 1.05 GHz as
four identical slices around a top level, and release 1.1 adds a speed grade
at 1.15 GHz in the same outlines and pins.

.. toctree::
   :maxdepth: 2

   specification
   interface
   slice
   integration
   pin_order
   verification
   design_review
   release
