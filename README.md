# Sloop-PTE

Sloop-PTE is the USB 3 and DisplayPort protocol trigger engine of an eight-channel oscilloscope
ASIC. Each channel's recovered 20-bit word is aligned, decoded, descrambled and searched for
ordered sets and user patterns in its own lane partition. The top deskews the lanes of each
link, walks a 256-state link-state table and raises a trigger with a 64-bit timestamp. It is
built in ASAP7 as eight hardened `pte_lane` partitions under one `pte_top`, with eight 64x64
register files and one 256x128 RAM, in two speed grades of the same function, outline, pins and
pin order: `core_clk` at 1.125 GHz (888 ps) and at 1.2 GHz (833 ps).

![Routed top of release 1.3 with its spare groups](doc/images/pte_top_metal.png)

The picture shows the routed top of release 1.3 with a yellow box round each of its 74 spare
groups and a white dot on each of the 37 spares that the metal-only ECO uses (drawn by
`make -f flow/metal.mk metal-image`).

**Release 1.3: spare cells and a metal-only fix of the trigger count (release run incomplete).**
Release 1.3 gives the 1.125 GHz block spare cells in its top's base layers (`pte_top_spare`) and
uses them for the `MATCH_STATUS` count change as a metal-only ECO (`pte_top_metal`); see the
Sloop-PTE release notes, section Release 1.3, and the specification, section Spare cells and
metal-only changes. `make signoff` on a clean clone of a468670 (run `release_1_3`, run record
Release 1.3: make signoff with all seven configurations, 242 minutes) rebuilt all seven
configurations and passed 62 of 64 steps: `pte_lane`, `pte_top`, `pte_top_eco`, `pte_lane_1200`,
`pte_top_spare` and `pte_top_metal` gave SIGNOFF PASS at the release bars with the locked limits
compared, and every own script passed on each top. The sign-off of `pte_top_1200` was killed
when the machine's memory ran out, with five top sign-offs side by side, and the grade's triage
then had no report. Run again alone in the same clone on the same builds, the grade's sign-off
gave SIGNOFF PASS at the release bars (31 checks, setup +8.3 ps) and its triage passed, so all
seven configurations pass on a468670, but not in one run. `make views` on that run gave VIEWS
PASS for release 1.3's package (14 files in `build/handoff_1_3`), release 1.1's (14) and the
grade's (18). Release 1.3 is not released until one `make signoff` run passes all seven
configurations; `make signoff` now runs no more than three top sign-offs at once (59afa8f), and
that has not yet been run. Release 1.2 (commit 64284b5, run `release_1_2`) stays the signed-off
release of both grades below.

**Release 1.2, commit 64284b5: both grades signed off at the release bars.** Release 1.2
adds the 1.2 GHz grade (configurations `pte_lane_1200` and `pte_top_1200`): release 1.1's
function with a top built anew at 833 ps on release 1.0's partition (see the specification,
section Speed grades, and the Sloop-PTE release notes). On a clean clone of 64284b5 beside the
working checkout, `make signoff` (run `release_1_2`, run record Release 1.2, 171 minutes)
rebuilt release 1.0, the 1.1 ECO and the grade. All five configurations, `pte_lane`,
`pte_top`, `pte_top_eco`, `pte_lane_1200` and `pte_top_1200`, gave SIGNOFF PASS at the release
bars with the locked limits compared, and every own script passed on each top: 38 of 38 steps.
`make views` then built both hand-off packages from that run (VIEWS PASS, 14 files for the
1.125 GHz grade and 18 for the 1.2 GHz grade, tree clean at 64284b5). Release 1.1 (commit
19db514, the 1.125 GHz grade) and release 1.0 (f74c4b6) stay as released; their layouts were
rebuilt by the same run. The 1.2 GHz grade holds 153,701 placed cells without fill, decap and
tap cells (14,161 in each partition, 40,413 at the top, against 39,236 at release 1.1's top by
the same count), against the 192,000 of the first plan, because the partition came out at half
its planned size.

## Targets and results, release 1.3

