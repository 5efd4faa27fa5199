Slice: first layout at full size
================================

The slice RTL at ``PATHS`` = 16 synthesizes at the slow corner in LVT to
20,214 cells, 5,310 of them flops, and 3,095 um2 of cells beside the 17
macros.  That is a third of the 65,000 cells and 10,400 um2 that the
floorplan plan assumes, and far inside the limit of 1.5 times 130,000 cells.
The RTL has no clock gate.  Synthesis estimated that the 952 ps clock is met
with 4 ps to spare.

The layout ran from netlist to GDS in about one minute with four threads, and
detailed routing peaked at 1.0 GB.

==========  ===========  ==========  ==========  ========  ==========  ============
Stage       Setup WNS    Setup TNS   Hold WNS    Overflow  Router      Utilization
                                                           violations
==========  ===========  ==========  ==========  ========  ==========  ============
place       +61.3 ps     0           ideal       --        --          38.4%
cts         +42.5 ps     0           +6.1 ps     --        --          39.1%
groute      +35.1 ps     0           +8.5 ps     0         --          39.3%
route       +40.2 ps     0           +9.8 ps     --        0           39.5%
final       +39.9 ps     0           +9.8 ps     --        0           39.5%
==========  ===========  ==========  ==========  ========  ==========  ============

Figures at route and final are on extracted wires, at SS for setup and at SS
and FF for hold.  Global routing ended with 12 gcell edges above the adjusted
capacity and none above the tracks.  No cell is SLVT: the setup repair in LVT
closed every stage, so the repair that may use SLVT never ran.  The core is
183.2 x 122.6 um (1.5 to 1), with 25,097 cells and 10 pin channels.

Sign-off's own timing on the final layout (``--only timing``, with port
budgets of 60% and 40% of the period in the two modes) gave +50.2 ps of setup
and +9.4 ps of hold slack and passed the clock, electrical, constraint and
exception checks.  Placement, grid, macros, parasitics and routing passed
too.  The early checks on the placed layout passed once the configuration
gave the port budgets, drivers and loads.

Misses
------

Utilization is 39.5% against 58%.  The 17 macros in one row with their pin
channels need at least 178 um of core width, which at 1.5 to 1 is a core of
at least 21,100 um2, so the present cell area cannot fill more than about 41%
of it.  The floorplan script sizes the core from the cell area and falls back
to the width of the macro row, which is what happened here.

The tie-break reserve of 60 ps in stages T and W is missed by two ends of the
W stage, ``u_update.w_entry[39]`` (+51.6 ps) and ``w_entry[40]`` (+58.2 ps).
The 64 ends under 60 ps are otherwise all in stage C: the cost, byte sum and
eligibility registers of the cost units (worst
``g_cost[7].g_column.u_cost.eligible``, +39.9 ps).

Not run yet on this layout: DRC and LVS, power and static drop, gate-level
simulation and equivalence.
