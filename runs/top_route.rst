Top routing: global route to zero overflow, detailed route and GDS
==================================================================

With the south pins beside the 256x128 the remaining overflow sat on M6 at the RAM's two
edges and at the pin edges of the lane 3 and lane 4 regfiles. The platform derates every
layer by 25% for global routing. That suits M2 to M4, which carry the cells' pins, but M6 is
the only layer above the RAM that runs east and west and it holds almost no pins at the top,
so the derating took exactly the tracks that the crossing wires need.

Fix
---

- ``flow/pte_top/global_route.tcl`` (the global-route hook) keeps 25% on M2 to M4 and sets
  15% on M5 and none on M6 and M7. The placer keeps the platform's setting.
- The clock select drives two buffers beside it and nothing else. In the first cut it also
  drove the matcher and ungated legs, and the tree builder's wire repair put three buffers on
  its output, which added both delay and wire at the centre.
- ``flow/flow.mk`` gives the final stage the partition's GDS. The first final run stopped in
  the merge, because the ``pte_lane`` cell had no layout:

  .. code-block:: text

     [ERROR] LEF Cell 'pte_lane' has no matching GDS/OAS cell. Cell will be empty.

Runs
----

Global route figures are at SS with the flow's estimates, final figures from the final
report with extracted wires.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS (ps)
     - TNS (ps)
     - hold
     - router DRC
     - area (um2)
   * - previous flow revision, on the current partition views
     - 293
     - -18.3
     - -36.8
     - met
     -
     - 43,414
   * - pins beside the RAM, corridor blockage
     - 149
     - +6.5
     - 0
     - met
     -
     - 43,229
   * - select drives two buffers, M6 and M7 at 10%
     - 8
     - +21.1
     - 0
     - met
     -
     - 43,301
   * - M5 at 15%, RAM 3 um from lane 4
     - 1
     - +34.1
     - 0
     - met
     -
     - 43,388
   * - M6 and M7 at 5%, then 100 congestion passes
     - 1
     - +34.1
     - 0
     - met
     -
     - 43,388
   * - M6 and M7 at 0%
     - 0
     - +23.1
     - 0
     - met
     - 0
     - 43,350
   * - final trunk, global route
     - 0
     - +7.4
     - 0
     - met
     -
     - 43,186
   * - final trunk, final report
     -
     - +36.9
     - 0
     - met
     - 0
     - 43,186

Each run from the Verilog to GDS took 2 to 2.5 minutes on 8 threads, the detailed route
about 25 seconds. The last edge to overflow lay at the east (pin) edge of lane 3's regfile
on M6, where a supply strap halves the tracks of one gcell.

Final timing
------------

The final database was timed again one corner at a time, with the flow's extracted SPEF and
the committed constraints (derates and uncertainty in):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - +36.9
     - 0
     - +22.1
     - 0
   * - func, FF
     - +277.5
     - 0
     - +17.2
     - 0
   * - shift, SS
     - +855.4
     - 0
     - -212.6
     - -14,702
   * - shift, FF
     - +873.1
     - 0
     - -148.2
     - -10,398

The matcher loop (RAM read data to its address pins) meets setup at SS by 37.2 ps. The
floorplan and scan check passes all 45 items on the final placement.

Open
----

- In shift mode ``hclk`` and ``core_clk`` are both ``scan_clk``, so the functional D inputs
  of the core side of the AHB-Lite crossing (``u_ahb_bridge.access_*``,
  ``u_ahb_bridge.u_req_sync.meta``) get a hold check from the ``hclk`` tree (about 245 ps)
  to the core tree (about 500 ps). These paths carry no data in shift, where ``scan_en``
  selects SI, and functional mode cuts them as crossings. The constraints decide whether
  they are timed in shift. The flow repairs hold in functional mode only.
- The post-repair congestion files of the global route still name one gcell edge, at lane
  3's regfile pin edge on M6 (capacity 8, usage 9), while the router's final table reads 0.
  Detailed routing closed with no violation.
- No sign-off run was made on this layout. Timing above is the flow's own extraction, not
  sign-off's.
