# Fellfield-FRC

Fellfield-FRC is the fixed-rate compression encoder in the load-store path of a mobile GPU's shader core. It gathers storage-image writes of 2x2 RGBA8 quads into 4x4 blocks, compresses every block to 256 bits and writes it to L2, merging partly written blocks with their old compressed copy first. The block is one flat ASAP7 hard macro, `frc`, clocked at 1.1 GHz (909 ps), with eight 64x64 two-port register files as the block store and one 64x256 SRAM as the L2 return buffer.

**Release 1.2.1** mends three faults of release 1.2 and the skew of its clock tree. A return from L2 is judged against the reads pending when it was captured, so a return captured at the edge that put its tag's request on the port is not taken as that read's answer (Fellfield-FRC specification, Eviction and read-merge). The eviction unit dispatches a full-block read in the cycle that grants the one before it, so that full blocks can reach the encoder every cycle, with up to three full blocks in flight and three spares beside the block store's read register at `LANES` = 9, and two of each at 3 and 5, where the encoder takes a block every three or two cycles (Fellfield-FRC specification, Eviction and read-merge). The hand-off abstract obstructs M1 to M8, M8 being where the grid draws its straps (Fellfield-FRC integration notes, Power). Each of these has a test that fails on release 1.2 and passes now, run by CI with its failing case (Fellfield-FRC verification, Release 1.2.1). The SRAM clock gates hang on feed buffers of their own, off the branches that the tree builder balanced, and skew at the registers is 21.5 ps at SS, which meets the plan's bar of release 1.1's tree, 30.3 ps (Fellfield-FRC floorplan, SRAM clock pins); the own clock-tree check holds it to 39.6 ps, the figure stated for release 1.2. Whole run R, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4` from a fresh clone of commit 64453fa with HOME unset, ends SIGNOFF PASS with 30 checks passed, lock and faults included, every own check passes, and `make signoff` exits 0 (Sign-off runs, Release 1.2.1: whole run R). Its utilization at the first floorplan is 53.3%.

**Release 1.2** recovers power at its cause. Release 1.1 spent half of its 100.1 mW on the workload in the 17 SRAM clock pins, which were tied to the free-running clock and charged at every edge, and clocked 6,125 flops at every edge while they held their values. Each SRAM clock pin now has a clock gate beside the macro, enabled by that port's access, and 13 register banks have gates of their own, chosen by a width rule from release 1.1's per-instance power (runs: Power recovery of release 1.2). The function, ports, cycle timing and outline are release 1.1's, and `make release-equiv` proves release 1.2 equal to release 1.1 at the block's ports with the SRAM models in. Whole run N, `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 1b7465a, ends SIGNOFF PASS with 29 checks passed, and every own check passes, so `make signoff` exits 0 (Sign-off runs, Release 1.2: whole run N). Power on the workload fell from 100.1 to 53.1 mW, against 55.1 mW computed from the baseline, and the block's idle power, an own figure from `make idle-power`, from 90.7 to 31.8 mW. The skew at the registers rose from 30.3 to 39.6 ps, which misses the plan's bar of release 1.1's tree. The release run of release 1.2 (`signoff run --release`) was not made. The requirements' "about 50,000 cells" was an estimate, corrected at release 1.1 to a planned size of 80,100 synthesized cells on the count by unit and what limits it (Fellfield-FRC specification, Planned size). The release notes (Fellfield-FRC release notes) list what is closed and open.

**Release 1.1** recovers area at its cause. The encoder's cost lanes now score only the bits that each candidate width uses, and one error unit computes the error of each subblock at the cap once the cap is known, where each of release 1.0's five lanes computed it at its own width and all but one result was dropped. The decoder and the packer were read against their function and lost what it does not need. The block fell from 110,040 to 80,100 synthesized cells, and the die, derived again at 53% utilization, from 41,570.5 to 32,078.6 um2, with the ports, function and cycle timing unchanged (runs: Area recovery of release 1.1). Whole run M, `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 57eb1d2, ends SIGNOFF PASS with 30 checks passed, faults and the committed views included, on the final layout (Sign-off runs, Release 1.1: whole run M). It follows whole run L on the layout of the RTL freeze, which passed every check of the layout and failed the faults check on two fault inputs still written for release 1.0, and a change of the error unit that removed an unknown of the RTL, which the strict equivalence proof of CI needs. The release run, `signoff run --release` from a fresh clone of commit 6188ca2 on a replaced machine, whose empty build rebuilt run M's layout and views byte for byte, ends SIGNOFF PASS with 31 checks passed, the record included (Sign-off runs, Release 1.1: release run). Release 1.1 is commit 7d77e5a, rebuilt from a checkout of it with `make handoff` and `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`; its own cell-count check held the layout to the old planned 50,000 cells and failed.

