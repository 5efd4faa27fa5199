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
Setup WNS, sign-off            +85.8 ps
Hold WNS, sign-off             +4.1 ps
=============================  ==============

No sign-off run of the base top on the same layout was at hand to set beside
these figures.

The runs below were made on the earlier top, built around the single-row
slice at 39% utilization, with the ECO slice made on that base::

  PASS  frozen       3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  slack        36 of 36 items passed
          note: timed by the project's Liberty views as given, not flat: pse_slice
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 96 unread inputs not listed under [[allow]]
  FAIL  levels       0 of 1 items passed
          fail pse_slice: no run of its own has judged this GDS

placement, size, grid, crossings, parasitics, electrical, corners,
exceptions, constrained and sdc pass as well.

The frozen table holds the top's ports, netlist and clock tree against the
base revision's routed netlist.  Sign-off refuses a frozen comparison of a
layout with itself, so the top's placement and wiring are not compared; the
DEF is a copy of the base's.

Open
----

The top has since been rebuilt around the slice at 59% utilization.  Its ECO
revision is merged in the same way, the ECO slice's abstract is again the
base slice's file byte for byte, and the configuration now lists the top's
ignored input bits and bump sources as the base configuration does.  No
sign-off run has been made on it: sign-off stops every run while the
repository holds two lists of open items.  ``levels`` needs the slice ECO
revision's whole run with its recorded figures first.  Flat timing of the top
with the four ECO slices has not been run.
