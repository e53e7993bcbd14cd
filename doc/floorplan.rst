Fellfield-FRC floorplan
=======================

``frc`` is a flat ASAP7 block with a core of 220.698 by 138.24 um inside a 2.16 um margin, so the die is 225.018 by 142.56 um. The eight block-store register files form an array left of centre, and the return buffer stands against the north edge east of the array. Standard cells fill the rest. Signals route on M1 to M7, and M8 and M9 carry only power. The placed design is shown below, drawn by ``make picture`` from the placed DEF, with the units in colour: encoder green, packer yellow, decoder cyan, read-merge and return buffer magenta, eviction red, gather and intake dark green, APB slave and registers purple, block store blue.

.. image:: frc_placed.png
   :width: 600

Outline
-------

The core is sized from the synthesized netlist so that cells and macros fill 53% of it at the first floorplan, with an aspect of about 1.6 to 1. Every flop is later swapped for its scan twin, which is 0.0729 um2 larger at each drive strength, so that growth is counted in. The figures below are of the netlist that set the current outline. Later netlists are held to it by the floorplan check, which allows one point either side of 53%, and ``make outline`` repeats the derivation for a new netlist until the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - standard cells after synthesis (``LANES`` = 5)
     - 80,138
     - 11,532.2
   * - scan swap, 0.0729 um2 for each flop
     - 16,571
     - 1,208.0
   * - macros, 8 x 8.36 x 28.0 and 33.25 x 46.8
     - 9
     - 3,428.7
   * - total
     -
     - 16,169.0
   * - core at 53%
     -
     - 30,507.5

The height is the square root of 30,507.5 / 1.6, rounded up to whole rows of 0.27 um (512 rows, 138.24 um), and the width then follows in whole sites of 0.054 um (4,087 sites, 220.698 um). The core is 30,509.3 um2, and the first floorplan is at 53.1% by the floorplan check. Taps and repair bring the placed design to about 55% before the clock tree.

This is the outline of release 1.1's RTL freeze. Release 1.0 was derived the same way from 111,608 cells and 22,707 flops, to a core of 252.288 by 157.68 um and a die of 256.608 by 162.0 um (41,570.5 um2), mostly because each of the encoder's five cost lanes computed errors at every candidate width. The area recovery of release 1.1 (runs, Area recovery of release 1.1) shrank the die by 23%, to 32,078.6 um2. The plan estimated 8,500 um2 of cells and a core of about 190 by 119 um. Placed in the planned outline, a netlist of release 1.0's size filled 90% of the core at the first floorplan (runs, Outline from the plan against the synthesized area).

Macros
------

The block-store array has four columns of register files. Each pair is mirrored about the y axis, the west one MY and the east one R0, so that both pin edges face the pair's 15 um channel, where its read and write registers sit. The two pairs of a row stand back to back, and the rows are 14 um apart.

.. list-table::
   :header-rows: 1

   * - dimension
     - value (um)
   * - array width, 4 x 8.36 + 2 x 15
     - 63.44
   * - array height, 2 x 28.0 + 14
     - 70.0
   * - array origin (lower left)
     - 50.706, 36.192
   * - return buffer origin (lower left), MY
     - 134.180, 93.456

The array starts 22% of the core width from the west edge, leaving about 48 um for the gather tags beside the load-store pins, and is centred vertically. The return buffer is 20 um east of the array, and its top edge lies 0.144 um below the core's top edge, because its bottom edge is snapped to the row grid. It is mirrored, so its pins face east towards the decoder and merge, which lie between it and the encoder in the east half.

Macros are placed by ``flow/macros.tcl``, which finds them by master name and places them in the order of their instance names. Every channel beside a macro is either closed (macros abut, or a macro touches the core edge) or 14 um or wider. Rows are cut 0.5 um left and right and 0.54 um above and below each macro, so the rows in a 15 um pin channel are 14 um long and keep their taps.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``ls_``
     - 162
     - M4
   * - north
     - ``l2rd_``, ``l2wr_``, ``l2_link_up``
     - 582
     - M5
   * - south
     - ``clk``, ``rst_n``, ``apb_``, ``pclk``, ``presetn``, ``scan_``
     - 118
     - M5

