Derivative at 8 paths: the testbench before any layout
======================================================

The RTL's branches for ``PATHS`` below 16 had never been simulated.  Before
the derivative's first layout, the locked testbench with the ECO revision's
bench patch was therefore run at ``PATHS`` = 8 on the frozen RTL with the
ECO patches, with nothing changed but the setting of the paths (design
review, finding D1).  The RTL copy is ``build/p8_first`` (``make
p8-bench P8_BENCH=p8_first``), the frozen RTL with both ECO patches and the
derivative's setting patch, which takes ``PATHS`` of ``pse_top`` and
``pse_slice`` from the define ``PSE_PATHS``.  The runs use the simulator that
sign-off uses, at 952 ps.

First run: the locked bench with only its ``PATHS`` at 8
--------------------------------------------------------

The bench's ``PATHS`` was set from ``PSE_PATHS`` and nothing else was
changed.  Eight of the twelve runs fail.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - Verdict
     - First message
   * - workload
     - fail
     - decision lane 0 tag 5672: connection 455 length 1133: expected status 10 path 0
   * - latency
     - pass
     -
   * - hazard
     - fail
     - decision lane 0 tag 391: connection 33 length 282: expected status 10 path 0
   * - backpressure
     - fail
     - decision lane 1 tag 1785: connection 322 length 1471: expected status 10 path 0
   * - axi
     - pass
     -
   * - reset_core
     - fail
     - decision lane 1 tag 130: connection 71 length 8266: expected status 10 path 0
   * - reset_axi
     - fail
     - decision lane 0 tag 1051: connection 118 length 790: expected status 10 path 0
   * - reset_both
     - pass
     -
   * - random
     - fail
     - decision lane 0 tag 1053: connection 505 length 1978: expected status 10 path 0
   * - rtt
     - pass
     -
   * - rules
     - fail
     - decision lane 0 tag 3: connection 85 length 17: expected status 10 path 0
   * - merge
     - fail
     - decision lane 0 tag 928: connection 316 length 1403: expected status 10 path 0

Every failure is the model expecting no eligible path where the design finds
one.  The model held the share shift ``S`` at 4, while the chapter Interface
(section Decision) gives 5 at ``PATHS`` = 8, so its share of the window was
half of the design's and packets that fit the design's share did not fit the
model's.  The design follows the specification here.  Three cases of the
bench named paths that do not exist at 8: the hazard run's turn-taking case
sent its acknowledgments on path 12, which the design then drops as it must,
and the rules and axi runs used columns 9, 11 and 12.  None of the failures
is a fault of the RTL, so the derivative's RTL patch holds no change beyond
the setting and the congestion input (finding D2).

The derivative's bench patch
----------------------------

``derivative/p8/tb.patch`` is applied by make after the ECO revision's bench
patch.  It sets the share shift to 5 at 8 paths, moves the cases that named
paths or columns 8 and above below 8, and pairs each path with its partner of
every tree level for the tie checks.  It removes no check, and the twelve
runs keep their names.  It adds the cases that only 8 paths have, outside the
workload's measuring window.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Case
     - Runs
     - Seen to fail on
   * - acknowledgments on paths 8 to 15 are dropped and counted in
       ``ACK_DROP_COUNT``, and counted in ``ACK_COUNT``
     - rtt, rules, axi, reset_core
     - a model that counts two a drop, an RTL whose counter does not count or
       misses lane 1, an ``ACK_COUNT`` of kept acknowledgments only
   * - drops with ECN, loss, both and no mark leave every table entry and the
       loss flag as they are
     - rtt
     - an RTL that does not drop them
   * - drops leave the congestion averages as they are, each path probed by a
       decision against its neighbour at shift 0
     - rtt
     - an RTL that folds the drop onto path bits 2:0 (the design review's
       case): all 16 probes fail
   * - reads and writes of path columns 8 to 15 give ``SLVERR``, read zero and
       change nothing
     - axi
     - an RTL that accepts them, folds them onto columns 0 to 7, or routes
       column 15 to the status
   * - slice status bits 63:56 and ``ID`` bits 7:0 read 8
     - all
     - status or ``ID`` forced to 16
   * - every decision's path index is below 8
     - all
     - decision bit 27 forced on lane 0

Each fault was made in a scratch copy of the RTL or of the bench and never
committed.  The share-shift fault (a slice at 4) fails seven runs.

Result
------

With the derivative's bench patch, all twelve runs pass on ``build/p8_first``
and on the derivative's RTL (``make p8-bench``), in the simulator that
sign-off uses and in the team's simulator, with the same cycle and decision
counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (ECO)
     - Derivative
   * - decisions and acknowledgments per ns, run workload
     - 2.1008
     - 2.1008
   * - request-to-decision latency, run latency
     - 12 cycles
     - 12 cycles
   * - decisions per ns, run hazard
     - 1.7941
     - 1.7794
   * - decisions per ns, run merge
     - 2.1008
     - 2.1008

The hazard run's figure is 0.8% below release 1.0's, since its cases now
name paths below 8.  It is not a goal.

Sign-off's function checks on the derivative (``signoff run ... --only
lock,design,bench,coverage,mutants`` into folders of their own) pass at both
levels.  The slice's bench covers 100% of its lines and branches, and all 30
and 20 mutants are caught, with three more proved equivalent (inputs of the
tree's root that cannot be used at 8 paths).  The top's covers 99.7% of its
lines and 98.4% of its branches, the misses lying in the register file's
state machine, and catches 29 of 30 and 19 of 20 mutants.  The two survivors
are release 1.0's: the rate entry's ``replace[61]`` stuck at 0 and
``clear_index[3]`` inverted, for which the chapter Verification plan argues
that no input can tell them apart.  That argument rests on the bridge's
spacing and the order of the clear and does not depend on the number of
paths.

Weaknesses
----------

* The congestion probe compares each path with its neighbour, so a fault
  that changes both paths of a pair alike in one round would pass it.
* The 32-bit wrap of the drop counter is not reached, and no drop arrives
  while ``ack_ready`` is low, during a core reset or in the first cycle after
  it.  Writes to columns 8 to 15 are made outside traffic only.
* The table effects of drops are checked on four watched connections only,
  and the random run draws only paths below 8.
* The path-index check repeats the model's comparison of every decision; it
  adds a plain message.
