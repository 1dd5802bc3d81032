Runs R12 and R13: the rebuilt chip and its second ECO
=====================================================

R12 is the flow of commit e090435 run from global placement on (the SDC change reran every stage that
reads it): the clock tree of R11, the func bound on the chain heads' scan data pins, and slew repair on
the global routes. R13 is R12 with the second ECO stage (``flow/eco_timing.tcl``) and the project's own
metal fill, the flow of commit 4586372. Every stage ran at eight threads.

R12
---

The clock tree gave 3.256 ns of insertion and 0.369 ns of skew at slow, global routing had no overflow,
and detailed routing ended with no violation (1,256 s). The first ECO moved or added 1,442 cells, routed
every signal net again and ended clean. Its own extraction read setup -0.417 ns (TNS -0.66 ns) and hold
+0.033 ns at slow. A whole ``signoff run`` on a copy of R12 was stopped after lvs, once the second ECO
had shown its result:

===========  =======  ==================================================================================
check        verdict  figure or cause
===========  =======  ==================================================================================
slack        open     setup -0.857 ns in func at slow, u_core.u_mbist.expect_value to mbist_fail[5];
                      4 of 14,349 endpoints miss, 1.394 ns in all; hold met
electrical   open     17 slew pins at slow (worst 3.438 ns at lane_samples[3] against 2.507 ns), SRAM DOUT
                      pins near 80 fF against 64 fF, the tri-state pads' 10.25 pF
routing      open     the bond pads' port shapes (tool row)
lock         n/a      the copy had no lock folder beside it
others       pass     design, size, structure, bench, crossings, coverage, equiv, placement, antenna,
                      grid, parasitics, corners, lvs, clocks, sdc, constrained, exceptions
===========  =======  ==================================================================================

We read the paths and the extracted nets and found three causes:

- The first ECO repaired before it routed, and the resizer had no wire estimate for what it changed
  (EST-0027). A fanout buffer on the MBIST compare value was left at sg13g2_buf_1 with 0.24 pF and 1.38 ns
  of delay.
- Nets that cross a macro row detour round its end. One o21ai_1 drove 1,030 um of wire across a 450 um
  span, mostly on Metal5. A least-squares fit of the extracted capacitance over 21,629 routed nets gave
  0.176 fF/um on Metal5 against the platform's 0.086, and Metal2 to Metal4 within 15% of the platform.
- signoff extracts its slow corner at 1.12 times the nominal capacitance, so its setup figure was 0.44 ns
  below the flow's on the same database.

Second ECO (R13)
----------------

The second round starts from the first ECO's database, removes every signal wire, routes globally, and
repairs on those routes with the fitted Metal5 capacitance (``flow/rc.tcl``): repair_design with margins
of 25% on slew and 35% on capacitance, setup with a margin of 0.1 ns, and hold by mode. It then places,
routes globally and in detail again, and repairs antennas.

=================================  ==================  ==================
step                               setup at slow (ns)  hold (ns)
=================================  ==================  ==================
start, first ECO's extraction      -0.417              +0.033
global route, fitted Metal5        -0.676 (274 ends)   +0.143
after repair, global route         -0.150              +0.144 (fast +0.041)
after routing, own extraction      0.000               +0.041 (fast +0.028)
=================================  ==================  ==================

repair_design added 149 buffers in 154 nets (19 slew, 130 capacitance, 5 fanout), repair_timing added 481
buffers and upsized 599 cells, and hold took 4 buffers. Detailed routing ended with no violation after two
antenna rounds. The stage ran in a scratch folder (``BACKEND_DIR``) with the committed script, its inputs
and eight threads, and its database was copied into the build with the stamp that make computes. A trial
with the capacitance also scaled by 1.12 and 0.88 at the slow and fast corners was stopped during its
repair, once the round above had passed signoff's slack check.

The GDS stage now draws Metal1 to Metal5 fill with ``flow/fill_metal.py`` in place of the kit's squares,
which left the 800 um windows over the logic at 16 to 25% on Metal2 to Metal5. On a copy of R10E the
kit's density deck then found no window under its limits (35 to 60% per layer) in 73 s of fill.

Sign-off of R13
---------------

The whole run (``signoff run signoff/dfe_chip.toml --record -j 8``, 06:33 to 07:54, in the build of
commit 4586372 and its pending list) ended SIGNOFF OPEN: 26 checks passed, and all
that failed stands in signoff/pending. Its figures are in runs/signoff.csv.

