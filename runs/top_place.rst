Top placement: south pins and the corridor under the 256x128
=============================================================

The 256x128 stands over the middle of the south band and closes M1 to M4 from 10.3 um up to
the partitions' top edge. Every wire between the west and east halves of the band must pass
it in the corridor beneath it (about 8 um of rows) or on M6 above it, the only layer there
that runs east and west. In the previous flow revision the south pins of the trigger outputs
(``trig_*``, 374 to 410 um) and ``core_clk`` stood under the RAM, and the placer filled the
corridor with the trigger registers that drive them.

Cause
-----

The router's congestion report of the previous revision put 247 of its 249 markers on
horizontal edges beside and under the RAM (x 370 to 390 um, y 0 to 40 um), with 164 tracks of
the 297 on M6:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:ahb_hrdata[26] ... net:ahb_hwdata[0] net:ahb_hwdata[13] ... net:core_rst_n ...
     comment: capacity:25 usage:28 congestion:3
     bbox = (371.6400, 0.0000) - (372.2100, 0.5700)

The 565 nets whose guides cross the RAM's column were traced back to their registers. Most are
inherent to the plan (the east lanes' event vectors into the RAM's west pin edge, the
configuration bus, the deskew controller), but the trigger registers, the timestamp and the
table holding registers had drifted east of the RAM, and the pin escapes of the trigger
outputs took corridor tracks. The report's markers, drawn over the placed layout in
OpenROAD, showed this. The pictures are not part of the flow and stay in the build folder
(``build/pte_top/reports/congestion_*.png``).

Fix
---

- The south pins now leave beside the RAM. ``core_rst_n``, ``core_clk`` and ``scan_clk``
  stay at the middle (371.5, 372.0 and 372.5 um), the trigger outputs run west from the RAM's
  halo, AHB-Lite follows west of them, and the other scan pins start east of the RAM's halo.
- A soft placement blockage covers the corridor under the RAM, so that it keeps its tracks
  for the wires passing between the halves. A hard blockage stopped detailed placement
  (DPL-0033), because taps and the matcher gate stood in it.
- The RAM moved 1 um further from lane 4 (3 um gap), which widened the channel on its east
  side where crossing wires climb to M6.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - placed TNS (ps)
     - utilization
     - global route overflow
     - global route WNS (ps)
   * - previous flow revision
     - +56
     - 0
     - 58.8%
     - 293
     - -18.3
   * - same revision, current partition views
     - +56.2
     - 0
     - 58.8%
     - 293
     - -18.3
   * - pins beside the RAM, corridor blockage
     - +58.3
     - 0
     - 58.8%
     - 149
     - +6.5
   * - lane band regions (withdrawn)
     - -268.9
     - -26,633
     - 59.3%
     - 1,153
     - -418.8
   * - RAM 3 um from lane 4, final floorplan
     - +53.1
     - 0
     - 58.8%
     - see the routing record
     -

The second run also carried the first cut of the new clock trunk, which changes nothing
before the tree.

Withdrawn
---------

To shorten the lanes' band clock trees, each lane's write side and configuration tap
registers were fenced into the band under its own partition. Those registers talk to the deskew
controller at the centre, so placed timing fell to -269 ps and global routing overflowed by
1,153. The regions were taken out again, and the band trees were rebuilt instead (see the
trunk record).

Checks
------

The floorplan and scan check (``make -f flow/flow.mk check LEVEL=pte_top``) passes all 45
items on the final placement, pin sides and spans from the centre included. The matcher
region stays as it was, and the matcher loop (RAM read data to its address pins) meets setup
at SS by 37.2 ps on the final database.
