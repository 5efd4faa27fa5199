Release 1.0
===========

Release 1.0 hands Orpharion-PSE to chip integration in two revisions of both
levels.  The base revision is the design as frozen at RTL freeze.  The ECO
revision adds the tie-break and the loss-saturation flag, made as ECOs on the
routed base slice (chapter Interface, section ECO revision).  Each ECO change
is also made and proved alone, so that either can ship without the other,
but only the revision with both is signed off and handed over.  The figures
of the release and the commit they come from are in runs ("Release 1.0
sign-off").

What ships
----------

=================  ==========================  ===================================================
Folder             Revision                    Content
=================  ==========================  ===================================================
``pse_slice``      base slice                  the hardened slice, placed four times in the top
``pse_top``        base block                  the block with four base slices
``pse_slice_eco``  ECO slice                   the slice with both ECO changes
``pse_top_eco``    ECO block                   the base top with four ECO slices
=================  ==========================  ===================================================

Each folder holds the views below, named after the folder, and a
``MANIFEST`` that lists every file with its size and SHA-256 sum and the
result lines of sign-off, equivalence, the pin order and the pin order
chapter.

====================================================  ==================================================
File                                                  Content
====================================================  ==================================================
``NAME.odb``                                          routed OpenROAD database
``NAME.def``, ``NAME.gds``                            routed DEF, and merged GDS with slices and macros
``NAME.lef``                                          abstract with pins and blockages
``NAME_slow.lib``, ``_typical``, ``_fast``            timing model at SS, TT and FF
``NAME.v``, ``NAME_pg.v``                             netlist after routing, without and with supply
                                                      connections
``NAME_slow.spef``, ``_typical``, ``_fast``           extracted parasitics at SS, TT and FF
``NAME_func.sdc``, ``NAME_shift.sdc``                 constraints of each mode as timed on the layout
``NAME_pins.txt``                                     edge, group, layer, order and position of every pin
``NAME_scan.txt``                                     every scan chain in order, with its length
``NAME_equivalence.txt``                              the equivalence result of this netlist
``NAME_signoff.txt``                                  sign-off's verdict line and figures
====================================================  ==================================================

The top's ECO revision keeps the routed database, netlist, DEF, LEF and
parasitics of the base top, since only the slices change.  Its GDS and
Liberty views are made with the ECO slice, and its equivalence result is the
base top's, which holds because the top's own RTL and the slice's abstract are
the same in both revisions.

Figures of release 1.0
----------------------

The four configurations gave the figures below in the clean ``make
signoff`` of commit ``b56cfbd`` (runs, "Release 1.3 sign-off"), the same as
in the release's own sign-off (runs, "Release 1.0 sign-off").  Their
verdicts, slack, area, utilization, SLVT share, summed drop, power and cell
counts are in the README, section Targets and results.  Setup is at SS and
hold at FF, and the static drop is each level's own, against its share of the
3%.

==============================  ==================  =================  =================  =================  =================
Figure                          Limit               ``pse_slice``      ``pse_top``        ``pse_slice_eco``  ``pse_top_eco``
==============================  ==================  =================  =================  =================  =================
Core clock period               952 ps              952 ps             952 ps             952 ps             952 ps
Decisions per ns, workload      at least 2.1        2.1008             2.1008             2.1008             2.1008
Acknowledgments per ns          at least 2.1        2.1008             2.1008             2.1008             2.1008
Request-to-decision latency     at most 17 cycles   12 cycles          12 cycles          12 cycles          12 cycles
Stage T / W slack at SS         own check           +101.4 / +72.2 ps  \-                 +32.2 / +22.8 ps   \-
Channels between slices         at most 8 um        \-                 7.992 um           \-                 7.992 um
Static drop, VDD                0.5% (slice),       0.27%              2.18%              0.27%              2.18%
                                2.5% (top)
Flat timing, setup / hold       at least 0          \-                 +24.8 / +8.2 ps    \-                 +1.8 / +8.2 ps
ECO cells added or moved        at most 2%          \-                 \-                 1.55%              \-
==============================  ==================  =================  =================  =================  =================

Stage W's figure is the worst of its three path groups, into the write
stage, into the bypass and into the decision queue (own check
``stage-slack``).  Flat timing is the router's timer on both levels'
netlists and parasitics (own check ``flat-timing``), and it reads the ECO
slice's worst path 21 ps below sign-off (runs, "Layout flow against sign-off
timing").  The clock tree reaches all 26,636 sinks of the base block 322 to
395 ps after the ``clk`` port at SS, with 73 ps of skew (own check
``clock-tree``, chapter Integration notes, section Clocks).

The same run passed every own check on both revisions, each also seen to
fail on a damaged input: scan shift with the ECO's 21 new registers on their
chains, flat timing, stage slack, SLVT share, utilization, channels, summed
drop, clock tree figures, the four-state check and the revision matrix.  The
ECO changes made alone (``make eco-variants``) have no whole sign-off run of
their own, and their ECO stage's timing, routing and equivalence stand for
them.  The tie-break alone adds or moves 1.48% of the slice's cells and the
flag 0.06%, each proved equal to the base RTL with its own patch (runs,
"Slice ECO: each change alone and both together").

The three mutants of the top that the testbench leaves are proved never to
show at the slice's pins (``make formal-mutants``), by eleven proofs with
k-induction and PDR on z3.  Each method was also seen to end in a
counterexample on a bad input (``make formal-mutants-fault``), and no proof
found an input that tells a mutant apart.  Sign-off's mutant figures still
count the three as survivors, since those come from the testbench (chapter
Verification plan, section Formal proofs of the survivors).

Rebuilding
----------

Every view is rebuilt from a clean checkout with the commands below, at four
threads.  The layout repeats at a fixed thread count: two builds of the slice
at four threads gave the same final DEF, byte for byte.

==============================================================================  ===============================================
Command                                                                         Does
==============================================================================  ===============================================
``make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``                every layout of both revisions, the four whole
                                                                                sign-off runs, which write their figures to
                                                                                the record, the project's own checks and the
                                                                                ECO changes each alone
``make release THREADS=4 SIGNOFF_JOBS=7``                                       the four whole runs again at the release bars,
                                                                                against the record
``make handoff THREADS=4``                                                      the four hand-off folders and their manifests
``make eco-variants``                                                           the ECO changes each alone, with their figures
                                                                                and proofs
==============================================================================  ===============================================

``make signoff`` prints one verdict line for each whole run and each own
check, and its summary ends in ``PASS signoff`` only when all of them pass.

Release 1.1
===========

Release 1.1 adds the speed grade 1.15 GHz of the ECO revision to release
1.0's four folders, which stay as they are and keep building from the same
checkout.  The grade has the ECO revision's function (both changes, revision
field ``11``), built from synthesis at a core period of 869 ps with SLVT
allowed, and laid out in release 1.0's outlines, pins, slice places and bump
grid, so that a chip takes either grade in the same place (chapter
Integration notes, section Speed grade 1.15 GHz).  The figures of the
release and the commit they come from are in runs ("Release 1.1 sign-off").

