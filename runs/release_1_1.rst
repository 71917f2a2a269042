Release 1.1: make signoff with the read clock gate ECO
======================================================

``make signoff`` was run on a clean clone of commit 19db514, cloned beside the working checkout
with an empty build folder. It rebuilt release 1.0 from its sources, signed off ``pte_lane`` and
``pte_top`` at the release bars and ran their own scripts, then applied the ECO to release 1.0's
routed top, signed off ``pte_top_eco`` at the release bars and ran every own script on the ECO's
database. The ECO's database is byte for byte the one of the working runs in the run record Read
clock gate ECO on the routed top (same DEF, routed netlist and synthesized netlist).

All 25 steps passed in 172 minutes: release 1.0's 14 steps (sign-off of the partition 391 s and
of the top 2,349 s), the ECO's build (148 s), its sign-off (2,255 s) and its nine own scripts.

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   25 passed, 0 failed

After the run, ``make views`` in the same clone passed (14 files from the ECO's top and release
1.0's partition, manifest on 19db514 with a clean tree, GDS merge check passed).

Release 1.0 in the same run
---------------------------

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's and top's figures equal release 1.0's run on f74c4b6 (top setup +14.0 ps, hold
+19.0 ps, partition +161.3 / +17.9 ps). The partition is not rebuilt by the ECO, so these
partition figures are also release 1.1's.

The ECO's sign-off
------------------

.. code-block:: text

   SIGNOFF PASS pte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

All 31 checks ran at the release bars, with the locked limits compared, the ``[frozen]`` table
against release 1.0's final DEF, the ECO's goals and its recorded figures. The ``levels`` check
read the partition's run of the same ``make signoff``.

.. code-block:: text

   figures  setup_slack_ns=0.014257 hold_slack_ns=0.019191 die_area_um2=71034 power_mw=101.17
   frozen   cells_added=24 cells_removed=15 cells_resized=1 cells_moved=0 nets_rerouted=61
   mutants  all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20
   coverage lines 98.898 %, branches 97.876 %
   ir       drop/VDD 0.998 %, 6.99 mV
   clocks   clock_latency_ns=0.5149 clock_slew_ps=52.6

The equivalence check proved the routed netlist equal to the patched RTL's synthesis, and the
rtl check the netlist equal to the patched RTL, both in functional mode with ``scan_en`` at 0.
The locked bench passed on the patched RTL and in gate simulation on both netlists.

Standby power
-------------

``so-eco-standby`` simulates the routed netlists at gate level with lanes 0 and 1 enabled and
then with all eight, and reads power at TT with the extracted SPEF. The disabled lanes' read
clock pins toggle 0 times in the first case, so their memories keep only leakage.

.. list-table::
   :header-rows: 1

   * - figure at TT
     - release 1.0
     - release 1.1
     - target
   * - each disabled lane's 64x64, lanes 0 and 1 enabled
     - 3.16 mW
     - 0.129 mW
     - 0.20 mW or less
   * - whole block, lanes 0 and 1 enabled
     - 52.1 mW
     - 33.7 mW
     - 35.0 mW or less
   * - whole block, all eight lanes enabled
     - 94.0 mW
     - 93.9 mW
     - 94.9 mW or less

Own scripts on the ECO's database
---------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``so-eco-clocks`` (``scripts/clock_report.tcl`` with the read gates)
     - PASS: ``core_clk`` insertion 528.2 ps func and 583.8 ps shift, skew 75.2 ps block-wide,
       50.3 ps in the band and 13.9 ps in a partition. The read clock pins stand 15 ps before to
       15 ps after the matcher region's mean register arrival at SS (release 1.0: 7 to 23 ps
       after). Read gate enables: setup +579 ps or more at SS, hold +36.4 ps at SS and +22.3 ps
       at FF (lane 4). Each gate clocks exactly its own lane's memory.
   * - ``so-eco-lane-word``
     - PASS: hold from the pin edge +24.0 ps (FF) and +88.1 ps (SS)
   * - ``so-eco-scan``
     - PASS: 27 chains, 39,504 scan flops, no mismatch
   * - ``so-eco-flat``
     - PASS: setup +20.2 ps (func, SS), hold +17.6 ps (SS) and +18.2 ps (FF)
   * - ``so-eco-triage``
     - PASS: every report read (run record Timing triage of the release run)
   * - ``so-eco-fourstate``
     - PASS on the patched RTL
   * - ``so-eco-latency``
     - PASS: at most 15 cycles plus the offset in all twelve runs, seeds 1 and 2
   * - ``so-eco-latency-gates``
     - PASS: the same on the ECO's routed top with release 1.0's partition netlist, seeds 1
       and 2
   * - ``so-eco-standby``
     - PASS: 0.129 mW each disabled 64x64, 33.7 mW with lanes 0 and 1, 93.9 mW with all eight (table above)

What was not run or stays open
------------------------------

- The four-state check on the ECO's routed netlists (the ECO's top with release 1.0's partition)
  was added to ``so-eco-fourstate`` in dbda904, after the release commit. It was run by hand on
  this run's build after the run and passed (``XCHECK PASS no control output unknown after
  reset``). The release run's own four-state step covered the patched RTL only.
- ``make clock-plan`` for the documents was run on this run's figures after the run, through
  ``scripts/clock_plan.py`` with the run's name.
- The ECO's setup margin over release 1.0 is 0.3 ps and rests on one repeater upsized in place.
- Nothing stands in ``tb/pending``.