``clk`` is fixed at the middle of the south edge. The router places the other pins within their edge for short wires, and every pin is then fixed so that later steps keep the plan. The pins keep 2 um from the die's corners.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - role
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - follow the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps
   * - M5 over each SRAM
     - vertical
     - 0.12
     - 1.08
     - straps that cross every M4 supply row of the macro, with a via at each crossing
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps, shared with signals
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - straps, power only
   * - M9
     - vertical
     - 1.6
     - 5.4
     - straps and the block's supply pins

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, because the grid generator's own arrays break the deck's cut spacing there. The first M9 strap is VSS, centred at x = 3.16 um, followed by VDD 2.7 um east, and the pair repeats every 5.4 um.

The first grid had M7, M8 and M9 straps every 21.6 um and only the core's M5 straps over the SRAMs, one or two a macro. Its drop at sign-off was 11.5% of VDD, 60 mV over the block-store array, where each macro's 3 mW had to leave its M4 rows through those few straps, and about 30 mV over the logic west of the array (the first whole sign-off runs, runs: Sign-off runs). M8 and M9 carry no signals, so they became dense (5.4 um), M7 straps came every 10.8 um, and each SRAM got its own M5 straps every 1.08 um. That grid read 2.52% on VDD (17.6 mV, 1.91% on VSS), all of it over the block-store SRAMs: the logic saw 1 to 2 mV, the SRAMs 12 to 17.6 mV, the most on the abutting pairs, whose current leaves along the M6 straps to the nearest M7 strap. The M7 straps were halved in pitch again, to 5.4 um; global routing had used 22% of M7.

Sign-off feeds each rail at points on its M9 straps that stand for the parent grid's connections: pads of 16 by 16 um, VDD and VSS pads staggered, each rail's pads 43.2 um apart in x and 50 um apart in y. A pad touches the three M9 straps of its rail under it, and each of those becomes three points 6 um apart along the strap. ``signoff/feed_points.py`` writes the points into ``signoff/frc.feeds.toml``. Static drop must stay within 2% of each rail with 3 mW in each SRAM. The platform gives M8 and M9 no resistance, so the final stage sets them to the extraction rules' figures (8.4e-3 and 8.9e-3) before the flow's own drop analysis.

Clock structure
---------------

``clk`` enters at the middle of the south edge and reaches 16,512 flops, the 63 clock gates of the RTL and, through 17 of them, the 17 clock pins of the nine SRAMs (release 1.2; release 1.1 had 33 gates and the SRAM pins on the tree, release 1.0 about 22,600 flops and 48 gates). The tree builder builds its own tree from the port, balancing the gated branches against the rest. ``pclk`` reaches only the APB slave at the south edge and gets a tree of its own, six buffers.

The plan carried ``clk`` on a placed trunk to about sixteen taps. Three attempts at that trunk missed the closure bar for the clock, which asks for skew at the registers and clock power no worse than the tree builder's own tree, at most 350 ps of insertion at SS and port registers within 30 ps of the mean arrival. The structure is chosen by this rule: the one that meets that bar; where both meet it or both miss it, the one with less clock power. The tree builder's own tree meets it, so the flow builds it, and the trunk is kept behind ``FRC_CLOCK_TRUNK=1`` (runs: Clock structure and hold at their causes). This is a miss of the plan. The trunk clocked registers of one tap through a long common path, which spared about 2,000 hold buffers (2,827 against 4,855 in runs J and I), but each of its 303 gate copies and sixteen taps had a tree of its own, which doubled clock power, and its taps could be evened out only in steps of a delay cell, which left 48 to 52 ps of skew against 32.

Top of the tree
~~~~~~~~~~~~~~~

The port's net and the three levels of buffers below it take a double-spacing rule. Double width is not on the M2 to M7 width tables, whose next legal width is five times the least, so the router would draw it as taper.

SRAM clock pins
~~~~~~~~~~~~~~~

