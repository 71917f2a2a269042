Sloop-PTE clock plan
====================

The engine has four clocks. ``core_clk`` comes from the acquisition PLL at the middle of the
south edge and clocks the core side of every partition, the band and the matcher. Each
partition has its own ``lane_clk`` from the CDR on the north edge directly above it. ``hclk``
clocks the AHB-Lite slave, and ``scan_clk`` takes the place of ``core_clk`` and ``hclk`` in
shift mode. The targets for insertion and skew are those of the Sloop-PTE specification,
section Clock plan. This note gives the trees as built, the planned leg latencies beside the
routed ones, and the routed figures per region, mode and corner, for the 1.125 GHz grade. The
1.2 GHz grade's changes and figures are in the Sloop-PTE clock plan, 1.2 GHz grade.

Trunk and trees
---------------

``core_clk`` runs from its pin through a scan select to one trunk along the top of the band,
with a regional gate at each partition tap and one gate for the matcher region near the root.

- Entry. ``core_clk`` and ``scan_clk`` enter side by side at the middle of the south edge. Each
  port drives one BUFx12f beside its pin for each clock select that it reaches, so
  ``scan_clk`` has two. With one buffer for both selects its net was long enough to take a
  repair buffer.
- Clock select. ``pte_clock_mux`` (``u_core_clock_mux``) is plain AND-OR logic, because the
  kit has no clock mux cell, and synthesizes to one OA222x2. ``test_mode`` is static in both
  modes, so the select cannot glitch. It stands at the top of the band beside the 256x128 and
  drives two BUFx16f beside it: the root buffer of the trunk and the root buffer of the matcher
  and ungated legs.
- Trunk. One chain runs west and one east from the root buffer along the top of the band, on
  M6. Lanes 3 and 4 tap the root buffer's net. Every further tap has a BUFx16f of its own, so
  the far taps (lanes 0 and 7) are three trunk buffers out, over about 325 um.
- Padding. A nearer tap gets one padding BUFx16f for each trunk buffer that it lacks. The pads
  zigzag half the 90 um tap pitch either side of the tap, so that each drives one pitch of M6
  as a trunk buffer does. Every leg then passes the same cells and wire, and keeps the trunk's
  ratio of FF to SS delay.
- Regional gates. Each tap has an ICGx3 in the second row below the partition halo, under the
  partition's ``core_clk`` pin. The gate drives the partition pin directly, and one BUFx24
  beside it that feeds the lane's band trees. Its enable register sits beside it on the
  ungated tap, so the enable keeps the gate's early clock.
- Band trees. A lane's band registers (regfile write side, deskew pointers and configuration
  tap) are taken in order of x and split into groups at gaps over 20 um. A BUFx16f amid each
  group of four or more drives BUFx12f leaves, each over at most 24 registers and 16 um.
- Gate copies. A band group more than 100 um from its own gate, toward the centre, is clocked
  by a copy of that gate at the nearest tap, with the same enable and test enable, followed by
  one padding buffer. Lanes 0, 1, 6 and 7 have such copies (``core_clk_bandN_gate_atM``).
- Matcher gate. One ICGx1 (``u_match_gate``) stands one row below the clock select, with its
  enable register beside it, behind one padding buffer on the second root buffer. The shared
  band stages (column transport and ``cfg`` stages), the deskew controllers and the matcher
  hang on it, through a tree that the tree builder grows across the band.
- Ungated leg. The second root buffer also drives four padding buffers ahead of the tree
  builder's tree for the ungated registers of the top. The top has no local gates.
- SRAM clock pins. The tree builder balances an SRAM clock pin apart from the registers around
  it. A pin more than 20 ps ahead of the mean register arrival gets one BUFx4f in front of it.
- Deskew read gates (release 1.1). Each regfile's read clock pin is driven by its lane's read
  gate (``g_band[N].u_read_gate``), which takes the place of the leaf buffer, and of the
  padding buffer where there was one, that drove the pin alone. The gate's enable is the lane's
  regional gate enable, delayed by hold buffers beside the gate.
- Wires. The tree builder is given M6's resistance and capacitance for clock wires. Clock nets
  between tree levels are routed on M5 to M7, and leaf nets on the signal layers.

``hclk`` passes its own select (``u_ahb_clock_mux``) and four padding buffers. In shift mode
``scan_clk`` reaches the AHB-Lite registers through that select, and the padding brings them
level with the ``core_clk`` registers, from whose mean arrival the port budgets count.

Each ``lane_clk`` pin drives one BUFx24 at the top, whose net is the stub to the partition's
``lane_clk`` pin. Inside the partition the pin drives the root gate (``u_lane_clock_gate``, an
ICGx8DC) directly, and a small ungated tree for the root gate's enable register and the lane's
reset synchronizer. The tree builder grows the tree behind the root gate. Each of the 32
elastic buffer write entries has a local gate on that tree (``u_ebuf_write.g_entry[*].u_gate``).

The partition's ``core_clk`` pin drives the tree builder's tree directly, since the regional
gate at the top already gates the whole partition. Six local gates in the register block
(``u_regs``: input, decode, stage, read data, control and enable) and one gate per pattern
symbol (``u_regs.g_slot[*].g_symbol[*]``, 96 gates) hang on it. The partition's trees run on
M5.

In shift mode ``test_mode`` selects ``scan_clk`` at both selects, so the trunk, the gates and
the partitions' trees are those of functional mode. The ``lane_clk`` pins carry the tester's
shift clock and keep their own trees.

Planned leg latencies
---------------------

The leg latencies were planned before the clock tree was built, at SS. A leg is cut into the
root (pin, port buffer, clock select and root buffer), the trunk up to the regional gate's
clock pin, the gate up to the partition pin, and the partition's own tree. The near legs are
padded to the far legs' delay, so their plan is the far legs' plan with padding in place of
trunk. The planned figures stand in one table, ``doc/clock_plan_planned.csv``, which the
specification shows and from which the routed tables below take their plan column.

.. csv-table:: Planned leg latencies at SS
   :file: clock_plan_planned.csv
   :header-rows: 1
   :widths: 12 8 10 50 20

How the figures are made
------------------------

``make clocks LEVEL=pte_lane`` and then ``make clocks LEVEL=pte_top`` (both part of
``make signoff``) run ``scripts/clock_report.tcl`` on each level's final DEF with the SPEF that
the flow extracted. Each mode and corner has a session of its own: functional and shift mode,
each at SS and FF, and at TT for slew. ``make clock-plan`` then writes the tables below from
the two figure files, and stops on any figure that is missing or cannot be read.

- An insertion figure is the latest rising arrival of the clock edge at a register or macro
  clock pin, counted from the edge at the clock port, without the constraints' derates. Skew is
  the spread of those arrivals in a region.
- A partition's figures at the top add its own run's figures to the arrival at its pin. That
  run drives the pin through the BUFx4 that the partition's constraints set, whose delay is
  part of the partition segments.
- The gate enable registers are clocked at their taps on purpose and are kept out of every
  region's skew. Their own spread is shown apart.
- Gate enable slack is read with the constraints' derates, as the setup and hold checks of
  the enable pin stand. Shift mode gives hold only, since ``scan_clk`` runs at 10 ns.
- Far and near legs are told apart by their count of trunk buffers.
- The limits files set no slew bar of their own. Sign-off's clock check holds register and
  macro clock pins to 60 ps at TT on ASAP7, and the kit's Liberty limits (320 ps on the
  standard cells, 227 ps on the SRAMs) hold every pin at every corner.

.. include:: clock_plan_figures.rst
