Runs R14 and R15: the fixed RTL, rebuilt from synthesis
=======================================================

R14 is the first build of the RTL with the two reset faults fixed (the TAP's MBIST start on the TAP reset
at both ends, and the SPI slave armed by ``spi_cs_n``), taken from synthesis to the filled GDS by
``make gds views`` at eight threads. Its flow is that of commit ff120b0. Two stops on the way changed the
route stage, and the second ECO stage gained the always-on clock buffer sizing.

Stops and fixes
---------------

The first attempt stopped in the route stage's repair_design with RSZ-3006: no buffer can go ahead of the
fixed delay cells on ``dec_valid_tx``, which are dont_touch. The second ECO stage already held such nets
during repair; the route stage now does the same (15 nets).

The second attempt stopped in antenna repair with GRT-0232. The first global route had kept 7 overflowing
gcells (Metal2 1, Metal4 6), the repaired route 12, all in the gcell row at y 1137.6 to 1144.8 um, where
the centre gap between the feedback macros meets the logic below it. Every north-south net between the
die's halves passes that gap. Probes of the first global route on the same database:

====================================================  ========
setting                                               overflow
====================================================  ========
committed (Metal2 relief over the gap, Metal4 0.15)   7
Metal2 relief one gcell row beyond the gap's ends     2
the same with Metal4 at 0.10                          0
====================================================  ========

The route stage and both ECO stages now take Metal4 at 0.10. A first try that gave Metal4 a region
adjustment over the gap instead was stopped after its first global route: the region raised Metal4's
resource count from 748,302 to 1,992,013 and the route ended with 7,204 overflowing gcells, so region
adjustments are kept to Metal2.

Build figures
-------------

==========================  =====================================================================
stage                       figure
==========================  =====================================================================
synthesis                   45,565 cells, 693,471 um2 (Yosys count, with the pads and macros)
clock tree                  core_clk insertion 3.174 ns and skew 0.307 ns at slow; setup -0.052 ns,
                            hold +0.031 ns slow and +0.005 ns fast
global route                no overflow; setup -1.347 ns (TNS -119.4) before repair and -0.263 ns
                            (TNS -11.2) after; 142 antenna nets, none after 241 diodes
detailed route              no violation (1,356 s); 22 antenna nets, left to the ECO stages
first ECO                   1,464 cells new or moved; own extraction setup -0.056 ns, hold +0.089 ns
                            slow and +0.017 ns fast (2,606 s)
second ECO                  183 of 222 always-on clock buffers resized; setup -0.194 ns on the global
                            routes after repair, 0.000 ns after routing; hold +0.058 ns slow and
                            +0.010 ns fast; core_clk insertion 3.250 ns, skew 0.424 ns (3,253 s)
==========================  =====================================================================

The repaired global route kept 19 gcells with one track over, all in the gcell column at x 1353.6 to
1360.8 um that the west edge of ``g_wfb[1]`` (1355.0 um) cuts; antenna repair passed and detailed routing
ended with no violation, so the stage was not stopped for them.

Always-on clock buffers
-----------------------

The second ECO stage now sizes down every clock buffer that no clock gate stops (``flow/clock_sizing.tcl``),
before it routes and repairs. R13's idle run spent 3.88 mW of its 7.29 mW of standard-cell power in clock
buffers, mostly buf_16 driving 3 to 60 fF, and a buffer's internal energy follows its size (0.077 pJ a
transition for buf_16, 0.010 pJ for buf_2 at typical). A study on R13's final database, with signoff's
activity and extraction and a similar set of 169 swaps, gave idle 5.90 mW against full load 42.61 mW
(13.9%) with timing met in every mode; it was not rerouted. In R14 the stage resized:

=========================  =====
change                     count
=========================  =====
buf_8 to buf_2             136
buf_16 to buf_8            20
buf_16 to buf_2            12
buf_16 to buf_4            10
buf_8 to buf_4             5
=========================  =====

Sign-off of R14
---------------

The release run (``make signoff`` in a fresh clone of commit dc1e60c, with build/ linked to the R14 build,
13:09 to 14:25) rebuilt nothing, ran the whole ``signoff run --record -j 8`` and the project's checks beside
it. signoff ended SIGNOFF FAIL with 25 checks passed; runs/signoff.csv holds its figures.

===========  =======  ==================================================================================
check        verdict  figure or cause
===========  =======  ==================================================================================
slack        fail     setup met everywhere; hold misses in shift and capture at typical (1 endpoint,
                      -0.044 ns) and fast (4 endpoints, -0.085 ns), all on synchronisers that the sample
                      domain feeds, first u_ovf_sync.src_toggle to u_ovf_sync.u_sync.meta
electrical   open     the tri-state pads' 10.25 pF (pending row); one slew pin at slow,
                      g_wff[1] B_ADDR[5] at 0.605 ns against 0.595 ns
