Top closure: IR drop, shift-mode hold, clock port buffers and band skew
=======================================================================

The top's whole sign-off run on 027eccc missed static IR drop (2.26% against 2.0%), shift-mode
output hold on the AHB-Lite pins and the buffer on the three clock ports. The clock report then
also showed the band's ``core_clk`` skew above 80 ps. These runs took the routed top from there
to the database that ``make signoff`` builds. Each run is a full flow from synthesis (about two
minutes), judged by the sign-off command with ``--only`` and by ``make clocks``.

IR drop
-------

The voltage file put the worst VDD node on lane 4's regfile, 13 mV below the standard cells
beside it. The current file showed the regfile's whole 3.6 mA going down one M5 strap at
x = 429.95 um, because the core's M5 pitch of 4.32 um leaves one VDD strap over an 8.4 um
regfile. Each SRAM now has its own M5 straps every 1.08 um, joined to M4 and M6
(``flow/pte_top/pdn.tcl``). Sign-off's ir check on the routed top then read 1.14% (VDD) and
1.11% (VSS).

.. code-block:: text

   Worstcase IR drop: 7.95e-03 V
   Percentage drop  : 1.14 %

Shift-mode hold
---------------

In shift mode ``scan_clk`` drives both the ``core_clk`` and the ``hclk`` trees, and every port
budget counts from the mean ``scan_clk`` arrival, which the 4,500 ``core_clk`` registers set
near 500 ps at SS. The ``hclk`` tree alone arrived near 200 ps, so the AHB-Lite outputs changed
about 300 ps before the budget allowed. Padding buffers after the ``hclk`` select move the
AHB-Lite registers. Seven were too many: the outputs passed, but the return crossing from
``u_ahb_bridge`` (on the ungated ``core_clk`` leg) into ``u_ahb_slave`` then missed hold by
118 ps. Five left that crossing 2 ps short at FF, and four pass both.

Clock ports and band skew
-------------------------

Each clock port now drives a buffer beside its pin for each clock select. With one buffer for
both selects, ``scan_clk``'s net was long enough to take a repair buffer, and shift-mode
insertion rose to 607 ps.

The band's skew had two causes. The tree builder left the 256x128 and most regfile read clocks
about 40 ps ahead of their registers, and lane 0's write side lay up to 220 um east of its gate,
so its band tree arrived 60 ps after the other lanes', at FF as at SS. Routing the nets between
tree levels on M5 to M7 took 6 ps off. An inclusive region that held each lane's write side and
tap under its own partition failed global routing (run ``top_r5``): the flag wires from the far
lanes to the deskew controller became long, repair added 19,531 buffers, and 54,289 units of
overflow remained. What worked was a copy of the lane's gate, with the same enable and test
enable, at the trunk tap nearest to such a group, followed by one padding buffer, and one buffer
ahead of each SRAM clock pin that is more than 20 ps early.

Results
-------

Slack is sign-off's over both modes and all corners. Skew and insertion are from
``scripts/clock_report.tcl`` at SS (FF in parentheses).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - band skew (ps)
     - block skew (ps)
     - insertion (ps)
   * - before (whole sign-off on 027eccc; clock report on the build of b0124fd)
     - 
     - +62.8 / -517 shift
     - 108.6
     - 111.7
     - 546
   * - ``top_r1``
     - SRAM straps, port buffers, seven ``hclk`` pads
     - +50.8 / -117.7 shift
     - 105.2 (91.9)
     - 114.7
     - 560
   * - ``top_r2``
     - five ``hclk`` pads, four ungated pads
     - +12.2 / +4.6
     - 95.7 (92.1)
     - 105.3
     - 559
   * - ``top_r3``
     - clock nets on M5 to M7
     - +52.6 / -2.1 shift FF
     - 89.8 (89.2)
     - 93.9
     - 548
   * - ``top_r4``
     - four ``hclk`` pads, SRAM clock buffers, new partition
     - +47.7 / +15.4
     - 91.3 (93.3)
     - 91.3
     - 607 shift
   * - ``top_r5``
     - regions for each lane's write side
     - global route failed
     - 
     - 
     - 
   * - ``top_r6``
     - one port buffer per clock select
     - +55.9 / +19.7
     - 91.5 (95.4)
     - 91.5
     - 573
   * - ``top_r8``
     - gate copies for far band groups, with a pad
     - +42.6 / +11.1
     - 48.2 (48.5)
     - 84.9 (70.3)
     - 564

``top_r7`` had the gate copies without the pad: band skew 73.1 ps, but the copied groups came
20 ps early and block skew rose to 110.5 ps.
