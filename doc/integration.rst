Integration notes
=================

``dfe_chip`` is one flat chip in IHP SG13G2, an equalizer core inside a ring of 52 pads. On the sector
card it sits beside the radio FPGA, which sends four antennas of samples on a 16-bit DDR port with a
forwarded 50 MHz clock and takes the decisions back on a 4-bit SDR port with a returned clock. A host
programs the chip over SPI, and a JTAG probe or a tester reaches its TAP, boundary scan, scan chains and
memory test. The core runs at 140 MHz from its own clock pad with two multiply-accumulate lanes and
decides one symbol per stream every 32 core cycles (4.375 Msym/s).

What is seen at each port and register is specified in the interface specification, and the design
behind it in the specification.

Pads
----

The die is square with 13 pads on each side, 36 signal pads and 16 supply pads, a corner cell in each
corner, a seal ring and fill. The pad cells are 80 um wide and 180 um deep, each with a 70 um square
bond pad between it and the die edge. The die is 2,370 um square (run R19), and the bond pad positions
are taken from the LEF of the released run.

Slots are counted from west to east on the north and south sides and from south to north on the east
and west sides. Slot 1 of the west side and slot 1 of the south side meet at the south-west corner,
where ``smp_clk`` enters.

====  ==========  ============  ============  ============
slot  north       east          south         west
====  ==========  ============  ============  ============
1     tck         VSS           smp_data[7]   smp_clk
2     tms         spi_sclk      smp_data[8]   smp_data[6]
3     tdi         spi_cs_n      smp_data[9]   smp_data[5]
4     trst_n      spi_mosi      smp_data[10]  smp_data[4]
5     IOVDD       spi_miso      smp_data[11]  smp_data[3]
6     VDD         IOVSS         VDD           VSS
7     VSS         VDD           VSS           VDD
8     IOVSS       dec_data[0]   IOVDD         smp_data[2]
9     VDD         dec_data[1]   VSS           smp_data[1]
10    tdo         dec_data[2]   smp_data[12]  smp_data[0]
11    rst_n       dec_data[3]   smp_data[13]  smp_frame
12    core_clk    dec_valid     smp_data[14]  IOVDD
13    irq         dec_clk       smp_data[15]  IOVSS
====  ==========  ============  ============  ============

Each signal pad is the instance ``u_pad_`` followed by its port name (``u_pad_smp_data_7`` for
``smp_data[7]``).

======================  =====  ===================================================================
pad cell                count  pads
======================  =====  ===================================================================
sg13g2_IOPadIn          27     core_clk, rst_n, tck, tms, tdi, trst_n, smp_clk, smp_frame,
                               smp_data[15:0], spi_sclk, spi_cs_n, spi_mosi
sg13g2_IOPadOut16mA     7      irq, dec_clk, dec_valid, dec_data[3:0]
sg13g2_IOPadTriOut16mA  2      tdo, spi_miso
sg13g2_IOPadVdd         5      VDD
sg13g2_IOPadVss         5      VSS
sg13g2_IOPadIOVdd       3      IOVDD
sg13g2_IOPadIOVss       3      IOVSS
======================  =====  ===================================================================

The input pads have no pull resistor, and the board must drive each input, ``trst_n`` included.
``tdo`` is driven only in Shift-IR and Shift-DR, and ``spi_miso`` only while the SPI slave is selected.
Where the receiver needs a level outside those times, the board holds the net with a resistor.

Supplies
--------

============  =====  =========================  =======  ==========  ==========
supply        pads   instances                  typical  slow        fast
============  =====  =========================  =======  ==========  ==========
VDD           5      u_pad_vdd_0 to _4          1.20 V   1.08 V      1.32 V
VSS           5      u_pad_vss_0 to _4          0 V
IOVDD         3      u_pad_iovdd_0 to _2        3.3 V    3.0 V       3.6 V
IOVSS         3      u_pad_iovss_0 to _2        0 V
============  =====  =========================  =======  ==========  ==========

VDD and VSS supply the core, and IOVDD and IOVSS the pad ring. Each side has at least one VDD and one
VSS pad, and a core ring on TopMetal1 and TopMetal2 joins all ten. The signal pads switch at the IOVDD
level.

The static drop inside the die must stay under 2% per rail at 1.25 times full-load power. In run R19 it
is 0.614% on VDD and 0.570% on VSS at that power. The package and the board need a separate drop budget
on top of this.

