fairywren-dfe interface
=======================

``dfe_chip`` has 36 signal pads and 16 supply pads, 13 pads on each side of a square die. Samples
arrive on the west and south sides, decisions leave on the east side together with SPI, and the core
clock, reset, interrupt and JTAG sit on the north side. The arithmetic, the pass schedule and the
reasons behind the rules below are in the specification.

Ports
-----

Every output drives a 10 pF board load. Timing figures are at the pins.

==================  ===  ======================  ==========  ===============================================  ==========================
port                dir  pad cell                side        timing                                           test-mode use
==================  ===  ======================  ==========  ===============================================  ==========================
core_clk            in   sg13g2_IOPadIn          N           139.9 to 140 MHz                                 scan_clk (25 MHz shift)
rst_n               in   sg13g2_IOPadIn          N           asynchronous, active low, at least 200 ns        drives every reset
irq                 out  sg13g2_IOPadOut16mA     N           level, active high, asynchronous to the host
tck                 in   sg13g2_IOPadIn          N           at most 10 MHz                                   live
tms, tdi            in   sg13g2_IOPadIn          N           settled 50 ns after TCK rises, sampled on the    live
                                                             next rising edge
tdo                 out  sg13g2_IOPadTriOut16mA  N           launched on TCK falling, 50 ns before the next   live
                                                             falling edge; Z outside Shift-IR and Shift-DR
trst_n              in   sg13g2_IOPadIn          N           asynchronous, active low, at least 100 ns        live
smp_clk             in   sg13g2_IOPadIn          W, south    forwarded clock, 17.5 to 50 MHz (35 to 50 MHz    unused
                                                 end         at four lanes)
smp_frame           in   sg13g2_IOPadIn          W           DDR, 4.0 ns after each forwarded edge            scan_en
smp_data[6:0]       in   sg13g2_IOPadIn          W           DDR, 4.0 ns after each forwarded edge            [3:0] are scan_in[3:0]
smp_data[15:7]      in   sg13g2_IOPadIn          S           DDR, 4.0 ns after each forwarded edge
dec_clk             out  sg13g2_IOPadOut16mA     E           returned smp_clk
dec_valid           out  sg13g2_IOPadOut16mA     E           8 ns before dec_clk's next rising edge
dec_data[3:0]       out  sg13g2_IOPadOut16mA     E           8 ns before dec_clk's next rising edge           scan_out[3:0]
spi_sclk            in   sg13g2_IOPadIn          E           at most 10 MHz, oversampled on core_clk
spi_cs_n, spi_mosi  in   sg13g2_IOPadIn          E           asynchronous, oversampled on core_clk
spi_miso            out  sg13g2_IOPadTriOut16mA  E           valid 35 ns after spi_sclk falls; Z while
                                                             spi_cs_n is high
==================  ===  ======================  ==========  ===============================================  ==========================

The lower clock limits come from the ``spi_miso`` timing (section on SPI) and the decision port's
rate (section on the decision port).

In test mode (instruction SCAN) the resets follow ``rst_n`` and the sample-port logic is clocked from
``core_clk``. The four scan chains are balanced and shift at 25 MHz.

Sample port
-----------

A frame is 5 ``smp_clk`` cycles, 10 beats of 16 bits, starting on a rising edge. Beat k (k = 0 to 9) is
in cycle k/2 (integer division), on the rising edge when k is even. Beat k carries bits
[16(k mod 5)+15 : 16(k mod 5)] of sample k/5, so sample 0 occupies beats 0 to 4 and sample 1 beats 5
to 9. Each sample is an 80-bit word, antenna a at [20a+19:20a] with I in the upper 10 bits. The strobe
``smp_frame`` is sampled with every beat and follows the layout in the specification (a 1 on the
rising beat of cycle 0, F and link[3:0] on the falling beats of cycles 0 to 4, 0 elsewhere).

