Fellfield-FRC specification
===========================

Fellfield-FRC is the fixed-rate compression encoder in the load-store path of one shader core. It collects storage-image writes of 2x2 RGBA8 quads into 4x4 blocks, compresses each block to exactly 256 bits and writes it to the L2 slice. A block that is only partly written before it leaves is first merged with its old compressed copy, read back from L2. The block is one flat ASAP7 hard macro, ``frc``, clocked at 1.1 GHz (909 ps) on ``clk``, with an APB3 register port on the asynchronous 200 MHz ``pclk``.

The ports and registers, and the outcome wherever two requests meet on one address or resource, are given in the interface description (Fellfield-FRC interface). This document gives the function, the encoded block bit for bit, the pipeline, resets, clocks, test and the floorplan.

Texels, quads and blocks
------------------------

A texel is 32 bits, with channel ``c`` (0 red, 1 green, 2 blue, 3 alpha) in bits ``[8c+7:8c]``. A block is 4x4 texels at one 26-bit block address. It is made of four quads, numbered 0 (top left), 1 (top right), 2 (bottom left) and 3 (bottom right). Within a quad, texel ``i`` is 0 (top left), 1 (top right), 2 (bottom left) or 3 (bottom right).

Texel ``t = 4q + i`` of a block is texel ``i`` of quad ``q``. Inside the design and in this document a whole block is 512 bits with texel ``t`` in bits ``[32t+31:32t]``.

A channel-subblock is one channel of one quad, four 8-bit values. Subblock ``s = 4c + q`` holds channel ``c`` of quad ``q``, and its texels are taken in the order ``i`` = 0 to 3. Subblocks are ranked by this index wherever ties break.

Gather
------

The gather unit holds 64 open blocks in 16 sets of 4 ways. The set of a block address is ``addr[3:0]`` and its tag ``addr[25:4]``. Each way has a state (invalid, open or evicting), a 22-bit tag and a 16-bit texel-valid mask, all in flops, and each set has a 4-way LRU order. The block of way ``w`` of set ``k`` is kept in row ``4k + w`` of the block store, and the same number is the block's tag on the L2 read channel.

A write is looked up in two cycles. In the first the set is selected and the tags of its open ways are compared. In the second the hit or allocation is decided and the state, tag, mask and LRU order are written back. When the writes in the two stages fall in one set, the first stage takes the whole set state as the second stage leaves it, so back-to-back writes to one block never stall unless a miss finds its set full, and a way that the second stage reallocates is never hit on its old tag.

* A hit on an open way ORs the write's texel mask into the way's mask and writes the masked texels into its row. A texel written again before the block leaves takes the later value.
* A miss takes the lowest-numbered invalid way of the set, sets its tag and mask, and writes its texels. When that was the last invalid way of the set, the least recently used open way (other than the new one) starts evicting in the same cycle, so that a later miss usually finds a free way.
* A miss in a set with no invalid way is held, and with it the port, until a way of that set becomes invalid.
* A write whose mask is zero is accepted, counted in ``CNT_WRITES``, and changes nothing. It is never held by a full set.
* Every hit and every allocation makes the way the most recently used of its set.

A way whose mask becomes full (all 16 bits) starts evicting at once. An evicting way keeps its block-store row until the block has been read out, and its tag until the block has been sent on the L2 write channel. It is never hit, so a later write to the same address opens a new copy in another way. The new copy's block is not read for the encoder, and its L2 read is not requested, until every older copy of the same address has been sent, so L2 sees the copies in order.

The flush command (``CONTROL.FLUSH``) makes every open way start evicting, two cycles after the register write is taken in the core domain. ``STATUS.FLUSH_DONE`` reads 1 once every block that was open or evicting when the command was taken has been sent on the L2 write channel. It stays 1 when nothing was open or evicting. Writes may continue during a flush. Blocks that they open, including a held write that commits after the command, are not part of it.

Because a miss always leaves its set at least one way that is not open, at most three ways of a set are open at once, and ``STATUS.OPEN_WAYS`` never exceeds 48.

