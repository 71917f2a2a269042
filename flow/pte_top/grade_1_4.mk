# Release 1.4's top at 888 ps: release 1.3's function with the repairs, built anew on release
# 1.4's partition with the spare cell groups, tree and repair settings of release 1.3's base
# layers.
include $(PTE_ROOT)/flow/pte_top/grade_spare.mk
RTL_DIR = $(PTE_ROOT)/build/release_1_4/src/rtl
RTL_SOURCE = fix-src
CONSTRAINTS = pte_top
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top.func.sdc
export TIMING_SDC = $(SDC_FILE)
