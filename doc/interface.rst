Sloop-PTE interface
===================

This note fixes everything that is visible at the ports and registers of ``pte_top`` and of the lane
partition ``pte_lane``. The testbench, the reference model and the RTL are written from it. Where two
requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Conventions
-----------

- A symbol is nine bits, ``{K, byte}``, written as ``K28.5`` or ``D10.2``. In hexadecimal, K28.5 is
  ``1BC`` and D10.2 is ``04A``.
- A 10-bit code is written ``abcdeifghj``. Bit ``a`` is sent first and is held in bit 0 of a code field.
- ``lane_word[0]`` is the earliest bit of a 20-bit word. Bits 0 to 9 of an aligned word form symbol 0,
  bits 10 to 19 symbol 1, and symbol 0 is the earlier symbol.
- Register addresses are byte addresses. Every register is 32 bits wide, and fields not listed read 0
  and ignore writes. Fields without a stated reset value reset to 0.
- All cycle counts in this note are core cycles (``core_clk``: 0.888 ns in the 1.125 GHz grade,
  0.833 ns in the 1.2 GHz grade) unless another clock is named. Both grades have the same ports,
  registers and behaviour in core cycles, but for the ``MATCH_STATUS`` trigger count and ``ID``:
  the 1.125 GHz grade of releases 1.3 and 1.4 has the count rule of release 1.3 (see Trigger status by
  release). This note describes release 1.4, whose repairs the Sloop-PTE release notes list with
  the earlier releases that lack them.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``lane_clk0`` .. ``lane_clk7``
     - in
     -
     - Forwarded CDR clock of each channel, 81 to 405 MHz. In shift mode, the tester's shift clock.
   * - ``lane_rst_n0`` .. ``lane_rst_n7``
     - in
     - async
     - Lane reset, active low. Resets both domains of that lane.
   * - ``lane_word0[19:0]`` .. ``lane_word7[19:0]``
     - in
     - ``lane_clkN``
     - Recovered 20-bit word, captured on the rising edge.
   * - ``core_clk``
     - in
     -
     - Core clock: 1.125 GHz, or 1.2 GHz in the 1.2 GHz grade.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``trig_out``
     - out
     - ``core_clk``
     - One-cycle trigger pulse.
   * - ``trig_state[7:0]``
     - out
     - ``core_clk``
     - State entered by the transition that triggered. Held until the next trigger.
   * - ``trig_time[63:0]``
     - out
     - ``core_clk``
     - Timestamp of the trigger: EB read cycle of the completing symbol plus 16. Held until the next trigger.
   * - ``hclk``
     - in
     -
     - 250 MHz AHB-Lite clock.
   * - ``hresetn``
     - in
     - async
     - AHB-Lite reset, active low.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs. ``ahb_hresp`` is 1 for ERROR.
   * - ``scan_clk``
     - in
     -
     - 100 MHz shift clock, selected at the ``core_clk`` and ``hclk`` roots by ``test_mode``.
   * - ``scan_en``
     - in
     -
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     -
     - Selects ``scan_clk`` and holds every reset synchronizer inactive. Low in functional mode.
   * - ``scan_in[26:0]``, ``scan_out[26:0]``
     - in, out
     -
     - Chains. Bits ``3*N`` to ``3*N+2`` are lane N's chains 0 to 2, bits 24 and 25 the top's
       ``core_clk`` chains and bit 26 the top's ``hclk`` chain. ``scan_out`` reads 0 in the RTL.

Lane partition ports
--------------------

