Sloop-PTE design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and who had
only the requirements and the plan. They worked concrete cases through it step by step, such as
area and pin counts against the floorplan, budgets across boundaries and corners, the clock and
power plans and the design's own hazards. They reported only faults that they could show with
a failing case. Findings R1 to R17 come from that review. A second set of cases, S1 to S6, came
later and was handled the same way. Findings C1 to C7 come from a review of the signed-off design
against the release bars, and C3 and C4 changed the top's RTL after the freeze (see the Sloop-PTE
specification, section RTL freeze). Findings E1 to E6 come from the review of the release 1.1
ECO, the deskew read clock gate, by a reviewer who had only the requirements, the specification
and the change (see the specification, section Deskew read clock gate). Findings G1 and G2 come
from the review of the 1.2 GHz grade's limits before they were fixed, and H1 to H13 from the
review of the grade's changes by a reviewer who had only the requirements, the specification
and those changes, and who worked the trigger outputs, hold at FF under the grade's skews, every
gate enable, scan shift and the re-derived crossing limits through them (see the
specification, section Speed grades). Findings M1 to M6 come from the review of release 1.3's
plan, spare cells and a metal-only change, and P1 to P8 from the review of its work by a
reviewer who had the requirements, the specification's new sections, the change's patch, the
spare and patch scripts and the two configurations, and who worked the clear in a trigger
cycle, reset in mid-count, scan shift with spares in place, hold at FF on rerouted nets and the
frozen table against a fix that touches a clock net through them (see the specification,
section Spare cells and metal-only changes).