Power in run R19, on the full-load workload at the typical corner, is 65.3 mW, of which 44.0 mW is
standard cells, 12.3 mW the SRAMs and 9.0 mW the pads. Idle standard-cell power is 14.4% of full load,
and with one burst slot in four it is 36.6%.

Release 1.2 (commit a4fe0f9, release run R28) changes the power figures and nothing else that the
board sees: no port, pad, register, register field or integration rule changes, and its LEF's pins and
pad ring are release 1.1's. R28 reads, on the bench's workloads at the typical corner: full load 61.6 mW,
of which 40.4 mW is standard cells, 12.3 mW the SRAMs and 9.0 mW the pads; idle 8.8 mW for the whole
chip, of which 2.6 mW (6.4% of full load) is standard cells and 6.2 mW the pads; one burst slot in
four 19.9 mW, with standard cells at 30.8% of full load. Release 1.1's run R23 read 66.1 mW at full
load and 12.6 mW in idle. An SPI frame keeps the sequencer's root clock gate open for about 340 core
cycles, so a host that polls over SPI in idle adds clock power for those cycles; the idle figure has no
SPI traffic. Static IR in R28 at 1.25 times full load: VDD 0.567%, VSS 0.522%.

Board loads and the pad tables
------------------------------

Each output is timed into a 10 pF board load, and each input is driven by an ``sg13g2_buf_8`` model of
the board driver. The pads' Liberty tables cover these ranges:

======================  ===========================  =========================  =========================
pad cell                table range at the pad       pad-pin capacitance        at the board load
======================  ===========================  =========================  =========================
sg13g2_IOPadOut16mA     load 1 to 15 pF              none                       10 pF, inside the tables
sg13g2_IOPadTriOut16mA  load 1 to 10 pF              0.249 pF slow, 0.241 pF    10.25 pF, beyond the
                                                     typical, 0.235 pF fast     tables
sg13g2_IOPadIn          input transition 0.12 to     0.22 pF                    inside for a board edge
                        3.5 ns                                                  of 3.5 ns or less
======================  ===========================  =========================  =========================

``tdo`` and ``spi_miso`` use tri-state pads. Their pad pins carry the board's 10 pF and the pad's own
0.25 pF, 10.25 pF in all (10,250 fF at slow and 10,240 fF at typical and fast in run R19), while their
tables end at 10 pF. Their delay and transition at a 10 pF board load are therefore extrapolated beyond
the tables. Linear extrapolation from the last two table points adds about 0.04 ns of delay and 0.08 ns
of transition at the slow corner. No tri-state pad of the kit has longer tables (the TriOut and InOut
pads at 4, 16 and 30 mA all end at 10 pF), and no choice of pad removes this.

The ``max_capacitance`` of each output pad pin lies below the board load (2.10 pF for the 16 mA output
pad and 2.22 pF for the tri-state pad at slow). The sign-off configuration holds these pad pins to their
tables' range instead. A board load above 10 pF must be checked against the port budgets below, and for
``tdo`` and ``spi_miso`` it lies further outside the tables.

Clocks
------

==========  ==============  ================  ===================================================
clock       pin             frequency         board source and relationship
==========  ==============  ================  ===================================================
core_clk    core_clk        139.9 to 140 MHz  the board, asynchronous to every other clock
smp_clk     smp_clk         17.5 to 50 MHz    forwarded by the FPGA with the samples,
                                              asynchronous to core_clk and tck
dec_clk     dec_clk, out    as smp_clk        smp_clk returned from the branch that clocks the
                                              decision port
tck         tck             at most 10 MHz    JTAG probe or tester, asynchronous to the others
spi_sclk    spi_sclk        at most 10 MHz    host, oversampled on core_clk and clocking no flop
scan_clk    core_clk        25 MHz            tester, in the scan modes only, asynchronous to tck
==========  ==============  ================  ===================================================

Below 139.9 MHz the ``spi_miso`` delay (four ``core_clk`` periods plus 6.4 ns) exceeds 35 ns, and below
17.5 MHz the decision port (one word per four ``smp_clk`` cycles) falls behind the core (one word per 32
core cycles).

The constraints take every clock with a 50% duty cycle. They allow 0.2 ns of setup uncertainty on
core_clk and scan_clk, 0.4 ns on smp_clk, dec_clk and tck, and 50 ps of hold uncertainty on all
clocks. A board clock with more jitter or duty-cycle error must be checked against the port budgets.
``core_clk`` and ``smp_clk`` run whenever the chip is in use, and both must be running when ``rst_n``
is released.

