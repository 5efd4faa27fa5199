Interface
=========

Orpharion-PSE chooses a fabric path for every packet of up to 512
connections.  This chapter gives everything that can be observed at the
ports and through the registers.  A testbench or a reference model can be
written from it alone.  ``PATHS`` is the number of path columns per slice
(8 to 16; 16 in releases 1.0 and 1.1, 8 in the derivative of release 1.2).  All clocks, resets and handshakes are
sampled on the rising edge of ``clk`` unless the text names ``axi_clk``.

Ports of ``pse_top``
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 952 ps
   * - ``axi_phase``
     - in
     - ``clk``
     - high in each ``clk`` cycle that begins at a rising edge of the outside AXI clock
   * - ``rst_n``
     - in
     - ``clk``
     - core reset, synchronous, active low
   * - ``req0_valid``, ``req0_ready``, ``req0_data[63:0]``
     - in, out, in
     - ``clk``
     - request lane 0; ``req1_*`` alike for lane 1
   * - ``ack0_valid``, ``ack0_ready``, ``ack0_data[95:0]``
     - in, out, in
     - ``clk``
     - acknowledgment lane 0; ``ack1_*`` alike
   * - ``dec0_valid``, ``dec0_ready``, ``dec0_data[63:0]``
     - out, in, out
     - ``clk``
     - decision lane 0; ``dec1_*`` alike
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[19:0]``
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[19:0]``
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``s_axi_aresetn``
     - in
     - ``axi_clk``
     - AXI reset, synchronous, active low
   * - ``scan_en``
     - in
     -
     - 0 in function, 1 in scan shift
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - ``clk``
     - scan chains; chain 8s+k runs through chain k of slice s, chains 32 to 35 are the top's own

Valid/ready lanes follow the usual rule: a word is transferred in a cycle in
which valid and ready are both high.  A source must hold valid and data until
the transfer.  Ready may change in any cycle and never depends on valid in
the same cycle.

Clocks
------

``axi_clk`` is made inside from ``clk`` and runs at half its rate.  The
clock source drives ``axi_phase`` high for the one ``clk`` cycle that starts
at each rising edge of the outside 525 MHz AXI clock.  Number the ``clk``
edges so that the outside AXI clock rises at the even edges 0, 2, 4.
``axi_phase`` is then high from edge 0 to edge 1, from edge 2 to edge 3 and so
on, and is registered at edges 1, 3, 5.  The clock gate passes the ``clk``
pulses that start at edges 2, 4, 6, so the inside ``axi_clk`` rises with the
outside clock at every even edge.  ``axi_phase`` must be a steady pattern
before ``s_axi_aresetn`` is released.  ``rst_n`` never stops ``axi_clk``.

In scan shift (``scan_en`` = 1) the gate is open and ``axi_clk`` equals
``clk``.

Data words
----------

Bits that the word tables below mark reserved are ignored on input and are
zero on output.

.. list-table:: Request, ``req*_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - connection ID
   * - 24:9
     - packet length in bytes
   * - 48:25
     - tag, returned in the decision
   * - 63:49
     - reserved

