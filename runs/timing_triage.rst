Timing triage of the release run
================================

Release 1.1
-----------

``make signoff`` on 19db514 (run ``release_1_1``) ran the triage on release 1.0's reports
(``so-triage``) and on the ECO's sign-off and flat reports (``so-eco-triage``, reading
``build/signoff/pte_top_eco`` and ``build/flat_eco``). Every report was read. On the ECO's top:

- Setup at SS has five endpoints within 5% of the period, all on the partition boundary, the
  worst being lane 0's ``rec_reset`` to ``u_deskew_ctrl.most[2][4]`` at +14.3 ps. In the flat
  run the same path gives +27.6 ps, and the worst flat setup (+20.2 ps) is the matcher loop
  from the 256x128's read data to ``u_matcher.count_next``, as in release 1.0.
- The read gates' enables are the only new class member. The worst is lane 4's, with +36.4 ps
  of hold at SS and +22.3 ps at FF in the flat run. Every other class keeps its release 1.0
  worst path.
- Hold at FF is set by scan paths (+17.6 ps flat, +19.2 ps at sign-off) and the ``lane_word``
  ports, as before.

.. code-block:: text

   pte_top_eco sign-off, func, SS, setup: 5+ endpoints
       partition boundary               5+      14.3  u_lane0/rec_reset -> u_deskew_ctrl.most[2][4]$_DFFE_PP_/D
   flat, func, SS, setup: 54 endpoints
       partition boundary              17      27.6  u_lane0/u_reset.rec_reset$_DFF_P_/QN -> u_deskew_ctrl.most[2][4]$_DFFE_PP_/D
       matcher loop (256x128)          27      20.2  u_matcher.u_table.u_macro/rd_out[42] -> u_matcher.count_next[0]$_DFFE_PP_/D
   flat, func, FF, hold: 56972 endpoints
       gate enables                   168      22.3  u_lane_gate_en_reg4.enable$_DFF_P_/QN -> g_band[4].u_read_gate.u_icg/ENA
       scan                         39096      18.2  g_band[6].u_tap.cfg_wdata[23]$_DFF_P_/QN -> u_cfg_east2.wdata_out[15]$_DFF_P_/SI

The sections below record the first triage, on the release run of e9b3530.

First triage, e9b3530
---------------------

The margin that is left after closure sits in a few places that the clock plan and the floorplan
name: the partitions, their boundary, the band's transport stages, the matcher's loop through
the 256x128, the other SRAM pins, the regional and local gate enables, the crossings held by
``set_max_delay``, the ports and the scan paths. ``scripts/timing_triage.py`` sorts every
endpoint whose slack is below 5% of its capture clock's period into these classes and prints,
per mode and corner, each class's count and worst path. ``make triage`` runs it on
``build/signoff/pte_top``, ``build/signoff/pte_lane`` and ``build/flat``.

What was read
~~~~~~~~~~~~~

- The sign-off's path reports (``setup.rpt`` and ``hold.rpt``) of both levels from the release
  run on e9b3530 (Release runs, section "Second run, e9b3530"), for func and shift at SS and FF, with each
  run's constraints as read and the figures of its ``report.json``. The TT reports were not read.
- The flat run's near-critical reports. ``scripts/flat_timing.tcl`` now writes
  ``setup_near.rpt`` and ``hold_near.rpt`` for each corner and mode, because its other reports
  carry only the worst path of each group or the violations. It ran once on copies of the
  release run's netlists and extracted SPEF of both levels (four sessions side by side, 6.5
  minutes on a loaded machine). Its summary matched the release run's flat timing to the last
  digit, so the added reports changed nothing else.

.. list-table:: Flat timing summary in ps, release run and this run
   :header-rows: 1

   * - corner and mode
     - setup WNS
     - hold WNS
     - boundary setup
     - boundary hold
   * - SS func
     - 42.8 / 42.8
     - 24.5 / 24.5
     - 90.6 / 90.6
     - 77.7 / 77.7
   * - SS shift
     - 584.0 / 584.0
     - 24.5 / 24.5
     - 803.8 / 803.8
     - 77.7 / 77.7
   * - FF func
     - 276.8 / 276.8
     - 13.3 / 13.3
     - 415.1 / 415.1
     - 32.7 / 32.7
   * - FF shift
     - 740.8 / 740.8
     - 10.9 / 10.9
     - 846.4 / 846.4
     - 32.5 / 32.5

The limit is 44.4 ps for ``core_clk``, 123.5 ps for ``lane_clk0`` to ``lane_clk7`` and 200 ps
for ``hclk`` in func, and 500 ps for every clock in shift. A path under ``set_max_delay`` takes
the limit of its capture clock. The near-critical reports list one path per endpoint, in the
summary form of ``report_checks`` for each clock's own group and in full for the exception
groups, and close with a line ``end``.

Classes
~~~~~~~

