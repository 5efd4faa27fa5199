Release 1.1 sign-off
====================

Release 1.1 adds the speed grade 1.15 GHz (``pse_slice_1150`` and
``pse_top_1150``) to release 1.0's four configurations.  All six were signed
off from a clean checkout of commit ``85f5b0a``, with an empty ``build/``, at
four threads for the layouts and five cores for each of the three chains of
whole runs:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
   make release THREADS=4 SIGNOFF_JOBS=5
   make handoff THREADS=4

``make signoff`` took 4,697 s (78.3 minutes): 671 s for the layouts of both
revisions and of the grade, one after the other, about 52 minutes for the
three chains of whole runs side by side (each a slice and then its top), and
about 15 minutes for the own checks.  Its figures are in ``signoff.csv``
beside this page, written by ``--record``.  Release 1.0's rows of the record
came out unchanged, and the grade's layouts gave the same final figures as
the first layout of the grade (runs, "Speed grade 1.15 GHz: read at 869 ps,
trial and first layout"): the layout repeats at a fixed thread count.

Whole runs
----------

===================  ================================================================================  ======
Configuration        Verdict line of ``make signoff``                                                  Time
===================  ================================================================================  ======
``pse_slice``        SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt,      1100 s
                     levels, faults, record
``pse_top``          SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, faults,         1951 s
                     record
``pse_slice_eco``    SIGNOFF PASS pse_slice_eco: 29 passed; not applicable: antenna, rebuilt,          1097 s
                     levels, faults, record
``pse_top_eco``      SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, faults, record      1938 s
``pse_slice_1150``   SIGNOFF PASS pse_slice_1150: 28 passed; not applicable: frozen, antenna,          1104 s
                     rebuilt, levels, faults, record
``pse_top_1150``     SIGNOFF PASS pse_top_1150: 30 passed; not applicable: frozen, antenna, faults,    2010 s
                     record
===================  ================================================================================  ======

The runs took longer than in release 1.0 (661 and 1,236 s for a slice and a
top) because three chains shared the cores at five each.  The record check
is not applicable in a run that writes the record, and the frozen check has
nothing to judge in the grade, which is built from synthesis and not as an
ECO on a routed database.

The grade's figures in its whole runs:

=========================================  ====================  ====================
Figure                                     ``pse_slice_1150``    ``pse_top_1150``
=========================================  ====================  ====================
Setup slack, SS, function mode             +20.1 ps              +42.7 ps
Hold slack, FF                             +10.6 ps              +11.7 ps
Setup slack, SS, shift mode                +5.674 ns             +5.573 ns
Decisions / acknowledgments per ns         2.3015 / 2.3015       2.3015 / 2.3015
Hazard run, decisions per ns               1.9655
Request-to-decision latency                12 cycles             12 cycles
Mutants caught                             100%                  93.3% (28 of 30),
                                                                 control 95%
Cells after synthesis / routed             20,544 / 28,632       22,934 / 35,360
Utilization                                59.87%
Power on the workload, TT                  148.3 mW              664.6 mW
Macros' share of the power                 135.5 mW              652.4 mW
Static drop, VDD                           0.30% (2.1 mV)        2.39% (16.7 mV)
Clock latency                              172 ps                340 ps
=========================================  ====================  ====================

The grade's top leaves the same three mutants as release 1.0's base top
(``p1_valid`` stuck at 1, rate ``replace[61]`` stuck at 0,
``clear_index[3]`` inverted), which the verification plan argues cannot be
told apart at the ports.

Own checks
----------

``make signoff`` then printed these lines, each the last line of its check:

.. code-block:: text

   own-checks: PASS own checks: 8 checks on each of base eco grade, 380 s
   own-checks-faults: PASS own checks failed on every damaged input, 91 s
   clock-tree: PASS clock_tree: 68 figures, worst slice clk skew 49.9 ps (func slow),
     top axi_clk skew 3.7 ps (func slow), top clk skew 72.7 ps (func slow), 26 s
   clock-tree-eco: PASS clock_tree_eco: 68 figures, worst slice clk skew 50.2 ps (func slow),
     top axi_clk skew 3.7 ps (func slow), top clk skew 72.4 ps (func slow), 24 s
   clock-tree-fault: PASS clock_tree failed on every damaged input: short_parasitics no_netlist, 24 s
   sim-xcheck: BENCH PASS, 1 s
   sim-xcheck-eco: BENCH PASS, 1 s
   eco-bench-matrix: PASS eco-bench-matrix: each bench passes on its own revision alone, 14 s
   eco-variants: loss_flag: PASS, cells 13 added, 4 moved, 1 resized, 2 removed (0.06% of 27414),
     new flops 1 on chains 4 and 1 clock leaves, setup +24.6 ps (slow), hold +3.5 ps (fast),
     router violations 0, equivalent, 123 s
   grade-1150-outline: outline and pins: die and 659 pins of build/pse_top_1150/final.def
     the same as in build/pse_top/final.def, 4 s
   grade-1150-outline-fault: PASS outline and pins failed on a moved pin, 3 s
   clock-tree-1150: PASS clock_tree_1150: 68 figures, worst slice clk skew 50.3 ps (func slow),
     top axi_clk skew 3.6 ps (func slow), top clk skew 67.9 ps (func slow), 25 s
   flow-vs-signoff-1150: PASS flow against sign-off: every end of pse_slice_1150 and pse_top_1150
     on both sides, 118 s
   flow-vs-signoff-1150-fault: PASS flow against sign-off failed on cut parasitics, 71 s
   PASS signoff: six whole runs and own-checks own-checks-faults clock-tree clock-tree-eco
     clock-tree-fault sim-xcheck sim-xcheck-eco eco-bench-matrix eco-variants grade-1150-outline
     grade-1150-outline-fault clock-tree-1150 flow-vs-signoff-1150 flow-vs-signoff-1150-fault

``grade-1150-outline`` also compared the grade's slice with release 1.0's:
its die and all 553 pins are the same.  The figures of the own checks on the
grade are in "Own checks on the speed grade 1.15 GHz" and those of the flow
against sign-off in "Layout flow against sign-off timing, speed grade
1.15 GHz".  On the base and ECO revisions every own check gave the figures
of release 1.0's release run.

Release runs
------------

``make release`` then ran the six whole runs again with ``--release``, in
three chains on the same build and against the record, in 2,926 s.  Every
report states ``release: true``.  The sign-off pending list then held one
project row, on the testbench's clock generator (Verification plan, "The
testbench's clock generator"), which names no check of these runs.

===================  ================================================================================  ======
Configuration        Verdict line of ``make release``                                                  Time
===================  ================================================================================  ======
``pse_slice``        SIGNOFF PASS pse_slice: 29 passed; not applicable: frozen, antenna, rebuilt,      964 s
                     levels, faults
``pse_top``          SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, antenna, faults          1933 s
``pse_slice_eco``    SIGNOFF PASS pse_slice_eco: 30 passed; not applicable: antenna, rebuilt,          967 s
                     levels, faults
``pse_top_eco``      SIGNOFF PASS pse_top_eco: 32 passed; not applicable: antenna, faults              1956 s
``pse_slice_1150``   SIGNOFF PASS pse_slice_1150: 29 passed; not applicable: frozen, antenna,          965 s
                     rebuilt, levels, faults
``pse_top_1150``     SIGNOFF PASS pse_top_1150: 31 passed; not applicable: frozen, antenna, faults     1936 s
===================  ================================================================================  ======

The release ran on a checkout of commit ``0bf4539``, which adds to
``85f5b0a`` the record of the run above, the pending row, documents and a
rewrite of the pin order script's comparison (same messages); none of them is
an input of a layout or of a whole run's figures.

Hand-off
--------

``make handoff`` then built the six folders on the same build in 124 s,
proving the grade's netlists again on the way.  Each holds 18 views and its
``MANIFEST``, and every result line of every manifest passed:

.. code-block:: text

   hand-off pse_slice: 19 files, every result passed
   hand-off pse_top: 19 files, every result passed
   hand-off pse_slice_eco: 19 files, every result passed
   hand-off pse_top_eco: 19 files, every result passed
   hand-off pse_slice_1150: 19 files, every result passed
   hand-off pse_top_1150: 19 files, every result passed
   hand-off complete: pse_slice pse_top pse_slice_eco pse_top_eco pse_slice_1150 pse_top_1150

The result lines of ``pse_top_1150``:

.. code-block:: text

   signoff       pass  PASS with 101 figures, from build/signoff/pse_top_1150/report.json,
                       on the files handed off and the views it read
   equivalence   pass  Verdict: EQUIVALENT (exit 0)
   clocks        pass  func axi_clk 1738 ps, clk 869 ps; shift clk 10000 ps, axi_clk 10000 ps,
                       as the limits of signoff/pse_top_1150.toml give them
   pins          pass  pin order of pse_top: 659 pins, the same in build/pse_top_1150/final.def;
                       659 pins, the same as in the ECO revision's pin table
   pin_document  pass  doc/pin_order.rst is the layout's

The sign-off reports that the folders carry are those of the release runs.

After the release, the hand-off sessions were given one shared opening of
the routed layout and the pin order script one keyed comparison (commits
``5c979a0`` and ``97fec46``).  ``make handoff`` rebuilt the views,
constraints and clock read-backs of all six folders with them on the same
build in 75 s, and every result of every manifest passed again.  The clock
read-back of the grade's top failed, as it must, on a copy whose ``clk``
read 952 ps ("func: clk has period 952 ps, the limits 869 ps").

Continuous integration
----------------------

The test command, run by ``.ci/run`` on a clean clone of commit ``e20134e``
with an empty ``HOME`` and ``build/``, passed all 22 steps in 1,727 s
(28.8 minutes), against 1,338 s before the grade's seven steps (its two
layouts through routing and views, both early checks, the outline against
release 1.0's and both equivalence proofs) were added.
After the hand-off and pin order scripts were reworked, the same command on
a clean clone of commit ``a4969af`` passed all 22 steps again in 1,672 s.

Layout picture
--------------

.. image:: ../doc/images/pse_slice_1150_place.png
   :width: 480
   :alt: the grade's placed slice: macro row below, fenced cost columns and tree above

The grade's placed slice, drawn by ``make doc/images/pse_slice_1150_place.png``
from the placed layout of the clean run: cells and macros only, with release
1.0's macro row, column fences and tree fence.
