# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Routed dfe_chip](doc/images/dfe_chip_routed.png)

The picture is the finished chip of run R10 with its ECO (`make readme-picture`): the feed-forward
weight macros on the north and south core edges, the feedback and delay-line macros split to the west and
east edges with the 280 um wiring gap between them, the power mesh and the pad ring.

## Targets and results

Layout figures come from run R10 with its ECO stage (R10E), built by the flow of commit df3d60b (the
stages to global routing unchanged since 963c288); commit b789a86 adds records only. Sign-off
figures come from a whole `signoff run` on routed R10 before its ECO and from the layout and timing
checks on R10E (runs/signoff_r10.rst), bench figures from `signoff run --only lock,design,bench` on
commit 5d50c45. This README's commit replaces the clock tree with that of run R11, which has been
measured through detailed routing only (runs/floorplan_split.rst); make rebuilds from the clock tree on. Slack is at the slow corner, 1.08 V and 125 C. "not measured" means that no run has given the figure yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 140 MHz (7.14 ns) | R10E: signoff setup -3.90 ns in func at slow on 9 scan-data paths through the ECO's shift-hold delay cells, met elsewhere (before the ECO -0.835 ns) | runs/signoff_r10.rst |
| hold, every mode | met at slow, typical and fast | R10E: met in func, shift and capture at every corner (worst +0.017 ns) | runs/signoff_r10.rst |
| lanes, cell count | 2 to 4 lanes, about 31,000 cells | 2 lanes; signoff size passes | runs/cell_count.rst |
| symbol rate per stream | 140 MHz x lanes / 64 | 32 core cycles per symbol (4.375 Msym/s); the locked goal of 16 assumes four lanes | bench workload |
| latency, last sample to decision | at most 26 core cycles | 14 at two lanes (at window offsets 0 and 1; see the design review) | LATMAX in the bench, scripts/lanes2 |
| clock insertion | at most 3.5 ns | 3.702 ns slow after the ECO (R10E, missed, scripts/clock_check); 3.264 ns with the reworked tree of R11, routed but not signed off | runs/floorplan_split.rst |
| clock skew | at most 0.6 ns | met on every clock, corner and mode (R10E, scripts/clock_check); core_clk 0.420 ns slow | runs/signoff_r10.rst |
| gating share | at least 90% of flops | 93.4% (synthesized netlist) | scripts/gating |
| idle and one-in-four power | 15% and 40% of full load | not measured: scripts/power_ratio has run only on its test cases | scripts/power_ratio |
| static IR drop | under 2% at 1.25 x full load | not measured: before the ECO signoff's ir check stopped on open supply pins; not rerun on R10E, whose grid check passes | runs/signoff_r10.rst |
| die | square, 52 pads | 2430 x 2430 um, core 1686 x 1690 um, 51.2% placed (the 280 um gap binds) | run R10 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (scripts/signal_layers on R10E); signoff's routing check fails on the bond pads' port shapes | runs/signoff_r10.rst |
| bench, coverage, mutants | every run, 90% lines and branches | 9 of 9 runs; 99.6% lines, 98.1% branches (scripts/coverage, in CI) | scripts/coverage |

## Closed and open

Closed: the specification and reference model, the RTL at two lanes (the four-state check passes on RTL
and the synthesis netlist), every bench run with coverage in CI, the constraints in the func, shift and
capture modes, and the flow from RTL through routing, an ECO stage, fill and seal ring to the GDS, with
no router violation and no antenna violation. On R10E signoff passes size, structure, crossings, equiv,
grid, antenna, placement, macros, parasitics, corners and clocks; on R10 before the ECO it also passed
lock, design, bench, coverage, power, lvs, gatesim and mutants. The scan chains shift on the routed
netlist (scripts/scan_shift), and TM2.bR and the signal layers pass on the GDS and DEF.

Open, each with its figure in signoff/pending: func setup on the scan data paths that the ECO delayed,
slew and capacitance (lane sample nets, SRAM pins, the tri-state pads' load range on tdo and spi_miso),
clock insertion (3.702 ns; the reworked tree of R11 gives 3.264 ns but has not been through the ECO),
the metal density of the windows over the macros and NW.b1 along the delay-line macros (DRC before the
ECO), IR, the rtl check, the routing check's reading of the bond pads (a tool row), the project's power
and MBIST checks on the final netlist, the record file, RTL freeze, the locked throughput goal at two
lanes, and the latency reading at window offsets of 2 and more (doc/design_review.rst). No whole signoff
run has been made on R10E. The design is not signed off.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

    make ci              # the CI test command: model tests, lock, design, bench, mutants, coverage, check tests, flow to global placement, early sign-off
    make place           # synthesis to detailed placement, databases in build/dfe_chip/
    make gds views       # clock tree, routing, ECO, finish, GDS and timing views
    make signoff         # everything to the GDS, then the whole signoff run and the project's own checks
    make checks          # the project's own scripts on the current databases

build/ may be a link to a folder elsewhere; every stage reruns when its inputs' content changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the reference model, its unit tests and the case generator |
| tests/ | benches of the own scripts; tests/cases holds generated cases and bad inputs |
| constraints/ | the SDC for the func, shift and capture modes |
| flow/ | one Tcl script per stage, and the GDS scripts |
| scripts/ | the project's own checks and the CI and sign-off sequences |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, constraints, design review, integration notes |
| runs/ | the run table and run records |