**Release 1.0** is commit d4ff3cd. Its whole run K and release run end SIGNOFF PASS on a die of 256.608 by 162.0 um (Sign-off runs, Whole run K and Release run). It is rebuilt from a checkout of that commit with `make gds`, `make handoff` and `make signoff SIGNOFF_JOBS=4`. Sign-off's lock check then fails, because the locked limits and bench have moved on since that commit.

![routed frc: units in colour, SRAMs, M8 and M9 straps, top of the clock tree](doc/frc_layout.png)

The picture is run R's routed layout (release 1.2.1, layout of commit 6e39096, drawn from a build of it whose GDS equals run R's) drawn with the signal layers off (encoder green, packer yellow, decoder cyan, read-merge magenta, eviction red, gather dark green, block store blue), under the M8 and M9 supply straps, with the top of the clock tree and the pins highlighted. The placed units alone are drawn in the same folder (`doc/`), and the trunk of the earlier run G too.

## Targets and results

Every figure is from sign-off's report of the run named in its column head, unless the row names an own check: whole run N for release 1.2 (make signoff on commit 1b7465a from a fresh clone) and whole run R for release 1.2.1 (make signoff on commit 64453fa from a fresh clone). Later commits change no input of run R's layout. The figures of releases 1.0 and 1.1, of whole runs K and M, are in the release notes. CI (`.ci/run` on a clean clone of commit 64453fa with HOME unset) ran 21 steps in 20 minutes and ended `ci: 21 passed, 0 failed`, the floorplan check at 53.3% utilization, the eviction unit bench at `LANES` 9 and 5, and the clock-tree check's skew case, the read-merge bench and the abstract's layer check with their failing cases among them. Later commits change documents and run records only.

