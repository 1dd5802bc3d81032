Timing constraints
==================

One SDC, ``constraints/dfe_chip.sdc``, holds the constraints of ``dfe_chip`` in all three modes. The
mode comes from the Tcl variable ``SIGNOFF_MODE``, or else from the environment variable of that name,
and is ``func`` when neither is set. The same file is read before and after the clock tree. When
``::clock_tree_built`` is 1 it propagates every clock, otherwise the clocks stay ideal. The SDC is
release 1.0's, and release 1.1 uses it unchanged.

Clocks
------

=========  ===================================  =========  ============  =====  ===============
clock      source                               period     setup unc.    hold   modes
=========  ===================================  =========  ============  =====  ===============
core_clk   port ``core_clk``                    7.14 ns    0.2 ns        50 ps  func
smp_clk    port ``smp_clk``                     20 ns      0.4 ns        50 ps  func
dec_clk    generated on port ``dec_clk`` from   20 ns      0.4 ns        50 ps  func
           smp_clk, divided by 1
tck        port ``tck``                         100 ns     0.4 ns        50 ps  all
scan_clk   port ``core_clk``                    40 ns      0.2 ns        50 ps  shift, capture
=========  ===================================  =========  ============  =====  ===============

Cell and net delays carry a 5% derate, early and late, on clock and data paths. In scan modes the
sample domain runs on ``core_clk`` through ``u_smp_clk_mux``, so core_clk, smp_clk and dec_clk do not
exist there.

``dec_clk`` is the forwarded clock of the decision port. It is created on the output port itself, so
its latency includes the tree branch, the boundary cell and the pad, and the decision outputs count
from that pin.

Port budgets
------------

The specification gives every clocked budget at the pads, counted from the clock edge at its own pin.
A plain ``-clock`` delay does exactly that. ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``
would count from the mean arrival at the registers instead and move the ``-min`` budget by the
insertion delay, so the SDC does not use it.

=====================  ===============  ==============  ======  =====  ==================================
ports                  modes            clock edge      max     min    left inside the chip
=====================  ===============  ==============  ======  =====  ==================================
smp_data, smp_frame    func             smp_clk, both   4.0 ns  0 ns   10 - 4.0 = 6 ns to the next edge
dec_data, dec_valid    func             dec_clk rise    8.0 ns  0 ns   20 - 8.0 = 12 ns from smp_clk
tms, tdi               all              tck rise        50 ns   0 ns   50 ns
tdo                    all              tck fall        50 ns   0 ns   50 ns, about 44 ns of slack
smp_data[3:0]          shift, capture   scan_clk rise   10 ns   0 ns   30 ns (scan_in)
dec_data, dec_valid    shift, capture   scan_clk rise   10 ns   0 ns   30 ns (scan_out)
=====================  ===============  ==============  ======  =====  ==================================

Every input is driven by ``sg13g2_buf_8`` and every output carries 10 pF. The Liberty files count
capacitance in pF, so the SDC writes ``set_load 10.0``.

Sample port. Each beat is launched on one edge of ``smp_clk`` and captured in ``smp_rx`` on the next
edge of the other sense, so the input delays stand on both edges (``-clock_fall -add_delay``). OpenSTA
pairs a rising launch with the following falling capture for setup and with the same rising edge for
hold, which is the real relation in both cases. Hold at ``-min 0`` needs a data delay of at least the
clock insertion plus the flop's hold, which the flow adds.

Decision port. ``dec_tx`` and ``dec_clk`` leave on the same ``smp_clk`` edge and the receiver captures
on the next rising edge, which is OpenSTA's default relation. Hold at ``-min 0`` is about -0.4 ns at the
fast corner without ``dly_fixed``, whose three delay cells give at least 0.72 ns.

TDO. The probe samples TDO on the falling edge of TCK one period after the falling edge that launched
it. The output delay therefore refers to the falling edge (``-clock_fall``). From a falling launch edge
to a falling reference edge, OpenSTA takes one full period for setup and the same edge for hold, which
is exactly the probe's timing, so no multicycle path is needed. Against the rising edge the budget
would be 0 ns (design review DR-10).

