Top: clock tree, routing and timing sign-off
============================================

The top ran from its netlist to a routed and merged layout in about 75 s with
four threads; detailed routing peaked at 1.35 GB.  The slices enter as the
slice flow's abstract, timing views and GDS.  Figures of the flow at the slow
(setup) and fast (hold) corners, on extracted wires from routing on:

========  ========  =======  ========  =======  ======  ==========  ==================
Stage     WNS       TNS      Hold WNS  Cells    SLVT    Cell area   Router violations
========  ========  =======  ========  =======  ======  ==========  ==================
place     +10.9 ps  0        -17.7 ps  27,087   0       4,120 um2
cts       +8.5 ps   0        +15.0 ps  29,511   9.6%    4,254 um2
groute    +50.0 ps  0        +15.0 ps  34,706   7.5%    4,719 um2
route     +64.7 ps  0        +8.4 ps   34,790   7.5%    4,726 um2   0
final     +64.5 ps  0        +8.4 ps   34,790   7.5%    4,726 um2
========  ========  =======  ========  =======  ======  ==========  ==================

Global routing left no overflow (232 gcell edges over the adjusted capacity,
all with free tracks).  The cell area fills about 29% of the spine rows.

Clock tree
----------

The tree reaches the top's 5,126 flops, the divider's gate and the four
slices; the sixteen clock pins of the queue macros join it afterwards on
copies of their nearest leaf buffers::

    [INFO CTS-0901]  Latency 183.6 - 391.0 ps, skew 207.4 ps, largest slew at a register 32.7 ps, wire 8056 um

The 207 ps of skew are the slices' own insertion delay: their views carry it,
and the tree feeds their clock pins that much earlier than the top's flops.
The top's insertion delay of 391 ps stays under the 400 ps that the decision
outputs allow.  The hold repair after the tree added 2,276 buffers and the one
at global route 1,378; they have not been broken down by end.

Buffers at global route
-----------------------

Repair at global route added 3,694 buffers, most of them on nets into or over
the slices::

    [INFO RSZ-9972] Found 4308 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 3694 buffers in 3378 nets.

The spine has room for them, and setup rose from +8.5 to +50.0 ps.  Whether
the slices' pins need edges that sharp has not been examined.

Hold after routing
------------------

With 5 ps of hold kept in hand before routing, the extracted wires read
-0.5 ps.  With 15 ps they read +3.7 ps, but sign-off still failed on one
scan input::

    fail hold/func/FF: -0.000687 ns (at least 0), scan_in[17] to u_ingress.gen_slice[3].u_request_queue.out_valid$_DFF_P_/SI

A hold repair now runs on the extracted wires after detailed routing, with
the nets whose pins it changes routed again.  It added 36 buffers (84 on the
present layout), and the second detailed routing ended with no violation.

=========================================  ==============  =============
Run                                        Flow hold (FF)  Sign-off hold
=========================================  ==============  =============
5 ps in hand, no repair after routing      -0.5 ps         not run
15 ps in hand, no repair after routing     +3.7 ps         -0.7 ps
15 ps in hand and a repair after routing   +8.8 ps         +8.2 ps
the same, wide straps over the queues      +8.4 ps         +5.9 ps
=========================================  ==============  =============

Timing sign-off
---------------

``signoff run signoff/pse_top.toml --only slack,clocks,electrical,routing,placement,macros``
on the final layout, with the wide straps over the queue macros (499 s; the
same checks on the layout before took 372 s and 4.7 GB)::

    PASS  placement    4 of 4 items passed, 8 s
    PASS  routing      6 of 6 items passed, 176 s
    PASS  macros       11 of 11 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 499 s
    figures: die_area_um2=1.2437e+05 core_area_um2=16163 cell_area_um2=4639.9 wire_length_um=3.7612e+05
    period_ns=0.952 setup_slack_ns=0.071538 hold_slack_ns=0.005872

The grid check passed in the drop run below.  The slices are timed by their
views as given; flat timing across the levels has not been run.  Paths through the queue macros rest on their typical-only
model, so these slacks are estimates.

Static drop
-----------

``signoff run ... --only grid,power,ir`` with the bump feed points that the
grid stage writes (480 on VDD, 432 on VSS) put the worst drop at the queue
macros, whose supply reaches them over their own thin M4 rails and the M5
straps laid over them::

    VDD  u_ingress.gen_slice\[1\].u_request_queue.u_regfile.u_macro  0.683492 V

The M5 straps over the macros went from 0.12 um at a 2.7 um pitch to
0.312 um at 1.35 um; they run across the macros, where the spine's
horizontal wires on M6 are not affected:

==============================  ========  ========  ==========
M5 straps over the queues       VDD drop  VSS drop  Power
==============================  ========  ========  ==========
0.12 um, 2.7 um pitch           2.36%     1.96%     65.0 mW
0.312 um, 1.35 um pitch         1.98%     1.89%     65.0 mW
==============================  ========  ========  ==========

The share of the top is 2.5%.  The power counts each slice only as far as
its timing view states it (about 11.6 mW), against the 65 mW of the
specification's estimate, and each queue macro at its 1.0 mW, so the drop is
an estimate that will grow once the slices carry their own run's power.  The
mesh drops 2.4 mV on average.  DRC and LVS of the top have not
been run.
