Sloop-PTE clock plan, release 1.3 base layers
=============================================

Release 1.3's base layers (``pte_top_spare``) have the clock plan of the 1.125 GHz grade,
given in the Sloop-PTE clock plan: the same entry, clock selects, trunk, padding, regional
gates, band trees, gate copies, matcher gate, ungated leg and release 1.0's partition with its
own trees. The targets are the same, and no register takes useful skew. The spare cells are no
clock sinks: every spare flop holds its clock pin on its group's tie net. The metal ECO
(``pte_top_metal``) keeps every clock cell, place and sink of the base layers, so these tables
hold for it too.

What the base layers change
---------------------------

- Read clock gates. The deskew memories' read clock gates come from synthesis, as in the
  1.2 GHz grade, not from an ECO.
- Tree builder. Its skew bound is 100 ps, the block skew target, which took the matcher
  region's skew from 81.8 to 43.4 ps.
- Copied band gates. Lane 0's band registers lie toward lane 1's tap, where a copy of lane 0's
  gate clocks them. With the copy's usual padding buffer they arrived about 40 ps after the
  other lanes' band registers, and the band's skew was 92.7 ps. Lane 0's copy takes no padding
  buffer (``CLOCK_COPY_PADS``), and lanes 1 and 7 keep theirs, since without it they came
  35 ps early.
- Memory clock pins. A regfile's clock pin stays on its lane's own gate, on a group and leaf
  buffer of its own, where the lane's registers take a copied gate. Sign-off compares every
  macro input with the RTL, and a copied gate has no partner there.

.. include:: clock_plan_figures_1_3.rst
