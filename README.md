# Sloop-PTE

Sloop-PTE is the USB 3 and DisplayPort protocol trigger engine of an eight-channel oscilloscope
ASIC. Each channel's recovered 20-bit word is aligned, decoded, descrambled and searched for
ordered sets and user patterns in its own lane partition. The top deskews the lanes of each
link, walks a 256-state link-state table and raises a trigger with a 64-bit timestamp. It is
built in ASAP7 as eight hardened `pte_lane` partitions under one `pte_top`, with eight 64x64
register files and one 256x128 RAM, in two speed grades of the same outline, pins and pin order:
`core_clk` at 1.125 GHz (888 ps) and at 1.2 GHz (833 ps). Release 1.4 is the current release of
both grades.

![Routed 1.125 GHz top of release 1.4 with its spare groups](doc/images/pte_top_1_4.png)

The picture shows release 1.4's routed 1.125 GHz top (`pte_top_1_4`) with a yellow box round
each of its 76 spare groups (drawn by `make image-1-4`).

**Release 1.4: six defects mended in both grades (commit 926a32a, run `release_1_4`: SIGNOFF
PASS for all four configurations).** Release 1.4 mends a false comma lock after a datapath
reset, a `LANE_CTRL` write that reached only one of a lane's clock domains, an AHB-Lite read met
by `core_rst_n` that ended OKAY with 0, markers 103 symbols apart paired a period apart,
`DESKEW_CTRL.timeout` 0 that left lanes present, and a `trig_time` one cycle late (Sloop-PTE
release notes, section Release 1.4, which also lists these defects in every earlier release).
The repairs are one patch in `eco/release_1_4/`, with each repair's own test, applied by `make
fix-src` to copies of release 1.3's sources (1.125 GHz) and of release 1.1's (1.2 GHz), so each
grade keeps its function and `ID` apart from the repairs. The partition and both tops are new
layouts: `pte_lane` (signed off at 888 ps, and at 833 ps as `pte_lane_1200`), `pte_top_1_4` with
76 spare groups, and `pte_top_1200_1_4`. On a clean clone of 926a32a beside the working
checkout, `make signoff` (run `release_1_4`, run record Release 1.4: six repairs, laid out once,
100 minutes) rebuilt the partition and both tops and gave SIGNOFF PASS at the release bars for
`pte_lane`, `pte_lane_1200`, `pte_top_1_4` and `pte_top_1200_1_4`, with the locked limits
compared, and every own script passed on each top, the repair tests on the routed netlists
included: 31 of 31 steps. The routed DEFs equal those of the development builds byte for byte.
`make views` on that run gave VIEWS PASS for `build/handoff` (14 files) and `build/handoff_1200`
(18 files), with the GDS merge check passing on both. After the `LANE_CTRL` crossing's waiver
text and two comments changed (e38e69e), `make signoff` on a clean clone (run
`release_1_4_text`) gave the same verdicts and figures, with layouts equal apart from GDS dates.
Sign-off counts 13,935 placed cells in the
partition, 41,597 at the 1.125 GHz top (with the 836 spares) and 38,652 at the 1.2 GHz top,
against the 192,000 of the first plan, because the partition came out at half its planned size.

**Earlier releases.** Release 1.0 is f74c4b6, release 1.1 (the read clock gate ECO) 19db514,
release 1.2 (the 1.2 GHz grade) 64284b5 and release 1.3 (spare cells and a metal-only change of
the trigger count) a468670, each with its run record (runs `release_1_0` to `release_1_3`) and
its targets table in the README at its commit. They stay buildable as released at those
commits. Their configurations (`pte_top`, `pte_top_eco`, `pte_top_1200`, `pte_top_spare`,
`pte_top_metal`) and the stages that only they need, release 1.1's ECO (`flow/eco.mk`,
`flow/eco.tcl`) and release 1.3's metal-only ECO (`flow/metal.mk`, `flow/metal_eco.tcl`,
`flow/metal_patch.py`, `scripts/metal_layers.py`, with their tests in `tests/metal/`), stay in
the tree outside `make signoff` and CI, and run in `make signoff` at 819e1e8. Release 1.3's
run gave SIGNOFF PASS for six of its seven configurations in one run and for the seventh, the
1.2 GHz top, in a second run on the same builds.

## Targets and results, release 1.4

Figures are at SS for setup and insertion and at FF for hold unless stated. They come from run
`release_1_4`: the sign-off reports at the release bars and the own scripts of `make signoff` on
each routed top.

| target | limit | 1.125 GHz (`pte_top_1_4`) | 1.2 GHz (`pte_top_1200_1_4`) | check |
|---|---|---|---|---|
| sign-off, top / partition | SIGNOFF PASS | PASS, 30 checks / PASS, 28 checks (`pte_lane`) | PASS, 31 checks / PASS, 28 checks (`pte_lane_1200`) | `signoff` |
| die, top / partition | 648 x 109.62 um / 68 x 63.45 um | equal; ports, pins, pin order and outline of release 1.3's base layers (frozen check, run record) | equal; frozen against `pte_top_1_4` | sign-off goals and frozen |
| setup / hold slack, func and shift, SS to FF | 0 or more; aim at release 1.1's +14.3 ps at 1.125 GHz | top +32.1 / +7.9 ps, partition +149.1 / +18.1 ps | top +14.9 / +11.3 ps, partition +116.1 / +18.1 ps | sign-off slack and goals |
| flat setup / hold across the hierarchy | 0 or more | +44.6 / +15.1 ps | +16.2 / +14.9 ps | `scripts/flat_timing.tcl` |
| `core_clk` insertion, func / shift | 600 ps or less | 529.5 / 577.4 ps | 549.4 / 576.7 ps | `scripts/clock_report.tcl` |
| `core_clk` skew, block / band / partition | 100 / 80 / 80 ps | 56.4 / 55.3 / 11.6 ps (matcher 55.3), no useful skew | 64.3 / 61.2 / 11.6 ps (matcher 49.6), with 70 useful skew registers apart (band 109.9 ps with them) | `scripts/clock_report.tcl` |
| `lane_clk` insertion / skew | 350 / 80 ps | 245.6 / 14.6 ps | 245.6 / 14.6 ps | `scripts/clock_report.tcl` |
| `core_clk` flops behind a gate; gate enables at SS and FF | 85% or more; met | 96.5%; 20 gates +369.8 / +27.1 ps | 96.5%; 19 gates +238.3 / +27.4 ps | `scripts/clock_report.tcl` |
| SLVT share, top | 25% or less | 5.4% | 6.2% | `scripts/clock_report.tcl` |
| static IR drop, partition / top | 1.0% / 2.0% | 0.22% / 1.00% | 0.23% / 1.04% | sign-off ir |
| trigger latency, two seeds, RTL and routed netlists | 16 plus the offset or less | at most 15 plus the offset | at most 15 plus the offset | `scripts/trigger_latency.sh`, `scripts/latency_gates.sh` |
| disabled 64x64 / lanes 0 and 1 / all eight, TT | 0.20 / 35.0 / 94.9 mW; 0.20 / 37.4 / 101.3 mW at 1.2 GHz | 0.129 / 33.8 / 93.9 mW | 0.129 / 35.9 / 99.8 mW | `scripts/standby.sh` |
| spares | about 2% of the top's own cells; every register within 40 um of a complete group | 76 groups of 11, 836 cells, 2.05% of 40,761; worst register 31.0 um | none | `scripts/check_spares.py` |
| repair tests | pass on release 1.4, fail on release 1.3 | pass on the RTL and the routed netlists; each fails on release 1.3's RTL | pass on the RTL and the routed netlists | `make defects-test`, `tools/defects_*_test.mk` |
| equivalence, scan shift, four-state | pass | pass; 27 chains, 39,585 scan flops | pass; 27 chains | sign-off equiv and rtl, `tools/scanshift.mk`, `tools/fourstate.mk` |
| mutants, top / partition | 85% and 70% | 27 of 30 and 17 of 20 / 29 of 30 and 20 of 20 | 27 of 30 and 17 of 20 / the same partition | sign-off mutants |
| coverage, lines / branches | 90% | top 98.8% / 97.6%, partition 98.5% / 98.3% | top 98.8% / 97.7% | sign-off coverage |
| power on the workload, TT | none set | 101.1 mW top, 3.31 mW each partition | 105.5 mW top, 3.45 mW each partition | sign-off power |

The SRAM Liberty is typical-only, so figures on paths through the SRAMs are estimates. Nothing
stands open in `tb/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file, locked; `pte_pkg.sv` holds `NUM_PATTERNS` |
| `models/` | behavioural models of the two SRAM macros |
| `eco/` | the patches that later releases apply to copies of `rtl/`, `tb/` and the model: release 1.1's read clock gate (`make eco-src`, `build/eco/src`), release 1.3's trigger count in `eco/metal/` (`make metal-src`, `build/metal/src`), and release 1.4's repairs and their tests in `eco/release_1_4/` (`make fix-src`, `build/release_1_4/src` and `build/release_1_4_1200/src`) |
| `doc/` | specification, interface, clock plans, design review, integration notes and release notes |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of the top and of the partition (`tb/lane/`), four-state and scan benches; `tb/pending` lists open items |
| `constraints/` | SDC of each level in the `func` and `shift` modes, with the `core_clk` period as a parameter, and the 1.2 GHz grade's files that set it |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts and settings; a grade's or release's settings in `flow/pte_top/grade_*.mk`; the spare groups (`pte_top/spares.tcl`, `spare_sites.py`); release 1.1's ECO stage (`eco.mk`, `eco.tcl`) and release 1.3's metal-only stage (`metal.mk`, `metal_patch.py`, `metal_eco.tcl`), which run at 819e1e8 |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations of release 1.4 (`pte_lane`, `pte_lane_1200`, `pte_top_1_4`, `pte_top_1200_1_4`) and of the earlier releases' tops, and the specification's limits |
| `scripts/` | own checks: floorplan and scan targets, clock report, lane_word pin timing, flat timing, triage, GDS merge, spare groups (`check_spares.py`); the hand-off manifest |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys, KLayout's Python module, Verilator and Python 3.11
with pytest and NumPy. The tools that run synthesis, place and route, simulation and
equivalence, with their versions, are listed in `tools/README.rst`.

