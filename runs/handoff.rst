Hand-off views
==============

Release 1.2.1
-------------

``make handoff`` built the views of release 1.2.1's layout in the working build, and the committed copies in ``views/`` are those (commit 2830b76). Whole run O, ``make signoff`` from a fresh clone of that commit, rebuilt the same GDS, netlist and SPEF, with the sums below, and its ``rebuilt`` check found the seven committed views equal.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256 (files not committed)
   * - GDS, headers dated 1970-01-01
     - ``frc.gds``
     - 133,947,772
     - 9734dadab3a44c889a61770c33070a51ac366bd337930b945f3b6c1047ac71a7
   * - routed netlist
     - ``frc.v``
     - 12,393,288
     - f1713bf3578eeb0486a5b406c389db04b242eb4ad6bd603877cd6faec371b50d
   * - SPEF, SS, TT and FF (one RC, three equal files)
     - ``frc_ss.spef``, ``frc_tt.spef``, ``frc_ff.spef``
     - 170,111,482 each
     - dc7d8919685fdb18f8ed288ce22df19cdd361cc4b0cdbd111751de4783028e04
   * - abstract LEF, obstructions on M1 to M8
     - ``views/frc.lef``
     - 141,562
     -
   * - Liberty SS, TT, FF
     - ``views/frc_ss.lib``, ``frc_tt.lib``, ``frc_ff.lib``
     - 2,220,628 / 2,258,676 / 2,255,632
     -
   * - Vt-mix count
     - ``views/frc_vt_mix.txt``
     - 213
     -

The views check passed in run O (4,974 figures, worst 0.48 ps), and its new layer check found every metal shape of the final DEF under the abstract's obstructions or inside its own net's pins: 2,142 strap shapes on M8 under the new obstruction and 82 on M9 inside the supply pins. On the same abstract less its M8 obstruction it failed as it must::

   CHECK lef_layers FAIL metal outside the abstract's obstructions and pins on M8

The pins moved along their edges with release 1.2.1's netlist, and the integration notes' tables were generated again from these views.

Release 1.1
-----------

``make handoff`` built the views of release 1.1's final layout (commit 5e189a0) in the working build, and the committed copies in ``views/`` are those (commit 8a03da6). Whole run M, ``make signoff`` from a fresh clone of commit 57eb1d2, rebuilds them and compares them in sign-off's ``rebuilt`` check.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256 (files not committed)
   * - GDS, headers dated 1970-01-01
     - ``frc.gds``
     - 129,373,238
     - b1904c2a7f87f726ff4cb785aeb2967aa229b9b1d91baba478ea432cf7c27d9d
   * - routed netlist
     - ``frc.v``
     - 12,003,554
     - 5ee40c5be096055bc8b9e7c9c1fb6afbb22c1b8202dd2d7a2f7048aabb4ae61d
   * - SPEF, SS, TT and FF (one RC, three equal files)
     - ``frc_ss.spef``, ``frc_tt.spef``, ``frc_ff.spef``
     - 163,516,121 each
     - ba69334b328c5e50a286ce38286e02ee6536b67aff3a04cfa64c2387a23655eb
   * - abstract LEF
     - ``views/frc.lef``
     - 141,557
     -
   * - Liberty SS, TT, FF
     - ``views/frc_ss.lib``, ``frc_tt.lib``, ``frc_ff.lib``
     - 2,212,658 / 2,235,849 / 2,243,542
     -
   * - Vt-mix count
     - ``views/frc_vt_mix.txt``
     - 213
     -

The GDS now repeats. Whole run L rebuilt the freeze layout in a fresh clone of commit 8e11238, and its GDS, netlist and SPEF had the SHA-256 sums of the working build of the same layout (GDS 6db3fd0c..., 129,658,400 bytes; netlist 4c3101f0...; SPEF e3c43550...), with the header dates of both GDS files set by the flow. Its ``rebuilt`` check found the seven committed views of that layout equal.

Whole run K
-----------

