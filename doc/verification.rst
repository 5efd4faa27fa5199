Verification plan
=================

The verification of Orpharion-PSE centres on the top level, where every rule
of the chapter Interface can be observed.  A self-checking testbench drives
the ports of ``pse_top`` and compares every decision, register read and AXI
response with a reference model.  The same testbench runs on the RTL and on the netlists of
both levels.  Scripts of the project add the checks that the sign-off command
does not make.  Every item below runs in ``make signoff`` on both revisions,
the own checks on the speed grade too, and the figures are in runs ("Release 1.0 sign-off"
and "Release 1.1 sign-off").

Reference model
---------------

The reference model is a transaction-level model of the whole block, written
from the chapter Interface before the RTL.  It holds the tables of all four
slices, the congestion averages and their copy, the time counter, the global
registers and the counters.  For every accepted request it predicts the
decision word, and for every accepted acknowledgment and AXI access it
applies the update and predicts the response.

Where the chapter Interface leaves an outcome free, the model accepts every
allowed outcome and no other.  The free outcomes are these:

* the lane that carries a decision, and the order between decisions of
  different slices, while decisions of one slice keep their order
* the order between a request and an acknowledgment of one connection, for
  which the model keeps both candidate states until a later decision tells
  them apart
* the order between a table write and traffic on the same entry, which
  matters only for the bits that the write selects
* the congestion copy that a decision used, which may be any copy current
  between the acceptance of its request and its appearance on a lane
* whether a table write that an AXI reset abandoned took effect

Testbench
---------

The testbench ``pse_tb`` is written from the specification independently of
the RTL.  It uses the project's own models of the macros, runs in Verilator,
and has a watchdog that fails a run that stops making progress.  The AXI
master runs on its own 525 MHz clock, made apart from the divider of the
block, and the testbench checks that every rising edge of the inside
``axi_clk`` falls on an edge of that clock.  Besides the model comparison it
checks the valid and ready rules of every lane, that nothing is lost or
repeated, and the state of every port during and after each reset.

Each run is selected by ``+test=NAME``.

================  ===========================================================================
Run               What it covers
================  ===========================================================================
workload          two requests and two acknowledgments per cycle at even hashing over all 512
                  connections, with ``FIGURE decisions_per_ns`` and ``FIGURE acks_per_ns``
                  over a steady-state window, and the activity for the power analysis
latency           traffic without contention, with ``FIGURE idle_latency_cycles``, the longest
                  time from a request to its decision
hazard            decisions of one connection every third and fourth cycle with
                  acknowledgments and configuration writes between them, and back-to-back
                  requests of one connection interleaved with acknowledgments, with the
                  throughput measured
backpressure      both decision lanes held not ready, full queues and exhausted credits
axi               table and register accesses during traffic, enable and label writes during
                  traffic of the same connection, reads and writes to one address, and
                  error responses
reset_core        core reset alone in mid-traffic at its minimum length, and an access in the
                  first cycle after it ends
reset_axi         AXI reset alone in mid-traffic at its minimum length, and an access in the
                  first cycle after it ends
reset_both        both resets together at their minimum lengths from a random start state,
                  and a core reset in each cycle of an AXI-to-core transfer
random            random traffic with uneven hashing and lane collisions
rtt               RTT samples at the saturation and wrap edges
rules             eligibility edges (the rule for a connection with no outstanding bytes,
                  no eligible path, byte and cost saturation, and dropped acknowledgments)
merge             requests to slices 0 and 1 only for 1,000 cycles, then to slices 2 and 3,
                  with acknowledgments to the others, with the throughput measured
revision          ties on the newest loss mark, and the loss-saturation flag set and
                  cleared, about 9,700 cycles; run only by the revision matrix below
================  ===========================================================================

The hazard run also holds the turn-taking of stage I.  When twelve
acknowledgments and eight requests of one connection wait together, their
decisions must leave at least six cycles apart.

Every run reads the slice status at its first status read and fails unless
the revision field (bits 50:49) and the loss-saturation flag read as the
revision under test.  The testbench models both ECO changes, each behind its
own switch, and the base testbench has both switches off.  The bench patches
of the ECO revisions only set the switches.