routing      open     the bond pads' port shapes on TopMetal2 (tool row, retried: still fails)
goals        open     bench_symbol_cycles 32 against the locked 16 (four-lane limit)
drc          pass     3 of 3 items (4,499 s)
mutants      pass     four survivors noted (the rst_sync survivor of R13 is now killed)
others       pass     lock, design, size, structure, bench, crossings, coverage, placement, equiv,
                      antenna, grid, parasitics, corners, constrained, clocks, sdc, exceptions, power,
                      macros, gatesim, ir, rtl, lvs
===========  =======  ==================================================================================

The hold misses come from the clock sizing. The capture clock of those synchronisers now passes a
buf_4 and a buf_2 at fanout 8, and the second ECO stage's hold repair, which loads the slow and fast
corners together, read +0.010 ns where signoff read -0.085 ns. signoff's unjudged clock_skew_ns figure
rose from 0.661 to 0.841 ns; scripts/clock_check, which takes the spread of the latest arrivals at every
sink, reads 0.424 ns.

Project checks in the same run, on the final netlist, DEF, GDS and SPEF:

==================  =======  =========================================================================
check               verdict  figure
==================  =======  =========================================================================
xcheck              pass     RTL and final netlist, no control output unknown after reset
lanes2              pass     latency 14 cycles, 32 cycles per symbol
gating              pass     root gates as planned
scan_shift          pass     4 chains of 1,598 to 1,599 flops
scan_enable         pass     6,770 scan enable pins at 0 in func, 4 chain heads excepted
mbist_netlist       pass     every memory done, none failed; the stuck-bit model flags u_dly_lo
clock_check         pass     core_clk insertion 3.250 ns and skew 0.424 ns at slow, clock slew within
                             limits at every corner and mode
tm2_spacing         pass
signal_layers       pass     48,944 routed nets, none above Metal5
power_ratio         pass     idle 14.4% of full load (6.12 of 42.47 mW cells), one in four 36.6%
coverage            pass
ir_check            pass     at 1.25 times full load 1.187% on VDD and 0.547% on VSS; it failed in the
                             run itself because it ran before the report it reads existed, and passed
                             when run after it
==================  =======  =========================================================================

Hold ECO stage
--------------

``flow/eco_hold.tcl`` is a last stage after the second ECO. It loads the fast corner alone, reads the SDC
in shift mode, extracts with the capacitance at 0.88 times nominal as signoff does, and repairs hold with
a margin of 0.05 ns. Two tries to route only the touched nets failed: the detailed router read the wires
at SRAM and pad pins back as non-orthogonal (DRT-1010), and with those nets' wires destroyed as well its
first pass left 385,167 violations. The stage therefore routes the chip again, as the second ECO does.
On R14 it read -0.114 ns at the start, added 35 buffers, ended with no routing violation after two antenna
rounds, and read +0.032 ns at the end (1,798 s). Its setup at slow is left to signoff.

Run R15: R14 with the hold ECO stage
------------------------------------

R15 is R14's database taken through ``flow/eco_hold.tcl`` (commit 616a1d1), then finish, GDS and views.
Its release run (``make signoff`` in a fresh clone of commit 163f7f9, build/ linked, 14:33 to 15:55)
rebuilt nothing and ended SIGNOFF OPEN with 26 checks passed: all that fails stands in signoff/pending. make signoff
counts that as its one failed step of 13. The own checks ran beside it, and ir_check after it.

===========  =======  ==================================================================================
check        verdict  figure or cause
===========  =======  ==================================================================================
slack        pass     57 of 57 items: setup and hold met in func, shift and capture at slow, typical
                      and fast
electrical   open     the tri-state pads' 10.25 pF (pending row); four slew pins at slow on one net,
                      u_fbf.dd_u[4] D and the antenna diode ANTENNA_242 at 2.658 ns against 2.507 ns,
                      which the hold stage's rerouting left, since that stage sees the fast corner alone
routing      open     the bond pads' port shapes on TopMetal2 (tool row, retried: still fails)
goals        open     bench_symbol_cycles 32 against the locked 16 (four-lane limit)
drc          pass     3 of 3 items (4,784 s)
others       pass     lock, design, size, structure, bench, placement, crossings, antenna, coverage,
                      grid, equiv, parasitics, corners, constrained, clocks, exceptions, sdc, power,
                      gatesim, macros, ir, rtl, lvs, mutants (four survivors noted)
===========  =======  ==================================================================================

Project checks of the release run: xcheck, lanes2, gating, scan_shift, scan_enable (6,770 pins at 0),
mbist_netlist, clock_check (core_clk insertion 3.258 ns and skew 0.422 ns at slow in every mode),
tm2_spacing, signal_layers (48,979 nets, none above Metal5), power_ratio (idle 14.4% of full load, 6.13
of 42.47 mW of cells; one in four 36.6%), coverage and ir_check (1.189% on VDD and 0.552% on VSS at 1.25 times full load). Hold is +0.031 ns at
its worst, and signoff's unjudged clock_skew_ns figure reads 0.813 ns.