## Use

```
make ci                      # the landing checks; this is the test command
make fix-src                 # release 1.4's copies of the sources, with every patch applied
make place LEVEL=pte_lane    # synthesis, floorplan, scan and placement of the partition
make -f flow/flow.mk final abstract LEVEL=pte_lane            # on to GDS and the partition's views
make -f flow/flow.mk final LEVEL=pte_top GRADE=1_4            # release 1.4's 1.125 GHz top, in build/pte_top_1_4
make -f flow/flow.mk final LEVEL=pte_top GRADE=1200_1_4       # release 1.4's 1.2 GHz top, in build/pte_top_1200_1_4
make bench                   # the bench on release 1.4's RTL through sign-off's bench check
make defects-test            # release 1.4's repair tests on its RTL (both grades) and on release 1.3's
make eco-test                # the read clock gate's own test on its RTL, release 1.0's and a fault
make metal-test              # the trigger count's own test on its RTL, release 1.1's and two faults
make clocks LEVEL=pte_top CLOCK_BUILD=build/pte_top_1_4 READ_GATE=u_read_gate   # clock, gating, Vt and channel figures of a routed top
make clock-plan-1-4          # release 1.4's clock plan tables from make signoff's clock figures (clock-plan-grade for the grade)
make image-1-4               # the README's picture of the 1.125 GHz top with its spare groups
make cases                   # regenerate the bench cases from the reference model
make signoff                 # release 1.4 from this checkout to GDS: partition and both tops, sign-off and own scripts
make record                  # the sign-off figures of release 1.4's four configurations into runs/signoff.csv
make views                   # hand-off views and manifest of both grades, in build/handoff and build/handoff_1200
```

`make ci` runs the model's tests, checks that the committed cases equal the generator's output,
tests the triage, the clock plan's table generator and the spare scripts on good and broken
inputs, runs sign-off's lock, design, bench, coverage and mutants checks on release 1.4's
partition and 1.125 GHz top, takes the partition through placement, proves the placed netlist
equal to the RTL, holds the placement to the floorplan and scan targets, runs sign-off's early
checks at both levels, runs the 1.2 GHz grade's lock and design checks, runs the patches' own
tests (release 1.1's read clock gate, release 1.3's trigger count, both copies' models against
the committed cases) and release 1.4's repair tests on its RTL and on release 1.3's. It ends with
a line `N passed, N failed`. Each level is judged by its own testbench alone, as a release
judges it.
