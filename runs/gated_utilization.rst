Gated slice utilization
=======================

Release 1.5's gated slice routed to 60.45% of its core (the last layout of
runs, "First gated layout"), over the specification's 58% within 2 points.
This record reads where the area came from, and gives the trial layouts
that decided the change of ``d5fa8c1``.

Where the area came from
------------------------

The stage figures of that layout against release 1.0's base slice, both from
the same floorplan size and stage scripts (``reports/*.figures`` of each
level):

=====================  =================  =================
Stage                  Base slice         Gated slice
=====================  =================  =================
Synthesized            54.98%             55.37%
Placed                 57.17%             57.86%
Clock tree             58.63%             59.53%
Global route           59.05%             60.44%
Routed                 59.29%             60.45%
=====================  =================  =================

The step at global routing is the gated slice's own: 137 um2 against the
base slice's 63.  On the clock tree stage's database the placement estimate
gave ``g_cost[4]``'s eligible flag +58.9 ps, and the first estimate on global
routes gave -89.2 ps at the same flag, with 120 ends failing (base
slice: -4.4 ps and 10 ends).  The path runs from a column's read register
through a chain of ``AND4`` and ``AND5`` gates on nets of 9 to 20 fF, each
gate taking 53 to 114 ps with its wire.  The first global route of the gated slice left
713 gcell edges over the adjusted capacity against the base slice's 371,
and 1,158 congested gcells against 304, most of them 40 to 100 um above the
die's foot, east and west of the tree's fence.

Before detailed routing the repair sizes every cell together once an end
fails.  On the gated slice it resized 4,799 cells and added 1,082 buffers
(+1.1% of the cell area), and the faster paths then asked hold repair for
293 more buffers.  Against the base slice the routed gated slice held 80 um2
more in rebuffered and 141 um2 more in rebuilt logic, and 55 um2 less in
hold buffers.

Trial layouts
-------------

Each trial ran the stages from placement to detailed routing, at four
threads, from the same synthesized netlist and floorplan, with the settings
below in ``flow/pse_slice/gated.tcl``; the 60 / 60 trial with the repair of
failing paths started at global routing, on the landed layout's clock tree.  The reserve is the setup uncertainty that the
repairs add at the ends of stages T and W (release 1.0: 60 ps on both).
Stage slack is the stage check's, on the trial's own extraction unless the
row says sign-off's; the ECO revision keeps 32.2 / 76.3 / 22.8 / 45.2 ps at
T, W, W's bypass and W's queue on sign-off's parasitics.

=======================  ==================  =======  ==========  ==========  ======  ============================================
Reserve T / W            Repair on global    Placed   Clock tree  Global      Routed  Stage slack T / W / bypass / queue, timing
                         routes                                   route
=======================  ==================  =======  ==========  ==========  ======  ============================================
60 / 60 (as landed)      every cell          57.86%   59.53%      60.44%      60.45%  86.0 / 121.5 / 84.9 / 115.6 ps (sign-off's)
25 / 25                  every cell          57.42%   59.38%      59.72%      59.74%  70.7 / 104.4 / 67.4 / 78.0 ps
40 / 40                  every cell          57.06%   59.55%      60.21%      60.21%  63.5 / 86.1 / 49.8 / 63.7 ps
0 / 0                    every cell          57.31%   59.03%      60.94%      60.94%  not read
60 / 60                  failing paths       57.86%   59.53%      59.89%      59.98%  not read
20 / 20                  failing paths       57.46%   59.44%      59.97%      59.98%  not read
0 / 0                    failing paths       57.31%   59.03%      59.60%      59.60%  33.9 / 70.5 / 57.5 / 46.7 ps (sign-off's);
                                                                                      one pin over the slew limit at SS
20 / 60                  failing paths       57.24%   59.31%      59.84%      59.85%  53.8 / 88.6 / 37.5 / 68.3 ps (sign-off's);
                                                                                      timing passes
0 / 60                   failing paths       57.24%   59.40%      59.79%      59.79%  47.6 / 89.2 / 67.3 / 88.5 ps (sign-off's);
                                                                                      timing passes
=======================  ==================  =======  ==========  ==========  ======  ============================================

Sign-off's parasitics and timing came from ``signoff run --only timing`` on
each trial's layout; these runs are no sign-off.  The placed area moves over
120 um2 between trials that differ only in a reserve, and not in the
reserve's order.  With the repair of every cell the step at global routing
ran from 53 to 288 um2; with the repair of failing paths alone, from 53 to
87 um2.  Without a reserve
on stage W its ends fell to 70.5 ps, under the ECO revision's 76.3 ps.

Change
------

``d5fa8c1`` takes the last row: stage T keeps no reserve, since the netlist
holds both ECO changes (as the speed grade and the derivative), stage W keeps
release 1.0's 60 ps, and the repair on global routes changes the cells of
failing paths alone (``groute_failing_only``).  The stage check now holds the
gated revision's every stage to the ECO revision's slack from that revision's
own log.  The trial of that row was built again from the committed scripts
and gave the same figures to the last digit: 28,268 cells, 59.79% of the
core, flow setup +6.8 ps and hold +6.0 ps.  The margin to the bound is 0.21
points.  The clean sign-off's figures are in runs, "Release 1.5 sign-off".

Layout of the change
--------------------

The routed gated slice of ``d5fa8c1``, drawn by ``make
doc/images/pse_slice_gated_gates.png`` (``flow/common/gates_picture.py``):
each kind of gate's flops in a colour of their own, the 48 gates as white
markers, the column macros along the foot.  The stage C results stand in the
column fences over the macros and the tree leaves in the tree's fence; the
request and acknowledgment buffers and the decision queue stand along the
pin edge, and the write registers mostly between the tree and the pin edge.

.. image:: ../doc/images/pse_slice_gated_gates.png
   :width: 600
   :alt: routed gated slice, the flops of each kind of clock gate coloured
