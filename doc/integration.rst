Sloop-PTE integration notes
===========================

Sloop-PTE is the USB 3 and DisplayPort protocol trigger engine of the eight-channel
oscilloscope ASIC. It sits between the analog front-end interface on its north edge and the
trigger and timebase block on its south edge. It takes each channel's recovered 20-bit word
with its forwarded clock, and it gives a trigger pulse, the state that triggered and a
timestamp. Software reaches it through a 32-bit AHB-Lite slave.

The block is a strip of 648 x 109.62 um in ASAP7. It holds eight hardened lane partitions
``pte_lane`` of 68 x 63.45 um under the top ``pte_top``. It comes in two speed grades with the
same outline, pins and pin order, ``core_clk`` at 1.125 GHz and at 1.2 GHz (see Speed grades). Its ports and registers are given in
the Sloop-PTE interface note, and its design in the Sloop-PTE specification.

Figures in these notes come from run ``release_1_2``, ``make signoff`` on a clean clone of
commit 64284b5 (run record Release 1.2: make signoff with both speed grades), in which every
level of both grades gave SIGNOFF PASS, and from ``make views`` after it. Each table names its
report.

Hand-off views
--------------

``make views`` collects the views from the build that ``make signoff`` made and writes them
with a manifest to ``build/handoff``. None of them is kept in the repository. The top's views
come from release 1.4's 1.125 GHz top (``build/pte_top_1_4``) and its own sign-off run, and the
partition's from release 1.4's partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``pte_top.gds``
     - the whole block, with the eight partitions merged from ``pte_lane.gds``
   * - ``pte_lane.gds``
     - the partition alone
   * - ``pte_lane.lef``
     - the partition's abstract as the top uses it, with pins and blockages on M1 to M6 and its
       M6 supply pins
   * - ``pte_lane_slow.lib``, ``pte_lane_typical.lib``, ``pte_lane_fast.lib``
     - the partition's timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), with the clock insertion of its port registers
   * - ``pte_top.v``, ``pte_lane.v``
     - routed netlists with scan. The top instantiates ``pte_lane`` eight times.
   * - ``pte_top.spef``, ``pte_lane.spef``
     - parasitics of each level as sign-off extracted them, for all three corners
   * - ``pte_top.func.sdc``, ``pte_top.shift.sdc``, ``pte_lane.func.sdc``, ``pte_lane.shift.sdc``
     - the constraints of each level in functional and shift mode
   * - ``manifest.txt``
     - checksum of every file, the commit, and the sign-off report behind each level

``make views`` fails when an input is missing or stale. Every layout file must be the one that
the sign-off report of its level lists, every source file named in that report or in the
flow's stage keys must equal the commit, and no stage key may be newer than the views. The
netlist must equal the one that sign-off wrote from the judged layout, apart from the order of
its statements and pins. The manifest gives each level's verdict, and a level without SIGNOFF
PASS is marked there.

Before copying, ``scripts/check_gds_merge.py`` checks the merge. The ``pte_lane`` cell in
``pte_top.gds`` must be placed as often as the netlist instantiates it, must have the size of
the LEF, and must equal ``pte_lane.gds`` on every layer after flattening, labels included.
In run ``release_1_2`` it passed on both packages.

.. list-table:: GDS merge check of each package
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - ``pte_lane`` instances in ``pte_top.gds``
     - 8
     - 8
   * - layers on which the merged cell equals ``pte_lane.gds``
     - 40
     - 40
   * - standard cells that hold each shape twice
     - 91
     - 91

- The ASAP7 kit has one set of extraction rules, so sign-off's SS, TT and FF parasitics are
  one and the same file at each level. The hand-off holds one SPEF per level, and the manifest says
  so. In run ``release_1_2`` the flow's own extraction, which the project's scripts read, gave
  12.0% more wire capacitance than sign-off's in the partition, 6.6% more at the 1.125 GHz
  grade's top and 7.3% more at the 1.2 GHz grade's top.
