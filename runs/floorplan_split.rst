Split middle rows and the routing stage (T04, T05)
==================================================

Global route of the first plan (T03) overflowed at the east ends of the middle rows, and setup fell to
-4.56 ns on global-route parasitics. A count on its placement found 498 nets with pins north and south
of the middle stack, 361 of them in the middle third of the core, each detouring to an end gap. The
middle and lower rows were split to the core's west and east edges, leaving one gap of 222.6 um at the
centre with a placement blockage over it. The change was reviewed first (design review, FP cases).

T04: split rows
---------------

On the new placement 292 nets crossed the stack. Global routing of the placed design (no tree) left no
overflow, and of the clock tree 19 overflowing gcells, all on one net::

    Total          2391811        388735           16.25%             0 /  1 / 19
    Vertical 0 1 1152.0000 403.2000 - net:smp_data_core\[12\]

That net runs from the south pad in front of ``u_wff[2]`` and ``u_wff[3]`` straight over them. The
repair after global routing then stopped in the incremental router (GRT-0232), as in T02. With
global-route parasitics the slow corner read -2.63 ns: cells of one lane placed north and south of
``u_wfb[1]`` share nets, which detour to the centre gap, and weak drivers (a NAND2B driving 0.18 pF)
take 2 ns on them.

T05: pad order, scan chains, repair by mode
-------------------------------------------

Three changes went in together:

- Supply pads moved to the slots in front of the macro rows and signal pads to the ends, so that no
  pad net must cross a macro.
- The four scan chains are stitched after global placement (``flow/scan_stitch.tcl``).
- Hold is repaired in func and then in shift, one mode at a time. With test_mode free, the clock muxes
  passed both clocks at once: hold repair put 1,337 buffers on sample inputs for misses of 2.4 ns that no
  mode has, and setup repair then met -7.26 ns at ``dec_data[1]`` over 4,932 endpoints.

=========================  ==========  ==========
slow corner                T04         T05
=========================  ==========  ==========
placed WNS (ideal clocks)  -0.01 ns    -0.02 ns
after the tree, setup      -0.262 ns   -0.083 ns
after the tree, hold       +0.059 ns   +0.023 ns
insertion                  3.928 ns    4.017 ns
global route overflow      19          160
global route WNS           -2.63 ns    -2.96 ns
after repair WNS           stopped     -2.14 ns
=========================  ==========  ==========

The 160 overflowing gcells of T05 lie over ``u_wfb[1]``, on seven nets between cells in the pocket
under that macro (west of ``u_dly_hi``) and cells north of it, which the router took straight over the
macro instead of through the gap. The rows left in the gap carried Metal1 rails, and with them a via
stack at each TopMetal1 strap across the gap's tracks; they are now removed, and the router's Metal2
derating in the gap is cut to 0.15. Detailed routing was not started on either run, since both
overflowed. Both ran on the RTL before the slicer reset and the Icarus rewrites.

R08 to R10: the RTL of 5d50c45, lane pairs, a wider gap
-------------------------------------------------------

R08 ran the new RTL (slicer reset, Icarus rewrites) on the T05 flow with the rows of the gap removed.
Global routing left 123 overflowing gcells, now in the gap itself, and -2.83 ns. At two lanes lane l
owns ``u_wff[l]`` and ``u_wff[l + 2]``, so every lane had one north and one south macro and its address,
write data and read data crossed the middle rows. R09 put each lane's pair in one row (second review,
FP2 cases) and the new clock tree in: overflow fell to 52 gcells, all in the gap, and -8.08 ns before
repair on the memory test's address logic, whose cells the placer spreads between all eight macros.
The repair after global routing first stopped on a supply net left dont_touch (ODB-0372); with that
released it reached -1.31 ns. R10 widened the gap to 280 um, so the macro rows set the core at 1,686 um
(1,629 um at 53%), and set the middle and lower rows 2 um apart, since the abutted SRAMs broke
Metal2 and Metal4 spacing along the seam in a trial DRC of the merged layout (2,765 M2.b markers).

=============================  ==========  ==========  ==========
slow corner                    R08         R09         R10
=============================  ==========  ==========  ==========
placed WNS (ideal clocks)      -0.14 ns    0.00 ns     -0.01 ns
insertion after the tree       3.957 ns    3.324 ns    3.765 ns
setup after the tree           -0.110 ns   -0.166 ns   -0.069 ns
global route overflow          123         52          0
WNS before repair              -2.83 ns    -8.08 ns    -1.29 ns
WNS after repair and reroute   stopped     -1.31 ns    -0.56 ns
overflow after reroute         \-          37          19
=============================  ==========  ==========  ==========

A trial with the router's Metal2 and Metal4 derating in the gap set to 0.0 (between R09 and R10) cut the
gap's capacity instead (2 and 9 tracks a gcell), and left 523 overflowing gcells; it was dropped.
Insertion grew in R10 with the larger core and misses 3.5 ns by 0.27 ns.

R10 detailed routing and R11
----------------------------

R10 routed with no violation in 21 minutes on eight threads (the count of router violations fell from
12,648 after the first pass to 0). Slack on global-route parasitics was
-0.574 ns and hold -0.069 ns at slow; extracted, the finish stage read setup -0.460 ns, hold -0.097 ns,
insertion 3.696 ns and skew 0.430 ns at slow. The router left 20 antenna violations.

R11 ran the reworked clock tree (root gates at the centre of their loads, leaf gate copies within
250 um, tree buffers moved towards their drivers, the test clock tapped after the first trunk buffer)
on the R10 placement, in a copy of the build folder. Before balancing its latest sink came at 3.29 ns,
against 3.80 ns in R10, where the fbf root gate's branch ran from the pad to the centre, back
south-west to the gate and north-east again to its flops.

==============================  ==========  ==========
slow corner                     R10         R11
==============================  ==========  ==========
insertion after the tree        3.765 ns    3.256 ns
skew after the tree             0.343 ns    0.369 ns
global route overflow           0           0
WNS after repair and reroute    -0.561 ns   -0.519 ns
router violations               0           0
WNS after detailed route        -0.574 ns   -0.510 ns
hold after detailed route       -0.069 ns   +0.081 ns
insertion after detailed route  \-          3.264 ns
skew after detailed route       \-          0.422 ns
==============================  ==========  ==========

The routed figures of this table use global-route parasitics. R11's ECO stopped on the first ECO script
(one tie cell without load, DRT-0222), so R11 has no GDS and no sign-off run; its tree goes into the next
full run.
