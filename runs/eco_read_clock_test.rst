Read clock gate ECO, own test
=============================

In release 1.0 every lane's deskew register file (``g_band[n].u_deskew_rf``) reads on
``match_gclk``, which runs while any lane is enabled, so a disabled lane's memory keeps toggling
its read clock. The ECO (``eco/read_clock_gate.patch``) adds a ``pte_clock_gate`` per lane,
``u_read_gate``, on ``match_gclk`` with ``lane_gate_en[n]`` as its enable, and feeds its output to
the memory's read clock. That enable is open in the wake, on and sleep states and during a
configuration access to the lane, so the read clock starts 8 cycles before ``lane_run`` rises and
stops 16 cycles after a disable.

The same patch adds the testbench ``tb/pte_read_clock_tb.sv``. ``make eco-test`` applies the patch
(``make eco-src``) and runs ``tools/eco_test.mk``, which simulates the bench on three copies of the
RTL with seeds 1 and 2.

Checks
------

- Read clock. A lane counts as closed once its ``LANE_ENABLE`` bit has been 0 for 20 core cycles
  and its ``cfg_gate_hold`` bit low for 3. The bit clearing, the 16-cycle sleep hold, the state
  change and the gate's enable register take 19 edges, so one cycle is spare. Any rising edge at
  ``g_band[n].u_deskew_rf.read_clk`` of a closed lane fails the run (``READ_CLOCK FAIL``). The
  bench also counts every lane's read clock edges over windows of 400 core cycles, in which each
  disabled lane must show none while the matcher clock runs for all 400.
- Read data. A shadow of each memory follows its write port (clock, enable, address, data and
  mask). At every ``match_gclk`` edge with the memory's ``read_en`` high the bench takes the
  expected word from the shadow, and at the next ``match_gclk`` edge it compares the memory's
  ``read_data`` with it (``READ_DATA FAIL`` with lane, address and times). The reads are judged
  on the matcher clock and not on the gated one, so a read that lost its edge leaves the previous
  word at the port and fails. A read of an entry that was never written fails as well.
- Scenarios. The run fails (``SCENARIO FAIL``) unless each disable met a read in flight, each
  rejoin had 64 reads of the lane checked, and each window saw the matcher clock and traffic.

The traffic comes from the locked bench's lane transmitter: DisplayPort data on a 405 MHz link
with a marker every 110 symbols, every lane in DisplayPort mode, one deskew group aligned on
markers, a random skew of 0 to 16 symbols per lane and random lane clock phases. Lanes 0 to 3
and 6 are enabled, and lanes 4, 5 and 7 never are. In a running group the deskew control reads in
288 of 400 cycles, which is the rate of the records.

The sequence is:

1. A window with lanes 4, 5 and 7 disabled.
2. For lane 2 and then lane 6: a disable through ``LANE_ENABLE`` with a read in flight, a window
   with the lane disabled, a ``LANE_STATUS`` read of the lane (its gate opens for the access and
   must close again), and a rejoin with at least 64 of its reads checked.

A disable takes effect in the first core cycle with ``lane_run`` low. The bench prints
``read_en`` and ``read_pending`` of that cycle, and counts the disable as one with a read in
flight only when ``read_en`` is high, because that read is still to be taken by the memory after
``lane_run`` has fallen. A try without it is undone (the lane is enabled again and realigned) and
repeated at another instant, up to 12 times.

Runs
----

``make eco-test`` on a working copy of 1470a33 took 19 s with 4 threads for all six runs. The
release case takes ``rtl/`` as committed with the bench from ``build/eco/src/tb``. The fault case
applies ``tests/faults/read_gate_lane_run.patch`` on top of the ECO's copy, which gates the read
clock with ``lane_run[n]``.

.. list-table::
   :header-rows: 1

   * - figure (seed 1)
     - release 1.0
     - ECO
     - fault
   * - read clock edges of lanes 4, 5 and 7 in the first window
     - 400 each
     - 0
     - 0
   * - read clock edges of lane 4 while closed, whole run
     - 3671
     - 0
     - 0
   * - read clock edges of lane 2 from its disable until it counts as closed
     - 20
     - 19
     - 1
   * - reads checked, all lanes
     - 8226
     - 8226
     - 8226
   * - read data mismatches
     - 0
     - 0
     - 3
   * - result
     - FAIL, read clock alone
     - PASS
     - FAIL, read data alone

