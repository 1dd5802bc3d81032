Release 1.3 runs
================

Release 1.3 repairs the sample port's FIFOs (design review, RF-1 to RF-12 and RS-1 to RS-10) and adds
checks on the clock trees, the pending capacitance row and the rate contract. R29 measured release 1.2's
database with the new checks; R30 is the release run of the rebuilt chip.

R29, the routed database of release 1.2's netlist
-------------------------------------------------

R29 is ``make build/dfe_chip/6_final.gds views THREADS=8`` in a fresh clone of commit d5cc69a (release
1.2's design, constraint and flow files with later records) with an empty build folder, from 05:22 to
07:29 UTC. It measured the release 1.2 database afresh for the checks of this release, since R28's
build folder was no longer on the machine; its synthesis netlist is byte for byte that of e48a53a (the
32-word input FIFO at four lanes leaves two lanes untouched). Its stage logs repeat R28's figures where
both give them (24 hold buffers, -0.050 ns of extracted hold at slow after the second ECO stage), so it
is taken as a rebuild of R28's database, not compared file by file. Stage times, in seconds:

.. code-block:: text

   1_synth 41  2_1_scan 10  4_1_global 142  4_2_detail 37  5_cts 176  6_1_global_route 236
   6_2_detail_route 619  6_eco 1372  6_eco_timing 1764  6_eco_hold 2749  6_3_final 57  to GDS 134
   hand-off views 287

No signoff run was made on R29's final database. These probes ran on it, each with its own output folder:

- The clock check with the hand-off stage's corner extractions (slow at 1.12 times the nominal
  capacitance, fast at 0.88), all clocks held to 3.5 ns:

  .. code-block:: text

     clock      insertion at                skew at
     core_clk       3.285 slow func        0.373 slow func
     scan_clk       3.285 slow shift       0.485 slow shift
     smp_clk        2.623 slow func        0.282 slow func
     tck            1.949 slow func        0.234 slow func

  R28's figure of 3.200 ns for ``core_clk`` was the slow Liberty on the nominal extraction; the slow
  extraction adds 0.085 ns on the same tree. Every clock meets 3.5 ns and 0.6 ns at every corner.
- ``signoff run --only electrical`` on R29's routed database before the ECO stages (``6_route.odb`` as
  the final database, in a scratch clone): the capacitance items count 10, 7 and 3 pins over their limits
  at slow, typical and fast in each mode. Beside the two pad pins they are SRAM data outputs over their
  64 fF limit (at slow ``u_core.g_wff[1].u_wff.u_macro/A_DOUT[0]`` at 82.3 fF and seven more), which
  the ECO stages repair. The pending row covered them all with the verdict still OPEN;
  ``scripts/capacitance_row`` fails on this report (9 items, "10 pins over, more than the two pad
  pins").
- ``signoff run --only crossings`` on the same routed database with the new ``trst_n`` entry: the first
  ``to`` list (the TAP, the boundary register and ``u_core.tap_mbist_start_n``) failed, 5 crossings
  unlisted in func and in capture, to TAP registers that the netlist names by their output nets
  (``tdo_core``, ``tdo_oe_core``, ``u_core.bsr_extest``, ``test_mode`` at the scan muxes' select,
  ``u_core.tap_mbist_start``). With those listed it passed, 15 of 15 items: 244 crossings from
  ``trst_n``, all into the TAP, the boundary register and ``u_core.tap_mbist_start_n``.
- The clock check on the routed database with signoff's own extraction of it gave 3.213 ns for
  ``core_clk`` at slow before the ECO stages.

R30, the release run of release 1.3
-----------------------------------

R30 is ``make signoff RUN=R30 THREADS=8`` in a fresh clone of commit ea37a37 with an empty build
folder, started at 07:02:06 UTC. At 07:37, during the first ECO
stage, the clone was moved to commit 602b73a, which adds the stop case to ``scripts/rate_contract``
and changes documents, and no RTL, constraint or flow file; make signoff's checks therefore ran
602b73a's scripts. R29's layout stages ran beside R30 until 07:29, and CI and helper simulations
between 07:39 and 08:00. No stage was restarted.

Its synthesis netlist differs from R28's by the reserve of ``dec_fifo`` (RF-12), so every stage ran
afresh. The floorplan held the 2,370 um die. Global route ended with no overflow, detailed route with
no violation. Slow-corner figures from the stage logs:

========================================  ======  ======  ======
step, slow corner                         setup   TNS     hold
========================================  ======  ======  ======
global placement                          -0.13   -0.96   \-
clock tree, after repair                  -0.088  -0.24   0.045
global route, after repair                -0.331  -8.99   0.008
routed, extracted                         0.000   0.00    -0.060
first ECO, extracted                      0.000   0.00    0.063
after clock sizing                        0.000   0.00    -0.014
second ECO, extracted                     0.000   0.00    0.096
========================================  ======  ======  ======

The clock sizing resized 1,460 of 1,695 buffers, and the second ECO stage took 12 buffers of timing
repair's chains out. After the sizing ``core_clk`` reached its registers at 2.900 to 3.310 ns at slow
(skew 0.410 ns) on the stage's estimate. The hold ECO stage started at -0.115 ns in shift at fast; its
func session padded two sample-port flops (``u_core.u_smp_rx.rise_frame_n`` at +0.035 ns and
``u_core.u_smp_rx.fall_frame`` at +0.049 ns) and touched 863 nets. Its first check after routing found
two endpoints under the 0.05 ns margin at fast (worst +0.027 ns), which it padded with one delay cell
each, routing 4 nets again; its second check passed: setup 0.000 ns and no pin over a limit at slow,
hold at fast +0.053 ns in func, shift and capture. Stage times in seconds (``stage_times.txt``):

.. code-block:: text

   1_synth 40  2_1_scan 9  2_2_floorplan 1  2_3_pads 1  2_4_macros 2  3_pdn 8
   4_1_global 176  4_2_detail 38  5_cts 224  6_1_global_route 499  6_2_detail_route 901
   6_eco 1574  6_eco_timing 1851  6_eco_hold 2495  6_3_final 39  6_5_merge 8  6_6_sealring 7
   6_7_fill 9  6_7_fill_metal 49  6_8_fill_front 26  hand-off views (the 18 7_* stages) 225

8,182 s (2 h 16 min) from synthesis to the hand-off views; the three ECO stages take 72% of it.

make signoff's steps then took 1 h 7 min, ending at 10:26:36 UTC, so R30 took 3 h 24 min 30 s. The
signoff run's verdict is SIGNOFF FAIL with 26 checks passed: clocks fails, and routing and electrical
are open, each on its pending row alone (the 36 bond-pad ports counted above Metal5, retried with
signoff 1.6d and still counted, and the ``tdo`` and ``spi_miso`` pad pins at 10.25 pF). Of make
signoff's 17 steps 16 pass; the signoff step, which asks for SIGNOFF PASS, fails.

clocks fails on clock slew at typical in func, shift and capture:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 151.02 ps (at most 150), u_core.u_mbist.dp_q[114]$_DFFE_PP_/CLK; 8 of 6523 pins over

The eight pins are MBIST capture registers ``u_core.u_mbist.dp_q[107]`` to ``[114]``, all on one leaf
buffer, ``clock_tree_46819021``, which the second ECO stage's clock sizing left at
``sg13g2_buf_2``. The sizing holds each leaf's slew to 0.20 ns at the slow corner and takes the
typical slew as about 0.65 times the slow one; on this leaf the ratio is higher. R28's worst was
139.8 ps. A probe on R30's final database and typical extraction (``runs/r30/clock_slew_probe.tcl``,
OpenSTA, a what-if on the routed wires and not an ECO) reads 151.0 ps at ``dp_q[114]`` and 86.5 ps with
that buffer as ``sg13g2_buf_4``. The miss is open in release 1.3: no ECO ran on R30's database.