``make signoff`` of whole run K built the views from its routed database (``make handoff``), sign-off's ``rebuilt`` check found the committed copies equal (7 of 7), and ``make check-views`` read ``CHECK views PASS LEF and Liberty at SS TT FF agree with flat timing, 4974 figures, worst 0.53 ps``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256 (files not committed)
   * - GDS
     - ``frc.gds``
     - 176,536,162
     - 08491465d2786ee53756850cfecc0343724bd41c730aba3bbaff0ef6eca8cfdc
   * - routed netlist
     - ``frc.v``
     - 16,621,027
     - 2300891b6c11abc449dd61a343a1777eb193a77a0802dcd3670e9dcb04d5bf90
   * - SPEF, SS, TT and FF (one RC, three equal files)
     - ``frc_ss.spef``, ``frc_tt.spef``, ``frc_ff.spef``
     - 227,317,108 each
     - b9c9aa1fbbcb8937a95fa14c7507a2eb89e3d804aeca4eac5a8ee513a4a0f1bd
   * - abstract LEF
     - ``views/frc.lef``
     - 139,883
     -
   * - Liberty SS, TT, FF
     - ``views/frc_ss.lib``, ``frc_tt.lib``, ``frc_ff.lib``
     - 2,267,978 / 2,314,860 / 2,262,933
     -
   * - Vt-mix count
     - ``views/frc_vt_mix.txt``
     - 213
     -

The Vt-mix count is 2,948 SLVT (2.4%), 5,811 LVT (4.7%) and 114,244 RVT (92.9%) of 123,003 standard cells.

Before the release run (Sign-off runs, Release run), ``make handoff`` built the views again from the same database on commit a8996ea. The LEF, the Liberty files, the SDCs and the Vt-mix count equal the committed ones byte for byte, the GDS, netlist and SPEF have the SHA-256 sums above, and the release run's ``rebuilt`` check passed 7 of 7.

The GDS of run K carries the time of its merge in its library and structure headers. ``make handoff`` copies the routed GDS, so the views of the release run kept its sum, but a rebuild from a clean checkout merges it again, and its GDS had another SHA-256 (beginning ``d9be60af``) while the netlist and SPEF kept theirs. Such a GDS is compared with run K's by ``make compare-gds GDS_A=... GDS_B=...``, which masks the dates and must print ``equal``. A GDS built after release 1.0 has every header dated at ``SOURCE_DATE_EPOCH``, or 1970-01-01 00:00:00 UTC, and repeats byte for byte, but its SHA-256 is not the one above (Repeatable GDS).

Whole run G
-----------

The views were built by ``make handoff`` from the routed database of whole run G (commit 12801da), copied into the build folder unchanged, and checked with ``make check-views`` and ``make check-views-fails``. Sign-off's ``rebuilt`` check compared the committed views with those just built (``signoff run signoff/frc.toml --only rebuilt -j 4``). Two builds gave the same LEF, Liberty, SDC and Vt-mix files byte for byte.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256 (files not committed)
   * - GDS
     - ``frc.gds``
     - 175,835,494
     - 5e43b812f0e78158e6baeafa0d39cf18f0cfe3f81487b66f644b552f6a03cf0a
   * - routed netlist
     - ``frc.v``
     - 17,668,241
     - fc882727c6d58964559d3e79dafaca98ade3956da40ffddd110bf3ef662ebcdf
   * - SPEF, SS, TT and FF (one RC, three equal files)
     - ``frc_ss.spef``, ``frc_tt.spef``, ``frc_ff.spef``
     - 225,819,852 each
     - 962eeca6e7726c400189805c2f0e8508bedc33e41b782fb83aa7a16e33156651
   * - abstract LEF
     - ``views/frc.lef``
     - 140,008
     -
   * - Liberty SS, TT, FF
     - ``views/frc_ss.lib``, ``frc_tt.lib``, ``frc_ff.lib``
     - 2,253,183 / 2,290,658 / 2,312,824
     -
   * - SDC, functional and scan shift
     - ``views/frc_func.sdc``, ``frc_shift.sdc``
     - 4,087 / 3,151
     -
   * - Vt-mix count
     - ``views/frc_vt_mix.txt``
     - 213
     -

The Vt-mix count is 9,726 SLVT (7.7%), 16,127 LVT (12.8%) and 100,113 RVT (79.5%) of 125,966 standard cells, as the own Vt check reads it on the same database.

Extraction
~~~~~~~~~~

