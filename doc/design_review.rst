Design review
=============

The architecture was worked through concrete cases before design work began:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the hazards of the design itself.
Each row below gives a case that failed on the plan as first drawn, its
severity, the change that fixed it or the reason for none, and the test or run
that covers it.  The chapters Specification and Interface already carry every
fix.  The status column gives the outcome of the covering test or run at the
commit that last changed this table; the testbench rows come from the
sign-off runs of both levels, where all twelve runs pass.  Rows G1 to G3 come
from the review of the speed grade of 1.15 GHz, and their status from the
grade's whole runs (runs, "Release 1.1 sign-off").  Rows D1 to D7 come from
the review of the derivative at 8 paths, and their status from the
derivative's bench runs, trial and whole runs (runs, "Release 1.2
sign-off").  Rows S1 to S6 come from the review of the spare cells and the
metal-only ECO revision, and their status from the two attempts' run records
and the whole runs of release 1.3 (runs, "Release 1.3 sign-off").  Rows C1
to C3 come from the review of the single-change revisions made metal-only,
and their status from the own checks and whole runs of release 1.4 (runs,
"Release 1.4 sign-off").  Rows K1 to K5 come from the review of register
clock gating, and their status from the bench runs, unit proofs and whole
runs of release 1.5 (runs, "Release 1.5 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - A 2-input compare-select on a 16-bit cost takes 270 to 390 ps at SS, so a
       serial tree of four levels needs 1.1 to 1.6 ns against about 760 ps per
       stage, and the three-cycle loop has no stage to spare.
     - critical
     - Tree of 4-input nodes that compare all pairs at once, leaves in stage T
       and root with winner selection in W.  Byte sums are precomputed in C, and
       the cost needs adders and shifters only.
     - placed timing of stages C, T and W at SS, runs/ record of the slice
       placement, and testbench run hazard
     - passes: stage C +24.8 ps, T +81.7 ps, W +89.7 ps at SS on the routed slice (run record "Slice: floorplan at 58% utilization"); run hazard passes
   * - R2
     - 295 mW over 0.137 mm2, fed by one bump per 3,200 um2 of each rail at a
       single point, gives about 4.6% static drop at the top alone, above its
       share.
     - critical
     - VDD and VSS bumps each on a 40 um grid, offset by half a pitch, each
       feeding M9 over its 16 um pad.  The 3% is shared as 0.5% in the slice
       and 2.5% at the top.
     - static drop at both levels in sign-off and the summed-drop script
     - passes: slice 0.27%, top 2.18%, summed 2.46% on VDD and 1.91% on VSS
   * - R3
     - On a serial tree the tie-break adds one AOI21 (37 to 64 ps at SS) to each
       of four nodes, 150 to 250 ps in all, and mark flops at the middle of the
       row add about 50 ps of wire to the leaves.
     - serious
     - The two-level tree takes about one gate level per level.  Stages T and W
       keep 60 ps of setup slack at SS, and the 16 mark flops sit beside the
       cost units on stage C clock leaves.
     - trial synthesis and placement of the tie-break patch, runs/ record
     - run: base keeps T +81.7 ps and W +89.7 ps; the patched tree on the earlier routed slice kept +18.6 and +20.0 ps, short of 60 ps (run record "Slice ECO revision")
   * - R4
     - A divide-by-two toggle reset by ``rst_n`` starts ``axi_clk`` in either
       phase.  In the wrong one a master launch at 952 ps arrives at 1,902 ps
       against a capture at 1,905 ps.  Held in reset it stops ``axi_clk``, and
       left without reset it is unknown in four-state simulation.
     - high
     - ``axi_phase`` from the clock source, registered once without reset,
       enables the divider gate, and ``rst_n`` never stops ``axi_clk``.
     - testbench runs reset_core, reset_axi and reset_both from a random start
       state, the four-state check after reset, and AXI port timing in sign-off
     - passes in Verilator and from random starts (seeds 3 to 5); four-state check passes
   * - R5
     - With random IDs both request lanes hit one queue in a quarter of the
       cycles, giving 1.84 decisions/ns.  IDs i and i+256 always shared a slice
       because bit 8 was not hashed, giving 1.05/ns.
     - high
     - A four-entry staging buffer per queue takes both lanes in one cycle.  Bit
       8 joins the slice hash, and even hashing is defined per cycle.
     - testbench run workload (throughput figures) and testbench run random
     - passes: 2.1008 decisions and acknowledgments per ns
   * - R6
     - Firmware reads an entry with 8,000 bytes outstanding, two 4,096-byte
       decisions go to the path, and the write-back restores 8,000.  The two
       acknowledgments then wrap the 20-bit count to 1,048,384, and the path
       looks full.
     - high
     - Configuration writes carry a field mask and are merged in stage W with
       the bypassed entry, in scoreboard order.  The byte count saturates at
       zero.
     - testbench run axi (enable and label writes during same-connection
       traffic)
     - passes
   * - R7
     - An acknowledgment for connection 37 on path 5 writes column 5 and the
       rate entry in the same cycle over one write bus, so one write is lost or
       the slice falls to 0.67 operations per cycle.
     - high
     - The rate macro has its own write bus and bypass entry.
     - testbench run hazard
     - passes
   * - R8
     - Two-packet messages (c, c, d, d) under round-robin arbitration issue four
       operations in five cycles (1.68/ns), because the held second c blocks
       every input.
     - medium
     - Scoreboard and credit checks run on the heads of all inputs before
       arbitration, and stage I issues an allowed head.
     - testbench run hazard (throughput measured)
     - passes: 1.79 decisions per ns with same-connection pairs
   * - R9
     - An 18-bit stamp in core cycles wraps after 249.7 us, so an acknowledgment
       delayed by 262,144 + 1,000 cycles reports 1,000 cycles and the stalled
       path looks best.
     - medium
     - The time counter counts in units of 16 cycles (wrap after 4.0 ms), and
       the sample saturates below the wrap.
     - testbench run rtt
     - passes
   * - R10
     - With ``axi_phase`` high in the cycle before each outside AXI edge, the
       gate passes odd ``clk`` edges and the inside ``axi_clk`` runs in
       antiphase.  The slave can accept a write address and drop its ready
       before the master samples it, and a 950 ps input has 952 ps instead of
       1,904 ps.  Sign-off and a testbench clocked from the divider both pass.
     - high
     - ``axi_phase`` is high in the ``clk`` cycle that starts at each outside
       rising edge (chapter Interface, section Clocks).
     - testbench runs axi and reset_both with the AXI master on its own outside
       clock and a check of the alignment, and AXI port timing in sign-off
     - passes
   * - R11
     - A connection with 16 enabled paths, nothing outstanding and a window of
       128 units has a share of 2,048 bytes per path.  A 4,096-byte packet is
       eligible nowhere, every retry gets the same answer, and with nothing
       outstanding no acknowledgment comes to change the window.
     - high
     - When every path of the connection has zero outstanding bytes, each
       enabled path is eligible for a packet that fits the whole window
       (chapter Interface, section Decision).
     - testbench run rules (the all-zero-bytes rule)
     - passes
   * - R12
     - Requests go to slices 0 and 1 and acknowledgments to slices 2 and 3 for
       1,000 cycles, then the roles swap.  With slices 0 and 1 fixed to lane 0,
       lane 1 idles, the merge buffers and request queues fill within about
       200 cycles, and throughput falls to about 1.05 decisions/ns.
     - high
     - The merge gives each free lane a waiting decision of any slice, lane 0
       first (chapter Interface, section Ordering).
     - testbench run merge (throughput measured)
     - passes: 2.1008 decisions per ns
   * - N1
     - Two decisions per 952 ps are 2.1008/ns, so losing one slot in about 2,500
       misses the throughput target.
     - low
     - None in the design, because the clock is fixed.  The workload must lose
       no slot and is measured over a steady-state window.
     - testbench run workload
     - passes
   * - N2
     - A core-side result that lasts one cycle (``cfg_rvalid``) can fall
       between two ``axi_clk`` edges and be missed.
     - low
     - The bridge uses the divider phase to hold it for the next edge.
     - testbench runs axi and reset_both
     - passes
   * - N3
     - Valid and ready registered on both sides of the slice boundary allow one
       transfer per round trip.
     - low
     - Every slice interface runs on credits, with buffers of 8 entries that
       cover the round trip.
     - testbench runs workload and backpressure
     - passes
   * - N4
     - Counting the boundary registers gives 14 cycles of latency, leaving 3,
       not more, of the 17.
     - low
     - The latency table counts them, and the 3 cycles are kept for repeater
       registers.
     - testbench run latency
     - passes: 12 cycles
   * - N5
     - The stage budget is about 760 ps, not 780, with the scan flop
       clock-to-output of 77 to 94 ps.
     - low
     - The budget is corrected in the chapter Specification.
     - placed timing at SS, runs/ record of the slice placement
     - passes: stage slack as in R1
   * - N6
     - Macro inputs need 55 ps of hold with the typical-view derate, plus 8 ps
       of uncertainty.
     - low
     - Room for about five hold buffers per input is left near the pins.
     - hold timing at FF in sign-off, runs/ record of the slice routing
     - passes: +11.7 ps hold at FF in the slice's sign-off
   * - N7
     - An 18-bit AXI address was filled by the slice tables alone.
     - low
     - The address has 20 bits, with bit 19 for the global registers.
     - testbench run axi (tables of all slices, global registers and error
       responses)
     - passes
   * - N8
     - A core reset during an AXI access to a slice left the access without an
       answer, and a short AXI reset could meet the late response of a slice.
     - low
     - The access completes with ``SLVERR``, and the AXI reset outlasts a slice
       round trip.
     - testbench runs reset_core, reset_axi and reset_both
     - passes
   * - N9
     - A core reset restarts the time counter, and neither the treatment of
       acknowledgments of earlier decisions nor the table state after it was
       stated.
     - low
     - The tables are cleared, and a stamp from before the reset gives a
       meaningless sample, usually saturated, that is still applied.
     - testbench run reset_core
     - passes
   * - N10
     - With ``PATHS`` = 8 an acknowledgment for path 8 to 15 would alias onto a
       column.
     - low
     - Such an acknowledgment is dropped and counted.
     - testbench run rules, which reaches the case only with ``PATHS`` below 16
     - not run: unreachable with PATHS = 16
   * - N11
     - Outstanding bytes have 20 bits, while the window is wider.
     - low
     - For ``PATHS`` from 9 to 16 the share of a path stays below the range of
       the count, which also saturates.  For ``PATHS`` = 8 the share can exceed
       it, and that case is still open.
     - testbench run rules (byte saturation)
     - open for PATHS = 8 only; not run
   * - F1
     - At ``PATHS`` = 16 the slice synthesizes to about 20,200 cells, not
       65,000, and the single macro row with its channels needs about 178 um,
       so a 1.5 to 1 slice reaches only about 40% utilization against 58%.
     - high
     - The outline is set from the measured cell area, and the outermost
       columns of the row stand in stacks of two so that the row fits the
       150 um edge.  No logic is added to reach a size.
     - slice utilization in the own checks and the targets check, run record
       "Slice: floorplan at 58% utilization"
     - passes: 59.3%
   * - F2
     - Sizing the new core from the routed cell area while the targets check
       reads the placed design can leave placement below 58%, and channels
       for stacked columns carry more wires than those of a single row.
     - medium
     - Utilization is judged on the final layout, as sign-off counts it, and
       each channel is sized from the macro edges that face it and closed to
       the placer; M5 and M6 run over the macro edges.
     - routing of the slice with no router violation, sign-off routing check
     - passes: no router violation, 59.3% at final
   * - G1
     - At the grade's period every top path loses the whole cut in period on
       ports with absolute budgets and on core paths, and half of it on ports
       at 50%.  Release 1.0's top at 869 ps reads -46.8 ps from ``dec1_ready``
       through the merge's pop to its buffer count, -33.6 ps on the lane
       inputs and -0.1 ps on the slices' scan inputs in function mode.
     - serious
     - The top's inside budgets at the grade are 409, 459, 758 and 404 ps.
       The top is synthesized at 869 ps with SLVT allowed and repaired by the
       layout, and needs no RTL change.
     - read of release 1.0 at 869 ps (run record "Speed grade 1.15 GHz: read
       at 869 ps, trial and first layout"), whole run of ``pse_top_1150`` at
       SS in both modes
     - passes: ``dec*_ready`` +62.0 ps, lane inputs +92.9 ps, slices' scan
       inputs +42.7 ps (worst of the top), shift +5.57 ns
   * - G2
     - Clock skew cannot close the three-cycle loop, because it moves slack
       between the legs and leaves their sum.  At 869 ps release 1.0's ECO
       slice reads -80.6 ps at stage T, -81.6 ps into the bypass and -0.8 ps
       at stage C.
     - critical
     - The grade is set to 869 ps.  The slice is synthesized at that period
       with SLVT allowed, and the layout's repair takes SLVT only on ends that
       LVT leaves failing, up to 32% of the cells.  The clock tree keeps its
       skew bound of 25 ps, so that no leg borrows from another.
     - trial synthesis and placement (same run record), own checks
       ``stage-slack`` and ``vt-share`` of the grade, whole run of
       ``pse_slice_1150``
     - passes: stage C +20.1 ps (worst of the whole run), T +39.7 ps,
       bypass +64.0 ps at SS on sign-off's parasitics (own check
       ``stage-slack``); SLVT 5.8% of the slice's cells
   * - G3
     - ``axi_clk`` is ``clk`` divided by two, so it runs at 575 MHz in the
       grade, and the chip's AXI master must follow it.  With the master's
       950 ps kept, the inside budget falls by a quarter.
     - high
     - The grade states ``axi_clk`` at 575 MHz (1,738 ps), still ``clk``
       divided by two, with the master's 950 ps outside and 758 ps inside.
       The chapter Integration notes states the change.
     - AXI port timing in the whole run of ``pse_top_1150``, chapter
       Integration notes, section Speed grade 1.15 GHz
     - passes: AXI inputs +456.5 ps, outputs +551.2 ps at SS
   * - D1
     - The RTL had never run at fewer than 16 paths: the drop of an
       acknowledgment on an absent path, the unused congestion averages, the
       3-bit column decode and the narrower tree were untested.  At 8 paths
       an acknowledgment for path 12 with both marks set must be dropped and
       counted, and change no congestion average, mark flag or table.
     - high
     - The locked bench runs at 8 paths on the frozen RTL with the ECO
       patches before any layout.  The derivative's bench patch adds
       acknowledgments on paths 8 to 15 and accesses to columns 8 to 15,
       checked against the model.  The derivative may carry an RTL patch
       of its own with a reason from a failing test; no failing test gave
       one, so its RTL patches hold only the setting of the paths and the
       congestion input of D2.
     - first bench run at 8 paths and the patched bench (run record "The
       testbench before any layout"), the derivative's bench and mutants in
       the whole runs of ``pse_slice_p8`` and ``pse_top_p8``
     - passes: the first run failed eight runs on the model's share shift,
       no RTL fault; with the patch all twelve runs pass on both RTL copies;
       mutants 30/30 and 20/20 (slice), 29/30 and 19/20 (top, release 1.0's
       survivors)
   * - D2
     - The slice's congestion input stays 128 bits wide at 8 paths, so the
       slice has 64 pins that no logic reads and the top routes 256 wires of
       constants along the spine.
     - medium
     - The derivative's RTL patch sizes the input to 8 x ``PATHS`` bits,
       ``cong_level[63:0]``, and is proved equal to the ECO revision's RTL at
       16 paths.
     - the derivative slice's pin table, sign-off's structure check with no
       unread congestion input allowed, ``make p8-at-16-equiv``
     - passes: 489 slice pins; 23 unread inputs, all release 1.0's listed
       ones and none of ``cong_level``; equivalent at 16 paths at both levels
   * - D3
     - With release 1.0's fixed margins, a core of 1.5 to 1 gives a slice
       die of 1.43 to 1, and the die is the rectangle that the top and the
       chip see.
     - low
     - The floorplan sizes the die at 1.5 to 1 and derives the core from it.
     - floorplan target ``aspect`` (``make slice-p8-check``), trial run record
     - passes: die 123.768 x 82.620 um, 1.498 to 1
   * - D4
     - Four back-to-back pairs and the lone rate macro need six pin channels,
       not five.
     - low
     - The row keeps six channels, one at each end, three shared by pairs
       and one beside the rate macro, in one row of 9 places.
     - floorplan targets ``macro_stacks`` and ``channels``
     - passes: 9 places with no stack, at least 4.97 um for each pin edge
   * - D5
     - The smaller top die holds about 30 bumps per rail instead of 56, so
       each bump carries about 8% more current, and the top's drop nears
       its 2.5% share.
     - medium
     - The bump grid stays release 1.0's; the drop is measured at the real
       bumps.
     - ``ir`` of the whole run of ``pse_top_p8``, own check ``ir-sum``
     - passes: 42 VDD and 30 VSS bumps, 17.2 mA a VSS bump (release 1.0
       15.5 mA); drop 2.31% / 1.86%, summed 2.58% / 2.13%
   * - D6
     - The plan put the grid on M7 to M9, but the slices carry their supply
       to M7 straps and the top's mesh is on M8 and M9, with M7 carrying top
       signals.
     - low
     - The plan follows release 1.0: slices route M1 to M6 with M7 supply
       straps, the top routes M1 to M7 under its M8 and M9 mesh.
     - sign-off's ``grid`` and ``routing`` checks, floorplan targets
       ``supply_layers`` and the top's layer check
     - passes at both levels
   * - D7
     - The workload's measuring window has no lost slot to spare, and the
       bench patch must come from the specification, not from the RTL
       patch's author.
     - low
     - The cases on absent paths run outside the measuring window, and the
       bench patch is written from the specification apart from the RTL
       patch.
     - goals of the whole run of ``pse_top_p8``
     - passes: 2.1008 decisions and acknowledgments per ns, 12 cycles
   * - S1
     - A metal-only change can neither resize the base drivers that the
       strict comparators load nor place the wins gates at the comparators'
       outputs, while the all-layer tie-break already took 69 ps of stage T
       and 49 ps of stage W with 101 cells resized, so a 60 ps reserve leaves
       stages T and W negative.
     - high
     - A trial of the metal-only patch on a trial spare base; since it missed
       by 623 ps, the comparison logic is laid out inert in the spare base,
       timed through the mark registers, and the metal change connects the
       marks and builds the flag from spares.
     - run records "Spare base: the first attempt" and "Spare base: the
       second attempt", own check ``stage-slack`` of the metal revision at SS
     - passes on the second attempt: the trial's stage T -623.1 ps; the
       metal revision's stage T +83.6 ps and W +77.4 ps at SS in the clean
       run of release 1.3
   * - S2
     - The directed pool was counted from the all-layer cell count, while a
       wins term takes about five spare gates for two library cells, and the
       second drives, the buffers for upsized drivers and the flag's gates
       were not counted.
     - high
     - Both cones synthesized with the spare types alone; the comparison
       path counted per drive, a buffer per resized driver, the flag's pool
       by the status logic, a quarter more.
     - the pool tables of the chapter Specification (``make spare-pool``,
       ``spare-pool-first``), spares used by the metal revision
     - passes: the first attempt's count came to 1,417 cells and 139.0 um2;
       the spare base's pool of 26 cells covers the 18 that the metal
       revision uses
   * - S3
     - The pool's area was taken from cell sizes that the platform bars, and
       the pool reaches the utilization tolerance inside the locked die.
     - medium
     - The pool is budgeted from LEF areas against the 107 um2 that the
       tolerance leaves, directed pool first; where it does not fit, the
       inert-logic attempt is taken.
     - own check ``utilization`` on the spare base, the first attempt's pool
       derivation
     - passes: the first attempt's pool alone reached 60.21%; the spare
       base reads 59.7% (59.68% in sign-off's placement check), within the
       target's two points
   * - S4
     - Release 1.0's ECO stage removes and places fill, sweeps idle cells,
       legalizes and repairs, and each of these breaks the base layers.
     - low
     - The metal-only stage is a script of its own that does none of them.
     - sign-off's ``frozen`` (base layers) on ``pse_slice_metal`` and
       ``pse_top_metal``, the base-layer XOR at both levels
     - passes: no cell added, moved, resized or removed; XOR 0.000 um2 at
       both levels
   * - S5
     - The scan check takes the ECO's new registers from the frozen table's
       exceptions, and the metal revision has none.
     - low
     - The check takes the used spare flops from the metal stage's own list.
     - own check ``scan-shift-slice`` of the metal revision, and its damaged
       list
     - passes: 8 chains of 670 to 671 flops in the slice and 36 of 742 to
       744 at the top, the flag's spare flop ``spare_flag_1_2`` on chain 4 of
       each slice; an empty list, a flop off its chain or on another chain
       and a wrong leaf each fail
   * - S6
     - Scan chains are stitched right after the first placement, and flops
       that are not FIXED move later; a dont_touch flop stops the tree
       builder.
     - low
     - Spare flops are created before the stitching, FIXED and not
       dont_touch.
     - sign-off's ``clocks`` and ``frozen`` (clock tree) on the metal
       revision, own check ``scan-shift-slice`` of the spare base
     - passes: the spare flops are sinks and chain members in the spare
       base, and the flag's register keeps its chain and leaf
   * - C1
     - The tie-break alone uses no spare flop, so its list of used spare
       flops is empty and the scan check stops on it; its 20 new registers
       (16 newest marks, 4 leaf marks), which the spare base holds inert, are
       in no list.
     - medium
     - The metal-only stage also lists the registers that it connects, with
       chain, clock leaf and register of the RTL, and counts both kinds; the
       scan check takes both lists and holds each to the stage's count.
     - own check ``scan-shift-slice`` and ``scan-shift-top`` on both
       single-change revisions and the metal revision, and their damaged
       lists
     - passes: the flag alone puts 1 spare flop on chain 4, the tie-break
       alone 20 registers on chains 0 to 4, the metal revision 21; the flag's
       emptied list, an unused spare flop listed on the tie-break and a
       register on another chain each fail
   * - C2
     - No four-state check has run on the RTL of either single-change
       revision.
     - low
     - The four-state check runs on each single-change RTL in
       ``make signoff``.
     - ``make sim-xcheck-loss_flag sim-xcheck-tie_break``
     - passes on both
   * - C3
     - The rules for GDS, Liberty and SPEF views exist only for the metal
       slice, and there is none for a single-change top, so a whole run of a
       single-change revision stops on a missing file.
     - low
     - The metal revision's view, GDS and top rules serve all three metal
       revisions, and the four layouts join ``make signoff`` and CI.
     - the layout step of ``make signoff``, CI steps ``top-metal-loss_flag``
       and ``top-metal-tie_break``
     - passes: the views and tops of both revisions are built, and their
       four whole runs pass
   * - K1
     - ``pse_bridge`` gated on an AXI write alone leaves its target, address
       and data closed on a read launch: after a write to slice 0, a read of
       slice 1 carries out the old write and waits for slice 0's answer, and
       every later table access stalls.
     - high
     - The launch registers are a held group enabled on every launch, reads
       included (``hold || launch``), and the read data on the slice's
       answer (``hold || cfg_rvalid[target]``).
     - bench runs ``axi`` and ``rules`` (table reads after writes), unit
       proof of ``pse_bridge`` and its fault without read launches
     - passes: the proof holds and fails on the damaged enable; with the
       enable on writes alone every bench run fails
   * - K2
     - The update unit's stage T and W entry registers also carry every
       configuration read, so gated on acknowledgments alone a read of column
       0 after writing 0x157 to it returns the last acknowledged entry.
     - high
     - Their enable takes acknowledgments and configuration reads in the
       stage before, and the table clear.  The ECO revision loads them in
       every cycle, so they are narrowed groups.
     - bench run ``axi`` (``read_entry`` after writes), the gated draw's
       mutant proofs in the slice
     - passes; the update unit has no unit proof, since narrowed groups hold
       other values in idle cycles
   * - K3
     - The decision queue moves every entry down on a send, so a gate opened
       on a push to its entry misses the shift: the next credit sends a
       decision again and the one behind it is lost.
     - high
     - Each entry's enable is a push to it or a shift.
     - bench run ``backpressure``, unit proof of ``pse_slice_decision`` and
       its fault without the shift
     - passes: the proof holds and fails on the damaged enable, where the
       backpressure run also fails
   * - K4
     - The write register misses the table clear after each core reset, so
       entries 1 to 127 keep their old contents and a path enabled before the
       reset still wins a decision.
     - high
     - Every enable is asserted during its unit's local reset, and the write
       registers' also while ``table_ready`` is low, which spans the clear.
     - bench runs ``reset_core`` and ``reset_both``, the gate-level
       four-state check and its fault without the reset and the clear
     - passes: the check fails on the damaged netlist, whose decision status
       turns unknown
   * - K5
     - The status register's gate, opened on configuration accesses and
       decisions, is closed in the cycle in which an acknowledgment with all
       eight marks sets the loss flag, so the flag never sets.
     - high
     - The status enable holds every branch that loads it, the flag's set and
       clear included.
     - bench run ``rules`` (the flag after eight marked acknowledgments),
       unit proof of ``pse_slice_cfg`` and its fault without the flag's set
     - passes: the proof holds and fails on the damaged enable