Every other check passes. slack passes in every mode and corner: hold at fast +0.053 ns in func, shift
and capture, at typical +0.133 ns, at slow +0.192 ns; setup 0.000 ns on the scan lockup latches, as in
every release. crossings passes (15 of 15, 3,703 crossings) with the new ``trst_n`` entry. lvs (26 of
26), drc (3,617 s), antenna, bench (14 of 14: 32 cycles a symbol, latency 14), coverage (lines
99.84%, branches 99.07%), mutants (93.3%, control 90.0%, the four survivors of R27 and R28), gatesim
(18 of 18), equiv, rtl, power and ir (VDD 0.435%, VSS 0.413% at full load) pass. size gives 37,117
logic cells (45,709 in synthesis), and the placed cell area is 847,833 um2.

Every project check passes on R30's database: xcheck, lanes2, rate contract, gating, scan, scan exit,
scan enable, MBIST, reset crossing, clock, tm2, signal layers, power, IR and the capacitance row. The
clock check, on the hand-off stage's corner extractions (``runs/r30/clock.txt``):

.. code-block:: text

   clock      insertion at                skew at
   core_clk       3.389 slow func        0.466 slow func
   scan_clk       3.389 slow shift       0.570 slow shift
   smp_clk        2.632 slow func        0.318 slow func
   tck            2.078 slow func        0.220 slow func

Every clock meets 3.5 ns and 0.6 ns, with 0.111 ns of insertion margin on ``core_clk`` and 0.030 ns of
skew margin on ``scan_clk`` (R29 on release 1.2's database: 3.285 ns and 0.485 ns). The capacitance row
check reads 2 pins over in each of the 9 items, the two pad pins (``runs/r30/capacitance_row.txt``).
IR at 1.25 times full load: VDD 0.544%, VSS 0.516% (``runs/r30/ir.txt``). The power step:

.. code-block:: text

   workload       total mW   macro mW     pad mW   cells mW    share   limit
   full load         61.03      12.28       8.99      39.76   100.0%
   one in four       19.69     0.4904      6.933      12.27    30.9%     40% ok
   idle               8.77   0.001204      6.216      2.553     6.4%     15% ok

Release 1.2's power targets still hold (idle at most 4.80 mW and 12%, one in four 36.5%, full load
44.81 mW). ``scripts/power_breakdown`` was not run on R30.

The strict copy of the kit's antenna deck ran on R30's ``6_final.gds`` at four threads from 09:23 to
09:47 UTC, beside the signoff run. It flags 4 gate polygons in 2 pairs, taking for each the largest
ratio that the report gives it: 203.9 (481.5, 1,055.2 um; and 483.3, 1,055.2 um) and 203.5 (894.9,
741.7 um; and 894.9, 743.6 um), so 2 pairs above 200 and none above 220 (R28: 6 and 5, largest
241.9). signoff's antenna check and the kit's deck pass.

CI (``HOME=$(mktemp -d) THREADS=4 .ci/run`` in a fresh clone of commit 602b73a) passed its 8 steps from
07:39:35 to 08:00:13 UTC (20 min 38 s), beside R30's layout; its rate-contract step took 151 s and its
mutants run found the same four survivors.
