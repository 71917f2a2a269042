Release 1.2: the 1.2 GHz speed grade
====================================

The grade closes the same block with ``core_clk`` at 833 ps instead of 888 ps (``pte_top_1200``
and ``pte_lane_1200``), with the ``trig_*`` output delay at 375 ps and release 1.1's outline,
pins and pin order. The RTL, SRAM models, benches and cases are those of release 1.1, so every
fix below is physical.

Plan before the first layout
----------------------------

Release 1.1's timing was re-targeted to 833 ps to find the classes of path that fall within 5%
of the new period (41.65 ps). The reports are those of run ``release_1_1`` (``make signoff`` on
19db514), read from its build folder: the sign-off reports of ``pte_top_eco`` and ``pte_lane``
(``setup.rpt``, ``hold.rpt``, ``effective.sdc`` and ``report.json`` for func and shift at SS and
FF) and the ECO's flat run (``result.txt`` and the near-critical reports of each corner and
mode). The TT reports were not read.

.. code-block:: text

   REL=build folder of release_1_1
   python3 scripts/timing_triage.py --signoff $REL/signoff/pte_top_eco \
       --signoff $REL/signoff/pte_lane --flat $REL/flat_eco --period core_clk=833 \
       --port-delay 'pte_top:trig_*=375' \
       --port-delay 'pte_lane:core_rst_n,core_lane_en,core_time*,cfg_req,cfg_write,cfg_addr*,cfg_wdata*=428' \
       --port-delay 'pte_lane:rec_*,cfg_ack,cfg_rdata*=522' \
       --port-delay 'pte_lane:scan_in*,scan_out*=417' --max-delay 'pte_lane:lane_rst_n=645'

The script reads the old period (888 ps) from each run's constraints and takes 55 ps off the
setup slack of every path captured by ``core_clk`` and of every crossing held to one core cycle.
The trigger outputs get 25 ps of it back from their shorter output delay. The partition's port
budgets are given at their grade values (inputs 428 ps, outputs 522 ps, ``core_clk`` scan ports
417 ps, ``lane_rst_n`` bound 645 ps), so its port paths are estimates that the grade's own
sign-off of the partition replaces. Hold slack does not depend on the period.

.. code-block:: text

   Re-targeted to core_clk at 833 ps, from the period in the reports' own constraints: 888 ps in pte_top_eco sign-off, pte_lane sign-off, flat
   Setup slack is 55.0 ps less on every path captured by core_clk and under every max_delay of its old period. ...
   pte_top_eco sign-off, func, SS, setup: 5+ endpoints (limits core_clk 41.65; lane_clk0-7 123.5; hclk 200.0)
       partition boundary               5+     -40.7 (+14.3)  u_lane0/rec_reset -> u_deskew_ctrl.most[2][4]$_DFFE_PP_/D
   flat, func, SS, setup: 54+ endpoints (limits core_clk 41.65; lane_clk0-7 123.5; hclk 200.0)
       partition boundary              17+     -27.4 (+27.6)  u_lane0/u_reset.rec_reset$_DFF_P_/QN -> u_deskew_ctrl.most[2][4]$_DFFE_PP_/D
       matcher loop (256x128)          27+     -34.8 (+20.2)  u_matcher.u_table.u_macro/rd_out[42] -> u_matcher.count_next[0]$_DFFE_PP_/D
       not classified                  10+     -25.6 (+29.4)  u_deskew_ctrl.read_ptr[5]$_DFFE_PP_/QN -> u_deskew_ctrl.read_ptr[45]$_DFFE_PP_/D
       + lower bounds: the report is complete only below -10.6 ps for core_clk; 145.0 ps for asynchronous, gated clock, path delay