Every output of ``pte_lane`` is driven by a register. Inputs marked ``core_clk`` come from registers
of the top on the same regional clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``lane_clk``
     - in
     -
     - Forwarded clock. The partition's lane_clk root gate lies behind this pin.
   * - ``lane_rst_n``
     - in
     - async
     - Lane reset from the top-level pin.
   * - ``lane_word[19:0]``
     - in
     - ``lane_clk``
     - Recovered word.
   * - ``core_clk``
     - in
     -
     - The lane's regional gated core clock.
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - Synchronized core reset, active low. Resets the lane's configuration registers and, with the
       lane datapath, everything else.
   * - ``core_lane_en``
     - in
     - ``core_clk``
     - Lane enable. Low holds the lane datapath of both domains in reset and, once that reset has
       acted, stops the lane_clk root gate.
   * - ``core_time[9:0]``
     - in
     - ``core_clk``
     - Low ten bits of the timestamp, aligned by the top so that it equals the timestamp of the cycle in
       which the partition samples it.
   * - ``rec_valid``
     - out
     - ``core_clk``
     - A record is presented this cycle. At most one per cycle.
   * - ``rec_data[51:0]``
     - out
     - ``core_clk``
     - The record (see Record).
   * - ``rec_reset``
     - out
     - ``core_clk``
     - The lane datapath is in reset. The top holds this lane's band registers in reset while it is 1.
   * - ``rec_train``
     - out
     - ``core_clk``
     - The raw word has shown the D10.2 bit pattern at either bit phase for the last 8 words, whether
       or not the lane is locked.
   * - ``rec_locked``
     - out
     - ``core_clk``
     - The aligner is locked, synchronized into ``core_clk``. It is 0 from the second cycle after
       ``rec_reset`` rises until after ``rec_reset`` falls.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``core_clk``
     - Configuration request, four-phase. Address and data are stable while ``cfg_req`` is 1.
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``core_clk``
     - Acknowledge. ``cfg_rdata`` is valid while ``cfg_ack`` is 1.
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     -
     - Chain 0 is shifted by ``lane_clk``, chains 1 and 2 by ``core_clk``.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The partition samples ``cfg_req``. On a rising request it performs the access once and raises
``cfg_ack``, holding ``cfg_rdata``, four cycles after the request. After reset a request is served only
once it has been seen low. The port leaves reset two cycles after ``core_rst_n`` rises and samples
``cfg_req`` at the next edge, so ``cfg_req`` must be low at the first three rising edges of ``core_clk``
after the rise. The top's master meets this, because an AHB-Lite access takes longer than that to reach
a partition. The port lowers ``cfg_ack`` after it sees ``cfg_req`` low. The master
raises a new request only after it has seen ``cfg_ack`` low. A write takes effect in the cycle that
``cfg_ack`` rises. The configuration registers are reset only by ``core_rst_n``, so a disabled lane
answers and keeps its settings.

Lane word alignment and decoding
--------------------------------

- While unlocked, the aligner searches a 39-bit window (the previous 19 bits and the current word) at
  each of 20 bit offsets for the 7-bit comma ``0011111`` or ``1100000`` in bits ``abcdeif``. That is
  present in K28.1, K28.5 and K28.7. Window bit 0 is its earliest bit (bit 1 of the previous word), and
  the offset is the window bit at which the comma starts. The first offset found (lowest offset first)
  is locked. The window of the first word captured after a datapath reset is searched only at offset
  19, where a comma lies wholly in that word, so the reset value never completes a comma.
- While locked, each code error adds 1 to an error counter, and 64 symbols in a row without a code error
  clear it. The counter takes a word's two symbols in order, symbol 0 first. It saturates at 255, and
  one word can add 2.
- When the counter reaches ``LANE_CTRL.err_limit`` the lock is dropped. The word that reached the limit
  is still written, the three words behind it are discarded, and the search starts again with the word
  after them, whose window holds the last 19 bits of the third. An ``err_limit`` of 0 never drops lock.
- Two decoders handle symbol 0 and symbol 1 of a word. The running disparity is carried from symbol 0 to
  symbol 1 and from symbol 1 to the next word's symbol 0. A code that is not in the 8b/10b table is a
  code error. A valid code of the wrong disparity is a disparity error, and the running disparity is then
  taken from the code received. The running disparity starts negative at lock.
