Fellfield-FRC floorplan
=======================

``frc`` is a flat ASAP7 block with a core of 252.288 by 157.68 um inside a 2.16 um margin, so the die is 256.608 by 162.0 um. The eight block-store register files form an array left of centre, and the return buffer stands against the north edge east of the array. Standard cells fill the rest. Signals route on M1 to M7, and M8 and M9 carry only power. The placed design is shown below, drawn by ``make picture`` from the placed DEF, with the units in colour: encoder green, packer yellow, decoder cyan, read-merge and return buffer magenta, eviction red, gather and intake dark green, APB slave and registers purple, block store blue.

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
     - 111,608
     - 15,997.1
   * - scan swap, 0.0729 um2 for each flop
     - 22,707
     - 1,655.3
   * - macros, 8 x 8.36 x 28.0 and 33.25 x 46.8
     - 9
     - 3,428.7
   * - total
     -
     - 21,081.1
   * - core at 53%
     -
     - 39,775.7

The height is the square root of 39,775.7 / 1.6, rounded up to whole rows of 0.27 um (584 rows, 157.68 um), and the width then follows in whole sites of 0.054 um (4,672 sites, 252.288 um). The core is 39,780.8 um2, and the first floorplan is at 53.0%. Taps and repair bring the placed design to about 55% before the clock tree.

The plan estimated 8,500 um2 of cells and a core of about 190 by 119 um. The RTL as written needs about twice the cells, mostly in the encoder's five cost lanes, so the outline is larger than planned. Placed in the planned outline, a netlist of about the same size filled 90% of the core at the first floorplan (runs, Outline from the plan against the synthesized area).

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
     - 57.672, 45.936
   * - return buffer origin (lower left), MY
     - 141.146, 112.896

The array starts 22% of the core width from the west edge, leaving about 55 um for the gather tags beside the load-store pins, and is centred vertically. The return buffer is 20 um east of the array, and its top edge lies 0.144 um below the core's top edge, because its bottom edge is snapped to the row grid. It is mirrored, so its pins face east towards the decoder and merge, which lie between it and the encoder in the east half.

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

``clk`` enters at the middle of the south edge and reaches about 22,600 flops, the 48 clock gates of the RTL and the 17 clock pins of the nine SRAMs. It is carried by a placed trunk to sixteen taps, and the tree builder drives the leaves from the taps (``flow/clock_trunk.tcl``, run in the clock-tree step before the tree builder). ``pclk`` reaches only the APB slave at the south edge and gets a tree of its own from the tree builder, six buffers in whole run G.

Regions and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The register clock pins, counted through the clock gates, are split into sixteen regions of equal count: four columns by x, then four rows by y within each column, 1,411 or 1,412 registers each. A clock gate's registers are spread wide: the decoder's chunk gate has 1,552 registers over 94 by 135 um, and a gate hung whole on one tap made that tap's tree reach across the die. Each gate is therefore copied into every region that holds four or more of its registers. A copy keeps the gate's enable and test-enable nets and takes the gate's registers in its region, registers in smaller shares go to the nearest copy, and the largest share keeps the gate itself. The flow adds 255 copies to the 48 gates, 303 in all. Sign-off's structure check allows cloned gates, and its equivalence checks prove every gate as an enable.

Trunk
~~~~~

Each tap (``BUFx12f``, SLVT) stands at the centroid of its region's registers and drives the region's ungated registers and the gates standing in it. Four quadrant buffers stand at the centroids of their four taps, a centre buffer at the centroid of the quadrant buffers (122.4, 81.2 um), and the root buffer 1 um inside the core at the port (128.3, 3.2 um). The spine, the centre net and the four quadrant nets, about 950 um of wire, are held to M6 and M7; the port's 3 um stub to the root keeps to the pin's layer. All seven nets take a double-spacing rule, and the trunk's buffers and nets are fixed against later repair.

The tree builder first builds the trees behind the gates and the ``pclk`` tree, then each tap's tree, which balances the gated branches against the tap's ungated registers. It does not balance trees that it builds from different nets, so each tap then gets ``BUFx4`` delay buffers, about 22 ps each at SS, until its latest register is within one buffer of the latest tap; the flow adds 7.

