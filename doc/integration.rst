Integration notes
=================

``dfe_chip`` is one flat chip in IHP SG13G2, an equalizer core inside a ring of 52 pads. On the sector
card it sits beside the radio FPGA, which sends four antennas of samples on a 16-bit DDR port with a
forwarded 50 MHz clock and takes the decisions back on a 4-bit SDR port with a returned clock. A host
programs the chip over SPI, and a JTAG probe or a tester reaches its TAP, boundary scan, scan chains and
memory test. The core runs at 140 MHz from its own clock pad with two multiply-accumulate lanes and
decides one symbol per stream every 32 core cycles (4.375 Msym/s).

These notes describe release 1.5. What is seen at each port and register is specified in the interface
specification, and the design behind it in the specification. Figures measured on the layout are those
of release 1.5's release run R33.

Pads
----

The die is 2,430 um square (5,904,900 um2), with 13 pads on each side, 36 signal pads and 16 supply
pads, a corner cell in each corner, a seal ring and fill. The pad cells are 80 um wide and 180 um deep,
each with a 70 um square bond pad between it and the die edge.

Slots are counted from west to east on the north and south sides and from south to north on the east
and west sides. Slot 1 of the west side and slot 1 of the south side meet at the south-west corner,
where ``smp_clk`` enters. The bond pads of every side share one set of positions. The centre of slot k
lies 413 + (k - 1) x 133 um from the corner where the side's
count starts, and 105 um in from the die edge. The LEF of the hand-off views gives
every bond pad as a pin shape on TopMetal2.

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
``smp_data[7]``). The supply pads of each kind take their instance numbers in ring order, north, east,
south and then west, so ``u_pad_vdd_0`` is north slot 6 and ``u_pad_vdd_4`` west slot 7.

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

Supplies and power
------------------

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

The static drop inside the die must stay under 2% per rail at 1.25 times full-load power. At that power
it is 0.619% on VDD and 0.581% on VSS. The package and the board need a
separate drop budget on top of this.

Power is taken on the bench's three workloads at the typical corner. Standard-cell power is the total
less SRAM and pad power, and its idle and one-in-four shares are the specification's targets.

=================  ========  =========  =========  ========  ============  =====
workload           chip, mW  cells, mW  SRAMs, mW  pads, mW  cells, share  limit
=================  ========  =========  =========  ========  ============  =====
full load          64.39     43.13      12.28      8.99      100%
one burst in four  21.34     13.92      0.49       6.93      32.3%         40%
idle               9.83      3.62       0.001      6.21      8.4%          15%
=================  ========  =========  =========  ========  ============  =====

In idle the seven root clock gates are closed: one for each lane's multiply-accumulate registers, one
for each lane's LMS registers, the delay line, the feedback filter with the slicer, and the sequencer
with MBIST (``u_cg_seq``). Only the SPI slave, the register file, the FIFO ends on ``core_clk``, the
synchronizers and the trunk to the root gates keep a running ``core_clk``. No SRAM is enabled. An SPI
frame opens the sequencer's gate for about 340 core cycles, so a host that polls over SPI in idle adds
clock power for those cycles. The idle figure has no SPI traffic.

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
0.25 pF, while their tables end at 10 pF. Sign-off reads 10,250 fF on each at slow,
10,240 fF at typical and 10,240 fF at fast. Their delay and transition
at a 10 pF board load are therefore extrapolated beyond the tables. Linear extrapolation from the last
two table points adds about 0.04 ns of delay and 0.08 ns of transition at the slow corner. No tri-state
pad of the kit has longer tables (the TriOut and InOut pads at 4, 16 and 30 mA all end at 10 pF), and
no choice of pad removes this.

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

The input FIFO holds 32 words, which is 16 frames, and the decision FIFO 8 words. The FPGA's frame
logic keeps three rules that the chip cannot check:

