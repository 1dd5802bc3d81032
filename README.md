# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Routed dfe_chip](doc/images/dfe_chip_routed.png)

The picture is release 1.2's finished chip from run R26 (`make readme-picture` in its clone): the
feed-forward weight macros on the north and south core edges, the feedback and delay-line macros turned
into columns on the west and east edges with their pins facing the logic, the power mesh and the pad
ring. Release 1.2 keeps release 1.1's outline, floorplan and pad ring, so the two look alike at this
scale.

## Release 1.2, under way

The head of main builds release 1.2, which recovers idle power by changes to the RTL, the clock tree and
the flow, rebuilt from RTL within release 1.1's outline and pad ring. Its RTL starts from release 1.1's:
the ECO's RTL and bench changes are folded into `rtl/` and `tb/`, and `signoff/dfe_chip.toml` signs the
chip off on the kit's standard-cell Liberty, as release 1.1's configuration did. The bench is release
1.1's and stays as it is, so every power figure of 1.2 is taken on the same three workloads as R23's.

A breakdown of release 1.1's power (runs/power_breakdown_r23.rst, `make power-breakdown`) found its
6.398 mW of idle power all in the clocks, 5.50 mW of it on `core_clk`. Release 1.2 adds a root clock gate
for the sequencer and MBIST, closed while no frame, pass, SPI frame, hold or TAP start is pending, and puts
the SPI slave's and the register file's idle registers behind leaf gates (specification, release 1.2;
design review RG4-1 to RG4-12). The flow sizes the clock buffers down within setup windows, takes out the
buffer chains that timing repair strings on a path, and builds a fanout-8 tree for MBIST's write data
at placement (doc/plan.rst, release 1.2).

R26 is `make signoff RUN=R26` in a fresh clone with an empty build folder on the files of commit
8be9b62 (runs/release12_runs.rst says how its start and restarts went): synthesis to the filled and
sealed GDS and the hand-off views in 3 h 26 min of stage time, then make signoff's steps. Its figures
against release 1.1's release run R23:

| target (release 1.2) | goal | R23, release 1.1 | R26 (commit 8be9b62) |
|---|---|---|---|
| idle standard-cell power | at most 4.80 mW and 12% of full load | 6.398 mW, 14.3% | 2.532 mW, 6.4% |
| one in four | at most 36.5% of full load | 16.34 mW, 36.5% | 12.27 mW, 30.8% |
| full load | at most 44.81 mW | 44.81 mW | 39.82 mW |
| whole chip in idle (pads and SRAMs too) | reported | 12.60 mW | 8.747 mW |
| setup, every mode and corner (signoff) | met | 0.000 ns (lockup latches) | 0.000 ns on the scan lockup latches, as in R23; the next path +0.133 ns |
| hold, every mode and corner (signoff) | met | +0.024 ns (shift, capture at fast) | -0.021 ns in func at fast (smp_frame into `u_core.u_smp_rx.fall_frame`, 3 endpoints); -0.006 ns in shift and capture at fast (`u_core.g_wff[3]` SRAM address, 2 endpoints): missed |
| clock slew at the registers (signoff, 150 ps at typical) | met | met | 167 ps, 80 pins over (64 on `smp_clk`, 16 on `core_clk`): missed |
| clock insertion, skew (`scripts/clock_check`) | at most 3.5 ns, 0.6 ns | 3.096 ns | 3.426 ns, 0.406 ns (`core_clk`, slow) |
| bench (signoff) | 14 of 14 | 14 of 14 | 14 of 14 |
| project checks (xcheck, lanes2, gating, scan, scan exit, scan enable, MBIST, reset crossing, clock, tm2, signal layers, power) | pass | pass | pass |
| die | release 1.1's 2,370 um outline and pad ring | 2,370 um | 2,372 um: missed (below) |
| IR at 1.25 times full load (`scripts/ir_check`) | under 2% | VDD 0.623%, VSS 0.578% | VDD 0.578%, VSS 0.524% |
| signoff verdict | SIGNOFF OPEN on the two pending rows at most | OPEN, 28 passed | SIGNOFF FAIL: 25 checks pass (drc, lvs, antenna, ir, power, bench, gatesim, equiv, coverage and mutants among them); slack and clocks fail as above; electrical and routing are open on the two pending rows alone |

