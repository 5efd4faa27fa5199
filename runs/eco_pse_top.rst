Top ECO revision: the base top with the ECO slice
==================================================

Both changes of the ECO revision stay inside the slice, and the ECO slice
keeps the base slice's abstract: its LEF is the same file, byte for byte, so
pins, obstructions and size are unchanged.  The top therefore needs no stage
of its own.  ``make top-eco`` copies the base top's routed DEF and merges it
with the ECO slice's abstract and GDS, and sign-off times the top with the
ECO slice's timing views.

=============================  ==============
Figure                         ECO revision
=============================  ==============
Setup WNS, sign-off            +50.9 ps
Hold WNS, sign-off             +13.3 ps
Static drop                    2.18%
Power on the workload          607.3 mW
=============================  ==============

The whole sign-off run on the top around the slice at 59% utilization, with
the ECO slice's views and its passing run, passes::

  PASS  frozen       3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
          note: timed by the project's Liberty views as given, not flat: pse_slice
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, faults, record

The frozen table holds the top's ports, netlist and clock tree against the
base revision's routed netlist.  Sign-off refuses a frozen comparison of a
layout with itself, so the top's placement and wiring are not compared; the
DEF is a copy of the base's.

Open
----

Flat timing of the top with the four ECO slices has not been run.
