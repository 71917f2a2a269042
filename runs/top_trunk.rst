Top clock trunk: core_clk insertion and skew
============================================

``core_clk`` enters at the middle of the south edge, passes the clock select and runs along
the top of the band to a regional gate under each partition's ``core_clk`` pin. In the
previous flow revision the select and a root buffer stood at the pin, a riser buffer lifted
the clock to the trunk, and each partition pin hung somewhere in a tree that the tree builder
grew behind its gate, together with the lane's band registers. The far legs then reached the
gate clock pins at 364 to 408 ps, the partition pins at 436 to 536 ps and the top registers
at 619 to 722 ps, about 720 ps of insertion against 600.

Cause
-----

- The riser cost a whole stage (55 ps) between the root and the trunk.
- Behind each lane gate the tree builder put the partition pin 35 to 120 ps down a tree built
  for 143 band registers, so the partition's own 181 ps tree started late.
- A lane's band registers (its write side and configuration tap) lie towards the centre of
  the band, up to 200 um from the gate under the partition. The tree builder's trees for
  these spread sinks ran back and forth and took 230 to 300 ps after the gate.
- The matcher and ungated legs carried five and nine padding buffers on top of their own
  trees, which span the whole band and are 300 ps deep.

Fix
---

``flow/pte_top/gates.tcl`` and ``flow/pte_top/clock_trunk.tcl`` now build the clock as
follows:

- The clock select stands at the top of the band beside the 256x128, and drives only a root
  buffer for the trunk and a second buffer for the matcher and ungated legs.
- The root buffer drives the trunk both ways. Lanes 3 and 4 tap its net, and lanes 2 to 0 and
  5 to 7 each have a BUFx16f at their tap, three buffers over about 325 um of M6 to the far
  taps. Nearer taps get one padding buffer per missing trunk buffer. The pads zigzag half the
  tap pitch (90 um) either side of the tap, so that each drives one pitch of wire, as a trunk
  buffer does.
- Each gate is an ICGx3 and drives its partition's ``core_clk`` pin directly, plus one BUFx24
  beside it. That buffer drives a BUFx16f amid each group of four or more of the lane's band
  registers (groups split at gaps over 20 um), and each of these drives BUFx12f leaves over
  at most 24 registers and 16 um, taken in order of x.
- New clock buffers are placed at the free site nearest to their target over the rows within
  eight rows of it. Searching one row only had pushed a leaf 90 um along a packed channel.
- The matcher leg has one pad beside the root, and the ungated leg three. The tree builder
  builds only the matcher gate's tree, the ungated tree, and the ``hclk`` and ``lane_clk``
  trees, with M6's wire values.

Legs against the plan
---------------------

Far leg (lane 0) on the final database, functional mode, from the flow's extracted SPEF and
without derates. The partition tree is the partition's own clock report with its SPEF.

.. list-table::
   :header-rows: 1

   * - segment
     - plan at SS (ps)
     - SS (ps)
     - FF (ps)
   * - root: pin, clock select, root buffer
     - 80
     - 141.2
     - 68.0
   * - trunk on M6, about 325 um, three BUFx16f
     - 170
     - 178.9
     - 119.8
   * - regional gate to the partition pin
     - 45
     - 38.7
     - 19.4
   * - partition tree
     - 200 at most
     - 166.9 to 180.9
     - 86.3 to 99.4
   * - far leg in total, against 600
     - 495
     - 539.7
     - 306.6

The select is an AND-OR cell (OA222x2) that takes 65 to 90 ps at SS, which is most of the
root's excess over the plan. All eight gates receive the clock within 11 ps of each other
(316.1 to 327.2 ps at SS, 183.5 to 193.6 ps at FF), the padded near legs included.

Regions
-------

Arrivals at the registers on the final database, with the gate enable registers left out
(they are clocked at their taps by design, at 316 to 327 ps for the lanes and 164 ps for the
matcher gate):

.. list-table::
   :header-rows: 1

   * - region
     - func SS (ps)
     - func FF (ps)
     - shift SS (ps)
     - shift FF (ps)
   * - partitions, flops
     - 524.9 to 549.6
     - 291.6 to 314.4
     - 535.2 to 559.9
     - 297.7 to 320.5
   * - band, lanes' registers
     - 471.4 to 534.8
     - 267.8 to 319.5
     - 481.6 to 545.1
     - 273.9 to 325.6
   * - band, matcher gate
     - 520.7 to 545.4
     - 274.4 to 297.1
     - 530.9 to 555.7
     - 280.5 to 303.1
   * - band, ungated
     - 483.7 to 498.2
     - 273.2 to 288.0
     - 493.9 to 508.4
     - 279.3 to 294.1
   * - band skew, against 80
     - 74.0
     - 51.7
     - 74.1
     - 51.7
   * - block skew, against 100
     - 78.2
     - 51.7
     - 78.3
     - 51.7
   * - insertion, against 600
     - 549.6
     - 319.5
     - 559.9
     - 325.6

