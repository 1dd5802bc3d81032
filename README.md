# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Routed dfe_chip](doc/images/dfe_chip_routed.png)

The picture is release 1.5's finished chip from its release run R33 (`make -o build/dfe_chip/6_final.odb
readme-picture` in R33's clone): the feed-forward weight macros on the north and south core edges, the
feedback and delay-line macros turned into columns on the west and east edges with their pins facing
the logic, the power mesh and the pad ring on the 2,430 um die.

## State of main: release 1.5

Release 1.5 lays release 1.4's RTL out at the specification's 53% starting utilization, with scan
stitching that keeps synchronizer first stages off every clock segment's end. Main from commit d96c49a on
builds it. Its release run R33 is `make signoff RUN=R33 THREADS=8` in a fresh clone of commit 72068fa
with an empty build folder; the hold ECO stage stopped on EST-0104 when it placed its setup buffer,
and the run went on from that stage at d96c49a, which changes that stage's script alone
(runs/release15_runs.rst). signoff's run ended **SIGNOFF OPEN** with 27 checks passed, open on the two
pending rows alone, so release 1.5 is not signed off. The R33 column below is R33's databases, and
`make check-floorplan` ran in R33's clone after make signoff.

- Floorplan: the core takes the 53% side of the netlist, 1,689.60 x 1,689.66 um, and the die is the
  2,430 um square around it with the pad ring (5,904,900 um2 against the die goal of at most
  5,920,000 um2). Where the nearest whole site or row would take the die over the goal, the core takes
  the one below. Pad order, macro placement and the power grid follow the larger core (design review,
  RP-1 to RP-11).
- Scan: no synchronizer first stage ends a clock segment, so none feeds a lockup latch, and signoff's
  crossings check passes. The floorplan check fails on a lockup latch fed by one.
- Hold ECO stage: when sizing leaves a setup miss at sign-off capacitance, a driver on the failing path
  with an edge over 0.40 ns gets a `sg13g2_buf_4` beside it, placed by odb as the delay cells are.

| target | goal | R31, release 1.4 | R33, release 1.5 |
|---|---|---|---|
| starting utilization, die (floorplan check) | 53% within the rounding to sites and rows; square, at most 5,920,000 um2 | **57.00%**; 2,370 um | 53.01%; 2,430 um (5,904,900 um2); PASS |
| utilization after placement's repair (floorplan check) | at most 58% | **59.6%** | 55.5%, PASS; 59.5% at sign-off (signoff) |
| crossings (signoff) | pass | **fails**: `u_rst_sync_smp.stage1` feeds `scan_lockup_2_0` | 15 of 15 items pass |
| clock insertion, every tree, mode and corner (clock check) | at most 3.5 ns | **core_clk and scan_clk 3.626 ns** at slow | core_clk 3.301, scan_clk 3.413, smp_clk 3.012, tck 2.611 ns at slow |
| clock skew (clock check) | at most 0.6 ns | 0.389 ns | 0.491 ns (scan_clk at slow in shift) |
| clock-pin slew at typical (signoff) | at most 150 ps | 130.4 ps | 135.9 ps |
| setup, hold in every mode and corner (signoff) | met | 0.000 ns (lockup latches); hold +0.062 ns | 0.000 ns (lockup latches); hold +0.054 ns (func at fast) |
| global route overflow, detailed route violations | none | none | none |
| power at full load, typical (signoff) | reported | 63.49 mW | 64.39 mW |
| standard-cell power, one in four and idle (power check) | at most 40% and 15% of full load | 31.9%, 7.9% | 32.3%, 8.4% |
| static IR at 1.25 times full load (IR check) | under 2% per rail | VDD 0.613%, VSS 0.568% | VDD 0.619%, VSS 0.581% |
| DRC, LVS, antennas, TopMetal2 spacing, bench, mutants, gatesim, equivalence | pass | pass | pass |
| the project's checks in make signoff | pass | clock check **fails** | all pass; the signoff step fails on SIGNOFF OPEN (16 of 17 steps) |

R33's records are runs/release15_runs.rst and runs/r33/ (signoff's check lines, the clock check,
power, IR and scan excerpts). The clock check of commit d96c49a and signoff's crossings check both fail on
release 1.4's layout rebuilt from commit 2f43dc1 (run R34, runs/r34/): 3.626 ns at slow, and the same
lockup latch.

Open:

- signoff's verdict is SIGNOFF OPEN on the two pending rows: the tri-state pad load of `tdo` and
  `spi_miso`, 10.25 pF against their tables' 10 pF, where every tri-state pad of the kit ends its tables
  at 10 pF (`scripts/capacitance_row` stands in), and signoff's routing check, which counts the 36
  bond-pad ports on TopMetal2 as signal routing above Metal5, a 'tool:' row (`scripts/signal_layers`
  stands in and finds no signal or clock wire above Metal5). The routing row was tried again on R33 and
  the check still counts the bond-pad ports.
- `scan_clk` reaches the sample domain through the sample clock mux 87 ps inside the 3.5 ns limit at slow
  (design review, RP-3).
- Mutants: on R33 `u_mbist.pass` without its reset, the lane 0 MAC gate's enable stuck at 1 and
  `frame_done` inverted in `u_smp_rx.hdr_loss` survive (block proofs, `make check-survivors`, which
  passes at d96c49a), and `select_sync` stuck at 0 in `u_spi.busy` (control), which has not been
  examined.
- Design review: RS-7 (the `dec_fifo` reserve is set apart from `seq`'s write time), the four-lane
  crossing entry and area (RF-7, RF-8).
- The TAP hazard of RG2-10 and RG3-5 (a DR pass under the MBIST instruction that does not shift all 16
  bits starts another run) stays a rule for the tester, and the 22 ns bound of a start against the
  release of `rst_n` has margin that no constraint holds (RG3-6).
- The strict antenna probe (a copy of the kit's antenna deck that does not count a driver that only a
  higher metal joins) flags one pair of gates on R33's GDS at a ratio of 218.4, above 200 and under the
  220 that may stand; signoff's antenna check and the kit's deck pass.
- The one-in-four and full-load figures come from the locked bench's workloads; an SPI frame holds the
  sequencer's root gate open for about 340 cycles (RG4-4), which the idle window does not contain.

CI passes in a fresh clone with an empty HOME at commit d3d93fc (`HOME=$(mktemp -d) THREADS=4 .ci/run`, 8 steps in 18 min 38 s beside other runs).

## Releases

Each release is rebuilt from its own commit with an empty build folder by `git checkout <commit> && make
signoff RUN=<name>`: the chip to its GDS and views, `signoff run signoff/dfe_chip.toml` and the
project's checks (release 1.1 builds release 1.0, its ECO with `make eco`, and signs off both
configurations). Releases 1.0 to 1.2 were also run with `signoff run signoff/dfe_chip.toml --release
--out <folder>` on their release runs' files (SIGNOFF FAIL on the two pending rows alone), and so was release 1.5 on
R33's (SIGNOFF FAIL, 28 passed, failed on the two pending rows alone); releases 1.3 and 1.4 were not.

| release | commit (records) | release run | signoff verdict | what it changed | record |
|---|---|---|---|---|---|
| 1.0 | 7ffe1c5 (tag `v1.0`) | R19 | OPEN, 27 passed | the chip from specification to GDS | runs/signoff_r19.rst |
| 1.1 | 289a925 (tag `v1.1`) | R23 | OPEN, 28 passed (`dfe_chip_eco1`) | functional ECO on 1.0's database: the TAP's MBIST start (RG-2) | runs/signoff_r23.rst |
| 1.2 | a4fe0f9 (2ba3fa1, tag `v1.2`) | R28 | OPEN, 27 passed | idle power: a root gate for the sequencer and MBIST, leaf gates, clock sizing | runs/release12_runs.rst |
| 1.3 | ea37a37 (affedab) | R30 | FAIL, 26 passed (clock slew 151.02 ps) | sample-port FIFOs, the clock check of every tree | runs/release13_runs.rst |
| 1.4 | 2f43dc1 (5ea78ce) | R31 | FAIL, 26 passed (crossings); clock check fails at 3.626 ns; 57.0% | 32-word input FIFO at two lanes, clock sizing at typical | runs/release14_runs.rst |
| 1.5 | d96c49a (d3d93fc) | R33 | OPEN, 27 passed | the 53% floorplan on the 2,430 um die, scan stitching off segment ends, the hold ECO stage's setup buffer | runs/release15_runs.rst |

Scripts and patches that the present layout does not use stay outside the build and CI. Each runs at the
commit named here, on the database named:

| file | what it does | runs at | on |
|---|---|---|---|
| `eco/rtl.patch`, `eco/tb.patch`, `flow/eco1.tcl`, `flow/eco1_diff.py`, `flow/eco1_generic.tcl`, `signoff/dfe_chip_eco1.toml` | release 1.1's functional ECO and its sign-off; they left the tree at 8d1c7fb, when release 1.2 folded the change into `rtl/` and `tb/` | 289a925 | release 1.0's final database (`make signoff` there) |
| `scripts/crossing_count.tcl` | nets that cross the middle band of macros, by unit | 40a1056 | R15's clock tree database (runs/floorplan_53.rst) |
| `scripts/ir_probe.tcl` | static IR of two placed power grids, power by cell area | c462aee | R16's placed databases (runs/signoff_r16.rst) |
| `runs/r28/worst_register_setup.tcl` | worst setup paths at slow in func on the hand-off views that do not end on a lockup latch | 5f95af9 | R28's hand-off views |
| `runs/r30/clock_slew_probe.tcl` | what-if of one leaf clock buffer at `sg13g2_buf_4` on the routed wires | affedab | R30's final database; run again at affedab on R30's build: 151.02 ps before, 86.5 ps as `buf_4` |
| `runs/r31/clock_path_probe.tcl` | latest `core_clk` registers and their clock path on a clock tree database | 5ea78ce | R30's and R31's clock tree databases; run again at 5ea78ce on R31's build with the same result |
| `runs/r32/clock_probe.tcl` | latest and earliest clock arrival of every tree, one corner and mode a session | a2c6e46 | R32's second ECO database (runs/r32/clock_eco_timing.txt); run again at d96c49a on R33's, with the same figures |
| `runs/r32/slow_path_probe.tcl` | the worst setup path at slow on the hold ECO stage's routed database | a2c6e46 | R32's hold ECO stage's last routed database (runs/r32/slow_setup_path.txt); the stage deletes that database, and the probe has not run on R33's |

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, SymbiYosys, Python 3, and the `signoff` command, which is the project's sign-off. Only
its verdict SIGNOFF PASS counts as signed off.

    make ci              # the CI test command: model tests, signoff's lock, design, bench, mutants and coverage, check tests, flow to global placement, early sign-off
    make place           # synthesis to detailed placement, databases in build/dfe_chip/
    make gds views       # clock tree, routing, ECO stages, finish, GDS and the hand-off views
    make signoff         # the chip to its GDS and views, the signoff run (recorded in runs/signoff.csv) and the project's checks
    make checks          # the project's own scripts on the current databases
    make reports RUN=R33 # excerpts of power, IR map, scan, MBIST and four-state runs, in build/dfe_chip/reports/deliverables/
    make check-rate-contract # the rate contract over the smp_clk range and smp_clk stops on the RTL at four and two lanes
    make check-survivors # block proofs for the surviving mutants (SymbiYosys, a few minutes)

build/ may be a link to a folder elsewhere; every stage reruns when its inputs' content changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the reference model, its unit tests and the case generator |
| tests/ | benches of the own scripts and the block proofs; tests/cases holds generated cases and bad inputs |
| constraints/ | the SDC for the func, shift and capture modes |
| flow/ | one Tcl script per stage, and the GDS scripts |
| scripts/ | the project's own checks and the CI and sign-off sequences |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, constraints, design review, integration notes |
| runs/ | the run table and run records; runs/r19/ to runs/r34/ hold report excerpts of the release runs and probes |
