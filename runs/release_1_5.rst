Release 1.5 sign-off
====================

Release 1.5 adds the clock-gated revision of the ECO revision
(``pse_slice_gated`` and ``pse_top_gated``).  Its layouts were built on a
development build at four threads from the inputs of commit ``eb9e1e2``
(``make top-gated-views THREADS=4``), after the first layouts of the record
"First gated layout", and its whole runs ran on that build:

.. code-block:: text

   make signoff-run-pse_top_gated SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
   make signoff-chain-pse_slice_gated SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release \
        SIGNOFF_LOG=build/release_summary SIGNOFF_OUT=build/release_runs
   make signoff-chain-pse_top_gated SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release \
        SIGNOFF_LOG=build/release_summary SIGNOFF_OUT=build/release_runs

The first command runs the slice (six threads) and then the top.  No clean
``make signoff`` of all eighteen configurations has been run for this
release, so the sixteen rows of releases 1.0 to 1.4 rest on release 1.4's
clean run, and the layouts, whole runs and checks below on this build.  The
recorded figures were added to ``signoff.csv`` beside this page, 34 rows for
the two configurations.

Whole runs
----------

=====================  ==================================================================================  ======
Configuration          Verdict line                                                                        Time
=====================  ==================================================================================  ======
``pse_slice_gated``    SIGNOFF PASS pse_slice_gated: 28 passed; not applicable: frozen, antenna, rebuilt,  1210 s
                       levels, faults, record
``pse_top_gated``      SIGNOFF PASS pse_top_gated: 30 passed; not applicable: frozen, antenna, faults,     1347 s
                       record
``pse_slice_gated``,   SIGNOFF PASS pse_slice_gated: 29 passed; not applicable: frozen, antenna, rebuilt,  1502 s
release bars           levels, faults
``pse_top_gated``,     SIGNOFF PASS pse_top_gated: 31 passed; not applicable: frozen, antenna, faults      1909 s
release bars
=====================  ==================================================================================  ======

.. code-block:: text

   pse_slice_gated  setup_slack_ns=0.032686 hold_slack_ns=0.011128 power_mw=130.38 cell_area_um2=4307.1
   pse_top_gated    setup_slack_ns=0.061838 hold_slack_ns=0.012943 power_mw=580.83 cell_area_um2=4964.6

Power
-----

``make gating-power`` reads both revisions' whole runs: the ECO revision's
from release 1.4's clean run, whose inputs this release leaves unchanged,
and the gated revision's from the runs above.  The enabled share of each
group is the toggle rate of its gates' outputs over the clock's, from the
workload run's activity.

.. code-block:: text

   part             ECO mW  gated mW
   clock             3.817     2.601
   sequential        7.228     3.404
   combinational     0.611     0.584
   logic            11.656     6.588
   48 gates, 3079 gated flops
   PASS gating power slice: logic power 43.5% below the ECO revision's (target 15%)
   part             ECO mW  gated mW
   clock             3.449     2.002
   sequential        6.840     2.505
   combinational     0.572     0.561
   logic            10.861     5.067
   69 gates, 3384 gated flops
   PASS gating power top: logic power 53.3% below the ECO revision's (target 15%)

==============================================  =====  =====  =======
Group                                           Gates  Flops  Enabled
==============================================  =====  =====  =======
slice: stage C results                          16     864    0.070
slice: tree leaves                              4      232    0.070
slice: stage T / W entries                      2      208    0.070
slice: write registers                          2      546    0.165
slice: configuration read data                  1      64     0.019
slice: status                                   1      49     0.070
slice: request / acknowledgment buffers         16     840    0.010
slice: decision queue                           6      276    0.001
top: request / acknowledgment staging           32     1,728  0.018
top: merge buffers                              32     1,472  0.009
top: bridge                                     2      88     0.053
top: decision / acknowledgment / drop counters  3      96     0.139 / 0.127 / 0.001
==============================================  =====  =====  =======

The specification's budget expected 23.9% and 46.9%.  It took every slice's
share of decisions as one half, as in sustained traffic, while the workload
run spends most of its 22,154 cycles on table setup over AXI4-Lite: the
stage C gates open in 7% of its cycles.  The saving in sustained traffic is
therefore smaller than the figures above, and the budget's figures are the
better guide to it.

Own checks and proofs
---------------------

=====================================  ============================================================================
Check                                  Result on the gated revision
=====================================  ============================================================================
``scan-shift-slice``, ``-top``         PASS: 8 chains of 666 to 667 flops, 3 inverting; 36 chains of 738
``flat-timing``                        PASS: setup +21.1 ps, hold +5.3 ps
``stage-slack``                        PASS: T +86.0, W +121.5, bypass +84.9, queue +115.6 ps (ECO revision:
                                       +32.2, +76.3, +22.8, +45.2 ps)
``vt-share``                           PASS: slice 0.0%, top 5.2%
``utilization``                        FAIL: 60.4% against 58% within 2 points, in ``signoff/pending``
``channels``                           PASS: 7.992 um
``ir-sum``                             PASS: 2.37% on VDD, 1.87% on VSS
``clock-tree-gated``                   PASS: loop gated against free 33.4 ps (slice), 50.5 ps (top); worst
                                       gate output slew 57.2 ps
``gated-outline``                      PASS: die and 553 and 659 pins equal to release 1.0's
``xcheck-netlist-base``, ``-eco``,     PASS: 11 control outputs known from cycle 3 (base and ECO too); the fault
``-gated``, ``-fault``                 case fails on ``dec0_status``
``slice-gated-equiv``, ``top-...``     EQUIVALENT (exit 0) at both levels
``gating-proofs``, ``-fault``          PASS: 7 units proved; each fault ends in a counterexample
``formal-mutants-gated``, ``-fault``   PASS: 22 proofs; the flag clear mutant is seen and listed
``gating-power``                       PASS: 43.5% and 53.3%
=====================================  ============================================================================

Hand-off
--------

``make handoff-pse_slice_gated handoff-pse_top_gated HANDOFF_MAKE=
HANDOFF_REPORTS=build/release_runs`` built both folders from the release
runs' reports, 20 files each, every result of their manifests passing,
with pins and pin order equal to release 1.0's at both levels.  Both
release runs state ``release: true`` and every recorded figure equal to the
record.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``eb9e1e2`` passed all 79 steps in
36 min 15 s, and on one of commit ``04f9b7d`` in 35 min 29 s, each with the
machine shared with the gated whole runs for its whole time.  Alone on a
clean clone of commit ``2641552``, the last commit that changes a script, it
passed all 79 steps in 31 min 28 s.  The gated lane adds the function checks, layouts, early checks,
floorplan and scan targets, layout checks, equivalence and the gate-level
four-state check with its fault of the gated revision, and the outline
comparison comes last.
