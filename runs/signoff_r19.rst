Run R19: release 1.0
====================

R19 is the release run of release 1.0: ``make signoff RUN=R19 THREADS=8`` in a fresh clone of commit
7ffe1c5 with an empty build folder. It builds the frozen RTL of 83571b4 on the F2 floorplan (SRAM
columns, 2,370 um die) from synthesis to the filled and sealed GDS, writes and reads back the hand-off
views, runs the whole signoff command and the project's checks beside it, and writes the report
excerpts. Its flow differs from R18's (runs/signoff_r18.rst) only in the hold stage, which now sizes up
drivers on paths that miss setup at sign-off's capacitance.

The run started at 01:21 and ended at 04:52 UTC, 3 h 30 min 36 s wall clock at eight threads. It shared the
machine with R18's sign-off for its first 50 minutes and with CI runs, KLayout probes and block proofs
later, It took 18 minutes longer than R18, 15 of them in the hold stage's repair round.

Build
-----

Up to the second ECO stage R19 repeated R18 exactly (same figures at every stage). The hold stage then
found the setup miss at 1.12 times capacitance and repaired it in one round::

    HOLD ECO start, shift at fast: worst hold -0.106 ns
    HOLD ECO slow check 1 in func: setup WNS -0.148 ns, 0 pins over a limit
    HOLD ECO slow repair resize hold21648 sg13g2_buf_16
    HOLD ECO slow repair resize place17852 sg13g2_buf_2
    HOLD ECO slow round 1: 9 nets routed again
    HOLD ECO slow check 2 in func: setup WNS 0.000 ns, 0 pins over a limit
    HOLD ECO end, shift at fast: worst hold 0.043 ns

(six drivers resized in all; the two lines shown are the first and the buf_1 at the end of the chain).

==========================  =====================================================================  ======
stage                       figure                                                                 s
==========================  =====================================================================  ======
synthesis and scan          37,032 cells, buffers and ties aside                                   60
placement                   setup -0.00 ns with ideal clocks                                       285
clock tree                  setup -0.062 ns, hold +0.053 ns slow and +0.004 ns fast                231
global route                no overflow; setup -0.894 ns before repair, -0.326 ns after            426
detailed route              no violation; setup -0.324 ns on global-route parasitics               873
first ECO                   1,451 cells new or moved; setup -0.010 ns, hold +0.068 ns slow and     1,625
                            +0.026 ns fast
second ECO                  174 of 229 always-on clock buffers resized; setup 0.000 ns, hold       2,063
                            -0.029 ns slow and -0.019 ns fast; insertion 3.090 ns
hold ECO                    88 nets; shift hold at fast -0.106 to +0.043 ns; six drivers sized     2,770
                            for slow setup at 1.12 times capacitance
finish, fill, GDS           setup 0.000 ns, hold +0.063 ns at slow; insertion 3.096 ns, skew       173
                            0.367 ns at slow
==========================  =====================================================================  ======

Sign-off
--------

The whole signoff run (signoff 1.6d, 2,678 s) ended SIGNOFF OPEN with 27 checks passed and two open,
each only on its pending row:

====================  ============================  ============================
check                 R18                           R19
====================  ============================  ============================
verdict               FAIL                          OPEN
slack                 56 of 57, setup -0.0515 ns    57 of 57, setup 0.000 ns (a
                      (MBIST data tree)             lockup latch that borrows),
                                                    hold +0.042 ns
electrical            open (tri-state pads)         open (tri-state pads,
                                                    10,250 fF at slow)
routing               open (bond-pad tool row)      open (bond-pad tool row)
ir                    VDD 0.491%, VSS 0.456%        VDD 0.491% (5.89 mV), VSS
                                                    0.456% at full load
drc, lvs, antenna     pass                          pass (drc 3,654 s)
mutants               93.3%, 90.0%                  93.3%, 90.0%, four survivors
cell area             870,986 um2                   871,090 um2
wire length           2,929,877 um                  2,929,901 um
power, full load      65.25 mW                      65.25 mW
====================  ============================  ============================

The other 21 checks pass: lock, design, size, structure, bench (14 of 14), coverage (lines 99.8%,
branches 99.1%), gatesim, equiv, rtl, crossings, placement, macros, grid, power, corners, parasitics,
clocks, sdc, constrained, exceptions and goals. The MBIST data tree that failed in R18 now has +0.140 ns
at slow in func, and the worst path that does not end on a lockup latch is that tree::

    Startpoint: u_core.u_mbist.access_data$_DFFE_PN0P_
    Endpoint: u_core.g_wfb[1].u_wfb.u_macro
                                        0.1402   slack (MET)

Worst hold is +0.042 ns at fast in shift and capture (``smp_data[0]`` into
``u_core.u_smp_rx.fall_data[0]``) and +0.044 ns in func (``tms`` into the TAP state register).
signoff's unjudged clock_skew_ns reads 0.692 ns, the spread over every scan_clk sink including the
five scan lockup latches.

Project checks
--------------