=====  ==========================  ==========================
cycle  rising beat                 falling beat
=====  ==========================  ==========================
0      sample 0 [15:0], strobe 1   sample 0 [31:16], F
1      sample 0 [47:32], 0         sample 0 [63:48], link[3]
2      sample 0 [79:64], 0         sample 1 [15:0], link[2]
3      sample 1 [31:16], 0         sample 1 [47:32], link[1]
4      sample 1 [63:48], 0         sample 1 [79:64], link[0]
=====  ==========================  ==========================

Frames may follow back to back or with gaps of whole cycles in which ``smp_frame`` is 0. Each beat
must be valid at the pins from 4.0 ns after the forwarded edge that launches it until the next
forwarded edge. The source keeps to the rate contract of the specification (every interval of T core
cycles holds at most T x LANES / 64 + 6 frames).

``smp_rx`` checks every frame and writes it into ``smp_fifo`` as two words only when it is whole and
accepted. A dropped frame never reaches the core, and the next frame written carries the loss tag L.

Counting the frame's first ``smp_clk`` cycle as cycle 0, ``smp_rx`` admits or drops the frame in cycle
5, the cycle after its last beat. The decision uses the FIFO room, ``CTRL.run``, the datapath reset
(or MBIST) and ``sp_reset`` as they stand in that cycle, each seen through its two-flop synchronizer.
An admitted frame writes word 0 at the end of cycle 6 and word 1 at the end of cycle 7, even if
``sp_reset`` or a datapath reset follows the admission. A back-to-back frame is captured meanwhile.

==========================================================  =========================================================
case                                                        outcome
==========================================================  =========================================================
a 1 on a rising beat in cycles 1 to 4 of a frame            framing error: the frame is dropped, STATUS[1] set, and
                                                            that cycle is taken as cycle 0 of a new frame
fewer than two free words in smp_fifo at the frame's end    the whole frame is dropped and STATUS[0] (overflow) set
CTRL.run = 0, dp_reset, sp_reset or MBIST                   the frame is dropped, no status bit
after any reset                                             frames are ignored until a 1 on a rising beat
a frame cut short and a new frame within its five cycles    framing error at the new frame's first cycle, the cut
                                                            frame is dropped and the new one taken whole, with L
a frame cut short and followed by a gap                     not detectable by the strobe: the frame is taken with the
                                                            gap's beats, the missing strobe bits read as 0, and no
                                                            status bit or L is set (source rules below)
==========================================================  =========================================================

An overflow sets STATUS[0] 2 ``smp_clk`` cycles plus 2 to 3 ``core_clk`` cycles after the start of the
frame's cycle 5. A framing error sets STATUS[1] 3 ``smp_clk`` cycles plus 2 to 3 ``core_clk`` cycles after
the start of the cycle whose rising beat carries the stray 1. Metastability in the synchronizer can add
one ``core_clk`` cycle, and ``irq`` follows the bit one ``core_clk`` cycle later.

The source must keep to these rules:

* Rate. Every interval of T core cycles holds at most T x LANES / 64 + 6 frames (specification, rate
  contract). A frame counts in the interval when all five of its ``smp_clk`` cycles lie in it.
* Whole frames. A started frame is always sent whole, also across a reset of the source's own frame
  logic. The chip cannot detect a frame cut short and followed by a gap, because no strobe value is
  left that a gap cannot carry.
* Padding. At window offset o, the source sends o // 2 padding frames at the end of every burst, with
  the burst's link and without F, so that the burst's last o // 2 symbols are decided. Their content is
  free.

Decision port
-------------

Each processed frame gives one 16-bit decision word in ``dec_fifo``. At window offset o, the first
o // 2 words of every burst are warm-up words with code 0 in both streams (the word is link x 4096).
They carry no symbol, and the receiver discards them. The decisions of the burst's symbols follow in
order, the last o // 2 of them on the source's padding frames.

