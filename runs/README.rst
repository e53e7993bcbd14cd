Runs
====

Each run below is of the whole flow from the RTL of its time, at SS in the functional mode. Up to placement the slacks are on ideal clocks and placement parasitics, hold is the worst hold slack on ideal clocks, and overflow is the global placer's final overflow. For a routed run the slacks are extracted, hold is the worst of SS and FF, overflow is that of global routing over the real tracks, and DRC counts the router's violations. Area is the utilization of the core at the first floorplan and at the last stage. The last column names the record of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first RTL at 3, 5 and 9 lanes
     - synthesis
     -
     -
     -
     -
     -
     - 97,760 / 110,170 / 137,202 cells
     - Trial synthesis and the lane count
   * - 16:36 RTL, outline of the plan (190.08 x 118.8 um)
     - placement
     - -238
     - -28.0
     - +20.6
     - 0.10
     - not routed
     - 90.0% / 93%
     - Outline from the plan against the synthesized area
   * - 16:49 RTL, derived outline (247.752 x 154.98 um)
     - placement
     - -171
     - -13.2
     - +20.1
     - 0.10
     - not routed
     - 53.0% / 55%
     - Outline from the plan against the synthesized area
   * - 16:49 RTL, one equivalence proof of the placed netlist
     - equivalence
     -
     -
     -
     -
     -
     -
     - Equivalence of the placed netlist in two proofs
   * - 17:42 RTL (252.288 x 157.68 um)
     - placement
     - -241
     - -6.05
     - +18.9
     - 0.10
     - not routed
     - 53.0% / 55%
     - Placed timing and setup repair after placement
   * - 18:01 RTL
     - placement
     - -67.5
     - -0.96
     - +19.3
     - 0.10
     - not routed
     - 53.1% / 55%
     - Placed timing and setup repair after placement
   * - 18:14 RTL, setup repair after placement
     - placement
     - met
     - 0
     - +21.8
     - 0.10
     - not routed
     - 52.8% / 55%
     - Placed timing and setup repair after placement
   * - 18:30 RTL, the flow as in CI (``.ci/run``, 11 min 54 s)
     - placement
     - +12.8
     - 0
     - +20.7
     - 0.10
     - not routed
     - 52.6% / 54%
     - Placed timing and setup repair after placement
   * - 18:30 RTL, clock tree, routing and GDS
     - GDS
     - +25.6
     - 0
     - +6.5
     - 0
     - 0
     - 52.6% / 56.3%
     - Clock tree, routing and GDS
   * - frozen RTL, first grid, rebuilt from a clean checkout
     - GDS
     - +10.0
     - 0
     - +6.1
     - 0
     - 0
     - 53.0% / 56%
     - Sign-off runs (the flow's extraction)
   * - frozen RTL, dense M8 and M9, M7 every 10.8 um, rebuilt
     - GDS, power and IR drop
     - +23.4
     - 0
     - +6.5
     - 0
     - 0
     - 53.0% / 56%
     - Sign-off runs, Power grid and static drop
   * - whole run A, commit 467a149, M7 every 5.4 um (23:02)
     - sign-off
     - +42.1
     - 0
     - +6.2
     - 0
     - 0
     - 52.6% / 56.1%
     - Sign-off runs, Whole run A
   * - whole run B, commit ac30f55, SRAM clock buffers (00:50)
     - stopped with the machine
     -
     -
     -
     -
     -
     -
     - Sign-off runs, Whole run B
   * - whole run C, commit c7797e7 (02:20)
     - sign-off, SIGNOFF PASS
     - +38.7
     - 0
     - +7.7
     - 0
     - 0
     - 52.6% / 55.9%
     - Sign-off runs, Whole run C
   * - whole run D, commit 98ae758 (03:16), run C repeated
     - sign-off, SIGNOFF PASS, figures equal to run C's
     - +38.7
     - 0
     - +7.7
     - 0
     - 0
     - 52.6% / 55.9%
     - Sign-off runs, Whole run D
   * - whole run E, commit 6f4afe4 (04:29), reads under traffic in the bench
     - sign-off, SIGNOFF PASS, control mutants 20 of 20
     - +38.7
     - 0
     - +7.7
     - 0
     - 0
     - 52.6% / 55.9%
     - Sign-off runs, Whole run E
   * - first placed clock trunk, gates fed from hubs, run C's design (``FRC_CLOCK_TRUNK=1`` at 6f4afe4)
     - global route
     - +12.8
     - 0
     - +10.0
     - 0
     -
     - 52.6% / 58%
     - Sign-off runs, Placed trunks through global routing
   * - whole run F, commit 4864e61 (06:32), placed trunk with gate copies, 10 ps hold margin
     - stopped after 19 sign-off checks had passed; slack run on the same scripts' layout
     - +26.5
     - 0
     - +2.8
     - 0
     - 0
     - 52.6% / 57%
     - Sign-off runs, Whole run F
   * - whole run G, commit 12801da (07:09), the trunk with a 16 ps hold margin
     - sign-off, SIGNOFF PASS
     - +34.8
     - 0
     - +6.6
     - 0
     - 0
     - 52.6% / 57.3%
     - Sign-off runs, Whole run G
   * - whole run H, commit 8592839 (09:55), the bench's encoder run and flush checks
     - sign-off, SIGNOFF PASS, figures equal to run G's
     - +34.8
     - 0
     - +6.6
     - 0
     - 0
     - 52.6% / 57.3%
     - Sign-off runs, Whole run H
   * - commit a26d0d2, merged-slot head without an x, both equivalence proofs with an x of the RTL matched
     - placement, equivalence
     - +9.8
     - 0
     - +20.5
     - 0.099
     - not routed
     - 53.0% / 54.6%
     - Equivalence of the placed netlist in two proofs
   * - run I, commit ae7e2be, tree builder's own tree, SRAM clocks one level up, chains by leaf, routed stage
     - routed; sign-off slack, clocks, power and electrical
     - +29.3
     - 0
     - +13.2
     - not read
     - not read
     - not read
     - Clock structure and hold at their causes
   * - run J, commit ae7e2be with ``FRC_CLOCK_TRUNK=1`` (trunk attempt 1)
     - routed; sign-off slack, clocks, power and electrical
     - +24.8
     - 0
     - +13.1
     - not read
     - not read
     - not read
     - Clock structure and hold at their causes
   * - whole run K, commit 886ddc5 (layout of e5816e2): tree builder's tree, chains by leaf, routed stage, faults, views
     - sign-off, SIGNOFF PASS
     - +27.3
     - 0
     - +13.1
     - 0
     - 0
     - 52.6% / 55.7%
     - Sign-off runs, Whole run K
   * - release run, commit a8996ea (run K's layout)
     - sign-off with the release bars, SIGNOFF PASS
     - +27.3
     - 0
     - +13.1
     - 0
     - 0
     - 52.6% / 55.7%
     - Sign-off runs, Release run
   * - bench checks on commit 445e9b1 (run K's layout): bench, coverage, gatesim, mutants, record, then faults alone
     - sign-off, every check that reads the bench passes
     -
     -
     -
     -
     -
     -
     - Sign-off runs, Bench checks on the final bench
   * - release 1.1 encoder, first version (commit f9ef595), trial outline 225.072 x 140.94 um
     - placement
     - -37.7
     - -0.39
     - +20.4
     -
     - not routed
     - 55%
     - Area recovery of release 1.1, Timing of the passes
   * - release 1.1 encoder with fit bits (commit d885614), the same outline
     - routed, GDS; sign-off slack, electrical and clocks pass
     - +15.8 placed, +13.5 global route
     - 0
     - +19.5 placed, +13.4 routed
     - 7 edges with free tracks
     - 0
     - 55% / 56%
     - Area recovery of release 1.1
   * - release 1.1 RTL freeze (commit 364c8bf), 220.698 x 138.24 um
     - routed, GDS; sign-off of every layout check but drc, lvs and faults passes
     - +31.3
     - 0
     - +13.1
     - 0
     - 0
     - 53.1% / 55%
     - Sign-off runs, Release 1.1: whole run L
   * - whole run L, commit 8e11238 (layout of 364c8bf), fresh clone
     - sign-off, SIGNOFF FAIL: faults on two inputs of release 1.0, every other check passes
     - +31.3
     - 0
     - +13.1
     - 0
     - 0
     - 53.1% / 56.0%
     - Sign-off runs, Release 1.1: whole run L
   * - commit 5e189a0, error unit read without an unknown
     - routed, GDS; strict equivalence proof passes
     - -74.4 placed, +12.8 routed (flow)
     - -0.63 placed
     - +19.5 placed, +13.4 routed (flow)
     -
     - 0
     - 53.1% / 55%
     - Sign-off runs, Release 1.1: whole run L
   * - whole run M, commit 57eb1d2 (layout of 5e189a0), fresh clone
     - sign-off, SIGNOFF PASS (30 checks, faults and views included)
     - +23.6
     - 0
     - +12.9
     - 0
     - 0
     - 53.0% / 55.9%
     - Sign-off runs, Release 1.1: whole run M
   * - release run, fresh clone of commit 6188ca2 on a replaced machine (run M's layout, rebuilt byte for byte)
     - sign-off with the release bars, SIGNOFF PASS (31 checks, faults, rebuilt views and the record included)
     - +23.6
     - 0
     - +12.9
     - 0
     - 0
     - 53.0% / 55.9%
     - Sign-off runs, Release 1.1: release run
   * - DRC draws of seeds 2, 3 and 4 on the release run's build
     - sign-off's drc, PASS in each
     -
     -
     -
     -
     -
     -
     - Sign-off runs, Further draws on run M's layout
   * - power of release 1.1: run M's layout rebuilt from commit 7d77e5a, with the workload's activity
     - sign-off's power check alone, PASS, 100.08 mW
     -
     -
     -
     -
     -
     -
     - Power recovery of release 1.2, Power of release 1.1
   * - whole run N, commit 1b7465a (release 1.2, 63 gates), fresh clone
     - sign-off, SIGNOFF PASS (29 checks, faults and views included), every own check passes
     - +28.2
     - 0
     - +13.0
     - 0
     - 0
     - 53.2% / 56.5%
     - Sign-off runs, Release 1.2: whole run N
   * - whole run O, commit 2830b76 (release 1.2.1, read-merge and eviction mends, M8 obstruction), fresh clone
     - sign-off, SIGNOFF PASS (30 checks, lock, faults and views included); the own cell-count check fails on 54.2% utilization
     - +28.1
     - 0
     - +13.1
     - 0
     - 0
     - 54.2% / 57.3%
     - Sign-off runs, Release 1.2.1: whole run O
   * - run P, commit 42a6bb4 (release 1.2.1, two full-block spares at LANES 5), fresh clone
     - views; stopped at sign-off, whose rebuilt check would compare run O's committed views; its layout is run Q's
     -
     -
     -
     -
     - 0
     - 53.3% /
     - Sign-off runs, Release 1.2.1: whole run Q
   * - whole run Q, commit ac4b6f5 (release 1.2.1, two full-block spares at LANES 5, run P's views), fresh clone
     - sign-off, SIGNOFF PASS (30 checks, lock, faults and views included), every own check passes
     - +19.4
     - 0
     - +13.3
     - 0
     - 0
     - 53.3% / 56.5%
     - Sign-off runs, Release 1.2.1: whole run Q
   * - whole run R, commit 64453fa (release 1.2.1, SRAM clock gates on feed buffers, views of commit 6e39096), fresh clone
     - sign-off, SIGNOFF PASS (30 checks, lock, faults and views included), every own check passes; skew at the registers 21.5 ps
     - +18.1
     - 0
     - +13.3
     - 0
     - 0
     - 53.3% / 56.6%
     - Sign-off runs, Release 1.2.1: whole run R

The hand-off views built from whole run G's database, and their check against flat timing, are recorded in Hand-off views, and those of whole run K there too.

The dating of the GDS's headers, and the two builds of ORFS's gcd design that show the GDS to repeat, are recorded in Repeatable GDS.

The cells of releases 1.0 and 1.1 by unit and by encoder part, the lane counts on the new encoder and what limits the count are recorded in Area recovery of release 1.1, with the decoder and the packer in their own records.

The power of release 1.1 by unit and by SRAM clock pin, the workload's use of each SRAM port and register bank, and the saving that clock gates should bring are recorded in Power recovery of release 1.2.
