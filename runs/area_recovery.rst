Area recovery of release 1.1
============================

Release 1.0 synthesized to 110,040 cells against about 50,000 planned. This record counts its cells by unit and the encoder's by part, which are the counts to beat and the reasons for the RTL change after freeze, and then each change of release 1.1 with its count.

Every count is of ``make synth``: synthesis of the whole block at SS with the functional constraints, full register keeping and the slow libraries of all three thresholds, at ``LANES`` = 5. ``flow/cell_parts.py`` divides the flat netlist. A register or clock gate belongs to the part that its instance name gives (``flow/parts/release_1_0.txt`` and ``flow/parts/release_1_1.txt``). A logic cell belongs to the part of the registers, clock gates and output ports that it drives through logic alone, to the shared logic of a stage or unit where it drives several parts of it, and to the block's shared logic where it drives several units. Each table adds up to the block's total, which equals synthesis's own count (FLOW-040). Logic that a unit's outputs reach without a register counts to the unit that registers it: the eviction unit's select of the encoder's input block, about 2,200 cells, counts to the encoder's input register.

.. code-block:: sh

   make synth
   python3 flow/cell_parts.py build/synth/frc.v --parts flow/parts/release_1_1.txt \
     --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*" \
     --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/fake*.lib"

The encoder by part
-------------------

Release 1.0 is commit c8f42b1, whose RTL is that of release 1.0 (d4ff3cd). Release 1.1 is the RTL freeze of commit 364c8bf, whose encoder is that of commit d885614; the parts that the eviction unit, the decoder or the packer reach count a little differently there than in the encoder's own commit.

