# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Placed dfe_chip](doc/images/dfe_chip_placed.png)

The picture is the placed chip of run R05 (`make readme-picture`): three macro rows, the power mesh
and the pad ring. It is not routed yet.

## Targets and results

Placement figures are from run R05 (commit 0f2f648), clock-tree figures from runs R06 and R07 (the tree
on the R04 and R05 placements, which gave the same clock figures), and bench figures from `signoff run --only design,bench,mutants` on
the commit that added the mutant tests. "not measured" means that the stage giving the figure has not
run on this design yet. Slack is at the slow corner, 1.08 V and 125 C.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 140 MHz (7.14 ns) | placed WNS +0.01 ns, ideal clocks (R05); -0.101 ns after the tree on R05 (R07), placement parasitics | runs/timing_placement.rst |
| hold | met at slow and fast | +0.033 ns slow, +0.005 ns fast after the tree (R07), placement parasitics | runs/timing_placement.rst |
| lanes, cell count | 2 to 4 lanes, about 31,000 cells | 2 lanes, 36,859 logic cells after placement | runs/cell_count.rst |
| symbol rate per stream | 140 MHz x lanes / 64 | 32 core cycles per symbol (4.375 Msym/s); the locked goal of 16 assumes four lanes | bench workload |
| latency, last sample to decision | at most 26 core cycles | 14 at two lanes, 12 at four (at window offsets 0 and 1; see the design review) | LATMAX in the bench, scripts/lanes2 |
| clock insertion | at most 3.5 ns | 3.891 ns slow, 1.855 ns fast (R06, R07): missed | runs/timing_placement.rst |
| clock skew | at most 0.6 ns | 0.285 ns slow, 0.260 ns fast (R06, R07) | runs/timing_placement.rst |
| gating share | at least 90% of flops | 93.8% (6,041 of 6,441 flops, synthesized netlist) | scripts/gating |
| idle and one-in-four power | 15% and 40% of full load | not measured | |
| static IR drop | under 2% at 1.25 x full load | not measured | |
| die | square, 52 pads, 53% start utilization | 2362 x 2362 um, core 1621 um, 53.0% at floorplan, 54.9% placed | run R05 |
| signal layers | Metal1 to Metal5 | Metal5 top; the floorplan check passes | flow/check_floorplan.tcl |
| bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 9 of 9 runs; 100% lines, 99.8% branches; 27 of 30 and 18 of 20 mutants | signoff --only |

## Closed and open

Closed: the specification and reference model, the full-size RTL at two lanes, every bench run with
coverage and mutants, the constraints in the func, shift and capture modes (early sign-off passes lock,
constrained, sdc and exceptions on the placed database), and the flow through detailed placement with
setup met at the slow corner with ideal clocks.

Open, each with its figure in signoff/pending: clock insertion at the slow corner, routing (global route of the
two-lane design left 398 overflows and -4.56 ns of setup slack, run T03), the GDS and every layout sign-off item, scan chain stitching, the
four-state check (scripts/xcheck), the locked throughput goal at two lanes, and the latency reading at
window offsets of 2 and more (doc/design_review.rst). The design is not signed off.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

    make ci              # the CI test command: model tests, lock, design, bench, mutants, flow to global placement, early sign-off
    make place           # synthesis to detailed placement, databases in build/dfe_chip/
    make check-floorplan # floorplan and scan rules on the placed database
    make checks          # the project's own scripts (four-state check, two lanes, gating, scan shift, MBIST)
    signoff run signoff/dfe_chip.toml

build/ may be a link to a folder elsewhere; every stage reruns when its inputs' content changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the reference model, its unit tests and the case generator |
| tests/ | generated cases and the benches of the own scripts |
| constraints/ | the SDC for the func, shift and capture modes |
| flow/ | one Tcl script per stage |
| scripts/ | the project's own checks and the CI sequence |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, constraints, design review, integration notes |
| runs/ | the run table and run records |
