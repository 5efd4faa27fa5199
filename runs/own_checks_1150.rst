Own checks on the speed grade 1.15 GHz
======================================

``make own-checks`` judges the speed grade as a third revision, named
``grade`` in every summary line, after the base and ECO revisions.  The
grade's levels are ``pse_slice_1150`` and ``pse_top_1150``, each with its own
routed database, netlist, parasitics, chain record and sign-off report.  The
top's chain record was written around the grade's slice, so the scan check
counts the grade slice's chains into it.  ``make clock-tree-1150`` measures
the grade's clock trees.  The scripts are those of commit bccc9af.  The
figures below come from the clean ``make signoff`` of commit 85f5b0a at
THREADS=4 (runs, "Release 1.1 sign-off"), which ran every own check on all
three revisions after the six whole runs, and gave the same figures as a
first run of the same scripts on the working build of the grade's first
layout.

Every session that reads the constraints gets ``PSE_PERIOD_PS`` from the
grade's sign-off configuration, through make.  Flat timing, stage slack and
the clock tree figures each read back the period of ``clk`` that they timed
in function mode and fail when it differs from the revision's.  Every
function session of the grade timed 869 ps::

  clk period in func: flat slow 869 ps, slice slow 869 ps, top slow 869 ps, flat fast 869 ps, slice fast 869 ps, top fast 869 ps

Run without the setting, the same checks failed, as they must::

  clk timed at 952.0 ps in the flat session, func slow, not 869 ps
  FAIL clock_tree_1150: 4 faults

Results
-------

The ECO column gives release 1.0's ECO revision as the clean release run
measured it (runs, "Release 1.0 sign-off"), at 952 ps.

=================================  ===============================  ===============================
Check                              ECO revision, 952 ps             Grade, 869 ps
=================================  ===============================  ===============================
Scan shift, slice                  8 chains of 663 to 673 flops     8 chains of 666 to 667 flops,
                                                                    pass
Scan shift, top                    36 chains of 733 to 745 flops    36 chains of 738 flops, pass
Flat timing, setup / hold          +1.8 / +8.2 ps                   +15.1 / +8.3 ps, pass
Stage T / W at SS, sign-off's      +32.2 / +22.8 ps                 +39.7 / +105.2 ps, pass (least
parasitics                                                          allowed 0 ps)
SLVT share, slice                  0.0%                             5.8% of 28,632 cells, pass
SLVT share, top                    4.9%                             9.9% of 35,360 cells, pass
Slice utilization                  59.6%                            59.9%, pass
Channels                           7.992 um                         7.992 um, pass
Summed drop, VDD / VSS             2.46% / 1.91%                    2.69% / 2.28%, pass
Clock skew, all sinks, SS          72.4 ps                          67.9 ps
=================================  ===============================  ===============================

Every chain shifts 96 bits of its own pattern from X without a wrong or
unknown bit.  The grade's synthesis balances the chains anew, so they hold
666 to 667 flops in the slice and 738 at the top, where each top chain
passes one slice chain.

The two stages of the three-cycle loop that the plan closes by cell choice
keep +39.7 ps (stage T, ``u_tree.leaf_cost[61]``) and +105.2 ps (stage W,
``u_update.p1_data[50]``) at SS on sign-off's parasitics.  The bypass
registers keep +64.0 ps and the decision queue +45.3 ps.

SLVT by unit
------------

The SLVT check counts the cells of each level by unit, the first level of the
instance hierarchy.  Synthesis leaves most logic cells without the name of
their unit, so each such cell counts to the unit of the nearest named cell
that its output reaches through unnamed cells and buffers, and the few that
reach none count to the nearest named cell that drives them.  Logic shared by
two units goes to the nearer one.  Clock tree, repair and port buffers and tie
cells keep rows of their own.  No cell of either level stayed unattributed.

=====================  ============  ============  ============  ============  ============  ============
Unit                   Slice cells   Slice SLVT    Share of      Top cells     Top SLVT      Share of
                                                   slice SLVT                                top SLVT
=====================  ============  ============  ============  ============  ============  ============
``g_cost``             7,464         1,502         90.4%
``u_update``           6,128         66            4.0%
``u_tree``             1,624         53            3.2%
``u_issue``            3,595         29            1.7%
``u_status``           250           11            0.7%
``u_table``            1,094         0             0.0%
``u_ingress``                                                    10,925        1,243         35.4%
``u_congestion``                                                 3,340         1,102         31.4%
``u_merge``                                                      7,270         424           12.1%
``u_regs``                                                       1,373         240           6.8%
``u_rtt``                                                        122           17            0.5%
``u_reset``                                                      26            2             0.1%
``u_clock_div``                                                  3             0             0.0%
level's own registers  129           0             0.0%
clock tree             264           0             0.0%          232           0             0.0%
repair buffers         7,545         0             0.0%          10,951        485           13.8%
port buffers           521           0             0.0%          446           1             0.0%
tie cells              18            0             0.0%          672           0             0.0%
total                  28,632        1,661         5.8%          35,360        3,514         9.9%
=====================  ============  ============  ============  ============  ============  ============