The three figures are held to the goals of the specification: at least 2.1
decisions and 2.1 acknowledgments per ns, and at most 17 cycles of idle
latency.  An acknowledgment with a path index of ``PATHS`` or more exists only
when ``PATHS`` is below 16, so the locked testbench sends none; the
derivative's bench patch adds them to the rules, rtt, axi and reset_core
runs (section Derivative at 8 paths).  The chapter Design review names the run that covers each of
its cases.

Mutants
-------

The sign-off command draws 30 mutants from the RTL of each level, 20 more from
its control logic, and runs every run of the testbench on each of them.  A
mutant is caught when a run fails.  The slice's mutants are drawn from
``pse_slice`` and run in all four slice instances of the top testbench.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Drawn over all modules
     - Drawn from control logic
   * - ``pse_slice``
     - 30 of 30
     - 20 of 20
   * - ``pse_top``
     - 28 of 30
     - 19 of 20

The arbitration of stage I takes requests and acknowledgments in turn.  Its
two mutants, which let one kind win twice in a row, are caught by the hazard
run.  There, twelve acknowledgments and eight requests of one connection wait
together, and its decisions must leave at least six cycles apart, because the
connection's operations issue at least three cycles apart and alternate.

Three mutants of the top's draw survive, and the command proves a fourth
equivalent and replaces it.  Its proof does not finish on the three in the
time it allows.  The reasons in the table argue that no input sequence can
tell them apart from the design, and the proofs of the section "Formal
proofs of the survivors" below show it at the slice's pins.

.. list-table:: Mutants that no input can tell apart
   :header-rows: 1
   :widths: 22 20 58

   * - Place
     - Change
     - Reason
   * - ``pse_update``, ``p1_valid`` (valid of the write register)
     - stuck at 1
     - The write register's column enables, rate enable and masks are zero
       whenever it holds no operation, so the bypass takes nothing from it.
       The one exception is the table clear after core reset, and no
       operation reaches stage R before the last clear write has left both
       the write register and its delayed copy.
   * - ``pse_slice_rate``, ``replace[61]`` (bypass of rate entry bit 61)
     - stuck at 0
     - Bit 61 of the rate entry is reserved.  An acknowledgment writes the
       rate entry under a mask of bits 24:0, so only a configuration write
       brings the bit into the bypass, and only a configuration read returns
       it.  The bridge keeps one access outstanding in each slice and starts
       the next only after the response has passed the slice's and its own
       registers and an ``axi_clk`` edge, so two configuration accesses to
       one slice issue more than five cycles apart, and the read finds the
       write in the macro.
   * - ``pse_update``, ``clear_index[3]`` (index of the table clear)
     - register output inverted
     - The clear then visits the indexes in another order, each of the 128
       exactly once, and reaches index 127 in the same cycle as before.  It
       writes zero to every entry and raises the tables' ready in the same
       cycle, and no operation issues before that.

Formal proofs of the survivors
------------------------------