* Rate. In every interval of T core cycles it sends at most T x 2 / 64 + 6 frames, and a frame counts in
  the interval when all five of its ``smp_clk`` cycles lie in it. A back-to-back stream (one frame per
  100 ns) is faster than the core, and at most 10 back-to-back frames may follow an empty input FIFO.
  Deriving both clocks from one reference and pacing bursts by count keeps the contract, and so does
  pacing with margin for the worst frequency difference. At the contract's limit no frame is dropped
  over the whole ``smp_clk`` range, and the input FIFO fills to at most 16 of its 32 words in RTL
  simulation. A frame beyond the contract may find the input FIFO full. It is then dropped whole and
  sets STATUS[0] (overflow), with ``irq`` if enabled, and the next frame taken carries the loss tag.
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

If ``smp_clk`` stops, no decision word of an admitted frame is lost, because the core starts a pass only
while the decision FIFO has room beside the words that passes in flight still owe, and frames wait in
the input FIFO. The rate contract does not count a stop, so frames sent just after the restart may find
the input FIFO full and are then dropped with STATUS[0] and the loss tag.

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
the run takes E past the specification's bound after the release, with ``core_clk`` running. The TAP is not affected.

``trst_n`` alone abandons a TAP shift and puts the TAP in Test-Logic-Reset with IDCODE in the
instruction register. EXTEST and SCAN end, and the pads return to the core. It may fall at any time,
and it never starts or stops an MBIST run. A ``trst_n`` that falls at or before E cancels the start, and
a start whose E came earlier runs once or not at all by the specification's bound, never twice. After
power-up ``trst_n`` may stay high if the probe resets the TAP through TMS.

``dp_reset`` alone keeps SPI working and serves a pending weight access. Sample frames are dropped and
the first one taken afterwards carries the loss tag. Words already in the decision FIFO are still sent.

``sp_reset`` alone keeps SPI working. A sample frame already admitted is written whole and later frames
are dropped. The decision word being sent is cut (``dec_valid`` goes low), the decision FIFO is
drained while the reset lasts, and the first word sent after the release is whole. The core goes on
with the frames queued in the input FIFO. Under the rate contract they end within 2.2 us, inside the
shortest software reset, but the 16 frames that can queue after an ``smp_clk`` stop or beyond the
contract take up to 4 us, so their last decision words can be sent after a short reset.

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

The four chains hold 1,949 flops each, stitched by location after placement, with five lockup
latches where a chain changes clock segment.
Their order is in the final netlist. The TAP and the retimed MBIST start strobe on tck are not scanned.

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
5,137 after the TAP's edge E. Metastability in the synchronizer can add one cycle, so the result is
ready 5,139 core cycles (36.7 us) after either start. During a run done reads 0 and fail holds the
failures found so far. At the end done[i] is set for each memory tested and fail[i] for each that
failed, and STATUS[2] is set (with ``irq`` if enabled). SPI reads the result as {fail[7:0], done[7:0]}
from the ``MBIST`` register, and the TAP captures the same 16 bits in its MBIST data register. Bit i
stands for memory index i of the register map.

Registers
---------

The register map, its reset values and the outcome of requests that meet on one register or memory are
in the interface specification (sections on SPI, registers, weight words and requests that meet). We do
not repeat them here.

Restrictions
------------

These rules stand in release 1.5. The design review gives the failing case behind each finding.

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
           so can a pass shorter than 16 bits or one that     run.
           shifts the captured status back in (RG3-5).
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

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/dfe_chip/handoff/``, and ``make
signoff`` builds them too. Each view is read back once: OpenSTA times the netlist with each SPEF and SDC
at slow and fast, OpenROAD reads the LEF, the timing models and the LVS netlist, and KLayout reads the
GDS. The release's views are those of R33 (commit 72068fa, the hold ECO stage at d96c49a).

====================  =================================================================
file                  contents
====================  =================================================================
dfe_chip.gds          the whole chip with pad ring, bond pads, seal ring and fill
dfe_chip.lef          abstract of ``dfe_chip``: 40 pins on the TopMetal2 squares of
                      its 52 bond pads, with blockages on Metal1 to TopMetal2
