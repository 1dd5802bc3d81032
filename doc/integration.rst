Integration notes
=================

fairywren-dfe sits beside the sector card's radio FPGA. The FPGA sends four antennas of samples on a
source-synchronous DDR port and takes the decisions back on a 4-bit SDR port with a returned clock. A
host programs it over SPI, and a JTAG probe reaches its TAP. These notes list what the board must
provide and what the hand-off contains. Port-level timing and the register map are in the interface
specification.

Clocks
------

==========  ===========  ================================================================
clock       frequency    board requirement
==========  ===========  ================================================================
core_clk    140 MHz      free running whenever the part is in use, also during rst_n
smp_clk     50 MHz       forwarded by the FPGA with the sample data, asynchronous to core
tck         10 MHz max   from the JTAG probe, asynchronous to both
spi_sclk    10 MHz max   from the host, mode 0, oversampled on core_clk
==========  ===========  ================================================================

The core takes one frame per 16 core cycles at four lanes, and a back-to-back frame stream (one per
100 ns) is faster. The FPGA must keep to the rate contract: in every interval of T core cycles it
sends at most T x 4 / 64 + 6 frames, which allows 48 back-to-back frames from an empty input FIFO.
It can derive both clocks from one reference and pace bursts by count, or pace with margin against the
worst ppm difference. A frame sent beyond the contract is dropped whole and reported in STATUS[0] and
on ``irq``.

Sample source and decision receiver
-----------------------------------

Besides the rate contract, the FPGA's frame logic must keep two rules that the chip cannot check:

* A started frame is always sent whole, also across a reset of the FPGA's own frame logic. A frame cut
  short and followed by a gap is taken with the gap's beats, its missing link bits read as 0,
  with no loss tag and no status bit, so LMS trains on
  it and the receiver gets one decision word too many.
* At window offset o, each burst ends with o // 2 padding frames that carry the burst's link and no
  start marker. Their content is free. Without them the burst's last o // 2 symbols are never decided.

The receiver discards the first o // 2 decision words of every burst. They are warm-up words with code
0 in both streams, and the burst's decisions follow them in order. The host writes ``OFFSET`` between
bursts, since a new value applies only from the next burst start, and it changes ``mu_ff`` or
``mu_fb`` only while LMS is off or the equalizer is idle.

Board-level timing
------------------

* Sample port. Each beat is launched on a forwarded ``smp_clk`` edge, both edges, and must be valid
  at the pins from 4.0 ns after that edge until the next edge. Frames start on a rising edge and carry
  the strobe layout of the specification.
* Decision port. ``dec_data`` and ``dec_valid`` leave on the same edge as ``dec_clk``. The FPGA
  captures them on the next rising edge of ``dec_clk``. Its setup time plus the board skew between
  clock and data must fit in 8 ns, and its hold time plus skew in 0 ns.
* JTAG. The probe drives TMS and TDI so that they settle within 50 ns after TCK's rising edge, and it
  samples TDO on TCK's falling edge, one full period after the falling edge that launched it. A probe
  that samples TDO on the rising edge does not meet the budget.
* SPI. At most 10 MHz, with the frame timing of the interface specification. MISO is valid 35 ns after
  SCLK falls, so a host sampling on the next rising edge has 15 ns for board delay and setup.
* Loads. Every output is timed into 10 pF. A heavier load must be checked against the budgets above.

Resets
------

==========  ===========================  ================================================================
reset       minimum length               board requirement
==========  ===========================  ================================================================
rst_n       200 ns low                   core_clk and smp_clk should run while it is released; an SPI
                                         frame in progress at the release is ignored, so the host
                                         starts a new one 15 ns or more after it
trst_n      100 ns low                   low at power-up together with rst_n; afterwards it may stay
                                         high if the probe resets the TAP through TMS
==========  ===========================  ================================================================

After ``rst_n`` the part accepts no frames until the host sets ``CTRL.run``. No reset clears the
weights. The host writes them after power-up, after every MBIST run, and after an ``rst_n`` that fell
while the equalizer was running.

Supplies and pads
-----------------

The die is square with 52 pads, 13 on each side: 36 signal pads and 16 supply pads.

=============  =====  ===========================================================
supply pad     count  use
=============  =====  ===========================================================
VDD            5      core supply, 1.2 V nominal (1.08 V at the slow corner)
VSS            5      core ground
IOVDD          3      pad ring supply, 3.3 V nominal (3.0 V at the slow corner)
IOVSS          3      pad ring ground
=============  =====  ===========================================================

=====  =======  ========
side   signals  supplies
=====  =======  ========
N      8        5
E      10       3
S      9        4
W      9        4
=====  =======  ========

Every side has at least one core VDD and one core VSS pad, and the IO supply pads sit beside the
switching outputs. The signal inputs and outputs use 3.3 V CMOS levels. The static drop inside the
die is held under 2% per rail at 1.25 times full-load power. The package and board must add their own
drop budget on top.

Hand-off
--------

The hand-off is built by ``make`` from a clean checkout of the repository.

=====================  ==================================================================================
view                   content
=====================  ==================================================================================
GDS                    the whole chip with pad ring, bond pads, seal ring and fill
netlists               the synthesized netlist and the final netlist with scan, both of ``dfe_chip``
SDC                    one set per mode (func, shift, capture)
LEF                    abstract of ``dfe_chip``
Liberty                timing model of ``dfe_chip`` at the slow and fast corners
SPEF                   extracted parasitics of the final layout at the slow and fast corners
power reports          idle, one burst slot in four, and full load, with standard-cell power separated
IR report              static drop per rail and the drop map at 1.25 times full load
scan simulation        a shift through every chain on the final netlist
BIST simulation        an MBIST run on the final netlist, started from the TAP and from SPI
sign-off report        the result of the sign-off run for ``dfe_chip``
=====================  ==================================================================================

None of these views has been built yet. The README gives the status of each target against its
measured result once the first full run exists.
