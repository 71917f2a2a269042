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

.PHONY: signoff signoff-steps views so-build-lane so-build-top so-lane so-top so-clocks-lane \
	so-clocks-top so-lane-word so-scan-lane so-scan-top so-flat so-triage so-fourstate so-latency \
	so-latency-gates record record-lane record-top
.PHONY: eco-src eco-test record-eco signoff-eco-steps so-eco-build so-eco so-eco-clocks so-eco-lane-word \
	so-eco-scan so-eco-flat so-eco-triage so-eco-fourstate so-eco-latency so-eco-latency-gates \
	so-eco-standby so-eco-src
.PHONY: metal-src metal-test metal-cases ci-metal views-metal clock-plan-spare record-spare record-metal so-metal-src \
	signoff-spare-timing-steps signoff-metal-timing-steps signoff-spare-simulation-steps \
	signoff-metal-simulation-steps so-spare-build so-spare so-spare-clocks so-spare-lane-word so-spare-scan \
	so-spare-flat so-spare-triage so-spare-spares so-spare-fourstate so-spare-latency so-spare-latency-gates \
	so-spare-standby so-metal-build so-metal so-metal-clocks so-metal-lane-word so-metal-scan so-metal-flat \
	so-metal-triage so-metal-spares so-metal-test so-metal-fourstate so-metal-latency so-metal-latency-gates \
	so-metal-standby
.PHONY: signoff-base-chain signoff-eco-chain
.PHONY: signoff-first-steps signoff-timing-steps signoff-eco-timing-steps signoff-grade-timing-steps \
	signoff-simulation-steps signoff-grade-simulation-steps
.PHONY: record-grade signoff-grade-steps so-grade-build so-grade-lane so-grade so-grade-clocks \
	so-grade-lane-word so-grade-scan so-grade-flat so-grade-triage so-grade-fourstate so-grade-latency \
	so-grade-latency-gates so-grade-standby views-base views-grade views-metal
.PHONY: help ci ci-steps cases model-test bench latency latency-gates standby clocks clock-plan triage \
	synth floorplan place abstract picture early signoff views clean
.PHONY: ci-model ci-cases ci-triage ci-clock-plan ci-spares ci-metal-scripts ci-function-top \
	ci-function-lane ci-mutants ci-mutants-lane ci-place \
	ci-equivalence ci-early-lane ci-early-top ci-floorplan ci-eco ci-grade ci-metal

help:
	@echo "make ci                 the landing checks (what CI runs)"
	@echo "make bench              sign-off's bench check on the RTL of both levels"
	@echo "make latency-gates      the latency probe on both routed netlists, every bench run"
	@echo "make standby            power with two lanes enabled against eight, routed top at TT"
	@echo "make place LEVEL=...    synthesis, floorplan, scan and placement of one level"
	@echo "make signoff            every level, the ECO's top and the 1.2 GHz grade's top to GDS, then sign-off and own checks"
	@echo "make views              the hand-off views in build/handoff (VIEWS_TOP=pte_top for Release 1.0's), and the"
	@echo "                        1.2 GHz grade's in build/handoff_1200"
	@echo "make triage             near-critical endpoints of the sign-off and flat timing, by class"
	@echo "make clock-plan         the clock plan's routed tables, after make clocks at both levels"
	@echo "make eco-test           the read clock ECO's own test, on its RTL, release 1.0's and a fault"
	@echo "make metal-test         release 1.3's trigger count test, on its RTL, release 1.1's and two faults"
	@echo "                        (TOP_NETLIST=... adds a netlist of the top)"

# LANDING CHECKS
ci:
	scripts/ci_steps.sh

ci-steps:
	@echo ci-model ci-cases ci-triage ci-clock-plan ci-spares ci-metal-scripts ci-function-top \
		ci-function-lane ci-mutants ci-mutants-lane ci-place \
		ci-equivalence ci-floorplan ci-early-lane ci-early-top ci-eco ci-grade ci-metal

ci-model:
	$(PYTHON) -m pytest -q tests/model

ci-triage:
	$(PYTHON) -m pytest -q tests/triage

ci-clock-plan:
	$(PYTHON) -m pytest -q tests/clock_plan

ci-spares:
	$(PYTHON) -m pytest -q tests/spares