.. list-table:: Acknowledgment, ``ack*_data[95:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - connection ID
   * - 12:9
     - path index
   * - 28:13
     - acknowledged bytes
   * - 60:29
     - echoed timestamp; bits 46:29 carry the 18-bit decision timestamp, bits 60:47 are ignored
   * - 61
     - ECN mark
   * - 62
     - loss mark
   * - 78:63
     - receiver window in units of 256 bytes
   * - 95:79
     - reserved

.. list-table:: Decision, ``dec*_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - tag of the request
   * - 27:24
     - path index (0 when no path is eligible)
   * - 43:28
     - path label (0 when no path is eligible)
   * - 45:44
     - status: 01 sent, 10 no eligible path; 00 and 11 are never sent
   * - 63:46
     - transmit timestamp in units of 16 ``clk`` cycles

Connection hash
---------------

A connection ID ``c[8:0]`` belongs to slice
``c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ {1'b0, c[8]}`` and has local index
``c[8:2]`` there.  The map is a bijection: every connection owns one entry in
one slice.

Tables
------

Each slice holds, for each of its 128 local indexes, ``PATHS`` path-column
entries and one rate entry, all 64 bits wide.

.. list-table:: Path-column entry
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - enable
   * - 16:1
     - path label
   * - 24:17
     - mark history; bit 17 is the newest mark
   * - 40:25
     - smoothed RTT in units of 16 cycles
   * - 60:41
     - outstanding bytes
   * - 63:61
     - reserved

.. list-table:: Rate entry
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - rate exponent
   * - 20:5
     - window in units of 256 bytes
   * - 24:21
     - count of unmarked acknowledgments since the exponent last changed
   * - 63:25
     - reserved

Reserved table bits are stored as written and never read by the datapath.
After each core reset every entry of every table is zero: all paths are
disabled and every window is zero.

Decision
--------

A request for connection ``c`` with length ``L`` is decided against the
entries of ``c`` as left by every operation on ``c`` that was applied before
it (see Ordering).  For each path ``p`` below ``PATHS`` with RTT ``R``,
outstanding bytes ``B``, mark history ``H`` and congestion level ``G[p]``,
and the connection's rate exponent ``E`` and window ``W``:

* ``cost[p] = min(65535, R + (B >> E) + 64 * popcount(H) + 4 * G[p])``,
  computed without overflow;
* ``share = W << S`` bytes, where ``S`` is 4 for ``PATHS`` from 9 to 16 and 5
  for ``PATHS`` = 8;
* if ``B`` is zero on every path of the connection, enabled or not, path ``p``
  is eligible when it is enabled and ``L <= W << 8``;
* otherwise path ``p`` is eligible when it is enabled and ``B + L <= share``.

The winner is the eligible path of least cost, and of those the one with
the lowest index.  The decision carries the winner's index and label with
status 01, and the winner's outstanding bytes become
``min(B + L, 1048575)``.  When no path is eligible the decision has status
10, path 0 and label 0, and no entry changes.  Every request gets exactly one
decision.

Acknowledgment
--------------

An acknowledgment whose path index is ``PATHS`` or more is dropped: it
changes no table and no congestion level, and increments ``ACK_DROP_COUNT``.
Every other acknowledgment for connection ``c`` and path ``p`` with
acknowledged bytes ``A``, ECN mark ``e``, loss mark ``l``, window ``V`` and
RTT sample ``T`` (below) sets, with ``m = e | l``:

* ``B = B - A`` if ``A <= B``, else 0;
* ``R = R - (R >> 3) + (T >> 3)``;
* ``H = {H[6:0], m}``, so the newest mark enters at the bottom;
* ``W = V``;
* if ``m`` is set: ``E = E - 1`` unless it is 0, and the count becomes 0;
* otherwise, if the count is 15: ``E = E + 1`` unless it is 31, and the
  count becomes 0; otherwise the count increases by one.

Enable, label and the other columns are unchanged.  The acknowledgment is
applied whether or not the path is enabled.

Time counter and RTT
--------------------

The core keeps an 18-bit time counter in units of 16 ``clk`` cycles.  Number
the ``clk`` rising edges from the first edge at which ``rst_n`` is sampled high
as ``n`` = 0, 1, 2...  In the cycle after edge ``n`` the counter reads
``floor(n / 16) mod 2**18``; it wraps after 4.0 ms.  A decision carries the
counter value of the cycle in which it first appears valid on its lane.  An
acknowledgment that is accepted in the cycle after edge ``n`` has the sample
``T = min(65535, (now - echo) mod 2**18)``, where ``now`` is the counter value
in that cycle and ``echo`` is bits 46:29 of the word.  A stamp from before a
core reset gives a meaningless sample, usually saturated.

Congestion level
----------------

The top keeps an 8-bit average ``A[p]`` for each path ``p`` below ``PATHS``,
shared by all slices and zero after core reset.  Every acknowledgment that
is not dropped updates ``A`` of its path with ``m = e | l`` and the shift ``k``
from ``CONTROL``:

* if ``m`` is set: ``A = A + ((255 - A) >> k)``;
* otherwise: ``A = A - (A >> k)``.

A ``CONTROL`` write applies to every acknowledgment accepted after its write
response and to none accepted before its address handshake.  The AXI reset
sets ``k`` to 4 within four cycles of the first ``axi_clk`` edge that
samples it low.

Two acknowledgments accepted in one cycle are applied lane 0 first.  The
slices see a copy ``G`` of ``A`` that is refreshed once every 64 cycles: the
copy taken at edge ``n`` with ``n mod 64 = 63`` holds every acknowledgment
accepted in the cycles after edges ``n - 3`` and earlier.  A decision uses
one of the copies that were current between the acceptance of its request
and its own appearance on a lane; which one is not specified.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both request lanes, or both acknowledgment lanes, send to one slice in one cycle
     - Both are accepted if there is room; lane 0 is applied first.
   * - Requests of one connection
     - Applied in the order of acceptance, lane 0 first within a cycle.  Each sees the outstanding bytes of all earlier ones, also when they issue every third cycle.
   * - Acknowledgments of one connection
     - Applied in the order of acceptance, lane 0 first within a cycle.
   * - A request and an acknowledgment of one connection
     - The order between them is free.  Both are applied.
   * - An acknowledgment and a decision that write one column
     - Both are applied, one after the other, in the order chosen above.
   * - A configuration write against traffic on the same entry
     - The order is free.  The write changes only the bits that its strobes select; every other bit keeps the value that traffic gives it.
   * - AXI reads and writes to one address
     - The slave serves one access at a time, in the order of their first handshake, and a read returns the last write.  A write whose first handshake (address or data) falls in the same ``axi_clk`` cycle as a read's address handshake is served first.
   * - Decisions of several slices on the two lanes
     - Each lane that is ready in a cycle takes a waiting decision, which it shows from the next cycle, and lane 0 is filled first.  The merge takes the waiting slices in a turn that moves on every cycle, so with a lane ready in every cycle each waiting slice is served within four cycles.  Decisions of one slice, and so of one connection, leave in the order they were decided, one per cycle at most: a slice whose decision waits in a lane that is not ready sends nothing more until that decision has left.  An empty lane that is not ready is filled only when neither lane is ready.  Which lane carries a decision, and the order between decisions of different slices within that bound, is free.
   * - Full queues and no slice credit
     - ``req*_ready`` or ``ack*_ready`` falls; nothing is lost or repeated.
   * - A decision lane held not ready
     - A slice whose decision waits in the held lane sends nothing more, and the other lane carries the decisions of the other slices.  When the held slice's request queue is full, ``req*_ready`` falls, and the other slices stop once their queued requests are decided.  An empty lane held not ready is not filled while the other lane is ready, and the other lane then carries the decisions of all slices.  Acknowledgments go on, also with both lanes held.
   * - No eligible path
     - Decision with status 10; see Decision.
   * - Saturation
     - Outstanding bytes stop at 0 and 1,048,575, the cost at 65,535, the RTT sample at 65,535; the smoothed RTT cannot overflow.
   * - Timestamp wrap
     - The sample is taken modulo 2**18 before saturation, so an acknowledgment delayed by more than 65,535 units saturates, and one delayed by 2**18 units or more aliases.

Throughput and latency
----------------------

Each slice applies one request or acknowledgment per cycle.  When in every
cycle the two requests and the two acknowledgments go to four different
slices, and no connection returns to a slice within three cycles, the block
accepts two requests and two acknowledgments in every cycle and returns two
decisions in every cycle (2.10 per ns each).  A table access takes one
cycle of its slice, so these rates hold without table accesses.  Without
contention, which includes traffic that meets the condition above, a
decision appears at most 17 cycles after its request is accepted, in the
cycle after edge ``n + 17`` at the latest for a request accepted in the
cycle after edge ``n``.

An acknowledgment takes effect on the tables 11 cycles after it is accepted
on an idle slice, and at most 457 cycles after, while no table access
reaches its slice.  The longest wait is behind the 75 acknowledgments that
the queue, the lanes and the slice's input buffer can hold, when they are of
one connection whose requests take every other turn, so that they are
applied one every six cycles.  Each table access to the slice in that time
can add up to three cycles.

Register map
------------

Every AXI4-Lite access is 32 bits wide; address bits 1:0 are ignored.
Addresses with bit 19 clear reach the slice tables, and bit 19 set selects the
global registers.

.. list-table:: Table address
   :header-rows: 1

   * - Bits
     - Field
   * - 2
     - half: 0 for entry bits 31:0, 1 for bits 63:32
   * - 9:3
     - local index
   * - 14:10
     - column: 0 to ``PATHS`` - 1 path columns, 16 rate entry, 31 slice status
   * - 16:15
     - slice
   * - 18:17
     - must be 0

A write of a table half changes the bytes that ``s_axi_wstrb`` selects and
nothing else, also within the entry's other half.  A read returns the half
as it stands.  The two halves of an entry are read or written by separate
accesses, and traffic can change the entry between them.  Column codes 17 to
30, path columns ``PATHS`` to 15, and a nonzero bit 18 or 17 give
``SLVERR`` and change nothing; a read then returns zero.

.. list-table:: Slice status (column 31, any local index)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - decisions issued by the slice since core reset, wrapping
   * - 47:32
     - decisions with status 10 since core reset, saturating at 65,535
   * - 48
     - loss-saturation flag of the loss-flag change; reads 0 without it
   * - 50:49
     - revision: bit 49 the loss-flag change, bit 50 the tie-break change;
       00 in the base revision
   * - 55:51
     - reserved, read 0
   * - 63:56
     - ``PATHS``

Writes to the slice status change nothing and respond ``OKAY``.

.. list-table:: Global registers (address 0x80000 plus offset)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x5053_04pp
     - bits 7:0 ``PATHS``, bits 15:8 the number of slices (4), bits 31:16 0x5053
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000_0004
     - bits 2:0 congestion shift ``k``; other bits reserved (read 0)
   * - 0x08
     - ``DEC_COUNT``
     - RW
     - 0
     - decisions sent on both lanes, wrapping; a write clears it
   * - 0x0C
     - ``ACK_COUNT``
     - RW
     - 0
     - acknowledgments accepted on both lanes, dropped ones too, wrapping; a write clears it
   * - 0x10
     - ``ACK_DROP_COUNT``
     - RW
     - 0
     - acknowledgments dropped for their path index, wrapping; a write clears it
   * - 0x14
     - ``TIME``
     - RO
     - 0
     - the time counter

A write to a counter clears it whatever the byte strobes.  ``CONTROL`` bits
2:0 change only when ``s_axi_wstrb[0]`` is set.  Writes to ``ID`` and
``TIME`` respond ``OKAY`` and change nothing.  Other offsets and address bits
18:8 set give ``SLVERR``, and a read then returns zero.  ``CONTROL`` is reset
by ``s_axi_aresetn``, the counters and ``TIME`` by ``rst_n``.  A read of a
counter or of the slice status includes every event at the ports up to
8 cycles before its address handshake and none after its response.

Resets
------

Both resets are synchronous and active low.

``rst_n`` must stay low for at least 16 ``clk`` cycles.  It clears every
core register, the queues, the merge buffers, the counters, the congestion
levels and the time counter, and then the slices clear their tables, which
takes 136 cycles: ``req*_ready`` and ``ack*_ready`` rise in the cycle after
edge ``n`` = 136, with the edges numbered as in section Time counter and
RTT.  Requests, acknowledgments and decisions in flight are lost, and no
decision comes for them.  A transfer at the first edge that samples
``rst_n`` low is lost like every other in flight.  From the cycle after that
edge until the slices have cleared their tables, ``req*_ready``,
``ack*_ready`` and ``dec*_valid`` are low.  The AXI slave keeps working if ``s_axi_aresetn`` is
high, and global registers can be accessed.  A table access that is waiting
for a slice when ``rst_n`` falls completes with ``SLVERR`` and changes
nothing.  So does a table access whose last handshake (the address
handshake of a read, the later of the address and data handshakes of a
write) comes more than 12 cycles before ``req*_ready`` rises, and one in the
last 12 cycles before may complete either way.

``s_axi_aresetn`` must stay low for at least 16 ``axi_clk`` cycles.  It
resets the AXI slave and ``CONTROL``.  An access in progress is abandoned and
gets no response; if it had reached a slice it still completes there, so a
write may or may not take effect.  A handshake at the first ``axi_clk`` edge
that samples ``s_axi_aresetn`` low is lost with the access.  From the
``axi_clk`` cycle after that edge until the first edge that samples the
reset high, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
are low.  Traffic goes on.

With both resets low together the block behaves as after both alone.  In the
first cycle after a reset ends every port may be used; a port that is not
ready yet shows it by its ready output.

Scan
----

In scan shift (``scan_en`` = 1, ``clk`` at 100 MHz) every flop of the design
is in one of the 36 chains.  The chains are balanced to within 10% of their
length.  ``scan_out`` bits can invert the data shifted in.  Function is not
defined while ``scan_en`` is high, and both resets must be applied after it
falls.

ECO revision
------------

The ECO revision differs from the base revision in the slices alone, by two
changes that are made and proved each on its own, so that either can ship
without the other.  The revision that ships holds both.  Everything else in
this chapter holds for every revision.

Tie-break.  Of the eligible paths of least cost, the winner is one whose
newest mark (``H[0]``, entry bit 17) is clear, and of those the one with the
lowest index.  Only when every path of least cost has its newest mark set does
the lowest index among them win.

Loss-saturation flag.  Bit 48 of the slice status is set when an
acknowledgment is applied and leaves the mark history of its path at all
ones.  It stays set until a configuration write to the slice status has bit
48 in its mask and in its data (write one to clear); over AXI this is a write
of the upper half with ``s_axi_wstrb[2]`` set and data bit 16 set.  A write
with the data bit clear leaves the flag as it is.  The flag and a clear are
applied in the order of the slice's operations, as any two operations on one
slice.  Core reset clears it.

Revision field.  Bits 50:49 of the slice status tell which changes a slice
holds, so that firmware can read the revision of the block.

=================================  ==========
Revision                           Bits 50:49
=================================  ==========
base                               00
loss-flag change alone             01
tie-break change alone             10
both changes (the shipped ECO)     11
=================================  ==========


Derivative at 8 paths
---------------------

The derivative of release 1.2 is the ECO revision with both changes and
``PATHS`` = 8.  Every rule of this chapter holds for it with ``PATHS`` = 8,
and the ports of ``pse_top``, the words, the hash, the queues and the
throughput and latency are those of release 1.0.  What firmware and a
testbench see differently is listed below.

===============================================  =====================================
Item                                             At 8 paths
===============================================  =====================================
``ID`` register                                  0x5053_0408
Slice status bits 63:56                          8
Slice status bits 50:49                          11
Path index of a decision                         0 to 7, 0 when no path is eligible
Acknowledgment with path index 8 to 15           dropped, counted in ``ACK_DROP_COUNT``
Table access to path columns 8 to 15             ``SLVERR``, changes nothing, reads 0
Congestion averages                              paths 0 to 7
Share shift ``S``                                5
Slice port ``cong_level``                        ``cong_level[63:0]``, 8 bits a path
===============================================  =====================================

An acknowledgment that is dropped still counts in ``ACK_COUNT``, and it
changes no table entry, no mark history and no congestion average, whatever
its marks.
