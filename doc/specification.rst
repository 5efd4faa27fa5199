Specification
=============

Orpharion-PSE is the path selector of an 800 Gb/s SmartNIC for AI clusters.
It spreads the packets of up to 512 connections over up to 16 fabric paths
each.  For every packet request it returns a decision that names the cheapest
eligible path, and for every acknowledgment it updates the state of the
acknowledged path and the rate of the connection.  The block is built in ASAP7
for a core clock of 1.05 GHz, as four identical slices placed around a top
level.

Function
--------

Requests and acknowledgments arrive on two lanes each, and decisions leave on
two lanes.  A hash of the 9-bit connection ID selects one of the four slices
and a 7-bit local index within it.  For each of its 128 connections a slice
keeps one 64-bit entry per path, each path in a column macro of its own, and
one rate entry in a further macro.

For a request the slice reads all path entries of the connection in one
cycle, scores every eligible path from its smoothed RTT, outstanding bytes,
mark history and congestion level, and picks the path of least cost.  The
packet length is added to the outstanding bytes of the winner, which are
written back.  For an acknowledgment the slice updates the smoothed RTT,
outstanding bytes and mark history of one path and the rate entry of the
connection.  The top converts the echoed timestamp into an RTT sample before
the acknowledgment is queued, keeps a congestion average for each path over
all acknowledgments, and merges the decisions of the four slices onto the two
lanes.  Firmware reaches the tables and the global registers over AXI4-Lite.
The chapter Interface gives the exact rules, and the chapter Slice partition
gives the boundary and pipeline of the slice.

Each slice applies one operation per cycle.  When the two requests and the two
acknowledgments of every cycle go to four different slices, the block sustains
two decisions and two acknowledgments per cycle, which is 2.1008 per ns each
at the 952 ps period.  Against the target of 2.1 per ns this leaves almost no
headroom, because the block may lose at most one issue slot in about 2,500 in
steady state.  A table access takes one issue slot of its slice, so the rates
hold without table accesses (chapter Interface, section Throughput and
latency).

Levels and units
----------------

=====  =============  ============================  ================  ================  ===============================
Level  Module         Instances                     Cells, planned    Cells, measured   Macros
=====  =============  ============================  ================  ================  ===============================
Slice  ``pse_slice``  ``u_slice0`` to ``u_slice3``  65,000 each       20,200 / 27,400   17 ``fakeregfile_128x64`` each
Top    ``pse_top``    one                           25,000 own        22,300 / 35,500   8 ``fakeregfile_64x64``
=====  =============  ============================  ================  ================  ===============================

Measured cells are given at synthesis and in the routed layout, with scan,
clock tree, repair and hold buffers (runs "Release 1.0 sign-off").  The plan
estimated about 285,000 cells in all; the design as built has about 145,000
routed cells and 76 macros, with ``PATHS`` at its largest value.  The plan's
estimate was high, and no logic is added to reach it.  The
slice is hardened once, and its abstract is placed four times in the top.  The
parameter ``PATHS`` sets the number of path columns per slice.  It is 16 in
releases 1.0 and 1.1 and may be set from 8 to 16.  A slice has ``PATHS`` + 1
macros, so at 8 it keeps 9 macros.  The derivative of release 1.2 is built at
8 (section Derivative at 8 paths).

.. table:: Units of the top

   ==================  ===========================================================
   Unit                Function
   ==================  ===========================================================
   ``pse_clock_div``   clock gate that passes every second ``clk`` pulse as
                       ``axi_clk``, enabled by ``axi_phase`` after one register,
                       and open while ``scan_en`` is high
   ``pse_reset``       reset pipelines of both domains, with a local copy at each
                       unit
   ``pse_ingress``     lane registers, hash, and a four-entry staging buffer per
                       queue, which takes both lanes in one cycle and writes its
                       queue once per cycle
   ``pse_rtt``         RTT sample on both acknowledgment lanes, which shrinks the
                       word from 96 to 64 bits
   ``pse_queue``       64-entry FIFO on ``fakeregfile_64x64`` behind the wrapper
                       ``pse_regfile_64x64``, one per slice for requests and one
                       for acknowledgments
   ``pse_congestion``  congestion average of each path over both acknowledgment
                       lanes, and its copy for the slices
   ``pse_merge``       decision buffer for each slice, timestamp, and the merge
                       that gives each free lane a waiting decision of any slice
   ``pse_regs``        AXI4-Lite slave, global registers and counters, and the
                       configuration bridge into the slices
   ==================  ===========================================================

.. table:: Units of the slice

   =================  =======  ====================================================
   Unit               Stage    Function
   =================  =======  ====================================================
   ``pse_issue``      I        input buffers, scoreboard, credit checks and
                               arbitration
   ``pse_table``      R        the 17 macros behind the wrapper
                               ``pse_regfile_128x64``, with the read registers
                               beside them
   ``pse_cost``       C        one per column, with bypass, eligibility, cost and
                               byte sum
   ``pse_tree``       T and W  leaf nodes in T, root node and winner selection in W
   ``pse_update``     W        decision word, acknowledgment update, masked
                               configuration write, write-back and write pipeline
   ``pse_slice_cfg``  W        slice status register and its counters
   =================  =======  ====================================================

Slice pipeline
--------------

An operation passes five stages (I, R, C, T and W), whose work is listed in
the chapter Slice partition.  Three choices let the decision fit the clock.

The cost uses adders and shifters only.  The outstanding bytes are shifted
right by the rate exponent of the connection instead of being scaled by a
multiplier, and the mark and congestion terms are small shifted counts.

The compare tree is built from 4-input nodes.  A serial tree of four 2-input
compare-select levels on a 16-bit cost takes about 1.1 to 1.6 ns at SS.  That
is more than one stage, and it cannot be split because the same-connection
loop has no spare cycle.  A 4-input node compares all six pairs of its inputs
at once and selects with a one-hot multiplexer, so it costs about one compare
level and the select.  The four leaf nodes fill stage T, and the root node
with the winner selection fills stage W.

The new byte count of each column (its bytes plus the packet length,
saturated) is computed in stage C beside its cost.  After the root node the
update is therefore a selection among 16 precomputed values and not an
addition.

Same-connection loop
~~~~~~~~~~~~~~~~~~~~

