Clock trees: insertion delay and skew on the final layouts
==========================================================

``make clock-tree`` and ``make clock-tree-eco`` measured both clock trees on
the final layouts with their extracted parasitics, with the scripts of
commit 3985d89.  The top is timed flat, its netlist linked with the netlist
of the slice under each of the four slice instances and each copy annotated
with the slice's parasitics.  The slice is also timed alone from its own
``clk`` pin.  Every session reads the constraints of its level and mode, at
SS and at FF, with propagated clocks.

A sink is the clock pin of an edge-triggered register or either clock pin of
a macro.  The figure of a sink is the arrival of the rising edge of its
clock, counted from the ``clk`` port.  The minimum is the earliest early
arrival of a group, the maximum the latest late arrival, and the skew is
their difference.  The timing derates of the constraints are removed, so
that the figures are the delays of the tree itself.  The early and the late
arrival at one pin still differ by up to 4 ps at SS, because the early and
the late analysis propagate separately.  ``axi_clk`` is measured from the
output of the divider's clock gate.  Each run took about 32 s at four
threads.

The specification states no bound on skew (section Clocks), so skew is
reported without one.  A session fails only when a figure cannot be
measured, for example when an input is missing, a loaded net has no
parasitics, a group has no sinks or a sink has no clock arrival.

Base revision
-------------

The figures in function mode and in shift mode are equal to the last digit,
since the divider gate is the only cell of the tree that the mode reaches
and it passes the clock in both.  The table gives them once.

.. table:: Flat top, base revision (ps)

   ======================  ======  ======  ======  =====  ======  ======  =====
   Group                   Sinks   SS min  SS max  SS     FF min  FF max  FF
                                                   skew                   skew
   ======================  ======  ======  ======  =====  ======  ======  =====
   all sinks               26,636  307.4   376.9   69.5   183.2   228.0   44.8
   registers               26,484  307.4   374.5   67.1   183.2   223.3   40.1
   macros                  152     318.5   376.9   58.5   191.0   228.0   37.1
   top's own sinks         5,260   350.2   376.9   26.8   205.5   223.6   18.1
   ``u_slice0``            5,344   308.1   361.0   52.8   183.7   224.8   41.1
   ``u_slice1``            5,344   307.4   360.2   52.8   183.2   224.3   41.1
   ``u_slice2``            5,344   308.6   361.5   52.9   185.8   227.0   41.2
   ``u_slice3``            5,344   311.2   364.3   53.0   186.8   228.0   41.2
   ``axi_clk`` from gate   129     32.1    36.1    4.0    18.5    21.5    3.0
   ======================  ======  ======  ======  =====  ======  ======  =====

.. table:: Arrival at the slice clock pins and the divider gate (ps)

   =====================  ======  ======  ======  ======
   Pin                    SS min  SS max  FF min  FF max
   =====================  ======  ======  ======  ======
   ``u_slice0/clk``       150.2   153.9   90.3    92.6
   ``u_slice1/clk``       149.9   153.6   90.1    92.4
   ``u_slice2/clk``       151.4   155.2   92.7    95.0
   ``u_slice3/clk``       153.2   157.1   93.4    95.7
   divider gate output    321.9   333.3   189.8   196.1
   =====================  ======  ======  ======  ======

.. table:: Slice alone, base revision (ps)

   ==========  ======  ======  ======  =====  ======  ======  =====
   Group       Sinks   SS min  SS max  SS     FF min  FF max  FF
                                       skew                   skew
   ==========  ======  ======  ======  =====  ======  ======  =====
   all sinks   5,344   163.3   213.2   49.9   94.2    133.3   39.1
   registers   5,310   163.3   196.9   33.6   94.2    122.0   27.8
   macros      34      174.4   213.2   38.8   102.0   133.3   31.3
   ==========  ======  ======  ======  =====  ======  ======  =====

The four slice pins are reached within 3.5 ps of each other.  Each copy in
the top spans about 53 ps at SS.  Alone, where the driving cell of the slice
constraints drives its pin instead of the top tree, the slice spans 49.9 ps.
The late end of every slice is a column macro, whose clock pins are driven
by copies of the nearest leaf buffer (run "Slice: clock tree and the macro
clock pins").

The flat skew of 69.5 ps at SS lies between the earliest slice register
(307.4 ps) and a queue macro of the top (376.9 ps).  The slice sinks arrive
307.4 to 364.3 ps after the port and the top's own sinks 350.2 to 376.9 ps,
so the two ranges overlap by 14 ps.  The difference between them is part of
the top's share of each slice port budget, which the specification estimates
at about 250 ps together with the spine wire (section Port budgets), and
flat timing covers the paths themselves.  The same section estimates that
the top tree's insertion delay at SS stays below about 400 ps.  The top's
registers reach at most 374.5 ps and its macros 376.9 ps, without derates.

ECO revision
------------

The ECO revision's top is the base top with the ECO slice in its four
places.  The ECO slice was measured as built before the revision field was
added to the patches, so the whole sign-off run measures it again.

.. table:: ECO revision against the base at SS (ps)

   ======================  ======  ======  ======  ======  ======  ======
   Group                   Base    ECO     Base    ECO     Base    ECO
                           sinks   sinks   max     max     skew    skew
   ======================  ======  ======  ======  ======  ======  ======
   flat, all sinks         26,636  26,720  376.9   376.9   69.5    69.1
   flat, ``u_slice0``      5,344   5,365   361.0   362.2   52.8    53.7
   flat, ``u_slice3``      5,344   5,365   364.3   365.5   53.0    53.9
   slice alone, all        5,344   5,365   213.2   214.5   49.9    50.7
   slice alone, registers  5,310   5,331   196.9   197.8   33.6    34.0
   slice alone, macros     34      34      213.2   214.5   38.8    39.1
   ======================  ======  ======  ======  ======  ======  ======

The 21 new flops of each slice sit on existing leaves, and their load delays
the latest macro by 1.3 ps at SS and 1.0 ps at FF.  The slice pins, the
top's own sinks and ``axi_clk`` move by 0.1 ps at most.  The flat skew falls
by 0.4 ps at SS, because the earliest slice register also moves later, and
rises by 1.0 ps at FF (45.8 ps).

Failure on damaged inputs
-------------------------

``make clock-tree-fault`` runs the measurement on two damaged copies of the
slice under the faults folder and passes only if it fails on both.  Every
session of both cases failed, and the target passed in 26 s.  The first
session of the first case ended with this line::

  FAIL clock_tree top func slow: 68588 loaded nets without parasitics

====================================  ==========================================
Damaged input                         Failure in every session
====================================  ==========================================
slice parasitics cut after the net    68,588 loaded nets without parasitics
in in the middle of the file             the flat top, 17,536 in the slice
alone slice netlist removed                 missing or empty slice netlist
====================================  ==========================================

Release run
-----------

The top was laid out again afterwards, with 20 ps less for its input ports
in the layout constraints.  In the clean run of release 1.0 the block's
26,636 sinks lie 321.8 to 394.5 ps after the ``clk`` port at SS (72.7 ps of
skew) and 196.8 to 238.4 ps at FF (41.7 ps), and the slices' clock pins 164.3
to 168.6 ps at SS.  The slice alone is unchanged.  The integration notes
quote that run (runs, "Release 1.0 sign-off").