All three survivors lie in the slice.  ``make formal-mutants`` proves, for
each, that the mutated slice and the original drive the same value on every
output pin and every macro pin in every cycle, for every input sequence that
the top can give the slice.  The method, the facts each proof rests on and the
files are described in ``formal/README.rst``; the proofs use the open formal
tools (SymbiYosys with Yosys's ``read_slang``), on z3.

- Each comparison puts the original and the mutated slice side by side, from
  the state in which every register and memory word is zero.  The top's reset
  pipeline drives ``rst_n``, held low for the specification's 16 cycles at
  every reset, and ``scan_en`` is 0.  Every other input is free in every
  cycle.  The macros return a free word at each read, the same for both
  copies.  Every register except those that the mutation changes is asserted
  equal, which makes the proof inductive.  It is proved by k-induction
  (smtbmc, z3).
- The facts that a comparison rests on are proved on the original slice alone
  by PDR, with witnesses replayed on z3 (never on Yices, which can pass a
  false property over a 64-bit sum).  Each is proved from the zero start and
  again from any power-up state once the reset has reached the slice's units.
  The spacing of configuration accesses that the rate mutant's comparison
  assumes (a pulse only if ``cfg_ready`` was high two cycles before, and at
  least 8 cycles after the previous one) is proved at the top, on the register
  file, bridge, clock divider and reset pipeline, with two clocks.

.. list-table:: Proofs of ``make -j 6 formal-mutants``
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Proofs
     - Result
   * - ``u_update.p1_valid`` stuck at 1
     - comparison (k-induction, depth 4); idle write stages hold zeros (PDR,
       any start)
     - both proved (550 s and 20 s)
   * - ``u_rate.replace[61]`` stuck at 0
     - comparison (k-induction, depth 2); no rate access in stage C while bit
       61 is replaced (PDR, zero and any start); access spacing at the top
       (PDR, two clocks)
     - all four proved (271, 62, 337 and 4 s)
   * - ``u_update.clear_index[3]`` inverted
     - comparison with the clear order followed (k-induction, depth 2); every
       read after a clear follows a finished run of clear writes over its
       index, on each copy (PDR, zero and any start)
     - all five proved (276, 118, 182, 382 and 344 s)

No proof found an input sequence that tells a survivor apart, so no case is
missing from the locked bench for them.  ``make formal-mutants-fault`` runs
each method on a bad input and passes only when each ends in a counterexample:
the comparison on a mutant that the bench catches (``dec_valid`` differs in
cycle 23), the clear comparison with the clear's write address compared
(cycle 2), and the single-copy facts and the spacing on copies that issue
before the clear, space accesses 4 cycles apart, launch twice in one start
pulse or stop the clear at index 126.  All six gave their counterexample in
the same run.

What the proofs do not cover, and is argued from the RTL only:

- The top's ports.  The proofs stop at the slice's pins; the top holds four
  copies of the same slice and joins them only at their pins, and its other
  units are the same in both designs.
- Other power-up states.  The comparisons start from all zeros.  From another
  state the copies can differ on ``dec_data`` while ``dec_valid`` is low
  before the reset has reached the slice, since the bypass registers have no
  reset.
- Scan shift, where function is not defined.

The three mutants are still counted as survivors in sign-off's mutant
figures, which come from the testbench.

Four-state check
----------------

A short four-state simulation of ``pse_top`` starts with every flop unknown.
``axi_phase`` runs from the first cycle, and both resets are held low for
their minimum lengths.  After the resets end, no control output may be unknown
(``req*_ready``, ``ack*_ready``, ``dec*_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``).
The check runs with the simulator on the base RTL (``make sim-xcheck``) and
on the RTL of the shipped ECO revision (``make sim-xcheck-eco``), in
``make signoff`` and in CI.  It was seen to fail on a copy of the RTL whose
``s_axi_awready`` register had no reset.

The same bench also runs on the routed netlists: the top's netlist with its
four slice netlists, the kit's cell models (renamed to the LVT and SLVT
flavours) and the project's model of the clock gate, whose latch starts
unknown like every flop.  Without timing, a flop behind a clock gate would
take its clock edge a few evaluation steps after the flop that feeds it and
capture the next cycle's data, so each flop and latch of the copied models
changes its output 1 ps after its clock edge.  The check runs on the base and
ECO revisions (``make xcheck-netlist-base xcheck-netlist-eco``) and on the
gated revision (``make xcheck-netlist-gated``), and the first two are in CI.
It was seen to fail on a gated netlist synthesized from RTL whose write
register enable leaves out the reset and the table clear
(``make xcheck-netlist-fault``): the table keeps unknown words, and the
decision status turns unknown.

Revision matrix
---------------

``make eco-bench-matrix`` runs the testbench of each revision (base, each ECO
change alone, and both) on the RTL of each revision, in the revision run.  It
passes only if exactly the four pairs on the diagonal pass and the twelve
others end in the testbench's own failure, so that each revision's bench
tells its revision from the other three.  It runs in ``make signoff`` and in CI.

Scan shift simulation
---------------------

A scan shift simulation runs on the final netlist of each level, with
``scan_en`` high and the clock at 100 MHz.  It shifts a known pattern through
every chain (8 in the slice, 36 at the top) and checks that each chain has
the length and the inversion that the delivered chain list gives.  On the ECO
revision it also holds every register that the ECO adds to a chain that
shifts clean, in the slice and in each of the four slices of the top.

Equivalence
-----------

