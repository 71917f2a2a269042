Sloop-PTE clock plan, release 1.4 1.2 GHz grade
================================================

The tables of release 1.4's 1.2 GHz top (``pte_top_1200_1_4``) and of the partition at 833 ps.
The Sloop-PTE clock plan, release 1.4, gives what the release changes.

.. include:: clock_plan_figures_1200_1_4.rst