Eviction and read-merge
-----------------------

Full blocks are read from the block store in the order in which they completed, each in one access of all eight SRAMs, and sent to the encoder. The next L2 read request is chosen, lowest row first among the partial blocks whose older copies have been sent, when the previous request is issued or while none is chosen, and then waits for a read credit. The next merge is chosen the same way among the rows whose returns have been written, when the previous merge read is granted or while none is chosen, and then waits for the block-store read port. The block-store read port alternates between full-block reads and merge reads when both wait. The block store is read for nothing else: each full block and each merge reads its row once, in all eight SRAMs, and no SRAM of the block store has its read enable high in any other cycle.

A partial block requests its old compressed copy from L2 with the block's row as the tag, one request for each read credit. The return is written into row ``tag`` of the return buffer. The merge then reads that row and the block-store row, decodes the old block and replaces every texel whose valid bit is clear by its decoded value. The merged block goes to the encoder. A return for a row with no read pending at the edge that captures it is dropped and counted in ``CNT_STALE``. A read is pending from the edge that ends the cycle in which its request is on the port, so a return captured at the edge that raises the request is dropped, because the L2 slice had not yet seen that request.

The return buffer has one port. A return in the same cycle as a merge read takes the port, and the merge read waits for the next cycle. This holds for every captured return, stale or not. Credits and returns are judged against ``l2_link_up`` as it was one cycle earlier. Full and merged blocks take turns at the encoder, round-robin, when both are waiting.

Full blocks reach the encoder as fast as it takes them. A full block's read is dispatched in the cycle that grants the one before it, and is granted in the next cycle. Its data stands in the block store's read register two cycles later, where the encoder takes it, three cycles after the dispatch. At ``LANES`` = 9 up to three full blocks may be between dispatch and the encoder, which keeps one a cycle in flight. At 3 and 5 up to two may, which give one every 1.5 cycles, more than the encoder takes there (one every three or two cycles). A full block that the encoder has not taken moves from the read register to a spare when another read is about to land there. There are as many spares as full blocks in flight, three at ``LANES`` = 9 and two at 3 and 5, so a merge read never waits for a full block, and the decoder, which cannot stall, always finds its data.

Block store and return buffer
-----------------------------

The block store holds the open and completed blocks in 64 rows, one for each way of the gather unit, in eight two-port 64x64 register files. Macro ``k`` holds texels ``2k`` and ``2k+1`` of every row, so a quad write goes to macros ``2q`` and ``2q+1``, with a 32-bit mask for each texel. The write is registered once in the block store and reaches the macros one cycle after the gather unit issues it. A block read reads one row in all eight macros together, and the read data is registered in the block store in the next cycle. The return buffer is one single-port 64x256 SRAM in the read-merge unit, which holds the L2 return of each row until its merge reads it.

Each macro clock pin has a clock gate of its own, whose enable is that port's access enable. A port is thus clocked in exactly the cycles in which it is accessed, and in reset and scan shift:

.. list-table::
   :header-rows: 1

   * - macro
     - clock pin
     - gate enable
     - accessed in a cycle with
   * - block store ``k``
     - ``wclk``
     - ``wen_in`` of macro ``k``
     - a registered quad write to quad ``k / 2`` whose mask sets a texel of the macro
   * - block store ``k``
     - ``rclk``
     - ``ren_in``, common to the eight macros
     - a full-block read or a merge read
   * - return buffer
     - ``clk``
     - ``ce_in``
     - a captured return for a pending row (write), or a merge read

The macros keep their own enable pins, driven as before. A macro's read data changes only at a clocked read, with the clock gated or free, and holds while the read clock is stopped. Read data has two consumers. The block store's read register loads the register files' data only in the cycle after a read, and the read-merge unit's decode register loads the return buffer's data only in the cycle after a merge read. Neither reads it in any other cycle.

