# Sloop-PTE: RTL to GDS, the landing checks, sign-off and the hand-off views.
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
LEVEL ?= pte_lane
SO := signoff run
ECO_SRC := build/eco/src
ECO_SRC_DONE := build/eco/src.done
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_SRC := build/metal/src
METAL_SRC_DONE := build/metal/src.done
METAL_PATCH := eco/metal/match_status.patch
FIX_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))
FIX_SRC := build/release_1_4/src
FIX_SRC_DONE := build/release_1_4/src.done
FIX_GRADE_SRC := build/release_1_4_1200/src
FIX_GRADE_SRC_DONE := build/release_1_4_1200/src.done

.PHONY: help ci ci-steps cases model-test bench latency latency-gates standby clocks clock-plan triage \
	synth floorplan place abstract picture early signoff views clean
.PHONY: ci-model ci-cases ci-triage ci-clock-plan ci-spares ci-function-top ci-function-lane ci-mutants \
	ci-mutants-lane ci-place ci-equivalence ci-floorplan ci-early-lane ci-early-top ci-grade ci-patches \
	ci-defects
.PHONY: eco-src eco-test metal-src metal-test metal-cases fix-src fix-cases defects-test
.PHONY: signoff-first-steps signoff-timing-steps signoff-grade-timing-steps signoff-simulation-steps \
	signoff-grade-simulation-steps so-fix-src so-build-lane so-build-top so-grade-build so-clocks-lane \
	so-lane so-top so-clocks-top so-lane-word so-scan-lane so-scan-top so-flat so-triage so-spares \
	so-fourstate so-latency so-latency-gates so-standby so-defects so-grade-lane so-grade \
	so-grade-clocks so-grade-lane-word so-grade-scan so-grade-flat so-grade-triage so-grade-fourstate \
	so-grade-latency so-grade-latency-gates so-grade-standby so-grade-defects
.PHONY: record record-lane record-top record-grade views-base views-grade clock-plan-1-4 clock-plan-grade \
	image-1-4

help:
	@echo "make ci                 the landing checks (what CI runs)"
	@echo "make bench              sign-off's bench check on release 1.4's top"
	@echo "make place LEVEL=...    synthesis, floorplan, scan and placement of one level"
	@echo "make signoff            release 1.4: the partition and both grades' tops to GDS, then sign-off and own checks"
	@echo "make views              the hand-off views of both grades in build/handoff and build/handoff_1200"
	@echo "make triage             near-critical endpoints of the sign-off and flat timing, by class"
	@echo "make clock-plan         the clock plan's routed tables, after make clocks at both levels"
	@echo "make defects-test       release 1.4's tests of its repairs, on its RTL and on the RTL before them"
	@echo "make eco-test           the read clock gate's own test, on its RTL, release 1.0's and a fault"
	@echo "make metal-test         the trigger count's own test, on its RTL, release 1.1's and two faults"

# LANDING CHECKS
ci:
	scripts/ci_steps.sh

ci-steps:
	@echo ci-model ci-cases ci-triage ci-clock-plan ci-spares ci-function-top ci-function-lane \
		ci-mutants ci-mutants-lane ci-place ci-equivalence ci-floorplan ci-early-lane ci-early-top \
		ci-grade ci-patches ci-defects

ci-model:
	$(PYTHON) -m pytest -q tests/model

ci-triage:
	$(PYTHON) -m pytest -q tests/triage

ci-clock-plan:
	$(PYTHON) -m pytest -q tests/clock_plan

# The spare groups' sites and their check. The metal-only ECO's own scripts are tested at
# release 1.3's commit, since release 1.4 is built anew.
ci-spares:
	$(PYTHON) -m pytest -q tests/spares tests/metal/test_spare_sites.py

ci-cases:
	rm -rf build/ci/cases
	mkdir -p build/ci/cases
	$(PYTHON) model/gen_cases.py --out build/ci/cases
	$(PYTHON) model/gen_lane_cases.py --out build/ci/cases/lane
	diff -r -x README.rst build/ci/cases tests/cases

ci-function-top: $(FIX_SRC_DONE)
	$(SO) signoff/pte_top_1_4.toml --only lock,design,bench,coverage --out build/ci/top_function

ci-function-lane: $(FIX_SRC_DONE)
	$(SO) signoff/pte_lane.toml --only lock,design,bench,coverage --out build/ci/lane_function

ci-mutants: $(FIX_SRC_DONE)
	$(SO) signoff/pte_top_1_4.toml --only mutants --out build/ci/top_mutants