Only setup at SS in functional mode has classes inside the limit. FF and shift mode have none
(the flat run's worst setup there is +257.9 and +592.7 ps at 888 ps). The partition has no
endpoint within the limit either, and its worst listed path at 833 ps is +128.3 ps (``cfg_req``
into its input gate's enable), so the released partition layout goes to sign-off at 833 ps
first.

The counts of the script are lower bounds, because the flat run lists endpoints only to 44.4 ps
at 888 ps (-10.6 ps after the shift) and the sign-off lists five paths per group. For the whole
count, the top sign-off's own slack list of every endpoint (``timing/func/SS/sta.tsv`` of
``pte_top_eco``) was read by hand. It has 280 endpoints below 96.65 ps at 888 ps, all captured by
``core_clk`` with the full 55 ps shift. The trigger outputs keep +217 ps at 375 ps. That list
names no cells, so it was sorted into the classes by instance name, and the script's
"not classified" was split by endpoint.

.. list-table:: Classes within 41.65 ps at 833 ps, setup at SS, func
   :header-rows: 1
   :widths: 11 9 9 17 27 27

   * - class
     - endpoints, flat (listed) / top
     - worst at 833 ps, flat / top
     - worst path
     - cause
     - planned fix
   * - partition boundary
     - 17+ / 112
     - -27.4 / -40.7
     - ``u_lane0/u_reset.rec_reset`` to ``u_deskew_ctrl.most[2][4]``
     - Lane 0's flops are clocked 108 ps after the controller's (88 ps after pessimism
       removal). The partition's clock-to-output takes 140 ps in RVT cells (SDFHx1, INVx1,
       BUFx2), the 290 um hop 147 ps in seven SLVT repeaters, and the controller eleven gates
       and three more repeater chains (428 ps). Of the top's 112, 91 start in lane 0 and 18 in
       lane 1.
     - Trunk: tap the regional gates of lanes 0 and 1 one trunk stage earlier, or clock the
       controller's lane-facing registers (``most``, ``idle_age``, ``offset_pending``) from a
       later branch, within the grade's skew targets. Route the hop on M6 and M7 with fewer,
       larger repeaters. Place that cone at the controller's west side, and its capture flops
       (SDFHx3 RVT) in SLVT. If that is not enough, rebuild the partition with its ``rec_*``
       output flops and buffers in SLVT beside their pins.
   * - deskew read pointer (not classified)
     - 8+ / 91
     - -25.6 / -31.2
     - ``u_deskew_ctrl.read_ptr[5]`` to ``read_ptr[45]`` (flat), ``g_band[1].u_deskew_write.marker_flags[22]``
       to ``u_deskew_ctrl.read_ptr[28]`` (top)
     - The pointer gathers every band's marker flags and the offsets of ``u_regs``. After the
       flop come 16 SLVT gates (363 ps), 17 SLVT repeaters in four chains (346 ps) and a
       hold buffer (30 ps). The launching flop is clocked 78 ps after the capturing one
       (29 ps after pessimism removal).
     - Place the pointer's registers and cone as one group midway between the band's marker
       flags and ``u_regs``, without the lane write-side regions that failed in run
       ``top_r5``. Put the ``read_ptr`` flops on shared leaves, and upsize the repeaters on
       the upper layers. The hold buffer shows that the endpoint also needs its hold margin
       at FF.
   * - matcher loop (256x128)
     - 27+ / 33
     - -34.8 / -30.1
     - ``u_matcher.u_table.u_macro/rd_out[42]`` to ``u_matcher.count_next[0]``
     - The 256x128's clock pin is 106.5 ps later than the capturing registers (57 ps after
       pessimism removal). The access takes 239.8 ps with its 10% derate, ``rd_out[42]``
       drives four repeaters (102 ps), and fourteen gates and a buffer follow (410 ps).
     - Bring the pin level with or ahead of the matcher registers (useful skew of up to about
       50 ps), then check the loop into ``addr_in`` and ``ce_in`` and the hold into ``wd_in``
       at FF. Place the matcher cone against the read data pins. The RVT OA222x2 on the
       path goes to SLVT.
   * - matcher to trigger (not classified)
     - 1+ / 6
     - -16.5 / -13.7
     - ``u_matcher.fire_age[23]`` to ``u_trigger.quad_age_held[1][8]``
     - ``fire_age`` is an SDFHx1 RVT flop with 106 ps clock-to-output at 54 ps slew. 17 gates
       of RVT, LVT and SLVT and five repeaters (117 ps) follow, and the launch is 31 ps later
       than the capture after pessimism removal.
     - Larger SLVT ``fire_age`` flops, the cone's RVT and LVT gates in SLVT, and
       ``quad_age_held`` placed beside the matcher column.
   * - reset fan-out (not classified)
     - 1+ / 32
     - -12.8 / -11.6
     - ``u_clock_ctrl.gated_rst_n`` to ``g_band[7].u_predecode.events[22]``
     - The reset crosses the block in 16 buffers and four gates. The last six buffers are one
       BUFx3 LVT and five BUFx2 RVT at up to 54 ps of slew (301 ps). The 10 endpoints from
       ``u_core_reset_stages.rst_n`` and into ``u_cfg_east1`` stay positive (+16.5 ps at
       worst).
     - A buffer tree of BUFx6f and BUFx12f SLVT on the upper layers in place of the chains.