========  =====================================================
bits      content
========  =====================================================
[15:12]   link of the frame
[11:6]    stream 1 code {idxI[2:0], idxQ[2:0]}
[5:0]     stream 0 code {idxI[2:0], idxQ[2:0]}
========  =====================================================

``dec_tx`` sends a word as four nibbles on ``dec_data[3:0]``, one per ``smp_clk`` cycle, nibble 0
(bits [3:0]) first and nibble 3 (bits [15:12]) last, with ``dec_valid`` high for exactly those four
cycles. Words may follow back to back. ``dec_data`` and ``dec_valid`` change on the rising edge of
``smp_clk`` and pass a fixed delay of at least 0.5 ns at the fast corner. ``dec_clk`` is the branch
of ``smp_clk`` that clocks ``dec_tx``. The receiver captures on the next rising edge of ``dec_clk``.
At the pins the data changes no earlier than the ``dec_clk`` edge that launches it and is valid 8 ns
before the next one.

The port carries one word per four ``smp_clk`` cycles (12.5 Msym/s at 50 MHz), and the core decides at
most one symbol per 64 / LANES ``core_clk`` cycles (8.75 Msym/s at four lanes). Within the clock ranges
of the ports table the port is never the slower, so ``dec_fifo`` (8 words) cannot fill and no decision
is dropped in normal operation. If ``smp_clk`` stops, no decision word of an admitted frame is lost
either: the core starts a pass only while ``dec_fifo`` has room beside the words that passes in flight
still owe, so frames wait in ``smp_fifo``. The rate contract does not count a stop, so frames sent after
the restart may find the input FIFO full and be dropped with STATUS[0] and the loss tag. A symbol with fewer than four valid nibbles is cut by a reset and must
be discarded by the receiver.

Latency counts core cycles from the pop of a frame's last sample (sample 1) out of ``smp_fifo`` to the
write of the decision word of the pass that the frame starts into ``dec_fifo``. It is at most 26 at
every window offset, and ``LATMAX`` holds the worst value since its last clear. The offset is not part
of it, because it only makes the decided samples o / 2 symbol periods older than that frame.

SPI
---

The SPI slave runs in mode 0 (CPOL 0, CPHA 0), MSB first, and samples its pins on ``core_clk`` through
two-flop synchronizers. A frame is 24 bits while ``spi_cs_n`` is low.

=======  ===============================
bits     content
=======  ===============================
23       R (1 read, 0 write)
22:16    register address
15:0     data
=======  ===============================

On a read the register value is taken when the address is complete (at the 8th rising edge of
``spi_sclk``) and shifted out on ``spi_miso`` in bits 15:0, changing after falling edges. During bits
23 to 16 and through a write frame ``spi_miso`` is driven with a value that carries no meaning. A write
takes effect when ``spi_cs_n`` rises after exactly 24 rising edges. A frame with any other count is
ignored. A high level of ``spi_cs_n`` that lasts one ``core_clk`` period can be seen and then ends a
frame, so glitches shorter than the 100 ns high time below are outside the interface.

=====================================================  ==============================
timing                                                 value
=====================================================  ==============================
spi_sclk high and low time                             at least 50 ns
spi_cs_n low before the first rising edge of spi_sclk  at least 50 ns
spi_cs_n low after the last falling edge               at least 50 ns
spi_cs_n high between frames                           at least 100 ns
spi_mosi stable around each rising edge                15 ns before to 15 ns after
spi_miso valid after a falling edge                    at most 35 ns
=====================================================  ==============================

The MISO figure is 4 core cycles for synchronizer, edge detection and output register, plus 6.4 ns from
that register through the pad into 10 pF, so it holds for a ``core_clk`` of 139.9 MHz or more. A host
that samples MISO on the next rising edge at 10 MHz has 15 ns for the board and its own setup.

Registers
---------

Registers are 16 bits. Unlisted bits and unmapped addresses read 0, and writes to them are ignored.

