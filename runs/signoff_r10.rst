Whole sign-off run on R10 before its ECO
========================================

The first whole ``signoff run`` was made on the routed R10 database (detailed routing with no router
violation) before the ECO stage existed, from a copy of the configuration that pointed at a copy of the
database, the GDS and the synthesis netlist. The configuration then held only sg13g2_sdfrbpq_1/SCE for
the scan insertion and listed no crossing but the reset. The verdicts, in the order the run printed them:

===========  =======  ==================================================================================
check        verdict  figure or cause
===========  =======  ==================================================================================
lock         pass
design       pass
size         pass
structure    pass     five lockup latches, listed
bench        pass     14 of 14 items
crossings    fail     3,007 unlisted crossings in func; all are listed since, and a rerun of the check
                      alone left only tdi into the TAP, listed since but not rerun
coverage     pass
grid         fail     224,866 supply pins on no net: the pad stage left the supply nets dont_touch, so
                      no later global_connect tied the cells added after the grid
placement    pass
parasitics   pass
antenna      fail     20 nets over the ratio of 200, worst 361.9 at a flop beside u_wff[3]
electrical   fail     103 slew misses at slow (4.15 ns at a lane sample register), 1,140 SRAM tie pins
                      shared eight to a tie cell (1.06 ns against 0.48 ns at typical), SRAM DOUT pins over
                      64 fF, and the tri-state pads of tdo and spi_miso at 10.25 pF, beyond their tables'
                      10 pF
slack        fail     setup -0.835 ns in func at slow (7 endpoints, memory test address logic); hold
                      -0.03 ns in func; -2.82 ns in shift and capture from two scan inputs to the first
                      flops of their chains
corners      pass
equiv        fail     51 registers and dec_data[3:0]: 47 flops upsized to sg13g2_sdfrbpq_2, whose scan
                      enable was not held, and the scan output muxes; passed on a rerun with both held
constrained  pass
clocks       pass
sdc          pass
exceptions   pass
routing      fail     36 port shapes above Metal5: the bond pads on TopMetal2, which signoff counts as
                      signal routing; no signal wire is above Metal5 (scripts/signal_layers)
power        pass
ir           error    stopped on the open supply pins of the grid item
lvs          pass     25 of 25 items; the kit's macros and pads as black boxes
macros       pass
rtl          fail     6,072 of 6,546 registers and dec_data[3:0] differ with only sg13g2_sdfrbpq_1/SCE held;
                      not rerun with the current holds (the check took 77 minutes)
gatesim      pass     18 of 18 items
mutants      pass     four survivors noted, as in earlier runs
drc          running  the kit's decks: Pad.fR only (bond pad against its pad cell, noted and not counted
                      by signoff), M2Fil.h to M5Fil.h in 26 windows of 800 um over the macros (coverage
                      under 25%), 324 NW.b1 markers along y 1,066 um in both delay-line macros; the extra
                      rules gave none
===========  =======  ==================================================================================

The ECO stage (``flow/eco.tcl``) was written from these results: it releases the supply nets and
connects every supply pin, gives each SRAM tie pin its own tie cell, repairs slew, setup and hold on
extracted parasitics, strings delay cells ahead of the two chain heads that miss shift hold, and repairs
antennas on the detailed wires. Two ECO attempts that kept the routing stopped in the router (DRT-1010 on
its own off-grid SRAM pin access, then DRT-1231 for cells moved beside kept wires), so the ECO now routes
every signal net again on the kept placement. Density over the macros, NW.b1, the pad load range and the
rtl check are not addressed by it.

After the ECO (R10E)
--------------------

The ECO stage ran on the R10 database: 1,140 SRAM tie pins got their own tie cells and 134 emptied tie
cells went, repair_design fixed 49 nets, setup repair met the 7 endpoints of the memory test address,
68 hold buffers went in, 12 delay cells ahead of two chain heads, and every signal net was routed again
on the kept placement (router violations 0 after two antenna rounds, antenna check clean, no supply pin
open). signoff was then run on the ECO database for the layout and timing checks alone
(``--only size,structure,crossings,equiv,grid,placement,macros,routing,antenna,electrical,slack,corners,parasitics,clocks``):

===========  =======  ==================================================================================
check        verdict  figure or cause
===========  =======  ==================================================================================
size         pass
structure    pass
crossings    pass     every crossing listed; its pending row is removed
equiv        pass     with the scan enables and the scan output muxes held
grid         pass     no supply pin open
antenna      pass
placement    pass
macros       pass
parasitics   pass
corners      pass
clocks       pass
routing      open     the bond pads' port shapes on TopMetal2 (tool row); no signal wire above Metal5
slack        open     setup -3.90 ns at slow in func on 9 paths from smp_data to the chain heads' scan data
                      pins through the ECO's delay cells; hold met in every mode (worst +0.017 ns)
electrical   open     75 slew misses at slow, SRAM pins, the tri-state pads' 10.25 pF
===========  =======  ==================================================================================

The setup miss is an own goal of the ECO: the delay cells that give shift hold sit on the scan data
path, which func mode also times, since the SDC does not yet exclude scan data pins when scan enable is
held low. The next step is that exclusion in func (scan enable is a constant 0 there by case analysis,
which is its proof), or the delay placed where only shift sees it. lock, design, bench, coverage, mutants,
gatesim, rtl, power, ir, drc, lvs, sdc, constrained and exceptions were not rerun on the ECO database.

Project checks on the ECO database: scripts/signal_layers passes (49,024 routed nets, none above Metal5),
scripts/tm2_spacing passes on the GDS, scripts/clock_check fails on insertion only (3.702 ns at slow
against 3.5 ns; skew and slew pass at every corner and mode).
scripts/scan_shift passes on the routed netlist (four chains of 1,597 to 1,598 flops, each pattern seen at
dec_data after its chain's length, 128 or 129 bits checked per chain); its lockup pattern had matched the
delay cells, which is fixed.
