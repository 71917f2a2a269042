# SYNTHESIS
# gatesyn runs tools/synth.tcl. flow/flow.mk sets the SYNTH_* variables, which reach the
# script through the environment.
SYNTH_EXE := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version)

define run_synthesis
	SYNTH_TOP='$(DESIGN_NAME)' SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_INCLUDE='$(ROOT)/rtl' SYNTH_RTL='$(SYNTH_RTL)' \
	SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_REPORTS='$(1)' SYNTH_NETLIST='$(2)' \
	TMPDIR=/tmp $(SYNTH_EXE) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) > $(3) 2>&1
endef

# PLACE AND ROUTE
# The ORFS make flow and the flow's own Tcl scripts run in laypnr. Pictures come from
# OpenROAD, which can't read laypnr's databases, so layouts pass between them as DEF.
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_VERSION = $(shell $(LAYOUT_EXE) --version)
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
run_layout = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS)

# SPEED GRADES
# A grade's layout steps start from tools/layout_session.tcl, which keeps the platform's own
# start and sets the effort of placement, repair and routing, and the routed top gets the
# router's own repair before fill.
ifneq ($(GRADE),)
LAYOUT_EFFORT := high
export LAYOUT_EFFORT
ORFS_TOOL_VARS += PLATFORM_TCL=$(ROOT)/tools/layout_session.tcl
ROUTED_REPAIR_TCL := $(ROOT)/tools/routed_repair.tcl
endif