From release 1.2 each SRAM clock pin is driven by a clock gate of its own, enabled by that port's access (Fellfield-FRC specification, Block store and return buffer). The floorplan's tap script places each gate, fixed, 3 um outside the macro edge that holds the pin, in the pin's row or the nearest free row. Before the tree is built the gates' clock inputs are disconnected, so that the tree builder makes no separate macro tree for them. Afterwards each gate is hung three levels above the leaf of the register tree whose nearest flop lies closest to the pin, and drives the pin through a ``BUFx4`` of its own, 1.5 um outside the macro edge. The gates that hang on one tree net share a feed buffer (``BUFx8``) beside that net's driver, so that the net, which the tree builder has balanced, takes one buffer input more and nothing else: the gates' clock pins and their wires, up to 45 um long, stay off it. Hung on the tree nets directly, six gates on one ``BUFx4`` net of the free registers' tree made its registers the latest of the block, up to 35 ps after the mean arrival, and set the skew at the registers (runs: Sign-off runs, Release 1.2.1: whole run R). From the net that a feed hangs on, the registers are three buffers down and the pin three cells down (feed, gate and pin buffer), of which the gate and the pin's buffer are quicker than tree buffers at their loads, so the SRAM is clocked with the registers that write it or ahead of them, which covers most of the 50 ps hold of its inputs. In release 1.2.1's layout ten gates hang on a feed from ``clknet_3_0__f_clk``, six on one from ``clknet_2_0__f_clk`` and one on one from ``clknet_leaf_4_clk``. With the gate hung one level above the leaf and no feed, the gate's delay made the pins later, and the layout took 3,508 hold buffers against 3,170 at two levels (trial layouts of commit 68b5ac6). In release 1.1 the buffer alone hung one level above the leaf; at the leaf level, as in run G, the SRAMs came 30 to 40 ps after those registers, and 841 hold buffers stood on SRAM inputs, against 54 in run I. The pin, which loads 25 fF, as much as fifty flops, stays off the register leaf. The first layouts hung the pins on the leaf itself, two to four on one leaf: 211 register clock pins on six leaves then reached 178 ps of slew at TT against the limit of 60 ps, and the SRAMs' insertion 358 ps (runs: Sign-off runs, whole run A).

The 13 bank gates of release 1.2 are placed by the placer among their registers, and the tree builder builds the tree behind each, as for release 1.1's 33 gates.

Repair
~~~~~~

The SDC is read again once the tree is built, with ``::clock_tree_built`` set, so that the port budgets count from the mean arrival at the registers. The scan chains are then ordered by leaf (Scan), and setup and hold are repaired with a hold margin of 4 ps on estimated wires. The HB delay cells, which the platform bars, are allowed for this repair alone. Hold gets its sign-off margin of 11 ps later, on the routed and extracted design (Routed stage), because a margin on estimates buffers many paths that routing leaves met: run G repaired to 16 ps on estimates and took 5,188 hold buffers for +6.6 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - figure, routed, SS, extracted
     - ``clk``, whole run R
     - ``clk``, whole run M
     - ``pclk``, whole run R
   * - insertion at the registers (ps)
     - 237 to 258
     - 226 to 256
     - 60 to 61
   * - insertion at the SRAM clock pins (ps)
     - 220 to 280
     - 226 to 248
     -
   * - skew at the registers (ps)
     - 21.5
     - 29
     - 1.1
   * - port registers from the mean arrival (ps)
     - within 9 of 245
     - within 13 of 239
     - within 1 of 60
   * - clock gates
     - 63
     - 33
     -
   * - tree buffers of both clocks; SRAM feed and pin buffers
     - 763; 3 and 17
     - 634; 0 and 17
     -
   * - hold buffers, all stages
     - 3,909
     - 2,687
     -

The insertion, skew and port figures are the own clock-tree check's on each run's layout; sign-off reads a skew of 21.5 ps for run R and 30.3 ps for run M. The buffer counts are from the builds' logs (run R: 756 and 7 clock buffers; hold buffers 774 after the tree, 1,321 and 1,257 at global route, 557 at the routed stage; run M: 627 and 7, and 681, 1,157, 101 and 748). Release 1.2.1 meets the plan's bar of release 1.1's tree (30.3 ps at SS by sign-off). Release 1.0's figures, whole run K, were 261 to 293 ps of insertion at the registers, 259 to 280 at the SRAMs, 32 ps of skew, port registers within 17 of 272 ps, 48 clock gates, 1,013 tree buffers and 4,224 hold buffers.

The placed trunk
~~~~~~~~~~~~~~~~

