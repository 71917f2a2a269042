Standby power with lanes disabled
=================================

The 85% gated share of the ``core_clk`` flops exists so that unused lanes stop. ``make standby``
(``scripts/standby.sh``) measures what that buys on the routed database: the power of both
levels at TT, with the activity of a gate-level workload run with lanes 0 and 1 enabled, against
the same run with all eight enabled. The figures below come from the routed netlists and SPEF of
the release run on e9b3530 (see Release runs: make signoff from a clean checkout), and the
scripts ran on a working copy of bccdb05.

Method
------

- The workload run takes ``+workload_lanes=HEX`` (default ``FF``), which enables, programs,
  aligns and arms only the listed lanes. Link 0 still drives every lane, so a disabled lane
  keeps its ``lane_clk`` and its words, as a channel of the front end that is not triggered on.
  Without the argument the run is unchanged.
- The bench is the gate-level build of ``make latency-gates`` (see Trigger latency on the routed
  netlists) with Verilator's SAIF output. ``tb/pte_activity_dump.sv`` starts the dump when the
  40 patterns start, and it runs to the end of the run, 3.504 us in both runs, over steady
  traffic. ``scripts/saif_window.py`` keeps the bench's scope and sets the window's own
  duration, because Verilator counts it from time 0.
- ``scripts/standby_power.tcl`` links both levels' netlists in OpenSTA with the TT libraries of
  every Vt, reads the top's SPEF and the partition's once per lane, the functional constraints,
  and the activity (``read_saif -scope pte_tb/dut``). It fails unless every connected pin takes
  its activity from the run, apart from the 344 pins of the clock tree ahead of the gates, where
  OpenSTA keeps the clock's own rate (the run gives the same rate there).
- OpenSTA propagates activity from the roots of the timing graph and never through the SRAMs'
  clock to output arcs. In a first analysis 12,075 pins behind the read data of the regfiles and
  the table SRAM kept no activity at all. ``scripts/power_macro_libs.py`` writes copies of the
  SRAM libraries without those arcs for the power analysis, which makes the read data pins roots
  that take their simulated activity.
- A cell with a clock on an output belongs to the clock tree (buffers, gates, the scan clock
  select), a register is grouped by the clock at its clock pin, and at the top the ``core_clk``
  cells are also split by the regional gate that they hang on. The trunk group holds the
  ungated tree, the gates themselves and the ungated flops.

Results
-------

``make standby`` ends with ``STANDBY PASS`` after 17.5 minutes: 9.1 to build with SAIF
output, 0.6 for the two runs side by side, and 7.8 for the two power analyses side by side.
Both runs print ``BENCH PASS``. Its checks were seen to fail on bad inputs: the all-lanes figures
given as the two-lane run (``NOT STOPPED``, 835 uW in a disabled lane's ``core_clk`` tree), and a
SAIF whose duration did not match the run's end.

.. list-table:: Power by partition (uW)
   :header-rows: 1

   * - partition
     - clock tree
     - registers
     - memories
     - rest
     - total, lanes 0 and 1
     - total, all lanes
   * - top
     - 4134.6
     - 5421.7
     - 34526.1
     - 1235.9
     - 45318.3
     - 67507.8
   * - lane 0 or 1 (each)
     - 1032.5
     - 1524.3
     - 0
     - 704.3
     - 3261.2
     - 3261.2
   * - lane 2 to 7 (each)
     - 17.8
     - 12.9
     - 0
     - 5.7
     - 36.4
     - 3262.5
   * - all
     - 6306.6
     - 8547.6
     - 34526.1
     - 2678.7
     - 52059.0
     - 93604.9

Leakage is 1.29 mW in both runs, 1.16 mW of it in the SRAM models. The all-lanes total of
93.6 mW is close to sign-off's 96.71 mW for the whole workload run, which counts the
partitions through their Liberty views.

.. list-table:: One partition (uW, averaged over its lanes)
   :header-rows: 1

   * - part
     - disabled lane
     - enabled lane
     - lane, all enabled
   * - ``lane_clk`` tree
     - 13.5
     - 192.9
     - 192.8
   * - ``lane_clk`` registers
     - 11.5
     - 410.9
     - 410.9
   * - ``core_clk`` tree
     - 4.3
     - 839.6
     - 839.5
   * - ``core_clk`` registers
     - 1.3
     - 1113.4
     - 1113.2
   * - other cells
     - 5.7
     - 704.3
     - 705.6
   * - of which leakage
     - 9.4
     - 9.1
     - 9.1
   * - total
     - 36.4
     - 3261.2
     - 3262.1

At the top, each disabled lane's band (its regfile write side, deskew pointers and taps behind
its regional gate) draws 1.2 to 1.3 uW, against 154 to 361 uW when enabled. Its regfile still
draws 3158.6 uW against 6207 uW.

