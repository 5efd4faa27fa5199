Release 1.5 sign-off
====================

Release 1.5 adds the clock-gated revision of the ECO revision
(``pse_slice_gated`` and ``pse_top_gated``).  It was signed off in one
``make signoff`` of all eighteen configurations on a clean checkout of commit
``d5fa8c1`` with an empty ``build/``, after ``.ci/run`` on the same
checkout, at four threads for the layouts and three for each whole run:

.. code-block:: text

   .ci/run                                                   (33 min 35 s, 79 steps)
   make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record
   make release THREADS=4 SIGNOFF_JOBS=3 RELEASE_OUT=build/release_runs \
        RELEASE_CHAINS="signoff-chain-pse_slice_gated+pse_top_gated"
   make handoff-pse_slice_gated handoff-pse_top_gated THREADS=4 HANDOFF_REPORTS=build/release_runs

The release runs and the hand-off ran from a second clone of the same commit
on the same build, with the record that the clean run wrote, once its whole
runs had ended and while its checks ran; the hand-off needed the release
runs again, as "Hand-off" below tells.  Commit ``d5fa8c1`` holds the gated
slice's new repair on global routes and stage reserve (runs, "Gated slice
utilization"); the development build's runs of commit ``eb9e1e2`` that came
before are kept at the end of this record.

Clean sign-off
--------------

``make signoff`` ended with ``PASS signoff`` after 4 h 43 min: 134 s of
layout (the CI run before it had laid out most levels), 9,250 s of whole
runs and 2 h 6 min of checks, which shared the machine with the release runs
and a CI run.

.. code-block:: text

   layout of both revisions, the speed grade, the derivative and the revisions of releases 1.3 to 1.5: 134 s
   18 whole runs in 5 slots of 3 threads
   whole runs: 9250 s
   own-checks: PASS own checks: 8 checks on each of base eco grade p8 spare metal metal_loss_flag metal_tie_break gated, 1247 s
   own-checks-faults: PASS own checks failed on every damaged input, 619 s
   clock-tree-gated: PASS clock_tree_gated: 68 figures, worst slice clk skew 56.5 ps (func slow), top axi_clk skew 5.7 ps
       (func slow), top clk skew 71.8 ps (func slow), slice loop gated against free 33.8 ps (func slow), top loop gated
       against free 49.1 ps (func slow), gate outputs 54.3 ps, 29 s, 33 s
   gating-proofs: PASS gating-proofs: 7 units proved equal to their ungated form, 198 s
   handoff-gates-fault: PASS the list failed on the renamed gate u_issue.u_request.g_entry[3].u_gate_spare and on nothing else, 4 s
   gating-power: PASS gating power top: logic power 53.8% below the ECO revision's (target 15%), 5 s
   stage-slack-gated-fault: PASS stage check failed on a reference a nanosecond above the ECO revision's, 74 s
   PASS signoff: 18 whole runs and own-checks own-checks-faults clock-tree ... stage-slack-gated-fault

All eighteen whole runs gave ``SIGNOFF PASS`` in five slots of three threads
(9,250 s).  ``make release`` passed both gated whole runs at the release
bars (``PASS release: 2 whole runs at the release bars``, 3,970 s), each
report stating ``release: true`` and every recorded figure within the
record.  The sixteen configurations of releases 1.0 to 1.4 wrote the same
recorded figures as in release 1.4's clean run; only the gated rows of
``signoff.csv`` moved, since both gated levels were laid out again.

=====================  ==================================================================================  ======
Configuration          Verdict line                                                                        Time
=====================  ==================================================================================  ======
``pse_slice_gated``    SIGNOFF PASS pse_slice_gated: 28 passed; not applicable: frozen, antenna, rebuilt,  2158 s
                       levels, faults, record
``pse_top_gated``      SIGNOFF PASS pse_top_gated: 30 passed; not applicable: frozen, antenna, faults,     2534 s
                       record
``pse_slice_gated``,   SIGNOFF PASS pse_slice_gated: 29 passed; not applicable: frozen, antenna, rebuilt,  1325 s
release bars           levels, faults
``pse_top_gated``,     SIGNOFF PASS pse_top_gated: 31 passed; not applicable: frozen, antenna, faults      2639 s
release bars
=====================  ==================================================================================  ======

.. code-block:: text

   pse_slice_gated  setup_slack_ns=0.01877 hold_slack_ns=0.010015 power_mw=130.3 cell_area_um2=4208.36
   pse_top_gated    setup_slack_ns=0.05328 hold_slack_ns=0.013299 power_mw=580.456 cell_area_um2=4919.88

