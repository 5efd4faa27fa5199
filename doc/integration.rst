Integration notes
=================

Orpharion-PSE is delivered as one hard block, ``pse_top``, which contains its
four slices and all 76 macros.  It is built in ASAP7, has one supply domain
and two synchronous clocks, and is fed through flip-chip bumps over its own
area.  This chapter lists what the chip must provide and what it must know to
place the block.  The behaviour at the ports is given in the chapter
Interface, and the budgets and sizes are derived in the chapter
Specification.

Every figure below is measured and names the run that made it.  The runs are
those of release 1.0 (runs, "Release 1.0 sign-off"): the whole sign-off runs
of both levels and both revisions, and the project's own checks on the same
layouts.  The macros have a typical timing and power view only, so a figure
that involves a macro path, the power and the drop are estimates.

Clocks
------

The chip provides ``clk`` at 1.05 GHz (952 ps) and the AXI4-Lite clock of the
master at 525 MHz, both from one source and edge-aligned, so the AXI clock
rises at every second rising edge of ``clk``.  The block makes its own
``axi_clk`` from ``clk`` and needs the input ``axi_phase`` to pick the right
edges.  ``axi_phase`` must be high in the ``clk`` cycle that starts at each
rising edge of the outside AXI clock, as the chapter Interface defines in its
section Clocks.  It must run whenever ``clk`` runs, including while either
reset is low, and it must be a steady pattern before ``s_axi_aresetn`` is
released.

The chip clock tree must balance the clock of the AXI master with the ``clk``
pin of the block, taking the insertion delay of the block from the table
below or from its Liberty view.  The AXI ports are then timed against
``axi_clk`` with the budgets below.  In scan shift ``clk`` runs at 100 MHz,
the divider gate is open, and ``axi_phase`` is ignored.

The clock figures below are the arrivals of the rising edge at every register
and macro clock pin, counted from the ``clk`` port without derates, flat
through the four slices (own check ``clock-tree`` on the base revision).
Function and shift mode give the same figures.  The ECO revision differs by
less than 1 ps in each figure (own check ``clock-tree-eco``).

===========================================  ======================  ======================
Sinks                                        SS min / max / skew     FF min / max / skew
===========================================  ======================  ======================
all 26,636 sinks of the block                322 / 395 / 73 ps       197 / 238 / 42 ps
top's own 5,260 sinks                        354 / 395 / 41 ps       213 / 237 / 24 ps
152 macro clock pins                         333 / 395 / 62 ps       205 / 238 / 34 ps
each slice copy, 5,344 sinks                 322 / 375 / 53 ps       197 / 238 / 41 ps
``axi_clk`` from its gate, 129 sinks         31 / 35 / 4 ps          19 / 21 / 2 ps
===========================================  ======================  ======================

The clock reaches the ``clk`` pins of the four slices 164.3 to 168.6 ps after
the port at SS and 103.4 to 106.1 ps at FF.  Inside a slice the tree adds 163
to 213 ps at SS from the slice's own pin.  The mean arrival at the registers,
from which the port budgets below count, is 343.4 ps after the port at SS and
211.1 ps at FF (own check ``flat-timing``).

Resets
------

Both resets are synchronous and active low.  ``rst_n`` must be driven from
the ``clk`` domain and ``s_axi_aresetn`` from the AXI clock domain, each
within its port budget.  The block retimes both internally, so the chip needs
no synchronizer of its own for them.  Each reset must stay low for at least
the length that the chapter Interface gives in its section Resets.  They may
be applied alone or together and in any order, and no port accepts a transfer
while the logic behind it is in reset.  After scan shift both resets must be
applied before the block is used.

Ports and drive
---------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with
10 fF in both modes.  The delays below are the time that the chip logic on the
far side of a port may use, in both directions, measured from the mean
arrival of the block's own clock at its registers.  A heavier load or a weaker
driver must be buffered on the chip side.  The lane registers of the block sit
at its pins.  A ready output never depends on valid in the same cycle, so the
chip may drive valid from ready without forming a combinational loop.

==========================================  ===========  =====================  =====
Ports                                       Clock        Input and output       Mode
                                                         delay