What a disabled lane still draws
--------------------------------

A disabled lane costs 36.4 uW in its partition and about 3.2 mW at the top, against 6.9 mW
more for each lane that is enabled (93.6 less 52.1 mW, over six lanes).

- The regional ``core_clk`` gate works. The partition's ``core_clk`` tree and registers draw
  leakage only, and the script holds that tree's dynamic power below 1% of an enabled lane's
  (it is 0.00 uW).
- ``lane_clk`` keeps toggling at 405 MHz up to the partition's ``lane_clk`` root gate. The tree
  from the pin to the gate and the gate's clock pin take 13.5 uW, and the 21 flops that stay on
  the ungated ``lane_clk`` (the lane reset and gate sequencing in ``u_reset`` with its
  synchronizers) 11.5 uW. The top's ``lane_clk`` buffers from the port to the partition's pin
  take 7.3 uW for each lane in both runs.
- Leakage is 9.4 uW in the partition.
- At the top the trunk keeps running up to each regional gate, and the gate's clock pin with
  it. The trunk group falls from 3493 to 2995 uW when six gates close, because it also holds
  the gates' outputs.
- The regfile's read clock is the matcher region's clock, which runs while any lane is enabled.
  The SRAM model charges the same energy for every edge of each clock pin, whether or not a read
  is enabled, so half of a regfile's 6.2 mW remains (3.03 mW for the read clock and 0.13 mW of
  leakage). That is a figure of the model, which is typical-only and has no read-enable
  dependence; a real 64x64 would likely draw far less on an idle read clock.

Not checked
-----------

- The SRAM power is the models' Liberty power, which dominates the top (34.5 of 45.3 mW with two
  lanes). The specification's IR figures (Power and IR) are not added here.
- One seed and one window of 3.504 us. The dump's first sample adds one toggle to every net
  that is high when the window opens, which is one toggle in about 3900 core cycles.
- The top's combinational cells are not split by region.
- Lanes disabled with their ``lane_clk`` stopped by the front end were not run. That case would
  take the 25 uW of the ungated ``lane_clk`` part off each disabled partition.

Release 1.0
-----------

``make standby`` was run again on the working checkout at 329477d, whose routed netlists and
DEF equal those of the Release 1.0 run (run record ``release_1_0``). Figures in uW at TT:

.. code-block:: text

   partition   clock tree  registers  memories      rest   leakage     total
   lanes 0 and 1 enabled
   top             4013.2     5439.6   34526.1    1251.4    1282.7   45230.3
   lane0           1066.9     1530.5       0.0     724.9       7.8    3322.2
   lane2             16.1       12.8       0.0       5.1       8.0      34.1
   all             6243.8     8577.8   34526.1    2734.5    1346.3   52082.2
   all eight lanes enabled
   top             5022.3     6768.5   52812.9    2776.6    1276.8   67380.3
   all            13556.3    19011.3   52812.9    8600.2    1339.5   93980.7

A disabled partition draws 34 uW, against 3,322 uW enabled. Its regfile at the top still draws
3.16 mW, half of an enabled one, because its read clock is the matcher's clock, which runs
while any lane is enabled, and the model charges every clock edge.
