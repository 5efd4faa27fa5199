Own checks: first run on the final layouts
==========================================

``make own-checks`` ran every check of the project's own on the final
layouts of both levels: the slice with 25,205 cells (setup +45.4 ps, hold
+10.4 ps in its own report) and the top with 34,790 cells (setup +64.5 ps,
hold +8.4 ps), built from the slice views that preceded it.  The whole run
took 52 s.

============================  =====================================================  =======  =====
Check                         Figure                                                 Verdict  Time
============================  =====================================================  =======  =====
scan shift, slice             8 chains of 663 to 664 flops, 96 bits each, no error   pass     3 s
scan shift, top               36 chains of 732 to 736 flops, 96 bits each, no error  pass     5 s
flat timing                   setup +4.7 ps, hold -13.3 ps                           fail     27 s
SLVT share                    slice 0.0%, top 7.5% of the cells (limit 32%)          pass     1 s
slice utilization             39.2% of the core (target 58% within 2 points)         fail     11 s
channels between the slices   7.992 um on both sides (limit 8 um), no cell in them   pass     3 s
drop sum                      no sign-off report with a drop analysis of the slice   fail     1 s
============================  =====================================================  =======  =====

Scan shift
----------

Every chain is traced in the final netlist from its scan input, through
buffers, inverters and, at the top, the slice that the plan gives it, to its
own scan output.  Its length must equal the layout's record, and the number
of scan flops on it, each of which inverts, gives its polarity.  The
simulation then starts from X with ``scan_en`` high and the 100 MHz shift
clock, and compares 96 bits of a pattern of each chain's own at its output.
Two chains of each level have an odd length and invert, and every bit
arrived as expected at every output.

Flat timing
-----------

Internal paths agree with the levels' own figures: the worst setup between
registers and macros is +45.4 ps inside a slice and the worst hold +10.4 ps,
both equal to the slice's own report.  Both misses are port paths of the
top::

  setup top       flat     +4.7 ps (func slow), own   +64.5 ps, u_slice1/u_update.bypass_mask[49]$_DFF_P_/QN to scan_out[8]
  hold  top       flat    -13.3 ps (func slow), own    +8.4 ps, scan_in[23] to u_congestion.gen_path[15].gen_used.average[3]$_DFF_P_/SI
  mean clk arrival at the registers, which the port budgets count from: func slow 359.0 ps, func fast 223.3 ps

The top's constraints count each port budget from the mean clock arrival at
its registers.  Timed alone, with the slices as timing views, the top has
the mean 388.6 ps at the slow corner and holds ``scan_in[23]`` with
+18.2 ps.  Flat, the 21,240 slice flops join the mean and pull it 30 ps
earlier, so every input arrives earlier against the same hold check and
every output must leave earlier.  No register-to-register path changes.
Either the flat run must count the top's budgets from the top's own
registers, or the scan inputs need about 15 ps more hold delay.  Neither has
been done, and the check fails until one is.

Utilization
-----------

The slice fills 39.2% of its core (4,036 um2 of cells and taps and 4,775 um2
of macros over 22,453 um2) against the 58% target.  The figure is the
floorplan check of the slice's own flow, run on the final layout.

Drop sum
--------

The slice's sign-off run stops before its drop analysis, because the power
workload does not build with the slice as a netlist.  The top's own run
gives VDD 1.98% and VSS 1.89%, so the sum fails for want of the slice's
figure, not on its value.

Damaged inputs
--------------

``make own-checks-faults`` runs each check on a damaged copy of its input
under the build folder.  Each one failed, in 60 s for all seven:

=============================================================  ==============================================
Damage                                                         Result
=============================================================  ==============================================
scan enable of one slice flop tied low                         47 of 96 bits wrong at ``scan_out[5]``
first flop of slice chain 3 bypassed, run at the top           chain 3 branches at ``scan_in[3]``
``clk`` at 600 ps in the function constraints                  setup -306.6 ps
two of every five LVT cells of the slice made SLVT             40.0% SLVT
one row far north of the slice die                             12.7% of the core
east slices 2 um further east                                  9.992 um channels
drops of 0.5% and 2.6% on VDD                                  3.10% on VDD
=============================================================  ==============================================

Unchecked
---------

No constraint file limits the slew on clock paths, so there is no check of
clock-tree slew.  The drop sum has not yet run on two reports of current
layouts.
