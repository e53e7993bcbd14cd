Repeatable GDS
==============

A rebuild of the views from a clean checkout (``make signoff``) gave the netlist and SPEF the SHA-256 sums of the hand-off record, and the LEF, Liberty, SDCs and Vt-mix count equal to ``views/``, but a GDS whose SHA-256 begins ``d9be60af`` against the record's ``08491465``. The KLayout merge of the finish stage writes the time of the build, to the second, into the library header (``BGNLIB``, modification and access) and into every structure header (``BGNSTR``, creation and modification).

Fix
---

``flow/gds_dates.py set`` runs in the ``gds`` stage after the merge, on ``6_final.gds``, which sign-off reads and ``make handoff`` copies. It dates every ``BGNLIB`` and ``BGNSTR`` at ``SOURCE_DATE_EPOCH`` in UTC, or at 1970-01-01 00:00:00 when the variable is unset, and changes no other byte. It first walks the whole stream and fails with exit status 2, leaving the file as it was, unless the stream begins with ``HEADER`` and ``BGNLIB``, every record is whole, each dated record has its 24 bytes of date, and only zeros follow ``ENDLIB``. On such a failure the stage removes ``6_final.gds`` so that the next ``make`` redoes the stage. The script is an input of the stage's stamp. KLayout's writer option without timestamps was not used, because the merge is the installed flow's own script and the fixed date should follow ``SOURCE_DATE_EPOCH``.

``make compare-gds GDS_A=... GDS_B=...`` (``flow/gds_dates.py compare``) compares two streams record by record with the dates masked, for GDS written before the fix. It prints ``equal`` or ``differ`` with the first differing record and exits 1 on a difference. ``make gds-fails``, which CI runs, must see the dating fail on a truncated stream and on a DEF, and the compare find a box moved by 1 nm between two streams of different dates.

Repeat on gcd
-------------

No routed build of the block is on this machine, so ORFS's gcd design for ASAP7 was built twice, into ``build/gcd_a`` and ``build/gcd_b``, in 1 min 37 s and 1 min 45 s::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=... NUM_CORES=4
   python3 flow/gds_dates.py set build/gcd_a/results/asap7/gcd/base/6_final.gds build/gcd_b/results/asap7/gcd/base/6_final.gds

.. list-table::
   :header-rows: 1

   * - build
     - bytes
     - SHA-256 as merged
     - SHA-256 after dating
   * - gcd, build a
     - 656,104
     - 0eb75926df46a99cada8bf12d987bd51b44da0a163b297fd742eab4deb333458
     - fbdd3a4b00c1d131a3555f4f7ec053ede557865c7f9628bd4d1b1b2c7f5e53bd
   * - gcd, build b
     - 656,104
     - dcfaa76bbfe7b330a9e6beca4f141b942a2898f382432891552529feda0f048d
     - fbdd3a4b00c1d131a3555f4f7ec053ede557865c7f9628bd4d1b1b2c7f5e53bd

As merged, the two files differed in 204 bytes, every one of them inside the date words of the 51 dated records (one library and 50 structures), and ``make compare-gds`` found them equal::

   equal: build/repeat/a_before.gds and build/repeat/b_before.gds, 64940 records with the dates masked

Dating changed 510 bytes of build a, again only inside those date words, found by a separate walk of the records. ``strmcmp`` of each file as merged against the same file dated exits 0 with no difference, and the compare prints ``equal`` for both. A second ``set`` changed 0 headers. With ``SOURCE_DATE_EPOCH=1000000000`` both files were dated 2001-09-09 01:46:40 and again had one SHA-256 (8feef38f573f2b7659519045c3e29ffbacfae4a69232a2e2986bc8341da7cab0).

Compare on differing GDS
------------------------

.. list-table::
   :header-rows: 1

   * - GDS_B against dated build a
     - ``make compare-gds``
     - ``strmcmp``
   * - gcd with ``PLACE_DENSITY=0.45``
     - equal, exit 0
     - exit 0
   * - gcd with ``PLACE_DENSITY=0.90``, 661,156 bytes
     - differ at record 1228 (``STRNAME``), exit 1
     - ``Layouts differ``, exit 1
   * - build a with one byte of the die box's ``XY`` changed (x of its second point, 0 to 1)
     - differ at record 40024 (``XY``) in structure ``gcd``, byte 440521, exit 1
     - ``Polygons differ for layer 235/0 in cell gcd``, exit 1

The placer raised both 0.35, the design's own density, and 0.45 to a uniform 0.80 in the placement before the pins and 0.84 in global placement, since both are too low for the free area (``GPL-0302``). The two layouts are therefore the same, and the compare is right to find them equal. At 0.90 the cell mix changed::

   differ: build/gcd_a/results/asap7/gcd/base/6_final.gds (64940 records) and build/gcd_density/results/asap7/gcd/base/6_final.gds (65658 records), first at record 1228 (STRNAME) in structure BUFx6f_ASAP7_75t_R, byte 15878, with the dates masked

Bad inputs
----------

``make gds-fails`` passed, with the three failures that it requires::

   gds_dates: build/checks/gds/gds_truncated.gds: truncated in the XY record at byte 270, which needs 44 bytes and has 10
   gds_dates: build/checks/gds/floorplan_bad.def: not a GDSII stream (no HEADER record at the start)
   differ: tests/cases/gds_case.gds (25 records) and tests/cases/gds_case_moved.gds (25 records), first at record 22 (XY) in structure frc_case, byte 293, with the dates masked

The truncated file was left unchanged. The stage itself was run with the flow's finish replaced by a copy of gcd's merged GDS (``ORFS_LATE`` on make's command line, with a dummy ``5_route.odb``). It dated the GDS, a second ``make gds`` did nothing, a touch of the script did nothing, a change of its content redid the stage, and a truncated merge failed the stage and left no ``6_final.gds``, after which the next ``make gds`` redid it.

On a stream of 176 MB and 13.75 million records, the size of run K's GDS, ``set`` takes 6.2 s and 350 MB and ``compare`` 11.9 s and 530 MB.

What was not checked
--------------------

* The block's own flow was not run, so the dated GDS of run K's layout and its SHA-256 are not known. The dates are set in ``6_final.gds`` before ``make handoff`` copies it, but the copy in ``build/views`` and sign-off on a dated GDS were not run.
* Run K's GDS and the rebuilt one (``d9be60af``) are not on this machine, so ``make compare-gds`` was not run on them, and that they differ in their dates alone is not shown here.
