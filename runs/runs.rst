Run table
=========

One row per flow run that decided something. Slack is at the slow corner in ns, setup with ideal
clocks until the clock tree exists. Area is standard-cell area without fill. A dash means the stage
was not reached, so the figure does not exist yet.

=====  ==========  ====================  ======  ========  =====  ========  =====  =============  ==================
run    commit      stage reached         WNS     TNS       hold   overflow  DRC    cell area      record
=====  ==========  ====================  ======  ========  =====  ========  =====  =============  ==================
R01    c1ed63b+    synthesis, LANES = 4  \-      \-        \-     \-        \-     880,000 um2    cell_count.rst
R02    ab96748     detailed placement    -0.99   -9.74     \-     \-        \-     943,911 um2    cell_count.rst
R03    066a720     detailed placement    -1.33   -31.83    \-     \-        \-     763,336 um2    cell_count.rst
R04    ca2f771     detailed placement    -0.40   -3.51     \-     \-        \-     757,846 um2    timing_placement.rst
R05    0f2f648     detailed placement    +0.01   0.00      \-     \-        \-     758,020 um2    timing_placement.rst
R06    ca2f771     clock tree            -0.139  -0.89     0.005  \-        \-     \-             timing_placement.rst
R07    0f2f648     clock tree            -0.101  -0.73     0.005  \-        \-     \-             timing_placement.rst
T01    ab96748     clock tree            -0.354  -11.68    0.017  \-        \-     \-             backend_trial.rst
T02    ab96748     global route          -3.413  -432.2    -4.28  80        \-     \-             backend_trial.rst
T03    0f2f648     global route          -4.560  -659.0    -3.92  398       \-     \-             backend_trial.rst
T04    829a884+    global route          -2.629  -194.5    -4.03  19        \-     \-             floorplan_split.rst
T05    829a884+    global route repair   -2.138  -42.27    -0.24  160       \-     \-             floorplan_split.rst
R08    5d50c45+    global route          -2.832  -173.4    -0.54  123       \-     \-             floorplan_split.rst
R09    83a8863     global route repair   -1.308  -30.68    -0.08  52        \-     \-             floorplan_split.rst
R10    83a8863+    global route repair   -0.561  -17.02    -0.07  0         \-     \-             floorplan_split.rst
R10    963c288     detailed route        -0.574  -16.79    -0.07  0         0      \-             signoff_r10.rst
R11    963c288+    detailed route        -0.510  -14.32    +0.08  0         0      \-             floorplan_split.rst
R10E   df3d60b     ECO, GDS              -3.900  -8.27     0.017  0         0      864,060 um2    signoff_r10.rst
R12    e090435     ECO, GDS              -0.857  -1.39     0.021  0         0      \-             signoff_r13.rst
R13    4586372     second ECO, GDS       0.000   0.00      0.018  0         0      864,928 um2    signoff_r13.rst
R14    ff120b0     second ECO, GDS       0.000   0.00      -0.09  0         0      857,529 um2    signoff_r14.rst
R15    616a1d1     hold ECO, GDS         0.000   0.00      0.031  0         0      858,362 um2    signoff_r14.rst
F1     dfe98ab+    global route repair   -0.522  -31.04    -0.05  48        \-     \-             floorplan_53.rst
F2     dfe98ab+    global route repair   -0.284  -7.33     -0.05  0         \-     \-             floorplan_53.rst
R16    5ecc798     hold ECO, GDS         0.000   0.00      0.042  0         0      871,836 um2    signoff_r16.rst
R17    7a73fe9     detailed route        -0.324  -8.55     -0.01  0         0      \-             signoff_r18.rst
R18    c97daa7     hold ECO, GDS         -0.051  -0.35     0.042  0         0      870,986 um2    signoff_r18.rst
R19    7ffe1c5     hold ECO, GDS         0.000   0.00      0.042  0         0      871,090 um2    signoff_r19.rst
R20    25dd081+    1.1 ECO, GDS          0.000   0.00      0.042  0         0      870,727 um2    signoff_r20.rst
R22    375e109     1.1 ECO, GDS          0.000   0.00      0.024  0         0      870,829 um2    signoff_r20.rst
R23    289a925     1.1 ECO, GDS          0.000   0.00      0.024  0         0      870,829 um2    signoff_r23.rst
P1     8d1c7fb+    clock tree, repair    \-      \-        \-     \-        \-     \-             release12_cts.rst
P2     8d1c7fb+    clock tree            \-      \-        \-     \-        \-     \-             release12_cts.rst
P3     8d1c7fb+    clock tree            -0.009  -0.02     0.039  \-        \-     \-             release12_cts.rst
P4     8d1c7fb+    clock tree            -0.572  -7.90     0.035  \-        \-     \-             release12_cts.rst
P5     cd21a19     clock tree            -0.175  -1.31     0.006  \-        \-     \-             release12_cts.rst
P6     0f6d796+    clock tree            -0.093  -0.20     0.033  \-        \-     \-             release12_cts.rst
R24    cd21a19     second ECO            -0.360  -0.36     -0.03  0         0      \-             release12_runs.rst
R25    66569e0     hold ECO, stopped     -0.400  \-        \-     0         0      \-             release12_runs.rst
P10    8be9b62     second ECO            0.000   0.00      -0.10  0         0      \-             release12_runs.rst
R26    8be9b62     GDS, signoff          0.000   0.00      -0.02  0         0      \-             release12_runs.rst
P13    ebb9c7d+    hold ECO, GDS         0.000   0.00      +0.05  0         0      \-             release12_runs.rst
R27    22e516a     GDS, signoff          0.000   0.00      +0.05  0         0      \-             release12_runs.rst
R28    a4fe0f9     GDS, signoff          0.000   0.00      +0.06  0         0      853,445 um2    release12_runs.rst
R29    d5cc69a     GDS, views            0.000   0.00      +0.06  0         0      \-             release13_runs.rst
R30    ea37a37     GDS, signoff          0.000   0.00      +0.05  0         0      847,833 um2    release13_runs.rst
R31    e7bd2ad     GDS, signoff          0.000   0.00      +0.06  0         0      994,953 um2    release14_runs.rst
P14    900641e+    clock tree            -0.122  -1.11     0.049  \-        \-     \-             release15_runs.rst
R32    900641e     second ECO            0.000   0.00      0.029  0         0      \-             release15_runs.rst
R33    72068fa+    GDS, signoff          0.000   0.00      0.054  0         0      1,001,765 um2  release15_runs.rst
R34    2f43dc1     GDS, views            0.000   0.00      0.062  0         0      \-             release15_runs.rst
=====  ==========  ====================  ======  ========  =====  ========  =====  =============  ==================

