Sloop-PTE specification
=======================

Sloop-PTE is the protocol trigger engine of an eight-channel oscilloscope ASIC. Each channel's
clock and data recovery delivers a 20-bit word on its own forwarded clock. The engine aligns,
decodes and descrambles every lane, marks ordered sets and user patterns, deskews the lanes of
each link against each other and walks a link-state table that raises a trigger with a
timestamp. It handles USB 3 and DisplayPort.

The process is ASAP7 and the core clock runs at 1.125 GHz. The block was planned at about
192,000 placed cells and holds 149,008 as built (see Area), with 9 SRAMs. It is built as eight
hardened lane partitions under one top.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - module
     - kind
     - planned cells
     - instances
   * - ``pte_lane``
     - hardened partition
     - 22,000
     - 8, ``u_lane0`` at the west end to ``u_lane7`` at the east end
   * - ``pte_top``
     - top, instantiates the partitions as hard blocks
     - 16,000 of its own
     - 1

The ports, the record, the registers, the state table, the events and the reset lengths are
fixed in the Sloop-PTE interface note. They are not repeated here, and that note is cited by
section where they matter.

Data flow
---------

A symbol passes these steps, in this order:

- Each lane captures its word on ``lane_clk``, finds the comma, decodes two symbols and writes
  the word into its elastic buffer.
- The elastic buffer carries the word into ``core_clk``. Its read side delivers one kept symbol
  per core cycle.
- Still in the partition, the symbol is descrambled, checked for ordered sets, markers and
  pattern hits, and leaves as a 52-bit record at the partition's south edge.
- In the top, each lane's records go into that lane's deskew memory in the south band. The
  lanes of one deskew group are read in lockstep, one column at a time.
- Columns travel along the band to the centre, where they are decoded into events and drive the
  matcher. A matching row with its trigger flag set pulses ``trig_out`` and sets ``trig_state``
  and ``trig_time``.

Software reaches the registers through a 32-bit AHB-Lite slave in ``hclk``. The top's own
registers sit in ``core_clk``. Lane registers are reached over a request and acknowledge bus
that runs along the band to the eight partitions.

Every step accepts one symbol per lane per core cycle, and nothing in the path needs flow
control.

Lane partition
--------------

The partition has two clock domains. The ``lane_clk`` side takes one word per cycle and the
``core_clk`` side one symbol per cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - clock
     - content
   * - word capture
     - ``lane_clk``
     - input register for ``lane_word``, placed on the first level of the lane clock tree
       (see Clock plan)
   * - comma aligner
     - ``lane_clk``
     - window of the previous and current word, one comparator per bit offset, a priority
       encoder that takes the lowest offset, the lock flag and the code error counter
   * - decoders
     - ``lane_clk``
     - two 8b/10b decoders with the running disparity passed from symbol 0 to symbol 1 and on
       to the next word, and the code and disparity error flags
   * - SKP marking
     - ``lane_clk``
     - clears the keep bit of both symbols of a USB 3 SKP ordered set, also where the set spans
       two words
   * - training detector
     - ``lane_clk``
     - looks for the D10.2 bit pattern in the raw word at either bit phase, without lock, and
       drives ``rec_train`` through a synchronizer
   * - elastic buffer
     - both
     - entries of one word each, a Gray write pointer in ``lane_clk`` and a Gray read pointer in
       ``core_clk``, each passed to the other side through a two-flop synchronizer
   * - read side
     - ``core_clk``
     - delivers the next kept symbol each cycle and flags the first kept symbol after a removed
       SKP set
   * - descrambler
     - ``core_clk``
     - the LFSR of the Sloop-PTE interface, section Descrambling
   * - ordered sets and markers
     - ``core_clk``
     - set recognition on the undescrambled symbols, and the marker rules of the Sloop-PTE
       interface, section Markers, with a saturating counter of marker-free symbols for
       DisplayPort
   * - pattern compare
     - ``core_clk``
     - an 8-symbol history and ``NUM_PATTERNS`` slots of value and mask, in two stages
   * - record
     - ``core_clk``
     - ``rec_valid``, ``rec_data``, ``rec_reset`` and ``rec_train`` registered at the south
       edge, with the time taken from ``core_time``
   * - configuration
     - ``core_clk``
     - the slave side of the ``cfg`` handshake and the lane registers

Notes on the units:

- The elastic buffer holds whole words. The write pointer moves by one entry per written
  word, and only one Gray bit changes at a time. A symbol-indexed pointer would step by
  two and could be sampled half-changed.
- The read side is faster than the write side at every lane rate. The buffer runs nearly
  empty, and its depth is not a throughput limit. A word whose two symbols are both removed
  takes one read cycle with nothing delivered.
- Each pattern slot compares against the last eight symbols in every cycle that a symbol
  arrives. Because the history moves by one symbol at a time, every offset is tried. The first
  stage forms one match bit per slot and symbol, and the second combines the eight with the
  slot's enable.
- The training detector exists for DisplayPort TPS1, which carries neither commas nor markers.
  An unlocked lane would otherwise never show the first training state. ``rec_train`` goes to
  the matcher as event 25 without passing the deskew memory.
- ``LANE_CTRL`` reaches the ``lane_clk`` domain without a synchronizer. The ``core_clk`` side
  takes its copy while its datapath is in reset, and the ``lane_clk`` side copies that copy while
  its own datapath is in reset. The core side leaves reset first, and the lane side then takes at
  least three more copies of the steady value before it leaves reset, so both domains run one
  setting (see the Sloop-PTE interface, section Lane registers).

Top
---

Deskew
~~~~~~

- Each lane's valid records are written into its own ``pte_rf64x64`` (1R1W, 64 words of 64
  bits, 52 used), which sits in the band under that lane. The write side and the lane's read
  and write pointers hang on that lane's regional gate.
- A group's column is read when every present member has a record waiting. The decision is an
  AND over the members' not-empty flags, made once per group at the centre and returned to the
  lanes in the same cycle.
- Lanes of different groups never wait for each other. Two DisplayPort links, or the two
  directions of a USB 3 link, run at independent rates, and lockstep across them would overflow
  or stall.
- A lane leaves its group when it is disabled, in reset, unlocked or silent for the programmed
  timeout. It then shows as absent in the column.
- A memory is full at 63 records. A full memory stops the group, flushes every member, sets
  the sticky overflow bit and event 26, and starts an alignment among the lanes still present.
  Flushing only the full lane would leave the others misaligned.
- The read decision moves the lane's read pointer on one edge, and the regfile reads the entry
  on the next. The write side therefore counts the entry of that read as taken and never writes
  the 64th entry, so one address is never read and written on the same edge. The macro's views
  state no read-during-write behaviour, and the bench's model of it gives unknown data and fails
  the run if that ever happens.

The memory depth follows from the skew it must hold. At one record per cycle a lane needs room
for these records:

- 48 records of skew, the most that the markers can resolve.
- 4 records that arrive while a write is seen and the read is decided (edges 5 to 8 of the
  latency table).
- 2 records of elastic buffer crossing jitter (see Latency).

That is 54 of the 63 records that a memory may hold, and the other 9 are kept in reserve.

Markers
~~~~~~~

Alignment needs a symbol that all lanes of a link carry at the same position and that recurs
no more often than every 97 symbols, so that an offset of 48 symbols either way cannot alias.

- In USB 3 the marker is the first kept symbol after a removed SKP set. TS1 and TS2 repeat
  every 16 symbols and cannot serve.