A register file must never read and write one row at the same edge, because its read data is then undefined. The gates change nothing here: in such a cycle both ports are accessed, and both gates open, exactly as the free clock did. The rule is kept by the design, as before, and checked by the register file's simulation model. The return buffer has one port, and a captured return takes it from a merge read in the same cycle.

Every gate stands beside its pin and drives the pin through a buffer of its own. Its clock input is taken from the register clock tree three levels above the leaf whose nearest flop lies closest to the pin, through a feed buffer beside the driver of that tree net, one for all the gates that hang on the net. The feed keeps the gates' clock pins and wires off a branch that the tree builder has balanced, which then takes one buffer input and nothing more, and the level above leaves the pin no later than the registers that drive its inputs, whose 50 ps of hold at every corner that lead covers. Each SRAM pin's insertion at SS must stay within 350 ps. The gate's clock thus arrives ahead of the registers that drive its enable, by about two tree levels, and the enable has the period less that lead and the gate's setup. The enables come from registers through a few gates (the write enable from the block store's command register, the read enable from the eviction unit's read grant, the buffer enable from the captured return and the merge grant), and the clock-gating checks time them at every corner.

In scan shift all SRAM gates are open, and the macros are written at whatever rows the shifting registers give, as in release 1.1. Their contents are lost in test, and a core reset must follow a test before operation; nothing reads a row after a core reset before it is written. While the core reset is held with ``clk`` running, every gate is open, and the 17 SRAM clock pins take about 50 mW, as in release 1.1. The SRAM gates take the reset like every other gate, so that the register file's simulation model sees edges with both ports idle and arms its collision check.

Encoded block
-------------

The encoded block is 256 bits, numbered from bit 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - base
     - ``base[c]`` in bits ``[8c+7:8c]``: the smallest value of channel ``c`` over the 16 texels
   * - 95:32
     - need
     - ``need[s]`` in bits ``[32+4s+3:32+4s]``: the bits of the largest residual of subblock ``s``, 0 to 8
   * - 99:96
     - cap
     - the common width cap, 0 to 8
   * - 115:100
     - extra
     - ``extra[s]`` in bit ``100+s``: subblock ``s`` is coded one bit wider than the cap
   * - 255:116
     - residuals
     - the codes, packed from bit 116 upward, unused bits zero

Encoding
~~~~~~~~

For texel value ``v`` of channel ``c`` the residual is ``r = v - base[c]``, 0 to 255. ``need[s]`` is 0 when every residual of the subblock is 0, and otherwise the number of bits of the largest, ``floor(log2(max r)) + 1``.

``S(k)`` is the sum over the sixteen subblocks of ``min(need[s], k)``. The cap is the largest ``k`` from 0 to 8 for which ``4 S(k) <= 140``. ``S(0)`` is 0, so a cap always exists. A subblock is capped when ``need[s] > cap``.

The leftover ``L = 140 - 4 S(cap)`` bits give ``floor(L / 4)`` capped subblocks one more bit of width. They go to the capped subblocks with the largest error at the cap, the error being the sum over the subblock's four texels of ``|v - d|``, where ``d`` is the value that the texel decodes to when the subblock is coded at width ``cap``. Equal errors go to the lower subblock index. When the cap is below 8, ``floor(L / 4)`` is always smaller than the number of capped subblocks, and when it is 8 no subblock is capped, so every extra bit is given. ``extra[s]`` is set for exactly these subblocks.

Subblock ``s`` is coded at width ``w = min(need[s], cap) + extra[s]`` and shift ``h = need[s] - w``. A residual codes as

* ``r`` itself at ``h = 0``,
* ``min(2^w - 1, (r + 2^(h-1)) >> h)`` at ``h > 0``, which rounds half up and saturates. At ``w = 0`` this is 0.

The codes are packed in subblock order and, within a subblock, in texel order ``i``, each ``w`` bits wide with its least significant bit first, starting at bit 116. The payload is ``4 (S(cap) + number of extra bits)`` bits, at most 140.

A block whose needs sum to 35 or less has cap 8, every shift 0, and is lossless.