A path falls into the first class in this order whose rule it meets.

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - gate enables
     - ends at the ``ENA`` or ``SE`` pin of an ICG cell, or at a clock gating check
   * - scan
     - starts at ``scan_in``, ``scan_en`` or ``test_mode``, ends at ``scan_out``, or ends at a flop's
       ``SI`` or ``SE`` pin (also the partition's scan pins at the top)
   * - crossings under max-delay
     - path group ``path delay``
   * - matcher loop (256x128)
     - starts at ``u_matcher.u_table.u_macro`` and ends in ``u_matcher``, or ends at the macro's
       ``addr_in`` or ``ce_in`` from ``u_matcher`` or a band's ``u_predecode``
   * - other SRAM pins
     - any other path at the 256x128 or at a ``g_band[N].u_deskew_rf.u_macro``
   * - ports
     - starts or ends at a port of the chip (at the partition, ``lane_word`` and ``lane_rst_n``)
   * - partition boundary
     - one end in ``u_laneN`` and the other outside it or in another lane, or at a partition port
       facing the top (``core_*``, ``rec_*``, ``cfg_*``)
   * - band transport
     - starts or ends in ``g_band[N].u_transport_near``, ``u_transport_centre`` or ``u_tap``, or in
       a configuration stage (``u_cfg_west*``, ``u_cfg_east*``, ``u_cfg_return_*``)
   * - partition internal
     - both ends inside one partition

Each macro's instance name must agree with its cell, or the run fails.

Results
~~~~~~~

Setup has one near-critical endpoint in each analysis, both in the top's own ``core_clk``
logic and outside every class::

   pte_top sign-off, func, SS, setup: 1 endpoint (limits core_clk 44.4; lane_clk0-7 123.5; hclk 200.0)
       not classified                   1      42.6  u_timestamp.timestamp[0]$_DFF_P_/QN -> u_deskew_ctrl.column_age[79]$_DFFE_PP_/D
   flat, func, SS, setup: 1 endpoint (limits core_clk 44.4; lane_clk0-7 123.5; hclk 200.0)
       not classified                   1      42.8  u_timestamp.base_high[0]$_DFFE_PP_/QN -> u_timestamp.base_high[49]$_DFFE_PP_/D

No other mode or corner has a setup endpoint within its limit, at either level or in the flat
run. Hold endpoints of the flat run:

.. list-table:: Near-critical hold endpoints of the flat run
   :header-rows: 1

   * - class
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - partition internal
     - 1,610
     - 16,120
     - 34,281
     - 34,272
   * - partition boundary
     - 0
     - 2
     - 514
     - 516
   * - band transport
     - 3
     - 536
     - 1,541
     - 1,575
   * - matcher loop (256x128)
     - 0
     - 3
     - 10
     - 7
   * - other SRAM pins
     - 0
     - 158
     - 664
     - 659
   * - gate enables
     - 0
     - 232
     - 1,094
     - 1,094
   * - crossings under max-delay
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 96
     - 157
     - 331
     - 335
   * - scan
     - 14,677
     - 39,022
     - 39,587
     - 39,595
   * - not classified
     - 104
     - 362
     - 2,930
     - 2,908
   * - total
     - 16,490
     - 56,592
     - 80,952
     - 80,961

The worst hold path of each class at FF in func, from the same run, with the register suffixes such as
(``$_DFF_P_``) and the launch pins (``/QN``) left out:

.. code-block:: text

   partition internal    20.5  u_lane0/u_reset.u_core_reset_sync.first_n -> u_lane0/u_reset.u_core_reset_sync.rst_n_sync/D
   partition boundary    42.8  u_lane6/u_regs.cfg_rdata[10] -> u_cfg_return_east1.rdata_out[10]/D
   band transport        23.5  g_band[5].u_deskew_write.train -> g_band[5].u_transport_near.flags_out[1]/D
   matcher loop          33.4  u_matcher.table_go -> u_matcher.u_table.u_macro/ce_in
   other SRAM pins       23.2  u_deskew_ctrl.read_addr[47] -> g_band[0].u_deskew_rf.u_macro/raddr_in[5]
   gate enables         109.8  u_lane0/u_ebuf_write.write_pointer[2] -> u_lane0/u_ebuf_write.g_entry[11].u_gate.u_icg/ENA
   ports                 30.8  ahb_hwrite -> u_ahb_slave.pend_write/D
   scan                  13.3  g_band[3].u_tap.cfg_wdata[13] -> u_clock_ctrl.drain_count[3]/SI
   not classified        26.4  g_band[2].u_predecode.age[4] -> u_matcher.fire_age[54]/D

Scan paths hold the least hold margin, as at sign-off, and no crossing comes near its bound.
The sign-off's reports list five paths per group, and in every hold report the five of some
groups are all within the limit, so the triage prints their counts as lower bounds (``50+`` endpoints at the
top in func, ``5+`` and ``10+`` at the partition). Their worst paths agree with the sign-off's
figures, for example ``scan 11+ 11.1 g_band[2].u_transport_centre.fields_out[9] ->
u_clock_ctrl.lane_run[0]/SI`` at the top in func at FF.

Not classified
~~~~~~~~~~~~~~

The endpoints outside every class are the top's own logic between the named structures: the
deskew controller, the matcher's registers away from the table, the register file, the
timestamp and trigger, the AHB-Lite slave and bridge, the reset synchronizers and their stages,
the bands' predecode and deskew write stages, and the gate enable registers. At FF in func they
are 362 endpoints (``u_ahb_slave`` 91, ``u_matcher`` 76, ``u_deskew_ctrl`` 66, ``u_regs`` 43,
``u_trigger`` 36, ``u_ahb_bridge`` 17, ``u_cfg_master`` 13, and 20 elsewhere). In shift one of
them is a synchronizer input timed on ``scan_clk``, ``u_ahb_bridge.ack`` to
``u_ahb_slave.u_ack_sync.meta/D``, which is the flat run's worst hold path in shift at FF
(+10.9 ps).
The shift constraints bound only the request and the access fields with ``set_max_delay``, so
this path is an ordinary single-clock path there.

Bad inputs
~~~~~~~~~~

Each of these copies of the release run's reports makes the triage exit 1 with one line:

.. code-block:: text

   timing_triage: FAIL build/triage_demo/pte_top/timing/func/SS/setup.rpt:842: unparsed line: 1    2.4361    0.0170    0.0276    1.263
   timing_triage: FAIL build/triage_demo/pte_top/timing/func/SS/setup.rpt:831: path from scan_in[0] ends without a slack line
   timing_triage: FAIL build/triage_demo/pte_top/timing/func/SS/setup.rpt:21: unparsed line: -0.0359    0.8521   library setup margin
   timing_triage: FAIL build/triage_demo/pte_top/timing/func/SS/setup.rpt: worst slack 0.0454 ns differs from the sign-off's 0.0426 ns
   timing_triage: FAIL build/triage_demo/flat/SS_func/setup_near.rpt: no closing 'end' line, so the report is incomplete
   timing_triage: FAIL missing report build/triage_demo/flat/FF_shift/hold_near.rpt

They are a report cut within a line and at a line end, a changed label, the worst path taken
out, a near-critical report without its last line, and a missing report. ``tests/triage`` keeps
the same cases on short excerpts written for the test, and ``make ci`` runs it as
``ci-triage``.

Open items
~~~~~~~~~~

- The sign-off's hold counts are lower bounds, and its setup counts are complete only because
  each group's fifth path lies beyond the limit. The flat run gives the full counts.
- In shift the limit of 500 ps takes in nearly every hold endpoint, so those counts say little.
- A sign-off report cut exactly between two paths passes if it still holds the worst path.
- The classes rest on instance names. A renamed band stage or partition moves its endpoints to
  not classified, and only the macros are checked against their cells.
- Where classes overlap, the order decides. The flat run's worst boundary hold path (+32.7 ps,
  ``u_lane1/u_record.rec_data[8]`` into ``g_band[1].u_deskew_rf.u_macro/wdata_in[8]``) counts
  under other SRAM pins.
