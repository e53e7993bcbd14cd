Area of the packer at release 1.1
=================================

The packer builds the 256-bit encoded block from the encoder's codes in three cycles and holds it for the L2 write channel. At release 1.0 (commit c8f42b1) the first stage formed the sixteen subblock chunks and merged them in pairs. The second merged the pairs into quads and the quads into two halves of the payload, and the third merged the two halves on the way into the queue and the output register. Two things were found that the function does not need. The second stage held both halves, 280 bits and their 7-bit width, where the payload that the third stage made of them is 140 bits. The first stage shifted each code of a chunk as far as the ports' 4-bit width allows (0 to 15, so the fourth code by up to 45 bits, through a wrapping 5-bit shift), although no subblock is wider than 8 bits, its extra bit included.

Both were reduced, and nothing else changed at the ports or in their cycles. The counts are from synthesis with the libraries, cell bars, register policy and SDC of the project's synthesis script, once with the packer alone as the top and once for the whole block (``TOOL_THREADS=3 make synth``). The block's SDC names none of the packer's own ports, so the packer alone is timed only on its internal paths, while the block also times the paths from the encoder's registers into the first stage. The two savings differ for that reason.

Release 1.0
-----------

.. list-table::
   :header-rows: 1

   * - synthesis of c8f42b1
     - cells
     - registers
     - area (um2)
     - spare at 909 ps (ps)
   * - packer alone
     - 12,222
     - 2,023
     - 1,639.7
     - 4
   * - block
     - 110,040
     - 22,648
     - 19,188.6
     - 3

The 13,285 cells of the trial synthesis (Trial synthesis and the lane count) were counted on the first RTL, before the timing fixes. The packer's registers at release 1.0 are listed below.

.. list-table::
   :header-rows: 1

   * - stage
     - content
     - bits
   * - pairs
     - eight merged pairs of chunks, the shifts of the next two merges, header, address and row
     - 699
   * - halves
     - two halves of the payload, the width of the first, header, address and row
     - 435
   * - queue
     - two entries of block, address and row
     - 576
   * - write channel
     - ``l2wr_data``, ``l2wr_addr``, ``sent_row``
     - 288
   * - control
     - valid bits, credits, pointers, count, ``owed``, port flags
     - 25

Changes
-------

The payload is now merged in the second stage (commit 64cbd1f). The third stage read the two halves only as ``half[0] | half[1] << 4 * width``, cut to 140 bits, so the second stage computes that merge and registers the 140-bit payload. The stage loses 147 registers, and the third stage keeps only the queue's selects. The same function is computed for the same edges, so the change holds for any input. The second stage's path grows by one merge, and synthesis still meets the clock.

The code shifts of a chunk now stop at 16, 24 and 32 bits (commit 2ea2587). A chunk holds the four codes of a subblock at offsets 0, w, 2w and 3w, with ``w = min(need, cap) + extra`` (Fellfield-FRC specification, Encoding). Need and cap are at most 8, and only a capped subblock gets an extra bit, so w is at most 8 and the second, third and fourth codes end by bits 15, 23 and 31. Release 1.0 shifted them within 23, 32 and 32 bits, the fourth by ``(w + 2w) mod 32``. The two forms differ only where w is 9 to 15. An assertion at every ``enc_valid`` holds the encoder to the bound, and the encoder was proved to keep it (below). Two other forms were synthesized and dropped. Joining the codes two by two in 16 bits, then shifting the upper two by 2w, gave 10,998 cells alone but 108,883 in the block, because its two shifts in a row lengthen the path from the encoder. A choice among the nine widths gave 12,515 alone and 108,747 in the block.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells alone
     - registers alone
     - area alone (um2)
     - cells in the block
     - area of the block (um2)
   * - release 1.0, c8f42b1
     - 12,222
     - 2,023
     - 1,639.7
     - 110,040
     - 19,188.6
   * - payload merged in the second stage, 64cbd1f
     - 11,643
     - 1,876
     - 1,578.4
     - 109,647
     - 19,145.2
   * - code shifts within 8 bits a subblock, 2ea2587
     - 11,245
     - 1,876
     - 1,542.9
     - 108,727
     - 19,086.7

In all the packer alone loses 977 cells (8.0%) and 96.8 um2, and the block 1,313 cells and 147 registers (22,501 left). Synthesis meets the clock at each step by its estimate of the layout, with 2 ps to spare for the packer alone and 3 ps for the block at commit 2ea2587. The timing report of the block's netlist, which leaves out the buffers that synthesis leaves to layout, moves as follows.