# The partition has no extra bench, so this is the count that a release takes.
ci-mutants-lane: $(FIX_SRC_DONE)
	$(SO) signoff/pte_lane.toml --only mutants --out build/ci/lane_mutants

# Both levels of the 1.2 GHz grade pass the lock and design checks on the grade's copy. Their
# benches at 833 ps run in make signoff, which keeps CI near 20 minutes.
ci-grade: $(FIX_GRADE_SRC_DONE)
	$(SO) signoff/pte_lane_$(SPEED_GRADE).toml --only lock,design --out build/ci/lane_$(SPEED_GRADE)_lock
	$(SO) signoff/pte_top_$(SPEED_GRADE)_1_4.toml --only lock,design --out build/ci/top_$(SPEED_GRADE)_lock

# The patches that release 1.4 is built from: each one's own test on its copy, on the RTL before
# it and on its faults, and the reference model of each copy against the committed cases.
ci-patches: eco-test metal-test metal-cases fix-cases

# Release 1.4's tests of its repairs pass on its RTL and fail on the RTL before them.
ci-defects: defects-test

ci-place:
	$(MAKE) -f flow/flow.mk place abstract LEVEL=pte_lane

ci-equivalence:
	$(MAKE) -f tools/equivalence.mk equivalence LEVEL=pte_lane

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level pte_lane

ci-early-lane:
	$(SO) signoff/pte_lane.toml --early build/pte_lane/results/3_place.def --out build/ci/lane_early

ci-early-top:
	$(MAKE) -f flow/flow.mk synth LEVEL=pte_top GRADE=1_4
	$(SO) signoff/pte_top_1_4.toml --early build/pte_top_1_4/synth.v --out build/ci/top_early

# SIGN-OFF
# Release 1.4 from its sources to GDS: the partition (pte_lane, signed off at 888 ps and again at
# 833 ps as pte_lane_1200), the 1.125 GHz top (pte_top_1_4) and the 1.2 GHz grade's top
# (pte_top_1200_1_4), the sign-off command on each at the release bars, then the own checks.
# Releases 1.0 to 1.3, with the ECO and metal-only scripts that only they need, are rebuilt by
# make signoff at their own commits.
SIGNOFF_STEPS := so-build-lane so-build-top so-lane so-top so-clocks-lane so-clocks-top so-lane-word \
	so-scan-lane so-scan-top so-flat so-triage so-spares so-fourstate so-latency so-latency-gates \
	so-standby so-defects
SIGNOFF_GRADE_STEPS := so-grade-build so-grade-lane so-grade so-grade-clocks so-grade-lane-word \
	so-grade-scan so-grade-flat so-grade-triage so-grade-fourstate so-grade-latency \
	so-grade-latency-gates so-grade-standby so-grade-defects

# The builds run first, one at a time with the flow's own thread count, then the partition's
# sign-off at 888 ps, which both tops' levels checks and power read. Four chains then run side
# by side: each top's sign-off with the checks that read its reports, and each top's
# simulations, which read only the builds. The machine has 15 cores and 48 GiB: a top's
# sign-off takes 6 jobs and about 5.5 GB in its main process, and flat timing two threads a
# session.
SIGNOFF_FIRST := so-fix-src so-build-lane so-build-top so-grade-build so-clocks-lane so-lane
SIMULATIONS := %-fourstate %-latency %-latency-gates %-standby %-defects
SIGNOFF_CHAINS := signoff-timing-steps signoff-grade-timing-steps signoff-simulation-steps \
	signoff-grade-simulation-steps
comma := ,
space := $(subst ,, )

signoff:
	SO_JOBS=6 LANE_JOBS=12 FLAT_THREADS=2 scripts/ci_steps.sh signoff-first-steps \
		$(subst $(space),$(comma),$(SIGNOFF_CHAINS))

signoff-first-steps:
	@echo $(SIGNOFF_FIRST)

signoff-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_STEPS))

signoff-grade-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_GRADE_STEPS))

signoff-simulation-steps:
	@echo $(filter $(SIMULATIONS),$(SIGNOFF_STEPS))

signoff-grade-simulation-steps:
	@echo $(filter $(SIMULATIONS),$(SIGNOFF_GRADE_STEPS))

# Sign-off runs at the release bars, so an extra bench does not count and nothing may be open.
# A release compares its figures with runs/signoff.csv, which make record writes beforehand.
SO_JOBS ?= 8

# The partition's sign-off runs alone at the end of the builds, so it takes more jobs.
LANE_JOBS ?= $(SO_JOBS)
SEEDS := 1 2
TOP := build/pte_top_1_4
TOP_SIGNOFF := build/signoff/pte_top_1_4
TOP_DESIGN := designs/pte_top_1_4.json

