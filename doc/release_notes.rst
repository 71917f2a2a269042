Sloop-PTE release notes
=======================

Release 1.4
-----------

Release 1.4 mends six defects of the lane partition, the deskew controller, the trigger and the
AHB-Lite bridge, in both speed grades. Every layout is built anew from the repaired RTL: the
partition, the 1.125 GHz top with spare cell groups and the 1.2 GHz grade's top. The 1.125 GHz
block keeps release 1.3's function and ``ID`` (0x5054_4502), and the 1.2 GHz grade keeps
release 1.1's (0x5054_4501), apart from the repairs.

- Repairs. After a datapath reset the aligner searches the first word captured only at window
  offset 19, so the reset value below it never completes a comma. The ``lane_clk`` copy of
  ``LANE_CTRL`` is taken from the ``core_clk`` copy, so a write reaches both domains at the same
  reset or enable. The core reset keeps the AHB-Lite read data and response, so a read met by
  ``core_rst_n`` ends ERROR or OKAY with the register's value. A held deskew marker is dropped
  with more than 50 records in its memory (57 before), so markers 103 symbols apart pair
  correctly at up to 48 symbols of skew. ``DESKEW_CTRL.timeout`` 0 holds every lane timed out.
  A condition met without a masked record gives the ``trig_time`` of a record read without
  waiting (age 8, 7 before).
- Sources. The repairs, with the reference model's comma search, are
  ``eco/release_1_4/defects.patch``. Each repair's own test is in ``tests_lane.patch`` and
  ``tests_top.patch`` beside it. ``make fix-src`` applies them to a copy of release 1.3's copy
  (``build/release_1_4/src``) and to a copy of release 1.1's with the model
  (``build/release_1_4_1200/src``). Both copies' models still give every committed case.
- Tests. ``make defects-test`` runs the six tests (``false_comma``, ``ctrl_release``,
  ``ahb_core_reset``, ``marker_pairing``, ``timeout_zero``, ``no_wait_time``) on the repaired
  RTL of both grades, where they pass, and on release 1.3's RTL, where each fails on its own
  rule. ``make signoff`` runs them on the routed netlists of both grades.
- Layout. The partition (``pte_lane``) keeps its flow and outline (68 x 63.45 um) and is signed
  off at 888 ps and at 833 ps (``pte_lane_1200``). ``pte_top_1_4`` is the 1.125 GHz top built
  with release 1.3's base-layer settings and spare groups (76 groups, ``make -f flow/flow.mk
  final LEVEL=pte_top GRADE=1_4``), two padding buffers on each copied band gate and trees
  bounded to 60 ps of skew (Sloop-PTE clock plan, release 1.4). ``pte_top_1200_1_4`` is the grade's top with the grade's
  settings, synthesis at high effort, trees bounded to 60 ps of skew and placement repair to
  60 ps (``GRADE=1200_1_4``); the run record Release 1.4 gives the grade's closure.
- Sign-off. ``signoff/pte_top_1_4.toml`` and ``signoff/pte_top_1200_1_4.toml`` include the
  locked limits of their grade and set release 1.1's goals. The grade's ``[frozen]`` table holds
  its ports, pins, pin order and outline to those of ``pte_top_1_4``. ``make signoff`` builds and
  signs off release 1.4 alone, and ``make views`` writes its packages to ``build/handoff`` and
  ``build/handoff_1200``.
- Status. Release 1.4 is commit 926a32a. ``make signoff`` on a clean clone of it (run
  ``release_1_4``) passed all 31 steps in 100 minutes, with SIGNOFF PASS at the release bars for
  ``pte_lane``, ``pte_lane_1200``, ``pte_top_1_4`` and ``pte_top_1200_1_4`` and every own script
  passing on each top, and ``make views`` built both packages (run record Release 1.4: six
  repairs, laid out once). ``ID`` does not tell release 1.4 from release 1.3 or from the 1.2 GHz
  grade of release 1.2.

Every earlier release has all six defects, in both grades:

.. list-table::
   :header-rows: 1

   * - defect
     - 1.0
     - 1.1
     - 1.2 (1.2 GHz)
     - 1.3
   * - lock on a comma completed by the reset value after a datapath reset
     - yes
     - yes
     - yes
     - yes
   * - ``LANE_CTRL`` written while a lane leaves reset reaches one domain only
     - yes
     - yes
     - yes
     - yes
   * - a read met by ``core_rst_n`` can end OKAY with the data 0
     - yes
     - yes
     - yes
     - yes
   * - markers 103 symbols apart at 46 to 48 symbols of skew paired a period apart
     - yes
     - yes
     - yes
     - yes
   * - ``DESKEW_CTRL.timeout`` 0 leaves lanes present after each record
     - yes
     - yes
     - yes
     - yes
   * - ``trig_time`` of a condition met without a masked record one cycle late
     - yes
     - yes
     - yes
     - yes

Releases 1.0 (f74c4b6), 1.1 (19db514), 1.2 (64284b5) and 1.3 (a468670) stay buildable as
released at their own commits. Their configurations (``pte_top``, ``pte_top_eco``,
``pte_top_1200``, ``pte_top_spare``, ``pte_top_metal``) and the stages that only they need, the
release 1.1 ECO (``flow/eco.mk``, ``flow/eco.tcl``) and the metal-only ECO (``flow/metal.mk``,
``flow/metal_eco.tcl``, ``flow/metal_patch.py``, ``scripts/metal_layers.py``), stay in the tree
outside ``make signoff`` and CI. They run in ``make signoff`` at 819e1e8.


Release 1.3
-----------

Release 1.3 gives the 1.125 GHz block spare cells in its top's base layers and uses them once,
for a change of the trigger count, as a metal-only ECO. The 1.2 GHz grade and releases 1.0 and
1.1 keep their function and ``ID`` and are rebuilt and signed off again by the same ``make
signoff``.

- Function. The ``MATCH_STATUS`` trigger count stops at 255 in place of wrapping. A write of 1
  to bit 16 clears the count together with ``triggered``, and a trigger in the cycle of that
  write counts as the first of the new count (count 1, ``triggered`` 1 after it). ``ID`` reads
  0x5054_4502, so that software can tell the two count rules apart. The Sloop-PTE interface,
  section Trigger status by release, gives both behaviours by release.
- Sources. The change is one patch, ``eco/metal/match_status.patch`` (RTL, reference model,
  benches and the change's own test), kept out of ``eco/`` and applied by ``make metal-src`` to
  a copy of release 1.1's copy with the model (``build/metal/src``). ``make eco-src`` and every
  build from it keep release 1.1's function.
- Base layers. ``pte_top_spare`` is the top built anew at 888 ps from release 1.1's function on
  release 1.0's partition, with 74 groups of 11 spare cells (814, 2.07% of the top's own
  cells) spread with the density of the registers, every register within 40 um of a complete
  group (``make -f flow/flow.mk final LEVEL=pte_top GRADE=spare``, settings in
  ``flow/pte_top/grade_spare.mk``). The specification, section Spare cells and metal-only
  changes, derives the count, mix and spacing.
- Metal ECO. ``pte_top_metal`` rewires spare cells on the base layers' routed database
  (``make -f flow/metal.mk``): no cell is added, removed, moved or resized, and only metal and
  via shapes change. ``scripts/metal_layers.py`` lists the changed shapes per layer.
- Sign-off. ``signoff/pte_top_spare.toml`` freezes release 1.1's ports, pins, pin order and
  outline, and ``signoff/pte_top_metal.toml`` freezes the base layers, ports, pins, pin order
  and outline against ``pte_top_spare``. Both include the locked ``pte_top.limits.toml`` and set
  release 1.1's ECO goals.
- Own checks. ``scripts/check_spares.py`` counts the groups and their mix and fails a register
  with no complete group within 40 um. The chain and floorplan checks leave a spare flop out
  only while its inputs sit on its group's tie net, and the clock checks leave spares out by
  their prefix. ``make signoff`` runs every own script on both tops, and the change's own
  test on the ECO's routed netlist.
- Hand-off. ``make views`` writes release 1.3's package to ``build/handoff_1_3``, beside
  release 1.1's and the 1.2 GHz grade's. A later metal-only fix must lie in the top, since the
  partition has no spares.
