Floorplan at 53% (F1, F2)
=========================

R15 signed off on a core of 1,686 um, set by the 280 um gap between the middle macro rows, at 51%
starting utilization and a die of 2,430 um (5,904,900 um2). The specification asks for 53% and a die of
at most 5,630,000 um2. We judged two floorplans at global route, side by side at four threads each, on
the frozen RTL of 83571b4 from synthesis.

Crossing nets on R15
--------------------

``scripts/crossing_count.tcl`` on the R15 clock-tree database counts the nets with a driver on one side
of the middle rows and a load on the other, by the unit of the driver (the nearest named register or
macro behind it). All 266 pass the centre gap:

==========================================  ==============  ==============
driving unit                                north to south  south to north
==========================================  ==============  ==============
lane 0                                      62              8
lane 1 read-data registers in ``dfe_core``  \-              64
lane 1                                      2               33
``dly_line`` (samples to lane 0)            \-              31
``fbf``                                     \-              11
``mbist``                                   3               7
pads, TAP, boundary scan, reset sync        17              3
other and unnamed                           8               16
==========================================  ==============  ==============

Most of them follow from giving each lane its own channel: the host interface in the north reads and
writes lane 1's macros in the south, lane 0 takes its samples from the delay line in the south, and lane
1's terms go to ``fff_sum`` in the north. Placing units nearer their macros cannot remove these, so we did
not run that candidate. F2 removes the middle rows instead, which takes the count to zero.

Candidates
----------

F1 keeps R15's flow and rows with the gap that a 53% core leaves, 223.6 um, and all the routing relief
added since R09 (rows of the gap removed, Metal2 relief in the gap and one gcell row beyond its ends,
Metal4 adjustment 0.10, the middle rows 2 um apart). Its core was rounded up to whole rows, 1,629.60 x
1,632.96 um, so its die of 2,373 um (5,631,129 um2) missed the goal by 1,129 um2; F2 and the flow since
round to the nearest row.

F2 turns the feedback and delay-line SRAMs into columns on the west and east core edges, pins facing the
centre, and leaves the two rows of weight SRAMs on the north and south edges. The logic is one region.
Its core is 1,629.60 x 1,629.18 um (53.01% at the floorplan stage) and its die 2,370 um (5,616,900 um2).
The turned SRAMs' Metal4 supply pins run east to west, so a macro grid of TopMetal1 straps crosses them;
pdngen put 560 Metal4 vias on each turned 2P macro, as on the unturned ones. Setup repair at placement
stopped once on a supply net left dont_touch (ODB-0372, removing a repair buffer), so the placement stage
now releases the supply nets around it.

=============================================  ==========  ==========  ==========
slow corner unless noted                       R15         F1          F2
=============================================  ==========  ==========  ==========
core side (um)                                 1,686       1,630       1,630
starting utilization                           51%         53.0%       53.0%
nets across the middle rows                    266         274         0
placed WNS (ideal clocks)                      -0.03 ns    -0.01 ns    -0.00 ns
insertion after the tree                       3.174 ns    3.190 ns    3.280 ns
skew after the tree                            0.307 ns    0.316 ns    0.315 ns
global route overflow (gcells)                 0           48          0
WNS before repair                              -1.347 ns   -1.676 ns   -0.875 ns
WNS after repair                               -0.263 ns   -0.522 ns   -0.284 ns
hold at fast after repair                      -0.034 ns   -0.162 ns   -0.021 ns
antenna violations left by the repair loop     0           121         0
=============================================  ==========  ==========  ==========

F1's overflow lies in the gap and at its mouths (die x 1,066 to 1,303 um, y 1,109 to 1,267 um), on lane
1's read data, lane terms and the host write data, as in R08 and R09::

    Total          2442098        410606           16.81%             3 /  6 / 48
    bbox = (1260.0000, 1108.8000) - (1267.2000, 1116.0000)  capacity:14 usage:16 overflow:2

F2 routed globally with no overflow. Its worst paths after repair are reset recovery into the register
file behind a chain of buf_1 repair buffers (-0.284 ns), which the ECO stages resize, and its setup TNS
fell from -31.04 ns (F1) to -7.33 ns. We chose F2 and stopped F1 in its antenna repair; neither
candidate went to detailed routing. The design review of F2 is in doc/design_review.rst (FC rows).
