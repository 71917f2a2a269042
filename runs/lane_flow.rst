Partition flow, placement to GDS
================================

The partition was taken from the RTL through placement and then to a routed GDS on the same
flow revision. The figures below are from the flow's own reports at the slow corner with the
committed constraints (27 ps setup uncertainty, 5% derates, scan flops and clock gates in).

Placement
---------

The first placed partition met timing with margin, so the outline and pin order were kept.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ps)
     - utilization
     - placement overflow
   * - first placement, RTL at the lane commit
     - 12,502
     - +161.8
     - 0
     - 59.2%
     - 0.099
   * - after the bench fixes (``rec_locked`` added)
     - 12,510
     - +161.4
     - 0
     - 59.3%
     - 0.099

The outline is 80 x 54.0 um. The width is one channel pitch and the height comes from the
scan-inserted netlist with taps at 57.9%. The plan's 76 um height assumed 22,000 cells, and
the partition synthesizes to about 11,200 (see the specification, Figures from runs).

Clock tree and routing
----------------------

A first tree with the platform's default clock-wire resistance was replaced by one priced at
M5's RC, as the clock plan asks. Hold repair at a 10 ps margin left one scan port 5.3 ps short
at the fast corner, so the margin was raised to 20 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - router DRC
   * - clock tree
     - +122.0
     - 0
     - +20.0 ps
     -
     -
   * - global route
     - +133.0
     - 0
     - no violation
     - 0
     -
   * - final, extracted
     - +137.5
     - 0
     - no violation
     -
     - 0

The clock report on the routed database gives ``core_clk`` insertion 144.5 ps with 14.6 ps of
skew and ``lane_clk`` insertion 154.1 ps at SS, with every gate enable met at SS and FF. The
flow's own tree report reads 175 to 188 ps for ``core_clk`` and 218 to 228 ps for ``lane_clk``
because it counts from the port with the input buffer. Cell area is 2,691 um2, 66% of the core
once tree, hold and repair buffers are counted.

Open
----

- Utilization counted with the netlist's own cells at final size is 59.1%, half a point over
  the 58% target.
- The ``lane_clk`` root gate's enable register is clocked from a leaf of the tree, about
  165 ps after the gate. It meets against the 2,469 ps period but is not beside the gate as the
  clock plan asks.
