Release 1.2: make signoff with both speed grades
================================================

``make signoff`` was run on a clean clone of commit 64284b5, cloned beside the working checkout
with an empty build folder (a link to an empty folder under ``/var/cache``). It rebuilt release
1.0 (``pte_lane``, ``pte_top``), applied the release 1.1 ECO (``pte_top_eco``) and built the
1.2 GHz grade's top (``pte_top_1200``) on release 1.0's partition, one build at a time with the
flow's 8 threads, and signed off the partition at 888 ps. Five chains then ran side by side:
the sign-off of each top at the release bars with the own scripts that read its reports
(release 1.0, the ECO, and the grade with ``pte_lane_1200`` first), each sign-off at 4 jobs
and each flat run at 2 threads a session, and the simulations of release 1.0 and the ECO, and
of the grade.

All 38 steps passed in 171 minutes, and all five configurations gave SIGNOFF PASS at the
release bars with the locked limits compared. This is run ``release_1_2``, which the README,
the release notes and the other documents cite.

.. code-block:: text

   so-build-lane pass (133 s)        so-build-top pass (228 s)        so-eco-build pass (195 s)
   so-grade-build pass (248 s)       so-clocks-lane pass (85 s)       so-eco-src pass (0 s)
   so-lane pass (892 s)
   so-top pass (6056 s)              so-clocks-top pass (218 s)       so-lane-word pass (126 s)
   so-scan-lane pass (3 s)           so-scan-top pass (12 s)          so-flat pass (764 s)
   so-triage pass (8 s)
   so-eco pass (6240 s)              so-eco-clocks pass (187 s)       so-eco-lane-word pass (73 s)
   so-eco-scan pass (13 s)           so-eco-flat pass (758 s)         so-eco-triage pass (7 s)
   so-grade-lane pass (977 s)        so-grade pass (6292 s)           so-grade-clocks pass (329 s)
   so-grade-lane-word pass (75 s)    so-grade-scan pass (9 s)         so-grade-flat pass (785 s)
   so-grade-triage pass (7 s)
   so-fourstate pass (4 s)           so-latency pass (700 s)          so-latency-gates pass (1115 s)
   so-eco-fourstate pass (10 s)      so-eco-latency pass (802 s)      so-eco-latency-gates pass (1502 s)
   so-eco-standby pass (2199 s)
   so-grade-fourstate pass (10 s)    so-grade-latency pass (897 s)    so-grade-latency-gates pass (1525 s)
   so-grade-standby pass (1947 s)
   chains: 888 ps 119 min, ECO 121 min, grade 141 min, simulations 105 and 72 min
   38 passed, 0 failed; side by side 141 min

The routed DEF and netlists of every level, and the partition's timing views, equal those of the
first run below byte for byte, and the GDS files differ only in their library and structure
dates. The grade's DEF and routed netlist also equal the working build of run ``g14``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pte_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

   pte_top_eco  levels  build/signoff/pte_lane/report.json says PASS
   pte_top_eco  power   note: each pte_lane counts with the 3.344 mW of its own run
   pte_top_1200 power   note: each pte_lane counts with the 3.489 mW of its own run

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold (ps)
     - other figures
   * - ``pte_lane`` (888 ps)
     - +161.3 / +17.9
     - 3.34 mW on the workload; IR 0.21%
   * - ``pte_top`` (888 ps)
     - +14.0 / +19.0
     - 107.05 mW on the workload, as recorded for release 1.0
   * - ``pte_top_eco`` (888 ps)
     - +14.3 / +19.2
     - 101.17 mW on the workload; frozen ports, pins, pin order, outline and placement against
       release 1.0 (0 changes, apart from the 15 placement changes that the ECO lists); mutants 27 of 30 and 17 of 20; coverage 98.9% / 97.9%; IR 1.00%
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
       from 430.0 to 549.0 ps at SS, func); ``lane_clk`` 240.5 / 16.7 ps; 24,002 of 24,863
       ``core_clk`` flops gated (96.5%); SLVT 5.9% top, 0.7% partition; gate enables +334.7 ps
       setup, +26.3 ps hold at FF (read gates +403.0 / +26.3 ps), partition's 135 gates at
       833 ps +122.7 / +57.9 ps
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

