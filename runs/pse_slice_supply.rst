Slice: supply grid and static drop
==================================

The slice has 0.5% of static drop, 3.5 mV at the typical 0.7 V.  Sign-off's
own drop analysis could not run on the slice yet, because its workload is the
top testbench, which does not build with the slice as a netlist (the top RTL
reads ``u_slice0.PATHS``).  The grid was therefore sized by an estimate in the
layout tool on the routed slice: cell power at the typical corner from the
extracted wires with every input toggling once in ten cycles, each macro at
1.5 mW, and the current fed from the M7 straps, which are the slice's supply
pins.  The slice draws 69 mW by this estimate (65 mW planned).

The first grid had M5 and M6 straps every 5.4 um and M7 pins every 10.8 um,
as the kit's stock grid.  It dropped 1.2% on both rails.  The drop was
highest in two places, both beside the macro row: in the short row pieces
inside the pin channels, where buffers of the repair had been placed and no
strap reached the rails, and in the first rows above the macros, which hold
the read registers and their buffers.  In the later grids the macros
themselves dropped under 0.1%.

====================================================  ======  ======
Grid                                                  VDD     VSS
====================================================  ======  ======
M5, M6 at 5.4 um, M7 at 10.8 um, rows in channels     1.20%   1.22%
M5, M6 at 2.7 um, macro grid without halo             0.74%   0.98%
and M7 at 5.4 um                                      0.66%   0.95%
and straps untrimmed                                  0.69%   0.96%
M5, M6 at 1.35 um, rows in channels                   0.54%   0.59%
M5 at 1.35 um, M6 at 2.7 um, no rows in channels      0.57%   0.61%
and M7 at 2.7 um                                      0.55%   0.58%
M5, M6 at 1.35 um, M7 at 5.4 um, no rows in channels  0.44%   0.55%
====================================================  ======  ======

The last grid is kept.  The rails (18 nm wide on M1 and M2) carry the current
to the nearest M5 strap, so the M5 pitch moved the drop most, and the M6
pitch next; denser M7 pins gained little.  The pin channels now hold no rows,
since their rails hung far from any strap; the repair buffers that stood there
moved above the macro row, and setup and hold held (+45.4 ps and +10.4 ps at
final, against +39.9 ps and +9.8 ps before).  The denser straps put 396 global-routing
edges over their adjusted capacity, none over their tracks, and detailed
routing stayed free of violations.

Sign-off on the kept grid passed placement, grid, macros, parasitics,
routing, DRC and LVS, and all timing checks: +52.8 ps of setup at SS and
+10.2 ps of hold at FF, a clock latency of 179 ps with 25 ps of skew and
25 ps of clock slew.

Open
----

VSS still estimates 0.55%, in the first row above the macros at the mouths of
the pin channels.  A density cap on that band stopped the legalizer on the tap
cells under it and was dropped.  The estimate is not sign-off's: its activity
is uniform and its resistances are the layout tool's, so the figure to judge
by is sign-off's ``ir`` once the workload runs.