===========  =======  ==================================================================================
check        verdict  figure or cause
===========  =======  ==================================================================================
slack        pass     57 of 57 items; setup met in every mode and corner (the 0 ns figure is a lockup
                      latch's path, which borrows), hold +0.018 ns at fast in shift
electrical   open     the tri-state pads of tdo and spi_miso at 10.25 pF against their tables' 10 pF;
                      three slew pins at slow, 2.523 ns against 2.507 ns on lane sample nets
routing      open     the bond pads' port shapes on TopMetal2 (tool row); no other item fails
goals        open     bench_symbol_cycles 32 against the locked 16 (four-lane limit)
drc          pass     863 rules and density, no marker counted; the Pad.fR markers where a bond pad
                      meets its pad cell lie inside the kit's cells and are not counted
ir           pass     0.905% on VDD and 0.446% on VSS at full load (1.6% limit)
rtl          pass     with the scan enables of flops and clock gates and the scan muxes held
mutants      pass     five survivors noted, discussed below
others       pass     lock, design, size, structure, bench, crossings, coverage, equiv, placement,
                      antenna, grid, parasitics, corners, clocks, sdc, constrained, exceptions, macros,
                      power, lvs, gatesim
===========  =======  ==================================================================================

signoff's clock_skew_ns figure reads 0.661 ns, which no check judges. scripts/clock_check, which takes
the spread of the latest arrivals over every sink of a clock, reads 0.396 ns in func. signoff's help does
not define its figure; the 5% early and late derates on about 3 ns of insertion would add about 0.3 ns.
Which reading the specification's 0.6 ns means is open.

Surviving mutants. The five survivors were read against the RTL and the interface specification with
monitor copies of the RTL in the bench (all nine runs, Verilator). Four change nothing at the chip's
ports: u_mbist.pass unreset (it clears while no March runs, which holds through reset), the constant of
``element == 3'd5`` (both branches load address 0 for elements 4 and 5), the lane 0 MAC clock gate's
enable stuck at 1 (no load of a gated flop falls outside the gate window, count 0 in every run), and the
inverted ``frame_done`` for hdr_loss (it changes the loss bit of a FIFO word that the sequencer never
reads). The fifth, rst_sync's first stage unreset, releases the core one cycle earlier, which shows at
the SPI port only in a window where the RTL itself breaks the plan's reset rule (next paragraph). No test
was added for any of them.

RTL faults found by that reading, not yet fixed:

- An SPI frame that is in progress when rst_n rises is accepted if spi_sclk is still high about three core
  cycles after the release, because the edge detector's last sample resets to 0. The plan says such a
  frame is ignored.
- The MBIST start toggle (pulse_sync source) is reset by trst_n alone, and its destination by the core
  reset, so after an odd number of MBIST starts from the TAP every rst_n starts a new MBIST run.

Project checks on R13 (final netlist, DEF, GDS and SPEF of the build):

==================  =======  =========================================================================
check               verdict  figure
==================  =======  =========================================================================
clock_check         pass     core_clk insertion 3.255 ns at slow, skew 0.396 ns in func and 0.461 ns in
                             shift and capture (SRAM pins included), clock slew within limits
scan_shift          pass     4 chains, longest 1,598 flops
scan_enable         pass     6,777 scan enable pins at 0 in func, 4 chain heads excepted
mbist_netlist       pass     every memory done, none failed; the stuck-bit model flags u_dly_lo alone
gating              pass     93.4% of 6,512 flops behind 387 clock gates, root gates as planned
xcheck (netlist)    pass     no control output unknown after reset
lanes2              pass     latency 14 cycles, 32 cycles per symbol
signal_layers       pass     49,328 routed nets, none above Metal5
tm2_spacing         pass     225 TopMetal2 polygons, no TM2.bR violation
ir_check            pass     at 1.25 times full load 1.132% on VDD and 0.557% on VSS (at most 2%)
power_ratio         fail     idle 16.6% of full load (at most 15%), one in four 38.2% (at most 40%)
==================  =======  =========================================================================

The idle miss is the clock network: 4.96 mW of the idle run's 7.29 mW of standard-cell power at typical.
By instance in the idle run's power report: clock tree and wire buffers 3.88 mW (2,120 cells, mostly
sg13g2_buf_16), flops 2.33 mW, the tree's balancing delay cells 0.73 mW, clock gates 0.32 mW, and logic
0.03 mW. Smaller tree buffers and fewer delay cells are the next step; the tree was not changed for it in
this run.
