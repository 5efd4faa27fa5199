Release 1.3 sign-off
====================

Release 1.3 adds the spare base (``pse_slice_spare`` and ``pse_top_spare``)
and the metal-only ECO revision on it (``pse_slice_metal`` and
``pse_top_metal``) to the eight configurations of releases 1.0 to 1.2.  All
twelve were signed off from a clean checkout of commit ``b56cfbd``, with an
empty ``build/``, at four threads for the layouts and four cores for each of
the six chains of whole runs:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
   make release THREADS=4 SIGNOFF_JOBS=4 \
     RELEASE_CHAINS="signoff-chain-pse_slice_spare+pse_top_spare signoff-chain-pse_slice_metal+pse_top_metal"
   make handoff-pse_slice_spare handoff-pse_top_spare handoff-pse_slice_metal handoff-pse_top_metal THREADS=4

``make signoff`` took 9,672 s (2 h 41 min): 978 s for the layouts of all
twelve configurations, one after the other, 6,211 s for the six chains of
whole runs side by side (each a slice and then its top; the metal revision's
chain was the last to end, 4 s after the grade's), and 2,483 s for the own
checks.  The chains ran on a
machine of 15 cores, 24 threads in all, so each whole run took about twice
as long as in release 1.2's four chains.  The figures are in
``signoff.csv`` beside this page, written by ``--record``.  The rows of
releases 1.0 to 1.2 came out unchanged, and the spare base's and the metal
revision's stage figures equal those of the layouts of the working tree that
the run records describe (runs, "Spare base: the second attempt, with inert
comparison logic").

Whole runs
----------

===================  ================================================================================  ======
Configuration        Verdict line of ``make signoff``                                                  Time
===================  ================================================================================  ======
``pse_slice``        SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt,      2125 s
                     levels, faults, record
``pse_top``          SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, faults,         3972 s
                     record
``pse_slice_eco``    SIGNOFF PASS pse_slice_eco: 29 passed; not applicable: antenna, rebuilt,          2346 s
                     levels, faults, record
``pse_top_eco``      SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, faults, record      3858 s
``pse_slice_1150``   SIGNOFF PASS pse_slice_1150: 28 passed; not applicable: frozen, antenna,          2171 s
                     rebuilt, levels, faults, record
``pse_top_1150``     SIGNOFF PASS pse_top_1150: 30 passed; not applicable: frozen, antenna, faults,    4036 s
                     record
``pse_slice_p8``     SIGNOFF PASS pse_slice_p8: 28 passed; not applicable: frozen, antenna, rebuilt,   1921 s
                     levels, faults, record
``pse_top_p8``       SIGNOFF PASS pse_top_p8: 30 passed; not applicable: frozen, antenna, faults,      3486 s
                     record
``pse_slice_spare``  SIGNOFF PASS pse_slice_spare: 28 passed; not applicable: frozen, antenna,         2226 s
                     rebuilt, levels, faults, record
``pse_top_spare``    SIGNOFF PASS pse_top_spare: 30 passed; not applicable: frozen, antenna, faults,   3881 s
                     record
``pse_slice_metal``  SIGNOFF PASS pse_slice_metal: 29 passed; not applicable: antenna, rebuilt,        2358 s
                     levels, faults, record
``pse_top_metal``    SIGNOFF PASS pse_top_metal: 31 passed; not applicable: antenna, faults, record    3853 s
===================  ================================================================================  ======

The derivative's slice now passes ``goals`` too, since the lock carries its
die area as a goal.  The metal slice's ``frozen`` check holds the base
layers, ports, pins, pin order, outline and clock tree against the spare
base with no change and no exception; the metal top's holds its ports,
netlist and clock tree against the spare top.

Release 1.3's figures in its whole runs:

=========================================  ===============  ===============  ===============  ===============
Figure                                     Slice spare      Top spare        Slice metal      Top metal
=========================================  ===============  ===============  ===============  ===============
Setup slack, SS, function mode             +43.2 ps         +67.2 ps         +40.5 ps         +67.2 ps
Hold slack, FF                             +11.6 ps         +13.7 ps         +11.5 ps         +13.7 ps
Setup slack, SS, shift mode                +5.668 ns        +5.536 ns        +5.668 ns        +5.536 ns
Decisions / acknowledgments per ns         2.1008 / 2.1008  2.1008 / 2.1008  2.1008 / 2.1008  2.1008 / 2.1008
Request-to-decision latency                12 cycles        12 cycles        12 cycles        12 cycles
Lines / branches covered                   100% / 100%      99.7% / 98.4%    100% / 100%      99.7% / 98.4%
Mutants caught, all / control              30 of 30,        28 of 30,        30 of 30,        28 of 30,
                                           20 of 20         19 of 20         20 of 20         19 of 20
Cells after synthesis / placed             20,197 / 27,736  22,251 / 35,084  20,750 / 27,736  22,251 / 35,084
Utilization                                59.68%                            59.68%
Die                                        151.416 x        322.056 x        151.416 x        322.056 x
                                           104.760 um       276.480 um       104.760 um       276.480 um
Power on the workload, TT                  135.4 mW         606.9 mW         135.4 mW         606.9 mW
Static drop, VDD / VSS                     0.28% / 0.38%    2.18% / 1.64%    0.28% / 0.38%    2.18% / 1.64%
Clock latency (mean arrival, SS)           180 ps           344 ps           180 ps           344 ps
=========================================  ===============  ===============  ===============  ===============

The metal slice's synthesis count is the ECO revision's RTL, which sign-off
synthesizes on its own; its placed cells are the spare base's, since the
metal-only stage adds none.  The spare top's worst setup path lies in the
congestion average, and the metal top keeps the spare top's netlist, so both
read the same top paths.  The top keeps the three survivors of the
testbench's mutants that release 1.0's top keeps, two of the draw over all
modules and one of the control draw (verification plan, sections Mutants and
Formal proofs of the survivors).

Own checks
----------

``make signoff`` then printed these lines, each the last line of its check
(those of releases 1.0 to 1.2 as in their own record, shortened here):

.. code-block:: text

   own-checks: PASS own checks: 8 checks on each of base eco grade p8 spare metal, 848 s
   own-checks-faults: PASS own checks failed on every damaged input, 675 s
   eco-variants: tie_break: PASS, cells of the spare base 0 added, 0 removed, 0 moved or resized
     (of 53778), spares used 1 (0 flops), nets routed again 29, setup +30.5 ps (slow),
     hold +5.9 ps (fast), router violations 0, equivalent
   eco-variants: loss_flag: PASS, cells of the spare base 0 added, 0 removed, 0 moved or resized
     (of 53778), spares used 17 (1 flops), nets routed again 46, setup +28.4 ps (slow),
     hold +5.9 ps (fast), router violations 0, equivalent
   clock-tree-spare: PASS clock_tree_spare: 68 figures, worst slice clk skew 45.2 ps (func slow),
     top axi_clk skew 4.2 ps (func slow), top clk skew 55.3 ps (func slow), 30 s
   clock-tree-metal: PASS clock_tree_metal: 68 figures, worst slice clk skew 45.2 ps (func slow),
     top axi_clk skew 4.2 ps (func slow), top clk skew 55.3 ps (func slow), 31 s
   metal-cone-equiv: test "$(cat build/metal/equiv_patch/exit_status)" = 0, 15 s
   metal-cone-equiv-fault: test "$(cat build/metal/equiv_fault/exit_status)" = 1, 3 s
   spare-pool-same: PASS spare pool: the committed pool and table are those that the metal-only
     patches give, 18 s
   base-layers-slice: base layers: PASS, 0.000 um2 differ over 12 layers, 45 s
   base-layers-top: base layers: PASS, 0.000 um2 differ over 13 layers, 73 s
   base-layers-fault: PASS base layers failed on a moved cell: base layers: FAIL, 0.179 um2 differ
     (layer 1/0 well, 2/0 fin, 7/0 gate, 10/0 gate cut, 11/0 active, 12/0 n select, 13/0 p select,
     16/0 LIG, 17/0 LISD, 18/0 V0, 88/0 SDT, 98/0 LVT), 70 s
   PASS signoff: 12 whole runs and own-checks own-checks-faults clock-tree clock-tree-eco
     clock-tree-fault sim-xcheck sim-xcheck-eco eco-bench-matrix eco-variants grade-1150-outline
     grade-1150-outline-fault clock-tree-1150 flow-vs-signoff-1150 flow-vs-signoff-1150-fault
     p8-pin-order p8-pin-order-fault clock-tree-p8 sim-xcheck-p8 p8-at-16-equiv clock-tree-spare
     clock-tree-metal metal-cone-equiv metal-cone-equiv-fault spare-pool-same base-layers-slice
     base-layers-top base-layers-fault

The two proofs of the metal-only patch print their last recipe line: the
patch proved equal to the changed cone (exit status 0), and the same proof on
a patch with one gate changed ending as not equal (exit status 1).

The own checks on the spare base and the metal revision:

.. code-block:: text

   PASS scan_shift pse_slice_spare: 8 chains of 670 to 671 flops, 4 of them inverting, 96 bits each
   PASS scan_shift pse_top_spare: 36 chains of 742 to 744 flops, 0 of them inverting, 96 bits each
   PASS flat_timing pse_top_spare: setup +30.5 ps, hold +8.8 ps
   stage_T_ps 83.6 232 u_tree.leaf_sum[11]$_DFF_P_/D
   stage_W_ps 125.4 281 u_update.p1_data[48]$_DFF_P_/D
   stage_W_bypass_ps 81.3 273 u_update.bypass_data[48]$_DFF_P_/D
   stage_W_queue_ps 77.6 331 u_update.u_decision.entry[2][24]$_DFFE_PP_/D
   PASS vt_share pse_slice_spare: 0 of 27,736 cells SLVT, 0.0% (limit 32%), LVT 27,736, RVT 0
   PASS vt_share pse_top_spare: 1,691 of 35,084 cells SLVT, 4.8% (limit 32%), LVT 33,393, RVT 0
   PASS utilization pse_slice_spare: 59.7% of the core, target 58% within 2 points
   PASS channels pse_top_spare: 7.992 um between u_slice0 and u_slice2, 7.992 um between
     u_slice1 and u_slice3, at most 8 um, no standard cell in them
   PASS ir_sum: VDD pse_slice_spare 0.28% + pse_top_spare 2.18% = 2.46%; VSS pse_slice_spare
     0.38% + pse_top_spare 1.64% = 2.02% of the supply (limit 3% a rail)
   PASS scan_shift pse_slice_metal: 8 chains of 670 to 671 flops, 4 of them inverting, 96 bits
     each; 1 new registers on chains 4 (spare_flag_1_2 on 4)
   PASS scan_shift pse_top_metal: 36 chains of 742 to 744 flops, 0 of them inverting, 96 bits
     each; 1 new registers on chains 4, 12, 20, 28 (spare_flag_1_2 on 4 12 20 28)
   PASS flat_timing pse_top_metal: setup +27.4 ps, hold +8.8 ps
   stage_T_ps 83.6 232 u_tree.leaf_sum[11]$_DFF_P_/D
   stage_W_ps 125.3 281 u_update.p1_data[48]$_DFF_P_/D
   stage_W_bypass_ps 81.2 273 u_update.bypass_data[48]$_DFF_P_/D
   stage_W_queue_ps 77.4 331 u_update.u_decision.entry[2][24]$_DFFE_PP_/D
   PASS vt_share pse_slice_metal: 0 of 27,736 cells SLVT, 0.0% (limit 32%), LVT 27,736, RVT 0
   PASS vt_share pse_top_metal: 1,691 of 35,084 cells SLVT, 4.8% (limit 32%), LVT 33,393, RVT 0
   PASS utilization pse_slice_metal: 59.7% of the core, target 58% within 2 points
   PASS ir_sum: VDD pse_slice_metal 0.28% + pse_top_metal 2.18% = 2.46%; VSS pse_slice_metal
     0.38% + pse_top_metal 1.64% = 2.02% of the supply (limit 3% a rail)

The stage slack is the worst of the paths into the leaf registers (stage T)
and of the three groups of stage W (into the write stage, the bypass and the
decision queue), at SS on extracted wires: T +83.6 ps and W +77.6 ps on the
spare base, +83.6 and +77.4 ps on the metal revision.  The spare base must
keep 20 ps in each for what the metal-only change adds, the metal revision at
least zero.  Flat timing finds both revisions' worst setup
path inside a slice, on the status logic's decision counter, 12.7 ps (spare
base) and 13.1 ps (metal revision) below the slice's own sign-off run (the base
revision's read 15.1 ps below in release 1.2's record); its worst hold lies at an
AXI input of the top, +8.8 ps at FF.  The mean clock arrival at the
registers is 320.3 ps at SS and 194.9 ps at FF on the spare base.  The
metal revision's used spare flop ``spare_flag_1_2`` holds the loss flag
(``u_status.loss_saturated`` of the RTL), on chain 4 of each slice and on its
own clock leaf, as the metal stage's list gives.

