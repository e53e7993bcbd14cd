Design review
=============

The plan was reviewed against the requirements before design work, by reading, in three passes that each hunted one class of fault (ordinary operation, then limits, errors and mode changes, then budgets). A second reading of the plan added S1 to S3. Every finding below holds for the plan as first written, and the fix is now part of the specification. The cover column names the testbench run or flow run that shows the fault is gone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Set 5 holds partial blocks A to D. A new block E evicts A, and E's texels are written into A's row before A's merge reads it, so A is merged with E's texels.
     - serious
     - A way is invalid, open or evicting. A miss takes only an invalid way, and an evicting way keeps its row until it is read out and its tag until it is sent. The last allocation in a set starts evicting the LRU open way.
     - bench run ``test=directed``, R1 sequence with a slow L2; ``test=random``
   * - R2
     - A write in stage 1 hits way 0 on its old tag while stage 2 reallocates way 0 to another block, and the write lands in the wrong block. Writes racing the eviction read of a just-completed block were lost.
     - serious
     - When the two stages fall in one set, stage 1 takes the whole set state as stage 2 leaves it. A full block is closed and a later write opens a new copy.
     - bench run ``test=directed``, both sequences at every way position
   * - R3
     - A fifth write to a block completed one cycle earlier held the port for the whole eviction, about 13 cycles.
     - serious
     - The write opens a new copy at once. Only that copy's L2 read or encoder entry waits for the older copy to be sent.
     - bench run ``test=directed``, R3 sequence, ``ls_ready`` held high and L2 order checked
   * - R4
     - Cap 2, base 95, texel 255 coded 3 and decoded to 287, stored as 31. Model and RTL agreed, so the bit-exact check could not see it.
     - serious
     - A texel decodes to ``min(255, base + (code << shift))``, and the error at the cap is measured against that value.
     - bench run ``test=cases`` with both blocks in the test cases
   * - R5
     - Rounding at shift 0 used ``2^-1``, which a model and the RTL can compute differently.
     - minor
     - At shift 0 the code is the residual itself.
     - lossless blocks in every bench run
   * - R6
     - Initial credits sent before this block left reset were lost, and a return for a read issued before a reset could land in a row reused after it.
     - serious
     - ``l2_link_up``: credits are granted only while it is high, and reads are dropped when it falls. A return with no read pending is dropped and counted.
     - bench run ``test=core_reset``, credits 1 and 3 cycles after ``l2_link_up``, stale return injected
   * - R7
     - A core reset of 3 ns between two ``pclk`` edges cleared the core side of a raised request, and both sides then waited for each other.
     - serious
     - A core-ready flag, synchronized into ``pclk``, stays low after a core reset until the core has seen the request at rest. A request found raised as the core leaves reset is answered with an error.
     - bench run ``test=apb_reset``, core resets of 2, 5 and 50 cycles at each transfer phase
   * - R8
     - A gated set kept its stale state through a reset, and the first write after reset hit a stale way.
     - serious
     - The clock gate ORs the synchronized reset into its enable, and the specification gives a minimum ``rst_n`` width.
     - bench run ``test=core_reset``; the four-state simulation after reset with every gate idle
   * - R9
     - Read from the clock source, a north-edge output flop had 4 to -19 ps of slack against 455 ps outside, and -48 ps at the 350 ps insertion cap.
     - serious
     - Port delays count from the mean clock arrival at the registers, port registers are clocked within 30 ps of that mean, and each output has one buffer.
     - sign-off timing at SS and FF; the clock insertion and skew report
   * - R10
     - Two rows of block-store SRAMs, a channel and the return buffer above them came to 116.8 um against a 112 um core.
     - serious
     - The return buffer stands beside the array, 14 um or more east of it.
     - the floorplan check in CI and the placed picture
   * - R11
     - About 12,900 flops with full scan need 4,680 um2, which left 0.062 um2 for each other cell.
     - minor
     - Cells of about 8,500 um2 and a core set by the trial synthesis.
     - the trial synthesis record and the utilization check
   * - R12
     - Four lanes run at the rate of three and six to eight at the rate of five, so seven lanes would add idle lanes to reach a size.
     - serious
     - ``LANES`` is 3, 5 or 9, whichever comes nearest 50,000 placed cells.
     - the trial synthesis record
   * - S1
     - A partial block in a set with free ways is never evicted when traffic stops, so up to 48 blocks can stay in the block store after a dispatch.
     - serious
     - ``CONTROL.FLUSH`` makes every open way start evicting, and ``STATUS.FLUSH_DONE`` rises once they have all been sent.
     - every bench run ends with a flush and checks that every write taken reached L2
   * - S2
     - A reset synchronizer with an asynchronous clear asserts the internal reset untimed, so some flops clear a cycle before others and ``l2wr_valid`` could leave with a cleared address.
     - serious
     - Each reset synchronizer is two plain flops, so both edges of the internal reset are timed. The minimum ``rst_n`` width covers it.
     - sign-off timing of the reset tree; bench run ``test=core_reset`` in mid-traffic
   * - S3
     - Two instances that both hold partial writes to one block each write the other's old texels back, and one core's texels are lost.
     - serious
     - A block address belongs to one instance at a time and moves only after a flush. The integration notes state the rule.
     - not testable in a single-instance bench; stated in the integration notes

