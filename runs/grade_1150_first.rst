Speed grade 1.15 GHz: read at 869 ps, trial and first layout
=============================================================

The grade builds the ECO revision (both changes, revision field ``11``) from
synthesis at a core period of 869 ps, in release 1.0's outlines and pins.
Before its first layout, release 1.0's routed ECO slice and top were timed at
869 ps, and the patched slice and the top were synthesized and placed at 869
ps with SLVT allowed.  The layouts come from the files of commit 4920ef6 with
release 1.0's pins (commit c168082 adds the read's script), and the read from
``make grade-1150-read`` of commit ec23c97.

Read of release 1.0 at 869 ps
-----------------------------

``make grade-1150-read`` times the routed ECO slice (``build/pse_slice_eco``)
and the routed top with the ECO slice's views at 869 ps, at SS on the router's
extracted wires, in the layout's own constraints (``flow/checks/period_read.tcl``).
The layout's constraints leave ``scan_en`` free and give the top's inputs
20 ps less than sign-off does.  Each row gives the worst setup slack of a
group of path ends or of input ports.

.. list-table:: Slice, release 1.0's ECO revision at 869 ps
   :header-rows: 1
   :widths: 30 8 10 52

   * - Paths
     - Ends
     - Worst
     - Worst path
   * - stage C, cost into the tree's inputs
     - 477
     - -0.8 ps
     - ``u_issue.c_column[0]`` to ``u_update.t_entry[8]``
   * - stage T, tree leaves
     - 1,083
     - -80.6 ps
     - ``g_cost[14]...cost[2]`` to ``u_tree.leaf_label[53]``
   * - stage W, root into the decision queue
     - 2,217
     - -53.8 ps
     - ``u_tree.leaf_cost[16]`` to ``u_update.u_decision.entry[1][25]``
   * - stage W, root into the bypass
     - 1,686
     - -81.6 ps
     - ``u_tree.leaf_cost[18]`` to ``u_update.bypass_data[42]``
   * - column macro inputs
     - 2,448
     - -20.5 ps
     - ``u_issue.u_ack.read_pointer[2]`` to a macro's ``raddr_in[5]``
   * - read registers
     - 3,264
     - -11.7 ps
     - ``scan_en`` to a scan enable (layout constraints only)
   * - issue
     - 4,263
     - +8.1 ps
     - ``scan_en`` to a scan enable (layout constraints only)
   * - output ports
     - 141
     - +64.3 ps
     - ``u_table.column_data[56]`` to ``scan_out[2]``
   * - data inputs (60% of the period outside)
     - 
     - +19.0 ps
     - ``cfg_valid`` to ``u_issue.config_data[55]``
   * - reset and scan inputs
     - 
     - -11.7 ps
     - ``scan_en`` to a scan enable (layout constraints only)

.. list-table:: Top, release 1.0 with the ECO slice at 869 ps
   :header-rows: 1
   :widths: 30 8 10 52

   * - Paths
     - Ends
     - Worst
     - Worst path
   * - ``dec*_ready`` through the merge
     - 5,662
     - -46.8 ps
     - ``dec1_ready`` to ``u_merge.gen_slice[2].buffer_count[3]``
   * - lane inputs and ingress
     - 7,954
     - -33.6 ps
     - ``req0_valid`` to ``u_ingress.request_word[14]``
   * - congestion counters
     - 1,104
     - -22.4 ps
     - ``u_congestion.gen_path[1]...hit[0]`` to ``...copy[7]``
   * - slices' scan inputs
     - 32
     - -0.1 ps
     - ``scan_in[31]`` to ``u_slice3/scan_in[7]``
   * - AXI bridge and registers
     - 1,013
     - +0.5 ps
     - ``u_ingress.ack_lane_valid[0]`` to ``u_regs.ack_count[30]``
   * - AXI inputs
     - 
     - +418.4 ps
     - ``s_axi_wvalid`` to ``u_regs.write_data[4]``
   * - queue macro inputs
     - 544
     - +70.3 ps
     - a queue's staging head to its macro's ``wdata_in[41]``
   * - slice inputs
     - 1,520
     - +204.9 ps
     - ``u_regs.u_bridge.mask_bytes[0]`` to ``u_slice0/cfg_mask[6]``

