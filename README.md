# fairywren-dfe

fairywren-dfe is a four-antenna, two-stream MIMO decision-feedback equalizer for fixed-wireless base
stations, built as one flat chip (`dfe_chip`, with its 52-pad ring) in IHP SG13G2. It takes
fractionally spaced samples of four antennas from the sector card's radio FPGA over a 50 MHz DDR port,
filters them for two spatial streams, subtracts the feedback of both streams' past 64-QAM decisions,
slices, adapts every weight once per symbol by sign-error LMS, and returns the decisions over a 4-bit SDR
port. The core runs at 140 MHz with two multiply-accumulate lanes and holds the weights of 16 links in
eight SRAMs.

![Routed dfe_chip](doc/images/dfe_chip_routed.png)

The picture is release 1.4's finished chip from its release run R31 (`make -o build/dfe_chip/6_final.odb
readme-picture` in R31's clone): the feed-forward weight macros on the north and south core edges, the
feedback and delay-line macros turned into columns on the west and east edges with their pins facing
the logic, the power mesh and the pad ring, within release 1.1's outline and pad ring.

## Release 1.4

Release 1.4 is commit 2f43dc1 (records at 5ea78ce), built by its release run R31. It repairs the two-lane input FIFO and the
clock sizing, and rebuilds the chip from synthesis within release 1.1's outline and pad ring:

- RTL: `smp_fifo` has 32 words at both lane counts (16 at two lanes before), so a source that keeps the
  rate contract loses no frame at any `smp_clk` frequency of the ports table, with one frame of words to
  spare and with synchronizers that resolve a cycle late (design review, RD-1 to RD-11). The count into
  the sequencer saturates at 31.
- Flow: the clock sizing of the second ECO stage judges clock-pin slew at the typical corner, where
  signoff holds it, at 0.120 ns, with the typical views loaded as a third scene in that stage. The stage
  takes the rebuffer chains out on placement parasitics and routes globally again afterwards.
- Checks: `scripts/rate_contract` runs case B and the contract's limit over the `smp_clk` range at both
  lane counts, again with three-flop pointer synchronizers, and needs one frame of words to spare; it
  fails 19 checks on release 1.3's RTL. The bench's two-lane framing case, the crossings entry and the
  tag proof follow the 32-word FIFO. The floorplan check's ceiling after repair counts 5% from the
  starting utilization.
- Documents: the rate contract's counts over the `smp_clk` range, weight-access slots between two
  passes of a burst that start late, and `sp_reset` with 16 frames queued.

R31 was `make signoff RUN=R31 THREADS=8` in a fresh clone of commit e7bd2ad with an empty build folder,
16:45 to 21:50 UTC (5 h 5 min, with two restarts of the second ECO stage); the clone moved to later
commits while stages that the moves did not touch were running, and its signoff steps ran 2f43dc1's
checks and sign-off configuration (runs/release14_runs.rst, excerpts in runs/r31/). signoff's verdict is
SIGNOFF FAIL with 26 checks passed: crossings fails on one reset synchronizer that the scan stitching
left feeding a lockup latch, and routing and electrical are open on their pending rows alone. clocks
now passes (worst clock-pin slew 130.4 ps at typical). Of make signoff's 17 steps 15 pass: the clock
check fails on insertion (3.626 ns against 3.5 ns), and the signoff step asks for SIGNOFF PASS. The
design is not signed off, since only SIGNOFF PASS is.

| target (release 1.4) | goal | R30, release 1.3 | R31 (e7bd2ad, checks at 2f43dc1), release run |
|---|---|---|---|
| clock insertion, every tree in every mode (`scripts/clock_check`, corner extractions) | at most 3.5 ns | core_clk 3.389 ns, scan_clk 3.389 ns, smp_clk 2.632 ns, tck 2.078 ns (slow) | **core_clk 3.626 ns, scan_clk 3.626 ns, missed** (open); smp_clk 2.903 ns, tck 2.537 ns (slow) |
| clock skew, same check | at most 0.6 ns | core_clk 0.466, scan_clk 0.570, smp_clk 0.318, tck 0.220 ns (slow) | core_clk 0.389, scan_clk 0.389, smp_clk 0.283, tck 0.264 ns (slow) |
| clock slew at the registers (signoff, typical) | at most 150 ps | 151.02 ps, missed at 8 pins | 130.4 ps |
| setup, hold (signoff, every mode and corner) | met | 0.000 ns (lockup latches); hold +0.053 ns fast | 0.000 ns (lockup latches); hold +0.062 ns fast, +0.109 typical, +0.177 slow |
| crossings (signoff) | pass | pass (15 of 15) | **fails** on `u_rst_sync_smp.stage1` feeding a lockup latch (open) |
| rate contract (`scripts/rate_contract`, RTL) | no frame within the contract lost, at four and two lanes, over the `smp_clk` range | 111 to 112 kept at four lanes, 12 at two (50 MHz only) | pass, 320 runs: at most 16 of 32 words used, with two- and three-flop synchronizers; 26 kept from empty at two lanes at 50 MHz |
| capacitance row (`scripts/capacitance_row`) | only the two pad pins | pass | pass, 2 pins in each of 9 items |
| power, idle / one in four / full (standard cells) | at most 15% / 40% of full load | 2.553 mW, 6.4% / 30.9% / 39.76 mW | 3.341 mW, 7.9% / 31.9% / 42.21 mW |
| IR at 1.25 times full load | under 2% | VDD 0.544%, VSS 0.516% | VDD 0.613%, VSS 0.568% |
| DRC, LVS, antennas, bench, coverage, mutants, gate-level (signoff) | pass | pass | pass; lines 99.84%, branches 99.08%; mutants 96.7% (control 90.0%) |
| cells (signoff size), die, starting utilization | at most 93,000; 2,370 um; 53% | 37,117; 2,370 um; 53.0% | 39,945; 2,370 um; **57.0%** (the die goal binds) |

CI passes in a fresh clone with an empty HOME at commit 7b12ef7 (8 steps, 19 min at four threads),
which differs from 2f43dc1 only by a comment in `rtl/dfe_core.sv`, and at 3441bd4 (8 steps, 12 min at
eight threads).

Open in release 1.4:

- Clock insertion misses 3.5 ns: `core_clk` and `scan_clk` reach their latest registers at 3.626 ns at
  the slow extraction (`scripts/clock_check` fails, 3 misses). The denser core placed lane 0 farther from
  the `core_clk` pad, and its root gate is reached 0.34 ns later than on R30 (runs/release14_runs.rst).
  No repair ran.
- signoff's crossings check fails on `rst_n` into `u_core.u_rst_sync_smp.stage1`, which the scan
  stitching put at the end of the sample clock's segment of chain 2, so that it also feeds lockup latch
  `scan_lockup_2_0`. The stitching kept synchronizer first stages off the end of a chain but not off
  the end of a segment. The stitching of commit 3441bd4 keeps them off every segment end, and the
  floorplan check fails on a lockup latch fed by one (it fails on R31's placed database and passes on a
  placement of the new stitching, `make place` in a scratch build); that stitching has not yet been
  laid out or signed off.
- Starting utilization is 57.0% against the specification's 53%: the 53% side would give a 2,430 um
  die, over the die goal, so the floorplan holds the 2,370 um outline.
- The two pending rows stand: the tri-state pad load of `tdo` and `spi_miso` (`scripts/capacitance_row`
  stands in) and the routing check's tool row (the 36 bond-pad ports; `scripts/signal_layers` stands
  in).
- RS-7 and RS-8 and the four-lane crossing entry (RF-7) of the design review, the small skew margin of
  `scan_clk`, and the items of release 1.2 below that are not named here (TAP hazard rules, four mutant
  survivors, workloads).
- Of the mutants that survive on R31, `select_sync` stuck at 0 in `u_spi.busy` (control) was not examined.
- A `--release` run has not been made for releases 1.3 and 1.4.

## Release 1.3

Release 1.3 is commit ea37a37 (records at affedab), built by its release run R30. It repairs the sample port's FIFOs and
tightens the sign-off's own checks, with release 1.2's outline, floorplan, pad ring and flow:

- RTL: the input FIFO `smp_fifo` has 32 words at four lanes (16 at two, as built), so a source that
  keeps the rate contract loses no frame at either lane count, and the sequencer starts a pass only
  while `dec_fifo` has room beside the words that passes in flight still owe (one at two lanes, two at
  four), so a stopped `smp_clk` loses no decision word. The second change alters the two-lane netlist,
  so the chip was rebuilt from synthesis (design review, RF-1 to RF-12 and RS-1 to RS-10).
- Checks: `scripts/clock_check` holds every clock tree (`core_clk`, `smp_clk`, `tck`, `scan_clk`) to
  3.5 ns of insertion and 0.6 ns of skew in every mode in which it runs, on the hand-off stage's slow,
  typical and fast extractions; `scripts/capacitance_row` fails when a capacitance item of signoff's
  electrical check counts or names a pin other than the pad pins of `tdo` and `spi_miso`, so that
  pending row stands for those two pins alone; `scripts/rate_contract` runs the rate contract's limit
  and `smp_clk` stops on the RTL at four and two lanes; the `trst_n` crossing entry lists its
  destinations.
- Documents: WCMD's decode, `dp_reset` across overlapping passes, rate-contract counting, the MBIST
  register during a run and the run's length (5,138 core cycles from SPI, 5,137 from the TAP's edge E,
  5,139 at most), weight commands to memories 6 and 7 during MBIST, the latency of sample-port events
  to STATUS, clock frequency ranges, the FIFO depths and the measured back-to-back counts (12 frames at
  two lanes, 111 to 112 at four, against the contract's 10 and 48).

R30 was `make signoff RUN=R30 THREADS=8` in a fresh clone of commit ea37a37 with an empty build folder,
07:02 to 10:27 UTC (3 h 24 min); during its first ECO stage the clone moved to commit 602b73a, which
changes checks and documents only, so its signoff steps ran that commit's checks
(runs/release13_runs.rst, excerpts in runs/r30/). signoff's verdict is SIGNOFF FAIL with 26 checks
passed: clocks fails on clock slew at typical, 151.02 ps against 150 ps at 8 MBIST capture registers
(`u_core.u_mbist.dp_q[107]` to `[114]`) on one leaf buffer that the clock sizing left at `sg13g2_buf_2`,
and routing and electrical are open on their pending rows alone. Of make signoff's 17 steps 16 pass.
The design is not signed off, since only SIGNOFF PASS is.

| target (release 1.3) | goal | R28, release 1.2 | R30 (ea37a37), release run |
|---|---|---|---|
| clock insertion, every tree in every mode (`scripts/clock_check`, corner extractions) | at most 3.5 ns | 3.200 ns (core_clk only, nominal extraction); 3.285 ns at slow extraction on R29, its rebuild | core_clk 3.389 ns, scan_clk 3.389 ns, smp_clk 2.632 ns, tck 2.078 ns (slow) |
| clock skew, same check | at most 0.6 ns | 0.364 / 0.466 ns (nominal); R29 0.373 / 0.485 ns | core_clk 0.466, scan_clk 0.570, smp_clk 0.318, tck 0.220 ns (slow) |
| clock slew at the registers (signoff, typical) | at most 150 ps | 139.8 ps | **151.02 ps, missed at 8 pins** (open) |
| setup, hold (signoff, every mode and corner) | met | 0.000 ns (lockup latches); hold +0.059 ns | 0.000 ns (lockup latches); hold +0.053 ns fast, +0.133 typical, +0.192 slow |
| rate contract (`scripts/rate_contract`, RTL) | no frame within the contract lost, at four and two lanes | 47 to 48 kept from empty at four lanes (contract 48) | pass: 111 to 112 kept at four lanes, 12 at two; stop case passes |
| capacitance row (`scripts/capacitance_row`) | only the two pad pins | not checked | pass, 2 pins in each of 9 items |
| power, idle / one in four / full (standard cells) | release 1.2's targets | 2.573 mW, 6.4% / 30.8% / 40.36 mW | 2.553 mW, 6.4% / 30.9% / 39.76 mW |
| IR at 1.25 times full load | under 2% | VDD 0.567%, VSS 0.522% | VDD 0.544%, VSS 0.516% |
| crossings, DRC, LVS, antennas, bench, coverage, mutants, gate-level (signoff) | pass | pass | pass; lines 99.84%, branches 99.07%; mutants 93.3% (control 90.0%) |
| cells (signoff size), die | at most 93,000; 2,370 um | 37,234; 2,370 um | 37,117; 2,370 um |
| strict antenna probe | reported | 6 pairs above 200, 5 above 220 | 2 pairs above 200 (203.9), none above 220 |

Open in release 1.3:

- signoff's clocks check fails: 8 MBIST clock pins at 151.02 ps at typical. A what-if on R30's database
  (`runs/r30/clock_slew_probe.tcl`, which runs at commit affedab on R30's build) reads 86.5 ps with the
  leaf buffer as `sg13g2_buf_4`; no ECO ran. Release 1.4's clock sizing replaces it.
  The clock sizing's slow-corner bound (0.20 ns, taken as 0.65 of it at typical) does not hold on
  every leaf.
- The two pending rows stand: the tri-state pad load of `tdo` and `spi_miso` (now with its own check,
  `scripts/capacitance_row`) and the routing check's tool row (retried with signoff 1.6d on R30, still
  counting the 36 bond-pad ports; `scripts/signal_layers` stands in).
- RF-2: at two lanes the 16-word input FIFO has no margin for synchronizers that resolve a cycle late;
  RS-7 and RS-8 (design review) and the four-lane crossing entry (RF-7).
- Clock margins are small: 0.111 ns of insertion on `core_clk` and 0.030 ns of skew on `scan_clk`.
- The items of release 1.2 below that are not named here stay as they were (TAP hazard rules, four
  mutant survivors, workloads).

CI passes in a fresh clone with an empty HOME at commit 602b73a (8 steps, 21 min at four threads).

## Release 1.2

Release 1.2 is commit a4fe0f9, built by its release run R28; commit 2ba3fa1 adds R28's figures to
runs/signoff.csv and carries the tag `v1.2` (its design, constraint and flow files are a4fe0f9's). It
recovers idle power by changes to the RTL, the clock tree and the flow, rebuilt from RTL within release
1.1's outline and pad ring. Its sign-off configuration, `signoff/dfe_chip.toml`, reads the kit's
standard-cell Liberty. The bench is release 1.1's and stays as it is, so every power figure of 1.2 is
taken on the same three workloads as R23's.

R28 was `make signoff RUN=R28 THREADS=8` in a fresh clone of commit a4fe0f9 with an empty build
folder, in 3 h 48 min 36 s: synthesis to the filled and sealed GDS and the hand-off views in 2 h 18 min
of stage time, then the whole signoff run and the project's checks (runs/release12_runs.rst, excerpts in
runs/r28/). signoff's verdict is SIGNOFF OPEN with 27 checks passed: routing and electrical are open,
each on its pending row alone, the same two items as in releases 1.0 and 1.1. Every project check
passes. The design is not signed off, since only SIGNOFF PASS is.

| target (release 1.2) | goal | R23, release 1.1 | R27 (22e516a) | R28 (a4fe0f9), release run |
|---|---|---|---|---|
| idle standard-cell power | at most 4.80 mW and 12% of full load | 6.398 mW, 14.3% | 2.611 mW, 6.5% | 2.573 mW, 6.4% |
| one in four | at most 36.5% of full load | 16.34 mW, 36.5% | 12.48 mW, 30.9% | 12.44 mW, 30.8% |
| full load | at most 44.81 mW | 44.81 mW | 40.42 mW | 40.36 mW |
| whole chip in idle (pads and SRAMs too) | reported | 12.60 mW | 8.83 mW | 8.79 mW |
| setup, every mode and corner (signoff) | met | 0.000 ns (lockup latches) | 0.000 ns (lockup latches) | 0.000 ns on the scan lockup latches, as in R23 |
| worst flop or SRAM setup path, slow, func (OpenSTA on the hand-off views) | reported | +0.049 ns | not read | +0.067 ns, SRAM `g_wfb[1]` output into `u_mbist.dp_q[184]` |
| hold, every mode and corner (signoff) | met; R23's worst +0.024 ns | +0.024 ns (shift, capture at fast) | +0.054 ns at fast | +0.059 ns at fast in func, shift and capture; +0.106 ns at typical, +0.147 ns at slow |
| clock slew at the registers (signoff, 150 ps at typical) | met | met | 145.9 ps | 139.8 ps |
| clock insertion, skew (`scripts/clock_check`) | at most 3.5 ns, 0.6 ns | 3.096 ns, 0.367 ns | 3.177 ns, 0.339 ns | 3.200 ns; skew 0.364 ns (`core_clk`, func), 0.466 ns (`scan_clk`), slow |
| bench (signoff) | 14 of 14; 32 cycles a symbol, latency at most 26 | 14 of 14; 32, 14 | 14 of 14; 32, 14 | 14 of 14; 32 cycles, latency 14 |
| project checks (xcheck, lanes2, gating, scan, scan exit, scan enable, MBIST, reset crossing, clock, tm2, signal layers, power, IR) | pass | pass | pass | pass |
| die | release 1.1's 2,370 um outline and pad ring | 2,370 um | 2,370 um | 2,370 um, core 1,629.60 x 1,629.18 um |
| cells (signoff size) | at most 93,000 | 37,238 | 37,234 | 37,234 logic cells |
| IR at 1.25 times full load (`scripts/ir_check`) | under 2% | VDD 0.623%, VSS 0.578% | VDD 0.569%, VSS 0.524% | VDD 0.567%, VSS 0.522% |
| crossings (signoff) | pass | pass | fail (a scan chain head) | pass, 15 of 15 |
| DRC, LVS, antennas, coverage, mutants, gate-level runs (signoff) | pass | pass | pass | pass; lines 99.84%, branches 99.07%; mutants 93.3% (control 90.0%) |
| signoff verdict | SIGNOFF OPEN on the two pending rows at most | OPEN, 28 passed | FAIL, 26 passed | SIGNOFF OPEN, 27 passed: routing and electrical open on the two pending rows alone |

The power figures are signoff's power check on R28's final database (`make check-power`, the power
step of make signoff). By group (mW, `scripts/power_breakdown` on the same checks; R23's from
runs/power_breakdown_r23.rst, R28's in runs/r28/):

| group | idle 1.1 | idle 1.2 | one in four 1.1 | one in four 1.2 | full 1.1 | full 1.2 |
|---|---|---|---|---|---|---|
| clock buffers and inverters, `core_clk` | 3.184 | 1.228 | 5.704 | 3.340 | 13.013 | 9.407 |
| clock buffers and inverters, `smp_clk` | 0.561 | 0.578 | 0.579 | 0.589 | 0.634 | 0.620 |
| clock buffers and inverters, `tck` | 0.038 | 0.040 | 0.038 | 0.040 | 0.038 | 0.040 |
| clock gates | 0.307 | 0.166 | 0.561 | 0.381 | 1.275 | 0.977 |
| flop clock pins | 2.297 | 0.551 | 3.608 | 2.282 | 7.462 | 7.086 |
| sequential, other than clock pins | 0.000 | 0.000 | 2.359 | 2.357 | 8.681 | 8.651 |
| combinational | 0.000 | 0.000 | 3.310 | 3.266 | 13.063 | 12.885 |
| hold and delay cells | 0.000 | 0.000 | 0.163 | 0.176 | 0.636 | 0.684 |
| leakage | 0.012 | 0.011 | 0.012 | 0.012 | 0.012 | 0.012 |
| standard cells | 6.398 | 2.573 | 16.335 | 12.442 | 44.812 | 40.362 |

Release notes of 1.2, against 1.1:

- RTL: a breakdown of release 1.1's power (runs/power_breakdown_r23.rst, `make power-breakdown`) found
  its 6.398 mW of idle power all in the clocks, 5.50 mW of it on `core_clk`. Release 1.2 adds a root
  clock gate for the sequencer and MBIST, closed while no frame, pass, SPI frame, hold or TAP start is
  pending, and puts the SPI slave's and the register file's idle registers behind leaf gates
  (specification, release 1.2; design review RG4-1 to RG4-12). Release 1.1's ECO change (the TAP's
  MBIST start) is folded into `rtl/` and its bench change into `tb/`; `eco/` and the 1.1 configuration
  left the head.
- Flow: the clock buffers are sized down within their setup windows, the buffer chains that timing
  repair strings on a path come out, MBIST's write data gets a fanout-8 tree at placement (doc/plan.rst,
  release 1.2), the hold ECO stage checks hold at the fast corner in every mode after its routing and
  pads what it finds, and no scan chain starts on a register that the scan input ports feed in func.
- For the board: the power figures (doc/integration.rst). No port, pad, register, register field or
  integration rule changes; the LEF's pins and the pad ring are release 1.1's.
- Release runs: `make signoff` from the empty build (R28) ended SIGNOFF OPEN as above; `signoff run
  signoff/dfe_chip.toml --release` on R28's files, from a second clone at commit 2ba3fa1 (24 min), ended SIGNOFF FAIL
  with 28 checks passed: its record check passes against R28's figures, and under the release bars
  routing and electrical fail on the two pending rows' items alone. A first `--release` run, from a
  clone of a4fe0f9 against R27's recorded figures, had failed record too, on `excepted_endpoints`
  (3,094 against 2,986).
- CI passes in a fresh clone with an empty HOME at commit 2ba3fa1 (7 steps, 17 min at four threads)
  and at 6175398 (7 steps, 12 min at eight threads); the commits after it change records only.
- Releases 1.0, 1.1 and 1.2 are rebuilt from their commits as the table below says.

Open in release 1.2:

- The two pending rows of releases 1.0 and 1.1 stand: the tri-state pads of `tdo` and `spi_miso` carry
  10.25 pF against their tables' 10 pF (`dfe_chip:electrical:capacitance/*`), and signoff's routing check
  counts the 36 bond-pad ports on TopMetal2 as signal routing above Metal5 (`dfe_chip:routing:top_layer`,
  a 'tool:' row; tried again with signoff 1.6d, still counted), where `scripts/signal_layers` stands in
  and finds no signal or clock wire above Metal5. Under the release bars both fail, so `--release` ends
  SIGNOFF FAIL.
- The strict antenna probe (a copy of the kit's antenna deck that does not count a driver that only a
  higher metal joins) on R28's GDS flags 6 pairs of gate polygons above a ratio of 200, five of them
  above 220 (largest 241.9, at 831.7, 453.3 um); on R27's it flagged 8 pairs, three above 220 (largest
  259.5). signoff's antenna check and the kit's deck pass on R28; no diode was added.
- The TAP hazard of RG2-10 and RG3-5 (a DR pass that does not shift all 16 bits after a run starts
  another) stays an integration rule, and the 22 ns bound of a start against the release of `rst_n`
  holds with margin that no constraint holds (RG3-6), as in release 1.1.
- Four mutants survive the locked bench, as in R27: `u_mbist.pass` never reset, the lane 0 MAC gate's
  enable stuck at 1, `frame_done` inverted in `u_smp_rx.hdr_loss` (these three with block proofs,
  `make check-survivors`, which passes on commit a4fe0f9's RTL: 12 tasks, the three bad inputs failing
  as expected), and the SPI term of the root gate's enable taken from `select_q` alone
  (design review RG4-2), which changes power alone and is listed, since the bench is locked.
- The one-in-four and full-load figures are the bench's workloads; an SPI frame holds the root gate open
  for about 340 cycles (RG4-4), which the idle window does not contain.

Each release is rebuilt from its own commit, with an empty build folder:

| release | commit | rebuild and sign-off |
|---|---|---|
| 1.0 | 7ffe1c5 (tag `v1.0`) | `git checkout 7ffe1c5 && make signoff RUN=name`: the chip to GDS and views, `signoff run signoff/dfe_chip.toml` and the project's checks |
| 1.1 | 289a925 (tag `v1.1`) | `git checkout 289a925 && make signoff RUN=name`: release 1.0 to GDS, the ECO (`make eco`), both signoff runs, `signoff/dfe_chip_eco1.toml` for 1.1, and the project's checks on the ECO |
| 1.2 | a4fe0f9, with R28's figures at 2ba3fa1 (tag `v1.2`) | `git checkout 2ba3fa1 && make signoff RUN=name`: the chip to GDS and views, `signoff run signoff/dfe_chip.toml` and the project's checks; then `signoff run signoff/dfe_chip.toml --release --out <folder>` |
| 1.3 | ea37a37, with R30's figures at affedab | `git checkout affedab && make signoff RUN=name`: the chip to GDS and views, `signoff run signoff/dfe_chip.toml` and the project's checks |
| 1.4 | 2f43dc1, with R31's figures at 5ea78ce | `git checkout 5ea78ce && make signoff RUN=name`: the chip to GDS and views, `signoff run signoff/dfe_chip.toml` and the project's checks |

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

## Targets and results of release 1.1

Release 1.2's targets and R28's figures are in its table above. Figures here come from release 1.1's release run R23 (commit 289a925, runs/signoff_r23.rst), release 1.0's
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
slew, capacitance and fanout limits and repairs setup at sign-off's capacitance. Up to release 1.3 the floorplan met the
53% starting utilization and the die goal with the SRAM columns (runs/floorplan_53.rst, design review
FC-1 to FC-4); release 1.4 starts at 57.0% within the same outline, and its power grid meets the IR limits since the SRAM grids lost their halo (runs R17 and
R18). On R19 every signoff check passes but electrical and routing, each only on its pending row, and
every project check passes. `make views` builds and reads back the hand-off views (GDS, LEF, Liberty at three
corners, netlists, SPEF per corner, SDC per mode), which the release run built from its clean checkout.
The scan simulation of the final netlist also checks the scan session's exit (RG-1). After the release
commit, `make check-survivors` proves the four surviving mutants harmless at the pins; it reads the RTL.

Closed in release 1.1: the reset-domain crossing of the TAP's MBIST start (RG-2), by the ECO on release
1.0's database, with the reset-crossing check (`make check-reset-crossing`), which fails on release 1.0's
netlist and passes on 1.1's, the patched bench's reset runs on the RTL and the ECO netlist, and R23's
sign-off of the ECO.

Closed in release 1.2: idle standard-cell power 2.573 mW (6.4% of full load, against 4.80 mW and 12%),
one in four 30.8%, full load 40.36 mW, on the locked bench's workloads, with every target of release
1.1 held on 1.2's database and signoff's verdict OPEN on the same two rows (R28).

Open: the items listed under releases 1.4, 1.3 and 1.2 above. CI passes in a fresh clone with an empty HOME: 8 steps at commits c97daa7, 2ba8486, 5dbf05d and 6ebd86d, and at 288e67d and 9228738 with release 1.1's lock, design and bench on the patched copy and signoff's coverage check in place of the project's (15 min at eight threads), and at 908a70e, R23's record commit (14 min at six threads).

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
| runs/ | the run table and run records; runs/r19/, runs/r23/ and runs/r28/ hold the report excerpts of the release runs of 1.0, 1.1 and 1.2 |