Every partition keeps 14 ps of skew inside. Gate enables meet setup by 623 ps and hold by
102 ps at SS (757 and 42 ps at FF). 96.5% of the ``core_clk`` flops are behind a gate. The
worst slew at a register clock pin is 48.7 ps at the typical corner, against sign-off's
60 ps for ASAP7.

Runs
----

Figures are at global route with the flow's estimates until the final trunk, then from the
final database as above.

.. list-table::
   :header-rows: 1

   * - run
     - far gate clock pin (ps)
     - partition pins (ps)
     - band registers (ps)
     - matcher registers (ps)
   * - previous flow revision
     - 364 to 408
     - 436 to 536
     - 619 to 722
     - 619 to 722
   * - select at the trunk, no riser (wire repair on the select)
     - 487
     - 517 to 563
     - 653 to 790
     - 728 to 777
   * - select drives two buffers only
     - 391 to 401
     - 425 to 474
     - 554 to 695
     - 622 to 687
   * - ICGx3, pin on the gate, one band buffer amid the registers
     - 392 to 415
     - 418 to 477
     - 594 to 701
     - 507 to 566
   * - larger sink clusters in the tree builder (withdrawn)
     - 360 to 373
     - 378 to 433
     - 531 to 725
     - 482 to 533
   * - band leaves built by script, groups split at gaps
     - 362 to 376
     - 383 to 436
     - 501 to 621
     - 537 to 571
   * - BUFx24 beside the gate, final
     - 323 to 330
     - 346 to 385
     - 467 to 553
     - 495 to 519
   * - pads run 100 um, final
     - 342 to 344
     - 370 to 406
     - 490 to 565
     - 488 to 512
   * - matcher pad 100 um out (withdrawn), final
     - 340 to 345
     - 368 to 407
     - 488 to 566
     - 585 to 611
   * - matcher pad beside the root, final
     - 334
     - 365 to 397
     - 485 to 557
     - 519 to 542
   * - leaves at most 16 um wide, final
     - 338 to 341
     - 368 to 403
     - 482 to 565
     - 518 to 546
   * - buffers placed over nearby rows, final
     - 325 to 332
     - 357 to 394
     - 470 to 553
     - 514 to 538
   * - pads zigzag one tap pitch, final
     - 316 to 326
     - 355 to 368
     - 467 to 547
     - 514 to 536
   * - groups of four or more, final
     - 320 to 325
     - 358 to 369
     - 471 to 535
     - 521 to 545

The run with the pads at 100 um and no matcher pad met the SS figures (76.7 ps of band skew,
99 ps block-wide) but left 84.7 ps of band skew at FF, where the matcher registers ran early.
The run with the matcher pad beside the root met every skew figure, but one leaf over lane
3's regfile spanned 31 um and left six register clock pins at 64 to 70 ps of slew at the
typical corner. Limiting the leaves' width then showed that a leaf could land 90 um from its
registers, which the search over nearby rows cured. The zigzag pads brought the gates within
11 ps of each other, and folding the one- and two-register groups of lane 7 into their
neighbours took the last 12 ps off its far group.

What failed or went unchecked
-----------------------------

- The clock report script (``scripts/clock_report.tcl``) extracts the routed DEF in OpenROAD,
  and OpenROAD then leaves every net unannotated (``Found 40972 unannotated drivers``), so
  its routed figures carry no wire: 364 ps of block insertion on an earlier run of this
  layout and 143 ps inside the partition. Given the flow's SPEF through ``SPEF_SLOW`` and
  ``SPEF_FAST`` it reads 544.4 ps (func SS) and 553.8 ps (shift SS) of block insertion and
  180.9 ps inside the partition, which agrees with the tables above.
- That script counts the gate enable registers into the band and block skew, so it reports
  381 and 385 ps at SS and fails both. The plan clocks them at the tap on purpose. The
  figures above leave them out.
- The partitions' tree is taken from the partition's own report and added to the pin's
  arrival. Flat timing across the hierarchy was not run.
- There are 8,949 hold buffers in the final top, against about 11,000 inserted at the tree
  and global-route stages of the previous flow revision.
