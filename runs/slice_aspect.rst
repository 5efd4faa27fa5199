Slice die aspect
================

The requirements and the Specification, section Floorplan, set each slice
to a 1.5 to 1 rectangle, and the rectangle that the top and the chip see is
the slice's die.  The floorplan of the 16-path slice sizes its core at
1.5 to 1 (150.336 x 100.440 um) and adds margins of 0.54 um at the sides and
2.16 um at the top and bottom, so its die is 151.416 x 104.760 um, 1.445 to
1.  The floorplan check judged the die only where the derivative's setting
``die_aspect_ratio`` exists, and the core everywhere else, so the miss
passed the check, CI and ``make signoff``.

Check
-----

The check's ``aspect`` target now measures the die at every revision, and
the own check ``aspect`` of ``make own-checks`` reads it on each revision's
final slice.  Before the miss was listed, ``make slice-check`` on the base
slice's placed layout gave:

.. code-block:: text

   FAIL aspect die 151.416 x 104.760 um, 1.445 to 1, target 1.50 to 1 within 0.02
   slice targets: 19 passed, 0 open, 1 failed

With the row ``pse_slice_targets:aspect:16_paths`` in ``signoff/pending``,
``make aspect`` on the final slices of all nine revisions at commit
``1543d71`` gave:

===============================  ======================  ==========  =======
Slice                            Die                     Aspect      Verdict
===============================  ======================  ==========  =======
``pse_slice``                    151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_eco``                151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_1150``               151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_spare``              151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_metal``              151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_metal_loss_flag``    151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_metal_tie_break``    151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_gated``              151.416 x 104.760 um    1.445 to 1  OPEN
``pse_slice_p8``                 123.768 x 82.620 um     1.498 to 1  PASS
===============================  ======================  ==========  =======

Two damaged inputs fail it: the base slice judged with an empty pending list
(``FAIL aspect pse_slice: die 151.416 x 104.760 um, 1.445 to 1``) and the
derivative's die made 10% wider, which the 16-path row does not cover
(``FAIL aspect pse_slice_p8: die 136.144 x 82.620 um, 1.648 to 1``).  A
missing layout fails with no figure.

A 1.5 to 1 die
--------------

No layout was made.  On the grid of the floorplan (core width in steps of
1.728 um, height in pairs of rows, 0.54 um), the 1.5 to 1 die within 0.02
that keeps the largest core under the slice's die area goal of 15,863 um2
is 154.872 x 102.060 um (1.517 to 1, 15,806 um2) with a core of 153.792 x
97.740 um, 15,031.6 um2 against 15,099.7 um2 now.

=============================  ======================  =========================
Figure                         Now                     1.5 to 1 die, same cells
=============================  ======================  =========================
Slice core                     15,099.7 um2            15,031.6 um2
Gated slice utilization        59.79%                  about 60.06%, bound 60%
Base slice utilization         59.29%                  about 59.56%
Top die, same spine and edges  322.056 x 276.480 um    328.968 x 271.080 um
Top die area, goal 89,043 um2  89,042 um2              89,177 um2
=============================  ======================  =========================

So a 1.5 to 1 slice needs a smaller cell area in the gated slice or a
narrower top spine or channel as well as every 16-path level laid out
again with its ECO and metal-only changes made again.  The slice keeps its
layout, and the aspect stays open.

Sign-off with the check
-----------------------

``make signoff THREADS=4 SIGNOFF_JOBS=3`` on a clean checkout of commit
``bee2660`` with an empty ``build/``, without ``--record``, so that every
whole run held its figures to ``runs/signoff.csv``:

* layouts 2,074 s, then all eighteen whole runs ``SIGNOFF PASS`` in
  10,756 s, the record check passing at each.  Every recorded figure came
  out equal to the clean run of ``d5fa8c1`` except the routed wire length
  of ``pse_slice_metal`` (3.8417e5 against 3.8416e5 um) and ``pse_top_p8``
  (3.0241e5 against 3.0242e5 um), well within the record's 2%.
* ``own-checks``: PASS, nine checks on each of the nine revisions, with
  ``aspect`` OPEN on the eight 16-path slices and PASS on the derivative.
* ``own-checks-faults``: PASS, both aspect cases among them.
* The checks after them passed up to the gated draw's mutant proofs: the
  clock trees of every revision and their damaged inputs, the four-state
  checks, the revision matrix, the all-layer single changes, the grade's
  outline, flow against sign-off on the grade, the metal revision and the
  derivative, the derivative's pin order and its equivalence at 16 paths,
  the spare and metal checks with base layers, and the gated outline, clock
  tree, netlist four-state checks and unit proofs.
* The run was stopped after 1 h 20 min of checks, during
  ``formal-mutants-gated`` (two survivors proved, the third under way),
  so that check and ``formal-mutants-gated-fault``, ``handoff-gates-fault``,
  ``gating-power``, ``gating-power-fault`` and
  ``stage-slack-gated-fault`` did not run in it.  None of them reads the
  floorplan check, and the clean run of ``d5fa8c1`` passed them on layouts
  from the same inputs.

Key of the pending row
----------------------

The sign-off command takes keys of the form NAME:CHECK and NAME:CHECK:ITEM
as its own, so at commit ``ea79ed0`` the row moved to the project's own key
``pse_slice_targets.aspect.16_paths``, with its figure and reason as they
were, and the floorplan check reads keys of the form
``pse_slice_targets.TARGET.ITEM`` only.  No layout was made again.  At that
commit:

* ``make aspect`` on the final slices of the clean run of ``bee2660`` above:
  OPEN on the eight 16-path slices (151.416 x 104.760 um, 1.445 to 1), PASS
  on ``pse_slice_p8`` (123.768 x 82.620 um, 1.498 to 1), as in the table
  above.
* Both damaged inputs still fail with their figures: the base slice with an
  empty pending list (``FAIL aspect pse_slice: die 151.416 x 104.760 um,
  1.445 to 1``) and the derivative's die 10% wider (``FAIL aspect
  pse_slice_p8: die 136.144 x 82.620 um, 1.648 to 1``).  The base slice
  judged with the pending list of the row's old key also fails (1.445 to
  1), so the old form is no longer read.
* CI (``.ci/run`` with an empty HOME on a clean clone): 79 of 79 steps
  passed in 29 min 15 s.  ``slice-check``, ``slice-spare-check`` and
  ``slice-gated-check`` print the aspect as OPEN, ``slice-p8-check`` as
  PASS.

On a replaced machine, with an empty build, ``.ci/run`` with an empty HOME
on a clean clone of ``250961c`` (the row and the check as at ``ea79ed0``)
passed 79 of 79 steps in 30 min 4 s.  On that clone's layouts ``make aspect``
printed OPEN on ``pse_slice``, ``pse_slice_spare`` and ``pse_slice_gated``
(151.416 x 104.760 um, 1.445 to 1) and PASS on ``pse_slice_p8`` (123.768 x
82.620 um, 1.498 to 1), and the base slice with an empty pending list failed
(1.445 to 1).