Open findings
-------------

These were found after the review, while building the design, and are not fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - cover
   * - F1
     - The cap depends only on the sixteen needs, so it is known before any error is computed, and only the errors at the cap are used. The cost lanes score every candidate width and discard all but one result. At ``LANES`` = 5 the encoder is about 46,000 of the block's 106,000 synthesized cells, and one error unit at the cap would do the same work in an estimated 22,000 with one block per cycle.
     - minor (area)
     - Not changed. The lane structure is the plan's, and replacing it changes the architecture, which needs a review of its own. The planned size is corrected instead.
     - the trial synthesis record
   * - F2
     - ``apb_psel`` and ``apb_penable`` reach the APB state flops through a few gates rather than a flop next to the pin, and ``apb_paddr`` and ``apb_pwdata`` are captured by an enabled register.
     - minor
     - Not changed. There is no path from an APB input to an output, and the inputs have over 2 ns of slack at 5 ns.
     - sign-off timing of the APB port

Encoder pipeline of release 1.1
-------------------------------

The encoder pipeline planned for release 1.1 (Fellfield-FRC specification, Encoder pipeline) was read against the encoded block, its encoding and decoding, the worked cases, the packer's hand-off and stalls on the L2 write channel (Fellfield-FRC interface, L2 write channel), and against release 1.0's encoder and packer. The three passes were ordinary operation, then the limits (lossless blocks, need 8 everywhere, ties, saturation and the clamp, full rate and write-channel stalls), then the budgets of rate, latency and timing. Every case was followed register by register, with block A taken in cycle 0 and block B in cycle ``P``, at ``P`` = 1, 2 and 3 (``LANES`` = 9, 5 and 3). The plan holds for the leftover order and its ties, for the saturated and clamped codes, and for write-channel stalls, because the packer counts a block from its take and no stage after the take waits. With E5 and E6 applied it also keeps one block every two cycles and the 18-cycle completing write at ``LANES`` = 5. The fixes below are not yet part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - E1
     - A's address and row are registered only by the take stage, and B's take reloads that register. The packer reads them in cycle ``6 + P``, so A is written to B's address whenever B is taken within ``5 + P`` cycles, as at the port's rate of one full block every four cycles. The bases fail in the same way at full rate. The last pass copies them in cycle ``2 + P`` from the base stage's register, which B's base stage reloaded at the end of cycle ``1 + P``, so at every ``P`` A is sent with B's bases and its errors at the cap are clamped against B's.
     - serious
     - The residual stage registers the bases, the address and the row beside the residual block and the needs, and the last pass copies them from there, as release 1.0 does. The residual row's last column should read "the residual block, the needs, the bases, the address and the row".
     - ``test=workload`` and ``test=random``, whose scoreboard checks the address and code of every block. The encoder's unit bench, ``test=throughput`` at ``LANES`` = 9, 5 and 3
   * - E2
     - B's last pass reloads the cap, ``L / 4`` and the second copies at the end of cycle ``2 + 2P``, and no stage after the error stage carries them on. At ``P`` = 2 A's extra stage reads B's ``L / 4`` in cycle 7, and the packer takes A in cycle 8 with B's cap, needs and bases. At ``P`` = 3 the packer takes A with B's header in cycle 9. At ``P`` = 1 the copies in the error and rank stages leave out ``L / 4`` and the bases, and the rank stage's copies and widths are reloaded at the end of cycle 6, before the packer reads them in cycle 7.
     - serious
     - The rank stage registers ``L / 4``, the cap, the needs, the bases, the address and the row with its own results, as release 1.0 does, and the extra stage and the packer read those. The rank row's last column should read "the order, the capped flags, the codes, the widths, ``L / 4``, the cap, the needs, the bases, the address and the row". At one pass the error stage also keeps ``L / 4`` and the bases, and the extra stage holds the widths, the cap, the needs, the bases, the address and the row once more beside the codes.
     - ``test=workload``. The encoder's unit bench, ``test=throughput`` at ``LANES`` = 9, 5 and 3
   * - E3
     - At ``P`` = 1 B is taken in cycle 1 and reloads the input register at its end, while A's residual stage reads the block in cycle 2. A's residuals are then B's texels less A's bases, because the base stage registers only the bases.
     - serious
     - At one pass the base stage registers the block with the bases, as release 1.0 does. The base row's last column should read "the bases, and at one pass the block".
     - the encoder's unit bench, ``test=throughput`` at ``LANES`` = 9
   * - E4
     - At ``LANES`` = 5 the second pass has four widths, 5 to 8, but the passes row scores "the ``LANES`` widths of the pass", which gives the fifth lane ``k`` = 9. No need exceeds 8, so ``S(9) = S(8)``, and every lossless block fits at 9 and is written with cap 9 instead of 8.
     - serious
     - The passes row should read "``S(k)`` and the fit of each width of the pass, ``LANES p`` to ``min(8, LANES p + LANES - 1)`` in pass ``p``". A lane with no width in the pass never fits.
     - ``test=encoder``, whose blocks with one subblock alone are lossless, and the nearly flat addresses of ``test=random``
   * - E5
     - The take row accepts a block "while the previous block's passes end". Read as written, B is taken in A's last pass, cycle ``2 + P``, so a block is taken every ``2 + P`` cycles (4.0 at ``LANES`` = 5 against the 2.0 allowed), and never every cycle at one pass. Release 1.0 takes B ``P`` cycles after A, so that B's passes begin in the cycle after A's end.
     - minor
     - The take row should read "acceptance, at least ``P`` cycles after the previous block's, while the packer has room".
     - ``test=workload`` (``encoder_cycles_per_block`` at most 2.0). The encoder's unit bench, ``test=throughput`` at ``LANES`` = 9, 5 and 3, at ``P`` cycles a block
   * - E6
     - Each pass sums ``S(k)`` and judges it in the same cycle. From the needs register that is about 30 gate levels. The fan-out and the compare with a width that depends on the pass take about 4, and the sum of sixteen 4-bit values about 17 (six full-adder levels and an 8-bit carry-propagate add). The fit ``S(k) <= 35``, the widest fit among the lanes and the carried one, and the select of the cap and ``L / 4`` take about 3 each. Release 1.0 registers the sum alone, about 20 levels, and that was its worst placed path at SS, 60 ps short before setup repair (Placed timing and setup repair after placement). At the 45 ps or so a level that this implies, the pass stage needs about 1.35 ns of a 909 ps cycle. It is the stage whose depth worries most.
     - serious
     - No pass both sums and judges. The first pass sums the widths 0 to ``LANES - 1`` whole and each wider width as four group sums, as release 1.0 does, and the next pass adds the groups and judges all nine widths from registers, in about 18 levels. At ``LANES`` = 5 the next pass is the last, so the cap is still registered at the end of cycle 4, and cycle 8 and the 18-cycle completing write stand. At ``LANES`` = 3 the cap is ready a pass early and waits for the last. At ``LANES`` = 9 the judgement takes cycle 4 and every later stage moves one cycle with its copies, and the completing write takes 18 cycles against release 1.0's 17. The passes row should then read "in the first pass ``S(k)`` of every width, the wider ones as group sums, and in the second the fit of every width and the widest fit", which also replaces the wording given for E4.
     - placed timing at SS (``make timing``) with positive slack on every path of the passes. ``test=latency`` at 18 cycles. The encoder's unit bench, ``test=latency`` at ``LANES`` = 9, 5 and 3, with its expected latency one cycle longer at ``LANES`` = 9
   * - E7
     - The error stage starts from the cap register, where each release 1.0 lane started from its own registered low-bit masks. The cap's four bits fan out to all 64 texel errors (about 3 buffer levels), each subblock's mask is its span shifted down by the cap (4 mux levels), and release 1.0's texel error (about 9) and four-to-two compression (about 5) follow. That is about 21 levels against about 14 in a release 1.0 lane, close to the sum path that needed setup repair.
     - minor
     - The last pass registers the cap one-hot, in one copy for each subblock (144 flops), so that each mask is a nine-way AND-OR beside its subblock and the stage comes to about 16 levels.
     - placed timing at SS (``make timing``) on the paths into the error register. ``test=encoder`` for the errors at every cap

