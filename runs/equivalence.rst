Equivalence of the placed netlist in two proofs
===============================================

The first equivalence job proved the placed netlist (3_place, 106,548 cells before placement) against the RTL directly, with the scan outputs removed, ``scan_en`` held at 0 and both clocks listed. It ran 19 minutes on 8 threads and ended with no answer, because no relation between the registers was found.

The reference had values that the RTL leaves open. The findings for it listed ``u_packer.enc_width`` as undriven, an input left open in ``frc.sv``, and reads past the end of the three-entry ``slot_row``, ``slot_addr`` and ``slot_texels`` arrays in ``frc_evict.sv``. Without the reset the checker also could not pair the registers.

The check now runs as two proofs that chain. The RTL is proved against the synthesized netlist with the resets named (``rst_n`` and ``presetn`` held low for six cycles) and with synthesis's stages as hints. The synthesized netlist is then proved against the placed one register by register, with ``scan_en`` held at 0. At first an open value of the RTL was allowed to take any value in the first proof.

.. list-table::
   :header-rows: 1

   * - job
     - result
     - time
   * - RTL against placed netlist, one proof
     - no answer
     - 19 min
   * - RTL against synthesized netlist, an x must be matched
     - no answer within 15 min
     - 15 min
   * - RTL against synthesized netlist, an x may take any value
     - equivalent
     - 55 s
   * - synthesized against placed netlist, paired registers
     - equivalent
     - 10 s

Unknowns of the RTL
-------------------

The sources of unknown values were listed from the findings of the proof's reference step (``ref.findings``) on the RTL of commit 568e688, from a search of ``rtl/`` for x and z literals, ``unique`` and ``priority``, from a lint of the RTL for undriven and partly driven signals, and from the RTL's registers without a reset. The findings were checked again on the changed RTL of commit a26d0d2.

.. list-table::
   :header-rows: 1

   * - source
     - 568e688
     - a26d0d2
   * - x constants in the reference
     - 7
     - 4
   * - array reads that can pass the end (``frc_evict.sv``)
     - 3
     - 0
   * - undriven or partly driven nets
     - 0
     - 0
   * - x or z literals, x defaults of case statements in ``rtl/``
     - 0
     - 0

The undriven ``enc_width`` of the first job is no longer found, because the encoder drives it from ``staged_width`` (``frc_encoder.sv`` lines 601 and 616). Both case statements (``frc_apb.sv`` line 81, ``frc_regs.sv`` line 238) have defined defaults.

Removed
~~~~~~~

The head of the three merged-block slots was read at the 2-bit pointer ``slot_read`` (``frc_evict.sv`` lines 225 to 227 at 568e688), so the pointer's fourth code read past the end of ``slot_texels``, ``slot_addr`` and ``slot_row``. The pointer wraps after the third slot and never takes that code, so its value is not needed by the function. Commit a26d0d2 reads the head by two selects on the pointer's bits (lines 229 to 231), and the fourth code reads the last slot like the third. Nothing changes at the ports. Synthesis of the two commits, with 4 threads:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
   * - 568e688
     - 109,433
     - 22,648
     - 19,182.2
   * - a26d0d2
     - 110,040
     - 22,648
     - 19,188.6

Three other ways of writing the same selects (a loop on ``slot_read == i``, one on ``slot_read >= i``, and an index by ``slot_read[0]``) synthesized to between 19,182 and 19,269 um2, so the difference is within the spread of synthesis. The index by ``slot_read[0]`` also left a range check with an x arm in the reference, and was not kept.

Left, with the reason each is free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four x constants left in the reference are not in the RTL. Each is the value of an if and else-if chain when neither branch is taken, and the reference holds the register in exactly that case, so no register takes it. The strict proof below confirms this.

.. list-table::
   :header-rows: 1

   * - register
     - place
     - branches
   * - ``set_state``
     - ``frc_gather.sv`` lines 313 to 325
     - ``s1_advance``, held write
   * - ``gap``
     - ``frc_encoder.sv`` lines 90 to 97
     - ``take``, ``gap != 0``
   * - ``apb_req``
     - ``frc_apb.sv`` lines 81 to 104
     - ``IDLE`` and ``REQUEST`` arms
   * - ``command_valid``
     - ``frc_evict.sv`` lines 157 to 161
     - ``dispatch``, ``full_grant``

Registers without a reset stay, because they are data and a reset on them would cost area, or because they make the reset. Each is written before its value is used, and is used only behind a valid bit or a count that has a reset. Note that their clock gates open during a reset, so gated registers still hold unknown values after it.