- Only words received while locked are written to the elastic buffer, so the record's ``locked`` bit
  is always 1. The word that holds the comma is the first locked word, with the comma as symbol 0.
  ``LANE_STATUS`` gives the window offset (0 to 19).
- A code error decodes as byte 00 with K clear. It is not descrambled and never counts as a training
  or marker symbol. The running disparity after it follows each sub-block's count of ones.
- The valid K codes are K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7.

Elastic buffer and SKP removal
------------------------------

- 32 entries, one per word. Each holds two decoded symbols with their code, flags and a keep bit.
- USB 3 (``LANE_CTRL.proto`` = 0): a SKP ordered set is two consecutive SKP symbols (K28.1). Both are
  written with keep clear. A single K28.1 is kept. Pairs are formed in arrival order and never span a
  gap in locked words. A K28.1 with a disparity error still counts, one with a code error does not.
- DisplayPort (``proto`` = 1): nothing is removed.
- The read side delivers the next kept symbol in each core cycle in which one is available. The first
  kept symbol after a removed SKP set carries ``skp_removed``.

Descrambling
------------

The descrambler is the LFSR ``x^16 + x^5 + x^4 + x^3 + 1``, seeded with ``FFFF``. It is reset by COM
(K28.5) in USB 3 and by SR (K28.0) in DisplayPort, and advances once for every delivered symbol except
the symbol that reset it. It reseeds on COM or SR whether or not descrambling is enabled. When ``LANE_CTRL.descramble`` is 1, a D symbol's byte is XORed with the
LFSR's eight output bits. Training sets (TS1, TS2, TPS1 to TPS3) are recognised on the undescrambled
byte. The record carries the descrambled byte, and the pattern compare uses it.

Ordered sets
------------

A set is flagged on its last symbol (``os_end`` = 1, ``os_type`` as below). Recognition uses the
decoded, undescrambled symbols, as delivered by the elastic buffer.

.. list-table::
   :header-rows: 1

   * - ``os_type``
     - name
     - protocol
     - symbols (first to last)
   * - 1
     - TS1
     - USB 3
     - K28.5 x4, two D symbols of any value, D10.2 x10
   * - 2
     - TS2
     - USB 3
     - K28.5 x4, two D symbols of any value, D5.2 x10
   * - 3
     - TPS1
     - DisplayPort
     - D10.2 x10. After one set is flagged, the next ten are counted afresh.
   * - 4
     - TPS2
     - DisplayPort
     - K28.5, D11.6, K28.5, D11.6, D10.2 x6
   * - 5
     - TPS3
     - DisplayPort
     - (K28.5, D11.6) x4, D10.2 x2
   * - 6
     - TPS4
     - DisplayPort
     - K28.0, K23.7, K23.7, K28.0 (the scrambler-reset sequence that frames the scrambled pattern)

0 means no set. Code 7 is not used.

Markers
-------

- USB 3: the first kept symbol after a removed SKP set.
- DisplayPort: BS (K28.5) or SR (K28.0) that follows at least 96 symbols that held no BS or SR.
- The marker flag is set on the first symbol of a marker set only. The DisplayPort gap count starts at
  0 after reset, so no marker is flagged in a lane's first 96 symbols. In DisplayPort the 96-symbol rule
  keeps TPS2 and TPS3, which repeat K28.5 every 10 symbols or less, from giving markers.

Pattern compare
---------------

``NUM_PATTERNS`` (``pte_pkg``) pattern slots, each of eight symbols with a 9-bit value and a 9-bit
mask (1 compares the bit). In each cycle that a symbol is delivered, slot ``p`` hits when the eight most
recent symbols, the newest as symbol 7, equal the value in every masked bit. ``PATTERN_ENABLE`` bit
``p`` must be 1. Slots at or above ``NUM_PATTERNS`` never hit and their registers read 0. The history
starts empty after reset, and a slot cannot hit before eight symbols have arrived. A lock drop and the
next lock clear none of the pattern history, the DisplayPort gap count or a pending ``skp_removed``.
These count delivered symbols only.

Record
------