- Status. ``make signoff`` on a clean clone of a468670 (run ``release_1_3``) gave SIGNOFF PASS
  at the release bars for ``pte_lane``, ``pte_top``, ``pte_top_eco``, ``pte_lane_1200``,
  ``pte_top_spare`` and ``pte_top_metal``, with every own script passing on each top. The
  sign-off of ``pte_top_1200`` in that run was killed when the machine's memory ran out. Run
  again alone in the same clone on the same builds, it gave SIGNOFF PASS at the release bars, so
  all seven configurations pass on a468670, but not in one run. ``make signoff`` at 819e1e8 runs
  no more than three top sign-offs at once; that run was not made, and release 1.4 followed.

Release 1.2
-----------

Release 1.2 adds a 1.2 GHz grade of the block (``core_clk`` at 833 ps) with release 1.1's
function, outline, pins and pin order, so that it drops into the same place on the chip. The
1.125 GHz grade stays as released in 1.1 and is rebuilt and signed off again by the same
``make signoff``.

- Constraints. The ``core_clk`` period is a parameter of each level's constraint files
  (``core_clk_period``, 888 ps unless set), and every budget and exception that follows the
  period is derived from it. The grade's files (``constraints/pte_top_1200.*.sdc``,
  ``constraints/pte_lane_1200.*.sdc``) set 833 ps and read the level's own file. The
  specification, section Speed grades, gives each rule with its values at both periods.
- Sign-off. ``signoff/pte_lane_1200.toml`` signs off release 1.0's partition at 833 ps, and
  ``signoff/pte_top_1200.toml`` the grade's top, with the locked limits of the grade, a
  ``[frozen]`` table of release 1.1's ports, pins, pin order and outline, and the grade's
  targets as goals.
- Layout. The grade's top is built anew from the patched RTL (``make -f flow/flow.mk final
  LEVEL=pte_top GRADE=1200``, settings in ``flow/pte_top/grade_1200.mk``) on release 1.0's
  partition. Its closure uses the tree builder at a 100 ps skew bound, ``deskew_auto`` one tree
  level early, and a scripted stage on the routed top that clocks the deskew controller's group
  decisions 55 to 61 ps late and sizes the scan clock's buffers into the clock selects, followed
  by the router's own repair (the Sloop-PTE clock plan, 1.2 GHz grade).
- Own checks. The clock report, flat timing, triage, latency probes, standby power and scan
  shift take a grade's constraint set and period, and ``make signoff`` runs each of them on the
  grade's top in a chain of its own, side by side with release 1.0's and the ECO's.
- Hand-off. ``make views`` writes the 1.125 GHz grade's package to ``build/handoff`` and the
  1.2 GHz grade's to ``build/handoff_1200``; the Sloop-PTE integration notes, section Speed
  grades, say which views belong to which grade.
- Review. Findings G1, G2 and H1 to H13 of the Sloop-PTE design review cover the grade's limits
  and changes.
- Sign-off of the 1.125 GHz grade. Each top's configuration names the sign-off report of its
  partition, since ``pte_lane`` and ``pte_lane_1200`` judge the same GDS. Release 1.0's and
  the ECO's tops count each partition at 3.344 mW (888 ps), the grade's at 3.489 mW (833 ps).
  ``make signoff`` signs off the partition at 888 ps before the chains that read its report.

Release 1.2 is commit 64284b5. Run ``release_1_2``, ``make signoff`` on a clean clone of it,
passed all 38 steps, with SIGNOFF PASS at the release bars for ``pte_lane``, ``pte_top``,
``pte_top_eco``, ``pte_lane_1200`` and ``pte_top_1200``, and ``make views`` built both
packages. The run and the grade's closure are in the run records Release 1.2 and Release 1.2:
the 1.2 GHz speed grade.

Release 1.1
-----------

Release 1.1 stops the read clock of a disabled lane's deskew memory. It is a functional ECO on
release 1.0's routed top, and the partition is release 1.0's.

- Each lane's 64x64 reads on its own gate (``g_band[N].u_read_gate``), enabled by the lane's
  regional gate enable, so the read clock runs only while the lane's write clock runs. The
  sequencing of the regional gate covers a read in flight at a disable (16 edges to spare) and
  the first read after an enable (8 edges of clock before it). The specification's section
  Deskew read clock gate gives the design, and review findings E1 to E6 its review.
