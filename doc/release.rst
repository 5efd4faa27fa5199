Release 1.0
===========

Release 1.0 hands Orpharion-PSE to chip integration in two revisions of both
levels.  The base revision is the design as frozen at RTL freeze.  The ECO
revision adds the tie-break and the loss-saturation flag, made as ECOs on the
routed base slice (chapter Interface, section ECO revision).  Each ECO change
is also made and proved alone, so that either can ship without the other,
but only the revision with both is signed off and handed over.  The figures
of the release and the commit they come from are in runs ("Release 1.0
sign-off").

What ships
----------

=================  ==========================  ===================================================
Folder             Revision                    Content
=================  ==========================  ===================================================
``pse_slice``      base slice                  the hardened slice, placed four times in the top
``pse_top``        base block                  the block with four base slices
``pse_slice_eco``  ECO slice                   the slice with both ECO changes
``pse_top_eco``    ECO block                   the base top with four ECO slices
=================  ==========================  ===================================================

Each folder holds the views below, named after the folder, and a
``MANIFEST`` that lists every file with its size and SHA-256 sum and the
result lines of sign-off, equivalence, the pin order and the pin order
chapter.

====================================================  ==================================================
File                                                  Content
====================================================  ==================================================
``NAME.odb``                                          routed OpenROAD database
``NAME.def``, ``NAME.gds``                            routed DEF, and merged GDS with slices and macros
``NAME.lef``                                          abstract with pins and blockages
``NAME_slow.lib``, ``_typical``, ``_fast``            timing model at SS, TT and FF
``NAME.v``, ``NAME_pg.v``                             netlist after routing, without and with supply
                                                      connections
``NAME_slow.spef``, ``_typical``, ``_fast``           extracted parasitics at SS, TT and FF
``NAME_func.sdc``, ``NAME_shift.sdc``                 constraints of each mode as timed on the layout
``NAME_pins.txt``                                     edge, group, layer, order and position of every pin
``NAME_scan.txt``                                     every scan chain in order, with its length
``NAME_equivalence.txt``                              the equivalence result of this netlist
``NAME_signoff.txt``                                  sign-off's verdict line and figures
====================================================  ==================================================

The top's ECO revision keeps the routed database, netlist, DEF, LEF and
parasitics of the base top, since only the slices change.  Its GDS and
Liberty views are made with the ECO slice, and its equivalence result is the
base top's, which holds because the top's own RTL and the slice's abstract are
the same in both revisions.

Rebuilding
----------

Every view is rebuilt from a clean checkout with the commands below, at four
threads.  The layout repeats at a fixed thread count: two builds of the slice
at four threads gave the same final DEF, byte for byte.

==============================================================================  ===============================================
Command                                                                         Does
==============================================================================  ===============================================
``make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``                every layout of both revisions, the four whole
                                                                                sign-off runs, which write their figures to
                                                                                the record, the project's own checks and the
                                                                                ECO changes each alone
``make release THREADS=4 SIGNOFF_JOBS=7``                                       the four whole runs again at the release bars,
                                                                                against the record
``make handoff THREADS=4``                                                      the four hand-off folders and their manifests
``make eco-variants``                                                           the ECO changes each alone, with their figures
                                                                                and proofs
==============================================================================  ===============================================

``make signoff`` prints one verdict line for each whole run and each own
check, and its summary ends in ``PASS signoff`` only when all of them pass.