The three board clocks are asynchronous to each other. The board may choose their phases freely,
because the chip synchronizes each functional crossing between them. The one relation that the FPGA
keeps is the rate contract below.

Port budgets
------------

Clocked budgets count at the pins from the clock edge at its own pin. The first four rows are the
specification's, and the two scan rows are the project's budgets for the tester.

=========================  ==============  ===============  =====================================================
ports                      modes           clock edge       budget at the pins
=========================  ==============  ===============  =====================================================
smp_data[15:0], smp_frame  func            smp_clk, both    valid from 4.0 ns after the forwarded edge that
                                                            launches the beat until the next forwarded edge
dec_data[3:0], dec_valid   func            dec_clk rising   change no earlier than the dec_clk edge that launches
                                                            them and are valid 8.0 ns before the next rising edge
tms, tdi                   all             tck rising       settled 50 ns after the rising edge, sampled on the
                                                            next rising edge
tdo                        all             tck falling      launched on a falling edge and valid 50 ns before the
                                                            next falling edge
smp_data[3:0] (scan in)    shift, capture  scan_clk rising  settled 10 ns after the edge, held to the next edge
dec_data[3:0], dec_valid   shift, capture  scan_clk rising  valid 10 ns before the next rising edge
=========================  ==============  ===============  =====================================================

The FPGA captures the decisions on the next rising edge of ``dec_clk``, so its setup time plus the board
skew between ``dec_clk`` and the data must fit in 8 ns, and its hold time plus that skew in 0 ns.

The JTAG probe samples TDO on the falling edge of TCK one full period after the falling edge that
launched it. A probe that samples TDO on the rising edge does not meet the budget.

The SPI, reset and interrupt pins have no clock on the board:

==================  ============================================================================
pin                 requirement
==================  ============================================================================
spi_sclk            mode 0 (CPOL 0, CPHA 0), at most 10 MHz, high and low for 50 ns or more
spi_cs_n            low 50 ns or more before the first rising edge of spi_sclk and after the
                    last falling edge, high 100 ns or more between frames
spi_mosi            stable from 15 ns before to 15 ns after each rising edge of spi_sclk
spi_miso            valid at most 35 ns after a falling edge of spi_sclk, which leaves 15 ns for
                    the board and the host's setup at 10 MHz
irq                 level, active high, from a flop and free of glitches
rst_n, trst_n       asynchronous, active low (section on resets)
==================  ============================================================================

A high time of ``spi_cs_n`` under 100 ns lies outside the interface, because a high level that lasts
one ``core_clk`` period can already end a frame.

Sample source and decision receiver
-----------------------------------

The FPGA's frame logic keeps three rules that the chip cannot check:

* Rate. In every interval of T core cycles it sends at most T x 2 / 64 + 6 frames, and a frame counts in
  the interval when all five of its ``smp_clk`` cycles lie in it. A back-to-back stream (one frame per
  100 ns) is faster than the core, and at most 10 back-to-back frames may follow an empty input FIFO.
  Deriving both clocks from one reference and pacing bursts by count keeps the contract, and so does
  pacing with margin for the worst frequency difference. A frame beyond the contract may find the input
  FIFO full. It is then dropped whole and sets STATUS[0] (overflow), with ``irq`` if enabled, and the
  next frame taken carries the loss tag.
* Whole frames. A started frame is always sent whole, also across a reset of the FPGA's own frame
  logic. A frame cut short and followed by a gap is taken with the gap's beats as its missing bits,
  with no loss tag and no status bit. LMS then trains on it, and the receiver gets one decision word
  too many.
* Padding. At window offset o, each burst ends with o // 2 padding frames that carry the burst's link
  and no start marker. Their content is free. Without them the burst's last o // 2 symbols are never
  decided.

The receiver discards the first o // 2 decision words of every burst. They are warm-up words with code 0
in both streams (the word is link x 4096), and the burst's decisions follow them in order. It also
discards a word with fewer than four valid nibbles, which a reset has cut.

The host writes ``OFFSET`` between bursts, because a new value applies only from the next burst start.
It changes ``mu_ff`` or ``mu_fb`` only while LMS is off or the equalizer is idle, because each LMS step
uses the value in the register in the cycle in which it is computed.

Resets
------

