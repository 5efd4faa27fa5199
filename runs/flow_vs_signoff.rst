Layout flow against sign-off timing
===================================

Closure decisions are taken on the setup and hold figures of the layout
flow's final reports, while sign-off times the same layouts again with its
own extraction and timer.  On the current layouts the two disagree by 15 ps
on the base slice and by 29 ps on the ECO slice:

==================  ==================  ==================  ==================  ==================
Level               Flow, setup at SS   Sign-off, setup SS  Flow, hold          Sign-off, hold FF
==================  ==================  ==================  ==================  ==================
Slice, base         +24.8 ps            +39.9 ps            +12.1 ps            +11.7 ps
Slice, ECO          +0.6 ps             +29.5 ps            +9.6 ps             +9.1 ps
Top, base           +56.2 ps            +50.8 ps            +10.6 ps            +13.3 ps
Top, ECO            no report           +50.9 ps            no report           +13.3 ps
==================  ==================  ==================  ==================  ==================

The flow writes no timing report for the top's ECO revision, which keeps the
routed top and takes the ECO slice's views.  It is compared here in the flow's
settings with those views.

Both sides read the same routed layout.  Each level was timed again in five
settings, changing one thing at a time, and every endpoint's setup slack at
SS and hold slack at FF was compared between them.  Setting A repeats
sign-off's timing session (OpenROAD's timer, sign-off's parasitics, the
function mode constraints, one corner) and gives sign-off's figures to
within 0.01 ps.  Setting
B takes the flow's parasitics instead.  Setting J moves to the router's timer,
with its model of inputs that switch together turned off, and setting C turns
that model on as the flow has it.  Setting D is the flow's own final report:
the flow's constraints, the slow and fast corners at once, and the port
budgets taken before the extracted wires are read.  Sign-off's figures are
those of its whole runs of the four configurations on the current layouts.

The same path in both reports
-----------------------------

The worst setup path of the base slice is the same in both reports, from
``u_update.bypass_data[49]`` to ``g_cost[6].g_column.u_cost.cost[14]``.  The
flow's report::

      6   15.63  107.78   78.23  432.98 ^ _22323_/Y (AO32x2_ASAP7_75t_L)
      1    1.47   33.42   27.94 1047.71 ^ _36134_/Y (NAND2x1_ASAP7_75t_L)
                                1048.00   data arrival time
                                1072.76   data required time
                                  24.76   slack (MET)

Sign-off's report, in ns::

      6   15.2351    0.1058    0.0734    0.4243 ^ _22323_/Y (AO32x2_ASAP7_75t_L)
      1    1.3366    0.0316    0.0266    1.0311 ^ _36134_/Y (NAND2x1_ASAP7_75t_L)
                                         1.0314   data arrival time
                                         1.0713   data required time
                                         0.0399   slack (MET)

Every stage of the path is slower in the flow.  The loads are a few percent
higher, and the multi-input gates carry a few picoseconds more.

Setup on the worst paths
------------------------

Slack in ps at SS.  Each column after the first changes one thing against
the column before it.

==================================================  =======  =======  =======  =======  =======  ==========
Path (start to end)                                 A        B        J        C        D        D minus A
==================================================  =======  =======  =======  =======  =======  ==========
Base slice, ``bypass_data[49]`` to ``cost[14]``     +39.87   +28.04   +28.05   +24.76   +24.76   -15.11
Base slice, into ``u_tree.leaf_sum[30]``            +101.39  +91.40   +91.36   +81.66   +81.66   -19.73
ECO slice, ``cost[1]`` to ``u_tree.leaf_sum[30]``   +29.49   +17.71   +17.67   +0.61    +0.61    -28.88
ECO slice, into ``u_decision.entry[1][37]``         +29.92   +12.69   +12.56   +12.56   +12.56   -17.36
Top, ``scan_in[31]`` to ``u_slice3/scan_in[7]``     +50.75   +59.15   +59.52   +59.52   +61.30   +10.55
Top, ``dec1_ready`` to ``buffer_count[3]``          +56.95   +54.44   +54.83   +54.42   +56.20   -0.75
Top ECO, the same path                              +50.90                              +61.45   +10.55
==================================================  =======  =======  =======  =======  =======  ==========

Of the +1.78 ps between C and D on the top's port paths, 1.45 ps comes from
the order of reading and 0.33 ps from timing both corners at once.

Hold on the worst paths
-----------------------

Slack in ps at FF, at sign-off's worst hold endpoint of each level, all of
them scan inputs:

