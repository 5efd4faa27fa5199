Release 1.4 sign-off
====================

Release 1.4 adds each late change alone as a metal-only revision on release
1.3's spare base: the loss-saturation flag alone (``pse_slice_metal_loss_flag``
and ``pse_top_metal_loss_flag``) and the tie-break alone
(``pse_slice_metal_tie_break`` and ``pse_top_metal_tie_break``).  All sixteen
configurations of releases 1.0 to 1.4 were signed off from a clean checkout
of commit ``b745236``, with an empty ``build/``.  ``.ci/run`` ran first on
that checkout and laid every level out; ``make signoff`` then followed on the
same build, at four threads for the layouts and three cores for each whole
run:

.. code-block:: text

   .ci/run
   make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

The machine has 15 cores, so ``make signoff`` ran the sixteen whole runs in
five slots of three threads, in chain order (the grade, the metal revision,
the ECO revision, the flag alone, the tie-break alone, the spare base, the
base revision and the derivative), each top after its slice.  No more than
15 threads ran at once.

``make signoff`` took 11,230 s (3 h 7 min): 116 s for what the layouts of
CI had left (views, GDS and the single changes' netlists), 8,341 s (2 h
19 min) for the sixteen whole runs, and 2,773 s for the own checks.  Release
1.3's six chains had taken 6,211 s side by side at 24 threads on the same
15 cores; the sixteen runs in slots took 8,341 s, and each run about as long
as a run of release 1.3's release runs, which ran alone at four threads
(1,470 s for a slice, 2,770 s for a top).  The figures are in
``signoff.csv`` beside this page, written by ``--record``.  The rows of
releases 1.0 to 1.3 came out unchanged, and 68 rows were added for the four
new configurations.

Whole runs
----------

=============================  ==================================================================================  ======
Configuration                  Verdict line of ``make signoff``                                                    Time
=============================  ==================================================================================  ======
``pse_slice``                  SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt,        1352 s
                               levels, faults, record
``pse_top``                    SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, faults, record    3263 s
``pse_slice_eco``              SIGNOFF PASS pse_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels,    1467 s
                               faults, record
``pse_top_eco``                SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, faults, record        3152 s
``pse_slice_1150``             SIGNOFF PASS pse_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt,   1468 s
                               levels, faults, record
``pse_top_1150``               SIGNOFF PASS pse_top_1150: 30 passed; not applicable: frozen, antenna, faults,      3009 s
                               record
``pse_slice_p8``               SIGNOFF PASS pse_slice_p8: 28 passed; not applicable: frozen, antenna, rebuilt,     1141 s
                               levels, faults, record
``pse_top_p8``                 SIGNOFF PASS pse_top_p8: 30 passed; not applicable: frozen, antenna, faults,        2574 s
                               record
``pse_slice_spare``            SIGNOFF PASS pse_slice_spare: 28 passed; not applicable: frozen, antenna,           1421 s
                               rebuilt, levels, faults, record
``pse_top_spare``              SIGNOFF PASS pse_top_spare: 30 passed; not applicable: frozen, antenna, faults,     3221 s
                               record
``pse_slice_metal``            SIGNOFF PASS pse_slice_metal: 29 passed; not applicable: antenna, rebuilt, levels,  1506 s
                               faults, record
``pse_top_metal``              SIGNOFF PASS pse_top_metal: 31 passed; not applicable: antenna, faults, record      2947 s
``pse_slice_metal_loss_flag``  SIGNOFF PASS pse_slice_metal_loss_flag: 29 passed; not applicable: antenna,         1471 s
                               rebuilt, levels, faults, record
``pse_top_metal_loss_flag``    SIGNOFF PASS pse_top_metal_loss_flag: 31 passed; not applicable: antenna, faults,   3193 s
                               record
``pse_slice_metal_tie_break``  SIGNOFF PASS pse_slice_metal_tie_break: 29 passed; not applicable: antenna,         1515 s
                               rebuilt, levels, faults, record
``pse_top_metal_tie_break``    SIGNOFF PASS pse_top_metal_tie_break: 31 passed; not applicable: antenna, faults,   3147 s
                               record
=============================  ==================================================================================  ======

