Release 1.3: base layers with spare cells
=========================================

The base layers (``pte_top_spare``) are a new implementation of the top at 888 ps from release
1.1's function, with 74 groups of 11 spare cells, on release 1.0's partition. The flow is the
top's own with the grades' layout settings (``make -f flow/flow.mk final LEVEL=pte_top
GRADE=spare``), and the spares are placed by ``flow/pte_top/spares.tcl`` after global
placement. Every build below ran at 8 threads on the same partition views. Setup is the flow's
final report at SS unless marked sign-off.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 28

   * - build
     - change
     - setup (flow)
     - setup (sign-off)
     - what it showed
   * - 1
     - first build: groups in one row at their sites, no extra margin
     - +36.3 ps
     - +30.5 ps
     - two groups added for reach sat in the channel beside the 256x128 and were spread over
       100 to 116 um by legalization; the first metal ECO on it reached -15 ps (flow)
   * - 2
     - setup repair to 60 ps in placement and after the tree, 40 ps on the routed database
     - +31.5 ps
     -
     - the metal ECO of the time reached +25 ps (flow)
   * - 5
     - groups in two columns of six rows, fence handling for the matcher region
     - +20.3 ps
     - +1.9 ps
     - largest group 10.8 um across; clock report failed band skew (92.7 ps), matcher skew
       (81.8 ps) and shift insertion (602.4 ps); the metal ECO failed sign-off's RTL check at
       lane 0's regfile write clock, which a copied band gate drove
   * - 7, kept
     - tree builder bound of 100 ps; lane 0's band gate copy without its padding buffer;
       memory clock pins kept on their lane's own gate, on a group and a leaf of their own
     - +69.8 ps
     - +55.6 ps
     - clock report PASS: band 73.4 ps, matcher 43.4 ps, shift insertion 579.1 ps

Builds 3 and 4 (repair margins of 30 and 20 ps, and none) were stopped before their timing
was read, once build 5's sign-off had shown that the margins leave the metal ECO's paths
clear of the worst.

Spare placement
---------------

In build 1 the groups stood in one row of eleven cells at their sites. The two groups that
were added for reach sat in the channel between the 256x128 and lane 4, where legalization
spread their cells over 100 um (116 um and 100 um across), so those groups were complete on
paper only. In two columns of six rows a group is 2.7 um wide, and in build 5 the widest group
was 10.8 um across. A site inside the matcher's fence makes its group join the fence.

.. code-block:: text

   spare sites: 74 groups for 4670 registers, 2 added for reach, farthest register 29.0 um from a group site
   spares: PASS 74 groups (74 complete), 814 spares, 2.07% of 39341 own cells, 4670 registers, worst 29.8 um

Clock tree
----------

Build 5 missed three of the clock plan's targets. Lane 0's band registers lay toward lane 1's
tap, and the copy of lane 0's gate there, with its padding buffer, clocked them about 40 ps
after the other lanes' band registers. Lane 0's regfile write clock was the latest band sink
at 547.7 ps against 455.0 ps at lane 6. The 256x128 took one delay buffer at the tree stage and
ended last in the matcher region (543.8 ps against read clocks at 462 ps). The same
regfile clock, behind a copied gate, also failed sign-off's RTL check of the ECO, since a
copied gate has no partner in the RTL.

Trial builds of the same placement, each with the clock report:

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - change against build 5
     - band skew
     - matcher skew
     - note
   * - tree builder bound of 100 ps
     - 88.4 ps
     - 44.4 ps
     -
   * - SRAM clock lead of 30 ps in place of 20
     - 91.7 ps
     - 70.4 ps
     -
   * - no padding buffer on any copied band gate, bound 100
     - 98.5 ps
     - 43.8 ps
     - lanes 1 and 7's copies 35 ps early
   * - no padding buffer on lane 0's copy, bound 100
     - 77.5 ps
     - 45.5 ps
     - the regfile still behind the copy
   * - and the regfile on lane 0's gate through one leaf
     - 90.6 ps
     - 38.9 ps
     - the regfile 40 ps early, one level short
   * - and through a group and a leaf (build 7)
     - 73.4 ps
     - 43.4 ps
     - kept

The kept settings are in ``flow/pte_top/grade_spare.mk`` and the trunk script's rule for
memory pins in ``flow/pte_top/clock_trunk.tcl``. That rule only acts where a memory pin would
sit behind a copied gate, which no layout of release 1.0, 1.1 or the 1.2 GHz grade has.

Sign-off
--------

Run ``spare_1_3``: ``make record-spare`` and then ``make so-spare`` (at the release bars) on
the build of 42e97b3, with the own scripts of ``make signoff`` for the base layers.

.. code-block:: text

   SIGNOFF PASS pte_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

   figures: setup_slack_ns=0.055561 hold_slack_ns=0.018017 power_mw=101.11 placed_cells=40155
   flat: func SS setup +70.0 ps, hold +19.2 ps; func FF hold +15.1 ps
   clock_report: PASS (insertion 528.0 ps func, 579.1 ps shift; skew 73.4 block and band,
     43.4 matcher, 13.9 partition; 96.5% of core_clk flops gated; SLVT 4.9%)
   LANE_WORD PIN TIMING PASS (hold +22.5 ps at FF)
   TRIGGER LATENCY PASS, GATE LATENCY PASS: at most 15 cycles plus the offset, seeds 1 and 2
   spares: PASS 74 groups (74 complete), 814 spares, 2.07% of 39341 own cells, worst 29.8 um
   scanshift: PASS pte_top_spare (27 chains, 39,504 scan flops, 74 spare flops left off)
   ir: 1.00% on VDD, 0.97% on VSS; mutants 27 of 30 and 17 of 20; drc, lvs, equiv, rtl: PASS
   STANDBY PASS: each disabled lane's 64x64 0.129 mW, lanes 0 and 1 33.7 mW, all eight 93.8 mW

The first standby run failed: lane 0's band registers all hang on the copy of lane 0's gate at
lane 1's tap, and ``scripts/standby_power.tcl`` found the band's registers only below the lane's
own gate ("no registers on core_clk/band0 in top"). The script now counts a lane's copied gates
with its band. The totals of the other tops are the same; only their split by region moves the
registers of copied gates from the trunk to their band.
