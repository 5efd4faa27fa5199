Integration notes
=================

Orpharion-PSE is delivered as one hard block, ``pse_top``, which contains its
four slices and all 76 macros.  It is built in ASAP7, has one supply domain
and two synchronous clocks, and is fed through flip-chip bumps over its own
area.  This chapter lists what the chip must provide and what it must know to
place the block.  The behaviour at the ports is given in the chapter
Interface, and the budgets and sizes are derived in the chapter
Specification.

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
pin of the block, taking the insertion delay of the block from its Liberty
view.  The AXI ports are then timed against ``axi_clk`` with the budgets of the
specification.  In scan shift ``clk`` runs at 100 MHz, the divider gate is
open, and ``axi_phase`` is ignored.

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

The block is timed with the input and output delays, the driver and the
load that the chapter Specification gives in its section Port budgets.  The
chip logic on the far side of each port may use at most the delay given for
that port, in both directions, and a heavier load or a weaker driver must be
buffered on the chip side.  The lane registers of the block sit at its pins.
A ready output never depends on valid in the same cycle, so the chip may drive
valid from ready without forming a combinational loop.

Floorplan and pins
------------------

The die is about 415 um by 330 um.  This figure is an estimate, and the
outline is fixed from the placed cell area at RTL freeze.  Inside, the four
slices sit 2x2 around a horizontal spine, and the pins are placed by
interface as below.

=======  ==========================================================  =========
Edge     Ports                                                        Layer
=======  ==========================================================  =========
west     ``req0_*``, ``req1_*``, ``ack0_*``, ``ack1_*``, ``clk``,       M4
         ``axi_phase``, ``rst_n``
east     ``dec0_*``, ``dec1_*``                                       M4
north    ``s_axi_*``                                                  M5
south    ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``           M5
=======  ==========================================================  =========

The pins of each edge lie in a short band where that edge meets the spine or
one of its channels, so the chip routes to a small window on each side.  The
block uses M1 to M7 for signals and M8 and M9 for its supply mesh, and its
LEF blocks every layer over the die.  Chip signals must route around the
block.

Supply and bumps
----------------

The block has one VDD and one VSS net.  The chip supplies them through
flip-chip bumps on a 40 um square grid for each rail, with the VSS grid offset
from the VDD grid by half a pitch in both directions.  Each bump lands on the
M9 straps of the block with a 16 um pad.  On the estimated die there are 80
bumps of each rail.  The grid origin is fixed with the die outline.

The static drop of the block stays within 3% of the supply on each rail,
measured from the bump pads.  The drop in the package and the bumps is outside
that budget and belongs to the chip.  The estimated power is 295 mW, about
5.9 mA per bump at 0.63 V.  That figure and the drop rest on the typical-only
macro model and on estimated activity, and are estimates until the drop
analysis runs on the routed block.

Scan
----

Every flop is on one of 36 chains, which run from ``scan_in[k]`` to
``scan_out[k]`` and are balanced to within 10% of their length.  Chain 8s+k
runs through chain k of slice s, and chains 32 to 35 hold flops of the top
only.  Shift runs at 100 MHz with ``scan_en`` high, and every clock gate is
then open.  A ``scan_out`` bit may carry the inverse of the data shifted in.
The order and length of every chain are delivered with the netlist.

Delivered views
---------------

Each revision is delivered as the following views, all built from the
repository by its own flow.

=====================  ==============================================================
View                   Content
=====================  ==============================================================
GDS                    merged layout of ``pse_top`` with the slices and macros
LEF                    abstract of ``pse_top`` with pins and blockages
Liberty                timing model of ``pse_top`` at SS, TT and FF, one file per
                       corner
Netlist                Verilog of ``pse_top`` and ``pse_slice`` after routing, with
                       scan
SPEF                   extracted parasitics of both levels, at the slow and the fast
                       corner
SDC                    constraints of ``pse_top`` for the modes ``func`` and
                       ``shift``
=====================  ==============================================================

The equivalence and sign-off results of both levels are delivered with the
views.  The macros have a typical timing view only, so every Liberty figure
that involves a macro path is an estimate.

Revisions
---------

=========  ==================================================================
Revision   Content
=========  ==================================================================
Base       the design as frozen, for the first customer
ECO        the base with the tie-break change and the mark flag, for the next
           customer
=========  ==================================================================

The ECO revision is made on the routed database of the base.  Its LEF, pins,
floorplan, bump plan and constraints are those of the base, so a chip can take
either revision in the same place.  Its netlist, GDS, SPEF and Liberty differ
in the slices only.  The chapter Specification, section Later changes, gives
what changes.
