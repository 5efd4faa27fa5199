Layout flow against sign-off timing, speed grade 1.15 GHz
=========================================================

The grade was closed on the setup and hold figures of the layout flow's final
reports at 869 ps, while sign-off times the same layouts with its own
extraction and timer.  ``make flow-vs-signoff-1150`` times every path end of
both levels of the grade twice and compares them end by end.  The sign-off
side is OpenROAD's timer with the kit's libraries as sign-off reads them,
sign-off's parasitics (``SS.spef`` for setup, ``FF.spef`` for hold), the
function mode constraints at 869 ps and one corner for each session.  The
flow side is the router's timer on the final database, with the flow's
constraints, its extracted wires and both corners, as the final stage reports
it.  This includes the 6 ps that the final reports add to the hold
uncertainty and, at the top, the 20 ps that the layout constraints add to the
largest delay of the lane, decision and control inputs.

The scripts are those of commits c554fc9, e836e4f and 79be2e6, run on the
grade's layouts of ``build/pse_slice_1150`` and ``build/pse_top_1150`` and on
sign-off's whole runs of ``pse_slice_1150`` and ``pse_top_1150`` made from
them.  The figures below are those of the clean ``make signoff`` of commit
85f5b0a (runs, "Release 1.1 sign-off"), where the comparison took 118 s and
its damaged case 71 s; a first run on the working build had given the same
figures.  The target fails when sign-off's worst figures differ from its report
by more than 0.1 ps, when an end is missing from one side, or when an input
cannot be read.  It was seen to fail on sign-off's slow parasitics cut in half
(``make flow-vs-signoff-1150-fault``), on an end list with one end removed and
on a worst figure moved by 0.24 ps.  The ends that the flow alone times are
the scan enable pins, which the function mode holds constant (5,331 on the
slice and 5,249 at the top, where the clock divider's gate is one of them).

Worst figures
-------------

=====  ====================  ====================  ====================  ====================
Level  Flow, setup at SS     Sign-off, setup SS    Flow, hold at FF      Sign-off, hold FF
=====  ====================  ====================  ====================  ====================
Slice  +15.06 ps             +20.06 ps             +6.07 ps              +10.60 ps
Top    +26.77 ps             +42.67 ps             +4.48 ps              +11.67 ps
=====  ====================  ====================  ====================  ====================

Sign-off's figures in this session equal those of its reports to within
0.01 ps.  The flow's figures are those of the final stage (+15.1 and +6.1 ps,
+26.8 and +4.5 ps).  The flow is pessimistic at the worst ends of both
levels, by 5.0 ps (setup) and 4.5 ps (hold) on the slice and by 15.9 ps and
7.2 ps at the top.

The worst paths
---------------

=====  =====  ==========================================================  =========  =========
Level  Check  Path (start to end)                                         Sign-off   Flow
=====  =====  ==========================================================  =========  =========
Slice  setup  ``u_update.bypass_mask[41]`` to ``g_cost[0]...sum[18]``     +20.06 ps  +15.06 ps
Slice  hold   ``req_data[29]`` to ``u_issue.u_request.word[27]``          +10.60 ps  +6.94 ps
Slice  hold   ``u_update.p2_mask[61]`` to ``u_update.p1_rate_mask[63]``   +11.97 ps  +6.07 ps
Top    setup  ``scan_in[29]`` to ``u_slice3/scan_in[5]``                  +42.67 ps  +26.77 ps
Top    setup  ``u_congestion...shift_q[0]`` to ``copy[7]``, path 6        +44.72 ps  +31.98 ps
Top    hold   ``ack1_data[73]`` to ``u_ingress.ack_lane_word[124]``       +11.67 ps  +10.05 ps
Top    hold   ``s_axi_wdata[0]`` to ``u_regs.write_data[0]``              +38.72 ps  +4.48 ps
=====  =====  ==========================================================  =========  =========

Both sides find the same worst setup path at both levels.  The slice's worst
hold end in the flow is a scan input, and the top's is an AXI register, which
the flow reads 34.2 ps lower than sign-off (28.2 ps without the 6 ps that
the final reports add), as in release 1.0.

Every endpoint
--------------

Ends with sign-off slack under the given bound, and those where the flow
reads more slack than sign-off (by more than 0.05 ps):

=====  =====  ======  =====  ==============  =====================================================
Level  Check  Bound   Ends   Flow higher at  Largest excess, where (sign-off slack)
=====  =====  ======  =====  ==============  =====================================================
Slice  setup  100 ps  1,144  0               none
Slice  setup  200 ps  1,992  73              +7.54 ps, ``u_issue.u_request.word[37]`` (+162.0 ps)
Top    setup  100 ps  164    0               none
Top    setup  200 ps  2,063  0               none
Slice  hold   15 ps   500    0               none
Slice  hold   40 ps   7,441  0               none
Top    hold   15 ps   147    0               none
Top    hold   40 ps   8,134  3               +3.02 ps, ``u_ingress...staging_word[98]`` SI (+21.8 ps)
=====  =====  ======  =====  ==============  =====================================================

The slice's 73 setup ends all start at input ports (``ack_data``,
``cong_level``, ``req_data``, ``scan_in`` and ``dec_credit``) and keep at
least +145.9 ps in sign-off.  The
top's three hold ends start at ports as well (``scan_in[33]``,
``ack1_data[18]`` and ``scan_in[34]``).  The largest setup excess anywhere
is +9.5 ps on the slice, at an end with +549 ps, and +3.9 ps at the top, at
an end with +448 ps.

The flow's margins
------------------

Without the 6 ps of the final reports, the flow would read more hold slack
than sign-off at 480 of the slice's 500 ends under 15 ps, by up to 2.9 ps,
and by up to 4.9 ps among its ends under 40 ps.  At the top it would read up
to 5.7 ps more under 15 ps and 9.0 ps more under 40 ps.  The 6 ps therefore
still cover every end within 15 ps of the hold limit at both levels, at the
top with 0.3 ps to spare, and every end within 40 ps on the slice.  They no
longer cover three port ends of the top between +21.8 and +29.8 ps of sign-off
hold slack, where the flow reads up to 3.0 ps more.  Those ends keep more
than 21 ps of hold slack in sign-off, so none of them is near the limit.

The 20 ps on the top's input delays cover the grade.  Taken out, they would
leave the flow up to 6.9 ps above sign-off at the slices' scan inputs
(``u_slice1/scan_in[5]`` from ``scan_in[13]``, +54.6 ps in sign-off), against
17.2 ps in release 1.0, so 13 ps of the margin are to spare.  The slice's
constraints have no such margin, and its input paths read up to 7.5 ps above
sign-off, but only at ends with more than 145 ps of setup slack.

Not checked
-----------

Shift mode was not compared, because the flow times both modes in one
session with the scan enable free.  The typical corner, which the flow does
not time, was not compared.  The slices' inner paths at the top were not
compared, since both sides read the same timing views.  The flow's hold
figures at the slow corner and its setup figures at the fast corner, which
its final report also takes, are not part of the comparison.