==================================================  =======  =======  =======  =======  =======  ==========
Path (start to end)                                 A        B        J        C        D        D minus A
==================================================  =======  =======  =======  =======  =======  ==========
Base slice, ``r_window[12]`` to ``entry[0][57]``    +11.67   +12.10   +12.11   +12.11   +12.11   +0.44
ECO slice, ``cfg_rdata[31]`` to ``blocked_count``   +9.09    +9.58    +9.57    +9.57    +9.57    +0.48
Top, ``ack_lane_word[122]`` to ``staging_word``     +13.28   +13.71   +13.73   +13.73   +13.73   +0.45
==================================================  =======  =======  =======  =======  =======  ==========

The flow's own worst hold end on the top, ``u_regs.read_address[2]`` at
+10.6 ps, keeps +39.2 ps in sign-off.  The router's timer reads that end
28.6 ps lower.

Every endpoint
--------------

Endpoints with sign-off slack under the given bound, and those where the
flow's final report reads more slack than sign-off (by more than 0.05 ps):

============  =======  ===========  =======  ===============  ============================================
Level         Check    Bound        Ends     Flow higher at   Largest excess, where
============  =======  ===========  =======  ===============  ============================================
Slice, base   setup    100 ps       541      0                none
Slice, base   setup    200 ps       1,603    6                +0.72 ps, ``congestion[117]`` (+196 ps)
Slice, ECO    setup    100 ps       903      0                none
Slice, ECO    setup    200 ps       1,639    1                +0.31 ps, ``congestion[117]`` (+196 ps)
Top           setup    100 ps       91       31               +17.15 ps, ``u_slice3/scan_in[6]`` (+70.5 ps)
Top, ECO      setup    100 ps       92       32               +17.15 ps, ``u_slice3/scan_in[6]``
Slice, base   hold     15 ps        282      271              +2.20 ps
Slice, base   hold     40 ps        7,667    7,380            +5.49 ps, macro ``raddr_in[1]`` (+32.3 ps)
Slice, ECO    hold     15 ps        276      268              +1.87 ps
Slice, ECO    hold     40 ps        7,673    7,413            +5.49 ps, macro ``raddr_in[1]`` (+31.3 ps)
Top           hold     15 ps        68       64               +1.81 ps
Top           hold     40 ps        8,122    6,402            +4.17 ps, ``ack_lane_word[89]`` (+32.0 ps)
============  =======  ===========  =======  ===============  ============================================

Within 200 ps on the top, the flow reads more setup slack than sign-off at
145 ends: the slices' scan inputs (32 ends, up to +17.2 ps, least sign-off
slack +50.8 ps), registers in ``u_merge`` (82 ends, up to +4.9 ps, least
+81.9 ps) and in ``u_ingress`` (30 ends, up to +4.8 ps, least +99.7 ps), and
one scan output.

Causes
------

Extraction.  The flow extracts with the router's own extractor from the
kit's rules, and sign-off with OpenROAD's extractor from the same rules and
the kit's via resistances.  Against sign-off's parasitics, the flow's give
7.8% more capacitance on the slice's signal nets and 8.0% on the top's,
16.7% more on the clock nets, 1.5 to 2.3% less resistance and a smaller
share of coupling (about a third of the capacitance against more than
half).  The heavier loads make data paths slower, which accounts for 11.8 ps
of the base slice's worst setup path and 11.8 to 17.2 ps on the ECO
slice's.  The same loads make the
early data and launch clock paths slower for hold, so the flow reads 0.4 to
0.5 ps more hold slack at the worst ends and up to 5.7 ps more elsewhere.  On
the top, the long wires from the input ports and the top's clock wires
come out faster in the flow's extraction.  On ``scan_in[31]`` the data wires
gain 6.5 ps and the mean clock arrival, from which the port budget counts,
comes 6.9 ps earlier, while the slice's clock pin gains only 5.0 ps.  That
gives the +8.4 ps of the top's worst path.