so-fix-src: $(FIX_SRC_DONE) $(FIX_GRADE_SRC_DONE)

so-build-lane: $(FIX_SRC_DONE)
	$(MAKE) -f flow/flow.mk final abstract LEVEL=pte_lane

so-build-top: $(FIX_SRC_DONE)
	$(MAKE) -f flow/flow.mk final LEVEL=pte_top GRADE=1_4

so-lane:
	$(SO) signoff/pte_lane.toml -j $(LANE_JOBS) --release --out build/signoff/pte_lane

so-top:
	$(SO) signoff/pte_top_1_4.toml -j $(SO_JOBS) --release --out $(TOP_SIGNOFF)

so-clocks-lane:
	$(MAKE) clocks LEVEL=pte_lane

# The tables go beside the figures; make clock-plan-1-4 writes them into the clock plan after a
# run.
so-clocks-top:
	$(MAKE) clocks LEVEL=pte_top CLOCK_BUILD=$(TOP) CLOCK_OUT=build/clocks/pte_top_1_4 READ_GATE=u_read_gate
	$(MAKE) clock-plan CLOCK_TOP=build/clocks/pte_top_1_4 \
		CLOCK_PLAN_OUT=build/clocks/pte_top_1_4/clock_plan_figures.rst \
		CLOCK_RUN="1.125 GHz top of make signoff on $(shell git rev-parse --short HEAD)"

so-lane-word:
	LEVEL=pte_lane DESIGN=build/pte_lane/final.def SPEF_SLOW=build/pte_lane/results/6_final.spef \
		SPEF_FAST=build/pte_lane/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl
	LEVEL=pte_top DESIGN=$(TOP)/final.def SPEF_SLOW=$(TOP)/results/6_final.spef \
		SPEF_FAST=$(TOP)/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl

so-scan-lane:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_lane

so-scan-top:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top RUN=pte_top_1_4 TOP_BUILD=$(abspath $(TOP)) \
		TOP_RECORD=$(abspath $(TOP)/logs/3_3_place_gp.log)

so-flat:
	FLAT_OUT=$(abspath build/flat) FLAT_TOP_RESULTS=$(abspath $(TOP)/results) FLAT_TOP_STAGE=routed \
		openroad -exit -no_init -no_splash scripts/flat_timing.tcl

so-triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(TOP_SIGNOFF) --signoff build/signoff/pte_lane --flat build/flat

# Spare groups, their mix and their reach on the routed top, all free.
so-spares:
	$(PYTHON) scripts/check_spares.py --def $(TOP)/final.def --unused

so-fourstate: $(FIX_SRC_DONE)
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_1_4 SOURCE=$(abspath $(FIX_SRC))
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_1_4_netlist SOURCE=$(abspath $(FIX_SRC)) \
		TOP_NETLIST=$(abspath $(TOP)/results/6_final.v) LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

so-latency: $(FIX_SRC_DONE)
	OUT=build/latency DESIGN=$(TOP_DESIGN) PROBE=$(FIX_SRC)/tb/pte_latency_probe.sv SEEDS="$(SEEDS)" \
		scripts/trigger_latency.sh

so-latency-gates: $(FIX_SRC_DONE)
	OUT=build/latency_gates TOP_NETLIST=$(TOP)/results/6_final.v DESIGN=$(TOP_DESIGN) \
		PROBE=$(FIX_SRC)/tb/pte_latency_probe.sv SEEDS="$(SEEDS)" scripts/latency_gates.sh

# Release 1.1's bars at TT: each disabled lane's 64x64 and the whole block with lanes 0 and 1
# enabled, and the whole block with all eight enabled.
so-standby: $(FIX_SRC_DONE)
	OUT=build/standby TOP_NETLIST=$(TOP)/results/6_final.v TOP_SPEF=$(TOP)/results/6_final.spef \
		DESIGN=$(TOP_DESIGN) DISABLED_REGFILE_MW=0.20 TWO_LANES_MW=35.0 ALL_LANES_MW=94.9 scripts/standby.sh

# The repairs' tests on the routed netlists.
so-defects: $(FIX_SRC_DONE)
	$(MAKE) -f tools/defects_lane_test.mk defects-lane-test LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)
	$(MAKE) -f tools/defects_top_test.mk defects-top-test TOP_NETLIST=$(abspath $(TOP)/results/6_final.v) \
		LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

