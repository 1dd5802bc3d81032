Release 1.2 runs from the clock tree to the GDS
===============================================

R24 took commit cd21a19 (trial P5 of runs/release12_cts.rst) from its clock tree database on through
routing and the ECO stages, with ``make signoff RUN=R24 THREADS=10`` in a clone of the commit whose
build folder was a copy of P5's. It was stopped in the hold ECO stage, once its routed database had
shown the full-load miss, to start R25 with the fix.

R24
---

Global route took 470 s and detailed route 936 s, with no router violation. Timing at the slow corner:

========================================  ======  ======  ======
step                                      setup   TNS     hold
========================================  ======  ======  ======
global route, after repair                -0.511  -9.93   -0.036
detailed route, global route parasitics   -0.509  -10.09  0.075
first ECO, extracted                      -0.113  -0.34   0.043
second ECO, extracted                     -0.360  -0.36   -0.027
========================================  ======  ======  ======

Release 1.1's R23 read -0.326 ns after global route repair and 0.000 ns after the second ECO. R24's one
miss after the second ECO is ``u_core.u_fbf.prod_qi[22]``, at -0.36 ns. The hold ECO stage, which also
repairs setup at sign-off's capacitance, did not run to its end.

signoff's power check on the routed database, before the ECO stages (``scripts/power_ratio --odb
6_route.odb``):

.. code-block:: text

   workload       total mW   macro mW     pad mW   cells mW    share   limit
   full load         66.74      12.32      8.988      45.43   100.0%
   one in four       21.59     0.5003      6.931      14.16    31.2%     40% ok
   idle              9.348   0.001204      6.214      3.133     6.9%     15% ok

The idle and one-in-four goals of release 1.2 hold, and full load misses 44.81 mW by 0.62 mW. The
breakdown of the same checks (``scripts/power_breakdown``) puts the difference in the ``core_clk`` tree
buffers, 14.42 mW against release 1.1's 13.01 mW, because the second ECO stage sized only the buffers
that no gate stops (136 in R24, 229 in R23). Trial P9 (runs/release12_cts.rst) sized every buffer on
R24's first ECO database, and R25 takes that change on.

R25
---

R25 is commit 66569e0, ``make signoff RUN=R25 THREADS=14`` in a clone of the commit whose build folder
is a copy of R24's. Every stage up to the first ECO has the same inputs as R24's, so make starts R25 at
the second ECO stage.

The second ECO stage sized 1,403 of the tree's 1,688 buffers, as in trial P9, then routed and repaired:

========================================  ======  ======  ======
step                                      setup   TNS     hold
========================================  ======  ======  ======
second ECO start, extracted               -0.113  -0.34   0.043
after clock sizing                        -0.199  -1.12   -0.274
second ECO, global route after repair     -1.074  -10.12  0.094
second ECO, extracted                     -0.522  -0.61   -0.101
========================================  ======  ======  ======

signoff's power check on its database (``scripts/power_ratio --odb 6_eco_timing.odb``), before the hold
ECO stage:

.. code-block:: text

   workload       total mW   macro mW     pad mW   cells mW    share   limit
   full load         61.54      12.28      8.984      40.27   100.0%
   one in four       19.87     0.4906       6.93      12.45    30.9%     40% ok
   idle              8.828   0.001204      6.214      2.612     6.5%     15% ok

Every power goal of release 1.2 holds on this database: idle 2.612 mW (at most 4.80 mW and 12%), one in
four 30.9% (at most 36.5%) and full load 40.27 mW (at most 44.81 mW). The hold ECO stage, which repairs
the remaining setup and hold misses, adds cells and will move these figures a little.

R25 then stopped in the hold ECO stage (4,128 s). Its hold repair passed, and its repair of the slow
corner closed shift and capture but not func, where it stops after its fourth check:

.. code-block:: text

   HOLD ECO slow check 1 in func: setup WNS -0.760 ns, 0 pins over a limit
   HOLD ECO slow check 2 in func: setup WNS -0.479 ns, 0 pins over a limit
   HOLD ECO slow check 3 in func: setup WNS -0.430 ns, 0 pins over a limit
   HOLD ECO slow check 4 in func: setup WNS -0.400 ns, 0 pins over a limit
   Error: eco_hold.tcl, 248 1 misses at the slow corner, the first setup func 0 -0.40046899130175007