| target (specification) | limit | release 1.2, whole run N | release 1.2.1, whole run R |
|---|---|---|---|
| core clock, setup with 5% OCV, functional mode | 909 ps, slack >= 0 | +28.2 ps at SS, +188.6 at TT, +252.1 at FF; TNS 0 | +18.1 ps at SS, +217.1 at TT, +276.2 at FF; TNS 0 |
| shift mode, setup | 10 ns | +5.57 ns at SS, +5.71 at TT, +5.78 at FF | +5.54 ns at SS, +5.68 at TT, +5.76 at FF |
| hold, functional and shift mode | slack >= 0 (closure: >= +10 ps at FF) | +31.3 / +20.2 / +13.0 ps at SS / TT / FF | +35.3 / +21.6 / +13.3 ps at SS / TT / FF |
| SRAM input hold | 50 ps at every corner | met (inside the hold slack) | met (inside the hold slack) |
| clock insertion at SS | <= 350 ps | 280 ps, SRAM pins 228 to 259 ps (own clock-tree check); mean arrival 251 ps at SS, 190 at TT, 156 at FF (sign-off) | 280 ps, SRAM pins 220 to 280 ps (own clock-tree check); mean arrival 245 ps at SS, 185 at TT, 152 at FF (sign-off) |
| skew at the registers, SS | no worse than release 1.1's tree (30.3 ps) | 39.6 ps (41 ps own check): missed | 21.5 ps (21.5 ps own check): met |
| port registers about the mean arrival | within 30 ps | within 23.0 ps | within 11.4 ps |
| clock slew at the registers, TT | <= 60 ps | 33.0 ps | 33.7 ps |
| clock power at TT on the workload | no worse than release 1.1's tree (5.02 mW) | 2.57 mW | 2.65 mW |
| Vt mix on the routed database | SLVT <= 35%, RVT >= 30% | SLVT 4.5%, LVT 4.8%, RVT 90.6% of 89,479 cells (own Vt check) | SLVT 2.5%, LVT 7.8%, RVT 89.6% of 91,297 cells (own Vt check) |
| leakage at TT | (recorded) | 1.24 mW after leakage recovery | 1.23 mW after leakage recovery |
| power at TT on the workload | (recorded) | 53.1 mW (SRAMs 39.4, sequential 6.0, combinational 5.1, clock 2.6) | 53.1 mW (SRAMs 39.4, sequential 6.0, combinational 5.0, clock 2.7) |
| idle power at TT, own script (`make idle-power`) | (recorded) | 31.8 mW (SRAMs 28.2, sequential 2.1, clock 1.4) | 31.8 mW (SRAMs 28.2, sequential 2.1, clock 1.5), on a build of run R's layout with the same GDS |
| energy of the workload, per block | (recorded) | 323.4 nJ, 0.215 nJ a block | 323.4 nJ, 0.215 nJ a block |
| static IR drop | <= 2% per rail | VDD 0.91% (6.4 mV), VSS 0.83% (5.8 mV) | VDD 1.15% (8.0 mV), VSS 0.83% (5.8 mV) |
| die | at most 41,571 um2 (release 1.0's) | 225.018 x 142.56 um, 32,078.6 um2 | 225.018 x 142.56 um, 32,078.6 um2 |
| utilization | 53% at the first floorplan | 53.2% first floorplan (own cells check), 56.5% routed | 53.3% first floorplan (own cells check), 56.6% routed |
| cells | 80,100 synthesized, placed within a fifth (planned size) | 80,378 synthesized, 89,479 placed, 1.12 times the plan (own check passes) | 81,163 synthesized, 91,297 placed, 1.14 times the plan (own check passes) |
| encoder rate | <= 2.0 cycles a block | 2.000 (bench, `test=workload`) | 2.000 (bench, `test=workload`); in the eviction unit bench at an always-ready encoder, 1.00 at `LANES` = 9 and 1.49 at 5 |
| completing write to `l2wr_valid` | <= 20 cycles | 18 (bench, `test=latency`) | 18 (bench, `test=latency`) |
| coverage of lines and branches | >= 90% | 100% / 99.7% (one else of the read-merge unit's row flags) | 100% / 99.7% (the same else of the read-merge unit) |
| mutants caught | >= 85% and >= 70% | 28 of 30 and 18 of 20; one survivor on a new gate's bank, caught by the APB and register unit bench (Sign-off runs, Release 1.2: whole run N) | 28 of 30 and 17 of 20; survivor 109, a gate's reset term inverted, caught by the SRAM unit bench (Sign-off runs, Release 1.2.1: whole run R) |
| router DRC | 0 | 0 | 0 |
| kit DRC deck | no class beyond a stock block's | 0 beyond the 12 stock classes (96,366 markers there), 69 of the die's 345 windows | 0 beyond the stock classes: 96,674 markers in 13 classes that stock blocks break too, among them GATE.S.1's 11 at one place, on 69 of the die's 345 windows |

Cells and cell area by unit, from `make synth` and `flow/cell_parts.py` on commit c8f42b1 (RTL of release 1.0) and on the RTL freeze of release 1.1 (runs: Area recovery of release 1.1):

| unit | release 1.0 cells | release 1.1 cells | release 1.0 area (um2) | release 1.1 area (um2) |
|---|---|---|---|---|
| encoder | 48,564 | 23,922 | 6,839.1 | 3,214.3 |
| decoder | 16,449 | 12,371 | 2,358.4 | 1,774.2 |
| gather | 13,152 | 13,072 | 1,925.2 | 1,919.6 |
| packer | 11,879 | 11,312 | 1,650.5 | 1,569.1 |
| eviction | 9,845 | 9,179 | 1,610.9 | 1,597.4 |
| read-merge and return buffer | 4,714 | 4,662 | 2,204.8 | 2,204.2 |
| block store | 1,342 | 1,346 | 2,094.8 | 2,095.1 |
| registers, APB slave, intake, top and shared logic | 4,095 | 4,283 | 504.9 | 510.4 |
| block | 110,040 | 80,147 | 19,188.6 | 14,884.2 |

The planned size is 80,100 synthesized cells (Fellfield-FRC specification, Planned size). The requirements' about 50,000 was an estimate, corrected at release 1.1 on this count and what limits it. The encoder's rank stage holds the codes of every texel at both widths, the gather unit keeps 64 ways in flops, the decoder and the packer each shift 64 codes to or from 140 packed bits, and the eviction unit holds three merged blocks (runs: Area recovery of release 1.1, What limits the count).

## RTL freeze

Release 1.1's RTL is frozen at commit 364c8bf with `LANES` = 5, with one later change for a report: the error unit reads its fit bits from a table of sixteen widths (commit 5e189a0), so that no read passes the end of the nine and the strict equivalence proof decides (Sign-off runs, Release 1.1: whole run L). The core is 220.698 by 138.24 um and the die 225.018 by 142.56 um (32,078.6 um2), sized for 53% utilization at the first floorplan (Fellfield-FRC specification, Outline and RTL freeze). Release 1.0's RTL was frozen at commit e98c58e, with a core of 252.288 by 157.68 um and a die of 256.608 by 162.0 um. An RTL change from the freeze on needs a reason from a report, a review or a failing test. Release 1.2 changed the RTL for the power baseline of release 1.1: the clock gates of commits 68b5ac6 and 24a7f57. Release 1.2.1 changed it for two failing tests: the read-merge unit's judgement of a return (commit d50b38e) and the eviction unit's full-block rate (commit 31758e8). The outline stays fixed, and the utilization at the first floorplan is 53.3% (run R).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | the bit-exact reference model of encode and decode |
| `tb/` | the self-checking top-level testbench |
| `tests/` | test cases, bad inputs of the project's checks, unit benches |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow's settings and hooks |
| `tools/` | everything specific to the synthesis tool, router, simulator and equivalence checker |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the hand-off LEF, Liberty, SDCs and Vt-mix count of the last run, generated by `make handoff` |
| `doc/` | the specification, interface, floorplan, verification, review and integration notes, and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis tool, router, simulator and equivalence checker listed in the tools document in `tools/`, which also says which tool runs each step. OpenROAD-flow-scripts with the ASAP7 platform is taken from `$FLOW_HOME`, and Verilator, OpenROAD and KLayout from the machine.

## Commands

The test command, which CI runs, is `make ci`.

| target | what it does |
|---|---|
| `make ci` | every step below, each run even when another fails, with a last line that counts the passes and names the failures: sign-off's lock, design, bench, mutant and coverage checks; the flow through placement with its log checks; equivalence of the placed netlist with the RTL, in which an x of the RTL must be matched; the early sign-off run on the placed DEF; the floorplan check; the model self-test; the SRAM unit bench and its collision case; the encoder's unit bench at 3, 5 and 9 lanes; the read-merge and eviction unit benches and release 1.2's units, on which each must fail; the abstract's layer check on a small layout and on its abstract less the M8 obstruction; the GDS dating script on its bad inputs; every project check on its bad input; the four-state reset simulation |
| `make equiv-fails` | the equivalence proof on RTL whose APB read data is x between reads, which must not pass; it ends at the proof's 15-minute budget, so it runs outside CI |
| `make mutant-proofs` | a proof against the original RTL for each survivor of the mutant draws with seeds 2 to 4 and of the default draw on release 1.1, which prints PROVED, REFUTED or UNDECIDED for each and fails unless all are proved (`make mutant-proofs-fails` on four caught mutants in five proofs, each of which must be refuted); 23 minutes with three proofs side by side, so it runs outside CI |
| `make packer-release-proofs` | the packer against release 1.0's in a miter in which the encoder gives no subblock more than 8 bits, and the encoder's proof of that bound, both of which must be proved (`make packer-release-proofs-fails` on one payload bit inverted and on the bound cut to 7 bits, both of which must be refuted); about 6 minutes, outside CI |
| `make decoder-proof` | the decoder proved equal at its ports to release 1.0's, from zeros for every input sequence, by signal correspondence and pdr over lemmas that relate their stages; `make decoder-proof-fails` must refute one inverted bit of the clamp (Decoder area at release 1.1); about 6 minutes on one thread each |
| `make release-equiv` | at commit b83928a (release 1.2), where it applies: release 1.2 against release 1.1 (commit 7d77e5a, copied out of git) at the ports of the whole block and of each changed unit, with the SRAM models in, by state correspondence once the clock gates are enables; prints PROVED, REFUTED or UNDECIDED for each and fails unless all are proved (`make release-equiv-fails` ties a register file's write gate shut, which must be refuted); about 6 minutes |
| `make activity` | the workload run of the testbench with a probe bound into the design: access cycles of each SRAM port, load share of each register bank and gate (`make activity-fails` on a log without a passing bench) |
| `make idle-power` | the block's idle power at TT, an own figure: the final netlist at rest in the simulator, then sign-off's power engine with the SPEF (`make idle-power-fails` on another design's activity); about 4 minutes |
| `make sim-ram-gate-fails` | the SRAM unit bench on four bad wrappers and a gate with its reset term inverted, each of which its gate checks must fail; in CI |
| `make unit-apb`, `make unit-apb-fails` | the APB and register unit bench, with the answer held through a core reset, and its case of an answer that loads at every open gate edge; neither finished within ten minutes, so both stay outside CI |
| `make unit-readmerge`, `make unit-evict` | the read-merge unit alone and the eviction unit with the units around it, each against its own model, with full blocks at one a cycle to an always-ready encoder; `make unit-readmerge-fails` and `make unit-evict-fails` run them on release 1.2's units, which must fail; under a second each, in CI |
| `make unit-encoder` | the encoder and packer against the reference model in their unit bench, five tests at each of `LANES` = 3, 5 and 9, about 4 s |
| `make compare-gds GDS_A=... GDS_B=...` | compares two GDS files with the dates of their headers masked, and fails on any other difference; the flow dates every header at `SOURCE_DATE_EPOCH` or 1970-01-01, so a rebuilt GDS repeats byte for byte (runs: Repeatable GDS); `make gds-fails` shows the dating script failing on a truncated stream and a DEF, and the compare on a moved shape |
| `make encoder-equiv` | release 1.1's encoder against release 1.0's at `LANES` 3, 5 and 9, one proof each side by side, each printing PROVED, REFUTED or UNDECIDED, and fails unless all are proved (`make encoder-equiv-fails` on an encoder whose error unit works above the cap, which must be refuted); 46 minutes with the three side by side, so it runs outside CI |
| `make gds` | the flow from the RTL to the routed database and GDS, with the routed stage between detailed routing and the fillers; a stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); it exits 1 if sign-off or an own check fails. Run R took 9 minutes for the layout and views from an empty build and 1 hour 40 minutes for sign-off and the own checks with `SIGNOFF_JOBS=4`; more jobs ran out of memory at release 1.0, since the faults check builds the bench in copies of the project |
| `make handoff` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each corner in a session of its own, from the SDC without its driving cell), netlist, SPEF at each corner as sign-off extracts it, the SDC of each mode, the Vt-mix count, and the size and SHA-256 of the views that are not committed; `make signoff` builds them first |
| `signoff run signoff/frc.toml --release -j 4 --out build/signoff/release` | sign-off with the release bars, on a build that `make handoff` or `make signoff` has made; 100 minutes on run K's layout (release 1.0) and 85 minutes on run M's (release 1.1); sign-off refuses `--record` here |
| `make clock-latency` | clock arrival at the registers at SS with and without the constraints' driving cell on the clock ports (Fellfield-FRC integration notes, Known limitations) |
| `make check-views` | the abstract LEF and each corner's Liberty timed in a parent that places the block, against the block's flat timing from the hand-off netlist and SPEF, and every metal shape of the final DEF under an obstruction of the abstract or a pin of its net (`make check-views-fails` on a Liberty with one arc moved and on the abstract less its M8 obstruction) |
| `make integration-tables` | the pin and port-timing tables of the integration notes, from the views in `views/` (`HANDOFF_RUN` names the run) |
| `make sim-bench` | the testbench's runs in the four-state simulator |
| `make picture layout-picture trunk-picture` | the pictures in `doc/`: the placed units, the routed layout (units, SRAMs, straps, the top of the clock tree and the pins), and the trunk's wires of a layout built with `FRC_CLOCK_TRUNK=1`, from the placed and final DEF |
| `make trial-trunk` | the clock-tree step alone on the placed database, with the placed trunk and with the tree builder's own tree, each with its clock-tree check and hold misses at FF; `FRC_CLOCK_TRUNK=1` builds the trunk in the whole flow |
| `make trial-trunk-rules` | global routing of the clock-tree database with the trunk's nets under the flow's rule and under two rules of 0.16 um width, with the length that each leaves off M6 and M7 |
