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
   * - ``cong_level[127:0]``
     - in
     - congestion level ``G`` of path ``p`` in bits ``8p+7:8p``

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
     - scoreboard and credit check on the heads of the configuration, acknowledgment and request buffers; arbitration among the allowed heads (configuration first, then requests and acknowledgments in turn); read address to all 17 macros
   * - R
     - macro read, registered beside each macro
   * - C
     - bypass of entries whose write has not reached the macro, eligibility, cost, and each column's byte sum
   * - T
     - four 4-input compare nodes
   * - W
     - root node, winner selection, decision out; for an acknowledgment the new RTT, bytes, marks and rate; for a configuration write the masked merge; write to the macros

Two operations on one local index issue at least three cycles apart; the
scoreboard holds the later one and stage I issues another allowed head.  The
write from W of operation ``k`` reaches its macro at the edge that ends W, so
an operation that issued three or four cycles later reads the old word and
stage C takes the entry from the write pipeline instead.  The column macros
share one write bus, since one column is written per cycle, and the rate macro
has its own, since an acknowledgment writes a column and the rate entry
together.

After core reset the slice writes zero to every entry of every macro, one
index per cycle, and only then raises ``cfg_ready`` and returns its credits.