The plan was fixed for each finding before the RTL. The table gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Bench runs are
named by their ``+test`` name. The status column gives the result of the runs named, on the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A word carries two symbols. A symbol-indexed Gray pointer then steps from 4 to 6, and two
       bits change. A ``core_clk`` sample between them reads 7, and the reader takes an entry
       that was never written. SKP removal adds odd steps.
     - serious
     - Each elastic buffer entry holds one word with a keep bit per symbol. The pointer moves by
       one per write.
     - Pointer-step assertion in every run. ``usb_training`` (SKP), ``workload`` (405 MHz),
       ``skew_sweep`` and ``two_links`` at random lane clock phase, with one lane at 81 MHz.
     - runs pass; the assertion runs in the project's own builds, not in sign-off's bench
   * - R2
     - Lanes of different links drift apart by up to 600 ppm plus their own spread, and a
       faster lane fills its 64 entries in about 21 us. A DisplayPort fallback from four lanes
       to two leaves two members silent, no column completes, and the others overflow in under
       100 ns.
     - serious
     - Deskew groups, with lockstep only inside a group. A silent or unlocked lane leaves its
       group and shows absent. Each lane has a valid bit into the matcher, and overflow is a
       sticky status bit and a matcher event.
     - ``two_links``, ``fallback``
     - passed (``two_links``, ``fallback``)
   * - R3
     - USB 3 TS1 and TS2 repeat every 16 symbols with four COMs. With up to 48 symbols of skew
       either way, a lane lagging by 20 aligns at 4, and every column joins symbols 16 apart.
     - serious
     - Markers recur less often than every 97 symbols (BS or SR in DisplayPort, the symbol after
       a removed SKP set in USB 3), and only the first symbol of a set counts.
     - ``skew_sweep``
     - passed (``skew_sweep``)
   * - R4
     - A CDR that relocks at a new bit boundary after a rate change leaves a held alignment wrong
       for good. A lane enabled during USB 3 U0 never sees K28.5.
     - serious
     - Alignment on the 7-bit comma shared by K28.1, K28.5 and K28.7. Lock is dropped after a
       programmed count of code errors.
     - ``lock_loss``
     - passed (``lock_loss``)
   * - R5
     - ``lane_rst_n`` alone clears only the write pointer, and the reader then takes 47 stale
       entries. Disabling a lane stops its core side at once while ``lane_clk`` writes on for
       25 to 37 ns.
     - serious
     - The buffer, the deskew pointers and the band registers of a lane are reset together in
       both domains by ``lane_rst_n``, ``core_rst_n`` or a cleared enable. A disabled lane stays
       in reset and rejoins only through marker alignment.
     - ``lane_resets``, ``core_reset``, ``random_reset``
     - passed (``lane_resets``)
   * - R6
     - ``core_rst_n`` asserted just after a request leaves ``ahb_hreadyout`` low for the whole
       reset, or for ever with the PLL stopped, and the write then lands in reset registers.
       ``hresetn`` alone in mid-access can hand the core a mix of reset and real address bits.
     - serious
     - ``core_rst_n`` reaches ``hclk`` with asynchronous assertion and ends the access with
       ERROR, unless its response completes on the first two ``hclk`` edges after the fall. The
       core acts only on a request first seen low after its reset. The holding
       registers are cleared by the core reset only, not by ``hresetn``, and no access starts until
       the last acknowledge has fallen.
     - ``core_reset``, ``ahb_reset``
     - passed (``core_reset``, ``ahb_reset``)
   * - R7
     - The kit's only flop with an asynchronous reset has no scan twin, so pointers, lock flags,
       matcher state and the timestamp would fall off the chains. A 0 shifted through a reset
       synchronizer would clear its domain.
     - serious
     - Asynchronous assertion only inside the reset synchronizers, which are off the chains and
       held inactive by ``test_mode``. Synchronous resets everywhere else.
     - Scan shift simulation through every chain. Equivalence check in functional mode.
     - passed: scan shift at both levels, partition equivalence
   * - R8
     - Lane 0's column transport and ``cfg`` stages lie under lanes 1 to 3. On one lane's gate
       they stop when only lanes 0 and 7 are enabled, and no column completes.
     - serious
     - Shared band stages hang on the matcher region's gate, which is open while any lane is
       enabled or an access is under way.
     - ``config`` with only lanes 0 and 7 enabled. Gated flop listing per gate.
     - passed (``config``), 96.5% of flops gated (run ``release_1_0``)
   * - R9
     - With the gate enable registered at the tap, a write decoded in cycle n opens lane 3's
       gate for edge n+2, but lane 3 captures the write at n+1 and the strobe is lost.
     - serious
     - ``cfg`` is a request and acknowledge bus. The lane's gate enable is raised before the
       request leaves the centre and dropped after the acknowledge.
     - ``config``, with write and read-back to disabled lanes, which must include lane 3 or 4
       as well as lanes 0 and 7.
     - passed (``config``): all eight lanes written and read back while disabled with their
       gates closed, and lanes 1 to 6 while only lanes 0 and 7 run
   * - R10
     - The elastic buffer crossings of two aligned lanes differ by a cycle or two. A symbol on
       the earlier lane waits for the later one, and the pulse comes 17 cycles after its read
       against a limit of 16.
     - serious
     - The nominal depth is 14 and the jitter is margin, as derived in the Sloop-PTE
       specification, section Latency. ``trig_time`` is the completing symbol's read cycle plus
       16, rebuilt from the record's time.
     - ``workload`` checks the latency of every trigger. ``usb_training`` and ``dp_training``
       check ``trig_time`` against the model.
     - every run: latency at most 15 cycles plus the completing record's deskew offset
       (``scripts/trigger_latency.sh``)
   * - R11
     - About 330 um of trunk takes about 170 ps on M6 and 325 ps with the platform's stock
       clock-wire RC, not the 120 ps first written. With root, gate and partition tree the far
       leg is 495 ps on M6 and 650 ps with stock settings, against 600.
     - serious
     - A placed trunk on M6, with M6's RC given to the tree builder, and the leg budget written
       as 80, 170, 45 and at most 200 ps.
     - Routed clock report per region and mode.
     - routed: 528 ps insertion (584 ps in shift), band skew 50 ps and block skew 75 ps at SS (run ``release_1_0``)
   * - R12
     - In shift mode a ``scan_clk`` from the south edge reaches lane 0's north-edge mux through
       about 450 um of band and channel, about 460 ps with the lane tree, against 350.
     - serious
     - The ``lane_clk`` pins carry the shift clock in shift mode, forwarded by the front end.
       ``lane_clk`` has no scan mux, and ``scan_clk`` enters beside ``core_clk``.
     - Routed clock report per region and mode, shift mode.
     - routed: 239 ps lane_clk insertion (run ``release_1_0``)
   * - R13
     - The 256x128 is single-port. A table read while the matcher runs would delay a column or
       return the wrong row.
     - minor
     - Table reads and writes get ERROR while the matcher runs.
     - ``config``
     - passed (``config``)
   * - R14
     - Sign-off adds the stated macro power to the macros' own Liberty power (about 3 mW per
       regfile at 1.125 GHz), so the 2.5 and 6 mW figures count on top of it.
     - minor
     - No change. The drop figure is conservative, and is kept so.
     - Sign-off static IR drop at the top.
     - partition 0.21%; top 1.11% with the SRAMs' own M5 straps (run ``release_1_0``)
   * - R15
     - Small delay cells keep less of their SS delay at FF than long trunk wire. Near regions
       padded with them run 45 to 105 ps early at FF.
     - minor
     - Near legs are padded with the trunk's own buffers and wire.
     - Flat hold timing at FF between the centre and the far lanes.
     - flat hold +17.5 ps, setup +20.2 ps (run ``release_1_0``)
   * - R16
     - Scan flops add about 3.6 points of utilization to a partition sized from the first
       synthesis.
     - minor
     - The partition is sized at 58% from the netlist after scan insertion, with taps.
     - Floorplan check in CI, utilization of the placed partition.
     - outline drawn at 57.5%; 58.0% of own cells at final sizes (run ``release_1_0``)
   * - R17
     - The 400 ps output budget of ``trig_*`` would cap the far clock legs at about 440 ps.
     - not taken
     - Port budgets count from the mean clock arrival at the port's registers, so insertion
       does not come out of them. The ``trig_*`` registers stay at the south-edge centre within
       30 ps of their mean.
     - Sign-off timing, port budget and port skew items.
     - port budgets and port skew pass at the top's sign-off in both modes, with the hclk leg
       padded level with ``core_clk`` for shift mode
   * - S1
     - ``lane_word`` hold is signed off against the mean arrival at the capture registers. The
       front end launches the word against the ``lane_clk`` pin edge, so the lane tree's
       insertion is missing from the hold check.
     - serious
     - ``lane_word`` is also timed from the ``lane_clk`` pin edge with propagated insertion, in
       ``scripts/lane_word_pin_timing.tcl``. The capture register hangs on the first level of
       the lane tree, and hold delay goes on the data.
     - ``lane_word`` pin-edge timing at SS and FF.
     - fixed: the routed partition failed by 84 ps; at the top it now passes by 88 ps (SS) and 24 ps (FF) (run ``release_1_0``)
   * - S2
     - The core reset synchronizer's output falls asynchronously into AHB-Lite logic that is in
       the middle of a transfer and stays live, and can leave it half reset.
     - serious
     - Two more flops of the receiving domain follow the reset synchronizer wherever the
       receiving logic stays live. They are counted in the minimum reset length. The core side
       keeps its read data and response through the reset, because the slave can still take
       them from the acknowledge on the first two ``hclk`` edges after the fall (release 1.4).
     - ``core_reset``, ``random_reset``; ``ahb_core_reset`` of ``make defects-test``
     - passed (``core_reset``, ``random_reset``); ``ahb_core_reset`` passes on release 1.4's RTL
       and fails on release 1.3's (reads ending OKAY with 0)
   * - S3
     - ``core_rst_n`` clears ``LANE_ENABLE``, the lane gates close at once, and the lane logic
       never sees an edge while in reset. The same happens on a cleared enable.
     - serious
     - Gates are held open while a reset is active, and for a stated number of cycles after a
       cleared enable has reached the logic. On enable the clocks run before the reset ends.
       Both domains of a lane follow these rules, given in the Sloop-PTE specification, section
       Clock gating.
     - ``lane_resets``, ``random_reset``, four-state simulation after reset.
     - passed (``lane_resets``, ``random_reset``, four-state check)
   * - S4
     - DisplayPort TPS2 repeats BS every 10 symbols. A lane enabled during TPS2 could take a
       repeated BS as its marker and align at a wrong offset.
     - serious
     - A BS or SR counts as a marker only after 96 marker-free symbols. While aligned, markers
       are compared at every later marker, and the group realigns when they differ.
     - ``dp_training``, with lanes enabled during TPS2 at 12 symbols of lag.
     - passed (``dp_training``)
   * - S5
     - TPS1 carries neither commas nor markers, so an unlocked lane could never show the first
       training state to the matcher.
     - serious
     - ``rec_train`` detects the D10.2 bit pattern at either phase without lock and reaches the
       matcher as event 25 without deskew.
     - ``dp_training``
     - passed (``dp_training``)
   * - S6
     - A full deskew memory that is flushed alone leaves the surviving lanes of its group
       misaligned.
     - serious
     - The group stops, every member is flushed, and alignment starts again among the lanes
       still present.
     - ``fallback``
     - passed (``fallback``)
   * - C1
     - The partition synthesized at half its planned cells, and at the first cut's 80 um width
       only its height shrank. The die came out 744 x 97.7 um, 7.6:1, against the strip of about
       6:1 that the requirements ask for.
     - serious
     - The partition is 68 um wide, sized from the scan netlist with taps so that its routed own
       cells fill 58% (68 x 63.45 um). The band is 38 um high, the tap pitch 78 um, and the die
       648 x 109.62 um (5.91:1). The planned leg latencies were rewritten before the tree was
       built.
     - Sign-off goals ``die_area_um2`` and ``die_aspect_ratio`` at both levels, the clock report
       per region, and the clock plan's routed legs beside the plan
     - passed (run ``release_1_0``)
   * - C2
     - A release counts no extra bench. The partition's mutants were caught by the top's bench,
       which tested ``u_lane0`` in place, and by the partition testbench as an extra bench. By the
       top's bench alone 24 of 30 were caught (80%, against 85%), so a release run of the
       partition fails.
     - serious
     - The partition testbench (``tb/lane/pte_lane_tb.sv``) is the partition's own bench, with a
       ``workload`` run at 405 MHz (8.1 Gb/s) whose activity gives the partition's power. Its
       survivors got better tests: ``rec_train`` and ``rec_locked`` compared with the model,
       ``LANE_STATUS`` read in full after every reset, every K code in both symbols of a word and at
       both disparities, and pattern slots 8 to 11 enabled. The top's bench is unchanged.
     - Sign-off mutants and coverage of the partition, which has no extra bench, so a release counts
       them the same way. ``make ci`` runs both.
     - 29 of 30 and 20 of 20 caught, lines 98.4%, branches 98.3% (run ``release_1_0``). The one
       survivor changes ``rec_data`` only while ``rec_valid`` is low.
   * - C3
     - The latency probe subtracted a record's whole stay in the deskew memory. That stay counted
       3 cycles for which the group held its first column after each alignment, because the
       marker flag was written a cycle after its record and the group then passed through hold.
       Measured from the time fields, which give the deskew offset, a trigger in that column came
       18 cycles after its EB read plus the offset, against 16, once each in ``usb_training``,
       ``dp_training`` and ``fallback``.
     - serious
     - Each marker flag is written with its record, and a member whose marker has just reached
       its head counts as holding, so the first column is read as early as any later one. The
       probe judges every trigger against 16 cycles plus the time-field offset.
     - ``scripts/trigger_latency.sh`` on all twelve runs, with ``usb_training``,
       ``dp_training`` and ``fallback`` for the first column after an alignment
     - passed: at most 15 cycles plus the offset in every run, on RTL and on the routed netlists (run ``release_1_0``)
   * - C4
     - At 64 records whose head is read, the read pointer has already moved on the edge that
       decided the read, and the write side, seeing 63, writes the head's address on the edge
       that reads it. The macro's views state no read-during-write behaviour, and the bench's
       model returned the old word. With a model that gives unknown data and an error, both
       ``random_reset`` (lane 5, address 56) and a ``fallback`` step with a slower partner
       (lane 0, address 20) failed.
     - serious
     - A memory is full at 63 records on both the write and the read side, so the entry of a read
       in flight is never written. 63 records still hold the 54 that deskew needs. The model
       reports every read and write of one address on one edge.
     - The register file model's check in every run. ``fallback`` runs lane 0 against a slower
       partner through repeated overflows, with markers and with programmed offsets.
       ``random_reset``.
     - passed (``fallback``, ``random_reset``, run ``release_1_0``)
   * - C5
     - The requirements name Python for timing triage, and the project had none, so near-critical
       endpoints were read from the path reports by hand.
     - minor
     - ``scripts/timing_triage.py`` sorts every endpoint within 5% of its period in the sign-off
       and flat path reports by class, per mode and corner, and fails on an unparsed line or a
       missing report. The flat timing writes the near-critical reports that it needs.
     - ``tests/triage`` in CI, with bad reports that must fail. ``make signoff`` runs the triage.
     - passed (run ``release_1_0``)
   * - C6
     - The release run's clone stood outside the project's folder, so sign-off found no locked
       files to compare and reported its lock check as not applicable.
     - minor
     - The release clone stands beside the working checkout, where the locked files lie at the
       same relative place, and the lock is compared in the same run.
     - Sign-off lock check in the release run
     - passed (run ``release_1_0``)
   * - C7
     - The review table gave 564 ps insertion and 85 ps block skew from closure runs, and the README
       551 ps and 72 ps from the release run.
     - minor
     - Every figure in the README, the specification's figures and this table comes from the
       final run, which is named beside it.
     - Run record ``release_1_0``
     - passed
   * - E1
     - The gates were sized for the arrival nearest release 1.0's alone, which chose ICGx3. The
       read clock pins of lanes 1 to 7 then had 62 to 66 ps of slew at TT, over sign-off's 60 ps
       bar for clock pins, against 48 to 50 ps in release 1.0.
     - serious
     - The size is chosen among those that leave the pin no more slew than release 1.0 did, and
       only then by arrival. Lanes 1 to 7 take ICGx5 and lane 0 ICGx8DC.
     - Sign-off clocks check of ``pte_top_eco``. The ECO's log lists each pin's slew against
       release 1.0's.
     - passed (run ``release_1_1``)
   * - E2
     - The enables' hold was judged on the placement estimate, which read lane 4's enable at
       20.7 ps at FF while the routed database gave 12.3 ps. The specification claimed the
       flow's 20 ps margin.
     - minor
     - The enables get buffers up to 30 ps on the estimate, 10 ps above the flow's margin, and
       the specification gives the routed figures.
     - Sign-off slack of ``pte_top_eco`` at SS and FF, and the clock report's gate enable
       figures
     - passed (run ``release_1_1``)
   * - E3
     - The specification said that an earlier read clock pin costs hold at the memory's address
       and enable pins. It costs setup there, and a later pin costs that hold.
     - minor
     - Sentence corrected.
     - Specification, section Deskew read clock gate
     - fixed
   * - E4
     - The specification gave more than 700 ps of setup on the enables at SS. The database gave
       601 to 702 ps.
     - minor
     - Figure corrected to the routed 579 ps or more.
     - Clock report's gate enable figures
     - passed (run ``release_1_1``)
   * - E5
     - Lane 0's read clock came 27 ps later than in release 1.0 with the largest size offered
       (ICGx5), which took 27 ps from its read data setup.
     - minor
     - ICGx6p67DC and ICGx8DC are offered too. Lane 0 takes ICGx8DC, about 7 ps later than in
       release 1.0 on the estimate, and the specification states it.
     - Sign-off slack of ``pte_top_eco``, the ECO's log
     - passed (run ``release_1_1``)
   * - E6
     - The ECO layout's key left out ``flow/eco.mk`` and the settings made there, so a new gate
       list would have left the old database in place.
     - minor
     - ``flow/eco.mk`` is part of the key.
     - ``make -f flow/eco.mk eco`` after a change of a setting
     - fixed
   * - G1
     - The grade must drop into release 1.1's place on the chip, but the released limits bound
       only die area and aspect and partition area. A partition four rows taller and a top
       1.08 um taller would both have passed.
     - serious
     - The grade's limits bound die width and height to 648 x 109.62 um and 68 x 63.45 um. The
       top's grade configuration holds ports, pins, pin order and outline in a ``[frozen]``
       table against release 1.1's top. The partition is not rebuilt: its grade configuration
       signs off release 1.0's partition files themselves, so a ``[frozen]`` table there would
       compare the layout with itself, and its die width and height goals hold it.
     - Sign-off goals and frozen check of ``pte_top_1200``, goals of ``pte_lane_1200``
     - passed (run ``release_1_2``)
   * - G2
     - The crossings' and reset pins' maximum delays, the partition's scan ports in functional
       mode and its ``core_``, ``cfg_`` and ``rec_`` budgets were derived from 888 ps in the
       constraints.
     - minor
     - The constraints take the period as ``core_clk_period`` and derive each of these from it,
       with the reason beside each (specification, section Speed grades, Constraints). At
       888 ps each derived value equals release 1.1's.
     - Sign-off sdc, constrained and exceptions checks of ``pte_lane_1200`` and
       ``pte_top_1200``. The flat timing fails when the two levels' constraint sets give
       different periods.
     - passed (run ``release_1_2``)
   * - H1
     - Every layout up to attempt 4 missed setup at SS in functional mode, -32.3 ps at sign-off
       for attempt 2, on the deskew controller's one-cycle group decisions over all eight
       lanes.
     - serious
     - ``deskew_auto`` one tree level early, the group decisions' clock 55 to 61 ps later by
       a scripted routed stage, and the routed repair to 15 ps of setup (run record Release
       1.2, section Closure).
     - Sign-off slack of ``pte_top_1200``, flat timing of the grade
     - passed (run ``release_1_2``)
   * - H2
     - ``deskew_auto`` two tree levels early came 109 ps ahead and spread the block's registers
       over 123 ps, against the grade's 100 ps block skew target.
     - serious
     - One level early.
     - Sign-off clocks check and the clock report's block skew of ``pte_top_1200``
     - passed (run ``release_1_2``)
   * - H3
     - The specification said that the flow repairs hold in both modes with the grade's skews.
       The flow repairs hold in functional mode only.
     - minor
     - Sentence corrected: the flow repairs hold in functional mode, and sign-off times hold at
       FF in both.
     - Specification, section Speed grades. Sign-off hold slack of ``pte_top_1200`` in both
       modes at FF.
     - passed (run ``release_1_2``)
   * - H4
     - The integration notes and the interface gave no grade values: the crossings' bound, the
       trigger outputs' delay and the clock arrival it counts from, and the chain lengths.
     - minor
     - Both documents give them for each grade, from the release run.
     - Sloop-PTE integration notes, sections Speed grades, Port budgets and Scan
     - fixed
   * - H5
     - The requirements give the trigger outputs 400 ps of output delay (45%), written at
       1.125 GHz. The grade's limit is 375 ps, 45% of 833 ps, which leaves the chip 25 ps less.
     - minor
     - The locked limit stays. The trigger outputs' slack at 375 ps is over 25 ps, so they meet
       400 ps as well, and the integration notes say so.
     - Sign-off slack of ``pte_top_1200`` on the ``trig_*`` ports
     - passed: +194.7 ps at 375 ps, so +169.7 ps at 400 ps (run ``release_1_2``)
   * - H6
     - The partition's port budgets at 833 ps were scaled from release 1.1's contract with the
       top, with no reason given for keeping the same shares.
     - minor
     - The specification gives each rule (39.4% and 50.7% of the cycle and 100 ps of skew), and
       the top's sign-off at 833 ps times every boundary path flat through the partition's
       views.
     - Sign-off of ``pte_lane_1200`` (port budgets) and slack of ``pte_top_1200``
     - passed (run ``release_1_2``)
   * - H7
     - The sign-off reports hash the grade's constraint files, which only set the period and
       read the level's file, so a change to the level's file does not show in their inputs.
     - minor
     - No change to sign-off. The flow's keys hash both files, and the hand-off manifest takes
       every constraint file from a clean tree at the release commit. Listed as a weakness.
     - ``scripts/manifest.py`` in ``make views``
     - open, weakness
   * - H8
     - The grade's design files named the 1.125 GHz constraints for the flow.
     - minor
     - They name the grade's.
     - Sign-off design check of both grade configurations
     - fixed
   * - H9
     - The partition's flow read a grade hook that no grade used, so a grade setting could have
       changed the released partition's layout.
     - minor
     - Hook removed. The partition is not rebuilt for the grade.
     - Sign-off of ``pte_lane`` in ``make signoff``, against release 1.0's recorded figures
     - passed (run ``release_1_2``)
   * - H10
     - The tree builder's useful skew options were given for the grade but spent nothing
       (CTS-0911), while the specification claimed up to 80 ps.
     - minor
     - Options removed, and the specification gives the useful skew that the grade does use.
     - Specification, section Speed grades
     - fixed
   * - H11
     - Shift-mode hold is not repaired by the flow, which the specification did not say.
     - minor
     - Specification corrected. Shift-mode hold is timed at FF by sign-off.
     - Sign-off hold slack of ``pte_top_1200``, shift, FF
     - passed (run ``release_1_2``)
   * - H12
     - The specification's gate and clock figures were release 1.1's, not the grade's.
     - minor
     - The grade's figures come from the grade's own clock report in the release run, in the
       clock plan's grade tables.
     - ``make signoff``, step ``so-grade-clocks``
     - passed (run ``release_1_2``)
   * - H13
     - The specification's scan section asks for lockup latches where a chain crosses from one
       clock root or regional gate to another. No level has any, in release 1.0, 1.1 or the
       grade.
     - minor
     - Specification corrected to the design: no lockup latches; chains cross regional gates
       within their domain, all gates are open in shift, and shift hold is timed at FF.
     - Sign-off hold in shift mode at FF and the scan shift through every chain, at both
       grades
     - passed (run ``release_1_2``)
   * - M1
     - Every patch in ``eco/`` is applied by the step that copies release 1.1's RTL, which copies
       no reference model. The change's patch would fail there with its model hunks, or give
       release 1.1's ECO, the 1.2 GHz grade and the base layers the new count, failing their
       equivalence and leaving the metal ECO nothing to change.
     - serious
     - The change is one patch in ``eco/metal/``, applied by ``make metal-src`` to its own copy
       (release 1.1's copy plus the model, ``build/metal/src``).
     - ``make ci-eco`` and ``make ci-grade`` in CI; equivalence of ``pte_top_spare`` to release
       1.1's RTL and of ``pte_top_metal`` to the changed RTL
     - passed (runs ``spare_1_3``, ``metal_1_3``)
   * - M2
     - Release 1.3 and the 1.2 GHz grade would count differently behind one ``ID``, and the
       interface would still say that the count wraps.
     - serious
     - ``ID`` reads 0x5054_4502 in release 1.3. The interface gives both behaviours by release.
     - The change's own test reads ``ID``; the locked bench fails on the changed RTL on ``ID``
     - passed (``make ci-metal``)
   * - M3
     - With the trigger winning, a clearing write in a trigger cycle was lost, so under a
       self-looping row nearly every clear was lost once the count had stopped.
     - serious
     - In the cycle of a clearing write the count becomes 1 with a trigger and 0 without, and
       ``triggered`` is 1 with a trigger.
     - ``make metal-test``: clear in a trigger cycle at counts 0, 200 and 255, on the changed
       RTL, on the routed ECO netlist, and failing on release 1.1 and on the clear-lost fault
     - passed (``make ci-metal``, run ``metal_1_3``)
   * - M4
     - The locked limits hold no insertion, skew, gated share, SLVT, enable or latency target,
       and an ECO route moves neighbours and clock trunks.
     - minor
     - Both configurations set release 1.1's ECO goals, and ``make signoff`` runs every own
       script on both routed tops.
     - Sign-off goals and the own steps of ``make signoff`` for both configurations
     - passed (runs ``spare_1_3``, ``metal_1_3``)
   * - M5
     - The library has no mux cell, so a group with a 2:1 mux could not be built.
     - minor
     - Each group holds an AO22, which with the group's inverter is the mux.
     - ``scripts/check_spares.py`` on the routed base layers
     - passed (run ``spare_1_3``)
   * - M6
     - An unchained scan flop, or a plain flop, fails the chain and floorplan checks.
     - minor
     - Spare flops are SDFHx1 under the ``spare_`` prefix, which those checks leave out with the
       reason beside the rule (see P3).
     - Scan shift and floorplan checks on ``pte_top_spare``; each seen to fail on an
       unprefixed unchained flop
     - passed (run ``spare_1_3``)
   * - P1
     - The patch search compared register next states and outputs only. A change of a clock
       gate's enable or of a memory's input, or a rare decode of an input word, passed unseen
       and the search wrote a patch that missed it. Only sign-off's equivalence would catch it.
     - minor
     - The search compares every clock gate enable and macro and partition input pin and fails
       where they differ, and weights input words like register words. It then proves its
       patch against the changed netlist, and a failed proof's counterexample joins the
       vectors for another round. A change that no vector reaches at all is still not found,
       and sign-off's equivalence stands behind that.
     - ``tests/metal`` (clock gate enable, macro input, renamed macro, input word decode, a
       rule met by no vector mended by the proof)
     - passed (``make ci-metal-scripts``)
   * - P2
     - The specification's setup margin argument did not hold: an AO22x1 at the slow corner takes
       about 110 ps at 14 fF, more than the 40 ps kept on the routed base layers.
     - minor
     - The specification gives the slack that a fix needs from the library's figures and the
       slack that the base layers kept, endpoint by endpoint.
     - Sign-off setup slack of both configurations
     - fixed
   * - P3
     - A spare flop put to use (clock and data connected) still passed the chain list and the
       floorplan check, which left spares out by name.
     - minor
     - A spare flop is left out only while CLK, D, SE and SI sit on its group's tie net.
     - ``tests/spares`` (five ways of use); scan shift on a netlist with a clocked spare flop
     - passed (``make ci-spares``)
   * - P4
     - The metal ECO's frozen table did not hold the clock tree, so a fix that moved a clock sink
       would pass it.
     - minor
     - ``clock_tree`` is in the table.
     - Sign-off frozen check of ``pte_top_metal``
     - passed (run ``metal_1_3``)
   * - P5
     - The specification's group count did not add up (808 cells are 73 groups of 11, not 72).
     - minor
     - Corrected: 72 groups from the placement and 2 added for reach.
     - Specification, section Spare cells and metal-only changes
     - fixed
   * - P6
     - The interface said ``triggered`` stays 1 for a clear in a trigger cycle; at count 0 it
       goes from 0 to 1.
     - minor
     - Worded as the value after the write.
     - The change's own test at count 0
     - passed (``make ci-metal``)
   * - P7
     - The reference model has no clear step, and no generated case reaches 255 triggers, so the
       new rules rest on the change's own test alone.
     - minor
     - None in release 1.3: the model's count stops at 255, and the clear and saturation are
       checked by the change's own test on RTL and on the routed netlist.
     - ``make metal-test``
     - open
   * - P8
     - A routed net gained three spare buffers where the specification allows two, and the patch
       tapped the net that drives the ``trig_out`` port.
     - minor
     - A second buffer level keeps every routed net to two patch loads, and the search taps no
       port, clock or buffered output net where an equal net exists.
     - ``tests/metal`` (ten loads on one net, taps of inner nets)
     - passed (``make ci-metal-scripts``)
