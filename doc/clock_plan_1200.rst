Sloop-PTE clock plan, 1.2 GHz grade
===================================

The 1.2 GHz grade (``core_clk`` at 833 ps) has the clock plan of the 1.125 GHz grade, given in
the Sloop-PTE clock plan: the same entry, clock selects, trunk, padding, regional gates, band
trees, gate copies, matcher gate, ungated leg, deskew read gates and wires, and release 1.0's
partition with its own trees. The targets are the same: ``core_clk`` insertion of 600 ps or
less in both modes, skew of 100 ps across the block and 80 ps in the band and in each
partition, and ``lane_clk`` insertion of 350 ps and skew of 80 ps. This note gives what the
grade changes and the grade's routed figures.

What the grade changes
----------------------

- Tree builder. Its skew bound is 100 ps, the block skew target, rather than 80 ps.
- Early launch. ``u_regs.deskew_auto`` takes its clock from one level nearer the root of the
  ungated leg's tree than its own leaf. The bit selects how every lane's marker is taken and
  fans out to the deskew controller's group decisions on the matcher leg.
- Late capture. The deskew controller's group decisions (``u_deskew_ctrl.most``,
  ``scanning``, ``scan_done``, ``scan_lane`` and ``offset_pending``: 69 registers on eight leaf
  nets of the matcher leg) capture later. A scripted stage on the routed top
  (``flow/pte_top/routed_eco.tcl``) puts BUFx4f buffers ahead of their clock pins alone, one
  leaf net at a time, until they capture at least 40 ps later: two buffers on each net, 54.7 to
  61.3 ps later by the router's extraction. Their data come from the band's marker flags, and
  every path out of them keeps over 56 ps of setup at SS in the kept layout.
- Scan clock drive. In shift mode ``scan_clk`` reached the clock selects through a repair
  buffer (BUFx3) at 62 ps of slew. The same stage sizes every buffer from the ``scan_clk`` port
  to the selects to BUFx12f, which took 26.8 ps off every shift-mode arrival (603.6 to
  576.8 ps at the latest register) and leaves functional mode as it was.

The early and late registers are useful skew, set on purpose. The clock report
(``make clocks`` with ``USEFUL_SKEW``, which ``make signoff`` takes from the grade's flow
settings) keeps them out of every region's skew, as it keeps the gate enable registers, counts
them for insertion, and gives their spread in a row of their own. The tables below show them
as "useful skew registers"; with them, the band's registers spread over 119.0 ps at SS in
functional mode, against 59.4 ps for the balanced registers.

.. include:: clock_plan_figures_1200.rst
