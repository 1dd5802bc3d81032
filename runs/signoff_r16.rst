Run R16: the SRAM columns at 53%, from synthesis
================================================

R16 builds the frozen RTL of 83571b4 on the floorplan chosen in runs/floorplan_53.rst (F2: the feedback
and delay-line SRAMs in turned columns on the west and east core edges), from synthesis to the filled
GDS by ``make gds`` at eight threads. Its flow is that of commit 5ecc798. ``make signoff RUN=R16`` then
ran in a fresh clone of e6f6329 with the build folder linked, and rebuilt nothing but the hand-off views.

The first ``make gds`` was stopped after the second ECO stage (commit 2799f81), so that the hold stage
would run with its new slow-corner session. That session (``flow/eco_slow.tcl``) loads the slow corner
alone, extracts at signoff's 1.12 times capacitance, and lists every pin over a slew, capacitance or
fanout limit in each mode. The hold stage sizes or buffers those drivers, reroutes them in its own
session (a new session cannot read the router's wires back, DRT-1010), and fails if any miss is left.
On R16 it found none::

    HOLD ECO start, shift at fast: worst hold -0.119 ns
    HOLD ECO slow check 1 in func: setup WNS 0.000 ns, 0 pins over a limit
    HOLD ECO slow check 1 in shift: setup WNS 0.000 ns, 0 pins over a limit
    HOLD ECO slow check 1 in capture: setup WNS 0.000 ns, 0 pins over a limit
    HOLD ECO end, shift at fast: worst hold 0.040 ns

Build figures
-------------

==========================  =====================================================================
stage                       figure
==========================  =====================================================================
floorplan                   die 2,370 um square, core 1,629.60 x 1,629.18 um at (370.08, 370.44),
                            53.01% starting utilization
placement                   setup -0.00 ns with ideal clocks (193 + 63 s)
clock tree                  core_clk insertion 3.280 ns, skew 0.315 ns at slow; setup -0.062 ns,
                            hold +0.053 ns slow and +0.004 ns fast (324 s)
global route                no overflow; setup -0.875 ns before repair and -0.284 ns after; no
                            antenna net after 3 diodes (640 s)
detailed route              no violation (1,060 s); the turned SRAMs' pins were all reached
first ECO                   1,459 cells new or moved; setup 0.000 ns, hold +0.049 ns slow and
                            +0.027 ns fast (2,346 s)
second ECO                  175 of 229 always-on clock buffers resized; setup 0.000 ns, hold
                            -0.025 ns slow and -0.018 ns fast; insertion 3.109 ns (2,788 s)
hold ECO                    56 nets touched; shift hold at fast from -0.119 to +0.040 ns; no pin
                            over a slow-corner limit (2,043 s)
finish                      setup 0.000 ns, hold +0.073 ns at slow; insertion 3.092 ns, skew
                            0.336 ns at slow
==========================  =====================================================================

The flow took 9,741 s from synthesis to the GDS at eight threads, against 10,825 s for R15.

Sign-off
--------

The whole signoff run (signoff 1.6d) took 2,939 s and ended SIGNOFF FAIL with 25 checks passed. Two of
its three failures were pending rows under which nothing failed any more (the die goal and the slow
slew), which signoff asks to remove; they are gone from signoff/pending. The third is real:

====================  ============================  ============================
check                 R15 (2,430 um die)            R16 (2,370 um die)
====================  ============================  ============================
die area              5,904,900 um2                 5,616,900 um2 (goal met)
slack                 57 of 57, hold +0.031 ns      57 of 57, hold +0.042 ns
electrical            tri-state pads, one slew      tri-state pads only
                      miss at slow
ir                    pass                          VDD 3.718% (44.6 mV) against
                                                    1.6%, fail
drc, lvs, antenna     pass                          pass (drc 3,935 s)
clocks, crossings     pass                          pass
gatesim, mutants      pass                          pass (mutants 93.3%, control
                                                    90.0%)
cell area             858,362 um2                   871,836 um2
wire length           2,842,370 um                  2,934,668 um
power, full load      63.74 mW                      65.25 mW
====================  ============================  ============================

The IR miss sits on the first row above the south SRAMs (worst at ``wire22852``, 551.0, 518.4 um, on
Metal1), and the map shows the whole of that row hot along the south row's width. The row's VDD rail
(y 517.64 um) had no via stack to TopMetal1 in R16's grid, while the next VDD rail had one at every
TopMetal1 strap. pdngen clears the core grid's shapes of a macro grid's layers within the macro grid's
halo (10 um), and so it dropped those stacks. In R15 the same row reached the ring at both ends; in R16
the west column's halo cuts it at 499.2 um, so it was fed from the east ring alone over 1,500 um of
Metal1. The same clearing took the inner (VSS) ring's TopMetal1 side next to each column: the west side
was missing and the east side broken, although the VSS drop stayed at 0.663%.

The macro grids now have no halo (commit 7a73fe9). A power grid built that way on R16's macro
placement has every row's stacks (76 more Metal1 vias on VDD) and the whole ring, and every SRAM keeps
its 560 (2P) or 432 and 576 (1P) Metal4 vias. Its drop on a routed database is not measured: that needs
the rebuild from the power grid (run R17), which was started but had not finished when this record was
written.

A probe compares the two grids on their placed databases (``scripts/ir_probe.tcl``: OpenROAD's
analyze_power_grid on VDD, the VDD bond pads as sources, each cell drawing in proportion to its area, 65.6
mW in all, and each SRAM 1.5 mW). It is no sign-off figure, since the power has no activity behind it:

==========================  ==================================  ==================================
placed database             worst VDD drop                      where
==========================  ==================================  ==================================
R16 (halo 10 um)            307 mV (28.4%)                      (501.9, 518.0) um, first row above
                                                                the south SRAMs, west end
R17 (no halo)               8.2 mV (0.76%), average 6.0 mV      (769.1, 1175.9) um, core centre
==========================  ==================================  ==================================


Project checks
--------------

``make signoff`` passed 11 of 14 steps; the three failures are the signoff run, ``ir_check`` and the
report excerpts, all on the IR miss:

============================  ============================================================
check                         R16
============================  ============================================================
clock_check                   core_clk insertion 3.092 ns, skew 0.336 ns at slow (func);
                              scan_clk skew 0.356 ns (shift); typical and fast lower
power_ratio                   idle 14.4%, one in four 36.5% of full-load cell power
ir_check                      VDD 4.648%, VSS 0.829% at 1.25 times full load: fail
scan_shift                    4 chains of 1,598, 1,599, 1,598 and 1,599 flops, pass
mbist_netlist                 8 memories pass; the stuck bit in u_dly_lo gives fail 40 alone
xcheck, gating, lanes2        pass (latency 14 cycles, 32 cycles a pass)
scan_enable, signal_layers    pass (6,791 scan enables at 0 in func)
tm2_spacing, coverage         pass (lines 99.6%, branches 98.1%)
============================  ============================================================

signoff's unjudged clock_skew_ns figure reads 0.706 ns. Its timing table (the sink rows of the shift
session at slow) shows what it spans: every sink of scan_clk, from a sample-FIFO flop at 2.616 ns to the
scan lockup latch ``scan_lockup_1_1`` (GATE_N) at 3.322 ns. Without the five lockup latches, which are
clocked on the other phase and exist only in the scan modes, the spread is 0.345 ns, and in func mode
core_clk spreads 0.280 ns. scripts/clock_check counts flops and SRAM clock pins and no latch.

The hand-off views, timed by OpenSTA with the kit's Liberty, gave setup 0.000 ns (a lockup latch that
borrows) and hold +0.094 ns at slow and +0.028 ns at fast in every mode. On R15 the same check read
-0.150 ns at slow against signoff's +0.073 ns, from the Liberty revision (doc/integration.rst).

Worst paths
-----------

The worst core_clk setup path at slow in func mode is an SRAM read into the feedback filter's host
read-back register, +0.181 ns (signoff's setup report)::

    2.9041 ^ u_core.g_wfb[1].u_wfb.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    8.4949 ^ u_core.g_wfb[1].u_wfb.u_macro/B_DOUT[22]      5.5908 access
    9.3120 ^ u_core.u_fbf.host_rdata[54]$_DFFE_PP_/D        three buf_4 on the wire
    9.8518 ^ u_core.u_fbf.host_rdata[54]$_DFFE_PP_/CLK
             -0.2000 uncertainty, +0.2047 reconvergence pessimism, slack 0.1805

The worst hold path at fast is ``tms`` into the TAP state register, +0.042 ns in every mode. The two
paths at 0.000 ns end on scan lockup latches from the sample receiver's falling-edge flops, which borrow.
