Setup timing at placement (R03 to R04)
======================================

R03 was the first placement at two lanes. Its slow-corner report with ideal clocks gave WNS -1.33 ns
and TNS -31.8 ns over 87 endpoints. The worst groups were::

    Startpoint: u_core.g_lane[0].u_lane.ant_u$_DFFE_PP_
    Endpoint: u_core.g_lane[0].u_lane.prod_qi[23]$_DFFE_PP_
                                     -1.33   slack (VIOLATED)
    Startpoint: u_core.u_smp_fifo.mem[14][84]$_DFFE_PP_
    Endpoint: u_core.g_lane[1].lane_host_go[1]$_DFF_PN0_

Cause and fix
-------------

- At two lanes each lane picks one of two antennas ahead of its multiply, and the pick sat in the
  multiply's stage. The sample is now picked into a register in the update stage.
- The input FIFO's head tags came through its 16:1 read mux into the sequencer's start logic. The seven
  tag bits are now registered in ``smp_fifo``.
- The same-word check of host weight accesses waited on the FIFO count and the schedule arithmetic.
  Port A's address is now looked up a cycle ahead.
- The feedback update waited on a 14:1 history mux, now registered ahead of its small multiply.
- The slicer loop keeps one cycle. Its four newest terms meet in a carry-save tree ahead of one 24-bit
  carry-propagate add.

Registering the FIFO's write-pointer count as well gave -0.15 ns, but a pass then missed its start and
the bench measured 32.2 core cycles per symbol, so that change was dropped.

Results
-------

====  ========  =========  =========  ==========
run   WNS (ns)  TNS (ns)   endpoints  logic cells
====  ========  =========  =========  ==========
R03   -1.33     -31.83     87         35,157
R04   -0.40     -3.51      35         36,859
====  ========  =========  =========  ==========

Decisions and weights stay equal to the model at two and four lanes, the bench passes, and LATMAX still
reads 14. The remaining worst path runs from the input FIFO's write-pointer synchronizer through the
Gray decode and fill count into the pass start (-0.40 ns). R04 misses the placement goal of -0.36 ns by
0.04 ns. Hold, the fast corner and the scan modes were not timed at this stage.

Setup repair at placement (R05)
-------------------------------

The placement script repaired design rules only. It now runs ``repair_timing -setup`` (sizing and
buffering, margin 0.05 ns) after ``repair_design``, before legalization::

    [INFO RSZ-0094] Found 31 endpoints with setup violations.
    worst slack max 0.01
    tns max 0.00

====  ========  ========  ===========  =============
run   WNS (ns)  TNS (ns)  cell area    utilization
====  ========  ========  ===========  =============
R04   -0.40     -3.51     757,846 um2  55.6%
R05   +0.01     0.00      758,020 um2  54.9%
====  ========  ========  ===========  =============

Clock tree on the R04 placement (R06)
-------------------------------------

``make cts`` on R04 gave, with placement parasitics::

    CLOCK after repair slow core_clk: 4710 registers 3.631 to 3.891 ns, 28 SRAM pins, insertion 3.891 ns, skew 0.285 ns
    CLOCK after repair fast core_clk: 4710 registers 1.595 to 1.855 ns, 28 SRAM pins, insertion 1.855 ns, skew 0.260 ns
    TIMING after clock tree slow, setup WNS -0.139 TNS -0.89, hold WNS 0.033 TNS 0.00
    TIMING after clock tree fast, setup WNS 3.653 TNS 0.00, hold WNS 0.005 TNS 0.00

Skew meets 0.6 ns, the SRAM clock pins lead their registers by at most 0.224 ns at the slow corner
(limit 0.3 ns), and every clock net keeps a fanout of 8. Insertion misses 3.5 ns at the slow corner by
0.39 ns. The tree has not been run on R05 yet.

The same script on the R05 placement (R07) gave the same clock figures and setup WNS -0.101 ns, TNS
-0.73 ns at the slow corner, with hold +0.033 ns slow and +0.005 ns fast.