.. list-table::
   :header-rows: 1

   * - registers
     - place
     - why the unknown is never used
   * - reset synchronizers, core and APB
     - ``frc_reset_sync.sv`` lines 10 to 13
     - They make the reset, so they cannot take it. A reset input held low for two cycles of their clock defines both flops.
   * - port flops and skid buffer
     - ``frc_intake.sv`` lines 54 to 59 and 95 to 102
     - Read only with ``port_valid`` and ``ls_ready`` (``taken``, line 66) or a buffer count other than 0 (lines 70 to 73).
   * - stage 1 and stage 2 of the gather, completion and victim rows
     - ``frc_gather.sv`` lines 238 to 247, 312 to 326, 382 to 385
     - Used only with ``s1_valid``, ``s2_valid`` (``hold``, ``commit``, the set's ``select``), ``complete_valid`` or ``victim_valid``.
   * - tags and texel masks, 2,432 flops
     - ``frc_gather_set.sv`` lines 78 to 87
     - Read only for a way whose state is open or evicting (``hit_way``, line 258 of ``frc_gather.sv``), and looked up only for rows in use (lines 395 to 398).
   * - block-store write command and read register
     - ``frc_block_store.sv`` lines 33 to 38 and 57 to 61
     - The command reaches the SRAM pins in every cycle, but a write is enabled only by ``command_valid`` (line 49). The read register loads only after a read (``read_done``).
   * - SRAM contents and read data
     - block store, return buffer
     - Block-store texels whose mask bit is clear are replaced in the decoder (``frc_decoder.sv`` lines 150 to 153), and a full block has all sixteen written. A return-buffer row is read only after its L2 return wrote it (``returned``, ``frc_readmerge.sv`` lines 174 and 186). The proofs compare the macros at their pins, so their contents are not an unknown of the proofs.
   * - eviction queue, read command, full-block and merged-block slots
     - ``frc_evict.sv`` lines 136 to 140, 171 to 177, 214 to 224, 257 to 263
     - Read only behind ``queue_count`` (line 106), ``command_valid``, ``out_full`` or ``spare_count`` (lines 183 to 186) and ``slot_count`` (lines 233 to 236).
   * - read-merge return, request, merge and decode registers
     - ``frc_readmerge.sv`` lines 104 to 107, 147 to 151, 213 to 228
     - ``response_tag`` selects a ``pending`` bit only with ``response_valid`` and ``link_seen`` (lines 109 and 110). The return buffer's row (line 234) counts only with its enable.
   * - decoder stages
     - ``frc_decoder.sv`` lines 64 to 74, 125 to 134, 168 to 172
     - Used only behind ``stage_valid``.
   * - encoder stages and cost lanes
     - ``frc_encoder.sv`` lines 114 to 118, 153 to 157, 212 to 217, 303 to 337, 400 to 405, 428 to 434, 533 to 545, 581 and 582; ``frc_cost_lane.sv`` lines 77 to 122
     - Used only behind ``take_valid``, ``base_valid``, ``scoring``, ``choose_valid``, ``rank_valid`` and ``extra_valid``. The fit test (line 376) reads the bits used, written by the same block's first pass, only with ``choose_valid``. Lane 0 of the first pass (width 0) always fits, so the best-width registers are written for every block before they are read.
   * - packer stages, output queue and write channel
     - ``frc_packer.sv`` lines 82 to 92, 128 to 135, 211 to 215, 260 to 264
     - ``l2wr_data`` and ``l2wr_addr`` are ports and hold an unknown value from reset to the first send, while ``l2wr_valid`` is low. ``sent_row`` is used only with ``sent_valid``.
   * - APB held request, register command and answer
     - ``frc_apb.sv`` lines 120 to 126; ``frc_regs.sv`` lines 91 to 97 and 123 to 128
     - The core takes the request only at ``start``, and the APB side takes the answer only with the acknowledge that follows the cycle that wrote it (``frc_apb.sv`` lines 93 to 97).

Proofs
------

The RTL of commit a26d0d2 was synthesized (``make synth TOOL_THREADS=4``) and placed (``make place FLOW_ARGS='NUM_CORES=4' TOOL_THREADS=4``, 123,256 instances after repair, final overflow 0.099). ``make timing`` on the placed design gives WNS +9.8 ps, TNS 0 and hold +20.5 ps at SS on ideal clocks. Both proofs then ran with 4 threads.

.. list-table::
   :header-rows: 1

   * - proof
     - command
     - result
     - time
   * - RTL against synthesized netlist, an x must be matched
     - ``make equiv TOOL_THREADS=4``
     - equivalent
     - 30 s
   * - synthesized against placed netlist, paired registers
     - the same
     - equivalent
     - 4 s
   * - RTL against synthesized netlist, an x may take any value
     - ``make equiv TOOL_THREADS=4 EQUIV_RTL_X=any``
     - equivalent
     - 31 s
   * - bad input, APB read data x between reads
     - ``make equiv-fails TOOL_THREADS=4``
     - no answer at the 15-minute budget, with the ``apb_prdata`` bits undecided, so the check fails as it should
     - 15 min

The strict proof, in which an x of the RTL must be matched, now passes, and ``make equiv`` runs it. The loose one is kept behind ``EQUIV_RTL_X=any`` for comparison. The bad input ends without a counterexample, so it shows only that the strict proof does not pass such an RTL. It runs outside CI for its time.

The bench on the same RTL (``signoff run signoff/frc.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci``) passed its twelve runs, with 964 of 964 lines and 347 of 347 branches covered, and ended SIGNOFF PARTIAL as a run of some checks does. A first run of that command, on an earlier form of the same change (the loop on ``slot_read == i``), passed the bench, but its coverage build was killed when the shared machine ran out of memory. The four-state reset simulation (``make check-xprop``) passed with 0 unknown in 856 samples and 0 of 19 written blocks with unknown data. Mutants were not run on this RTL.

Not proved: the first proof lets the RTL's registers without a reset start in whatever state serves, so it shows that the netlist acts as the RTL from some start, not that those registers are never seen. That rests on the reasons in the table above, on the bench, and on the four-state reset simulation. Glitches on clocks and resets are not looked for (two clocks), the scan paths are not compared, since ``scan_en`` is held at 0, and the SRAM contents are not modelled.
