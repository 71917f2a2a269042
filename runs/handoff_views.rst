Hand-off views from the release build
=====================================

``make views`` now copies each view only after checking it against the sign-off report of its
level, the flow's stage keys and the commit, checks the GDS merge with
``scripts/check_gds_merge.py``, and writes a manifest. It ran on commit bccdb05, with these
changes not yet committed, on a copy of the build of the second release run (e9b3530). The
copy held what the views read: both levels' final GDS, DEF, netlists, stage keys and synthesis
netlists, the partition's abstract, and sign-off's reports, parasitics and netlist export.

It passed in 66 s with 14 views. Lines from the manifest::

    inputs     the 73 committed files that the sign-off reports and flow keys name are the same in every commit from fd70208 to this one
    pte_top    sign-off PASS, report of 2026-12-24 06:38 UTC, signoff 1.6d, release bars not run; not applicable: lock, frozen, antenna, rebuilt, faults, record
               note: signoff/pte_top.limits.toml was committed in bccdb05, after this report, so the verdict may not hold for this commit
    parasitics sign-off's SPEF of SS, TT, FF are one file at each level, so each level has one SPEF for every corner (sign-off: one set of RC rules serves the slow and the fast corner)
      pte_lane in the top GDS equals its own GDS on 40 layers (2516543 merged polygons, 171458 labels)
      note: 97 cells of the top GDS hold each shape twice (such as AND2x2_ASAP7_75t_R, AND3x2_ASAP7_75t_R, AND4x2_ASAP7_75t_R)
      cells without layout in the top GDS: fakeram_256x128, fakeregfile_64x64, of which fakeram_256x128, fakeregfile_64x64 have no layout in the kit

What the run showed:

- Sign-off's SS, TT and FF parasitics are byte for byte the same file at both levels, because
  the kit has one set of extraction rules. The views hand off that file once per level. The
  flow's own SPEF, which the earlier views carried, is another extraction, with 13.27 pF of
  wire capacitance in the partition against sign-off's 11.84 pF, and 70.08 against 65.95 pF at
  the top.
- The flow's netlists and the ones that sign-off writes from the same DEF differ in the order
  of lines and of macro pins only. The check therefore compares statements with their pins
  sorted.
- The first GDS check counted labels with repeats and failed on five label layers. In the top
  GDS every standard cell that both levels use holds each shape twice, since the merge reads
  the cell library for the top and again inside the partition. Labels are now compared as sets
  and the doubled cells are reported as a note.

Each check was then run once on a bad input, and each failed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - line that failed
   * - ``pte_lane_typical.lib`` moved away (``make views``)
     - ``missing: build/pte_lane/abstract/pte_lane_typical.lib, the source of pte_lane_typical.lib``
   * - top ``final.gds`` moved away (``make views``)
     - ``FAIL missing: build/pte_top/final.gds``
   * - a stage key of the top touched
     - ``stale: build/pte_top/final.gds is older than a stage key of pte_top``
   * - a line added to the top's ``final.def``
     - ``stale: build/pte_top/final.def has changed since sign-off of pte_top read it``
   * - a hash of a flow script changed in a key of the partition
     - ``stale: the flow stage of build/pte_lane/keys/cts.key read another flow/cts_wire.tcl than the commit holds``
   * - a line added to the partition's FF SPEF
     - ``build/signoff/pte_lane/parasitics holds different SPEF per corner``
   * - one pin connection changed in ``pte_lane.v``
     - ``stale: build/pte_lane/results/6_final.v is not the netlist of the layout that sign-off judged``
   * - a line added to ``constraints/pte_top.func.sdc`` in the tree
     - ``stale: constraints/pte_top.func.sdc in the tree differs from the commit``
   * - partition's ``report.json`` moved away
     - ``missing: build/signoff/pte_lane/report.json``
   * - one wire removed from the merged ``pte_lane`` cell
     - ``differs on 20/0``
   * - the merged ``pte_lane`` cell emptied
     - size, bounding box, all 40 layers, and ``pte_lane`` among the cells without layout
   * - one ``pte_lane`` instance removed
     - ``pte_lane placed 7 times in pte_top, 8 instances in the netlist``
   * - no ``--empty`` for the SRAM macros
     - ``FAIL cells without layout in the top GDS: fakeram_256x128, fakeregfile_64x64``

A first GDS mutant cleared a layer that the partition cell holds no shapes on and so changed
nothing. It was replaced by the removed wire above.

Not checked: the tool versions in the stage keys, and the sign-off configurations, which the
report does not list. A configuration committed after the report is only noted in the manifest.
