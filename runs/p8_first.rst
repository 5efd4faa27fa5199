Derivative at 8 paths: trial, outline and first layouts
=======================================================

The derivative builds the ECO revision (both changes, revision field ``11``)
with ``PATHS`` = 8 from synthesis at 952 ps, in outlines of its own.  The
synthesis, floorplan and first layouts of both levels come from the files of
commit 86715be; the top was laid out again with release 1.0's order of its
AXI4-Lite and scan pins from commit 7ad9d5e.  Both levels were built with
``make slice-p8-views top-p8-views THREADS=4``.

Synthesis against the plan
--------------------------

The plan expected the slice to lose about 40% of its cells at 8 paths.  It
loses 27%, because only the columns, their cost units and the congestion
input halve, while the issue logic, the update and decision queue and the
configuration path are built once per slice whatever the number of paths.
The top loses less than 5%: only half of the congestion averages go, and the
lanes, queues, RTT conversion, merge and register file stay.

.. list-table:: Synthesis at 952 ps, LVT only
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (ECO)
     - Derivative
     - Change
   * - slice cells (sign-off's count)
     - 20,750
     - 15,154
     - -27.0%
   * - slice registers
     - 5,310
     - 4,235
     - -20.2%
   * - slice standard-cell area
     - 2,998 um2
     - 2,268 um2
     - -24.4%
   * - top cells (sign-off's count)
     - 22,251
     - 21,244
     - -4.5%
   * - top registers
     - 5,244
     - 5,060
     - -3.5%

The slice's registers by unit show where the cells go: the table's read
registers fall from 1,088 to 576, the cost units from 976 to 496 and the
congestion input from 128 to 64, while the update (1,523) and the issue
logic (1,293) keep their size.  The release 1.0 column of the register
counts is the base revision's synthesis, which has the same per-path
registers.

The tree keeps its four leaf nodes in the RTL.  At 8 paths leaves 2 and 3
see only constant inputs, so their 132 registers hold zero.  Synthesis keeps
them, because the register policy keeps every register for the
register-by-register checks.  They are about 1% of the slice's cells, and
they are listed as an open item rather than removed by a change to the tree.

Slice outline
-------------

The floorplan stage derives the outline as in release 1.0, from the
synthesized cell area with scan flops and the growth that release 1.0
measured, with the die instead of the core at 1.5 to 1.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 30 44 26

   * - Figure
     - Derivation
     - Value
   * - macro area
     - 9 x 8.36 um x 33.6 um
     - 2,528 um2
   * - cell area with scan flops
     - synthesis, flops swapped for scan flops
     - 2,628 um2
   * - core area
     - (2,528 + 1.20 x 2,628) / 0.59
     - 9,606 um2
   * - core
     - die 1.5 to 1 with release 1.0's margins, on the site and track step
     - 122.688 um x 78.300 um
   * - die
     - core and margins of 0.54 um and 2.16 um
     - 123.768 um x 82.620 um
   * - macro row
     - 9 macros in 9 places, no stack
     - 4.968 um of channel for each pin edge

The row fits the core without stacks, so the spare width goes into the pin
channels: 4.97 um for each macro edge, against 2.27 um in release 1.0.  The
grown cell area came out at 3,072 um2 in the routed slice, a growth of 1.17
against release 1.0's 1.20, and the routed utilization is 58.3%, within the
target of 58%.  The plan's estimate of about 118 um x 75 um assumed 2,600
um2 of cells in the final layout, about 470 um2 less than was measured.

The slice's pin groups keep release 1.0's order from west to east.  Their
shares of the edge follow the pin counts, since the congestion group has 64
pins instead of 128: the configuration group takes 40% of the edge, at a
pitch of 0.236 um.

Top outline
-----------

The top's floorplan takes the slice's abstract and keeps release 1.0's
arrangement, orientations, channels, edge strips and 45 um spine.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 30 44 26

   * - Figure
     - Derivation
     - Value
   * - die
     - two slices, the channel and edge strips wide, two slices and the spine high
     - 266.760 um x 232.200 um
   * - channel
     - plain, between slices 0 and 2 and 1 and 3
     - 7.992 um
   * - spine
     - 45 um on the row step
     - 45.360 um
   * - spine rows
     - rows between the slices, less the queue macros and halos
     - 8,491 um2
   * - density of the spine rows, placement / final
     - 3,873 um2 / 4,759 um2 of cells
     - 45.6% / 56.0%

The spine stays at 45 um, because the routed density of its rows (56.0%)
remains below the 60% at which the plan lets it grow.  Release 1.0's spine
rows were 36.5% full at placement and 44.0% in the routed top.  The top has
42 VDD bumps and 30 VSS bumps on release 1.0's 40 um grid, against 56 of
each in release 1.0.

First layouts
-------------

.. list-table:: Layout flow figures
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level, stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Cell area
     - Utilization
     - Router violations
   * - slice, place
     - +71.0 ps
     - -13.0 ps
     - 17,609
     - 2,870 um2
     - 56.2%
     -
   * - slice, cts
     - +2.0 ps
     - +12.0 ps
     - 19,453
     - 3,044 um2
     - 58.0%
     -
   * - slice, final
     - +43.0 ps
     - +6.1 ps
     - 19,888
     - 3,072 um2
     - 58.3%
     - 0
   * - top, place
     - +58.6 ps
     - -18.3 ps
     - 25,420
     - 3,873 um2
     -
     -
   * - top, final
     - +38.9 ps
     - +3.9 ps
     - 35,352
     - 4,759 um2
     -
     - 0

The flow's hold figures carry its 6 ps of extra hold uncertainty.  The slice
reads its stage C ends 2 ps above zero after the clock tree, before the
repair at global routing, and 54.6 ps above zero in the final layout.  Stage
T keeps +61.5 ps and stage W +74.9 ps, since the tree has two live leaves.
Global routing of the slice ended with 220 gcell edges over the adjusted
capacity, all with free tracks, as in release 1.0, and the detailed router
left no violation.

Sign-off's checks on the first layouts, without the bench
---------------------------------------------------------

Before the bench at 8 paths was ready, both first layouts were run through
every sign-off check that needs no bench run (``signoff run ... --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,...`` into
folders of their own).  All 19 checks passed at each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top (pins of commit 86715be)
   * - setup slack, SS
     - +55.3 ps
     - +39.8 ps
   * - hold slack, FF
     - +11.2 ps
     - +13.3 ps
   * - unread inputs, all listed
     - 23
     - 96
   * - die area
     - 10,226 um2
     - 61,942 um2

The slice's structure check lists the same 23 unread inputs as release 1.0
and no congestion input, so all 64 bits of ``cong_level`` are read (finding
D2).  The top's figures are of the layout before its AXI4-Lite and scan pins
took release 1.0's order; the whole runs give those of the final layouts.

Rows at the core's foot, fences and tree
----------------------------------------

The utilization check of the own checks read the first slice's DEF at 105%
of a core only 43.5 um deep.  A DEF gives the core as the outline of its
rows, and the first slice had no row below the top of the macro row.  The
taps' halo beside each macro was sized as stacks of two times the channel of
one edge, 9.94 um, which in release 1.0 covers half of the widest channel.
Without stacks the widest channel holds two edges of single macros, and the
halo swallowed the strip of rows at the east edge that keeps the core's
outline.  The halo now covers half of the widest channel, one edge a side
when the row has no stacks, which leaves release 1.0's halo as it was
(commit 056a7f3).

With those rows in place, the tree's bins read 72.5% at placement against
the limit of 70%, and the worst bin of the slice 95.9%, at the pin edge.
Widening the tree's region over five places made it worse (91.0%, and
+12.5 ps of setup at placement), because
the fences of 20 um and the tree of 20 um reached within 3.7 um of the pin
edge, where the issue logic and the port buffers sit.  The core is 22 um
less deep than release 1.0's, so the cost units' fences are now 16 um high,
which keeps release 1.0's area per fence over the wider pin channels, and the
tree's region 12 um, for two live leaves instead of four.

.. list-table:: Slice at placement
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First layout
     - Rows at the foot
     - Lower fences and tree
   * - setup slack, ideal clocks
     - +71.0 ps
     - +65.4 ps
     - +69.3 ps
   * - worst bin of the slice
     - 99.2%
     - 95.9%
     - 74.9%
   * - worst bin with tree registers
     - 65.2%
     - 72.5%
     - 63.2%
   * - utilization of the core
     - 56.2%
     - 56.2%
     - 56.0%

The routed slice then ends at +39.3 ps of setup (stage C +39.3, T +54.0, W
+67.8 ps in the flow's figures), +6.5 ps of hold, 19,654 cells and 58.3%
utilization, with no router violation, and every floorplan and scan target
passes (``make slice-p8-check``).  The top, laid out again on this slice,
ends at +57.6 ps and +3.7 ps with 35,039 cells.

The derivative's patch at 16 paths
----------------------------------

``make p8-at-16-equiv`` synthesizes the derivative's RTL at
``PSE_PATHS`` = 16 and proves each level's netlist equal to the ECO
revision's RTL, so that the patch would leave releases 1.0 and 1.1 unchanged.
Both levels are equivalent (exit 0).  The same job on a copy of the slice's
netlist with one AND gate turned into an OR gate ends NOT-EQUIVALENT (exit 1).
