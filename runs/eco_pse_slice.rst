Slice ECO revision: tie-break, loss-saturation flag and revision bit
=====================================================================

The ECO revision is made on the routed base slice (``final`` stage) by the
stage ``flow/pse_slice/eco.tcl``.  The patched RTL is synthesized with the
base script and settings, the solver of the layout tool gives the cells that
the new netlist removes, adds and rewires against the base netlist, and the
stage copies these into the routed database.  New flops are scan flops on the
clock leaf and in the chain of the nearest flop of their own unit, the clock
tree is untouched, and only the changed nets are routed again.

First attempt
-------------

The tie-break was first written as a 17-bit comparison, ``{cost, mark}``, in
every node.  Synthesis builds each comparison as a ripple from the low bit,
so the new low bit changes every carry of the chain and the patch copied all
30 comparators with the mark in front.  The patch had about 440 cells and the
copies were some 110 ps slower than the base chains, against the 62 ps that
stage W kept.  Closing it on the routed slice took upsizing along the chains
and 60 to 120 buffers, and came to 2.2 to 2.8% of the slice's cells added or
moved, over the limit of 2%.

Fix
---

The node keeps the base order of each pair as it was built and adds the
strict order beside it, held apart in synthesis::

  wins_ij = base_ij && (!eligible[j] || below_ij || !mark[i] || mark[j])

The base comparators stay in place, the strict ones run beside them, and the
mark adds one level after both.  The patch removes 9 cells and adds 344, the
21 flops among them, and the stage sizes the new cells, their loads and their
drivers for 20 ps of setup on global routes.  A margin of 30 ps crowded the
tree so that the router left a short.

Repair in the base layout
-------------------------

A patch applied by name failed the equivalence proof three ways, each seen on
a rebuilt base:

* Repair had put inverter pairs on base nets and moved loads between them, so
  a base net's name stood for the other polarity (``_08447_`` behind
  ``rebuffer5060``).  The stage now finds every base net and pin by the logic
  cell behind it and the parity of the inverters on the way.
* Repair had copied a gate under a new name (``remap7951`` beside
  ``_29002_``), and the copy kept reading the old net.  A layout cell with the
  function and input signatures of a base cell now takes that cell's pin
  moves.
* Repair had merged two gates into one (``remap7949``, an AND4 for ``_27843_``
  and its load), which went on with the old order.  A merged cell that reads
  a net the patch changes now hands its loads back to the base nets that they
  read in the base netlist, and the base cells behind them are built again.

Results
-------

On the base at 59.3% utilization:

===================================  ============  ==============
Figure                               Base          ECO revision
===================================  ============  ==============
Cells (without taps and fill)        27,414        27,755
Scan flops                           5,310         5,331
Cells added                                        358
Cells moved                                        52
Added or moved, limit 2%                           1.50%
Setup WNS at SS, layout report       +24.8 ps      +0.6 ps
Hold WNS, layout report              +12.1 ps      +9.6 ps
Stage T reserve (into leaf regs)     +81.7 ps      +0.6 ps
Stage W reserve (out of leaf regs)   +55.1 ps      +12.6 ps
Setup WNS at SS, sign-off                          +29.5 ps
Hold WNS, sign-off                                 +9.1 ps
Router violations                    0             0
===================================  ============  ==============

The worst ECO path runs from ``g_cost[7].g_column.u_cost.cost[1]`` through
the base chain and the new ``wins`` gate to ``u_tree.leaf_sum[30]``.  The 21
new flops joined chains 0 to 4, which now hold 663 to 672 flops.

The whole sign-off run on the ECO revision passes, with its figures
recorded::

  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 21 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS pse_slice_eco: 28 passed; not applicable: antenna, rebuilt,
  levels, goals, faults, record

The bench gives 2.1008 decisions and acknowledgments per ns and an idle
latency of 12 cycles, as in the base revision, and the slice's power is
135.5 mW on the workload.

``frozen`` reports cells_added 358, cells_moved 52, cells_resized 116,
cells_removed 17 and 3,230 nets rerouted.  The equivalence proof of the ECO
netlist against the patched RTL (``make slice-eco-equiv``) ends EQUIVALENT,
exit 0, with registers free and ``scan_en`` held at 0.

On the earlier base at 39% utilization the same patch added 389 cells and
moved 70 (1.77%), with 18.6 and 20.0 ps left in stages T and W; DRC, LVS,
electrical, corners, parasitics, sdc and constrained passed there.

Open
----

The base's stage W reserve is 55.1 ps, under the 60 ps that the plan keeps,
and the ECO revision meets setup in the layout report with 0.6 ps (sign-off
reads +29.5 ps).  Each rebuild of the base needs a new ECO run, after which
the 2% limit and the reserve must be read again.
