Clock tree trials of release 1.2
================================

Release 1.2 adds a root clock gate for the sequencer and MBIST (specification, clocking) to recover
idle power. We judged each cut of it at the clock tree stage, where the flow's own tree and balancing
set the insertion delay, and estimated its power there with ``make power-estimate`` before routing.
Each trial ran from synthesis to ``5_cts.odb`` with ``make cts`` at eight threads (P1 and P2 at four).
Insertion and skew are the flow's own report at the slow corner on placement parasitics, over every
``core_clk`` register and SRAM clock pin.

The estimate times the database on placement parasitics at the typical corner with the gate-level
activity of each bench workload, which signoff's power check writes for the same database before its
extraction stops on an unrouted design. On release 1.1's final database it read 6.380 mW idle and
44.343 mW at full load, where signoff's power check reads 6.398 mW and 44.812 mW, so it runs about
0.3% low in idle and 1% low at full load.

Trials
------

P1 is the first cut, where the gate sat ahead of the root gates and clocked them, the sequencer and
MBIST. Its tree put 4.52 ns of insertion on the latest register before balancing and 4.36 ns after:

.. code-block:: text

   CLOCK after tree slow core_clk: 4713 registers 1.073 to 4.523 ns, 28 SRAM pins, insertion 4.523 ns
   CLOCK after balancing slow core_clk: 4713 registers 4.080 to 4.360 ns, 28 SRAM pins, insertion 4.360 ns

The flow places every root gate at the centre of its loads, so the clock ran from the north pad to the
centre, through the new gate, out to each root gate and out again to the registers. Repair then
stopped on the supply nets that the pad script leaves dont_touch:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm place17308/VSS of dont_touch net VSS

The clock tree stage now releases the supply nets around repair, as the ECO stages already did, and
the gate moved beside the root gates (design review, RG4-1). P2 to P5 have it there.

In P4 MBIST ran on the free-running clock, because P2 and P3 had MBIST's capture registers as the latest
sinks of the tree (3.55 ns after the tree in P2). The idle estimate rose from 3.28 mW to 5.07 mW, since
those registers' leaf gates lie beside every SRAM and the free-running tree reached all of them again,
so MBIST went back behind the gate. P4 also showed the MBIST write data, one register driving 464 SRAM
data pins, as a chain of 33 buffer levels that timing-driven placement had built, 0.57 ns short of
setup. In P5 placement builds a tree of fanout 8 for such a net first (76 buffers, three levels), and
the path is 0.08 ns short at the clock tree stage. Run R26 later found that the tree had not survived:
timing-driven placement's own repair took its buffers out and chained the net again, so P5's, R24's and
R25's databases hold no buffer of it (R25's MBIST write data ran through 31 buffers, 6.9 ns at the slow
corner). What made P5's setup better than P4's was not traced. Since commit 48da547 global placement
holds the tree's nets, and the stage fails if a buffer of the tree is missing after it
(runs/release12_runs.rst, R26).

P6 tested whether MBIST's capture registers set the tree's depth. It clocked each of them from its
SRAM's root gate (the delay line's, the lane's LMS gate or the feedback gate), beside the SRAM, and left
the rest of MBIST on the new gate. Its bench passed, and a reader's probe of the mbist run found every
capture edge inside the open gate at two and four lanes. But the tree came out no shallower (3.536 ns
after the tree against P5's 3.506 ns, 3.488 ns after repair with 582 delay cells), so the registers were
not what set the depth, and the change was dropped. The same reader showed that the locked bench cannot
tell which root gate clocks a capture register, since MBIST opens all of them together.

A trial of looser branch balancing on P3's placement (thresholds of 0.20 and 0.16 ns in place of 0.12
and 0.08) placed 570 clock delay cells against 566, so the thresholds are not what sets their number,
and it was stopped before repair.

==========  ===============================  =========  =====  ======  ======  =====  =====  =====  ======  ====
trial       change                           insertion  skew   setup   TNS     hold   idle   1/4    full    idle
                                             ns         ns     ns      ns      ns     mW     mW     mW      %
==========  ===============================  =========  =====  ======  ======  =====  =====  =====  ======  ====
P1          gate ahead of the root gates     4.360      0.296  \-      \-      \-     \-     \-     \-      \-
P2          gate beside the root gates       3.437      0.259  \-      \-      \-     3.279  14.05  44.673  7.3
P3          hold of two bits, no weight      3.511      0.285  -0.009  -0.02   0.039  \-     \-     \-      \-
            access term