- In DisplayPort the marker is BS or SR after 96 marker-free symbols. TPS2 and TPS3 repeat
  K28.5 every 10 symbols or less and give no markers.
- Only the first symbol of a marker set counts.

The group controller drops each member's records up to its next marker and starts the column
when every present member holds a marker at its head. While aligned, it compares markers at
every later marker, and a column in which they differ starts a new alignment. A lane enabled
in the middle of TPS2 is therefore aligned on a true marker, never on a repeated BS. The
alignment rules and the offsets that software sees are in the Sloop-PTE interface, section
Deskew.

Each record's marker flag is written on the edge that writes the record, and a member whose
marker has just reached its head counts as holding it. The read of the first column after an
alignment is therefore decided on the edge after its last record is written, as for any later
column, and its records wait no longer than their offset.

Matcher
~~~~~~~

The state table lives in one ``pte_ram256x128``. The matcher can advance on consecutive
columns, so its whole step closes in one cycle:

- the SRAM captures the state as its read address on the clock edge,
- the row appears 218 ps later at the SRAM's pin edge,
- the row's event field selects one of the registered event bits of each lane, the lane mask
  and the combine rule form the match, and the count is compared with the limit in parallel,
- the next state is selected and goes straight back to the SRAM's address pins and to a copy
  of the state register.

The events of each column are decoded one cycle earlier and registered beside the SRAM's pin
edge, and the loop itself only selects and combines. Clock skew does not enter the loop,
because launch and capture are the same SRAM clock pin.

.. list-table:: Matcher loop budget at SS (planned)
   :header-rows: 1
   :widths: 60 20

   * - step
     - ps
   * - SRAM read, 218 ps with the 10% derate of a typical-only model
     - 240
   * - read data wire from the bottom of the pin edge
     - 30
   * - event select, lane mask and combine
     - 150
   * - next-state select
     - 60
   * - wire up the pin edge to the address pins (about 80 um)
     - 40
   * - address setup, 50 ps with the derate
     - 55
   * - setup uncertainty
     - 27
   * - total, against 888
     - 602

Eight record streams converge on the matcher from both ends of the band. They reach it through
the two transport stages and the decode stage, which keep long wires out of the loop.

AHB-Lite accesses to the table are accepted only while the matcher is stopped, because the
SRAM is single-port and a read while running would delay a column or return the wrong row.

Trigger and timestamp
~~~~~~~~~~~~~~~~~~~~~

- A 64-bit counter in ``core_clk`` counts cycles from reset or from ``TIME_CTRL.clear``. It
  is ungated.
- The top sends ``core_time`` to each partition advanced by the register stages between the
  counter and the partition, so that a record's time is its EB read cycle exactly.
- ``trig_out``, ``trig_state`` and ``trig_time`` are registered at the south-edge centre
  within 30 ps of their mean clock arrival.
- ``trig_time`` is rebuilt from the completing record's 10-bit time. The trigger stage takes the
  current count, subtracts the low-bit difference modulo 1024 and adds 16.
- The completing record is the youngest record, the last read from its elastic buffer, among
  the lanes of the row's lane mask that have a record in the column. Where no masked lane has
  one, as for a condition met by absence, ``trig_time`` is what a record read without deskew
  wait in that column would give.

The Sloop-PTE interface, section Trigger latency, gives when the rebuild is exact.

AHB-Lite slave
~~~~~~~~~~~~~~

- The slave runs in ``hclk`` and decodes a 64 KiB window. Transfers other than word size get
  the two-cycle ERROR response.
- Each access crosses to ``core_clk`` as a four-phase request and acknowledge handshake.
  ``ahb_hreadyout`` stays low until the acknowledge returns.
- Address, write data and direction are held in ``hclk`` registers while the request is
  outstanding. Only the core reset clears them, not ``hresetn``, so an access that the core has
  started sees stable values.
- ``core_rst_n`` reaches the ``hclk`` domain with asynchronous assertion, and the slave acts on
  it from the second ``hclk`` edge after the fall. It then ends an outstanding access with ERROR
  and drops the request, and an access while the core is in reset gets ERROR.
- The core reset clears the acknowledge but keeps its read data and response. The slave's
  acknowledge synchronizer can still show the acknowledge on the first ``hclk`` edge after the
  fall, and the slave then takes them, so a read met by the reset ends ERROR or OKAY with the
  register's value (see the Sloop-PTE interface, section Resets).
- After its own reset the core acts only on a request that it has first seen low. The slave
  starts no access until the previous acknowledge has fallen.

Configuration bus
~~~~~~~~~~~~~~~~~

- Each lane has its own ``cfg_req`` and ``cfg_ack``. Address and write data are shared along
  the band.
- The bus and the column transport share the band's two register stages, which every lane
  passes so that all lanes see the same depth.
- The master raises the lane's regional gate enable before the request leaves the centre and
  drops it after the acknowledge has fallen. A disabled lane can therefore be configured at any
  distance, and the nearest lane cannot capture a write before its gate opens.
- The handshake itself is in the Sloop-PTE interface, section Configuration handshake.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - clock
     - source and pin
     - period in the constraints
     - logic
   * - ``core_clk``
     - acquisition PLL, middle of the south edge
     - 0.888 ns
     - elastic buffer read side onward, deskew, matcher, timestamp, top registers
   * - ``lane_clk0`` .. ``lane_clk7``
     - CDR, north edge above each lane
     - 2.469 ns
     - word capture, alignment, decoders, elastic buffer write side
   * - ``hclk``
     - fabric, south edge west of centre
     - 4.0 ns
     - AHB-Lite slave
   * - ``scan_clk``
     - tester, south edge beside ``core_clk``
     - 10.0 ns, shift mode only
     - ``core_clk`` and ``hclk`` flops in shift mode

- The functional clocks are asynchronous to each other. Every crossing goes through
  ``pte_sync``, ``pte_reset_sync``, a Gray pointer or a four-phase handshake.
- The lane clocks run from 81 to 405 MHz with 0.5% down-spread. The constraints use the
  fastest rate.
- Uncertainty is 27 ps for setup and 8 ps for hold on every clock.

There are two modes, functional and shift.

- In shift mode ``test_mode`` selects ``scan_clk`` at the ``core_clk`` and ``hclk`` roots
  through ``pte_clock_mux``. Because ``scan_clk`` enters beside ``core_clk``, the trunk is the
  same in both modes, and each partition sees the shift clock on its ``core_clk`` pin.
- The ``lane_clk`` pins carry the tester's shift clock in shift mode, forwarded by the front
  end. ``lane_clk`` therefore has no scan mux and keeps its own tree in both modes.
- The shift constraints name these clocks ``scan_clk`` and ``lane_clk*``, both at 10 ns.

Resets
------

There are ten resets: ``core_rst_n``, ``hresetn`` and one ``lane_rst_n`` per lane. A cleared
lane enable acts like that lane's reset. The Sloop-PTE interface, section Resets, gives what
each clears and its minimum length. This section gives how each acts and why that length is enough.

Every reset is asserted asynchronously into a ``pte_reset_sync`` of each domain it reaches,
and released synchronously. The synchronizer's output then passes two more flops of the
receiving domain before it reaches any logic that stays live. Without those flops an
asynchronous assertion could land in the middle of a live AHB-Lite transfer or a running
handshake. Every other flop has a synchronous reset, because the kit's only flop with an
asynchronous reset has no scan twin.

