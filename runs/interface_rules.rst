Interface rules: directed simulations
=====================================

Two rules of the Interface were set from the RTL and checked by short
directed simulations of the RTL.  Neither bench is committed, so neither
result rebuilds from this repository; the rules rest on the reasoning from
the RTL given with each, and the simulations confirmed it.

Table accesses at the end of a core reset
-----------------------------------------

Interface, Resets.  A write goes to its slice only when both of its
handshakes are done: the access state of the AXI slave starts it with both
pending.  A rule that judged a write at its address handshake was therefore
wrong for a write whose data comes later.

Run, on the RTL of commit ``062bd3a`` (unchanged since): 1,846 writes of
one half of a path-column entry, all strobes set, each after ``rst_n`` held low
for 16 cycles with ``s_axi_aresetn`` high and no lane traffic.  The address
handshake fell at every ``clk`` edge from n = 96 to n = 141 (numbered as in
Time counter and RTT), the data handshake up to 20 cycles earlier or later,
at both phases of ``axi_clk`` against ``clk``.

* ``req*_ready`` and ``ack*_ready`` rose after edge 136 in every case.
* Every write answered ``SLVERR`` had its later handshake at edge 130 or
  before and left the entry unchanged.  Every write answered ``OKAY`` had it
  at edge 131 or after and was read back after the clear.
* The write with its address handshake at edge 111 and its data handshake at
  edge 131 was answered ``OKAY`` and read back.

So the later handshake meets the 12-cycle window in every case, and the
Interface judges a write at its later handshake and a read at its address
handshake (commit ``abbf99d``).

Acknowledgment bound
--------------------

Interface, Throughput and latency.  Derived from the RTL: 11 cycles from
acceptance to the table write on an idle slice (lane register, staging,
queue bypass, slice boundary, slice buffer, issue, stages r, c, t, w and the
write register); at most 75 acknowledgments ahead (the other lane, two lane
registers, 64 in the queue and 8 on slice credits); one every six cycles
when requests of the same connection take every other turn.

Run, on the RTL of commit ``8293ee7`` (unchanged since): the directed
bench reached 457 cycles at most with acknowledgments alone, and 549 to 550
with back-to-back table reads of the same entry, which the rule covers as up
to three cycles for each table access.  Table accesses were simulated as
reads only.