Decoding
~~~~~~~~

Every 256-bit value decodes to a block, including values that the encoder never writes, because an L2 line can hold any pattern.

* ``need'[s] = min(need[s], 8)`` and ``cap' = min(cap, 8)``.
* ``w = min(need'[s], cap') + e``, where ``e`` is ``extra[s]`` when ``need'[s] > cap'`` and 0 otherwise. ``h = need'[s] - w``.
* The codes are read with the same packing from bit 116. A code bit at position 256 or above reads as 0.
* A texel value decodes to ``min(255, base[c] + (code << h))``. The clamp keeps a rounded-up code from wrapping past 255.

The error at the cap in the encoder is measured against this clamped value.

Worked cases
~~~~~~~~~~~~

* Cap 2, base 95, texel 255 in a subblock of need 8 without an extra bit: ``r = 160``, ``h = 6``, code ``min(3, (160 + 32) >> 6) = 3``, which decodes to ``min(255, 95 + 192) = 255``.
* Cap 3, base 100, texel 250 in a subblock of need 8 without an extra bit: ``r = 150``, ``h = 5``, code ``min(7, (150 + 16) >> 5) = 5``, which decodes to ``min(255, 100 + 160) = 255``.

Both blocks stand in the testbench's cases, with the outputs of the reference model.

Throughput and latency
----------------------

The encoder scores the nine candidate widths with ``LANES`` cost lanes, ``ceil(9 / LANES)`` passes for each block. A lane scores one candidate width ``k`` in a pass by the bits that it uses, ``S(k)``, and by whether ``4 S(k) <= 140``. At the chosen ``LANES`` = 5 it accepts a block every second cycle, twice the rate at which full-quad writes complete blocks. The figure ``encoder_cycles_per_block`` is measured by the testbench over at least 64 back-to-back blocks and must not exceed 2.0.

The write that completes a block reaches ``l2wr_valid`` within 20 core cycles of its acceptance at the port, when the encoder is idle and a write credit is in hand. The testbench reports the largest such count as ``complete_to_l2_cycles``.

Encoder pipeline
~~~~~~~~~~~~~~~~

Every result is computed once, in the stage that first needs it. The cap depends on the sixteen needs alone, so the lanes score bits and nothing else, and the error is computed only at the cap, by one error unit of 64 texel errors, once the cap is known. The residual block is held in two registers, one for the block in its passes and one for the block whose passes have ended. With ``P = ceil(9 / LANES)`` passes and cycle 0 the cycle in which the encoder takes the block:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - computed
     - registered at the end of the stage
   * - 0
     - take
     - acceptance, at least ``P`` cycles after the previous block's, while the packer has room
     - the block, its address and row
   * - 1
     - base
     - ``base[c]``, the minimum of each channel
     - the bases, the address and the row, and at one pass the block
   * - 2
     - residual
     - every residual ``r = v - base[c]`` and every ``need[s]``
     - the residual block, the needs, the bases, the address and the row
   * - 3 to 2 + P
     - passes
     - ``S(k)`` and its fit for each width of the pass, ``LANES p`` to ``min(8, LANES p + LANES - 1)`` in pass ``p``
     - the fit of each width of the pass, one bit a width; at the last pass a second copy of the residual block, the needs, the bases, the address and the row
   * - 3 + P
     - error
     - the cap, the widest width that fits, and the error at the cap of each subblock, zero where it is not capped
     - the cap and the sixteen errors, in carry-save form
   * - 4 + P
     - rank
     - the pairwise order of the errors, with ties to the lower index, the codes of every texel at widths ``min(need[s], cap)`` and one bit wider, and ``L / 4`` from ``S(cap)``
     - the order, the capped flags, the codes, the widths, ``L / 4``, the cap, the needs, the bases, the address and the row
   * - 5 + P
     - extra
     - ``extra[s]`` for the ``L / 4`` capped subblocks ranked highest
     - ``extra``, and at one pass the codes, the widths, the cap, the needs, the bases, the address and the row once more; the block is then valid to the packer