ci-metal-scripts:
	$(PYTHON) -m pytest -q tests/metal

ci-cases:
	rm -rf build/ci/cases
	mkdir -p build/ci/cases
	$(PYTHON) model/gen_cases.py --out build/ci/cases
	$(PYTHON) model/gen_lane_cases.py --out build/ci/cases/lane
	diff -r -x README.rst build/ci/cases tests/cases

ci-function-top:
	$(SO) signoff/pte_top.toml --only lock,design,bench,coverage --out build/ci/top_function

ci-function-lane:
	$(SO) signoff/pte_lane.toml --only lock,design,bench,coverage --out build/ci/lane_function

ci-mutants:
	$(SO) signoff/pte_top.toml --only mutants --out build/ci/top_mutants

# The partition has no extra bench, so this is the count that a release takes.
ci-mutants-lane:
	$(SO) signoff/pte_lane.toml --only mutants --out build/ci/lane_mutants

# The ECO's patch applies, its own test passes on the patched RTL and fails on release 1.0's
# and on the fault, and the locked bench passes on the patched RTL.
ci-eco: eco-test
	$(SO) signoff/pte_top_eco.toml --only lock,design,bench --out build/ci/eco_function

# Both levels of the 1.2 GHz grade pass the lock and design checks, the top on the patched RTL.
# Their benches at 833 ps run in make signoff, which keeps CI near 20 minutes.
ci-grade: eco-src
	$(SO) signoff/pte_lane_$(SPEED_GRADE).toml --only lock,design --out build/ci/lane_$(SPEED_GRADE)_lock
	$(SO) signoff/pte_top_$(SPEED_GRADE).toml --only lock,design --out build/ci/top_$(SPEED_GRADE)_lock

# Release 1.3's copy applies its patch, the change's own test passes on its RTL and fails on
# release 1.1's and on both faults, and its model still gives the committed cases.
ci-metal: metal-test metal-cases

ci-place:
	$(MAKE) -f flow/flow.mk place abstract LEVEL=pte_lane

ci-equivalence:
	$(MAKE) -f tools/equivalence.mk equivalence LEVEL=pte_lane

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level pte_lane

ci-early-lane:
	$(SO) signoff/pte_lane.toml --early build/pte_lane/results/3_place.def --out build/ci/lane_early

ci-early-top:
	$(MAKE) -f flow/flow.mk synth LEVEL=pte_top
	$(SO) signoff/pte_top.toml --early build/pte_top/synth.v --out build/ci/top_early

# SIGN-OFF
# Every level and top from its sources to GDS, the sign-off command on each, then the own
# checks: release 1.0's, the ECO's and the 1.2 GHz grade's.
SIGNOFF_STEPS := so-build-lane so-build-top so-lane so-top so-clocks-lane so-clocks-top so-lane-word \
	so-scan-lane so-scan-top so-flat so-triage so-fourstate so-latency so-latency-gates

# The builds run first, one at a time and with the flow's own thread count, with the
# partition's clock figures that each top's report reads and the patched RTL. The partition's
# sign-off at 888 ps runs before the chains too: the sign-off of release 1.0's top and of the
# ECO's both read its report for their levels check and for the partition's power, and a
# sign-off run empties its folder when it starts. Seven chains then run side by side: three of
# top sign-offs, each with the checks that read its reports (release 1.0's top and then release
# 1.3's base layers; the ECO's top and then release 1.3's metal ECO; the grade), and the
# simulations, which read only the builds, in four. The machine has 15 cores and 48 GiB, so a
# sign-off run takes 4 cores and the flat timing's four sessions two threads each. No more than
# three top sign-offs run at once: each holds about 5.5 GB in its main process and more in its
# workers, and with all five side by side, and the simulations and flat timing beside them,
# memory ran out and one of them was killed (run record Release 1.3: make signoff with all
# seven configurations, section Memory).
SIGNOFF_FIRST := so-build-lane so-build-top so-eco-build so-grade-build so-spare-build so-metal-build \
	so-clocks-lane so-eco-src so-metal-src so-lane
SIMULATIONS := %-fourstate %-latency %-latency-gates %-standby %-test
SIGNOFF_CHAINS := signoff-base-chain signoff-eco-chain signoff-grade-timing-steps \
	signoff-simulation-steps signoff-grade-simulation-steps signoff-spare-simulation-steps \
	signoff-metal-simulation-steps
