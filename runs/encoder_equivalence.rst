Encoder of release 1.1 against release 1.0
==========================================

Release 1.1 rewrites the encoder so that its cost lanes score only the bits used, S(k), and one error unit computes the error of each subblock once the cap is known (Fellfield-FRC specification, Encoder pipeline). Release 1.0's lanes computed the error at every candidate width and kept only the cap's. The rewrite is meant to leave every port of the encoder unchanged in every cycle. Release 1.0's encoder and cost lane are kept at commit c8f42b1 in ``checks/encoder_equiv/frc_encoder_r10.sv``, with their modules renamed ``frc_encoder_r10`` and ``frc_cost_lane_r10`` so that both releases elaborate together.

The miter ``checks/encoder_equiv/encoder_equiv_miter.sv`` drives both encoders from the same inputs at the same ``LANES``. ``rst_n`` is low in the first cycle and free after it, so a reset of any length may come in any cycle, and ``scan_en`` is held at 0. Each flop of both copies powers up at any value. The clock gates are replaced by enables on the flops that they clock, as in the mutant proofs (Verification, Mutant proofs), and the encoders' own assertions are left out.

.. list-table::
   :header-rows: 1

   * - port
     - compared
   * - ``in_ready``, ``take``, ``enc_valid``
     - in every cycle after the first
   * - ``enc_addr``, ``enc_row``, ``enc_base``, ``enc_need``, ``enc_cap``, ``enc_extra``, ``enc_width``, ``enc_codes``, ``enc_codes_wide``
     - in every cycle in which ``enc_valid`` is high, because the packer reads them only then

Results
-------

The final encoder registers fit bits in its passes (commit d885614) and reads them from a table of sixteen widths (commit 5e189a0), with the same ports. ``make encoder-equiv`` on the final RTL (commit 1374620, the encoder of 5e189a0), three proofs side by side on one thread each beside a whole sign-off run, printed::

   LANES=3: PROVED (control by pdr, data by the window, 1844 s)
   LANES=5: PROVED (control by pdr, data by the window, 2402 s)
   LANES=9: PROVED (control by pdr, data by the window, 2518 s)

The bad input was brought to the final error unit (``.fit_widths`` shifted up one width, so that its errors are taken one bit above the cap), and ``make encoder-equiv-fails`` refuted it: ``LANES=5: REFUTED (enc_extra differ in cycle 9, ..., 243 s)``. The tables below are of the first version of the new encoder (commit f9ef595), on which the split was developed.


``make encoder-equiv`` runs one proof for each ``LANES`` value, side by side on one thread each, and fails unless all three print PROVED. On commit 83651c0 it passed in 2,781 s::

   LANES=3: PROVED (control by pdr, data by the window, 1447 s)
   LANES=5: PROVED (control by pdr, data by the window, 1480 s)
   LANES=9: PROVED (control by pdr, data by the window, 2781 s)

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - outcome
     - control part
     - data window (cycles)
     - total
   * - 3
     - PROVED
     - 3 s
     - 1,394 s (10)
     - 1,447 s
   * - 5
     - PROVED
     - 4 s
     - 1,411 s (9)
     - 1,480 s
   * - 9
     - PROVED
     - 5 s
     - 2,684 s (8)
     - 2,781 s

The first runs gave each part 30 minutes (``python3 checks/encoder_equiv/prove.py --lanes N --out build/encN --seconds 1800`` on the files of commit 5009669, three side by side). They proved ``LANES`` = 3 and 5 in 1,244 s and 1,305 s, and the window at ``LANES`` = 9 ran out of time. With 60 minutes it was proved in 2,489 s, so ``make encoder-equiv`` gives each part 60 minutes.

How the proof is split
----------------------

No tool proved the miter as a whole within 30 minutes (Attempts). The proof is therefore split in two parts, each proved on the same miter with a different ``PART`` parameter.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - what is proved
     - engine
   * - ``control``
     - any state, reset in the first cycle, inputs free
     - in every cycle after the first, ``in_ready``, ``take`` and ``enc_valid`` agree, and when ``enc_valid`` is high, then ``LATENCY`` cycles before (6 + P, with P passes) ``in_valid`` and ``pack_room`` were high with ``gap`` at zero in both copies, and ``rst_n`` stayed high from that cycle to the one before
     - SBY with ABC's pdr
   * - ``window``
     - any state of both copies with ``gap`` at zero
     - with ``in_valid`` and ``pack_room`` high in cycle 0, ``rst_n`` high in cycles 0 to ``LATENCY`` - 1 and all other inputs free, the data ports agree in cycle ``LATENCY`` whenever ``enc_valid`` is high in it
     - the ``LATENCY`` + 1 cycles unrolled from any start into one combinational miter (ABC ``frames``), simplified by ``dc2`` and proved by SAT sweeping (``iprove``)

