Sloop-PTE clock plan, release 1.4
=================================

Release 1.4's tops have the clock plans of their grades: ``pte_top_1_4`` that of release 1.3's
base layers (Sloop-PTE clock plan, release 1.3 base layers) and ``pte_top_1200_1_4`` that of
the 1.2 GHz grade (Sloop-PTE clock plan, 1.2 GHz grade), with the same entry, clock selects,
trunk, padding, regional gates, band trees, gate copies, matcher gate, ungated leg and the
partition's own trees. The targets are the same. The grade keeps its useful skew registers
(``u_regs.deskew_auto`` one tree level early, and the deskew controller's group decisions
captured late by the scripted stage on the routed top), and the 1.125 GHz top has none.

What release 1.4 changes
------------------------

- Tree builder. Its skew bound is 60 ps in both tops, in place of 100 ps. In the 1.2 GHz grade
  the read pointers' own loop through the group decisions met the skew between their leaves
  (41 ps against it at 100 ps), and in the 1.125 GHz top the matcher leg's latest leaves came
  100 ps after the earliest band registers.
- Copied band gates of the 1.125 GHz top. Its placement takes lane 0's band gate to a copy at
  lane 2's tap, and lanes 1 and 7 to copies at lanes 2 and 5. Each copy takes two padding
  buffers (``CLOCK_COPY_PADS``). With none on lane 0's and one on the others, their registers
  came 20 to 50 ps before the other lanes' band registers and the band's skew was 111.5 ps
  at SS.

The tables below are those of the 1.125 GHz top, and the Sloop-PTE clock plan, release 1.4
1.2 GHz grade, holds the grade's. Both come from the clock steps of ``make signoff``, and
``make clock-plan-1-4`` and ``make clock-plan-grade`` write them.

.. include:: clock_plan_figures_1_4.rst