The whole runs took longer than on the development build (2,158 s against
1,210 s for the gated slice): beside the five slots ran, for their first 70
minutes, the whole runs of both gated levels on the development build (the
same layouts, whose figures match the clean run's), and for their last 20
minutes a CI run.

Power
-----

``make gating-power`` reads both revisions' whole runs of the clean run.  The
enabled share of each group is the toggle rate of its gates' outputs over
the clock's, from the workload run's activity.

.. code-block:: text

   part             ECO mW  gated mW
   clock             3.817     2.545
   sequential        7.228     3.402
   combinational     0.611     0.562
   logic            11.656     6.509
   48 gates, 3079 gated flops
   PASS gating power slice: logic power 44.2% below the ECO revision's (target 15%)
   part             ECO mW  gated mW
   clock             3.449     1.960
   sequential        6.840     2.505
   combinational     0.572     0.550
   logic            10.861     5.015
   69 gates, 3384 gated flops
   PASS gating power top: logic power 53.8% below the ECO revision's (target 15%)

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

Against the development build's layouts the new ones lowered mostly the
clock power (2.601 to 2.545 mW in the slice, 2.002 to 1.960 mW at the top)
and a little of the combinational power (0.584 to 0.562 and 0.561 to 0.550
mW), with the same gates and enabled shares.  The specification's budget
expected 23.9% and 46.9%.  It took every slice's share of decisions as one
half, as in sustained traffic, while the workload run spends most of its
22,154 cycles on table setup over AXI4-Lite: the stage C gates open in 7% of
its cycles.  The saving in sustained traffic is therefore smaller than the
figures above, and the budget's figures are the better guide to it.

Own checks and proofs
---------------------

=====================================  ============================================================================
Check                                  Result on the gated revision
=====================================  ============================================================================
``scan-shift-slice``, ``-top``         PASS: 8 chains of 666 to 667 flops, 3 inverting; 36 chains of 738
``flat-timing``                        PASS: setup +11.5 ps, hold +8.1 ps
``stage-slack``                        PASS: T +53.0, W +99.2, bypass +72.8, queue +95.1 ps, each at least the
                                       ECO revision's from its own log (+32.2, +76.3, +22.8, +45.2 ps)
``stage-slack-gated-fault``            PASS: fails on a reference a nanosecond above the ECO revision's
``vt-share``                           PASS: slice 0.0%, top 4.4%
``utilization``                        PASS: 59.8% against 58% within 2 points
``channels``                           PASS: 7.992 um
``ir-sum``                             PASS: 2.37% on VDD, 1.87% on VSS
``clock-tree-gated``, ``-fault``       PASS: loop gated against free 33.8 ps (slice), 49.1 ps (top); worst
                                       gate output slew 54.3 ps; the fault case fails at a limit of 53.3 ps
``gated-outline``, ``-fault``          PASS: die and 659 pins of the top equal to release 1.0's; fails on a moved
                                       pin
``xcheck-netlist-base``, ``-eco``,     PASS: 11 control outputs known from cycle 3 in each revision; the fault
``-gated``, ``-fault``                 case fails on ``dec0_status``
``gating-proofs``, ``-fault``          PASS: 7 units proved equal to their ungated form; each fault ends in a
                                       counterexample
``formal-mutants-gated``, ``-fault``   PASS: the gated draw's survivors in the slice proved unobservable; each
                                       bad input ends in a counterexample; the flag clear mutant is listed
``handoff-gates-fault``                PASS: the list fails on a renamed gate and on nothing else
``gating-power``, ``-fault``           PASS: 44.2% and 53.8%; fails on a target of 50%
=====================================  ============================================================================

Every other check of ``make signoff`` passed on its revision, as listed in
the run's summary (``build/signoff_summary``).

Hand-off
--------

The first ``make handoff`` in the second clone failed on the gated slice.
It ran with ``HANDOFF_MAKE`` at its default, which makes the layouts'
products first, where release 1.4's hand-off had emptied it for the same
reason that follows.  The GDS merge and the timing views are redone by file
dates, and in a fresh checkout the merge script is newer than the build's
GDS, so make merged the slice's GDS again.  The new file carries a new time
stamp in its header, and the manifest refused it: ``pse_slice_gated.gds differs from the
build/pse_slice_gated/final.gds that sign-off judged``.  The timing views
came out byte for byte the same.  The top's GDS was merged again before any
further run, the slice's release run was made again on the merged GDS
(``SIGNOFF PASS``, 711 s at six threads), and the top's first repeat failed
``levels`` and ``record``: its level check reads the slice's run under
``build/signoff``, which had judged the first GDS, and without it the top's
power left out the slices (59.3 mW).  The slice's whole run was then made
again under ``build/signoff`` on the merged GDS (``SIGNOFF PASS pse_slice_gated: 29 passed``, the record included, 678 s at eight threads, every figure as in the clean run), the top's
release run after it (``SIGNOFF PASS pse_top_gated: 31 passed``, 1,027 s at
eight threads, ``release: true``), and the hand-off:

.. code-block:: text

   pse_slice_gated: signoff pass: PASS with 95 figures, from build/release_runs/pse_slice_gated/report.json,
       on the files handed off and the views it read
   hand-off pse_slice_gated: 20 files, every result passed
   pse_top_gated: signoff pass: PASS with 101 figures, from build/release_runs/pse_top_gated/report.json,
       on the files handed off and the views it read
   hand-off pse_top_gated: 20 files, every result passed

Both folders carry pins and pin order equal to release 1.0's, both
equivalence results EQUIVALENT, and the clock gate lists (48 gates in 10
groups on 3,079 flops; 69 in 7 groups on 3,384).  The figures of the
repeated runs equal the clean run's.  The clean run's own whole run of the
gated slice, under ``build/signoff``, was replaced by the repeat; both judged
the same layout, and the DEF, netlist and views are the same files.

Continuous integration
----------------------

``.ci/run`` on the clean clone of ``d5fa8c1``, before the clean run, passed
all 79 steps in 33 min 35 s.  On a clean clone of ``2f7ba7e``, the last
commit that changes a script (the gated slice's picture), it passed all 79
steps in 33 min 22 s, with the machine shared with the clean run's checks
and the release runs.  Alone on a clean clone of ``faafc6f``, whose later
commits change records and pictures only, it passed all 79 steps in 28 min
19 s.

Development build (commit ``eb9e1e2``)
--------------------------------------

Before the change of ``d5fa8c1``, the gated levels were laid out on a
development build from the inputs of commit ``eb9e1e2`` and signed off there
(``make signoff-run-pse_top_gated SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``,
then both chains with ``--release``).  Those layouts held the gated slice at
60.4% of its core, and ``d5fa8c1`` replaced them.  Their figures:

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

Power on the development build:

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
