Run R23: release 1.1
====================

R23 is the release run of release 1.1: ``make signoff RUN=R23 THREADS=8`` in a fresh clone of commit
289a925 with an empty build folder. It rebuilt release 1.0 from synthesis to its filled and sealed GDS,
built the patched copy of release 1.1 and its synthesis, compared the registers, ran the ECO stage on
release 1.0's final database, built the GDS and hand-off views of both releases, ran the signoff command
on both configurations side by side, the project's checks on the ECO's database and the report
excerpts.

The run started at 14:55:21 and ended at 19:55:08 UTC, 4 h 59 min 47 s wall clock at eight threads.
``signoff run signoff/dfe_chip_eco1.toml --release -j 4``, with an output folder of its own, ran beside
the two sign-off runs from 18:23 to 19:17 on the same files. For its first four minutes a signoff
routing check of release 1.0 (``--only routing``, on a copy of R19's build) ran beside the build, and
otherwise the machine ran nothing else.

Build
-----

Release 1.0 rebuilt exactly: its final database and DEF are bit for bit R19's (6_final.odb sha256
ec82bc41..., 6_final.def 03afa27c...). The ECO's database and DEF are bit for bit R22's, which was built
on a copy of R19's build (6_final.odb sha256 c6935eb1..., 6_final.def d84eae41...). The register
comparison gave the same patch as in R22: 4 registers changed, 1 added, 4 cells removed, 3 gates in
their cones, 6 register pins connected.

Every stage took longer than in R19 at the same thread count, with the same results; release 1.0 took
3 h 02 min to its GDS against R19's 2 h 22 min. Where the time went:

=========================  ======  ======
stage                      R19 s   R23 s
=========================  ======  ======
synthesis to placement     357     376
clock tree                 231     334
global route               426     667
detailed route             873     1,270
first ECO                  1,625   2,098
second ECO                 2,063   2,568
hold ECO                   2,770   3,332
finish, fill, GDS          173     254
release 1.1: synthesis,    \-      about 1,500
register comparison, ECO
stage (548 s), GDS and
views of both releases
both sign-off runs and     \-      about 5,500
the checks beside them
=========================  ======  ======

The sign-off step is the two whole signoff runs at four threads each, from 18:23 to 19:51 (release 1.0)
and to 19:50 (release 1.1), beside the project's checks and the ``--release`` run. The
three drc runs took 2,440 to 5,310 s and the mutants 3,244 to 5,218 s each. The run fits the five hours
that ``make signoff`` is given only just; the stages of release 1.0 took 1.2 to 1.6 times R19's time on
this machine.