- The kit's SRAM macros (``fakeregfile_64x64``, ``fakeram_256x128``) have no layout. Their
  cells in ``pte_top.gds`` are empty, and the chip's merge must supply them.
- The views hold no abstract or timing model of ``pte_top`` itself. The chip times the block
  flat from its netlist and SPEF, with the partition's Liberty.
- Every standard cell that both levels use holds each of its shapes twice in ``pte_top.gds``
  (see the table above), because the merge reads the cell library once for the top and once
  within the partition. The merged geometry is the same, and sign-off's DRC and LVS pass on
  this file.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - clock
     - pin
     - what the chip must provide
   * - ``core_clk``
     - middle of the south edge
     - the acquisition PLL's clock at the grade's frequency
   * - ``lane_clk0`` .. ``lane_clk7``
     - north edge, above each lane
     - the CDR's forwarded clock, with its word, 81 to 405 MHz. In shift mode, the tester's
       shift clock.
   * - ``hclk``
     - south edge, west of centre
     - the fabric's 250 MHz clock
   * - ``scan_clk``
     - south edge, beside ``core_clk``
     - the tester's 100 MHz shift clock, in shift mode only

The clock insertion inside the block, from the pin to the latest register clock pin, is
measured by ``scripts/clock_report.tcl`` on each grade's routed top.

.. list-table:: Clock insertion and skew, clock reports of run ``release_1_2``
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - clock
     - grade
     - insertion SS
     - insertion FF
     - skew SS
     - skew FF
   * - ``core_clk``, functional
     - 1.125 GHz
     - 528.2 ps
     - 300.5 ps
     - 75.2 ps
     - 63.5 ps
   * - ``core_clk``, functional
     - 1.2 GHz
     - 549.0 ps
     - 298.3 ps
     - 70.4 ps
     - 54.1 ps
   * - ``scan_clk`` on the ``core_clk`` trunk, shift
     - 1.125 GHz
     - 583.8 ps
     - 326.3 ps
     - 75.2 ps
     - 63.5 ps
   * - ``scan_clk`` on the ``core_clk`` trunk, shift
     - 1.2 GHz
     - 576.8 ps
     - 316.1 ps
     - 70.4 ps
     - 54.1 ps
   * - ``lane_clkN``, worst lane
     - 1.125 GHz
     - 240.7 ps
     - 134.5 ps
     - 16.7 ps
     - 20.2 ps
   * - ``lane_clkN``, worst lane
     - 1.2 GHz
     - 240.5 ps
     - 134.4 ps
     - 16.7 ps
     - 20.2 ps

In the 1.2 GHz grade the latest ``core_clk`` register at SS is one of the useful skew
registers in both modes (see Speed grades), and the skew is that of the balanced registers.

- The functional clocks are asynchronous to each other, and the block synchronizes every
  crossing itself.
- In shift mode ``test_mode`` selects ``scan_clk`` at the ``core_clk`` and ``hclk`` roots.
  ``scan_clk`` enters beside ``core_clk`` so that both use the same trunk.
- ``lane_clk`` has no scan mux. In shift mode the front end must forward the tester's shift
  clock on every ``lane_clk`` pin, since each lane's ``lane_clk`` chain is shifted by it. No
  chain crosses between a ``lane_clk`` and ``scan_clk``, so no phase relation between them is
  needed.
- ``scan_en`` and ``test_mode`` are constant within each mode and tied low in functional use.
  ``test_mode`` changes only while ``core_clk``, ``hclk`` and ``scan_clk`` are stopped at the
  pins, to avoid a short pulse at the clock roots. After shift mode the block must be reset
  before functional use, since shifting leaves every register in an arbitrary state.

Constraints at chip level
-------------------------

The block's constraints define its clocks on its own pins, at the periods of the Sloop-PTE
specification, section Clocks and modes. The functional mode holds ``test_mode`` and
``scan_en`` at 0, and the shift mode holds both at 1.