The sums rise with the width, so the fits of the nine widths form a prefix and the cap is the widest width set. A pass only sums and compares, and the widest fit is found from the registered fits in the error stage. There each subblock's mask of low bits below the cap is taken from the fit bits directly, since bit ``b`` lies below the cap exactly when width ``need[s] - b`` does not fit, so no decoded cap stands in front of the texel errors.

At ``LANES`` = 5 the block leaves the encoder in cycle 8, as in release 1.0, whose lanes each computed the error of all sixteen subblocks at their own candidate width and dropped all but the cap's. At one pass (``LANES`` = 9) a block enters every cycle, so the error and rank stages keep their own copies of the residual block, the needs, the bases, the address and the row.

The write that completes a block reaches ``l2wr_valid`` 18 cycles after its acceptance at the port at ``LANES`` = 5, unchanged by this pipeline, and 17 cycles at ``LANES`` = 9, counted from the edge that takes the write to the first edge at which ``l2wr_valid`` is high.

Resets
------

Each domain has a reset synchronizer of two plain flops, with no asynchronous clear, so that both edges of the internal reset are timed like any other signal. Every other flop takes the synchronized reset at its D input. The clock gates OR the synchronized reset into their enables, so that gated flops see the reset. ``rst_n`` must stay low for at least four ``clk`` cycles, and ``presetn`` for at least four ``pclk`` cycles, with the clock running.

A core reset alone (``rst_n``) clears the gather state, the queues, the encoder pipeline and the credit counters, and drops every block that was open. ``ls_ready`` and ``l2_link_up`` are low while the core is in reset. L2 returns and credits that arrive then are ignored, and APB transfers complete with ``apb_pslverr`` set and change nothing. The core keeps its ready flag low for 32 ``clk`` cycles after its internal reset ends, and until it has seen the APB request at rest. A transfer that starts within 32 ``clk`` cycles (29 ns) of ``rst_n`` rising therefore also ends with ``apb_pslverr`` and changes nothing, one that starts 60 ns or more after it executes, and one that starts in between may do either. The L2 slice drops this block's outstanding reads when ``l2_link_up`` falls, and grants its initial credits only once it is high again.

An APB reset alone (``presetn``) makes a transfer in progress wait, and the transfer executes once the slave leaves reset. The core side finishes or drops the request that it holds and returns to rest, so a write whose request had reached the core before the reset takes effect a second time. Core state, counters included, is unchanged.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - held
   * - ``func``
     - 909 ps
     - 5 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``rst_n`` = ``presetn`` = 1

The ``pclk`` domain holds only the APB slave. Every register and counter is in the core domain, reached through a four-phase request and acknowledge handshake, with address and data held stable while the request is high. Each handshake signal crosses through a two-flop synchronizer, and the held address and data are taken only once the synchronized request is seen. The crossing is bounded at one core period.

Clock gating
------------

Every clock gate is a latch-based integrated gate behind one wrapper (``frc_clock_gate``). Its enable is the load enable of its registers ORed with the inverted synchronized core reset, and its test enable is ``scan_en``. A gated register is therefore clocked in reset and in scan shift at every edge, as a free register is, and in operation only in cycles in which it loads.

Release 1.1 has 33 gates, in the encoder's stages, the decoder, the packer and the gather sets. Release 1.2 adds the nine SRAMs' 17 gates (Block store and return buffer), and a gate for each register bank that loads under an enable and meets the width rule below. A gated bank keeps its load enable in the RTL, so that each of its registers takes the same value as in release 1.1 at every edge, including the edges of reset and shift at which the gate is open. The recirculating multiplexer is therefore kept, and only the clock power of the bank's idle cycles is saved.

A bank is gated when the clock power that its flops spend in cycles without a load exceeds the gate's own power at every edge, with a margin of half the gate's power for the enable's wire and for the gate's share of the tree:

    ``N * P_flop * (1 - s) >= 1.5 * P_gate``