The slices of both single-change revisions pass ``frozen`` with no change
and no exception in base layers, ports, pins, pin order, outline and clock
tree against the spare base, and report 0 cells added, removed, resized or
moved against the 2% limit.  Their tops keep the spare top's ports, netlist
and clock tree.  Sign-off's ``rtl`` check proves every output, clock, reset
and macro input of each slice equal to the revision's own patched RTL, and
all but 55 (flag) and 58 (tie-break) of some 5,350 register next states; it
settles those on 20,000 random cycles, as on the metal revision (60).  The
equivalence checker proves each slice equal to its RTL in full (``make
slice-metal-loss_flag-equiv slice-metal-tie_break-equiv``, in CI and in the
hand-off).

Release 1.4's figures in its whole runs:

=========================================  ===============  ===============  ===============  ===============
Figure                                     Slice, flag      Top, flag        Slice,           Top,
                                           alone            alone            tie-break alone  tie-break alone
=========================================  ===============  ===============  ===============  ===============
Setup slack, SS, function mode             +41.3 ps         +67.2 ps         +43.2 ps         +67.2 ps
Hold slack, FF                             +11.5 ps         +13.7 ps         +11.6 ps         +13.7 ps
Setup slack, SS, shift mode                +5.668 ns        +5.536 ns        +5.668 ns        +5.536 ns
Decisions / acknowledgments per ns         2.1008 / 2.1008  2.1008 / 2.1008  2.1008 / 2.1008  2.1008 / 2.1008
Request-to-decision latency                12 cycles        12 cycles        12 cycles        12 cycles
Mutants caught, all / control              30 of 30,        28 of 30,        30 of 30,        28 of 30,
                                           20 of 20         19 of 20         20 of 20         19 of 20
Cells after synthesis / placed             20,315 / 27,736  22,251 / 35,084  20,765 / 27,736  22,251 / 35,084
Utilization                                59.68%                            59.68%
Power on the workload, TT                  135.4 mW         606.9 mW         135.4 mW         606.9 mW
Worst static drop                          0.38%            2.18%            0.38%            2.18%
Clock latency (mean arrival, SS)           180 ps           344 ps           180 ps           344 ps
=========================================  ===============  ===============  ===============  ===============

The slices' synthesis counts are those of each revision's RTL, which
sign-off synthesizes on its own; their placed cells are the spare base's,
since the metal-only stage adds none.  The tops read the same top paths as
the spare top, whose netlist they keep.

Own checks
----------

``make signoff`` then printed these lines for release 1.4's checks, each
the last line of its check (those of releases 1.0 to 1.3 as in their own
records, with the same figures):

.. code-block:: text

   own-checks: PASS own checks: 8 checks on each of base eco grade p8 spare metal
     metal_loss_flag metal_tie_break, 1051 s
   own-checks-faults: PASS own checks failed on every damaged input, 603 s
   eco-variants: tie_break: PASS, cells of the spare base 0 added, 0 removed, 0 moved or resized
     (of 53778), spares used 1 (0 flops), registers connected 20, nets routed again 29,
     setup +30.5 ps (slow), hold +5.9 ps (fast), router violations 0, equivalent
   eco-variants: loss_flag: PASS, cells of the spare base 0 added, 0 removed, 0 moved or resized
     (of 53778), spares used 17 (1 flops), registers connected 0, nets routed again 46,
     setup +28.4 ps (slow), hold +5.9 ps (fast), router violations 0, equivalent
   flow-vs-signoff-metal: PASS flow against sign-off: every end of pse_slice_metal and
     pse_top_metal on both sides, 129 s
   flow-vs-signoff-p8: PASS flow against sign-off: every end of pse_slice_p8 and pse_top_p8 on
     both sides, 97 s
   sim-xcheck-loss_flag: BENCH PASS, 2 s
   clock-tree-metal-loss_flag: PASS clock_tree_metal_loss_flag: 68 figures, worst slice clk skew
     45.2 ps (func slow), top axi_clk skew 4.2 ps (func slow), top clk skew 55.3 ps (func slow), 26 s
   base-layers-slice-loss_flag: base layers: PASS, 0.000 um2 differ over 12 layers, 27 s
   base-layers-top-loss_flag: base layers: PASS, 0.000 um2 differ over 13 layers, 44 s
   sim-xcheck-tie_break: BENCH PASS, 3 s
   clock-tree-metal-tie_break: PASS clock_tree_metal_tie_break: 68 figures, worst slice clk skew
     45.2 ps (func slow), top axi_clk skew 4.2 ps (func slow), top clk skew 55.3 ps (func slow), 25 s
   base-layers-slice-tie_break: base layers: PASS, 0.000 um2 differ over 12 layers, 30 s
   base-layers-top-tie_break: base layers: PASS, 0.000 um2 differ over 13 layers, 48 s
   PASS signoff: 16 whole runs and own-checks own-checks-faults ... base-layers-top-tie_break

