Release 1.1: make signoff with the read clock gate ECO
======================================================

``make signoff`` was run on a clean clone of commit 19db514, cloned beside the working checkout
with an empty build folder. It rebuilt release 1.0 from its sources, signed off ``pte_lane`` and
``pte_top`` at the release bars and ran their own scripts, then applied the ECO to release 1.0's
routed top, signed off ``pte_top_eco`` at the release bars and ran every own script on the ECO's
database. The ECO's database is byte for byte the one of the working runs in the run record Read
clock gate ECO on the routed top (same DEF, routed netlist and synthesized netlist).

RESULT_SUMMARY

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

ECO_SCRIPTS

What was not run or stays open
------------------------------

NOT_RUN