comma := ,
space := $(subst ,, )

signoff:
	SO_JOBS=4 LANE_JOBS=12 FLAT_THREADS=2 scripts/ci_steps.sh signoff-first-steps \
		$(subst $(space),$(comma),$(SIGNOFF_CHAINS))

signoff-steps:
	@echo $(SIGNOFF_STEPS)

signoff-eco-steps:
	@echo $(SIGNOFF_ECO_STEPS)

signoff-grade-steps:
	@echo $(SIGNOFF_GRADE_STEPS)

signoff-first-steps:
	@echo $(SIGNOFF_FIRST)

signoff-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_STEPS))

signoff-eco-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_ECO_STEPS))

signoff-grade-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_GRADE_STEPS))

signoff-simulation-steps:
	@echo $(filter $(SIMULATIONS),$(SIGNOFF_STEPS) $(SIGNOFF_ECO_STEPS))

signoff-grade-simulation-steps:
	@echo $(filter $(SIMULATIONS),$(SIGNOFF_GRADE_STEPS))

signoff-spare-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_SPARE_STEPS))

signoff-metal-timing-steps:
	@echo $(filter-out $(SIGNOFF_FIRST) $(SIMULATIONS),$(SIGNOFF_METAL_STEPS))

signoff-spare-simulation-steps:
	@echo $(filter $(SIMULATIONS),$(SIGNOFF_SPARE_STEPS))

signoff-metal-simulation-steps:
	@echo $(filter $(SIMULATIONS),$(SIGNOFF_METAL_STEPS))

# The chains that make signoff runs side by side, each a list of the lists above in order.
signoff-base-chain:
	@$(MAKE) -s signoff-timing-steps signoff-spare-timing-steps | tr '\n' ' '

signoff-eco-chain:
	@$(MAKE) -s signoff-eco-timing-steps signoff-metal-timing-steps | tr '\n' ' '

so-build-lane:
	$(MAKE) -f flow/flow.mk final abstract LEVEL=pte_lane

so-build-top:
	$(MAKE) -f flow/flow.mk final LEVEL=pte_top

# Sign-off runs at the release bars, so an extra bench does not count and nothing may be open.
# A release compares its figures with runs/signoff.csv, which make record writes beforehand.
SO_JOBS ?= 8

# The partition's sign-off runs alone at the end of the builds, so it takes more jobs.
LANE_JOBS ?= $(SO_JOBS)
so-lane:
	$(SO) signoff/pte_lane.toml -j $(LANE_JOBS) --release --out build/signoff/pte_lane

so-top:
	$(SO) signoff/pte_top.toml -j $(SO_JOBS) --release --out build/signoff/pte_top

so-clocks-lane:
	$(MAKE) clocks LEVEL=pte_lane

so-clocks-top:
	$(MAKE) clocks LEVEL=pte_top

so-lane-word:
	for level in pte_lane pte_top; do \
		LEVEL=$$level DESIGN=build/$$level/final.def SPEF_SLOW=build/$$level/results/6_final.spef \
		SPEF_FAST=build/$$level/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl || exit 1; \
	done

so-scan-lane:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_lane

so-scan-top:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top

so-flat:
	openroad -exit -no_init -no_splash scripts/flat_timing.tcl

so-triage: triage

so-fourstate:
	$(MAKE) -f tools/fourstate.mk fourstate

so-latency: latency

so-latency-gates: latency-gates

# ECO SIGN-OFF
# The ECO's top is built on Release 1.0's routed top and keeps Release 1.0's partition. Its own
# checks read the ECO's database, sign-off run and patched RTL, and write to folders of their
# own. The latency probes run with two seeds.
SIGNOFF_ECO_STEPS := so-eco-build so-eco so-eco-clocks so-eco-lane-word so-eco-scan so-eco-flat \
	so-eco-triage so-eco-fourstate so-eco-latency so-eco-latency-gates so-eco-standby
ECO_TOP := build/pte_top_eco
ECO_SIGNOFF := build/signoff/pte_top_eco
ECO_DESIGN := designs/pte_top_eco.json
ECO_SEEDS := 1 2