``N`` is the bank's width, ``s`` its load share on the workload, ``P_flop`` the internal power of one scan flop's clock pin at every edge, and ``P_gate`` that of a gate's clock pin and latch. Both powers are sign-off's, per instance, at TT on the workload of release 1.1's final layout (runs, Power of release 1.1).

With sign-off's figures, ``P_flop`` is 1.29 uW (the mean of the 1,536 ``SDFHx1`` flops of the eviction unit's merged-block slots, which load in 0.5% of cycles), and ``P_gate`` is about ``0.40 + 2.9 s`` uW (0.40 uW for the decoder's gates at a share of 0.5%, 0.9 to 1.1 uW for the encoder's and packer's at 23%). A bank therefore pays for its gate from 2 bits up at shares below 29%, needs 5 bits at a share of one half, and about 35 bits at 0.9. An array that is written at a computed index is one bank, gated by its write enable, and its entries keep their own enables. For the merged-block and spare slots and the skid buffer a gate for each entry would save under 0.01 mW. The full-block queue, open in 22% of cycles, would save about 0.09 mW more in eight groups by the write pointer's upper bits, and is left whole in this release. The banks that are gated:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
     - gate enable
     - load share
   * - eviction
     - merged-block slots
     - 1,632
     - a merged block arrives
     - 0.5%
   * - eviction
     - spare full-block slots
     - 1,632
     - a full block moves out of the read register
     - 0.1%
   * - block store
     - read register
     - 512
     - the cycle after a block-store read
     - 22.6%
   * - eviction
     - full-block queue
     - 384
     - a block completes
     - 22.2%
   * - intake
     - skid buffer
     - 320
     - a write enters the buffer
     - 0.1%
   * - read-merge
     - decode register
     - 300
     - the cycle after a merge read
     - 0.5%
   * - read-merge
     - row flags: reads needed, reads pending, returns held
     - 3 x 64
     - a flag of the set may change
     - 0.9% each
   * - read-merge
     - merge launch register
     - 44
     - a merge read
     - 0.5%
   * - registers
     - APB answer
     - 33
     - an APB request is executed
     - 0.2%
   * - read-merge
     - L2 read request address and tag
     - 32
     - a read request is issued
     - 0.5%
   * - eviction
     - read register's row and address
     - 32
     - a full-block read
     - 22.2%

The rule keeps counter 0, which counts every write and loads in 90% of cycles, on the free clock. It would gate the other six event counters (0.23 mW together), but the seven counters are one array of the RTL, and with its words on different clocks sign-off's RTL reader leaves the array a memory that it cannot compare, so all seven stay on the free clock. The rule would also gate the gather unit's two stage registers (192 and 234 bits at a share of 0.90, 0.05 mW together), and banks of fewer than 16 bits (about 0.1 mW together). They are left free in this release, because every gate is one more branch for the tree builder to balance against the rest, and the skew of release 1.1 is to be kept.

Release 1.1's workload power is 100.1 mW, and the gates above should take it to about 55.1 mW (runs, Power recovery of release 1.2). About 39.4 mW of that saving comes from the SRAM clock pins, and rests on the macros' Liberty views, which are typical-only and charge 1.345 pJ at every edge of a clock pin whether the port is accessed or not. About 5.7 mW comes from the register banks, with the clock-tree wires behind the new gates on top.

The new gates are levels of the clock tree. The SRAM gates are placed by the flow beside their macros' clock pins, and each is driven through a feed buffer from above the nearest register leaf (Fellfield-FRC floorplan, SRAM clock pins). The tree builder builds the tree behind each bank gate, as for the 33 gates of release 1.1. Release 1.2 has 63 gates: release 1.1's 33, the 17 SRAM gates and 13 bank gates. Insertion at SS must stay at most 350 ps at the registers and at the SRAM pins, by the own clock-tree check. The skew at the registers must stay at most 30.3 ps at SS by sign-off, release 1.1's figure, and the port registers within 30 ps of the mean arrival.

Test
----

Full scan replaces every flop by a scan flop after the floorplan. Sixteen chains are stitched by placement: chains 0 to 14 in the ``clk`` domain and chain 15 in the ``pclk`` domain, so no chain crosses a domain and none ends on a synchronizer's first stage. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In the RTL the scan outputs are driven low. The clock gates' test enable is ``scan_en``.

Ownership of a block address
----------------------------

A block address belongs to one instance at a time. Read-merge reads the old line and writes the whole line back, so two instances that both hold partial writes to one block would each write back the other's old texels. The GPU must move a block address to another shader core's instance only after the owning instance has flushed it, and the integration notes name the unit that enforces this.

Outline and RTL freeze
----------------------

Release 1.1 freezes the RTL again, with ``LANES`` = 5, after the area recovery of the encoder, the decoder and the packer (runs, Area recovery of release 1.1). The outline is fixed with it and derived as release 1.0's was:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 220.698 by 138.24 um (30,509.3 um2), aspect 1.6 to 1
   * - die
     - 225.018 by 142.56 um (32,078.6 um2), a 2.16 um margin on every side
   * - utilization at the first floorplan
     - 53%, from 16,169.0 um2 of cells, scan growth and macros

The derivation is in the floorplan description (Fellfield-FRC floorplan, Outline). The die is 23% smaller than release 1.0's (256.608 by 162.0 um, 41,570.5 um2, frozen at commit e98c58e), which is the largest that a later release may have. The freeze is commit 364c8bf. From the freeze on, an RTL change needs a reason from a report, a review or a failing test. One change followed from the equivalence report: the error unit reads its fit bits from a table of all sixteen 4-bit widths, so that no read passes the end of the nine and the RTL holds no unknown there (commit 5e189a0). Release 1.2 changed the RTL for the power baseline of release 1.1 (runs, Power recovery of release 1.2): clock gates on the SRAM clock pins and on 13 register banks (commits 68b5ac6 and 24a7f57), with the function, ports, cycle timing and outline unchanged. Release 1.2.1 changed it for two failing tests (commits d50b38e and 31758e8), the read-merge unit's judgement of returns and the eviction unit's full-block rate, whose third full block in flight and third spare are built only at ``LANES`` = 9 (commit 4f01f84). The outline stays fixed, and the utilization at the first floorplan is 53.3%.

Planned size
~~~~~~~~~~~~

The planned size of the block is 80,100 synthesized cells, the count of ``make synth`` on the RTL of commit 5e189a0 with the nine SRAMs. The requirements' figure of about 50,000 cells was an estimate, and it was corrected at release 1.1 on the basis below. At the freeze the block had 80,147 cells and 16,571 flops, divided by unit with ``flow/cell_parts.py`` (runs, Area recovery of release 1.1):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - encoder
     - 23,922
   * - decoder
     - 12,371
   * - packer
     - 11,312
   * - gather
     - 13,072
   * - eviction
     - 9,179
   * - read-merge and return buffer
     - 4,662
   * - block store
     - 1,346
   * - registers, APB slave, intake, top and shared logic
     - 4,283
   * - block
     - 80,147

The count follows from the function at the 909 ps cycle (runs, Area recovery of release 1.1, What limits the count). The encoder's rank stage holds the codes of every texel at both widths, because the leftover bits are known only one stage later. The gather unit keeps the state, tag and texel mask of its 64 ways in flops. The decoder and the packer each shift 64 codes to or from 140 packed bits at any offset, and the eviction unit holds three merged blocks. ``LANES`` stays 5 for the rate of one block every two cycles (Throughput and latency). Three lanes take three cycles a block, and nine add the copies that a block every cycle needs.

Placement adds buffers for repair and hold, so the placed count is held to the planned size within a fifth. The placed cells, without taps, fill, decaps and macros, must number between 0.8 and 1.2 times 80,100 (64,080 to 96,120). The locked limits' ``cells = 100000`` is the ceiling on synthesized cells and not the planned size.