==================  ==========================  ===================================================
Folder              Revision                    Content
==================  ==========================  ===================================================
``pse_slice_1150``  ECO slice, 1.15 GHz         the grade's hardened slice, placed four times in
                                                the grade's top
``pse_top_1150``    ECO block, 1.15 GHz         the grade's block with four grade slices
==================  ==========================  ===================================================

Each folder holds the same views as release 1.0's, named after the folder,
with its own routed database, netlist, DEF, GDS, parasitics and Liberty at
SS, TT and FF, all made at 869 ps.  The constraints of each mode are those of
release 1.0 at the grade's period: the ``func`` constraints of a grade folder
give ``clk`` at 869 ps and ``axi_clk`` at 1,738 ps, and ``shift`` keeps
10 ns, and the hand-off reads each written constraint file back and holds its
clock periods to the grade's locked limits.  The grade's pin tables are held
row for row to the ECO revision's, and the pin order chapter states the
grade's pins only when they match.

The grade's layout differs from the ECO revision in its cells: the slice's
core keeps 150.336 um x 100.440 um with the same macro row and fences, and
the top places release 1.0's pins from a table taken from its routed top.  No
RTL change was made for the grade.

Figures of release 1.1
----------------------

The grade gave the figures below in the clean ``make signoff`` of commit
``b56cfbd`` (runs, "Release 1.3 sign-off"), the same as in the release's own
sign-off (runs, "Release 1.1 sign-off").  The limits are the grade's, which
differ from release 1.0's in the period, the throughput and each level's
share of the drop.