=========  ==========================  =========================  ==============================================
reset      source                      minimum length             what it clears
=========  ==========================  =========================  ==============================================
rst_n      pad, asserted               200 ns low                 every flop except the TAP's, the retimed MBIST
           asynchronously                                         start strobe and the spi_cs_n synchronizer,
                                                                  including both FIFOs' pointers and the
                                                                  core_clk end of the MBIST start
trst_n     pad, asserted               100 ns low                 the TAP (as do 5 TCK cycles with TMS high) and
           asynchronously                                         the retimed MBIST start strobe, both on tck
dp_reset   CTRL[2]                     64 core_clk cycles         sequencer, delay-line control, lanes,
                                                                  feedback filter and slicer
sp_reset   CTRL[3]                     16 smp_clk cycles          sample receiver and decision transmitter
=========  ==========================  =========================  ==============================================

A software reset is set by one SPI frame and cleared by another, so it always lasts 2.4 us or more at
10 MHz. No reset clears the SRAMs. The weights after power-up are unknown, and the host rewrites them
after every MBIST run and after an ``rst_n`` that fell while the equalizer was running, because a word
being written when ``rst_n`` falls may be corrupt.

Power-up:

1. Hold ``rst_n`` and ``trst_n`` low together while the supplies come up. ``trst_n`` must be low at
   power-up, so that the TAP and its retimed MBIST start strobe begin in a known state.
2. Start ``core_clk`` and ``smp_clk``, and release ``rst_n`` once it has been low for 200 ns or more.
   Release ``trst_n`` with TMS held high.
3. Begin the first SPI frame with ``spi_cs_n`` falling 15 ns or more after the release of ``rst_n``.
   The host can read ``ID`` (0xD5E1) and ``CONFIG`` (2 lanes) to check the part.
4. Run MBIST if wanted, then write the weights, ``OFFSET`` and ``IRQ_EN``, and set ``CTRL.run`` (and
   ``CTRL.lms_en``). Frames sent before ``CTRL.run`` is set are dropped without a status bit, and the
   first frame taken afterwards carries the loss tag.

``rst_n`` alone in operation abandons every transfer. An SPI frame whose ``spi_cs_n`` fell 5 ns or more
before the release is ignored whole, with ``spi_miso`` undriven, and one whose ``spi_cs_n`` falls 15 ns
or more after the release is accepted. A frame between the two is accepted whole or ignored whole. A
pending weight access is lost, the sample receiver waits for a start pattern, and the decision word
being sent is cut. An MBIST run stops with done and fail cleared, also with ``core_clk`` stopped. A start
from the TAP runs once, is lost, or starts a run that ``rst_n`` stops, by the time of its TCK edge E (the
rising edge that leaves Update-DR) against the reset, and it never runs twice (specification, resets).
A start whose strobe is still active at the release is lost, however long TCK then stays in
Run-Test/Idle, and a start held in Update-DR across the reset is taken at its E. A tester that needs
the run takes E past the specification's bound after the release, with ``core_clk`` running. The TAP
is not affected.

``trst_n`` alone abandons a TAP shift and puts the TAP in Test-Logic-Reset with IDCODE in the
instruction register. EXTEST and SCAN end, and the pads return to the core. It may fall at any time,
and it never starts or stops an MBIST run. A ``trst_n`` that falls at or before E cancels the start, and
a start whose E came earlier runs once or not at all by the specification's bound, never twice. After
power-up ``trst_n`` may stay high if the probe resets the TAP through TMS.

``dp_reset`` alone keeps SPI working and serves a pending weight access. Sample frames are dropped and
the first one taken afterwards carries the loss tag. Words already in the decision FIFO are still sent.

``sp_reset`` alone keeps SPI working. A sample frame already admitted is written whole and later frames
are dropped. The decision word being sent is cut (``dec_valid`` goes low), the decision FIFO is
drained, and the first word sent after the release is whole.

Resets together:

* ``rst_n`` clears CTRL, so it also ends both software resets.
* ``dp_reset`` and ``sp_reset`` together drain both FIFOs and may be released in either order.
* ``trst_n`` and ``rst_n`` clear separate logic, and no ``core_clk`` flop takes ``trst_n``. Together,
  in either order, they start no MBIST run that the TAP did not request.
* A scan session ends with ``rst_n`` low, falling no later than ``trst_n`` (section on scan).

Test access
-----------

The TAP follows IEEE 1149.1 with a 5-bit instruction register. TMS and TDI are sampled on the rising
edge of TCK, and TDO changes on the falling edge. Capture-IR loads 5'b00001. Bit 0 of a code is the
first bit shifted in, and codes not listed select BYPASS.

