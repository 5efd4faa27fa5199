Own checks on the ECO revision
==============================

``make own-checks`` runs every check of the project's own on both
revisions, one after the other, and names the revision of each check in its
summary.  The ECO revision is the ECO slice (``pse_slice_eco``) and the ECO
top (``pse_top_eco``), which keeps the base top's database, netlist and
chain record and takes the ECO slice's views.  Its new registers are those
that the ``except`` list of the ECO slice's frozen table names, 21 of them.

Two builds of the ECO slice were checked.  The first is the build that
passed its whole sign-off runs at both levels.  It was replaced during this
work by a rebuild that adds a revision bit to the slice status, so the base
figures and the rebuilt ECO figures come from ``make own-checks`` at commit
8313e8f, with THREADS=4, and the signed-off ECO figures come from the same
checks at commit 4829409.  At that time every build product that the two ECO
sign-off reports had read was unchanged, as the checks of 8313e8f require of
a report.

Results
-------

====================  ===========================  ===========================  ===========================
Check                 Base                         ECO, signed-off build        ECO, rebuilt
====================  ===========================  ===========================  ===========================
scan shift, slice     8 chains, 663 to 664 flops,  8 chains, 663 to 672 flops,  8 chains, 663 to 673 flops,
                      pass                         21 new registers on chains   21 new registers on chains
                                                   1 to 4, pass                 1 to 4, pass
scan shift, top       36 chains, 733 to 736        36 chains, 733 to 744        36 chains, 733 to 745
                      flops, pass                  flops, each new register on  flops, each new register on
                                                   four chains, pass            four chains, pass
flat timing           setup +24.8 ps, hold         setup +0.6 ps, hold          setup +1.4 ps, hold
                      +8.5 ps, pass                +9.0 ps, pass                +8.8 ps, fail
SLVT share            slice 0.0% of 27,414 cells,  slice 0.0% of 27,755 cells,  slice 0.0% of 27,753 cells,
                      top 4.3%, pass               top 4.3%, pass               top 4.3%, pass
slice utilization     59.3%, pass                  59.6%, pass                  59.6%, pass
channels              7.992 um, pass               7.992 um, pass               7.992 um, pass
drop sum, VDD / VSS   2.46% / 1.91%, pass          2.46% / 1.91%, pass          fail
====================  ===========================  ===========================  ===========================

Every chain shifts 96 bits of its own pattern from X without a wrong or
unknown bit.  The scan check traces each chain through the netlist, so a
new register counts only when it lies on a chain of the chain list and that
chain shifts clean.  At the top, each new register of a slice must lie on
exactly one chain of each of the four slices.  The top's chain record was
written around the base slice's chains, so a top chain that passes an ECO
slice chain is held to the record plus the growth of that slice chain.

The rebuilt ECO revision fails two checks, because neither ECO sign-off run
has been repeated on it.  Flat timing itself passes, but its sign-off column
is empty and both drop figures are missing, since each report read older
products::

  build/signoff/pse_slice_eco/report.json was made from an older build/pse_slice_eco/final.def
  build/signoff/pse_top_eco/report.json was made from older products: build/eco/rtl/pse_slice.sv, ...
  FAIL ir_sum: 2 of 2 levels without drop figures

A partial sign-off run of the rebuilt slice (``--only slack,ir``) gave setup
+19.5 ps and hold +9.2 ps, and its drop analysis could not run, because the
workload bench fails on the final netlist::

  MISMATCH cycle 177: slice 0 status high half reads 10060000, expected PATHS 16, revision 1 and 0 to 0

Both checks stay failed until the ECO sign-off runs pass on the rebuilt
slice.

Flat timing
-----------

The flat run links the top with four slices and their extracted wires.  In
the same mode and corner it also times each level alone, the slice with its
own constraints and the top with the slice's timing view.  The table gives
the flat slack at each level's endpoints, and under Alone and Sign-off the
flat slack minus the level's slack alone and minus its sign-off figure for
the same mode and corner.  The ECO columns are those of the signed-off
build.

