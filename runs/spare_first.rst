Spare base: the first attempt, a full pool and a trial of the metal-only patch
===========================================================================

The first attempt lays the base revision out again from its own netlist
(``build/pse_slice/synth.v``) with the directed pool that both changed cones
need in spare types, and applies the metal-only patch of both changes to
that trial spare base.  It was built on this machine with the working files
that became commit c30c248, at ``THREADS=4``: the spare base with
``SPARE_HELD_PATCH=build/eco/patch.txt``, the base revision's stage reserve
of 60 ps, a spare budget of 107 um2 and the pool that ``make
spare-pool-first`` writes; the patch was release 1.0's
(``build/eco/patch.txt``) with its cones synthesized again in spare types.
These settings were replaced by the second attempt and are not committed as
they stood.

Pool
----

Both changed cones were synthesized with the spare types as the only cells
(``tools/spare_synth.tcl``).  The 326 logic cells of release 1.0's patch
became 589 spare gates (53.0 um2), because its wide cells (AO32, OR4, OR5,
OA33, OA332) take two to five spare gates each.  Counting the comparison
path's 518 gates once for each drive that the pool offers, one buffer for
each of the 101 drivers that the all-layer change resized, the flops and a
quarter more gives the pool below (``doc/spare_pool_first.inc``).

.. include:: ../doc/spare_pool_first.inc

Trial layout and patch
----------------------

The pool left no area for a general reserve, and the spare base came out at
60.26% utilization, over the 60.0% at the top of the target's tolerance.
The metal-only stage then connected 610 spares (no cell added, moved or
removed, 1,214 nets routed again, no router violation), and the tree's
stages fell far below zero.

.. list-table:: Trial spare base and metal-only patch (flow figures, SS setup, FF hold)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Trial spare base
     - Metal-only patch on it
   * - spare cells (with ties) / area
     - 1,510 / 141.6 um2
     - 610 used
   * - utilization
     - 60.26%
     - 60.26%
   * - stage T, into the leaf registers
     - +88.2 ps
     - -623.1 ps (``u_tree.leaf_sum[76]``)
   * - stage W, out of the leaf registers
     - +53.1 ps
     - -314.4 ps (``u_update.bypass_data[41]``)
   * - hold
     - +5.9 ps
     - +6.2 ps

The worst path runs from a cost register of column 13 through the base
comparator's INVx1, which the patch loaded with three more pins (289 ps of
slew, since the spare base held it at its synthesized size), then through
an OAI21x1 spare in the tree region and an INVx1 spare beside column 15's
fence before it reaches the tree's AND and the leaf register::

    g_cost[13].g_column.u_cost.cost[0]$_DFF_P_/QN (SDFHx1)   345.11
    _29290_/Y (INVx1)                                          521.38
    ...
    spare_tree_48_12/Y (OAI21x1)                              1228.15
    spare_column_15_gates_0_4/Y (INVx1)                       1322.00
    u_tree.leaf_sum[76]$_DFF_P_/D (SDFHx1)                    1682.12
    slack (VIOLATED)                                          -623.09

Diagnosis
---------

Both conditions that end the first attempt hold.  The pool cannot fit the
tolerance (139.0 um2 against the 107.1 um2 that is left below 60.0%), and the
loop cannot close without resizing: the spares stand in fixed places up to
tens of micrometres from the comparators whose outputs they read, every
spare is of the smallest drive or the next, and the base drivers that the
new comparators load cannot grow.  SLVT, which the base slice does not use,
would gain some tens of picoseconds on a path that misses by 623 ps, so it
was not tried.  The second attempt lays the comparison logic out inert in
the spare base (Spare base: the second attempt, with inert comparison
logic).