# SPEED GRADE SIGN-OFF
# The 1.2 GHz grade's top is built from the grade's copy with core_clk at 833 ps, on the same
# partition, which is signed off again at that period. Its own checks read the grade's
# constraint sets and period and write to folders of their own.
SPEED_GRADE := 1200
GRADE_PERIOD_NS := 0.833
GRADE_TOP := build/pte_top_$(SPEED_GRADE)_1_4
GRADE_SIGNOFF := build/signoff/pte_top_$(SPEED_GRADE)_1_4
GRADE_LANE_SIGNOFF := build/signoff/pte_lane_$(SPEED_GRADE)
GRADE_DESIGN := designs/pte_top_$(SPEED_GRADE)_1_4.json
GRADE_CLOCKS := build/clocks/pte_top_$(SPEED_GRADE)_1_4
GRADE_LANE_CLOCKS := build/clocks/pte_lane_$(SPEED_GRADE)
# The registers that the grade's flow clocks early or late on purpose, read from its settings.
GRADE_USEFUL_SKEW = $(shell $(MAKE) -s --no-print-directory PTE_ROOT=$(CURDIR) \
	-f flow/pte_top/grade_$(SPEED_GRADE)_1_4.mk -f flow/settings.mk show NAMES='CLOCK_EARLY_REGISTERS LATE_CAPTURE_REGISTERS')

so-grade-build: $(FIX_GRADE_SRC_DONE)
	$(MAKE) -f flow/flow.mk final LEVEL=pte_top GRADE=$(SPEED_GRADE)_1_4

so-grade-lane:
	$(SO) signoff/pte_lane_$(SPEED_GRADE).toml -j $(SO_JOBS) --release --out $(GRADE_LANE_SIGNOFF)

so-grade: $(FIX_GRADE_SRC_DONE)
	$(SO) signoff/pte_top_$(SPEED_GRADE)_1_4.toml -j $(SO_JOBS) --release --out $(GRADE_SIGNOFF)

# The partition's figures are taken again on its own constraints at 833 ps, as its gate
# enables are timed at that period. The tables go beside the figures.
so-grade-clocks:
	$(MAKE) clocks LEVEL=pte_lane CLOCK_CONSTRAINTS=pte_lane_$(SPEED_GRADE) CLOCK_OUT=$(GRADE_LANE_CLOCKS)
	$(MAKE) clocks LEVEL=pte_top CLOCK_BUILD=$(GRADE_TOP) CLOCK_OUT=$(GRADE_CLOCKS) \
		CLOCK_CONSTRAINTS=pte_top_$(SPEED_GRADE) CLOCK_LANE=$(GRADE_LANE_CLOCKS) READ_GATE=u_read_gate \
		USEFUL_SKEW="$(GRADE_USEFUL_SKEW)"
	$(MAKE) clock-plan CLOCK_TOP=$(GRADE_CLOCKS) CLOCK_LANE=$(GRADE_LANE_CLOCKS) \
		CLOCK_TOP_LIMITS=signoff/pte_top_$(SPEED_GRADE).limits.toml \
		CLOCK_LANE_LIMITS=signoff/pte_lane_$(SPEED_GRADE).limits.toml \
		CLOCK_PLAN_OUT=$(GRADE_CLOCKS)/clock_plan_figures.rst \
		CLOCK_RUN="1.2 GHz grade's top of make signoff on $(shell git rev-parse --short HEAD)"

so-grade-lane-word:
	LEVEL=pte_top DESIGN=$(GRADE_TOP)/final.def SPEF_SLOW=$(GRADE_TOP)/results/6_final.spef \
		SPEF_FAST=$(GRADE_TOP)/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl

so-grade-scan:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top RUN=pte_top_$(SPEED_GRADE)_1_4 \
		TOP_BUILD=$(abspath $(GRADE_TOP)) TOP_RECORD=$(abspath $(GRADE_TOP)/logs/3_3_place_gp.log)

so-grade-flat:
	FLAT_OUT=$(abspath build/flat_$(SPEED_GRADE)) FLAT_TOP_RESULTS=$(abspath $(GRADE_TOP)/results) \
		FLAT_TOP_STAGE=routed FLAT_CONSTRAINTS=pte_top_$(SPEED_GRADE) FLAT_LANE_CONSTRAINTS=pte_lane_$(SPEED_GRADE) \
		openroad -exit -no_init -no_splash scripts/flat_timing.tcl

so-grade-triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(GRADE_SIGNOFF) --signoff $(GRADE_LANE_SIGNOFF) \
		--flat build/flat_$(SPEED_GRADE) --constraint-set pte_top=pte_top_$(SPEED_GRADE) \
		--constraint-set pte_lane=pte_lane_$(SPEED_GRADE)