- The RTL change and the ECO's own test are a patch in ``eco/``. ``make eco-test`` shows no read
  clock edge at a disabled lane's memory and checks every read against the writes. It fails on
  release 1.0's RTL and on a gate enabled by ``lane_run``.
- ``flow/eco.mk`` and ``flow/eco.tcl`` edit release 1.0's routed database. The gates replace the
  buffers that drove each read clock pin alone, the enables get hold buffers, and one repeater
  of the worst path is upsized in place. ``signoff/pte_top_eco.toml`` holds the top's limits, a
  frozen table of release 1.0's ports, pins, outline and placement, and the ECO's targets.
- ``make signoff`` rebuilds release 1.0, signs off both levels, applies the ECO and signs it
  off, and runs every own script on both tops. ``make views`` now hands off the ECO's top.

The release run, its figures and the standby power before and after are in the run record
Release 1.1.

Release 1.0
-----------

Release 1.0 is commit f74c4b6. On a clean clone of that commit beside the working checkout,
``make signoff`` rebuilt both levels from their sources, ran the sign-off command at the release
bars on each, and ran every own script. Both levels gave SIGNOFF PASS, with the locked limits
compared in the same run, and all 14 steps passed. An earlier run on 329477d had passed
sign-off at both levels, but the top's scan shift failed there, because its bench met the
register file model's access check during shift. The bench was corrected in b245638.
``make views`` built the hand-off package from the run on 329477d, whose layouts are the same.
The run record is Release 1.0.

Changes since the RTL freeze
----------------------------

The RTL was frozen at be2dbc7 and first signed off on e9b3530. Since then:

- Outline (design review finding C1). The partition is 68 um wide instead of 80 um and 68 x
  63.45 um in all, sized so that its routed own cells fill 58%. The band is 38 um high and the
  die is 648 x 109.62 um (5.91:1, against 744 x 97.74 um and 7.6:1 before). The trunk's tap pitch
  is 78 um, and the ``hclk`` leg has five padding buffers instead of four.
- Partition testbench (C2). ``tb/lane/pte_lane_tb.sv`` is the partition's own bench, so its
  mutants and coverage count at a release. It gained a ``workload`` run at 8.1 Gb/s, whose
  activity now gives the partition's power, and tests for the mutants that had survived.
- Trigger latency (C3). Marker flags are written with their records, and the first column after
  an alignment is read as early as any other. Latency is judged against 16 cycles plus the
  record's deskew offset by its time fields.
- Deskew memory full condition (C4). A deskew memory is full at 63 records, so no address is
  read and written on the same edge. The register file model now returns unknown data and
  reports an error in that case.
- Timing triage (C5). ``scripts/timing_triage.py`` sorts near-critical endpoints by class.
- Release run (C6). The release clone stands beside the working checkout, so the lock is
  compared.
- Figures (C7). The README, the specification and the design review table take their figures
  from the Release 1.0 run.
- Port buffers. Every signal port of the partition has a buffer of its own, and setup repair
  after the tree no longer removes buffers.
- Hand-off. ``make views`` checks each view against the sign-off reports and writes a manifest.
  The clock plan gives the trees as built with their routed figures. The latency probe also runs
  on the routed netlists, and the standby power of the routed top is measured.

Known limitations
-----------------

Each is described in the Sloop-PTE specification, section Known limitations.

- DisplayPort TPS2 and TPS3 reach the matcher only with programmed deskew offsets, because those
  patterns carry no marker that passes the 96-symbol rule.
- Marker pairing needs markers at least 103 symbols apart, which is the skew range plus the
  synchronizer's jitter.
- The SRAM Liberty is typical-only, so figures on paths through the SRAMs are estimates, and the
  SRAMs have no layout of their own in the GDS.
- The block holds 152,498 placed cells rather than the 192,000 of the first plan, because the
  partition synthesized at half its planned size.
- The top's worst setup path, from a far lane's ``rec_reset`` to the deskew controller, has
  14 ps to spare at SS.
