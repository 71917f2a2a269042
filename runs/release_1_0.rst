Release 1.0: make signoff at the release bars
=============================================

Release 1.0 is commit f74c4b6, the first commit on which every step of ``make signoff``
passed. The run on 329477d below failed its scan shift at the top, and the scan bench was
corrected in b245638. The second section records the run on f74c4b6.

``make signoff`` was run on a clean clone of commit 329477d, cloned beside the working checkout so
that the locked limits lie at the same relative place, with an empty build folder. It rebuilt
both levels from their sources (partition 69 s, top 142 s), ran the sign-off command at the
release bars on the partition (327 s) and on the top (2,026 s), and then the own scripts. The
whole run took 66 minutes. The figures in ``runs/signoff.csv`` had been written beforehand by
``make record`` on the same layouts, since a release only compares them.

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both verdicts include the lock check (2 of 2 locked files equal) and the goals.

Lines from the reports:

.. code-block:: text

   pte_lane figures  setup_slack_ns=0.16127 hold_slack_ns=0.017866 die_area_um2=4314.6 power_mw=3.3439
   pte_lane mutants  all 96.667 % (at least 85), 29 of 30 caught; control 100 %, 20 of 20
   pte_lane coverage lines 98.446 %, branches 98.328 %
   pte_lane ir       drop/VSS 0.20671 % (at most 1), 1.45 mV
   pte_top  figures  setup_slack_ns=0.013969 hold_slack_ns=0.018984 die_area_um2=71034 die_aspect_ratio=5.9113
   pte_top  figures  power_mw=107.05 wire_length_um=3.8876e+05 synth_cells=18356
   pte_top  mutants  all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20
   pte_top  coverage lines 98.898 %, branches 97.876 %
   pte_top  ir       drop/VDD 1.1064 % (at most 2), 7.75 mV at g_band[2].u_deskew_rf.u_macro

The top's worst setup path runs from lane 0's ``rec_reset`` pin across about 290 um of band to
the deskew controller's ``most`` registers, +14.0 ps. The C3 change put the marker-flag
selection into that path (+50.8 ps on the same outline before it).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``, partition
     - PASS: ``core_clk`` 171 ps insertion and 14 ps skew, ``lane_clk`` 176 / 17 ps, SLVT 0.7%,
       utilization 58.0% of own cells
   * - ``scripts/clock_report.tcl``, top
     - PASS: ``core_clk`` insertion 528 ps (func) and 584 ps (shift), skew 75 ps block-wide, 50 ps
       in the band and 14 ps in a partition, ``lane_clk`` 239 / 17 ps, 96.5% of flops gated,
       gate enables met by +373 / +42 ps, SLVT 4.8%, channels 10 um
   * - ``scripts/lane_word_pin_timing.tcl``
     - PASS: hold from the pin edge +24.0 ps (FF) and +88.1 ps (SS)
   * - scan shift (``tools/scanshift.mk``)
     - partition PASS. Top FAIL: all 27 chains shifted without a mismatch, but the register file
       model's access check (C4) fired during shift, where the scrambled registers drive the
       memory ports at random. The scan bench now holds that check off. Rerun on the same build
       with the corrected bench: PASS, 27 chains, 39,504 scan flops.
   * - ``scripts/flat_timing.tcl``
     - PASS: setup +20.2 ps (func, SS), hold +17.5 ps (SS) and +18.0 ps (FF)
   * - ``scripts/timing_triage.py``
     - PASS: every report read
   * - four-state reset check (``tools/fourstate.mk``)
     - PASS
   * - ``scripts/trigger_latency.sh``
     - PASS: at most 15 cycles plus the offset in all twelve runs (usb_training 32 cycles at an
       offset of 17)
   * - ``scripts/latency_gates.sh`` on both routed netlists
     - PASS: the same figures as on RTL in all twelve runs, 0 triggers over the limit

Compared with the release run on e9b3530 (744 x 97.74 um die): the trunk's far leg fell from
about 175 to 161 ps at SS, and the taller partition's own tree grew by about 12 ps, so the
functional insertion fell only from 544 to 528 ps. Block skew went from 72 to 75 ps and band
skew from 48 to 50 ps. The generated tables of the Sloop-PTE clock plan give every leg and
region of this run.

After the run
-------------

``make views`` in the same clone passed (14 files, manifest on 329477d with a clean tree) and
``make clock-plan`` wrote the clock plan's tables from this run. ``make standby`` was run in the
working checkout on layouts whose netlists and DEF equal this run's: 52.1 mW with lanes 0 and 1
enabled against 94.0 mW with all eight at TT. A disabled partition draws 34 uW (its
``lane_clk`` tree up to the root gate, 21 ungated ``lane_clk`` flops and leakage), and its
regfile still draws 3.2 mW at the top, because the read clock is the matcher's clock.

Not run: a second seed of the gate-level latency probe.

Repeat on f74c4b6
-----------------

``make signoff`` was run again on a clean clone of f74c4b6, cloned beside the working checkout
with an empty build folder, as the release run of 329477d was. All 14 steps passed in 80
minutes: the partition's build (74 s) and the top's (128 s), sign-off of the partition (339 s)
and of the top (2,332 s), and every own script.

.. code-block:: text

   SIGNOFF PASS pte_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS 27 chains, 39504 scan flops, 256 pattern bits each
   XCHECK PASS no control output unknown after reset
   TRIGGER LATENCY PASS
   GATE LATENCY PASS
   14 passed, 0 failed

Every sign-off figure equals the run on 329477d: top setup +14.0 ps and hold +19.0 ps,
partition +161.3 / +17.9 ps, power 107.05 and 3.34 mW, mutants 27 of 30 and 17 of 20 at the
top and 29 of 30 and 20 of 20 in the partition, IR drop 1.11% and 0.21%. The commits between
329477d and f74c4b6 change the scan bench and records only, so the layouts are the same.
Not run in this clone: ``make views``, whose package from 329477d stands.