Assertion in one domain takes these edges of that domain's clock:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 0
     - the pin falls and the synchronizer's output falls with it
   * - 1
     - first added flop, within one cycle of the pin
   * - 2
     - second added flop. The logic and the gate enable register see the reset.
   * - 3
     - the gate enable register holds the gate open. Logic behind an open gate is cleared.
   * - 4
     - first edge through a gate that was closed. All logic of the domain is cleared.

Release takes four edges as well, two in the synchronizer and two in the added flops. Logic
behind a gate may be held in reset for further cycles with its gate open, so that it leaves
reset on a running clock.

What each reset does alone:

- ``lane_rst_n`` clears lane N's datapath in both of its domains and its band registers in the
  top. The lane leaves its group, and its records in flight are dropped. Its configuration is
  kept. The elastic buffer pointers and both pointer synchronizers are cleared on both sides, so
  the two sides may leave reset in either order.
- ``core_rst_n`` clears the whole ``core_clk`` domain, every lane's configuration and, through
  each partition, every lane's ``lane_clk`` domain. Because it clears ``LANE_ENABLE``, every
  lane stays in reset after it ends until software enables it. In ``hclk`` it ends an outstanding
  access (see AHB-Lite slave).
- ``hresetn`` clears the AHB-Lite slave only. The core finishes an access that it has started.

Minimum lengths:

- For ``lane_rst_n`` the ``lane_clk`` side needs the four edges above. The core side needs up
  to eight core cycles, four until the lane's regional gate passes an edge, two for the
  partition's added flops and two for ``rec_reset`` to clear the band registers. At 405 MHz
  that is under three lane cycles. Both sides must be in reset together for at least one edge,
  which takes five of the lane's own cycles.
- For ``core_rst_n`` the reset reaches a partition's ``core_rst_n`` pin through the top's
  synchronizer and one register on the lane's regional clock, within five core cycles with the
  gate opening. The partition's ``lane_clk`` side then needs four edges. At 81 MHz the core
  part is less than one lane cycle, and five cycles of the slowest running ``lane_clk`` are
  needed. The ``hclk`` side needs two edges to see the reset and two for the ERROR response,
  which is shorter. A lane whose clock is stopped does not count, because its cleared enable
  holds its synchronizer asserted until its clock runs and software enables it.
- For ``hresetn`` the slave needs at most the four edges above. The handshake with the core
  does not add to the length, because after release the slave waits for the acknowledge to
  fall before it starts an access.

Each length in the interface note is longer than the need derived here, and the difference is
margin.

No port accepts a transfer while the logic behind it is in reset, as the interface note
states.

Clock gating
------------

- Each partition tap has a regional gate just below the partition's ``core_clk`` pin. The
  lane's band logic (regfile write side and deskew pointers) hangs on the same gate.
- The matcher region has one gate near the root. The shared band stages (column transport and
  ``cfg`` stages), the deskew controllers and the matcher hang on it.
- Each partition has a root gate on ``lane_clk``, just behind the pin.
- In each partition, local gates stop register banks that change rarely, such as pattern
  values. The top has no local gates.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 25 75

   * - gate
     - open while
   * - lane N regional
     - lane N is enabled, a reset of lane N or of the core is active, or a ``cfg`` access to
       lane N is under way
   * - matcher region
     - any lane is enabled, an AHB-Lite access is under way, or the core reset is active
   * - lane N ``lane_clk`` root
     - the lane enable, synchronized into ``lane_clk``, is set, or a reset of that lane's
       ``lane_clk`` side is active
   * - lane N deskew read (from release 1.1)
     - the lane N regional gate and the matcher region gate are both open

Each regional enable comes from a register clocked by the ungated trunk at that tap and placed
beside the gate. The enable thus keeps the gate's early clock. The ``lane_clk`` root gate's
enable register sits on the ungated ``lane_clk`` beside the gate. Every regional and local
gate enable meets setup and hold at SS and FF with no exception.

Gates and synchronous resets are sequenced so that a reset always sees a clock:

- While a reset is active, every gate of the logic it clears is held open.
- When a lane enable is cleared, the lane's reset asserts first, and its gates stay open for at
  least 4 more cycles of their clock after the reset has reached the logic. Only then do they
  close.
- When a lane enable is set, each of the lane's gates opens at least 2 cycles of its clock
  before that domain's reset ends.
- These rules apply to the regional ``core_clk`` gate and to the ``lane_clk`` root gate.

The ungated ``core_clk`` flops are the top's register block (``u_regs``, including the table
holding registers), the timestamp counter, the configuration master, the core side of the
AHB-Lite handshake, the clock control, the reset synchronizers and the gate enable registers.
In the routed block that is 861 of 24,927 ``core_clk`` flops (3.5%), against the 15% that the
standby budget allows. The Sloop-PTE clock plan lists them by instance.

From release 1.1 each deskew memory's read clock has a gate of its own, which the section
Deskew read clock gate gives in full.

Clock plan
----------

``core_clk`` enters at the middle of the south edge. One trunk runs east and west from there
along the top of the band, on M6, as a placed chain of large buffers (BUFx16f). Each partition
tap has its regional gate just below the partition's ``core_clk`` pin, and the matcher region
gate sits near the root.

The far legs, to lanes 0 and 7, take about 290 um of trunk and set the insertion delay. The
planned leg latencies, written before CTS of the 648 um die, are these. The root figure is the
one measured on the 744 um die, where the clock select (an OA222) took most of it.

.. csv-table:: Planned leg latencies at SS
   :file: clock_plan_planned.csv
   :header-rows: 1
   :widths: 12 8 10 50 20

- The near legs are padded to the far legs' delay with the trunk's own buffers and wire, not
  with small delay cells. Padding of the same kind keeps its FF to SS ratio close to the
  trunk's, which limits hold at FF between the centre and the far lanes. Small delay cells lose
  more of their delay at FF, and would leave the near regions 45 to 105 ps early there.
- The tree builder is given M6's resistance and capacitance for clock wires. With the
  platform's stock clock-wire values the same trunk estimates about 325 ps, and the far leg
  about 650 ps, which would miss the limit. The stock setting must not be used.
- Targets are insertion of 600 ps or less, skew within 100 ps block-wide and within 80 ps in a
  partition or in the band.

``lane_clk`` enters each partition from the north edge directly above it, through a port
buffer, a stub and the partition's root gate, as planned in the table above.

The ``lane_word`` capture register hangs on the first level of this tree, close to the root
gate. The front end launches the word against the ``lane_clk`` pin edge, while the port budget
counts from the mean arrival at the capture registers (see the Sloop-PTE integration notes,
section Port budgets). ``lane_word`` is therefore also timed from the ``lane_clk`` pin edge
with propagated insertion, at SS and FF, in ``scripts/lane_word_pin_timing.tcl``. The hold
delay that this needs goes on the data inputs.

Insertion delay and skew are reported per region, mode and corner on the routed database by
the project's own scripts, together with the slew at the clock pins, the slack of every gate enable and
the share of gated ``core_clk`` flops. The Sloop-PTE clock plan gives the trees as built and
these routed figures beside the planned legs.

Floorplan
---------

The die is a strip of about 6:1 between the analog front-end interface to the north and the
trigger and timebase block to the south. Its width is set by the channel pitch.

- The eight partitions sit in one row along the north edge in channel order, lane 0 at the
  west end.
- The top's logic and the regfiles form a band along the south edge.
- The matcher region is a column at the centre, between lanes 3 and 4, running from the band
  up toward the north edge.

Sizes are derived as follows:

- The partition's outline follows from its netlist after scan insertion. It holds 11,048 cells
  of 2,294 um². The tree builder sizes up the clock gates by 1 to 2% of that area, so the core
  is drawn at 57.5% with taps in every row, 65.8 x 61.3 um, and the routed partition's own
  cells then fill 58% of it. With a 1.08 um margin all round the partition is 68 x 63.5 um
  (4,315 um²). The width is chosen for the die's shape, and the height follows from the area.
- The band is 38 um high. It is set by the regfile, 8.36 x 28 um, which stands upright on the
  band's floor. Above it are 6 um for the clock trunk, the lane gates and the wires that pass
  over the regfile towards the centre. With 4 um there, the first global route of the 648 um die
  overflowed on M2 and M4 between lane 3's regfile and its south pins.
- The matcher column is 36 um wide. The 256x128 (16.72 x 84 um, pins on its west edge) takes
  17 um of it, 3 um from lane 4, and the matcher logic fills the 16 um strip along its pin edge.
- Channels between neighbours are 10 um, the most that the floorplan allows. Eight partitions,
  the column, six channels and a 4 um edge at each end make 648 um.
- A 4 um edge at the north holds the top's lane pins. With the band and the south edge the die
  is 648 x 109.6 um (71,030 um²), or 5.9:1.

.. list-table:: Placement (um, origin at the south-west corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - object
     - west edge
     - width
     - south to north
   * - lane N, N from 0 to 3
     - 4 + 78 N
     - 68
     - 42.2 to 105.6
   * - matcher column
     - 306
     - 36
     - 0 to 109.6
   * - lane N, N from 4 to 7
     - 342 + 78 (N - 4)
     - 68
     - 42.2 to 105.6
   * - band
     - 0
     - 648
     - 0 to 42.2

Macros:

- Each regfile sits in the band under its own lane, with its pin edge facing the die centre.
  Lanes 0 to 3 use orientation MY and lanes 4 to 7 use R0.
- The 256x128 is too tall for the band. It stands upright in the matcher column in R0, with
  its pin edge to the west and its lower edge at the band's south halo. Its read data leaves at
  the bottom of the pin edge and its address enters near the top. The matcher loop therefore
  spans about 80 um of that edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 15 15 55 15

   * - level
     - edge
     - pins
     - count
   * - partition
     - north
     - ``lane_word``, ``lane_clk`` and ``lane_rst_n``, in the front end's order
     - 22
   * - partition
     - south
     - ``core_clk`` at the centre, then ``core_*``, ``rec_*``, ``cfg_*`` and scan pins along
       the edge
     - 151
   * - top
     - north
     - lane words, lane clocks and lane resets above their partitions
     - 176
   * - top
     - south
     - ``core_clk`` and ``core_rst_n`` at the middle, ``trig_*`` beside them, ``scan_clk``
       just east of ``core_clk``, ``ahb_*`` and ``hclk`` west of centre, the other scan pins
       east of centre
     - 224

At 151 pins on 68 um the partition's south edge has a pin every 0.45 um, which the vertical M3
and M5 tracks allow easily.

Partitions route on M1 to M6 and the top on M1 to M7.

Power and IR
------------

- The partition's grid is M1 and M2 rails with M5 and M6 straps. Its M6 straps are its supply
  pins.
- The top's band has M1 and M2 rails with M5 and M6 straps, leaving the track of the clock
  trunk at the top of the band free of M6 straps. M7 straps across the whole die join the band
  and the partitions' M6 supply pins.
- Each SRAM has its own M5 straps every 1.08 um, joined to its M4 supply bars below and the M6
  straps above. With only the core's M5 straps (4.32 um apart) an 8.4 um regfile had a single
  VDD strap over it, and its current went down one column of vias. The top's drop was then 2.26%
  at lane 4's regfile, and with the macro straps it is 1.14%.
- Static IR drop is shared between the levels, since their drops add. The partition may drop
  1.0% and the top 2.0%, which keeps each rail within 3% in total.
- The top's analysis adds 2.5 mW for each 64x64 regfile and 6 mW for the 256x128 to the
  macros' own Liberty power, 26 mW in all. The macros' Liberty power is already counted, which
  makes the drop figure conservative, and it is kept that way.
- The SRAM Liberty is typical-only. Its paths carry a 10% derate, and any figure that rests on
  it is marked as an estimate.
- The partition's power is taken from its own bench's ``workload`` run (see Testbenches), from
  the first lane word to the last required record. On the release layout this gives 3.28 mW at
  TT, against 2.03 mW when the partition took its activity from ``u_lane0`` over the top's whole
  workload run (22.2 us, lane bring-up included).

Scan
----

The block has full scan with mux-D flops (SDFH, output QN). The chains therefore invert.

- Chains are per clock domain and per level. Each partition has one ``lane_clk`` chain,
  shifted by its ``lane_clk`` pin, and two ``core_clk`` chains. The top has two ``core_clk``
  chains and one ``hclk`` chain, shifted by ``scan_clk``. Chain numbering is in the Sloop-PTE
  interface, section Top-level ports.
- There are no lockup latches. A chain stays in one clock domain but may pass from one regional
  or local gate's branch to another. Every gate is open in shift, and hold along each chain is
  timed in shift mode at FF by sign-off, at both grades.
- Every ICG has its test enable on ``scan_en``, and all gates are open during shift.
- The reset synchronizers are kept off the chains and are held inactive by ``test_mode``. A 0
  shifted through one would clear its domain in the middle of a shift.
- No chain ends on the first stage of a synchronizer, since that stage can go metastable on
  capture.
- Chains within a domain are balanced. Their lengths come from scan insertion.

Latency
-------

The limit is at most 16 core cycles from the elastic buffer read to the trigger output, plus
the deskew offset of the completing record. Core edges are numbered from the edge that registers
the symbol read from the elastic buffer (edge 0) on the last-arriving lane of the column.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - 0
     - elastic buffer read register
   * - 1
     - descrambler
   * - 2, 3
     - ordered sets, markers and pattern compare (two stages)
   * - 4
     - record register at the partition's south edge
   * - 5
     - regfile write
   * - 6
     - lockstep read decision
   * - 7
     - regfile read (218 ps)
   * - 8
     - read register
   * - 9, 10
     - transport to the matcher (two stages)
   * - 11
     - event decode beside the SRAM's pin edge
   * - 12
     - matcher state, the SRAM read address
   * - 13
     - trigger, state and time registers
   * - 14
     - output register at the south edge
   * - 15, 16
     - margin for the crossing jitter between aligned lanes

The nominal depth is therefore 14 cycles. The latency probe, which takes the timestamp at
the pulse less ``trig_time`` plus 16, measured at most 15 cycles over the 76 triggers of the
workload run. The cycles left over cover
the crossing jitter between aligned lanes, derived here:

- A word's write moves the Gray write pointer. The first synchronizer flop samples it within
  one core cycle, and the second flop, the pointer compare, the head register and the read
  register each take one more. A first stage that goes metastable and settles to the old value
  adds one more cycle. The crossing thus takes more than 4 and at most 6 core cycles after the
  write.
- The lane clocks of a link have the same rate but independent phase, and each lane's
  synchronizer settles on its own. The crossings of two aligned lanes therefore differ by less
  than 2 cycles, a cycle or two in whole edges.
- At 405 MHz a symbol lasts 1.39 core cycles. The position of a symbol within its word then
  shifts its read by less than one further cycle. For aligned lanes with equal offsets the
  reads of one column land at most 2 edges apart, and the pulse comes at most 16 cycles after
  the earlier read. At lower rates the position within the word can shift a read by more. That
  part counts in the deskew offset, since the record waits in its regfile for it.
- A lane that leads by a programmed offset waits in its regfile for the others, and that wait
  adds to its latency cycle for cycle.

For verification, the deskew offset of the completing record is the difference between its
time field and the latest time field among its group's records in the same column. Every trigger
must come within 16 cycles plus that offset of its completing record's EB read. The completing
record is chosen as in Trigger and timestamp. The first column after an alignment is held to the
same limit, because it is read as soon as its last record is in the memory (see Markers).

The probe (``scripts/trigger_latency.sh``) judges every trigger of the twelve bench runs this
way. Latency less offset is at most 15 cycles in every run. The largest latency is 32 cycles,
in ``usb_training``, with an offset of 17 cycles. The probe also counts the triggers whose
record stayed in its memory longer than its offset plus the shortest stay of 2 cycles, and
finds none.

Because ``trig_time`` is rebuilt from the completing record's time field (see Trigger and
timestamp), the timebase's constant is exact whatever the offset or the jitter.