``make signoff`` passed 14 of its 15 steps; the one that fails is the signoff run itself, whose
verdict is OPEN rather than PASS:

============================  ============================================================
check                         R19
============================  ============================================================
clock_check                   core_clk insertion 3.096 ns, skew 0.367 ns at slow (func,
                              SRAM clock pins included); scan_clk 0.367 ns in shift and
                              capture; typical and fast lower
power_ratio                   idle 14.4%, one in four 36.6% of full-load cell power
ir_check                      VDD 0.614% (7.36 mV), VSS 0.570% at 1.25 times full load
scan_shift                    4 chains of 1,598, 1,599, 1,598 and 1,599 flops; the session
                              exit with trst_n and rst_n low starts no MBIST run
scan-exit-test                rst_n alone with core_clk stopped starts a run (fails, as
                              it must)
mbist_netlist                 8 memories pass; the stuck bit in u_dly_lo gives fail 40 alone
xcheck, gating, lanes2        pass (latency 14 cycles, 32 cycles a pass)
scan_enable, signal_layers    pass (6,791 scan enables at 0 in func; no segment above
                              Metal5 in 49,800 nets)
tm2_spacing, coverage         pass
reports                       excerpts in runs/r19/
============================  ============================================================

The files in runs/r19/ are the excerpts that ``make reports RUN=R19`` (scripts/deliverables) wrote in
the release run, copied unchanged; each names the run and the database's checksum. The IR maps and the
layout picture in doc/images/ were written by scripts/ir_check and ``make readme-picture`` from the same
build.

Power by workload at typical (runs/r19/power.txt):

==============  ========  ========  ========  ========  =======
workload        total mW  macro mW  pad mW    cells mW  share
==============  ========  ========  ========  ========  =======
full load       65.25     12.28     8.979     43.99     100.0%
one in four     23.51     0.490     6.922     16.10     36.6%
idle            12.56     0.001     6.205     6.357     14.4%
==============  ========  ========  ========  ========  =======

The IR maps at 1.25 times full load were doc/images/ir_vdd.png and doc/images/ir_vss.png at commit
7ffe1c5 (since R23 those files are release 1.1's maps); the worst VDD
drop is at a clock buffer near the core centre (1185.8, 986.1 um) and the worst VSS drop at (1146,
1255.4) um, both on Metal1.

Hand-off views
--------------

``make signoff`` built every view from the clean checkout (GDS, LEF, Liberty at slow, typical and fast,
the timing and LVS netlists, SPEF per corner, SDC per mode) and read each back. OpenSTA on the views with
the kit's Liberty reads setup 0.000 ns in every mode and corner (a lockup latch that borrows) and hold
+0.096 ns at slow and +0.024 ns at fast (``u_core.u_smp_rx.fall_data[0]`` in shift and capture), beside
signoff's +0.042 ns.

Release bars
------------

``signoff run signoff/dfe_chip.toml --release -j 8`` ran on R19's files after ``make signoff`` ended,
with its own output folder (30 minutes). Under the release bars an open item fails, and it says::

    FAIL  electrical   19 of 28 items passed, 519 s
    FAIL  routing      5 of 6 items passed, 613 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL dfe_chip (not signed off): 28 passed; failed: routing, electrical; not applicable:
    frozen, rebuilt, levels, faults

The two failures are the two pending rows, the tri-state pads' 10.25 pF and the bond-pad tool row. The
record check, which is not judged without the release bars, compares the 19 figures in runs/signoff.csv
with R19's and passes.

Surviving mutants
-----------------

The mutants check passes with four survivors. None changes a pin under any input, and the testbench does
not look inside the chip, so each has a written reason and a block proof (``make check-survivors``,
SymbiYosys, added after the release commit; 12 tasks in 96 s at three threads, each bad input failing):

========  ======================================  ================================  =======================
survivor  change                                  reason                            proof
========  ======================================  ================================  =======================
1         ``u_mbist.pass`` loses its reset        cleared on every edge while no    mbist against the
                                                  March runs, and before the first  changed copy: outputs
                                                  read it drives no memory pin      equal from any start
105       ``element == 3'd5`` read as ``3'd4``    both branches load address 0 for  as above
          in the address logic                    elements 4 and 5
13        lane 0 MAC gate enable stuck at 1       every load on the lane MAC clock  seq: each load implies
                                                  falls in a cycle with en_mac set  en_mac, 2 and 4 lanes
106       ``hdr_loss`` loaded while               changes the loss bit of word 1,   smp_rx miter, and seq
          ``frame_done`` is low                   which the sequencer never reads   with a model of the
                                                  at TAG                            FIFO's read side
========  ======================================  ================================  =======================

Survivor 13 is a power fault: in the idle run the mutant's lane 0 MAC clock made 39,257 edges with
``en_mac[0]`` never set. The power check was not run on it. No single proof covers smp_rx, the sample FIFO
and the sequencer together for survivor 106, and its word-0 proof assumes that the datapath hold never
lasts one sample clock cycle, which follows from the RTL but is not proved.