The ECO stage's own timing report of the touched pins, on its placement parasitics, gives at least
+0.221 ns of hold at fast and +4.379 ns of setup at slow on the rewired core-reset flops' timed pins
(the synchronizer's first stage is a crossing, untimed), and +48.8 ns of setup on the new tck flop's
data pin (build/eco1/build/dfe_chip/reports/6_eco1_timing.txt).

Sign-off
--------

======================  ==========================  ==========================  ==========================
check                   R19, release 1.0            R23, release 1.0            R23, release 1.1
======================  ==========================  ==========================  ==========================
verdict                 OPEN, 27 passed             OPEN, 28 passed             OPEN, 28 passed
open                    electrical, routing         electrical, routing         electrical, routing
                        (pending rows)              (pending rows)              (pending rows)
record                  written (--record)          pass, 19 of 19 against      written (--record), 17
                                                    R19's figures               figures
frozen, goals           \- , 3 of 3                 \- , 3 of 3                 6 of 6, 8 of 8
Liberty                 platform 0.1.3              platform 0.1.3              kit 0.1.4
setup slack             0.000 ns (lockup latches)   0.000 ns (lockup latches)   0.000 ns (lockup latches)
hold slack, fast        +0.042 ns                   +0.042 ns                   +0.024 ns (shift, capture),
                                                                                +0.029 ns (func)
hold slack, slow        +0.134 ns                   +0.134 ns                   +0.095 ns
ir at full load         VDD 0.491%, VSS 0.456%      VDD 0.491%, VSS 0.456%      VDD 0.498%, VSS 0.462%
power, full load        65.25 mW                    65.25 mW                    66.07 mW
cell area               871,090 um2                 871,090 um2                 870,829 um2
logic cells             37,032                      37,032                      37,238
placed cells            49,796                      49,796                      49,786
wire length             2,929,901 um                2,929,901 um                2,929,877 um
coverage                99.84%, 99.05%              99.84%, 99.05%              99.84%, 99.06%
mutants, control        93.3%, 90.0%                93.3%, 90.0%                96.7%, 95.0%
drc, lvs, antenna       pass                        pass                        pass
======================  ==========================  ==========================  ==========================

Release 1.1's sign-off reads the kit's Liberty, and release 1.0's the platform's copy, so their slack
columns differ by the Liberty as well as by the change; the ECO's own hand-off check on the kit's Liberty
reads hold +0.095 ns at slow and +0.024 ns at fast, as its sign-off does. Release 1.1's power is 0.82 mW
above release 1.0's: 66.07 against 65.25 mW, and R20, the first cut of the ECO read on the platform's
Liberty, gave 65.24 mW, so the difference comes with the Liberty revision rather than with the change. In an OpenSTA session on release 1.1's hand-off views
(netlist, slow SPEF, func SDC, kit Liberty; not a signoff figure) the worst setup path that does not
end on a lockup latch is the MBIST data tree into ``u_core.g_wfb[1].u_wfb.u_macro/A_BIST_DIN[19]``, at
+0.049 ns.

Release 1.1's mutants: 29 of 30 caught in the draw over all the RTL (one proved equivalent, one set
aside as never reset) and 19 of 20 in the control draw (three proved equivalent). The survivors are the
clock gate's enable stuck at 1 (``u_core.g_lane[0].u_cg_mac``, number 13) and ``frame_done`` inverted
in ``u_core.u_smp_rx.hdr_loss`` (number 107 here, 106 in release 1.0's draw). Both are mutations that
release 1.0's runs also left, in modules that the ECO does not change, and ``make check-survivors``
proves each harmless at its block's pins. The number set aside, ``u_core.u_mbist.pass`` never reset,
survived in release 1.0's run and is the third of those proofs.

``signoff run signoff/dfe_chip_eco1.toml --release`` on R23's files ended SIGNOFF FAIL with 28 checks
passed. Under the release bars routing and electrical fail on their pending rows, and record failed
with an error: ``runs/signoff.csv has no row for dfe_chip_eco1``, since the clone of 289a925 held none
before this run's ``--record`` wrote them. Its other figures equal those of the run in ``make
signoff``.

A second ``signoff run signoff/dfe_chip_eco1.toml --release -j 8`` on the same files, from a clone of
commit 908a70e (which commits R23's figures in runs/signoff.csv), ran from 20:05 to 20:33 UTC beside CI
and ended SIGNOFF FAIL with 29 checks passed: record passed (19 of 19), and routing and electrical
failed, each only on the item that its pending row names. Under the release bars nothing may be open, so
release 1.1 cannot pass them until those two items are closed.

Project checks
--------------

``make signoff`` passed 16 of its 17 steps. The one that fails is the step that asks release 1.1's
signoff run for SIGNOFF PASS; its verdict is OPEN. Release 1.0's run passes its step, which accepts OPEN.

============================  ============================================================
check, on release 1.1         R23
============================  ============================================================
xcheck                        no control output unknown after reset, RTL and ECO netlist
lanes2                        latency 14 cycles, 32 cycles a pass
gating, scan_enable           pass (6,788 scan enables at 0 in func)
scan_shift                    4 chains of 1,598 flops; the session exit with trst_n and
                              rst_n low starts no MBIST run
scan-exit-test                trst_n alone with rst_n high starts a run (fails, as it
                              must)
mbist_netlist                 8 memories pass; the stuck bit in u_dly_lo gives fail 40 alone
reset_crossing                7,654 crossings out of trst_n's domain, 1 synchronized and
                              7,653 held
reset-crossing-test           the bad input fails with 1 of 5, and release 1.0's netlist
                              (R23's rebuild) fails with 18 of 7,663 crossings
clock_check                   core_clk insertion 3.096 ns, skew 0.367 ns at slow (SRAM
                              clock pins included); tck 0.379 ns; scan_clk 0.367 ns
tm2_spacing, signal_layers    pass
power_ratio                   idle 14.3%, one in four 36.5% of full-load cell power
ir_check                      VDD 0.623% (7.47 mV), VSS 0.578% at 1.25 times full load
reports                       excerpts in runs/r23/
============================  ============================================================

The files in runs/r23/ are the excerpts that ``make reports RUN=R23`` wrote in the release run from
release 1.1's database, copied unchanged; each names the run and the database's checksum. The IR maps in
doc/images/ were written by scripts/ir_check in the same run, and the layout picture by ``make
readme-picture`` on the same build after the run ended.

Figures that were not compared: the GDS files of R19 and R23 were not compared shape by shape (a GDS
carries its write date); the databases and DEFs were compared byte for byte.