Throughput
----------

- At 8.1 Gb/s a lane carries 810 Msymbol/s. The core takes one symbol per lane per cycle, 1125
  M per second, which leaves 39% headroom.
- Every stage from the elastic buffer read to the matcher accepts one symbol or one column per
  cycle, with no stall. The read side only idles when its buffer is empty.
- The workload run offers all eight lanes at 405 MHz and prints ``FIGURE lane_rate_mbps``
  (20 times the lane clock in MHz times delivered over offered symbols, for the worst lane). It
  must reach 8100, which means that no symbol is lost. The partition bench's ``workload`` run
  prints the same figure for its one lane.

Area
----

.. list-table:: Estimates
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - partition
     - top
     - block
   * - cells, planned
     - 22,000
     - 16,000
     - 192,000 placed, 38,000 unique
   * - cells, after the first synthesis
     - 11,600
     - 17,400
     - about 140,000 placed, 29,000 unique
   * - SRAMs
     - none
     - 8 regfiles, 1 RAM
     - 9
   * - outline, first cut
     - 80 x 76 um
     - 744 x 120 um
     -
   * - outline, first synthesis at 80 um width
     - 80 x 53.5 um
     - 744 x 97.7 um
     -
   * - outline, as built
     - 68 x 63.5 um
     - 648 x 109.6 um
     -

- Pattern slots set the partition's size most. ``NUM_PATTERNS`` is planned at 12 and may be
  set from 8 to 12. It changes the area, not the throughput.
- A scan flop (SDFHx1, 0.36 um²) is a quarter larger than a plain one. At about 3,100 flops
  per partition scan adds about 3.6 points of utilization. The outline is sized from the
  netlist after scan insertion with taps, never from the first synthesis.
- The band is far from full. Its height is set by the regfiles, not by the top's cells.

Testbenches
-----------

- Each level is signed off with its own testbench. The top's drives all eight partitions in
  place, through the lane words and the AHB-Lite port. The partition's drives one ``pte_lane`` at
  its ports. It compares every record, ``rec_train`` and ``rec_locked`` with the reference model's
  cases, and every register read with the value that it must hold.
- A level's mutants and coverage count only its own bench, as a release does, so the partition's
  bar is met without the top's bench.
- The partition bench's ``workload`` run sends DisplayPort traffic at 405 MHz (8.1 Gb/s), the
  fastest lane rate, with descrambling and ten pattern slots enabled and no register accesses. Its
  activity over the traffic gives the partition's power, and so each partition's share of the
  top's power.

Known limitations
-----------------

- DisplayPort TPS2 and TPS3 carry no marker that passes the 96-symbol rule, so with
  ``DESKEW_CTRL.auto`` at 1 an aligning group gives no columns during training and these events
  do not reach the matcher. Triggers on training sets use programmed offsets (``auto`` at 0),
  and TPS1 reaches the matcher as event 25 in either case.
- Marker pairing is unambiguous only when markers recur at least every 103 symbols, which is 48
  symbols of skew each way plus synchronizer jitter, rather than the 97 of the first plan.
- The SRAM Liberty is typical-only, so every figure on a path through an SRAM is an estimate, and
  the kit's SRAMs have no layout of their own in the GDS.
- The block holds 152,507 placed cells rather than the 192,000 of the first plan, because
  the partition synthesized at half its planned size (see Area).

Figures from runs
-----------------

The first synthesis of each level set ``NUM_PATTERNS`` and corrected the planned sizes.

.. list-table:: First synthesis at the slow corner
   :header-rows: 1

   * - level
     - ``NUM_PATTERNS``
     - cells
     - registers
   * - ``pte_lane``
     - 12
     - 11,293
     - 4,295
   * - ``pte_lane``
     - 8
     - 9,463
     - 3,667
   * - ``pte_top``, partitions as black boxes
     - 12
     - 16,246
     - 4,505

- ``NUM_PATTERNS`` stays at 12, since 12 comes nearest the planned 22,000. The partition is
  still about half the estimate. Its rarely loaded registers sit behind clock gates and need no
  load multiplexers, and high-fanout buffering is left to layout. Nothing is padded and nothing is cut.
