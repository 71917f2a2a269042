lane_word hold from the pin edge
================================

The front end launches ``lane_word`` from the ``lane_clk`` edge at the pins, so its hold must be
met against that edge with the partition's tree insertion on the capture side. The port budget
that sign-off judges counts from the mean clock arrival at the registers, which moves the data
later by the insertion as well and reports hold as met. The project's own check
(``scripts/lane_word_pin_timing.tcl``) times the word from the pin edge.

Before
------

On the routed partition of commit 5902323 the check failed at both corners::

    lane_word hold at slow: worst slack -84.0 ps at u_align.raw_word[12]$_DFF_P_/D
    lane_word hold at fast: worst slack -61.6 ps at u_align.raw_word[12]$_DFF_P_/D
    LANE_WORD PIN TIMING FAIL

At the fast corner the word reached the first flop 69 ps after the pin edge through the input
buffer and four hold buffers, while the flop's clock arrived 117 ps after it.

Fix
---

The hold repair after the clock tree now times ``lane_word`` from the pin edge (an input delay of
0 on ``lane_clk`` without the mean-arrival reference), repairs hold with the flow's 20 ps margin,
and reads the committed constraints again. It inserted 159 buffers on the 20 word inputs.

After
-----

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold from the pin edge, SS
     - -84.0 ps
     - +87.1 ps
   * - hold from the pin edge, FF
     - -61.6 ps
     - +28.6 ps
   * - setup from the pin edge, SS
     - +1324.1 ps
     - +1084.6 ps
   * - partition WNS (flow, SS)
     - +137.5 ps
     - +137.3 ps

The top was rebuilt on the new partition views and routed again with no overflow and no router
marker (WNS +69.1 ps in the flow's final report). On the top's routed database, through the
partition views, the check passes with hold slack +94.7 ps at SS and +25.3 ps at FF.
