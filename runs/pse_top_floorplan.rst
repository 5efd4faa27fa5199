Top: floorplan, pins and grid
=============================

The floorplan is derived from the slice outline.  The slices stand on a step
of 0.432 um in x, the common multiple of the site width and the M5 pitch, so
that every slice pin lies on an M5 track of the top, and on pairs of rows in
y.  The channel is the widest that this step allows within 8 um, and the
spine the narrowest pair of rows that reaches 45 um.  The edge strips are
5.4 um at the west and east and 10.8 um at the north and south.

The first floorplans were laid out on a stand-in abstract of the planned
198 x 132 um outline, which was never committed.  With the slice flow's own
abstract the figures are:

==================  ==========================  ======================
Figure              Planned outline (stand-in)  Slice abstract
==================  ==========================  ======================
Slice               198.072 x 132.030 um        184.248 x 126.900 um
Channel             7.992 um                    7.992 um
Spine               45.090 um                   45.360 um
Die                 415.368 x 330.750 um        387.720 x 320.760 um
Bumps, VDD and VSS  80 and 80                   80 and 72
==================  ==========================  ======================

Rows exist only in the spine, so every standard cell of the top lies there
and the channels stay plain.  The eight queue macros stand upright with
their pins to the west, in two groups of four that start 24 um from the west
edge of their slices.

Queue macro pins off their tracks
---------------------------------

On the slice abstract the first detailed routing stopped at once::

    [ERROR DRT-0073] No access point for u_ingress.gen_slice\[0\].u_request_queue.u_regfile.u_macro/rdata_out[0] (fakeregfile_64x64).
    1584 pins have none

The macros' pins sit at 0.096 um steps from the macro origin, on M4.  The
queue row had been snapped to half a row (0.27 um), which put the new
origin at 146.34 um, off the 0.048 um M4 pitch.  The row now snaps to the
M4 pitch, and every pin meets a track (146.352 um, routed with no
violation).  On the stand-in outline the snap had fallen on the pitch by
chance.

Grid
----

M1 and M2 rails, M5 and M6 straps at 5.4 um and M7 straps at 10.8 um in the
spine; M8 straps at 10 um over the whole core, which land on the slices' M7
straps; and M9 straps in pairs, 8 um apart, under every column of bumps.
Over the queue macros, M5 straps of 0.312 um at a 1.35 um pitch join the
macros' M4 rails to the spine's M6; the section Static drop of the record
"Top: clock tree, routing and timing sign-off" says why they are that wide.
``check_power_grid`` finds every shape of both nets connected.  The feed
points of the drop analysis (three on each strap under each 16 um pad) are
written to ``build/pse_top/power_sources.toml``.

The first grid ran M8 out to the die edge, and the layers check failed on it::

    FAIL VSS pin on M8
    top layers: 124 failures

since the grid then made supply pins on M8.  M8 now ends at the core, and
the supply pins are on M9 alone.

The first routing on the stand-in abstract left 79 violations, all at the
spine edges of the slices, between the spine's M5 straps, which ended at the
slice outline, and the wires into the slice pins::

    Violations left: 31 Metal Spacing on M5, 21 Metal Spacing on M4, 21 Short on M6,
    5 Lef58SpacingEndOfLine on M5, 1 Lef58EolKeepOut on M5.

The slices' macro grid now keeps the spine's straps 0.8 um off their
outline, and detailed routing closes with no violation.

Checks seen to fail
-------------------

Each check of the top's targets was run on a copy of the placed DEF with one
fault put in by hand, and failed on it:

=======================================  ===================  =====================================================
Fault                                    Check                Report
=======================================  ===================  =====================================================
slice 2 moved 2 um east                  top floorplan        channel between u_slice0 and u_slice2 is 9.992 um, limit 8.0
slice 1 turned to R0                     top floorplan        u_slice1 stands in R0, not MX
``req0_valid`` moved to the east edge    top floorplan        port req0_valid lies east, not west
a buffer moved into the channel          top floorplan        fanout4942 (BUFx2_ASAP7_75t_L) lies outside the spine
``req0_valid`` pin on M8                 top layers           port req0_valid has a pin on M8
a routed M7 segment moved to M8          top layers           net _02768_ runs on M8
one scan input cut from its net          top scan             chain 17 splits or stops after 21 flops
slice chains given as 900 flops          top scan             36 chains of 729 to 969 flops, 24.8% apart, more than 10%
=======================================  ===================  =====================================================

A missing or unreadable DEF stops the check with a non-zero exit.