The power figures are signoff's power check on R26's final database (`make check-power`, the power
step of make signoff). By group (mW, `scripts/power_breakdown` on the same checks; R23's from
runs/power_breakdown_r23.rst):

| group | idle 1.1 | idle 1.2 | one in four 1.1 | one in four 1.2 | full 1.1 | full 1.2 |
|---|---|---|---|---|---|---|
| clock buffers and inverters, `core_clk` | 3.184 | 1.201 | 5.704 | 3.205 | 13.013 | 8.961 |
| clock buffers and inverters, `smp_clk` | 0.561 | 0.567 | 0.579 | 0.577 | 0.634 | 0.606 |
| clock buffers and inverters, `tck` | 0.038 | 0.045 | 0.038 | 0.045 | 0.038 | 0.045 |
| clock gates | 0.307 | 0.161 | 0.561 | 0.372 | 1.275 | 0.955 |
| flop clock pins | 2.297 | 0.547 | 3.608 | 2.275 | 7.462 | 7.070 |
| sequential, other than clock pins | 0.000 | 0.000 | 2.359 | 2.355 | 8.681 | 8.646 |
| combinational | 0.000 | 0.000 | 3.310 | 3.279 | 13.063 | 12.936 |
| hold and delay cells | 0.000 | 0.000 | 0.163 | 0.151 | 0.636 | 0.585 |
| leakage | 0.012 | 0.011 | 0.012 | 0.011 | 0.012 | 0.011 |
| standard cells | 6.398 | 2.532 | 16.335 | 12.270 | 44.812 | 39.816 |

Open in release 1.2:

- R26's signoff run ended SIGNOFF FAIL: it misses hold at fast by up to 0.021 ns (five endpoints) and
  signoff's clock slew limit at typical (80 pins at up to 167 ps). Of make signoff's 15 steps 14 pass;
  the one that fails asks for SIGNOFF PASS. Its figures are in runs/signoff.csv and its report excerpts
  in runs/r26/. Commit aeb1138 changes the flow for both: the clock sizing keeps the slow-corner slew at
  0.20 ns in place of 0.25 ns, and the hold ECO stage repairs shift hold with a 0.10 ns margin and pads
  the sample clock's func endpoints that a fast-corner func session finds short. Trial P11 ran that
  commit's ECO stages from R26's first ECO database: the func pad and the shift margin worked before
  routing, but after the hold ECO stage routed the chip again the sample port's shift input
  `u_core.u_smp_rx.fall_data[2]` read +0.005 ns of hold at fast by the stage's own extraction, too little
  to trust at signoff; P11 was not signed off. The hold ECO stage needs a fast-corner hold check of
  every mode after its routing, with delay cells for what it finds, as its slow-corner check has for
  setup. No release run of 1.2 exists, and no tag v1.2.
- R26's die is 2,372 um square, not release 1.1's 2,370 um: its synthesis came out 2,556 um2 larger and
  the floorplan sized the core for 53% utilization. Commit 5766d53 holds the die at the 2,370 um outline
  (the core then has release 1.1's exact sites and rows, and starting utilization is a little above
  53%); its floorplan and placement on R26's synthesis (trial P12) gave a 2,370 um die and release
  1.1's core, and the floorplan check passed.
- The power targets are met on R26's database; a rebuild with the changes above adds hold cells and
  keeps some clock buffers larger, so its power figures will move a little.
- Release 1.1's open items (below) stand; the routing check's tool row was tried again with signoff 1.6d
  on R23's database and still counts the 36 bond-pad ports. The strict antenna probe on R26's GDS flags
  10 gates above a ratio of 200, two above 220 (largest 233.3), against 18 and 8 (237.2) on release
  1.0's; no diode was added.
- CI passes at commit e25f42d (7 steps, 30 min at four threads beside other runs); the commits after it
  change records only.

Releases 1.0 and 1.1 are rebuilt from their own commits, each with an empty build folder:

| release | commit | rebuild and sign-off |
|---|---|---|
| 1.0 | 7ffe1c5 (tag `v1.0`) | `git checkout 7ffe1c5 && make signoff RUN=name`: the chip to GDS and views, `signoff run signoff/dfe_chip.toml` and the project's checks |
| 1.1 | 289a925 (tag `v1.1`) | `git checkout 289a925 && make signoff RUN=name`: release 1.0 to GDS, the ECO (`make eco`), both signoff runs, `signoff/dfe_chip_eco1.toml` for 1.1, and the project's checks on the ECO |

## Release 1.1

Release 1.1 is commit 289a925 (tag `v1.1`), a functional ECO on release 1.0's final database. It removes the reset-domain crossing of
the TAP's MBIST start (RG-2 in doc/design_review.rst): the start strobe is retimed onto the rising TCK
edge and crosses into `core_clk` as a level on the core reset, so no `core_clk` flop takes `trst_n` and
the integration notes' rule against `trst_n` within 1 us of a start goes. At that commit the RTL and bench
changes are patches in `eco/`; make applies them to a copy under `build/eco1`, and the ECO stage (`flow/eco1.tcl`)
rewires four registers, removes 13 cells, adds 6 and reroutes only the nets whose pins changed, with
every start cell in place. Its sign-off configuration is `signoff/dfe_chip_eco1.toml`.

Its release run R23 was `make signoff RUN=R23 THREADS=8` in a fresh clone of commit 289a925 with an
empty build folder, in 4 h 59 min 47 s at eight threads (runs/signoff_r23.rst). It rebuilt release 1.0 bit for
bit as R19 built it, applied the ECO, built the GDS and hand-off views of both releases and ran both
sign-off configurations and the project's checks on the ECO:

- Release 1.1 (`signoff/dfe_chip_eco1.toml`): SIGNOFF OPEN with 28 checks passed; the two
  open checks fail only on the two pending rows, the same items as release 1.0's. Its frozen check
  passes (ports, pins, pin order, outline and placement kept) and its goals pass: 6 cells added, 13
  removed, none resized or moved, 49 nets rerouted.
- Release 1.0 (`signoff/dfe_chip.toml`), on the rebuilt files: SIGNOFF OPEN with 28 checks
  passed, open on the same two rows as in R19; its record check passes against R19's committed figures.
- Every project check passes on the ECO's database, among them the reset-crossing check, which fails on
  release 1.0's netlist (18 crossings) and passes on 1.1's. Of make signoff's 17 steps 16 pass; the one
  that fails asks release 1.1's signoff run for SIGNOFF PASS.
- `signoff run signoff/dfe_chip_eco1.toml --release` on the same files ended SIGNOFF FAIL with 28 checks
  passed: under the release bars the two pending rows fail, and its record check found no release 1.1
  row in runs/signoff.csv, since the clone predates the figures that R23 recorded. Run again on the same
  files from commit 908a70e, which holds those figures, it ended SIGNOFF FAIL with 29 checks passed,
  failing only routing and electrical on the pending rows' items.

The design is not signed off, since only SIGNOFF PASS is.

What changed from 1.0 to 1.1 (doc/integration.rst):

- The TAP's MBIST start: new tck flop `u_core.tap_mbist_start_n`, new synchronizer `strobe_sync` on the
  core reset, `u_rst_sync_tap` removed; `trst_n` may fall at any time.
- Cells: 13 removed (four of the old crossing, nine left driving nothing), 6 added (the start gate,
  the tck flop and its inverter, a clock delay cell, two hold delay cells on rebalanced scan links);
  scan chains of 1,598 flops each; pins and LEF unchanged.
- Sign-off reads the kit's standard-cell Liberty (0.1.4), the revision that the flow and views read;
  release 1.0's configuration stays on the platform's copy (0.1.3).

Open in release 1.1: the tri-state pad load and the routing check's tool row (both as in release 1.0
below), the strict antenna probe's finding at the SRAM inputs (not rerun on 1.1's GDS), the TAP hazard
of RG2-10 and RG3-5 (a DR pass that does not shift all 16 bits after a run starts another), which stays
an integration rule, and the 22 ns bound of a start against the release of `rst_n`, which holds with 0.6
to 1.6 ns of margin that no constraint holds (RG3-6).

## Release 1.0