P4          MBIST on the free clock          3.465      0.304  -0.572  -7.90   0.035  5.074  15.29  44.343  11.4
P5          P3, wide-net tree (lost)         3.413      0.328  -0.175  -1.31   0.006  3.185  14.03  44.893  7.1
P6          MBIST capture on the SRAM gates  3.488      0.285  -0.093  -0.20   0.033  \-     \-     \-      \-
==========  ===============================  =========  =====  ======  ======  =====  =====  =====  ======  ====

Hold is the worse of slow and fast. P1's timing after repair does not exist, and P2's clock tree log was
overwritten by P3 before its timing lines were read. P3 was not estimated, since P5 differs from it only
in the MBIST write data tree. Release 1.1's clock tree stage read 3.280 ns of insertion and -0.062 ns of
setup, and release 1.1's final database 3.096 ns (the project's clock check).

P5 is commit cd21a19, which run R24 takes on to the GDS. Its idle estimate meets the specification's
4.80 mW goal for release 1.2 with room, and its one-in-four share (31.3%) the 36.5% goal. Its full-load
estimate of 44.89 mW lies above release 1.1's 44.81 mW, and the estimate runs about 1% low at full
load. The clock tree is the difference: its buffers draw 12.26 mW at full load against 11.0 mW on
release 1.1's final database (estimated the same way, after that release's clock sizing in the ECO
stages), and its delay cells 1.94 mW against 1.56 mW, because the tree is balanced to the MBIST capture
registers behind the new gate.

Full-load power and clock buffer sizing
---------------------------------------

Signoff's power check on R24's routed database, before its ECO stages, read 45.43 mW at full load,
14.16 mW one in four (31.2%) and 3.133 mW idle (6.9%). By the breakdown script, the ``core_clk`` tree
buffers draw 14.42 mW at full load there, against 13.01 mW on release 1.1's final database. Release 1.1's
second ECO stage sizes down only the clock buffers that no gate stops (flow/clock_sizing.tcl), for idle
power, and since the sequencer's gate most of them are gated: the stage sized 136 buffers in R24 against
229 in R23.

We tried three ways of sizing every tree buffer. The third is now in the flow.

* P7, the second ECO stage's rule applied to every buffer of R24's routed database, on placement
  parasitics: 1,681 of 1,688 buffers shrank, most to buf_2, and the power estimate at full load fell
  from 44.93 mW to 37.44 mW. The rule bounds a sink's lateness only, and the skew at the slow corner
  rose from 0.316 ns to 0.705 ns, over the specification's 0.6 ns, because a smaller buffer unloads its
  driver and brings its siblings' sinks earlier. A bound on earliness as well (0.02 ns) still left
  0.682 ns. The clock reports after sizing were read without estimating the parasitics again.
* P8, the same sizing in the clock tree stage between building the tree and balancing it, so that
  balancing evens out the skew. Sizing every buffer down to the slew limit alone took the latest sink
  from 3.51 ns to 4.66 ns and 4.50 ns after balancing. With the lateness bound, the parasitics estimated
  again after sizing showed 5.99 ns, so the bound did not hold. Our reading, not yet confirmed, is that
  the checks ran on timing whose placement parasitics the cell swaps had dropped and not renewed.

* P9, the second ECO stage's rule applied to every buffer on R24's own ECO start, R24's first ECO
  database with its extracted SPEF, as the stage runs it. Extracted parasitics belong to the nets and
  stay valid through a cell swap. 1,403 of 1,688 buffers shrank; the insertion delay stayed at
  3.255 ns at the slow corner and the skew went from 0.365 ns to 0.336 ns. Setup read -0.199 ns and
  hold at the slow corner -0.274 ns after sizing, before the stage's own routing and repair. The power
  estimate fell from 45.53 mW to 39.87 mW at full load and from 3.63 mW to 3.12 mW in idle. (Both
  estimates are high, since the ECO's new cells have no activity from the routed database's gate-level
  run; the clock buffers alone went from 12.08 mW to 7.44 mW.)

P7's skew was most likely an artifact of the stale placement parasitics that P8 showed, since P9 on
extracted parasitics kept the skew. The second ECO stage now sizes every clock buffer, gated or not.
