Whole sign-off of the top
=========================

The sign-off command was run once on the routed top with every check and both modes, with
``--record`` (``signoff run signoff/pte_top.toml -j 8 --record``). The layout is the top rebuilt
on the partition views of commit 027eccc. The shift constraints then held an output hold budget
that was written with the wrong sign, and it was reverted after this run (commit 3d0a5ba).

Apart from rows of the pending list that had gone stale, four items failed::

    FAIL  ir          drop/VDD 2.2604 % (at most 2), 15.8 mV at g_band[4].u_deskew_rf.u_macro (430, 17.952)
    FAIL  slack       output_hold/shift/SS -0.5175 ns, u_ahb_slave.hrdata[4]$_DFFE_PP_/QN to ahb_hrdata[4];
                      34 of 134 endpoints miss
    FAIL  electrical  port_buffers: 3 ports meet logic with no buffer or pad between: core_clk, hclk, scan_clk
    FAIL  levels      pte_lane: no run of its own has judged this GDS

Everything else passed, among it DRC (0 markers), LVS, routing (0 router violations),
equivalence, the RTL comparison, crossings, clocks, coverage (98.9% of lines, 97.9% of branches)
and mutants (27 of 30, 17 of 20 in control logic).

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells of the top's own
     - 18,735
   * - placed cells (partitions as blocks)
     - 38,418
   * - die
     - 744.0 x 98.8 um
   * - setup slack, func, SS
     - +62.8 ps
   * - hold slack, func, FF
     - +18.5 ps
   * - mean core_clk arrival at port registers, SS
     - 479 ps
   * - power on the workload
     - 80.2 mW, 68.6 mW of it in the macros with the specification's additions
   * - static IR drop
     - 2.26%

Causes and next steps:

- IR: the band's regfiles carry the specification's 2.5 mW each on top of their own power, and
  the band is fed only through the M7 straps. Denser M7 straps over the band, or M5 and M6
  straps between the regfiles, are the next change.
- Shift hold: in shift mode both clock roots take ``scan_clk``. The AHB-Lite output registers sit
  on the ``hclk`` tree, about 300 ps ahead of the mean arrival that the port budget counts from.
  Flat timing with the reverted constraints gives about -0.2 ns. Either the ``hclk`` leg is
  delayed to the core tree's arrival in shift mode or the outputs get hold delay.
- Port buffers: the clock select sits right behind the three clock pins. A buffer at each pin
  ahead of the select costs root latency, which the 600 ps budget now allows.

Release run
-----------

The RTL freeze commit e9b3530 passed the whole run with SIGNOFF PASS from a clean checkout with
``make signoff``. The report lines and the own scripts' results are in ``runs/release.rst``.
