# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Placed dfe_chip](doc/images/dfe_chip_placed.png)

The picture is the placed chip of run R03 (`make readme-picture`): three macro rows, the power mesh
and the pad ring. It is not routed yet.

## Targets and results

Figures are from commit 066a720 unless a row says otherwise. "not measured" means the stage that gives
the figure has not run on this design yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 140 MHz (7.14 ns) at slow, 1.08 V 125 C | placed WNS -1.33 ns, ideal clocks | run R03 |
| lanes, cell count | 2 to 4 lanes, about 31,000 cells | 2 lanes, 34,975 logic cells | runs/cell_count.rst |
| symbol rate per stream | 140 MHz x lanes / 64 | 32 core cycles per symbol (4.375 Msym/s) | bench workload |
| latency, last sample to decision | at most 26 core cycles | 14 (two lanes), 12 (four lanes) | LATMAX, bench and scripts/lanes2 |
| clock insertion, skew | 3.5 ns, 0.6 ns | not measured | |
| gating share | at least 90% of flops | 93.8% (6,041 of 6,441 flops) | scripts/gating on the synthesized netlist |
| idle and one-in-four power | 15% and 40% of full load | not measured | |
| static IR drop | under 2% at 1.25 x full load | not measured | |
| die | square, 52 pads, 53% start utilization | 2362 x 2362 um, core 1621 um, 53.0% at floorplan | run R03 |
| signal layers | Metal1 to Metal5 | Metal5 top in the flow; floorplan check passes | flow/check_floorplan.tcl |

## Closed and open

Closed: the specification and reference model, the RTL at full size, the testbench's runs that pass,
the constraints in three modes (early sign-off passes lock, constrained, sdc and exceptions on the placed
database), and the flow through detailed placement.

Open: setup timing at placement, the clock tree, routing, GDS and every layout sign-off item; the bench
runs listed in signoff/pending; the latency reading at window offsets of 2 and more (doc/design_review.rst).
The design is not signed off.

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