E1 to E4 were each imitated by one-line changes to a copy of release 1.0's encoder: the bases copied from the base stage, the address taken from the input register, the extra stage reading ``L / 4`` and the packer reading the cap from the pass registers, no block copy at one pass, and a fifth lane that scores width 9. The runs in their cover column failed on each change in the simulator, at the lane counts where the change applies, and pass on release 1.0. E5 to E7 rest on reading and on counted gate levels, and the plan was not synthesized. No make target or CI job runs the encoder's unit bench, so the covers that name it need one before they can hold the new RTL.

The specification now carries the wording of E1 to E5. E6 and E7 were resolved in another way than the review proposed, which keeps the latency at every lane count: each pass sums and compares only, and registers one fit bit for each of its widths. The error stage finds the cap from these bits, and takes each subblock's mask of low bits from the fit bits and the need, so the cap is decoded beside the texel errors and not in front of them (Fellfield-FRC specification, Encoder pipeline). The covers of E6 and E7 are the placed timing in the record of the area recovery (runs, Area recovery of release 1.1) and the encoder's unit bench, which ``make unit-encoder`` runs at ``LANES`` = 3, 5 and 9.

On the RTL freeze of release 1.1 the covers ran as follows. The twelve runs of the bench pass, with ``encoder_cycles_per_block`` 2.0 and ``complete_to_l2_cycles`` 18. ``make unit-encoder`` passes all five tests at ``LANES`` = 3, 5 and 9, at 3.0, 2.0 and 1.0 cycles a block and the latencies of release 1.0. Placed at SS after the placement repair (``make timing``, with a probe of the worst path into each register), the fit bits of the passes end at +11.5 ps, the block's worst endpoint there, the error sums at +19.3 ps, the leftover at +29.4 ps and the order at +28.5 ps.