- In functional mode each clock crossing is bounded by ``set_max_delay -ignore_clock_latency``
  of one core cycle (see Speed grades) with hold cut, and each reset pin by one cycle of the
  clock that it reaches. The reason for each stands beside it in the constraints. The chip's
  constraints must keep these bounds. Declaring the block's clocks as asynchronous clock groups
  would cut the crossings instead of bounding them.
- Port delays are written with ``at_mean_arrival``, a Tcl procedure that the constraints source
  from the sign-off installation (``/opt/signoff/sdc.tcl``). Before the clock tree it stands for
  ``-clock CLK``. Once the tree is built it adds a reference pin, so that the delay counts from
  the mean clock arrival at the port's registers at each corner. Where the procedure is not
  installed, write ``-clock CLK`` and add the grade's arrival of the table in Port budgets for
  the corner.

Resets
------

The resets are ``core_rst_n``, ``hresetn`` and ``lane_rst_n0`` to ``lane_rst_n7``, all active
low. What each clears and its minimum length are in the Sloop-PTE interface, section Resets.

- Each reset may be asserted at any time, in any order and alone, without reference to any
  clock. The block synchronizes assertion and release in every domain itself, so the chip
  needs no timing on these pins.
- A minimum length counts edges of the clocks that the reset clears, so those clocks must run
  while it is held. A reset asserted while its clocks are stopped is held for its full length
  after they start. The length of ``core_rst_n`` counts in cycles of the slowest running lane
  clock, and counting it at the lowest lane rate is always enough.
- At power-up all resets are asserted together and released in any order once the clocks have
  run for the minimum lengths. After ``core_rst_n`` every lane is disabled and stays in reset
  until software sets its enable.
- The Sloop-PTE interface, section Resets, gives how an AHB-Lite access in flight ends when
  ``core_rst_n`` asserts. An access while the core is in reset gets ERROR, and the first access
  after ``core_rst_n`` rises can still get ERROR. While ``hresetn`` is low ``ahb_hreadyout`` is 1
  and transfers are ignored.
- ``lane_rst_n`` belongs to one channel and may follow that channel's reset in the front end.
  A rate change does not need it, because a lane with a nonzero error limit drops lock on code
  errors and realigns.
- While ``test_mode`` is high every reset synchronizer is held inactive, and resets have no
  effect in shift mode.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 14 38

   * - ports
     - edge
     - mode
     - clock
     - budget
   * - ``lane_word0`` .. ``lane_word7``
     - north
     - functional
     - ``lane_clkN``
     - input 1.10 ns max, 0 min (45% of 2.469 ns)
   * - ``trig_out``, ``trig_state``, ``trig_time``
     - south centre
     - functional
     - ``core_clk``
     - output 45% of the ``core_clk`` period max (see Speed grades), 0 min
   * - ``ahb_*`` inputs
     - south, west of centre
     - functional
     - ``hclk``
     - input 2.0 ns max, 0 min
   * - ``ahb_*`` outputs
     - south, west of centre
     - functional
     - ``hclk``
     - output 1.8 ns max, 0 min
   * - ``scan_in``, ``scan_out``
     - south, east of centre
     - shift
     - ``scan_clk``, or ``lane_clkN`` for bit 3N
     - input and output 5.0 ns max, 0 min
   * - every other data pin
     - both
     - shift
     - ``scan_clk`` or ``lane_clkN``
     - input and output 5.0 ns max, 0 min
   * - resets
     - north and south
     - both
     - none
     - asynchronous, minimum length only

The first five rows are the specification's limits, and the shift-mode budget of the other
pins comes from the top's sign-off configuration. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driving it and 4 fF of load. A weaker driver or a larger load at chip
level must be timed again. In functional mode the chains carry nothing, and ``scan_in`` is
tied low with ``scan_en``.

Port budgets count from the mean clock arrival at the port's registers, not from the clock pin.
The clock insertion inside the block therefore does not come out of them. At chip level the
mean arrival is added to the clock's arrival at the block's pin. For ``lane_word`` the
partition's Liberty carries it per corner. For the top's own ports, sign-off takes as reference
the register whose arrival is nearest the mean of the clock's registers at each corner. The
table gives that register's arrival and the largest distance of a port register from the mean.

