Slice ECO: each change alone and both together
==============================================

The tie-break and the loss-saturation flag are approved separately, so either
change can ship without the other.  The ECO stage therefore builds three
variants on the routed base slice: the tie-break alone, the loss-saturation
flag alone, and both together, which is the revision that ships.  Each variant
is synthesized from its patched RTL with the base script and settings, its
patch is taken against the base synthesized netlist, the same stage applies it
to the base ``final`` database, and its netlist is proved equivalent to its
own patched RTL with the recipe of the shipped revision.

The revision field of the slice status word reads ``00`` on the base, ``10``
with the tie-break alone, ``01`` with the flag alone and ``11`` with both.
The tie-break patch sets bit 50 where the status word enters the update unit,
and the flag patch keeps bits 49 and 48 in the status register, so the two
patches change no common line.  Each applies alone to the frozen RTL, and
both apply in the order tie-break, then flag, with no fuzz.  Applied after
the tie-break, the flag's hunks in ``pse_slice.sv`` land one and five lines
below their numbers, and every hunk's context occurs once in its file.  The
patched files of the shipped revision are equal to a three-way merge of the
two single changes.

Stage failure and fix
---------------------

With the status bit, the patch of the shipped revision also removes
``_27912_``, a base cell that repair had merged into another.  The stage had
built that cell again to serve the loads of the merged cell, and claimed pin
``B1`` of ``_27913_`` for it.  When the patch then drove the same base net
from a new cell, the pin was already claimed, and the stage stopped::

  eco: _27912_ built again from the base netlist
  eco: 5 merged cells of repair handed back to the base netlist
  Error: eco.tcl, 497 eco: no pin of _27913_ carries the base net of B1

A pin is now claimed for one base pin and can be found again for that same
pin, and a cell built again stands for its base cell.  The load moves to the
new net and the copy is swept with the idle cells (12 in the shipped
revision).

Results
-------

All figures below come from the clean sign-off run of release 1.0 (runs,
"Release 1.0 sign-off"), at commit ``b2745b9`` with ``THREADS=4``, made by
these targets, which ``make signoff`` calls:

==================  =========================================================
Variant             Make targets
==================  =========================================================
Tie-break alone     ``slice-eco-tie_break``, ``slice-eco-equiv-tie_break``
                    (both run by ``eco-variants``)
Flag alone          ``slice-eco-loss_flag``, ``slice-eco-equiv-loss_flag``
                    (both run by ``eco-variants``)
Both (shipped)      ``slice-eco``, ``slice-eco-equiv``
==================  =========================================================

Slack is the stage's own timing on its extracted wires in the functional
constraints, setup at the slow corner and hold at the fast corner.  Hold is
read with 6 ps added to the hold uncertainty, which the router's extraction
gains over sign-off's (runs, "Layout flow against sign-off timing"), and the
stage repairs hold to that margin.  The stage T and W reserves are the
stage's setup slack into the tree's leaf registers and into the registers of
stage W.

===================================  =================  =================  =================
Figure                               Tie-break alone    Flag alone         Both (shipped)
===================================  =================  =================  =================
Revision bits 50 and 49              1, 0               0, 1               1, 1
Cells added                          354                13                 361
Cells moved                          52                 4                  65
Cells resized                        113                1                  101
Cells removed                        18                 2                  20
Added or moved, of 27,414 cells      1.48%              0.06%              1.55%
New flops                            20                 1                  21
Scan chains joined                   1, 2, 3, 4         4                  1, 2, 3, 4
Clock leaves joined                  16                 1                  16
Setup WNS, slow                      +0.5 ps            +24.6 ps           +1.7 ps
Hold WNS, fast, with 6 ps margin     +6.1 ps            +3.5 ps            +3.7 ps
Stage T reserve                      +0.5 ps            +81.7 ps           +1.9 ps
Stage W reserve                      +17.7 ps           +55.0 ps           +1.7 ps
Router violations                    0                  0                  0
Equivalence with patched RTL         EQUIVALENT         EQUIVALENT         EQUIVALENT
===================================  =================  =================  =================

Every variant stays under the specification's limit of 2% of the slice's
cells added or moved.  Every new flop is a scan flop on an existing clock
leaf, and the chains traced from the scan inputs after the stage hold all of
them.  The proofs end with exit status 0, with registers free and
``scan_en`` held at 0.  ``make eco-variants`` printed in that run::

  tie_break: PASS, cells 354 added, 52 moved, 113 resized, 18 removed (1.48% of 27414),
    new flops 20 on chains 1,2,3,4 and 16 clock leaves, setup +0.5 ps (slow),
    hold +6.1 ps (fast), router violations 0, equivalent
  loss_flag: PASS, cells 13 added, 4 moved, 1 resized, 2 removed (0.06% of 27414),
    new flops 1 on chains 4 and 1 clock leaves, setup +24.6 ps (slow),
    hold +3.5 ps (fast), router violations 0, equivalent

Sign-off's whole run of the shipped revision counts the change a little
differently (360 added, 66 moved, 102 resized, 19 removed) and reads setup
+22.8 ps and hold +9.2 ps.  Its stage T and W reserves on sign-off's
parasitics are +32.2 ps and +22.8 ps (own check ``stage-slack``).  The
stage's own setup figures are pessimistic against sign-off by the causes
that the flow record names.

Before the status bit, the shipped revision had 358 cells added and 52 moved
(1.50%), setup +0.6 ps and hold +9.6 ps, read then without the 6 ps margin.

The summary was seen to fail on a damaged figures file of the flag variant
(setup -3.0 ps and two router violations gave ``FAIL setup routing``, and a
slack that is no number failed as well).  The equivalence checker was seen to
fail on a wrong pair, the flag variant's RTL against the shipped revision's
netlist, which ends NOT-EQUIVALENT with exit status 1.

Not run
-------

No whole sign-off run is made for the single variants.  The stage's timing at
both corners, its detailed routing and the equivalence proof stand for them.
The shipped revision has its whole sign-off runs at both levels.
