# Sloop-PTE

Sloop-PTE is the USB 3 and DisplayPort protocol trigger engine of an eight-channel oscilloscope
ASIC. Each channel's recovered 20-bit word is aligned, decoded, descrambled and searched for
ordered sets and user patterns in its own lane partition. The top deskews the lanes of each
link, walks a 256-state link-state table and raises a trigger with a 64-bit timestamp. It is
built in ASAP7 at 1.125 GHz as eight hardened `pte_lane` partitions under one `pte_top`, with
eight 64x64 register files and one 256x128 RAM.

![Placed top level](doc/images/pte_top.png)

**Status: not signed off.** Both levels are routed to GDS. The partition's last whole sign-off
run passes every check but mutants (24 of 30 caught against 26). The top's passes DRC, LVS, routing, equivalence, crossings, clocks, bench, coverage and mutants, and
misses four items: static IR drop at the top (2.26% against its 2.0% share), shift-mode output
hold on the AHB-Lite pins, port buffers on the three clock ports, and the partition's own
passing run, which its mutant score still blocks. Every miss is listed in `signoff/pending` with
its figure.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated. "Run" names the record in
`runs/` or the check that gave the figure, and the commit it ran on.

| target | limit | result | run, commit |
|---|---|---|---|
| sustained lane rate, worst lane | 8100 Mb/s or more | 8100.4 | bench `workload`, 2d65d42 |
| bench, twelve runs | all pass | 12 of 12 | whole sign-off of `pte_top`, 027eccc |
| `core_clk` insertion, block-wide | 600 ps or less | 544 ps (func), 554 ps (shift) | `make clocks LEVEL=pte_top`, 2d65d42 |
| `core_clk` skew, block / band / partition | 100 / 80 / 80 ps | 78 / 74 / 14 ps | `make clocks`, 2d65d42 |
| `lane_clk` insertion / skew | 350 / 80 ps | 221 / 19 ps | clock report on the routed partition, 027eccc |
| core_clk flops behind a gate | 85% or more | 96.5% (24,050 of 24,911) | `make clocks LEVEL=pte_top`, 2d65d42 |
| gate enables, setup / hold at SS and FF | no exception | met by 141 / 59 ps in the partition, 623 / 42 ps at the top | clock report, `runs/top_trunk.rst` |
| SLVT share of cells | 25% or less | 0.3% partition, 2.1% top | clock report, `runs/top_trunk.rst` |
| partition utilization | 58% | 57.9% from the scan netlist, 59.0% at final cell sizes (open) | clock report, 027eccc |
| channels between partitions | 10 um or less | 10 um | floorplan script |
| setup / hold slack, func, SS to FF | 0 or more | top +62.8 / +18.5 ps, partition +140.8 / +17.4 ps | whole sign-off runs, 027eccc and 5902323 |
| hold slack, shift | 0 or more | -517 ps on the AHB-Lite outputs (open) | whole sign-off of `pte_top`, 027eccc |
| lane_word hold from the `lane_clk` pin edge | 0 or more | +87.1 ps SS, +28.6 ps FF | `runs/lane_word_hold.rst`, 027eccc |
| static IR drop per rail | 1.0% partition, 2.0% top | 0.25% / 2.26% (open) | whole sign-off runs |
| DRC, LVS, routing | clean | clean at both levels | whole sign-off runs |
| trigger latency | 16 cycles plus deskew wait | 15 cycles worst over 76 workload triggers | `scripts/trigger_latency.sh`, e18f485 |
| mutants caught, top / partition | 26 of 30 and 14 of 20 | 27 and 17 / 24 and 19 (open) | whole sign-off runs, 027eccc and d0e5f98 |
| coverage, lines / branches | 90% | 98.9% / 97.9% | whole sign-off of `pte_top`, 027eccc |

The SRAM Liberty is typical-only, so figures on paths through the SRAMs carry a 10% derate and
are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pte_pkg.sv` holds `NUM_PATTERNS` |
| `models/` | behavioural models of the two SRAM macros |
| `doc/` | specification, interface, design review and integration notes |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench, four-state and scan benches |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | own checks: floorplan and scan targets, clock report, lane_word pin timing |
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
make latency                 # trigger latency probe
make cases                   # regenerate the bench cases from the reference model
```

`make ci` runs the model's tests, checks that the committed cases equal the generator's output,
runs sign-off's lock, design, bench and mutant checks, takes the partition through placement,
proves the placed netlist equal to the RTL, holds the placement to the floorplan and scan targets,
and runs sign-off's early checks at both levels. It ends with a line `N passed, N failed`.