Figures are at SS for setup and insertion and at FF for hold unless stated. They come from run
`release_1_3` (`make signoff` on a clean clone of a468670, run record Release 1.3: make signoff
with all seven configurations): the sign-off reports of `pte_top_spare` and `pte_top_metal` at
the release bars and the own scripts of `make signoff` on each routed top. The layouts equal
those of the development runs `spare_1_3` and `metal_1_3` byte for byte. The partition is
release 1.0's (release 1.1's figures below).

| target | limit | base layers (`pte_top_spare`) | metal ECO (`pte_top_metal`) | check |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS at the release bars, 31 checks | PASS at the release bars, 31 checks | `signoff` |
| setup / hold slack, func and shift | 0 or more; aim at release 1.1's +14.3 ps | +55.6 / +18.0 ps | +51.8 / +13.1 ps | sign-off slack and goals |
| flat setup / hold across the hierarchy | 0 or more | +70.0 / +15.1 ps | +39.0 / +15.1 ps | `scripts/flat_timing.tcl` |
| `core_clk` insertion, func / shift | 600 ps or less | 528.0 / 579.1 ps | 528.0 / 579.1 ps | `scripts/clock_report.tcl` |
| `core_clk` skew, block / band / partition, no useful skew | 100 / 80 / 80 ps | 73.4 / 73.4 / 13.9 ps (matcher 43.4) | 73.5 / 73.5 / 13.9 ps (matcher 43.4) | `scripts/clock_report.tcl` |
| `lane_clk` insertion / skew | 350 / 80 ps | 239.7 / 16.7 ps | 239.7 / 16.7 ps | `scripts/clock_report.tcl` |
| `core_clk` flops behind a gate; gate enables at SS and FF | 85% or more; met | 96.5%; 20 gates +364.2 / +24.7 ps, read gates +434.3 / +24.7 ps | 96.5%; the same within 0.1 ps | `scripts/clock_report.tcl` |
| SLVT share, top | 25% or less | 4.9% | 4.9% | `scripts/clock_report.tcl` |
| static IR drop, partition / top | 1.0% / 2.0% | 0.21% / 1.00% | 0.21% / 1.00% | sign-off ir |
| trigger latency, two seeds, RTL and routed netlists | 16 plus the offset or less | at most 15 plus the offset | at most 15 plus the offset | `scripts/trigger_latency.sh`, `scripts/latency_gates.sh` |
| disabled 64x64 / lanes 0 and 1 / all eight, TT | 0.20 / 35.0 / 94.9 mW | 0.129 / 33.7 / 93.8 mW | 0.129 / 33.7 / 93.8 mW | `scripts/standby.sh` |
| spares | about 2% of the top's own cells; every register within 40 um of a complete group | 74 groups of 11, 814 cells, 2.07% of 39,341; worst register 29.8 um | 37 in use; 63 free complete groups, worst register 37.3 um from one | `scripts/check_spares.py` |
| metal ECO | no cell added, removed, moved or resized; function and `ID` of release 1.3 | | 0 / 0 / 0 / 0; 134 nets rerouted, M1 to M7 changed (13 masks); equivalence to the changed RTL; own test on the routed netlist PASS | sign-off frozen, equiv and rtl; `scripts/metal_layers.py`; `make metal-test` |
| equivalence, scan shift, four-state | pass | equal to release 1.1's RTL; 27 chains, 74 spare flops off the chains; pass | equal to the changed RTL; 27 chains; pass | sign-off equiv and rtl, `tools/scanshift.mk`, `tools/fourstate.mk` |
| mutants, top | 85% and 70% | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | sign-off mutants |
| power on the workload, TT | none set | 101.1 mW | 101.1 mW | sign-off power |

Cell counts leave the spares out where the requirements' estimate is compared: the base layers
hold 152,629 placed cells without fill, decap and tap cells (39,341 at the top), and 153,443
with the 814 spares.

## Targets and results, 1.2 GHz grade

Figures are at the slow corner (SS) for setup and insertion and at the fast corner (FF) for hold,
unless stated. They come from run `release_1_3` on a468670: the sign-off reports of
`pte_lane_1200` and of `pte_top_1200` (the latter from its sign-off run again alone in the same
clone after the run, see above) and the own scripts' reports of the grade's top. Every figure
equals that of run `release_1_2` on 64284b5, whose layouts the run rebuilt byte for byte.