==============  ==========  ==================  ======  ========================================
instruction     code        data register       length  effect
==============  ==========  ==================  ======  ========================================
EXTEST          5'b00000    boundary scan       32      output pads driven from the cells
SAMPLE/PRELOAD  5'b00001    boundary scan       32      none on the pads
IDCODE          5'b00010    IDCODE              32      none, selected after reset
SCAN            5'b01000    BYPASS              1       test_mode = 1 from Update-IR
MBIST           5'b01001    MBIST               16      a run starts on Update-DR with bit 0 = 1
BYPASS          5'b11111    BYPASS              1       none
==============  ==========  ==================  ======  ========================================

IDCODE is 32'h1D5E10FB, with version 0x1, part number 0xD5E1 and manufacturer 0x07D. The boundary-scan
register covers every signal pad but the five JTAG pads, with one control cell for ``spi_miso``. Its
cell order and the action of each TAP state are in the interface specification (section on the test
access port).

Scan
~~~~

The tester loads SCAN through the TAP and holds ``trst_n`` high for the whole session. In test mode the
pins change their use:

=================  ===========================================================================
pin                use in test mode
=================  ===========================================================================
core_clk           scan clock of all scanned flops, at most 25 MHz (40 ns)
smp_frame          scan enable, 1 in shift and 0 in capture
smp_data[3:0]      scan inputs of chains 0 to 3
dec_data[3:0]      scan outputs of chains 0 to 3
rst_n              bypasses the reset synchronizers, held high while shifting and moved
                   half a scan period (20 ns) away from the capture edge
smp_clk,           held low
smp_data[15:4]
=================  ===========================================================================

In release 1.1 the four chains hold 1,598 flops each, stitched by location (release 1.0: 1,598, 1,599,
1,598 and 1,599, run R19). Their order is in the final netlist. The TAP and the retimed MBIST start
strobe on tck are not scanned.

A session ends with ``rst_n`` low for 200 ns or more, falling before or together with ``trst_n``.
``core_clk`` may run or be stopped. ``rst_n`` clears the core, whose state the scan load has made
arbitrary, and ``trst_n`` (or five TCK cycles with TMS high, after ``rst_n`` has fallen) ends SCAN. If
``trst_n`` falls while ``rst_n`` is still high, a pending MBIST start that the load left can run and
destroy the weights. After the release of ``rst_n`` the chip starts as after power-up, from step 3.

MBIST
~~~~~

MBIST runs March C- on both ports of all eight SRAMs in parallel at ``core_clk``. It is started from SPI
by writing 1 to bit 0 of the ``MBIST`` register, or from the TAP by the MBIST instruction with bit 0 of
its data register set at Update-DR. A start while the equalizer is not idle is refused, and nothing is
tested. During a run the datapath is held reset, frames are dropped, and the weights and the delay line
are overwritten.

STATUS[2] is set 5,138 core cycles after ``spi_cs_n`` rises at the end of the starting SPI frame, or
5,137 after the TAP's edge E (the rising TCK edge that leaves Update-DR). Metastability in the
synchronizer can add one cycle, so the result is ready 5,139 core cycles (36.7 us) after either start.
During a run done reads 0 and fail holds the failures found so far. At the end done[i] is set for each
memory tested and fail[i] for each that failed, and STATUS[2] is set (with ``irq`` if enabled). SPI
reads the result as {fail[7:0], done[7:0]} from the ``MBIST`` register, and the TAP captures the same
16 bits in its MBIST data register. Bit i stands for memory index i of the register map.

Registers
---------

The register map, its reset values and the outcome of requests that meet on one register or memory are
in the interface specification (sections on SPI, registers, weight words and requests that meet). We do
not repeat them here.

Restrictions
------------

These rules stand in release 1.1. The design review gives the failing case behind each finding.

=========  =================================================  ===============================================
item       restriction                                        rule for the board, host or tester
=========  =================================================  ===============================================
RG-1       The scan load leaves the core_clk end of the       End each scan session with rst_n low for 200
           TAP's MBIST start arbitrary, so a pending start    ns or more, falling before or with the trst_n
           can run when SCAN ends and destroy the weights.    (or Test-Logic-Reset) that ends SCAN, with
                                                              core_clk running or stopped. The scan
                                                              simulation of the final netlist checks this
                                                              exit.
