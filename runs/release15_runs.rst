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
listed``). The restarted stage was running when this record was written.