.. list-table:: Reference clock arrival of the top's port budgets, sign-off of run ``release_1_2``
   :header-rows: 1
   :widths: 14 12 12 14 14 14 20

   * - clock
     - mode
     - grade
     - SS
     - TT
     - FF
     - farthest port register from the mean
   * - ``core_clk``
     - functional
     - 1.125 GHz
     - 465.5 ps
     - 330.9 ps
     - 255.3 ps
     - 24.6 ps (FF)
   * - ``core_clk``
     - functional
     - 1.2 GHz
     - 472.6 ps
     - 336.8 ps
     - 260.3 ps
     - 17.5 ps (FF)
   * - ``hclk``
     - functional
     - 1.125 GHz
     - 440.3 ps
     - 328.4 ps
     - 262.9 ps
     - 2.8 ps (SS)
   * - ``hclk``
     - functional
     - 1.2 GHz
     - 442.4 ps
     - 330.4 ps
     - 264.9 ps
     - 1.1 ps (FF)
   * - ``scan_clk``
     - shift
     - 1.125 GHz
     - 514.9 ps
     - 363.6 ps
     - 278.4 ps
     - 38.8 ps (SS)
   * - ``scan_clk``
     - shift
     - 1.2 GHz
     - 497.3 ps
     - 356.4 ps
     - 276.6 ps
     - 47.6 ps (SS)

The partition's own budgets follow from the top's and stand in its constraints. They matter
only where the top is built again.

``lane_word`` from the pin edge
-------------------------------

``lane_word`` is a forwarded-clock input, and the front end launches it from the ``lane_clk``
edge at the pins. Besides the mean-arrival budget, ``scripts/lane_word_pin_timing.tcl`` times
the word from the ``lane_clk`` pin edge through the propagated tree, with the window of 0 to
1.10 ns after that edge. The front end may therefore time each word against its ``lane_clk``
pin. The hold buffers that this needs sit on the word inputs inside the partition (run record
lane_word hold from the pin edge). The top's own hold repair adds a buffer on some of the words
between the pin and the partition.

.. list-table:: Worst slack from the ``lane_clk`` pin edge, run ``release_1_2``
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``pte_lane`` alone
     - +1117.3 ps
     - +78.6 ps
     - +1249.2 ps
     - +24.8 ps
   * - ``pte_top``, all eight lanes, 1.125 GHz grade
     - +1033.7 ps
     - +88.1 ps
     - +1211.4 ps
     - +24.0 ps
   * - ``pte_top``, all eight lanes, 1.2 GHz grade
     - +1042.1 ps
     - +84.3 ps
     - +1220.4 ps
     - +20.9 ps

At the top's pins the word's window thus has its least margin at its start, in hold at FF.

Scan
----

The block has full scan with mux-D flops. Each partition has three chains and the top three
more, 27 in all on ``scan_in[26:0]`` and ``scan_out[26:0]``. Bit 3N to 3N+2 are lane N's
chains. In run ``release_1_2`` the scan shift simulation (``tools/scanshift.mk``) shifted every
chain of each grade's routed netlist without a mismatch, with these lengths:

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 16 16 18

   * - bit
     - chain
     - shift clock
     - flops, 1.125 GHz grade
     - flops, 1.2 GHz grade
     - ``scan_out``
   * - 3N
     - lane N, ``lane_clk`` domain
     - ``lane_clkN``
     - 1,812
     - 1,812
     - as shifted in
   * - 3N+1
     - lane N, ``core_clk`` domain
     - ``scan_clk``
     - 1,272
     - 1,272
     - as shifted in
   * - 3N+2
     - lane N, ``core_clk`` domain
     - ``scan_clk``
     - 1,271
     - 1,271
     - inverted
   * - 24
     - top, ``core_clk`` domain
     - ``scan_clk``
     - 2,251
     - 2,251
     - inverted
   * - 25
     - top, ``core_clk`` domain
     - ``scan_clk``
     - 2,250
     - 2,250
     - as shifted in
   * - 26
     - top, ``hclk`` domain
     - ``scan_clk``
     - 163
     - 163
     - inverted

