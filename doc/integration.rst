Integration notes
=================

``frc`` is one hard macro for each shader core, twelve in the GPU. It is handed over as GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and the SDC of each mode. The ports, registers and protocol rules are in the interface description (Fellfield-FRC interface).

Obligations of the L2 slice
---------------------------

* Grant read and write credits only while ``l2_link_up`` is high, at most 63 outstanding on each channel.
* When ``l2_link_up`` falls, drop every outstanding read of this instance and take back its credits.
* Return every read with its request's tag. Returns need no credit and are never refused.
* Keep the order of a write and a later read of the same block address.

Obligations of the shader core and the GPU
------------------------------------------

* A block address belongs to one instance at a time. Before another shader core writes a block address that this instance may hold, software flushes this instance (``CONTROL.FLUSH``) and waits for ``STATUS.FLUSH_DONE``. The unit that moves work between shader cores must enforce this, because read-merge writes back whole lines and two instances holding partial writes to one block would lose one core's texels.
* Flush at the end of every dispatch whose results are read by another agent, since a partial block stays open until its set needs the way.
* Hold ``rst_n`` low for at least four ``clk`` cycles, and ``presetn`` for at least four ``pclk`` cycles, with the clocks running.

Clocks and timing
-----------------

Port budgets count from the mean clock arrival at the block's registers. The block's insertion delay (at most 350 ps at SS) is therefore not charged to the ports, and the parent must balance its own clock to that mean. Port registers are clocked within 30 ps of it. In whole run G the mean arrival at the registers is 245 ps at SS, 190 ps at TT and 162 ps at FF, and the port registers lie within 18.7 ps of it at SS (runs: Sign-off runs). Hold inside the block is +6.6 ps at FF in that run, on SRAM write-data pins; timing the block flat inside the parent can read internal hold a few picoseconds worse than the block alone, so the parent's flat timing has to check it.

Power
-----

The block's power pins are the M9 straps. Static IR drop inside the block is held to 2% of the supply with the feed points on those straps. The parent's own drop adds to this, so the limit is shared between the two levels.