==========================================  ===========  =====================  =====
``req*`` and ``ack*``                       ``clk``      430 ps                 func
``dec*``                                    ``clk``      380 ps                 func
``s_axi_*``                                 ``axi_clk``  950 ps                 func
``axi_phase`` and ``rst_n``                 ``clk``      476 ps                 func
``scan_en``, ``scan_in*``, ``scan_out*``    ``clk``      476 ps                 func
``scan_in*``, ``scan_out*``                 ``clk``      4 ns (40% of 10 ns)    shift
==========================================  ===========  =====================  =====

The scan enable changes only between the two modes, which sign-off times each
with ``scan_en`` held constant.  The layout constraints give a change of
``scan_en`` ten core periods for its setup and hold it at the launching edge.
The chip must therefore change ``scan_en`` within the 476 ps input delay after
a rising edge of ``clk``, keep it stable from then on, and let at least ten
periods of 952 ps (9.52 ns) pass before the next rising edge of ``clk``.  The
100 MHz shift clock gives that when ``scan_en`` changes on a shift edge.  This
rule is a requirement on the chip and is not checked by the block's
testbench.

Floorplan and pins
------------------

The die is 322.056 um by 276.480 um (89,042 um2, the whole run of
``pse_top``), fixed at RTL freeze.  Inside, the four slices sit 2x2 around a
horizontal spine, and the pins are placed by interface.  The pins of each
edge lie in a short band where that edge meets the spine or one of its
channels, so the chip routes to a small window on each side.  The chapter Pin
order gives every group's edge, layer and place, as the floorplan stage placed
them, and the hand-off holds the same order pin by pin.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, and its
LEF blocks every layer over the die.  Chip signals must route around the
block.

Supply and bumps
----------------

The block has one VDD and one VSS net at 0.7 V.  The chip supplies them
through flip-chip bumps on a 40 um square grid for each rail, with the VSS
grid offset from the VDD grid by half a pitch in both directions.  Each bump
lands on the M9 straps of the block with a 16 um pad.  The die holds 56 bumps
of each rail, whose feed points the power stage of the top writes and the
sign-off configuration of the top reads.

==========================================  ==================  ==================================
Figure                                      Value               Run
==========================================  ==================  ==================================
Power on the workload, TT, 0.7 V            606.5 mW            whole run of ``pse_top``
Same, ECO revision                          606.9 mW            whole run of ``pse_top_eco``
Power of one slice on its share             135.3 mW            whole run of ``pse_slice``
Supply current                              867 mA              ECO power above at 0.7 V
Current per bump                            15.5 mA             867 mA over 56 bumps of a rail
Static drop at the top, VDD / VSS           2.18% / 1.64%       whole run of ``pse_top``
Static drop in a slice                      0.27%               whole run of ``pse_slice``
Summed drop, top and slice, VDD / VSS       2.46% / 1.91%       own check ``ir-sum``, ECO
                                                                revision (base 2.45%)
==========================================  ==================  ==================================

The static drop of the block stays within 3% of the supply on each rail,
measured from the bump pads.  The drop in the package and the bumps is outside
that budget and belongs to the chip.  The power and the drop rest on the
typical-only macro models and on activity from a simulation without cell
delays, so they are estimates.

Scan
----

Every flop is on one of 36 chains, which run from ``scan_in[k]`` to
``scan_out[k]``.  Chain 8s+k runs first through chain k of slice s and then
through flops of the top, and chains 32 to 35 hold flops of the top only.
Shift runs at 100 MHz with ``scan_en`` high, and every clock gate is then
open.  A ``scan_out`` bit may carry the inverse of the data shifted in.  The
order of every chain is delivered with the netlist.

==========================================  ==================  ==================
Chains (own check ``scan-shift``)           Base                ECO
==========================================  ==================  ==================
slice, 8 chains                             663 to 664 flops    663 to 673 flops
top, chains 0 to 31 through the slices      736 flops           736 to 745 flops
top, chains 32 to 35 of the top only        733 flops           733 flops
all flops of the block                      26,484              26,568
==========================================  ==================  ==================

The 21 registers that the ECO revision adds to each slice join chains 1 to 4
of the slice and the clock leaves of their neighbours.

Delivered views
---------------

Each revision of each level is delivered as one folder that ``make handoff``
builds from the repository, with a list of its files and their checksums.

=====================  ==============================================================
View                   Content
=====================  ==============================================================
Database               routed OpenROAD database
GDS                    merged layout with the slices and macros
LEF                    abstract with pins and blockages
Liberty                timing model at SS, TT and FF, one file per corner
Netlist                Verilog after routing, with scan, with and without supply
                       connections
