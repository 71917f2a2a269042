Release 1.3: make signoff with all seven configurations
=======================================================

``make signoff`` was run on a clean clone of commit a468670, cloned beside the working
checkout with an empty build folder (a link to an empty folder under ``/var/cache``). It
rebuilt release 1.0 (``pte_lane``, ``pte_top``), applied the release 1.1 ECO
(``pte_top_eco``), built the 1.2 GHz grade's top (``pte_top_1200``), built release 1.3's base
layers with spare cells (``pte_top_spare``) and ran the metal-only ECO on them
(``pte_top_metal``), one build at a time with the flow's 8 threads, and signed off the
partition at 888 ps. Nine chains then ran side by side: the sign-off of each of the five tops
at the release bars (the grade with ``pte_lane_1200`` first) with the own scripts that read
its reports, each sign-off at 4 jobs and each flat run at 2 threads a session, and the
simulations of each top in four chains. This is run ``release_1_3``.

The run took 242 minutes and passed 62 of 64 steps. Six of the seven configurations gave
SIGNOFF PASS at the release bars with the locked limits compared. The sign-off of
``pte_top_1200`` was killed by the machine when memory ran out, 103 minutes into its run
(after its gatesim check had passed), and the grade's triage then failed for want of its
report. Both steps were run again alone in the same clone on the same builds; see Grade
sign-off run again below. So release 1.3's criterion of one ``make signoff`` run that gives
SIGNOFF PASS for all seven configurations is not met by this run.

.. code-block:: text

   so-build-lane pass (118 s)        so-build-top pass (173 s)        so-eco-build pass (217 s)
   so-grade-build pass (213 s)       so-spare-build pass (185 s)      so-metal-build pass (769 s)
   so-clocks-lane pass (86 s)        so-eco-src pass (0 s)            so-metal-src pass (0 s)
   so-lane pass (387 s)
   so-top pass (10804 s)             so-clocks-top pass (187 s)       so-lane-word pass (119 s)
   so-scan-lane pass (2 s)           so-scan-top pass (14 s)          so-flat pass (841 s)
   so-triage pass (7 s)
   so-eco pass (10989 s)             so-eco-clocks pass (196 s)       so-eco-lane-word pass (97 s)
   so-eco-scan pass (13 s)           so-eco-flat pass (843 s)         so-eco-triage pass (7 s)
   so-grade-lane pass (2087 s)       so-grade FAIL (6201 s, killed)   so-grade-clocks pass (530 s)
   so-grade-lane-word pass (103 s)   so-grade-scan pass (18 s)        so-grade-flat pass (1079 s)
   so-grade-triage FAIL (1 s, no report)
   so-spare pass (11183 s)           so-spare-clocks pass (248 s)     so-spare-lane-word pass (67 s)
   so-spare-scan pass (11 s)         so-spare-flat pass (810 s)       so-spare-triage pass (6 s)
   so-spare-spares pass (3 s)
   so-metal pass (11225 s)           so-metal-clocks pass (242 s)     so-metal-lane-word pass (77 s)
   so-metal-scan pass (20 s)         so-metal-flat pass (809 s)       so-metal-triage pass (6 s)
   so-metal-spares pass (4 s)
   so-fourstate pass (8 s)           so-latency pass (1476 s)         so-latency-gates pass (2345 s)
   so-eco-fourstate pass (31 s)      so-eco-latency pass (1408 s)     so-eco-latency-gates pass (3579 s)
   so-eco-standby pass (2723 s)
   so-grade-fourstate pass (20 s)    so-grade-latency pass (1854 s)   so-grade-latency-gates pass (2963 s)
   so-grade-standby pass (4088 s)
   so-spare-fourstate pass (217 s)   so-spare-latency pass (1818 s)   so-spare-latency-gates pass (2979 s)
   so-spare-standby pass (4057 s)
   so-metal-test pass (50 s)         so-metal-fourstate pass (237 s)  so-metal-latency pass (1821 s)
   so-metal-latency-gates pass (2995 s)   so-metal-standby pass (3858 s)
   chains: 888 ps 199 min, ECO 202 min, grade 166 min, base layers 205 min, metal ECO 206 min,
           simulations 192, 148, 151 and 149 min
   62 passed, 2 failed (so-grade, so-grade-triage); side by side 206 min

The routed DEF of every level equals that of the development builds byte for byte
(``pte_lane``, ``pte_top``, ``pte_top_eco`` and ``pte_top_1200`` those of run ``release_1_2``,
``pte_top_spare`` and ``pte_top_metal`` those of runs ``spare_1_3`` and ``metal_1_3``).

Memory
------

Five top sign-offs side by side held about 5.5 GB each in their main processes, and with the
simulations' gate-level builds (about 4 GB each), the flat timing sessions (about 2.5 GB each)
and the sign-offs' workers beside them, the machine's 48 GiB ran out: free memory stood under
0.4 GB from 20:52 to 20:58, when the grade's sign-off was killed. Release 1.2's run, with three
top sign-offs, did not come near it. ``make signoff`` now runs the top sign-offs in three
chains (release 1.0's top and then the base layers; the ECO's top and then the metal ECO; the
grade), so that no more than three run at once, with the four simulation chains as before. That
change came after a468670 and has not yet been run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pte_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pte_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   pte_top_1200: killed (see above); run again alone below

   pte_top_metal frozen   base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes
   pte_top_metal frozen   cells added 0, removed 0, resized 0, moved 0; nets rerouted 134
   pte_top_metal mutants  all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20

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
     - 107.05 mW on the workload
   * - ``pte_top_eco`` (888 ps)
     - +14.3 / +19.2
     - 101.17 mW on the workload; frozen against release 1.0 as released
   * - ``pte_lane_1200`` (833 ps)
     - +107.9 / +17.9
     - 3.49 mW on the workload
   * - ``pte_top_spare`` (888 ps)
     - +55.6 / +18.0
     - 101.11 mW on the workload; frozen ports, pins, pin order and outline against release
       1.1's top (0 changes)
   * - ``pte_top_metal`` (888 ps)
     - +51.8 / +13.1
     - 101.11 mW on the workload; frozen as above; now at the release bars (run
       ``metal_1_3`` had signed it off without them)