| target | limit | result | check |
|---|---|---|---|
| die, top / partition | 648 x 109.62 um / 68 x 63.45 um, ports, pins and pin order of release 1.1 | equal; frozen against release 1.1's top | sign-off goals and frozen |
| setup / hold slack, func and shift, SS to FF | 0 or more | top +8.3 / +9.5 ps, partition +107.9 / +17.9 ps | sign-off slack and goals |
| flat setup / hold across the hierarchy | 0 or more | +16.3 / +16.0 ps | `scripts/flat_timing.tcl` |
| `core_clk` insertion, both modes | 600 ps or less | 549.0 ps func, 576.8 ps shift (at the late captured registers) | `scripts/clock_report.tcl` |
| `core_clk` skew, block / band / partition | 100 / 80 / 80 ps | 70.4 / 59.4 / 13.9 ps, with 70 useful skew registers apart (band 119.0 ps with them) | `scripts/clock_report.tcl` |
| `lane_clk` insertion / skew | 350 / 80 ps | 240.5 / 16.7 ps (20.2 ps at FF) | `scripts/clock_report.tcl` |
| `core_clk` flops behind a gate | 85% or more | 96.5% | `scripts/clock_report.tcl` |
| gate enables, setup / hold at SS and FF | met, no exception | top's 19 gates +334.7 / +26.3 ps, read gates +403.0 / +26.3 ps, partition's 135 +122.7 / +57.9 ps | `scripts/clock_report.tcl` |
| SLVT share of cells | 25% or less | 5.9% top, 0.7% partition | `scripts/clock_report.tcl` |
| partition utilization / channels | 58% / 10 um | 58.0% / 10 um | `scripts/clock_report.tcl` |
| static IR drop per rail | 1.0% partition, 2.0% top | 0.22% partition / 1.04% top | sign-off ir |
| DRC, LVS, routing | clean | clean at both levels (DRC, LVS, routing) | sign-off decks and routing |
| trigger latency | 16 cycles plus the deskew offset | at most 15 plus the offset in all twelve runs, seeds 1 and 2, on the patched RTL and on the routed netlists | `scripts/trigger_latency.sh`, `scripts/latency_gates.sh` |
| each disabled lane's 64x64, lanes 0 and 1 enabled, TT | 0.20 mW or less | 0.129 mW | `scripts/standby.sh` |
| whole block, lanes 0 and 1 enabled, TT | 37.4 mW or less | 35.8 mW | `scripts/standby.sh` |
| whole block, all eight lanes enabled, TT | 101.3 mW or less | 99.9 mW | `scripts/standby.sh` |
| mutants caught, top / partition | 85% and 70% | 27 of 30 and 17 of 20 / 29 of 30 and 20 of 20 | sign-off mutants |
| locked bench in gate simulation, equivalence to the patched RTL, scan shift, four-state | pass | pass on the grade's netlists; 27 chains shifted | sign-off gatesim and equiv, `tools/scanshift.mk`, `tools/fourstate.mk` |
| power on the workload, TT | none set | 105.7 mW top, 3.49 mW each partition | sign-off power |

The grade's 70 useful skew registers (`u_regs.deskew_auto` early, and 69 group decision
registers of the deskew controller 55 to 61 ps late) are set on purpose and given with their
figures in the Sloop-PTE clock plan, 1.2 GHz grade. The trigger outputs are timed at 375 ps of
output delay (45% of 833 ps), and keep +194.7 ps of setup, so they also meet the requirements'
400 ps.

## Targets and results, 1.125 GHz grade (release 1.1)

These figures come from run `release_1_1` on 19db514, the top's from the ECO's database. Run
`release_1_2` rebuilt the same layouts and signed off the partition, release 1.0's top and the
ECO's top again with the same slack and power (run record Release 1.2).