SPEF                   extracted parasitics at SS, TT and FF
SDC                    constraints of the modes ``func`` and ``shift``
Pin order              edge, group, layer, order and position of every pin
Scan chains            order and length of every chain
Results                the equivalence result, and sign-off's verdict and figures
=====================  ==============================================================

Revisions
---------

The ECO changes are made on the routed database of the base slice.  Each
change is made and proved on its own, and the ECO revision holds both.  A
revision with one change alone ships in the metal-only form of release 1.4,
on the spare base of release 1.3 (section Single-change revisions); the
all-layer single changes of release 1.0 are built and proved, and are not
shipped.  The LEF, pins, floorplan, bump plan and
constraints of every revision are those of the base, so a chip can take any
revision in the same place.  The netlist, GDS, SPEF and Liberty differ in the
slices only.  Firmware tells the revisions apart by bits 50:49 of the slice
status, and the ECO changes add the loss-saturation flag in bit 48 and the
tie-break (chapter Interface, section ECO revision).

=========================  ==========  =====================================================  ==============================
Revision                   Bits 50:49  Content                                                Shipped as
=========================  ==========  =====================================================  ==============================
Base                       00          the design as frozen                                   ``pse_top``, ``pse_top_spare``
Loss-flag change alone     01          the base with the loss-saturation flag                 ``pse_top_metal_loss_flag``
Tie-break change alone     10          the base with the tie-break                            ``pse_top_metal_tie_break``
ECO                        11          the base with both changes                             ``pse_top_eco``,
                                                                                              ``pse_top_metal``, the grade
                                                                                              and the derivative
=========================  ==========  =====================================================  ==============================

Speed grade 1.15 GHz
--------------------

Release 1.1 adds a speed grade of the ECO revision, ``pse_top_1150`` with four
``pse_slice_1150``, that runs ``clk`` at 1.15 GHz (869 ps).  It is a drop-in
for release 1.0: its die, pin order, pin places, slice places, channels and
bump grid equal release 1.0's (``make grade-1150-outline`` compares the die
and every pin of both levels with release 1.0's and fails on any
difference), its function is the ECO revision's (revision field ``11``), and
its resets, scan chains and port drive follow the sections above.  The
figures below come from the grade's whole runs and own checks in the clean
run of release 1.1 (runs, "Release 1.1 sign-off").

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

``axi_clk`` stays ``clk`` divided by two inside the block, so it runs at
575 MHz (1,738 ps) in the grade.  The chip's AXI master must run at 575 MHz
from the same source as ``clk``, edge-aligned as above, and ``axi_phase``
keeps its meaning.  The master keeps its 950 ps of the AXI period, which
leaves the block 758 ps inside instead of 924 ps.  In scan shift ``clk``
still runs at 100 MHz.

==========================================  ===========  =====================  =====
Ports                                       Clock        Input and output       Mode
                                                         delay
==========================================  ===========  =====================  =====
``req*`` and ``ack*``                       ``clk``      430 ps                 func
``dec*``                                    ``clk``      380 ps                 func
``s_axi_*``                                 ``axi_clk``  950 ps (of 1,738 ps)   func
``axi_phase`` and ``rst_n``                 ``clk``      434.5 ps               func
``scan_en``, ``scan_in*``, ``scan_out*``    ``clk``      434.5 ps               func
``scan_in*``, ``scan_out*``                 ``clk``      4 ns (40% of 10 ns)    shift
==========================================  ===========  =====================  =====

