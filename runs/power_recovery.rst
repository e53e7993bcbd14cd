Power recovery of release 1.2
=============================

Power of release 1.1
--------------------

Release 1.1's whole run M gives 100.1 mW at TT on the bench's workload, of which the nine SRAMs take 78.7 mW. This record divides that power by unit and by SRAM clock pin, counts how often each SRAM port and each register bank is used on the workload, and computes from both what clock gates on the SRAM clock pins and on the register banks should save. It is the reason for the RTL change of release 1.2 (Fellfield-FRC specification, Clock gating).

The layout is run M's, rebuilt by ``make handoff`` from a clean build of commit 7d77e5a on this machine. Its GDS, netlist and SPEF have the SHA-256 sums of run M's record (b1904c2a..., 5ee40c5b..., ba69334b...). Sign-off's power check ran alone on it and passed with 100.08 mW:

.. code-block:: sh

   make handoff
   signoff run signoff/frc.toml --only power -j 4 --out build/signoff/base_power
   make activity
   python3 flow/power_parts.py build/signoff/base_power/power/instances.tsv build/activity

.. list-table:: power at TT on the workload (sign-off, ``base_power``)
   :header-rows: 1

   * - part
     - mW
   * - SRAMs (``macro_power_mw``), of which 27.0 are the 3 mW a macro that the configuration adds
     - 78.70
   * - sequential cells
     - 11.54
   * - clock network
     - 5.02
   * - combinational cells
     - 4.82
   * - block
     - 100.08

The workload runs 6,691 cycles of ``clk`` (6,093.9 ns of window), 40 of them in reset, and sends 1,504 blocks: 609.9 nJ, or 0.405 nJ a block.

By unit, with each instance counted under the first level of its name (``flow/power_parts.py``; the 27.0 mW of ``macro_mw`` come on top):

.. list-table::
   :header-rows: 1

   * - unit
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - block store, with the eight register files
     - 48.35
     - 0.27
     - 1.03
     - 49.65
   * - top level, clock tree, fill and hold buffers
     - 3.30
     - 6.47
     - 0.05
     - 9.82
   * - read-merge, with the return buffer
     - 4.10
     - 0.00
     - 0.13
     - 4.24
   * - eviction
     - 4.18
     - 0.01
     - 0.00
     - 4.19
   * - encoder
     - 1.64
     - 0.31
     - 0.01
     - 1.96
   * - gather
     - 1.21
     - 0.06
     - 0.00
     - 1.28
   * - intake
     - 0.70
     - 0.08
     - 0.00
     - 0.78
   * - packer
     - 0.62
     - 0.06
     - 0.00
     - 0.68
   * - registers
     - 0.37
     - 0.00
     - 0.00
     - 0.38
   * - decoder, APB slave, reset synchronizer
     - 0.10
     - 0.01
     - 0.00
     - 0.11

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin (``rclk`` and ``wclk`` of the eight register files, ``clk`` of the return buffer) is charged 1.345 pJ at each edge by its Liberty, whether the port is accessed or not, which is 2.96 mW at 1.1 GHz. The 17 pins are tied to the free-running ``clk`` and take 50.3 mW, half the block's power. ``make activity`` counts the accesses in the bench's workload run, with a probe bound into the design:

.. list-table::
   :header-rows: 1

   * - macro and port
     - accessed cycles after reset
     - share
   * - each register file, read
     - 1,504
     - 22.6%
   * - each register file, write
     - 1,494 to 1,501
     - 22.5%
   * - return buffer, write of a return
     - 31
     - 0.5%
   * - return buffer, merge read
     - 31
     - 0.5%

No port is accessed in reset. The block store is read once a block, in all eight files, and written once a quad, in the two files of the quad.

Register banks
~~~~~~~~~~~~~~

