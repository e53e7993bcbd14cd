Sign-off runs
=============

Each run below is ``make signoff`` from a fresh clone of the commit named, with an empty build folder: synthesis, the layout flow to GDS, the whole ``signoff run`` in both modes (8 jobs) and the project's own checks on the routed database. Other runs named here are single checks (``signoff run --only``) on a layout built from the same scripts, and say so.

Power grid and static drop
--------------------------

Drop is sign-off's, at the power of the workload run (``test=workload``) at TT, fed at the points of ``power.sources``.

.. list-table::
   :header-rows: 1

   * - grid
     - feed
     - power (mW)
     - VDD drop
     - VSS drop
     - run
   * - M7, M8, M9 every 21.6 um; core M5 straps only over the SRAMs
     - 18 points a rail, one on a strap under each pad
     - 108.5
     - 11.50% (80.5 mV)
     - 13.70% (95.9 mV)
     - ``--only power,ir`` on the routed layout of the first pass (21:42)
   * - M8, M9 every 5.4 um, M7 every 10.8 um, M5 every 1.08 um over each SRAM
     - 16 um pads, three points on each of the three straps under a pad
     - 108.4
     - 2.52% (17.6 mV)
     - 1.91% (13.4 mV)
     - ``--only power,ir`` on a layout rebuilt with that grid (22:27)
   * - as above, M7 every 5.4 um
     - as above
     - 108.3
     - 1.81% (12.7 mV)
     - 1.25% (8.7 mV)
     - whole run A
   * - the same grid
     - as above
     - 108.2
     - 1.80% (12.6 mV)
     - 1.25% (8.7 mV)
     - whole run C

On the first grid the drop peaked at 60 mV over the block-store SRAMs and was about 30 mV over the logic west of them. Of the 108 mW, 78.6 mW is the SRAMs' (their Liberty power and 3 mW each). Each register file's M4 supply rows met only one or two core M5 straps, and the current then ran along M6 to M7 straps 21.6 um apart. With the second grid the logic saw 1 to 2 mV and the SRAMs 12 to 17.6 mV, the most on the two abutting pairs; halving the M7 pitch brought the worst to 12.7 mV. Global routing had used 22% of M7 before, and 21% after.

Whole run A: commit 467a149 (23:02)
-----------------------------------

::

   PASS  power        4 of 4 items passed, 2795 s
   PASS  ir           2 of 2 items passed, 3406 s
   FAIL  gatesim      0 of 22 items passed, 3465 s
           fail synth/test=workload: fails from ones: %Error: fakeregfile_64x64.sv:31: Assertion failed in
           frc_tb.dut.u_u_block_store.g_macro[6].u_ram.u_macro: ... row 63 read and written in one cycle
   PASS  drc          3 of 3 items passed, 3930 s
   PASS  routing      6 of 6 items passed, 4015 s
   FAIL  clocks       14 of 16 items passed, 4998 s
           fail slew/func/TT: 178.19 ps (at most 60), u_evict.spare_texels[1][147]$_DFFE_PP_/CLK; 211 of 22648 pins over
   SIGNOFF FAIL frc (not signed off): 26 passed; failed: gatesim, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

   CHECK clock_tree FAIL clk: insertion 358 ps (registers 265 to 348, SRAMs 298 to 358 ps), skew 83 ps, 744 port
         registers within 22 ps of the mean 274 ps; ... clk insertion 358 ps above 350 ps

