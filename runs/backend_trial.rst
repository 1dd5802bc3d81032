Trial of the back-end scripts (T01, T02)
========================================

The clock tree and routing scripts were first run on the four-lane placement (R02), while the two-lane
design was being timed. The figures show how the scripts behave and are not those of the current design.

Clock tree (T01)
----------------

The stock tree builder gave 4.73 ns of insertion and 2.86 ns of skew at the slow corner, because it
builds a deep tree under every clock gate and balances no gate level against another. ``flow/cts.tcl``
now gives each gate a strong buffer beside it, a fanout-8 tree on every clock net with registers, SRAM
clock pins and gates on separate branches, repeaters on long wires, and delay cells on early branches
aiming the SRAM clock pins about 0.15 ns ahead of their registers.

=========================  ======  ======
figure (placement RC)      slow    fast
=========================  ======  ======
insertion (ns)             3.760   1.772
skew, every sink (ns)      0.300   0.214
worst SRAM advance (ns)    0.180   0.091
setup WNS (ns)             -0.354  +3.586
hold WNS (ns)              +0.038  +0.017
=========================  ======  ======

Every one of the 2,682 clock nets has a fanout of 8 or less. Insertion misses 3.5 ns at the slow corner.
The longest branch runs through the fbf root gate, placed about 600 um from its registers, so the root
gates must be placed beside their flops.

Global route (T02)
------------------

Global routing left 80 overflows, 42 on Metal4 and 34 on Metal5, at the east ends of the ``u_wfb[1]``
and ``u_dly_hi`` rows against the core ring. Before repair the slow corner read WNS -3.41 ns, TNS
-432 ns, with a NAND4 driving 0.09 pF at 1.66 ns slew on the way to ``fb_upd``. The repair that followed
spent 20 minutes on hold and then stopped::

    [ERROR GRT-0232] Routing congestion too high.

Detailed routing, the finish stage and the GDS have not run. Next: soft blockages or wider gaps at the
two row ends, root gates placed with their flops, and hold judged with one corner loaded for the
forwarded decision outputs.

Global route of the two-lane design (T03)
-----------------------------------------

The same scripts ran on the clock tree of R05 (R07). Global routing left 398 overflows although the
layers are little used::

    Metal2          286598         83403           29.10%             0 /  1 / 30
    Metal4          699039         99976           14.30%             0 /  2 / 355
    Total          2387708        443145           18.56%             4 /  3 / 398
    TIMING after global route slow, setup WNS -4.560 TNS -659.02, hold WNS -0.386 TNS -2.00

The overflow is local, at the row ends against the core ring as in T02, and setup falls from -0.10 ns
with placement parasitics to -4.56 ns with routed ones, so long nets dominate. The hold repair that
followed (582 endpoints, worst at a scan enable pin of ``smp_fifo``) was stopped when the session's
time ran out. Detailed routing was not started, as the flow's rule requires no overflow first.
