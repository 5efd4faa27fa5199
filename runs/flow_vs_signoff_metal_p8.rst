Layout flow against sign-off timing, metal revision and derivative
==================================================================

The metal revision of release 1.3 and the derivative at 8 paths were closed
on the figures of the layout flow, while sign-off times the same layouts with
its own extraction and timer.  ``make flow-vs-signoff-metal`` and ``make
flow-vs-signoff-p8`` time every path end of both levels of each twice and
compare them end by end, with the same rules and script as the speed grade
(runs, "Layout flow against sign-off timing, speed grade 1.15 GHz").  Both
run at 952 ps, release 1.0's period, which every session takes from the
constraints because the rules remove ``PSE_PERIOD_PS`` from its environment.

The flow side of the metal slice is the final database of the metal-only ECO
stage, opened in the spare slice's settings with the stage's extracted
wires.  The metal top keeps the spare top's routed database, so its flow side
is that database and its extracted wires with the metal slice's timing
views, a combination for which the flow writes no report of its own.
Sign-off's side of the metal top reads the copy of the spare top's DEF in
the metal top's folder with the metal slice's views.  The derivative's flow side runs in the
derivative's settings.  As for the grade, the flow side adds the 6 ps of the
final reports to the hold uncertainty, and at the top the 20 ps that the
layout constraints add to the lane, decision and control inputs.

The rules are generalized from the grade's in ``tools/flow_vs_signoff.mk``,
so that one rule serves each level of the three sets.  The build was shared,
so the layouts were emptied from the prerequisites and the outputs went to a
folder of their own (``$OUT``), one level at a time at three threads:

.. code-block:: text

   make FLOW_VS_SIGNOFF_LAYOUTS= FLOW_VS_SIGNOFF=$OUT flow-vs-signoff-metal        154 s
   make FLOW_VS_SIGNOFF_LAYOUTS= FLOW_VS_SIGNOFF=$OUT flow-vs-signoff-p8           119 s
   make FLOW_VS_SIGNOFF_LAYOUTS= FLOW_VS_SIGNOFF=$OUT flow-vs-signoff-1150         127 s
   make FLOW_VS_SIGNOFF_LAYOUTS= FLOW_VS_SIGNOFF=$OUT flow-vs-signoff-1150-fault    70 s

Both new targets passed at both levels.  The layouts are those of the
working build of release 1.3's clean sign-off of commit ``b56cfbd`` (runs,
"Release 1.3 sign-off").  Sign-off's parasitics and reports are those of the
derivative's whole runs in that sign-off and of the metal revision's release
runs on the same build.  The check held each report's inputs equal by
checksum to the DEF and slice views that it compared.

Worst figures
-------------

==============  ====================  ====================  ====================  ====================
Level           Flow, setup at SS     Sign-off, setup SS    Flow, hold at FF      Sign-off, hold FF
==============  ====================  ====================  ====================  ====================
Slice, metal    +27.44 ps             +40.50 ps             +5.86 ps              +11.54 ps
Top, metal      +59.19 ps             +67.21 ps             +2.76 ps              +13.72 ps
Slice, p8       +39.30 ps             +51.08 ps             +6.49 ps              +12.29 ps
Top, p8         +57.64 ps             +70.06 ps             +3.67 ps              +13.06 ps
==============  ====================  ====================  ====================  ====================

