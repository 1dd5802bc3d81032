# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Routed dfe_chip](doc/images/dfe_chip_routed.png)

The picture is the finished chip of run R15 (`make readme-picture`): the feed-forward weight macros on
the north and south core edges, the feedback and delay-line macros split to the west and east edges with
the 280 um wiring gap between them, the power mesh and the pad ring.

## Targets and results

Figures come from run R15, built from synthesis by the flow of commit 616a1d1, and from its release run
(`make signoff` in a fresh clone of commit 163f7f9, runs/signoff_r14.rst); bench figures come from the same
run. Slack is at the slow corner, 1.08 V and 125 C, with signoff's own extraction.

| target | specification | measured (R15) | source |
|---|---|---|---|
| core clock | 140 MHz (7.14 ns) | met: signoff slack passes in func, shift and capture at slow, typical and fast | runs/signoff_r14.rst |
| hold, every mode | met at slow, typical and fast | met in every mode and corner | runs/signoff_r14.rst |
| lanes, cell count | 2 to 4 lanes, about 31,000 cells | 2 lanes; signoff size passes | runs/cell_count.rst |
| symbol rate per stream | 140 MHz x lanes / 64, at most 32 cycles at two lanes | 32 core cycles per symbol (4.375 Msym/s) | bench workload |
| latency, last sample to decision | at most 26 core cycles | 14 at two lanes at window offsets 0, 1, 5, 40 and 63 | LATMAX by offset in the bench's links run, scripts/lanes2 |
| clock insertion | at most 3.5 ns | 3.258 ns at slow | scripts/clock_check |
| clock skew | at most 0.6 ns | 0.422 ns at slow in every mode, SRAM clock pins included; signoff's unjudged clock_skew_ns figure reads 0.813 ns (see the run record) | scripts/clock_check |
| gating share | at least 90% of flops | passes, root gates as planned | scripts/gating |
| idle and one-in-four power | 15% and 40% of full load | idle 14.4%, one in four 36.6% | scripts/power_ratio |
| static IR drop | under 2% at 1.25 x full load | 1.189% VDD and 0.552% VSS at 1.25 x (signoff ir passes at full load) | scripts/ir_check |
| die | square, 52 pads, 53% starting utilization, at most 5,630,000 um2 | R15: 2430 x 2430 um (5,904,900 um2), core 1686 x 1690 um at 51% (the 280 um gap binds); the new floorplan F2 gives 2370 x 2370 um (5,616,900 um2) at 53.0% | run R15, runs/floorplan_53.rst |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (scripts/signal_layers); signoff's routing check fails on the bond pads' port shapes | runs/signoff_r14.rst |
| bench, coverage, mutants | every run, 90% lines and branches | 14 of 14 bench items, coverage and mutants pass; four surviving mutants, none visible at the ports | runs/signoff_r14.rst |

## Closed and open

Closed: the specification and reference model, the RTL at two lanes with the two reset faults of R13
fixed and reviewed, the bench with coverage in CI, the constraints in func, shift and capture, and the
flow from RTL to a filled and sealed GDS with three ECO stages. The release run of R15 (`make signoff`
from a fresh clone, nothing rebuilt) ended SIGNOFF OPEN with 26 checks passed, all that fails standing in signoff/pending (routing, electrical, goals), and every project check passed:
clock_check, scan_shift, scan_enable, mbist_netlist, gating, xcheck, lanes2, signal_layers, tm2_spacing,
power_ratio, coverage and ir_check. CI passes in a fresh clone with an empty HOME (7 steps, at commit
163f7f9). The RTL is frozen as of commit 83571b4 (rtl/ has not changed since); the die
outline is 2430 x 2430 um with the core at (372.00, 374.22) um, 1686.24 x 1689.66 um.

Open:

- The tri-state pads of tdo and spi_miso carry 10.25 pF, the board's 10 pF and the pad pin, beyond their
  tables' 10 pF. Every tri-state pad of the kit has tables that end at 10 pF, so no pad choice fixes it.
  One net that the hold stage rerouted (u_fbf.dd_u[4] with its antenna diode) is 0.151 ns over the slew
  limit at slow, since that stage sees the fast corner alone.
- signoff's routing check counts the bond pads' port shapes on TopMetal2 as signal routing above Metal5
  (a tool row); scripts/signal_layers finds no signal wire above Metal5.
- The die goal: R15's die is 5,904,900 um2 at 51%. The floorplan now puts the feedback and delay-line
  SRAMs in turned columns on the west and east core edges (run F2 in runs/floorplan_53.rst, 53.0%, die
  5,616,900 um2, no global-route overflow); its full run R16 from synthesis is not finished, so every
  other figure above is still R15's.
- A reset-domain crossing into MBIST when trst_n falls within a start from the TAP (RG-2 in
  doc/design_review.rst); the plan bars trst_n within 1 us of such a start.
- signoff's clock_skew_ns figure (0.813 ns) against the 0.6 ns target, which scripts/clock_check meets.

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
    make reports RUN=R15 # excerpts of power, IR map, scan, MBIST and four-state runs, in build/dfe_chip/reports/deliverables/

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
