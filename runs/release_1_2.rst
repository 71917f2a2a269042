Release 1.2: make signoff with both speed grades
================================================

``make signoff`` was run on a clean clone of commit e972abc, cloned beside the working checkout
with an empty build folder (a link to an empty folder under ``/var/cache``). It rebuilt release
1.0 (``pte_lane``, ``pte_top``), applied the release 1.1 ECO (``pte_top_eco``) and built the
1.2 GHz grade's top (``pte_top_1200``) on release 1.0's partition, one build at a time with the
flow's 8 threads. Five chains then ran side by side: the sign-off of each top at the release
bars with the own scripts that read its reports (release 1.0 with its partition, the ECO, and
the grade with ``pte_lane_1200``), each sign-off at 4 jobs and each flat run at 2 threads a
session, and the simulations of release 1.0 and the ECO, and of the grade.

Every build and own script passed, and four of the five sign-off runs gave SIGNOFF PASS at the
release bars with the locked limits compared. The ECO's sign-off (``so-eco``) failed two checks,
because the chains started it while the partition's sign-off (``so-lane``, first in the other
888 ps chain) had just emptied its folder: its ``levels`` check found no run of the partition
that judged its GDS, and its ``record`` check read 74.4 mW of power against the 101.17 mW
recorded, which is the top's power without the eight partitions' 3.34 mW each. Release 1.0's
top, whose sign-off follows the partition's in the same chain, passed both.

.. code-block:: text

   so-build-lane pass (152 s)        so-build-top pass (253 s)        so-eco-build pass (268 s)
   so-grade-build pass (319 s)       so-clocks-lane pass (102 s)      so-eco-src pass (0 s)
   so-lane pass (1544 s)             so-top pass (6863 s)             so-eco FAIL (7181 s)
   so-grade-lane pass (1590 s)       so-grade pass (6896 s)
   so-eco-clocks pass (213 s)        so-eco-lane-word pass (78 s)     so-eco-scan pass (13 s)
   so-eco-flat pass (872 s)          so-eco-triage pass (10 s)
   so-grade-clocks pass (352 s)      so-grade-lane-word pass (97 s)   so-grade-scan pass (11 s)
   so-fourstate pass (6 s)           so-latency pass (1138 s)         so-latency-gates pass (1459 s)
   so-eco-fourstate pass (27 s)      so-eco-latency pass (844 s)      so-eco-latency-gates pass (1865 s)
   so-eco-standby pass (2385 s)
   so-grade-fourstate pass (18 s)    so-grade-latency pass (1393 s)   so-grade-latency-gates pass (1861 s)
   so-grade-standby pass (2109 s)
   so-clocks-top pass (245 s)        so-lane-word pass (140 s)        so-scan-lane pass (4 s)
   so-scan-top pass (14 s)           so-flat pass (921 s)             so-triage pass (7 s)
   so-grade-flat pass (939 s)        so-grade-triage pass (7 s)
   37 passed, 1 failed (so-eco), 183 minutes; the chains side by side 164 minutes

   FAIL pte_top_eco: levels   fail pte_lane: no run of its own has judged this GDS
   FAIL pte_top_eco: record   fail power_mw: 74.414, recorded as 101.17 (within 2.02)

1d86467 runs the partition's sign-off among the first steps, before the chains. The ECO's
sign-off was then run again alone in the same clone on e972abc, once the partition's report
stood (``make so-eco SO_JOBS=6``). When this record was written it had passed 26 checks,
``power`` among them, and DRC and mutants were still running; its verdict is not on record. A whole ``make signoff`` on 1d86467 has not been
run.