Scan ports. These budgets are ours, not the specification's. The tester drives ``smp_data[3:0]`` and
strobes ``dec_data[3:0]`` and ``dec_valid`` within 10 ns of the scan_clk edge at the pins, which leaves
30 ns of the 40 ns shift period for the pad, the tree and the flop. The sign-off configuration must
carry them as ``[[timing.port]]`` entries for shift and capture.

Asynchronous pins
-----------------

A pin with no clock on the board keeps a bound, ``set_max_delay -ignore_clock_latency`` from or to its
port, and has no hold check (``set_false_path -hold``).

=====================  ================  ============================================================
pin                    bound             derivation
=====================  ================  ============================================================
spi_sclk, spi_mosi,    7.14 ns           spi_mosi holds 15 ns after the rising edge of spi_sclk, and
spi_cs_n                                 the synchroniser may take one core period to see that edge,
                                         so the two pad paths may differ by at most 7.86 ns
spi_miso               6.4 ns            valid 35 ns after a falling edge, less four core periods
                                         (28.56 ns) for synchroniser, edge detection and register
irq                    7.14 ns           level output of a flop, one core period
trst_n                 50 ns             resets the TAP alone and is released with TMS high
rst_n, func            7.14 ns           reaches only the ``rst_sync`` flops, whose release is
                                         synchronised again
rst_n, capture         20 ns             bypasses ``rst_sync`` into every flop, and the tester moves
                                         it half a scan period away from the capture edge
dec_clk, shift and     40 ns             carries scan_clk, which the tester does not sample
capture
=====================  ================  ============================================================

The SDC's comment on ``trst_n`` has it reach the ``core_clk`` end of the TAP's MBIST start through
``rst_sync``. That describes release 1.0. In release 1.1 ``trst_n`` reaches only the TAP, the boundary
register and the new tck flop that retimes the MBIST start strobe (``tap_mbist_start_n``), under the
same 50 ns bound.

OpenSTA counts a synchroniser's data pin that has no clocked arrival as an unconstrained endpoint. The
SPI inputs therefore also get an input delay of 0 against the clock that samples them (core_clk, or
scan_clk in scan modes). The bound above replaces the setup check that this brings.

Crossings
---------

core_clk, smp_clk with dec_clk, and tck are asynchronous in func, and scan_clk and tck are
asynchronous in the scan modes. Every path between two of them keeps a bound from the launching clock
pin, and its hold check is removed. We declare no clock groups, because ``set_clock_groups`` removes the
bound, and with ``-allow_paths`` it adds nothing in OpenSTA.

==========================  ========  ===========================================================
between                     bound     derivation
==========================  ========  ===========================================================
core_clk and smp_clk        7.14 ns   Gray pointer bits settle within one period of the faster
                                      clock, so a sample never catches two changing bits. A FIFO word
                                      is written with its pointer and read two core cycles later at
                                      the earliest, so 7.14 ns leaves one cycle to spare.
core_clk and tck            7.14 ns   MBIST start (``pulse_sync`` in release 1.0, the retimed
                                      strobe into ``strobe_sync`` in 1.1) and the MBIST status
                                      read in Capture-DR, which is static once a run has ended
                                      (a capture during a run may take either value of a bit
                                      that changes)
smp_clk and tck             20 ns     boundary cells on the sample pins and on the decision port in
                                      EXTEST, where the pad outputs also carry their 8 ns delay
scan_clk and tck            40 ns     boundary cells and MBIST in the scan modes
==========================  ========  ===========================================================

Scan modes
----------

