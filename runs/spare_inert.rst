Spare base: the second attempt, with inert comparison logic
===========================================================

The second attempt lays the tie-break's comparison logic out in the spare
base, so that the metal-only change connects only the mark registers and
builds the loss flag from spares.  The figures come from the files of commit
a12edbc, built with ``make slice-metal top-metal THREADS=4``.

Spare base netlist
------------------

The tie-break patch without its status bit (``spare/inert_patch.py``) is
synthesized with the base revision's script, so that the strict comparators,
the wins gates and the 20 mark registers (16 newest marks, 4 leaf marks) are
mapped and named as the ECO revision has them.  ``flow/pse_slice/inert.tcl``
then moves every load of each mark register's output behind a NAND2 that
reads the register and its complement.  The loads see a clear mark whatever
the register holds, so every wins gate equals its base comparison, and the
netlist proves equal to the frozen RTL (sign-off's ``rtl`` and ``equiv``
against the base netlist).  Timing still runs from the mark registers
through the wins gates, since no constant stands on their inputs: a tie cell
would have let the timer cut the comparators off as constant paths.

.. list-table:: Synthesis at 952 ps, LVT only
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base revision
     - Spare base before the hold gates
   * - cells
     - 20,214
     - 20,506
   * - registers
     - 5,310
     - 5,330
   * - area
     - 7,772.9 um2
     - 7,798.8 um2

The 40 hold gates add 2.6 um2.  The cells that the metal-only change
connects to (the three it takes out, the drivers of the 23 base nets that it
reads, the loads of the nets that it drives again and the hold gates, 49 in
all) are held from repair in the spare base, so that the change finds them
as the netlist has them.  The first attempt had needed 383 such cells.

Metal-only patches
------------------

Each patch counts from the netlist that the change starts from: the spare
base's netlist before the hold gates for the revisions with the tie-break,
since the change first gives the marks' loads back to the registers, and the
spare base's own netlist for the loss flag alone, patched to the loss flag
beside the inert tie-break.

.. list-table:: Patches and their spare cells
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision
     - Patch (library cells)
     - Spare cells
     - Cells left with open outputs
   * - both changes (``11``)
     - 8 logic, 1 flop
     - 17 gates, 1 flop
     - 3, and the 40 hold gates
   * - tie-break alone (``10``)
     - 1 logic
     - 1 gate
     - 1, and the 40 hold gates
   * - loss flag alone (``01``)
     - 7 logic, 1 flop
     - 16 gates, 1 flop
     - 2

The directed pool is the most that any of the three needs of each type, and
a quarter more: 26 cells in 3.0 um2 by the update and status logic
(``doc/spare_pool.inc``).  The general reserve takes 32 islands of 13 cells
and a tie-low cell.  The spare budget is 50 um2, since the inert logic takes
about 34 of the 107 um2 left below 60.0% and 23 are kept for the spread of
repair between runs (the first attempt's repair took 42 um2 more than the
base's).

Layout
------

.. list-table:: Flow figures (SS setup, FF hold with 14 ps of uncertainty)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base revision
     - Spare base
     - Metal revision
   * - utilization
     - 59.29%
     - 59.68%
     - 59.68%
   * - spare cells
     - none
     - 477, 49.3 um2
     - 18 used
   * - worst setup of the slice
     - +24.8 ps (stage C)
     - +30.5 ps (stage W)
     - +27.4 ps (``u_status.decision_count``)
   * - stage T, into the leaf registers
     - +81.7 ps
     - +63.3 ps
     - +63.4 ps
   * - stage W, out of the leaf registers
     - +55.1 ps
     - +53.6 ps
     - +53.4 ps
   * - hold
     - +6.1 ps
     - +5.9 ps
     - +5.9 ps
   * - tree region's densest bin
     - 53.8%
     - 56.0%
     - 56.0%
   * - scan chains
     - 8 of 663 to 664
     - 8 of 670 to 671
     - 8 of 670 to 671

The metal-only stage added, moved, resized and removed no cell of the spare
base, connected 18 spares (one of them the loss flag's register, on chain 4
and its own clock leaf), routed 69 nets again and left no router violation.
Taking the hold gates off the marks' loads shortens the loop, so the paths
into and out of the leaf registers keep what the spare base had.  The flag's
gates stand beside the status logic, and stage W's worst end, a status
counter, loses 3.1 ps to them (+30.5 to +27.4 ps), inside the stage reserve
of 20 ps that the spare base holds during its repairs.  No hold buffer was
needed.

The top was laid out again around the spare slice's views with 20 islands
(280 cells, 28.9 um2, 1% of its cells), 7 of them by the queue macros and the
merge.