=====  ========  ============  ======  ============================================================
addr   name      access        reset   fields
=====  ========  ============  ======  ============================================================
0x00   ID        RO            0xD5E1  part number
0x01   CTRL      RW            0x0460  [0] run (accept frames), [1] lms_en, [2] dp_reset,
                                       [3] sp_reset, [7:4] mu_ff, [11:8] mu_fb
0x02   OFFSET    RW            0x0000  [5:0] window offset in samples
0x03   STATUS    R/W1C         0x0000  [0] overflow, [1] framing error, [2] MBIST done,
                                       [3] weight access done
0x04   IRQ_EN    RW            0x0000  as STATUS; irq = OR of (STATUS and IRQ_EN)
0x05   WADDR     RW            0x0000  [10:8] memory, [7:0] word
0x06   WDATA_LO  RW            0x0000  weight word [15:0] (Q accumulator)
0x07   WDATA_HI  RW            0x0000  weight word [31:16] (I accumulator)
0x08   WCMD      W, R          0x0000  write [1:0]: 1 reads the word, 2 writes it, 0 and 3 do
                                       nothing; read [0] busy
0x09   MBIST     W, R          0x0000  write [0] = 1 starts a run; read {fail[7:0], done[7:0]}
0x0A   LATMAX    R, any write  0x0000  [5:0] worst latency in core cycles, saturating at 63;
                 clears                any write clears it
0x0B   SYMCNT    RO            0x0000  decision words written into dec_fifo, wrapping
0x0C   CONFIG    RO            LANES   the number of feedforward lanes, ``LANES`` (2 as built)
=====  ========  ============  ======  ============================================================

STATUS bits are sticky. ``irq`` is a flop output, so it never glitches and follows STATUS one cycle
later. ``OFFSET`` is taken at the first pass of each burst and holds for the whole burst. ``lms_en`` is
taken by each pass when it reads its frame's tags. ``mu_ff`` and ``mu_fb`` are not held per pass: each
step uses the value in the register in the cycle it is computed, so the host changes them only while
LMS is off or the equalizer is idle. ``run`` reaches ``smp_rx`` through a synchronizer and acts at a
frame boundary. The memory index used by WADDR and by the MBIST bits is
the same:

=====  ===========  ===========================================
index  memory       content
=====  ===========  ===========================================
0..3   u_wff[0..3]  feedforward weights of antenna 0 to 3
4..5   u_wfb[0..1]  feedback weights of destination stream 0, 1
6      u_dly_lo     delay line, sample word bits 47:0
7      u_dly_hi     delay line, sample word bits 79:48
=====  ===========  ===========================================

WADDR memory codes 6 and 7 select no weight memory. A command to them completes at once without an
access: WCMD.busy never reads 1, STATUS[3] is set, and after a read command WDATA_LO and WDATA_HI keep
their values.

Weight words
------------

A weight word holds the 16-bit I accumulator in bits [31:16] and the Q accumulator in [15:0], both in
two's complement. The filters apply the upper 14 bits.

===========  ===========================================  ======================================
memory       word address                                 content
===========  ===========================================  ======================================
u_wff[a]     link x 16 + stream x 8 + tap                 tap 0 to 7 of antenna a for the stream
u_wfb[s]     link x 16 + src x 6 + (k - 1)                tap k (1 to 6) on source stream src,
                                                          destination s; words 12 to 15 of each
                                                          link are unused
===========  ===========================================  ======================================

A weight access is started by writing WCMD after WADDR (and WDATA for a write). WCMD.busy reads 1 until
the access is done, then STATUS[3] is set. After a read WDATA_LO and WDATA_HI hold the word. The access
waits for a slot on port B of its memory:

* any cycle while the equalizer is idle, meaning no pass running, no write-back pending and no frame
  waiting in ``smp_fifo``, or
* a cycle in which no pass of burst index 2 or more can still write back to that memory, counting a
  pass whose tags are not yet read as one that can. In traffic these cycles come in passes 0 and 1 of
  a burst, once the write-backs of the burst before have ended, and between two passes of a burst when
  the second starts late, as it does when frames arrive more than a pass period apart.