- The planned partition size is corrected to 11,600 cells after synthesis with registers kept
  (the sign-off run's figure is 11,571), and 14,800 placed cells with scan, taps, the clock tree
  and repair. The top synthesizes to about 17,400 cells of its own.
- The partition outline follows from the scan-inserted netlist with taps at 58%. At the first
  cut's 80 um width it came out 80 x 53.5 um and the die 744 x 97.7 um (7.6:1). The partition
  was then narrowed to 68 um, which gives 68 x 63.5 um and a die of 648 x 109.6 um (5.9:1), the
  strip of about 6:1 that the requirements ask for.
- Scan chains per partition are 1,812 flops on ``lane_clk`` (chain 0) and 1,271 and 1,270 on
  ``core_clk`` (chains 1 and 2). The top's ``core_clk`` chains hold 2,283 and 2,282 flops and
  its ``hclk`` chain 163.
- The routed figures per region and mode are in the run records and the README.

Floorplan changes from the first cut, each made for global routing or the matcher loop:

- The 256x128 stands with its top level with the partitions, 3 um west of lane 4, instead of
  on the band's south halo. Its lower edge no longer closes M1 to M4 over the middle of the
  south edge.
- ``core_rst_n``, ``core_clk`` and ``scan_clk`` stay at the middle of the south edge. The
  ``trig_*`` pins run west from beside the 256x128 with the AHB-Lite pins beyond them, and the
  other scan pins start east of it. A soft placement blockage keeps cells out of the corridor
  under the RAM.
- The matcher logic is placed in a region between lane 3 and the 256x128's pin edge.

Clock structure as built:

- The clock select sits at the top of the band beside the RAM and drives one root buffer and
  one buffer for the matcher and ungated legs. Lanes 3 and 4 hang on the root buffer's net, and
  the other taps each have a BUFx16f on the M6 trunk. Near legs are padded with the same
  buffers and the same wire per stage as the trunk.
- Each lane gate is an ICGx3 that drives its partition's ``core_clk`` pin directly, and one
  BUFx24 that feeds script-built trees for the lane's band registers.
- Each clock port drives one BUFx12f beside its pin for each clock select that it feeds.
  ``scan_clk`` feeds two selects and has two buffers, which keeps its net short enough to need
  no repair buffer, so shift-mode insertion stays within 10 ps of functional insertion.
- The ``hclk`` select is followed by four padding buffers. In shift mode ``scan_clk`` reaches
  the AHB-Lite registers through it, and the port budgets count from the mean ``scan_clk``
  arrival, which the ``core_clk`` tree sets. Without the padding the AHB-Lite registers were
  clocked about 300 ps early and their outputs missed hold in shift mode.
- A lane's band registers are placed where their connections to the deskew controller pull them,
  and for lanes 0, 1, 6 and 7 some lie 100 um or more toward the centre from the lane's gate.
  Such a group is clocked by a copy of the lane's gate at the trunk tap nearest to it, with the
  same enable and test enable, followed by one padding buffer. From the lane's own gate the
  wire ran up to 220 um, and the group arrived 60 ps after the rest of the band at both SS and
  FF, which broke the band's 80 ps.
- The tree builder balances an SRAM clock pin apart from the registers around it and left the
  256x128 and the regfile read clocks about 40 ps early. A pin more than 20 ps ahead of the
  mean ``core_clk`` register arrival gets one BUFx4f in front of it.
- Clock nets between tree levels are routed on M5 to M7, whose wire values the tree builder is
  given. Leaf nets use the signal layers.
- On the far legs at SS the root takes well over the 80 ps planned for the 744 um die, mostly
  in the clock select, which is an OA222 cell. The Sloop-PTE clock plan, section Leg latencies,
  sets every segment of the routed legs beside the plan.

RTL freeze
----------

The RTL is frozen at commit be2dbc7. Its last changes came from the partition bench, whose
``ctrl_running`` and ``request_held`` runs failed on the RTL before it: ``LANE_CTRL`` now reaches
the core side of a lane only from its next reset or enable, and the configuration port serves a
request only once it has seen it low after reset. At the freeze both levels reach 98% of lines
and 97% of branches in sign-off's coverage check, and coverage runs in CI from here on. A later
RTL change needs a reason from a report, a review finding or a failing test.

The top's RTL changed after the freeze for two findings of the Sloop-PTE design review, C3 and
C4. Both changes lie in the deskew write side and controller (``pte_top_deskew_write`` and
``pte_top_deskew_ctrl``) and the connections between them in ``pte_top``.

- C3. The first column after an alignment was held 3 cycles longer than its records' offset,
  because each marker flag was written a cycle after its record and the group passed through
  hold before it ran. A trigger in that column came 18 cycles after the EB read plus the offset,
  in ``usb_training``, ``dp_training`` and ``fallback``. Marker flags are now written with their
  records, and a member whose marker has just reached its head counts as holding (see Markers).
- C4. At 64 records the write side could write the entry that the read side read on the same
  edge. A memory is now full at 63 records (see Deskew).

The changes alter the deskew state machine and its full condition, so the top is rebuilt from
the changed RTL rather than patched as an ECO. The partition's RTL is unchanged. The failing runs
and the figures before and after are in the run record Trigger latency and the full deskew
memory.

Deskew read clock gate
----------------------

In release 1.0 each lane's 64x64 read its records on the matcher region's clock, which runs
while any lane is enabled. A disabled lane's memory therefore drew 3.16 mW at TT, 3.03 mW of it
on the read clock, and six disabled lanes kept 18.2 mW of the 52.1 mW standby figure. Release 1.1
stops that clock as a functional ECO on the routed top of release 1.0.

- Each lane's memory read clock passes a clock gate (``g_band[N].u_read_gate``, the same
  ``pte_clock_gate`` wrapper as every other gate) on the matcher region's clock.
- Its enable is the registered enable of the lane's regional gate (``lane_gate_en[N]``), so the
  read clock runs exactly while the lane's write clock runs and the matcher's clock runs. No new
  register is needed, and the existing sequencing of the regional gate covers the reads.
- Its test enable is ``scan_en``, as for every other gate. In shift mode the gate passes
  ``scan_clk``. The memory is on no chain, so the shift clocks at its read port do no harm. In
  capture the enable comes from the regional gate's enable register, which is a scan flop, as
  the regional gate's does.

Reads against the gate
~~~~~~~~~~~~~~~~~~~~~~

The deskew controller reads a lane only while the lane is eligible, which needs ``lane_run``.
When ``LANE_ENABLE`` bit N is cleared, the clock control moves lane N from on to sleep and
drops ``lane_run`` on the same edge (edge 0 here). The controller's last read enable is
registered on edge 1, and the memory takes that read on edge 2. The regional gate stays open for
the 16-cycle sleep hold and its enable register, so ``lane_gate_en`` falls on edge 18 and the
read gate passes its last edge at 18. Every read in flight at a disable therefore gets its edge
with 16 edges to spare.

When the bit is set again, the lane goes from off to wake, and ``lane_gate_en`` rises one edge
later. ``lane_run`` rises 8 cycles after that, at the end of the wake hold. The write side
leaves reset only with ``lane_run``, so the first record is written, and the first read of it is
made, at least 8 cycles after the read clock has started. The read data register holds the last
word read before the disable until then, and nothing reads it, because the column registers take
read data only in the cycle after a read enable.

A configuration access to a disabled lane holds its regional gate open, and the read gate with
it, for the access. The controller issues no read then, so only the clock power of those cycles
is spent. When no lane is enabled the matcher gate closes, and every read clock stops with it.

Place in the tree and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 tree drove each memory's read clock pin through buffers that served that pin
alone: the leaf buffer (BUFx16f) for lane 0, and for every other lane a leaf buffer and the
padding buffer (BUFx4f) that the pin got for being more than 20 ps early. The gate takes the
place of that chain, on the net that fed it, so that its own delay replaces the chain's.

- Sizes run from ICGx2 to ICGx8DC. Each gate takes the size that brings its pin's arrival
  nearest to release 1.0's, among the sizes that leave the pin no more slew than release 1.0
  did. Sign-off holds clock pins to 60 ps at TT, and ICGx3, the nearest in arrival, left the
  pins of lanes 1 to 7 at 62 to 66 ps. Lanes 1 to 7 therefore take ICGx5, which clocks their
  memories about 25 ps earlier than release 1.0, and lane 0 takes ICGx8DC, about 7 ps later.
- A later pin costs setup on the read data into the deskew controller's column registers and
  hold at the memory's read address and enable pins. An earlier pin costs setup at those pins
  and hold on the read data. Sign-off times both at SS and FF.
- The enable leaves the regional gate's enable register, clocked at the trunk tap at about
  320 ps at SS, and is captured by the read gate at the matcher region's leaf level, 130 to
  185 ps later. It therefore needs hold delay. The ECO adds BUFx2 buffers in front of each
  gate's enable until its hold slack on the placement estimate reaches 30 ps. That is 10 ps
  above the flow's margin, because the estimate read the enables about 6 ps better than
  sign-off's extraction. On the routed database the enables have at least 36 ps of hold at
  SS and 22 ps at FF, and at least 579 ps of setup at SS.
- The ECO's enable wires pass lane 0's regional gate, beside the block's worst path (lane 0's
  ``rec_reset`` to the deskew controller), and took 0.1 ps from it at sign-off. One repeater
  of that path (``rebuffer9023``) is upsized in place, into free sites beside it, to gain it
  back.