The builds equal the working builds of the run record Release 1.2: the 1.2 GHz speed grade byte
for byte: the grade's routed netlist and DEF (run ``g14``) and release 1.0's partition netlist.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL pte_top_eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pte_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold (ps)
     - other figures
   * - ``pte_lane`` (888 ps)
     - +161.3 / +17.9
     - 3.34 mW on the workload
   * - ``pte_top`` (888 ps)
     - +14.0 / +19.0
     - as release 1.0 (108.2 mW on the workload)
   * - ``pte_top_eco`` (888 ps)
     - +14.3 / +19.2
     - as release 1.1, apart from the two checks above
   * - ``pte_lane_1200`` (833 ps)
     - +107.9 / +17.9
     - 3.49 mW on the workload; mutants 29 of 30 and 20 of 20; IR 0.22%
   * - ``pte_top_1200`` (833 ps)
     - +8.3 / +9.5
     - 105.7 mW on the workload; frozen ports, pins, pin order and outline against release
       1.1's top (0 changes); mutants 27 of 30 and 17 of 20; coverage 98.9% / 97.9%; IR 1.04%;
       DRC and LVS clean

Own scripts on the 1.2 GHz grade's top
--------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``so-grade-clocks``
     - PASS, with the grade's useful skew registers from the flow settings: ``core_clk``
       insertion 549.0 ps func and 576.8 ps shift at SS, skew of the balanced registers 70.4 ps
       block-wide, 59.4 ps in the band and 13.9 ps in a partition (the useful skew registers
       from 430.0 to 549.0 ps at SS, func); ``lane_clk`` 240.5 / 16.7 ps; 96.5% of ``core_clk``
       flops gated; SLVT 5.9% top, 0.7% partition; gate enables +334.7 ps setup, +26.3 ps hold
       at FF (read gates +403.0 / +26.3 ps), partition's 135 gates at 833 ps +122.7 / +57.9 ps
   * - ``so-grade-lane-word``
     - PASS: hold from the pin edge +20.9 ps (FF) and +84.3 ps (SS)
   * - ``so-grade-scan``
     - PASS: 27 chains, 39,504 scan flops, no mismatch
   * - ``so-grade-flat``
     - PASS: setup +16.3 ps (func, SS), hold +20.4 ps (SS) and +16.0 ps (FF)
   * - ``so-grade-triage``
     - PASS: every report read (run record Release 1.2: the 1.2 GHz speed grade, section
       Triage of the grade's reports)
   * - ``so-grade-fourstate``
     - PASS on the patched RTL and on the grade's routed netlists with release 1.0's partition
   * - ``so-grade-latency``
     - PASS: at most 15 cycles plus the offset in all twelve runs, seeds 1 and 2, at 0.833 ns
   * - ``so-grade-latency-gates``
     - PASS: the same on the grade's routed top with release 1.0's partition netlist
   * - ``so-grade-standby``
     - PASS: 0.129 mW each disabled 64x64 (0.20 mW or less), 35.8 mW with lanes 0 and 1
       (37.4 mW or less), 99.9 mW with all eight (101.3 mW or less), at TT

What was not run or stays open
------------------------------

- The clock report of this run left the 70 useful skew registers out of the count of gated
  flops (23,933 of 24,793). 63b6735, after the release commit, counts them (24,002 of 24,863,
  on the same layout); the share is 96.5% either way. The grade's clock plan tables come from
  that later script on this layout.
- ``make clock-plan`` for the documents was run after the run.
- The grade's setup margin is 8.3 ps at sign-off, and rests on the late capture of the deskew
  controller's group decisions (run record Release 1.2: the 1.2 GHz speed grade, section What
  limits the grade).
- Nothing stands in ``tb/pending``.

Hand-off
--------

``make views-grade`` in the same clone after the run wrote the 1.2 GHz grade's package to
``build/handoff_1200``: VIEWS PASS, 18 files, the GDS merge check passed (8 instances of
``pte_lane``, equal to its own GDS on 40 layers), manifest on e972abc with a clean tree, both
grade levels with SIGNOFF PASS at the release bars. ``make views-base``, the 1.125 GHz grade's
package, was not run, since it needs the ECO's sign-off report with a verdict of SIGNOFF PASS.