The three legs of the slice's loop miss by 80.6 ps (T), 81.6 ps (W into the
bypass) and 0.8 ps (C), 163 ps in all, against the 140 ps that the plan
estimated.  Skew between the legs cannot recover a sum, so the loop needs
faster logic.  At the top, the path from ``dec1_ready`` through the merge's
pop to its buffer count misses by 46.8 ps, and the lane inputs by 33.6 ps in
the layout's constraints (13.6 ps at sign-off's budget).

Trial synthesis and placement at 869 ps
---------------------------------------

Synthesis read the patched RTL with the LVT and SLVT libraries at 869 ps.
The placement stage then repaired in LVT first and took SLVT only for the
ends that LVT left failing, as the flow does for every level.  The top's
trial placement used release 1.0's ECO slice views and the pin placer.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Slice
     - Top
   * - synthesized cells, SLVT among them
     - 20,561, 3,131 (15.2%)
     - 22,946, 944 (4.1%)
   * - synthesis estimate at 869 ps
     - met with 1 ps to spare
     - met with 1 ps to spare
   * - placed setup slack, ideal clocks
     - +34.8 ps (C +34.8, T +53.7, W +67.1)
     - +16.6 ps
   * - SLVT after placement
     - 7.2% of 24,470 cells
     - 0.0% of 27,058 cells

Synthesis at the grade's period rebuilt the loop's logic for 869 ps rather than
swapping the thresholds of release 1.0's cells.  The placement's repair, which
holds SLVT back, handed most of the SLVT cells back to LVT and still met the
period with ideal clocks.

Plan of fixes
-------------

The read and the trial lead to these settings for the first layout.

* The loop is closed by synthesis at the grade's period with SLVT allowed, and
  by the flow's repair, which takes SLVT only for ends that LVT leaves failing.
  The loop stays three cycles, and the clock tree keeps its skew bound of 25 ps,
  so that no leg borrows from another.
* The slice keeps release 1.0's core (150.336 x 100.440 um), macro row, column
  fences and tree fence.  The tie-break reserve of 60 ps on stages T and W is
  dropped, since both changes are in the netlist.
* The top places release 1.0's pins from a table taken from release 1.0's
  routed top.  The pin placer had moved the AXI, scan and one request lane's
  pins for the grade's netlist (589 differences).
* The ``dec*_ready`` path and the lane inputs are left to synthesis and repair
  at 869 ps first.  An RTL change of the merge follows only if they still miss
  after routing.

First layout
------------

Both levels were laid out from these settings through the final stage in the
flow's constraints at 869 ps (hold with 14 ps of uncertainty in the final
figures, as in release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Level
     - Placed
     - Tree
     - Global route
     - Routed
     - Final hold
     - SLVT
     - Cells
   * - slice
     - +34.8 ps
     - +23.8 ps
     - -2.1 ps
     - +15.1 ps
     - +6.1 ps
     - 5.8%
     - 28,632
   * - top
     - +21.0 ps
     - -46.4 ps
     - -2.8 ps
     - +26.8 ps
     - +4.5 ps
     - 9.9%
     - 35,360

The slice's stages at routing read C +15.1, T +26.0 and W +21.3 ps, and its
utilization is 59.87%.  Global routing left no overflow against the real
tracks, though 1,263 gcell edges of the slice stood over the adjusted capacity
(169 in release 1.0), and the detailed router left no violation at either
level.  The top's outline and all 659 pins equal release 1.0's, and so do the
slice's outline and 553 pins (``make grade-1150-outline``).  No RTL change was
needed, and the grade went on to sign-off with these layouts.