so-eco-src: $(ECO_SRC_DONE)

so-eco-build:
	$(MAKE) -f flow/eco.mk

so-eco:
	$(SO) signoff/pte_top_eco.toml -j $(SO_JOBS) --release --out $(ECO_SIGNOFF)

# The clock plan's tables of the ECO go beside its figures, not into the documents.
so-eco-clocks:
	$(MAKE) clocks LEVEL=pte_top CLOCK_BUILD=$(ECO_TOP) CLOCK_OUT=build/clocks/pte_top_eco READ_GATE=u_read_gate
	$(MAKE) clock-plan CLOCK_TOP=build/clocks/pte_top_eco CLOCK_PLAN_OUT=build/clocks/pte_top_eco/clock_plan_figures.rst \
		CLOCK_RUN="ECO top of make signoff on $(shell git rev-parse --short HEAD)"

so-eco-lane-word:
	LEVEL=pte_top DESIGN=$(ECO_TOP)/final.def SPEF_SLOW=$(ECO_TOP)/results/6_final.spef \
		SPEF_FAST=$(ECO_TOP)/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl

# The chains are release 1.0's, so their stitching record is the top's placement log.
so-eco-scan:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top RUN=pte_top_eco TOP_BUILD=$(abspath $(ECO_TOP)) \
		TOP_RECORD=$(abspath build/pte_top/logs/3_3_place_gp.log)

so-eco-flat:
	FLAT_OUT=$(abspath build/flat_eco) FLAT_TOP_RESULTS=$(abspath $(ECO_TOP)/results) FLAT_TOP_STAGE=routed \
		openroad -exit -no_init -no_splash scripts/flat_timing.tcl

so-eco-triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(ECO_SIGNOFF) --flat build/flat_eco

so-eco-fourstate: $(ECO_SRC_DONE)
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_eco SOURCE=$(abspath $(ECO_SRC))
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_eco_netlist SOURCE=$(abspath $(ECO_SRC)) \
		TOP_NETLIST=$(abspath $(ECO_TOP)/results/6_final.v) LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

so-eco-latency: $(ECO_SRC_DONE)
	OUT=build/latency_eco DESIGN=$(ECO_DESIGN) PROBE=$(ECO_SRC)/tb/pte_latency_probe.sv SEEDS="$(ECO_SEEDS)" \
		scripts/trigger_latency.sh

so-eco-latency-gates: $(ECO_SRC_DONE)
	OUT=build/latency_gates_eco TOP_NETLIST=$(ECO_TOP)/results/6_final.v DESIGN=$(ECO_DESIGN) \
		PROBE=$(ECO_SRC)/tb/pte_latency_probe.sv SEEDS="$(ECO_SEEDS)" scripts/latency_gates.sh

# Targets at TT: each disabled lane's 64x64 and the whole block with lanes 0 and 1 enabled, and
# the whole block with all eight enabled.
so-eco-standby: $(ECO_SRC_DONE)
	OUT=build/standby_eco TOP_NETLIST=$(ECO_TOP)/results/6_final.v TOP_SPEF=$(ECO_TOP)/results/6_final.spef \
		DESIGN=$(ECO_DESIGN) DISABLED_REGFILE_MW=0.20 TWO_LANES_MW=35.0 ALL_LANES_MW=94.9 scripts/standby.sh

# SPEED GRADE SIGN-OFF
# The 1.2 GHz grade's top is built anew from the patched RTL with core_clk at 833 ps, on
# release 1.0's partition, which is signed off again at that period. Its own checks read the
# grade's constraint sets and period and write to folders of their own. The latency probes
# run with the ECO's two seeds.
SIGNOFF_GRADE_STEPS := so-grade-build so-grade-lane so-grade so-grade-clocks so-grade-lane-word \
	so-grade-scan so-grade-flat so-grade-triage so-grade-fourstate so-grade-latency \
	so-grade-latency-gates so-grade-standby
