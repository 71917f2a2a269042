Release 1.4: six repairs, laid out once
=======================================

Release 1.4 mends six defects that were reproduced from the ports in every earlier release:
a false comma lock after a datapath reset, ``LANE_CTRL`` reaching one of a lane's two clock
domains only, an AHB-Lite read met by ``core_rst_n`` ending OKAY with 0, markers 103 symbols
apart paired a marker period apart at 46 to 48 symbols of skew, ``DESKEW_CTRL.timeout`` 0
leaving lanes present, and a ``trig_time`` one cycle late for a condition met without a masked
record. The repairs are one patch, ``eco/release_1_4/defects.patch``, applied by ``make
fix-src`` to copies of release 1.3's sources (the 1.125 GHz block) and of release 1.1's with the
model (the 1.2 GHz grade). The partition and both tops were built anew from those copies and
signed off at the release bars.

Repairs and their tests
-----------------------

Each repair has its own test in a patch beside it, run by ``make defects-test`` on the repaired
RTL of both grades and on release 1.3's RTL, where each must fail on its own rule. The run on
8d1d98c gave (and the release run gave the same, with the routed netlists):

.. code-block:: text

   repaired  false_comma     PASS     ctrl_release  PASS
   present   false_comma     FAIL lock before a comma in 32 of 32 re-enables (offset 17 for 11111, 18 for 011111)
   present   ctrl_release    FAIL mixed setting at 164 of 595 steps (first: lane_clk 2.469 ns, lane enable,
                                  write 19.5 ns after the release: lane side DisplayPort with err_limit 3, core side USB 3)
   repaired and grade  ahb_core_reset, marker_pairing, timeout_zero, no_wait_time  PASS
   present   ahb_core_reset  FAIL READ_DATA 23: ID read ended OKAY with 00000000, core_rst_n 20.00 ns after the address phase
   present   marker_pairing  FAIL OFFSET 55: realign 1 at 48 symbols of skew: DESKEW_OFFSET a 55 and b 0
   present   timeout_zero    FAIL PRESENT 20 reads with 000000f1; event 27 on every lane in 38 of 1018 cycles
   present   no_wait_time    FAIL TRIG_TIME: combine 3 gives -64 in 432 pulses, -63 in 169

- Comma search. The first word captured after a datapath reset is searched only at window
  offset 19, where the comma lies wholly in that word. A trial that waited for two captured
  words also removed the false locks, but it missed a real comma at bit 0 of the first word and
  changed two committed cases (``skew_sweep`` and the partition's ``dp_traffic``); with offset
  19 allowed the reference model gives every committed case.
- ``LANE_CTRL``. The ``lane_clk`` side copies the ``core_clk`` side's copy (``err_limit`` gains a
  ``core_clk`` copy of 8 flops). The core side leaves reset three or four core cycles after the
  lane side's acknowledge falls, and the lane side then takes at least three copies of the
  steady value before its own release.
  The crossing's waiver names the core copies and gives that reason.
- AHB-Lite read data. ``ack_rdata`` and ``ack_error`` leave the core reset alone, so the slave,
  which can still see the old acknowledge on the first two ``hclk`` edges after the fall, takes
  the value that the core returned.
- Deskew hold limit. ``HOLD_LIMIT`` 50 in place of 57.
- Timeout 0. A registered ``timeout_zero`` holds every lane timed out.
- No-wait age. ``NO_WAIT_AGE`` 8 in place of 7.

The tests' weaknesses: simulation shows no metastability, so the mixed ``err_limit`` bits of
defect 2 and the data sampled while it changes in defect 3 are not shown; the partition test
drives ``core_lane_en`` directly rather than through ``LANE_ENABLE``; the false-comma stream is
built so that every word begins with the run of ones, and the rate with random data is not
measured.

Partition
---------

