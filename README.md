# Fellfield-FRC

Fellfield-FRC is the fixed-rate compression encoder in the load-store path of a mobile GPU's shader core. It gathers storage-image writes of 2x2 RGBA8 quads into 4x4 blocks, compresses every block to 256 bits and writes it to L2, merging partly written blocks with their old compressed copy first. The block is one flat ASAP7 hard macro, `frc`, clocked at 1.1 GHz (909 ps), with eight 64x64 two-port register files as the block store and one 64x256 SRAM as the L2 return buffer.

**Release 1.1** recovers area at its cause. The encoder's cost lanes now score only the bits that each candidate width uses, and one error unit computes the error of each subblock at the cap once the cap is known, where each of release 1.0's five lanes computed it at its own width and all but one result was dropped. The decoder and the packer were read against their function and lost what it does not need. The block fell from 110,040 to 80,100 synthesized cells, and the die, derived again at 53% utilization, from 41,570.5 to 32,078.6 um2, with the ports, function and cycle timing unchanged (runs: Area recovery of release 1.1). Whole run M, `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 57eb1d2, ends SIGNOFF PASS with 30 checks passed, faults and the committed views included, on the final layout (Sign-off runs, Release 1.1: whole run M). It follows whole run L on the layout of the RTL freeze, which passed every check of the layout and failed the faults check on two fault inputs still written for release 1.0, and a change of the error unit that removed an unknown of the RTL, which the strict equivalence proof of CI needs. The release run, `signoff run --release` from a fresh clone of commit 6188ca2 on a replaced machine, whose empty build rebuilt run M's layout and views byte for byte, ends SIGNOFF PASS with 31 checks passed, the record included (Sign-off runs, Release 1.1: release run). The project's own cell-count check still fails, at 1.78 times the planned 50,000 cells, so `make signoff` exits 1 after the sign-off verdict while that item stays open. The release notes (Fellfield-FRC release notes) list what is closed and open.

**Release 1.0** is commit d4ff3cd. Its whole run K and release run end SIGNOFF PASS on a die of 256.608 by 162.0 um (Sign-off runs, Whole run K and Release run). It is rebuilt from a checkout of that commit with `make gds`, `make handoff` and `make signoff SIGNOFF_JOBS=4`. Sign-off's lock check then fails, because the locked limits and bench have moved on since that commit.

![routed frc: units in colour, SRAMs, M8 and M9 straps, top of the clock tree](doc/frc_layout.png)

The picture is run M's routed layout (commit 5e189a0) drawn with the signal layers off (encoder green, packer yellow, decoder cyan, read-merge magenta, eviction red, gather dark green, block store blue), under the M8 and M9 supply straps, with the top of the clock tree and the pins highlighted. The placed units alone are drawn in the same folder (`doc/`), and the trunk of the earlier run G too.

## Targets and results

Every figure is from sign-off's report of the run named in its column head, unless the row names an own check: whole run K for release 1.0 (make signoff on commit 886ddc5, layout of commit e5816e2) and whole run M for release 1.1 (make signoff on commit 57eb1d2 from a fresh clone, layout of commit 5e189a0). Later commits change no input of run M's layout. Run L's figures on the freeze layout are in Sign-off runs. CI (`.ci/run` on clean clones of commits 57eb1d2 and 1374620 with HOME unset) passed 15 steps in 20.6 and 18.8 minutes, the strict equivalence proof and the encoder's unit bench among them.

| target (specification) | limit | release 1.0, whole run K | release 1.1, whole run M (final layout) |
|---|---|---|---|
| core clock, setup with 5% OCV, functional mode | 909 ps, slack >= 0 | +27.3 ps at SS, +197.1 at TT, +262.6 at FF; TNS 0 | +23.6 ps at SS, +179.2 at TT, +244.3 at FF; TNS 0 |
| shift mode, setup | 10 ns | +5.57 ns at SS, +5.70 at TT, +5.78 at FF | +5.53 ns at SS, +5.68 at TT, +5.77 at FF |
| hold, functional and shift mode | slack >= 0 (closure: >= +10 ps at FF) | +31.7 / +20.2 / +13.1 ps at SS / TT / FF | +33.0 / +20.4 / +12.9 ps at SS / TT / FF |
| SRAM input hold | 50 ps at every corner | met (inside the hold slack) | met (inside the hold slack) |
| clock insertion at SS | <= 350 ps | 293 ps; mean arrival 272 ps (own clock-tree check, sign-off) | 256 ps (own clock-tree check); mean arrival 239 ps at SS, 182 at TT, 150 at FF (sign-off) |
| skew at the registers, SS | no worse than the tree builder's own tree | 31.4 ps | 30.3 ps (29 ps own check) |
| port registers about the mean arrival | within 30 ps | within 16.8 ps | within 13.4 ps |
| clock slew at the registers, TT | <= 60 ps | 33.3 ps | 31.7 ps |
| clock power at TT on the workload | no worse than the tree builder's own tree | 6.43 mW | 5.02 mW |
| Vt mix on the routed database | SLVT <= 35%, RVT >= 30% | SLVT 2.4%, LVT 4.7%, RVT 92.9% of 123,003 cells | SLVT 2.7%, LVT 7.7%, RVT 89.6% of 88,893 cells (own Vt check) |
| leakage at TT | (recorded) | 1.24 mW after leakage recovery | 1.23 mW after leakage recovery |
| power at TT on the workload | (recorded) | 107.9 mW | 100.1 mW (SRAMs 78.7, sequential 11.5, combinational 4.8, clock 5.0) |
| static IR drop | <= 2% per rail | VDD 1.80%, VSS 1.24% | VDD 1.82% (12.7 mV), VSS 1.65% (11.6 mV) |
| die | at most 41,571 um2 (release 1.0's) | 256.608 x 162.0 um, 41,570.5 um2 | 225.018 x 142.56 um, 32,078.6 um2 |
| utilization | 53% at the first floorplan | 52.6% first floorplan, 55.7% routed | 53.0% first floorplan (own cells check), 55.9% routed |
| cells | about 50,000 | 110,040 synthesized, 123,003 placed (own check fails) | 80,100 synthesized, 88,893 placed (own check fails) |
| encoder rate | <= 2.0 cycles a block | 2.000 (bench, `test=workload`) | 2.000 (bench, `test=workload`) |
| completing write to `l2wr_valid` | <= 20 cycles | 18 (bench, `test=latency`) | 18 (bench, `test=latency`) |
| coverage of lines and branches | >= 90% | 100% / 100% | 100% / 100% |
| mutants caught | >= 85% and >= 70% | 30 of 30 and 20 of 20 | 27 of 30 and 19 of 20; the three encoder survivors proved to change no port (`make mutant-proofs`), the fourth caught by the encoder's unit bench |
| router DRC | 0 | 0 | 0 |
| kit DRC deck | no class beyond a stock block's | 0 beyond the 13 stock classes, 89 of 442 windows | 0 beyond the 12 stock classes (95,564 markers there), 69 of the die's 345 windows |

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

The count still misses the planned 50,000. The encoder's rank stage holds the codes of every texel at both widths, the gather unit keeps 64 ways in flops, the decoder and the packer each shift 64 codes to or from 140 packed bits, and the eviction unit holds three merged blocks (runs: Area recovery of release 1.1, What limits the count).

## RTL freeze

Release 1.1's RTL is frozen at commit 364c8bf with `LANES` = 5, with one later change for a report: the error unit reads its fit bits from a table of sixteen widths (commit 5e189a0), so that no read passes the end of the nine and the strict equivalence proof decides (Sign-off runs, Release 1.1: whole run L). The core is 220.698 by 138.24 um and the die 225.018 by 142.56 um (32,078.6 um2), sized for 53% utilization at the first floorplan (Fellfield-FRC specification, Outline and RTL freeze). Release 1.0's RTL was frozen at commit e98c58e, with a core of 252.288 by 157.68 um and a die of 256.608 by 162.0 um. An RTL change from the freeze on needs a reason from a report, a review or a failing test.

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
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks; the flow through placement with its log checks; equivalence of the placed netlist with the RTL, in which an x of the RTL must be matched; the early sign-off run on the placed DEF; the floorplan check; the model self-test; the SRAM unit bench and its collision case; the encoder's unit bench at 3, 5 and 9 lanes; the GDS dating script on its bad inputs; every project check on its bad input; the four-state reset simulation |
| `make equiv-fails` | the equivalence proof on RTL whose APB read data is x between reads, which must not pass; it ends at the proof's 15-minute budget, so it runs outside CI |
| `make mutant-proofs` | a proof against the original RTL for each survivor of the mutant draws with seeds 2 to 4 and of the default draw on release 1.1, which prints PROVED, REFUTED or UNDECIDED for each and fails unless all are proved (`make mutant-proofs-fails` on four caught mutants in five proofs, each of which must be refuted); 23 minutes with three proofs side by side, so it runs outside CI |
| `make packer-release-proofs` | the packer against release 1.0's in a miter in which the encoder gives no subblock more than 8 bits, and the encoder's proof of that bound, both of which must be proved (`make packer-release-proofs-fails` on one payload bit inverted and on the bound cut to 7 bits, both of which must be refuted); about 6 minutes, outside CI |
| `make decoder-proof` | the decoder proved equal at its ports to release 1.0's, from zeros for every input sequence, by signal correspondence and pdr over lemmas that relate their stages; `make decoder-proof-fails` must refute one inverted bit of the clamp (Decoder area at release 1.1); about 6 minutes on one thread each |
| `make unit-encoder` | the encoder and packer against the reference model in their unit bench, five tests at each of `LANES` = 3, 5 and 9, about 4 s |
| `make compare-gds GDS_A=... GDS_B=...` | compares two GDS files with the dates of their headers masked, and fails on any other difference; the flow dates every header at `SOURCE_DATE_EPOCH` or 1970-01-01, so a rebuilt GDS repeats byte for byte (runs: Repeatable GDS); `make gds-fails` shows the dating script failing on a truncated stream and a DEF, and the compare on a moved shape |
| `make encoder-equiv` | release 1.1's encoder against release 1.0's at `LANES` 3, 5 and 9, one proof each side by side, each printing PROVED, REFUTED or UNDECIDED, and fails unless all are proved (`make encoder-equiv-fails` on an encoder whose error unit works above the cap, which must be refuted); 46 minutes with the three side by side, so it runs outside CI |
| `make gds` | the flow from the RTL to the routed database and GDS, with the routed stage between detailed routing and the fillers; a stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`). It exits 1 while the own cell-count check fails (pending: cells_util), after sign-off's verdict and the other own checks. Run M took 111 minutes in all with `SIGNOFF_JOBS=4`, beside other work on the machine, since the faults check builds the bench in copies of the project and more jobs ran out of memory at release 1.0 |
| `make handoff` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each corner in a session of its own, from the SDC without its driving cell), netlist, SPEF at each corner as sign-off extracts it, the SDC of each mode, the Vt-mix count, and the size and SHA-256 of the views that are not committed; `make signoff` builds them first |
| `signoff run signoff/frc.toml --release -j 4 --out build/signoff/release` | sign-off with the release bars, on a build that `make handoff` or `make signoff` has made; 100 minutes on run K's layout (release 1.0) and 85 minutes on run M's (release 1.1); sign-off refuses `--record` here |
| `make clock-latency` | clock arrival at the registers at SS with and without the constraints' driving cell on the clock ports (Fellfield-FRC integration notes, Known limitations) |
| `make check-views` | the abstract LEF and each corner's Liberty timed in a parent that places the block, against the block's flat timing from the hand-off netlist and SPEF (`make check-views-fails` on a Liberty with one arc moved) |
| `make integration-tables` | the pin and port-timing tables of the integration notes, from the views in `views/` (`HANDOFF_RUN` names the run) |
| `make sim-bench` | the testbench's runs in the four-state simulator |
| `make picture layout-picture trunk-picture` | the pictures in `doc/`: the placed units, the routed layout (units, SRAMs, straps, the top of the clock tree and the pins), and the trunk's wires of a layout built with `FRC_CLOCK_TRUNK=1`, from the placed and final DEF |
| `make trial-trunk` | the clock-tree step alone on the placed database, with the placed trunk and with the tree builder's own tree, each with its clock-tree check and hold misses at FF; `FRC_CLOCK_TRUNK=1` builds the trunk in the whole flow |
| `make trial-trunk-rules` | global routing of the clock-tree database with the trunk's nets under the flow's rule and under two rules of 0.16 um width, with the length that each leaves off M6 and M7 |