| target | limit | result | check |
|---|---|---|---|
| die, top | 73,000 um2 or less, aspect 5.4 to 6.6 | 648 x 109.62 um, 71,034 um2, 5.91:1 | sign-off goals |
| die, partition | 4,150 to 4,450 um2 | 68 x 63.45 um, 4,315 um2 | sign-off goals |
| sustained lane rate, worst lane | 8100 Mb/s or more | 8100.4 | bench `workload` |
| setup / hold slack, func and shift, SS to FF | 0 or more; ECO's setup no lower than 1.0's +14.0 ps | top +14.3 / +19.2 ps, partition +161.3 / +17.9 ps | sign-off slack and goals |
| flat setup / hold across the hierarchy | 0 or more; ECO's setup no lower than 1.0's +20.2 ps | +20.2 / +17.6 ps | `scripts/flat_timing.tcl` |
| `core_clk` insertion | 600 ps or less | 583.8 ps (shift), 528.2 ps (func) | `scripts/clock_report.tcl` |
| `core_clk` skew, block / band / partition | 100 / 80 / 80 ps | 75.2 / 50.3 / 13.9 ps | `scripts/clock_report.tcl` |
| `lane_clk` insertion / skew | 350 / 80 ps | 240.7 / 16.7 ps | `scripts/clock_report.tcl` |
| core_clk flops behind a gate | 85% or more | 96.5% | `scripts/clock_report.tcl` |
| gate enables, setup / hold at SS and FF | met, no exception | +345 / +22.3 ps at the top's 20 gates (read gates +579 / +22.3 ps), +156 / +58 ps at the partition's 135 | `scripts/clock_report.tcl` |
| SLVT share of cells | 25% or less | 0.7% partition, 4.8% top | `scripts/clock_report.tcl` |
| partition utilization | 58% | 58.0% of own cells at final sizes | `scripts/clock_report.tcl` |
| channels between partitions | 10 um or less | 10 um | `scripts/clock_report.tcl` |
| lane_word hold from the `lane_clk` pin edge | 0 or more | +24.0 ps at FF, +88.1 ps at SS | `scripts/lane_word_pin_timing.tcl` |
| static IR drop per rail | 1.0% partition, 2.0% top | 0.21% / 1.00% | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean at both levels and on the ECO | sign-off decks and routing |
| ECO frozen: ports, pins, pin order, outline, 1.0's placement | unchanged | 24 cells added, 15 buffers removed (listed), 1 resized, 0 moved | sign-off frozen |
| trigger latency | 16 cycles plus the deskew offset | at most 15 plus the offset in all twelve runs, seeds 1 and 2, on the patched RTL and on the routed netlists | `scripts/trigger_latency.sh`, `scripts/latency_gates.sh` |
| mutants caught, top / partition | 85% and 70% | 27 of 30 and 17 of 20 / 29 of 30 and 20 of 20, each by its own bench | sign-off mutants |
| coverage, lines / branches | 90% | top 98.9% / 97.9%, partition 98.4% / 98.3% | sign-off coverage |
| scan shift through every chain | all chains | pass at both levels and on the ECO, 27 chains at the top | `tools/scanshift.mk` |
| no control output unknown after reset | none | pass | `tools/fourstate.mk` |
| power on the workload, TT | none set | 101.2 mW top (107.1 mW in 1.0), 3.34 mW each partition | sign-off power |
| each disabled lane's 64x64, lanes 0 and 1 enabled, TT | 0.20 mW or less | 0.129 mW (3.16 mW in 1.0) | `scripts/standby.sh` |
| whole block, lanes 0 and 1 enabled, TT | 35.0 mW or less | 33.7 mW (52.1 mW in 1.0) | `scripts/standby.sh` |
| whole block, all eight lanes enabled, TT | 94.9 mW or less | 93.9 mW (94.0 mW in 1.0) | `scripts/standby.sh` |
| no read clock edge at a disabled lane's memory, reads across disable and rejoin | none, every read correct | pass; fails on 1.0's RTL and on a `lane_run` gate | `make eco-test` |