Decisions of one connection may issue every third cycle, and each must see
the outstanding bytes left by the earlier ones.  The scoreboard in stage I
holds a head whose connection issued in either of the two previous cycles,
and stage I issues another allowed head instead, so a held head costs no slot
while other work waits.  The loop from the leaf nodes (T) through the root
and update (W) into the cost of the next operation (C) is three cycles.

.. table:: Operation k and a same-connection operation k+3

   =====  ==================================  ============================================
   Cycle  Operation k                         Operation k+3
   =====  ==================================  ============================================
   t      I
   t+1    R
   t+2    C
   t+3    T                                   I, read address taken by the macros at the
                                              end of the cycle
   t+4    W, result held in the write         R, old word
          register at the end of the cycle
   t+5    write taken by the macros at the    C, entry taken from the bypass register
          end of the cycle
   =====  ==================================  ============================================

The write register that ends stage W drives the macros in the following
cycle, so an operation that issues three, four or five cycles after
operation k reads a word that does not yet hold its write.  Because the
scoreboard keeps two operations on one connection at least three cycles
apart, at most one pending write can match, and one bypass register, which
holds the last write with its bit mask, covers all three cases.  Writes are
masked: a decision writes only the winner's bytes, and a configuration write
only the bits of its mask, so the bits that a write leaves alone may be read
from the macro even at the edge of the write.  The column macros share one
write bus, because one column is written per cycle.  The rate macro has a
write bus and a bypass entry of its own, because an acknowledgment writes a
column and the rate entry in the same cycle.

A six-entry decision queue at the slice output sends decisions against the
merge's credits.  Stage I checks only that the queue has room, so the
pipeline stays out of the credit loop, whose round trip of six cycles the
queue covers.

Latency
-------

A request must reach its decision lane within 17 cycles without contention,
which is the budget of the transmit pipeline.  The path as built has 12
cycles, counted from the cycle in which the request is accepted; the
testbench run latency measures 12 (figure ``idle_latency_cycles``).

=========  ==============================================================
Cycle      Place
=========  ==============================================================
1          lane register, hash and steering
2          staging buffer, which passes the word on when its queue is empty
3          queue output register toward the slice
4 to 10    slice, port to port: input register, stages I, R, C, T and W,
           output register
11         merge input register
12         lane output register
=========  ==============================================================

The five spare cycles are kept for repeater registers on the longest spine
wires and for any boundary register that the layout adds.

Clocks
------

===========  ==================================  ================  =================
Clock        Source                              Period in func    Period in shift
===========  ==================================  ================  =================
``clk``      port ``clk``                        952 ps            10 ns
``axi_clk``  clock gate in ``pse_clock_div``     1,904 ps          equal to ``clk``
===========  ==================================  ================  =================

Both clocks have an uncertainty of 30 ps for setup and 8 ps for hold, and
every path is timed with 5% OCV.  Timing is signed off in both modes at the
SS corner (0.63 V, 100 C) and at the FF corner.  At SS the period leaves about
760 ps of logic and wire per stage:

.. table:: Stage budget at SS

   ==================================================  ==========
   Item                                                ps
   ==================================================  ==========
   Period                                              952
   Setup uncertainty                                   30
   Scan flop clock-to-output, worst of 77 to 94        94
   Scan flop setup                                     about 25
   OCV on the data path and the unshared clock path    about 40
   Left for logic and wire                             about 760
   ==================================================  ==========

``axi_clk`` is a generated clock on the output of the clock gate, with edges
1, 2 and 5 of ``clk``.  The gate is enabled by ``axi_phase`` after one
register, which has no reset, so that ``rst_n`` never stops ``axi_clk``.  The
phase of ``axi_phase`` is defined in the chapter Interface, section Clocks,
and makes the inside ``axi_clk`` rise together with the outside AXI clock.
The AXI port budgets then hold against the full 1,904 ps period.

The divided clock is built on the core tree, so transfers between the two
domains are synchronous paths, timed as such, and need no synchronizer.  A
core-side result that lasts one ``clk`` cycle (for example ``cfg_rvalid`` from
a slice) may fall between two ``axi_clk`` edges.  The configuration bridge
uses the registered divider phase to hold such a result until the next
``axi_clk`` edge.

Every clock gate is an ASAP7 ICG behind the wrapper ``pse_clock_gate``, with
its SE pin on ``scan_en``.  The top tree drives the clock pins of the four
slices and balances each against the insertion delay of the slice abstract,
so that the registers on both sides of the slice boundary see nearly the same
clock.  The trees of both levels are frozen with the base revision.

Resets
------

Both resets are synchronous, because ASAP7 scan flops have no asynchronous
reset.  Each is retimed through a register pipeline in ``pse_reset`` and
reaches every unit through a local copy.  The effect of each reset, its
minimum length and the behaviour of every port are given in the chapter
Interface, section Resets.  The minimum lengths follow from the planned
pipeline depths.

The core reset reaches each unit of the top through a short retiming pipeline
and a local copy, and a slice through the same pipeline, the two boundary
registers and a local copy of its own, so a slice enters reset about three
cycles after the top.
A credit pulse that a slice sends just before then crosses two boundary
registers and reaches its counter in the top up to six cycles after the top
entered reset.  The counter must still be held then, or it would count a
credit for a buffer that the reset has cleared, so the reset must last at
least seven cycles.  The AXI side sees the core reset at its next ``axi_clk``
edge, within two cycles.  The minimum length is about twice the seven cycles,
which leaves room for repeater registers on the reset wires.

The AXI reset must outlast a configuration round trip to a slice, so that the
response to an access that it abandons arrives while the slave is still in
reset and is dropped.  The round trip has about 12 ``clk`` cycles (the bridge
register, two boundary registers, the configuration buffer, stages I to W, the
slice output register, the top boundary register and the wait for the next
``axi_clk`` edge), and at most 16 with repeater registers and a scoreboard
hold.  The minimum length of the AXI reset is counted in ``axi_clk`` cycles,
which makes 32 ``clk`` cycles.

Scan
----

Every flop is a scan flop, and the shift clock is 100 MHz.  A slice has 8
chains, and the top has 36 chains at its ports.  Top chain 8s+k runs through
chain k of slice s, and chains 32 to 35 hold only flops of the top.  The
chains are stitched by placement after the first global placement and are
balanced to within 10% of their length.  Because the flop count of the top is
known only after synthesis, the top may place some of its own flops on chains
0 to 31, before or after the slice, to reach that balance.  Every clock gate
is open while ``scan_en`` is high, so ``axi_clk`` equals ``clk`` in shift.