The plan asks for double width as well as double spacing on the trunk. M6 and M7 allow no width between the least, 0.032 um, and 0.16 um, so double width cannot be drawn. At 0.16 um, global routing took trunk nets off M6 and M7, so the trunk is drawn at the least width with double spacing (``make trial-trunk-rules`` on the clock-tree database of whole run G):

.. list-table::
   :header-rows: 1

   * - rule on the six trunk nets
     - nets that leave M6 and M7
     - wire off M6 and M7 (um)
   * - double spacing, least width (the flow's)
     - 0 of 6
     - 0
   * - 0.16 um on M6 and M7
     - 1 of 6
     - 29.6 of the centre net's 283.3
   * - 0.16 um at twice the wide-wire spacing, double spacing below
     - 6 of 6
     - 892.9 of 954.8

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are disconnected before the tree is built, so that the tree builder makes no separate macro tree for them. Afterwards each pin gets a ``BUFx4`` of its own, 1.5 um outside the macro edge that holds the pin, driven by the net above the leaf of the register tree whose nearest flop lies closest to the pin. The SRAM thus sits at the leaf level beside the registers around it, which eases the 50 ps input hold of every SRAM pin, and its pin, which loads 25 fF, as much as fifty flops, stays off the register leaf. The first layouts hung the pins on the leaf itself, two to four on one leaf: 211 register clock pins on six leaves then reached 178 ps of slew at TT against the limit of 60 ps, and the SRAMs' insertion 358 ps (runs: Sign-off runs, whole run A). The return buffer's clock pin is 47.6 um from the nearest flop, so its buffer's input net carries the longest wire to an SRAM.

Repair
~~~~~~

The SDC is read again once the tree is built, with ``::clock_tree_built`` set, so that the port budgets count from the mean arrival at the registers. Setup and hold are then repaired with a hold margin of 16 ps. With 10 ps, sign-off read +2.8 ps of hold at FF on SRAM write-data pins fed from registers of another tap, whose clock paths share the trunk only down to the centre buffer; 16 ps gave +6.6 ps (runs: Sign-off runs, whole run F). The HB delay cells, which the platform bars, are allowed for this repair alone. The double-spacing rule that the flow gives the top of the tree builder's own tree (the port's net and three levels below it) finds the trunk's nets already ruled, and adds none.

.. list-table::
   :header-rows: 1

   * - figure, routed, SS, extracted (whole run G)
     - ``clk``
     - ``pclk``
   * - insertion at the registers (ps)
     - 216 to 268
     - 56 to 57
   * - insertion at the SRAM clock pins (ps)
     - 274 to 292
     -
   * - skew at the registers (ps)
     - 52
     - 1
   * - port registers from the mean arrival (ps)
     - within 18 of 243
     - within 1 of 56
   * - trunk: buffers, taps and delay buffers
     - 6, 16 and 7
     -
   * - clock gates, of which copies
     - 303, 255
     -
   * - tree buffers below the taps and gates, of which leaf buffers; SRAM buffers
     - 2,200, 1,772; 17
     - 6, 5
   * - hold buffers, clock-tree step and global route
     - 5,188
     -

The insertion stays under the cap of 350 ps and the planned 300 ps. Skew at the registers is 52 ps, against 32 ps with the tree builder's own tree; the port registers, whose spread the plan bounds, are within 18 ps of their mean.

.. image:: frc_trunk.png
   :width: 600

The picture shows the trunk's wires in the routed layout of whole run G over the outlines of the macros: the spine north from the port to the centre buffer, the centre net to the four quadrant buffers, and each quadrant net to its four taps.

Trunk against the tree builder's own tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FRC_CLOCK_TRUNK=0`` builds the tree builder's own tree from the port in place of the trunk, and ``make trial-trunk`` builds both on the placed database of whole run G, with wires estimated and no timing repair:

