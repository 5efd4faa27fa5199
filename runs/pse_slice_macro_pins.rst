Slice: router violations at the macro pin edges
===============================================

The first detailed route of the slice ended with 1,612 violations after 15
rounds, and the router gave up on closing it.  All but 11 lay inside the macro
row, along the full height of the pin edges of five of the 17 macros, and
almost all were on M4 between a signal wire and the macro's own M4 supply
rails:

=====================  ======
Violation on M4        Count
=====================  ======
metal spacing          730
end-of-line spacing    245
end-of-line keep-out   213
short                  179
corner spacing         99
=====================  ======

Widening the pin channels from 2.2 and 4.4 um to the 3.3 and 6.6 um of the
floorplan plan did not help (1,888 violations, again on five macros), so the
channel width was not the cause.  Before that run a first route had stopped at
once without an access point for 3,281 macro pins, because the macros
stood 0.54 um above the die edge and their M4 pins lay between M4 tracks.  The
south margin of the core is now 2.16 um, a multiple of both the row height and
the M4 pitch.

Cause
-----

The pins are 24 nm wide M4 stubs at the very edge of the macro, and the
supply rails end 48 nm inside it.  The router reaches a pin only through a via
to a vertical track just outside the edge.  Listing the pin-edge position of
each macro against the M5 track grid (pitch 48 nm) separated the failing
macros from the clean ones: the failing R0 macros had their nearest outside
M5 track 42 nm from the edge, the clean ones 6 to 30 nm.  After the macros
were moved to put an M5 track 16 nm outside every edge, four MY macros still
failed, and the M3 grid (pitch 36 nm) told them apart: an outside M3 track 25
or 31 nm from the edge failed, 1 to 19 nm was clean.

Fix
---

Both grids repeat every 144 nm.  The floorplan script moves each macro east by
less than 144 nm so that its pin edge has a fixed phase on that period (124 nm
for R0, 140 nm for MY), which puts an M5 track 16 nm and an M3 track 7 or 13
nm outside it.  The setup of the slice holds the period and the two phases.

==========================================  =========  ==========
Run                                         Channels   Violations
==========================================  =========  ==========
macros on the site grid                     2.2/4.4    1,612
macros on the site grid                     3.3/6.6    1,888
M5 phase only                               3.3/6.6    646
M5 and M3 phase                             3.3/6.6    0
M5 and M3 phase                             2.2/4.4    0
==========================================  =========  ==========

The narrow channels stay, because they route clean and keep the core 17 um
narrower.  Setup slack at global route was 35 to 49 ps in these runs and
moved with the placement, not with the channel width.  Antennas are not
judged, since the kit has no antenna rules.