The equivalence checker proves the synthesized netlist of each level equal to
its RTL, and the final netlist equal to the synthesized one.  CI proves the
last netlist of the flow equal to the RTL on every landing.  For the ECO
revision the changed netlist is proved equal to the patched RTL, and the
sign-off configuration of that revision checks that everything outside the
change is unchanged.  Each ECO change alone is also applied to the routed
base slice and proved equal to the base RTL with its own patch
(``make eco-variants``).

Sign-off
--------

The sign-off command runs on ``pse_slice`` and on ``pse_top``, and on each of
them again for the ECO revision, with the locked limits of the specification.
Its checks fall into these groups:

=========  ===================================================================
Group      What it checks
=========  ===================================================================
function   the testbench on the RTL and on both netlists, coverage (90% of
           lines and branches) and mutants
logic      size, equivalence, netlist structure, clock-domain crossings, and
           the frozen parts of the ECO revision
timing     setup, hold and gating in both modes at SS and FF with extracted
           parasitics and 5% OCV, port budgets, clock quality, slew,
           capacitance and fanout, and the constraints themselves
layout     placement, macros, supply grid, routing, antennas, power on the
           workload activity, and static drop
decks      DRC and LVS on the GDS
project    the locked limits, the measured goals, and the record of each run
=========  ===================================================================

The crossing between ``clk`` and ``axi_clk`` is listed as synchronous, because
both come from one tree.  CI runs the lock, design and bench checks on every
landing, with mutants from the first landing whose testbench passes and
coverage from RTL freeze on.

Checks of the project
---------------------

These targets are not measured by the sign-off command, so short scripts of
the project measure them on the final layout, and the full sign-off run fails
when one misses.

==================================  ====================================================
Check                               Target
==================================  ====================================================
Slice utilization                   58%
Slice die aspect                    1.5 to 1 within 0.02, open on every 16-path
                                    slice and listed in ``signoff/pending``
Channel width between slices        at most 8 um
SLVT share at each level            at most 32% of the cells
Summed static drop of both levels   at most 3% on each rail
Flat timing across the hierarchy    no negative slack in both modes at SS and FF, with
                                    the difference from each level's own timing written
                                    down
Stages T and W                      setup slack at SS on sign-off's parasitics of at
                                    least 60 ps in the base revision, positive in the ECO
                                    revision and the speed grade
Clock tree of both levels           skew and insertion delay measured and written down
Scan shift simulation               every chain passes, and every new ECO register is
                                    on a chain
Four-state check                    no control output unknown after reset
Revision matrix                     each revision's bench passes on its own RTL only
==================================  ====================================================

Every check runs on both revisions and on the speed grade, and ``make own-checks-faults`` and
``make clock-tree-fault`` give each one a damaged input on which it must
fail.

A further script in CI holds the placed design and the settings of the flow
to the floorplan and scan targets (utilization, die aspect, keep-outs, pin
sides, macro orientation, chains and routing layers).  A target listed in
``signoff/pending`` for the slice's path count, under the project's own key
``pse_slice_targets.TARGET.N_paths`` (the aspect as
``pse_slice_targets.aspect.16_paths``), is printed as open while it fails.
Every result is recorded in runs/ with the run that produced it.

Speed grade 1.15 GHz
--------------------

The grade runs the same locked testbench, unchanged, on the RTL of the ECO
revision at a core period of 869 ps (design files of ``pse_slice_1150`` and
``pse_top_1150``), in its whole sign-off runs.  Its own checks judge it as a
third revision, with three differences: the stage slack of stages T and W
must be positive, as for the ECO revision; the SLVT share is also counted by
unit, so that the share states where the SLVT cells went; and every session
that reads the constraints takes the grade's period from its sign-off
configuration and fails when it timed another.  ``make grade-1150-outline``
compares the grade's die and every pin with release 1.0's at both levels, and
``make flow-vs-signoff-1150`` compares the layout flow's timing with
sign-off's end by end at SS and FF.  Each of these is seen to fail on a damaged
input (a pin moved by one track, a slice with two of every five LVT cells made
SLVT, cut parasitics, a session run at 952 ps).

