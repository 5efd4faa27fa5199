Runs
====

One row for each run that decided something; the record named in the last
column gives the reports, the cause and the fix.  Setup slack is at SS and
hold at FF, on extracted wires from routing on.  Overflow is global routing's
overflow against the real tracks, and violations are the detailed router's.

.. list-table::
   :header-rows: 1
   :widths: 12 8 9 6 9 8 9 12 27

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Area (cells / core)
     - Record
   * - slice, first layout
     - final
     - +39.9 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 4,092 / 22,453 um2
     - Slice: first layout at full size
   * - slice, macro pins off the track phase
     - route
     - not timed
     - 
     - 
     - 0
     - 1,612
     - 
     - Slice: router violations at the macro pin edges
   * - slice, macro clocks on leaf copies
     - cts
     - +42.5 ps
     - 0
     - +6.1 ps
     - 
     - 
     - 
     - Slice: clock tree and the macro clock pins
   * - slice, supply straps every five rows
     - final
     - +45.4 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 
     - Slice: supply grid and static drop
   * - slice, column fences
     - final
     - +45.1 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 
     - Slice: cost units in front of their macros
   * - slice, floorplan at 58%
     - sign-off
     - +24.8 ps (flow), +39.9 ps (sign-off)
     - 0
     - +12.1 ps
     - 0
     - 0
     - 4,178 / 15,100 um2
     - Slice: floorplan at 58% utilization
   * - top, on the first slice views
     - final
     - +64.5 ps
     - 0
     - +8.4 ps
     - 0
     - 0
     - 4,726 um2 of cells
     - Top: clock tree, routing and timing sign-off
   * - top, on the 58% slice, chains through the slices first
     - sign-off
     - +56.2 ps (flow), +50.8 ps (sign-off)
     - 0
     - +10.6 ps (flow), +13.3 ps (sign-off)
     - 0
     - 0
     - die 322.1 x 276.5 um
     - this table (flow reports of the rebuilt top and sign-off's whole run, SIGNOFF PASS)
   * - slice ECO revision, first patch
     - final
     - not closed
     - 
     - 
     - 
     - 
     - 2.2 to 2.8% cells added or moved
     - Slice ECO revision
   * - slice ECO revision, base order kept
     - final
     - +15.6 ps
     - 0
     - +10.4 ps
     - 
     - 0
     - 389 added, 70 moved (1.77%)
     - Slice ECO revision
   * - slice ECO revision on the 58% base
     - sign-off
     - +0.6 ps (flow, stage T), +29.5 ps (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - 
     - 0
     - 358 added, 52 moved (1.50%)
     - Slice ECO revision (SIGNOFF PASS at both ECO levels)
   * - own checks, first run
     - checks
     - 
     - 
     - 
     - 
     - 
     - 
     - Own checks: first run on the final layouts
   * - flow against sign-off, same paths
     - sign-off
     - slice +24.8 ps (flow), +39.9 ps (sign-off)
     - 
     - up to 5.5 ps better in the flow
     - 
     - 
     - 
     - Layout flow against sign-off timing
   * - own checks on the ECO revision
     - checks
     - flat +0.6 ps (flow's timer)
     - 
     - flat +9.0 ps
     - 
     - 
     - 
     - Own checks on the ECO revision
   * - clock trees, both revisions
     - checks
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock trees: insertion delay and skew on the final layouts
   * - ECO changes each alone and both
     - final
     - +0.5 / +24.6 / +1.7 ps (flow)
     - 0
     - +6.1 / +3.5 / +3.7 ps (flow, 6 ps margin)
     - 
     - 0
     - 1.48% / 0.06% / 1.55% of cells
     - Slice ECO: each change alone and both together
   * - release 1.0, clean make signoff, both revisions
     - sign-off
     - slice +39.9, top +53.3, slice ECO +22.8, top ECO +53.4 ps
     - 0
     - +11.7, +13.8, +9.2, +13.8 ps
     - 0
     - 0
     - 27,414 / 35,470 / 27,755 cells
     - Release 1.0 sign-off
   * - speed grade, release 1.0's ECO slice and top read at 869 ps
     - read
     - slice -81.6 ps (bypass), top -46.8 ps (``dec*_ready``)
     - 
     - 
     - 
     - 
     - 
     - Speed grade 1.15 GHz: read at 869 ps, trial and first layout
   * - speed grade, trial synthesis and placement at 869 ps
     - place
     - slice +34.8 ps, top +16.6 ps (ideal clocks)
     - 0
     - 
     - 
     - 
     - 20,561 / 22,946 cells from synthesis, SLVT 15.2% / 4.1%
     - Speed grade 1.15 GHz: read at 869 ps, trial and first layout
   * - speed grade slice, first layout
     - final
     - +15.1 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - 28,632 cells, SLVT 5.8%, 59.87%
     - Speed grade 1.15 GHz: read at 869 ps, trial and first layout
   * - speed grade top, first layout
     - final
     - +26.8 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 35,360 cells, SLVT 9.9%
     - Speed grade 1.15 GHz: read at 869 ps, trial and first layout
   * - own checks on the speed grade
     - checks
     - flat +15.1 ps (flow's timer)
     - 
     - flat +8.3 ps
     - 
     - 
     - 
     - Own checks on the speed grade 1.15 GHz
   * - speed grade, layout flow against sign-off, end by end
     - checks
     - flow below sign-off by 5.0 ps (slice) and 15.9 ps (top) at the worst end
     - 
     - flow below sign-off by 4.5 ps and 7.2 ps
     - 
     - 
     - 
     - Layout flow against sign-off timing, speed grade 1.15 GHz
   * - release 1.1, clean make signoff, both revisions and the speed grade
     - sign-off
     - slice +39.9, top +53.3, slice ECO +22.8, top ECO +53.4, grade slice +20.1, grade top +42.7 ps
     - 0
     - +11.7, +13.8, +9.2, +13.8, +10.6, +11.7 ps
     - 0
     - 0
     - 27,414 / 35,470 / 27,755 / 35,470 / 28,632 / 35,360 cells
     - Release 1.1 sign-off
   * - derivative, first bench run at 8 paths, locked bench with its paths at 8
     - bench
     - 
     - 
     - 
     - 
     - 
     - eight of twelve runs fail on the model's share shift, no RTL fault
     - The testbench before any layout
   * - derivative, bench with its own patch
     - bench
     - 
     - 
     - 
     - 
     - 
     - twelve of twelve runs pass on both RTL copies
     - The testbench before any layout
   * - derivative, trial synthesis and first slice layout
     - final
     - +43.0 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - 3,072 / 9,606 um2
     - Trial, outline and first layouts
   * - derivative, first top layout
     - final
     - +34.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 4,757 um2 of cells
     - Trial, outline and first layouts
   * - derivative top, AXI4-Lite and scan pins in release 1.0's order
     - final
     - +38.9 ps
     - 0
     - +3.9 ps
     - 0
     - 0
     - 4,759 um2 of cells
     - Trial, outline and first layouts
   * - derivative slice, rows at the core's foot, tree over five places
     - place
     - +12.5 ps
     - 0
     - 
     - 
     - 
     - tree bins 91.0% against 70%, rejected
     - Trial, outline and first layouts
   * - derivative slice, rows at the core's foot and lower fences and tree
     - final
     - +39.3 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 3,070 / 9,606 um2, tree bins 63.2% at placement
     - Trial, outline and first layouts
   * - derivative top on that slice
     - final
     - +57.6 ps
     - 0
     - +3.7 ps
     - 0
     - 0
     - 4,737 um2 of cells
     - Trial, outline and first layouts
   * - derivative, own checks as a fourth revision
     - sign-off
     - flat +39.3 ps, stage T +97.6, W +81.3 ps (worst of its three groups)
     - 0
     - flat +9.7 ps
     - 
     - 
     - SLVT 0.0%, utilization 58.3%, summed drop 2.58% / 2.13%
     - Release 1.2 sign-off
   * - release 1.2, clean make signoff, both revisions, the speed grade and the derivative
     - sign-off
     - as release 1.1; derivative slice +51.1, top +70.1 ps
     - 0
     - as release 1.1; derivative +12.3, +13.1 ps
     - 0
     - 0
     - derivative 19,654 / 35,039 cells
     - Release 1.2 sign-off
   * - release 1.3, spare pool of the first attempt
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 589 spare gates for 326 cells; pool 1,417 cells, 139.0 um2 (budget 107.1)
     - Spare base: the first attempt
   * - slice, trial spare base with the first attempt's pool
     - final
     - +35.3 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 4,324 / 15,100 um2, utilization 60.26%
     - Spare base: the first attempt
   * - slice, metal-only patch on the trial spare base
     - final
     - -623.1 ps (stage T)
     - -125,421 ps
     - +6.2 ps
     - 
     - 0
     - 610 spares used, none added or moved
     - Spare base: the first attempt
   * - slice, spare base with inert comparison logic
     - final
     - +30.5 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 4,237 / 15,100 um2, utilization 59.68%, 477 spares
     - Spare base: the second attempt, with inert comparison logic
   * - slice, metal-only ECO on the spare base
     - final
     - +27.4 ps
     - 0
     - +5.9 ps
     - 
     - 0
     - 18 spares used, none added or moved, 69 nets routed again
     - Spare base: the second attempt, with inert comparison logic
   * - top, spare base around the spare slices
     - final
     - +59.2 ps
     - 0
     - +2.8 ps
     - 0
     - 0
     - 4,769 um2 of cells, 280 spares
     - Spare base: the second attempt, with inert comparison logic
   * - mutant survivors of the top, formal proofs at the slice's pins
     - formal
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 proved (k-induction and PDR on z3), 6 of 6 bad inputs give a counterexample
     - Verification plan, "Formal proofs of the survivors"
   * - spare base and metal revision, own checks as fifth and sixth revisions
     - sign-off
     - flat +30.5 / +27.4 ps, stage T +83.6, W +77.6 / +77.4 ps
     - 0
     - flat +8.8 ps
     - 
     - 
     - SLVT 0.0% / 4.8%, utilization 59.7%, summed drop 2.46% / 2.02%, XOR 0.000 um2
     - Release 1.3 sign-off
   * - release 1.3, clean make signoff, all twelve configurations
     - sign-off
     - as release 1.2; spare slice +43.2, top +67.2; metal slice +40.5, top +67.2 ps
     - 0
     - as release 1.2; spare +11.6, +13.7; metal +11.5, +13.7 ps
     - 0
     - 0
     - 27,736 / 35,084 cells in both revisions
     - Release 1.3 sign-off
   * - release 1.3, make release and make handoff on the clean build
     - sign-off
     - as the clean run, at the release bars
     - 0
     - as the clean run
     - 0
     - 0
     - four whole runs PASS with release true; four folders, every result passing
     - Release 1.3 sign-off
   * - metal revision and derivative, layout flow against sign-off, end by end
     - checks
     - flow below sign-off by 13.1 ps (metal slice), 8.0 ps (metal top), 11.8 ps (p8 slice) and 12.4 ps (p8 top) at the worst end
     - 0
     - flow below sign-off by 5.7, 11.0, 5.8 and 9.4 ps at the worst end
     - 
     - 
     - no end within the hold bounds read more than 0.22 ps above sign-off
     - Layout flow against sign-off timing, metal revision and derivative
   * - slice, each change alone as a metal-only revision on the spare base
     - final
     - +28.4 ps (flag), +30.5 ps (tie-break)
     - 0
     - +5.9 ps
     - 
     - 0
     - 17 and 1 spares used, none added or moved, 46 and 29 nets routed again
     - Release 1.4 sign-off
   * - single-change revisions, own checks as seventh and eighth revisions
     - sign-off
     - flat +28.4 / +30.5 ps, stage T +83.5 / +83.6, W +77.5 / +77.6 ps
     - 0
     - flat +8.8 ps
     - 
     - 
     - scan 1 and 20 new registers from the stage's lists, SLVT 0.0% / 4.8%, summed drop 2.46% / 2.02%, XOR 0.000 um2
     - Release 1.4 sign-off
   * - release 1.4, clean make signoff, all sixteen configurations
     - sign-off
     - as release 1.3; flag slice +41.3, top +67.2; tie-break slice +43.2, top +67.2 ps
     - 0
     - as release 1.3; flag +11.5, +13.7; tie-break +11.6, +13.7 ps
     - 0
     - 0
     - 27,736 / 35,084 cells in both revisions; 8,341 s for the whole runs in five slots of three threads
     - Release 1.4 sign-off
   * - release 1.4, make release and make handoff on the clean build
     - sign-off
     - as the clean run, at the release bars
     - 0
     - as the clean run
     - 0
     - 0
     - four whole runs PASS with release true; four folders of 21 files, every result passing
     - Release 1.4 sign-off
   * - gated slice, first full layout (48 gates)
     - final
     - +8.3 ps (flow)
     - 0
     - +6.0 ps (flow)
     - 0
     - 0
     - 61.3% of the core; a column macro behind a gate until the macro clocks were mended; gate output slew 99.7 ps with ICGx1
     - First gated layout
   * - gated slice, chains by clock branch, BUFx8 macro clock copies
     - final
     - +21.1 ps (flow)
     - 0
     - +6.1 ps (flow)
     - 0
     - 0
     - 60.4% of the core, 2,046 hold buffers after the tree against 3,834; loop skew 33.4 ps
     - First gated layout
   * - release 1.5, whole runs of both gated levels
     - sign-off
     - +32.7 ps (slice), +61.8 ps (top)
     - 0
     - +11.1 ps, +12.9 ps
     - 0
     - 0
     - 29,266 / 38,296 cells; logic power 43.5% and 53.3% below the ECO revision's
     - Release 1.5 sign-off
   * - gated slice, trials of the stage reserve and of the repair on global routes (eight layouts)
     - detailed route
     - +1.6 to +34.8 ps (flow)
     - 0
     - at least +5.3 ps (flow)
     - not read
     - not read
     - 59.60% to 60.94% of the core; the repair of every cell before detailed routing added 53 to 288 um2, that of failing paths 53 to 87 um2
     - Gated slice utilization
   * - gated slice, failing paths alone on global routes, reserve on stage W alone (d5fa8c1)
     - final
     - +6.8 ps (flow)
     - 0
     - +6.0 ps (flow)
     - 0
     - 0
     - 59.79% of the core, 28,268 cells; stage T / W 47.6 / 89.2 ps on sign-off's parasitics
     - Gated slice utilization
   * - release 1.5, clean make signoff of d5fa8c1, all eighteen configurations
     - sign-off
     - gated slice +18.8 ps, top +53.3 ps; the others as release 1.4
     - 0
     - +10.0 ps, +13.3 ps; the others as release 1.4
     - 0
     - 0
     - 28,268 / 37,717 cells, 59.8% of the slice's core; logic power 44.2% and 53.8% below the ECO revision's; 9,250 s for the whole runs in five slots of three threads
     - Release 1.5 sign-off
   * - release 1.5, make release and make handoff of the gated chain
     - sign-off
     - as the clean run, at the release bars
     - 0
     - as the clean run
     - 0
     - 0
     - both release runs PASS with release true (1,325 s and 2,639 s); made again after a second checkout merged the slice's GDS anew (711, 678 and 1,027 s), then two folders of 20 files, every result passing
     - Release 1.5 sign-off
   * - slice die aspect, floorplan check on the die at every revision
     - final
     - not timed
     - 
     - 
     - 
     - 
     - die 151.416 x 104.760 um, 1.445 to 1, on every 16-path slice (open); derivative 1.498 to 1
     - Slice die aspect
   * - make signoff of bee2660 with the aspect check, stopped in the gated mutant proofs
     - sign-off
     - all eighteen as the clean run of d5fa8c1
     - 0
     - as that run
     - 0
     - 0
     - all eighteen SIGNOFF PASS with the record held (10,756 s); own checks PASS with aspect open on eight slices; own-checks-faults PASS
     - Slice die aspect
   * - pending row of the aspect under the project's own key, ea79ed0
     - final
     - not timed
     - 
     - 
     - 
     - 
     - aspect open on the eight 16-path slices and PASS on the derivative as before; both damaged inputs and the old key fail; CI 79 of 79
     - Slice die aspect
   * - core reset against table writes, directed simulation of the RTL, 062bd3a
     - RTL
     - not timed
     - 
     - 
     - 
     - 
     - 1,846 writes: SLVERR with the later handshake at edge 130 or before, OKAY at 131 or after
     - Interface rules: directed simulations
   * - acknowledgment bound, directed simulation of the RTL, 8293ee7
     - RTL
     - not timed
     - 
     - 
     - 
     - 
     - 457 cycles at most, 549 to 550 with back-to-back table reads
     - Interface rules: directed simulations

Sign-off's recorded figures are in ``signoff.csv`` beside this page, written by
``signoff run --record``.