The own checks on the two single-change revisions:

.. code-block:: text

   PASS scan_shift pse_slice_metal_loss_flag: 8 chains of 670 to 671 flops, 4 of them inverting,
     96 bits each; 1 new registers on chains 4 (spare spare_flag_1_2 on 4)
   PASS scan_shift pse_top_metal_loss_flag: 36 chains of 742 to 744 flops, 0 of them inverting,
     96 bits each; 1 new registers on chains 4, 12, 20, 28 (spare spare_flag_1_2 on 4 12 20 28)
   PASS flat_timing pse_top_metal_loss_flag: setup +28.4 ps, hold +8.8 ps
   stage_T_ps 83.5 232 u_tree.leaf_sum[11]$_DFF_P_/D
   stage_W_bypass_ps 81.5 273 u_update.bypass_data[48]$_DFF_P_/D
   stage_W_queue_ps 77.5 331 u_update.u_decision.entry[2][24]$_DFFE_PP_/D
   PASS vt_share pse_top_metal_loss_flag: 1,691 of 35,084 cells SLVT, 4.8% (limit 32%)
   PASS utilization pse_slice_metal_loss_flag: 59.7% of the core, target 58% within 2 points
   PASS ir_sum: VDD pse_slice_metal_loss_flag 0.28% + pse_top_metal_loss_flag 2.18% = 2.46%;
     VSS 0.38% + 1.64% = 2.02% of the supply (limit 3% a rail)
   PASS scan_shift pse_slice_metal_tie_break: 8 chains of 670 to 671 flops, 4 of them inverting,
     96 bits each; 20 new registers on chains 0, 1, 2, 3, 4
   PASS scan_shift pse_top_metal_tie_break: 36 chains of 742 to 744 flops, 0 of them inverting,
     96 bits each; 20 new registers on chains 0 to 4, 8 to 12, 16 to 20, 24 to 28
   PASS flat_timing pse_top_metal_tie_break: setup +30.5 ps, hold +8.8 ps
   stage_T_ps 83.6 232 u_tree.leaf_sum[11]$_DFF_P_/D
   stage_W_bypass_ps 81.3 273 u_update.bypass_data[48]$_DFF_P_/D
   stage_W_queue_ps 77.6 331 u_update.u_decision.entry[2][24]$_DFFE_PP_/D
   PASS vt_share pse_top_metal_tie_break: 1,691 of 35,084 cells SLVT, 4.8% (limit 32%)
   PASS utilization pse_slice_metal_tie_break: 59.7% of the core, target 58% within 2 points
   PASS ir_sum: VDD pse_slice_metal_tie_break 0.28% + pse_top_metal_tie_break 2.18% = 2.46%;
     VSS 0.38% + 1.64% = 2.02% of the supply (limit 3% a rail)

Both slices read 0 SLVT cells and the channels 7.992 um, as release 1.3.
The scan check now takes the metal stage's two lists, the used spare flops
and the connected registers, and holds each to the stage's own count: the
metal revision of release 1.3 reads 21 new registers (its spare flop and
the 20 mark registers), the flag alone 1 and the tie-break alone 20.  Its
damaged inputs failed, each for its own reason:

.. code-block:: text

   FAIL scan_shift pse_slice_metal_loss_flag: .../metal_loss_flag_empty.flops lists 0 used spare
     flops, the stage used 1
   FAIL scan_shift pse_slice_metal_tie_break: .../metal_tie_break_unused.flops lists 1 used spare
     flops, the stage used 0
   FAIL scan_shift pse_slice_metal_tie_break: new register
     g_cost[0].g_column.u_cost.newest_mark$_DFF_P_ (...) is on chain 2, its list gives 3
   FAIL scan_shift pse_slice_metal: .../metal_empty.flops lists 0 used spare flops, the stage used 1
   FAIL scan_shift pse_slice_metal: .../metal_empty.registers gives 0 connected registers, the
     stage connected 20

