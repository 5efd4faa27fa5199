Slice ECO revision: tie-break, loss-saturation flag and revision bit
=====================================================================

The ECO revision is made on the routed base slice (``final`` stage) by the
stage ``flow/pse_slice/eco.tcl``.  The patched RTL is synthesized with the
base script and settings, the solver of the layout tool gives the cells that
the new netlist removes, adds and rewires against the base netlist, and the
stage copies these into the routed database by name.  New flops are scan
flops on the clock leaf and in the chain of the nearest flop of their own
unit, the clock tree is untouched, and only the changed nets are routed
again.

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

A second trap was in the layout itself.  Repair had put inverter pairs on
some base nets and moved loads between them, so a base net's name could
stand for the other polarity (``_08447_`` behind ``rebuffer5060`` here), and
a patch applied by net name failed the equivalence proof.  The stage now
finds every base net and pin by the logic cell behind it and the parity of
the inverters on the way.

Fix
---

The node keeps the base order of each pair as it was built and adds the
strict order beside it, held apart in synthesis::

  wins_ij = base_ij && (!eligible[j] || below_ij || !mark[i] || mark[j])

The base comparators stay in place, the strict ones run beside them, and the
mark adds one level after both.  The patch then removes 9 cells and adds 344,
the 21 flops among them, and the stage sizes the new cells,
their loads and their drivers for 20 ps of setup on global routes.

===================================  ============  ==============
Figure                               Base          ECO revision
===================================  ============  ==============
Cells (without taps and fill)        25,957        26,333
Scan flops                           5,310         5,331
Cells added                                        389
Cells moved                                        70
Added or moved, limit 2%                           1.77%
Setup WNS at SS, layout report       +43.5 ps      +18.6 ps
Hold WNS, layout report              +12.8 ps      +12.8 ps
Stage T reserve (into leaf regs)     +65.3 ps      +18.6 ps
Stage W reserve (out of leaf regs)   +61.9 ps      +20.0 ps
Setup WNS at SS, sign-off            +50.2 ps      +41.0 ps
Hold WNS (FF), sign-off              +9.4 ps       +12.2 ps
Router violations                    0             0
===================================  ============  ==============

The base figures are those of the routed base that the stage read; the base
sign-off figures are from an earlier base layout of the same RTL.  The 21 new
flops joined chains 0 to 4, which now hold 663 to 673 flops.

From the sign-off run on the ECO revision::

  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 21 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed

``frozen`` reports cells_added 389, cells_moved 70, cells_resized 164,
cells_removed 13 and 2,085 nets rerouted.  The equivalence proof of the ECO
netlist against the patched RTL (``make slice-eco-equiv``) ends EQUIVALENT,
exit 0, with registers free and ``scan_en`` held at 0.

Open
----

The testbench change for the ECO revision is not in the repository yet, so
the checks design, bench, coverage, mutants, gatesim, power and ir of the
ECO configuration fail or were not run.  The stage reads the base layout
as it stands, so every rebuild of the base (for example at the planned 58%
utilization) needs a new ECO run, and the 2% limit and the reserve of stages
T and W must be read again then.
