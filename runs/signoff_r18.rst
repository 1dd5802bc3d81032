Runs R17 and R18: the corrected power grid, and the first release attempt
=========================================================================

R17 and R18 carry the power-grid fix of commit 7a73fe9 (SRAM macro grids without halo) on the F2
floorplan and the frozen RTL of 83571b4. R17 was rebuilt from the power grid on a copy of R16's build
and stopped in its first ECO stage at the end of a session. R18 is ``make signoff RUN=R18 THREADS=8`` in
a fresh clone of commit c97daa7 with an empty build folder, started as the release run.

IR on R17's routed database
---------------------------

signoff's ir check was run alone (``--only ir``) on R17's detailed-route database, with its supply pins
connected by ``global_connect`` in a scratch session, since the route stage leaves the clock tree's
supply pins open until the first ECO stage does it:

====================  ================================  ================================
rail                  R16 (halo 10 um), full load       R17 (no halo), full load
====================  ================================  ================================
VDD                   3.718% (44.6 mV), fail            0.508% (6.1 mV), pass
VSS                   0.663% (7.95 mV)                  0.463% (5.55 mV), pass
====================  ================================  ================================

signoff then flagged the pending row ``dfe_chip:ir:drop/VDD`` as having nothing under it, and it was
removed (commit c97daa7).

R18 from an empty build
-----------------------

R18 reproduced R17 exactly up to detailed routing (setup -0.324 ns, TNS -8.55 ns, fast hold -3.794 ns on
global-route parasitics, no router violation), as expected at a fixed thread count. The flow took 2 h 9
min to the GDS and ``make signoff`` 3 h 12 min 50 s in all (wall clock, 8 threads, with a CI run, KLayout
probes and, in its last 50 minutes, run R19 beside it). Stage times in seconds:

==========================  ======  ==========================  ======
stage                       s       stage                       s
==========================  ======  ==========================  ======
synthesis and scan          61      global route                429
floorplan, pads, macros     5       detailed route              907
power grid                  8       first ECO                   1,682
placement                   203     second ECO                  2,216
clock tree                  223     hold ECO                    1,847
finish, fill and GDS        189     hand-off views              265
==========================  ======  ==========================  ======

Sign-off ended SIGNOFF FAIL with 26 checks passed, failed on slack alone and open on the two pending
rows (electrical, the tri-state pads at 10.25 pF; routing, the bond-pad tool row):

====================  ===================================================================
check                 R18
====================  ===================================================================
slack                 56 of 57: setup -0.0515 ns in func at slow, 7 of 14,373 endpoints,
                      -0.351 ns in all; hold +0.042 ns (shift and capture at fast)
ir                    VDD 0.491% (5.89 mV), VSS 0.456% at full load: pass
drc, lvs, antenna     pass (drc 3,350 s)
mutants               93.3% (all), 90.0% (control): pass, four survivors noted
electrical            open: tdo and spi_miso pad pins at 10,250 fF (10,000 fF tables)
routing               open: the 36 bond-pad ports on TopMetal2, retried with signoff
                      1.6d on R16's layout first (still counted)
die, cells            5,616,900 um2; 37,032 cells, cell area 870,986 um2
power                 65.25 mW full load (typical)
====================  ===================================================================

The project's steps passed 13 of 14 (all but the signoff run): clock insertion 3.096 ns and skew 0.367
ns at slow in func and shift, idle 14.4% and one in four 36.6% of full-load cell power, ir_check
VDD 0.614% and VSS 0.570% at 1.25 times full load, scan shift, MBIST with the stuck-bit memory, xcheck,
gating, lanes2, scan_enable, signal layers, TM2 and coverage.

The setup miss
--------------

Every missing endpoint is a BIST data input of ``u_core.g_wfb[1]``, the east feedback SRAM, fed from the
one register ``u_core.u_mbist.access_data``. Its net reaches all eight SRAMs around the core, and the
placer's repair buffered it as a chain of 35 buffers along the core edge. signoff's setup report::

    Startpoint: u_core.u_mbist.access_data$_DFFE_PN0P_
    Endpoint: u_core.g_wfb[1].u_wfb.u_macro
    10.3235 v u_core.g_wfb[1].u_wfb.u_macro/A_BIST_DIN[15]
                                       -0.0515   slack (VIOLATED)

The flow read 0.000 ns at the slow corner after every ECO stage, because its ECO sessions extract at
nominal capacitance and signoff's slow corner at 1.12 times. The hold stage's slow-corner session, which
extracts at 1.12 times, did see it (``HOLD ECO slow check 1 in func: setup WNS -0.148 ns``, with the
kit's Liberty), but it repaired only slew, capacitance and fanout. In R16 the same tree met by chance.

Fix (commit 7ffe1c5): that session now sizes up the drivers on every path that misses setup, keeping a
size only where the worst slack holds and the total negative slack improves, and the hold stage routes
the new sizes and repeats the check until no mode misses, failing after three rounds. On R18's hold-stage
database it sized six buffers of the chain (``hold21648``, ``place17852`` to ``place17854`` and two
more) and read 0.000 ns at 1.12 times, where the remaining 0.000 ns is a lockup latch that borrows. The
rebuild with the fix is run R19 (runs/signoff_r19.rst).

Strict antenna probe
--------------------

The kit's antenna deck counts a diffusion that only a higher metal joins as a diode. A copy of it that
does not (KLayout, 30 minutes a run) was run on the final GDS of R16 and R18. It flags gates inside the
west-column SRAMs (``u_core.u_dly_lo`` near y 832 um and ``u_core.g_wfb[0]`` near y 1,480 um), whose
input nets reach the macro's pins on Metal4 after long Metal3 runs:

====================  ==========  ===============  ================================
GDS                   gates       above ratio 220  largest cumulative ratio (200)
====================  ==========  ===============  ================================
R16                   20          12               262.8
R18                   18          8                237.2
====================  ==========  ===============  ================================

signoff's antenna check and the kit's deck pass both. The flow puts no diode beside the SRAM inputs;
doing so before global routing is the fix, not yet made.