The four-state check is not run again on release 1.3: the spare base has the
base revision's RTL and the metal revision the ECO revision's, on which
``sim-xcheck`` and ``sim-xcheck-eco`` passed in the same run.  The damaged
inputs of the spare base and the metal revision each failed for its own
reason: a chain one flop short at both levels, the used spare flop off its
chain, on chain 5 and on another clock leaf, an empty list of used spare
flops, clocks at 600 ps, an added setup uncertainty of 68 ps, cut
parasitics, two of five LVT cells made SLVT, a far row, slices moved 2 um
apart, and drops that add to 3.1%.

Continuous integration
----------------------

``.ci/run`` ran on a clean checkout of commit ``3930f5e`` with an empty
``HOME`` and an empty ``build/``, side by side with the whole runs above:
53 steps passed and none failed in 47 min 50 s, in four lanes (release 1.0,
the grade, the derivative, and the spare base with the metal revision) at
four threads each.  The spare lane laid out the spare base and the metal
revision through detailed routing at both levels, ran their early checks,
floorplan and scan targets, routing and slack, their equivalence at both
levels and the metal-only patch's proof, and compared their base layers by
XOR.  The machine was shared with the six chains of whole runs, so the time
is not that of CI alone.  Run again alone on a clean checkout of commit
``63f3162`` (which adds only records, documents and the formal proofs), the
same 53 steps passed in 27 min 25 s; the release 1.0 lane was the longest.

