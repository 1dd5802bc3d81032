Run table
=========

One row per flow run that decided something. Slack is at the slow corner in ns, setup with ideal
clocks until the clock tree exists. Area is standard-cell area without fill. A dash means the stage
was not reached, so the figure does not exist yet.

=====  ==========  ====================  ======  ========  =====  ========  =====  ===========  ==================
run    commit      stage reached         WNS     TNS       hold   overflow  DRC    cell area    record
=====  ==========  ====================  ======  ========  =====  ========  =====  ===========  ==================
R01    c1ed63b+    synthesis, LANES = 4  \-      \-        \-     \-        \-     880,000 um2  cell_count.rst
R02    ab96748     detailed placement    -0.99   -9.74     \-     \-        \-     943,911 um2  cell_count.rst
R03    066a720     detailed placement    -1.33   -31.83    \-     \-        \-     763,336 um2  cell_count.rst
=====  ==========  ====================  ======  ========  =====  ========  =====  ===========  ==================

R01 and R02 are at four lanes and R03 at two. Hold, overflow and DRC wait for the clock tree and routing.