- While shifting, ``test_mode`` and ``scan_en`` are high, and every clock gate is open.
- The reset synchronizers are off the chains. The Sloop-PTE specification, section Scan,
  gives the rules for chain ends. There are no lockup latches; shift hold is timed at FF.
- The constraints time shifting only. There is no capture mode of its own, and a capture at the
  tester's rate with ``scan_en`` low has not been timed.

Timebase
--------

- The timestamp counts ``core_clk`` cycles from ``core_rst_n`` or from a write of
  ``TIME_CTRL.clear``. The timebase's own count must start from the same point, or software
  relates the two by reading ``TIME_LOW`` and ``TIME_HIGH``.
- ``trig_time`` is the cycle in which the completing symbol was read from its elastic buffer,
  plus 16. The timebase subtracts 16 as a constant to get that cycle. It must take the time from
  ``trig_time`` and not from the arrival of ``trig_out``, whose delay grows with the deskew
  offset.
- ``trig_state`` and ``trig_time`` change with ``trig_out`` and hold until the next trigger,
  so the timebase may sample them in the pulse's cycle or later.
- The time from the lane pins to the elastic buffer read is not in ``trig_time``. A symbol is
  read from the elastic buffer six ``lane_clk`` cycles and then more than 4 and at most 6 core
  cycles after the ``lane_clk`` edge that captured its word at the pins, and one core cycle
  later if it is the word's second symbol and its first symbol was delivered (not a removed
  SKP).

Power and IR
------------

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M7 straps, which cross
the whole die 0.544 um wide, every 10.24 um for each net. Sign-off counted 65 ``VDD`` and 66
``VSS`` pin shapes on the top of either grade. A partition's supply pins are its M6 straps,
which the top joins from M7.

The block's static IR drop is shared between its levels. A partition may drop 1.0% and the top
2.0%, 3% per rail in total, measured from the block's supply pins with every pin shape taken
as an ideal supply. The chip's grid must therefore reach every M7 strap, and its own drop up to
those pins comes on top.

.. list-table:: Static IR drop, sign-off of run ``release_1_2`` (TT, workload activity, estimates)
   :header-rows: 1
   :widths: 28 10 31 31

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - ``pte_lane``, sign-off at 888 ps (1.125 GHz grade)
     - 1.0%
     - 0.191% (1.33 mV)
     - 0.207% (1.45 mV)
   * - ``pte_lane``, sign-off at 833 ps (1.2 GHz grade)
     - 1.0%
     - 0.203% (1.42 mV)
     - 0.220% (1.54 mV)
   * - ``pte_top``, 1.125 GHz grade
     - 2.0%
     - 0.998% (6.99 mV), at lane 2's regfile
     - 0.968% (6.78 mV), at lane 4's regfile
   * - ``pte_top``, 1.2 GHz grade
     - 2.0%
     - 1.037% (7.26 mV), at lane 2's regfile
     - 1.007% (7.05 mV), at lane 4's regfile

The macros' power comes from their Liberty, which is typical-only (0.70 V, 25 C). Each has
128.9 uW of leakage and takes 1.345 pJ per edge on each clock pin and 0.013 pJ per edge on
each other input. Sign-off adds a fixed power to each macro for power and IR alike, which makes
the drop figure conservative.

.. list-table:: Macro power, sign-off of run ``release_1_2`` (workload, TT, estimates)
   :header-rows: 1
   :widths: 22 8 16 20 20 14

   * - macro
     - count
     - clock pins
     - from its Liberty, 1.125 GHz grade
     - from its Liberty, 1.2 GHz grade
     - added
   * - ``fakeregfile_64x64``
     - 8
     - ``rclk``, ``wclk``
     - 4.22 to 4.25 mW each
     - 4.49 to 4.52 mW each
     - 2.5 mW each
   * - ``fakeram_256x128``
     - 1
     - ``clk``
     - 2.90 mW
     - 3.08 mW
     - 6 mW