Seed 2 gives the same outcome, with 11175 reads checked on the ECO and 6 mismatches with the
fault. The runner accepts a failing case only with the bench's closing line
``READ CLOCK TEST FAIL: ...`` and with no failure of another check, so a build error or a
time-out never counts as the expected failure. It was seen to fail once with the ECO's RTL in place
of release 1.0's (exit 0, no ``READ_CLOCK`` failure) and with the fault's RTL folder missing (no
closing line). The scenario checks failed, as they must, on two scratch copies of the bench, one
allowed no disable tries and one wanting 50000 reads at each rejoin. That second run went on for
53 us on the ECO's RTL and checked about 20000 reads of each rejoined lane with no mismatch.

ECO, seed 1::

    WINDOW lanes never enabled: lane 4 disabled, 0 read clock edges, 0 reads
    DISABLE lane 2 try 1 at 1486.068 ns: read_en 1, read_pending 0, read address 36
    SLEEP lane 2: 19 read clock edges from the disable to the closed gate, the last at 1501.164 ns
    WINDOW lane 2 disabled: lane 2 disabled, 0 read clock edges, 0 reads
    REJOIN lane 2: enabled at 1946.940 ns, lane_run at 1982.000 ns, first read at 2303.916 ns (address 46), 81 reads checked by 2404.000 ns
    8226 reads checked, 0 read data mismatches, 0 read clock edges while closed, 2 disables with a read in flight, 2 rejoins checked, 3529.4 ns
    READ CLOCK TEST PASS

With seed 2 lane 2 needed two tries and lane 6 three::

    DISABLE lane 6 try 1 at 2826.060 ns: read_en 0, read_pending 1, read address 32
    DISABLE lane 6 try 2 at 3282.492 ns: read_en 0, read_pending 1, read address 50
    DISABLE lane 6 try 3 at 3738.036 ns: read_en 1, read_pending 0, read address 24

Release 1.0, seed 1::

    WINDOW lanes never enabled: lane 4 disabled, 400 read clock edges, 0 reads
    READ_CLOCK FAIL lane 4: 400 read clock edges in 400 core cycles while disabled (lanes never enabled) at 1462.980 ns
    READ_CLOCK FAIL lane 2: 400 read clock edges in 400 core cycles while disabled (lane 2 disabled) at 1881.228 ns
    LANE 4: 0 reads checked, 3671 read clock edges while disabled and closed
    8226 reads checked, 0 read data mismatches, 14126 read clock edges while closed, 2 disables with a read in flight, 2 rejoins checked, 3529.4 ns
    READ CLOCK TEST FAIL: 19 read clock, 0 read data and 0 scenario failures

Fault, seed 1::

    READ_DATA FAIL lane 2 address 36 read at 1486.068 ns gives xxx91200002216e5, the writes left xxx91a00000014a5, compared at 1486.956 ns
    READ_DATA FAIL lane 2 address 37 read at 1486.956 ns gives xxx91200002216e5, the writes left xxx91e000002c571, compared at 1487.844 ns
    DISABLE lane 2 try 1 at 1486.068 ns: read_en 1, read_pending 0, read address 36
    SLEEP lane 2: 1 read clock edges from the disable to the closed gate, the last at 1485.180 ns
    READ CLOCK TEST FAIL: 0 read clock, 3 read data and 0 scenario failures

The fault
---------

``lane_run`` falls on the edge after the one that clears the enable bit, and the gate's latch
takes it in the low phase that follows. The last read clock edge is therefore the one on which
``lane_run`` falls (1485.180 ns above), while the deskew control still enables reads for one or
two more cycles, because the lane's state leaves ``RUN`` only on the next edge. Those reads keep
the previous word at the port. A gate on the ``LANE_ENABLE`` bit itself would stop the clock one
cycle earlier and fail the same way. ``lane_run`` was chosen because it is the later and less
obvious of the two. With seed 2 the first try on lane 2 had no read enable in the disable cycle
and still lost the read of the next cycle (address 38), so the in-flight criterion is on the safe
side. The upper 12 bits read x in both words because the write mask never covers them.

Not checked
-----------

- RTL only, with the kit's clock gate model at zero delay. There was no gate-level run, no timing
  of the new gate's enable path or of the read clock's tree, and no power figure. The ECO's
  layout and sign-off must cover those.
- ``scan_en`` and ``test_mode`` stay at 0, so the gate's scan path is not exercised.
- Edges during a configuration access to a disabled lane are allowed and not bounded. The bench
  only checks that the gate closes again after its one ``LANE_STATUS`` read per lane.
- Not exercised: a lane enabled again within its sleep hold, a disable in the wake state or while
  the group aligns, several groups, USB 3 traffic and a core reset with lanes disabled. Only
  lanes 2 and 6 are disabled and enabled again.
- The bench reaches into the design by hierarchical names, so it is an own test and not part of
  sign-off's bench. Only the simulator of ``tools/eco_test.mk`` ran it. Verilator read it in a
  lint pass without errors but did not run it.
