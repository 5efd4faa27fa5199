First gated layout
==================

The gated revision's first layouts were built from synthesis on
``gated/rtl.patch`` (48 gates in the slice, 69 at the top) with release
1.0's stage scripts, each gate held at the centre of its registers after the
first global placement.  Five faults turned up on the way to the layout that
was signed off, each found by a check and mended in the flow.

Macro clocks behind gates
-------------------------

The four-state check on the routed netlists failed on the first full build:
the table stayed unknown after the reset.  The macro clock pins hang on
copies of the nearest flops' leaf buffer, and for column 3 of the slice that
leaf was the branch of ``g_cost[2]``'s gate, so the macro was clocked only
when stage C held a decision and the clear wrote one word of 128.  At the top
8 of the 16 queue macro clock pins sat behind staging and merge gates.  The
flow now takes no leaf that a clock gate drives, further up the tree
(``behind_gate`` in ``flow/common/clock.tcl``), and the check passes.

Die size
--------

The slice's floorplan sizes the core from the netlist's cell area, and the
gated netlist gave a die of 153.144 x 105.840 um against release 1.0's
151.416 x 104.760 um.  The revision now takes release 1.0's core, as the
speed grade does, and ``make gated-outline`` finds die and pins equal at
both levels.

Gate output slew
----------------

The clock tree check found 99.7 ps of slew on ``g_cost[1]``'s gate output,
over the 80 ps limit: the tree builder had put one of the gate's three leaf
buffers 17 um away from it.  Every gate now takes ``ICGx2``, and the worst
gate output read 41.7 ps on that layout and 57.2 ps on the final one.

Utilization and hold repair
---------------------------

The routed slice held 61.3% of its core against the specification's 58%
within 2 points.  Against release 1.0's base slice it had 1,685 more
``BUFx2`` and more upsized flops, and hold repair after the tree inserted
3,834 buffers against 3,022.  The worst hold endpoints were scan inputs, and
the chains, stitched by place, ran through flops of different gated
branches.  The chains now take each gate's flops one after another.

=================================  ==============  ==============
Figure, slice                      Before          After
=================================  ==============  ==============
Hold buffers after the tree        3,834           2,046
Utilization, routed                61.3%           60.4%
Setup slack, flow                  +8.3 ps         +21.1 ps
=================================  ==============  ==============

The new order moved the placement, and one column macro's read clock then
came from a copy of a ``BUFx4`` leaf with 131.5 ps of slew.  Every macro
clock copy of the gated slice now takes a ``BUFx8``.  The utilization stays
0.4 points over the bound and is listed in ``signoff/pending``.

Clock tree
----------

The tree builder balances the gate branches against the free tree within the
loop, and the macro clocks come later than in release 1.0
(``make clock-tree-gated`` on the final layouts, SS).

=========================================  ==================  ==================
Figure                                     Slice               Top
=========================================  ==================  ==================
All sinks, skew                            52.9 ps (49.9)      88.9 ps (72.7)
Registers of the loop, gated against free  33.4 ps             50.5 ps
Gate outputs, worst slew                   57.2 ps             57.2 ps
Slice clock pins after the port                                128.4 to 146.4 ps
                                                               (164.3 to 168.6)
=========================================  ==================  ==================

Release 1.0's figures are in parentheses, and the slew limit is 80 ps.  The slices' clock pins are 14 ps
apart at the top, where release 1.0 had 4 ps.  The worst gating checks have
+155.6 ps in the slice (``u_update.u_decision`` entry 1, from its count
register) and +120.0 ps at the top (a merge buffer entry, from its count
register), with the flow's extracted wires.

Stage slack on the flow's extracted wires (own check ``stage-slack``) is
well above the ECO revision's on the same kind of wires, since the gated
slice is placed and repaired with both changes in its netlist.

=====================  ============  ============
Stage                  ECO revision  Gated
=====================  ============  ============
T                      +14.7 ps      +70.2 ps
W, write register      +67.1 ps      +112.5 ps
W, bypass              +14.6 ps      +78.2 ps
W, decision queue      +32.8 ps      +107.1 ps
=====================  ============  ============