.. list-table::
   :header-rows: 1

   * - placed database, clock-tree hooks only, SS, wires estimated
     - placed trunk
     - tree builder from the port
   * - insertion at the registers (ps)
     - 225 to 257
     - 246 to 268
   * - insertion at the SRAM clock pins (ps)
     - 255 to 280
     - 271 to 288
   * - skew (ps)
     - 32
     - 22
   * - port registers from the mean (ps)
     - within 10
     - within 11
   * - endpoints that miss hold at FF before repair
     - 558 (-8.5 ns in all)
     - 675 (-11.4 ns in all)

Through the whole flow, the two trees compare as below (sign-off and own checks of whole runs C and G; the RTL, placement and flow are the same but for the tree and the hold margin, 10 ps in run C and 16 ps in run G):

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - tree builder (run C)
     - placed trunk (run G)
   * - insertion at SS (ps)
     - 311
     - 292
   * - skew at the registers, SS (ps)
     - 32
     - 52
   * - port registers from the mean, SS (ps), sign-off
     - 23.7
     - 18.7
   * - clock slew at the registers, TT (ps)
     - 32.7
     - 24.5
   * - setup, SS (ps)
     - +38.7
     - +34.8
   * - hold, FF (ps)
     - +7.7
     - +6.6
   * - hold buffers
     - 6,965
     - 5,188
   * - clock buffers and gates
     - 974 and 48
     - 2,229 and 303
   * - clock power at TT on the workload (mW)
     - 6.5
     - 12.9

The trunk costs 6.4 mW of clock power, because each of the 303 gates and 16 taps has a tree of its own, and 20 ps of skew; it gains 19 ps of insertion, 1,777 hold buffers and 5 ps of port-register spread.

Earlier trunks did worse. The first fed each of the 48 gates from a hub beside the centre buffer, and balanced the gates and taps with chains of up to twelve delay buffers: registers in different branches then shared only the spine, and the trunk read 349 ps of insertion, 29 ps of skew and 4,255 hold misses at FF before repair, and took 17,155 hold buffers through global routing (the trunk script of commit 6f4afe4; runs: Sign-off runs, Placed trunks through global routing). Trial runs of ``make trial-trunk``'s steps with changed trunk scripts, on the same placed database, then led to the gate copies. With each gate hung whole on one tap, taps whose registers sat mostly behind gates came 160 ps later than the others, and the balanced trunk read 374 ps of insertion and 1,778 hold misses. With copies in regions that hold 24, 16, 8 and 4 of a gate's registers, it read 337, 315, 282 and 280 ps and 1,042, 628, 547 and 558 misses: at 24, a gate of 128 registers spread over 155 by 142 um had no share large enough, stayed whole on a north-west tap, and took that tap's registers to 309 to 331 ps. The flow copies at four.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` cell of the same drive and threshold, with ``SE`` on ``scan_en``. Synthesis bars ``DFFHQx4``, which has no scan twin. After the first global placement the flops are stitched into 16 chains by location. Chains 0 to 14 take the ``clk`` flops and chain 15 the ``pclk`` flops. Each ``clk`` chain takes an equal share of the flops by x, runs north through the west half of its share and back south through the east half, so that it starts and ends near the scan pins on the south edge. A synchronizer's first stage is followed in its chain by its second stage, and no chain ends on a flop that takes a signal from the other domain or a raw reset. ``SDFH`` has only ``QN``, so every link of a chain inverts. An input buffer is added on each ``scan_in`` pin, and the port buffer of each ``scan_out`` pin takes the chain's last flop.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - about 1,506
   * - 15
     - ``pclk``
     - 59

Checks
------

``make check-floorplan`` holds the first floorplan to 53% (within one point), and the placed design to the macro rules above (R0 or MY, inside the core, channels closed or 14 um wide), the pin sides, ``clk`` within 1 um of the middle of the south edge, signal pins and wires on M1 to M7, and the 16 chains from ``scan_in`` to ``scan_out``, each in one domain and ending on no crossing flop. ``make check-floorplan-fails`` shows the same check failing on a floorplan that breaks every rule.