Memories
--------

=================================  ==========================  ============  =========================================
Use                                Macro                       Count         Ports
=================================  ==========================  ============  =========================================
Path columns                       ``fakeregfile_128x64``      16 per slice  read address from stage I, write from
                                                                             stage W
Rate and window                    ``fakeregfile_128x64``      1 per slice   read with the columns, written by
                                                                             acknowledgments and configuration writes
Request and acknowledgment queues  ``fakeregfile_64x64``       8 in the top  written from the staging buffer, read
                                                                             toward the slice
=================================  ==========================  ============  =========================================

Both clock pins of every macro are on ``clk``.  The macros have a typical
timing view only, so they are timed with a 10% derate, and every margin below
that involves a macro is an estimate.  The project writes its own simulation
model of each macro with the pin names of its abstract.  A read at the edge of
a write to the same address returns the old word, and the design never relies
on that case.

.. table:: Macro timing with the 10% derate

   ===============================  ========  ========
   Arc                              Typical   Derated
   ===============================  ========  ========
   ``rclk`` to ``rdata_out``        218 ps    240 ps
   Setup of every input             50 ps     55 ps
   Hold of every input              50 ps     55 ps
   ===============================  ========  ========

The read data is registered beside each macro in stage R.  Of the 922 ps
left after the setup uncertainty, the read takes 240 ps and the register setup
and OCV about 65 ps, so about 600 ps remain for the wire to the register.  The
read address leaves stage I and must reach all 17 macros along the row, up to
about 300 um from the issue logic, and meet the 55 ps setup.  The local index
of every head is known at the start of the cycle, so only the selection among
the heads depends on the arbitration.  The write data leaves the winner
selection in stage W and travels along the row to the farthest write port,
about 100 um from the middle, where the 55 ps setup replaces the 25 ps of a
flop.  Stage W is therefore the tightest stage of the slice.  Each input needs
55 ps of hold plus the 8 ps of uncertainty.  At FF this calls for up to about
five hold buffers per input, and the pin channels leave room for them.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle with all pins on the long edge that faces the
spine.  Its core is 1.5 to 1, and with the margins round the core its die,
the rectangle that the top and the chip see, falls short of the 1.5 to 1
that the requirements set (table below).  The floorplan check's ``aspect``
target fails on it at every 16-path revision, and the miss stands in
``signoff/pending``.  The core's size follows from the cell area at 59%
utilization, macros included, which leaves about two points for the clock
tree and hold repair that come after placement.  The first plan took
65,000 cells, but the RTL at ``PATHS`` = 16 synthesizes to about 20,200
cells, and the outline is set from the measured area instead.

=====================  ====================================  ======================
Figure                 Derivation                            Value
=====================  ====================================  ======================
Macro area             17 x 8.36 um x 33.6 um                4,775 um2
Cell area, synthesis   20,200 cells                          3,482 um2
Cell growth            synthesis to final layout, measured   1.20
Core area              (4,775 + 1.20 x 3,482) / 0.59         about 15,100 um2
Core outline           1.5 h x h                             150.3 um x 100.4 um
Die                    core with margins of 0.54 and 2.16    151.4 um x 104.8 um,
                                                             1.445 to 1
=====================  ====================================  ======================

A single row of 17 macros with its pin channels needs about 178 um of width,
more than the 150 um edge.  The macros therefore stand in one row along the
back edge, opposite the pins, with the outermost columns at both ends in
stacks of two: 17 macros in 13 places.  Places stand in back-to-back pairs
(R0, then MY), so that the pin edges of neighbouring pairs face one shared
channel, and the rate macro stands alone in the middle of the row.  Each gap
is 2.27 um wide for every macro edge that faces it, and is closed to the
placer.  The macros block only M1 to M4, so M5 and M6 carry the channel
signals over the macro edges.  The routed slice has no router violation, and
its utilization is 59.3% (run record "Slice: floorplan at 58% utilization").

Each cost unit is placed in front of its macro, the tree folds toward the
middle of the row, and the issue logic sits near the input pins.  The index
and bytes of the winner return along the row to the 16 write ports and the
bypass.  Along the pin edge the request and acknowledgment pins are at the
west end, the configuration and congestion pins in the middle, and the
decision pins at the east end, so data flows from west to east in every
slice.  All slice pins are on M5.  Placement near the tree is held below 70%
local density to leave room for the tie-break change.

Top
~~~

The slices sit 2x2 around a horizontal spine.  Slices 0 and 2 are south of it
in orientation R0, and slices 1 and 3 north of it in MX, with slices 0 and 1
on the west side.  The channels between slices 0 and 2 and between slices 1
and 3 are plain and 8 um wide, which is the widest that the specification
allows.

==============  ==============================================  ======================
Figure          Derivation                                      Value
==============  ==============================================  ======================
Slice outline   die of the slice abstract                       151.4 um x 104.8 um
Spine height    28 um queue macros and cell rows, on the        45.4 um
                row and M5 step
Channel         plain, between slices 0 and 2 and 1 and 3       8.0 um
Die             slices, channel and spine, with edge strips     322.1 um x 276.5 um
                for the pins
==============  ==============================================  ======================

The spine holds, from west to east, the lane registers, the RTT conversion and
the steering, the queues of slices 0 and 1, the register file and congestion
average at the centre, the queues of slices 2 and 3, and the merge with the
decision registers at the east end.  Its height stacks the queue macros and
the rows of the top's cells, about 23,000 cells at synthesis and 34,800 in
the routed layout, repeaters and hold buffers included.  The free area serves
the repeaters of the long buses and the pin access of the four slices.

Requests, acknowledgments, ``clk``, ``axi_phase`` and ``rst_n`` enter at the
west end of the spine.  Their 331 pins fit within its 45 um height on M4 alone
(about 940 tracks).  Decisions leave at the east end.  The AXI4-Lite pins are
at the north end of the northern channel and the scan pins at the south end of
the southern channel, and both sets fit within the 8 um width on M5 (about 166
tracks).  The top routes signals on M1 to M7.

Power grid
----------

