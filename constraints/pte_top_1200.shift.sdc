# The 1.2 GHz speed grade: the same constraints with core_clk at 833 ps. Every budget that
# follows the core_clk cycle is derived from this period in the file read below.
set core_clk_period 833
source [file join [file dirname [info script]] pte_top.shift.sdc]
unset core_clk_period
