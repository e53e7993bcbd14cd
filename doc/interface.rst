Fellfield-FRC interface
=======================

``frc`` has a load-store write port on its west edge, the L2 read and write channels on its north edge, and the APB3 port, clocks, resets and scan on its south edge. Every input is captured in a flop next to its pin, and every output is driven by a flop through one buffer, so no path runs from an input to an output. All ports but the APB port and ``presetn`` belong to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``ls_valid``
     - in
     - 1
     - a write is offered
   * - ``ls_ready``
     - out
     - 1
     - a write is taken at this edge if ``ls_valid`` is high
   * - ``ls_addr``
     - in
     - 26
     - block address
   * - ``ls_quad``
     - in
     - 2
     - quad within the block
   * - ``ls_mask``
     - in
     - 4
     - texels of the quad to write, bit ``i`` for texel ``i``
   * - ``ls_data``
     - in
     - 128
     - texel ``i`` in bits ``[32i+31:32i]``
   * - ``l2rd_req_valid``
     - out
     - 1
     - read request, one cycle each
   * - ``l2rd_req_addr``
     - out
     - 26
     - block address to read
   * - ``l2rd_req_tag``
     - out
     - 6
     - return-buffer row reserved for the return
   * - ``l2rd_req_credit``
     - in
     - 1
     - one read-request credit, one cycle each
   * - ``l2rd_rsp_valid``
     - in
     - 1
     - read return, one cycle each, never refused
   * - ``l2rd_rsp_tag``
     - in
     - 6
     - the request's tag
   * - ``l2rd_rsp_data``
     - in
     - 256
     - the compressed block as L2 holds it
   * - ``l2wr_valid``
     - out
     - 1
     - block write, one cycle each
   * - ``l2wr_addr``
     - out
     - 26
     - block address
   * - ``l2wr_data``
     - out
     - 256
     - encoded block
   * - ``l2wr_credit``
     - in
     - 1
     - one write credit, one cycle each
   * - ``l2_link_up``
     - out
     - 1
     - high while the core domain is out of reset
   * - ``pclk``
     - in
     - 1
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - the transfer ends at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - the transfer failed and changed nothing
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

Load-store write port
---------------------

A write is taken at a rising edge of ``clk`` where ``ls_valid`` and ``ls_ready`` are both high. ``ls_ready`` comes from a flop. The source may change or drop an offered write at any time. ``ls_ready`` is low while the core is in reset and for the first cycle after, and falls when a miss finds its set full (see below), when the intake buffer fills, or never otherwise. While a miss is held, the port takes up to three writes behind it whose mask is not zero before ``ls_ready`` falls. A write with a zero mask is counted in ``CNT_WRITES`` and dropped at the port, and takes no place in the intake buffer, so the port may take more writes behind a held miss when some of them have a zero mask. Data and order are unaffected.

Back-to-back writes to one block, to one texel or to one set never stall unless a miss finds its set full. A write to a block that has just been completed or flushed opens a new copy at once, provided the set has an invalid way. L2 sees the older copy's write before the new copy's read or write.

A miss in a set with four ways that are open or evicting holds the port until one of that set's ways becomes invalid. Other writes behind it wait too, because writes are taken in order.

L2 read channel
---------------

The block holds read-request credits in a counter that resets to 0 and counts up to 63. Each ``l2rd_req_credit`` pulse adds one. ``l2rd_req_valid`` spends one, and is never raised with the counter at 0. The L2 slice must not grant more than 63 credits outstanding.

``l2rd_req_tag`` is the row of the partial block in the block store and the return buffer, 0 to 63. A tag is never reused until its return has arrived. Returns may come in any order and at any rate, one each cycle at most, and are never refused. A return whose tag has no read pending at the edge that captures it is dropped and counted in ``CNT_STALE``. A read is pending from the first edge after the cycle in which ``l2rd_req_valid`` shows it.

L2 write channel
----------------

Write credits work as read credits do: a counter that resets to 0, one credit for each ``l2wr_credit`` pulse, up to 63, and one spent by each ``l2wr_valid``. Blocks leave in the order in which they left the encoder. Two copies of one block address are written in the order in which they were opened. While ``l2wr_valid`` is low, ``l2wr_addr`` and ``l2wr_data`` keep the last block written. A core reset leaves them undefined until the next block write.

Link state
----------