SPEED_GRADE := 1200
GRADE_PERIOD_NS := 0.833
GRADE_TOP := build/pte_top_$(SPEED_GRADE)
GRADE_SIGNOFF := build/signoff/pte_top_$(SPEED_GRADE)
GRADE_LANE_SIGNOFF := build/signoff/pte_lane_$(SPEED_GRADE)
GRADE_DESIGN := designs/pte_top_$(SPEED_GRADE).json
GRADE_CLOCKS := build/clocks/pte_top_$(SPEED_GRADE)
GRADE_LANE_CLOCKS := build/clocks/pte_lane_$(SPEED_GRADE)
# The registers that the grade's flow clocks early or late on purpose, read from its settings.
GRADE_USEFUL_SKEW = $(shell $(MAKE) -s --no-print-directory -f flow/pte_top/grade_$(SPEED_GRADE).mk \
	-f flow/settings.mk show NAMES='CLOCK_EARLY_REGISTERS LATE_CAPTURE_REGISTERS')

# The grade's top from the patched RTL to GDS, with every stage of its flow.
GRADE_BUILD = $(MAKE) -f flow/flow.mk final LEVEL=pte_top GRADE=$(SPEED_GRADE)

so-grade-build: $(ECO_SRC_DONE)
	$(GRADE_BUILD)

so-grade-lane:
	$(SO) signoff/pte_lane_$(SPEED_GRADE).toml -j $(SO_JOBS) --release --out $(GRADE_LANE_SIGNOFF)

so-grade: $(ECO_SRC_DONE)
	$(SO) signoff/pte_top_$(SPEED_GRADE).toml -j $(SO_JOBS) --release --out $(GRADE_SIGNOFF)

# The partition's figures are taken again on its own constraints at 833 ps, as its gate
# enables are timed at that period. The tables go beside the figures, not into the documents.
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

# The grade's chains were stitched in its own placement.
so-grade-scan:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top RUN=pte_top_$(SPEED_GRADE) \
		TOP_BUILD=$(abspath $(GRADE_TOP)) TOP_RECORD=$(abspath $(GRADE_TOP)/logs/3_3_place_gp.log)

so-grade-flat:
	FLAT_OUT=$(abspath build/flat_$(SPEED_GRADE)) FLAT_TOP_RESULTS=$(abspath $(GRADE_TOP)/results) \
		FLAT_TOP_STAGE=routed FLAT_CONSTRAINTS=pte_top_$(SPEED_GRADE) FLAT_LANE_CONSTRAINTS=pte_lane_$(SPEED_GRADE) \
		openroad -exit -no_init -no_splash scripts/flat_timing.tcl

so-grade-triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(GRADE_SIGNOFF) --signoff $(GRADE_LANE_SIGNOFF) \
		--flat build/flat_$(SPEED_GRADE) --constraint-set pte_top=pte_top_$(SPEED_GRADE) \
		--constraint-set pte_lane=pte_lane_$(SPEED_GRADE)

so-grade-fourstate: $(ECO_SRC_DONE)
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_$(SPEED_GRADE) SOURCE=$(abspath $(ECO_SRC))
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_$(SPEED_GRADE)_netlist SOURCE=$(abspath $(ECO_SRC)) \
		TOP_NETLIST=$(abspath $(GRADE_TOP)/results/6_final.v) LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

so-grade-latency: $(ECO_SRC_DONE)
	OUT=build/latency_$(SPEED_GRADE) DESIGN=$(GRADE_DESIGN) PROBE=$(ECO_SRC)/tb/pte_latency_probe.sv \
		SEEDS="$(ECO_SEEDS)" PERIOD_NS=$(GRADE_PERIOD_NS) scripts/trigger_latency.sh

so-grade-latency-gates: $(ECO_SRC_DONE)
	OUT=build/latency_gates_$(SPEED_GRADE) TOP_NETLIST=$(GRADE_TOP)/results/6_final.v DESIGN=$(GRADE_DESIGN) \
		PROBE=$(ECO_SRC)/tb/pte_latency_probe.sv SEEDS="$(ECO_SEEDS)" PERIOD_NS=$(GRADE_PERIOD_NS) \
		scripts/latency_gates.sh

# The ECO's power bars at TT scaled by 1200/1125, and the same bar for a disabled lane's 64x64.
so-grade-standby: $(ECO_SRC_DONE)
	OUT=build/standby_$(SPEED_GRADE) TOP_NETLIST=$(GRADE_TOP)/results/6_final.v \
		TOP_SPEF=$(GRADE_TOP)/results/6_final.spef DESIGN=$(GRADE_DESIGN) PERIOD_NS=$(GRADE_PERIOD_NS) \
		CONSTRAINTS=pte_top_$(SPEED_GRADE) DISABLED_REGFILE_MW=0.20 TWO_LANES_MW=37.4 ALL_LANES_MW=101.3 \
		scripts/standby.sh

