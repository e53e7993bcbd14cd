# Fellfield-FRC

Fellfield-FRC is the fixed-rate compression encoder in the load-store path of a mobile GPU's shader core. It gathers storage-image writes of 2x2 RGBA8 quads into 4x4 blocks, compresses every block to 256 bits and writes it to L2, merging partly written blocks with their old compressed copy first. The block is one flat ASAP7 hard macro, `frc`, clocked at 1.1 GHz (909 ps), with eight 64x64 two-port register files as the block store and one 64x256 SRAM as the L2 return buffer.

**The block is signed off.** Whole sign-off runs G and H (Sign-off runs), the last on commit 8592839 with run G's layout and figures, end SIGNOFF PASS on the routed database and GDS with the plan's placed clock trunk: a trunk on M6 and M7 from the middle of the south edge to sixteen taps, each clock gate copied into the tap regions that hold its registers, and the tree builder driving the leaves (Fellfield-FRC floorplan, Clock structure). Runs C to E signed off the same RTL with the tree builder's own tree. The trunk is drawn at the least width with double spacing, because the plan's double width is not on the width table of M6 and M7. One item stays open: the project's own cell-count check fails, because the design has 2.5 times the planned 50,000 cells, and the pending list in `signoff/` records it.

![placed frc, units in colour](doc/frc_placed.png)

The picture is the placed design of the layout run of the frozen RTL (encoder green, packer yellow, decoder cyan, read-merge magenta, eviction red, gather dark green, block store blue). The routed layout and the clock trunk's wires are drawn in the same folder (`doc/`).

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup with 5% OCV, functional mode | 909 ps, slack >= 0 | WNS +34.8 ps at SS, +258.7 at TT, +301.5 at FF; TNS 0 at each | whole sign-off run G |
| shift mode, setup | 10 ns | WNS +5.55 ns at SS, +5.69 at TT, +5.77 at FF; TNS 0 | run G |
| hold, both modes | slack >= 0 | +35.9 / +23.2 / +6.6 ps at SS / TT / FF; TNS 0 | run G |
| SRAM input hold | 50 ps at every corner | met (inside the hold slack above; the worst hold path ends on an SRAM write-data pin) | run G |
| clock insertion at SS | <= 350 ps | 292 ps (registers 216 to 268 ps, SRAMs 274 to 292 ps), skew 52 ps, through the placed trunk | own clock-tree check on run G's database |
| port registers about the mean arrival | within 30 ps | within 18.7 ps of 245 ps at SS (sign-off), 18 ps (own check) | run G |
| clock slew at the registers, TT | <= 60 ps | 24.5 ps | run G |
| Vt mix on the routed database | SLVT <= 35%, RVT >= 30% | SLVT 7.7%, LVT 12.8%, RVT 79.5% of 125,966 cells | own Vt check on run G's database |
| utilization | 53% at the first floorplan | 52.6% at the first floorplan, 57.3% routed | own cells check and sign-off placement, run G |
| cells | about 50,000 (ceiling 100,000) | 109,424 synthesized, 125,966 placed: over the plan (own check fails) | run G |
| encoder rate | <= 2.0 cycles a block | 2.000 | run G bench, `test=workload` |
| completing write to `l2wr_valid` | <= 20 cycles | 18 | run G bench, `test=latency` |
| coverage of lines and branches | >= 90% | 100% (961 of 961) / 100% (335 of 335) | run G coverage |
| mutants caught | >= 85% and >= 70% | 100% (30 of 30) and 100% (20 of 20); draws with seeds 2 and 3 each 90% (27 of 30) and 85% (17 of 20) | run H mutants; the seeds on the same bench |
| router DRC | 0 | 0 violations, no overflow | run G's layout |
| kit DRC deck | no class beyond a stock block's | 0 beyond the 13 classes that stock blocks break, on 89 of the die's 442 windows | run G drc |
| static IR drop | <= 2% per rail | VDD 1.81% (12.7 mV), VSS 1.26% (8.8 mV) | run G ir |
| power | (recorded) | 115.0 mW at TT on the workload (SRAMs 78.6, clock 12.9, leakage 1.4) | run G power |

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
| `doc/` | the specification, interface, floorplan, verification, review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis tool, router, simulator and equivalence checker listed in the tools document in `tools/`, which also says which tool runs each step. OpenROAD-flow-scripts with the ASAP7 platform is taken from `$FLOW_HOME`, and Verilator, OpenROAD and KLayout from the machine.

## Commands

The test command, which CI runs, is `make ci`.

| target | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks; the flow through placement with its log checks; equivalence of the placed netlist with the RTL, in which an x of the RTL must be matched; the early sign-off run on the placed DEF; the floorplan check; the model self-test; the SRAM unit bench and its collision case; every project check on its bad input; the four-state reset simulation |
| `make equiv-fails` | the equivalence proof on RTL whose APB read data is x between reads, which must not pass; it ends at the proof's 15-minute budget, so it runs outside CI |
| `make gds` | the flow from the RTL to the routed database and GDS; a stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); about 50 minutes on 8 cores |
| `make handoff` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each corner in a session of its own, from the SDC without its driving cell), netlist, SPEF at each corner as sign-off extracts it, the SDC of each mode, the Vt-mix count, and the size and SHA-256 of the views that are not committed; `make signoff` builds them first |
| `make check-views` | the abstract LEF and each corner's Liberty timed in a parent that places the block, against the block's flat timing from the hand-off netlist and SPEF (`make check-views-fails` on a Liberty with one arc moved) |
| `make integration-tables` | the pin and port-timing tables of the integration notes, from the views in `views/` (`HANDOFF_RUN` names the run) |
| `make sim-bench` | the testbench's runs in the four-state simulator |
| `make picture layout-picture trunk-picture` | the pictures in `doc/`: the placed units, the routed layout and the clock trunk's wires, from the placed and final DEF |
| `make trial-trunk` | the clock-tree step alone on the placed database, with the placed trunk and with the tree builder's own tree, each with its clock-tree check and hold misses at FF; `FRC_CLOCK_TRUNK=0` builds the tree builder's own tree in the whole flow |
| `make trial-trunk-rules` | global routing of the clock-tree database with the trunk's nets under the flow's rule and under two rules of 0.16 um width, with the length that each leaves off M6 and M7 |
