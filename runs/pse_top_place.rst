Top: constraints and placement
==============================

The top was synthesized at the slow corner in LVT with the slice as a black
box from its RTL ports: 23,193 cells, 5,126 of them registers, and
5,186 um2 with the eight queue macros.  The synthesis estimate met the
952 ps clock with 10 ps to spare.  Its only clock gate is the divider's ICG,
on whose output ``axi_clk`` is created.  Placement used the slice flow's
abstract (184.248 x 126.900 um) and its timing views.

Figures at the slow corner with ideal clocks, after repair and detailed
placement; the utilization is that of the spine rows:

=========================================  =========  ========  ========  =======
Run                                        WNS        TNS       SLVT      Cells
=========================================  =========  ========  ========  =======
scan enable at 50% of the core period      -13.7 ps   -42 ps    13.9%     27,082
scan enable with a ten-cycle setup         +10.9 ps   0         0         27,083
input port buffers kept from the repairs   +10.9 ps   0         0         27,087
=========================================  =========  ========  ========  =======

The target at placement is a worst setup slack no worse than -48 ps.

The scan enable
---------------

The flow leaves ``scan_en`` free, so that the shift paths get hold repair.
Its budget of 476 ps then sent it to the four slices' scan enables in the
rest of one core period, against their 112 to 115 ps of setup, and those
were the only failing ends::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                                     -13.66   slack (VIOLATED)

Repair spent SLVT cells on them (13.9% of the cells).  In both sign-off modes
``scan_en`` is held by case analysis, so these paths exist only in the flow.
The function constraints now hold every budget, and the flow's own file
sources them, frees ``scan_en`` and gives it a setup of ten cycles of the
capturing clock with hold at the launching edge.  The first try wrote the
hold as ``-hold 9`` without ``-end``, which SDC counts in launch cycles, and
moved the hold check of the ``axi_clk`` ends by 8.6 ns (hold WNS -8,424 ps);
both lines now name ``-end``.  Placement then met setup with no SLVT cell.

Derates of the queue macros
---------------------------

The first early sign-off run failed the derates::

    fail derate/func: fakeregfile_64x64 -early -cell_check: the derate helps, by 10%

An early derate of 0.90 on the macros' checks shortens their hold times.
Both the setup and the hold checks of the typical-only macros now grow by
10% (``-early 1.10`` and ``-late 1.10``), which gives the 55 ps of hold that
the specification derives.

Port buffers
------------

The first timing sign-off on the routed top failed ``electrical``::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_wdata[6], s_axi_wdata[7], s_axi_wdata[9]

The input buffers were already gone after placement, where the setup repair
takes buffers out.  Every input buffer is now kept from the repairs.  Keeping
the output buffers too held the scan outputs' BUFx2 against their 140 um of
channel wire and cost 47 ps (WNS -47.4 ps), so those stay free to be sized.

Early sign-off
--------------

``signoff run signoff/pse_top.toml --early build/pse_top/place.def`` passed
with the slice views of the slice flow (lock, placement, exceptions,
constrained, sdc; 54 s)::

    figures: timed_endpoints=25112 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL pse_top (not signed off): 5 passed

The two exceptions are the case analysis of ``scan_en`` and the generated
clock on the divider's gate, each with its reason beside it.

Scan
----

After the first global placement the 5,126 top flops are cut into the four
own chains and into prefixes of the 32 chains through the slices, whose
chains hold 663 or 664 flops::

    scan: 36 chains of 732 to 736 flops (mean 732.4), 5126 top flops, 2184 of them ahead of the slices

Not checked here
----------------

Flat timing across the top and the slices' netlists, and a shift
simulation of the chains, have not been run.  Figures through the queue macros rest on their
typical-only model and are estimates.