# RELEASE 1.3 SIGN-OFF
# The base layers (pte_top_spare) are built anew from release 1.1's patched RTL at 888 ps, on
# release 1.0's partition, with spare cell groups. The metal-only ECO (pte_top_metal) rewires
# their spares on the routed database for the trigger count change. Each has its own sign-off
# run and own checks in folders of their own, and the latency probes run with two seeds.
SIGNOFF_SPARE_STEPS := so-spare-build so-spare so-spare-clocks so-spare-lane-word so-spare-scan \
	so-spare-flat so-spare-triage so-spare-spares so-spare-fourstate so-spare-latency \
	so-spare-latency-gates so-spare-standby
SIGNOFF_METAL_STEPS := so-metal-build so-metal so-metal-clocks so-metal-lane-word so-metal-scan \
	so-metal-flat so-metal-triage so-metal-spares so-metal-test so-metal-fourstate so-metal-latency \
	so-metal-latency-gates so-metal-standby
SPARE_TOP := build/pte_top_spare
METAL_TOP := build/pte_top_metal
SPARE_SIGNOFF := build/signoff/pte_top_spare
METAL_SIGNOFF := build/signoff/pte_top_metal
METAL_DESIGN := designs/pte_top_metal.json

so-spare-build: $(ECO_SRC_DONE)
	$(MAKE) -f flow/flow.mk final LEVEL=pte_top GRADE=spare

so-metal-build: $(METAL_SRC_DONE)
	$(MAKE) -f flow/metal.mk

so-metal-src: $(METAL_SRC_DONE)

so-spare: $(ECO_SRC_DONE)
	$(SO) signoff/pte_top_spare.toml -j $(SO_JOBS) --release --out $(SPARE_SIGNOFF)

so-metal: $(METAL_SRC_DONE)
	$(SO) signoff/pte_top_metal.toml -j $(SO_JOBS) --release --out $(METAL_SIGNOFF)

# The base layers' tables go beside its figures; make clock-plan-spare writes them into the
# clock plan of release 1.3 after a run.
so-spare-clocks:
	$(MAKE) clocks LEVEL=pte_top CLOCK_BUILD=$(SPARE_TOP) CLOCK_OUT=build/clocks/pte_top_spare READ_GATE=u_read_gate
	$(MAKE) clock-plan CLOCK_TOP=build/clocks/pte_top_spare \
		CLOCK_PLAN_OUT=build/clocks/pte_top_spare/clock_plan_figures.rst \
		CLOCK_RUN="base layers of make signoff on $(shell git rev-parse --short HEAD)"

so-metal-clocks:
	$(MAKE) clocks LEVEL=pte_top CLOCK_BUILD=$(METAL_TOP) CLOCK_OUT=build/clocks/pte_top_metal READ_GATE=u_read_gate
	$(MAKE) clock-plan CLOCK_TOP=build/clocks/pte_top_metal \
		CLOCK_PLAN_OUT=build/clocks/pte_top_metal/clock_plan_figures.rst \
		CLOCK_RUN="metal ECO of make signoff on $(shell git rev-parse --short HEAD)"

so-spare-lane-word:
	LEVEL=pte_top DESIGN=$(SPARE_TOP)/final.def SPEF_SLOW=$(SPARE_TOP)/results/6_final.spef \
		SPEF_FAST=$(SPARE_TOP)/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl

so-metal-lane-word:
	LEVEL=pte_top DESIGN=$(METAL_TOP)/final.def SPEF_SLOW=$(METAL_TOP)/results/6_final.spef \
		SPEF_FAST=$(METAL_TOP)/results/6_final.spef \
		openroad -exit -no_init -no_splash scripts/lane_word_pin_timing.tcl

# The metal ECO keeps the base layers' chains, so both read the base layers' stitching record.
so-spare-scan:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top RUN=pte_top_spare TOP_BUILD=$(abspath $(SPARE_TOP)) \
		TOP_RECORD=$(abspath $(SPARE_TOP)/logs/3_3_place_gp.log)