=====  ======  =====  =====  =========  ==========  =============  =========  ==========  =============
Mode   Corner  Check  Level  Base       Alone       Sign-off       ECO        Alone       Sign-off
=====  ======  =====  =====  =========  ==========  =============  =========  ==========  =============
func   slow    setup  top    +60.6      +4.4        +9.9           +60.6      +4.4        +9.7
func   slow    setup  slice  +24.8      0.0         -15.1          +0.6       0.0         -28.9
func   slow    hold   top    +22.0      0.0         -13.5          +22.0      0.0         -13.5
func   slow    hold   slice  +35.4      +5.4        +5.4           +29.3      +0.1        +0.7
func   fast    setup  top    +243.8     +19.8       +27.1          +244.3     +20.3       +27.5
func   fast    setup  slice  +236.5     +44.6       +48.0          +236.0     +50.7       +48.0
func   fast    hold   top    +8.5       -2.2        -4.8           +9.0       -1.6        -4.3
func   fast    hold   slice  +12.1      +4.4        +0.4           +9.6       0.0         +0.5
shift  slow    setup  top    +5500.7    +16.5       +15.7          +5500.1    +15.9       +15.1
shift  slow    setup  slice  +5604.2    -66.5       -72.6          +5603.7    -66.4       -72.3
shift  slow    hold   top    +22.0      0.0         -13.5          +22.0      0.0         -13.5
shift  slow    hold   slice  +35.4      +5.4        +5.4           +29.3      +0.1        +0.7
shift  fast    setup  top    +5714.2    +11.1       +8.7           +5713.6    +10.5       +8.1
shift  fast    setup  slice  +5760.5    -50.4       -47.0          +5760.0    -44.3       -47.0
shift  fast    hold   top    +8.5       -2.2        -4.8           +9.0       -1.6        -4.3
shift  fast    hold   slice  +12.1      +4.4        +0.4           +9.6       0.0         +0.5
=====  ======  =====  =====  =========  ==========  =============  =========  ==========  =============

All slacks are in ps.  The worst paths inside a slice are the same flat and
alone, so the slice's internal timing does not change with the hierarchy.
In the ECO revision the worst of them enters the compare tree::

  func slow setup slice  flat +0.6 ps, alone +0.6 ps, u_slice3/g_cost[7].g_column.u_cost.cost[1]$_DFF_P_/QN to u_slice3/u_tree.leaf_sum[30]$_DFF_P_/D

The differences come from port paths, where the real path across the
boundary replaces a budget.  The largest loss is the slice's shift setup
(about 66 ps at the slow corner), on the scan input that runs from the top's
``scan_in[31]`` into ``u_slice3``, which still has more than 5.6 ns.  The top
loses at most 2.2 ps of hold at its acknowledgment inputs.

The sign-off figures of the slice are more optimistic than the flow's timer
on the flow's extracted wires, which the flat run uses.  The func slow setup
of the slice is +24.8 ps in the flow and +39.9 ps in sign-off for the base,
and +0.6 ps and +29.5 ps for the ECO slice.  The ECO slice's flat margin of
+0.6 ps is therefore the flow's figure, and the thinnest of any check here.

Damaged inputs
--------------

``make own-checks-faults`` failed every check on its damaged input, the two
new cases of the ECO revision included.  In both, one new register leaves
its chain (its successor takes its scan input) and the chain list counts
one flop less.  Every chain still traces at its listed length, so only the
check of the new registers can find the fault.

=====================================================================  ==========================================================
Damage                                                                 Result
=====================================================================  ==========================================================
``g_cost[0].g_column.u_cost.newest_mark`` out of ECO slice chain 2     ``pse_slice_eco``, the new register is on 0 chains, not 1
the same ECO slice, at the top                                         ``pse_top_eco``, the new register is on 0 chains, not 4
``clk`` at 600 ps in the top's function constraints                    setup -327.2 ps
=====================================================================  ==========================================================

The other damaged inputs of the base revision fail as before.

Run times
---------

At THREADS=4, ``make own-checks`` took 136 s for both revisions, of which
flat timing took 43 s for the base and 41 s for the ECO revision.  ``make
own-checks-faults`` took 72 s.

Release run
-----------

The figures above were taken before the revision field and the top's new
layout constraints.  The clean run of release 1.0 repeated every check on
both revisions after their whole sign-off runs, and all passed, with the ECO
revision's flat timing at setup +1.8 ps and hold +8.2 ps and its summed drop
at 2.46% and 1.91% (runs, "Release 1.0 sign-off").