Release 1.0 is commit 7ffe1c5 (tag `v1.0`). Its release run R19 was `make signoff RUN=R19 THREADS=8` in
a fresh clone of that commit with an empty build folder: synthesis to the filled and sealed GDS, the
hand-off views, the whole signoff run, the project's checks and the report excerpts, in 3 h 30 min 36 s at eight
threads (runs/signoff_r19.rst). The signoff command's verdict is SIGNOFF OPEN: 27 checks pass, and the two open checks fail only
on the items of the pending list below. Every project check passes. The design is not signed off, since
only SIGNOFF PASS is.

Open in release 1.0:

- The tri-state pads of tdo and spi_miso carry 10.25 pF, the board's 10 pF and the pad's own 0.25 pF,
  beyond their tables' 10 pF. Every tri-state pad of the kit has tables that end at 10 pF, so no pad
  choice fixes it (pending row `dfe_chip:electrical:capacitance/*`, 10,250 fF at slow). Their timing at
  the board load rests on extrapolation (doc/integration.rst).
- signoff's routing check counts the 36 bond-pad ports on TopMetal2 as signal routing above Metal5, a
  fault of the check (pending row `dfe_chip:routing:top_layer`, reason starting with 'tool:'; retried
  with signoff 1.6d, still counted, as in R23). scripts/signal_layers stands in and finds no signal or clock wire
  above Metal5.
- `signoff run signoff/dfe_chip.toml --release` on R19's files ends SIGNOFF FAIL with 28 checks passed:
  under the release bars an open item fails, and its two failures are the two rows above.
- A reset-domain crossing into MBIST when trst_n falls within a start from the TAP (RG-2 in
  doc/design_review.rst). It is not fixed in release 1.0's frozen RTL, whose integration notes bar
  trst_n within 1 us of such a start; release 1.1 fixes it.
- A stricter copy of the kit's antenna deck, which does not count a driver that only a higher metal
  joins, flags 8 gates inside the west-column SRAMs above a ratio of 220 (largest 237.2 against 200) on
  R18's GDS and the same on R19's (18 gates, 8 above 220). signoff's antenna check and the kit's deck pass. No diode is placed beside the SRAM
  inputs yet.
- The hand-off views are timed with the kit's standard-cell Liberty (0.1.4) and signoff with the
  OpenROAD platform's copy (0.1.3); on R19 both meet.

## Targets and results

Figures come from release 1.1's release run R23 (commit 289a925, runs/signoff_r23.rst), release 1.0's
from R19 where they differ. Slack is at the slow corner, 1.08 V and 125 C, with signoff's own extraction,
on the kit's standard-cell Liberty (R19: the platform's copy).