``l2_link_up`` rises two ``clk`` cycles after the internal core reset ends, and falls in the cycle after ``rst_n`` is seen low by the reset synchronizer. At the pins, with r the first ``clk`` edge at which ``rst_n`` is low, ``ls_ready`` and ``l2_link_up`` fall at edge r + 2. With r the first edge at which ``rst_n`` is high again, ``ls_ready`` rises at edge r + 2 and ``l2_link_up`` at edge r + 3. Credits and returns that arrive while ``l2_link_up`` is low are ignored, and such returns are not counted in ``CNT_STALE``. The L2 slice grants its initial credits only while it is high, and when it falls drops this block's outstanding reads and takes back its credits. The L2 slice keeps the order of a write and a later read of the same address.

APB port
--------

The port is an APB3 slave on ``pclk``. Every transfer has wait states, while the request crosses into the core domain and the answer comes back. ``apb_pready`` is high for one cycle at the end. Addresses are byte addresses of 32-bit registers. A transfer to an address outside the map, or with ``apb_paddr[1:0]`` not 0, ends with ``apb_pslverr`` high and changes nothing. While the core is in reset, a transfer ends with ``apb_pslverr`` high and changes nothing. The core side raises its ready flag only 32 ``clk`` cycles after its reset ends and once it has seen the request at rest, so a request that was raised across the reset is never executed. A transfer that starts within 32 ``clk`` cycles (29 ns) of ``rst_n`` rising also ends with ``apb_pslverr`` high and changes nothing, one that starts 60 ns or more after it executes, and one that starts in between may do either. While ``presetn`` is low or being synchronized, ``apb_pready`` stays low and a transfer waits. A transfer that the master holds across the reset then executes, and a write whose request had reached the core before the reset takes effect a second time. Reads of write-only bits return 0, and writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4652_4301
   * - 0x004
     - ``CONTROL``
     - WO
     - bit 0 ``FLUSH``: write 1 to make every open way start evicting
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``FLUSH_DONE``, bit 1 ``IDLE`` (no way open or evicting and nothing in flight), bits 22:16 ``OPEN_WAYS`` (0 to 48), the other bits read 0
   * - 0x00C
     - ``PARAMS``
     - RO
     - bits 3:0 ``LANES``, bits 15:8 number of ways (64), the other bits read 0
   * - 0x010
     - ``CNT_WRITES``
     - RW
     - writes taken at the load-store port
   * - 0x014
     - ``CNT_BLOCKS``
     - RW
     - blocks sent on the L2 write channel
   * - 0x018
     - ``CNT_FULL``
     - RW
     - full blocks sent to the encoder
   * - 0x01C
     - ``CNT_MERGED``
     - RW
     - merged blocks sent to the encoder
   * - 0x020
     - ``CNT_LOSSLESS``
     - RW
     - encoded blocks with cap 8
   * - 0x024
     - ``CNT_STALE``
     - RW
     - L2 returns dropped for having no read pending
   * - 0x028
     - ``CNT_STALLS``
     - RW
     - cycles with ``ls_valid`` high and ``ls_ready`` low, including the first cycle after a core reset, in which ``ls_ready`` is still low

``FLUSH_DONE`` resets to 1, falls when a flush is taken, and rises once every block that was open or evicting at that moment has been sent. Counters are 32 bits, wrap, reset to 0, and are cleared by a write of any value to that counter. A counter event in the cycle of the clearing write is lost.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes in a row to one block
     - both taken without a stall unless a miss finds its set full, and the later one's texels win
   * - a write to a block completed or flushed in the last cycles
     - a new copy opens; L2 gets the old copy's write first
   * - a miss in a full set
     - the port holds until a way of the set is invalid
   * - an L2 return and a merge read in one cycle
     - the return is written, the merge read waits a cycle
   * - a full and a merged block waiting for the encoder
     - they take turns, round-robin
   * - a flush while writes continue
     - new blocks are not part of the flush; ``FLUSH_DONE`` waits only for the older ones
   * - a credit pulse during a core reset
     - ignored; the L2 slice grants again after ``l2_link_up`` rises
   * - an APB transfer during a core reset, or raised as it ends
     - ends with ``apb_pslverr`` and changes nothing
   * - an APB transfer in the first cycle after ``rst_n`` rises
     - ends with ``apb_pslverr`` and changes nothing
   * - an APB transfer that starts 60 ns or more after ``rst_n`` rises
     - executes normally
   * - an APB transfer in the first cycle after ``presetn`` rises
     - waits until the slave leaves reset, then executes
   * - a counter write in the cycle of a counted event
     - the counter is cleared, the event is lost
