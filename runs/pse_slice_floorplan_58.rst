Slice: floorplan at 58% utilization
===================================

The first full-size slice routed clean and met timing, but its utilization
was 39.6% against the 58% target.  The logic is smaller than planned: the RTL
at ``PATHS`` = 16 synthesizes to 20,197 cells and, with scan flops, 3,482 um2,
where the plan assumed 65,000 cells and 10,400 um2.  The 17 macros in one row
with their pin channels needed about 178 um of core width, so at 1.5 to 1 the
cells could fill no more than about 41% of the core.  The outline is now set
from the measured area, and the macro row is folded to fit it.

Outline
-------

==================================  ================================================  ==================
Figure                              Derivation                                        Value
==================================  ================================================  ==================
Cells and taps, final               3,482 um2 x 1.20, the growth measured from the    4,178 um2
                                    scan netlist to the final layout (1.18 on the
                                    one-row layout, 1.20 on the first folded one)
Macros                              17 x 8.36 um x 33.6 um                            4,775 um2
Core                                8,953 um2 / 0.59                                  15,175 um2
Width                               1.5 h, rounded to 1.728 um (site, M5 and M7       150.336 um
                                    tracks)
Height                              width / 1.5, up to a pair of 0.27 um rows         100.44 um
==================================  ================================================  ==================

The core is sized for 59% and not 58%, because the clock tree and hold repair
add two points after placement and the placed layout is held to the target
as well.  It reads 57.2% placed and 59.3% final.

A macro edge carries 208 signal pins on M4 at a pitch of 0.144 um.  A channel
of 2.2 um for each macro edge holds about 110 vertical tracks on M3 and M5,
and M5 over the macro's own 8.36 um adds about 115 more between the supply
straps.  Against that, a shared channel of two single macros takes 128 read
data wires, about 150 wires of the write bus and addresses, which both
macros share, and a few enables and clocks of their own, so 2.2 um per edge
leaves about a third of the tracks free.  The record of the macro pin access had shown 2.2 um per edge
to route without violations.  A stack of two macros takes twice the channel,
because the lower macro's wires pass the upper macro's pins.

With 8.37 um for each macro on the site grid, 0.144 um for its pin-edge phase
and 2.2 um for each of the 17 macro edges, one row of 17 places needs
182.1 um, one stack at each end (15 places) 165.1 um, and two stacks at each
end (13 places) 148.1 um, which fits.  The floorplan script makes the same
count from the core width and gives the rest to the channels, 2.268 um for
each macro edge.  A 1.08 um strip of rows at the east core edge, closed to the
placer, is the only row piece that reaches the core's foot: a DEF gives the
core as the outline of its rows, and the channels hold none.

Rows stay 0.27 um high, with the core in row pairs of 0.54 um so that the
rails alternate.  The supply grid is unchanged from the record of the supply
grid: M1 and M2 rails under every row, M5 and M6 straps every 1.35 um (five
rows) and M7 pins every 5.4 um.  The upper macro of a stack stands 33.6 um
above the lower one, 700 M4 pitches, so its pins stay on the M4 tracks.

Placement
---------

Each cost unit's registers and its column's read registers are fenced in
front of their place, the two units of a stack in one fence.  The registers
of the tree are fenced in the middle, behind the cost units of columns 6 to
9.  Without that fence the tree's registers moved to the crowded pin edge,
and the bins round them reached 88% at the final stage against the plan's
70%.  With it they read 51.4% placed and 53.8% final.  The setup repairs hold
the ends of stages T and W 60 ps above the clock's uncertainty for the
tie-break change, and every figure below is taken without that reserve.
Stage T ends in the tree's leaf registers and the acknowledgment update
(``u_update.w_*``, which held +49.3 ps before), stage W in the write
register, the decision queue and the configuration response.

Trial builds in scratch folders, before the row was folded at its ends:

=======================================================  ==============================================
Arrangement (core 152.1 x 101.5 um)                      Result
=======================================================  ==============================================
two full rows of stacks, the rest of the width at both   406 mm at placement, global route found 44%
ends                                                     of the die over capacity (the ends reach the
                                                         middle only on M6 over the macros)
two full rows, the rest of the width on both sides of    352 mm, global route: 2,653 nets across the
the rate macro                                           middle bay's edge against 2,329 tracks
two full rows, the rest of the width at the west end     374 mm, -178 ps before repair, not routed
end stacks, tree free                                    300 mm, routed clean, tree bins at 88%
end stacks, rows in the channels (core 150.3 x 100.4)    routed clean, stage C +22 ps, 11 logic cells
                                                         in the channels
=======================================================  ==============================================

Results
-------

==========================  ==================  ==================
Figure                      One row (before)    End stacks (after)
==========================  ==================  ==================
Core                        183.2 x 122.6 um    150.3 x 100.4 um
Utilization, placed         38.3%               57.2%
Utilization, final          39.6%               59.3%
Cells, final                25,957              27,414
Hold buffers                2,833               3,297
Stage C WNS, place          +62.1 ps            +56.5 ps
Stage T WNS, place          +63.5 ps            +125.8 ps
Stage W WNS, place          +107.7 ps           +150.6 ps
Stage C WNS, global route   +37.5 ps            +26.1 ps
Stage T WNS, global route   +38.4 ps            +68.9 ps
Stage W WNS, global route   +76.6 ps            +101.2 ps
Stage C WNS, route          +43.7 ps            +24.8 ps
Stage T WNS, route          +49.4 ps            +82.2 ps
Stage W WNS, route          +79.5 ps            +90.1 ps
Stage C WNS, final          +43.5 ps            +24.8 ps
Stage T WNS, final          +49.3 ps            +81.7 ps
Stage W WNS, final          +79.2 ps            +89.7 ps
Hold WNS, route and final   +12.5, +12.8 ps     +12.1, +12.1 ps
Gcell edges over adjusted   193, none over      169, none over
capacity                    the tracks          the tracks
Router violations           0                   0
Density near the tree       54.6%               53.8%
Static drop VDD, VSS        0.273%, 0.295%      0.274%, 0.273%
==========================  ==================  ==================

Slacks are the flow's, at SS with four threads; TNS is zero at every stage
in both layouts.  The one-row figures come from a rebuild of the earlier
scripts.  The static drop is sign-off's ``ir`` check (workload activity at
TT, 135.3 mW of which 123.8 mW in the macros), and the grid needed no change
for the 0.5% share:

::

  drop/VDD 0.27443 % (at most 0.5), 1.92 mV at clock_macro_buffer_11 (149.796, 33.75)
  drop/VSS 0.27257 % (at most 0.5), 1.91 mV at u_table.g_column[2].u_regfile.u_macro (17.848, 18.72)

Sign-off's whole run on the new layout gave SIGNOFF PASS, with +39.9 ps of
setup and +11.7 ps of hold slack and a utilization of 59.3%:

::

  setup/func/SS 0.039868 ns (at least 0), u_update.bypass_data[49]$_DFF_P_/QN to g_cost[6].g_column.u_cost.cost[14]$_DFF_P_/D

The floorplan targets script now judges the places, stacks, channels,
keep-outs and the density near the tree.  It passes on the placed and final
layouts, and it failed on two damaged copies of the placed DEF: with the upper
macro of one stack turned R0 (``stack_orientation``), and with a single macro
moved 1 um west (``channels``, 1.80 um per edge, and ``channel_blockages``).

Open
----

The worst path is now in stage C, from the bypass register through the
bypass merge and the byte sum into a cost register, at +24.8 ps in the flow.
Stage C has no reserve of its own.  The row of bins along the pin edge is
full (up to 100% in bins of 10.8 um) with the port registers, the input
buffers, the decision queue and their hold buffers, while the tree's fence is
mostly empty; routing is clean, but the pin edge has no room left for late
cells.  The stage figures are the flow's: sign-off reports only the worst
path of the whole slice.