One record per delivered symbol, 52 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``code``
     - received 10-bit code, bit ``a`` in bit 0
   * - 17:10
     - ``data``
     - decoded byte, descrambled when the descrambler is active on a D symbol
   * - 18
     - ``k``
     - K symbol
   * - 19
     - ``code_err``
     - code not in the table
   * - 20
     - ``disp_err``
     - disparity error
   * - 21
     - ``rd``
     - running disparity after this symbol (1 positive)
   * - 33:22
     - ``hit[11:0]``
     - pattern slot hits, slot 0 in bit 22
   * - 36:34
     - ``os_type``
     - ordered-set type, valid with ``os_end``
   * - 37
     - ``os_end``
     - last symbol of an ordered set
   * - 38
     - ``marker``
     - lane-common marker
   * - 39
     - ``skp_removed``
     - first kept symbol after a removed SKP set
   * - 40
     - ``scr_active``
     - descrambler enabled and applied to this symbol
   * - 41
     - ``locked``
     - the aligner was locked
   * - 51:42
     - ``time``
     - EB read cycle, modulo 1024

Lane registers
--------------

Reached through the top at ``0x1000 + 0x400*N + 4*cfg_addr`` for lane N.

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - name
     - access
     - fields
   * - 0x00
     - ``LANE_CTRL``
     - RW
     - [0] ``proto`` (0 USB 3, 1 DisplayPort), [1] ``descramble``, [15:8] ``err_limit`` (reset 8)
   * - 0x01
     - ``LANE_STATUS``
     - RO
     - [0] locked, [1] ``rec_train``, [2] datapath in reset, [12:8] locked bit offset, [23:16] error counter
   * - 0x02
     - ``PATTERN_ENABLE``
     - RW
     - [11:0] one bit per slot; bits at or above ``NUM_PATTERNS`` read 0
   * - 0x03
     - ``LANE_INFO``
     - RO
     - [3:0] ``NUM_PATTERNS``
   * - 0x40 + 8p + s
     - ``PATTERN[p][s]``
     - RW
     - [8:0] value, [24:16] mask, for symbol s (0 oldest) of slot p

``LANE_STATUS`` reads 0 in its lock, offset and error counter fields from the end of a datapath
reset until the aligner first locks. After a lock drop the error counter reads 0 and the offset keeps
the dropped lock's value until the next lock.

``LANE_CTRL`` is used in both of the lane's clock domains. A write at any time reaches both together,
at the lane's next datapath reset or enable. A write to a pattern
register while the lane runs takes effect from the next delivered symbol, and may also apply to up to
two symbols delivered just before it. A slot changed one symbol register at a time may hit on a mix of
old and new symbols in between. To
change a pattern without that, clear its ``PATTERN_ENABLE`` bit first.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - block and release identifier (see Trigger status by release)
   * - 0x0004
     - ``LANE_ENABLE``
     - RW
     - [7:0] one bit per lane
   * - 0x0008
     - ``DESKEW_GROUP``
     - RW
     - [3N+2:3N] group of lane N (0 to 7)
   * - 0x000C
     - ``DESKEW_CTRL``
     - RW
     - [0] ``auto`` (1 aligns on markers), [1] ``realign`` (write 1 realigns every group, reads 0), [23:8] ``timeout`` in core cycles (reset 256; 0 counts every lane as timed out; keep it below 640, see Trigger latency)
   * - 0x0010
     - ``DESKEW_STATUS``
     - RO / W1C
     - [7:0] lane present, [15:8] lane aligned, [23:16] overflow (sticky, write 1 to clear)
   * - 0x0020 + 4N
     - ``DESKEW_OFFSET[N]``
     - RW
     - [5:0] lane N's offset in symbols. Written by alignment while ``auto`` is 1.
   * - 0x0040
     - ``MATCH_CTRL``
     - RW
     - [0] ``run``, [15:8] ``start`` state
   * - 0x0044
     - ``MATCH_STATUS``
     - RO / W1C
     - [7:0] state, [8] running, [16] triggered (sticky, write 1 to clear), [31:24] trigger count. The count and a clear in a trigger cycle follow the release (see Trigger status by release).
   * - 0x0048
     - ``TIME_CTRL``
     - RW
     - [0] ``clear`` (write 1, reads 0)
   * - 0x0050
     - ``TIME_LOW``
     - RO
     - timestamp [31:0]; reading it latches [63:32] for ``TIME_HIGH``
   * - 0x0054
     - ``TIME_HIGH``
     - RO
     - latched timestamp [63:32]
   * - 0x1000 to 0x2FFF
     - lane registers
     -
     - see Lane registers
   * - 0x8000 + 16s + 4w
     - ``TABLE[s][w]``
     - RW
     - word w (0 lowest) of row s of the state table