In R23 the same repair met setup in func at its second check. The sizing of every clock buffer moved
clock arrivals by up to the latest sink of each clock, and the second ECO stage read -1.074 ns after its
repair on global routes against R23's -0.054 ns. The sizing bounds a sink's lateness but not the setup
slack of the paths that it launches or captures, and a smaller buffer also brings its siblings' sinks
earlier. The worst endpoint after the second ECO stage was ``u_core.u_fbf.prod_qi[22]`` in R24 and R25
alike; the endpoint of R25's last miss was not read out. No GDS, hand-off view or signoff run of release
1.2 exists yet.

The next attempt keeps the sizing and holds timing: a buffer keeps its size where a sink below it, or
below its driver, ends or starts a path with less slack than the change would cost, and the remaining
misses get a scripted ECO on the routed database.


Trial P10: the second ECO stage with sizing windows and without buffer chains
------------------------------------------------------------------------------

R25's worst path after its second ECO stage, read on its database with signoff's slow Liberty and the
stage's own extraction, ran from ``u_core.u_fbf.dd_u[6]`` to ``u_core.u_fbf.prod_qi[22]``: 28
``sg13g2_buf_1`` cells that the stage's setup repair had strung in series (each named ``rebuffer*`` and
driving only the next) took 3.4 ns of its 10.16 ns arrival, and the clock sizing had made its launching
register 0.39 ns later than its capturing one. Taking the chains out (103 buffers) on the same database
moved the placement estimate from -0.436 ns to -0.227 ns. The next paths were an SRAM's read data into
``u_core.u_mbist.dp_q[156]``, whose SRAM clock the sizing had made 0.5 ns later, and MBIST's write data
into every SRAM, a chain of 31 buffers that placement had built (next section).

Three changes followed (commits 3443ca1 and 8be9b62):

* the clock sizing keeps each sink within a window from its setup slack before sizing: later by half
  the slack of the paths it launches, earlier by half that of the paths it captures, less 0.10 ns each,
  and never later than its clocks' latest sink; every sink below the buffer's driver is checked;
* the second ECO stage takes out the rebuffer chains of earlier stages before its global route, and its
  own repair's chains after its setup repair, then repairs again by sizing and swapping alone
  (flow/rebuffer_chains.tcl);
* global placement holds the wide nets' tree (next section).