dfe_chip.v            final netlist with scan, without fill, pad fillers, corners and
                      bond pads
dfe_chip_lvs.v        final netlist with every cell and its supply connections, as LVS
                      reads it
dfe_chip_slow.spef    parasitics of the final layout, capacitance at 1.12 times nominal
dfe_chip_typ.spef     parasitics of the final layout at nominal capacitance
dfe_chip_fast.spef    parasitics of the final layout, capacitance at 0.88 times nominal
dfe_chip_func.sdc     functional constraints with propagated clocks, as the final
                      database was timed
dfe_chip_shift.sdc    scan shift constraints, likewise
dfe_chip_capture.sdc  scan capture constraints, likewise
dfe_chip_slow.lib     timing model in func mode at 1.08 V and 125 C
dfe_chip_typ.lib      timing model in func mode at 1.2 V and 25 C
dfe_chip_fast.lib     timing model in func mode at 1.32 V and -40 C
====================  =================================================================

The timing models leave out the board's driver on the clock pins, because the integrator's timing adds
its own. They carry no arc into ``dec_clk``, which is a generated clock on an output.

The flow, the views and the sign-off configuration all read the kit's standard-cell Liberty (revision
0.1.4), so the hand-off check times the same netlist, parasitics and constraints as sign-off does. Over
func, shift and capture it reads a worst setup slack of 0.000 ns at slow and
a worst hold slack of +0.071 ns at slow and +0.054 ns at
fast.

Sign-off status
---------------

Release 1.5's release run R33 was ``make signoff RUN=R33 THREADS=8`` in a fresh clone of commit 72068fa
with an empty build folder, restarted from the hold ECO stage at commit d96c49a, which changes that
stage's script alone. Its signoff run of ``signoff/dfe_chip.toml`` ended SIGNOFF OPEN
with 27 checks passed. Only SIGNOFF PASS counts as signed off.

============================================  ==============  ====================================================================================
check                                         target          R33
============================================  ==============  ====================================================================================
signoff checks failed or open                 none            routing and electrical, open on their pending rows alone
setup slack, every mode and corner (signoff)  0 ns or more    0.000 ns
hold slack, every mode and corner (signoff)   0 ns or more    +0.054 ns
register clock-pin slew, typical (signoff)    at most 150 ps  135.9 ps
clock insertion (project check)               at most 3.5 ns  core_clk 3.301 ns, scan_clk 3.413 ns at slow, the worst corner
clock skew at slow (project check)            at most 0.6 ns  0.491 ns (scan_clk at slow in shift and capture)
make signoff steps                            17 of 17 pass   16 of 17, the signoff step fails on SIGNOFF OPEN
============================================  ==============  ====================================================================================

Power, IR drop, scan chain lengths and the tri-state pads' load are given in the sections above.

Two rows stand in the pending list. Each covers only the items named here, and a project script that
``make signoff`` runs fails when the item counts anything else:

==================================  ======================================================================
item                                figure
==================================  ======================================================================
electrical, capacitance             tdo and spi_miso pad pins at 10.25 pF beyond their tables' 10 pF
                                    (section on board loads)
routing, top layer                  the check counts the 36 bond-pad ports on TopMetal2 as signal routing
                                    above Metal5, a fault of the check. No signal or clock wire runs
                                    above Metal5
==================================  ======================================================================

Earlier releases are rebuilt from their own commits with an empty build folder by ``git checkout
<commit> && make signoff RUN=<name>``: release 1.0 at 7ffe1c5 (tag ``v1.0``), release 1.1 at 289a925
(tag ``v1.1``, which rebuilds release 1.0 and applies its ECO with ``make eco``), release 1.2 at a4fe0f9
(tag ``v1.2``), release 1.3 at ea37a37 and release 1.4 at 2f43dc1. Releases 1.0 to 1.4 use the 2,370 um
die with the same pad order, so their bond pad positions differ from release 1.5's.