The testbench's clock generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench makes ``clk`` by toggling it every half period and its own AXI
clock by toggling it every full period, both as delays in the simulator's time
unit.  At a time precision of 1 ps, the half of 869 ps rounds to 435 ps, so
``clk`` runs at 870 ps while the AXI clock runs at 1,738 ps.  The two clocks
then drift apart by 2 ps every AXI cycle, the block's divider locks to the
wrong phase after reset, and the bench fails with "slice status reads
revision 00" and AXI outputs that change between edges.  The bench passes at
868 and 870 ps and at 869 ps with a time precision of 100 fs, so the fault is
in the bench's clock generator and not in the design.  The grade's design
files therefore run the bench at a time precision of 100 fs.  Any other
period that is an odd number of picoseconds needs the same setting.  The
bench itself is locked and stays unchanged, and the fault stands as a project
row in the pending list of the sign-off configurations, under the key
``pse_tb.clock_generator``.

Derivative at 8 paths
---------------------

The derivative runs the locked testbench with the ECO revision's bench patch
and a patch of its own (``derivative/p8/tb.patch``), applied by make to a
copy.  The patch takes the bench's ``PATHS`` from the derivative's define and
has no fallback, so a build without the setting does not compile.  It sets
the model's share shift to the specification's 5 at 8 paths, moves the cases
that named paths or columns 8 and above below 8, and adds the cases that
only 8 paths have.  It removes no check, and the twelve runs keep their names.
The new cases run outside the workload's measuring window.

.. list-table:: Cases of the derivative
   :header-rows: 1
   :widths: 50 14 36

   * - Case
     - Runs
     - Checked against
   * - acknowledgments on paths 8 to 15, with every combination of marks,
       are dropped and counted in ``ACK_DROP_COUNT`` and ``ACK_COUNT``
     - rtt, rules, axi, reset_core
     - the model's counters, reads of both registers, clears and reset
   * - dropped acknowledgments change no table entry and no loss flag
     - rtt
     - every entry of four watched connections read back
   * - dropped acknowledgments change no congestion average
     - rtt
     - decisions that probe each path against its neighbour at shift 0
   * - reads and writes of path columns 8 to 15
     - axi
     - ``SLVERR``, zero read data and unchanged entries and flag
   * - slice status bits 63:56 and ``ID`` bits 7:0 read 8
     - all
     - the first status read of every run
   * - every decision's path index is below 8
     - all
     - every decision in the model

The first run of the locked bench with only its ``PATHS`` at 8 failed eight of
the twelve runs on the model's share shift and found no fault of the RTL
(runs, "The testbench before any layout").  Each new check was seen to fail
on a damaged copy of the RTL or of the model, among them the fold of an
acknowledgment on path 12 onto path 4 that the design review describes.

The derivative's slice catches 30 of 30 and 20 of 20 mutants, and sign-off
proves three more equivalent, on inputs of the tree's root that no path
reaches at 8.  Its top catches 29 of 30 and 19 of 20.  The two survivors are
``replace[61]`` stuck at 0 and ``clear_index[3]`` inverted, whose reasons in
the table of the section Mutants rest on the bridge's spacing and on the
order of the clear and hold at any number of paths.  The third survivor of
release 1.0, ``p1_valid`` stuck at 1, is drawn in the derivative's top as
well, and sign-off proves it equivalent there.

The own checks judge the derivative as a fourth revision (``REVISION=p8``),
with its own layouts at 952 ps, the stage slack of stages T and W held
positive, and the SLVT share counted by unit, since the layout's repair may
take SLVT cells although synthesis maps to LVT alone.  ``make sim-xcheck-p8``
runs the four-state check on the derivative's RTL, ``make p8-at-16-equiv``
proves the derivative's RTL at 16 paths equal to the ECO revision's, and
``make p8-pin-order`` holds both levels' pins to release 1.0's sides and
order.  Each is seen to fail on a damaged input: a broken chain, a cut
parasitics file, a clock at 600 ps, moved slices, an AND gate turned into an
OR gate in the netlist at 16 paths, and two swapped pins, a pin on another
edge and an absent port.