Any other address in the 64 KiB window reads 0 and ignores writes. A transfer with ``ahb_hsize`` other
than 2 (word) gets ERROR.

Trigger status by release
~~~~~~~~~~~~~~~~~~~~~~~~~

``triggered`` and the trigger count of ``MATCH_STATUS`` take every core cycle in which ``trig_out`` is
1. A write of 1 to bit 16 acts in the cycle in which the register block takes the write. Software cannot
choose that cycle, so a clear can meet a trigger whenever the matcher runs. Release 1.3 changed the count
rule and gave the block a new ``ID``, so that software can tell the two rules apart.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - releases 1.0 to 1.2 and the 1.2 GHz grade
     - releases 1.3 and 1.4, 1.125 GHz
   * - ``ID``
     - ``5054_4501``
     - ``5054_4502``
   * - trigger at a count of 255
     - the count wraps to 0
     - the count stays at 255
   * - write of 1 to bit 16 without a trigger in its cycle
     - ``triggered`` is cleared and the count is kept
     - ``triggered`` and the count are cleared
   * - write of 1 to bit 16 with a trigger in its cycle
     - the trigger wins: ``triggered`` is 1 and the count goes up by one
     - ``triggered`` is 1 and the count is 1
   * - ``core_rst_n``
     - ``triggered`` and the count are cleared
     - ``triggered`` and the count are cleared

State table
-----------

256 rows of 128 bits, one per state, in ``pte_ram256x128``. No reset clears the rows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``next_match``
     - state entered when the condition holds
   * - 15:8
     - ``next_expire``
     - state entered when the count reaches ``limit``
   * - 31:16
     - ``limit``
     - count limit; 0 never expires
   * - 39:32
     - ``lane_mask``
     - lanes that the condition looks at
   * - 44:40
     - ``event``
     - event number (see Events)
   * - 46:45
     - ``combine``
     - 0 any masked lane, 1 every masked lane, 2 no masked lane, 3 always. With an empty ``lane_mask``,
       combine 1 and 2 always hold and combine 0 never does.
   * - 47
     - ``trigger``
     - a match transition pulses ``trig_out``
   * - 48
     - ``count_matches``
     - 0: count cycles in the state; 1: count matches, and advance on the ``limit``-th
   * - 127:49
     - reserved
     - stored and read back, no function

Table writes of words 0 to 2 go to a holding register. A write of word 3 writes the whole row. A read
of any word reads the row. A table access of any word while ``MATCH_CTRL.run`` is 1 gets ERROR and
changes nothing.

Matcher
~~~~~~~

When ``run`` rises the matcher enters ``start``. In each following cycle it reads the current row and
evaluates the condition against the column presented that cycle. The count starts at 0 on entry to a
state.

- ``count_matches`` = 0: if the condition holds, enter ``next_match``. Else the count goes up by one,
  and when it reaches ``limit`` the matcher enters ``next_expire``.
- ``count_matches`` = 1: if the condition holds the count goes up by one, and on reaching ``limit``
  the matcher enters ``next_match``. A cycle without a match enters ``next_expire`` when ``limit`` is not 0.
  With ``limit`` 0 the 16-bit count wraps, and the matcher enters ``next_match`` on the 65536th match.
