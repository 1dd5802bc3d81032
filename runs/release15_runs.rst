Release 1.5 runs
================

Release 1.5 lays out release 1.4's RTL again at the specification's 53% starting utilization, on the
die that the die goal of at most 5,920,000 um2 allows, with the scan stitching that keeps synchronizer
first stages off every clock segment's end. Release 1.4 had held the 2,370 um outline at 57.0%, its
clock tree missed 3.5 ns of insertion (3.626 ns), and signoff's crossings check failed on a reset
synchronizer at a segment end (runs R31, release14_runs.rst).

P14, the floorplan at 53% through the clock tree
------------------------------------------------

P14 is ``make cts THREADS=8`` of commit 900641e's flow in a scratch clone with an empty build folder,
with two report calls added to the clock tree script (the latest registers and their clock path after
the tree and after each balancing pass), and then ``make check-floorplan`` and
``make test-check-floorplan``. Its databases are bit for bit R32's up to the clock tree stage (sha256 of
``4_1_global.odb``, ``4_place.odb`` and ``5_cts.odb`` compared).

.. code-block:: text

   FLOORPLAN side for 53% utilization 1689.8 um
   FLOORPLAN binding bound: 53% utilization
   FLOORPLAN die 2430.00 x 2430.00 um, core 1689.60 x 1689.66 um at (370.08, 370.44)
   PASS starting utilization 53.01% at the floorplan stage against 53% (52.87% to 53.13% after rounding to sites and rows)
   PASS utilization 55.5% now (at most 58.0% after repair, 5% over the 53% target)
   PASS lockup latches fed by a synchronizer's first stage: 0

Before balancing the latest ``core_clk`` register is MBIST's ``dp_q[118]`` at 3.394 ns at slow on placement
estimates, behind ``u_cg_seq`` and a leaf gate copy, against lane 0's product registers at 3.678 ns in
R31. After the stage ``core_clk`` reaches its registers at 3.065 to 3.300 ns (R31 3.360 to 3.620 ns),
skew 0.355 ns, with setup WNS -0.122 ns and hold +0.049 ns at slow (R31 -0.251 ns and +0.025 ns).

After the clock tree stage cells and macros fill 59.2% of the core (1,688,677 of 2,854,850 um2), over
the 58% that the floorplan check holds at placement, from clock buffers, gates and delay cells and the
hold repair (design review, RP-1).

