Slice partition
===============

``pse_slice`` holds the tables of 128 connections and applies one request,
acknowledgment or configuration access per cycle.  It is hardened once and
placed four times.  Every signal that crosses its boundary is registered on
both sides, so each stream runs on credits.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the slice's copy of the core reset, synchronous, active low
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan; the RTL ties ``scan_out`` low and the chains are stitched in layout
   * - ``req_valid``, ``req_data[63:0]``
     - in
     - request word, one per cycle, sent only against a credit
   * - ``req_credit``
     - out
     - one pulse for each request-buffer entry that becomes free
   * - ``ack_valid``, ``ack_data[63:0]``
     - in
     - acknowledgment word, sent only against a credit
   * - ``ack_credit``
     - out
     - one pulse for each acknowledgment-buffer entry that becomes free
   * - ``dec_valid``, ``dec_data[63:0]``
     - out
     - decision word, sent only against a credit
   * - ``dec_credit``
     - in
     - one pulse for each merge-buffer entry of this slice that becomes free
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_mask[63:0]``, ``cfg_wdata[63:0]``
     - in
     - one configuration access, a one-cycle pulse
   * - ``cfg_ready``
     - out
     - high while the slice is out of reset and its tables are cleared
   * - ``cfg_rvalid``, ``cfg_rdata[63:0]``
     - out
     - one pulse for each access, reads and writes alike; read data for a read, zero for a write
   * - ``cong_level[8*PATHS-1:0]``
     - in
     - congestion level ``G`` of path ``p`` in bits ``8p+7:8p``; 128 bits at 16 paths, 64 in the derivative

Credits
-------

Every credit counter starts at zero after core reset.  The owner of each
buffer returns its whole depth as credit pulses once it is ready: the slice
returns 8 request and 8 acknowledgment credits after its table clear, and the
merge returns 8 decision credits for each slice after reset.  A sender keeps
a counter, decrements it for each word sent and increments it for each
credit pulse.  The depth of 8 covers the credit loop of one word per cycle:
two boundary registers each way, the buffer's own register and the counter.

The configuration bridge keeps at most one access outstanding in each slice
and sends one only while ``cfg_ready`` is high.  If ``cfg_ready`` falls while
an access is outstanding, the access has been lost to a core reset.

Words
-----

.. list-table:: Request word at the slice
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - local index
   * - 8:7
     - zero
   * - 24:9
     - packet length
   * - 48:25
     - tag
   * - 63:49
     - zero

.. list-table:: Acknowledgment queue entry and word at the slice
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - local index
   * - 10:7
     - path index, always below ``PATHS``
   * - 26:11
     - acknowledged bytes
   * - 42:27
     - RTT sample
   * - 43
     - ECN mark
   * - 44
     - loss mark
   * - 60:45
     - window
   * - 63:61
     - zero

.. list-table:: Decision word at the slice
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - tag
   * - 27:24
     - path index
   * - 43:28
     - path label
   * - 45:44
     - status
   * - 63:46
     - zero; the merge adds the timestamp

``cfg_addr`` is ``{column[4:0], local_index[6:0]}`` with the column codes of
the register map (0 to ``PATHS`` - 1, 16 rate, 31 status).  The bridge sends
only valid codes.  A write replaces the bits that ``cfg_mask`` selects with
``cfg_wdata`` and keeps the others.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - scoreboard check on the heads of the configuration, acknowledgment and request buffers, and for a request a free place in the decision queue; arbitration among the allowed heads (configuration first, then requests and acknowledgments in turn); read address to all ``PATHS`` + 1 macros
   * - R
     - macro read, registered beside each macro
   * - C
     - bypass of writes that have not reached the macros, eligibility, cost, and each column's byte sum; selection of the entry that an acknowledgment or configuration access addresses
   * - T
     - four 4-input compare nodes; for an acknowledgment the new RTT, bytes, marks and rate
   * - W
     - root node, winner selection, decision into the decision queue, configuration response, and the write of the operation into the write register

An operation writes its macros through a write register, which is loaded at
the end of W and drives the macro write ports in the next cycle.  Every write
carries a bit mask.  A decision writes only the outstanding bytes of the
winner, an acknowledgment the RTT, bytes and marks of its column and the rate
fields of its rate entry, and a configuration write exactly the bits of
``cfg_mask``.  The column macros share one write bus, since one column is
written per cycle, and the rate macro has its own, since an acknowledgment
writes a column and the rate entry together.

Two operations on one local index issue at least three cycles apart.  The
scoreboard holds the later one and stage I issues another allowed head.  The
write of operation ``k`` reaches its macro at the edge that ends the cycle
after its W, so an operation on the same index that issued three, four or five
cycles after ``k`` reads the macro before that write has taken effect.  With
five cycles the read and the write fall on the same edge.  Because of the
spacing, at most one of the writes still in flight matches the index of an
operation.  A bypass register, loaded at the end of R from W, the write
register and its delayed copy, holds that write with its mask and columns, and
stage C takes the masked bits from it and every other bit from the macro.  The
bits that a write leaves unchanged are the same whether the macro returns the
old or the new word.

Stage I issues a request only while the slice has room for its decision.  The
decision queue holds six decisions and sends one per cycle while the slice
holds a merge credit.  An empty queue passes a decision from W straight to the
output register.  The room counter is decremented at issue and incremented one
cycle after each decision leaves, so six places cover the six-cycle loop at one
request per cycle, and the merge's credit loop does not contain the pipeline.
A request reaches ``dec_valid`` seven cycles after it is presented on
``req_valid`` when it meets no contention.

After core reset the slice writes zero to every entry of every macro, one
index per cycle, and only then raises ``cfg_ready`` and returns its credits.