RG2-10     Under the MBIST instruction, a DR pass with no     Every DR pass of the MBIST instruction shifts
           Shift-DR after a completed run starts a run, and   all 16 bits, with bit 0 set only to start a
           so can a pass shorter than 16 bits or one that     run. Release 1.0 has the same fault, and
           shifts the captured status back in (RG3-5).        release 1.1 does not fix it.
CR-1       Latency is met (14 core cycles against 26) when    If the window's newest sample is meant, keep
           counted from the frame that carries the symbol's   OFFSET at 0 or 1. Which reading holds is open
           decision. For the window's newest sample it is     with the customer.
           met only at offsets 0 and 1.
CR-4       A frame cut short and followed by a gap cannot be  The FPGA sends every started frame whole.
           detected.
padding    The last o // 2 symbols of a burst are decided     The FPGA sends o // 2 padding frames at the end
           only on padding frames.                            of every burst.
pad load   tdo and spi_miso carry 10.25 pF beyond their       None. Their timing at 10 pF board load rests
           tables' 10 pF (section on board loads).            on extrapolation.
=========  =================================================  ===============================================

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 is a functional ECO on the final database of release 1.0 (commit 7ffe1c5). It fixes the
reset-domain crossing of the TAP's MBIST start (design review, RG-2). In 1.0 the start crossed into
``core_clk`` as a toggle whose ``core_clk`` end was cleared by ``trst_n`` through a reset synchronizer,
and ``trst_n`` could clear the start pulse asynchronously to MBIST. In 1.1 a new tck flop retimes the
TAP's start strobe onto the rising TCK edge that leaves Update-DR, and the strobe crosses as a level
into flops on the core reset. No ``core_clk`` flop takes ``trst_n`` (specification, resets).

At the ports this changes only the MBIST start and the resets:

* ``trst_n`` may fall at any time. The 1 us rule of release 1.0 is gone.
* A scan session ends with ``rst_n`` low, falling no later than ``trst_n``, and ``core_clk`` may be
  stopped. Release 1.0 needed both low together with ``core_clk`` running.
* The timing of a TAP start against the release of ``rst_n`` counts from the rising TCK edge that
  leaves Update-DR (section on resets).
* A TAP start needs ``core_clk`` running during the TCK period after that edge, and is lost without
  it. Release 1.0 kept such a start and ran it once ``core_clk`` started.

=====================  ============================================================================
item                   change
=====================  ============================================================================
RTL                    ``strobe_sync`` replaces ``pulse_sync`` for the TAP's MBIST start, the new
                       tck flop ``u_core.tap_mbist_start_n`` is added, and ``u_rst_sync_tap`` is
                       removed
cells removed          the source toggle, both flops of ``u_rst_sync_tap`` and its bypass mux, and
                       nine cells left driving nothing: the old toggle's gates, its clock gate and
                       clock branch, two hold buffers on the removed flops' scan outputs and a
                       reset buffer
cells added            one AND-NOT gate (the start pulse), the new tck flop with its output
                       inverter, a clock delay cell that brings the flop's clock latency into the
                       range of tck's other registers, and two hold delay cells on moved scan links
registers rewired      the three flops of the MBIST start's synchronizer and edge detector and
                       ``tap_mbist_start_core``, now cleared by the core reset
scan chains            repaired round the two removed scan flops, then rebalanced to 1,598 flops
                       each by moving two flops into the shortened chain
routing                only the 32 nets whose pins changed lose their wires and are routed again;
                       signoff counts 49 nets whose wires differ from release 1.0's (runs R22
                       and R23),
                       since the detailed router moves some neighbours
placement              every cell of release 1.0 stays where it was, and new cells take free sites
pins and LEF           unchanged
sign-off Liberty       the kit's standard-cell Liberty, revision 0.1.4 (release 1.0 signed off
                       with the platform's revision 0.1.3)
=====================  ============================================================================

Figures in these notes that name run R19 are release 1.0's, and those that name R23 are release 1.1's.
R23 is release 1.1's release run from an empty build (runs/signoff_r23.rst); R22 built the same ECO on a
copy of R19's build, and its ECO database is bit for bit R23's.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