Slices route signals on M1 to M6 and carry their supply up to M7 straps,
which are their supply pins.  The top has its mesh on M8 and M9, and its M8
straps land on the M7 straps of every slice.  The supply comes from flip-chip
bumps on a 40 um square grid for each rail, with the VDD and VSS grids offset
by half a pitch.  Each bump feeds the M9 straps under its 16 um pad.  The
bump feed points are written by the top's power stage and read by sign-off
as the supply sources.

The static drop may reach 3% of the supply on each rail, and the drops of the
two levels add.  The budget is shared as 0.5% in the slice and 2.5% at the
top, and a script of the project adds the worst drops of the two levels.  The
macros carry 1.5 mW (``fakeregfile_128x64``) and 1.0 mW
(``fakeregfile_64x64``) in the drop analysis.

.. table:: Power estimate

   ==================================  =========================================
   Item                                Value
   ==================================  =========================================
   Slice, of which 25.5 mW in macros   65 mW each
   Top, of which 8 mW in macros        35 mW
   Block                               295 mW, about 2.2 W/mm2 over 0.137 mm2
   Current per bump at 0.63 V          about 5.9 mA
   ==================================  =========================================

With one bump per 3,200 um2 of each rail, the drop of the top scales from the
density above to about 4.6%.  The 40 um grid gives one bump per 1,600 um2,
which roughly halves the drop to about 2.3%, and the 16 um pads spread each
feed over several straps.  The share of 2.5% at the top therefore holds by
this estimate.  In the slice the current flows only from the M7 straps to the
rails, over short distances, and is expected to stay within the share of
0.5%.

The routed levels measure otherwise (runs, "Release 1.0 sign-off").  On the
workload at TT and 0.7 V the block draws 606.5 mW, most of it in the
register-file macros' typical-only power views (123.8 mW in each slice), so
about 15.5 mA per bump over the 56 bumps of each rail.  The static drop is 0.27% in the slice and 2.18% (VDD)
and 1.64% (VSS) at the top, 2.45% and 1.91% summed, within both shares.  The
measured power rests on the macros' views and so remains an estimate, while
the drop holds for that power.

Threshold voltages
------------------

LVT is the base flavour of every cell.  SLVT is used only on paths that miss
timing with LVT, and is limited to 32% of the cells of each level.  A script of
the project counts it at each level.

Port budgets
------------

The budgets are measured from the mean arrival of the block's clock at its
registers (chapter Integration notes, section Ports and drive).  Every port
is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in both modes.

==================================  ===========  ================  ===========  =====
Ports                               Clock        Input and output  Left inside  Edge
                                                 delay
==================================  ===========  ================  ===========  =====
``req*`` and ``ack*``               ``clk``      430 ps            522 ps       west
``dec*``                            ``clk``      380 ps            572 ps       east
``s_axi_*``                         ``axi_clk``  950 ps            954 ps       north
``axi_phase`` and ``rst_n``         ``clk``      476 ps (50%)      476 ps       west
``scan_*`` in shift                 ``clk``      4 ns (40%)        6 ns         south
==================================  ===========  ================  ===========  =====

The budgets of the request and acknowledgment inputs and of the decision
outputs are the figures of the neighbouring blocks.  Each figure is used for
both directions of its interface, so the ready outputs of the request and
acknowledgment lanes get 430 ps and the ready inputs of the decision lanes get
380 ps.  The lane registers therefore sit at the pins.  At the outputs the
clock-to-output of the register and the wire to the pin share the time left
inside, and the insertion delay of the top tree does not enter these budgets.

Every slice port is registered beside its pin on both sides of the boundary.
The slice constraints give each slice data port an input or output delay of
60% of the period (571 ps) in function mode and 40% in shift mode, and the
slice keeps the remaining 381 ps for the short leg between its pin and its
own register.  The top's side of the boundary takes the larger share because
it holds the register of the top, about 150 um of buffered spine wire and the
clock skew between the top and the slice, some 250 ps together (estimate).
The path between a slice pin and its register takes less than 100 ps, so both
sides keep a wide margin.  Flat timing across the hierarchy checks the split.

Later changes
-------------

Two functional changes are planned after netlist freeze.  Both are applied to
the routed databases as ECOs, and both revisions are delivered.  Each change
awaits its own approval, so each is also made and proved alone, and either
may ship without the other.  An ECO adds or moves at most 2% of the cells of a
level (about 550 of the 27,414 routed cells of a slice), leaves
the clock tree as it is, and puts its new flops on existing clock leaves and
scan chains.  Each is proved equivalent to its changed RTL and signed off
against the same limits.

The tie-break change sends a decision between paths of equal cost to the one
whose newest loss mark is clear, and then to the lowest index.  The mark
history holds loss and ECN marks together, so the change takes its newest bit
as the newest loss mark.  It adds that bit as a low-order bit of every
comparison in the tree, which is about 100 to 150 gates per slice and about
one gate level in each of the two tree levels.  Stages T and W therefore keep
at least 60 ps of setup slack at SS in the base revision, and the patched tree
is synthesized and timed before RTL freeze to confirm that reserve.  On
sign-off's parasitics at SS the base revision keeps +101.4 ps at stage T and
+72.2 ps at stage W, and the shipped ECO revision +32.2 ps and +22.8 ps (own
check ``stage-slack`` of release 1.0).  The 16
new flops carry the mark bit from stage C into the tree and sit beside the
cost units, on the clock leaves and chains of the stage C registers.

The mark flag change adds one sticky flag per slice, set by an acknowledgment
that leaves all eight marks of its path set.  It occupies the reserved bit of
the slice status register, which the base revision already decodes, and is
cleared by writing one to it at the same address.  Each change also sets its
own bit of the revision field in the slice status (chapter Interface, section
ECO revision), so firmware can tell which changes a slice holds.  Both changes
therefore stay inside the slice, and the ECO revision of the top differs from
the base only in the slice views.

RTL freeze
----------

The RTL is frozen at commit 944c871.  Later changes to it need a reason from
a sign-off report, the review table or a failing test.  The outlines that the
limits can take from this point are the slice core of 150.336 um x 100.440 um
(die 151.416 um x 104.760 um) and the top die of 322.056 um x 276.480 um.  The
late changes are made as ECOs on the routed databases of this revision.

Speed grade 1.15 GHz
--------------------