Release 1.3 adds four cases to the derivative's bench patch, each checked
against the model and outside the workload's measuring window.  The congestion
probe now measures every average on its own.  Each path q gets two probe
connections.  In each, path q has one mark and an RTT of 65,534 or 65,538,
less 64 and less four times the model's average.  It stands beside a path
whose cost saturates at 65,535 and whose newest mark is clear, so that path
wins a tie.  Path q must win the first decision and lose the second, so an
average that is one off in either direction fails, whatever the other paths
hold.  ``ACK_DROP_COUNT`` is 32 bits wide and wraps.  Its wrap takes 2**32
drops, over 2 x 10**9 cycles at two drops a cycle, which is far beyond the 40 s
that all runs get together.  The count is therefore taken across 2**16, where a
16-bit counter would wrap or saturate.

.. list-table:: Cases of the derivative added in release 1.3
   :header-rows: 1
   :widths: 46 12 42

   * - Case
     - Run
     - Seen to fail on
   * - every average of paths 0 to 7 probed on its own, at distinct averages
       from 63 to 228 at shift 2, before any drop, after drops on paths 8 to 15
       with ECN, loss and both marks, and after drops without marks, each drop
       also sent beside a kept acknowledgment on the other lane in the same
       cycle, in both lane orders
     - rtt
     - an RTL that applies a drop to every path alike, and one that loses a
       kept acknowledgment on lane 1 from the average when lane 0 carries a
       drop in the same cycle (the second passed all twelve runs of release
       1.2), and a probe set one unit off on path 3
   * - 65,537 drops on both lanes over every slice and absent path, with the
       count read at 65,534 and 65,537 and during 3,000 more, after the
       latency measurement
     - latency
     - a drop counter that wraps at 16 bits (reads 1) or saturates at 65,535
   * - drops among acknowledgments that fill their queue while both decision
       lanes are held, with at least one cycle in which a drop waits on a lane
       that is not ready while a decision waits and requests are stopped (257
       lane cycles)
     - backpressure
     - an RTL that counts a drop in every cycle in which it waits, and a run
       with the decision lanes left ready (no such cycle)
   * - drops taken in every cycle up to a core reset and offered from the
       first cycle after it, on both lanes and beside kept acknowledgments;
       ``ACK_DROP_COUNT`` reads 0 before the tables are cleared and then
       exactly the drops taken after the reset
     - reset_core
     - a drop counter that core reset does not clear, one that misses the
       drops taken in the first 256 cycles after a reset, and the counter
       that counts waiting drops
   * - the counter's wrap at 2**32
     - none
     - not reached

Each fault was made in a scratch copy of the RTL or of the bench and never
committed.  The twelve runs of release 1.2 were run on five of the RTL faults.
They catch the drop applied to every path, in the rules and axi runs, and pass
on the lost kept acknowledgment, the 16-bit counter, the count of waiting
drops and the missed drops after a reset.  The counter that core reset does
not clear is also caught by release 1.2's own reset_core case.  The runs on
the derivative's RTL pass in the simulator that sign-off uses and in the
team's simulator, with the same cycle and acknowledgment counts.  The runs now
take 216,926 cycles, 25.5% more than release 1.2's 172,791, and from 1.7 to
2.7 s together on a shared machine.  The latency run grows from 2,731 to
38,283 cycles.  Sign-off's function checks give the same mutant results as
release 1.2: 30 of 30 and 20 of 20 in the slice, and 29 of 30 and 19 of 20 in
the top, with ``replace[61]`` and ``clear_index[3]`` surviving.  ``p1_valid``
stuck at 1 is drawn in the top and proved equivalent.

Weaknesses of the derivative's bench:

* The counter's 32-bit wrap is not reached.  The carry is checked only across
  bit 16, and that holds for ``ACK_COUNT`` too.
* The probe of the averages sets its costs from the model's averages, so an
  error that the model and the RTL share would pass it.  It runs only at shift
  2, on the refreshed copy that the slices see, and at three points of one
  run.
* The columns 8 to 15 have no average to compare.  What is checked for them is
  that no average of paths 0 to 7 moves and that no decision names them.
* A drop taken at the edge that first samples ``rst_n`` low is lost, and the
  count that follows cannot show whether it was counted.  No drop arrives
  around an AXI reset or the two resets together.
* The table effects of drops are checked on watched connections only, writes
  to columns 8 to 15 are made outside traffic only, and the random run draws
  only paths below 8.