This section describes commit 289a925, which builds release 1.1. There, release 1.0's RTL and scripts
are unchanged, and the RTL and bench changes of 1.1 are the patches ``eco/rtl.patch`` and
``eco/tb.patch``. ``make eco`` rebuilds release 1.0's final database when needed,
builds the patched copy under ``build/eco1``, runs the ECO stage on the 1.0 database and writes release
1.1's database, GDS and hand-off views under ``build/eco1/build/dfe_chip/``. ``make views`` builds the
views of both releases (section on hand-off views). ``make signoff`` runs the sign-off configurations of both releases side by side
(``signoff/dfe_chip.toml`` and ``signoff/dfe_chip_eco1.toml``) and the project's checks on the ECO's
database.

Sign-off status of release 1.2 (run R28)
----------------------------------------

Release 1.2's release run R28 was ``make signoff RUN=R28 THREADS=8`` in a fresh clone of commit a4fe0f9
with an empty build folder, in 3 h 48 min 36 s. Its signoff run of ``signoff/dfe_chip.toml`` ended
SIGNOFF OPEN with 27 checks passed, open only on the two items of releases 1.0 and 1.1. The design is
not signed off, since only SIGNOFF PASS is.

* Passed: setup and hold in func, shift and capture at slow, typical and fast on the kit's Liberty
  (worst hold +0.059 ns at fast), clock slew at the registers (139.8 ps at typical), slew, capacitance
  and fanout apart from the two tri-state pads, static IR (VDD 0.454% at full load), DRC, LVS, antennas,
  the power grid, crossings, equivalence, gate-level simulation, the testbench, coverage and mutants.
* Passed among the project's own checks: clock insertion 3.200 ns and skew 0.364 ns at slow on
  core_clk (scan_clk 0.466 ns), scan shift through four chains with the session exit, MBIST on the final
  netlist, no control output unknown after reset, the reset-domain crossings out of ``trst_n``, no
  signal wire above Metal5, static IR at 1.25 times full load, and the power ratios (idle 6.4%, one in
  four 30.8%).
* Open: the same two rows as release 1.0's, in ``signoff/pending``.

The hand-off views of release 1.2 are the same files as release 1.0's, written by ``make views`` from
R28's final database; the LEF's 40 pins (names, directions, uses and shapes) equal release 1.0's.

Sign-off status of release 1.1 (run R23)
----------------------------------------

Release 1.1's release run R23 was ``make signoff RUN=R23 THREADS=8`` in a fresh clone of commit 289a925
with an empty build folder. Its signoff run of ``signoff/dfe_chip_eco1.toml`` ended SIGNOFF OPEN
with 28 checks passed, open only on the two items below, the same as release 1.0's. The design is
not signed off, since only SIGNOFF PASS is.

* Passed: setup and hold in func, shift and capture at slow, typical and fast on the kit's Liberty (worst
  hold +0.024 ns at fast), slew, capacitance and fanout apart from the two tri-state pads, static IR (VDD
  0.498% at full load), DRC, LVS, antennas, the power grid, crossings, equivalence with the patched RTL,
  gate-level simulation of the patched bench, the testbench, coverage, mutants, and the frozen check with
  its goals (6 cells added, 13 removed, 0 resized, 0 moved, 49 nets rerouted).
* Passed among the project's own checks on the ECO: clock insertion 3.096 ns and skew 0.367 ns at slow
  on core_clk and 0.379 ns on tck, scan shift through four chains of 1,598 flops with the session exit,
  MBIST on the final netlist, no control output unknown after reset, the reset-domain crossings out of
  ``trst_n`` (7,654, one synchronized and the rest held), no signal wire above Metal5, static IR at 1.25
  times full load, and the power ratios (idle 14.3%, one in four 36.5%).
* Open: the same two rows as release 1.0's, keyed for ``dfe_chip_eco1`` in ``signoff/pending``.

Sign-off status of release 1.0 (run R19)
----------------------------------------

R23 rebuilt release 1.0's final database bit for bit as R19 built it, and its signoff run of
``signoff/dfe_chip.toml`` ended SIGNOFF OPEN with 28 checks passed, open on the same two rows as in R19; its
record check passes against R19's committed figures.

Release 1.0 is commit 7ffe1c5. Its release run R19 built the RTL frozen at commit 83571b4 on the
2,370 um die from a fresh clone with an empty build folder, and ``make signoff`` ended SIGNOFF OPEN with
27 checks passed. The design is not signed off, since only SIGNOFF PASS is.

* Passed: setup and hold in func, shift and capture at slow, typical and fast (worst hold +0.042 ns),
  slew, capacitance and fanout apart from the two tri-state pads, static IR (VDD 0.491% at full load),
  DRC, LVS, antennas, the power grid, crossings, equivalence, gate-level simulation, the testbench,
  coverage and mutants.