| target | specification | measured (R23, release 1.1) | source |
|---|---|---|---|
| core clock | 140 MHz (7.14 ns) | met: signoff slack passes in func, shift and capture at slow, typical and fast; 0.000 ns on scan lockup latches that borrow; +0.049 ns on the worst flop or SRAM path in OpenSTA on the hand-off views (R19: +0.140 ns on the platform's Liberty) | signoff slack |
| hold, every mode | met at slow, typical and fast | met in every mode and corner, worst +0.024 ns at fast in shift and capture, +0.029 ns in func (R19: +0.042 ns) | signoff slack |
| lanes, cell count | 2 to 4 lanes, about 31,000 cells | 2 lanes; 37,238 logic cells by signoff (R19: 37,032 cells without buffers and ties), signoff size passes | signoff size, runs/cell_count.rst |
| symbol rate per stream | 140 MHz x lanes / 64, at most 32 cycles at two lanes | 32 core cycles per symbol (4.375 Msym/s) | signoff bench |
| latency, last sample to decision | at most 26 core cycles | 14 at window offsets 0, 1, 5, 40 and 63 | signoff bench, scripts/lanes2 |
| clock insertion | at most 3.5 ns | 3.096 ns at slow | scripts/clock_check |
| clock skew | at most 0.6 ns | core_clk 0.367 ns at slow in func and in the scan modes, SRAM clock pins included; tck 0.379 ns (R19: 0.158 ns); signoff's unjudged clock_skew_ns reads 0.694 ns, the spread over every scan_clk sink including the scan lockup latches | scripts/clock_check, signoff report |
| gating share | at least 90% of flops | passes, root gates as planned | scripts/gating |
| idle and one-in-four power | 15% and 40% of full load | idle 14.3%, one in four 36.5% | scripts/power_ratio |
| static IR drop | under 2% at 1.25 x full load, signoff's 1.6% at full load | VDD 0.623%, VSS 0.578% at 1.25 x; signoff ir VDD 0.498%, VSS 0.462% at full load | scripts/ir_check, signoff ir |
| die | square, 52 pads, 53% starting utilization, at most 5,630,000 um2 | 2370 x 2370 um (5,616,900 um2), core 1629.60 x 1629.18 um at 53.0% | runs/floorplan_53.rst |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (scripts/signal_layers); signoff's routing check counts the bond pads' port shapes | signoff routing |
| DRC, LVS, antennas | clean with fill and seal ring | DRC (3 of 3 items), LVS (26 of 26) and antennas pass | signoff drc, lvs, antenna |
| bench, coverage, mutants | every run, 90% lines and branches | 14 of 14 bench items; lines 99.84%, branches 99.06%; mutants 96.7% (control 95.0%), two survivors, the same mutations as release 1.0's with block proofs | signoff bench, coverage, mutants |
| ECO size | only the change | 6 cells added, 13 removed, 0 resized, 0 moved, 49 nets rerouted; ports, pins, pin order, outline and placement frozen | signoff frozen, goals |

## Closed and open

Closed: the specification and reference model, the RTL at two lanes (release 1.0's frozen as of commit
83571b4, and release 1.1's ECO change folded into rtl/ since), the bench with coverage in CI, the constraints in func, shift and capture, and the
flow from RTL to a filled and sealed GDS with three ECO stages, the last of which keeps the slow corner's
slew, capacitance and fanout limits and repairs setup at sign-off's capacitance. The floorplan meets the
53% starting utilization and the die goal with the SRAM columns (runs/floorplan_53.rst, design review
FC-1 to FC-4), and its power grid meets the IR limits since the SRAM grids lost their halo (runs R17 and
R18). On R19 every signoff check passes but electrical and routing, each only on its pending row, and
every project check passes. `make views` builds and reads back the hand-off views (GDS, LEF, Liberty at three
corners, netlists, SPEF per corner, SDC per mode), which the release run built from its clean checkout.
The scan simulation of the final netlist also checks the scan session's exit (RG-1). After the release
commit, `make check-survivors` proves the four surviving mutants harmless at the pins; it reads the RTL.

Closed in release 1.1: the reset-domain crossing of the TAP's MBIST start (RG-2), by the ECO on release
1.0's database, with the reset-crossing check (`make check-reset-crossing`), which fails on release 1.0's
netlist and passes on 1.1's, the patched bench's reset runs on the RTL and the ECO netlist, and R23's
sign-off of the ECO.

Open: the items of release 1.1 above, which are release 1.0's open items less RG-2. CI passes in a fresh clone with an empty HOME: 8 steps at commits c97daa7, 2ba8486, 5dbf05d and 6ebd86d, and at 288e67d and 9228738 with release 1.1's lock, design and bench on the patched copy and signoff's coverage check in place of the project's (15 min at eight threads), and at 908a70e, R23's record commit (14 min at six threads).

The design is not signed off: signoff's verdict is OPEN, not PASS.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, SymbiYosys, Python 3, and the `signoff` command, which is the project's sign-off. Only
its verdict SIGNOFF PASS counts as signed off.

    make ci              # the CI test command: model tests, signoff's lock, design, bench, mutants and coverage, check tests, flow to global placement, early sign-off
    make place           # synthesis to detailed placement, databases in build/dfe_chip/
    make gds views       # clock tree, routing, ECO stages, finish, GDS and the hand-off views
    make signoff         # the chip to its GDS and views, the signoff run (recorded in runs/signoff.csv) and the project's checks
    make checks          # the project's own scripts on the current databases
    make reports RUN=R19 # excerpts of power, IR map, scan, MBIST and four-state runs, in build/dfe_chip/reports/deliverables/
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
| runs/ | the run table and run records; runs/r19/ and runs/r23/ hold the report excerpts of the release runs of 1.0 and 1.1 |