so-metal-scan:
	$(MAKE) -f tools/scanshift.mk scanshift LEVEL=pte_top RUN=pte_top_metal TOP_BUILD=$(abspath $(METAL_TOP)) \
		TOP_RECORD=$(abspath $(SPARE_TOP)/logs/3_3_place_gp.log)

so-spare-flat:
	FLAT_OUT=$(abspath build/flat_spare) FLAT_TOP_RESULTS=$(abspath $(SPARE_TOP)/results) FLAT_TOP_STAGE=routed \
		openroad -exit -no_init -no_splash scripts/flat_timing.tcl

so-metal-flat:
	FLAT_OUT=$(abspath build/flat_metal) FLAT_TOP_RESULTS=$(abspath $(METAL_TOP)/results) FLAT_TOP_STAGE=routed \
		openroad -exit -no_init -no_splash scripts/flat_timing.tcl

# Spare groups, their mix and their reach on the routed top: all free in the base layers, and
# as placed after the metal ECO, which lists the spares that it uses.
so-spare-spares:
	$(PYTHON) scripts/check_spares.py --def $(SPARE_TOP)/final.def --unused

so-metal-spares:
	$(PYTHON) scripts/check_spares.py --def $(METAL_TOP)/final.def

so-spare-triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(SPARE_SIGNOFF) --flat build/flat_spare

so-metal-triage:
	$(PYTHON) scripts/timing_triage.py --signoff $(METAL_SIGNOFF) --flat build/flat_metal

# The change's own test on the routed netlist of the metal ECO.
so-metal-test: $(METAL_SRC_DONE)
	$(MAKE) -f tools/metal_test.mk metal-test TOP_NETLIST=$(abspath $(METAL_TOP)/results/6_final.v)

so-spare-fourstate: $(ECO_SRC_DONE)
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_spare SOURCE=$(abspath $(ECO_SRC))
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_spare_netlist SOURCE=$(abspath $(ECO_SRC)) \
		TOP_NETLIST=$(abspath $(SPARE_TOP)/results/6_final.v) LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

so-metal-fourstate: $(METAL_SRC_DONE)
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_metal SOURCE=$(abspath $(METAL_SRC))
	$(MAKE) -f tools/fourstate.mk fourstate RUN=pte_top_metal_netlist SOURCE=$(abspath $(METAL_SRC)) \
		TOP_NETLIST=$(abspath $(METAL_TOP)/results/6_final.v) LANE_NETLIST=$(abspath build/pte_lane/results/6_final.v)

so-spare-latency: $(ECO_SRC_DONE)
	OUT=build/latency_spare DESIGN=designs/pte_top_spare.json PROBE=$(ECO_SRC)/tb/pte_latency_probe.sv \
		SEEDS="$(ECO_SEEDS)" scripts/trigger_latency.sh

so-metal-latency: $(METAL_SRC_DONE)
	OUT=build/latency_metal DESIGN=$(METAL_DESIGN) PROBE=$(METAL_SRC)/tb/pte_latency_probe.sv \
		SEEDS="$(ECO_SEEDS)" scripts/trigger_latency.sh

so-spare-latency-gates: $(ECO_SRC_DONE)
	OUT=build/latency_gates_spare TOP_NETLIST=$(SPARE_TOP)/results/6_final.v DESIGN=designs/pte_top_spare.json \
		PROBE=$(ECO_SRC)/tb/pte_latency_probe.sv SEEDS="$(ECO_SEEDS)" scripts/latency_gates.sh

so-metal-latency-gates: $(METAL_SRC_DONE)
	OUT=build/latency_gates_metal TOP_NETLIST=$(METAL_TOP)/results/6_final.v DESIGN=$(METAL_DESIGN) \
		PROBE=$(METAL_SRC)/tb/pte_latency_probe.sv SEEDS="$(ECO_SEEDS)" scripts/latency_gates.sh

# Release 1.1's bars at TT.
so-spare-standby: $(ECO_SRC_DONE)
	OUT=build/standby_spare TOP_NETLIST=$(SPARE_TOP)/results/6_final.v TOP_SPEF=$(SPARE_TOP)/results/6_final.spef \
		DESIGN=designs/pte_top_spare.json DISABLED_REGFILE_MW=0.20 TWO_LANES_MW=35.0 ALL_LANES_MW=94.9 \
		scripts/standby.sh

