Release 1.0 sign-off
====================

The release was signed off from a clean checkout of commit ``b2745b9``, with
an empty ``build/``, at four threads for the layout and seven cores for each
of the two chains of whole runs:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record
   make release THREADS=4 SIGNOFF_JOBS=7
   make handoff THREADS=4

``make signoff`` took 2,752 s (45.9 minutes): 339 s for the layouts of both
revisions, about 31 minutes for the two chains of whole runs side by side,
and the rest for the own checks and the ECO changes each alone.  Its
figures are in ``signoff.csv`` beside this page, written by ``--record``.
The base slice's final DEF is byte for byte the one of an earlier build at
the same thread count.

Whole runs
----------

==================  ===============================================================================  ======
Configuration       Verdict line of ``make signoff``                                                 Time
==================  ===============================================================================  ======
``pse_slice``       SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt,     661 s
                    levels, faults, record
``pse_top``         SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, faults,        1236 s
                    record
``pse_slice_eco``   SIGNOFF PASS pse_slice_eco: 29 passed; not applicable: antenna, rebuilt,         665 s
                    levels, faults, record
``pse_top_eco``     SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, faults, record     1252 s
==================  ===============================================================================  ======

The record check is not applicable in a run that writes the record.  The
release runs that follow compare their figures with it.

Release runs
------------

``make release`` then ran the four whole runs again with ``--release``, on
the same build and against the record, in 1,970 s.  Every report states
``release: true``.

==================  ===============================================================================  ======
Configuration       Verdict line of ``make release``                                                 Time
==================  ===============================================================================  ======
``pse_slice``       SIGNOFF PASS pse_slice: 29 passed; not applicable: frozen, antenna, rebuilt,     644 s
                    levels, faults
``pse_top``         SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, antenna, faults         1312 s
``pse_slice_eco``   SIGNOFF PASS pse_slice_eco: 30 passed; not applicable: antenna, rebuilt,         647 s
                    levels, faults
``pse_top_eco``     SIGNOFF PASS pse_top_eco: 32 passed; not applicable: antenna, faults             1322 s
==================  ===============================================================================  ======

Own checks
----------

``make signoff`` then printed these lines, each the last line of its check:

.. code-block:: text

   own-checks: PASS own checks: 8 checks on each of base eco, 221 s
   own-checks-faults: PASS own checks failed on every damaged input, 57 s
   clock-tree: PASS clock_tree: 68 figures, worst slice clk skew 49.9 ps (func slow),
     top axi_clk skew 3.7 ps (func slow), top clk skew 72.7 ps (func slow), 25 s
   clock-tree-eco: PASS clock_tree_eco: 68 figures, worst slice clk skew 50.2 ps (func slow),
     top axi_clk skew 3.7 ps (func slow), top clk skew 72.4 ps (func slow), 32 s
   clock-tree-fault: PASS clock_tree failed on every damaged input: short_parasitics no_netlist, 22 s
   sim-xcheck: BENCH PASS, 1 s
   sim-xcheck-eco: BENCH PASS, 0 s
   eco-bench-matrix: PASS eco-bench-matrix: each bench passes on its own revision alone, 12 s
   eco-variants: loss_flag: PASS, cells 13 added, 4 moved, 1 resized, 2 removed (0.06% of 27414),
     new flops 1 on chains 4 and 1 clock leaves, setup +24.6 ps (slow), hold +3.5 ps (fast),
     router violations 0, equivalent, 124 s
   PASS signoff: four whole runs and own-checks own-checks-faults clock-tree clock-tree-eco
     clock-tree-fault sim-xcheck sim-xcheck-eco eco-bench-matrix eco-variants

The own checks' figures on the two revisions:

==================================  =============================  =============================
Check                               Base                           ECO
==================================  =============================  =============================
Scan shift, slice                   8 chains of 663 to 664 flops   8 chains of 663 to 673 flops,
                                                                   21 new registers on chains 1
                                                                   to 4
Scan shift, top                     36 chains of 733 to 736 flops  36 chains of 733 to 745 flops,
                                                                   each new register on four
Flat timing, setup / hold           +24.8 / +8.2 ps                +1.8 / +8.2 ps
Stage T / W at SS, sign-off's       +101.4 / +72.2 ps              +32.2 / +22.8 ps
parasitics
SLVT share, slice / top             0.0% / 4.9%                    0.0% / 4.9%
Slice utilization                   59.3%                          59.6%
Channels                            7.992 um                       7.992 um
Summed drop, VDD / VSS              2.45% / 1.91%                  2.46% / 1.91%
Clock skew, all sinks, SS           72.7 ps                        72.4 ps
==================================  =============================  =============================

Flat timing uses the router's timer, which reads the slices' worst paths
15 ps (base) and 21 ps (ECO) below sign-off.  The clock figures of the top
differ from those in "Clock trees: insertion delay and skew on the final
layouts", which were measured before the top's layout constraints gave the
input ports 20 ps less; the integration notes quote this run.

Hand-off
--------

``make handoff`` then built the four folders on the same build in 77 s,
proving the ECO slice's netlist again on the way.  Each holds 18 views and
its ``MANIFEST``, and every result line of every manifest passed:

.. code-block:: text

   hand-off pse_slice: 19 files, every result passed
   hand-off pse_top: 19 files, every result passed
   hand-off pse_slice_eco: 19 files, every result passed
   hand-off pse_top_eco: 19 files, every result passed
   hand-off complete: pse_slice pse_top pse_slice_eco pse_top_eco

The result lines of ``pse_top_eco``, for one:

.. code-block:: text

   result  signoff       pass  PASS with 104 figures, from build/signoff/pse_top_eco/report.json,
                               on the files handed off and the views it read
   result  equivalence   pass  the base top's result, whose netlist this revision keeps:
                               Verdict: EQUIVALENT (exit 0)
   result  pins          pass  pin order of pse_top: 659 pins, the same in build/pse_top_eco/final.def
   result  pin_document  pass  doc/pin_order.rst is the layout's
   status  complete

The sign-off reports that the folders carry are those of the release runs.

After the release, the own checks were given one shared parasitics check
(commit ``0080c67``).  ``make own-checks``, ``own-checks-faults``,
``clock-tree``, ``clock-tree-eco`` and ``clock-tree-fault`` ran again on the
same build with the new scripts and gave the same figures and verdicts, and
the stage slack check failed on a copy of the slice's SS parasitics cut in
half ("16010 loaded nets without parasitics").