Clock gating of release 1.2
---------------------------

The plan for release 1.2 (Fellfield-FRC specification, Block store and return buffer, and Clock gating) was read against the requirements, together with the specification's sections on resets, clocks and modes, test, eviction and read-merge, the interface description, release 1.1's RTL and SRAM models, the proposed wrappers and bank gates, the changed clock-tree and tap scripts, sign-off's per-instance power of run M and the workload's activity of each SRAM port and bank. The three passes were mode changes, then resets, then limits, and each case was followed edge by edge. Every gate's enable covers the load enable of its bank, no gate enable is unknown after a core reset (each comes from flops that the reset clears), the registers without reset behind a gate load only under their own valid, and the APB answer register holds through a core reset as before, so the reset pass and the APB handshake found no fault, only the clarifications G6 and G7. Read data holds against both of its consumers, the L2 write port registers were already gated in release 1.1, and by reading the SRAM pins stay near 280 ps of insertion at SS, inside 350 ps. The figures that follow were taken from the ASAP7 Liberty of ``ICGx1`` and from sign-off's power of run M, and nothing was simulated, synthesized or placed for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - G1
     - At edge n the block store's command register launches a quad write (``wen_in``, ``waddr_in``, ``wdata_in``) to register file 2, which must hold 50 ps past the arrival of the same edge at ``wclk``. In release 1.1 the pin was driven by a ``BUFx4`` from one level above the nearest register leaf and came a few ps ahead of the registers. The plan puts the gate between that net and the ``BUFx4``, so that every SRAM pin now arrives later by the gate's own delay, 13 to 16 ps at FF and 27 to 32 ps at SS for ``ICGx1`` (RVT) at a ``BUFx4`` load. At FF the pin then comes about 10 ps behind the registers that write it, half of run G's 23.9 ps lag at the leaf level, which took 841 hold buffers on SRAM inputs against 54 in run I. Because the gates are open in shift, the same holds in both modes.
     - serious
     - Keep each SRAM pin's arrival at or ahead of release 1.1's. Either take the gate's clock from one level higher than now, or let an SLVT gate large enough for the 25 fF pin drive it without the ``BUFx4``. The plan should state the target as a figure (each SRAM pin no later than the mean arrival of the registers that drive its inputs, at FF) and bound the hold buffers on SRAM inputs by release 1.1's count.
     - sign-off hold at SS and FF in both modes. The hold report by endpoint (``flow/hold_report.tcl``) with the count on SRAM inputs against run M's. The own clock-tree check for insertion at the SRAM pins.
   * - G2
     - The plan leaves the collision rule to the register file model, but its cover does not run on the new wrappers. ``make sim-ram`` and ``make sim-ram-fails`` list neither ``frc_clock_gate`` nor an ICG model, and the unit bench leaves ``rst_n`` and ``scan_en`` unconnected. With those added and ``rst_n`` held high, the model's check still never arms, because it arms at an ``rclk`` edge with both ports idle, and a gated ``rclk`` has edges only in reads, in reset and in shift. Rows 05, 05, 2a and 3f of the collision case are then read and written at one edge with no error. In the top-level bench the check arms only because the reset opens the read gate, which the plan does not state.
     - serious
     - The unit bench's file list takes the gate wrapper and the ICG cell model, and the bench applies a reset of at least four cycles with ``scan_en`` low before its traffic. The plan should state that the model's check arms in reset, or the model should arm at the first edge of either port clock with both enables low.
     - ``make sim-ram`` and ``make sim-ram-fails`` on the release 1.2 wrappers. Bench runs ``test=core_reset`` and ``test=random``.
   * - G3
     - The plan leaves the gather stage registers free because their enables come late from stage 2's ``hit`` and ``hold``, yet it gates the skid buffer, whose enable has the same source. In cycle n the skid buffer is empty, a write sits in the port register (``arrival``), and stage 2 holds a miss in a set with no invalid way. ``push`` is then ``arrival && !write_ready``, and with stage 1 full ``write_ready`` is stage 1's advance, which waits for ``commit`` and so for ``hit`` and ``hold``. ``push`` must then cross from the gather unit to the intake and meet the gate's setup ahead of the 320 flops. A late ``push`` stores nothing, and the write taken at the port is lost. The 17 SRAM gates likewise take their enables at the net that fed the ``BUFx4``, earlier than release 1.1's enable pins by the buffer's delay, and the return buffer's ``response_live`` selects one of 64 ``pending`` bits by the captured tag. The plan gives no slack for any of them.
     - minor
     - Apply one rule. For each gated bank and SRAM gate, state the enable's slack at SS at its gate, from release 1.1's routed timing less the gate's lead and setup. Either leave the skid buffer free (0.41 mW at stake) or gate it from a registered enable. If ``write_ready`` proves early enough, the reason given for keeping the gather stages free does not hold.
     - sign-off timing at SS and FF, the clock-gating checks of the skid buffer gate and the 17 SRAM gates. A new bench case that fills a set, holds a miss in stage 2 and sends writes at full rate, so that the skid buffer fills and drains, checked by ``test=random``'s scoreboard.
   * - G4
     - The width rule's text does not follow from its own figures. At a share of one half a bank needs 5 bits (4.3), and 2 bits pay only below a share of 28.6%. The full-block queue is kept as one bank, since a gate for each entry "would save at most the array's share of its width again, less than the gates cost". One gate opens all 384 bits in 22.2% of cycles, about 110 uW of clock. Eight gates on groups of eight entries, selected by the write pointer's upper bits, would clock 14 uW in all and cost about 4 uW, which is about 0.09 mW less.
     - minor
     - Correct the sentence on 2 bits. Either gate the queue in groups by the write pointer, or keep it whole with the figure that decides it.
     - the computed saving in runs (Power recovery of release 1.2) redone with the corrected banks. Sign-off power at TT on the workload.
   * - G5
     - The plan gives no expected saving, and the computed 45.25 mW (runs, Power recovery of release 1.2) takes 39.4 mW from the 17 SRAM pins. Both macros' Liberty views are typical-only and charge 1.345 pJ at every clock edge whether or not ``ren_in``, ``wen_in`` or ``ce_in`` is set, so the saving is that of the views' idle edges, and a real macro spends far less on an edge without an access. The 27.0 mW that the sign-off configuration adds for the macros stays in both figures. Neither document marks the SRAM part as an estimate, as the requirements ask.
     - minor
     - State release 1.2's expected power in two parts: about 5.9 mW from the standard-cell banks, and 39.4 mW from the SRAM pins as an estimate that rests on the macros' typical-only views. The measure is sign-off's power of release 1.2's layout on the same workload.
     - sign-off power at TT on the workload of release 1.2's layout, by part against run M's (``flow/power_parts.py``).
   * - G6
     - The plan says the SRAM ports are clocked in scan shift but not what the SRAMs then do. With ``scan_en`` high all 17 gates are open, and at each shift edge a register file is written at ``waddr_in`` whenever the shifting command register gives it ``wen_in``, and the return buffer likewise. Their contents are lost in test, and the hold of their inputs is checked in shift mode too (G1).
     - minor
     - State that the SRAMs are written at random rows in shift and capture, that nothing reads them after a core reset, and that a core reset must follow test before operation. The plan may instead hold the SRAM access enables low while ``scan_en`` is high.
     - ``make check-scan``. Sign-off hold in shift mode at FF. Bench run ``test=core_reset``.
   * - G7
     - Every gate ORs the reset into its enable, so that while ``rst_n`` is held low with ``clk`` running, all 36 new gates are open at every edge. By sign-off's figures the 17 SRAM pins alone then take 50.3 mW, nearly the whole block's expected power in operation after release 1.2, and they serve no flop. The plan states neither this nor why the SRAM gates take the reset, apart from arming the model (G2).
     - minor
     - State the clock cost of a held reset. Alternatively the SRAM gates may leave the reset out of their enables, once the model arms some other way.
     - the four-state simulation ``make check-xprop``. Sign-off power with an activity that holds the reset.
   * - G8
     - The clock-tree limits are ambiguous. The skew "as in release 1.1 (30.3 ps)" is sign-off's figure at SS, while the floorplan gives 29 ps from the own clock-tree check, and the plan does not say whether 30.3 ps is a ceiling. It gives no insertion target for the SRAM pins behind their gates (226 to 248 ps in release 1.1, about 280 ps now by reading), and no total of gates (33, 17 and 19 make 69).
     - minor
     - Give each figure once, with the check that measures it: skew at the registers at most 30.3 ps at SS by sign-off, port registers within 30 ps of the mean, insertion at most 350 ps at SS at the registers and at the SRAM pins, and 69 gates.
     - the own clock-tree check and sign-off's clock checks at SS.

The specification now carries the fixes of G1 and G4 to G8 (Block store and return buffer, and Clock gating): each SRAM gate takes its clock two levels above the nearest register leaf, the width rule's figures are corrected and the queue's grouping is left open with its figure, the expected saving is given with the SRAMs' part marked as resting on their views, and the scan, reset and clock-tree figures are stated. G2 is answered by the SRAM unit bench on the new wrappers, and G3 by the enable slacks at every gate. The covers' results on the final layout are in runs (Power recovery of release 1.2).
