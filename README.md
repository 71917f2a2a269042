# Sloop-PTE

Sloop-PTE is the USB 3 and DisplayPort protocol trigger engine of an eight-channel oscilloscope
ASIC. Each channel's recovered 20-bit word is aligned, decoded, descrambled and searched for
ordered sets and user patterns in its own lane partition. The top deskews the lanes of each
link, walks a 256-state link-state table and raises a trigger with a 64-bit timestamp. It is
built in ASAP7 at 1.125 GHz as eight hardened `pte_lane` partitions under one `pte_top`, with
eight 64x64 register files and one 256x128 RAM.

![Placed top level](doc/images/pte_top.png)

**Status: signed off at both levels** by `make signoff` on commit e9b3530 (run `release`): the
sign-off command gives SIGNOFF PASS for `pte_lane` and `pte_top`, and every own script passes.
That run stood outside the project's folder, where the command has no lock to compare, so the
lock check was run on the same commit from the working copy and passed.
The RTL is frozen at be2dbc7. The block holds 149,008 placed cells (13,966 in each partition,
37,280 at the top) against the 192,000 of the first plan, because the partition came out at half
its planned size. Known limitations are listed in the specification.

## Targets and results

Figures are at the slow corner (SS) for setup and insertion and at the fast corner (FF) for hold,
unless stated. All come from the `make signoff` run on e9b3530 (`release` in `runs/`): the
sign-off command's reports under `build/signoff/` and the own scripts' reports.

| target | limit | result | check |
|---|---|---|---|
| sustained lane rate, worst lane | 8100 Mb/s or more | 8100.4 | bench `workload` |
| setup / hold slack, func and shift, SS to FF | 0 or more | top +42.6 / +11.1 ps, partition +158.4 / +11.1 ps | sign-off slack |
| flat setup / hold across the hierarchy | 0 or more | +42.8 / +10.9 ps | `scripts/flat_timing.tcl` |
| `core_clk` insertion | 600 ps or less | 551 ps (shift), 544 ps (func) | `scripts/clock_report.tcl` |
| `core_clk` skew, block / band / partition | 100 / 80 / 80 ps | 72 / 48 / 14 ps | `scripts/clock_report.tcl` |
| `lane_clk` insertion / skew | 350 / 80 ps | 242 / 16 ps | `scripts/clock_report.tcl` |
| core_clk flops behind a gate | 85% or more | 96.5% (24,066 of 24,927) | `scripts/clock_report.tcl` |
| gate enables, setup / hold at SS and FF | met, no exception | +373 / +45 ps at the top's 14 gates, +165 / +55 ps at the partition's 135 | `scripts/clock_report.tcl` |
| SLVT share of cells | 25% or less | 0.8% partition, 2.4% top | `scripts/clock_report.tcl` |
| partition utilization | 58% | 58.5% of own cells at final sizes, sized at 58.0% from the scan netlist | `scripts/clock_report.tcl`, `flow/outline.py` |
| channels between partitions | 10 um or less | 10 um | `scripts/clock_report.tcl` |
| lane_word hold from the `lane_clk` pin edge | 0 or more | +24.8 ps partition, +21.2 ps top | `scripts/lane_word_pin_timing.tcl` |
| static IR drop per rail | 1.0% partition, 2.0% top | 0.14% / 1.14% | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean at both levels | sign-off decks and routing |
| trigger latency | 16 cycles plus deskew wait | at most 15 cycles less wait, all twelve runs | `scripts/trigger_latency.sh` |
| mutants caught, top / partition | 26 of 30 and 14 of 20 | 27 and 17 / 29 and 20 by the partition's own bench (run `lane_bench`) | sign-off mutants |
| coverage, lines / branches | 90% | top 98.9% / 97.9%, partition 98.4% / 98.3% (run `lane_bench`) | sign-off coverage |
| scan shift through every chain | all chains | pass at both levels | `tools/scanshift.mk` |
| no control output unknown after reset | none | pass | `tools/fourstate.mk` |

The SRAM Liberty is typical-only, so figures on paths through the SRAMs carry a 10% derate and
are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pte_pkg.sv` holds `NUM_PATTERNS` |
| `models/` | behavioural models of the two SRAM macros |
| `doc/` | specification, interface, design review and integration notes |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of the top and of the partition (`tb/lane/`), four-state and scan benches |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations, the specification's limits and the pending list (empty) |
| `scripts/` | own checks: floorplan and scan targets, clock report, lane_word pin timing, GDS merge; the hand-off manifest |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator and Python 3.11 with pytest. The tools that run
synthesis, place and route, simulation and equivalence, with their versions, are listed in
`tools/README.rst`.

## Use

```
make ci                      # the landing checks; this is the test command
make place LEVEL=pte_lane    # synthesis, floorplan, scan and placement of one level
make -f flow/flow.mk final LEVEL=pte_lane   # on to clock tree, routing and GDS
make bench                   # the bench on the RTL through sign-off's bench check
make clocks LEVEL=pte_top    # clock, gating, Vt, utilization and channel figures of a routed level
make clock-plan              # the clock plan's routed tables, from both levels' clock figures
make latency                 # trigger latency probe
make cases                   # regenerate the bench cases from the reference model
make signoff                 # both levels from this checkout to GDS, sign-off and own scripts
make views                   # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and manifest in build/handoff
```

`make ci` runs the model's tests, checks that the committed cases equal the generator's output,
tests the triage and the clock plan's table generator on good and broken reports,
runs sign-off's lock, design, bench, coverage and mutants checks at both levels,
takes the partition through placement,
proves the placed netlist equal to the RTL, holds the placement to the floorplan and scan targets,
and runs sign-off's early checks at both levels. It ends with a line `N passed, N failed`. Each
level is judged by its own testbench alone, as a release judges it.
