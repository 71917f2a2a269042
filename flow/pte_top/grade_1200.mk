# The 1.2 GHz grade of the top: release 1.1's function, from the RTL copy with the ECO
# patches, with core_clk at 833 ps on release 1.0's partition.
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top_1200.func.sdc
export TIMING_SDC = $(SDC_FILE)
RTL_DIR = $(PTE_ROOT)/build/eco/src/rtl
