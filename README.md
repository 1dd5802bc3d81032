# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Routed dfe_chip](doc/images/dfe_chip_routed.png)

The picture is the finished chip of run R16 (`make readme-picture`): the feed-forward weight macros on
the north and south core edges, the feedback and delay-line macros turned into columns on the west and
east edges with their pins facing the logic, the power mesh and the pad ring.

## Targets and results

Figures come from run R16, built from synthesis by the flow of commit 5ecc798, and from its
`make signoff RUN=R16` in a fresh clone of commit e6f6329 with the build linked (runs/signoff_r16.rst);
bench figures come from the same run. Slack is at the slow corner, 1.08 V and 125 C, with signoff's own
extraction.

| target | specification | measured (R16) | source |
|---|---|---|---|
| core clock | 140 MHz (7.14 ns) | met: signoff slack passes in func, shift and capture at slow, typical and fast | runs/signoff_r16.rst |
| hold, every mode | met at slow, typical and fast | met in every mode and corner, worst +0.042 ns at fast | runs/signoff_r16.rst |
| lanes, cell count | 2 to 4 lanes, about 31,000 cells | 2 lanes; signoff size passes | runs/cell_count.rst |
| symbol rate per stream | 140 MHz x lanes / 64, at most 32 cycles at two lanes | 32 core cycles per symbol (4.375 Msym/s) | bench workload |
| latency, last sample to decision | at most 26 core cycles | 14 at two lanes at window offsets 0, 1, 5, 40 and 63 | LATMAX by offset in the bench's links run, scripts/lanes2 |
| clock insertion | at most 3.5 ns | 3.092 ns at slow | scripts/clock_check |
| clock skew | at most 0.6 ns | 0.336 ns (func) and 0.356 ns (shift) at slow, SRAM clock pins included; signoff's unjudged clock_skew_ns reads 0.706 ns, the spread over every scan_clk sink including the five scan lockup latches (0.345 ns without them) | scripts/clock_check, runs/signoff_r16.rst |
| gating share | at least 90% of flops | passes, root gates as planned | scripts/gating |
| idle and one-in-four power | 15% and 40% of full load | idle 14.4%, one in four 36.5% | scripts/power_ratio |
| static IR drop | under 2% at 1.25 x full load | **missed**: VDD 4.648%, VSS 0.829% at 1.25 x; signoff ir 3.718% against 1.6% at full load | scripts/ir_check, runs/signoff_r16.rst |
| die | square, 52 pads, 53% starting utilization, at most 5,630,000 um2 | 2370 x 2370 um (5,616,900 um2), core 1629.60 x 1629.18 um at 53.0% | runs/floorplan_53.rst |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (scripts/signal_layers); signoff's routing check fails on the bond pads' port shapes | runs/signoff_r16.rst |
| bench, coverage, mutants | every run, 90% lines and branches | 14 of 14 bench items, coverage and mutants pass (93.3%, control 90.0%) | runs/signoff_r16.rst |

## Closed and open

Closed: the specification and reference model, the RTL at two lanes (frozen as of commit 83571b4, rtl/
unchanged since), the bench with coverage in CI, the constraints in func, shift and capture, and the
flow from RTL to a filled and sealed GDS with three ECO stages, the last of which keeps the slow corner's
slew, capacitance and fanout limits. The floorplan meets the 53% starting utilization and the die goal
with the SRAM columns (runs/floorplan_53.rst, design review FC-1 to FC-4). On R16 every signoff check
passed but ir, electrical (the tri-state pads' 10.25 pF only) and routing (the bond-pad tool row), and
every project check passed but ir_check. `make views` builds and reads back the hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF per corner, SDC per mode). CI passes in a fresh clone
with an empty HOME (8 steps, at commits 8c9d073 and d6cac1c). The die outline is 2370 x 2370 um with the core at
(370.08, 370.44) um, 1629.60 x 1629.18 um.

Open:

- Static IR on R16: VDD drops 3.718% at full load against signoff's 1.6%, on the first row above the
  south macros, whose via stacks pdngen cleared within the SRAM grid's halo. The grid now has no halo
  (commit 7a73fe9), which restores them and the inner VSS ring beside the columns. A probe on the placed
  databases (scripts/ir_probe.tcl, power by cell area, no sign-off figure) puts the worst VDD drop at
  307 mV with the old grid and 8.2 mV with the new; the rebuild that measures it on a routed database
  (R17) has not finished.
- The tri-state pads of tdo and spi_miso carry 10.25 pF, the board's 10 pF and the pad's own 0.25 pF,
  beyond their tables' 10 pF. Every tri-state pad of the kit has tables that end at 10 pF, so no pad
  choice fixes it (pending row by item).
- signoff's routing check counts the bond pads' port shapes on TopMetal2 as signal routing above Metal5
  (a tool row for those 36 ports); scripts/signal_layers finds no signal wire above Metal5.
- A reset-domain crossing into MBIST when trst_n falls within a start from the TAP (RG-2 in
  doc/design_review.rst); the integration notes bar trst_n within 1 us of such a start.
- The hand-off views are timed with the kit's Liberty revision and signoff with the OpenROAD platform's
  older copy; on R16 both meet, on R15 the views read -0.150 ns (doc/integration.rst).
- Release 1.0 is not made: it needs `make signoff` from a fresh clone with an empty build folder.

The design is not signed off.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

    make ci              # the CI test command: model tests, lock, design, bench, mutants, coverage, check tests, flow to global placement, early sign-off
    make place           # synthesis to detailed placement, databases in build/dfe_chip/
    make gds views       # clock tree, routing, ECO, finish, GDS and hand-off views in build/dfe_chip/handoff/
    make signoff         # everything to the GDS, then the whole signoff run (recorded in runs/signoff.csv) with the project's own checks beside it
    make checks          # the project's own scripts on the current databases
    make reports RUN=R16 # excerpts of power, IR map, scan, MBIST and four-state runs, in build/dfe_chip/reports/deliverables/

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