R01, R02, T01 and T02 are at four lanes, R03 to R06 at two. R06 is the clock tree on the R04 placement and R07 on R05. T01 and T02 are trials of the back-end scripts on the
four-lane placement; their hold column is the worst of the slow and fast corners. Hold, overflow and DRC wait for the clock tree and routing. R10 has two rows, its global route and its detailed route; R10E is R10 after the ECO stage, with signoff's slack and the ECO router's violation count, and its cell area from signoff. R12 and R13 give signoff's slack; R13 is R12 after the second ECO stage, and its setup of 0.000 ns is a lockup latch's path, which borrows. R14 is the fixed RTL from synthesis, with the always-on clock buffers sized down; its hold misses are in shift and capture. R15 is R14 after the hold ECO stage. F1 and F2 are the two floorplans at 53% (F1 the rows with a 223.6 um gap, F2 the SRAM columns), on the RTL of 83571b4. R16 is F2 built from synthesis to the GDS, with signoff's slack and its cell area. R17 is R16 rebuilt from the power grid with the SRAM grids' halo removed, at detailed route on global-route parasitics (hold at slow). R18 is the first release attempt from an empty build, with signoff's slack. R19 is the release run of release 1.0, from an empty build, with signoff's slack. R20 and R22 are release 1.1's ECO on a copy of R19's build: R20 the first cut of the fix, with signoff's slack on the platform's Liberty, R22 the revised fix, with signoff's slack on the kit's Liberty (R21, the stage attempts between them, reached no database). R23 is the release run of release 1.1 from an empty build, with signoff's slack on the kit's Liberty; its release 1.0 database is bit for bit R19's and its ECO database R22's. P1 to P6 are release 1.2's clock tree trials, on the flow's placement parasitics (P1 stopped in the stage's repair, and P2's timing lines were not kept). R24 is P5 taken on to the second ECO stage, with that stage's extracted slack, and stopped in the hold ECO stage. R25 is R24 from the second ECO stage with every clock buffer sized; its hold ECO stage stopped on one setup miss in func at slow, the stage's own figure. P10 is R25's first ECO database through the second ECO stage of commit 8be9b62 (sizing windows, chains removed), with that stage's extracted slack. R26 is commit 8be9b62 from an empty build to the GDS and signoff, with signoff's slack; its hold is the worst of every mode and corner (func at fast). P13 is P11's files with the hold ECO stage of commit 22e516a (its fast-corner check after routing), on P11's database, with signoff's slack; its hold is the worst of every mode and corner (fast). R27 is the release run of release 1.2 from an empty build (a clone of ebb9c7d, with 22e516a pulled before the hold ECO stage, which alone it changes), with signoff's slack; its hold is the worst of every mode and corner. R28 is release 1.2's release run, commit a4fe0f9 from an empty build in a fresh clone, with signoff's slack and its cell area; its hold is the worst of every mode and corner (fast). R29 is release 1.2's files rebuilt to the GDS and views from an empty build, with the hold ECO stage's own figures; no signoff run. R30 is release 1.3's release run, commit ea37a37 from an empty build (moved to 602b73a, which changes checks and documents only, during its first ECO stage), with signoff's slack and its cell area. R31 is release 1.4's release run, commit e7bd2ad from an empty build (its clone moved to later commits, as its record gives), with signoff's slack and its cell area. P14 is commit 900641e's flow, with two added clock tree reports, through the clock tree stage in a scratch clone, on placement parasitics. R32 is release 1.5's release run, commit 900641e from an empty build (the hold ECO script of a2c6e46 from its restart), here with the second ECO stage's extracted slack. R33 is release 1.5's release run, commit 72068fa from an empty build (the hold ECO stage of d96c49a from its restart), with signoff's slack and its cell area; its hold is the worst of every mode and corner (func at fast). R34 is release 1.4's commit 2f43dc1 rebuilt from an empty build to the GDS and views, with the hand-off check's slack (hold at fast); no signoff run but its crossings check.