.. list-table::
   :header-rows: 1

   * - part
     - 1.0 registers
     - 1.0 cells
     - 1.0 area (um2)
     - 1.1 registers
     - 1.1 cells
     - 1.1 area (um2)
   * - input register, with the eviction unit's select of the input block
     - 545
     - 2,747
     - 426.8
     - 545
     - 2,741
     - 427.2
   * - endpoints (channel minima)
     - 65
     - 1,818
     - 215.8
     - 65
     - 1,832
     - 218.0
   * - residuals and needs, registers and the logic that only they read
     - 129
     - 262
     - 49.0
     - 129
     - 1,173
     - 179.3
   * - residual block in the passes: five lane copies with their bounds and spans in 1.0, one copy in 1.1
     - 3,365
     - 3,473
     - 986.5
     - 512
     - 700
     - 157.5
   * - bit scoring (the lanes' sums and fits)
     - 162
     - 945
     - 141.9
     - 10
     - 717
     - 87.9
   * - error units (masks, texel errors and error registers): five lanes at every candidate width in 1.0, one unit at the cap in 1.1
     - 2,010
     - 26,047
     - 3,253.5
     - 273
     - 5,487
     - 677.1
   * - cap choice (the select of the cap's errors in 1.0)
     - 283
     - 1,203
     - 190.5
     - 4
     - 11
     - 1.9
   * - held block (residuals, needs, bases, address, row)
     - 641
     - 706
     - 189.8
     - 641
     - 1,218
     - 212.3
   * - rank, order of the errors
     - 120
     - 1,856
     - 230.0
     - 120
     - 1,924
     - 231.8
   * - rank, codes at both widths, widths and the header
     - 1,237
     - 6,763
     - 882.3
     - 1,237
     - 6,196
     - 857.9
   * - leftover allocation (``L / 4`` and ``extra``)
     - 23
     - 566
     - 75.5
     - 23
     - 783
     - 101.9
   * - control, and logic shared between stages
     - 16
     - 2,178
     - 197.5
     - 9
     - 1,140
     - 61.4
   * - encoder
     - 8,596
     - 48,564
     - 6,839.1
     - 3,568
     - 23,922
     - 3,214.3

In release 1.0 the subtractors of the residual stage fed the five lane copies, the needs and the lanes' masks, so about 1,550 of them count under the shared logic, and the residual row holds only the needs' own logic. In release 1.1 they feed the one copy and the needs, and count under the residual row. The held block gained about 510 cells, which are inverters: the flops have only an inverted output, and a register that copies another register alone needs an inverter where release 1.0's copy shared its source with the lane logic.

Three parts made release 1.0's encoder twice its function's size. The error units were 54% of it: each of the five lanes computed the error of all sixteen subblocks at its own candidate width, and the cap's lane was then selected, although the cap depends only on the needs. The lanes' copies of the residual block, each with its bounds and spans, were 3,365 registers, held so that each lane had the block beside it. The cap choice selected 272 bits of errors from the five lanes.

Release 1.1 computes each result where its use needs it (Fellfield-FRC specification, Encoder pipeline). The lanes score only the bits used at their widths and register one fit bit a width. The error stage takes the cap from those bits, and one error unit of 64 texel errors computes the error of each subblock at the cap. The residual block is held twice, once in the passes and once after them. The encoder fell from 48,564 to 23,922 cells and from 6,839 to 3,214 um2.

Timing of the passes
~~~~~~~~~~~~~~~~~~~~

The first version of the new encoder (commit f9ef595) summed, judged and selected the cap and the leftover in each pass, as the design review's E6 warned. Placed at SS in the outline of that netlist, its worst path ran from the needs to the held leftover, 24 levels at -37.7 ps, and the cap at -31.4 ps (``make timing``). Commit d885614 registers the fit bits in the pass, finds the cap and each subblock's mask from them in the error stage, and counts the leftover from ``S(cap)`` in the rank stage with one more lane. Placed in the same outline, the worst setup slack became +15.8 ps and the worst hold slack +19.5 ps, with no failing endpoint. It cost 1,350 cells (83,900 against 85,250 for the block).

The block by unit
-----------------

The block fell from 110,040 to 80,147 synthesized cells (-27%) and from 19,188.6 to 14,884.2 um2 of cell area, macros included (-22%). Registers fell from 22,648 to 16,571.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 cells
     - 1.0 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
     - change
   * - encoder
     - 48,564
     - 6,839.1
     - 23,922
     - 3,214.3
     - the error at the cap alone, the residual block held twice (above)
   * - decoder
     - 16,449
     - 2,358.4
     - 12,371
     - 1,774.2
     - codes cut out in the second stage, offsets summed in the first, code or written texel held, not both (Decoder area at release 1.1)
   * - packer
     - 11,879
     - 1,650.5
     - 11,312
     - 1,569.1
     - the payload registered once in the second stage, code shifts bounded by the 8-bit subblock (Area of the packer at release 1.1)
   * - gather and its tags
     - 13,152
     - 1,925.2
     - 13,072
     - 1,919.6
     - unchanged
   * - eviction, with the merged-block slots
     - 9,845
     - 1,610.9
     - 9,179
     - 1,597.4
     - unchanged RTL; the decoder's new outputs reach fewer of its cells
   * - read-merge and return buffer
     - 4,714
     - 2,204.8
     - 4,662
     - 2,204.2
     - unchanged
   * - block store
     - 1,342
     - 2,094.8
     - 1,346
     - 2,095.1
     - unchanged
   * - registers and APB slave
     - 1,612
     - 220.7
     - 1,601
     - 220.1
     - unchanged
   * - intake
     - 831
     - 192.2
     - 887
     - 193.9
     - unchanged
   * - top, output ports and logic shared between units
     - 1,652
     - 92.0
     - 1,795
     - 96.4
     - unchanged RTL
   * - block
     - 110,040
     - 19,188.6
     - 80,147
     - 14,884.2
     - 

The block store and the read-merge unit's area is mostly their SRAMs (3,428.7 um2 for the nine). The decoder and the packer each have a run record of their own, with every change, its reason and its count of the unit alone, and a proof at the unit's ports against release 1.0 (``make decoder-proof``, ``make packer-release-proofs``).

The lane count
--------------

The trial synthesis was run again on the frozen RTL at the three lane counts that the plan allows (``LANES=N``, the same synthesis script).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles a block
     - cells
     - registers
     - area (um2)
   * - 3
     - 3
     - 79,783
     - 16,573
     - 14,857.9
   * - 5
     - 2
     - 80,147
     - 16,571
     - 14,884.2
   * - 9
     - 1
     - 84,822
     - 18,943
     - 15,674.2

The lanes now only score bits, so the lane count moves the block by about 6%, against 40% in release 1.0 (Trial synthesis and the lane count). Three lanes take three cycles a block, against the specification's limit of 2.0. Of the counts that meet the rate, five lanes come nearest the planned size, so ``LANES`` stays 5. Nine lanes add the copies that a block every cycle needs.

What limits the count
---------------------

The frozen RTL still has 1.6 times the planned 50,000 cells. Four parts hold most of the rest, and each is set by the function and the clock:

* The encoder's rank stage (6,196 cells) holds the codes of every texel at both widths, because the leftover bits are known one stage later. Choosing the width first would need the leftover in the rank stage, a count over 120 order bits behind a 10-bit compare in one 909 ps cycle, or a third copy of the residual block.
* The gather unit (13,072 cells) holds the state, tag and texel mask of 64 ways in flops, 3,499 of them, and looks up, allocates and writes back a set of four ways for every write, with the forward from its second stage to its first (Fellfield-FRC specification, Gather).
* The decoder (12,371) and the packer (11,312) each move 64 codes of up to 8 bits to or from 140 packed bits at any offset, a shifter of that width at each end of the L2 path.
* The eviction unit (9,179) holds three merged blocks of 512 texel bits with their addresses, and the encoder's input select reads all of them.

About 17,000 ``INVx1`` cells stand beside the 16,571 registers. The flops that synthesis may use have only an inverted output, and registers keep their polarity so that sign-off's RTL check and the equivalence proofs can pair them. Synthesis without its same-polarity rule gave the same 85,250 cells on the encoder's commit, so the register policy and not that rule sets them. They were left as they are.

Not checked
-----------

The counts are of synthesis alone; placement, repair, scan and the clock tree add about 10% of cells. The division into parts follows the netlist's drive and not the RTL's text, so logic that synthesis merged across parts counts as shared.