so-metal-standby: $(METAL_SRC_DONE)
	OUT=build/standby_metal TOP_NETLIST=$(METAL_TOP)/results/6_final.v TOP_SPEF=$(METAL_TOP)/results/6_final.spef \
		DESIGN=$(METAL_DESIGN) DISABLED_REGFILE_MW=0.20 TWO_LANES_MW=35.0 ALL_LANES_MW=94.9 scripts/standby.sh

# The sign-off figures of both levels into runs/signoff.csv, from the checks that make them.
# A top's power counts each partition from the partition's sign-off report that the top's
# configuration names (build/signoff/pte_lane or pte_lane_1200), so that sign-off runs first.
RECORD_CHECKS := design,bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
record: record-lane record-top record-eco record-grade record-spare record-metal

record-lane:
	$(SO) signoff/pte_lane.toml -j 8 --only $(RECORD_CHECKS) --record --out build/record/pte_lane

record-top:
	$(SO) signoff/pte_top.toml -j 8 --only $(RECORD_CHECKS) --record --out build/record/pte_top

record-eco:
	$(SO) signoff/pte_top_eco.toml -j 8 --only $(RECORD_CHECKS),clocks --record --out build/record/pte_top_eco

record-grade:
	$(SO) signoff/pte_lane_$(SPEED_GRADE).toml -j 8 --only $(RECORD_CHECKS) --record \
		--out build/record/pte_lane_$(SPEED_GRADE)
	$(SO) signoff/pte_top_$(SPEED_GRADE).toml -j 8 --only $(RECORD_CHECKS),clocks --record \
		--out build/record/pte_top_$(SPEED_GRADE)

record-spare:
	$(SO) signoff/pte_top_spare.toml -j 8 --only $(RECORD_CHECKS),clocks --record --out build/record/pte_top_spare

record-metal:
	$(SO) signoff/pte_top_metal.toml -j 8 --only $(RECORD_CHECKS),clocks --record --out build/record/pte_top_metal

# HAND-OFF VIEWS
# Each view is copied from the build that sign-off judged. scripts/manifest.py stops before
# copying when an input is missing or differs from what sign-off and the flow's keys recorded,
# and otherwise writes build/handoff/manifest.txt. The top's views come from the sign-off
# configuration and build that VIEWS_TOP names, the ECO's unless pte_top is given.
HANDOFF := build/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_TOP ?= pte_top_eco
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

views: views-base views-grade views-metal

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

# Release 1.3's package is release 1.1's with the metal ECO's top.
views-metal:
	$(MAKE) views-base VIEWS_TOP=pte_top_metal HANDOFF=build/handoff_1_3 GDS_REPORT=build/checks/gds_merge_1_3.txt

# The 1.2 GHz grade's package holds the grade's top, release 1.0's partition with its SPEF from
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
	$(PYTHON) scripts/manifest.py --out $(HANDOFF_GRADE) --level pte_top=pte_top_$(SPEED_GRADE) \
		--level pte_lane=pte_lane_$(SPEED_GRADE) --build pte_lane_$(SPEED_GRADE)=pte_lane \
		--gds-report build/checks/gds_merge_$(SPEED_GRADE).txt $(VIEWS_GRADE)

# MODEL AND BENCH
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_lane_cases.py --out tests/cases/lane

model-test: ci-model

bench:
	$(SO) signoff/pte_top.toml --only design,bench --out build/bench/pte_top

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
	$(PYTHON) scripts/timing_triage.py --signoff build/signoff/pte_top --signoff build/signoff/pte_lane \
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

# The clock plan's routed tables of release 1.3's base layers, from so-spare-clocks' figures.
clock-plan-spare:
	$(MAKE) clock-plan CLOCK_TOP=build/clocks/pte_top_spare CLOCK_PLAN_OUT=doc/clock_plan_figures_1_3.rst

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

# LAYOUT
synth floorplan place abstract:
	$(MAKE) -f flow/flow.mk $@ LEVEL=$(LEVEL)

clean:
	rm -rf build/*