The parts join as follows. In any run and in any cycle c in which ``enc_valid`` is high, the control part gives the conditions of a window that starts in cycle c - ``LATENCY``: ``gap`` at zero in both copies, the block offered and accepted, and no reset until cycle c. The window part holds from every state with ``gap`` at zero, the states that a run reaches among them, and for every other input, so the data ports agree in cycle c. The control part also shows that ``enc_valid`` stays low up to cycle ``LATENCY``, because the reset in cycle 0 comes before any window. The two parts together cover every cycle of every run from reset.

In the window the block's own stages load their registers at known cycles, so after unrolling every gate enable on the block's path is a constant, and the front of the pipeline, which the two releases share, becomes the same logic in both copies, which structural hashing merges. What is left is the lanes' choice of the cap and their errors at each width in release 1.0 against the error unit at the cap in release 1.1. The unrolled miter at ``LANES`` = 5 has 183,285 AND nodes, and 107,969 after ``dc2``. Blocks before and after the window's block are free, so their loads of the shared registers are covered too.

Attempts
--------

Each attempt was at ``LANES`` = 5, with the budget given, and all but the last on the whole miter.

.. list-table::
   :header-rows: 1

   * - tool and set-up
     - budget
     - result
   * - the equivalence checker, release 1.0's reference against a netlist of release 1.1, reset mode (``make encoder-equiv-checker``, Tools, Encoder against release 1.0)
     - 30 min
     - no answer, 6,635 registers without a partner
   * - ABC signal correspondence with every flop starting at 0, then pdr (the mutant proofs' ``scorr`` engine)
     - stopped at 15 min
     - 12,134 latches reduced to 6,779, pdr still in frame 5 with 13,053 clauses
   * - ABC k-induction (``ind -F 10``) on a version of the miter that also asserted the control state of both copies equal, from any start
     - 30 min
     - no answer
   * - ABC k-induction (``ind -F 10``) on the miter reduced by that signal correspondence
     - 30 min
     - no answer
   * - SBY k-induction (smtbmc with Yices, depth 10), from any start
     - 30 min
     - no answer, the base case through cycle 8 and the induction step at depth 2
   * - SBY bounded check from reset (ABC ``bmc3``, depth 40)
     - 30 min
     - no answer, cycles 0 to 8 passed and cycle 9, the first in which a block can leave, unfinished
   * - an earlier window, which started from the control state of both copies assumed equal, as a bounded check of 9 cycles (ABC ``bmc3``, and smtbmc with Yices)
     - 30 min each
     - no answer, both in the last cycle

The bounded check from reset did not reach its 40 cycles. From cycle 9 on, each cycle can hold a block whose comparison is as large as the whole window, and there the gate enables are not constants. Those cycles are covered by the two parts above.

Bad input
---------

``tests/cases/encoder_cap_error_above_cap.patch`` makes release 1.1's error unit work one bit above the cap. ``make encoder-equiv-fails`` applies it to a copy of the RTL at ``LANES`` = 5 and must print REFUTED. The control part still proves and the window fails in 6 s. A window may start from a state that no run reaches, so the same block is then taken in the first cycle after a reset (``PART`` = ``first``), which any run can do, and that miter's counterexample is replayed on the miter as read. On commit 83651c0 the target passed in 259 s::

   LANES=5: REFUTED (enc_extra differ in cycle 9, waves in /var/cache/frc-encproof/encoder_equiv_fails/bad/first/cex.vcd, 258 s)

In the trace the block is taken in cycle 1 with cap 2, all sixteen subblocks capped and 3 spare bits. Release 1.0 gives ``enc_extra`` = 0x0811 in cycle 9, and the bad encoder 0x2018, because it ranks the subblocks by their error one bit above the cap. The waves show the encoders' own ``rst_n``, ``in_valid`` and ``pack_room`` (``u_old.rst_n`` and so on), which the miter holds in the window, and not its inputs of the same names.

Unproved
--------

* ``scan_en`` = 1 and scan shifting are not covered.
* The clock gate is taken as an enable on its flops, so glitches and the timing of the latch are not checked.
* The data ports are not compared while ``enc_valid`` is low.
* The encoders' own assertions, such as the check in both releases that ``rank_valid`` and ``extra_valid`` are never high together when there is more than one pass, are not proved here.
* Where the RTL is read with an x (Yosys leaves one in the pick of the widest fit in both releases), the x becomes a value that may change in every cycle, which covers every choice of it.
* The proof is of the RTL of both releases, not of a netlist.
