Runs
====

One row per run that decided something. Slack is at the slow corner with the committed
constraints, hold at the fast corner. Area is the placed cell area without fill. Figures from
the flow's reports are marked (flow) and those from the sign-off command (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 9 9 9 9 7 12 12

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - commit
   * - first placement (``lane_flow``)
     - pte_lane
     - placement
     - +161.8
     - 0
     -
     - 0.099 (placer)
     -
     - 12,502 cells
     - 25ddc61
   * - first placement (``top_place``)
     - pte_top
     - placement
     - -365.2
     - -12,217
     -
     - 0.100 (placer)
     -
     - 33,079 cells
     - 25ddc61
   * - repair after placement, matcher region (``top_place``)
     - pte_top
     - placement
     - +56.2
     - 0
     -
     - 0.095 (placer)
     -
     - 58.8%
     - 5902323
   * - trunk of the clock plan (``top_trunk``)
     - pte_top
     - global route
     - -18.3
     - -36.8
     - no violation
     - 293
     -
     -
     - 5902323
   * - routed partition (``lane_flow``)
     - pte_lane
     - GDS
     - +137.5 (flow)
     - 0
     - no violation
     - 0
     - 0
     - 2,691 um2
     - 5902323
   * - whole sign-off of the partition (``signoff_pte_lane``)
     - pte_lane
     - sign-off
     - +140.8 (sign-off)
     - 0
     - +17.4 (sign-off)
     - 0
     - 0
     - 2,671 um2
     - 5902323
   * - routed top (``top_route``)
     - pte_top
     - GDS
     - +36.9 (flow)
     - 0
     - no violation
     - 0
     - 0
     - 43,186 um2
     - a4131ee
   * - lane_word hold from the pin edge (``lane_word_hold``)
     - pte_lane
     - GDS
     - +137.3 (flow)
     - 0
     - no violation
     - 0
     - 0
     - 2,702 um2
     - 027eccc
   * - top on the new partition views
     - pte_top
     - GDS
     - +69.1 (flow)
     - 0
     - no violation
     - 0
     - 0
     - 43,134 um2
     - 027eccc
   * - whole sign-off of the top (``signoff_pte_top``)
     - pte_top
     - sign-off
     - +62.8 (sign-off)
     - 0
     - +18.5 func, -517 shift (sign-off)
     - 0
     - 0
     - 4,716 um2 own cells
     - 027eccc
   * - SRAM straps, clock port buffers, ``hclk`` leg (``top_closure``, ``top_r1``)
     - pte_top
     - GDS
     - +50.8 (sign-off)
     - 0
     - -117.7 shift (sign-off)
     - 0
     - 0
     -
     - 1be786c
   * - regions for each lane's write side (``top_closure``, ``top_r5``)
     - pte_top
     - global route, failed
     -
     -
     -
     - 54,289
     -
     - +3.5% from repair
     - not committed
   * - gate copies for far band groups (``top_closure``, ``top_r8``)
     - pte_top
     - GDS
     - +42.6 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     -
     - bd9b972
   * - make signoff on a clean checkout (``release``, first)
     - both
     - sign-off
     - +42.6 top, +158.4 partition
     - 0
     - +11.1 / +11.1
     - 0
     - 0
     - 4,656 / 2,572 um2
     - 1a9f121
   * - make signoff on a clean checkout (``release``, second)
     - both
     - sign-off, SIGNOFF PASS
     - +42.6 top, +158.4 partition
     - 0
     - +11.1 / +11.1
     - 0
     - 0
     - 4,656 / 2,572 um2
     - e9b3530
   * - partition testbench as the partition's own bench (``lane_bench``)
     - pte_lane
     - function and power on the release layout
     -
     -
     -
     -
     -
     -
     - e9b3530 layout, bench committed with this row
   * - trigger latency and the full deskew memory (``latency_deskew``), RTL only
     - pte_top
     - bench, coverage, mutants and latency probe on RTL
     -
     -
     -
     -
     -
     -
     - edb0799 before the fix, and the fix committed with this row
   * - make signoff at the release bars on a clean clone (``release_1_0``)
     - both
     - sign-off, SIGNOFF PASS at the release bars
     - +14.0 top, +161.3 partition
     - 0
     - +19.0 / +17.9
     - 0
     - 0
     - 4,725 / 2,577 um2
     - 329477d
   * - make signoff again on a clean clone, every step passed (``release_1_0``)
     - both
     - sign-off, SIGNOFF PASS at the release bars
     - +14.0 top, +161.3 partition
     - 0
     - +19.0 / +17.9
     - 0
     - 0
     - 4,725 / 2,577 um2
     - f74c4b6
   * - read clock gate ECO, first sign-off (``eco_read_clock_gate``, ``so_eco1``)
     - pte_top_eco
     - sign-off slack, frozen, clocks
     - +13.85 (below 1.0's +13.97)
     - 0
     - +17.6
     - 0
     - 0 (router)
     - 17 cells added
     - 855f6c5
   * - read clock gate ECO, all checks (``eco_read_clock_gate``, ``so_eco_full``)
     - pte_top_eco
     - sign-off, 29 checks passed
     - +14.3
     - 0
     - +19.2
     - 0
     - 0
     - 24 cells added, 15 removed
     - 5152a95
   * - make signoff with the ECO on a clean clone (``release_1_1``)
     - both and pte_top_eco
     - sign-off at the release bars, every own script
     - +14.3 ECO top, +161.3 partition
     - 0
     - +19.2 / +17.9
     - 0
     - 0
     - 4,726 / 2,577 um2
     - 19db514
   * - timing triage of release 1.1's reports at 833 ps (``grade_1200``)
     - both
     - plan before the first layout
     - -40.7 top, -34.8 flat (re-targeted)
     -
     - +19.2 / +17.9 (as reported)
     -
     -
     -
     - 19db514 reports, script of this row
   * - partition at 833 ps (``grade_1200``)
     - pte_lane_1200
     - sign-off of release 1.0's partition
     - +107.9 (sign-off)
     - 0
     - +17.9
     - 0
     - 0
     - 2,577 um2
     - 62a95ff
   * - grade top, first layout and attempts 1 to 4 (``grade_1200``)
     - pte_top_1200
     - tree stage to routed
     - -110.1 to -23.1 (flow), -32.3 attempt 2 (sign-off)
     -
     -
     - 0 to 2
     -
     -
     - 6a57db7 to 3f34ee1
   * - grade top ``g10`` to ``g13`` (``grade_1200``)
     - pte_top_1200
     - routed, sign-off slack
     - -17.3, -4.3, -4.4, +8.4 (sign-off)
     -
     - +9.5
     - 0
     -
     -
     - bdbd72c, d0b1589 and the states before them
   * - grade top ``g14``, kept (``grade_1200``)
     - pte_top_1200
     - sign-off at the release bars
     - +8.3 (sign-off), +16.3 flat
     - 0
     - +9.5, +16.0 flat
     - 0
     - 0
     - 4,867 um2
     - 5a9a08a
   * - make signoff with both grades on a clean clone, first run
     - all five configurations
     - sign-off at the release bars, every own script; ECO's sign-off failed levels and record
       (ordering, fixed in 1d86467)
     - +8.3 grade top, +107.9 grade partition, +14.0 release 1.0 top, +161.3 partition
     - 0
     - +9.5 / +17.9 grade, +19.0 / +17.9 release 1.0
     - 0
     - 0
     - 4,867 / 2,577 um2 grade
     - e972abc
   * - make signoff with both grades on a clean clone (``release_1_2``)
     - all five configurations
     - sign-off at the release bars, SIGNOFF PASS for all five, every own script: 38 of 38
       steps; make views, both packages
     - +8.3 grade top, +107.9 grade partition, +14.3 ECO top, +14.0 release 1.0 top, +161.3
       partition (sign-off)
     - 0
     - +9.5 / +17.9 grade, +19.2 ECO, +19.0 / +17.9 release 1.0
     - 0
     - 0
     - 4,867 / 2,577 um2 grade
     - 64284b5
   * - release 1.3 base layers, build 5 (``release_1_3_base``)
     - pte_top_spare
     - sign-off; clock report failed band and matcher skew and shift insertion
     - +20.3 (flow), +1.9 (sign-off)
     - 0
     - +11.7
     - 0
     - 0
     -
     - f9874db and changes after it
   * - release 1.3 base layers, build 7 (``spare_1_3``)
     - pte_top_spare
     - sign-off, every own script of make signoff
     - +55.6 (sign-off), +70.0 flat
     - 0
     - +18.0, +15.1 flat
     - 0
     - 0
     - 4,807 um2
     - 42e97b3
   * - release 1.3 metal ECO (``metal_1_3``)
     - pte_top_metal
     - sign-off, every own script of make signoff, the change's own test on the routed netlist
     - +51.8 (sign-off), +39.0 flat
     - 0
     - +13.1, +15.1 flat
     - 0
     - 0
     - 4,807 um2, no cell changed
     - 42e97b3
   * - make signoff with all seven configurations on a clean clone (``release_1_3``)
     - all seven configurations
     - sign-off at the release bars: SIGNOFF PASS for six, ``pte_top_1200`` killed when memory
       ran out (run again alone, see the run record); every own script on each top; 62 of 64
       steps; make views and make record
     - +55.6 base layers, +51.8 metal ECO, +14.3 ECO top, +14.0 release 1.0 top, +161.3
       partition (sign-off)
     - 0
     - +18.0 base layers, +13.1 metal ECO, +19.2 ECO, +19.0 / +17.9 release 1.0
     - 0
     - 0
     - 4,807 um2 base layers and metal ECO
     - a468670
   * - release 1.4 partition (development build)
     - pte_lane, pte_lane_1200
     - sign-off with ``--record`` at 888 and 833 ps
     - +149.1, +116.1 at 833 ps (sign-off)
     - 0
     - +18.1
     - 0 (placer 0.099)
     - 0
     - 2,566 um2, 11,023 cells after synthesis
     - c4437d8
   * - release 1.4 1.125 GHz top, first build (``r14_t1``)
     - pte_top_1_4
     - routed; clock report FAIL (band and block skew 111.5 ps)
     - +43.8 (flow)
     - 0
     - +16.4 (flow)
     - 0
     - 0
     -
     - c4437d8
   * - release 1.4 1.125 GHz top, padded copies and 60 ps tree bound (``r14_t3``)
     - pte_top_1_4
     - sign-off with ``--record``, clock report, standby, latency, flat timing
     - +32.1 (sign-off), +44.6 flat
     - 0
     - +7.9, +15.1 flat
     - 0
     - 0
     - 4,949 um2
     - 3f82cd8
   * - release 1.4 grade top with release 1.2's settings (``r14_g1``)
     - pte_top_1200_1_4
     - routed
     - -37.1 (flow)
     - -318.3
     - +15.3 (flow)
     - 0
     - 0
     -
     - c4437d8 before its grade settings
   * - release 1.4 grade top, placement repair to 60 ps (``r14_g2``)
     - pte_top_1200_1_4
     - global route, stopped
     - -111.2 (flow, global route)
     - -8,286.8
     -
     - 2
     -
     -
     - as above
   * - release 1.4 grade top, and synthesis at high effort (``r14_g3``)
     - pte_top_1200_1_4
     - routed
     - -10.2 (flow)
     - -25.7
     - +15.6 (flow)
     - 0
     - 0
     -
     - as above
   * - release 1.4 grade top, synthesis at highest effort (``r14_g4``)
     - pte_top_1200_1_4
     - routed
     - -30.3 (flow)
     - -125.6
     - +20.4 (flow)
     - 0
     - 0
     -
     - as above
   * - release 1.4 grade top, high effort, 80 ps tree bound (``r14_g5``)
     - pte_top_1200_1_4
     - routed, sign-off slack
     - +9.3 (flow), -2.4 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     -
     - as above
   * - release 1.4 grade top, high effort, 60 ps tree bound (``r14_g6``)
     - pte_top_1200_1_4
     - sign-off with ``--record``, clock report, flat timing
     - +16.1 (flow), +14.9 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     -
     - c4437d8
   * - make signoff of release 1.4 on a clean clone (``release_1_4``)
     - pte_lane, pte_lane_1200, pte_top_1_4, pte_top_1200_1_4
     - sign-off at the release bars: SIGNOFF PASS for all four; every own script on each top;
       31 of 31 steps in 100 minutes; make views
     - +32.1 1.125 GHz top, +14.9 grade top, +149.1 / +116.1 partition (sign-off); +44.6 and
       +16.2 flat
     - 0
     - +7.9 and +11.3 tops, +18.1 partition; +15.1 and +14.9 flat
     - 0
     - 0
     - 4,949 um2 1.125 GHz top, 4,751 um2 grade top
     - 926a32a
   * - make signoff after the comment and waiver text changes, on a clean clone (``release_1_4_text``)
     - pte_lane, pte_lane_1200, pte_top_1_4, pte_top_1200_1_4
     - sign-off at the release bars: SIGNOFF PASS for all four; 31 of 31 steps in 91 minutes; make
       views; layouts equal to b43cdb5's apart from GDS dates
     - as ``release_1_4``
     - 0
     - as ``release_1_4``
     - 0
     - 0
     - as ``release_1_4``
     - e38e69e