Of the 16,513 flops of the ``clk`` domain, 10,388 stand behind release 1.1's 33 gates. The other 6,125 are clocked at every edge, in 320 banks that each load under one enable, and 818 of them load in every cycle. The probe gives each bank's enable as written in the RTL and counts the cycles in which it is true; a bit that changes with its enable low fails the count, and none did. The widest banks:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
     - load share
   * - eviction
     - merged-block slots (three)
     - 1,632
     - 0.5%
   * - eviction
     - spare full-block slots (two)
     - 1,088
     - 0.1%
   * - block store
     - read register
     - 512
     - 22.6%
   * - eviction
     - full-block queue (64 entries)
     - 384
     - 22.2%
   * - intake
     - skid buffer (two entries)
     - 320
     - 0.1%
   * - read-merge
     - decode register
     - 300
     - 0.5%
   * - read-merge
     - return capture, credits and flags
     - 277
     - 100%
   * - gather
     - stage 2 register
     - 234
     - 90.1%
   * - registers
     - event counters (seven)
     - 224
     - 0 to 90.2%
   * - gather
     - stage 1 register
     - 192
     - 90.1%
   * - intake
     - port register
     - 165
     - 100%
   * - read-merge
     - row flags: reads needed, pending, returned
     - 3 x 64
     - 0.9% each set