Spare base and metal revision
-----------------------------

Release 1.3's two revisions have no RTL of their own: the spare base has the
frozen RTL and the metal revision the ECO revision's RTL with both changes.
Their whole runs therefore run the locked testbench, coverage and mutants on
the same RTL as ``pse_slice``, ``pse_top`` and their ECO runs, with the same
results (runs, "Release 1.3 sign-off"), and the four-state check and the
revision matrix of those RTLs stand for them.  What differs is the netlist
and the layout, and these are checked as follows.

- Equivalence.  The spare base's netlists, whose tie-break comparison logic
  is laid out inert behind the mark hold gates, are proved equal to the frozen
  RTL at both levels (``make slice-spare-equiv top-spare-equiv``, in CI and in
  the hand-off), and sign-off's ``rtl`` and ``equiv`` checks pass on them.
  The metal slice's netlist is proved equal to the ECO revision's RTL
  (``make slice-metal-equiv``).  The metal-only patch, built from spare types
  alone, is proved equal to the cone that it replaces, and the same proof on
  a patch with one gate changed fails (``make metal-cone-equiv
  metal-cone-equiv-fault``).  Each change alone, made metal-only on the spare
  base, is proved equal to its own patched RTL (``make metal-variants``).
- Base layers.  ``make base-layers-slice base-layers-top`` compares the
  layers below M1 of the two revisions' GDS by XOR and passes only at zero
  differing area; on a metal revision with one cell moved by four sites it
  finds 0.179 um2 on 12 layers and fails (``make base-layers-fault``).
  Sign-off's ``frozen`` check holds the metal slice's base layers, ports,
  pins, pin order, outline and clock tree against the spare base.
- The project's checks run on both as the fifth and sixth revisions
  (``REVISION=spare`` and ``metal``): scan shift through every chain, with the
  used spare flops taken from the metal stage's own list, flat timing, stage
  slack (20 ps kept in the spare base for the metal change, at least zero in
  the metal revision), SLVT share by unit with the spare cells apart,
  utilization, channels, summed drop and clock tree figures.  Each new case
  was seen to fail on its damaged input: a chain one flop short at both
  levels, the used spare flop off its chain, on another chain or on another
  clock leaf, an empty list, clocks at 600 ps, an added setup uncertainty,
  cut parasitics, SLVT cells, a far row, wide channels and a high drop.
- The committed spare pool and its table are compared with the pool that the
  metal-only patches give now (``make spare-pool-same``), which fails on one
  count changed.

Not checked: no simulation runs on the metal revision's netlist apart from
sign-off's gate-level runs of the testbench, and the spare cells that stay
unused are checked only as tied, fixed cells, not for function.

Single-change revisions
-----------------------

Release 1.4's two revisions have RTL of their own, the frozen RTL with one
change's patch, and their whole runs run the locked testbench with that
revision's bench patch, which passes only on its own revision (the revision
matrix, ``make eco-bench-matrix``).  The four-state check runs on each
single-change RTL (``make sim-xcheck-loss_flag sim-xcheck-tie_break``).  The
netlists and layouts are checked as those of release 1.3's metal revision.

- Equivalence.  Each slice is proved equal to its own patched RTL with the
  equivalence checker (``make slice-metal-loss_flag-equiv
  slice-metal-tie_break-equiv``) and by sign-off's ``rtl`` and ``equiv``
  checks.  The tops keep the spare top's netlist, whose proof against the
  frozen RTL stands for them, since neither patch touches a file of the top's
  own.
- Base layers.  ``make base-layers-slice-loss_flag base-layers-top-loss_flag``
  and the same for ``tie_break`` compare each revision with the spare base by
  XOR and pass only at zero differing area.  Sign-off's ``frozen`` check
  holds each slice's base layers, ports, pins, pin order, outline and clock
  tree against the spare base with no exception.
