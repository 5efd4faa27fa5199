Release 1.2 sign-off
====================

Release 1.2 adds the derivative at 8 paths (``pse_slice_p8`` and
``pse_top_p8``) to the six configurations of releases 1.0 and 1.1.  All
eight were signed off from a clean checkout of commit ``00e5e9b``, with an
empty ``build/``, at four threads for the layouts and four cores for each of
the four chains of whole runs:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
   make release THREADS=4 SIGNOFF_JOBS=4
   make handoff THREADS=4

``make signoff`` took 5,070 s (84.5 minutes): 690 s for the layouts of both
revisions, the grade and the derivative, one after the other, 3,288 s for
the four chains of whole runs side by side (each a slice and then its top;
the grade's chain was the last to end), and about 18 minutes for the own
checks.  Its figures are in
``signoff.csv`` beside this page, written by ``--record``.  The rows of
releases 1.0 and 1.1 came out unchanged, and the derivative's layouts gave
the same final figures and DEFs as the layouts of the working tree that the
documents describe (runs, "Derivative at 8 paths: trial, outline and first
layouts"): the layout repeats at a fixed thread count.

Whole runs
----------

===================  ================================================================================  ======
Configuration        Verdict line of ``make signoff``                                                  Time
===================  ================================================================================  ======
``pse_slice``        SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt,      1110 s
                     levels, faults, record
``pse_top``          SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, faults,         2152 s
                     record
``pse_slice_eco``    SIGNOFF PASS pse_slice_eco: 29 passed; not applicable: antenna, rebuilt,          1063 s
                     levels, faults, record
``pse_top_eco``      SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, faults, record      2208 s
``pse_slice_1150``   SIGNOFF PASS pse_slice_1150: 28 passed; not applicable: frozen, antenna,          1071 s
                     rebuilt, levels, faults, record
``pse_top_1150``     SIGNOFF PASS pse_top_1150: 30 passed; not applicable: frozen, antenna, faults,    2217 s
                     record
``pse_slice_p8``     SIGNOFF PASS pse_slice_p8: 27 passed; not applicable: frozen, antenna, rebuilt,   842 s
                     levels, goals, faults, record
``pse_top_p8``       SIGNOFF PASS pse_top_p8: 30 passed; not applicable: frozen, antenna, faults,      1810 s
                     record
===================  ================================================================================  ======

The goals of the derivative's slice have nothing to judge, since its locked
limits hold the bench goals at the top alone and carry no die area yet.  The
frozen check has nothing to judge in a level built from synthesis.

The derivative's figures in its whole runs:

=========================================  ====================  ====================
Figure                                     ``pse_slice_p8``      ``pse_top_p8``
=========================================  ====================  ====================
Setup slack, SS, function mode             +51.1 ps              +70.1 ps
Hold slack, FF                             +12.3 ps              +13.1 ps
Setup slack, SS, shift mode                +5.733 ns             +5.512 ns
Decisions / acknowledgments per ns         2.1008 / 2.1008       2.1008 / 2.1008
Hazard run, decisions per ns               1.7794
Request-to-decision latency                12 cycles             12 cycles
Lines / branches covered                   100% / 100%           99.7% / 98.4%
Mutants caught                             100% (30 of 30),      96.7% (29 of 30),
                                           control 100%          control 95%
Cells after synthesis / routed             15,154 / 19,654       21,244 / 35,039
Cells of all levels                                              81,814
Utilization                                58.27%
Die                                        123.768 x 82.620 um   266.760 x 232.200 um
Power on the workload, TT                  74.3 mW               362.1 mW
Macros' share of the power                 65.5 mW               351.6 mW
Static drop, VDD / VSS                     0.27% / 0.27%         2.31% / 1.86%
Clock latency                              147 ps                296 ps
=========================================  ====================  ====================

The derivative's top leaves two of release 1.0's three surviving mutants,
rate ``replace[61]`` stuck at 0 and ``clear_index[3]`` inverted, which the
verification plan argues cannot be told apart at the ports; the third,
``p1_valid`` stuck at 1, is not among its survivors.  The slice's structure check lists the same 23 unread inputs as
release 1.0's slice and no congestion input.

Own checks
----------

``make signoff`` then printed these lines, each the last line of its check
(those of releases 1.0 and 1.1 as in their own record, shortened here):

.. code-block:: text

   own-checks: PASS own checks: 8 checks on each of base eco grade p8, 446 s
   own-checks-faults: PASS own checks failed on every damaged input, 203 s
   clock-tree, clock-tree-eco, clock-tree-fault: PASS, figures as in release 1.1
   sim-xcheck, sim-xcheck-eco: BENCH PASS
   eco-bench-matrix: PASS eco-bench-matrix: each bench passes on its own revision alone, 11 s
   eco-variants: loss_flag: PASS, ... (0.06% of 27414), ..., equivalent, 107 s
   grade-1150-outline, grade-1150-outline-fault, clock-tree-1150, flow-vs-signoff-1150,
     flow-vs-signoff-1150-fault: PASS, figures as in release 1.1
   p8-pin-order: PASS pin order of the derivative at both levels, 4 s
   p8-pin-order-fault: PASS sides and order failed on a swap, a moved pin and an absent port
     that no pattern allows, 5 s
   clock-tree-p8: PASS clock_tree_p8: 68 figures, worst slice clk skew 28.5 ps (func slow),
     top axi_clk skew 4.2 ps (func slow), top clk skew 41.5 ps (func slow), 18 s, 20 s
   sim-xcheck-p8: BENCH PASS, 2 s
   p8-at-16-equiv: equivalence of p8_at_16_top: exit 0, 14 s
   PASS signoff: eight whole runs and own-checks own-checks-faults clock-tree clock-tree-eco
     clock-tree-fault sim-xcheck sim-xcheck-eco eco-bench-matrix eco-variants grade-1150-outline
     grade-1150-outline-fault clock-tree-1150 flow-vs-signoff-1150 flow-vs-signoff-1150-fault
     p8-pin-order p8-pin-order-fault clock-tree-p8 sim-xcheck-p8 p8-at-16-equiv

The own checks on the derivative:

.. code-block:: text

   PASS scan_shift pse_slice_p8: 8 chains of 529 to 530 flops, 5 of them inverting, 96 bits each
   PASS scan_shift pse_top_p8: 36 chains of 611 to 612 flops, 32 of them inverting, 96 bits each
   PASS flat_timing pse_top_p8: setup +39.3 ps, hold +9.7 ps
   stage_T_ps 97.6 116 u_tree.leaf_cost[17]$_DFF_P_/D
   stage_W_ps 122.9 273 u_update.p1_data[60]$_DFF_P_/D
   stage_W_bypass_ps 81.3 265 u_update.bypass_data[42]$_DFF_P_/D
   stage_W_queue_ps 94.4 331 u_update.u_decision.entry[4][42]$_DFFE_PP_/D
   PASS vt_share pse_slice_p8: 0 of 19,654 cells SLVT, 0.0% (limit 32%), LVT 19,654, RVT 0
   PASS vt_share pse_top_p8: 0 of 35,039 cells SLVT, 0.0% (limit 32%), LVT 35,039, RVT 0
   PASS utilization pse_slice_p8: 58.3% of the core, target 58% within 2 points
   PASS channels pse_top_p8: 7.992 um between u_slice0 and u_slice2, 7.992 um between
     u_slice1 and u_slice3, at most 8 um, no standard cell in them
   PASS ir_sum: VDD pse_slice_p8 0.27% + pse_top_p8 2.31% = 2.58%; VSS pse_slice_p8 0.27% +
     pse_top_p8 1.86% = 2.13% of the supply (limit 3% a rail)

Flat timing finds the derivative's worst setup path inside a slice, from the
issue logic's acknowledgment read pointer, at +39.3 ps against +51.1 ps in
the slice's own run, and its worst hold at an AXI input of the top, +9.7 ps
at FF.  The mean clock arrival at the registers is 275.9 ps at SS and
168.0 ps at FF.  The own checks' damaged inputs of the derivative (a scan
enable tied low, a chain one flop short at both levels, clocks at 600 ps,
cut parasitics, two of five LVT cells made SLVT, a far row, moved slices,
drops that add to 3.1%, a pending write left without reset) each failed for
its own reason.

Release runs
------------

``make release`` then ran the eight whole runs again with ``--release``, in
four chains against the record, on a checkout of commit ``b6b971f``, which
adds the record of the run above to ``00e5e9b``.  All eight passed in
3,345 s and every report states ``release: true``:

===================  ================================================================================  ======
Configuration        Verdict line of ``make release``                                                  Time
===================  ================================================================================  ======
``pse_slice``        SIGNOFF PASS pse_slice: 29 passed; not applicable: frozen, antenna, rebuilt,      1196 s
                     levels, faults
``pse_top``          SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, antenna, faults          2075 s
``pse_slice_eco``    SIGNOFF PASS pse_slice_eco: 30 passed; not applicable: antenna, rebuilt,          1232 s
                     levels, faults
``pse_top_eco``      SIGNOFF PASS pse_top_eco: 32 passed; not applicable: antenna, faults              2060 s
``pse_slice_1150``   SIGNOFF PASS pse_slice_1150: 29 passed; not applicable: frozen, antenna,          1187 s
                     rebuilt, levels, faults
``pse_top_1150``     SIGNOFF PASS pse_top_1150: 31 passed; not applicable: frozen, antenna, faults     2154 s
``pse_slice_p8``     SIGNOFF PASS pse_slice_p8: 28 passed; not applicable: frozen, antenna, rebuilt,   1001 s
                     levels, goals, faults
``pse_top_p8``       SIGNOFF PASS pse_top_p8: 31 passed; not applicable: frozen, antenna,              1697 s
                     faults
===================  ================================================================================  ======

These runs do not count as the release of the build, because the same build
was changed under them.  In their first 25 minutes ``make pin-order-doc``
ran on the build at two threads, and since the thread count is one of every
stage's inputs it laid out all eight levels again at two threads while the
release runs read them.  ``make handoff`` at four threads then laid them out
once more, with the same DEFs as the clean run (compared for the
derivative's levels), and found the GDS of every level different from the
one that its release run had judged.

The derivative's two whole runs were therefore run again with
``--release`` on the rebuilt layouts, with nothing else running on the
build (``make signoff-chain-pse_slice_p8+pse_top_p8 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8``):

==================  ================================================================================  ======
Configuration       Verdict line                                                                      Time
==================  ================================================================================  ======
``pse_slice_p8``    SIGNOFF PASS pse_slice_p8: 28 passed; not applicable: frozen, antenna, rebuilt,   429 s
                    levels, goals, faults
``pse_top_p8``      SIGNOFF PASS pse_top_p8: 31 passed; not applicable: frozen, antenna,              838 s
                    faults
==================  ================================================================================  ======

Both reports state ``release: true``, and their figures equal those of the
clean run above.

The six release runs of releases 1.0 and 1.1 were not run again in this
build.  Their layouts are those of their own releases (the record's rows and
the derivative's DEFs came out the same), and their release runs and
hand-off in release 1.1 stand for them.

Hand-off
--------

``make handoff-pse_slice_p8 handoff-pse_top_p8`` then built the
derivative's two folders on the same build in 14 s, with nothing left to lay
out.  Each holds 18 views and its ``MANIFEST``, and every result line passed:

.. code-block:: text

   hand-off pse_slice_p8: 19 files, every result passed
   hand-off pse_top_p8: 19 files, every result passed

The result lines of ``pse_top_p8``:

.. code-block:: text

   signoff       pass  PASS with 101 figures, from build/signoff/pse_top_p8/report.json,
                       on the files handed off and the views it read
   equivalence   pass  Verdict: EQUIVALENT (exit 0)
   clocks        pass  func axi_clk 1904 ps, clk 952 ps; shift clk 10000 ps, axi_clk 10000 ps,
                       as the limits of signoff/pse_top_p8.toml give them
   pins          pass  pin order of pse_top: 659 pins, the same in build/pse_top_p8/final.def
   pin_document  pass  doc/pin_order.rst is the layout's
   pin_order     pass  north edge 123 pins, east 132, south 73, west 331, every one on release
                       1.0's edge and at its place in release 1.0's order, none absent

The slice's ``pin_order`` line finds 489 pins on the north edge in release
1.0's order and ``cong_level[64:127]`` absent, as allowed.

The first ``make handoff`` of all eight folders, on the build that the
overlapped release runs had judged, failed the ``signoff`` line of every
folder for that reason and passed every other line.  The six folders of
releases 1.0 and 1.1 were not built again in this build; their hand-off in
release 1.1 stands.

Continuous integration
----------------------

The test command, run by ``.ci/run`` on a clean clone of commit ``ea7f815``
with an empty ``HOME`` and ``build/``, passed all 38 steps in 1,375 s
(22.9 minutes), and on a clean clone of commit ``ea67eea`` in 1,359 s, in
three lanes side by side: release 1.0's 16 steps, the
grade's 6 and the derivative's 13 (its bench, coverage and mutants at both
levels, the four-state check, the RTL at 16 paths, both layouts through
routing and views, both early checks, the floorplan and scan targets, routing
and slack at both levels and both equivalence proofs), then the grade's
outline and the derivative's pin order and its damaged inputs.  Before the
derivative's steps were added, the 22 steps ran one after the other in
1,672 s.

Layout picture
--------------

.. image:: ../doc/images/pse_slice_p8_place.png
   :width: 480
   :alt: the derivative's placed slice: nine macros in one row below, fenced cost columns and tree above