==============================  ==================  ==================  ==================
Figure                          Limit               ``pse_slice_1150``  ``pse_top_1150``
==============================  ==================  ==================  ==================
Core clock period               869 ps              869 ps              869 ps
Decisions per ns, workload      at least 2.3        2.3015              2.3015
Acknowledgments per ns          at least 2.3        2.3015              2.3015
Request-to-decision latency     at most 17 cycles   12 cycles           12 cycles
Stage T / W slack at SS         own check           +39.7 / +45.3 ps    \-
Channels between slices         at most 8 um        \-                  7.992 um
Static drop, VDD                0.4% (slice),       0.30%               2.39%
                                2.6% (top)
Flat timing, setup / hold       at least 0          \-                  +15.1 / +8.3 ps
Outline and pins against 1.0                        equal               equal
==============================  ==================  ==================  ==================

Flat timing reads the grade slice's worst path 5 ps below sign-off (runs,
"Layout flow against sign-off timing, speed grade 1.15 GHz").  The grade's
clock tree reaches its 26,720 sinks 291 to 359 ps after the ``clk`` port at
SS, with 68 ps of skew (own check ``clock-tree-1150``, chapter Integration
notes, section Clocks of the grade).  Nine tenths of the slice's SLVT cells
sit in its cost units, and two thirds of the top's serve the ingress and the
congestion average, as the SLVT check counts them by unit (runs, "Own checks
on the speed grade 1.15 GHz").

Rebuilding release 1.1
----------------------

``make signoff``, ``make release`` and ``make handoff`` cover the grade with
the commands above: ``make signoff`` lays out the grade after both revisions
and runs its two whole runs beside release 1.0's four, in three chains of a
slice and its top, then the own checks on both revisions and on the grade,
the grade's outline against release 1.0's, its clock tree figures and the
layout flow's timing against sign-off's on the grade.  ``make release`` runs
all six whole runs again at the release bars, and ``make handoff`` builds all
six folders.  The grade alone is built with ``make slice-1150-views
top-1150-views``, and its whole runs with ``make signoff-pse_slice_1150
signoff-pse_top_1150``.

Release 1.2
===========

Release 1.2 adds a derivative at 8 paths to the six folders of releases 1.0
and 1.1, which stay as they are and keep building from the same checkout.
The derivative has the ECO revision's function (both changes, revision field
``11``) with ``PATHS`` = 8, built from synthesis at 952 ps in outlines and
pins of its own (chapter Specification, section Derivative at 8 paths, and
chapter Integration notes, section Derivative at 8 paths).  The figures of
the release and the commit they come from are in runs ("Release 1.2
sign-off").

==================  ==========================  ===================================================
Folder              Revision                    Content
==================  ==========================  ===================================================
``pse_slice_p8``    ECO slice, 8 paths          the derivative's hardened slice, placed four times
                                                in the derivative's top
``pse_top_p8``      ECO block, 8 paths          the derivative's block with four derivative slices
==================  ==========================  ===================================================

Each folder holds the same views as release 1.0's, named after the folder,
with its own routed database, netlist, DEF, GDS, parasitics and Liberty at
SS, TT and FF, at 952 ps.  Its MANIFEST adds the result ``pin_order``: the
derivative's pins on release 1.0's sides and in release 1.0's order along
every edge, with the slice's ``cong_level[127:64]`` as the only ports absent.
The chapter Pin order gives the derivative's own pin tables.

The derivative's RTL is the ECO revision's with two patches of its own, the
setting of the paths and the 64-bit congestion input of the slice, and its
testbench is the ECO revision's with a patch of its own; make applies both to
copies.  The derivative's RTL at 16 paths is proved equal to the ECO
revision's.

Figures of release 1.2
----------------------

The derivative gave the figures below in the clean ``make signoff`` of
commit ``b56cfbd`` (runs, "Release 1.3 sign-off"), the same as in the
release's own sign-off (runs, "Release 1.2 sign-off").  Its limits are
release 1.0's, apart from its own die area.

==============================  ==================  ==================  ==================
Figure                          Limit               ``pse_slice_p8``    ``pse_top_p8``
==============================  ==================  ==================  ==================
Core clock period               952 ps              952 ps              952 ps
Decisions per ns, workload      at least 2.1        2.1008              2.1008
Acknowledgments per ns          at least 2.1        2.1008              2.1008
Request-to-decision latency     at most 17 cycles   12 cycles           12 cycles
Stage T / W slack at SS         own check           +97.6 / +81.3 ps    \-
Channels between slices         at most 8 um        \-                  7.992 um
Static drop, VDD                0.5% (slice),       0.27%               2.31%
                                2.5% (top)
Flat timing, setup / hold       at least 0          \-                  +39.3 / +9.7 ps
Outline and pins against 1.0                        own, 1.0's order    own, 1.0's order
==============================  ==================  ==================  ==================

The derivative's 22,088 clock sinks see the clock 262 to 303 ps after the
port, with 41 ps of skew (own check ``clock-tree-p8``, chapter Integration
notes, section Derivative at 8 paths).  Its slice keeps 9 macros and has 27%
fewer cells at synthesis than the ECO slice, not the 40% that the plan
expected, because the issue logic, the update and the decision queue do not
scale with the paths.  Its top has 4.5% fewer (runs, "Derivative at 8 paths:
trial, outline and first layouts").  The SLVT check counts its cells by unit,
as on the grade.

Rebuilding release 1.2
----------------------

``make signoff`` lays out the derivative after both revisions and the grade
and runs its two whole runs beside the other six, in four chains of a slice
and its top, then the own checks on every revision, the grade and the
derivative, the derivative's pin order, clock tree figures, four-state check
and the proof of its RTL at 16 paths.  ``make release`` runs all eight whole
runs again at the release bars, and ``make handoff`` builds all eight
folders.  The derivative alone is built with ``make slice-p8-views
top-p8-views``, its bench with ``make p8-bench``, and its whole runs with
``make signoff-pse_slice_p8 signoff-pse_top_p8``.

Release 1.3
===========

Release 1.3 adds the base revision laid out again with spare cells, and the
ECO revision made on it as a change of metal and vias alone, to the eight
folders of releases 1.0 to 1.2, which stay as they are and keep building
from the same checkout.  Both revisions of release 1.3 share every mask below
M1, so a chip can take the base revision and turn into the ECO revision by
its metal and via masks alone (chapter Specification, section Spare cells
and a metal-only ECO revision, and chapter Integration notes, section Spare
base and metal revision).  The figures of the release and the commit they
come from are in runs ("Release 1.3 sign-off").

=====================  ==============================  ===================================================
Folder                 Revision                        Content
=====================  ==============================  ===================================================
``pse_slice_spare``    base slice with spare cells     the spare base's hardened slice, placed four times
                                                       in the spare top
``pse_top_spare``      base block with spare cells     the spare base's block with four spare slices
``pse_slice_metal``    ECO slice, metal-only           the metal revision's hardened slice, on the spare
                                                       slice's base layers
``pse_top_metal``      ECO block, metal-only           the spare top's database with four metal slices
=====================  ==============================  ===================================================

Each folder holds the same views as release 1.0's, named after the folder,
at 952 ps, with release 1.0's outlines and pins; its MANIFEST's ``pins``
result holds the pin table against release 1.0's.  The metal revision's top
keeps the spare top's database, netlist, DEF and parasitics, and its
equivalence result is the spare top's, as the ECO top of release 1.0 keeps
the base top's.  The metal slice's new registers are spare flops under their
spare names; the metal stage lists them with their chain, clock leaf and
the register of the RTL that each holds, and both metal folders carry that
list as ``pse_slice_metal_spare_flops.txt`` and
``pse_top_metal_spare_flops.txt`` (one line a flop of each slice), for scan
and test.

Figures of release 1.3
----------------------

Release 1.3's four configurations gave the figures below in its own clean
``make signoff`` of commit ``b56cfbd`` (runs, "Release 1.3 sign-off").  Its
limits are release 1.0's.

==============================  ==================  ===================  ===================  ===================  ===================
Figure                          Limit               ``pse_slice_spare``  ``pse_top_spare``    ``pse_slice_metal``  ``pse_top_metal``
==============================  ==================  ===================  ===================  ===================  ===================
Core clock period               952 ps              952 ps               952 ps               952 ps               952 ps
Decisions per ns, workload      at least 2.1        2.1008               2.1008               2.1008               2.1008
Acknowledgments per ns          at least 2.1        2.1008               2.1008               2.1008               2.1008
Request-to-decision latency     at most 17 cycles   12 cycles            12 cycles            12 cycles            12 cycles
Stage T / W slack at SS         own check           +83.6 / +77.6 ps     \-                   +83.6 / +77.4 ps     \-
Channels between slices         at most 8 um        \-                   7.992 um             \-                   7.992 um
Static drop, VDD                0.5% (slice),       0.28%                2.18%                0.28%                2.18%
                                2.5% (top)
Flat timing, setup / hold       at least 0          \-                   +30.5 / +8.8 ps      \-                   +27.4 / +8.8 ps
ECO cells added or moved        at most 2%          \-                   \-                   0, 18 spares         \-
Outline and pins against 1.0                        equal                equal                equal                equal
==============================  ==================  ===================  ===================  ===================  ===================

The spare base holds 477 spare cells in each slice (a directed pool of 26 by
the update and status logic, and 32 reserve islands) and 280 in 20 islands
at the top.  The tie-break's comparison logic is laid out inert, behind
gates that hold the marks clear, and the spare base is proved equal to the
frozen RTL at both levels.  The metal-only stage adds, moves, resizes and
removes no cell and keeps the fill.  It connects 18 spares of each slice (17
gates and the loss flag's scan flop) and routes 69 nets again (runs, "Spare
base: the second attempt, with inert comparison logic").  The base layers of
the two revisions differ by 0.000 um2 over 12 layers of the slice and 13 of
the top (``make base-layers-slice base-layers-top``), and the metal slice's
sign-off freezes base layers, ports, pins, pin order, outline and clock tree
against the spare base.

Each change alone is made metal-only too (``make metal-variants``), and in
release 1.3 has no whole sign-off run of its own; release 1.4 ships and signs
off each one.  The tie-break takes 1 spare and the flag
17.  The block's clock reaches its 26,872 sinks 300 to 355 ps after the port
at SS, with 55 ps of skew (own checks ``clock-tree-spare`` and
``clock-tree-metal``, chapter Integration notes, section Spare base and metal
revision).  Every own check passed on both revisions, among them the scan
shift with the metal revision's used spare flop on its chains and the SLVT
share by unit.

``make release`` ran the four whole runs again at the release bars, with
``RELEASE_CHAINS`` on their two chains, on the same build and a checkout of
commit ``ea614d3``.  Every report states ``release: true`` and every figure
equals the record.  ``make handoff`` then built the four folders on that
build, every manifest result passing, with pins equal to release 1.0's at
both levels (runs, "Release 1.3 sign-off", sections Release runs and
Hand-off).

A first attempt with a full pool for the tie-break made on all layers did
not fit.  Its pool needed 139.0 um2 against the 107.1 um2 that the
utilization tolerance leaves, and its trial missed stage T by 623 ps (runs,
"Spare base: the first attempt, a full pool and a trial of the metal-only
patch").

``make ci`` runs in four lanes side by side (release 1.0, the grade, the
derivative and release 1.3).  It covers bench, coverage and mutants at both
levels of release 1.0 and the derivative, the four-state checks, the
revision matrix, the layout of every level through routing, the early
constraint checks, the floorplan and scan targets, routing and slack, the
grade's outline, the derivative's pin order and RTL at 16 paths, the
equivalence of the last netlists with the RTL, the metal-only patch's proof
and the base-layer XOR of release 1.3.  It passed all 53 steps on a clean
checkout of commit ``63f3162`` in 27 min 25 s, at four threads in each lane
(runs, "Release 1.3 sign-off", section Continuous integration).

Rebuilding release 1.3
----------------------

``make signoff`` lays out the spare base and the metal revision with the
other levels and runs their four whole runs beside the other eight, in six
chains of a slice and its top, then the own checks on every revision, the
metal-only variants of each change, the base-layer XOR at both levels and its
damaged input, the proofs of the spare cones and the check of the committed
spare pool.  ``make release`` runs every whole run again at the release
bars (``RELEASE_CHAINS`` names fewer), and ``make handoff`` builds every
folder.  Release 1.3 alone is built with ``make slice-metal top-metal``, its
pool with ``make spare-pool``, and its whole runs with ``make
signoff-chain-pse_slice_spare+pse_top_spare
signoff-chain-pse_slice_metal+pse_top_metal``.

Release 1.4
===========

Release 1.4 adds each late change alone as a revision of its own, made on
release 1.3's spare base by metal and vias alone, to the twelve folders of
releases 1.0 to 1.3, which stay as they are and keep building from the same
checkout.  The two changes wait on different approvals, so the revision that
a chip takes can hold either change alone.  Both revisions keep every mask
below M1 of the spare base, so the spare base, the two single-change
revisions and release 1.3's ECO revision differ in metal and via layers only
and drop into release 1.0's place (chapter Specification, section
Single-change revisions, and chapter Integration notes, section
Single-change revisions).  A single-change revision ships in this form; the
all-layer single changes of release 1.0 are built and proved, and are not
shipped.  The figures of the release and the commit they come from are in
runs ("Release 1.4 sign-off").

===============================  ==============================  ===================================================
Folder                           Revision                        Content
===============================  ==============================  ===================================================
``pse_slice_metal_loss_flag``    flag alone (``01``), slice      the hardened slice with the loss-saturation flag
                                                                 alone, on the spare slice's base layers
``pse_top_metal_loss_flag``      flag alone (``01``), block      the spare top's database with four such slices
``pse_slice_metal_tie_break``    tie-break alone (``10``),       the hardened slice with the tie-break alone, on
                                 slice                           the spare slice's base layers
``pse_top_metal_tie_break``      tie-break alone (``10``),       the spare top's database with four such slices
                                 block
===============================  ==============================  ===================================================

Each folder holds the same views as release 1.3's metal folders, named after
the folder, at 952 ps, with release 1.0's outlines and pins.  Each top keeps
the spare top's database, netlist, DEF and parasitics, and its equivalence
result is the spare top's.  Every folder carries the metal-only stage's two
lists, each under a line that names its columns: the used spare flops
(``*_spare_flops.txt``) and the registers that the change connects
(``*_connected_registers.txt``), each with its scan chain of the slice, its
clock leaf and its register of the RTL.  The flag alone uses the spare flop
``spare_flag_1_2`` of each slice for ``u_status.loss_saturated`` and connects
no register.  The tie-break alone uses no spare flop and connects the 20
mark registers (``g_cost[*].g_column.u_cost.newest_mark`` and
``u_tree.leaf_mark[*]``) that the spare base holds clear; its spare-flop
list holds the header line alone.

Figures of release 1.4
----------------------

Release 1.4's four configurations gave the figures below in the clean
``make signoff`` of commit ``b745236``, which signed off all sixteen
configurations (runs, "Release 1.4 sign-off").  Its limits are release
1.0's, with no exception in the frozen tables.

==============================  ==================  =====================  =====================  =====================  =====================
Figure                          Limit               Slice, flag alone      Top, flag alone        Slice, tie-break       Top, tie-break
                                                                                                  alone                  alone
==============================  ==================  =====================  =====================  =====================  =====================
Decisions per ns, workload      at least 2.1        2.1008                 2.1008                 2.1008                 2.1008
Request-to-decision latency     at most 17 cycles   12 cycles              12 cycles              12 cycles              12 cycles
Stage T / W slack at SS         own check           +83.5 / +77.5 ps       \-                     +83.6 / +77.6 ps       \-
Static drop, VDD / VSS          0.5% (slice),       0.28% / 0.38%          2.18% / 1.64%          0.28% / 0.38%          2.18% / 1.64%
                                2.5% (top)
Flat timing, setup / hold       at least 0          \-                     +28.4 / +8.8 ps        \-                     +30.5 / +8.8 ps
Cells added or moved            at most 2%          0, 17 spares used      \-                     0, 1 spare used        \-
New registers on chains                             1 spare flop           \-                     20 connected           \-
Base layers against the spare   0 um2               0.000 um2              0.000 um2              0.000 um2              0.000 um2
base (XOR)
Outline and pins against 1.0                        equal                  equal                  equal                  equal
==============================  ==================  =====================  =====================  =====================  =====================

The metal-only stage adds, moves, resizes and removes no cell and keeps the
fill.  The flag alone takes 16 spare gates and the spare
flop, and routes 46 nets again; the tie-break alone gives the mark
registers their loads back, takes one gate for its revision bit and routes
29 nets again.  Each slice's sign-off freezes base layers, ports, pins, pin
order, outline and clock tree against the spare base, and each top its
ports, netlist and clock tree against the spare top.  The clock figures
equal the metal revision's within 0.1 ps.  Every own check passed on both
revisions, among them the scan shift with the stage's two lists held to its
counts, and the four-state check on each single-change RTL.

``make release`` ran the four whole runs again at the release bars, with
``RELEASE_CHAINS`` on their two chains and ``RELEASE_OUT`` set, on the same
build.  Every report states ``release: true`` and every figure equals the
record.  ``make handoff`` then built the four folders from those reports,
21 files each, every manifest result passing, with pins equal to release
1.0's at both levels (runs, "Release 1.4 sign-off", sections Release runs
and Hand-off).

``make ci`` adds each single change's metal-only stage, views and top, its
equivalence, four-state check and base-layer XOR at both levels to the
release 1.3 lane.  It passed all 63 steps on the clean checkout of commit
``b745236`` in 32 min 53 s, with the machine shared for its whole time, and
in 24 min 39 s alone on a clean checkout of commit ``2fb2060`` (runs,
"Release 1.4 sign-off", section Continuous integration).

Rebuilding release 1.4
----------------------

``make signoff`` lays out both single-change revisions with the other levels
and runs the sixteen whole runs in slots of ``SIGNOFF_JOBS`` threads that the
machine's cores hold, each slice before its top and the longest chains
first, then the own checks on all eight revisions, each single change's
four-state check, clock tree and base-layer XOR at both levels.  Release 1.4
alone is built with ``make top-metal-loss_flag top-metal-tie_break``, and its
whole runs with ``make signoff-chain-pse_slice_metal_loss_flag+pse_top_metal_loss_flag
signoff-chain-pse_slice_metal_tie_break+pse_top_metal_tie_break``.
``make release`` with ``RELEASE_OUT`` keeps sign-off's reports in place and
``make handoff`` with ``HANDOFF_REPORTS`` then takes the release runs'.

Release 1.5
===========

Release 1.5 adds a clock-gated revision of the ECO revision (revision field
``11``) to the sixteen folders of releases 1.0 to 1.4, which stay as they
are and keep building from the same checkout.  It is built from synthesis on
the ECO revision's RTL with register clock gates (``gated/rtl.patch``), in
release 1.0's outlines, pins, pin order, grid and stage scripts, and drops
into release 1.0's place on the chip with less power at the same speed
(chapter Specification, section Register clock gating, and chapter
Integration notes, section Clock-gated revision).  The gated slice's own
settings (``flow/pse_slice/gated.tcl``) hold each gate at its registers'
centre, order the scan chains by clock branch, take larger gates and macro
clock copies, repair only the cells of failing paths on global routes, and
keep the tie-break reserve on stage W alone, since the netlist holds both
changes (runs, "First gated layout" and "Gated slice utilization").  The
figures of the release and the commit they come from are in runs ("Release
1.5 sign-off").

=====================  ======================  ===================================================
Folder                 Revision                Content
=====================  ======================  ===================================================
``pse_slice_gated``    gated (``11``), slice   the hardened slice with 48 register clock gates
``pse_top_gated``      gated (``11``), block   the top with 69 register clock gates and four
                                               gated slices
=====================  ======================  ===================================================

Each folder holds the same views as release 1.0's, named after the folder,
at 952 ps, and the list of the level's register clock gates
(``*_clock_gates.txt``): each gate's instance, the enable of its RTL, the
net on its enable pin, its group and the flops on its branch.  The top's
list leaves out the AXI clock divider's gate.

Figures of release 1.5
----------------------

Release 1.5's two configurations gave the figures below in the clean
``make signoff`` of all eighteen configurations on commit ``d5fa8c1`` and its
own checks (runs, "Release 1.5 sign-off").  Its limits are release 1.0's.

==============================  ==================  =====================  =====================
Figure                          Limit               Slice                  Top
==============================  ==================  =====================  =====================
Verdict                         PASS                SIGNOFF PASS           SIGNOFF PASS
Setup / hold slack              at least 0          +18.8 / +10.0 ps       +53.3 / +13.3 ps
Flat timing, setup / hold       at least 0          \-                     +11.5 / +8.1 ps
Stage T / W slack at SS         ECO revision's      +53.0 / +99.2 ps       \-
                                (+32.2 / +76.3 ps)
Utilization                     58% within 2        59.8%                  \-
SLVT share of cells             at most 32%         0.0%                   4.4%
Static drop, VDD / VSS          0.5% (slice),       0.27% / 0.27%          2.10% / 1.60%
                                2.5% (top)
Power on the workload, TT       estimate            130.3 mW               580.5 mW
Logic power (ECO revision)      15% below           6.51 mW (11.66 mW)     5.02 mW (10.86 mW)
Register clock gates                                48 on 3,079 flops      69 on 3,384 flops
Outline, pins, pin order                            release 1.0's          release 1.0's
==============================  ==================  =====================  =====================

The gates cut the logic power by 44.2% in the slice and 53.8% at the top on
the workload run, most of it in the flops' clock pins and the leaf buffers
behind the gates.  The workload run spends most of its cycles on table
setup, so the saving in sustained traffic is smaller, nearer the budget of
the chapter Specification (23.9% and 46.9%).  The slice's utilization keeps
0.2 points inside its bound (runs, "Gated slice utilization").

Rebuilding release 1.5
----------------------

``make signoff`` lays out the gated revision with the other levels and runs
its two whole runs as a chain of their own, then its checks: outline, clock
tree, the four-state check on the routed netlists, the unit and mutant
proofs, the gate list's fault case and the power comparison.  Release 1.5
alone is built with ``make top-gated-views``, and its whole runs with
``make signoff-chain-pse_slice_gated+pse_top_gated``.