.. list-table::
   :header-rows: 1

   * - worst path into
     - c8f42b1 (ps)
     - 2ea2587 (ps)
   * - the first stage, from the encoder's ``enc_extra``
     - -290 (the block's worst)
     - -100
   * - the second stage
     - -28
     - -49
   * - the write channel
     - +24
     - +466

The block's worst path in that report is now in the decoder (-182 ps).

Kept
----

The rest of the unit was read against its function and kept.

* Every one of the 512 bits of pairs reaches the payload for some widths. Merging further in the first stage would add three merges to the stage that held the latest path of the block at release 1.0 (above).
* Header, address and row are registered in both stages, because at one pass (``LANES`` = 9) a block arrives in every cycle.
* The queue holds two blocks, because ``pack_room`` admits a block while the blocks owed are at most the credits in hand plus two. A third block stands in the second stage in a cycle in which the queue pops, so three blocks and the last one written are held at once.
* ``l2wr_data`` and ``l2wr_addr`` keep the last block written and are driven by registers (Fellfield-FRC interface, L2 write channel).

Of the 2,183 inverters of the packer at release 1.0, 1,957 read a register's output or drive its input, for 2,023 registers. Every register must keep its polarity, and the flops allowed have only an inverted output. The block holds 21,674 INVx1 cells for its 22,501 registers. That follows from the synthesis settings, not from the packer, and was not changed.

Equivalence with release 1.0
----------------------------

The new packer was compared with release 1.0's at its ports in every cycle after a core reset. ``l2wr_addr`` and ``l2wr_data`` are compared from the first block write after the reset, and ``sent_row`` while ``sent_valid`` is high. Release 1.0's packer is copied out of git at commit c8f42b1 for each proof, and no copy of it is committed.

.. list-table::
   :header-rows: 1

   * - proof
     - RTL
     - result
     - time
   * - equivalence checker, no bound on the inputs (``make packer-equiv``)
     - 64cbd1f
     - equivalent
     - 14 s
   * - the same, one payload bit inverted
     - 64cbd1f
     - not equivalent, ``l2wr_data[116]``
     - 4 s
   * - the same
     - 2ea2587
     - not equivalent, ``l2wr_data[132]``, after a subblock wider than 8 bits
     - 4 s
   * - miter, ABC's pdr from any start, no bound
     - 64cbd1f
     - proved
     - 307 s
   * - miter, without the bound
     - 2ea2587
     - refuted, ``l2wr_data`` in cycle 4, after a block with six subblocks of 9 to 15 bits
     - 11 s
   * - miter with the bound of 8 bits at ``enc_valid`` (``make packer-release-proofs``)
     - 2ea2587
     - proved
     - 314 s
   * - the same, one payload bit inverted (``make packer-release-proofs-fails``)
     - 2ea2587
     - refuted, ``l2wr_data`` in cycle 4
     - 47 s
   * - the encoder gives no subblock wider than 8 bits with ``enc_valid`` (``make packer-release-proofs``)
     - 2ea2587
     - proved
     - 102 s
   * - the same bound cut to 7 bits (``make packer-release-proofs-fails``)
     - 2ea2587
     - refuted in cycle 9
     - 144 s

The equivalence checker takes no assumption on the inputs, so it proves the first change alone. The second change rests on two proofs that chain. The packer equals release 1.0's whenever every subblock that it takes with ``enc_valid`` is at most 8 bits wide, and the encoder, from any start with a reset in the first cycle, never gives a wider one. The encoder's proof is at ``LANES`` = 5, and the encoder is the only source of the packer's ``enc_valid`` and data. The miters run through the mutant proofs' script, with its rules (Verification, Mutant proofs).

The whole block at release 1.0 was also compared with the synthesized netlist of the new RTL in the equivalence checker, from both resets with ``scan_en`` held at 0, where the encoder itself bounds the packer's inputs. It gave no answer within 15 minutes, nor within 19 with synthesis's stages as hints, because it found no relation between the changed registers. That comparison is undecided.

The packer's two mutant patches (``s4_108_half_gate_open`` and ``caught_s2_109_push``) were rewritten for the renamed second stage, with the same mutation each, and the mutant proofs that read the packer were run again on commit 2ea2587, one thread each. They end as at release 1.0 (Verification, Mutant proofs).

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - time
   * - packer lemma
     - proved
     - 251 s
   * - seed 4, 108: the second stage's gate held open
     - proved
     - 163 s
   * - seed 3, 99: eviction's merge preference, through the packer
     - refuted, ``l2wr_valid``, ``l2wr_addr`` and ``l2wr_data`` in cycle 15
     - 115 s
   * - seed 2, 109: push held at 0 (of ``make mutant-proofs-fails``)
     - refuted, ``idle`` in cycle 10
     - 7 s
   * - the same in the packer lemma
     - refuted, ``idle`` in cycle 10
     - 12 s

The encoder's mutant proofs, which rest on the packer lemma, were not run again.

Benches
-------

``signoff run signoff/frc.toml --only design,bench -j 3`` on commit 2ea2587 passed::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 508 s
   figures: bench_encoder_cycles_per_block=2 bench_complete_to_l2_cycles=18

There is no unit bench of the packer alone. The encoder's unit bench, which drives the packer and checks every block against the reference model, passed in the simulator with ``test`` at random, throughput, latency, reset and starve, each at ``LANES`` = 5 and 9, and printed the same summaries as with release 1.0's packer. With ``tests/cases/r4_codes_flipped.hex`` it failed, as it must.

Not checked
-----------

The layout was not rebuilt, so placement, timing after the clock tree and routing, and the equivalence of the placed netlist were not run on this RTL. The second stage has one more merge, and the synthesis estimate is the only timing figure. Coverage, the mutant draws and the gate simulations of sign-off were not run, and the area saved is that of synthesis.

On release 1.1's encoder
------------------------

The proofs above ran on release 1.0's encoder. ``make packer-release-proofs`` on commit 5e189a0, with release 1.1's encoder, proved the packer again (297 s), but the proof that the new encoder gives no subblock more than 8 bits ended without a result at its 25-minute budget (``encoder_range: UNDECIDED``), so the target fails. The packer's second change rests, for release 1.1, on that bound. It follows from the proof that release 1.1's encoder equals release 1.0's at its ports whenever ``enc_valid`` is high (runs, Encoder of release 1.1 against release 1.0), together with the bound proved for release 1.0's encoder above.