The router's own extraction, with the platform's rules and sign-off's cut resistances, was tried first. On the 131,314 nets that it shares with sign-off's parasitics of run G it read 148.7 pF in total against sign-off's 134.2 pF (+10.8%), and per net +14.1% at the median (+5.5% to +34.9% from the 5th to the 95th percentile). The SPEF is therefore extracted by OpenROAD from the final DEF with the same rules, cut resistances and extraction corner as sign-off's generated script. Its file equals sign-off's ``SS.spef`` of run G except for the header's date, which the build blanks so that the checksum repeats.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The first comparison at SS, with the parent's constraints carrying no derate, agreed at the inputs but not at the outputs. The model's clock-to-output arcs and clock-tree arcs are written without the block's 5% derate, while its setup and hold checks hold it::

   clock_to_output_max 368 min (-26.64, 'scan_out[3]', '542.73', '569.37') max (-9.57, 'apb_prdata[5]', '193.29', '202.86')
   clock_to_output_min 368 min (8.75, 'apb_prdata[10]', '177.03', '168.28') max (25.59, 'scan_out[3]', '518.07', '492.48')

The late figures were 5% short and the early ones 5% long, so the model would have hidden up to 27 ps of setup and 26 ps of hold at the parent. The parent's constraints now derate cells and nets by 5% as the block's do, which derates the model's delay arcs and leaves its checks alone, and insertion is compared without derate on both sides. A flat timing of the block inside the parent was also tried, but the SPEF names the port nets as the block's ports, so 831 of them were only partly annotated under ``read_spef -path``, and the flat side is timed as the block alone.

.. list-table::
   :header-rows: 1

   * - figure at SS, model against flat (ps)
     - parent without derate
     - parent with the block's derate
   * - setup slack at the inputs, worst difference
     - -0.05
     - -0.05
   * - hold slack at the inputs
     - 0.00
     - 0.00
   * - clock to output, late
     - -26.64 to -9.57
     - -0.06 to +0.66
   * - clock to output, early
     - +8.75 to +25.59
     - -0.38 to +0.01
   * - clock insertion of ``clk``, early and late
     - 198.05 / 282.09 against 188.15 / 296.19, rising edges, flat derated
     - 198.05 / 293.33 against the same, both without derate

The check then passed at every corner, with the tolerances of the integration notes (Fellfield-FRC integration notes, Checking the views): 2 ps on slacks, and 1% of the flat figure or 2 ps, whichever is larger, on arrivals and insertion. Each corner compares 460 setup and 458 hold slacks (the resets have no hold check), 368 late and 368 early output arrivals, and four insertion figures::

   CHECK views PASS LEF and Liberty at SS TT FF agree with flat timing, 4974 figures, worst 0.66 ps

.. list-table::
   :header-rows: 1

   * - corner
     - setup, worst difference
     - hold
     - clock to output, late
     - clock to output, early
     - insertion ``clk``, early / late
     - insertion ``pclk``, early / late
   * - SS
     - -0.05
     - 0.00
     - +0.66 (486.01 against 485.35)
     - -0.38
     - 198.05 / 293.33, equal
     - 43.70 / 51.36, equal
   * - TT
     - -0.02
     - 0.00
     - +0.63
     - -0.33
     - 156.24 / 226.40, equal
     - 33.89 / 37.57, equal
   * - FF
     - -0.03
     - 0.00
     - +0.47
     - -0.22
     - 134.94 / 189.86, equal
     - 28.46 / 30.42, equal

On the SS Liberty with the setup arc of ``ls_valid`` moved 10 ps later, the check failed as it must::

   CHECK views FAIL at SS: SS setup ls_valid: model 897.97, flat 907.97 ps, off by -10.00 (tolerance 2.00) (1 faults in all)

Sign-off's ``rebuilt`` check passed on the seven committed views::

   PASS  rebuilt      7 of 7 items passed, 2 s

What was not checked
--------------------

* The parent's wires to the block are ideal and unrouted, so the check shows that the LEF places and that its pins match the Liberty, not that a parent routes to them. The layer check compares the abstract with the routed nets of the DEF, wires by their centre lines and vias at their points, and leaves out the metal inside the cells and the SRAMs, which the obstructions of M1 to M7 cover.
* The models' pin capacitances, transition and capacitance limits, minimum period and pulse widths are not compared.
* The models leave out the constraints' exceptions with ``-to``, which are the bounds on the crossings between ``clk`` and ``pclk``. The parent's constraints have none either, so a port path that crossed between the clocks would be timed alike on both sides and pass unseen.
* The scan shift mode has no model, and its flat timing is left to the parent.
* Timing through the SRAMs rests on their typical views at every corner and is an estimate.
* ``make check-views`` runs in ``make signoff`` but not in CI, which stops at placement, and ``make check-views-fails`` needs routed views, so it is not among the CI's failing-input checks either.
* Run G's views were replaced by run K's in ``views/`` (Whole run K above).