A design review of the change worked its cases on P14's databases (doc/design_review.rst, RP-1 to
RP-11). The floorplan script then gained the die goal guard of commit 2f52c13 (RP-2). Commit 2f52c13's
files give bit for bit P14's and R32's databases up to the clock tree stage (``make cts THREADS=8`` in
the scratch clone moved to 2f52c13, sha256 of ``2_1_scan.odb`` to ``5_cts.odb`` compared with R32's).

R32, the release run of release 1.5
-----------------------------------

R32 is ``make signoff RUN=R32 THREADS=8`` in a fresh clone of commit 900641e with an empty build folder,
started at 04:01:36 UTC. Its hold ECO stage stopped at 06:39 on a setup miss at sign-off
capacitance (below). The clone then took commit a2c6e46's ``flow/eco_slow.tcl``, which lists a buffer
for that miss, and ``make signoff RUN=R32 THREADS=8`` restarted at 07:58. Every other file of the clone
stayed 900641e's; a2c6e46 differs from it beyond that script only in comments of ``flow/config.tcl``,
the floorplan's die goal guard, the floorplan check and its tests, whose databases P14's clone showed
bit for bit the same through the clock tree stage. The restart ran synthesis to placement again, with
the same ``4_place.odb`` (sha256), after a first restart of the clone at a2c6e46 itself, stopped in
placement, had rewritten their stamps with that commit's comments, and went on from the hold ECO
stage.

Route and ECO stages
~~~~~~~~~~~~~~~~~~~~

Global route ended with no overflow (Metal2 33.2%, Metal3 30.8% of their resources) and detailed route
with no violation. Slow-corner figures from the stage logs:

========================================  ======  =======  ======
step, slow corner                         setup   TNS      hold
========================================  ======  =======  ======
clock tree, after repair                  -0.122  -1.11    0.049
global route, after repair                -2.776  -63.79   0.062
routed, extracted                         -2.160  -2.34    -0.041
first ECO, extracted                      -1.906  -2.16    -0.096
second ECO, chains removed, global route  -0.408  -10.67   -0.170
second ECO, extracted                     0.000   0.00     0.029
========================================  ======  =======  ======

The global route stage's setup repair strung 63 ``sg13g2_buf_1`` rebuffers in series on the scan path
from ``u_smp_fifo.u_wr_ptr_sync.q[4]`` to the scan data pin of ``q[3]``, which is timed at the core
period in func, and that path read -2.16 ns after routing and -1.91 ns after the first ECO stage. The
second ECO stage took out 123 rebuffer chain buffers of the earlier stages and 210 of its own, and its
extracted result meets setup at slow. On that stage's extraction ``core_clk`` reaches its registers at
2.856 to 3.241 ns at slow, and ``scan_clk`` in shift at 2.856 to 3.314 ns (latest
``u_smp_fifo.mem[5][54]``, through the sample clock mux), against 3.418 ns on placement estimates after
the clock tree stage (OpenSTA, one corner and mode at a time, the stage's SPEF).

Hold ECO stage
~~~~~~~~~~~~~~

The stage's first attempt repaired hold at fast in func and shift, routed, and then judged the routed
result three times. Hold at fast passed its margin in every mode by the third check (+0.054 ns), but
setup in func at slow with sign-off's 1.12 times capacitance read -0.133, -0.124 and -0.102 ns, and the
slow session's sizing found no larger cell, so the stage stopped:

.. code-block:: text

   HOLD ECO slow check 3 in func: setup WNS -0.102 ns, 0 pins over a limit
   HOLD ECO fast check 3 in func: hold WNS 0.054 ns, 0 endpoints under 0.050 ns
   Error: eco_hold.tcl, 341 1 misses at the slow or fast corner, the first setup func 0 -0.10246381521028525

The misses are ``u_core.code[10]`` (-0.10 ns) and ``code[9]`` (-0.09 ns), both from ``code[8]`` through
the decision loop. 0.84 ns of the path is ``sg13g2_a22oi_1`` ``_69266_``, which drives 0.04 pF with a
0.575 ns edge, and the ``sg13g2_xnor2_1`` behind it; the kit has no larger size of either. The slow
session of commit a2c6e46 lists a buffer beside such a driver when sizing leaves a miss, and on the
stage's last routed database it lists one, after ``_69266_/Y``, and no other (``SLOW SETUP 1 buffers
listed``). The machine that ran R32 was replaced while the restarted stage was running, and its build
folder went with it, so R32 has no database after the second ECO stage. R33 repeats it.

R33, the release run of release 1.5
-----------------------------------

R33 is ``make signoff RUN=R33 THREADS=8`` in a fresh clone of commit 72068fa with an empty build folder,
started at 15:10:27 UTC. Every stage up to the second ECO stage gave R32's figures to the last digit
(below). The hold ECO stage stopped at 17:06 on its first repair list:

.. code-block:: text

   HOLD ECO slow check 1 in func: setup WNS -0.133 ns, 0 pins over a limit
   HOLD ECO repair buffer _29734_ sg13g2_buf_4
   [ERROR EST-0104] inconsistent parasitics state

``_29734_`` is the net after ``_69266_/Y``, the slow driver of R32's miss. ``insert_buffer`` refuses to
work once the stage has resized cells on a routed database, which the stage's delay cells had already
met, so the buffer of commit a2c6e46 had never been placed in any run. Commit d96c49a places it by odb
as the delay cells are placed: a ``sg13g2_buf_4`` at the listed point takes every load of the net, and
legalisation and the stage's own routing follow. The clone was moved to d96c49a, which changes
``flow/eco_hold.tcl`` alone, and ``make signoff RUN=R33 THREADS=8`` restarted at 17:08:53 from the hold ECO
stage, every earlier stamp unchanged.

Route and ECO stages
~~~~~~~~~~~~~~~~~~~~

=========================================  ======  =======  ======
step, slow corner                          setup   TNS      hold
=========================================  ======  =======  ======
clock tree, after repair                   -0.122  -1.11    0.049
global route, after repair                 -2.776  -63.79   0.062
routed, extracted                          -2.160  -2.34    -0.041
first ECO, extracted                       -1.906  -2.16    -0.096
second ECO, chains removed, global route   -0.408  -10.67   -0.170
second ECO, extracted                      0.000   0.00     0.029
hold ECO, check 1, func, 1.12 x C          -0.133
hold ECO, check 2, every mode, 1.12 x C    0.000
=========================================  ======  =======  ======

Global route ended with no overflow (Metal2 33.24%, Metal3 30.80%) and detailed route with no
violation. ``runs/r32/clock_probe.tcl``, run at d96c49a on R33's second ECO database at slow in func,
gives R32's clock arrivals to the picosecond (``core_clk`` 2.856 to 3.241 ns). The hold ECO stage's first list held four resizes, the buffer and five delay cells at SRAM
inputs, which held fast-corner hold at 0.014 to 0.049 ns. After routing them its second check met
setup in every mode at slow with 1.12 times capacitance and hold at fast with the 0.05 ns margin:

.. code-block:: text

   HOLD ECO slow round 1: 21 nets routed again
   HOLD ECO slow check 2 in func: setup WNS 0.000 ns, 0 pins over a limit
   HOLD ECO fast check 2 in func: hold WNS 0.054 ns, 0 endpoints under 0.050 ns
   HOLD ECO end, shift at fast: worst hold 0.056 ns

Stage times at eight threads: synthesis to placement 3 min, clock tree 2.6 min, global route 7.5 min,
detailed route 13 min, first ECO 24 min, second ECO 38 min, hold ECO 48 min (its restart), finish and
views 6 min. make signoff's steps took 66 min, of which signoff's run took 64 min.

Sign-off
~~~~~~~~

signoff's run of ``signoff/dfe_chip.toml`` ended SIGNOFF OPEN with 27 checks passed, open on the two
pending rows alone (``runs/r33/signoff.txt``). make signoff's steps ended ``16 passed, 1 failed``, the
failed step being the signoff step, which passes only on SIGNOFF PASS.

==============================================  ======================  =====================================
target                                          R31, release 1.4        R33
==============================================  ======================  =====================================
signoff verdict                                 FAIL, 26 passed         OPEN, 27 passed
crossings (signoff)                             fails, ``rst_n`` stage  15 of 15 items pass
                                                1 feeds a lockup latch
clock insertion at slow (clock check)           3.626 ns, FAIL          core_clk 3.301, scan_clk 3.413,
                                                                        smp_clk 3.012, tck 2.611 ns, PASS
clock skew at slow (clock check)                0.389 ns                at most 0.491 ns (scan_clk in shift)
setup, every mode and corner (signoff)          0.000 ns                0.000 ns (lockup latch paths)
hold, every mode and corner (signoff)           +0.062 ns               +0.054 ns (func at fast)
clock-pin slew at typical (signoff)             130.4 ps                135.9 ps
starting utilization, die                       57.00%, 2,370 um        53.01%, 2,430 um
utilization at sign-off (signoff)               63.8%                   59.5%
power, full load, typical                       63.49 mW                64.39 mW
standard-cell power, one in four and idle       31.9%, 7.9%             32.3%, 8.4%
static IR at 1.25 times full load               0.613%, 0.568%          0.619%, 0.581%
DRC, LVS, antennas, TopMetal2 spacing           pass                    pass
==============================================  ======================  =====================================

``make check-floorplan``, which make signoff does not run, was run in R33's clone after it on the
placed database and passes:

.. code-block:: text

   PASS starting utilization 53.01% at the floorplan stage against 53% (52.87% to 53.13% after rounding to sites and rows)
   PASS utilization 55.5% now (at most 58.0% after repair, 5% over the 53% target)
   PASS die area 5904900 um2 against the goal of at most 5920000 um2
   PASS lockup latches fed by a synchronizer's first stage: 0
   FLOORPLAN CHECK: PASS

The clock check passes at slow, typical and fast in every mode (``runs/r33/clock.txt``). The tightest
figure is ``scan_clk`` in shift and capture at slow, 3.413 ns, 87 ps inside the limit, at the sample
domain's ``u_dec_fifo.u_wr_ptr_sync.q[0]`` behind the sample clock mux. The design review gave that path
0.2 ns of margin on the second ECO stage's extraction (RP-3); the hold ECO stage's delay cells and the
sign-off extraction took a further 0.1 ns of it.

The mutants check passes at 93.3% (28 of 30) and 90.0% for control (18 of 20). Its survivors are
``u_mbist.pass`` without its reset, which R31's draw caught, lane 0's MAC gate enable stuck at 1 and
``frame_done`` inverted in ``u_smp_rx.hdr_loss``, all three with block proofs (``make check-survivors``, not
run on R33), and ``select_sync`` stuck at 0 in ``u_spi.busy``, which has not been examined.

Release bars and the strict antenna probe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dfe_chip.toml --release -j 4 --out <folder>`` on R33's files ran from 19:34 to
20:14 UTC. It ended ``SIGNOFF FAIL dfe_chip (not signed off): 28 passed; failed: routing, electrical``:
under the release bars the two pending rows count as failures, and the record check, which compares the
figures with the committed ``runs/signoff.csv``, passed 19 of 19 items.

The strict copy of the kit's antenna deck (the recipe of signoff's closing notes for IHP, which does
not count a driver that only a higher metal joins) ran on R33's ``6_final.gds`` at four threads from
19:35 to 19:57 UTC. It flags one pair of gate polygons, at (1,961.3, 1,406.8) and (1,962.9, 1,406.8) um,
with a cumulative ratio of 218.4 over Metal1 to Metal4, reported again under each higher metal's rule.
That is one pair above 200 and none above 220 (R30: 2 pairs, largest 203.9). signoff's antenna check
passes.

R34, release 1.4 rebuilt
------------------------

R34 is ``make build/dfe_chip/6_final.gds views THREADS=8`` of commit 2f43dc1, release 1.4, in a fresh clone
with an empty build folder, run beside R33 at a lower priority. Its hold ECO stage ended at R31's +0.062
ns. Commit d96c49a's clock check on its final database and extractions fails as on R31, and signoff's
crossings check, with 2f43dc1's configuration, fails on the same item (``runs/r34``):

.. code-block:: text

   CLOCK CHECK FAIL: 3 misses, first: core_clk at slow func insertion 3.626 ns over 3.5 ns
   FAIL  crossings    14 of 15 items passed, 27 s
           fail reset/rst_n: rst_n to u_core.u_rst_sync_smp.stage1: stage 1 of 2 (u_core.u_rst_sync_smp.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_0, u_core.u_rst_sync_smp.stage2

Both checks therefore fail on release 1.4's layout and pass on R33's.