The four-state check ran on each single-change RTL for the first time and
passed.  The clock trees of both revisions equal the metal revision's to
0.1 ps.  Flat timing finds each revision's worst setup path inside a slice
(+28.4 ps with the flag, +30.5 ps with the tie-break) and its worst hold at
an AXI input of the top (+8.8 ps).  The layout flow was compared with
sign-off end by end on the metal revision and the derivative in the same
run (runs, "Layout flow against sign-off timing, metal revision and
derivative"); the single-change revisions were not compared.

Continuous integration
----------------------

``.ci/run`` ran on the clean checkout above with an empty ``HOME`` and an
empty ``build/``: 63 steps passed and none failed in 32 min 53 s, in four
lanes at four threads each.  It shared the machine for its whole time with
the tops of two earlier whole runs of the single-change revisions (at a
lower priority), which were stopped before they ended once the clean run was
under way.  The release 1.3 lane now also builds each single change's
metal-only stage, views and top, proves its slice equal to its RTL, runs its
four-state check and compares its base layers with the spare base at both
levels; these ten steps took 392 s of the lane's 1,847 s, and the release
1.0 lane (1,951 s) stayed the longest.  Run again alone on a clean checkout
of commit ``2fb2060`` (which adds to ``b745236`` the release and hand-off
options above, records and documents), the same 63 steps passed in
24 min 39 s.

Release runs
------------

``make release`` then ran release 1.4's four whole runs again with
``--release``, in two chains against the record, on the same build, from a
second checkout of commit ``dbb2869`` (which adds to ``b745236`` the option
of release runs writing to a folder of their own, the hand-off's option to
take their reports, and the lists' names in the hand-off) with the record
of the run above in its ``runs/signoff.csv``:

.. code-block:: text

   make release THREADS=4 SIGNOFF_JOBS=3 RELEASE_OUT=build/release_runs \
     RELEASE_CHAINS="signoff-chain-pse_slice_metal_loss_flag+pse_top_metal_loss_flag
                     signoff-chain-pse_slice_metal_tie_break+pse_top_metal_tie_break"

The release runs started when both single-change tops of the sign-off run
had ended, beside the last three whole runs and the own checks, so they
wrote their reports to ``build/release_runs`` and left sign-off's reports in
place for the checks.  No more than 15 threads ran at once.  All four passed
in 4,338 s, every report states ``release: true``, and the ``record`` check
found each of its 19 recorded figures equal to the record:

=============================  ==================================================================================  ======
Configuration                  Verdict line of ``make release``                                                    Time
=============================  ==================================================================================  ======
``pse_slice_metal_loss_flag``  SIGNOFF PASS pse_slice_metal_loss_flag: 30 passed; not applicable: antenna,         1564 s
                               rebuilt, levels, faults
``pse_top_metal_loss_flag``    SIGNOFF PASS pse_top_metal_loss_flag: 32 passed; not applicable: antenna, faults    2769 s
``pse_slice_metal_tie_break``  SIGNOFF PASS pse_slice_metal_tie_break: 30 passed; not applicable: antenna,         1512 s
                               rebuilt, levels, faults
``pse_top_metal_tie_break``    SIGNOFF PASS pse_top_metal_tie_break: 32 passed; not applicable: antenna, faults    2735 s
=============================  ==================================================================================  ======

The twelve whole runs of releases 1.0 to 1.3 were not run again at the
release bars on this build; they rest on their own release runs (runs,
"Release 1.3 sign-off" and the records it names).

Hand-off
--------

From the same checkout, after ``make signoff`` had ended:

.. code-block:: text

   make handoff-pse_slice_metal_loss_flag handoff-pse_top_metal_loss_flag \
     handoff-pse_slice_metal_tie_break handoff-pse_top_metal_tie_break \
     THREADS=4 HANDOFF_MAKE= HANDOFF_REPORTS=build/release_runs

built the four folders in 73 s, 21 files each, and every manifest result
passed: sign-off's verdict and figures of the release runs above on the
files handed off, the equivalence of each slice with its own RTL (exit status
0; each top carries the spare top's result, whose netlist it keeps, after
its own top RTL was found equal to the frozen top's), the clocks of the
limits, the pin table against release 1.0's (553 pins of the slice and 659 of
the top, the same sides, order and places) and the pin chapter of the
documents.  Each folder carries the stage's two lists: the flag's folders
list ``spare_flag_1_2`` (holding ``u_status.loss_saturated``, chain 4, leaf
``clknet_leaf_167_clk``) and no connected register, the tie-break's the 20
mark registers and, under its header line, no spare flop.  ``HANDOFF_MAKE``
was left empty so that nothing was built again from the second checkout,
whose files are newer than the build's.