The gated flops of release 1.1 show what a gate saves. A scan flop clocked at every edge takes 1.29 uW (the 1,536 ``SDFHx1`` of the merged-block slots), and one behind a gate that opens in 0.5% of cycles takes 0.04 uW (the decoder's 2,077). A gate takes 0.40 uW at a share of 0.5% and 0.9 to 1.1 uW at 23%.

Computed saving
~~~~~~~~~~~~~~~

A gated SRAM pin or flop keeps the power of the cycles in which its gate is open: its loads and the 40 cycles of reset. Each new gate costs ``0.40 + 2.9 s`` uW at an open share ``s``. With the gates of the plan (Fellfield-FRC specification, Clock gating), ``flow/power_parts.py`` computes:

.. list-table::
   :header-rows: 1

   * - gates
     - power now (mW)
     - open share
     - saving (mW)
   * - 16 register-file clock pins
     - 47.39
     - 23.0%
     - 36.49
   * - return buffer clock pin
     - 2.96
     - 1.5%
     - 2.91
   * - merged-block and spare slots
     - 3.53
     - 1.1% and 0.7%
     - 3.50
   * - block-store read register and full-block queue
     - 1.20
     - 23.1% and 22.6%
     - 0.93
   * - skid buffer, decode and launch registers
     - 0.87
     - 0.7% and 1.1%
     - 0.86
   * - row flags, L2 request, APB answer, row and address of the read register
     - 0.38
     - 0.8 to 22.6%
     - 0.37
   * - the 30 new gates' own power
     -
     -
     - -0.03
   * - net saving
     -
     -
     - 45.03

That would take the block from 100.1 to about 55.1 mW on the workload, mostly in the SRAMs. A first version of the plan also gated event counters 1 to 6, for 0.23 mW more (45.25 mW in all); they went back to the free clock (Fellfield-FRC specification, Clock gating). The computation leaves out the clock network's share: the wires and buffers behind a closed gate also stop, so the measured saving in the clock network should be larger, and the tree behind the new gates costs some of it back. The recirculating multiplexers stay in the RTL and keep their power.

Power of release 1.2
--------------------

Release 1.2's RTL puts a gate on each of the 17 SRAM clock pins and on 13 register banks (commits 68b5ac6 and 24a7f57), and is proved equal to release 1.1's at the ports (Verification, Release 1.2). Whole run N (Sign-off runs, Release 1.2: whole run N) measured its layout on the same workload. Its power check, against run M's and the computation above:

.. list-table::
   :header-rows: 1

   * - part (mW, TT, workload)
     - release 1.1, whole run M
     - release 1.2, whole run N
     - measured saving
   * - SRAMs (27.0 of each figure are the configuration's 3 mW a macro)
     - 78.70
     - 39.44
     - 39.26
   * - sequential cells
     - 11.54
     - 5.96
     - 5.58
   * - clock network
     - 5.02
     - 2.57
     - 2.46
   * - combinational cells
     - 4.82
     - 5.09
     - -0.27
   * - block
     - 100.08
     - 53.07
     - 47.02

By unit, the block store fell from 49.65 to 12.83 mW, the read-merge unit from 4.24 to 0.60, the eviction unit from 4.19 to 0.29 and the intake from 0.78 to 0.36 mW; the top level with the clock tree, fill and hold buffers fell from 9.82 to 7.62 mW. The 63 gates take 0.05 mW. The workload's energy fell from 609.9 to 323.4 nJ, or from 0.405 to 0.215 nJ a block of its 1,504.

The computation gave a net saving of 45.03 mW, and the measured one is 47.02 mW, 4.4% more. The difference is within the 10% that the plan allows, and comes from the clock network and the tree: the computation counts only the flops' and SRAMs' own clock pins, while the wires and buffers that drive them also stop behind a closed gate, and the bank gates let the tree builder drop part of the tree that fed the gated flops.

Idle power
~~~~~~~~~~

``make idle-power`` runs the final netlist in the simulator with ``clk`` at 909 ps and ``pclk`` at 5 ns, both resets released, the L2 link up with its credits granted and no other traffic, and then gives the power engine that sign-off uses the activity of 1,000 ``clk`` cycles, with the TT libraries, the SPEF at TT and the functional SDC. It is an own figure, not sign-off's. The SRAMs' 3 mW each are added as the sign-off configuration adds them.

.. list-table::
   :header-rows: 1

   * - part (mW, TT, idle)
     - release 1.1 (run M's views)
     - release 1.2 (run N's views)
   * - sequential
     - 8.14
     - 2.12
   * - combinational
     - 0.03
     - 0.05
   * - clock network
     - 4.09
     - 1.44
   * - SRAMs, of which 27.0 is the configuration's 3 mW a macro
     - 78.47
     - 28.16
   * - block
     - 90.72
     - 31.77

In release 1.1 an idle block took 91% of its workload power, because the SRAM clock pins and the ungated banks ran at every edge. In release 1.2 the SRAMs' clock pins are still, the 63 gates are closed, and what is left is the configuration's SRAM allowance, the free-running registers and the tree up to the gates. Every pin of the netlist had activity from the simulation (100%). ``make idle-power-fails`` shows the script failing on an activity file of another design, at 0% of the pins.

The combinational cells take 0.27 mW more than in release 1.1: the gates' enables are new logic, and the layout has 586 more cells than run M's. The SRAMs' part of the saving rests on the macros' typical-only Liberty views, which charge each clock edge whether the port is accessed or not, so it is an estimate (Fellfield-FRC specification, Clock gating).

Paths through the gates
~~~~~~~~~~~~~~~~~~~~~~~

``flow/gate_paths.tcl`` times every gate's enable and every SRAM's inputs at SS. Before detailed routing it read the first trial layout on global-route parasitics (all 69 gates of the first RTL met, the worst the return buffer's gate at +110 ps), and after it the final layout of run N on the SS SPEF:

.. list-table::
   :header-rows: 1

   * - path, final layout, SS
     - worst slack (ps)
   * - enable of the return buffer's gate (from the captured return's tag through the pending flags)
     - +37.7
   * - enable of the skid buffer's gate (from the gather unit's set state)
     - +304.9
   * - enables of the other new gates (the spare slots' gate the worst, from the core reset's synchronizer)
     - +87.6 or more
   * - enables of release 1.1's 33 gates (the packer's entry gate the worst)
     - +49.0 or more
   * - setup into the SRAM inputs
     - +35.6 to +227.4
   * - hold into the SRAM inputs at SS
     - +76.2 to +100.9

With the SRAM gate hung one level above the nearest register leaf, the first trial layout took 3,508 hold buffers; at two levels, 3,170 (trial layouts with 69 gates), and run N's layout with 63 gates took 2,966, against run M's 2,687. Sign-off's hold at FF, which covers the SRAM inputs' 50 ps, is +13.0 ps in run N.