Inputs that switch together.  The router's timer adds a delay to a gate
whose inputs carry one signal and may switch at once (4.4 ps on the OA331
in the ECO slice's worst path, before derate), which sign-off's timer does
not model.  It costs 3.3 ps on the base slice's worst path, 9.7 ps into the
leaf registers, 12.0 ps at the bypass register and 17.1 ps on the ECO
slice's worst path.  It only lowers the flow's figures, for setup and hold.

Port budgets before the wires.  The final stages source the constraints,
and so choose the register at the mean clock arrival, before the extracted
wires are read.  This gives up to +1.45 ps on the top's port paths and up to
+0.26 ps on the slice's.

The rest give no difference on the compared paths.  Both sides read the same
derates (5% on cells and nets, 10% on the typical-only macros, from the
same constraint lines), propagate the clocks and remove reconvergence
pessimism.  The slice holds no SLVT cells, so the flow's LVT and SLVT
libraries and sign-off's RVT and LVT ones give the same cells.  At the top
sign-off reads the sequential libraries without the clock gate's condition
on its clock arc, which moves no compared path.  The macros' views are the
same files on both sides.  At the top this includes the slice's timing views
written by the flow, so the slice's inner part of a boundary path is in the
flow's terms at sign-off as well.  The router's timer alone, without inputs
that switch together, never reads more than 0.6 ps above sign-off's timer
at an end within the bounds above, and reads up to 28 ps less at some output
ports and at the AXI registers of the top.

Where the flow is optimistic
----------------------------

For setup the flow is pessimistic on both slices at every end within 180 ps
of the limit.  It is optimistic on the top's paths from input ports, by up to
17.2 ps, and by 10.6 ps at sign-off's worst end.  The flow therefore reports
the top's worst setup path as ``dec1_ready`` at +56.2 ps, while sign-off's is
``scan_in[31]`` at +50.8 ps.

For hold the flow is optimistic at almost every end of all levels, by at
most 0.5 ps at the worst ends, 2.9 ps among ends under 20 ps and 5.5 ps
anywhere.  Hold repair on the routed slice aims at 12 ps in the flow's terms,
which covers this, and on the routed top at 5 ps against 4.2 ps there.  The ECO stage repairs hold
to 0 ps in the flow's terms, so an end that it leaves at that limit can miss
sign-off's by up to 5.5 ps.  The hold figures of the flow's reports are up to
0.5 ps better than sign-off's.

The smallest fix proposed, not applied, stays in the flow's own settings,
which sign-off does not read.  The top's layout constraints raise the
largest input delay of its lane, decision and control inputs by 20 ps, which
covers the 17.2 ps.  The final reports of both levels and the ECO stage's
hold repair add 6 ps to the hold uncertainty, which covers the 5.5 ps.  The
final reports timed with both changes read no end within 200 ps of the setup
limit or 40 ps of the hold limit above sign-off, except two port ends with
more than 189 ps of setup slack (+0.72 and +1.74 ps).  The base slice's
hold figure then reads +6.1 ps, the ECO slice's +3.6 ps and the top's
+4.6 ps, and the top's setup figure +36.2 ps.

Stage T and W margins
---------------------

Stage T ends in the leaf registers of the tree, and stage W in the write
register that drives the macros, beside which the bypass register and the
decision queue take the same root result.  The margins are the worst setup
slack at SS in function mode of sign-off's per-endpoint list, from its whole
runs of the base and ECO slices.  ``checks/stage_slack.tcl`` gives the same
figures from the layout and sign-off's parasitics:

================================  =================  =================  ===========  ===========
Registers                         Sign-off, base     Sign-off, ECO      Flow, base   Flow, ECO
================================  =================  =================  ===========  ===========
T, ``u_tree.leaf_*``              +101.4 ps          +29.5 ps           +81.7 ps     +0.6 ps
W, write register ``p1_*``        +136.0 ps          +87.9 ps           +117.6 ps    +77.9 ps
W, bypass register                +72.2 ps           +36.6 ps           +55.1 ps     +19.9 ps
W, decision queue                 +110.4 ps          +29.9 ps           +89.7 ps     +12.6 ps
================================  =================  =================  ===========  ===========

The worst ends are ``u_tree.leaf_sum[30]`` in stage T on both revisions,
``p1_data[56]``, ``bypass_data[42]`` and ``u_decision.entry[1][25]`` (ECO
``entry[1][37]``) in stage W.  The base revision keeps the 60 ps that the
specification asks in section Later changes, with 72.2 ps at the bypass
register as its smallest stage W margin.  The script fails on the ECO slice
with a 60 ps bound, and on the ECO layout with the base slice's parasitics.

Not checked
-----------

Shift mode was not compared end by end, because the flow times both modes
in one session with the scan enable free.  Sign-off's shift figures are
those of function mode for hold and several nanoseconds for setup.  The
typical corner, which the flow does not time, is never the worst in
sign-off.  The slices' inner paths at the top were not compared, since both
sides read the same views.
