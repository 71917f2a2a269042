Release 1.3: metal-only ECO
===========================

``pte_top_metal`` is the trigger count change of release 1.3 made on the routed database of
the base layers with spare cells only (``make -f flow/metal.mk``). The stage synthesizes the
changed RTL, ``flow/metal_patch.py`` finds the changed logic and writes a plan of spare
connections, and ``flow/metal_eco.tcl`` rewires the spares and routes the touched nets again.
The figures are from the ECO on base build 7 (run record Release 1.3: base layers with spare
cells), at 8 threads.

Changed logic
-------------

The search simulates the routed netlist and the changed netlist on the same 32,768 random
register states and inputs and finds ten registers whose next state differs:
``u_regs.access_rdata[1:0]`` (the ``ID`` bits) and ``u_regs.trigger_count[7:0]``. Eight take a
correction of their routed next state in one AO22, and two (``trigger_count[0]`` and
``[7]``) the new netlist's logic cut at routed nets.

.. code-block:: text

   metal patch: u_regs.access_rdata[1]$_DFFE_PP_ cleared by nothing, set by !_22169_/Y & !_22025_/Y
   metal patch: u_regs.trigger_count[1]$_DFFE_PP_ cleared by !_31074_/Y, set by !_22201_/Y & _31076_/Y & !u_regs.trigger_count[7]$_DFFE_PP_/QN & _31074_/Y
   metal patch: round 1, 0 counterexamples among the vectors
   metal patch: the proof fails on a counterexample of 93 bits, which joins the vectors
   metal patch: round 2, 1 counterexamples among the vectors
   metal patch: the patch is proved equal to the changed netlist at every changed register
   metal patch: 37 spares (8 buffers), 37 new nets, 10 registers rewired

The first round's patch held on three sets of random vectors and failed its proof: a clear in
a trigger cycle at count 255 met none of them. With the proof's counterexample among the
vectors the second round's patch was proved. That first patch is the one that the change's own
test had caught on the routed netlist (clear with a trigger at count 255 read 255) before the
proof was part of the search.

Spares used
-----------

37 spares of 14 groups, all near ``u_regs`` in the band between lanes 3 and 4:

.. code-block:: text

   AO22  spare_g4  g5  g11 g24 g30 g43 g46 g52      (8, one per corrected register)
   INV   spare_g4  g5  g6  g30 g43 g46 g47 g52 g68  (9)
   BUF   spare_g5  g6  g24 g30 g43 g46 g52 g68      (8, splitting heavily loaded nets)
   NAND2 spare_g30 (b), g43 (a, b)
   NOR2  spare_g5 (a), g30 (b)
   AOI21 spare_g5  g30 g43
   OAI21 spare_g30 g43 g52 g68

No spare flop is used. After the ECO, 63 groups remain complete in free cells, and every
register of the top still has one within 37.3 um (``scripts/check_spares.py``).

Masks
-----

The plan touches 71 nets (37 new ones, the spares' tie nets, the tapped routed nets and the
ten D nets). The router moved wires of other nets as well, so 134 nets are routed differently
(``scripts/metal_layers.py``, shapes of the routing in the DEF):

.. code-block:: text

   layer        start     final   added  removed
   M1          117494    117527     160      127
   V1          114003    114036     160      127
   M2          398502    398838     831      495
   V2          151308    151503     349      154
   M3          341091    341702     926      315
   V3           66766     66975     234       25
   M4          161527    162213     777       91
   V4           54048     54258     239       29
   M5          107606    108234     981      353
   V5           17311     17435     245      121
   M6           36424     36778     749      395
   V6            8420      8528     217      109
   M7           11702     11869     336      169
   metal layers: 134 nets routed differently, layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Every metal and via layer from M1 to M7 changes, so this fix costs 13 masks. M1 and V1 change
only where pins are reached. The router reroutes the touched nets up to M7 and moves some of
their neighbours. Holding the upper layers (routing the touched nets on M2 to M4 only, with
the other nets kept as they are) would cut the masks to about six, and was not tried.

Search and timing
-----------------

The search took several forms before the kept one. Setup is the flow's final report at SS.

.. list-table::
   :header-rows: 1
   :widths: 45 12 12 31

   * - form
     - base build
     - setup (flow)
     - what limited it
   * - new logic cut at routed nets, uniform vectors
     - 1
     - -105 ps
     - an OR3x1 of the clear decode took ten more loads (285 ps of slew)
   * - correction form, spare buffers on heavy nets
     - 1
     - -21 ps
     - an OAI21 and an inverter on ``access_rdata[0]``'s routed path
   * - one AO22 on every routed path
     - 1
     - -15 ps
     - the shared set term, four spare levels and a buffer
   * - the latest net on the AO22 on its own
     - 5
     - +1.4 ps
     - an inverter ahead of a buffer on ``trigger_count[0]``
   * - copies of the inverter in place of the buffer
     - 5
     - +20.0 ps
     - base layers' own path (sign-off +1.6 ps)
   * - after review: no port or output taps, load limit, earliest nets; proof
     - 7
     - +33.4 ps
     - base layers' paths

The register polarity of the kit's flops (state ``IQN``, next state ``!D``) first made every
register look inverted, and uniform vectors met the clear decode of ``MATCH_STATUS`` in none of
8,192 vectors, so the first cuts matched rare nets by chance. Register states are now taken in
the register's own polarity, and words of registers and inputs are weighted toward all zeros,
all ones and small word-aligned values.

Sign-off
--------

Run ``metal_1_3``: ``signoff run signoff/pte_top_metal.toml --record`` on the ECO of 42e97b3,
with every own script of ``make signoff`` on the routed ECO. The changed registers' setup at
SS in functional mode, against the base layers (run ``spare_1_3``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - base layers
     - metal ECO
   * - ``u_regs.access_rdata[0]/D``
     - +139.3 ps
     - +51.8 ps (the block's worst)
   * - ``u_regs.access_rdata[1]/D``
     - +131.8 ps
     - +72.9 ps
   * - ``u_regs.trigger_count[0]/D``
     - +383.6 ps
     - +57.3 ps
   * - ``u_regs.trigger_count[1:6]/D``
     - +305.0 to +389.1 ps
     - +79.1 to +110.8 ps
   * - ``u_regs.trigger_count[7]/D``
     - +321.0 ps
     - +129.6 ps

``access_rdata[0]`` took one AO22 and its wires on a path of the AHB-Lite read mux, and lost
87.5 ps, which is the cost that the specification gives for a gate of a metal fix. Hold at FF
is +13.1 ps, at a changed register in both modes (+20.1 and +18.0 ps in the base layers). No
other endpoint lost more than a few ps.

.. code-block:: text

   SIGNOFF PASS pte_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   frozen: nets_rerouted 134
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (base_layers, clock_tree,
     ports, pins, pin_order and outline against pte_top_spare)
   equiv: PASS against the changed RTL's netlist; rtl: PASS against the changed RTL
   flat: func SS setup +39.0 ps, hold +19.1 ps; FF hold +15.1 ps
   metal-test: PASS, seeds 1 2 on the patched RTL, release 1.1 and both faults and the netlist
   ir: 1.00%; power 101.1 mW at TT on the workload; mutants 27 of 30 and 17 of 20
   STANDBY PASS: each disabled lane's 64x64 0.129 mW, lanes 0 and 1 33.7 mW, all eight 93.8 mW
   views-metal: VIEWS PASS, 14 files in build/handoff_1_3; the GDS merge places pte_lane 8 times

The metal ECO's sign-off was one whole run with ``--record``, which wrote its figures to
``runs/signoff.csv``, so it did not run at the release bars. The release run does.
