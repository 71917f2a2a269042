Whole sign-off of the partition
===============================

The sign-off command was run once on the routed partition with every check and both modes
(``signoff run signoff/pte_lane.toml``). The layout and its physical results come from the flow at
commit 5902323. The bench was the one then being extended for mutants.

Every physical, timing and deck check passed. The verdict was FAIL for two reasons. The pending
list still held a row for each layout check from before the partition was routed, and the command
fails a row under which nothing fails. Those rows were removed. The function checks failed on the
bench, on mutants and on one gate-level run, and these stay open.

Lines from the report::

    PASS  slack        setup/func/SS 0.14082 ns, cfg_req to u_regs.u_input_gate.u_icg/ENA
                       hold/func/FF 0.017369 ns, u_decode.class_k[1] to u_align.offset[2]/SI
    PASS  clocks       slew/func/TT 25.027 ps (at most 60); port_skew/func/SS/core_clk 0.0046 ns
    PASS  drc          0 markers; 19160 markers lie in 13 rules that stock blocks break too
    PASS  routing      0 router violations, 79,495 um of signal wire
    PASS  ir           0.247% (1.73 mV), fed over the M6 supply pins
    PASS  power        2.26 mW on the workload, 0.90 mW of it in the clock
    FAIL  mutants      16 of 30 caught (at least 85%), control 18 of 20
    FAIL  gatesim      random_reset fails from one random start: trig_out high for two cycles

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 11,571
   * - placed cells
     - 14,817
   * - die
     - 80.0 x 54.54 um
   * - utilization (cells, taps over core)
     - 66.0%
   * - clock latency (``lane_clk``, SS)
     - 204 ps
   * - clock skew
     - 18 ps
   * - worst setup / hold slack
     - +140.8 / +17.4 ps
   * - static IR drop
     - 0.25%

Not checked in this run: coverage, because a bench run failed, and the record, because
``runs/signoff.csv`` had no row yet.

Second run
----------

After the lane_word hold repair and the bench's new tests, the whole run was repeated with
``--record`` on commit d0e5f98. It passed 25 checks. Mutants stayed open at 24 of 30 caught
(80%, against 85%), and the record check failed only on its stale pending row, which was then
removed. Setup slack was +144.8 ps and hold slack +17.2 ps.

Release run
-----------

The RTL freeze commit e9b3530 passed the whole run with SIGNOFF PASS from a clean checkout with
``make signoff``. The report lines and the own scripts' results are in ``runs/release.rst``.