- The gates and their enables meet setup and hold at SS and FF with no exception.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
   * - each disabled lane's 64x64, lanes 0 and 1 enabled, TT
     - 3.16 mW
     - 0.20 mW or less
   * - whole block, lanes 0 and 1 enabled, TT
     - 52.1 mW
     - 35.0 mW or less
   * - whole block, all eight lanes enabled, TT
     - 94.0 mW
     - 94.9 mW or less
   * - top setup slack at SS, and flat setup
     - +14.0, +20.2 ps
     - no lower
   * - hold, every mode and corner, top and flat
     - +19.0, +17.5 ps
     - 0 or more
   * - ``core_clk`` insertion, both modes
     - 584 ps
     - 600 ps or less
   * - ``core_clk`` skew, block, band, partition
     - 75, 50, 14 ps
     - 100, 80, 80 ps or less
   * - read gate enables, setup and hold at SS and FF
     - none
     - met, no exception

The ECO
~~~~~~~

The released RTL, benches and scripts stay as they are, so ``make`` rebuilds release 1.0's
database. The RTL change and the ECO's own test are one patch in ``eco/``, which
``make eco-src`` applies to a copy in ``build/eco/src``. ``flow/eco.mk`` synthesizes the patched
copy for sign-off's equivalence check, and ``flow/eco.tcl`` edits release 1.0's routed top:

- It removes each lane's buffer chain and places the gate on its spot, legalized with every
  other cell locked.
- It sizes the gates, adds the enables' hold buffers beside them, upsizes the repeater named
  above, and routes the touched nets incrementally.
- It lays the fillers again and writes the database, from which the flow's final report
  extracts the SPEF and merges the GDS.

The partition is not rebuilt, so its GDS and abstracts are release 1.0's. The ECO has its own
sign-off configuration, ``signoff/pte_top_eco.toml``, with the top's limits, a ``[frozen]``
table that holds ports, pins, pin order, outline and the placement of every release 1.0 cell
(the removed buffers listed with the reason), and the setup, hold and insertion targets as
goals. ``make eco-test`` runs the ECO's own test, which fails on release 1.0's RTL, and
``make signoff`` runs every own script on the ECO's database as well.

Speed grades
------------

The block comes in two grades with the same function, outline, pins and pin order, so that
either drops into the same place on the chip. The 1.125 GHz grade is release 1.1 (``core_clk``
at 888 ps). The 1.2 GHz grade runs ``core_clk`` at 833 ps. Both implement release 1.1's
function, the released RTL with the deskew read clock gate, and both use release 1.0's
partition layout. The ``lane_clk``, ``hclk`` and ``scan_clk`` periods are the same in both.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - sign-off configurations
     - ``pte_lane``, ``pte_top_eco``
     - ``pte_lane_1200``, ``pte_top_1200``
   * - constraints
     - ``constraints/pte_top.*.sdc``, ``constraints/pte_lane.*.sdc``
     - ``constraints/pte_top_1200.*.sdc``, ``constraints/pte_lane_1200.*.sdc``
   * - top layout
     - release 1.0's routed top with the read clock ECO (``build/pte_top_eco``)
     - a layout of its own from the patched RTL (``build/pte_top_1200``)
   * - partition layout
     - release 1.0's
     - release 1.0's, signed off at 833 ps

Constraints
~~~~~~~~~~~

Each grade's constraint file sets ``core_clk_period`` in ps and reads the level's own file from
the same folder, in which every budget that follows the ``core_clk`` cycle is derived from that
period. At 888 ps each derived value equals the value that release 1.1 wrote out.

.. list-table::
   :header-rows: 1

   * - budget
     - rule
     - 888 ps
     - 833 ps
   * - crossings between ``core_clk`` and ``hclk`` or ``lane_clk``, maximum delay
     - one core cycle
     - 888
     - 833
   * - ``core_rst_n`` and ``lane_rst_n`` at the top, maximum delay
     - one core cycle
     - 888
     - 833
   * - ``lane_rst_n`` in the partition, maximum delay
     - one core cycle less the top's 188 ps
     - 700
     - 645
   * - ``trig_*`` output delay
     - 45% of the cycle
     - 400
     - 375
   * - partition ``core_clk`` inputs, input delay
     - the top's drive (39.4% of the cycle) and 100 ps of skew
     - 450
     - 428
   * - partition ``core_clk`` outputs, output delay
     - the top's capture (50.7% of the cycle) and 100 ps of skew
     - 550
     - 522
   * - partition ``core_clk`` scan ports in functional mode
     - half the cycle
     - 444
     - 417

The ``lane_word`` and AHB-Lite budgets, the scan ports in shift mode, the top's ``core_clk``
scan ports (100 ps, set by the distance from the scan pins to the far chains) and the clock
uncertainties do not follow the ``core_clk`` cycle and are the same in both grades.

Clock tree of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk, its taps, the regional gates and the padding of the legs are those of the clock
plan. Five things differ from the 1.125 GHz grade, and ``flow/pte_top/grade_1200.mk`` and
``tools/tools.mk`` set them:

- The tree builder's skew bound is 100 ps, the grade's block skew target, rather than 80 ps.
  On the same placement this took the tree stage's worst setup from -54.7 to -15.2 ps.
- ``u_regs.deskew_auto`` takes its clock from one level nearer the root of the ungated leg's
  tree than its own leaf. The bit selects how every lane's marker is taken, so it fans out to
  the group decisions of all eight lanes, which sit on the matcher leg about 45 ps earlier than
  the ungated registers. The earlier launch gives its input paths more hold and less setup, and
  its output paths more setup and less hold.
- The deskew controller's group decisions (``u_deskew_ctrl.most``, ``scanning``,
  ``scan_done``, ``scan_lane`` and ``offset_pending``, 69 registers on eight leaf nets of the
  matcher leg) take their clock later, by useful skew written into the routed top. Their data
  come from the band's marker flags, which launch about 100 ps after these registers capture at
  SS, while every path out of them kept over 100 ps of setup before the change (56.5 ps or
  more after it, and hold into them keeps 16.1 ps or more at FF). A scripted stage
  (``flow/pte_top/routed_eco.tcl``, run from the routed repair) puts buffers (BUFx4f) ahead of
  those registers' clock pins alone, one leaf net at a time, until they capture at least 40 ps
  later: two buffers on each of the eight nets, 54.7 to 61.3 ps later on the router's
  extraction. Only the new buffers are placed, and the touched nets are routed again
  incrementally.
- The same stage sizes every buffer from the ``scan_clk`` port to the clock selects to BUFx12f.
  A repair buffer (BUFx3) there drove the selects at 62 ps of slew and put the late captured
  registers 3.6 ps over the 600 ps insertion target in shift mode. Sizing it up took 26.8 ps
  off every shift-mode arrival; functional mode does not pass these buffers.
- The routed top then gets the router's own setup repair at SS, to 15 ps of margin, and hold
  repair at FF, to 15 ps, before fill. The router's timing read the last failing endpoint
  10.6 ps better than sign-off, so the setup margin is 15 ps rather than 5.

The flow repairs hold in functional mode. Sign-off times hold at FF in both modes with these
skews in place.

The deskew memories' read gates are part of the grade's RTL from synthesis on, so the flow sizes
them with the rest of the tree rather than by the ECO's rule above: every lane's read gate is an
ICGx8DC. Their enables, the lane's regional gate enables, meet setup with at least 403.0 ps at
SS and hold with at least 39.8 ps at SS and 26.3 ps at FF. The top's 19 regional, matcher and
copied gates meet setup with at least 334.7 ps and hold with at least 26.3 ps at FF, and the
partition's 135 gates at 833 ps with at least 122.7 ps and 57.9 ps. All figures are from the
grade's clock report in run ``release_1_2``.