The mode is set by case analysis. ``test_mode`` is the output of a register in the TAP that drives the
select of ``u_smp_clk_mux`` directly. Synthesis names that register after whichever alias of its net it
keeps (in the flow's netlist it is ``u_core.g_scan_mux[0].u_scan_mux.sel$_DFFE_NN0P_``), but the mux
instance ``u_core.u_smp_clk_mux.u_cell`` keeps its RTL name through flattening. The SDC therefore
starts from that select pin, takes the registers that start its fan-in cone (``get_fanin
-startpoints_only``), and holds the one output pin of theirs that lies in the cone. Buffers that the flow
adds on the net do not change the result. The SDC stops with an error unless it finds exactly one pin.

======================  ======  ======  ========  ==============================================
held                    func    shift   capture   reason
======================  ======  ======  ========  ==============================================
test_mode register      0       1       1         the SCAN instruction selects the scan modes
smp_frame (scan_en)     free    1       0         scan enable
rst_n                   free    1       free      a reset during shift would clear the chains
smp_clk,                free    0       0         unused in scan modes, held low by the tester
smp_data[15:4]
======================  ======  ======  ========  ==============================================

In func the A1 to X arc of ``u_smp_clk_mux`` is also disabled. OpenSTA's clock network ignores the
constant select and would report core_clk on every sample-domain register (1,684 of them) as a second
clock. The case analysis already keeps that arc out of every path, so the disabled arc times nothing
less.

Exceptions
----------

The SDC has no multicycle path and no false path. One bound loosens paths inside one clock: in func,
the scan data pins (SCD) of the chain heads, which the flow stitches to ``smp_data[3:0]`` behind the
delay cells that shift hold needs, are bounded by one sample period (``set_max_delay 20.0
-ignore_clock_latency``) in place of their capture clock's setup check. In run R13 two of the four heads are
sample-domain flops, so the bound acts inside smp_clk. Its proof is ``scripts/scan_enable``: on the
final netlist and under this SDC's func case analysis, every SCE pin of the scan flops and clock gates
is at logic 0, so no data is captured through SCD. The check fails on the SDC without its case
analysis on test_mode (``make test-check-scan-enable``). Hold on those pins stays timed. Every
exception carries a comment in the SDC. What covers each kind is listed below.

==============================  ============================================================
exception                       covered by
==============================  ============================================================
case analysis on test_mode      the testbench's JTAG run (SCAN sets and clears test_mode), and
                                the scan shift simulation through every chain
case analysis on scan_en,       the scan shift simulation, which holds these pins as stated
rst_n, smp_clk, smp_data[15:4]
crossing bounds, no hold        sign-off's crossings check for the synchroniser structure, and
                                the testbench's FIFO, reset and pulse runs for Gray coding and
                                data stability, which that check does not judge
asynchronous pin bounds         the SPI and reset runs of the testbench, at the rates above
disabled mux arc (func)         the same case analysis, which holds the select at 0
chain-head SCD bound (func)     ``scripts/scan_enable``: every scan enable at 0 in func
==============================  ============================================================

Checks run
----------

We read the SDC in each mode on a scratch synthesis of the full RTL (slow corner, ideal clocks, and
once with ``clock_tree_built`` set), and ran ``signoff run --early`` on the flow's synthesized netlist
and on its floorplan database after scan insertion. No clock tree, parasitics or hold repair existed
yet, and high-fanout nets were unbuffered, so the slack figures say little (worst setup -31.6 ns in
func on the 701-load read pointer of ``smp_fifo``).

==================================  ====================================================================
check                               result
==================================  ====================================================================
test_mode pin, all modes            exactly one pin found in both netlists
check_setup, func                   no unconstrained endpoint but ``dec_clk``, the forwarded clock's own
                                    source, and no delay on rst_n, trst_n, irq and spi_miso, which
                                    set_max_delay bounds
check_setup, shift and capture      no unconstrained endpoint, and no delay on trst_n, rst_n (capture),
                                    dec_clk, irq and spi_miso, which set_max_delay bounds
signoff early, netlist              lock, constrained (26 items) and exceptions (34, each with a reason
                                    and matching paths, no blanket) pass, and sdc fails in shift and
                                    capture only, because no ``[[timing.port]]`` gives the scan budgets
signoff early, scan database,       lock, constrained, sdc (31 items) and exceptions pass, verdict
with the scan budgets added         PARTIAL, the best an early run gives
==================================  ====================================================================

Not run: the whole sign-off timing with a built tree and extracted parasitics, which alone judges the
pin budgets against the real clock arrivals, the latencies and the slack.