- The summary form of ``report_checks`` prints the endpoint's cell beside the startpoint, so a
  startpoint at an SRAM is recognized by its name alone.
- The shift hold reports of the flat run are about 12 MB each.

Re-targeting to another period
------------------------------

``--period CLOCK=PS`` reads the reports as if that clock ran at another period, to plan a speed
grade from a released layout. The old period is read from each run's constraints as read (the
flat run's from its clock lines). Every setup path captured by the clock, and every path under a
``set_max_delay`` equal to its old period, loses the difference, and the clock's limit becomes
5% of the new period. Hold slack is shown as reported, because it does not depend on the period.

A port delay on the clock and a ``set_max_delay`` that is no clock's period can't be derived
from the reports. A path that meets one fails the run until the grade's value is given with
``--port-delay [LEVEL:]PORTS=PS`` or ``--max-delay [LEVEL:]PORTS=PS``, whose old value is read
from the constraints. The flat run takes its port delays from a ``pte_top`` sign-off read in the
same command. A clock that the reports don't have, a malformed option, a rule that fits no port
and a crossing between the clock and another one without a bound also fail the run.

The reports list paths only down to some slack, so after the shift a listing may end inside the
new limit. The counts are then marked as lower bounds, with the slack at which each group's
listing ends. ``tests/triage`` covers the shift, the trigger outputs' new delay, a bound that is
no period, and the bad inputs. The run on release 1.1's reports at 833 ps is in the run record
Release 1.2: the 1.2 GHz speed grade, section Plan before the first layout.
