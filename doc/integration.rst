Integration notes
=================

``frc`` is one hard macro for each shader core, twelve in the GPU. It is handed over as GDS, an abstract LEF, Liberty at SS, TT and FF, the routed netlist, SPEF at each corner, the SDC of each mode and the count of cells per Vt flavour, all built by ``make handoff`` from the routed database. The ports, registers and protocol rules are in the interface description (Fellfield-FRC interface).

These notes describe release 1.2.1. Release 1.2 added clock gates on the 17 SRAM clock pins and on 13 register banks to release 1.1, with the same function, ports, cycle timing, outline and power grid (Fellfield-FRC specification, Clock gating). Release 1.2.1 mends the read-merge unit's judgement of stale returns and the eviction unit's full-block rate, its abstract obstructs M8, and its SRAM clock gates hang on feed buffers of their own, off the register tree's balanced branches (Fellfield-FRC floorplan, SRAM clock pins). The block as built (``LANES`` = 5) has two full blocks in flight and two spares, as release 1.2; a third of each is built only at ``LANES`` = 9. The figures of the clocks, power, drop and views below are of whole run R, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` from a fresh clone of commit 64453fa, which ends SIGNOFF PASS with 30 checks passed, lock and faults included, and every own check passing (runs: Sign-off runs, Release 1.2.1: whole run R). The pin and port-timing tables are generated from run R's views. Figures that name whole run M are release 1.1's (``make signoff`` on commit 57eb1d2, layout of commit 5e189a0), kept where release 1.2 was not measured again.

Obligations of the L2 slice
---------------------------

* Grant read and write credits only while ``l2_link_up`` is high, at most 63 outstanding on each channel.
* When ``l2_link_up`` falls, drop every outstanding read of this instance and take back its credits.
* Return every read with its request's tag. Returns need no credit and are never refused.
* Keep the order of a write and a later read of the same block address.

Obligations of the shader core and the GPU
------------------------------------------

* A block address belongs to one instance at a time. Read-merge reads the old line and writes the whole line back, so two instances that both held partial writes to one block would each write back the other's old texels (Fellfield-FRC specification, Ownership of a block address). The unit that moves work between shader cores must enforce this. It is named here by its role only, because the project holds no description of the GPU's units.
* Before another shader core writes a block address that this instance may hold, software writes ``CONTROL.FLUSH`` to this instance and waits until ``STATUS.FLUSH_DONE`` reads 1. The flush makes every open way start evicting two cycles after the register write is taken in the core domain, and ``FLUSH_DONE`` rises once every block that was open or evicting then has been sent on the L2 write channel (Fellfield-FRC specification, Gather).
* Writes may continue during a flush, but the blocks that they open are not part of it. This includes a write that was held by a full set and commits after the command, so the shader core must stop writing the addresses that move before the flush. The specification gives software no status of a held write. Where one may be pending, software stops every write to the instance, then writes ``CONTROL.FLUSH`` and waits for ``FLUSH_DONE``, and repeats both until ``STATUS.IDLE`` reads 1. ``IDLE`` reads 1 only when no way is open or evicting and nothing is in flight (Fellfield-FRC interface, APB port).
* Flush at the end of every dispatch whose results are read by another agent, because a partial block stays open until its set needs the way.

Clocks and timing
-----------------

``clk`` (909 ps) and ``pclk`` (5 ns) are asynchronous to each other. Every data port is registered in the domain of its clock. The APB port, ``scan_in[15]`` and ``scan_out[15]`` belong to ``pclk``, and the other data ports to ``clk``, so no port path crosses between the clocks. The resets are described below.

Inside the block ``clk`` is the tree builder's own tree from the port, through the 63 clock gates of the RTL, with no trunk. Each SRAM clock pin is driven by a clock gate of its own beside the macro, enabled by that port's access, through a buffer of its own; the gate is driven from two levels above the leaf of its nearest registers, so the SRAMs are clocked ahead of the registers that write them. An SRAM's clock pin therefore toggles only in the cycles in which its port is accessed, in a core reset and in scan shift. ``pclk`` has a small tree of its own.

The block's port budgets count from the mean arrival of each clock at the block's registers, not from its clock pin. Minimum delays are 0 at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay outside the block
   * - ``ls_``
     - ``clk``
     - 410 ps
   * - ``l2rd_``, ``l2wr_``, ``l2_link_up``
     - ``clk``
     - 455 ps
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 364 ps (40% of the period)
   * - ``apb_``, ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 2 ns (40% of the period)