It then uses port B for one cycle. If port A addresses the same word in that cycle, it is held one
more cycle. When idle, the access starts at once. In traffic it waits at most until the next burst
start plus two passes, so a host that needs a bounded wait must let a burst start or a gap occur.

Requests that meet
------------------

=============================================================  =================================================================
requests                                                       outcome
=============================================================  =================================================================
SPI weight write and LMS on the same word                      the write lands in a slot, so no update is lost or mixed. In
                                                               passes 0 and 1 of a burst of that link the decisions may use
                                                               the old or the new value (order free). Passes that start after
                                                               the slot use and update the written word
SPI weight read and LMS on the same word                       the read returns the stored word, which holds every update of
                                                               the passes completed before the slot
SPI port B access and port A read of the same word             the access is held one cycle
WCMD written while busy                                        ignored
WADDR or WDATA written while busy                              the write is ignored; the access uses the values it was started
                                                               with, and after a read the word read overwrites WDATA
weight access to memories 0 to 5 while MBIST runs              waits (busy = 1) until the run ends, then is served no earlier
                                                               than the second cycle after BIST_EN falls
MBIST start while the equalizer is not idle                    refused: nothing is tested, done and fail keep their values,
                                                               STATUS[2] is not set
MBIST start while a run is in progress, or from TAP and SPI    a single run
in the same cycle
functional access around a BIST_EN change                      none in the cycle before and the cycle after the change
frame while smp_fifo has fewer than two free words             dropped whole, STATUS[0] set, irq if enabled, L on the next
                                                               frame written
STATUS event and a clearing write in the same cycle            the event wins and the bit stays set
LATMAX clear and a new latency in the same cycle               LATMAX holds that latency
OFFSET written during a burst                                  applies from the next burst start
lms_en written during a pass                                   applies from the next pass that reads its tags
mu_ff or mu_fb written during a pass                           the steps computed after the write use the new value, so one
                                                               pass may mix both
=============================================================  =================================================================

MBIST
-----

MBIST runs March C- on both ports of every SRAM through the BIST ports, all memories in parallel at
``core_clk``. A run takes 10 operations per word and port, and the two ports of a 2P macro are tested in
turn. It is started by SPI (MBIST register) or by the TAP (MBIST data register). While it runs the
datapath is held in the ``dp_reset`` state, frames are dropped with loss, and the contents of the weight
memories and the delay line are destroyed. During a run done reads 0 and fail holds the failures found
so far, in the MBIST register and in the TAP's capture. A TAP capture in the cycle in which a bit
changes may take either value. At the end done[i] is set for every memory, fail[i] for every memory that
failed, and STATUS[2] is set. The SRAMs allow no access in the cycle before and the cycle after BIST_EN
changes, and the design keeps both cycles free.

A start from the TAP is taken on the rising TCK edge that leaves Update-DR (E). Its strobe is active
from E until the next rising TCK edge, one TCK period or longer if TCK stops. A start needs ``core_clk``
running while its strobe is active. Its latency from E, and its outcome around each reset, are in the
specification (section on resets).

STATUS[2] is set 5,138 ``core_clk`` cycles after ``spi_cs_n`` rises at the end of the starting SPI
frame, or 5,137 cycles after E. Metastability in the synchronizer can add one cycle, so the result is
ready 5,139 cycles (36.7 us at 140 MHz) after either start.

Resets at the ports
-------------------

The lengths and the effect on the core are in the specification. Seen from the ports:

==========  ======================================================================================
reset       transfers in progress
==========  ======================================================================================
rst_n       An SPI frame whose spi_cs_n fell 5 ns or more before the release is ignored whole,
            and spi_miso stays undriven through it. A frame whose spi_cs_n falls 15 ns (two
            core_clk periods) or more after the release is accepted. One that falls in between
            is accepted whole or ignored whole.
            A pending weight access is lost and WCMD.busy reads 0. A sample frame is lost, and
            smp_rx waits for a start pattern. A symbol being sent is cut. An MBIST run stops with
            done and fail cleared, also with core_clk stopped, and starts no new run. A start
            from the TAP runs once, is lost, or starts a run that rst_n stops, by the time of its
            edge E (section on MBIST) against the reset, and it never runs twice. The bounds are
            in the specification (section on resets). A start whose strobe is still active at the
            release is lost, however long TCK then stays in Run-Test/Idle. A start held in
            Update-DR across the reset is taken at its E like any other. The TAP is not affected.
trst_n      A TAP shift is lost, the TAP enters Test-Logic-Reset, and the IR holds IDCODE. EXTEST
            and SCAN end. trst_n may fall at any time, and it never starts or stops an MBIST run.
            trst_n falling at or before E cancels the start. A start whose E came earlier runs
            exactly once if it leads the fall by the specification's bound, and otherwise once or
            not at all, never twice. MBIST's start never changes off a core_clk edge. Neither
            trst_n alone nor trst_n with rst_n, in either order, starts a run that was not
            requested.
dp_reset    SPI keeps working. A pending weight access is served during the reset. Sample frames
            are dropped and the first one written afterwards carries L. Symbols already in
            dec_fifo are still sent.
sp_reset    SPI keeps working. A frame already admitted is written whole, and later frames are
            dropped. The word being sent is cut: dec_valid is low from the first smp_clk cycle in
            which dec_tx sees the synchronized reset, and the remaining nibbles are not sent.
            dec_fifo is read and discarded one word per cycle while the reset lasts. The first
            word sent afterwards is whole. The core goes on with the frames queued in smp_fifo.
            Under the rate contract they end within 2.2 us, inside the shortest reset, but the 16
            frames that can queue after an smp_clk stop or beyond the contract take up to 4 us, so
            their last decision words can be sent after a short reset.
==========  ======================================================================================

Test access port
----------------

The TAP follows IEEE 1149.1 with a 5-bit instruction register. TMS and TDI are sampled on TCK's rising
edge. TDO changes on TCK's falling edge and is driven only in Shift-IR and Shift-DR. Five TCK cycles
with TMS high, or ``trst_n``, bring it to Test-Logic-Reset. ``rst_n`` does not affect it.

==================  ===========================================================
state               action
==================  ===========================================================
Test-Logic-Reset    IR set to IDCODE, test_mode and EXTEST off
Run-Test/Idle       none
Select-DR-Scan      none
Capture-DR          the selected data register loads its capture value
Shift-DR            the selected data register shifts one bit toward TDO
Exit1-DR, Pause-DR  none
Exit2-DR            none
Update-DR           boundary cells load their update stage, MBIST may start
Select-IR-Scan      none
Capture-IR          IR shift stage loads 5'b00001
Shift-IR            IR shift stage shifts one bit toward TDO
Exit1-IR, Pause-IR  none
Exit2-IR            none
Update-IR           the shifted code becomes the current instruction
==================  ===========================================================

EXTEST, SAMPLE/PRELOAD and BYPASS take the codes of the ADSP-BF538 boundary-scan reference, table C-2,
whose code column lists bits 0 to 4 from left to right. Bit 0 is the first bit shifted in and sits
nearest TDO. The other codes are our own. Every unlisted code selects BYPASS.

==============  ====================  ==========  ==================  ====================================
instruction     bits 0 to 4 in order  value       data register       effect
==============  ====================  ==========  ==================  ====================================
EXTEST          00000                 5'b00000    boundary scan       output pads driven from the cells
SAMPLE/PRELOAD  10000                 5'b00001    boundary scan       none on the pads
IDCODE          01000                 5'b00010    IDCODE              none
SCAN            00010                 5'b01000    BYPASS              test_mode = 1
MBIST           10010                 5'b01001    MBIST               start on Update-DR
BYPASS          11111                 5'b11111    BYPASS              none
==============  ====================  ==========  ==================  ====================================