Six more endpoints of the top stay positive inside the limit and need nothing beyond keeping
them: ``u_ahb_bridge`` into ``u_regs`` (3, +26.9 ps), one inside ``u_trigger`` (+36.2 ps), lane
4's ``rec_valid`` into its regfile's ``wen_in`` (+38.4 ps) and ``u_cfg_return_west1`` into the
centre stage (+41.3 ps). The top's SLVT share is 4.8% against 25%, so cell choice has room, but
the boundary and read pointer data paths are SLVT already and gain only at their flops and
repeaters.

The worst paths of the read pointer, trigger and reset classes, which the release run's
reports give as summary lines only, were read in an STA session of the project's own on the flat run's netlists and
SPEF at SS (``read_verilog`` of both levels, ``read_spef`` of the top and of each lane,
``read_sdc constraints/pte_top.func.sdc``, unchanged since 19db514, and ``report_checks -to``
each endpoint). Its slacks equal the flat run's to the digit (29.4, 34.9, 42.2, 38.5 and
27.6 ps). The other worst paths are those of the sign-off's ``setup.rpt`` and the flat run's
``setup_worst.rpt``.

Hold does not move with the period. At FF in func the flat run keeps scan at +18.2 ps,
partition internal +20.7, gate enables +22.3, other SRAM pins +22.4 (``u_regs`` into the
256x128's ``wd_in``), band transport +24.6, not classified +27.3, ports +28.2, matcher loop
+30.6 and partition boundary +38.4 ps, all as at 888 ps. The planned useful skew moves them: an
earlier 256x128 clock helps ``wd_in``, and later capture in the deskew controller costs hold on
its inputs, so both are timed at FF before the first route.

Not checked in this plan:

- Re-targeting moves the clock edge only. The grade's tree, cells and SDC change every figure,
  and its first placement's timing replaces this table.
- The whole counts come from the top's sign-off list alone. The flat run has no such list, so
  its counts stay lower bounds.
- The flat run's summary lines carry no launch clock and are taken as launched by their
  group's clock, because every crossing of the design is under ``set_max_delay`` or false.

Partition at 833 ps
-------------------

Release 1.0's partition layout was signed off as ``pte_lane_1200`` with the grade's
constraints (``signoff run signoff/pte_lane_1200.toml -j 8``, with the configuration as first
written, before 62a95ff). Every check passed but two: ``record``, which wants the grade's rows in
``runs/signoff.csv``, and ``frozen``, because that configuration compared the partition with
itself. The ``[frozen]`` table was taken out of the partition's configuration before 62a95ff,
since the grade signs off the released partition's own files, and its die width and height goals
hold the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 888 ps
     - 833 ps
   * - setup, func, SS
     - +161.3 ps
     - +107.9 ps
   * - setup, shift, SS
     - +669.5 ps
     - +614.5 ps
   * - hold, FF
     - +17.9 ps
     - +17.9 ps

The partition has no path near its limit, so it is not rebuilt.

Top attempts
------------

Each attempt is a full run of the flow from synthesis to the routed top, judged at the tree
stage, at global route and, once routed, after the routed repair by the router's own
extraction (``report_failing_paths`` and ``report_clock_min_period``). Times are in ps at SS.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - tree stage
     - global route
     - routed
   * - first layout (6a57db7)
     - release 1.1's flow settings on the grade's constraints
     - -55.4
     - -110.1, overflow 1
     - not routed
   * - attempt 1
     - first layout with ``CLOCK_MATCHER_PADS = 2`` and ``SETUP_SLACK_MARGIN = 40``
     - +42.5
     - -52.0, overflow 2
     - not routed
   * - attempt 2 (kept, 3f34ee1)
     - useful skew up to 80 ps within a 100 ps bound, high effort, ``deskew_auto`` two tree
       levels early, 20 ps setup margin, routed repair
     - -16.7
     - -68.4, no overflow
     - -31.0, -23.1 after repair
   * - attempt 3 (cb6a458)
     - attempt 2 with the matcher leg delayed by 50 ps after the tree (70.5 ps in three
       BUFx4f)
     - +27.1
     - -78.5, overflow 1
     - -55.7 after repair, routed past the overflow as an experiment
   * - attempt 3, second form
     - as attempt 3 with 45 ps asked (55.7 ps in two BUFx2) and ``deskew_auto`` on its leaf
     - +21.3
     - -57.0, no overflow
     - -39.9, -30.9 after repair
   * - attempt 4 (be46b96)
     - attempt 2 with the deskew controller's 325 lockstep registers 35 ps behind their
       leaves
     - +22.3
     - -77.9, no overflow
     - -47.7 after repair

The first layout lost 104 ps between placement (+49.2 ps on ideal clocks) and the tree. The
matcher leg, which clocks the deskew controller, reached its registers at 496 ps of late
arrival, while the ungated registers (``u_regs``) and the band's deskew writers that launch
into it came at 545 to 551 ps. ``u_regs.deskew_auto`` to the group decision registers
(``most``) read -119.8 ps with 133 ps of skew against it.

- Attempt 1 padded the matcher leg by one more trunk buffer. The tree builder rebalanced the
  gated tree behind it, and the leg came out at about 650 ps, 154 ps later rather than 50, which
  would break the 600 ps insertion target. Global route overflowed.
- Attempt 2 let the tree builder spend skew on data paths, which took the tree stage from
  -54.7 to -15.2 ps on the same placement, and moved ``deskew_auto``, the one register of the
  first layout's worst class, two levels up its tree. The routed repair gained another 8 ps.
  This layout is the grade's.
- Attempt 3 delayed the whole matcher leg once its tree stood, which met setup at the tree
  stage. After routing, the hold repair had filled the short paths from ``u_regs`` into the
  later leg with delay (586 ps of buffers on ``u_regs.deskew_group`` to
  ``g_same[7].g_pair[1].g_other.match``), and these then missed setup.
- Attempt 4 delayed only the deskew controller's lockstep state, since every path out of it
  kept 64 ps. Its read pointer to group decision paths, inside the delayed set, then read
  -44 ps of skew and 440 ps of logic.

Two experiments were stopped before a result. An inclusive region for the group decision
registers between lane 3's regfile and the 256x128 moved the worst path to lane 7's
``rec_reset`` (-38.4 ps at the tree stage) and failed global route (GRT-0116). The router's
effort alone, without useful skew, left the tree stage at -54.7 ps.

Closure
-------

Attempt 2 was signed off at 833 ps as it stood (``signoff run signoff/pte_top_1200.toml``): every
check passed but slack, where setup at SS in functional mode missed by 32.3 ps at 88 endpoints,
and the levels check, which read the partition's report of that time. Its block skew was
123 ps, because ``deskew_auto`` two levels early came 109 ps ahead of its leaf. Three runs of
the flow from synthesis, each judged by sign-off's ``slack`` check alone
(``--only slack --out build/so_NAME``), then closed the grade. Slack is in ps at SS (setup) and
FF (hold).

.. list-table::
   :header-rows: 1

   * - run
     - change, and the cause that it answers
     - router's own timing after the routed repair
     - sign-off setup / hold
   * - ``g10``
     - ``deskew_auto`` one level early instead of two, for the block skew. The tree builder's
       useful skew options removed, since it reported nothing to gain (CTS-0911).
     - -6.8
     - -17.3 (51 endpoints) / not read
   * - ``g11``
     - Every failing endpoint of ``g10`` was a group decision of the deskew controller
       (``most``, ``scanning``) captured from the band's marker flags (``g_band[6]``), and every
       path out of those registers kept 109 ps. A scripted stage on the routed database put a
       buffer ahead of their clock pins, leaf net by leaf net, until they captured 30 ps later
       (57 registers on eight leaf nets, eight buffers).
     - +5.3
     - -4.3 (3 endpoints: ``scan_done``, ``most[5][3]``, ``scan_lane[2]``) / +9.5
   * - ``g12``
     - The late set took in ``scan_done``, ``scan_lane`` and ``offset_pending``, which capture
       from the same flags (paths out of them keep 130 ps or more), with 40 ps asked: two buffers
       on each of the eight leaf nets, 54.7 to 61.3 ps later, for 69 registers.
     - +6.3
     - -4.4 (1 endpoint, ``most[5][0]``) / +9.5
   * - ``g13``
     - The router's own timing read ``most[5][0]`` 10.6 ps better than sign-off did, so the
       routed repair works to 15 ps of setup instead of 5.
     - +13.3
     - +8.4 / +9.5
   * - ``g14`` (kept)
     - The clock report of ``g13`` gave 603.6 ps of insertion in shift mode at the late
       captured registers, against 600 ps. In shift mode ``scan_clk`` reached the clock muxes
       through a BUFx3 at 62 ps of slew. The same routed stage sizes every buffer from the
       ``scan_clk`` port to the muxes to BUFx12f (one was resized). Functional timing is
       unchanged.
     - +13.3
     - +8.3 / +9.5

The remaining critical paths of ``g14`` start at ``g_band[6].u_deskew_write.marker_flags[22]``:
into ``u_deskew_ctrl.read_ptr[33]`` (+8.3 ps), ``most[6][5]`` (+9.5 ps) and ``level``. The flag
register drives about 400 ps of logic and four repeater chains across the RAM corridor to the
deskew controller, and every group decision depends on all eight lanes' flags in one cycle.

Triage of the grade's reports
-----------------------------

``make so-grade-triage`` (``scripts/timing_triage.py`` on the sign-off reports of
``pte_top_1200`` and ``pte_lane_1200`` and on the grade's flat run, with the grade's constraint
sets) read every report of ``g14``, which the release run rebuilt byte for byte (same routed
netlist and DEF). Limits are 5% of each clock's period (41.6 ps for ``core_clk``). Setup at SS
in functional mode:

.. code-block:: text

   pte_top_1200 sign-off, func, SS, setup: 5+ endpoints (limits core_clk 41.6; lane_clk0-7 123.5; hclk 200.0)
       not classified                   5+       8.3  g_band[3].u_deskew_write.marker_flags[62]$_DFFE_PP_/QN -> u_deskew_ctrl.read_ptr[33]$_DFFE_PP_/D
   pte_lane_1200 sign-off, func, SS, setup: 0 endpoints (limits core_clk 41.6; lane_clk 123.5)
   flat, func, SS, setup: 165 endpoints (limits core_clk 41.6; lane_clk0-7 123.5; hclk 200.0)
       partition boundary              11      22.4  u_lane3/u_reset.rec_reset$_DFF_P_/QN -> u_deskew_ctrl.read_ptr[28]$_DFFE_PP_/D
       band transport                   2      37.8  u_clock_ctrl.gated_rst_n$_DFFE_PP_/QN -> u_cfg_east1.wdata_out[11]$_DFF_P_/D
       matcher loop (256x128)          17      18.0  u_matcher.u_table.u_macro/rd_out[43] -> u_matcher.u_table.u_macro/addr_in[0]
       not classified                 135      16.3  g_band[3].u_deskew_write.marker_flags[30]$_DFFE_PP_/QN -> u_deskew_ctrl.read_ptr[33]$_DFFE_PP_/D

Of the flat run's 135 "not classified", 133 end in ``u_deskew_ctrl``: the read pointer and the
group decisions, from the band's marker flags. These, the boundary paths into the read pointer
and the matcher loop are the classes that bound the grade. Hold at FF has nothing in the
sign-off list below +9.5 ps (scan into ``u_regs.deskew_group``) and, in the flat run, +16.0 ps
(scan) and +16.4 ps (``u_deskew_ctrl.level`` into ``most``, where the late capture costs hold).
Shift mode has no setup endpoint within 500 ps.

What limits the grade
---------------------

The grade closes at 833 ps with +8.3 ps at sign-off and +16.3 ps flat, so no shorter period was
sought. Its margin is held by the deskew controller: every group decision over all eight lanes
is taken in one cycle from the band's marker flags, through about 400 ps of logic and four
repeater chains across the RAM corridor, and the grade meets it only by clocking those
registers 55 to 61 ps late. A later base-layer release could register each lane's head-marker
and at-marker terms in the band, one cycle ahead of the group decision. That adds one cycle to
the deskew path, which the trigger latency target (16 cycles plus the offset, against at most
15 measured) allows, and would take the late capture and the early ``deskew_auto`` out of the
clock plan.