The parent balances its clock to that mean. Its clock must reach the block's ``clk`` pin earlier than the facing registers of the load-store unit and the L2 slice by the block's mean arrival at each corner (table below), so that the registers on both sides of a port are clocked together. The parent can plan for up to 350 ps of insertion inside the block at SS, which is the specification's cap. Every port register of the block is clocked within 30 ps of the mean. The block's own timing takes each port register at its own arrival against the budget from the mean, so that spread is already inside the block's slacks. A parent timed with the Liberty models sees the insertion in their arcs, and the models' insertion at each corner is the last table of Port timing below.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - read by
   * - mean arrival of ``clk`` at the registers
     - 245
     - 185
     - 152
     - sign-off, whole run R
   * - ``clk`` port register farthest from that mean
     - 11.4
     - not read
     - not read
     - sign-off, whole run R
   * - mean arrival of ``pclk`` at the registers
     - 60
     - not read
     - not read
     - sign-off, whole run R
   * - latest ``clk`` sink (registers 237 to 258, SRAMs 220 to 280)
     - 280
     - not measured
     - not measured
     - own clock-tree check, whole run R
   * - ``clk`` skew at the registers
     - 21.5 (21.5 by the own check)
     - not measured
     - not measured
     - sign-off, whole run R
   * - worst hold slack at the registers and SRAMs, both modes
     - +35.3
     - +21.6
     - +13.3
     - sign-off, whole run R

The own clock-tree check reads the extracted routed database at SS only, and its figures above are of whole run R. It holds the specification's insertion cap and port-register spread, and skew at the registers of ``clk`` to 39.6 ps, the figure stated for release 1.2; it counts 744 port registers of ``clk``, within 9 ps of a mean of 245 ps. Skew at the registers meets the plan's bar of release 1.1's tree, 30.3 ps at SS by sign-off (release 1.1's whole run M had a mean arrival of 239 ps at SS). Sign-off's own limit on the port registers is 5% of the period (45.5 ps), and it does not check the insertion cap.

The worst hold path at every corner, in both modes, is a scan shift path that ends on the scan input of a flop. In whole run M it runs from ``u_decoder.g_subblock[15].g_later.offset[6]`` to ``u_decoder.g_subblock[15].g_later.offset[5]`` at SS, from ``u_readmerge.decode_data[59]`` to ``u_readmerge.decode_data[58]`` at TT, and from ``u_encoder.need[50]`` to ``u_encoder.need[51]`` at FF. The routed stage repaired hold to 11 ps, so a parent that times the block flat with a larger derate than the block's 5% can read such a path negative.

Resets
------

Each domain has its own active-low reset, which enters through a synchronizer of two plain flops without an asynchronous clear. Both edges of the internal reset are therefore timed like any other signal, and a reset takes effect only while its clock runs (Fellfield-FRC specification, Resets). The parent may assert and release either reset at any time relative to its clock. The Liberty models give the resets a setup arc and no hold arc, and the block's constraints bound each reset's path into its synchronizer at one core period.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_n`` alone (``clk`` domain)
     - ``presetn`` alone (``pclk`` domain, APB slave)
   * - minimum width
     - four ``clk`` cycles low, with ``clk`` running
     - four ``pclk`` cycles low, with ``pclk`` running
   * - state
     - The gather state, the queues, the encoder pipeline and the credit counters are cleared, and every open block is dropped. Registers and counters take their reset values (Fellfield-FRC interface, APB port).
     - A transfer in progress waits and then executes. The core side finishes or drops the request that it holds and returns to rest, so a write whose request had reached the core before the reset takes effect a second time. Core state, counters included, is unchanged.
   * - ports during the reset
     - ``ls_ready`` and ``l2_link_up`` are low. L2 returns and credits are ignored. APB transfers end with ``apb_pslverr`` set and change nothing.
     - ``apb_pready`` stays low while ``presetn`` is low or being synchronized, and a transfer waits.
   * - first access after the reset
     - ``ls_ready`` is low for the first cycle after the reset. ``l2_link_up`` rises two ``clk`` cycles after the internal reset ends, and the L2 slice grants its first credits only then. The core holds its ready flag low for 32 ``clk`` cycles after its internal reset ends and until it has seen the APB request at rest. An APB transfer that starts within 32 ``clk`` cycles (29 ns) of ``rst_n`` rising therefore ends with ``apb_pslverr`` and changes nothing, one that starts 60 ns or more after it executes, and one that starts in between may do either.
     - A transfer in the first cycle after ``presetn`` rises waits until the slave leaves reset, then executes.
   * - checked by
     - testbench runs ``test=core_reset`` (five resets of 4 to 8 cycles in mid-traffic, with reads outstanding, credits held, and credit pulses and returns during the last reset that must be ignored) and ``test=apb_reset`` (resets of 2, 5 and 50 cycles at eight points across an APB transfer, with accesses from the first cycle after), and the four-state reset simulation (three core resets)
     - testbench run ``test=apb_reset`` (resets of five ``pclk`` cycles in the middle of transfers with traffic running, each followed by an access that must execute, and the counters checked afterwards), and the four-state reset simulation (two APB resets)