The partition keeps release 1.0's flow, settings and outline (68 x 63.45 um) on the repaired
copy. Synthesis gave 11,023 cells against 11,048 before, and the routed partition was signed off
at 888 ps (``pte_lane``, SIGNOFF PASS, setup +149.1 ps, hold +18.1 ps, 3.31 mW) and at 833 ps
(``pte_lane_1200``, SIGNOFF PASS, +116.1 ps, 3.45 mW) in development runs with ``--record``.

1.125 GHz top
-------------

``pte_top_1_4`` is built with the settings of release 1.3's base layers (``GRADE=1_4``, which
reads ``flow/pte_top/grade_spare.mk``). Its first build met setup on the router's own timing
(+43.8 ps after the routed repair) but failed the clock report: the band's and the block's
``core_clk`` skew were 111.5 ps at SS against 80 and 100 ps, and shift-mode insertion was
601.5 ps against 600 ps. The placement had put lane 0's band gate copy at lane 2's tap, with no
padding buffer (release 1.3's setting for a copy at lane 1's tap), and copies of lanes 1 and 7
at lanes 2 and 5 with one each. Their registers arrived 20 to 50 ps before the other lanes' band
registers (lane 0's from 440.7 ps), while the matcher leg's latest leaves, ``u_predecode``
registers, came at 552.3 ps.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - band / block skew at SS
     - router's setup
   * - ``r14_t1``
     - release 1.3's base-layer settings
     - 111.5 / 111.5 ps (FAIL)
     - +43.8 ps
   * - ``r14_t2``
     - two padding buffers on each copy, tree bound 100 ps
     - 84.8 ps band (FAIL)
     - +39.2 ps
   * - ``r14_t3`` (kept)
     - two padding buffers on each copy, tree bound 60 ps
     - 55.3 / 56.4 ps (PASS), shift insertion 577.4 ps
     - +42.5 ps

Its ports, pins, pin order and outline were compared with release 1.3's base layers, rebuilt at
a468670 in a clone of their own (``make -f flow/flow.mk final LEVEL=pte_top GRADE=spare``), by
sign-off's frozen check in a configuration that added that ``[frozen]`` table to
``pte_top_1_4``'s (``--only frozen``): 0 changes in each, so release 1.4 drops into release
1.3's place. The check is not part of ``make signoff``, which no longer builds release 1.3.

Grade closure
-------------

The first build of the grade's top with release 1.2's settings (``r14_g1``) missed setup by
37.1 ps on the router's own timing after the routed repair, with 318 ps of total negative
slack over 21 endpoints. Every failing endpoint was a read pointer of the deskew controller
(``u_deskew_ctrl.read_ptr``, lanes 4, 5 and 7) but two address pins of the state table. The
paths ran from the band's marker flags and from other lanes' read pointers through the group
decisions of all eight lanes, with about 200 ps of repeaters, and the loop from lane 5's pointer
into lane 4's met 41 ps of skew against it (launch at 510.8 ps, capture at 469.2 ps after
reconvergence). Placement on ideal clocks had met setup by 44 ps, and the tree stage lost 80 ps
of it. In release 1.2's layout the same paths kept +8.3 ps, so the new netlist, not the
repairs, moved them: no repair touches logic between the flags, the pointers and the decisions.

Each run below rebuilt the grade's top from synthesis and was read at the routed stage. Slack is
in ps at SS.