Own scripts on release 1.0's and the ECO's tops
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (``pte_top``)
     - release 1.1 (``pte_top_eco``)
   * - clock report
     - PASS
     - PASS: ``core_clk`` 528.2 ps func, skew 75.2 / 50.3 / 13.9 ps; 20 gates +345.4 ps setup
   * - ``lane_word`` from the pin edge, hold FF / SS
     - +24.0 / +88.1 ps
     - +24.0 / +88.1 ps
   * - scan shift
     - 27 chains, 39,504 scan flops, no mismatch (partition alone: 3 chains, 4,355 flops)
     - 27 chains, 39,504 scan flops, no mismatch
   * - flat timing, setup / hold
     - +20.2 / +17.5 ps
     - +20.2 / +17.6 ps
   * - four-state
     - PASS on the RTL
     - PASS on the patched RTL and on the routed netlists
   * - trigger latency, RTL and routed netlists
     - at most 15 plus the offset
     - at most 15 plus the offset
   * - standby power
     - not a target of release 1.0
     - 93.9 mW with all eight lanes (94.9 mW or less), PASS

Hand-off
--------

``make views`` in the same clone after the run (5 minutes) wrote both packages, each with
VIEWS PASS and a manifest on 64284b5 with a clean tree:

.. code-block:: text

   VIEWS PASS: 14 files in build/handoff        (pte_top_eco and pte_lane, 888 ps)
   VIEWS PASS: 18 files in build/handoff_1200   (pte_top_1200 and pte_lane_1200, 833 ps)
   pte_lane placed 8 times in pte_top, 8 instances in the netlist
   pte_lane in the top GDS equals its own GDS on 40 layers (2535919 merged polygons, 175559 labels)
   note: 91 cells of the top GDS hold each shape twice

The GDS merge check gave the same lines for both packages.

What changed since the first run
--------------------------------

- 1d86467 runs the partition's sign-off at 888 ps before the chains, since the ECO's and
  release 1.0's sign-offs read its report.
- 63b6735 counts the useful skew registers among the gated ``core_clk`` flops (24,002 of
  24,863 here, against 23,933 of 24,793 in the first run; 96.5% either way).
- 64284b5 names each top's partition report in its configuration. Both partition sign-offs
  judge the same GDS, and without the name the tops of 888 ps took the later report, at
  833 ps: the first run counted each partition at 3.489 mW in release 1.0's top (108.2 mW
  against 107.055 mW recorded, inside the record's tolerance), and so did the ECO's sign-off
  run again alone.

First run, e972abc
------------------

The first ``make signoff``, on a clean clone of e972abc, took 183 minutes and passed 37 of 38
steps. ``pte_lane``, ``pte_top``, ``pte_lane_1200`` and ``pte_top_1200`` gave SIGNOFF PASS
with the same slack as above. The ECO's sign-off failed two checks, because the chains
started it while the partition's sign-off, first in the other 888 ps chain, had just emptied
its folder:

.. code-block:: text

   FAIL pte_top_eco: levels   fail pte_lane: no run of its own has judged this GDS
   FAIL pte_top_eco: record   fail power_mw: 74.414, recorded as 101.17 (within 2.02)

Its ``record`` check read the top's power without the eight partitions. Run again alone in the
same clone, the ECO's sign-off passed its checks up to power and IR and was stopped before DRC
and mutants ended, so it has no verdict. ``make views-grade`` on that run gave VIEWS PASS with
18 files at e972abc; ``make views-base`` was not run there.

What stays open
---------------

- The grade's setup margin is 8.3 ps at sign-off, and rests on the late capture of the deskew
  controller's group decisions (run record Release 1.2: the 1.2 GHz speed grade, section What
  limits the grade).
- ``make record`` reads each top's power from the partition report that its configuration
  names, so it needs the partition sign-offs under ``build/signoff`` first. It was not run
  again after 64284b5, since the recorded figures equal this run's.
- Nothing stands in ``tb/pending``.