The behaviour is the specification's (Fellfield-FRC specification, Resets) and the interface's (Fellfield-FRC interface, Load-store write port, Link state and APB port). The testbench requires ``ls_ready`` low from the fourth cycle of a core reset and rising at most one cycle before ``l2_link_up``, and ``l2_link_up`` low five cycles into a core reset and high eight cycles after it ends (Fellfield-FRC verification, Testbench). After a core reset the testbench requires a transfer that starts 6 ``pclk`` cycles or more after ``l2_link_up`` rises to execute, and does not check the first cycle in which one does (Fellfield-FRC verification, Runs). The number of ``pclk`` cycles before the slave leaves an APB reset is not stated. ``test=apb_reset`` also applies core resets of two cycles, shorter than the minimum, to see that the APB side notices them. What such a pulse does to the core state is not stated.

Power
-----

The block has one supply, ``VDD`` at 0.70 V at TT (0.63 V at SS, 0.77 V at FF), and ``VSS``. Its supply pins are the M9 straps in the LEF, 41 of each rail, 1.6 um wide and as tall as the core. A ``VSS`` and ``VDD`` pair repeats every 5.4 um, the first ``VSS`` strap centred at x = 3.16 um and each ``VDD`` strap 2.7 um east of a ``VSS`` strap (Fellfield-FRC floorplan, Power grid). The block's own M8 straps lie under them. The LEF obstructs M8 over the whole block, so the parent's grid and router keep their M8 off it and join the block's supply on M9 only.

Sign-off computes the block's drop with each rail held ideal at points on its M9 straps, which stand for the parent grid's connections. They lie under pads of 16 by 16 um, 15 for ``VDD`` and 10 for ``VSS``, with the ``VDD`` and ``VSS`` pads staggered. Only two rows of ``VSS`` pads fit below the core's top edge, so ``VSS`` is fed at fewer points than ``VDD``. Each pad covers three straps of its rail, and each of those straps takes three points 6 um apart. Positions are in um from the block's lower left corner, and ``signoff/frc.feeds.toml`` lists every point.

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres, x
     - pad centres, y
     - points
   * - ``VDD``
     - 32.86, then every 43.2 to 205.66 (five)
     - 30, 80, 130
     - 135
   * - ``VSS``
     - 8.56, then every 43.2 to 181.36 (five)
     - 55, 105
     - 90

The block's drop below holds for a parent that joins the block's M9 straps at these pads or more densely. A parent that joins them elsewhere, or at fewer places, changes the block's own drop, which must then be computed again.

Power at TT on the testbench's workload run (``test=workload``, 6,094 ns with ``clk`` at 909 ps), from sign-off's power check of whole run R, with release 1.1's of whole run M:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2.1, run R (mW)
     - release 1.1, run M (mW)
   * - the nine SRAMs, from their Liberty power and 3 mW each (an estimate)
     - 39.4
     - 78.7
   * - sequential cells
     - 6.0
     - 11.5
   * - clock network
     - 2.7
     - 5.0
   * - combinational cells
     - 5.0
     - 4.8
   * - total, of which 1.2 mW is leakage
     - 53.1
     - 100.1