so-grade-fourstate: $(FIX_GRADE_SRC_DONE)
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_$(SPEED_GRADE)_1_4 SOURCE=$(abspath $(FIX_GRADE_SRC))
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_$(SPEED_GRADE)_1_4_netlist SOURCE=$(abspath $(FIX_GRADE_SRC)) \
		TOP_NETLIST=$(abspath $(GRADE_TOP)/results/6_final.v) LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

so-grade-latency: $(FIX_GRADE_SRC_DONE)
	OUT=build/latency_$(SPEED_GRADE) DESIGN=$(GRADE_DESIGN) PROBE=$(FIX_GRADE_SRC)/tb/pte_latency_probe.sv \
		SEEDS="$(SEEDS)" PERIOD_NS=$(GRADE_PERIOD_NS) scripts/trigger_latency.sh

so-grade-latency-gates: $(FIX_GRADE_SRC_DONE)
	OUT=build/latency_gates_$(SPEED_GRADE) TOP_NETLIST=$(GRADE_TOP)/results/6_final.v DESIGN=$(GRADE_DESIGN) \
		PROBE=$(FIX_GRADE_SRC)/tb/pte_latency_probe.sv SEEDS="$(SEEDS)" PERIOD_NS=$(GRADE_PERIOD_NS) \
		scripts/latency_gates.sh

# Release 1.1's power bars at TT scaled by 1200/1125, and the same bar for a disabled lane's 64x64.
so-grade-standby: $(FIX_GRADE_SRC_DONE)
	OUT=build/standby_$(SPEED_GRADE) TOP_NETLIST=$(GRADE_TOP)/results/6_final.v \
		TOP_SPEF=$(GRADE_TOP)/results/6_final.spef DESIGN=$(GRADE_DESIGN) PERIOD_NS=$(GRADE_PERIOD_NS) \
		CONSTRAINTS=pte_top_$(SPEED_GRADE) DISABLED_REGFILE_MW=0.20 TWO_LANES_MW=37.4 ALL_LANES_MW=101.3 \
		scripts/standby.sh

so-grade-defects: $(FIX_GRADE_SRC_DONE)
	$(MAKE) -f tools/defects_top_test.mk defects-top-test TOP_NETLIST=$(abspath $(GRADE_TOP)/results/6_final.v) \
		LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v) NETLIST_SRC=$(abspath $(FIX_GRADE_SRC)) \
		NETLIST_CORE_NS=$(GRADE_PERIOD_NS) OUT=$(abspath build/release_1_4/test_top_$(SPEED_GRADE))

# The sign-off figures of each configuration into runs/signoff.csv, from the checks that make
# them. A top's power counts each partition from the partition's sign-off report that the top's
# configuration names (build/signoff/pte_lane or pte_lane_1200), so that sign-off runs first.
RECORD_CHECKS := design,bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
record: record-lane record-top record-grade

record-lane:
	$(SO) signoff/pte_lane.toml -j 8 --only $(RECORD_CHECKS) --record --out build/record/pte_lane

record-top:
	$(SO) signoff/pte_top_1_4.toml -j 8 --only $(RECORD_CHECKS),clocks --record --out build/record/pte_top_1_4

record-grade:
	$(SO) signoff/pte_lane_$(SPEED_GRADE).toml -j 8 --only $(RECORD_CHECKS) --record \
		--out build/record/pte_lane_$(SPEED_GRADE)
	$(SO) signoff/pte_top_$(SPEED_GRADE)_1_4.toml -j 8 --only $(RECORD_CHECKS),clocks --record \
		--out build/record/pte_top_$(SPEED_GRADE)_1_4

# HAND-OFF VIEWS
# Each view is copied from the build that sign-off judged. scripts/manifest.py stops before
# copying when an input is missing or differs from what sign-off and the flow's keys recorded,
# and otherwise writes build/handoff/manifest.txt. The top's views come from the sign-off
# configuration and build that VIEWS_TOP names.
HANDOFF := build/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_TOP ?= pte_top_1_4
VIEWS := \
	pte_top.gds=build/$(VIEWS_TOP)/final.gds \
	pte_top.v=build/$(VIEWS_TOP)/results/6_final.v \
	pte_top.spef=build/signoff/$(VIEWS_TOP)/parasitics/SS.spef \
	pte_top.func.sdc=constraints/pte_top.func.sdc \
	pte_top.shift.sdc=constraints/pte_top.shift.sdc \
	pte_lane.gds=build/pte_lane/final.gds \
	pte_lane.lef=build/pte_lane/abstract/pte_lane.lef \
	pte_lane_slow.lib=build/pte_lane/abstract/pte_lane_slow.lib \
	pte_lane_typical.lib=build/pte_lane/abstract/pte_lane_typical.lib \
	pte_lane_fast.lib=build/pte_lane/abstract/pte_lane_fast.lib \
	pte_lane.v=build/pte_lane/results/6_final.v \
	pte_lane.spef=build/signoff/pte_lane/parasitics/SS.spef \
	pte_lane.func.sdc=constraints/pte_lane.func.sdc \
	pte_lane.shift.sdc=constraints/pte_lane.shift.sdc