The SRAM Liberty is typical-only, so figures on paths through the SRAMs carry a 10% derate and
are estimates. Nothing stands open in `tb/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pte_pkg.sv` holds `NUM_PATTERNS` |
| `models/` | behavioural models of the two SRAM macros |
| `doc/` | specification, interface, design review and integration notes |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of the top and of the partition (`tb/lane/`), four-state and scan benches; `tb/pending` lists open items |
| `eco/` | the release 1.1 ECO's RTL and test patch, which `make eco-src` applies to a copy in `build/eco/src`, and release 1.3's change in `eco/metal/`, which `make metal-src` applies to a copy of that copy in `build/metal/src` |
| `constraints/` | SDC of each level in the `func` and `shift` modes, with the `core_clk` period as a parameter, and the 1.2 GHz grade's files that set it |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts and settings; the ECO stage (`eco.mk`, `eco.tcl`); the spare groups (`pte_top/spares.tcl`, `spare_sites.py`) and the metal-only ECO stage (`metal.mk`, `metal_patch.py`, `metal_eco.tcl`) |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations of both levels, of the ECO, of the 1.2 GHz grade and of release 1.3's base layers and metal ECO, and the specification's limits |
| `scripts/` | own checks: floorplan and scan targets, clock report, lane_word pin timing, GDS merge, spare groups (`check_spares.py`), masks of a metal ECO (`metal_layers.py`); the hand-off manifest |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys, KLayout's Python module, Verilator and Python 3.11
with pytest and NumPy. The tools that run synthesis, place and route, simulation and
equivalence, with their versions, are listed in `tools/README.rst`.

## Use

```
make ci                      # the landing checks; this is the test command
make place LEVEL=pte_lane    # synthesis, floorplan, scan and placement of one level
make -f flow/flow.mk final LEVEL=pte_lane   # on to clock tree, routing and GDS
make bench                   # the bench on the RTL through sign-off's bench check
make clocks LEVEL=pte_top    # clock, gating, Vt, utilization and channel figures of a routed level
make clock-plan              # the clock plan's routed tables, from both levels' clock figures
make latency                 # trigger latency probe
make latency-gates           # the probe on both routed netlists
make standby                 # routed top's power with two lanes enabled against eight
make record                  # the sign-off figures of both levels, the ECO, the 1.2 GHz grade and release 1.3's tops into runs/signoff.csv
make -f flow/eco.mk          # the ECO on release 1.0's routed top, in build/pte_top_eco
make eco-test                # the ECO's own test on its RTL, release 1.0's and a fault
make cases                   # regenerate the bench cases from the reference model
make -f flow/flow.mk final LEVEL=pte_top GRADE=1200   # the 1.2 GHz grade's top, in build/pte_top_1200
make -f flow/flow.mk final LEVEL=pte_top GRADE=spare  # release 1.3's base layers with spare cells, in build/pte_top_spare
make -f flow/metal.mk        # release 1.3's metal-only ECO on them, in build/pte_top_metal
make metal-test              # release 1.3's own test on its RTL, release 1.1's and two faults (TOP_NETLIST=... adds a netlist)
python3 scripts/check_spares.py --def build/pte_top_metal/final.def   # spare groups, their reach and the spares in use
make signoff                 # both levels, the ECO's top, the 1.2 GHz grade's top and release 1.3's two tops from this checkout to GDS, sign-off and own scripts
make views                   # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and manifest of release 1.1, the 1.2 GHz grade and release 1.3, in build/handoff, build/handoff_1200 and build/handoff_1_3
make views VIEWS_TOP=pte_top # the same with Release 1.0's top in place of the ECO's
```

`make ci` runs the model's tests, checks that the committed cases equal the generator's output,
tests the triage and the clock plan's table generator on good and broken reports,
runs sign-off's lock, design, bench, coverage and mutants checks at both levels,
takes the partition through placement,
proves the placed netlist equal to the RTL, holds the placement to the floorplan and scan targets,
runs sign-off's early checks at both levels, runs the ECO's own test and the locked bench on
the ECO's RTL, runs the 1.2 GHz grade's lock and design checks at both levels, tests the spare
check and the metal ECO's scripts on generated netlists and DEFs, and runs release 1.3's own
test on its RTL, release 1.1's and two faults. It ends with a line `N passed, N failed`. Each
level is judged by its own testbench alone, as a release judges it.