Sign-off's figures in these sessions equal those of its reports to within
0.01 ps.  The flow's figures equal those of the metal stage (+27.4 and
+5.9 ps) and of the derivative's final stages (+39.3 and +6.5 ps, +57.6 and
+3.7 ps).  The metal top's equal the spare top's final report (+59.2 and
+2.8 ps), since the worst paths of both sides lie in the top's own logic.
The ends that the flow alone times are the scan enable pins, which the
function mode holds constant (5,364 on the metal slice, 5,269 on the metal
top, 4,235 on the derivative's slice and 5,065 on its top).

The worst paths
---------------

============  =====  ================================================================  =========  =========
Level         Check  Path (start to end)                                               Sign-off   Flow
============  =====  ================================================================  =========  =========
Slice, metal  setup  ``u_status.decision_count[0]`` to ``decision_count[30]``          +40.50 ps  +27.44 ps
Slice, metal  hold   ``u_issue.c_window[15]`` to ``u_update.t_window[15]``             +11.54 ps  +6.87 ps
Slice, metal  hold   ``cfg_wdata[30]`` to ``u_issue.config_data[30]``                  +14.00 ps  +5.86 ps
Top, metal    setup  ``u_congestion...gen_path[9]...shift_q[0]`` to ``copy[7]``        +67.21 ps  +59.19 ps
Top, metal    hold   ``u_ack_queue.staging_word[174]`` to ``staging_word[171]`` SI     +13.72 ps  +8.11 ps
Top, metal    hold   ``s_axi_wdata[18]`` to ``u_regs.write_data[18]``                  +35.78 ps  +2.76 ps
Slice, p8     setup  ``u_update.bypass_column[4]`` to ``g_cost[4]...eligible``         +51.08 ps  +39.30 ps
Slice, p8     hold   ``g_cost[5]...sum[2]`` to ``g_cost[5]...sum[10]`` SI              +12.29 ps  +6.49 ps
Top, p8       setup  ``u_congestion...gen_path[1]...average[1]`` to ``copy[6]``        +70.06 ps  +59.94 ps
Top, p8       setup  ``dec0_ready`` to ``u_merge.dec1_data[29]``                       +86.11 ps  +57.64 ps
Top, p8       hold   ``u_merge...buffer_word[351]`` to ``u_ingress...word[45]`` SI     +13.06 ps  +7.42 ps
Top, p8       hold   ``s_axi_aresetn`` to ``u_reset.axi_reset_n``                      +33.91 ps  +3.67 ps
============  =====  ================================================================  =========  =========

At sign-off's worst ends both sides time the same start at every level.
At the derivative's top the flow's worst setup path starts at a decision
input, which the flow reads 28.5 ps below sign-off, 20 ps of it from the
layout constraints.  The flow's worst hold ends of both tops are AXI4-Lite
registers, which the flow reads 33.0 ps (metal) and 30.2 ps (derivative)
below sign-off, or 27.0 and 24.2 ps without the 6 ps of the final reports.
Release 1.0's comparison traced this to the router's timer.

Setup on the worst path
-----------------------

Sign-off's worst setup path of each level, split into the launch clock
arrival, the data path, the capture clock arrival, and the clock
reconvergence credit with the setup time.  The figures are the flow's minus
sign-off's, in ps, from the full path reports of both sessions:

==============  ============  =========  =============  ==================  ==========
Level           Launch clock  Data path  Capture clock  Reconvergence,      Slack
                                                        setup time
==============  ============  =========  =============  ==================  ==========
Slice, metal    +2.18         +13.56     +2.36          +0.32               -13.06
Top, metal      -4.92         +7.76      -4.76          -0.42               -8.02
Slice, p8       +1.58         +12.07     +1.59          +0.27               -11.78
Top, p8         -1.29         +9.99      -1.39          -0.03               -10.12
==============  ============  =========  =============  ==================  ==========

The data path carries the gap at every level.  On the metal slice every one
of its 22 cells is slower in the flow, by 0.2 to 1.4 ps, and the loads on
the path are 3.9% higher (57.8 against 55.6 fF).  No gate on this path has
two inputs on one net, so the whole 13.6 ps is the difference of extraction
that release 1.0's comparison found (runs, "Layout flow against sign-off
timing", section Causes).  On the derivative's slice the loads are 3.3%
higher, and 5.4 ps of the 12.1 ps fall on four gates with two inputs on
one net, which the router's timer slows as inputs that switch together.  The
largest is ``_26540_`` (AO32 with A1 and B1 on one net), 3.1 ps slower at
almost the same load.  On both tops the clock arrives about 5 ps (metal) and 1.3 ps (derivative)
earlier in the flow at both ends of the path, so the clock wires cancel.  At
the derivative's top the two timers take different routes through the adder
between the same registers.

Every endpoint
--------------

Ends with sign-off slack under the given bound, and those where the flow
reads more slack than sign-off (by more than 0.05 ps):

==============  =====  ======  =====  ==============  ===========================================================
Level           Check  Bound   Ends   Flow higher at  Largest excess, where (sign-off slack)
==============  =====  ======  =====  ==============  ===========================================================
Slice, metal    setup  100 ps  521    5               +0.45 ps, ``u_issue.config_data[63]`` (+97.2 ps)
Slice, metal    setup  200 ps  1,559  145             +5.28 ps, ``g_cost[15]...newest_mark`` SI (+193.6 ps)
Top, metal      setup  100 ps  51     0               none
Top, metal      setup  200 ps  898    0               none
Slice, p8       setup  100 ps  179    0               none
Slice, p8       setup  200 ps  1,034  0               none
Top, p8         setup  100 ps  112    0               none
Top, p8         setup  200 ps  1,199  0               none
Slice, metal    hold   15 ps   420    0               none
Slice, metal    hold   40 ps   7,635  0               none
Top, metal      hold   15 ps   88     0               none
Top, metal      hold   40 ps   8,213  0               none
Slice, p8       hold   15 ps   267    0               none
Slice, p8       hold   40 ps   6,692  1               +0.22 ps, ``u_table.u_rate.u_macro/wdata_in[27]`` (+33.7 ps)
Top, p8         hold   15 ps   82     0               none
Top, p8         hold   40 ps   7,931  0               none
==============  =====  ======  =====  ==============  ===========================================================

The metal slice's 145 setup ends all start at input ports (``cong_level``
73, ``cfg_valid`` 29, ``ack_data`` 22, ``req_data`` 16, ``scan_in`` 4,
``rst_n`` 1) and keep at least +55.1 ps in sign-off.  The five under 100 ps
are configuration registers behind ``cfg_valid``.  As on the grade's slice,
the slice's constraints keep no margin for its input paths.