The partition's Liberty carries no power, so the top counts each partition with the power of
the partition's own sign-off at the grade's period.

.. list-table:: Block power, sign-off of run ``release_1_2`` (workload, TT, estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - top's own cells, and the macros from their Liberty
     - 48.4 mW
     - 51.7 mW
   * - added macro power
     - 26.0 mW
     - 26.0 mW
   * - eight partitions
     - 26.8 mW (3.34 mW each, at 888 ps)
     - 27.9 mW (3.49 mW each, at 833 ps)
   * - block
     - 101.2 mW
     - 105.7 mW

Layers
------

- Partitions route on M1 to M6. Their M6 straps are their supply pins, which the top joins from
  M7.
- The top routes on M1 to M7, and its M7 straps are the block's supply pins. The block uses no
  layer above M7, and M8 and above are free over it.

Speed grades
------------

In release 1.4 the 1.125 GHz grade implements release 1.3's function and the 1.2 GHz grade
release 1.1's, both with release 1.4's repairs, on release 1.4's partition layout, with the same
outline, pins, pin order, supply pins and layers. They differ in the ``core_clk`` period and in everything that follows from it. The
``lane_clk``, ``hclk`` and ``scan_clk`` periods and budgets are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` period
     - 888 ps
     - 833 ps
   * - hand-off package (``make views``)
     - ``build/handoff``
     - ``build/handoff_1200``
   * - top views: ``pte_top.gds``, ``pte_top.v``, ``pte_top.spef``
     - release 1.4's 1.125 GHz top (``build/pte_top_1_4``), sign-off ``pte_top_1_4``
     - the grade's own top (``build/pte_top_1200_1_4``), sign-off ``pte_top_1200_1_4``
   * - partition views: ``pte_lane.gds``, ``.lef``, ``.v`` and the three ``.lib``
     - release 1.4's partition
     - the same files, byte for byte
   * - ``pte_lane.spef``
     - from sign-off ``pte_lane``
     - from sign-off ``pte_lane_1200`` (the same layout and extraction)
   * - constraints
     - ``pte_top.func.sdc``, ``pte_top.shift.sdc``, ``pte_lane.func.sdc``,
       ``pte_lane.shift.sdc``
     - ``pte_top_1200.*.sdc`` and ``pte_lane_1200.*.sdc``, each of which sets
       ``core_clk_period`` and reads the level's own file, so the package holds both
   * - crossings (``set_max_delay -ignore_clock_latency``) and reset pins
     - 888 ps
     - 833 ps
   * - ``trig_*`` output delay, from the mean arrival at their registers
     - 400 ps
     - 375 ps (45% of the period)

The figures that each grade's own layout gives stand beside the other grade's in the sections
above: the GDS merge, clock insertion and skew, clock arrival at the port registers,
``lane_word`` timing from the pin edge, scan chain lengths, IR drop and power.

- The grades are not interchangeable at the view level: a chip built for the 1.2 GHz grade must
  take the ``_1200`` constraint files and the 1.2 GHz grade's top views together. The partition
  views serve both.
- The requirements give the trigger outputs 400 ps of output delay, written at 1.125 GHz, as
  45% of the cycle. The 1.2 GHz grade's limit is 375 ps. Its trigger outputs keep +194.7 ps
  of setup at 375 ps at SS (run ``release_1_2``), so they also meet 400 ps, with +169.7 ps.
- The 1.2 GHz grade's top clocks 70 registers early or late on purpose (useful skew, the
  Sloop-PTE clock plan, 1.2 GHz grade). Flat timing across the hierarchy includes them.

Release 1.3: spare cells and the metal-only change
--------------------------------------------------

Release 1.3 is the 1.125 GHz grade with spare cells in the top's base layers and the trigger
count change of the Sloop-PTE interface, section Trigger status by release, made in metal and
vias only. Its outline, ports, pins, pin order, supply pins and layers are release 1.1's, so
it drops into the same place on the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - release 1.3
   * - hand-off package (``make views``)
     - ``build/handoff``
     - ``build/handoff_1_3``
   * - top views: ``pte_top.gds``, ``pte_top.v``, ``pte_top.spef``
     - the ECO's top (``build/pte_top_eco``), sign-off ``pte_top_eco``
     - the metal ECO on the base layers (``build/pte_top_metal``), sign-off ``pte_top_metal``
   * - partition views and constraints
     - release 1.0's partition, ``pte_top.*.sdc``, ``pte_lane.*.sdc``
     - the same files, byte for byte
   * - ``ID`` and trigger count
     - 0x5054_4501, count wraps, a clear leaves the count
     - 0x5054_4502, count stops at 255 and is cleared with ``triggered``

The base layers (``pte_top_spare``) are a layout of their own, not release 1.1's with spares
added, so the top's GDS of release 1.3 differs from release 1.1's in every layer. Against the
base layers, release 1.3 differs in metal and vias only, and those are the masks that a later
metal fix costs.

Spare cells are found by name. Every spare is a top-level instance ``spare_g<N>_<role>``, where
``N`` numbers the group (0 to 73) and ``role`` is one of ``inv``, ``buf``, ``nand2_a``,
``nand2_b``, ``nor2_a``, ``nor2_b``, ``aoi21``, ``oai21``, ``ao22``, ``sdfh`` and ``tielo``. A
free spare has every input on its group's tie net ``spare_g<N>_lo`` and its output open.
``python3 scripts/check_spares.py --def DEF`` lists the groups, their places and the spares in
use, and ``doc/images/pte_top_metal.png`` marks the groups (yellow) and the spares that release
1.3 uses (white). The groups lie in the band and the channels, where the top's registers are.

- A later metal-only fix must lie in the top. The partitions hold no spares.
- A fix that needs a register has the ``sdfh`` of a group. Its clock must be taken from a leaf
  of the ``core_clk`` tree in metal, and it joins no chain, so the fix's own scan coverage is
  lost.
- Gate-level simulation and equivalence at chip level must take the spare cells in the top's
  netlist as they are. Free spares have constant inputs and drive nothing.

Release 1.4
-----------

Release 1.4 mends six defects in both grades (Sloop-PTE release notes, section Release 1.4).
Its partition and both tops are new layouts, so every view differs from release 1.3's and from
the 1.2 GHz grade of release 1.2. The 1.125 GHz top's ports, pins, pin order and outline equal
those of release 1.3's base layers (sign-off's frozen check against ``pte_top_spare`` rebuilt
at a468670, 0 changes), and the 1.2 GHz grade's sign-off holds its own to the 1.125 GHz top's,
so either drops into release 1.3's place on the chip. ``ID`` reads 0x5054_4502 in the 1.125 GHz
grade and 0x5054_4501 in the 1.2 GHz grade, as in releases 1.3 and 1.2, so software cannot tell
release 1.4 from them by ``ID``.

The 1.125 GHz top holds 76 spare groups (``spare_g0`` to ``spare_g75``), all free, named and
tied as in release 1.3, and ``doc/images/pte_top_1_4.png`` marks them. The 1.2 GHz grade's top
holds none. Figures elsewhere in these notes come from release 1.2's layouts unless a table
names release 1.4; release 1.4's own stand in its run record (Release 1.4).

Known limitations
-----------------

The Sloop-PTE specification, section Known limitations, lists the design's own. For the chip
they mean that training-set triggers in DisplayPort need programmed offsets and that markers
must recur at least every 103 symbols. Both concern the software that sets up a trigger.

The views add these:

- The SRAMs have typical-only timing views, derated by 10% in the constraints, so every figure
  on a path through them is an estimate. Their layout must come from the chip's memories.
- One set of parasitics serves every corner (see Hand-off views).
- The constraints need the sign-off procedure ``at_mean_arrival`` (see Constraints at chip
  level).