views: views-base views-grade

GDS_REPORT ?= build/checks/gds_merge.txt
views-base:
	rm -rf $(HANDOFF) $(HANDOFF).partial $(GDS_REPORT)
	mkdir -p build/checks
	$(KLAYOUT_PYTHON) scripts/check_gds_merge.py --top build/$(VIEWS_TOP)/final.gds \
		--partition build/pte_lane/final.gds --block pte_lane --netlist build/$(VIEWS_TOP)/results/6_final.v \
		--lef build/pte_lane/abstract/pte_lane.lef --empty fakeregfile_64x64 --empty fakeram_256x128 \
		--report $(GDS_REPORT)
	$(PYTHON) scripts/manifest.py --out $(HANDOFF) --level pte_top=$(VIEWS_TOP) --level pte_lane \
		--gds-report $(GDS_REPORT) $(VIEWS)

# The 1.2 GHz grade's package holds the grade's top, the partition with its SPEF from
# the sign-off at 833 ps, and the grade's constraint files with the level files that they read
# from their own folder.
HANDOFF_GRADE := build/handoff_$(SPEED_GRADE)
VIEWS_GRADE := \
	pte_top.gds=$(GRADE_TOP)/final.gds \
	pte_top.v=$(GRADE_TOP)/results/6_final.v \
	pte_top.spef=$(GRADE_SIGNOFF)/parasitics/SS.spef \
	pte_top_$(SPEED_GRADE).func.sdc=constraints/pte_top_$(SPEED_GRADE).func.sdc \
	pte_top_$(SPEED_GRADE).shift.sdc=constraints/pte_top_$(SPEED_GRADE).shift.sdc \
	pte_top.func.sdc=constraints/pte_top.func.sdc \
	pte_top.shift.sdc=constraints/pte_top.shift.sdc \
	pte_lane.gds=build/pte_lane/final.gds \
	pte_lane.lef=build/pte_lane/abstract/pte_lane.lef \
	pte_lane_slow.lib=build/pte_lane/abstract/pte_lane_slow.lib \
	pte_lane_typical.lib=build/pte_lane/abstract/pte_lane_typical.lib \
	pte_lane_fast.lib=build/pte_lane/abstract/pte_lane_fast.lib \
	pte_lane.v=build/pte_lane/results/6_final.v \
	pte_lane.spef=$(GRADE_LANE_SIGNOFF)/parasitics/SS.spef \
	pte_lane_$(SPEED_GRADE).func.sdc=constraints/pte_lane_$(SPEED_GRADE).func.sdc \
	pte_lane_$(SPEED_GRADE).shift.sdc=constraints/pte_lane_$(SPEED_GRADE).shift.sdc \
	pte_lane.func.sdc=constraints/pte_lane.func.sdc \
	pte_lane.shift.sdc=constraints/pte_lane.shift.sdc

views-grade:
	rm -rf $(HANDOFF_GRADE) $(HANDOFF_GRADE).partial build/checks/gds_merge_$(SPEED_GRADE).txt
	mkdir -p build/checks
	$(KLAYOUT_PYTHON) scripts/check_gds_merge.py --top $(GRADE_TOP)/final.gds \
		--partition build/pte_lane/final.gds --block pte_lane --netlist $(GRADE_TOP)/results/6_final.v \
		--lef build/pte_lane/abstract/pte_lane.lef --empty fakeregfile_64x64 --empty fakeram_256x128 \
		--report build/checks/gds_merge_$(SPEED_GRADE).txt
	$(PYTHON) scripts/manifest.py --out $(HANDOFF_GRADE) --level pte_top=pte_top_$(SPEED_GRADE)_1_4 \
		--level pte_lane=pte_lane_$(SPEED_GRADE) --build pte_lane_$(SPEED_GRADE)=pte_lane \
		--gds-report build/checks/gds_merge_$(SPEED_GRADE).txt $(VIEWS_GRADE)

# MODEL AND BENCH
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_lane_cases.py --out tests/cases/lane

model-test: ci-model

bench: $(FIX_SRC_DONE)
	$(SO) signoff/pte_top_1_4.toml --only design,bench --out build/bench/pte_top_1_4

