Slice: clock tree and the macro clock pins
==========================================

The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12, root BUFx16f),
estimated on M5, with a skew bound of 25 ps and a sink slew of 60 ps.  It
reaches 5,310 flops in four levels, with latencies of 174 to 176 ps at the
slow corner, a largest clock-pin slew of 32 ps and 5.6 mm of clock wire.

The 34 clock pins of the macros were placed three ways, each timed at
placement with the port delays re-read behind the tree (slow corner, before
repair):

=============================================  ==============  ==============  ================
Macro clock pins                               Macro latency   Flop latency    Hold TNS, before
=============================================  ==============  ==============  ================
on the tree with the flops                     204 ps          168 ps          -4.9 ns
copy of the nearest leaf buffer (chosen)       227 ps          168 ps          -3.9 ns
copy of the buffer one level up                142 ps          234 ps          over 1,300 hold buffers
own BUFx4 before the tree                      196 ps          232 ps          -10.1 ns
=============================================  ==============  ==============  ================

A macro clock pin loads its driver with 25 fF, more than a leaf's flops, so
every variant clocks the macros late or pulls the flops late with them.  The
leaf copies keep the flops' tree as built and leave the least hold to repair,
so they are kept.  Setup slack behind the tree and repair was +42 ps.
The late macro clock helps the write ports in stage W and costs the read in
stage R, which has about 600 ps for its wire.

The price is hold at the macro inputs, which need 55 ps plus 8 ps of
uncertainty with the typical-view derate.  Of 383 ends that missed hold
before repair, 187 were macro inputs.  The routed slice holds 2,525 hold
buffers, 10% of its 25,097 cells: 2,219 after the tree, 590 at global route
and 582 in the repair on extracted wires, which also replaces some earlier
ones.  Area is not short, since the core is at 39%, and the buffers route
clean.

Open
----

Hold buffers at the two later stages show that the placement estimate reads
hold 5 to 14 ps better than the extracted wires.  A larger hold margin behind
the tree, or macro copies driven from a buffer that matches the 25 fF load,
may cut their number, and neither has been tried.