The IDCODE register holds 32'h1D5E10FB and is shifted out from bit 0.

=======  ======  ========================================
bits     value   field
=======  ======  ========================================
31:28    0x1     version
27:12    0xD5E1  part number
11:1     0x07D   manufacturer
0        1       fixed by IEEE 1149.1
=======  ======  ========================================

==============  ======  ======================================================================
register        length  capture and update
==============  ======  ======================================================================
BYPASS          1       captures 0
IDCODE          32      captures 32'h1D5E10FB
boundary scan   32      order and cell types below
MBIST           16      captures {fail[7:0], done[7:0]}; Update-DR with bit 0 = 1 starts a run
==============  ======  ======================================================================

Every DR pass under the MBIST instruction must shift all 16 bits, with bit 0 set only to start a run.
A pass with no Shift-DR (Capture-DR, Exit1-DR, Update-DR) after a completed run leaves done[0] = 1 in
bit 0 and so starts a run. A pass that shifts fewer than 16 bits, or shifts the captured status back
in, leaves a status bit in bit 0 and can start a run in the same way. Release 1.0 behaves the same
(design review, RG2-10 and RG3-5).

SCAN sets ``test_mode`` from Update-IR until another instruction is loaded. In test mode ``smp_frame``
is scan_en, ``smp_data[3:0]`` are the scan inputs, ``dec_data[3:0]`` carry the scan outputs, the core
clock pad clocks every scanned flop, and the resets follow ``rst_n``. The scan load leaves the core
state arbitrary, the pending MBIST start included. A session therefore ends with ``rst_n`` low for
200 ns or more, falling no later than the ``trst_n`` or the Test-Logic-Reset that ends SCAN, with
``core_clk`` running or stopped. ``trst_n`` alone is not an exit, because a loaded pending start then
runs.

Boundary scan register
~~~~~~~~~~~~~~~~~~~~~~

The register runs TDI, cell 31, cell 30, and so on to cell 0, then TDO, so cell 0 is shifted out first
after Capture-DR. Input cells are observe only and capture the pad. Output cells capture what the core
drives, under both instructions, and under EXTEST drive the pad from their update stage. The control
cell enables ``spi_miso`` when it holds 1.

====  ==================  =======  ====
cell  port                type     side
====  ==================  =======  ====
0     core_clk            input    N
1     rst_n               input    N
2     irq                 output   N
3     spi_miso enable     control  E
4     spi_miso            output   E
5     spi_mosi            input    E
6     spi_cs_n            input    E
7     spi_sclk            input    E
8     dec_data[0]         output   E
9     dec_data[1]         output   E
10    dec_data[2]         output   E
11    dec_data[3]         output   E
12    dec_valid           output   E
13    dec_clk             output   E
14    smp_data[15]        input    S
15    smp_data[14]        input    S
16    smp_data[13]        input    S
17    smp_data[12]        input    S
18    smp_data[11]        input    S
19    smp_data[10]        input    S
20    smp_data[9]         input    S
21    smp_data[8]         input    S
22    smp_data[7]         input    S
23    smp_data[6]         input    W
24    smp_data[5]         input    W
25    smp_data[4]         input    W
26    smp_data[3]         input    W
27    smp_data[2]         input    W
28    smp_data[1]         input    W
29    smp_data[0]         input    W
30    smp_frame           input    W
31    smp_clk             input    W
====  ==================  =======  ====

TDO timing
~~~~~~~~~~

TDO is launched on TCK's falling edge, and the probe samples it on the following falling edge, one
full TCK period later. The 50 ns of outside delay therefore counts from that sampling edge, which
leaves 50 ns for the flop and the pad, about 44 ns of slack at the slow corner. A probe that samples TDO on the rising
edge does not meet this budget.