latency:
	scripts/trigger_latency.sh

# The latency probe on both routed netlists, in every bench run.
latency-gates:
	scripts/latency_gates.sh

# Power of the routed top at TT with two lanes enabled against all eight, from gate-level activity.
standby:
	scripts/standby.sh

# Clock, gating, Vt, utilization and gate-enable figures of a routed level, with its SPEF.
# CLOCK_BUILD names another build of the level, READ_GATE the deskew memories' read clock
# gates, which are then reported and judged one by one, CLOCK_CONSTRAINTS another constraint
# set of the level (a speed grade's), CLOCK_LANE the partition's figures that a top reads, and
# USEFUL_SKEW the registers that take their clock early or late on purpose (instance patterns).
CLOCK_BUILD ?= build/$(LEVEL)
CLOCK_OUT ?= build/clocks/$(LEVEL)
CLOCK_CONSTRAINTS ?= $(LEVEL)
CLOCK_LANE ?= build/clocks/pte_lane
READ_GATE ?=
USEFUL_SKEW ?=
clocks:
	mkdir -p build/clocks
	LEVEL=$(LEVEL) DESIGN=$(CLOCK_BUILD)/final.def OUT=$(CLOCK_OUT) READ_GATE=$(READ_GATE) \
		USEFUL_SKEW_REGISTERS="$(USEFUL_SKEW)" \
		CONSTRAINTS=$(CLOCK_CONSTRAINTS) SPEF_SLOW=$(CLOCK_BUILD)/results/6_final.spef \
		SPEF_FAST=$(CLOCK_BUILD)/results/6_final.spef SPEF_TYPICAL=$(CLOCK_BUILD)/results/6_final.spef \
		LANE_FIGURES=$(CLOCK_LANE) openroad -exit -no_init -no_splash scripts/clock_report.tcl

# Every endpoint within 5% of its clock's period in the sign-off's and the flat run's path
# reports, sorted by class, per mode and corner.
triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(TOP_SIGNOFF) --signoff build/signoff/pte_lane \
		--flat build/flat

# The clock plan's routed tables from both levels' clock figures. CLOCK_RUN names the run
# that made the databases, as the document cites it.
CLOCK_RUN ?= make signoff on $(shell git rev-parse --short HEAD)
CLOCK_TOP ?= build/clocks/pte_top
CLOCK_PLAN_OUT ?= doc/clock_plan_figures.rst
CLOCK_TOP_LIMITS ?= signoff/pte_top.limits.toml
CLOCK_LANE_LIMITS ?= signoff/pte_lane.limits.toml
clock-plan:
	$(PYTHON) scripts/clock_plan.py --top $(CLOCK_TOP) --lane $(CLOCK_LANE) \
		--planned doc/clock_plan_planned.csv --limits signoff --top-limits $(CLOCK_TOP_LIMITS) \
		--lane-limits $(CLOCK_LANE_LIMITS) --run "$(CLOCK_RUN)" \
		--out $(CLOCK_PLAN_OUT)

# The clock plan's routed tables of release 1.4, from the figures of make signoff's clock steps.
clock-plan-1-4:
	$(MAKE) clock-plan CLOCK_TOP=build/clocks/pte_top_1_4 CLOCK_PLAN_OUT=doc/clock_plan_figures_1_4.rst

clock-plan-grade:
	$(MAKE) clock-plan CLOCK_TOP=$(GRADE_CLOCKS) CLOCK_LANE=$(GRADE_LANE_CLOCKS) \
		CLOCK_TOP_LIMITS=signoff/pte_top_$(SPEED_GRADE).limits.toml \
		CLOCK_LANE_LIMITS=signoff/pte_lane_$(SPEED_GRADE).limits.toml \
		CLOCK_PLAN_OUT=doc/clock_plan_figures_$(SPEED_GRADE)_1_4.rst

# ECO
# The released RTL stays as it is. Each patch in eco/ is applied, in name order, to a copy of
# it in build/eco/src, which the ECO's synthesis, sign-off and benches read.
eco-src:
	rm -rf $(ECO_SRC) $(ECO_SRC_DONE)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $(ECO_SRC_DONE)

