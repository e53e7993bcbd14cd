Clock structure and hold at their causes
========================================

Whole run G (commit 12801da) signed off with the placed trunk of sixteen taps. Against whole run C, which had the tree builder's own tree on the same RTL and placement, it had 52 ps of skew at the registers against 32 ps and 12.9 mW of clock power against 6.5 mW, for 292 ps of insertion against 311 ps and 5,188 hold buffers against 6,965. The closure bar for the clock structure is skew and clock power no worse than the tree builder's own tree, at most 350 ps of insertion at SS, and port registers within 30 ps of the mean arrival. The bar for hold is at least +10 ps at FF in both modes, with fewer hold buffers than run G.

Causes in run G
---------------

Clock power, from sign-off's power report of run G by instance:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - tree buffers
     - 2,206
     - 11.21
   * - clock gates and their copies
     - 303
     - 0.93
   * - trunk and taps
     - 22
     - 0.47
   * - SRAM clock buffers
     - 17
     - 0.27

Of the 2,206 tree buffers, 1,579 sit behind the 303 gates and drive 16,457 registers, about ten registers a buffer, where the tree builder's own tree drives about 23 a buffer. Each gate copy gets a tree of its own, with its own root and levels, and the tree builder sized most of them as ``BUFx12f`` and ``BUFx16f``. Its own tree used ``BUFx8`` and ``BUFx12`` and 48 gates of mostly ``ICGx2``.

Skew: the sixteen taps' registers reached their mean arrivals between 249 and 281 ps at SS (sign-off's parasitics), because the ``BUFx4`` delay buffers that even out the taps came in steps of 22 ps. Within a tap the registers spread over 7 to 23 ps.

Hold buffers, by the kind of endpoint that each buffer drives (``flow/hold_report.tcl`` on run G's database with sign-off's FF parasitics):

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
     - mean skew of the worst path (ps)
   * - scan shift (SI)
     - 3,393
     - 2.8
   * - SRAM inputs
     - 841
     - 23.9
   * - registers fed from input ports
     - 697
     - n/a
   * - registers across taps
     - 175
     - 12.8
   * - registers within one tap
     - 82
     - 8.1

The SRAM clock pins were clocked 30 to 40 ps after the registers that write them, so every SRAM input needed its 50 ps of hold and that skew in buffers. Scan chains were stitched by location before the tree existed: with run G's trunk 7,279 of 22,379 shift paths began and ended on one leaf (counted again in run J below), and the rest carried the variation of two branches. The flow repaired hold to 16 ps on estimated wires, which routing moved by several ps either way, so many paths were buffered that met hold with room once routed.

Fixes
-----

* SRAM clock pins hang one level above the leaf next to them, or on the tap with the trunk, so that an SRAM is clocked ahead of its writers (``flow/cts_post.tcl``).
* Once the tree stands, each scan chain keeps its flops, ends and synchronizer pairs, and its inner flops are ordered leaf by leaf (``flow/scan_restitch.tcl``). With the tree builder's own tree 20,016 of 22,379 shift paths then lie within one leaf, against 8,515 as stitched, and on the trial database the chains' SI wiring fell from 58,034 to 51,508 um.
* Hold is repaired to 4 ps on estimated wires, and to 11 ps on the routed and extracted design in the routed stage (``flow/eco.tcl``), which reroutes what it changes.

Attempts at the trunk
---------------------

Each attempt was judged with ``make trial-trunk``'s steps on the same placed database (clock wires estimated on M5, no timing repair): the own clock-tree check, hold misses at FF before repair, and the clock group of the router's power report at TT with default activity, which reads about twice sign-off's figure but ranks the trees alike. The attempt's settings are the variables that ``flow/clock_trunk.tcl`` reads.

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - clock buffers
     - insertion (ps)
     - skew (ps)
     - hold misses
     - clock power, trial (mW)
   * - tree builder's own
     - 48
     - 970
     - 288
     - 22
     - 675
     - 14.8
   * - run G's trunk as built
     - 303
     - 2,259
     - 280
     - 32
     - 558
     - 28.3
   * - 1: taps evened out on the middle of their range, in steps of ``BUFx4`` and ``BUFx2``, SRAMs on the taps
     - 303
     - 2,259
     - 261
     - 33
     - 504
     - 28.3
   * - 1 with leaf clusters of up to 64 sinks over 80 um
     - 303
     - 2,170
     - 273
     - 32
     - 464
     - 27.7
   * - 2: gates copied by quadrant where it holds 16 registers or more (``FRC_GATE_STEP=2``, ``FRC_GATE_SHARE=16``)
     - 113
     - 1,906
     - 293
     - 38
     - 816
     - 24.3
   * - 3: four taps at the quadrants, copies by quadrant (``FRC_TAP_GRID=2``)
     - 112
     - 1,687
     - 294
     - 35
     - 607
     - 23.0
   * - four taps, no copies, one call of the tree builder (``FRC_ONE_CALL=1``)
     - 48
     - 1,418
     - 438
     - 234
     - 6,191
     - 18.4
   * - tree builder's own, SRAMs one level above their leaf
     - 48
     - 970
     - 274
     - 28
     - 783
     - 14.8

The router's own command that evens out standing trees changed no cell of attempt 2's trunk. Fewer copies cut power by less than a fifth, because every copy and tap still has a tree of its own, and made skew worse, because larger gated trees are deeper than their taps' ungated branches. With no copies, gates whose registers span the die made their quadrants 230 ps late. No attempt came near the tree builder's own power, and none beat its skew.

Both trees through the routed stage
-----------------------------------

Run I is commit ae7e2be with the tree builder's own tree, run J the same commit with the trunk of attempt 1 (``FRC_CLOCK_TRUNK=1``). Both went through the flow, the routed stage and ``signoff run --only slack,clocks,power,electrical``; the clock-tree figures are the own check's on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run G (trunk)
     - run I (tree builder)
     - run J (trunk)
   * - insertion at SS (ps)
     - 292
     - 296
     - 288
   * - skew at the registers (ps)
     - 52
     - 32
     - 48
   * - port registers from the mean (ps)
     - 18
     - 21
     - 16
   * - clock power at TT (mW)
     - 12.9
     - 6.46
     - 12.91
   * - hold at FF, both modes (ps)
     - +6.6
     - +13.2
     - +13.1
   * - hold buffers
     - 5,188
     - 4,855
     - 2,827
   * - shift paths within one leaf
     - 7,279 (as stitched)
     - 20,016
     - 19,040

Hold buffers of run I by endpoint: 1,876 on scan shift paths, 1,876 on registers fed from input ports, 1,049 on other registers and 54 on SRAM inputs.

Choice
------

The rule stated in the floorplan (Clock structure) takes the structure that meets the closure bar for the clock, and between two that meet or miss it alike, the lower clock power. The trunk missed the bar in all three attempts, on power by a factor of about two and on skew by 16 to 20 ps, so the flow builds the tree builder's own tree, with the SRAM and scan changes above, and the trunk stays behind ``FRC_CLOCK_TRUNK=1``. The trunk's real gain, 2,000 fewer hold buffers from the clock path that registers of one tap share, is given up; it is listed in the floorplan as a miss of the plan.
