Decoder area at release 1.1
===========================

The decoder turns the old compressed line of a partial block into its 512-bit block and merges the written texels over it, in three cycles from ``in_valid`` to ``out_valid`` (Fellfield-FRC specification, Decoding). At release 1.0 it synthesized alone to 15,952 cells, 2,994 of them flops. Release 1.1 keeps its ports, its function and its cycle timing in 12,581 cells, 2,077 of them flops. The first RTL's decoder counted 16,850 cells within the block (Trial synthesis and the lane count).

Counts are from synthesis of the unit alone with the project's libraries and settings (slow corner, all three thresholds, the don't-use list, registers kept under their own names and polarity), under a 909 ps clock on ``clk`` with the functional constraints' uncertainty, derates, driving cell and load and with ``scan_en`` held at 0. The unit's script and constraints stand outside the repository. The whole block is counted by ``make synth``.

Cause
-----

Release 1.0 cut each subblock's 32-bit window out of the payload in its second stage, and stored for the third stage the sixteen windows, a 5-bit rotate amount for each of the 64 codes and an 8-bit band for each subblock. The third stage rotated each window by each amount, masked the band, added the base, clamped and merged. The amounts and bands (448 flops) are functions of the widths and shifts, which the first stage already held in 128 flops. The offsets of the windows were summed in the second stage from stored pair widths, so the window shifts there started up to 570 ps into the cycle, and the pair width of subblocks 14 and 15 was stored and never read. The written texels (512 flops) travelled beside the codes through the second stage, although the merge reads exactly one of the two for each texel channel.

Changes
-------

Each change was synthesized on top of the ones before it.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - cells
     - flops
     - area (um2)
   * - release 1.0 (c8f42b1)
     -
     - 15,952
     - 2,994
     - 2,279.2
   * - offsets summed in the first stage and stored, in place of the pair widths
     - the first stage had slack, and the second no longer sums, which makes room for the next change
     - 15,847
     - 3,071
     - 2,272.7
   * - codes lifted in the second stage and stored, in place of the windows, amounts and bands
     - the amounts and bands are recomputed from the stored widths and shifts, 448 flops fewer
     - 14,637
     - 2,623
     - 2,079.3
   * - each code cut from its window by a shift and a mask, with the width held to its nine values
     - a width never exceeds 8, so each select has nine cases where the rotate had 32
     - 13,512
     - 2,623
     - 1,909.8
   * - offsets stored at the width that they can reach, shifts in three bits
     - an offset of subblock ``s`` is at most ``8s``, and a shift of 8 comes only with width 0, which leaves no code bit
     - 12,903
     - 2,589
     - 1,834.7
   * - a written texel takes the place of its code in the second stage
     - the merge reads one of the two, so the 512 flops of written texels in that stage go
     - 12,581
     - 2,077
     - 1,725.2

The flop counts are those that synthesis kept. Release 1.0 writes 2,999, of which it drops the 5 of the unread pair width.

Three variants were measured and not kept. Removing the pair widths alone, with the offsets still summed in the second stage, gave 16,776 cells, because that stage became longer. The add and clamp moved into the second stage as well gave 13,278 cells, as that stage then needed larger cells to meet the clock. One band for each subblock shared by its four codes gave 12,652.

Registers by stage
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
   * - line, after cycle 0
     - payload 140, base 32, widths 64, shifts 64, pair widths 40, texels 512, mask 16, address and row 32: 900
     - payload 140, base 32, widths 64, shifts 48, offsets 94, texels 512, mask 16, address and row 32: 938
   * - code, after cycle 1
     - windows 512, amounts 320, bands 128, base 32, texels 512, mask 16, address and row 32: 1,552
     - codes or written texels 512, base 32, mask 16, address and row 32: 592
   * - out, after cycle 2
     - texels 512, address and row 32: 544
     - unchanged: 544
   * - valid
     - 3
     - 3

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - decoder alone: cells, flops, area
     - 15,952, 2,994, 2,279.2 um2
     - 12,581 (-21.1%), 2,077, 1,725.2 um2
   * - decoder alone: slack of the 909 ps clock on the layout estimate
     - 0 ps
     - 4 ps
   * - whole block (``make synth``): cells, flops, area
     - 110,040, 22,648, 19,188.6 um2
     - 106,186 (-3,854), 21,731, 18,627.3 um2
   * - whole block: slack on the layout estimate
     - 3 ps
     - 0 ps, on the packer's ``l2wr_valid`` port path in both

