Sloop-PTE integration notes
===========================

Sloop-PTE is the USB 3 and DisplayPort protocol trigger engine of the eight-channel
oscilloscope ASIC. It sits between the analog front-end interface on its north edge and the
trigger and timebase block on its south edge. It takes each channel's recovered 20-bit word
with its forwarded clock, and it gives a trigger pulse, the state that triggered and a
timestamp. Software reaches it through a 32-bit AHB-Lite slave.

The block is a strip of about 744 x 120 um in ASAP7. It holds eight hardened lane partitions
``pte_lane`` under the top ``pte_top``. Its ports and registers are given in the Sloop-PTE
interface note, and its design in the Sloop-PTE specification.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - levels
     - content
   * - GDS
     - ``pte_top`` with the partitions merged
     - the full layout for the chip's merge
   * - LEF
     - ``pte_top``, and ``pte_lane`` as the top uses it
     - abstract with pins, blockages up to M7 and the M7 supply straps
   * - Liberty
     - ``pte_top`` and ``pte_lane``, SS (0.63 V, 100 C), TT and FF
     - port timing against the budgets below, with the clock insertion of each port's
       registers
   * - netlist
     - ``pte_top`` with ``pte_lane`` as hierarchy
     - routed and scan-inserted Verilog
   * - SPEF
     - both levels, one per corner
     - extracted parasitics
   * - SDC
     - functional and shift mode
     - the block's own constraints

Timing paths into and out of the SRAMs rest on typical-only models, and figures that include
them are estimates. Until both levels sign off, the views come from the best routed database
and are marked as not signed off.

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
     - the acquisition PLL's 1.125 GHz clock. Insertion inside the block is at most 600 ps.
   * - ``lane_clk0`` .. ``lane_clk7``
     - north edge, above each lane
     - the CDR's forwarded clock, with its word. In shift mode, the tester's shift clock.
   * - ``hclk``
     - south edge, west of centre
     - the fabric's 250 MHz clock
   * - ``scan_clk``
     - south edge, beside ``core_clk``
     - the tester's 100 MHz shift clock, in shift mode only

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

Resets
------

The resets are ``core_rst_n``, ``hresetn`` and ``lane_rst_n0`` to ``lane_rst_n7``, all active
low. What each clears and its minimum length are in the Sloop-PTE interface, section Resets.

- Each reset may be asserted at any time, in any order and alone, without reference to any
  clock. The block synchronizes assertion and release in every domain itself.
- Each must be held for at least its minimum length. The length of ``core_rst_n`` counts in
  cycles of the slowest running lane clock. Counting it at the lowest lane rate is always
  enough.
- At power-up all resets are asserted together. After ``core_rst_n`` every lane is disabled
  and stays in reset until software sets its enable.
- An AHB-Lite access in flight when ``core_rst_n`` asserts ends with ERROR, and an access
  while the core is in reset gets ERROR. While ``hresetn`` is low ``ahb_hreadyout`` is 1 and
  transfers are ignored.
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
     - output 0.40 ns max, 0 min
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
     - ``scan_clk``, or ``lane_clkN`` for lane N's first chain
     - input and output 5.0 ns max, 0 min
   * - resets
     - north and south
     - both
     - none
     - asynchronous, minimum length only

Port budgets count from the mean clock arrival at the port's registers, not from the clock pin.
The clock insertion inside the block therefore does not come out of them. At chip level the
mean insertion of those registers, which the Liberty views carry per corner, is added to the
clock's arrival at the block's pin. The ``trig_*`` registers sit at the south-edge centre and
are clocked within 30 ps of their mean.

``lane_word`` is a forwarded-clock input. Besides the mean-arrival budget, the block is timed
from the ``lane_clk`` pin edge with its own insertion, at SS and FF. The front end may
therefore time each word against its ``lane_clk`` pin.

Timebase
--------

- The timestamp counts ``core_clk`` cycles from ``core_rst_n`` or from a write of
  ``TIME_CTRL.clear``. The timebase's own count must start from the same point, or software
  relates the two by reading ``TIME_LOW`` and ``TIME_HIGH``.
- ``trig_time`` is the cycle in which the completing symbol was read from its elastic buffer,
  plus 16. The timebase subtracts 16 as a constant to get that cycle. It must take the time from
  ``trig_time`` and not from the arrival of ``trig_out``, whose delay grows with the deskew
  wait.
- ``trig_state`` and ``trig_time`` change with ``trig_out`` and hold until the next trigger,
  so the timebase may sample them in the pulse's cycle or later.
- The time from the lane pins to the elastic buffer read is not in ``trig_time``. A symbol is
  read more than 2 and at most 4 core cycles after the ``lane_clk`` edge that captured its
  word, and one cycle later if it is the word's second symbol.

Power and IR
------------

- The block's static IR drop is shared between its levels. A partition may drop 1.0% and the
  top 2.0%, 3% per rail in total, measured from the block's supply pins.
- The drop of the chip's own grid up to those pins comes on top and is the chip's to budget.
- The top's analysis adds 2.5 mW for each 64x64 regfile and 6 mW for the 256x128 to the
  macros' own power. The block's figure is therefore conservative.

Layers
------

- Partitions route on M1 to M6. Their M6 straps are their supply pins, which the top joins from
  M7.
- The top routes on M1 to M7, and its M7 straps are the block's supply pins. The block uses no
  layer above M7, and M8 and above are free over it.