The chip keeps its side of every lane and AXI path.  The block's side is
83 ps shorter on the ``clk`` ports and 166 ps shorter on the AXI ports, and
the whole run of ``pse_top_1150`` meets every budget (worst setup slack
+42.7 ps at SS, on the slices' scan inputs).  The rule on ``scan_en`` holds
with ten periods of 869 ps (8.69 ns).

The grade's clock figures are counted as above, flat through the four grade
slices (own check ``clock-tree-1150``).  Function and shift mode give the
same figures.

===========================================  ======================  ======================
Sinks                                        SS min / max / skew     FF min / max / skew
===========================================  ======================  ======================
all 26,720 sinks of the block                291 / 359 / 68 ps       176 / 222 / 46 ps
top's own 5,260 sinks                        322 / 359 / 37 ps       191 / 216 / 25 ps
152 macro clock pins                         300 / 358 / 58 ps       182 / 222 / 39 ps
each slice copy, 5,365 sinks                 291 / 349 / 54 ps       176 / 222 / 40 ps
``axi_clk`` from its gate, 129 sinks         33 / 36 / 4 ps          19 / 21 / 3 ps
===========================================  ======================  ======================

The clock reaches the ``clk`` pins of the four slices 136.2 to 145.9 ps after
the port at SS and 83.4 to 92.4 ps at FF, and inside a slice the tree adds
160 to 211 ps at SS.  The mean arrival at the registers, from which the port
budgets count, is 312.9 ps at SS and 191.2 ps at FF (own check
``flat-timing`` on the grade), and sign-off's clock latency of the top is
340 ps (whole run of ``pse_top_1150``), against 381 ps in release 1.0.

Power and supply of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==================  ==================================
Figure                                      Value               Run
==========================================  ==================  ==================================
Power on the workload, TT, 0.7 V            664.6 mW            whole run of ``pse_top_1150``
Power of one slice on its share             148.3 mW            whole run of ``pse_slice_1150``
Supply current                              949 mA              power above at 0.7 V
Current per bump                            17.0 mA             949 mA over 56 bumps of a rail
Static drop at the top, VDD / VSS           2.39% / 1.99%       whole run of ``pse_top_1150``
Static drop in a slice                      0.30%               whole run of ``pse_slice_1150``
Summed drop, top and slice, VDD / VSS       2.69% / 2.28%       own check ``ir-sum`` on the grade
==========================================  ==================  ==================================

The grade takes 9.5% more power than the ECO revision of release 1.0
(606.9 mW), close to the ratio of the clocks, and 1.5 mA more a bump.  Its
drop stays within the 2.6% share of the top and the 0.4% of the slice that
the specification gives the grade, and their sum within 3% of the supply on
each rail, so the grade keeps release 1.0's supply grid and bump grid.  The
same reservations hold: the power and the drop rest on the macros'
typical-only views and on activity without cell delays, so they are
estimates.

Derivative at 8 paths
---------------------

Release 1.2 adds ``pse_top_p8`` with four ``pse_slice_p8``, the ECO
revision's function (revision field ``11``) at ``PATHS`` = 8 for fabrics
with at most 8 paths per connection.  It has outlines and pins of its own and
is not a drop-in for releases 1.0 and 1.1.  Its ports, words, clocks, resets,
scan chains, port budgets and port drive are those of the sections above,
at 952 ps; the chapter Interface, section Derivative at 8 paths, gives what
firmware sees differently.  The figures below come from the derivative's
whole runs and own checks (runs, "Release 1.2 sign-off").

Outline and pins
~~~~~~~~~~~~~~~~

=============================  ======================  ======================
Figure                         Slice                   Top
=============================  ======================  ======================
Die                            123.768 um x 82.620 um  266.760 um x 232.200 um
Die area                       10,226 um2              61,942 um2
Signal pins                    489, north edge, M5     659: 331 west, 132 east,
                                                       123 north, 73 south
Highest signal layer           M6                      M7
Supply pins or bumps           M7 straps               42 VDD and 30 VSS bumps
                                                       on a 40 um grid
=============================  ======================  ======================

The pins of both levels keep release 1.0's sides and its order along every
edge, so the neighbouring blocks see the same sequence of ports; only their
places differ (``make p8-pin-order``, which fails on a pin out of order, on
another edge or absent without leave).  The slice has no
``cong_level[127:64]``.  The chapter Pin order gives the derivative's pin
tables.

Clocks
~~~~~~

``axi_clk`` is ``clk`` divided by two at 1,904 ps, as in release 1.0, and the
chip's AXI master follows the rules above.  The clock figures are counted
flat through the four derivative slices (own check ``clock-tree-p8``).
Function and shift mode give the same figures.

===========================================  ======================  ======================
Sinks                                        SS min / max / skew     FF min / max / skew
===========================================  ======================  ======================
all 22,088 sinks of the block                262 / 303 / 41 ps       154 / 183 / 28 ps
top's own 5,076 sinks                        268 / 303 / 36 ps       154 / 180 / 26 ps
88 macro clock pins                          276 / 303 / 27 ps       163 / 183 / 19 ps
each slice copy, 4,253 sinks                 262 / 295 / 32 ps       156 / 183 / 25 ps
``axi_clk`` from its gate, 129 sinks         32 / 36 / 4 ps          19 / 22 / 3 ps
===========================================  ======================  ======================

The clock reaches the ``clk`` pins of the slices 130.4 to 135.9 ps after the
port at SS and 79.5 to 83.4 ps at FF.  The mean arrival at the registers,
from which the port budgets count, is 275.9 ps at SS and 168.0 ps at FF (own
check ``flat-timing`` on the derivative), and sign-off's clock latency of the
top is 296 ps (whole run of ``pse_top_p8``), against 381 ps in release 1.0.

Power and supply
~~~~~~~~~~~~~~~~

==========================================  ==================  ==================================
Figure                                      Value               Run
==========================================  ==================  ==================================
Power on the workload, TT, 0.7 V            362.1 mW            whole run of ``pse_top_p8``
Power of one slice on its share             74.3 mW             whole run of ``pse_slice_p8``
Supply current                              517 mA              power above at 0.7 V
Current per bump, VDD / VSS                 12.3 / 17.2 mA      517 mA over 42 and 30 bumps
Static drop at the top, VDD / VSS           2.31% / 1.86%       whole run of ``pse_top_p8``
Static drop in a slice, VDD / VSS           0.27% / 0.27%       whole run of ``pse_slice_p8``
Summed drop, top and slice, VDD / VSS       2.58% / 2.13%       own check ``ir-sum`` on the derivative
==========================================  ==================  ==================================

The smaller die holds 42 VDD and 30 VSS bumps on release 1.0's grid, so a
VSS bump carries 17.2 mA against 15.5 mA in release 1.0, while a VDD bump
carries less.  Both drops stay within the 2.5% share of the top and the 0.5%
of the slice, and their sums within 3% of the supply.  The power and the drop
rest on the macros' typical-only views and on activity without cell delays,
so they are estimates.

Spare base and metal revision
-----------------------------

Release 1.3 adds the base revision laid out again with spare cells,
``pse_top_spare`` with four ``pse_slice_spare``, and the ECO revision made on
it by metal and vias alone, ``pse_top_metal`` with four ``pse_slice_metal``
(chapter Specification, section Spare cells and a metal-only ECO revision).
Both keep release 1.0's die, pin order, pin places, slice places, channels,
bump grid, clocks, resets, port budgets and port drive, so either drops into
the place of release 1.0's block, and firmware tells them apart by the
revision field as in the section Revisions (``00`` and ``11``).  The figures
below come from the whole runs and own checks of the clean run of release
1.3 (runs, "Release 1.3 sign-off").

Shared masks
~~~~~~~~~~~~

The two revisions share every mask below M1: wells, fins, gates, gate cuts,
active, implants, the local interconnect (LIG, LISD) and V0.  They differ on
M1 to M6 and the vias between them in the slices only; the top's own cells
and wires are the same database in both.  The metal-only stage adds, moves,
resizes and removes no cell and keeps the fill, connects 18 spare cells of
each slice (17 gates and one scan flop) and routes 69 nets again.  The
project's XOR of the layers below M1 of the two revisions' GDS finds
0.000 um2 of difference over 12 layers of the slice and 13 of the top
(``make base-layers-slice base-layers-top``); the same comparison on a copy
with one cell moved by four sites finds 0.179 um2 on 12 layers.  Sign-off's
``frozen`` check of the metal slice holds the base layers, ports, pins, pin
order, outline and clock tree against the spare base with no change.

A chip that takes the spare base can thus become the ECO revision by a new
set of metal and via masks alone.  The metal revision's new register is the
spare flop ``spare_flag_1_2`` of each slice, which holds the loss flag
(``u_status.loss_saturated`` of the RTL); it stays on chain 4 of its slice
(chains 4, 12, 20 and 28 of the top) and on its own clock leaf.  The scan
chain order names it by its spare name, and the metal revision's hand-off
folders hold a list of the used spare flops with their chain, clock leaf and
the RTL register that each holds (``*_spare_flops.txt``).

Clocks
~~~~~~

The clock figures are counted as in the section Clocks, flat through the four
slices (own checks ``clock-tree-spare`` and ``clock-tree-metal``).  Function
and shift mode give the same figures, and the metal revision differs from
the spare base by at most 0.1 ps in each figure.

===========================================  ======================  ======================
Sinks                                        SS min / max / skew     FF min / max / skew
===========================================  ======================  ======================
all 26,872 sinks of the block                300 / 355 / 55 ps       180 / 221 / 41 ps
top's own 5,280 sinks                        314 / 354 / 41 ps       187 / 217 / 30 ps
152 macro clock pins                         312 / 355 / 43 ps       187 / 221 / 34 ps
each slice copy, 5,398 sinks                 300 / 355 / 49 ps       180 / 221 / 35 ps
``axi_clk`` from its gate, 129 sinks         32 / 36 / 4 ps          19 / 22 / 3 ps
===========================================  ======================  ======================

The 34 spare flops of each slice and the inert logic's 20 mark registers are
sinks of the tree, so each slice has 54 sinks more than release 1.0's, and
the top's 20 spare flops give it 20 more.  The clock reaches the ``clk``
pins of the slices 136.2 to 146.5 ps after the port at SS and 83.3 to
91.7 ps at FF, and inside a slice
the tree adds 170 to 215 ps at SS.  The mean arrival at the registers, from
which the port budgets count, is 320.3 ps at SS and 194.9 ps at FF (own check
``flat-timing`` on the spare base), and sign-off's clock latency of the top
is 344 ps in both revisions, against 381 ps in release 1.0.

Power and supply
~~~~~~~~~~~~~~~~

==========================================  ==================  ==================================
Figure                                      Value               Run
==========================================  ==================  ==================================
Power on the workload, TT, 0.7 V            606.9 mW            whole runs of ``pse_top_spare``
                                                                and ``pse_top_metal``
Power of one slice on its share             135.4 mW            whole runs of ``pse_slice_spare``
                                                                and ``pse_slice_metal``
Supply current                              867 mA              power above at 0.7 V
Current per bump                            15.5 mA             867 mA over 56 bumps of a rail
Static drop at the top, VDD / VSS           2.18% / 1.64%       whole runs of both tops
Static drop in a slice, VDD / VSS           0.28% / 0.38%       whole runs of both slices
Summed drop, top and slice, VDD / VSS       2.46% / 2.02%       own check ``ir-sum`` on both
                                                                revisions
==========================================  ==================  ==================================

The spare cells draw leakage only, with their inputs tied, and the two
revisions take the power of release 1.0's ECO revision within 0.1 mW.  The
slice's VSS drop rises from 0.27% to 0.38%, at the macro clock buffers, and
stays within the 0.5% share of the slice.  Both sums stay within 3% of the
supply on each rail, so release 1.3 keeps release 1.0's grid and bumps.  The
power and the drop rest on the macros' typical-only views and on activity
without cell delays, so they are estimates.

Single-change revisions
-----------------------

Release 1.4 adds each late change alone as a revision of its own, made on
release 1.3's spare base by metal and vias alone: ``pse_top_metal_loss_flag``
with four ``pse_slice_metal_loss_flag`` (revision field ``01``) and
``pse_top_metal_tie_break`` with four ``pse_slice_metal_tie_break`` (``10``).
A single-change revision ships in this form, and the all-layer single changes
of release 1.0 are built and proved but not shipped (section Revisions).
Both keep every mask below M1 of the spare base, so the spare base, the two
single-change revisions and the ECO revision of release 1.3 differ in metal
and via layers only, and each drops into release 1.0's place.  Die, pins,
slice places, channels, bumps, clocks, resets, port budgets and port drive
are release 1.3's, and the clock figures of the section Spare base and
metal revision hold for both.  The figures below come from the whole runs
and own checks of release 1.4 (runs, "Release 1.4 sign-off").

=========================================  ============================  ============================
Figure                                     Flag alone (``01``)           Tie-break alone (``10``)
=========================================  ============================  ============================
Spares used in each slice                  17 (16 gates and 1 scan       1 gate
                                           flop)
Registers connected in each slice          none                          20 mark registers
Cells added, moved, resized or removed     0                             0
Nets routed again in each slice            46                            29
Base layers against the spare base         0.000 um2 (slice and top)     0.000 um2 (slice and top)
=========================================  ============================  ============================

Both revisions take the power, drop and clock figures of release 1.3's
revisions within 0.01 mW and 0.1 ps, since the change touches a few dozen
nets in each slice: 135.4 mW a slice and 606.9 mW for the block on the
workload at TT, 0.28% / 0.38% static drop in a slice and 2.18% / 1.64% at the
top on VDD / VSS, and a mean clock arrival at the slice's registers of
180 ps at SS.  Setup and hold at the slice's pins follow the port budgets of
the section Ports and drive, and the sign-off slack at SS and FF is
+41.3 / +11.5 ps (flag alone) and +43.2 / +11.6 ps (tie-break alone) in the
slice, and +67.2 / +13.7 ps at the top of either.

The flag's new register is the spare flop ``spare_flag_1_2`` of each slice,
on chain 4 of its slice (chains 4, 12, 20 and 28 of the top) and on its own
clock leaf, as in release 1.3's metal revision.  The tie-break's new registers
are the 20 mark registers, already on chains 0 to 4 of each slice and on
their own leaves in the spare base.  The scan chain order names each by its
instance, and the hand-off folders carry the stage's lists of used spare
flops (``*_spare_flops.txt``) and connected registers
(``*_connected_registers.txt``) with chain, clock leaf and register of the
RTL, for scan and test.

Clock-gated revision
--------------------

Release 1.5 adds ``pse_top_gated`` with four ``pse_slice_gated``, the ECO
revision's function (revision field ``11``) with register clock gates.  It
keeps release 1.0's dies, pins, pin order, slice places, channels, bumps,
resets, port budgets and port drive, and drops into release 1.0's place on
the chip.  What the chip sees differently is the clock, the scan order and
the power.  The figures below come from the gated revision's whole runs and
own checks (runs, "Release 1.5 sign-off").

Clocks
~~~~~~

The slice's clock now reaches 48 gates, each of which drives a branch of 46
to 273 flops, and the top's reaches 69, besides the AXI divider's gate.  The
tree builder balances the gated branches against the free tree, and the
slice's abstract carries the resulting insertion delay, so the top's tree
reaches the slices' ``clk`` pins earlier than in release 1.0.

===========================================  ======================  ======================
Figure, SS (release 1.0's in parentheses)    Slice                   Top, flat
===========================================  ======================  ======================
Slice ``clk`` pins after the port                                    138.4 to 154.4 ps
                                                                     (164.3 to 168.6 ps)
Registers, min / max                         171.9 / 208.1 ps        306.5 / 372.5 ps
Macro clock pins, min / max                  191.7 / 228.4 ps        326.3 / 378.3 ps
All sinks, skew                              56.5 ps (49.9 ps)       71.8 ps (72.7 ps)
Loop registers, gated against free           33.8 ps                 49.1 ps
Worst slew at a gate output or sink          70.2 ps, limit 80 ps    70.2 ps, limit 80 ps
===========================================  ======================  ======================

The slice figures count from the slice's ``clk`` pin, and the top's from the
``clk`` port through the slices.  The slices' clock pins are 16 ps apart at
the top (release 1.0: 4 ps), and the macro clocks arrive later than the
registers' in both levels, so the slice's whole-level skew is above release
1.0's while the loop's registers stay within it; at the top the whole-level
skew is within release 1.0's.  The worst slew is at a column macro's read
clock, and the worst at a gate output is 54.3 ps.  ``axi_clk`` keeps its
divider gate and release 1.0's figures.  Function and shift mode give the
same figures.

Scan
~~~~

Every gate's test enable is ``scan_en``, so shift opens every gate and clocks
every flop.  The chains keep release 1.0's count and structure: 8 chains of 666
or 667 flops in each slice, and 36 of 738 at the top, chain 8s+k running
first through chain k of slice s (own check ``scan-shift`` on the gated
revision).  The order differs from release 1.0's, since each
chain takes the flops of one gate one after another, and the hand-off
folders carry the order of each level.  A capture cycle with ``scan_en`` low
clocks a gated flop only where its gate's enable is high, as in function.

Power
~~~~~

The gates cut the logic power, a level's power less its macros' (the top's
also less its slices'), on the locked workload at TT.  The figures are
sign-off's, with activity from a run without cell delays and the macros'
typical-only views, so they are estimates.

==========================================  ==================  ==================
Figure                                      Slice               Top
==========================================  ==================  ==================
Logic power, ECO revision                   11.66 mW            10.86 mW
Logic power, gated revision                 6.51 mW             5.02 mW
Clock / sequential / combinational          2.55 / 3.40 /       1.96 / 2.51 /
                                            0.56 mW             0.55 mW
Total on the workload                       130.30 mW           580.46 mW
==========================================  ==================  ==================

The workload run spends most of its cycles setting up the table over AXI4-Lite,
so each group's gate is open in a small share of the run's cycles (chapter
Specification, section Gated groups).  In sustained traffic a slice's stage C
and tree gates open in half the cycles, and its update registers in every
cycle, so the saving at full load is smaller than on the workload run.