.. list-table::
   :header-rows: 1

   * - run
     - change, and the cause that it answers
     - router's own timing after the routed repair
     - sign-off setup / hold
   * - ``r14_g1``
     - release 1.2's settings
     - -37.1 (21 endpoints)
     - not run
   * - ``r14_g2``
     - placement repairs to 60 ps in place of 20, for the 80 ps that the tree took
     - global route overflow 2, stopped before routing
     - not run
   * - ``r14_g3``
     - as ``r14_g2``, with synthesis at high effort, since the failing paths are logic depth
       and repeaters of the decisions
     - -10.2 (4 endpoints, lane 7's read pointer)
     - not run
   * - ``r14_g4``
     - as ``r14_g2``, with synthesis at its highest effort
     - -30.3
     - not run
   * - ``r14_g5``
     - as ``r14_g3``, with trees bounded to 80 ps of skew, since the remaining paths were
       read-pointer loops whose launch took its clock after the capture
     - +9.3
     - -2.4 (2 endpoints, ``marker_flags[56]`` of lane 0 into lane 7's pointer) / +14.0
   * - ``r14_g6`` (kept)
     - as ``r14_g3``, with trees bounded to 60 ps of skew
     - +16.1
     - +14.9 / +11.3 (``--only slack``)

The grade's settings are in ``flow/pte_top/grade_1200_1_4.mk``. Its own scripts on ``r14_g6``
passed: clock report (block skew 64.3 ps, band 61.2 ps, insertion 549.4 / 576.7 ps), flat
timing (+16.2 / +14.9 ps), the repair tests on its netlist, scan shift and four-state.

Development sign-off
--------------------

Each configuration was signed off once on the development builds with ``--record``, which wrote
its row of ``runs/signoff.csv`` (926a32a): ``pte_lane`` SIGNOFF PASS (+149.1 / +18.1 ps,
3.31 mW), ``pte_lane_1200`` SIGNOFF PASS (+116.1 ps, 3.45 mW), ``pte_top_1200_1_4`` SIGNOFF PASS
(+14.9 / +11.3 ps, 105.5 mW) and ``pte_top_1_4`` SIGNOFF PASS (+32.1 / +7.9 ps, 101.07 mW). The
standby, latency and flat-timing scripts passed on the same builds before the release run.

Release run
-----------

``make signoff`` was run on a clean clone of 926a32a, beside the working checkout, with an empty
build folder (a link to an empty folder under ``/var/cache``). It made the source copies, built
the partition, the 1.125 GHz top and the grade's top one at a time with the flow's 8 threads,
signed off the partition at 888 ps with 12 jobs, and then ran four chains side by side: each
top's sign-off at 6 jobs with the checks that read its reports, and each top's simulations.
This is run ``release_1_4``. It took 100 minutes (15:57 to 17:37) and passed 31 of 31 steps.

.. code-block:: text

   so-fix-src pass (0 s)         so-build-lane pass (86 s)     so-build-top pass (182 s)
   so-grade-build pass (236 s)   so-clocks-lane pass (84 s)    so-lane pass (481 s)
   so-top pass (3571 s)          so-clocks-top pass (144 s)    so-lane-word pass (99 s)
   so-scan-lane pass (3 s)       so-scan-top pass (8 s)        so-flat pass (532 s)
   so-triage pass (5 s)          so-spares pass (4 s)
   so-grade-lane pass (601 s)    so-grade pass (3533 s)        so-grade-clocks pass (243 s)
   so-grade-lane-word pass (48 s)  so-grade-scan pass (6 s)    so-grade-flat pass (479 s)
   so-grade-triage pass (5 s)
   so-fourstate pass (105 s)     so-latency pass (684 s)       so-latency-gates pass (1437 s)
   so-standby pass (1830 s)      so-defects pass (170 s)
   so-grade-fourstate pass (9 s) so-grade-latency pass (703 s) so-grade-latency-gates pass (1443 s)
   so-grade-standby pass (1677 s)  so-grade-defects pass (77 s)
   chains: 1.125 GHz 72 min, grade 81 min, simulations 70 and 65 min; side by side 81 min
   31 passed, 0 failed

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pte_top_1200_1_4: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration's record check compared its figures with the rows of the development
sign-off and passed. The routed DEFs of the partition and both tops equal those of the
development builds byte for byte. Memory stayed above 24 GB free throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pte_top_1_4``
     - ``pte_top_1200_1_4``
   * - setup / hold, sign-off
     - +32.1 / +7.9 ps
     - +14.9 / +11.3 ps
   * - flat setup / hold
     - +44.6 / +15.1 ps
     - +16.2 / +14.9 ps
   * - ``core_clk`` insertion func / shift, block / band skew
     - 529.5 / 577.4 ps, 56.4 / 55.3 ps
     - 549.4 / 576.7 ps, 64.3 / 61.2 ps
   * - standby, disabled 64x64 / lanes 0 and 1 / all eight
     - 0.129 / 33.8 / 93.9 mW
     - 0.129 / 35.9 / 99.8 mW
   * - trigger latency, 48 runs in all
     - at most 15 plus the offset
     - at most 15 plus the offset
   * - spares
     - 76 groups, 836 cells, 2.05% of 40,761 own cells, worst register 31.0 um
     - none
   * - power on the workload
     - 101.1 mW
     - 105.5 mW
   * - partition
     - +149.1 / +18.1 ps, 3.31 mW
     - +116.1 / +18.1 ps, 3.45 mW

``make views`` in the same clone after the run wrote both packages:

.. code-block:: text

   pte_lane placed 8 times in pte_top, 8 instances in the netlist
   pte_lane in the top GDS equals its own GDS on 40 layers (2531972 merged polygons, 173999 labels)
   GDS MERGE PASS
   VIEWS PASS: 14 files in build/handoff        (pte_top_1_4 and pte_lane, 888 ps)
   VIEWS PASS: 18 files in build/handoff_1200   (pte_top_1200_1_4 and pte_lane_1200, 833 ps)

The manifest names 926a32a with a clean tree. The clock plan tables of release 1.4
(``doc/clock_plan_figures_1_4.rst`` and ``doc/clock_plan_figures_1200_1_4.rst``) were written
from this run's clock figures. ``make record`` was not run after it, since each sign-off's
record check had compared the run with the committed rows.

Sign-off after the comment and waiver text changes
--------------------------------------------------

e38e69e changed the ``LANE_CTRL`` crossing's waiver text, the partition's CORE_CLK TO LANE_CLK
comment in its functional constraints and the repair's RTL comment, which are inputs of the
builds and of sign-off. ``make signoff`` was run again, as above, on a clean clone of e38e69e
(run ``release_1_4_text``, 19:58 to 21:29, 91 minutes), beside a local CI run, and passed 31 of
31 steps with the same four verdicts and the same figures as run ``release_1_4`` at the
precision recorded above (setup / hold +149.1 / +18.1, +116.1 / +18.1, +32.1 / +7.9 and +14.9 /
+11.3 ps; 101.1 and 105.5 mW; grade standby 0.129 / 35.9 / 99.8 mW). Each configuration's record
check against the committed rows passed.

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pte_top_1200_1_4: 31 passed; not applicable: antenna, rebuilt, faults
   31 passed, 0 failed

The layout steps of b43cdb5 (``so-fix-src``, ``so-build-lane``, ``so-build-top``,
``so-grade-build``) were run in a third clone for comparison. Of the 83 netlists, DEFs, SDCs and
GDS files in the partition's and both tops' build folders, 73 are equal byte for byte. The
partition's synthesis SDC differs only in the changed comment, and the nine GDS files (final,
merged and routed of each level) hold the same records apart from the library and structure
dates, by a one-off record comparison that reported a difference between the two tops' GDS.
``make views`` after the run gave VIEWS PASS for ``build/handoff`` (14 files) and
``build/handoff_1200`` (18 files), GDS MERGE PASS, with a manifest naming e38e69e with a clean
tree.

What stays open
---------------

- ``ID`` is unchanged from release 1.3 (1.125 GHz) and release 1.2 (1.2 GHz), so software cannot
  tell release 1.4 from them by reading it. The repairs asked for no new ``ID``.
- The integration notes give most of their figures (clock arrival at the port registers, scan
  chain lengths, power) from release 1.2's layouts. Release 1.4's own figures are in this
  record and the README.
- The tests cannot show metastability (the mixed ``err_limit`` bits of defect 2, data sampled
  while it changes in defect 3), and the partition test drives ``core_lane_en`` directly.
- The frozen check against release 1.3's base layers ran once, outside ``make signoff``.
- The SRAM views are typical-only, so figures on paths through the SRAMs are estimates.
- Finding P7 of the design review (the reference model has no clear step) stays open.
