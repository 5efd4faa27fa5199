Slice: cost units in front of their macros
==========================================

With a free placement the cost units gathered in the middle of the slice.
Measured on the placed layout, the read registers of column 0 stood 42 um
east of their macro and those of column 15 27 um west of theirs, and the
registers of the cost units of columns 0 to 3 and 12 to 15 lay between 70
and 130 um from the west edge, whatever their macro.  Lowering the placement
density from 0.62 to 0.40 spread the cells but did not move them in front of
the outer macros, and made the wire about 8% longer.

Each column now has an inclusive fence of the macro's width and 30 um deep in
front of it, holding the registers of its cost unit and its 64 read
registers.  The logic of the unit is not fenced and follows its registers, and
the tree and the issue logic stay free.

==============================  ===========  ===========
Figure                          Free         Fenced
==============================  ===========  ===========
wire length at placement        260 mm       300 mm
setup WNS at placement          +60.0 ps     +62.1 ps
setup WNS at final              +45.4 ps     +45.1 ps
hold WNS at final               +10.4 ps     +5.6 ps
cells at final                  25,205       25,234
router violations               0            0
static drop estimate VDD, VSS   0.44, 0.55%  0.52, 0.53%
==============================  ===========  ===========

The fences are kept, since they give the placement that the floorplan plan
describes at no cost in setup slack, and the worse of the two drops falls.
Hold repair at the final stage found less to spare (+5.6 ps against +10.4 ps),
and sign-off read +2.6 ps of hold.  Flat timing across the levels reads hold
in a block a few ps worse than the block alone, so the hold margin of the
flow went from 5 to 12 ps: sign-off then read +12.2 ps of hold and +52.2 ps
of setup, for 308 more hold buffers (2,833 in 25,957 cells).