- A transition to the same state restarts its count.
- A match transition from a row with ``trigger`` set pulses ``trig_out``, sets ``trig_state`` to the
  state entered and ``trig_time`` as below.

Clearing ``run`` stops the matcher at once. It then holds its state for reading.

Events
~~~~~~

Each lane's record in a column is decoded into event bits. A lane without a record in the column has
only events 0 and 24 to 27 as they are.

.. list-table::
   :header-rows: 1

   * - event
     - true for a lane when
   * - 0
     - the lane has a record in the column
   * - 1 to 12
     - pattern slot 0 to 11 hits
   * - 13, 14
     - TS1, TS2 ends
   * - 15 to 18
     - TPS1 to TPS4 ends
   * - 19
     - marker
   * - 20
     - code error
   * - 21
     - disparity error
   * - 22
     - K symbol
   * - 23
     - first symbol after a removed SKP set
   * - 24
     - lane absent: enabled but not delivering in its group's columns, aligning included
   * - 25
     - ``rec_train`` (D10.2 bit pattern, delivered without deskew or lock)
   * - 26
     - a member of the lane's group overflowed; cleared when the lane's next alignment completes
   * - 27
     - lane not running: disabled or in reset, not locked (``rec_locked`` is 0), or timed out
   * - 28 to 31
     - never true

Deskew
------

- Each enabled lane belongs to the group in ``DESKEW_GROUP``. Lanes of different groups never wait for
  each other.
- A lane is present in its group when it is enabled, out of reset, locked (``rec_locked`` is 1), and
  has delivered a record within the last ``timeout`` cycles. A lane that is not present is dropped from
  its group and shows as absent. It rejoins only through an alignment.
- A lane that has timed out stays timed out until its next record, so raising ``timeout`` never brings
  back an absent lane.
- Each lane's records go to its own ``pte_rf64x64``. A group's column is read when every present member
  has a record waiting. The column holds one record from each present member.
- Alignment (``auto`` = 1) starts when a lane becomes present, on ``realign``, on a ``DESKEW_GROUP``
  write that changes any lane's group (every group), on an overflow, and when markers disagree. Every
  alignment first flushes all members' memories. Each member then drops records up to its next marker,
  and the group's column starts when every present member holds a marker at the head. A member whose
  memory holds more than 50 records while its marker waits at the head drops that marker and seeks the
  next. When the column starts, ``DESKEW_OFFSET`` of each lane is the group's largest buffered level
  less the lane's own (at most 48 for skew within the specification, saturating at 63).
- While aligned, a marker in one member's record of a column must be matched by markers in every
  member's record of that column. Otherwise the group realigns.
- With ``auto`` = 0 each lane drops ``DESKEW_OFFSET`` records counted from the alignment's flush, and
  the column starts once all present members have done so. Disagreeing markers start no alignment.
- A deskew memory is full at 63 records. The last of its 64 entries is kept free, because a column
  read leaves its entry one cycle after the read is decided. A full memory in any member stops the
  group's columns, flushes every member's memory, sets that lane's overflow bit and event 26, and
  starts an alignment among the lanes still present. The record that meets the full memory is lost.

Trigger latency
---------------

The trigger pulse follows the EB read of the symbol that completed the condition by at most 16 core
cycles plus that record's deskew offset. The offset is the difference between the record's ``time``
field and the latest ``time`` field among the records of its group in the same column. It counts core
cycles, so below one symbol per core cycle it exceeds the lane's ``DESKEW_OFFSET`` in symbols. The first
column after an alignment is read in the cycle that the last member's marker reaches the head of its
memory, so it gets no extra wait. The completing record is the youngest record among the masked lanes
that have one in the column. With none (combine rule 2 or 3 on an empty column), the offset is 0 and the
time is that of a record read without waiting. A column that waits for a member which then leaves
(disabled, in reset, unlocked or timed out) is read when the member leaves, and its trigger comes that
much later. ``trig_time`` is unaffected while ``timeout`` is below 640, because a member whose
``lane_clk`` stops holds such a record for up to the timeout plus the group's skew.