Every other check passed: lock, design, size, placement, structure, grid, crossings, LVS, equivalence, bench, electrical, parasitics, slack (setup +42.1 ps at SS, hold +6.2 ps at FF), corners, coverage, macros, power, IR drop, RTL, DRC (no marker beyond the classes of a stock block, on 89 of the die's 442 windows), routing, mutants, exceptions, constrained, SDC and goals. The own scan shift, four-state and Vt checks passed.

Both failures were mended, each with a change of its own:

* Gate simulation from all ones. Every bench run, on both netlists, stopped at time 0 in the register-file model: the block-store enables and addresses start at one, so row 63 was read and written at the first edge, before the reset had reached a flop. The random starts all passed. A real macro then returns undefined data and nothing reads it, so the model now returns such a read inverted, which any use fails in the bench's data checks, and stops the run on a collision only from the first edge at which both ports are idle, which the reset brings. The unit bench's collision case still fails on both counts (``make sim-ram-fails``). ``--only gatesim`` with the new model, on the layout rebuilt for the second grid: 22 of 22 runs passed (00:13).
* Clock slew at TT. Each SRAM clock pin loads 25 fF, as much as fifty flops, and the pins hung on the register leaves, two to four on a leaf: the six leaves that held them drove 40 to 51 flops at up to 178 ps. Each pin now has a ``BUFx4`` of its own at the leaf level (``flow/cts_post.tcl``). On a layout rebuilt so, the flow's timing at TT put no register clock pin over 60 ps, and the own clock-tree check read 311 ps of insertion (SRAMs 293 to 311 ps) and 32 ps of skew (00:47).

Whole run B: commit ac30f55 (00:50)
-----------------------------------

Run B took in both mends. It was stopped at about 02:17, when the machine was shut down, with lock, placement, size, design, structure, grid, equivalence, LVS, bench, electrical, parasitics, slack, corners, crossings, coverage, RTL, macros, power, gate simulation (22 of 22), IR drop, routing, DRC and mutants passed, and clocks, SDC, constrained, exceptions, goals, record and the own checks still running. Its build folder was lost with the machine, so none of its figures are used here.

Whole run C: commit c7797e7 (02:20)
-----------------------------------

Run C is run B's design again, with the SRAM unit bench added to CI. It is the run that signs the block off (``make signoff SIGNOFF_ARGS=--record``, which also wrote ``runs/signoff.csv``). The flow took four minutes and the sign-off run 44.

::

   PASS  slack        36 of 36 items passed, 1037 s
   PASS  gatesim      22 of 22 items passed, 2345 s
   PASS  power        4 of 4 items passed, 2356 s
   PASS  clocks       16 of 16 items passed, 2464 s
           slew/func/TT : 32.706 ps (at most 60), u_encoder.g_lane[4].u_lane.span[39]$_DFF_P_/CLK; 0 of 22648 pins over
           port_skew/func/SS/clk : 0.023654 ns (at most 0.04545), u_packer.l2wr_data[27]$_DFF_P_/CLK at 0.2986, mean 0.275
   PASS  drc          3 of 3 items passed, 2500 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 124897 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2564 s
           drop/VDD : 1.8034 % (at most 2), 12.6 mV at u_block_store.g_macro[6].u_ram.u_macro (93.572, 101.856)
           drop/VSS : 1.2454 % (at most 2), 8.72 mV at u_block_store.g_macro[1].u_ram.u_macro (85.212, 59.856)
   PASS  mutants      2 of 2 items passed, 2617 s
           note: survivor 95 (control): rtl/frc_regs.sv:124: 'rst_n && pending' stuck at 1 as the condition of
           'if (rst_n && pending) begin', in the logic of u_regs.core_rdata
   SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   CHECK xprop PASS 0 unknown in 856 samples (3 core and 2 APB resets, 18 reads, 19 blocks written), 0 blocks with
         unknown data, 0 errors, clock gates: 48 bound, 48 idle through a reset, 0 short of pulses
   CHECK scan_shift PASS 16 chains, 22648 scan flops, 59 to 1508 long, 2520 bits checked, 0 errors
   CHECK vt_mix PASS SLVT 4.5% (5598), LVT 11.8% (14603), RVT 83.7% (103589) of 123790 cells, 149416 fill, tap,
         decap and macro instances left out
   CHECK clock_tree PASS clk: insertion 311 ps (registers 265 to 296, SRAMs 293 to 311 ps), skew 32 ps, 744 port
         registers within 22 ps of the mean 275 ps; pclk: insertion 56 ps ..., parasitics extracted
   CHECK cells_util FAIL 123790 placed cells, 2.48 times the planned 50000, utilization 52.6% at the first
         floorplan (20918 of 39781 um2): cell count off the plan by more than 20%

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run C)
     - SS
     - TT
     - FF
   * - setup, functional mode (ps)
     - +38.7
     - +236.2
     - +290.2
   * - setup, shift mode (ns)
     - +5.56
     - +5.69
     - +5.77
   * - hold, both modes (ps)
     - +21.1
     - +16.5
     - +7.7
   * - mean clock arrival at the registers (ps)
     - 275
     - 209
     - 173

Every slack item passed, so TNS is 0 in every mode and corner. Power at TT on the workload run is 108.2 mW, of which 78.6 mW is the SRAMs', 6.5 mW the clock's and 1.3 mW leakage. The layout has 123,790 cells (109,424 synthesized), 829,907 um of wire and no router violation. The one own check that fails, cells against the plan, is on the pending list.

Whole run D: commit 98ae758 (03:16)
-----------------------------------

Run D repeats run C from a fresh clone after the placed trunk was added as an option that is off by default, with ``make signoff`` and no ``--record``, so that sign-off compares its figures with run C's. The flow's databases after the clock tree and global routing are bit for bit those of run C.

::

   PASS  mutants      2 of 2 items passed, 2391 s
   PASS  clocks       16 of 16 items passed, 2442 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks read as in run C, cells against the plan failing on the same 123,790 cells.

Whole run E: commit 6f4afe4 (04:29)
-----------------------------------

Run E is the design of runs C and D with the bench's reads of ``CNT_WRITES`` under traffic and the trunk's router commands moved behind the hooks in ``tools/``. The layout and every recorded figure are run C's, and the control mutant that survived in C and D is caught.

::

   PASS  mutants      2 of 2 items passed, 2580 s
           all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks read as in runs C and D.

Whole run F: commit 4864e61 (06:32), stopped
--------------------------------------------

Run F is the first whole run with the placed trunk and its gate copies (Fellfield-FRC floorplan, Clock structure), with the hold margin of 10 ps of the runs before. It was stopped about half an hour into sign-off, so that run G could have the machine, once a slack run on a layout rebuilt with a 16 ps hold margin had read the better hold (below). By then 19 checks had passed, and none had failed, among them structure, equivalence and RTL with the 255 gate copies, and gate simulation on the final netlist:

::

   PASS  structure    7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  bench        15 of 15 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1096 s
   PASS  slack        36 of 36 items passed, 1246 s
   PASS  gatesim      22 of 22 items passed, 1866 s

The others that passed were lock, placement, size, grid, design, crossings, coverage, parasitics, electrical, corners, macros and power. Not judged: IR drop, DRC, routing, mutants, clocks, SDC, constrained, exceptions, goals and the record, and none of the own checks ran.

The same scripts, run in a second build folder before run F, gave the layout on which the own checks and ``signoff run --only timing`` were read: setup +26.5 ps at SS, hold +2.8 ps at FF on the write-data pins of a block-store register file, all 8 timing checks passing, and the own clock-tree check 292 ps of insertion (registers 216 to 268 ps, SRAMs 274 to 292 ps), 51 ps of skew, port registers within 17 ps of the mean. The worst hold path ran from a ``command_data`` flop of tap 1,2 to the SRAM's ``wclk`` on tap 1,1, whose clock paths share the trunk only down to the centre buffer (5.3 ps of pessimism removed), and the SRAM pin's clock came 40 ps after the flop's. With the hold margin raised to 16 ps and the flow rebuilt from placement, ``signoff run --only slack`` read setup +34.8 ps at SS and hold +6.6 ps at FF (+23.2 at TT, +35.9 at SS).

Whole run G: commit 12801da (07:09)
-----------------------------------

Run G is run F's design with the hold margin of 16 ps. It is the run that signs off the block with the placed trunk (``make signoff SIGNOFF_ARGS=--record``, which rewrote ``runs/signoff.csv``). The flow took four minutes and the sign-off run 43.

::

   PASS  structure    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  slack        36 of 36 items passed, 887 s
           hold/func/FF : 0.006582 ns (at least 0), u_block_store.command_data[70]$_DFF_P_/QN to
           u_block_store.g_macro[3].u_ram.u_macro/wdata_in[6]
   PASS  rtl          7 of 7 items passed, 1949 s
   PASS  clocks       16 of 16 items passed, 2192 s
           port_skew/func/SS/clk : 0.018748 ns (at most 0.04545), u_encoder.g_lane[3].u_lane.residual[43]$_DFF_P_/CLK
           at 0.2259, mean 0.2446; 0 of 774 port registers over
           slew/func/TT : 24.546 ps (at most 60), u_encoder.g_lane[0].u_lane.error_carry[112]$_DFF_P_/CLK; 0 of 22648 pins over
   PASS  ir           2 of 2 items passed, 2240 s
           drop/VDD : 1.8094 % (at most 2), 12.7 mV at u_block_store.g_macro[6].u_ram.u_macro (93.572, 101.856)
           drop/VSS : 1.2554 % (at most 2), 8.79 mV at u_block_store.g_macro[1].u_ram.u_macro (85.212, 59.856)
   PASS  drc          3 of 3 items passed, 2352 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 124063 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2528 s
           all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  routing      6 of 6 items passed, 2567 s
   SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   CHECK xprop PASS 0 unknown in 856 samples (3 core and 2 APB resets, 18 reads, 19 blocks written), 0 blocks with
         unknown data, 0 errors, clock gates: 48 bound, 48 idle through a reset, 0 short of pulses
   CHECK scan_shift PASS 16 chains, 22648 scan flops, 59 to 1508 long, 2520 bits checked, 0 errors
   CHECK vt_mix PASS SLVT 7.7% (9726), LVT 12.8% (16127), RVT 79.5% (100113) of 125966 cells, 145245 fill, tap,
         decap and macro instances left out
   CHECK clock_tree PASS clk: insertion 292 ps (registers 216 to 268, SRAMs 274 to 292 ps), skew 52 ps, 744 port
         registers within 18 ps of the mean 243 ps; pclk: insertion 57 ps ..., parasitics extracted
   CHECK cells_util FAIL 125966 placed cells, 2.52 times the planned 50000, utilization 52.6% at the first
         floorplan (20918 of 39781 um2): cell count off the plan by more than 20%

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run G)
     - SS
     - TT
     - FF
   * - setup, functional mode (ps)
     - +34.8
     - +258.7
     - +301.5
   * - setup, shift mode (ns)
     - +5.55
     - +5.69
     - +5.77
   * - hold, both modes (ps)
     - +35.9
     - +23.2
     - +6.6
   * - mean clock arrival at the registers (ps)
     - 245
     - 190
     - 162

