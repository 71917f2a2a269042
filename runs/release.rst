Release runs: make signoff from a clean checkout
================================================

``make signoff`` was run twice in a fresh clone of the repository, each time from an empty build
folder: once on 1a9f121, after the closure runs of ``runs/top_closure.rst``, and once on e9b3530,
the commit that declares the RTL freeze, with ``--record``. Each run builds both levels to GDS
(about three minutes), runs the sign-off command on the partition (17 minutes) and on the top
(32 minutes), and then the own scripts.

The clone stood outside the project's folder, so the command had no lock to compare there and
reported lock as not applicable. The lock check was run on its own from the working copy on the
same commit and passed (``signoff lock``: 0 of 2 locked files missing or changed).

First run, 1a9f121
------------------

The partition passed 25 checks and the top 27. Both failed only ``record``, because the RTL and
layout changes of this round had moved the figures in ``runs/signoff.csv`` (synthesized cells of
the partition 11,571 to 11,048, the top's hold slack from -0.518 to +0.011 ns), and the top failed
``levels`` because the partition's own verdict was FAIL. Every own script passed. The Makefile
then passed ``--record`` to both sign-off runs.

Second run, e9b3530
-------------------

.. code-block:: text

   SIGNOFF PASS pte_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines from the reports:

.. code-block:: text

   pte_lane slack  setup/func/SS   0.16498 ns, cfg_req to u_regs.u_input_gate.u_icg/ENA
   pte_lane slack  hold/func/FF    0.01109 ns, scan_in[0] to u_ebuf_write.g_entry[5].entry[31]/SI
   pte_lane ir     drop/VDD        0.13543 % (at most 1), 0.948 mV
   pte_lane mutants all            96.667 %, 29 of 30 caught; control 20 of 20
   pte_lane coverage               lines 98.305 %, branches 97.324 %
   pte_top  slack  setup/func/SS   0.042558 ns, u_timestamp.timestamp[0] to u_deskew_ctrl.column_age[79]/D
   pte_top  slack  hold/func/FF    0.011141 ns, g_band[2].u_transport_centre.fields_out[9] to u_clock_ctrl.lane_run[0]/SI
   pte_top  slack  setup/shift/SS  0.589 ns, u_ahb_slave.hold_addr[2] to u_ahb_bridge.access_addr[2]/D
   pte_top  ir     drop/VDD        1.136 % (at most 2), 7.95 mV at g_band[2].u_deskew_rf.u_macro
   pte_top  routing                0 of 39077 signal nets open, 0 violations, 0 shorts
   pte_top  power  total           96.71 mW on test=workload, func, TT
   pte_top  mutants                27 of 30 caught; control 17 of 20
   pte_top  levels                 pte_lane passes on the same GDS and RTL

The own scripts of the same run:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``, partition
     - PASS: ``core_clk`` 168 ps insertion and 14 ps skew, ``lane_clk`` 174 / 11 ps, 100% of
       ``core_clk`` flops gated, SLVT 0.8%, utilization 58.5% of own cells
   * - ``scripts/clock_report.tcl``, top
     - PASS: insertion 551 ps (shift) and 544 ps (func), skew 72 ps block-wide and 48 ps in the
       band, 96.5% of flops gated, 14 gate enables met by 373 / 45 ps, SLVT 2.4%, channels 10 um
   * - ``scripts/lane_word_pin_timing.tcl``
     - PASS: hold from the pin edge +24.8 ps in the partition, +21.2 ps at the top (FF)
   * - scan shift (``tools/scanshift.mk``)
     - PASS at both levels, every chain
   * - ``scripts/flat_timing.tcl``
     - PASS: setup +42.8 ps (func, SS), hold +13.3 ps (func, FF) and +10.9 ps (shift, FF),
       with both levels' netlists and extracted SPEF
   * - four-state reset check (``tools/fourstate.mk``)
     - PASS
   * - ``scripts/trigger_latency.sh``
     - PASS: latency less deskew wait at most 15 cycles in all twelve runs (workload 15 cycles
       over 76 triggers, usb_training 34 cycles with 19 of wait)

``make views`` then collected the hand-off views in the same clone: GDS, netlist and SPEF of both
levels, the partition's LEF and its Liberty views at the slow, typical and fast corners, and the
constraints of both modes. Not run: the release bars (``--release``), under which the partition's extra bench would not
count and its mutants would stand at 80% of the draw.