``trig_time`` is the completing record's EB read cycle plus 16, rebuilt from its 10-bit ``time``, so the
timebase's constant is exact whatever the offset. The rebuild is exact while the record is under 1024
cycles old at the trigger. That holds while the lanes of a group carry the same symbols, SKP sets
included, within 48 symbols of skew, since a record whose members keep delivering then waits at most
the group's skew (about 335 core cycles at 81 MHz with 0.5% down-spread, 357 in the 1.2 GHz grade). A
``TIME_CTRL.clear`` within 1024 cycles before a trigger can give a wrapped ``trig_time``.

Resets
------

Every reset is asserted asynchronously into a reset synchronizer of each domain it reaches and
released synchronously. The synchronizer's output passes through two more flops of the receiving
domain, so that its assertion is synchronous too. While a reset is active, the clock gates of the logic
that it clears are held open. On release, the clocks run before the reset ends.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - the whole core_clk domain, every lane's datapath and configuration, and the AHB-Lite response
       logic. An access whose response completes on the first two ``hclk`` edges after ``core_rst_n``
       falls can end OKAY with the data that the core returned. Every later one ends with a two-cycle
       ERROR response, and an access during reset gets ERROR.
     - 16 cycles of the slowest running ``lane_clk`` (198 ns at 81 MHz)
   * - ``lane_rst_n``\ N
     - lane N's datapath in both domains and its band registers in the top. Configuration is kept.
     - 16 cycles of that ``lane_clk``
   * - ``hresetn``
     - the AHB-Lite slave. The core finishes any access it has started, and the slave starts no new one
       until the core's acknowledge of the last one has fallen.
     - 8 ``hclk`` cycles
   * - ``LANE_ENABLE`` bit cleared
     - as ``lane_rst_n`` of that lane, held while the bit is 0
     - not applicable

No port accepts a transfer while the logic behind it is in reset. ``ahb_hreadyout`` is 1 from the third
``hclk`` edge after ``hresetn`` falls until it rises, and transfers presented then are ignored. A write
whose request has reached the core before ``hresetn`` falls is done, and one still in its address phase
is dropped. Every access gets ERROR until ``core_rst_n`` has passed the ``hclk`` synchronizer and its two
further stages, four ``hclk`` edges after release, so the first access after a core reset can get
ERROR. After ``hresetn`` alone, a transfer whose address phase is sampled on the second ``hclk`` edge
after ``hresetn`` rises, or later, is served: ``ahb_hreadyout`` stays low in its data phase until the
slave has left reset. One sampled earlier completes at once and is ignored. Lane words are ignored while the lane's datapath is in reset. A lane whose ``lane_clk`` is not running
stays in reset with ``rec_reset`` at 1.

Contention
----------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB-Lite table access and the running matcher
     - the access gets ERROR; the matcher is not disturbed
   * - ``run`` cleared while a table access waits
     - cannot happen, since the slave serves one access at a time
   * - write of 1 to ``MATCH_STATUS`` bit 16 and a trigger in the same cycle
     - ``triggered`` is 1 after it, also where it was 0. The count is 1 with release 1.3's count
       rule and goes up by one with the earlier rule (see Trigger status by release).
   * - configuration write and a running pattern compare
     - the write applies from the next delivered symbol (see Lane registers)
   * - ``LANE_ENABLE`` change and traffic
     - a cleared lane leaves its group at once and its records in flight are dropped; a set lane joins
       after alignment
   * - ``DESKEW_OFFSET`` write while ``auto`` is 1
     - the write is taken, and the next alignment overwrites it
   * - ``DESKEW_OFFSET`` write while ``auto`` is 0
     - applies at the lane's next rejoin or ``realign``
   * - a record written and a column read at one deskew memory entry
     - cannot happen, since the memory is full at 63 records and the entry of a read in flight is never
       written (see Deskew)