Figures of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From run ``release_1_2`` (the run record Release 1.2 gives the steps, and the Sloop-PTE clock
plan, 1.2 GHz grade, the clock tables).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz grade (release 1.1)
     - 1.2 GHz grade
   * - setup / hold slack, top, sign-off
     - +14.3 / +19.2 ps
     - +8.3 / +9.5 ps
   * - setup / hold slack, partition, sign-off
     - +161.3 / +17.9 ps
     - +107.9 / +17.9 ps
   * - setup / hold slack, flat
     - +20.2 / +17.6 ps
     - +16.3 / +16.0 ps
   * - ``core_clk`` insertion, functional / shift, SS
     - 528.2 / 583.8 ps
     - 549.0 / 576.8 ps
   * - ``core_clk`` skew, block / band / partition, balanced registers
     - 75.2 / 50.3 / 13.9 ps
     - 70.4 / 59.4 / 13.9 ps
   * - useful skew registers
     - none
     - 70, band spread 119.0 ps with them
   * - ``lane_clk`` insertion / skew
     - 240.7 / 16.7 ps at SS
     - 240.5 / 16.7 ps at SS (20.2 ps at FF)
   * - SLVT share, top / partition
     - 4.8% / 0.7%
     - 5.9% / 0.7%
   * - power on the workload, top, TT
     - 101.2 mW
     - 105.7 mW

Spare cells and metal-only changes
----------------------------------

Release 1.3's top keeps spare cells in its base layers, so that a logic fix after tape-out
costs metal and via masks only. The base layers (``pte_top_spare``) implement release 1.1's
function at 888 ps on release 1.0's partition layout, with the outline, ports, pins and pin
order of release 1.1's top. The partition holds no spares, so a metal-only fix must lie in the
top. Release 1.3 uses the spares once, for the trigger count change in the Sloop-PTE interface,
section Trigger status by release, as a metal-only ECO (``pte_top_metal``).

Spare groups
~~~~~~~~~~~~

Every group holds the same eleven RVT cells, named ``spare_g<N>_<role>``. RVT keeps the
leakage of cells that do nothing low, and every cell of a group is free to change its Vt class
in a later full mask set.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - use in a fix
   * - ``inv``
     - INVx2
     - polarity, and the select inverter of a mux
   * - ``buf``
     - BUFx2
     - drive, or splitting a net that a fix loads
   * - ``nand2_a``, ``nand2_b``
     - NAND2x1
     - two-input logic (two per group, since most fixes are gates of two inputs)
   * - ``nor2_a``, ``nor2_b``
     - NOR2x1
     - two-input logic
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - and-or terms, and a NOR2 or NAND2 with one input held low
   * - ``ao22``
     - AO22x1
     - a 2:1 mux with the inverter (the library has no mux cell), and a correction of a
       register's next state in one gate
   * - ``sdfh``
     - SDFHx1
     - a spare register (the library's only scan flop)
   * - ``tielo``
     - TIELOx1
     - holds every input of the group low

Each input of a group is tied to its ``tielo`` cell's net, ``spare_g<N>_lo``, and every output
is open. The spare flop's clock pin is on that net too, so it is no clock sink, joins no chain
and gets no tree. The chain list and the floorplan check leave a spare flop out only while its
CLK, D, SE and SI are all on its group's ``spare_g<N>_lo``, so a spare flop that a fix puts to
use counts as a design flop and must join a chain. The clock trunk script and the clock report
leave cells named ``spare_`` at the top level out by that name. Each rule has its reason beside
it. Every gate of a group is marked don't-touch, so that repair leaves it
alone. The spare flop is not, because the tree builder stops on a don't-touch flop.

Count and placement
~~~~~~~~~~~~~~~~~~~

The share is about 2% of the top's own cells, the cells of the top that are not fill, decap,
tap or macros. Release 1.1's routed top holds about 40,400, so 2% is 808 cells, or 73 groups
of 11. The placement below starts from 72 groups and adds groups for reach, which gave 74
groups and 814 cells. Groups are placed with the density of the registers:

- after global placement, and after the chains are stitched, 72 sites are found by k-means over
  the registers' places, and each site moves to the register nearest to it, which lies in the
  standard cell area and never on a macro;
- sites are added at the register farthest from any site until every register lies within
  32 um of one (two were added in the release run);
- a group's cells stand in two columns of six rows around the site, 2.7 um wide, so that a
  group also fits the channels beside the memories, and a group whose site lies in the
  matcher's fence joins the fence.

The reach is 40 um (Manhattan, cell centre to the nearest cell of each required role). The
32 um for the site leaves 8 um for the group's own size and for legalization.

A spare 40 um away adds about 80 um of wire to the net that it breaks into, or 14 fF at the
flow's 0.17 fF/um. At the slow corner an AO22x1 takes about 110 ps into that load (101 ps at
11.5 fF and 175 ps at 23 fF in the kit's tables), so a fix of one gate needs about 120 ps of
setup slack on its path, and one of four spare levels about 400 ps. Nothing on the path can be
resized in metal. The base layers are therefore repaired to 60 ps of setup margin in placement
and after the tree, and to 40 ps on the routed database (``flow/pte_top/grade_spare.mk``).
That left +55.6 ps on the worst path at sign-off (func, SS), and 208 of the 10,553 endpoints
in functional mode below 120 ps (none in shift mode). A fix whose new logic lands on one of
those 208 endpoints must find its slack elsewhere, such as a correction taken from an earlier
net, or needs a full mask set.

Cell counts
~~~~~~~~~~~

Spares count apart from the design's cells. The requirements' cell estimate is compared with
the counts without them, and the limits' cell ceiling holds with them in.

.. list-table:: Base layers (``pte_top_spare``), placed cells without fill, decap and tap cells
   :header-rows: 1

   * - item
     - without spares
     - spares
     - with spares
   * - top
     - 39,341
     - 814 (74 groups)
     - 40,155
   * - eight partitions
     - 113,288
     - none
     - 113,288
   * - block
     - 152,629
     - 814
     - 153,443

The top's own cells are 18,631 named by synthesis and 20,710 added by layout (clock tree,
hold and repair buffers). The spares are 2.07% of the top's own cells and 0.53% of the
block's.

Metal-only ECO
~~~~~~~~~~~~~~

``flow/metal.mk`` runs the ECO on the routed database of the base layers. It synthesizes the
changed RTL with the base layers' script, for sign-off's equivalence check and for the search
of the changed logic. ``flow/metal_patch.py`` then pairs the registers of both netlists by name
and simulates both on the same random register states and inputs, with address words weighted
to the register map. Registers whose next state differs are the changed logic. For each, it
takes the smaller of two forms:

- a correction of the routed next state O, (O & B) | (C & D) in one AO22, with B, C and D
  products of routed nets found by their values, the latest of them (by cell levels) on its
  own pin;
- the new netlist's logic, cut wherever a net carries the values of a routed net.

The patch is mapped onto the spares' functions, checked on a second and a third set of random
vectors, and each gate takes the nearest free spare. A patch net with more than four loads, or
a routed net that gains more than two, is split by a copy of its driver or by a spare buffer.
``flow/metal_eco.tcl`` then rewires the spares on the routed database and routes the touched
nets again. It adds, removes, moves and resizes no cell and keeps the fill, and sign-off's
frozen check holds ``base_layers``, ports, pins, pin order and outline against the base
layers' DEF. The router also moves some wires of nets that were not touched, so more nets
change than the patch touches. The run record Release 1.3, metal-only ECO, lists the spares
used and the shapes changed on each layer.