In the block the decoder keeps the same 2,077 flops. Alone, its longest path now runs from a stored offset through the window and the code select into the code stage, where release 1.0's ran from a stored amount through the rotate and the adder into the output stage.

Equivalence with release 1.0
----------------------------

``make decoder-proof`` proves the new decoder equal at its ports to release 1.0's, in every cycle and for every input sequence. ``checks/decoder/prove.py`` takes release 1.0's decoder, package and clock gate from commit c8f42b1 at run time, renamed ``*_r10``, so no reference copy is committed. The miter ``checks/decoder/decoder_miter.sv`` compares ``out_valid``, ``out_texels``, ``out_addr`` and ``out_row``. Each clock gate is taken as the enable of its flops, as in the mutant proofs. Both units start from zeros, and because a reset opens every clock gate, three edges of it bring either unit from any power-up to a state that the same inputs give from zeros. The proof therefore covers any power-up followed by the four reset cycles that the specification asks for.

The pipelines differ in what each stage holds, so the miter carries lemmas that relate them, which are proved along with the ports: equal line registers, stored widths within their reach, a running sum of the widths that both units' offsets equal, and each code of release 1.0 formed where and when the new unit forms and holds it. Signal correspondence from zeros then proves the port comparisons and all lemmas but one, and pdr proves that one on the reduced model. Each command runs on one thread. Only PROVED exits 0, and REFUTED is given only when a port comparison fails.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make decoder-proof``
     - PROVED (235 of 236 assertions by signal correspondence from zeros, 1 by pdr, 389 s)
   * - ``make decoder-proof-fails`` (``tests/cases/decoder_clamp_bit.patch``, the clamp gives 254 for 255)
     - REFUTED (ports_texels differs in cycle 3; 2 of 236 assertions fail, 263 s), so the target passes

A random simulation of the miter over 20,000 cycles, with the clock gate cell's own model in place of the enables and a reset now and then, held every assertion and failed on the one-bit variant. Its testbench was not kept.

A lemma-free proof did not finish. Bounded search without lemmas stayed at the first compared cycle for 30 minutes, and the equivalence checker, given release 1.0's reference against the new netlist, ended after 14 minutes with no relation found between the two units' registers (Tools, Decoder area). Neither is a result.

Testbenches
-----------

The unit testbench ``tests/unit/frc_decoder_tb.sv`` passes its three runs (``test=random``, ``back_to_back`` and ``reset``, 5,000 merges each) and two more seeds of the random run, in the four-state simulator. Its cases compare the first twelve merges with ``tests/cases/l2_decoded.hex``. The locked top-level testbench passes under ``signoff run signoff/frc.toml --only design,bench -j 3``: design 14 of 14 and bench 16 of 16, with 2.0 encoder cycles a block and 18 cycles from a completing write to ``l2wr_valid``, as at release 1.0.

The four-state reset simulation (``make check-xprop``) passes with 0 unknown in 856 samples and every clock gate bound.

The decoder fault of sign-off, ``tests/faults/decoder_clamp.patch``, is rewritten for the new code stage. The unit testbench fails on it with 1,736 errors.

Not checked
-----------

Sign-off's coverage, mutant, gate simulation and fault checks were not run on the new RTL. Nothing was placed or routed, so the decoder's timing is synthesis's estimate alone, with 4 ps to spare. The equivalence of a placed netlist with the RTL (``make equiv``) was not run.