Release 1.1 adds a faster speed grade of the ECO revision, with both late
changes and the revision field ``11``.  It is built from synthesis of the
frozen RTL with both ECO patches applied, at a core period of 869 ps at SS,
and is laid out in release 1.0's outlines, macro places, channels, pins and
bump grid.  ``axi_clk`` stays ``clk`` divided by two, at 1,738 ps, and scan
shift stays at 10 ns.  The period is one setting of the grade
(``PSE_PERIOD_PS`` in its sign-off configurations), and every budget that is
a share of the period follows it.

.. table:: Budgets at 869 ps

   ==================================================  ================  ================
   Budget                                              Release 1.0       Grade
   ==================================================  ================  ================
   Logic and wire in a stage at SS                     about 760 ps      about 677 ps
   Top, ``req*`` and ``ack*`` (430 ps outside)         492 ps            409 ps
   Top, ``dec*`` (380 ps outside)                      542 ps            459 ps
   Top, ``s_axi_*`` (950 ps outside on ``axi_clk``)    924 ps            758 ps
   Top, ``axi_phase``, ``rst_n``, scan (50% outside)   446 ps            404 ps
   Slice ports (60% outside, to the top's side)        381 ps            348 ps
   ==================================================  ================  ================

Every path loses 83 ps against release 1.0.  The three-cycle loop of the
slice (stage C into the cost registers, T into the leaves, W into the bypass)
read 163 ps short in sum when release 1.0's ECO slice was timed at 869 ps, and
clock skew cannot recover a sum.  The grade therefore synthesizes the slice at
869 ps with SLVT allowed, and its layout takes SLVT only for ends that LVT
leaves failing.  The loop stays three cycles, and the clock tree keeps its
skew bound, so that no leg borrows from another.  No RTL change was needed at
either level.

The grade's figures come from its whole runs and own checks (runs, "Release
1.1 sign-off").

.. table:: Grade figures

   ==========================================  ========================  ========================
   Figure                                      Slice                     Top
   ==========================================  ========================  ========================
   Setup slack, SS                             +20.1 ps                  +42.7 ps
   Hold slack, FF                              +10.6 ps                  +11.7 ps
   Stage C / T / bypass slack at SS            +20.1 / +39.7 / +64.0 ps
   SLVT share of the level's cells             5.8%                      9.9%
   Power on the workload, TT                   148.3 mW                  664.6 mW
   Static drop, VDD (share)                    0.30% (0.4%)              2.39% (2.6%)
   Decisions and acknowledgments per ns        2.3015                    2.3015
   Request-to-decision latency                 12 cycles                 12 cycles
   ==========================================  ========================  ========================

The power grows by 9.6% over release 1.0's 606.5 mW, close to the ratio of
the clocks.  The macros carry 1.65 mW (``fakeregfile_128x64``) and 1.10 mW
(``fakeregfile_64x64``) in the drop analysis, release 1.0's figures scaled to
the faster clock.  The drops of the two levels add to 2.69% on VDD, within
the 3% of the supply, so the top keeps release 1.0's grid.

Derivative at 8 paths
---------------------

Release 1.2 adds a derivative for fabrics with at most 8 paths per
connection: the ECO revision with both late changes (revision field ``11``)
and ``PATHS`` = 8, synthesized afresh at 952 ps and laid out in outlines of
its own.  Its clocks, modes, resets, corners, port budgets, top ports and
scan chains are release 1.0's.  Releases 1.0 and 1.1 keep building and
signing off from the same checkout.

``PATHS`` is one setting of the derivative, the define ``PSE_PATHS`` in its
design files, which every tool takes from there.  The RTL is the frozen RTL
with the ECO patches and two patches of the derivative, applied by make to a
copy: the first gives ``PATHS`` of ``pse_top`` and ``pse_slice`` from the
define, and the second sizes the slice's congestion input to 8 bits a path,
``cong_level[63:0]``, so that no slice pin and no spine wire carries a
constant.  At ``PSE_PATHS`` = 16 both levels of the patched RTL are proved
equal to the ECO revision's RTL (``make p8-at-16-equiv``).  The testbench
found no RTL fault at 8 paths, so the patches hold nothing else (runs, "The
testbench before any layout").

Size
~~~~

.. table:: Cells at 8 paths

   =====  ===============================  ================  ================
   Level  Figure                           Release 1.0 ECO   Derivative
   =====  ===============================  ================  ================
   Slice  synthesized cells                20,750            15,154
   Slice  routed cells                     27,755            19,654
   Top    synthesized cells                22,251            21,244
   Top    routed cells                     35,470            35,039
   =====  ===============================  ================  ================

The plan expected the slice to lose about 40% of its cells.  It loses 27% at
synthesis, because only the columns, the cost units and the congestion input
halve, while the issue logic, the update with its decision queue and the
configuration path are sized by the slice and not by the paths.  The top
loses less than 5%, since only half of its congestion averages go.  The
tree keeps its four leaves in the RTL, and the 132 registers of the two
leaves that see no path at 8 hold zero; synthesis keeps them for the
register-by-register checks.

Floorplan of the slice
~~~~~~~~~~~~~~~~~~~~~~

The slice's die, the rectangle that the top and the chip see, is 1.5 to 1.
Its size follows from the synthesized cell area with scan flops at 59%
utilization, macros included, with release 1.0's measured growth and
margins.

=====================  ====================================  ======================
Figure                 Derivation                            Value
=====================  ====================================  ======================
Macro area             9 x 8.36 um x 33.6 um                 2,528 um2
Cell area, synthesis   15,150 cells with scan flops          2,628 um2
Cell growth            release 1.0's, synthesis to final     1.20
Core area              (2,528 + 1.20 x 2,628) / 0.59         about 9,600 um2
Core outline           die 1.5 to 1 less the margins         122.7 um x 78.3 um
Die                    core with margins of 0.54 and 2.16    123.8 um x 82.6 um
=====================  ====================================  ======================

The 9 macros stand in one row along the back edge, in back-to-back pairs
(R0, then MY) with the rate macro alone in the middle, so no place needs a
stack.  The spare width of the row goes into the six pin channels, 4.97 um
for each macro edge, and a strip of rows at the east edge reaches the core's
foot.  The cost units stand in fences of 16 um in front of their macros and
the tree in 12 um behind the two columns beside the rate macro, lower than
in release 1.0, because the core is 22 um less deep and the issue logic and
port buffers need a band in front of the pin edge.  The 489 pins lie on the
north edge on M5, in release 1.0's groups and order from west to east, each
group's share of the edge following its pin count.  The routed slice is at
58.3% utilization with no router violation (runs, "Trial, outline and first
layouts").

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The top keeps the 2x2 arrangement, the orientations, the 8 um plain channels,
the edge strips and the order of units in the spine.  The die is 266.8 um x
232.2 um.  The spine stays 45.4 um high: its rows hold 8,491 um2 less the
queue macros, and the routed cells fill 56.0% of them, below the 60% at which
the plan lets the spine grow.  The 659 top pins keep release 1.0's sides and
order on every edge, the AXI4-Lite and scan pins from the table of release
1.0's routed top.  Slices route M1 to M6 and carry their supply to M7 straps,
and the top routes M1 to M7 under its M8 and M9 mesh, fed from bumps on
release 1.0's 40 um grid: 42 for VDD and 30 for VSS on the smaller die.

Scan
~~~~

A slice has 8 chains of 529 or 530 flops.  The top has 36 chains of 611 or
612 flops: chains 0 to 31 pass through the slices and take 81 or 82 of the
top's flops each, and chains 32 to 35 hold top flops alone.

Power and drop
~~~~~~~~~~~~~~

The macros carry 1.5 mW and 1.0 mW in the drop analysis, and the 3% of the
supply is shared as 0.5% in the slice and 2.5% at the top.

.. table:: Derivative figures (whole runs, runs "Release 1.2 sign-off")

   ==========================================  ========================  ========================
   Figure                                      Slice                     Top
   ==========================================  ========================  ========================
   Setup slack, SS                             +51.1 ps                  +70.1 ps
   Hold slack, FF                              +12.3 ps                  +13.1 ps
   Power on the workload, TT                   74.3 mW                   362.1 mW
   Static drop, VDD / VSS (share)              0.27% / 0.27% (0.5%)      2.31% / 1.86% (2.5%)
   Decisions and acknowledgments per ns        2.1008                    2.1008
   Request-to-decision latency                 12 cycles                 12 cycles
   ==========================================  ========================  ========================

The block takes 40% less power than release 1.0's ECO revision, most of it
the register-file macros' typical-only views.  The drops of the two levels
add to 2.58% on VDD and 2.13% on VSS, within 3% on each rail.

Spare cells and a metal-only ECO revision
-----------------------------------------

Release 1.3 makes the two revisions share every base-layer mask.  The base
revision is laid out again with spare cells at both levels (``pse_slice_spare``,
``pse_top_spare``), and the ECO revision with both changes (revision field
``11``) is made on it as a change of metal and vias alone
(``pse_slice_metal``, ``pse_top_metal``).  Both keep the frozen RTL, the
base netlist's function, the ECO patches, the clocks, release 1.0's limits
and its outlines and pin orders, so that either revision drops into the same
place on the chip.

Spare base
~~~~~~~~~~

The spare base repeats release 1.0's floorplan, pins, grid and stages.  Its
netlist holds the tie-break's comparison logic inert: the strict comparators,
the wins gates and the 20 mark registers are synthesized as the ECO revision
has them, and every load of a mark register sits behind a NAND2 that reads
the register and its complement, so that it sees a clear mark.  Each wins
gate then equals its base comparison, and the netlist proves equal to the
frozen RTL.  The comparison logic is placed, sized and timed by the normal
flow, since its inputs carry no constant, and the spare base holds 20 ps of
setup reserve on stages T and W during its repairs for the flag's gates.  The
cells that the metal-only change connects to (49) are held from repair, so
that the change finds them as the netlist has them.

The spare cells are created after the first global placement and before the
scan chains are stitched.  They stand in islands of abutting cells on legal
sites, placed FIXED, with every input on the island's tie-low cell.  Gates and
ties are dont_touch.  Flops are the design's own scan flop, SDFHx1, with the
clock and the scan enable, so that the stitching puts them on chains and the
clock tree takes them as sinks.  The fill then runs as in release 1.0.

The directed pool stands by the update and status logic, where the loss flag
and the revision bits land.  It is the most that the metal-only patch of
either change or of both needs of each type, and a quarter more.

.. include:: spare_pool.inc

.. figure:: images/pse_slice_spare_pool.png
   :width: 600
   :alt: spare slice with the directed pool and the reserve islands marked

   The routed spare slice: the directed pool in magenta (ringed), the
   reserve islands in yellow, spare cells drawn 0.7 um larger on each side
   so that they show at this scale (``make doc/images/pse_slice_spare_pool.png``).

A general reserve of fixed islands covers the rest of the standard-cell area
on a regular grid.  Each island holds two INVx1, two BUFx2 (one of them the
hold buffer, since the platform bars the HB cells), two NAND2x1, two NOR2x1,
an AOI21x1, an OAI21x1, an XOR2x1, an SDFHx1, a TIEHIx1 and its TIELOx1, 14
cells in 1.44 um2.  The slice takes 32 islands: the utilization tolerance
leaves 107 um2 above the base's 59.3% of the 15,100 um2 core, of which the
inert comparison logic takes about 34 um2 and 23 um2 are kept for the spread
of repair between runs, and the spare budget of 50 um2 less the directed pool
gives 32.  The top takes 20 islands, 1% of its cells, seven of them by the
queue macros' pin channels and the merge.

A first attempt stood the tie-break's whole cone in spare types by the tree
and the cost units' fences, and did not fit (runs, "Spare base: the first
attempt").  Its cones, synthesized with the spare types alone, give 589 gates
for the 326 logic cells of release 1.0's patch, and counting the comparison
path once for each drive, a buffer for each driver that the all-layer change
resized and a quarter more gives 139.0 um2, over the 107 um2 of the
tolerance.  On a trial spare base with that pool the metal-only patch left
stage T 623 ps short, because fixed spares of small drive stand far from the
comparators that they read, and the base drivers that they load cannot grow.

.. include:: spare_pool_first.inc

Metal-only ECO
~~~~~~~~~~~~~~

The metal-only stage (``flow/pse_slice/metal.tcl``) works on the routed
spare slice.  It first gives every mark register's loads back to the
register, which leaves the 40 hold gates with open outputs.  The patched RTL
is synthesized with the base script, the changed cones are taken against the
spare base's netlist as in release 1.0's ECO stage, and they are synthesized
again with the spare types as the only cells.  Each new cell takes the
nearest free spare of its type to the cells that it connects to, and a larger
drive where one stands within 5 um more and the cell drives a wide net.  The
spare's ties are removed and its connections made, and the cells that the
patch takes out keep their places with open outputs.  No cell is added,
moved, resized or removed and the fill stays, so the stage removes no fill,
sweeps no idle cell, legalizes nothing and repairs nothing.  Only the changed
nets are routed again.  Each change alone is made the same way
(``make metal-variants``).

The metal revision's top keeps the spare top's database and takes the metal
slice's abstract and GDS, since both changes stay inside the slice.  The
sign-off configuration of the metal slice holds its base layers, ports, pins,
pin order, outline and clock tree against the spare slice with no exception,
and that of the metal top holds its ports, netlist and clock tree against the
spare top's netlist.  A script of the project compares the layers below M1 of
the two revisions' GDS by XOR at both levels.

Single-change revisions
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 ships each change alone as a revision of its own on the spare
base, made by the same metal-only stage with that change's patch alone: the
loss-saturation flag alone (``pse_slice_metal_loss_flag``,
``pse_top_metal_loss_flag``, revision field ``01``) and the tie-break alone
(``pse_slice_metal_tie_break``, ``pse_top_metal_tie_break``, revision field
``10``).  Each keeps every mask below M1 of the spare base, so the spare
base, the two single-change revisions and the ECO revision of release 1.3
differ in metal and via layers only.  A single-change revision ships in this
form, since it needs no base-layer mask of its own.  The all-layer single
changes of release 1.0's ECO stage (``make eco-variants``) are built and
proved, and are not shipped.

The flag alone takes one spare scan flop for the flag register and 16 spare
gates for its update and status logic, and that flop keeps the chain and
clock leaf that it has in the spare base.  The tie-break alone gives
the 20 mark registers that the spare base holds clear back their loads and
sets its revision bit with one spare gate, so it uses no spare flop.  Its new
registers are those mark registers, which are sinks of the tree and members
of the chains in the spare base.  The stage lists the spare flops that it
uses and the registers that it connects, each with its chain, clock leaf and
register of the RTL, and counts both.  Each top keeps the spare top's
database and takes its slice's abstract and GDS, as the metal revision's top
does.  Each revision is proved equal to its own patched RTL at both levels,
and its bench is the locked testbench with that revision's own bench patch.

Register clock gating
---------------------

Release 1.5 adds a clock-gated revision of the ECO revision (both changes,
revision field ``11``): ``pse_slice_gated`` and ``pse_top_gated``.  Its RTL is
the ECO revision's with one more patch, ``gated/rtl.patch``, and it keeps the
ECO revision's ports, function, bench, clocks, limits, outline, pins, pin
order and scan chains, so that it drops into release 1.0's place on the chip
and draws less power at the same speed.  In releases 1.0 to 1.4 the only
clock gate is the AXI clock divider's, and every flop is clocked in every
cycle.

Power before gating
~~~~~~~~~~~~~~~~~~~

The figure of merit is the logic power, since the macros' views are
typical-only and draw about nine tenths of each level's power.  It is a
slice's power less its macros', and the top's power less its four slices'
and its own macros'.  The ECO revision's sign-off on the locked workload at
TT (release 1.4's clean run of commit b745236) splits it as follows.

.. table:: Logic power of the ECO revision on the workload, TT

   ===============  ==========  ==========
   Part             Slice       Top
   ===============  ==========  ==========
   Clock network    3.817 mW    3.449 mW
   Sequential       7.228 mW    6.840 mW
   Combinational    0.611 mW    0.572 mW
   Logic power      11.656 mW   10.861 mW
   ===============  ==========  ==========

The flops take 62% of it, and almost all of their power is the clock pin's:
a flop that the workload never loads draws 1.24 uW, and the busiest group
averages 1.9 uW.  The clock network's share is mostly the leaf buffers
(2.81 mW of the slice's 3.82 mW), whose load is the flops' clock pins.  A
flop behind a closed gate draws neither, so the saving follows the number of
gated flops and the share of cycles in which their gate stays closed.

The sustained workload gives every slice one operation a cycle, half of them
decisions and half acknowledgments.  That sets each group's expected share of
loading cycles: a decision-only stage loads in half the cycles, an entry of
an eight-deep buffer that takes one push every other cycle loads in one
sixteenth, and configuration registers never load.  The expected saving of a
group is its flops' clock-pin power times its idle share, plus the same share
of the leaf buffers that drive it, less about 3 uW for each gate (the
divider's gate, eight times larger, draws 6.9 uW).

.. table:: Expected saving by group (``checks/gating_power.py budget`` on the run above)

   ==================================  =========  ======  ======  ==========
   Group                               Kind       Flops   Loads   Saved
   ==================================  =========  ======  ======  ==========
   Slice: stage C results              narrowed      864   0.500  0.537 mW
   Slice: tree leaves                  narrowed      232   0.500  0.144 mW
   Slice: update entries and rates     held          158   1.000  0
   Slice: write and bypass registers   held          835   1.000  0
   Slice: status counters and flag     held           49   0.327  0.041 mW
   Slice: request buffer entries       held          376   0.063  0.438 mW
   Slice: acknowledgment buffer        held          464   0.063  0.541 mW
   Slice: decision queue entries       held          276   0.583  0.143 mW
   Slice: configuration registers      held          204   0.000  0.252 mW
   Top: request staging entries        held          752   0.125  0.813 mW
   Top: acknowledgment staging         held          976   0.125  1.055 mW
   Top: merge buffer entries           held         1472   0.063  1.704 mW
   Top: bridge and register file       held          191   0.000  0.194 mW
   Top: event counters                 held           64   1.000  0
   ==================================  =========  ======  ======  ==========

.. table:: Expected logic power saving

   =======================================  ==========  ==========
   Item                                     Slice       Top
   =======================================  ==========  ==========
   Flops in groups                          3,458       3,455
   Flops' clock pins                        2.096 mW    3.766 mW
   Leaf buffers of the gated sinks          0.869 mW    1.573 mW
   Gates (about 60 and 80, at 3 uW)         -0.180 mW   -0.240 mW
   Expected saving                          2.785 mW    5.099 mW
   Share of the logic power                 23.9%       46.9%
   =======================================  ==========  ==========

The target is a logic power at least 15% below the ECO revision's at each
level.  The slice reaches it on the flops alone (16.4%), with little margin,
because its update stage and write registers load on every operation and the
workload holds one in every cycle.  The top's buffers are idle most of the
time, so it saves about three times the target.  The leaf-buffer figure
assumes that each gate's branch takes over the leaf buffers of its flops,
which the layout must confirm.

Gated groups
~~~~~~~~~~~~

Every gate is an instance of ``pse_clock_gate`` (an ``ICGx1_ASAP7_75t_L``,
whose latch is open while the clock is low) with its test enable on
``scan_en``, so that shift clocks every flop.  Synthesis infers no gate of its
own.  Each unit instance has gates of its own, so that each gate can be
placed among the registers that it drives, and no group has fewer than 8
flops.  A group is one of two kinds.

* A held group's enable is exactly the condition under which the ungated RTL
  gives the register a new value, with every branch that loads it.  The
  register then holds the same value in every cycle as in the ECO revision.
* A narrowed group is loaded in every cycle by the ECO revision but read only
  in some.  Its enable is the reading stage's condition, taken from that
  stage's valid and type registers, so that its contents differ from the ECO
  revision's only in cycles in which nothing reads them.

Every reset is synchronous, so a register behind a closed gate could not be
reset.  Every enable is therefore also asserted while the unit's local reset
is asserted, and in the update unit during the table clear that follows it.
The gate's latch powers up unknown and is cleared by the first reset cycle.

.. table:: Gated groups of the slice (48 gates, 3,079 of 5,331 flops)

   ======================  ========================================  ==============  =========  ============================================================
   Unit                    Registers                                 Flops x gates   Kind       Enable (besides the local reset)
   ======================  ========================================  ==============  =========  ============================================================
   ``pse_cost``            ``cost``, ``eligible``, ``sum``,          54 x 16         narrowed   ``c_request``: stage C holds a decision, so that stage T
                           ``label``, ``newest_mark``                                           reads the results
   ``pse_tree``            leaf registers of leaf *g*                58 x 4          narrowed   ``t_request``: stage T holds a decision, so that stage W
                                                                                                reads the leaves
   ``pse_update``          ``t_entry``, ``t_exponent``, ``t_count``  119 x 1         narrowed   ``c_ack || c_read || clearing``: an acknowledgment or a
                           and the stage T operation fields                                     configuration read in stage C, the only operations whose
                                                                                                stage W reads them
   ``pse_update``          ``w_entry``, ``w_rate``                   89 x 1          narrowed   ``t_ack || t_read || clearing``, likewise one stage on
   ``pse_update``          write register ``p1_*`` (but the index)   273 x 1         held       ``w_valid || p1_valid || !table_ready``
   ``pse_update``          second write register ``p2_*``            273 x 1         held       ``p1_valid || p2_valid || p2_rate_enable || !table_ready``
   ``pse_update``          ``cfg_rdata``                             64 x 1          held       ``w_read || cfg_rvalid || clearing``
   ``pse_slice_cfg``       ``decision_count``, ``blocked_count``,    49 x 1          held       ``decision || blocked || marks_saturated || flag_clear``
                           ``loss_saturated``
   ``pse_slice_buffer``    request entry *i*                         47 x 8          held       ``word_valid && write_pointer[2:0] == i``
   ``pse_slice_buffer``    acknowledgment entry *i*                  58 x 8          held       the same in the acknowledgment buffer
   ``pse_slice_decision``  decision queue entry *i*                  46 x 6          held       a push to entry *i*, or a shift (entries 0 to 4)
   ======================  ========================================  ==============  =========  ============================================================

``table_ready`` is low from the core reset to one cycle after the table
clear, so the write registers load through the whole clear.  The stage T and
stage W entry registers are loaded in every cycle by the ECO revision, so they
are narrowed groups, and the update unit has no unit proof.  Its port
behaviour rests on the bench and on the proofs of the surviving mutants.

.. table:: Gated groups of the top (69 gates, 3,384 of 5,244 flops)

   ======================  ========================================  ==============  =========  ============================================================
   Unit                    Registers                                 Flops x gates   Kind       Enable (besides the local reset)
   ======================  ========================================  ==============  =========  ============================================================
   ``pse_queue``           request staging entry *e*                 47 x 16         held       a write from lane 0 or lane 1 to entry *e*
   ``pse_queue``           acknowledgment staging entry *e*          61 x 16         held       the same in the acknowledgment queues
   ``pse_merge``           decision buffer entry *e* of slice *s*    46 x 32         held       ``in_valid[s] && tail == e``
   ``pse_bridge``          ``target``, ``half``, ``cfg_write``,      56 x 1          held       ``hold || launch``: every launch, reads included
                           ``cfg_addr``, ``mask_bytes``, ``data``
   ``pse_bridge``          ``read_data``                             32 x 1          held       ``hold || cfg_rvalid[target]``: the slice's answer
   ``pse_regs``            ``decision_count``                        32 x 1          held       a clear on the core phase, or a decision sent
   ``pse_regs``            ``ack_count``                             32 x 1          held       a clear on the core phase, or an acknowledgment accepted
   ``pse_regs``            ``drop_count``                            32 x 1          held       a clear on the core phase, or an acknowledgment dropped
   ======================  ========================================  ==============  =========  ============================================================

Some registers stay ungated for a reason.  The bypass registers are loop
registers whose exact load condition runs through the index comparisons, and
a condition from registers alone would be true in every workload cycle.  The
slice's configuration request registers load on ``cfg_valid``, a port, with
only the port's input budget left for the gating check.  The top's AXI-side
registers run on the divided clock, behind the divider's gate.  The accept
time of ``pse_rtt`` loads in every cycle, and no enable from a port is its
exact load condition.  The read-data register of ``pse_queue`` and the top's
``in_word`` load about once in every two workload cycles and are not in the
plan's groups.

The enables of the loop registers (stage C results, tree leaves and write
registers) come from registers through a few gates, so that the gating check
has a full cycle less the gate's early clock.  The bridge's read-data enable
comes from the slice's ``cfg_rvalid`` output register across the spine, and
is the longest enable path of the top.