Findings
--------

There are none.  No end fails in sign-off at any of the four levels (the
least slack is +40.5 ps for setup and +11.5 ps for hold), so the flow passes
no path that sign-off fails.  Within the hold bounds the flow reads more
than sign-off at one end only, by 0.22 ps, on the derivative's slice at an
end with +33.7 ps in sign-off, against the 15 ps that would make a finding.

The 6 ps of the final reports still cover the hold ends near the limit.
Taken out, which moves each end's hold slack by exactly 6 ps, the flow
would read up to 1.8 ps (metal slice), 4.1 ps (metal top), 5.0 ps
(derivative's slice) and 1.1 ps (derivative's top) more than sign-off among
the ends under 15 ps, and up to 4.9, 6.0, 6.2 and 3.5 ps among those under
40 ps.  The metal top keeps 0.02 ps of the margin at its ends under 40 ps,
and the derivative's slice exceeds it by 0.22 ps at the macro end above.

The speed grade again
---------------------

The grade's target on the generalized rules gave the figures of its record
to the hundredth of a picosecond.  Its sessions run as before, except that
the flow's session gets ``PSE_PERIOD_PS=869`` twice, from the set's period
and from the grade's own settings:

==============  ====================  ====================  ====================  ====================
Grade level     Flow, setup at SS     Sign-off, setup SS    Flow, hold at FF      Sign-off, hold FF
==============  ====================  ====================  ====================  ====================
Slice, record   +15.06 ps             +20.06 ps             +6.07 ps              +10.60 ps
Slice, now      +15.06 ps             +20.06 ps             +6.07 ps              +10.60 ps
Top, record     +26.77 ps             +42.67 ps             +4.48 ps              +11.67 ps
Top, now        +26.77 ps             +42.67 ps             +4.48 ps              +11.67 ps
==============  ====================  ====================  ====================  ====================

The counts per bound are unchanged as well (1,144, 1,992 with 73 higher by
up to +7.54 ps, 164, 2,063, 500, 7,441, 147 and 8,134 with 3 higher by up
to +3.02 ps).  ``make flow-vs-signoff-1150-fault`` failed on the cut
parasitics as before.

Damaged inputs
--------------

The new levels fail as the grade's do.  The metal slice on sign-off's slow
parasitics cut in half failed (no setup end list, 18,630 setup ends missing
from sign-off).  The derivative's slice run with ``PSE_PERIOD_PS=869`` in
the caller's environment passed at 952 ps with the figures above, since the
rules remove it.  With that removal taken out (``p8_PERIOD_ENV=``) every
session timed 869 ps, and the check failed on all three end lists
("timed clk at 869.0 ps, not 952.0 ps").

Not checked
-----------

Shift mode was not compared, because the flow times both modes in one
session with the scan enable free.  The typical corner, which the flow does
not time, was not compared.  The slices' inner paths at the tops were not
compared, since both sides read the same timing views.  The flow's hold
figures at the slow corner and its setup figures at the fast corner are not
part of the comparison.  The 20 ps on the tops' input delays were not taken
out in a session of their own, as they were for the grade, so how much of
them the two tops still need was not measured.