The run's energy is 323 nJ (610 nJ in release 1.1). With the block idle, clock running, resets released and no traffic, the project's own script (``make idle-power``, the same power engine on the final netlist and SPEF of run R's layout, built from commit 64453fa in another clone with the same GDS) gives 31.8 mW at TT, 28.2 mW of it the SRAMs' allowance (90.7 mW in release 1.1). The SRAMs' Liberty views charge each clock edge whether or not the port is accessed, so the SRAMs' share of these figures, and of the saving, is an estimate. The activity comes from a simulation without cell delays, so glitch power is left out.

In a hierarchy the drops of the levels add. The specification allows 2% of each rail, 14 mV at 0.7 V, from the parent's supply to the block's cells, so the parent's grid may drop only 14 mV less the block's own worst drop before the block's feed points:

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block's worst static drop, whole run R
     - where
     - left for the parent's grid
   * - ``VDD``
     - 14.0 mV
     - 8.0 mV (1.15%)
     - clock buffer ``clkbuf_1_0__f_clk`` at (104.706, 53.730)
     - 6.0 mV (0.85%)
   * - ``VSS``
     - 14.0 mV
     - 5.8 mV (0.83%)
     - block-store register file ``u_block_store.g_macro[1]`` at (78.246, 50.112)
     - 8.2 mV (1.18%)

The block's drop is static, at the workload's power at TT with 3 mW in each SRAM, and rests on the SRAMs' typical views, so it is an estimate. The block takes 57% of the ``VDD`` limit and 41% of the ``VSS`` limit itself, against 91% and 83% in release 1.1, because the SRAMs draw less. Its worst ``VDD`` point is the clock buffer at the top of the tree, at the east end of a row that stops at the west edge of the register file ``u_block_store.g_macro[3]``. A parent grid that can't hold 6.0 mV at the ``VDD`` pads or 8.2 mV at the ``VSS`` pads needs a denser grid in the block or more feed points, and a new run to show the block's drop with them.

Scan
----

The block has full scan in 16 chains, stitched by placement (Fellfield-FRC specification, Test). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``pclk`` flops, so no chain crosses between the clocks. Once the clock tree stands, the inner flops of each chain are ordered again by the clock leaf that drives them, and the chain keeps its flops, its ends and its length as stitched (Fellfield-FRC floorplan, Scan). ``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - chains, whole run M
     - clock
     - flops each
     - bit at ``scan_out``
   * - 0, 7, 11
     - ``clk``
     - 1,100
     - as shifted in
   * - 1, 3, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``clk``
     - 1,101
     - inverted
   * - 2
     - ``clk``
     - 1,102
     - as shifted in
   * - 15
     - ``pclk``
     - 59
     - inverted

The chains hold all 16,572 flops. The scan flop has only an inverting output, so every link of a chain inverts. A bit taken in at an edge reaches ``scan_out`` after N - 1 further edges in a chain of N flops, inverted when N is odd. The buffers at the scan pins do not invert. The lengths are those of the flow's chain report. The project's scan shift simulation shifts every chain of the routed netlist at 10 ns. In whole run M it checked 2,100 bits at the scan outputs with 0 errors.

In shift mode both clocks run at 10 ns, ``scan_en`` is held at 1 and both resets at 1. The shift-mode constraints are:

.. list-table::
   :header-rows: 1

   * - item
     - shift mode
   * - ``clk`` and ``pclk``
     - 10 ns each
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - held
     - ``scan_en`` = 1, ``rst_n`` = ``presetn`` = 1
   * - ``clk`` ports with ``scan_in[14:0]`` and ``scan_out[14:0]``
     - input and output delay at most 4 ns and at least 0, from the mean arrival of ``clk`` at the registers
   * - ``apb_`` ports with ``scan_in[15]`` and ``scan_out[15]``
     - input and output delay at most 4 ns and at least 0, from the mean arrival of ``pclk``
   * - drive and load at the ports
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - variation
     - 5% on cells and nets, 10% on the SRAMs
   * - paths between ``clk`` and ``pclk``
     - 10 ns at most, no hold check

The tester may change each scan input only from 0 to 4 ns after a clock edge, and it may sample each scan output in the last 4 ns before the next edge. Both windows count from the mean arrival at the block's registers, as the functional budgets do. Sign-off's shift-mode slacks against these budgets in whole run M are:

.. list-table::
   :header-rows: 1

   * - shift mode, whole run M
     - SS
     - TT
     - FF
     - worst path
   * - setup (ns)
     - +5.58
     - +5.71
     - +5.78
     - ``apb_psel`` to the APB slave's state register
   * - setup at the outputs (ns)
     - +5.53
     - +5.68
     - +5.77
     - to ``scan_out[14]``
   * - hold (ps)
     - +33.0
     - +20.4
     - +12.9
     - the functional mode's worst paths, which are shift paths (Clocks and timing)
   * - hold at the outputs (ps)
     - +121.6
     - +79.3
     - +55.0
     - to ``apb_prdata[25]`` at SS, ``apb_prdata[4]`` at TT and FF

There is no capture mode of its own. A capture with ``scan_en`` low is timed by the functional mode at 909 ps. Sign-off holds ``scan_en`` constant in both modes, so a change of ``scan_en`` is timed at neither. The layout flow leaves ``scan_en`` free during placement and repair, with the 364 ps budget of the functional mode, so the layout's repair sees its paths to the scan flops and clock gates, but sign-off does not.

Vt mix
------

The count of standard cells per threshold flavour in the routed database is handed over with the views, with fill, decap, tap cells and macros left out. The own Vt check reads the same count on the same database. Most data cells are RVT because the routed stage moves SLVT and LVT data cells to a higher threshold wherever setup keeps 25 ps of slack, while clock cells keep SLVT (Fellfield-FRC floorplan, Routed stage).

.. list-table::
   :header-rows: 1

   * - flavour
     - cells, whole run M
     - share
     - limit of the specification
   * - SLVT
     - 2,375
     - 2.7%
     - at most 35%
   * - LVT
     - 6,839
     - 7.7%
     -
   * - RVT
     - 79,679
     - 89.6%
     - at least 30%
   * - total
     - 88,893
     - 100%
     -

Views
-----

The LEF, the Liberty files, the SDCs and the Vt-mix count are kept in ``views/`` with a note on how they are renewed. The committed views are of release 1.2.1's final layout, built from commit 6e39096 and again by whole run R from commit 64453fa; its Liberty models clock the SRAMs through their gates. The GDS, the netlist and the SPEF are not committed, so the size and SHA-256 of the files that ``make handoff`` wrote from that layout are given here. Run R's clone and a build of commit 6e39096 in another clone wrote the same files. The three SPEF files are identical, because the extraction rules hold one RC model.

.. list-table::
   :header-rows: 1

   * - file, whole run R
     - bytes
     - SHA-256
   * - ``frc.gds``
     - 131,915,210
     - ``d02655966568e076c7a81fe318102f6b35c1ed90bdab99972987f87684e01a17``
   * - ``frc.v``
     - 12,218,969
     - ``f5df14e0955d0899069a7af31658e5aa0fcc719ec5af83be2494835dd8ac2086``
   * - ``frc_ss.spef``, ``frc_tt.spef``, ``frc_ff.spef``
     - 166,978,603 each
     - ``fcc6d74ebb95068277adb3d50c8b6646f205f9148293b01d696a09a6b9ae57f0``

The LEF has the block's pins as placed, an obstruction over the whole block on each of M1 to M8, and the supply pins ``VDD`` and ``VSS`` on the M9 straps. The supply pins are described under Power.

Each Liberty file is written with only its corner loaded, from the SPEF that sign-off uses at that corner and from the functional SDC without its driving cell, because a driving cell on the clock port would be counted into every arc. The setup and hold checks in the model hold the block's 5% derate. Its delays and clock tree delays are without it, so the parent applies its own cell derate to the block as to any cell. Both SRAMs have typical views only, which every corner uses, so any figure through them is an estimate, and each Liberty file says so at its head. The model covers the functional mode. The scan shift mode has no model and is timed flat from the netlist and SPEF with ``frc_shift.sdc``. Resets have no hold figure, because their hold is not checked.

The SPEF is extracted from the final layout with the platform's extraction rules and cut resistances, as sign-off extracts it. The rules hold one model, so the three corners' files carry the same RC, as sign-off's do.

Checking the views
------------------

``make check-views`` places the block from its LEF in a parent whose ports carry the block's port names and lie on the parent's edge beside the block's pins, with the clocks entering at the parent's ports. At each corner it times that parent with the block's Liberty, and times the block flat from the hand-off netlist and SPEF, both under the parent's constraints (``checks/views/parent.sdc``: the core and APB clocks, the block's uncertainty and derate, and zero port delays). The wires between parent and block are left ideal, so both timings see the block alone. It compares the worst setup and hold slack from every input, the latest and earliest arrival at every output, and the clock insertion of both clocks without derate.

Slacks must agree within 2 ps, because the model and the flat timing share every term of a slack but the block's own check. Arrivals and insertion must agree within 1% of the flat figure or 2 ps, whichever is larger, which leaves room for the model's interpolation between the load points of its tables and matches the 1% that sign-off allows between committed and rebuilt Liberty figures. A view that can't be read, a pin that is in one view and not the other, or a figure beyond its tolerance fails the check. ``make check-views-fails`` runs it on the SS Liberty with the setup arc of ``ls_valid`` moved 10 ps later, which must fail. In whole run R the check compared 4,974 figures, the worst 0.50 ps apart, and passed.

.. generated tables, begin

The tables below are generated by ``make integration-tables`` from the views of whole run R (commit 64453fa).

Pins
----

The block is 225.018 by 142.560 um. Positions are the pin centres in um from the block's lower left corner, along the edge that holds the pin. Pins of one bus that follow one another on an edge and layer share a row, and where their order along the edge is not that of their bits, the row says so (the LEF gives each pin's place).

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - edge
     - layer
     - position
   * - ``ls_valid``
     - input
     - west
     - M4
     - y 16.620
   * - ``ls_data[127:123,121:112,110:98,96:95,93:64,28,23,15:14,10,8:6,4,1:0]``
     - input
     - west
     - M4
     - y 19.500 to 31.212, bits mixed
   * - ``ls_ready``
     - output
     - west
     - M4
     - y 31.308
   * - ``ls_data[122,111,97,94,54:52,39,35:31,29,27,25:24,21,17,13:12,9,5,3:2]``
     - input
     - west
     - M4
     - y 31.404 to 33.804, bits mixed
   * - ``ls_mask[3:2]``
     - input
     - west
     - M4
     - y 33.996 to 34.092
   * - ``ls_data[63,18,16]``
     - input
     - west
     - M4
     - y 34.188 to 34.380, bits mixed
   * - ``ls_mask[0]``
     - input
     - west
     - M4
     - y 34.860
   * - ``ls_data[19]``
     - input
     - west
     - M4
     - y 34.956
   * - ``ls_mask[1]``
     - input
     - west
     - M4
     - y 35.148
   * - ``ls_data[61:60,58:57,49,46,44:43,41:40,38:36,30,26,22,20,11]``
     - input
     - west
     - M4
     - y 35.244 to 44.364, bits mixed
   * - ``ls_quad[0]``
     - input
     - west
     - M4
     - y 44.460
   * - ``ls_data[51]``
     - input
     - west
     - M4
     - y 45.036
   * - ``ls_quad[1]``
     - input
     - west
     - M4
     - y 45.420
   * - ``ls_data[62,59,56:55,50,48:47,45,42]``
     - input
     - west
     - M4
     - y 45.612 to 54.156, bits mixed
   * - ``ls_addr[25:0]``
     - input
     - west
     - M4
     - y 70.668 to 106.284, bits mixed
   * - ``l2rd_req_addr[25:4]``
     - output
     - north
     - M5
     - x 27.660 to 35.628, bits mixed
   * - ``l2wr_valid``
     - output
     - north
     - M5
     - x 49.452
   * - ``l2rd_req_addr[0]``
     - output
     - north
     - M5
     - x 50.988
   * - ``l2rd_rsp_tag[2]``
     - input
     - north
     - M5
     - x 51.372
   * - ``l2rd_req_addr[3:1]``
     - output
     - north
     - M5
     - x 51.948 to 52.140, bits mixed
   * - ``l2rd_rsp_tag[3]``
     - input
     - north
     - M5
     - x 52.236
   * - ``l2rd_req_tag[3:1]``
     - output
     - north
     - M5
     - x 52.620 to 52.812, bits mixed
   * - ``l2rd_rsp_tag[1:0]``
     - input
     - north
     - M5
     - x 52.908 to 53.100
   * - ``l2rd_req_tag[0]``
     - output
     - north
     - M5
     - x 53.484
   * - ``l2rd_req_credit``
     - input
     - north
     - M5
     - x 53.868
   * - ``l2rd_req_valid``
     - output
     - north
     - M5
     - x 53.964
   * - ``l2rd_req_tag[5:4]``
     - output
     - north
     - M5
     - x 54.156 to 54.252
   * - ``l2rd_rsp_tag[5:4]``
     - input
     - north
     - M5
     - x 54.540 to 54.636
   * - ``l2rd_rsp_valid``
     - input
     - north
     - M5
     - x 54.732
   * - ``l2_link_up``
     - output
     - north
     - M5
     - x 55.308
   * - ``l2wr_credit``
     - input
     - north
     - M5
     - x 56.940
   * - ``l2wr_data[99]``
     - output
     - north
     - M5
     - x 62.700
   * - ``l2wr_addr[25:0]``
     - output
     - north
     - M5
     - x 67.692 to 74.892, bits mixed
   * - ``l2wr_data[255:100,98:0]``
     - output
     - north
     - M5
     - x 74.988 to 177.900, bits mixed
   * - ``l2rd_rsp_data[255:0]``
     - input
     - north
     - M5
     - x 177.996 to 202.476, bits mixed
   * - ``apb_pwdata[12:10]``
     - input
     - south
     - M5
     - x 2.028 to 2.220
   * - ``apb_prdata[25:10,8:1]``
     - output
     - south
     - M5
     - x 43.404 to 52.236, bits mixed
   * - ``pclk``
     - input
     - south
     - M5
     - x 52.332
   * - ``apb_prdata[30,26,9,0]``
     - output
     - south
     - M5
     - x 52.620 to 53.196
   * - ``rst_n``
     - input
     - south
     - M5
     - x 53.484
   * - ``apb_prdata[31,29:27]``
     - output
     - south
     - M5
     - x 53.868 to 54.252, bits mixed
   * - ``apb_paddr[11:10,5:2]``
     - input
     - south
     - M5
     - x 55.308 to 55.788, bits mixed
   * - ``apb_pwdata[0]``
     - input
     - south
     - M5
     - x 56.652
   * - ``apb_paddr[1]``
     - input
     - south
     - M5
     - x 56.748
   * - ``apb_pwrite``
     - input
     - south
     - M5
     - x 56.844
   * - ``apb_paddr[9:6,0]``
     - input
     - south
     - M5
     - x 56.940 to 58.380, bits mixed
   * - ``apb_psel``
     - input
     - south
     - M5
     - x 59.340
   * - ``apb_penable``
     - input
     - south
     - M5
     - x 59.436
   * - ``presetn``
     - input
     - south
     - M5
     - x 59.916
   * - ``apb_pready``
     - output
     - south
     - M5
     - x 60.588
   * - ``apb_pslverr``
     - output
     - south
     - M5
     - x 60.876
   * - ``scan_en``
     - input
     - south
     - M5
     - x 101.868
   * - ``clk``
     - input
     - south
     - M5
     - x 112.524
   * - ``scan_out[15:0]``
     - output
     - south
     - M5
     - x 123.660 to 125.100, bits mixed
   * - ``apb_pwdata[31:13,9:1]``
     - input
     - south
     - M5
     - x 217.452 to 221.388, bits mixed
   * - ``scan_in[15:0]``
     - input
     - south
     - M5
     - x 221.484 to 222.924, bits mixed

Port timing
-----------

The figures are read from each corner's Liberty at a transition of 20 ps on the clock and data pins and a load of 10 fF. Setup and hold are counted from the clock edge at the block's clock pin and hold the block's 5% derate. Clock to output and insertion are without the derate, which the parent applies to the block's arcs.

Setup and hold at the inputs, worst over each group's pins (ps):

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - load-store write port
     - ``clk``
     - -6.0
     - -31.3
     - -41.9
     - 176.2
     - 139.6
     - 119.6
   * - L2 read request and return
     - ``clk``
     - 12.3
     - -16.4
     - -31.6
     - 137.8
     - 116.3
     - 107.0
   * - L2 write
     - ``clk``
     - -47.6
     - -52.8
     - -53.0
     - 127.6
     - 111.4
     - 101.5
   * - APB
     - ``pclk``
     - 375.0
     - 247.6
     - 174.7
     - -5.7
     - 2.9
     - 6.3
   * - scan
     - ``clk``
     - 57.2
     - 18.1
     - -4.4
     - 153.4
     - 122.3
     - 107.7
   * - scan
     - ``pclk``
     - 151.6
     - 99.5
     - 72.5
     - -88.3
     - -61.4
     - -41.5
   * - resets
     - ``clk``
     - -153.9
     - -123.9
     - -103.9
     - 
     - 
     - 
   * - resets
     - ``pclk``
     - 24.4
     - 12.3
     - 6.2
     - 
     - 
     - 

Clock to output, latest and earliest over each group's pins (ps):

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - late SS
     - late TT
     - late FF
     - early SS
     - early TT
     - early FF
   * - load-store write port
     - ``clk``
     - 427.4
     - 307.4
     - 240.9
     - 400.6
     - 292.7
     - 231.7
   * - L2 read request and return
     - ``clk``
     - 497.8
     - 352.8
     - 272.7
     - 398.3
     - 290.9
     - 230.1
   * - L2 write
     - ``clk``
     - 542.6
     - 384.3
     - 296.0
     - 389.9
     - 285.7
     - 226.7
   * - L2 link
     - ``clk``
     - 493.7
     - 349.9
     - 270.0
     - 466.4
     - 334.1
     - 260.2
   * - APB
     - ``pclk``
     - 228.3
     - 156.1
     - 116.0
     - 183.4
     - 129.7
     - 99.0
   * - scan
     - ``clk``
     - 559.1
     - 391.2
     - 295.5
     - 387.0
     - 278.2
     - 217.6
   * - scan
     - ``pclk``
     - 210.2
     - 148.2
     - 112.2
     - 204.8
     - 144.9
     - 110.1

Clock insertion from the clock pin to the registers and SRAMs (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - early SS
     - early TT
     - early FF
     - late SS
     - late TT
     - late FF
   * - ``clk``
     - 213.7
     - 162.0
     - 132.8
     - 290.2
     - 219.8
     - 179.6
   * - ``pclk``
     - 49.4
     - 39.3
     - 33.3
     - 57.6
     - 44.2
     - 36.8

.. generated tables, end

Known limitations
-----------------

The pending list is empty. Open items of release 1.2.1:

* Cells against the plan. The planned size is 80,100 synthesized cells, release 1.1's count with ``LANES`` at 5, and the placed count is held to it within a fifth (Fellfield-FRC specification, Planned size). The requirements' about 50,000 cells was an estimate, corrected at release 1.1 on the count by unit and what limits it (runs, Area recovery of release 1.1, What limits the count). The layout has 91,297 placed cells, 1.14 times the plan, within the check's fifth, and 53.3% utilization at the first floorplan (whole run R). The locked ``cells = 100000`` is the limits' ceiling on synthesized cells, which the design meets at 81,163, and not the planned size.
* SRAM gates. The SRAMs are clocked only in access cycles, in reset and in shift. In scan shift their contents are lost, and a core reset must follow test before operation.

Clocks and timing:

* The clock structure is a miss of the plan. The plan's placed trunk was not kept, because three attempts at it missed the closure bar for the clock on clock power and skew, and the block has the tree builder's own tree instead (runs: Clock structure and hold at their causes). The trunk's gain, about 2,000 fewer hold buffers in runs I and J, is given up.
* The specification's insertion cap and port-register spread, and skew at the registers to 39.6 ps, are checked by the own clock-tree check, at SS only (Clocks and timing). The plan's bar of 30.3 ps is read from sign-off's figure.
* The port's clock net and the three levels of buffers below it are drawn at the least width with double spacing, because double width is not on the width tables of M2 to M7 (Fellfield-FRC floorplan, Top of the tree). Sign-off's routing check holds nets with a non-default rule to the LEF's spacing only, so the double spacing is not checked.
* A change of ``scan_en`` is not timed at sign-off (Scan).
* Timing through the SRAMs rests on their typical views at every corner and is an estimate. The three corners share one RC model (Views).
* The block's constraints bound the crossings between ``clk`` and ``pclk`` at one core period. The Liberty models leave these bounds out, and the views check's parent has none either, so a port path that crossed between the clocks would pass that check unseen. No port path of the block crosses.

Views:

* The views check leaves the parent's wires ideal and unrouted. It shows that the LEF places and that its pins match the Liberty, not that a parent routes to them.
* The models' pin capacitances, transition and capacitance limits, minimum period and pulse widths are not compared with flat timing.
* The scan shift mode has no model, and its flat timing is left to the parent.
* Sign-off's mean arrival of ``pclk`` at SS in whole run M (60.4 ps) lies 3.6 ps above the models' late ``pclk`` insertion at SS (56.8 ps). Sign-off times the clock ports with the constraints' driving cell (a BUFx2), and the models leave it out so that the parent's own driver counts instead. The effect of the driving cell was measured on run L's layout only, where the gap was 9.9 ps (69.1 against 59.2 ps). There ``make clock-latency`` on run L's database and SS parasitics put the late-derated mean arrival at the 59 ``pclk`` registers at 74.4 ps with the driving cell and 51.6 ps without it, and at the 16,545 ``clk`` registers at 256.6 and 249.3 ps, so the driving cell added 22.8 ps to ``pclk`` and 7.3 ps to ``clk``, more than that gap. The rest follows from the different measures (sign-off's is a mean over the registers, the models' insertion is the latest over both edges), and was not split further. The parent's driver sees the pins' own capacitance (2.69 fF at ``pclk`` and 1.39 fF at ``clk`` in the final SS model).
* The SPEF names the port nets by the block's ports, so a flat timing inside a parent annotated 831 of them only in part (tried on whole run G's views). The block has not been timed flat inside a parent.
* The views check runs in ``make signoff``, not in CI.

Power and layout:

* The drop is static only, with the supplies ideal at the feed points. No dynamic drop was computed.
* The SRAMs' power is their Liberty power and 3 mW each, and the activity has no glitches, so the power and the drop are estimates (Power).
* The DRC deck runs on a sample of the die's windows in each draw, and the part of the die that no draw covers is not checked by the deck. Whole run M's draw covered 69 of the die's 345 windows and passed. Its 95,564 markers in the 12 rule classes that stock blocks break too are not judged.
* The SRAMs are black boxes at DRC and LVS.

Verification (Fellfield-FRC verification, Limits of the bench):

* Whole run M's mutant draw, and the release run's, which drew the same mutants, caught 27 of 30 mutants over all modules and 19 of 20 in control logic. Four survive (Fellfield-FRC verification, Release 1.1): the packer's ``idle`` held at 1, which the encoder's unit bench catches, and three in the encoder, the second-pass fit gate without its reset term, the error gate held open, and one carry bit of subblock 15's compressor in the error unit. Those three are proved to change no port that the packer reads (``make mutant-proofs``), but sign-off counts them as survivors, since it compares every output in every cycle.
* The errors at the cap are seen only through the extra flags, and ``test=encoder`` probes one residual at a time, so a fault in one texel cell of the error unit is found only for the residuals probed.
* Eviction order and the LRU choice are checked only through the data and the order of copies of one address. The round-robin between full and merged blocks is checked only in the directed run, against a run of three blocks of one kind.
* The testbench's bound of four ``clk`` edges on a read's answer rests on the synchronizer depth of the RTL, which the specification does not state. The first cycle in which an APB transfer executes after a core reset is bounded, not checked (Resets).
* A counter write in the cycle of a counted event is not exercised.
* Ports are sampled at clock edges, so a glitch or an unknown value between edges is not seen.
* Simulation of the RTL from an all-ones start stops at time 0 on the gather unit's open-way assertion. The netlist, which carries no assertions, runs from all ones.
* The project's SRAM models return a read of a row written at the same edge inverted, and stop the run on such a collision from the first edge at which both ports are idle. A parent simulation with these models behaves the same.
