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
cts       +8.5 ps   0        +15.0 ps  29,449   12.2%   4,244 um2
groute    +55.9 ps  0        +15.0 ps  34,908   9.3%    4,725 um2
route     +67.8 ps  0        +8.8 ps   34,944   9.3%    4,728 um2   0
final     +67.3 ps  0        +8.8 ps   34,944   9.3%    4,728 um2
========  ========  =======  ========  =======  ======  ==========  ==================

Global routing left no overflow (354 gcell edges over the adjusted capacity,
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
outputs allow.  The hold repair after the tree added 2,324 buffers and the one
at global route 1,397; they have not been broken down by end.

Buffers at global route
-----------------------

Repair at global route added 3,700 buffers, most of them on nets into or over
the slices::

    [INFO RSZ-9972] Found 4268 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 3700 buffers in 3289 nets.

The spine has room for them, and setup rose from +8.5 to +55.9 ps.  Whether
the slices' pins need edges that sharp has not been examined.

Hold after routing
------------------

With 5 ps of hold kept in hand before routing, the extracted wires read
-0.5 ps.  With 15 ps they read +3.7 ps, but sign-off still failed on one
scan input::

    fail hold/func/FF: -0.000687 ns (at least 0), scan_in[17] to u_ingress.gen_slice[3].u_request_queue.out_valid$_DFF_P_/SI

A hold repair now runs on the extracted wires after detailed routing, with the nets whose pins it
changes routed again.  It added 36 buffers, and the second detailed routing
ended with no violation.

=========================================  ==============  =============
Run                                        Flow hold (FF)  Sign-off hold
=========================================  ==============  =============
5 ps in hand, no repair after routing      -0.5 ps         not run
15 ps in hand, no repair after routing     +3.7 ps         -0.7 ps
15 ps in hand and a repair after routing   +8.8 ps         +8.2 ps
=========================================  ==============  =============

Timing sign-off
---------------

``signoff run signoff/pse_top.toml --only slack,clocks,electrical,routing``
on the final layout (372 s, 4.7 GB)::

    PASS  electrical   13 of 13 items passed, 76 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  routing      6 of 6 items passed, 97 s
    PASS  clocks       16 of 16 items passed, 371 s
    figures: wire_length_um=3.7542e+05 period_ns=0.952 setup_slack_ns=0.078777 hold_slack_ns=0.008164

An earlier run of the placement, grid and macros checks passed as well.  The
slices are timed by their views as given; flat timing across the levels has
not been run.  Paths through the queue macros rest on their typical-only
model, so these slacks are estimates.  Power, drop, DRC and LVS of the top
have not been run on this layout.
