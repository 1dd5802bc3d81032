Release 1.2 runs from the clock tree to the GDS
===============================================

R24 took commit cd21a19 (trial P5 of runs/release12_cts.rst) from its clock tree database on through
routing and the ECO stages, with ``make signoff RUN=R24 THREADS=10`` in a clone of the commit whose
build folder was a copy of P5's. It was stopped in the hold ECO stage, once its routed database had
shown the full-load miss, to start R25 with the fix.

R24
---

Global route took 470 s and detailed route 936 s, with no router violation. Timing at the slow corner:

========================================  ======  ======  ======
step                                      setup   TNS     hold
========================================  ======  ======  ======
global route, after repair                -0.511  -9.93   -0.036
detailed route, global route parasitics   -0.509  -10.09  0.075
first ECO, extracted                      -0.113  -0.34   0.043
second ECO, extracted                     -0.360  -0.36   -0.027
========================================  ======  ======  ======

Release 1.1's R23 read -0.326 ns after global route repair and 0.000 ns after the second ECO. R24's one
miss after the second ECO is ``u_core.u_fbf.prod_qi[22]``, at -0.36 ns. The hold ECO stage, which also
repairs setup at sign-off's capacitance, did not run to its end.

signoff's power check on the routed database, before the ECO stages (``scripts/power_ratio --odb
6_route.odb``):

.. code-block:: text

   workload       total mW   macro mW     pad mW   cells mW    share   limit
   full load         66.74      12.32      8.988      45.43   100.0%
   one in four       21.59     0.5003      6.931      14.16    31.2%     40% ok
   idle              9.348   0.001204      6.214      3.133     6.9%     15% ok

The idle and one-in-four goals of release 1.2 hold, and full load misses 44.81 mW by 0.62 mW. The
breakdown of the same checks (``scripts/power_breakdown``) puts the difference in the ``core_clk`` tree
buffers, 14.42 mW against release 1.1's 13.01 mW, because the second ECO stage sized only the buffers
that no gate stops (136 in R24, 229 in R23). Trial P9 (runs/release12_cts.rst) sized every buffer on
R24's first ECO database, and R25 takes that change on.

R25
---

R25 is commit 66569e0, ``make signoff RUN=R25 THREADS=14`` in a clone of the commit whose build folder
is a copy of R24's. Every stage up to the first ECO has the same inputs as R24's, so make starts R25 at
the second ECO stage.