- Scan.  The metal-only stage writes two lists: the spare flops that it uses
  and the registers that it connects (the tie-break's 16 newest marks and 4
  leaf marks), each with its chain, clock leaf and register of the RTL.  The
  scan check takes both, requires that each holds as many entries as the
  stage's own count (``spare_flops_used`` and ``registers_connected``), and
  shifts through every chain with each listed register on the chain and leaf
  that its list gives.  An empty list of spare flops thus passes only where
  the stage used none.  It runs on both single-change revisions and on
  release 1.3's metal revision, which connects the same 20 registers.  It
  was seen to fail on the flag's revision with its list emptied, on the
  tie-break's revision with an unused spare flop listed and with a connected
  register put on another chain, and on the metal revision with either list
  emptied.
- The other own checks run on both as further revisions
  (``REVISION=metal_loss_flag`` and ``metal_tie_break``): flat timing, stage
  slack, SLVT share, utilization, channels, summed drop and clock tree
  figures.  Their damaged inputs are those of the metal revision, whose
  checks are the same.

Clock-gated revision
--------------------

Release 1.5's RTL is the ECO revision's with register clock gates
(``gated/rtl.patch``), and its whole runs run the locked testbench with the
ECO revision's bench patch, unchanged.  All twelve runs pass on it with the
ECO revision's figures, so the gates change nothing at the ports on the cases
that the bench drives.

- Unit proofs.  Each unit whose gates are all held is proved equal to its
  ungated form, the ECO revision's module, at every output and every register
  in every cycle (``make gating-proofs``, SBY with k-induction on z3).  Both
  copies start from one arbitrary state and get free inputs in every cycle,
  resets included, with ``scan_en`` low, and the gate is the project's latch
  model with the clock running.  ``pse_slice_buffer``, ``pse_slice_decision``,
  ``pse_slice_cfg``, ``pse_queue``, ``pse_merge``, ``pse_bridge`` and
  ``pse_regs`` are proved.  Each proof fails on a copy whose enable leaves out
  one load branch (``make gating-proofs-fault``, patches in
  ``tests/cases/gating``): the buffer's write, the decision queue's shift,
  the flag's set, the second lane's staging write, the merge buffer's write,
  the bridge's read launch and the counter clear.  ``pse_cost``,
  ``pse_tree`` and ``pse_update`` hold narrowed groups and have no unit
  proof.
- Mutants are drawn on the gated RTL.  The draw passes at both levels, and
  its survivors are proved never seen at the slice's pins or at
  ``pse_queue``'s outputs (``make formal-mutants-gated``, formal/README.rst):
  the three of release 1.0's draw, every gate enable or enable term stuck at
  1, the reset terms of the cost and staging gates stuck at 0 and the
  staging write condition stuck at 1.  One survivor of the top's draw is
  seen at the ports and is listed: ``config_mask[48]`` inverted in the
  slice's ``flag_clear``.  The locked bench clears the loss flag by a write
  only in slices 2 and 3, and the mutant sits in slice 1.
- Four-state checks.  The RTL check passes on the gated RTL, and the netlist
  check on its routed netlists.
- Equivalence.  Each level's netlist is proved equal to the gated RTL with
  the equivalence checker (``make slice-gated-equiv top-gated-equiv``) and by
  sign-off's ``rtl`` and ``equiv`` checks.
- Clock tree.  ``make clock-tree-gated`` reports gated and free sinks apart,
  each gate's branch and the slew at every pin of the tree, holds the skew
  between the loop's gated and free registers to release 1.0's skew of the
  level, and holds the slew at every sink and gate output to 80 ps, about a
  tenth above the 72.8 ps that release 1.0's tree reaches at a column
  macro's read clock.  It was seen to fail with the limit 1 ps below the worst
  gate output that it measured.
- Outline and pins.  ``make gated-outline`` compares both levels' die and
  pins with release 1.0's, and fails on a pin moved by one track.
- The own checks run on it as a further revision (``REVISION=gated``): scan
  shift through every chain with ``scan_en`` high, which opens every gate,
  flat timing, stage slack, SLVT share, utilization, channels, summed drop.
  Their damaged inputs are the derivative's, whose checks are the same.
- Power.  ``make gating-power`` reads both revisions' sign-off figures and
  reports each level's logic power with its parts, the gates, the gated flops
  and each group's share of enabled cycles, counted from the activity of the
  workload run on the gate outputs.  It passes when the logic power is at
  least 15% below the ECO revision's, and was seen to fail on the slice with
  a target of 50% (``make gating-power-fault``).