Every slack item passed, so TNS is 0 in every mode and corner. Power at TT on the workload run is 115.0 mW, of which 78.6 mW is the SRAMs', 12.9 mW the clock's and 1.4 mW leakage; the clock's share is 6.4 mW over run C's, for the trees of 303 gates and 16 taps (Fellfield-FRC floorplan, Trunk against the tree builder's own tree). The layout has 125,966 cells (109,424 synthesized), 830,914 um of wire and no router violation. The one own check that fails, cells against the plan, is on the pending list. ``make trial-trunk-rules`` on run G's clock-tree database gave the rule table of the floorplan document.

Whole run H: commit 8592839 (09:55)
-----------------------------------

Run H is run G's design with the bench's ``test=encoder`` and the two checks added to ``test=registers`` (Fellfield-FRC verification, Results), with ``make signoff`` and no ``--record``, so that sign-off compares its figures with run G's. The layout and every recorded figure are run G's. The sign-off run took 52 minutes, while CI and a mutant draw ran beside it.

::

   PASS  bench        16 of 16 items passed, 2154 s
   PASS  coverage     3 of 3 items passed, 2312 s
   PASS  gatesim      24 of 24 items passed, 2968 s
   PASS  mutants      2 of 2 items passed, 3095 s
           all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks read as in run G: xprop, scan shift, Vt mix (SLVT 7.7%) and the clock tree (292 ps, skew 52 ps) pass, and cells against the plan fails on the same 125,966 cells.

Whole run K: commit 886ddc5 (13:36)
-----------------------------------

Run K is the closure of the clock structure, hold and leakage (runs: Clock structure and hold at their causes), with the tree builder's own tree, SRAM clock pins one level above their leaf, scan chains ordered by clock leaf, the routed stage, the merged-slot head of the evict unit read without an unknown, the bench's tests for the surviving mutants, the design's six faults and the committed hand-off views. The layout was built from a fresh clone of commit e5816e2 (``make handoff``, about 20 minutes), and the clone was then brought to commit 886ddc5, which changes no input of the layout, before ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4``, which rewrote ``runs/signoff.csv``. The sign-off run took 95 minutes at four jobs, the faults check 19 of them; at more jobs the faults check had run out of memory on this machine.

::

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 1106 s
   PASS  rtl          7 of 7 items passed, 1717 s
   PASS  equiv        6 of 6 items passed, 3295 s
   PASS  power        4 of 4 items passed, 3744 s
   PASS  clocks       16 of 16 items passed, 3878 s
   PASS  ir           2 of 2 items passed, 4041 s
   PASS  routing      6 of 6 items passed, 4514 s
   PASS  gatesim      24 of 24 items passed, 4719 s
   PASS  drc          3 of 3 items passed, 5021 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 124715 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5134 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1148 s
   SIGNOFF PASS frc: 30 passed; not applicable: frozen, antenna, levels, record

   CHECK xprop PASS 0 unknown in 856 samples (3 core and 2 APB resets, 18 reads, 19 blocks written), 0 blocks with
         unknown data, 0 errors, clock gates: 48 bound, 48 idle through a reset, 0 short of pulses
   CHECK scan_shift PASS 16 chains, 22648 scan flops, 59 to 1507 long, 2504 bits checked, 0 errors
   CHECK vt_mix PASS SLVT 2.4% (2948), LVT 4.7% (5811), RVT 92.9% (114244) of 123003 cells, ...
   CHECK clock_tree PASS clk: insertion 293 ps (registers 261 to 293, SRAMs 259 to 280 ps), skew 32 ps, 744 port
         registers within 17 ps of the mean 272 ps; pclk: insertion 72 ps ..., parasitics extracted
   CHECK cells_util FAIL 123003 placed cells, 2.46 times the planned 50000, utilization 52.6% at the first floorplan
   CHECK views PASS LEF and Liberty at SS TT FF agree with flat timing, 4974 figures, worst 0.53 ps

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run G, SS / TT / FF
     - run K, SS / TT / FF
   * - setup, functional mode (ps)
     - +34.8 / +258.7 / +301.5
     - +27.3 / +197.1 / +262.6
   * - setup, shift mode (ns)
     - +5.55 / +5.69 / +5.77
     - +5.57 / +5.70 / +5.78
   * - hold, both modes (ps)
     - +35.9 / +23.2 / +6.6
     - +31.7 / +20.2 / +13.1
   * - mean clock arrival at the registers (ps)
     - 245 / 190 / 162
     - 272 / 207 / 171
   * - skew at the registers, SS (ps), own check
     - 52
     - 32
   * - port registers from the mean, SS (ps)
     - 18.7
     - 16.8
   * - clock slew at the registers, TT (ps)
     - 24.5
     - 33.3
   * - clock power at TT (mW)
     - 12.9
     - 6.43
   * - hold buffers
     - 5,188
     - 4,224
   * - SLVT / LVT / RVT
     - 7.7% / 12.8% / 79.5%
     - 2.4% / 4.7% / 92.9%
   * - leakage at TT (mW)
     - 1.43
     - 1.24
   * - power at TT (mW)
     - 115.0
     - 107.9
   * - cells, synthesized / placed
     - 109,424 / 125,966
     - 110,031 / 123,003
   * - IR drop VDD / VSS
     - 1.81% / 1.26%
     - 1.80% / 1.24%

Every slack item passed, so TNS is 0 in every mode and corner. Setup at SS gave up 7.5 ps to leakage recovery, whose guard is 25 ps on the router's extraction, which reads about 5 ps worse than sign-off's here. The hold buffers count those named by the flow's and the routed stage's repairs. The layout has 841,769 um of wire and no router violation. The one own check that fails, cells against the plan, is on the pending list.

Release run
-----------

The release run was made on run K's build and checkout, with the checkout brought to commit a8996ea, whose only change to an input of sign-off since run K is the symmetric round-robin check of the bench. ``make handoff`` first rebuilt the views from the routed database: the LEF, the three Liberty files, both SDCs and the Vt-mix count equal the committed ones byte for byte, and the GDS, the netlist and the SPEF have the SHA-256 sums of run K (Hand-off views). The own checks on the same database gave the results of run K (cells_util fails and is pending, every other passes, views worst 0.53 ps).

``signoff run signoff/frc.toml --release -j 4 --out build/signoff/release`` then took 100 minutes and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3057 s
   PASS  slack        36 of 36 items passed, 3437 s
   PASS  drc          3 of 3 items passed, 4787 s
   PASS  mutants      2 of 2 items passed, 4887 s
   PASS  faults       6 of 6 items passed, 1102 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frc: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run K's (the record check compared 17 of them with ``runs/signoff.csv``), and its draw of mutants caught 30 of 30 and 20 of 20. The release bars do not read the project's own rows of the pending list, so cells_util and cells_ceiling stay open as the project's own items and are not signed off by this run. A first attempt with ``--record`` added was refused by sign-off before any check ran ("CI and releases compare figures with the record; write it in a run of your own"), so the record stays that of run K.

Bench checks on the final bench
-------------------------------

After the release run, ``test=directed`` gained two checks (Fellfield-FRC verification, Tests for the refuted survivors). The checks of sign-off that read the bench were run again on run K's build with the checkout at commit 445e9b1 (``signoff run signoff/frc.toml --only lock,design,bench,coverage,mutants,gatesim,faults,record -j 4``, 40 minutes):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1906 s
   PASS  coverage     3 of 3 items passed, 1937 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2328 s
   PASS  record       3 of 3 items passed, 0 s
   ERROR faults       0 of 5 items passed, 74 s
         error gather_gate_reset: the project could not be copied: [Errno 28] No space left on device

Coverage stayed at 100% of lines and branches, and the default draw of mutants caught 30 of 30 and 20 of 20. The faults check could not copy the project because the machine's disk was full of earlier runs' build folders. It is a failure of that run, and the check was run again on its own once space had been freed.

``signoff run signoff/frc.toml --only faults -j 4`` on the same build and commit then passed in 16 minutes:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 966 s

So every check that reads the bench passes on the final bench. The rest of the release run does not read the bench, and the layout is unchanged.

Further draws on run K's layout
-------------------------------

Three more DRC draws ran on run K's layout and GDS after the release run, side by side at two jobs each (``signoff run signoff/frc.toml --only drc --seed N -j 2``, each in its own folder), about 29 minutes each. Each covers 89 of the die's 442 windows, drawn independently, so the four draws overlap in part, and how many windows they cover together was not counted.

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - markers in the stock classes, not judged
   * - (run K's and the release run's draw)
     - PASS
     - 124,715 in 13 classes
   * - 2
     - PASS
     - 126,194 in 14 classes
   * - 3
     - PASS
     - 124,739 in 15 classes
   * - 4
     - PASS
     - 125,724 in 15 classes

Every draw checks the GDS against the database (no wire, via, pin or cell missing) and finds no marker outside the stock classes. The classes that stock blocks also break differ a little between draws, because not every window holds every class.

Further draws on run G's layout
-------------------------------

Sign-off draws the windows of its DRC deck, and its mutants, at random; ``--seed`` draws others. Three more DRC draws ran on run G's layout and GDS (``signoff run --only drc --seed N``), each on 89 of the die's 442 windows, drawn independently, so they overlap in part:

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - markers in the 13 stock classes, not judged
   * - (run G's own draw)
     - PASS
     - 124,063
   * - 2
     - PASS
     - 124,109
   * - 3
     - PASS
     - 123,645
   * - 4
     - PASS
     - 125,313

Two more draws of mutants on the RTL of run G failed, though run G's own draw had caught 30 of 30. With ``--seed 2``, 24 of 30 were caught in all (80%, against 85%), and the control draw passed. The survivors were three changes to the error sums of the encoder's cost lanes, a flush command held on, one bit of the gather unit's flush wait, one bit of a packer shift, the reset that opens a lane's score gate (twice) and a block-store read enable held on. With ``--seed 3``, 25 of 30 were caught (83.3%), and the control draw passed. Its survivors were two cost-lane changes, two bits of the encoder's width count, one bit of the gather unit's row match, an inverted write clock at one register file, the reset that opens the encoder's used gate, a lane's load condition inverted and the evict unit's merge preference held on. The bench then gained ``test=encoder`` and two checks in ``test=registers`` (Fellfield-FRC verification, Results), and the seed-2 draw on it caught 27 of 30 in all and 17 of 20 in control logic (``signoff run --only mutants --seed 2`` on commit fe76370). Three cost-lane survivors of that draw are still not caught. The seed-3 draw on the same bench passed with 27 of 30 in all and 17 of 20 in control logic: the two width-count survivors were caught, and the row match, the inverted write clock, one cost-lane change, the used gate's reset, the inverted load condition and the merge preference still survive.

Placed trunks through global routing
------------------------------------

The first placed trunk (``make grt FRC_CLOCK_TRUNK=1`` at commit 6f4afe4) fed every clock gate from a hub beside the centre buffer. The trunk with gate copies is that of runs F and G. The clock-tree and global-route stages compare as below with run C's tree builder's tree.

.. list-table::
   :header-rows: 1

   * - after global routing
     - tree builder (run C)
     - first trunk
     - trunk with gate copies, 10 ps hold margin (run F)
     - the same, 16 ps (run G)
   * - hold buffers, clock-tree step
     - 3,205
     - 11,490
     - 1,690
     - 3,849
   * - hold buffers, global route
     - 2,592 + 1,168
     - 3,769 + 1,896
     - 1,830 + 253
     - 1,217 + 122
   * - worst setup slack, SS (ps)
     - +17.2
     - +12.8
     - +12.5
     - +16.1
   * - worst hold slack (ps)
     - +11.1
     - +10.0
     - +10.2
     - +16.0
   * - cell area, utilization of the core
     - 22,154 um2, 56%
     - 23,051 um2, 58%
     - 22,723 um2, 57%
     - 22,800 um2, 57%
   * - trunk nets off M6 and M7
     - (no trunk)
     - 1 of 11, and parts of 11 feeds
     - 0 of 6
     - 0 of 6

The first trunk's lines in its clock-tree log:

::

   [INFO FLW-0968] branches: registers latest at 205 to 337 ps; target 337 ps
   [INFO FLW-0971] 196 delay buffers ahead of the gates and taps, 22 ps each; target 337 ps
   [INFO FLW-0963] trunk: 74 buffers, 11 nets under clock_trunk, 48 gate feeds under clock_feed, all on M6-M7
   net layers off_layers length least greatest group verdict
   clknet_trunk_centre11975 M6-M7 216.144 225.150 - - - off_layers

It was not carried further. The trunk with gate copies, in run F's clock-tree log:

::

   [INFO FLW-0975] 48 clk gates, 255 copies added, one in each region that holds 4 or more of a gate's registers
   [INFO FLW-0962] trunk root at 128.3 3.2 um, centre at 122.4 81.2 um
   [INFO FLW-0971] 7 delay buffers ahead of the taps; target 285 ps

Release 1.1: whole run L
------------------------

Run L is the first whole run of release 1.1's layout, the RTL freeze of commit 364c8bf in its new outline (core 220.698 by 138.24 um). ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran from a fresh clone of commit 8e11238, which changes no input of that layout, in 112 minutes of wall time, beside other work on the machine. The clone's rebuilt netlist, SPEF, GDS and views had the SHA-256 sums of the build that the views were committed from, so the views repeat byte for byte, the GDS with them.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 873 s
   PASS  slack        36 of 36 items passed, 1528 s
   PASS  bench        16 of 16 items passed, 3523 s
   PASS  clocks       16 of 16 items passed, 3723 s
   PASS  power        4 of 4 items passed, 3746 s
   PASS  routing      6 of 6 items passed, 4067 s
   PASS  coverage     3 of 3 items passed, 4069 s
   PASS  rtl          7 of 7 items passed, 4085 s
           note: not a full proof: 319 of 51482 compare points rest on 20000 random cycles
                 (u_decoder.g_subblock[10].g_later.offset[2] ... and 316 more)
   PASS  ir           2 of 2 items passed, 4208 s
   PASS  gatesim      24 of 24 items passed, 4355 s
   PASS  drc          3 of 3 items passed, 4649 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 96812 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4790 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  faults       4 of 6 items passed, 1310 s
           error encoder_tie_break: patch exited with 1: 1 out of 1 hunk FAILED
           clock_gate_reset: the command exited with 2 and did not print '144 short of pulses'
   SIGNOFF FAIL frc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

   CHECK xprop PASS 0 unknown in 856 samples (3 core and 2 APB resets, 18 reads, 19 blocks written), 0 blocks with
         unknown data, 0 errors, clock gates: 33 bound, 33 idle through a reset, 0 short of pulses
   CHECK scan_shift PASS 16 chains, 16571 scan flops, 59 to 1102 long, 2101 bits checked, 0 errors
   CHECK vt_mix PASS SLVT 2.4% (2128), LVT 7.6% (6759), RVT 90.0% (80250) of 89137 cells, ...
   CHECK clock_tree PASS clk: insertion 255 ps (registers 229 to 255, SRAMs 226 to 231 ps), skew 25 ps, 744 port
         registers within 15 ps of the mean 240 ps; pclk: insertion 69 ps ..., parasitics extracted
   CHECK cells_util FAIL 89137 placed cells, 1.78 times the planned 50000, utilization 53.1% at the first floorplan
   CHECK views PASS LEF and Liberty at SS TT FF agree with flat timing, 4974 figures, worst 0.53 ps

Every check of the layout passed. Two of the design's six faults did not, because their inputs were those of release 1.0: the tie-break patch no longer applied to the new rank stage, and the clock-gate fault looked for 144 short pulses, three resets at each of release 1.0's 48 gates, where release 1.1 has 33 gates and the planted fault gave 99 (the fault's own log). Both were brought to release 1.1 in commit 57eb1d2, and the tie-break patch was seen to fail ``test=encoder`` in the simulator.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run K, SS / TT / FF
     - run L, SS / TT / FF
   * - setup, functional mode (ps)
     - +27.3 / +197.1 / +262.6
     - +31.3 / +192.9 / +261.0
   * - setup, shift mode (ns)
     - +5.57 / +5.70 / +5.78
     - +5.55 / +5.69 / +5.77
   * - hold, both modes (ps)
     - +31.7 / +20.2 / +13.1
     - +31.6 / +20.5 / +13.1
   * - mean clock arrival at the registers (ps)
     - 272 / 207 / 171
     - 239 / 181 / 149
   * - skew at the registers, SS (ps)
     - 31.4
     - 26.5
   * - power at TT on the workload (mW)
     - 107.9
     - 99.8
   * - clock power at TT (mW)
     - 6.43
     - 4.70
   * - leakage at TT (mW)
     - 1.24
     - 1.22
   * - static drop, VDD / VSS
     - 1.80% / 1.24%
     - 1.82% / 1.65%
   * - placed cells
     - 123,003
     - 89,137
   * - die (um2)
     - 41,570.5
     - 32,078.6
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20

The rtl check's note names the decoder's new offset registers, whose correspondence sign-off settled by simulation and not by proof; the decoder's own proof against release 1.0 covers them (``make decoder-proof``).

The own equivalence proof of CI, in which an unknown of the RTL must be matched, stayed undecided on this RTL at its budget, twice, and also with registers without a reset chosen after the reset. Synthesis had warned that the error unit's read of the fit bits can pass the end of the nine, which the RTL then gives as an unknown, although a guard masks it. With an unknown of the RTL allowed any value the same proof passed in under a minute. The error unit now reads the fit bits from a table of sixteen widths (commit 5e189a0), synthesis gives no warning, and the strict proof passes again (RTL against synthesized netlist and synthesized against placed, both equivalent). The change adds one flop and moves the block to 80,100 synthesized cells, so it needed a layout and a whole run of its own, run M below. Its views are committed (commit 8a03da6).

Release 1.1: whole run M
------------------------

Run M is the whole run of release 1.1's final layout, the RTL freeze with the error unit's table of fit bits (commit 5e189a0), and of the fault inputs brought to release 1.1. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran from a fresh clone of commit 57eb1d2 in 111 minutes of wall time, beside other work on the machine, and rewrote ``runs/signoff.csv``. The clone's rebuilt views equal the committed ones (``rebuilt`` 7 of 7).

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  slack        36 of 36 items passed, 1479 s
   PASS  rtl          7 of 7 items passed, 2072 s
           note: not a full proof: 65 of 51485 compare points rest on 20000 random cycles
                 (u_decoder.g_subblock[10].g_later.offset[2] ... )
   PASS  clocks       16 of 16 items passed, 2754 s
   PASS  bench        16 of 16 items passed, 3177 s
   PASS  coverage     3 of 3 items passed, 3177 s
   PASS  power        4 of 4 items passed, 3409 s
   PASS  routing      6 of 6 items passed, 3496 s
   PASS  ir           2 of 2 items passed, 3640 s
   PASS  gatesim      24 of 24 items passed, 4599 s
   PASS  drc          3 of 3 items passed, 4627 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 95564 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4838 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1085 s
   SIGNOFF PASS frc: 30 passed; not applicable: frozen, antenna, levels, record

   CHECK xprop PASS 0 unknown in 856 samples (3 core and 2 APB resets, 18 reads, 19 blocks written), 0 blocks with
         unknown data, 0 errors, clock gates: 33 bound, 33 idle through a reset, 0 short of pulses
   CHECK scan_shift PASS 16 chains, 16572 scan flops, 59 to 1102 long, 2100 bits checked, 0 errors
   CHECK vt_mix PASS SLVT 2.7% (2375), LVT 7.7% (6839), RVT 89.6% (79679) of 88893 cells, ...
   CHECK clock_tree PASS clk: insertion 256 ps (registers 226 to 256, SRAMs 226 to 248 ps), skew 29 ps, 744 port
         registers within 13 ps of the mean 239 ps; pclk: insertion 61 ps ..., parasitics extracted
   CHECK cells_util FAIL 88893 placed cells, 1.78 times the planned 50000, utilization 53.0% at the first floorplan
   CHECK views PASS LEF and Liberty at SS TT FF agree with flat timing, 4974 figures, worst 0.49 ps

``make signoff`` exited 1, because the own cell-count check fails (pending: cells_util).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run L, SS / TT / FF
     - run M, SS / TT / FF
   * - setup, functional mode (ps)
     - +31.3 / +192.9 / +261.0
     - +23.6 / +179.2 / +244.3
   * - setup, shift mode (ns)
     - +5.55 / +5.69 / +5.77
     - +5.53 / +5.68 / +5.77
   * - hold, both modes (ps)
     - +31.6 / +20.5 / +13.1
     - +33.0 / +20.4 / +12.9
   * - skew at the registers, SS (ps)
     - 26.5
     - 30.3
   * - power at TT on the workload (mW)
     - 99.8
     - 100.1
   * - clock power at TT (mW)
     - 4.70
     - 5.02
   * - leakage at TT (mW)
     - 1.22
     - 1.23
   * - static drop, VDD / VSS
     - 1.82% / 1.65%
     - 1.82% / 1.65%
   * - placed cells
     - 89,137
     - 88,893
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path at SS moved to the decoder's first stage, which sums the sixteen subblock offsets from the header: placed, before the clock tree's repair, it missed by 74 ps, and the routed design meets it with 23.6 ps at sign-off. The mutant draw differs from run L's because the RTL differs by the error unit's table; its survivors are in the verification document (Release 1.1).

The release run with the release bars is recorded below (Release 1.1: release run).

Release 1.1: release run
------------------------

The release run was made on a machine that had replaced the one of run M, from a fresh clone of commit 6188ca2, whose changes since run M's commit 57eb1d2 are documents, the record of run M and the pending list. Its build began empty. ``make handoff`` rebuilt synthesis, the layout to GDS and the views in 8 minutes of wall time (``/usr/bin/time``): the LEF, the three Liberty files, both SDCs and the Vt-mix count equal the committed views byte for byte, and the GDS (129,373,238 bytes, b1904c2a...), the netlist (5ee40c5b...) and the SPEF (ba69334b...) have the SHA-256 sums of the hand-off record (Hand-off views). So run M's layout repeats byte for byte on another machine.

``signoff run signoff/frc.toml --release -j 4 --out build/signoff/release`` then took 85 minutes of wall time, and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 845 s
   PASS  slack        36 of 36 items passed, 2533 s
   PASS  rtl          7 of 7 items passed, 2542 s
           note: not a full proof: 65 of 51485 compare points rest on 20000 random cycles
                 (u_decoder.g_subblock[10].g_later.offset[2] ... )
   PASS  power        4 of 4 items passed, 2563 s
   PASS  coverage     3 of 3 items passed, 3027 s
   PASS  bench        16 of 16 items passed, 3036 s
   PASS  ir           2 of 2 items passed, 3296 s
   PASS  gatesim      24 of 24 items passed, 3881 s
   PASS  clocks       16 of 16 items passed, 3887 s
   PASS  routing      6 of 6 items passed, 3940 s
   PASS  drc          3 of 3 items passed, 4040 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 95564 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4243 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 868 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frc: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run M's: the record check compared 17 of them with ``runs/signoff.csv``, run M's record (setup +23.6 ps and hold +12.9 ps, power 100.08 mW, die 32,079 um2, 80,091 synthesized cells as sign-off counts them). Its draw of mutants is run M's, with the same four survivors (Fellfield-FRC verification, Release 1.1). The own checks ran on the same database beside it (``make -k`` on the routed-stage checks of ``make signoff``): xprop on the RTL and the netlist, scan shift (2,100 bits, 0 errors), Vt mix (SLVT 2.7%, RVT 89.6%), clock tree (256 ps, skew 29 ps, ports within 13 ps) and views (4,974 figures, worst 0.49 ps) pass, and cells_util fails as in run M (88,893 placed cells, 1.78 times the planned 50,000; pending). As at release 1.0, the release bars do not read the project's own rows of the pending list, so cells_util stays open as the project's own item and is not signed off by this run.

Further draws on run M's layout
-------------------------------

Three more DRC draws ran on the release run's build, side by side at three jobs each and beside the release run (``signoff run signoff/frc.toml --only drc --seed N -j 3``, each in its own folder outside the build). Each covers 69 of the die's 345 windows, drawn independently, so the four draws overlap in part, and how many windows they cover together was not counted.

.. list-table::
   :header-rows: 1

   * - seed
     - result
     - markers in stock classes, not judged
     - time
   * - (run M's and the release run's draw)
     - PASS, 3 of 3
     - 95,564 in 12 rules
     - part of the whole run
   * - 2
     - PASS, 3 of 3
     - 98,364 in 12 rules
     - 841 s
   * - 3
     - PASS, 3 of 3
     - 95,184 in 12 rules
     - 798 s
   * - 4
     - PASS, 3 of 3
     - 98,120 in 13 rules
     - 814 s

No draw has a marker outside the classes that stock blocks break too. Seed 4's windows hold one of those classes more than the others.

Not checked, or left open
-------------------------

* DRC runs on a fifth of the die's 10 um windows, drawn by sign-off; the rest of the die is not checked by the deck.
* The SRAMs are black boxes at DRC and LVS, and their power and timing views are the platform's (typical timing only), so the drop and the paths through them are estimates.
* Power comes from a run without cell delays, so glitch power is left out.
* The trunk is drawn at the least width with double spacing: the plan's double width is not on the width table of M6 and M7 (Fellfield-FRC floorplan, Trunk).
* With the trunk, skew at the registers is 52 ps against 32 ps with the tree builder's own tree, and hold at FF +6.6 ps against +7.7 ps; both are within the limits.
* The trunk's gate copies and their trees double the clock network: 2,229 clock buffers and 303 gates against 974 and 48, and 12.9 mW of clock power at TT against 6.5 mW. Each gate's enable net now drives up to sixteen copies across the die; setup on those nets passes at sign-off, and no own check looks at them apart.
* Sign-off's routing check holds nets with a non-default rule to the LEF's spacing only, so the trunk's double spacing is not checked by sign-off.
* The bench's bound on a read's answer, four ``clk`` edges after the access phase, rests on the synchronizer depth of the RTL, which the specification does not state (Fellfield-FRC verification, Limits of the bench).