P10 ran the second ECO stage of commit 8be9b62 (``openroad flow/eco_timing.tcl`` at six threads, with
``BACKEND_DIR`` at a copy of R25's first ECO database and its extraction). Two earlier attempts did not
finish: the first read its script while it was being edited and stopped on STA-0341, and the second
removed all 90 chain buffers after global routing and crashed (signal 11 in
``grt::GlobalRouter::removeNet``), which is why the earlier stages' chains now come out before it.

========================================  ==========  ========  ==========  ========
step, slow corner                         R25 setup   R25 hold  P10 setup   P10 hold
========================================  ==========  ========  ==========  ========
second ECO start, extracted               -0.113      0.043     -0.113      0.043
after clock sizing                        -0.199      -0.274    -0.095      -0.080
global route, before repair               -0.889      -0.285    -0.718      -0.030
global route after repair                 -1.074      0.094     -0.029      0.069
after the second ECO, extracted           -0.522      -0.101    0.000       -0.100
========================================  ==========  ========  ==========  ========

The sizing window closed one side for 17 of 6,546 sinks and resized 1,382 of 1,688 buffers (R25:
1,403). 67 earlier chain buffers and 12 of the repair's own came out. After the stage, ``core_clk``
reached its registers at 2.928 to 3.307 ns at slow (insertion 3.307 ns, skew 0.380 ns, by the stage's
clock report). signoff's power check on P10's database (``scripts/power_ratio --odb
6_eco_timing.odb``), before the hold ECO stage:

.. code-block:: text

   workload       total mW   macro mW     pad mW   cells mW    share   limit
   full load         61.63      12.28      8.987      40.36   100.0%
   one in four       19.91     0.4898      6.933      12.49    31.0%     40% ok
   idle              8.861   0.001204      6.217      2.643     6.5%     15% ok

The windows cost 0.09 mW at full load and 0.03 mW idle against R25's database, and every power goal of
release 1.2 holds.

R26
---

R26 is ``make signoff RUN=R26`` in a fresh clone with an empty build folder, started at commit 3443ca1 at
eight threads. Its placement stopped twice on the new hold of the wide nets' tree, first on RSZ-3006
(the placer's repair cannot buffer ahead of a held buffer) and then on a wrong odb method; the fixes,
commits 48da547 and 41d4fce, changed only flow/place.tcl, and make resumed from the placement stage.
Commit 8be9b62, which changed only flow/eco_timing.tcl, was pulled into the clone before that stage
began, so every stage ran the files of commit 8be9b62. The hold ECO stage was stopped once by mistake
53 minutes in, while its first slow-corner round was routing, and make ran it again at 14 threads;
later stages ran at 14 threads too.

Global placement kept all 76 buffers of the MBIST write data tree, and read -0.42 ns at slow against
R25's -2.29 ns.

========================================  ======  ======  ======
step, slow corner                         setup   TNS     hold
========================================  ======  ======  ======
global placement                          -0.42   \-      \-
detailed placement                        -0.04   -0.04   \-
clock tree, after repair                  -0.007  -0.01   0.029
global route, after repair                -0.385  -8.21   0.020
routed, extracted                         0.000   0.00    -0.048
first ECO, extracted                      0.000   0.00    0.035
after clock sizing                        0.000   0.00    -0.027
second ECO, global route after repair     -0.176  -1.18   0.044
second ECO, extracted                     0.000   0.00    -0.069
========================================  ======  ======  ======

The clock sizing resized 1,352 of 1,660 buffers, with 12 of 6,546 sinks' windows closed on one side;
5 earlier chain buffers and 8 of the repair's came out. After the second ECO stage ``core_clk`` reached
its registers at 3.024 to 3.425 ns at slow by the stage's report (skew 0.400 ns).

The hold ECO stage started at -0.209 ns of hold in shift at fast, touched 128 nets, routed the chip again,
and its first slow-corner check found setup met in all three modes and one slew miss (an SRAM data input
of ``u_core.g_wff[2]`` at 0.5968 ns against 0.5952 ns), which one resize mended; the second check passed
in all three modes, and the stage ended at +0.021 ns of hold in shift at fast. The stage times, from the
build folder's ``stage_times.txt``, in seconds:

.. code-block:: text

   1_synth 59  2_1_scan 12  2_2_floorplan 2  2_3_pads 3  2_4_macros 2  3_pdn 10
   4_1_global 263  4_2_detail 67  5_cts 323  6_1_global_route 622  6_2_detail_route 1272
   6_eco 2540  6_eco_timing 3290  6_eco_hold 3241  6_3_final 83  6_5_merge 19  6_6_sealring 11
   6_7_fill 11  6_7_fill_metal 80  6_8_fill_front 52  hand-off views (the 18 7_* stages) 396

12,358 s (3 h 26 min) from synthesis to the hand-off views, the two placement attempts that stopped and
the stopped hold ECO stage aside. The routing stages and the three ECO stages take 89% of it.

make signoff's steps on R26's database: xcheck, lanes2, gating, scan, scan exit, scan enable, MBIST,
reset crossing, clock, tm2, signal layers and power pass. The project's clock check reads ``core_clk``
at 3.426 ns of insertion and 0.406 ns of skew at slow (at most 3.5 and 0.6 ns). signoff's power check
(the power step, ``scripts/power_ratio``):

.. code-block:: text

   workload       total mW   macro mW     pad mW   cells mW    share   limit
   full load         61.09      12.28      8.988      39.82   100.0%
   one in four       19.69     0.4907       6.93      12.27    30.8%     40% ok
   idle              8.747   0.001204      6.213      2.532     6.4%     15% ok

Every power target of release 1.2 is met on R26's final database: idle 2.532 mW (60% below R23's
6.398 mW, and 6.4% of full load), one in four 30.8% and full load 39.82 mW. ``scripts/power_breakdown``
on the same checks (``scripts/power_breakdown --power build/checks/power --out`` a scratch folder in
R26's clone, 2 min 9 s) puts 1.97 mW of the idle figure in the clock network (1.20 mW in
``core_clk``'s buffers) and 0.55 mW in flop clock pins, of which the FIFO read sides take 0.165 mW and
the register file and SPI slave 0.114 mW. Its tables are in runs/r26/.

The signoff run's checks that had ended when this record was written: lock, design, size, structure,
equiv, crossings, bench (14 of 14), placement, parasitics, corners, coverage, antenna, constrained, sdc,
exceptions and lvs pass; electrical and routing are open on the two pending rows alone; two fail:

* slack, hold at fast: -0.021 ns in func from ``smp_frame`` to ``u_core.u_smp_rx.fall_frame`` (3
  endpoints), and -0.006 ns in shift and capture into ``u_core.g_wff[3]``'s ``A_BIST_ADDR[0]`` (2
  endpoints), where the hold ECO stage had read +0.021 ns in shift at fast after routing. Setup is
  0.000 ns on the scan lockup latches, as in R23, and the next reported path +0.133 ns. Hold at slow
  and typical is +0.038 ns.
* clocks, slew at typical: 80 register clock pins over 150 ps, at most 167 ps
  (``u_core.u_smp_fifo.mem[6][6]``), 64 of them on ``smp_clk`` and 16 on ``core_clk``. The clock
  sizing had kept the slow-corner slew at 0.25 ns, about 0.163 ns at typical.

The func miss is at the sample port, which the hold ECO stage does not repair in func (shift mode's case
analysis holds ``smp_frame``), and which the second ECO stage repairs with both corners loaded, where the
sample clock mux mixes them. Commit aeb1138 adds a session of the fast corner alone in func mode
(flow/eco_fast.tcl) to the hold ECO stage, which pads each sample clock endpoint under 0.05 ns with a
delay cell for each 0.1 ns short; on R26's second ECO database it lists ``fall_frame`` at -0.003 ns and
``rise_frame_n`` at +0.033 ns. The same commit raises the shift repair's margin to 0.10 ns and the clock
sizing's slew bound to 0.20 ns at slow. Trial P11 runs commit aeb1138 from R26's first ECO database in a
copy of its build folder (``make build/dfe_chip/6_final.gds THREADS=8``).

The strict copy of the kit's antenna deck (the one that does not count a driver that only a higher metal
joins, described under release 1.0's open items in the README) ran on R26's ``6_final.gds`` with topcell
``dfe_chip`` in 49 min: it flags 10 gates above a ratio of 200, two of them above 220, the largest 233.3
at (443.6, 832.5) um; on R18's and R19's GDS it had flagged 18, eight above 220, the largest 237.2.
signoff's antenna check and the kit's deck pass. No diode was added for them.

signoff's run ended SIGNOFF FAIL with 25 checks passed (drc in 6,290 s was the last), failing slack
and clocks as above and open on the two pending rows; its record check wrote 17 figures to
runs/signoff.csv (in place of release 1.0's R19 figures under the same design name) without comparing
them. make signoff ended with 14 of its 15 steps passed, the signoff step failing; the report
excerpts (power, IR, scan, MBIST, xcheck) are in runs/r26/. IR at 1.25 times full load: VDD 0.578%,
VSS 0.524%.

The record also shows R26's die at 2,372 um square (5,626,384 um2), against release 1.1's 2,370 um:
the floorplan sizes the core for 53% utilization from the synthesized cell area, which came out
711,952 um2 against R23's 709,396 um2, and the side grew by 1.44 um. Commit 5766d53 holds the die at
2,370 um; its floorplan stage on R26's synthesis gave release 1.1's core of 1,629.60 by 1,629.18 um.

Trial P12 ran ``make place`` and ``make check-floorplan`` of commit 5766d53 at four threads in a copy of
R26's build folder (synthesis and scan reused): the floorplan stage held the die at 2,370 um with the
core at 1,629.60 by 1,629.18 um, global placement kept the wide nets' 76 tree buffers and read -0.19 ns
at slow, detailed placement -0.04 ns, and the floorplan check passed, with starting utilization 53.10%
(at least 52.86%), 55.3% after placement and a die of 5,616,900 um2.

Trial P11 ran commit aeb1138 from R26's first ECO database in a copy of R26's build folder
(``make build/dfe_chip/6_final.gds THREADS=8``; its floorplan predates the held outline, so its die is
R26's). The second ECO stage with the 0.20 ns slew bound resized 1,359 of 1,660 clock buffers and ended
at setup 0.000 ns and hold -0.053 ns at slow, extracted. In the hold ECO stage the func session at fast
found ``u_core.u_smp_rx.fall_frame`` at +0.021 ns and the stage padded it with one delay cell; the shift
repair reached +0.100 ns before routing; the first slow-corner check passed in all three modes with no
pin over a limit; and the stage ended at +0.005 ns of hold in shift at fast, at the sample port's
``u_core.u_smp_rx.fall_data[2]`` (R26: +0.021 ns), while ``u_core.g_wff[3]``'s ``A_BIST_ADDR[0]``,
R26's shift miss, read +0.07 ns. Routing the chip again after the repair took the sample port's shift
path from at least +0.100 ns to +0.005 ns, so the larger margin alone does not hold the sample port's
inputs. P11 was not signed off: the session ended with it in its GDS stages.
