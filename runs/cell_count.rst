Cell count and the lane count
=============================

The plan sizes the design by the lane count: we synthesize at four lanes first, count logic cells
without buffers and ties, and keep the lane count (2 or 4) that comes nearest the estimate of 31,000.

Runs
----

Both counts come from ``make synth`` with the same scripts (Yosys with the ABC area script, clock
gating and ``dfflibmap`` against the slow Liberty). The four-lane count is from commit ab96748 and
the two-lane count from a copy of that tree with ``LANES = 2`` in ``dfe_core``.

=====  ===========  =======  =======  =================  =====================
LANES  logic cells  flops    gates    nearest to 31,000  placed (R02, R03)
=====  ===========  =======  =======  =================  =====================
4      47,309       7,461    180      no (+16,309)       55.1%, WNS -0.99 ns
2      34,975       \-       \-       yes (+3,975)       55.6%, WNS -1.33 ns
=====  ===========  =======  =======  =================  =====================

The placement log of R03 gives 35,157 logic cells after repair::

    standard cells 43838 (763336.2 um2), logic cells without buffers and ties 35157
    UTILIZATION placed 55.6% (cells and macros 1461274 um2 over core 2628581 um2)
    worst slack max -1.33

Decision
--------

We build ``LANES = 2``. The per-stream rate is then 140 MHz x 2 / 64 = 4.375 Msym/s, which the
requirements accept. The locked bench goal of at most 16 core cycles per symbol was written for four
lanes; at two lanes the formula gives 32, so that goal stays open with this reason in the pending list.

With two lanes the 53% utilization bound still binds: the floorplan log gives a core of 1620.96 x
1621.62 um and a die of 2362 um square, against 1725 um and 2468 um at four lanes.

Not checked
-----------

The flop and gate counts of the two-lane synthesis were not read out. The timing figures are from
placement with ideal clocks and say nothing yet about the routed design.