Nine tenths of the slice's SLVT cells sit in the cost units, on the leg from
the bypass into the cost registers, which is also the slice's worst path in
flat timing (``u_update.bypass_mask[41]`` to ``g_cost[0]...u_cost.sum[18]``,
+15.1 ps).  The compare tree and the update unit needed few.  At the top,
two thirds of the SLVT cells serve the ingress and the congestion average,
and a third of the congestion unit's cells are SLVT.  Both levels stay far
below the limit of 32% of their cells.

The summed drop adds the slice's 0.30% to the top's 2.39% on VDD and 1.99%
on VSS, within the 3% of the supply on each rail, so the top keeps release
1.0's grid.

Flat timing reads both levels' netlists and parasitics at once, with the
grade's slice in all four places.  The columns give the worst slack flat, in
the level's own session ("alone") and in its sign-off report, in function
mode; shift mode gives the same hold figures.

.. table:: Flat timing of the grade (ps)

   ================  =======  ======  ======  =========  ===================================================
   Check             Scope    Flat    Alone   Sign-off   Worst flat path
   ================  =======  ======  ======  =========  ===================================================
   setup, SS         top      +32.0   +32.0   +42.7      ``u_congestion...shift_q[0]`` to ``...copy[7]``
   setup, SS         slice    +15.1   +15.1   +20.1      ``u_update.bypass_mask[41]`` to ``g_cost[0]...sum[18]``
   hold, FF          top      +8.3    +10.5   +11.7      ``req0_data[27]`` to ``u_ingress.request_word[27]``
   hold, FF          slice    +12.1   +11.4   +10.6      ``u_update.p2_mask[61]`` to ``u_update.p1_rate_mask[63]``
   ================  =======  ======  ======  =========  ===================================================

The router's timer reads the slice's worst setup path 5.0 ps below sign-off,
as in the level's own comparison (runs, "Layout flow against sign-off
timing, speed grade 1.15 GHz").  At the top the flat hold figure is 2.2 ps
below the top alone and 3.4 ps below sign-off.  The mean arrival of ``clk``
at the registers, from which the port budgets count, is 312.9 ps at SS and
191.2 ps at FF (release 1.0: 343.4 and 211.1 ps).

Clock trees
-----------

``make clock-tree-1150`` measured both levels of the grade in 25 s with the
method of run "Clock trees: insertion delay and skew on the final layouts".
The figures in function and shift mode are equal, so the table gives them
once.  The ECO columns come from ``make clock-tree-eco`` in the same run.

.. table:: Clock insertion delay and skew (ps)

   ==================================  ========  ========  ========  ========
   Group                               ECO SS    Grade SS  ECO FF    Grade FF
   ==================================  ========  ========  ========  ========
   top, all 26,720 sinks, min          322.1     290.7     196.8     175.5
   top, all sinks, max                 394.5     358.6     238.8     221.5
   top, all sinks, skew                72.4      67.9      42.0      46.1
   top's own sinks, skew               40.5      36.5      24.2      25.1
   slice pins, latest                  168.6     145.9     106.1     92.4
   ``axi_clk`` gate output, latest     353.1     301.4     210.7     179.2
   ``axi_clk`` sinks from gate, skew   3.7       3.6       2.4       2.6
   slice alone, min                    163.7     160.4     94.3      93.0
   slice alone, max                    213.9     210.7     133.6     130.4
   slice alone, skew                   50.2      50.3      39.4      37.4
   ==================================  ========  ========  ========  ========

The grade's top tree reaches its sinks 31 to 36 ps earlier at SS than the ECO
revision's, most of it before the slices' pins (23 ps), and its skew over all
sinks is 4.5 ps smaller at SS and 4.1 ps larger at FF.  The slice's tree is
nearly unchanged, with the same 5,365 sinks.

Damaged inputs
--------------

``make own-checks-faults`` failed every check on its damaged input and passed
in 91 s.  Its new case makes two of every five LVT cells of the grade's slice
SLVT, and the SLVT check, with its count by unit, failed on it::

  FAIL vt_share pse_slice_1150: 12,449 of 28,632 cells SLVT, 43.5% (limit 32%), LVT 16,183, RVT 0

Release 1.0 in the same run
---------------------------

The same run judged the base and ECO revisions with the same scripts, each
at the constraints' own 952 ps, and every check passed with release 1.0's
figures (runs, "Release 1.0 sign-off"): flat setup +24.8 and +1.8 ps, stage
T and W +101.4 / +72.2 and +32.2 / +22.8 ps, summed drop 2.45% and 2.46% on
VDD.

Run times
---------

At THREADS=4, after the whole runs, the grade's checks took 3 s (slice scan
shift), 6 s (top scan shift), 37 s (flat timing), 51 s (stage slack), 6 s
(SLVT share), 12 s (utilization), 6 s (channels) and 2 s (summed drop).
``make own-checks`` for all three revisions took 380 s, ``make
own-checks-faults`` 91 s and ``make clock-tree-1150`` 25 s.