Release runs
------------

``make release`` then ran release 1.3's four whole runs again with
``--release``, in two chains against the record, on the same build and a
checkout of commit ``ea614d3``, which adds the record of the run above.  All
four passed in 4,286 s, every report states ``release: true``, and every
recorded figure came out equal to the record:

===================  ================================================================================  ======
Configuration        Verdict line of ``make release``                                                  Time
===================  ================================================================================  ======
``pse_slice_spare``  SIGNOFF PASS pse_slice_spare: 29 passed; not applicable: frozen, antenna,         1441 s
                     rebuilt, levels, faults
``pse_top_spare``    SIGNOFF PASS pse_top_spare: 31 passed; not applicable: frozen, antenna, faults    2758 s
``pse_slice_metal``  SIGNOFF PASS pse_slice_metal: 30 passed; not applicable: antenna, rebuilt,        1502 s
                     levels, faults
``pse_top_metal``    SIGNOFF PASS pse_top_metal: 32 passed; not applicable: antenna, faults            2777 s
===================  ================================================================================  ======

The eight whole runs of releases 1.0 to 1.2 were not run again at the
release bars on this build; they rest on their own release runs (runs,
"Release 1.2 sign-off" and the records it names).

Hand-off
--------

``make handoff-pse_slice_spare handoff-pse_top_spare handoff-pse_slice_metal
handoff-pse_top_metal`` then built release 1.3's four folders on the same
build in 132 s, 19 files each, and every manifest result passed: the
equivalence of each netlist with its RTL (exit status 0; the metal top
carries the spare top's result, whose netlist it keeps), the clocks of the
limits, the pin table against release 1.0's (553 pins of the slice and 659
of the top, the same sides, order and places), the pin chapter of the
documents, and sign-off's verdict and figures of the release runs above.
Both metal folders were then built again with the list of used spare flops
(``tools/handoff.mk`` of commit ``b5b0914``), 20 files each, every
result passing; the same folder with the list's source missing fails its
manifest (1 file missing).