Own scripts on release 1.3's tops
---------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - base layers (``pte_top_spare``)
     - metal ECO (``pte_top_metal``)
   * - clock report
     - PASS: ``core_clk`` 528.0 ps func, skew band 73.4 ps, matcher 43.4 ps, partition
       13.9 ps; ``lane_clk`` 239.6 / 16.7 ps at partition 0; 96.5% gated; SLVT 4.9%
     - PASS: the same, band skew 73.5 ps
   * - ``lane_word`` from the pin edge, hold FF / SS
     - +22.5 / +82.6 ps
     - +22.5 / +82.6 ps
   * - scan shift
     - 27 chains, 39,504 scan flops, no mismatch
     - the same
   * - flat timing, setup / hold (SS func, FF)
     - +70.0 / +15.1 ps
     - +39.0 / +15.1 ps
   * - spare check
     - PASS: 74 groups, all complete, 814 spares, 2.07% of 39,341 own cells, worst register
       29.8 um
     - PASS: the same, 37 in use; 63 groups complete in free cells, worst register 37.3 um
   * - four-state, latency on the RTL and on the routed netlists
     - PASS; at most 15 plus the offset, seeds 1 and 2
     - PASS; the same on the patched RTL
   * - standby, all eight lanes, TT
     - 93.78 mW (94.9 mW or less), STANDBY PASS
     - 93.78 mW, STANDBY PASS
   * - the change's own test
     -
     - PASS: seeds 1 and 2 on the patched RTL and on the routed netlist; fails as expected on
       release 1.1's RTL and on both faults

The own scripts of release 1.0's top, the ECO's top and the grade's top gave the figures of run
``release_1_2`` (flat setup / hold +20.2 / +17.5, +20.2 / +17.6 and +16.3 / +16.0 ps).

Partition timing views
----------------------

The partition's three timing views are written by ``make -f flow/flow.mk abstract``, one
session a corner (``flow/abstract.tcl``, one log each), from the SDC without its port drivers.
With several corners in one session, a fast view would carry the slow corner's clock-to-output
and hide hold misses at the top. The views of this run were read for it: the first entry of
each of the 184 clock-to-output tables lies between 240.9 and 313.3 ps in the slow view, 168.4
and 219.3 ps in the typical view and 125.0 and 166.7 ps in the fast view, so each view holds its
own corner's delays.

Grade sign-off run again
------------------------

After the run, ``make so-grade SO_JOBS=4`` and ``make so-grade-triage`` were run again in
the same clone, on the same builds and with the same partition report at 833 ps, while
``make record`` and ``make views`` ran beside them:

.. code-block:: text

   SIGNOFF PASS pte_top_1200: 31 passed; not applicable: antenna, rebuilt, faults   (6058 s)
   pte_top_1200 figures  setup_slack_ns=0.008292 hold_slack_ns=0.009548 power_mw=105.66
   so-grade-triage pass

These are the figures of run ``release_1_2`` (setup +8.3 ps, hold +9.5 ps, 105.7 mW). The
grade's own scripts in the run itself (clocks, ``lane_word``, scan, flat timing, four-state,
latency on the RTL and the netlists, standby) read only the builds and passed there. This
second sign-off was not part of the one ``make signoff`` run, so the run gives six of the seven
verdicts, and the seventh comes from the same commit and builds a step later.

Record and hand-off
-------------------

``make record`` (all six targets, the grade's after its sign-off above) wrote every
configuration's figures into ``runs/signoff.csv`` of the clone, and the file came out equal to
the committed one byte for byte. ``make views`` in the same clone wrote the three packages:

.. code-block:: text

   VIEWS PASS: 14 files in build/handoff        (pte_top_eco and pte_lane, 888 ps)
   VIEWS PASS: 14 files in build/handoff_1_3    (pte_top_metal and pte_lane, 888 ps)
   VIEWS PASS: 18 files in build/handoff_1200   (pte_top_1200 and pte_lane_1200, 833 ps)
   pte_lane placed 8 times in pte_top, 8 instances in the netlist
   pte_lane in the top GDS equals its own GDS on 40 layers (2535919 merged polygons, 175559 labels)
   GDS MERGE PASS

The manifest of release 1.3's package names a468670 with a clean tree and ``pte_top_metal``'s
sign-off PASS at the release bars.

What stays open
---------------

- One ``make signoff`` run that passes all seven configurations. ``make signoff`` at 59afa8f
  runs the top sign-offs in three chains, so that no more than three run at once, and has not
  yet been run; it is expected to take about four hours, since the run above kept 12 of the 15
  cores busy on average (2,955 minutes of user time in 242).
- The metal ECO changes every metal and via layer from M1 to M7 (13 masks); holding the upper
  layers was not tried.
- Finding P7 of the design review (the reference model has no clear step) is open.
- The SRAM views are typical-only, so figures on paths through them are estimates.