* Passed among the project's own checks: clock insertion 3.096 ns and skew 0.367 ns at slow, scan shift
  through all four chains with the session exit, MBIST on the final netlist, no control output unknown
  after reset, no signal wire above Metal5, static IR at 1.25 times full load, and the power ratios
  (idle 14.4%, one in four 36.6%).
* Open, as listed in ``signoff/pending``:

  ==================================  ======================================================================
  item                                figure
  ==================================  ======================================================================
  electrical, capacitance             tdo and spi_miso pad pins at 10.25 pF beyond their tables' 10 pF
  routing, top layer                  the check counts the 36 bond-pad ports on TopMetal2 as signal
                                      routing above Metal5, a fault of the check
  ==================================  ======================================================================

The sign-off command's clock_skew_ns figure reads 0.692 ns. It is not judged, and it spans every scan_clk
sink at slow including the five scan lockup latches, which are clocked on the other phase.

Hand-off views
--------------

``make views`` writes release 1.0's views from its final database into ``build/dfe_chip/handoff/``, and
release 1.1's from the ECO's database into ``build/eco1/build/dfe_chip/handoff/``, with the same rules.
It reads each back once: OpenSTA times the netlist with each SPEF and SDC at slow and fast, OpenROAD
reads the LEF, the timing models and the LVS netlist, and KLayout reads the GDS. ``make signoff`` builds
them too. The table gives release 1.0's views. Release 1.1 has the same files, and its LEF is the same
as 1.0's.

====================  =================================================================  ======  =======
file                  contents                                                           run     commit
====================  =================================================================  ======  =======
dfe_chip.gds          the whole chip with pad ring, bond pads, seal ring and fill        R19     7ffe1c5
dfe_chip.lef          abstract of ``dfe_chip``: 40 pins on the TopMetal2 squares of the  R19     7ffe1c5
                      bond pads, with blockages on Metal1 to TopMetal2
dfe_chip.v            final netlist with scan, without fill, pad fillers, corners and    R19     7ffe1c5
                      bond pads
dfe_chip_lvs.v        final netlist with every cell and its supply connections, as LVS   R19     7ffe1c5
                      reads it
dfe_chip_slow.spef    parasitics of the final layout, capacitance at 1.12 times nominal  R19     7ffe1c5
dfe_chip_typ.spef     parasitics of the final layout at nominal capacitance              R19     7ffe1c5
dfe_chip_fast.spef    parasitics of the final layout, capacitance at 0.88 times nominal  R19     7ffe1c5
dfe_chip_func.sdc     functional constraints with propagated clocks, as the final        R19     7ffe1c5
                      database was timed
dfe_chip_shift.sdc    scan shift constraints, likewise                                   R19     7ffe1c5
dfe_chip_capture.sdc  scan capture constraints, likewise                                 R19     7ffe1c5
dfe_chip_slow.lib     timing model in func mode at 1.08 V and 125 C                      R19     7ffe1c5
dfe_chip_typ.lib      timing model in func mode at 1.2 V and 25 C                        R19     7ffe1c5
dfe_chip_fast.lib     timing model in func mode at 1.32 V and -40 C                      R19     7ffe1c5
====================  =================================================================  ======  =======

The timing models leave out the board's driver on the clock pins, because the integrator's timing adds
its own. They carry no arc into ``dec_clk``, which is a generated clock on an output.

The flow and the views of both releases use the kit's standard-cell Liberty (revision 0.1.4), whose
input pins carry a range of capacitance that OpenSTA applies at the upper end on late paths. Release
1.1's sign-off configuration reads the same file. Release 1.0's reads the OpenROAD platform's copy
(revision 0.1.3), with one capacitance a pin, so in release 1.0 the same netlist, parasitics and
constraints time slightly worse with the hand-off views than in sign-off. On run R15 the worst
slow func setup was -0.150 ns at ``u_core.fb_a_first`` with the kit's file and +0.073 ns in sign-off, and
with the platform's file the hand-off check reproduced sign-off's figure exactly. On run R19 the hand-off
check meets setup and hold in every mode (hold +0.096 ns at slow and +0.024 ns at fast). On run R23 release 1.1's
hand-off check, on the same Liberty as its sign-off, meets setup and hold in every mode (setup 0.000 ns on
the lockup latches, hold +0.095 ns at slow and +0.024 ns at fast).
