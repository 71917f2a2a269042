Read clock gate ECO on the routed top
=====================================

The ECO adds one clock gate per lane in front of the deskew memory's read clock pin, on release
1.0's routed top, as the specification's section Deskew read clock gate describes.
``make -f flow/eco.mk`` synthesizes the patched RTL for sign-off's equivalence check (69 s) and
runs ``flow/eco.tcl`` on release 1.0's ``6_final.odb`` (about 10 s with 8 threads), after which
the flow's final report extracts the SPEF and merges the GDS (about 2 minutes). The sign-off runs
below read ``signoff/pte_top_eco.toml`` on the working checkout.

What the stage does
-------------------

- Each lane's read clock pin was driven by buffers that served it alone. The stage removes them
  (15 cells: the leaf buffers of all eight lanes and the padding buffers of lanes 1 to 7) and
  places the gate on the first one's spot, on the net that fed the chain.
- The gate's size is the one nearest in arrival to release 1.0 among the sizes that give the pin
  no more slew than release 1.0 did. Lanes 1 to 7 take ICGx5 and lane 0 ICGx8DC.
- The enable is the lane gate's enable net, and the test enable the nearest ``scan_en`` net that
  the port's buffer tree drives. BUFx2 hold buffers go in front of each enable until the
  placement estimate gives 30 ps of hold (17 buffers in all, 5 on lane 0).
- One repeater of the block's worst path grows in place into free sites (below).
- Every other cell is locked during legalization, the touched nets are routed incrementally, and
  the fillers are laid again. The router finished with 0 violations.

Sign-off's frozen check gives 24 cells added, 15 removed, 1 resized, 0 moved and 61 nets routed
again.

Runs and what each one found
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``so_eco1``
     - first stage: ICG by arrival alone (ICGx2 to ICGx5), lane gate's test enable net, 20 ps
       hold margin
     - setup +13.85 ps against 1.0's +13.97 ps, a goal failure. Hold +17.6 ps at FF on lane 6's
       enable, where the estimate had given 23.1 ps.
   * - ``so_eco2``
     - test enable from the nearest ``scan_en`` net, 30 ps margin on the enables
     - setup +13.86 ps, hold +21.9 ps
   * - ``so_eco3``
     - ``rebuffer9023`` (BUFx6f) upsized to BUFx12f in place
     - setup +14.30 ps, frozen check passed
   * - ``so_eco_full`` (first)
     - all checks
     - parasitics failed: 47 nets without full parasitics, all touching new cells, whose names
       lacked the database's escaped brackets. Run stopped.
   * - ``so_eco4``
     - escaped names, gate size limited by pin slew (review finding E1)
     - parasitics, slack, frozen, electrical and clocks passed. Setup +14.26 ps, hold +19.2 ps.
   * - ``so_eco_full``
     - all checks, not at the release bars
     - 29 passed. ``levels`` read an older partition run of the working build, and ``record``
       had no figures yet, which ``make record-eco`` then wrote.

The worst path
--------------

Release 1.0's worst setup path runs from lane 0's ``rec_reset`` across the band to
``u_deskew_ctrl.most``. In ``so_eco1`` the same path read 0.1 ps worse. The data cells were
unchanged, and the differences were in wire load. The net of ``rebuffer2201``, which stands
beside lane 0's regional gate, went from 12.245 to 12.258 fF, and the gate's own output from
7.242 to 7.260 fF. Both are coupling to the new enable wires that start at that gate. The
repeater ``rebuffer9023`` on the same path had exactly 432 nm of filler and decap beside it,
the extra width of BUFx12f, so it grows in place. In the flow's timing it gains 0.7 ps, and
sign-off gave +14.30 ps. Upsizing the path's logic gates (OR4, AND4, OR3, OA331) made it slower,
because their larger inputs load the repeaters before them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO (``so_eco_full``)
   * - setup, SS, func
     - +13.97 ps
     - +14.26 ps
   * - hold, FF
     - +18.98 ps
     - +19.19 ps
   * - read clock pins against the matcher region's mean arrival, SS (clock report)
     - +7 to +23 ps
     - -15 to +15 ps
   * - read gate enables, SS (clock report)
     - none
     - setup +579 ps or more, hold +36.4 ps or more
   * - read gate enables, FF (clock report)
     - none
     - hold +22.3 ps or more
   * - ``core_clk`` insertion, func / shift, SS
     - 528 / 584 ps
     - 528.2 / 583.8 ps
   * - ``core_clk`` skew, block / band / partition
     - 75 / 50 / 14 ps
     - 75.2 / 50.3 / 13.9 ps
   * - workload power, TT
     - 107.05 mW
     - 101.17 mW
   * - IR drop, top
     - 1.11%
     - 1.00%

The full sign-off of the ECO at the release bars, and every own script on its database, are in
the run record Release 1.1.