With ``FRC_CLOCK_TRUNK=1`` the register clock pins, counted through the clock gates, are split into sixteen regions of equal count, four columns by x and then four rows by y. Each clock gate is copied into every region that holds four or more of its registers, because a gate's registers spread wide (the decoder's chunk gate has 1,552 registers over 94 by 135 um); the copies keep the gate's enable and test-enable nets. A tap (``BUFx12f``, SLVT) at each region's centroid drives its ungated registers and its gate copies, four quadrant buffers drive the taps, a centre buffer the quadrant buffers, and a root buffer at the port the centre. The spine, centre and quadrant nets are held to M6 and M7 and take a double-spacing rule; double width cannot be drawn there, since M6 and M7 allow no width between the least, 0.032 um, and 0.16 um, and at 0.16 um global routing took the trunk off M6 and M7 (``make trial-trunk-rules``). The tree builder builds the gated trees and then each tap's tree, and the taps are evened out with ``BUFx4`` and ``BUFx2`` delay cells on the middle of their registers' arrival range. The SRAM clock pins hang on the taps. The attempts and their figures are in runs (Clock structure and hold at their causes).

.. image:: frc_trunk.png
   :width: 600

The picture shows the trunk of whole run G in its routed layout over the outlines of the macros: the spine north from the port to the centre buffer, the centre net to the four quadrant buffers, and each quadrant net to its four taps.

Routed stage
------------

After detailed routing, ``flow/eco.tcl`` times the design on extracted wires at SS and FF, recovers leakage, repairs hold, and places the fillers. Leakage recovery takes each SLVT or LVT data cell, from the most setup slack down, to RVT (an SLVT cell to LVT where RVT is too slow) if the worst setup slack through the cell stays above 25 ps; the flavours differ only in the threshold implant, so the wires stay as routed. A swap also loads the cells ahead of it, so swapped cells on paths that end below 25 ps, or on their nets, go back until setup is there again. Clock cells keep SLVT. Hold is then repaired to 11 ps with the router's repair of routed timing, which reroutes the nets it changes and extracts again. In whole run M (release 1.1), 9,554 cells went to RVT and 766 to LVT, 3 went back, and SLVT fell from 6.0% to 2.7% of the cells; sign-off's leakage at TT was 1.23 mW. In whole run K (release 1.0), 12,524 cells went to RVT and 860 to LVT, 7 went back, and SLVT fell from 5.9% to 2.4%. Sign-off's leakage at TT was then 1.24 mW, against 1.30 mW for the same layout taken through the routed stage with no swap; the standard cells' share fell from 0.138 to 0.077 mW, and the SRAMs' 1.16 mW is the rest. That comparison without the swap was not repeated on release 1.1's layout.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` cell of the same drive and threshold, with ``SE`` on ``scan_en``. Synthesis bars ``DFFHQx4``, which has no scan twin. After the first global placement the flops are stitched into 16 chains by location. Chains 0 to 14 take the ``clk`` flops and chain 15 the ``pclk`` flops. Each ``clk`` chain takes an equal share of the flops by x, runs north through the west half of its share and back south through the east half, so that it starts and ends near the scan pins on the south edge. A synchronizer's first stage is followed in its chain by its second stage, and no chain ends on a flop that takes a signal from the other domain or a raw reset. ``SDFH`` has only ``QN``, so every link of a chain inverts. An input buffer is added on each ``scan_in`` pin, and the port buffer of each ``scan_out`` pin takes the chain's last flop.

Once the clock tree stands, each chain is ordered again by clock leaf (``flow/scan_restitch.tcl``). A chain keeps its flops, its first and last flop and every flop whose output goes to the next flop alone, as a synchronizer's first stage does, so its length, its ends and the check of the chains stay as they were. Its inner flops are grouped by the leaf that clocks them, the groups taken in nearest order from the first flop and the flops within a group in nearest order, so that a shift path mostly starts and ends on one leaf buffer and carries no skew. Stitched by location alone, about 8,500 of 22,379 shift paths lay within one leaf and took 3,393 hold buffers in run G; ordered by leaf, about 20,000 do, and run I took 1,876.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 1,100 to 1,102
   * - 15
     - ``pclk``
     - 59

Checks
------

``make check-floorplan`` holds the first floorplan to 53% (within one point), and the placed design to the macro rules above (R0 or MY, inside the core, channels closed or 14 um wide), the pin sides, ``clk`` within 1 um of the middle of the south edge, signal pins and wires on M1 to M7, and the 16 chains from ``scan_in`` to ``scan_out``, each in one domain and ending on no crossing flop. ``make check-floorplan-fails`` shows the same check failing on a floorplan that breaks every rule. Release 1.2.1's first floorplan is at 53.3%, and its placed design passes every rule (CI of commit 64453fa; whole run R).