# The chains of make signoff read the copy side by side, so their steps make it only where it
# is missing or older than its sources, and never remove it under another chain's run.
$(ECO_SRC_DONE): $(wildcard rtl/* tb/* tb/*/* models/*) $(ECO_PATCHES)
	$(MAKE) eco-src

# The read clock gate's own test on the patched RTL, on release 1.0's and on a deliberate fault.
eco-test: eco-src
	$(MAKE) -f tools/eco_test.mk eco-test

# RELEASE 1.3
# The trigger count change is one patch kept out of eco/, so that make eco-src and everything
# built from it keep release 1.1's function. It is applied to a copy of release 1.1's copy
# with the reference model, in build/metal/src.
metal-src: $(ECO_SRC_DONE)
	rm -rf $(METAL_SRC) $(METAL_SRC_DONE)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/. $(METAL_SRC)/
	cp -r model $(METAL_SRC)/
	find $(METAL_SRC)/model -name __pycache__ -prune -exec rm -rf {} +
	patch -s -p1 -d $(METAL_SRC) < $(METAL_PATCH)
	touch $(METAL_SRC_DONE)

# Made only where missing or older than its sources, as the ECO's copy is.
$(METAL_SRC_DONE): $(ECO_SRC_DONE) $(wildcard model/*.py model/*/*.py) $(METAL_PATCH)
	$(MAKE) metal-src

# The change's own test on the patched RTL, on release 1.1's and on two deliberate faults.
metal-test: $(METAL_SRC_DONE)
	$(MAKE) -f tools/metal_test.mk metal-test

# The count stops at 255 in release 1.3's model, and no case reaches it, so the copy's bench
# reads the committed cases.
metal-cases: $(METAL_SRC_DONE)
	rm -rf build/metal/cases
	mkdir -p build/metal/cases
	$(PYTHON) $(METAL_SRC)/model/gen_cases.py --out build/metal/cases
	diff -r -x README.rst -x lane build/metal/cases tests/cases

# RELEASE 1.4
# The repairs of release 1.4, with their model change and tests, are the patches in
# eco/release_1_4, applied in name order to a copy of release 1.3's copy (the 1.125 GHz block)
# and to a copy of release 1.1's with the reference model (the 1.2 GHz grade).
fix-src: $(METAL_SRC_DONE) $(ECO_SRC_DONE)
	rm -rf $(FIX_SRC) $(FIX_SRC_DONE) $(FIX_GRADE_SRC) $(FIX_GRADE_SRC_DONE)
	mkdir -p $(FIX_SRC) $(FIX_GRADE_SRC)
	cp -r $(METAL_SRC)/. $(FIX_SRC)/
	cp -r $(ECO_SRC)/. $(FIX_GRADE_SRC)/
	cp -r model $(FIX_GRADE_SRC)/
	find $(FIX_GRADE_SRC)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(FIX_PATCHES); do \
		patch -s -p1 -d $(FIX_SRC) < $$patch && patch -s -p1 -d $(FIX_GRADE_SRC) < $$patch || exit 1; \
	done
	touch $(FIX_SRC_DONE) $(FIX_GRADE_SRC_DONE)

$(FIX_SRC_DONE) $(FIX_GRADE_SRC_DONE) &: $(METAL_SRC_DONE) $(ECO_SRC_DONE) $(FIX_PATCHES)
	$(MAKE) fix-src

# The repairs change the reference model only where the reset value would complete a comma,
# which no committed case holds, so both copies' models must give the committed cases.
fix-cases: $(FIX_SRC_DONE) $(FIX_GRADE_SRC_DONE)
	for source in $(FIX_SRC) $(FIX_GRADE_SRC); do \
		cases=$$(dirname $$source)/cases; rm -rf $$cases; mkdir -p $$cases/lane; \
		$(PYTHON) $$source/model/gen_cases.py --out $$cases > /dev/null && \
		$(PYTHON) $$source/model/gen_lane_cases.py --out $$cases/lane > /dev/null && \
		diff -r -x README.rst $$cases tests/cases || exit 1; \
	done

# Each repair's own test on release 1.4's RTL, where it must pass, and on the RTL before the
# repairs, where it must fail.
defects-test: $(FIX_SRC_DONE) $(FIX_GRADE_SRC_DONE)
	$(MAKE) -f tools/defects_lane_test.mk defects-lane-test
	$(MAKE) -f tools/defects_top_test.mk defects-top-test

# The README's picture: release 1.4's routed top with a box round each spare group.
image-1-4:
	$(MAKE) -f flow/flow.mk image LEVEL=pte_top GRADE=1_4
	$(KLAYOUT_PYTHON) scripts/mark_spares.py --image doc/images/pte_top_1_4.png --def $(TOP)/final.def \
		--content-width 1440 --out doc/images/pte_top_1_4.png

# LAYOUT
synth floorplan place abstract:
	$(MAKE) -f flow/flow.mk $@ LEVEL=$(LEVEL)

clean:
	rm -rf build/*
