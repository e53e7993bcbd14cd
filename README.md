# Fellfield-FRC

Fellfield-FRC is the fixed-rate compression encoder in the load-store path of a mobile GPU's shader core. It gathers storage-image writes of 2x2 RGBA8 quads into 4x4 blocks, compresses every block to 256 bits and writes it to L2, merging partly written blocks with their old compressed copy first. The block is one flat ASAP7 hard macro, `frc`, clocked at 1.1 GHz (909 ps), with eight 64x64 two-port register files as the block store and one 64x256 SRAM as the L2 return buffer.

**Release 1.0.** Whole sign-off run K (Sign-off runs, runs: Clock structure and hold at their causes) ends SIGNOFF PASS (30 checks passed, faults and the committed views included) on the routed database and GDS, with the project's own checks run on the same database. The clock is the tree builder's own tree from the port, with the SRAM clock pins one level above their leaf, and the scan chains are ordered by clock leaf once the tree stands. A routed stage recovers leakage and repairs hold on extracted wires (Fellfield-FRC floorplan, Clock structure and Routed stage). The plan's placed clock trunk missed the closure bar in three attempts and is kept only behind `FRC_CLOCK_TRUNK=1`. Open items: the project's own cell-count check fails, because the design has about 2.5 times the planned 50,000 cells, and the pending list in `signoff/` records it with the cell ceiling; sign-off's release bars do not read the project's own rows. The release run (`signoff run --release -j 4` on commit a8996ea with run K's layout) ends SIGNOFF PASS with 31 checks passed (Sign-off runs, Release run). The release notes (Fellfield-FRC release 1.0) list what is closed and open.

![routed frc: units in colour, SRAMs, M8 and M9 straps, top of the clock tree](doc/frc_layout.png)

The picture is run K's routed layout drawn with the signal layers off (encoder green, packer yellow, decoder cyan, read-merge magenta, eviction red, gather dark green, block store blue), under the M8 and M9 supply straps, with the top of the clock tree and the pins highlighted. The placed units alone and the trunk of the earlier run G are drawn in the same folder (`doc/`).

## Targets and results

Every figure is of whole run K (make signoff on commit 886ddc5, whose layout was built from commit e5816e2), from sign-off's report unless the run column names an own check. Later commits change no input of the layout. They add checks to the bench's `test=directed` run, and proofs and patches for the surviving mutants (`make mutant-proofs`). The release run was made on run K's layout at commit a8996ea. The bench-dependent checks of sign-off were run again on commit 445e9b1 (Sign-off runs, Bench checks on the final bench). CI on commit 38ade06 passed with HOME unset. It covered lock, design, bench, coverage and mutants (30 of 30, 20 of 20), and the flow to placement.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup with 5% OCV, functional mode | 909 ps, slack >= 0 | WNS +27.3 ps at SS, +197.1 at TT, +262.6 at FF; TNS 0 at each | sign-off slack |
| shift mode, setup | 10 ns | WNS +5.57 ns at SS, +5.70 at TT, +5.78 at FF; TNS 0 | sign-off slack |
| hold, functional and shift mode | slack >= 0 (closure: >= +10 ps at FF) | +31.7 / +20.2 / +13.1 ps at SS / TT / FF in each mode; TNS 0 | sign-off slack |
| SRAM input hold | 50 ps at every corner | met (inside the hold slack above) | sign-off slack |
| clock insertion at SS | <= 350 ps | 293 ps (registers 261 to 293 ps, SRAMs 259 to 280 ps); mean arrival 272 / 207 / 171 ps at SS / TT / FF (sign-off) | own clock-tree check |
| skew at the registers, SS | no worse than the tree builder's own tree (32 ps, run C) | 32 ps (own check), 31.4 ps (sign-off) | own clock-tree check; sign-off |
| port registers about the mean arrival | within 30 ps | within 16.8 ps of the mean at SS (sign-off), 17 ps (own check) | sign-off clocks; own check |
| clock slew at the registers, TT | <= 60 ps | 33.3 ps | sign-off clocks |
| clock power at TT on the workload | no worse than the tree builder's own tree (6.5 mW, run C) | 6.43 mW (1,013 tree buffers, 48 gates, 17 SRAM buffers) | sign-off power |
| hold buffers | fewer than run G's 5,188 | 4,224 (hold repair on estimates and in the routed stage) | own count on the final database |
| Vt mix on the routed database | SLVT <= 35%, RVT >= 30% | SLVT 2.4%, LVT 4.7%, RVT 92.9% of 123,003 cells | own Vt check |
| leakage at TT | (recorded) | 1.24 mW after leakage recovery, 1.30 mW without it; standard cells 0.077 against 0.138 mW (-44%), SRAMs 1.16 mW in both | sign-off power of run K, and of run K's layout taken through the routed stage with no swap (`SETUP_GUARD=1e10`, `--only power`) |
| utilization | 53% at the first floorplan | 52.6% at the first floorplan, 55.7% routed | own cells check and sign-off placement |
| cells | about 50,000 (ceiling 100,000) | 110,031 synthesized, 123,003 placed: over the plan (own check fails) | sign-off size and placement |
| encoder rate | <= 2.0 cycles a block | 2.000 | bench, `test=workload` |
| completing write to `l2wr_valid` | <= 20 cycles | 18 | bench, `test=latency` |
| coverage of lines and branches | >= 90% | 100% / 100% | sign-off coverage |
| mutants caught | >= 85% and >= 70% | 100% (30 of 30) and 100% (20 of 20); seeds 2, 3 and 4: 30, 28 and 27 of 30, and 18, 18 and 17 of 20 | sign-off mutants; draws with seeds 2 to 4 on the bench of the same commit |
| router DRC | 0 | 0 violations | sign-off routing |
| kit DRC deck | no class beyond a stock block's | 0 beyond the 13 classes that stock blocks break (124,715 markers there), on 89 of the die's 442 windows; three more draws (seeds 2 to 4) passed | sign-off drc |
| static IR drop | <= 2% per rail | VDD 1.80% (12.6 mV), VSS 1.24% (8.7 mV) | sign-off ir |
| power | (recorded) | 107.9 mW at TT on the workload (SRAMs 78.6, sequential 15.2, combinational 7.6, clock 6.4; leakage 1.24) | sign-off power |

## RTL freeze

The RTL is frozen at commit e98c58e with `LANES` = 5. The core is 252.288 by 157.68 um and the die 256.608 by 162.0 um (41,570.5 um2), sized for 53% utilization at the first floorplan (Fellfield-FRC specification, Outline and RTL freeze). An RTL change from here on needs a reason from a report, a review or a failing test. One such change followed from the equivalence record: the eviction unit reads the head of its three merged-block slots without passing their end (commit a26d0d2), so the equivalence proof no longer lets an x of the RTL take any value. Runs G and H predate it.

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
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks; the flow through placement with its log checks; equivalence of the placed netlist with the RTL, in which an x of the RTL must be matched; the early sign-off run on the placed DEF; the floorplan check; the model self-test; the SRAM unit bench and its collision case; every project check on its bad input; the four-state reset simulation |
| `make equiv-fails` | the equivalence proof on RTL whose APB read data is x between reads, which must not pass; it ends at the proof's 15-minute budget, so it runs outside CI |
| `make mutant-proofs` | a proof against the original RTL for each survivor of the mutant draws with seeds 2 to 4, which prints PROVED, REFUTED or UNDECIDED for each and fails unless all are proved (`make mutant-proofs-fails` on four caught mutants in five proofs, each of which must be refuted); 23 minutes with three proofs side by side, so it runs outside CI |
| `make encoder-equiv` | release 1.1's encoder against release 1.0's at `LANES` 3, 5 and 9, one proof each side by side, each printing PROVED, REFUTED or UNDECIDED, and fails unless all are proved (`make encoder-equiv-fails` on an encoder whose error unit works above the cap, which must be refuted); 46 minutes with the three side by side, so it runs outside CI |
| `make gds` | the flow from the RTL to the routed database and GDS, with the routed stage between detailed routing and the fillers; a stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); run K took about 20 minutes of flow and views and 95 minutes of sign-off with `SIGNOFF_JOBS=4`, since the faults check builds the bench in copies of the project and more jobs ran out of memory |
| `make handoff` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each corner in a session of its own, from the SDC without its driving cell), netlist, SPEF at each corner as sign-off extracts it, the SDC of each mode, the Vt-mix count, and the size and SHA-256 of the views that are not committed; `make signoff` builds them first |
| `signoff run signoff/frc.toml --release -j 4 --out build/signoff/release` | sign-off with the release bars, on a build that `make signoff` has made; about 100 minutes on run K's layout; sign-off refuses `--record` here |
| `make clock-latency` | clock arrival at the registers at SS with and without the constraints' driving cell on the clock ports (Fellfield-FRC integration notes, Known limitations) |
| `make check-views` | the abstract LEF and each corner's Liberty timed in a parent that places the block, against the block's flat timing from the hand-off netlist and SPEF (`make check-views-fails` on a Liberty with one arc moved) |
| `make integration-tables` | the pin and port-timing tables of the integration notes, from the views in `views/` (`HANDOFF_RUN` names the run) |
| `make sim-bench` | the testbench's runs in the four-state simulator |
| `make picture layout-picture trunk-picture` | the pictures in `doc/`: the placed units, the routed layout (units, SRAMs, straps, the top of the clock tree and the pins), and the trunk's wires of a layout built with `FRC_CLOCK_TRUNK=1`, from the placed and final DEF |
| `make trial-trunk` | the clock-tree step alone on the placed database, with the placed trunk and with the tree builder's own tree, each with its clock-tree check and hold misses at FF; `FRC_CLOCK_TRUNK=1` builds the trunk in the whole flow |
| `make trial-trunk-rules` | global routing of the clock-tree database with the trunk's nets under the flow's rule and under two rules of 0.16 um width, with the length that each leaves off M6 and M7 |
