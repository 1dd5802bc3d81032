Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan,
each working concrete cases through it and recomputing its budgets. Every finding changed the plan, and
the specification holds the fixed version. A finding stays open until its covering run passes. No
covering bench run of the first table had passed when the table was written. The status below gives
what has run since.

Bench runs are named by their case: workload, idle, quarter, resets, spi_weights, links, framing,
jtag, mbist, and lanes2 (a latency run of the RTL built at LANES = 2 by a project script).

========  ========  ===========================================  ===========================================  ===============================================
finding   severity  failing case                                 fix                                          covered by               
========  ========  ===========================================  ===========================================  ===============================================
DR-01     high      In back-to-back passes both weight ports     A weight memory is busy until its            spi_weights, with the weight-memory wrapper's
                    are busy every cycle, so an SPI access       write-back pipeline is empty. SPI uses       assertion that ports A and B never address one
                    never finds a slot, and in a gap it can      port B only when idle or in passes 0 and 1   word in one cycle
                    collide with a pending write-back.           of a burst, with a stated wait bound.
DR-02     high      Six history registers cannot serve the       Eight decisions per stream, and history and  workload (decisions and read-back weights
                    update of feedback tap 6, which needs        error signs latched at each pass start.      bit exact against the model, all feedback taps
                    d(n-8), and d(n-1) arrives mid-pass.                                                      non-zero)
DR-03     medium    A burst of one link subtracts and trains     Feedback masked per symbol by burst index    links
                    on the previous link's decisions.            (second table, case 3).
DR-04     high      At LANES = 2 with antennas in pass halves,   Antennas interleaved within each tap, so     lanes2, and the model's cycle table at both
                    latency is about 28 cycles against 26.       taps 1 and 0 close the pass (14 cycles).     lane counts
DR-05     medium    Reads in order 11 down to 0 hold six         Read order 11, 7, 10, 6, 9, 5, 8, 4, 3, 2,   workload (FIGURE symbol_cycles 16), and the
                    samples live, so the pass slips to 17        1, 0, at most five samples live.             model's cycle table
                    cycles.
DR-06     high      A software reset that clears one FIFO side   Only rst_n clears pointers, on both sides.   resets (each software reset alone in
                    gives phantom decisions, replayed symbols    Software resets flush: the reader discards,  mid-traffic, and an access in the first cycle
                    and Gray jumps.                              the writer stops at a frame boundary.        after each)
DR-07     high      Released between strobe beats, smp_rx can    A start pattern that no other strobe bit     framing (reset released in each beat, cut
                    lock onto a link-id bit for a whole burst.   can form, checked on every frame.            frames)
DR-08     high      A slow core clock fills the input FIFO, and  Rate contract in core cycles, whole-frame    framing (overflow case: drops, flag, irq,
                    a half-written frame pairs samples of two    drops, overflow flag, loss tag that stops    frozen weights)
                    frames.                                      LMS.
DR-09     high      SRAMs clocked 0.7 ns early give at least     SRAM clock advance at most 0.3 ns, read      clock check script (skew over every sink, SRAM
                    0.7 ns of skew against 0.6 ns.               path about 1.3 ns, input hold repaired.      clock pins included, every corner and mode),
                                                                                                              signoff timing at slow and fast
DR-10     high      TDO launched on the falling edge and timed   The probe samples on the following falling   jtag (TDO sampled on the falling edge), signoff
                    to the next rising edge has 0 ns left.       edge, about 44 ns of slack; stated in the    timing in every mode
                                                                 integration notes.
DR-11     medium    Two 2P macros and a central gap exceed the   Macros abutted in the middle, gaps at the    floorplan check script in CI (utilization, row
                    53% core width.                              row ends, and the script reports which       clearance, binding bound)
                                                                 bound binds.
DR-12     medium    Decision data and dec_clk leave on one       At least 0.5 ns of fixed delay at fast on    signoff output hold in func at slow and fast
                    edge, so output hold is about -0.4 ns at     dec_data and dec_valid.
                    fast.
========  ========  ===========================================  ===========================================  ===============================================

Second review of the plan
-------------------------

A second review of the plan worked four further cases. All four are fixed in the specification.

====  ===========================================  ==================================================================  ==================
case  failing case                                 status and fix                                                      covered by
====  ===========================================  ==================================================================  ==================
1     The link id and burst markers are not        Fixed by burst isolation. Window positions before the burst's       links (passes)
      delayed with the window offset, so at a      first sample read as zero, and each decision carries its own
      link change a window holds one link's        frame's tags, so one link's samples never meet another link's
      samples under another link's weights.        weights. The offset delays the decision within the burst's own
                                                   stream. Delaying tags and decisions by whole symbols instead
                                                   would add up to 32 passes (about 500 core cycles) of latency
                                                   against the 26-cycle limit.
2     An SPI weight access on port B can hit the   Fixed. The access compares its address with port A's and is held    spi_weights
      word that port A reads in pass 0 or 1.       one cycle on a match.                                               (passes) 
3     One clear of the decision history at burst   Fixed by masking per symbol with the burst index. The last symbol   links (passes)
      start corrupts back-to-back bursts, since    of burst A keeps its full feedback, and burst B sees none of A's
      symbols of A are still in flight.            decisions.
4     The overflow flag overtakes frames still     Fixed by a loss tag written on the next frame after any dropped     framing (passes)
      queued, so LMS trains across the lost        frame. It stops LMS at the point of loss until a start marker. A
      frame.                                       link change without a start marker starts a burst with LMS off.
====  ===========================================  ==================================================================  ==================

Status
------

Every bench run passes at two lanes in ``signoff run --only lock,design,bench,mutants`` (workload,
idle, quarter, resets, spi_weights, links, framing, jtag, mbist), and ``scripts/lanes2`` passes with 14
cycles of latency. DR-09, DR-10 and DR-12 were settled by the whole signoff run of R15 (setup and hold met
in every mode and corner) and by ``scripts/clock_check`` on its final layout (insertion 3.258 ns, skew
0.422 ns, SRAM clock pins included). The floorplan check holds the 53% starting utilization and the die
goal (F2 and later runs).

Review of the plan changes
--------------------------

A later review read the changes to the plan (strobe layout, burst isolation, loss tag, SPI weight
access, resets, latency definition, LMS step rounding) against the customer's requirements. It worked
each case by hand and ran some of them on the reference model. The model's unit tests named below have
run and pass, and so do the bench runs named below (see the status).

=======  ========  ===========================================  ===========================================  =============================================
finding  severity  failing case                                 fix, or reason for none                      covered by
=======  ========  ===========================================  ===========================================  =============================================
CR-1     high      At offset 2 the window of pass m holds       None in the design. The specification        links (LATMAX cleared and read at offsets
                   neither sample of frame m. Its newest        counts from the pop of the last sample of    0, 1, 5, 40 and 63, 14 cycles at each,
                   sample left the FIFO one frame earlier, so   the frame that starts a pass, at every       passes). Closed, see below.
                   from that pop to the decision takes 28       offset. The offset is a programmed delay
                   cycles at four lanes, while LATMAX reads     of o / 2 symbol periods on the decided
                   12.                                          samples, not part of the latency.
CR-2     high      At offset 4 the first two passes of a burst  Warm-up passes. Feedback and LMS count       model unit test
                   decide on all-zero windows, and their        from settled = b - o // 2, the warm-up       test_warm_up_passes_feed_no_decision_back
                   decisions fed back into the next passes and  words carry code 0, and the source sends     (run, passes); links (passes)
                   trained the feedback weights. With a         o // 2 padding frames at each burst end.
                   two-symbol echo the first 18 symbols were
                   wrong, and the last two symbols of the
                   burst were never decided.
CR-3     high      The floored LMS step is about half an LSB    Both steps round to nearest, ties away       model unit test
                   low at every update. On one long burst of    from zero, in the model and the RTL.         test_step_rounds_half_away_from_zero
                   one link the weights drifted until about                                                  (run, passes); links (passes)
                   nine decisions in ten were wrong after
                   5,000 symbols (model run).
CR-4     medium    The source cuts a frame after cycle 1 and    None in the design, because no strobe value  framing (passes), for the stated outcome of
                   sends a gap. smp_rx takes the gap's beats    is left that a gap cannot carry. Source      a cut frame
                   as the rest of a link-0 frame without L or   rule: a started frame is always sent
                   status bit, so LMS trains on it and the      whole. Listed as a known weakness.
                   host gets one word too many.
CR-5     low       OFFSET changed from 0 to 2 before pass 10    OFFSET is taken at each burst start. A       model unit test
                   decides symbol 9 again with its own          write in mid-burst applies from the next     test_offset_is_taken_at_burst_start (run,
                   decision as feedback, and passes 10 to 18    burst.                                       passes); links (passes)
                   are wrong (model run).
CR-6     low       The rst_n row "every flop but the TAP, both  Row reworded: every flop except the TAP's,   resets (passes), which checks that no word
                   FIFOs' pointers" reads as a list of          including both FIFOs' pointers.              survives rst_n in either FIFO
                   exceptions, against "only rst_n clears FIFO
                   pointers".
=======  ========  ===========================================  ===========================================  =============================================

The same review found no fault in the strobe layout, the masking bound, feedback isolation between
bursts, the loss tag, the SPI slot timing or the software reset flushes.

Review of the floorplan change
------------------------------

The split of rows 3 and 4 (see the plan's floorplan) was reviewed before it was made, by a reader who
had only the requirements, the change and the kit's views. Each case was worked from the LEF and
Liberty figures and no flow was run for it. The disposition column gives what the flow runs since have
shown (runs/ names the runs).

=====  =========  ===========================================  ============================================
case   verdict    failing case                                 disposition
=====  =========  ===========================================  ============================================
FP-1   fault      The centre gap (215 to 223 um) holds about   Taken as a risk to measure. The gap built
                  540 derated Metal2 and Metal4 tracks,        is the whole spare width, 222.6 um; the
                  fewer than the two end gaps that             120 um figure is the floor that the
                  overflowed, and a 120 um gap rule allows     floorplan check holds. On the placement of
                  only 300 tracks for about 500 nets.          run T04, 292 nets crossed the stack, and a
                                                               global route of the placed design left no
                                                               overflow. After the tree (T05) 160 gcells
                                                               overflowed, none in the gap (see FP-2).
                                                               With the lanes' pairs in one row (R09) the
                                                               gap itself overflowed (52 gcells), so the
                                                               gap was widened to 280 um, which makes the
                                                               macro rows bind the core (R10: no
                                                               overflow before repair).
FP-2   risk       Cell rows under the gap carry TopMetal1      Taken: the rows in the gap are removed, and
                  via stacks that cost tracks.                 the router's Metal2 derating there is cut
                                                               to 0.15, since no pin needs access.
FP-3   risk       Nets of the outer thirds lose their nearby   Confirmed in T05. Cells in the pocket under
                  end gap and detour up to 1.4 mm.             u_wfb[1] and cells north of it share nets;
                                                               seven of them were routed over the macro
                                                               (the 160 overflowing gcells) and the slow
                                                               corner read -2.96 ns on global-route
                                                               parasitics, -2.14 ns after repair.
FP-4   fault      mbist in the centre sits on the blockage     Not seen in this build. The crossing nets of
                  and its buses cross the gap.                 the T04 placement, counted by driver, held
                                                               no group of five or more from mbist.
FP-5   risk       Flush macros move the farthest DOUT bits     Superseded: the SRAM columns of run F2
                  up to 800 um from the centre.                (runs/floorplan_53.rst) replaced the flush
                                                               macro rows. Every DOUT is registered
                                                               beside its macro, and signoff timing met
                                                               every path in R19.
FP-6   risk       dly_line fills the band under the gap,       Superseded: the F2 floorplan has no centre
                  where the crossing nets fan out.             gap and no placement blockage, and its
                                                               global route left no overflow.
FP-7   fault      Flush rows close the west and east edges     Fixed: supply pads take the slots in front
                  over rows 3 and 4, and pads in front of      of rows 3 and 4 and of the north and south
                  them must detour.                            rows, and signal pads the ends.
FP-8   none       Pin access at the flush edge.                Outermost pin 2.2 um from the edge, reached
                                                               from the channel side.
FP-9   none       Grid reach of flush macros.                  Metal5 straps meet the core ring directly.
FP-10  none       Stranded cells in pockets.                   No sliver under 0.48 um is left.
FP-11  none       Blockage against utilization.                29,500 um2, 1.1% of the core.
=====  =========  ===========================================  ============================================

Second floorplan change
~~~~~~~~~~~~~~~~~~~~~~~

At two lanes lane l owns ``u_wff[l]`` and ``u_wff[l + 2]``, so with the four-lane order of the macro
rows every lane had one north and one south macro, and a global route of the split floorplan (R08) left
123 overflowing gcells, now in the centre gap itself, with -2.83 ns on global-route parasitics. The
change puts ``u_wff[0]`` and ``u_wff[2]`` in the north row and ``u_wff[1]`` and ``u_wff[3]`` in the south
row, with no RTL change. A second review, given the requirements, the change and the RTL, worked these
cases from its own per-module synthesis (no wire, no buffering).

=======  =========  ===========================================  ===========================================
case     verdict    failing case                                 disposition
=======  =========  ===========================================  ===========================================
FP2-1    risk       About 575 nets still cross: lane 1's         Measured by the global route of R09.
                    control (87 bits), its sums and host read
                    data (184), lane 0's samples (40), memory
                    test buses and sequencer links.
FP2-2    none       Registered crossings (sums, samples, host    None needed.
                    read data) leave 1 to 4 ns.
FP2-3    fault      The slicer's error signs reach lane 1's      Closed, measured on release 1.0's final
                    LMS step through 4.7 ns of logic, so a       database: OpenSTA on R19's hand-off
                    2 mm crossing misses by 0.4 ns.              netlist, slow SPEF and func SDC with the
                                                                 kit's slow Liberty. From the err_neg
                                                                 registers to lane 1's step registers the
                                                                 worst setup slack is +0.663 ns (err_neg[1]
                                                                 to step_q_d[1]) and hold +1.375 ns. No
                                                                 RTL fix is needed.
FP2-4    fault      ln_a_first into lane 1's accumulator:        Closed, measured as FP2-3. From the
                    7.6 ns of unbuffered logic before wire.      ln_a_first register (in the netlist
                                                                 u_core.g_lane[0].u_lane.a_first, which
                                                                 both lanes read) to lane 1's accumulator
                                                                 the worst setup slack is +0.710 ns (to
                                                                 acc_i[119]) and hold +0.955 ns, against
                                                                 +0.727 ns into lane 0's.
FP2-5    fault      MBIST captures every macro's DOUT one        Not new with this change: the memory test
                    cycle after the read, across the chip.       runs at 140 MHz and its read capture is
                                                                 judged by signoff timing like every path.
FP2-6    fault      The row stack leaves no room for the         Not a fault: the south row faces the south
                    south macros' pins.                          channel (489 um), not the delay-line row;
                                                                 the review assumed the rows stacked without
                                                                 channels between them.
FP2-7    risk       Lane 1's read path from DOUT leaves about    Measured by signoff timing.
                    1 ns for wire.
FP2-8    none       Lane 1 fits the south channel (33% of its    None needed.
                    area against 43% in the north).
FP2-9    process    An RTL fix for FP2-3 or FP2-4 would need     Taken: any such fix goes through a review
                    this review again.                           first.
=======  =========  ===========================================  ===========================================

Review of the reset fault fixes
-------------------------------

Reading the mutants that survive the bench found two RTL faults. After an odd number of MBIST starts
from the TAP, every rst_n starts MBIST again, because the start toggle is reset by trst_n and its
destination in pulse_sync by the core reset. And an SPI frame in progress at the release of rst_n can be
accepted, because the last sclk sample resets to 0. We proposed (A) arming pulse_sync's edge detector two
core cycles after its reset, with the alternative of resetting this instance's destination by trst_n
synchronised into core_clk, and (B) an ``armed`` bit in spi_slave, set once spi_cs_n is seen high. A
reader with the requirements and the change alone worked cases through both, with Icarus probes on
copies of the RTL. The fixes as built are reviewed in the next section.

=======  ========  ===========================================  ===========================================
finding  severity  case                                         outcome
=======  ========  ===========================================  ===========================================
RF-1     high      Fix A arms one cycle early: at the second    Take the alternative (shared TAP reset).
                   edge after release the synchronised toggle
                   is 1 and the reference 0, so MBIST starts.
RF-2     high      trst_n alone clears the toggle while the     Same: only a shared reset covers rst_n
                   destination runs, so MBIST starts and        alone, trst_n alone and both in either
                   overwrites weights and delay line; fix A     order (probe: no spurious start).
                   misses it.
RF-3     medium    Fix A drops a legal start in the first       Same; the other pulse_sync instances keep
                   20 ns after release and adds cells to        both ends on rst_n and stay unchanged.
                   instances that need none.
RF-4     medium    With the shared reset, the XOR output can    Register the pulse in a flop on the same
                   glitch into MBIST start while trst_n clears  reset, or use a request and acknowledge
                   the two flops at slightly different times.   handshake. Not yet checked by a tool.
RF-5     high      Fix B does nothing: the select synchroniser  Arm from a one-bit synchroniser of raw
                   resets to deselected, so armed is set right  spi_cs_n that resets to selected (probe:
                   after release.                               frame ignored).
RF-6     medium    spi_miso_oe stays on for about 300 cycles    Gate reg_rd, reg_wr, spi_miso_oe and the
                   of an ignored frame.                         bit count with armed.
RF-7     low       The plan does not say when a frame after     State that a frame whose spi_cs_n falls at
                   the release is accepted.                     least 3 core cycles (22 ns) after rst_n
                                                                rises is accepted.
RF-8     low       Without trst_n at power-up the tck-side      Require trst_n at power-up and assert it
                   toggle is unknown.                           in the four-state reset run.
RF-9     low       A spi_cs_n glitch under 2 core cycles may    State it; an armed frame cannot complete.
                   be missed.
=======  ========  ===========================================  ===========================================

The reader also gave the bench checks that fail on today's RTL and must pass after the fix: a TAP start
followed by rst_n alone, trst_n alone and both in either order (no MBIST run, weights intact); a start
swept across the release (exactly one run from 22 ns on); a write and a read frame cut by the release
(register unchanged, spi_miso_oe low); spi_cs_n falling 0 to 40 ns after the release; and glitches on
spi_cs_n. With the shared reset, three core_clk flops take the TAP's reset, so the plan's reset table and
the scan setup (trst_n held high) change with it.

Review of the reset fault fixes as built
----------------------------------------

Release 1.0's RTL takes the shared TAP reset for the MBIST start: ``trst_n`` clears the source toggle, and
``trst_n`` synchronised into ``core_clk`` (``u_rst_sync_tap``) clears the destination and a new start pulse
register. The SPI slave is armed once ``spi_cs_n`` is seen high through a synchroniser with no reset
(``sync_2ff_noreset``), which follows the pin during the reset, and only an armed slave is selected. A
reader given the requirements and this change alone worked the cases below, with zero-delay Icarus probes
on copies of the RTL. Metastability (an extra cycle in either synchroniser) was reasoned, not simulated.

=======  ========  ===========================================  ===========================================
finding  severity  case                                         outcome
=======  ========  ===========================================  ===========================================
RG-1     medium    A scan load leaves the core_clk end of the   Probe: both cases start a run. In release
                   MBIST start unrelated to its tck end, and    1.0 a session ends with trst_n and rst_n
                   rst_n no longer clears it. With core_clk     low together for 200 ns with core_clk
                   stopped across the following rst_n, the      running. The scan simulation of run R16's
                   mismatch becomes a start after the release.  netlist loads unequal ends, ends the
                                                                session so and reads no run 45 us later
                                                                (make check-scan). Its bad exit, rst_n
                                                                alone with core_clk stopped, reads a run
                                                                (make test-check-scan-exit). In release
                                                                1.1 rst_n clears the start's core_clk end,
                                                                so that exit starts no run. The exit is
                                                                rst_n low, falling before or with trst_n,
                                                                and the scan check's bad exit is trst_n
                                                                alone with rst_n high, where a loaded
                                                                pending start runs.
RG-2     medium    trst_n falling within the start pulse's      Closed in release 1.1, whose crossing has
                   cycle clears the pulse register              no core_clk flop on trst_n (review of the
                   asynchronously to MBIST, which runs on the   crossing fix below), and the 1 us rule is
                   core reset (a reset-domain crossing that     dropped. Covered by scripts/reset_crossing
                   the crossings entry for trst_n, scheme       (make check-reset-crossing), which fails
                   other, does not judge).                      on release 1.0's final netlist with 18
                                                                crossings from tap_mbist_start_core into
                                                                MBIST and passes on the ECO's, and by the
                                                                bench cases of eco/tb.patch.
RG-3     low       trst_n tied high at power-up leaves the      Probe: the start stays unknown in Icarus.
                   toggle and its destination unknown.          The integration notes require trst_n low
                                                                at power-up with rst_n.
RG-4     low       spi_cs_n falling 1.1 to 1.5 ns before the    Probe (1.5 ns of added cs_n path delay):
                   release was accepted once the spi_cs_n path  36 of 420 such frames accepted whole. The
                   is slower than the rst_n path.               rule now ignores a frame only if spi_cs_n
                                                                fell 5 ns or more before the release.
RG-5     low       A 10 ns high glitch in an ignored frame      Probe: a write became a read with spi_miso
                   arms the slave, and the rest of the frame    driven. Out of the interface (100 ns high
                   is taken as a new one.                       time), now stated there.
RG-6     low       With metastability in the destination        Reasoning. The plan says three to five
                   synchroniser a start reaches MBIST three to  cycles. The 22 ns and 60 ns bounds keep
                   five core cycles after its TCK edge.         their margin (probe boundary -14 to -6 ns).
=======  ========  ===========================================  ===========================================

The reader found no fault in the reset values of the new flops, in a stopped ``core_clk`` during the
reset (the ``spi_cs_n`` synchroniser is flushed by the first two edges after the release), in ``trst_n``
during a run, or in the test-mode bypass of ``u_rst_sync_tap`` while ``trst_n`` is held high. The bench
checks these rules in the mbist and resets runs (hooks 8 and 9); both fail on the RTL before the fix.

Review of the 53% floorplan
---------------------------

The change to the SRAM columns (see the plan's floorplan, run F2 in runs/floorplan_53.rst) was reviewed
before its first full run by a reader who had only the requirements and the change. Each case was worked
from the kit's LEF and Liberty figures and the rule deck, and no flow was run for it. The disposition
gives what runs have shown since.

=====  ========  ===========================================  ===========================================
case   severity  failing case                                 disposition
=====  ========  ===========================================  ===========================================
FC-1   high      ``core_clk`` must enter at a row end, and    Measured: F2's tree reached 3.280 ns at
                 the register beside ``u_wff[3]`` is 2,958    slow after balancing and 3.304 ns after
                 um from the north-east pad. At 0.10 to 0.15  global routing, under 3.5 ns.
                 ns per 100 um of wire, with pad and root     scripts/clock_check holds it at every
                 gate, the insertion comes to 3.4 to 5.0 ns   corner and mode on the final layout.
                 against 3.5 ns. The earlier floorplan
                 shares it.
FC-2   low       Only four pad slots lie beyond each row      None. The pad ring is the one of R10 to
                 end, so one of the nine south sample pads    R15, whose sample-port budgets signoff met,
                 faces a row and its net runs through the     and signoff's port checks judge them again.
                 ring margin to the south-west logic.
FC-3   low       MBIST reaches SRAMs up to 1,378 um from the  None in the design. MBIST registers every
                 centre. A compare on the raw SRAM outputs    SRAM output bit (lo_q, hi_q, dp_q) and
                 would need 7.1 to 7.9 ns of the 7.14 ns      compares a cycle later, so only the wire
                 period.                                      from a macro to its own registers is in the
                                                              access cycle, and the placer puts those
                                                              registers by their macro. Signoff's setup
                                                              check judges it on R16.
FC-4   check     A turned SRAM's Metal2 pins stand on a       The pin pitch is 0.51 um or more, above the
                 vertical edge under Metal1 and Metal3        Metal3 pitch of 0.42 um. The first detailed
                 obstructions, so each pin is reached by a    route of the columns (run R16) must end
                 horizontal Metal2 stub, against Metal2's     with no violation to confirm it.
                 direction.
=====  ========  ===========================================  ===========================================

The reader found no fault in the core and die arithmetic (53.01%, 5,616,900 um2), the column clearances
(27 and 117 um), the orientations (the SRAM LEF allows all, and the rule deck has no orientation rule), the
pad nets over the columns on Metal5, the SRAM read path, the cross-die paths of the delay line and the
lanes, and the turned SRAMs' supply (under 2 mV of drop through the TopMetal1 straps at 1.25 times
full load).

Latency reading (CR-1)
----------------------

CR-1 is closed in the specification. The 26-cycle limit is the equalizer's processing latency, counted
from the pop of the last sample of the frame that starts a pass to that pass's decisions entering
``dec_fifo``, at every window offset. The offset is a programmed delay that makes the decided samples
o / 2 symbol periods older, and it is not part of the latency.

The links run clears ``LATMAX`` before the traffic of each offset and reads it once that traffic has
drained. It fails when a reading is over 26 or zero, or when an offset gives fewer decision words than
frames sent, and it prints the worst reading as FIGURE latency_cycles. At two lanes
(``signoff run --only lock,design,bench``, run links) it gave:

======  ===============  ==============  ===============  =====================
offset  bursts x frames  decision words  of them warm-up  latency (core cycles)
======  ===============  ==============  ===============  =====================
0       3 x 24           72              0                14
1       3 x 24           72              0                14
5       3 x 24           72              6                14
40      3 x 40           120             60               14
63      2 x 48           96              62               14
======  ===============  ==============  ===============  =====================

Every word matched the model. The four-lane build was not run for this table.

Review of the reset-domain crossing fix
---------------------------------------

Release 1.1 fixes RG-2 by an ECO on release 1.0's final database (specification, release 1.1 ECO). A
reader worked cases through the first cut of the fix, with probes on copies of the RTL. In the first cut the TAP's start strobe, high for one TCK period from the
falling edge F in Update-DR, was synchronized into ``core_clk`` as a level on flops cleared to 0, and
its rising edge started MBIST. Below, E is the rising TCK edge that leaves Update-DR, G the falling edge
after it and R the release of ``rst_n``.

RG2-1 changed the fix before any layout was built. A new tck flop, ``tap_mbist_start_n``, cleared to 1 by ``trst_n``, now holds the
strobe inverted and retimed onto E. The synchronizer and the edge flop clear to 0, the strobe's active
level, and the falling edge of the synchronized level starts MBIST. The second review, of the revised
fix, is the subsection that follows the table below.

=======  ========  ===========================================  ===========================================
finding  severity  case                                         outcome
=======  ========  ===========================================  ===========================================
RG2-1    high      A reset of rst_n inside a start strobe       The fix was changed: the synchronizer
                   starts a second run. At 1 MHz, with rst_n    clears to the strobe's active level, so a
                   low for 200 ns and released 22 ns before E,  strobe active at R gives no edge, and the
                   MBIST starts at F + 25 ns, rst_n stops it,   strobe is retimed onto E. Probe of the
                   and a new run starts 38 ns after R. Two      level clear: never two runs.
                   runs appear for TCK below about 4 MHz, and
                   with TCK parked in Update-DR every rst_n
                   starts a run. Release 1.0 starts nothing
                   before E.
RG2-2    medium    The lost bound followed G, not E. At 1 MHz   The retiming onto E makes the bounds count
                   every start with E from R - 480 ns to        from E. A strobe that ended before R, or
                   R - 60 ns ran once where the rule said       was active at R, is lost.
                   lost, and the 60 ns bound held only for
                   TCK at or above about 6.8 MHz.
RG2-3    low       The latency was counted from F, and at       Counted from E: three to five core_clk
                   10 MHz MBIST started before E.               cycles.
RG2-4    none      trst_n across a start at 10 MHz, swept from  The 1 us rule on trst_n is dropped.
                   F - 20 ns to F + 130 ns: no run before F,
                   one run whenever a core_clk edge lies
                   between F and trst_n, never two, and no
                   change of MBIST's start off a core_clk
                   edge. The same probe on release 1.0 shows
                   three such changes at 68 to 74 ns (RG-2).
RG2-5    none      Reset grid at 10 MHz and 1 MHz, 1,300        None beyond RG2-1.
                   cases each (rst_n low 200 ns, trst_n low
                   100 ns or not, 25 ns steps from F - 400 ns
                   to F + 200 ns, start bit 0 and 1): no run
                   without a start, no change off an edge,
                   and two runs only in RG2-1's cases.
RG2-6    low       Scan exit with trst_n falling 50 ns before   The exit rule has rst_n fall before trst_n
                   rst_n and core_clk running: the loaded       or with it.
                   start path starts a run in the gap in 20 of
                   64 loads, and rst_n then stops it.
RG2-7    none      No run in 64 loads for these exits: rst_n    The scan check's bad exit becomes trst_n
                   then trst_n with core_clk running, both      alone with rst_n high.
                   with core_clk stopped, and rst_n alone with
                   core_clk stopped, then Test-Logic-Reset or
                   trst_n (release 1.0: 12 of 64, RG-1).
                   trst_n alone (20 of 64) and
                   Test-Logic-Reset alone with core_clk
                   running (48 of 64) are not exits.
RG2-8    low       Power-up with trst_n high leaves the strobe  The power-up rule stays: trst_n low with
                   flop unknown.                                rst_n.
RG2-9    none      A start during a run, and two starts back    None needed.
                   to back at 10 MHz and 1 MHz: one run, the
                   second refused while busy.
RG2-10   low       Also in release 1.0: under the MBIST         Not fixed, since capturing 0 into the start
                   instruction a DR pass with no Shift-DR       bit is an RTL change of its own. Rule for
                   after a completed run leaves done[0] = 1 in  the tester: every DR pass of the MBIST
                   bit 0 and starts a run, and a read shorter   instruction shifts all 16 bits.
                   than 16 bits puts fail[0] in bit 0.
RG2-11   medium    The first bench patch ran TCK at 10 MHz      Taken for the revised bench patch: a 1 MHz
                   only and passed with RG2-1 present.          sweep with a 200 ns rst_n inside the
                                                                strobe, TCK stopped in Update-DR across two
                                                                rst_n pulses, bounds measured from E, and a
                                                                count that tells one run from two.
RG2-12   none      Scan: the start path's core_clk flops reset  None needed.
                   from rst_n in test mode, which ATPG
                   controls. The first stage takes its data
                   from the unscanned TAP, and the name
                   u_sync.meta is kept, so the chain rule for
                   first stages still applies.
RG2-13   none      The strobe's path into the first stage is    The SDC stays as frozen with release 1.0,
                   bounded by the 7.14 ns between tck and       and the timing constraints note says that
                   core_clk, and the strobe holds for at least  the comment describes 1.0.
                   100 ns. The SDC comment on trst_n still
                   says that it reaches the core_clk end
                   through rst_sync.
RG2-14   none      The change removes src_toggle, both flops    None needed.
                   of u_rst_sync_tap, their bypass mux, the
                   toggle logic and the XOR.
RG2-15   low       strobe_sync must also state a minimum        Its port comment gives at least two
                   inactive time between strobes, and           dst_clk cycles high between strobes. The
                   dst_toggle now holds a level, not a toggle.  names are kept for the ECO's one-to-one
                                                                register mapping.
=======  ========  ===========================================  ===========================================

Second review of the revised fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second reader, given only the requirements and the change as it stands in ``eco/rtl.patch``, worked
cases through the revised fix. The probes were zero-delay Icarus runs of the whole chip (patched RTL
with the kit's cell, pad and SRAM models) that counted the pulses of ``tap_mbist_start_core``, the runs
of MBIST, and any change of MBIST's start input off a ``core_clk`` edge. Metastability was forced in the
reset synchronizer (first stage held at 0 at an edge 0.05 ns after R) and in the strobe synchronizer
(the ``core_clk`` phase moved in fine steps). Delays were read by OpenSTA from release 1.0's hand-off
netlist and SPEF, and the patched crossing was mapped by Yosys onto the kit's slow Liberty. Tc is the
``core_clk`` period, 7.14 ns.

The review found no functional fault. RG3-1 to RG3-3, RG3-5 and RG3-7 to RG3-11 rest on probes.
RG3-4 rests on the Yosys mapping and reasoning, RG3-6 on the probes' worst case combined with release 1.0's delays
by hand, and RG3-12 on reasoning from release 1.0's timing, constraints and scan flow. The
specification, the interface and the integration notes now state the bounds and rules that RG3-1,
RG3-2, RG3-3, RG3-5, RG3-6 and RG3-8 call for.

=======  ========  ===========================================  ===========================================
finding  severity  case                                         outcome
=======  ========  ===========================================  ===========================================
RG3-1    low       E swept from R - 300 ns to R + 100 ns in     Specification only: lost from the fall of
                   1 ns steps against a 200 ns rst_n, at        rst_n to R + 10 ns, a start 40 ns or more
                   10 MHz, 1 MHz and TCK stopped in Update-DR   before the fall runs and rst_n stops it,
                   or Run-Test/Idle. With E 22 to 28 ns or      and one run or none in between, never two.
                   more before rst_n falls (by clock phase)
                   the run starts and rst_n stops it, so the
                   rule "60 ns or more before the release is
                   lost" was false as worded. Lost from 19 ns
                   before the fall to R + 14 to 21 ns, one run
                   from R + 15 to 22 ns, the same at every TCK
                   rate.
RG3-2    low       core_clk stopped from E - 500 ns to          Specification only: a start needs core_clk
                   E + 200 ns at 10 MHz gives no run, where     running during the TCK period after E. The
                   release 1.0 ran once. core_clk held from     integration notes list the change from
                   power-up to 1.55 us after E loses the        release 1.0.
                   start. With TCK stopped in Run-Test/Idle,
                   the strobe still active when core_clk
                   starts, one run.
RG3-3    low       F to E stretched to 4 us with a rst_n pulse  The patch comment was corrected, and so
                   inside: the run starts at E, as it should,   was the specification: only Run-Test/Idle
                   but the RTL comment and the specification    after E. A start held in Update-DR across
                   said "however long TCK stays in Update-DR".  rst_n runs at E.
RG3-4    low       The new tck flop maps to sg13g2_dfrbpq_1     The ECO's goals count six cells added:
                   with an inverter on its output, which        the gate, the flop, its inverter, a clock
                   drives u_sync.meta's D, and the start edge   delay cell on the flop and two scan hold
                   to sg13g2_nor2b_1.                           delay cells. The inverter has one foreign
                                                                input, so it cannot glitch.
RG3-5    medium    Also in release 1.0 (RG2-10). After a        Not fixed (capture 0 into bit 0 in a later
                   finished run, Capture-DR loads done[0] = 1   release). Rule for the tester: every scan
                   into the start bit, and TMS 1, 0, 1, 1, 0    of the MBIST register shifts all 16 bits,
                   under the MBIST instruction starts a second  with bit 0 set only to start a run.
                   run (at E + 46.1 us). Shifting fewer than
                   16 bits, or shifting the captured status
                   back in, does the same.
RG3-6    note      Margin of the 22 ns bound. The worst-case    None. The specification states the margin
                   boundary is 3 Tc (21.42 ns) in RTL with a    with the bound. No constraint holds it,
                   clean release and 21.47 ns with              since the SDC allows 7.14 ns on the rst_n
                   metastability at an edge 0.05 ns after R.    path.
                   With release 1.0's delays it is about
                   20.4 ns at slow and 21.0 ns at fast.
RG3-7    none      rst_n low 200 ns at every point of a start,  None needed. The second run of RG2-1 does
                   R - E from -4,500 to +6,000 ns in 10 ns      not occur.
                   steps, at 10 MHz, 1 MHz and TCK stopped
                   4 us in Update-DR or Run-Test/Idle: one run
                   up to R - E = -20 ns, none from -10 to
                   +220 ns, and from +230 ns one run that
                   rst_n stops.
RG3-8    none      trst_n low 100 ns, falling from E - 10 to    The specification states the trst_n
                   E + 30 ns in 0.25 ns steps and from          bounds, with margin over these figures.
                   E - 700 to E + 1,295 ns in 5 ns steps, at
                   10 MHz, 1 MHz and TCK stopped in
                   Run-Test/Idle: no run up to E + 6.5 ns, one
                   run from E + 6.75 ns. trst_n never stopped
                   a run, and MBIST's start input never
                   changed off a core_clk edge.
RG3-9    none      rst_n (200 ns) against trst_n (100 ns),      None needed.
                   each from -600 to +600 ns in 25 ns steps
                   (2,401 cases per setting), with and without
                   the start bit: never two runs, and no run
                   without a start. Power-up with both resets
                   low and core_clk held until 350 ns, 4 us or
                   6 us: no run.
RG3-10   none      Scan exits with a pending start loaded and   The exit rule stays: rst_n falls before
                   the reset synchronizer released: no run for  trst_n or with it.
                   rst_n first, both together, either first
                   with core_clk stopped, a rst_n pulse before
                   trst_n, or rst_n then Test-Logic-Reset by
                   TMS. trst_n 50 ns before rst_n with
                   core_clk running gives a run.
RG3-11   none      A second start 3.9 us after the first,       None needed.
                   during the run: two pulses, one run. The
                   strobe is inactive for at least three TCK
                   periods between strobes, above the two
                   cycles that strobe_sync needs.
RG3-12   low       The strobe's path to the first stage is      None in release 1.1. The SDC stays as
                   bounded by the 7.14 ns between tck and       frozen (RG2-13), and the names wait for a
                   core_clk (0.29 ns in 1.0, about 0.1 ns more  full release.
                   with the inverter). The SDC's reason for
                   the trst_n bound still names rst_sync. The
                   new flop is left out of the chains by its
                   tck clock and is an X source for ATPG, as
                   src_toggle was. The dst_toggle names now
                   hold a level.
=======  ========  ===========================================  ===========================================

Review of the sequencer clock gate
----------------------------------

Release 1.2 recovers idle power (runs/power_breakdown_r23.rst). A reader given only the requirements,
the interface specification and the RTL change worked cases through its first cut, with probes on
copies of the RTL: the locked bench under Verilator with a checker bound into ``dfe_core`` that failed
whenever the new gate was closed while a gated register read by free-running logic was not at rest
(nine runs at 7.14 ns and 15 at periods from 7.00 to 7.30 ns, 6,600 closures), six mutants of the new
logic against the nine bench runs, and Yosys equivalence of the edited SPI slave and register file
against release 1.1's. No clock tree, timing, gate-level, scan or signoff run was part of the review.

In the first cut a gate ``u_cg_core`` sat ahead of the root gates, clocking them, the sequencer and
MBIST. Its enable was a flop set by a wake term (a word in the sample FIFO, a pass in flight, a datapath
hold, a pending weight access, an SPI frame or an MBIST start from the TAP) and held for seven cycles
after. After the review the gate (``u_cg_seq``) clocks the sequencer alone, beside the root gates, the
weight-access term is gone and the gate is held three cycles. The first clock tree of that version put
MBIST's capture registers latest, 3.55 ns after the pad at the slow corner, so MBIST returned to the
free-running clock, and the TAP's start keeps its wake term so that the sequencer opens the SRAMs' root
gates in the same cycle of a run as in release 1.1.

Release 1.2 also corrects the SDC's reason for the trst_n bound, which RG3-12 left for a full release.

The SPI slave now clears its frame state once at the end of a frame, and the register file gives each
weight data register one enable, so that both sit behind clock gates between accesses. Their ports
behave as before, cycle by cycle.

=======  ========  ==========================================  ==================================================
finding  severity  case                                        outcome
=======  ========  ==========================================  ==================================================
RG4-1    medium    Insertion delay. In the first cut every     Fixed: the gate clocks the sequencer only, and the
                   gated branch passed three gates (core,      root gates and MBIST stay on the free-running
                   root, leaf) and at least one more buffer    clock. The clock tree stage of the fixed RTL reads
                   level. With 0.40 ns of margin in release    3.413 ns at the slow corner on placement
                   1.1 (3.096 ns), about 0.55 ns more would    parasitics (release 1.1: 3.280 ns at the same
                   break the specification's 3.5 ns.           stage). The project's clock check measures the
                                                               final layout at sign-off.
RG4-2    medium    Mutants of the gate logic. The bench        The weight-access term is gone and the hold is two
                   passes with the enable held at 1, reset     bits. A mutant that only keeps the gate open longer
                   to 0, the hold cut to one cycle, or the     changes power alone, which the bench cannot see, so
                   weight-access term dropped. Dropping the    survivors of this kind are expected. The signoff
                   hold (0 cycles) or the SPI term fails the   mutant run of the fixed RTL caught 93.3% (control
                   mbist run.                                  90.0%). Its one new survivor takes the SPI term
                                                               from select_q alone, which opens the gate one
                                                               cycle later in a frame, long before a write
                                                               lands. It is listed as a survivor, since the
                                                               bench is locked.
RG4-3    low       MBIST started over SPI with the gate        Moot since MBIST and the register file run free.
                   closed. The start pulse reaches MBIST       The comment gives the hold's reasons: a register
                   three cycles after the frame ends, which    write lands two cycles after its frame ends, and
                   only the hold covers.                       the hold registers need two edges after a hold.
RG4-4    note      SPI traffic, weight access and datapath     No functional fault. The weight-access term never
                   reset with the gate closed. The probe       opened a closed gate, since the access keeps the
                   logged every opening and its cause.         sequencer busy until it completes, and it is gone.
                                                               Power only: each SPI frame holds the gate open for
                                                               about 340 cycles, and a held datapath reset keeps
                                                               it open. The bench's idle window has no SPI
                                                               traffic.
RG4-5    none      Equivalence of the SPI slave and register   Proven by Yosys (79 of 79 and 205 of 205 points,
                   file edits.                                 five steps of induction). The proof fails on a bad
                                                               input (transmit loaded outside a frame): 16
                                                               unproven points.
RG4-6    none      Gated registers read by free-running        No fault in 6,600 closures. The gate closes only
                   logic while the gate is closed: the FIFO    with the sequencer idle, the FIFO empty and no
                   pop, decision write, weight ack, latency    hold, so every schedule output is 0 and every
                   strobe, idle flag, root enables, hold       one-cycle pulse has fallen. The latency counter
                   registers and every SRAM enable.            freezes, and the pop of each pass reloads it.
RG4-7    none      A frame whose first word arrives in the     No fault by cycle analysis. A word seen in the last
                   cycle the gate closes or the one after.     open cycle keeps the gate open. Seen in the first
                                                               closed cycle it opens the gate two edges later, and
                                                               the first pass starts one edge later than in
                                                               release 1.1. The latency counts from the pop. The
                                                               bench's earliest wake came four cycles after a
                                                               close; the first two closed cycles were not
                                                               simulated.
RG4-8    none      MBIST started from the TAP with the gate    No fault in 39 wakes from a closed gate in the
                   closed.                                     first cut. In the fixed RTL the start opens the
                                                               gate two cycles ahead of MBIST, as in RG4-7.
RG4-9    none      rst_n and trst_n in idle, rst_n released    No fault. Reset sets the enable to 1, so the
                   in idle, a start held across rst_n.         sequencer is clocked through reset and for the hold
                                                               after it. trst_n reaches no core_clk register.
RG4-10   none      Scan shift and capture.                     Shift passes the clock through every gate's test
                                                               enable. In capture the gate follows its enable
                                                               register, which the chains load. Not simulated in
                                                               the review; the scan check runs on the final
                                                               netlist.
RG4-11   none      Enable timing of the new root gate.         About 3.5 ns of slack by estimate. The enable
                                                               changes while the gate's clock is high, so its
                                                               latch is closed and cannot glitch.
RG4-12   none      Latency, throughput, window offset at 0     Every bench run passes, with 32 cycles a symbol and
                   and 63.                                     a latency of 14. The gate never closes with a pass
                                                               in flight. Offsets 0 and 63 were not worked
                                                               separately.
=======  ========  ==========================================  ==================================================

Review of the input FIFO depth
------------------------------

A sample source that kept the rate contract overflowed ``smp_fifo`` at four lanes: 16 words held the
contract's surplus of six frames but not the words still counted as used at the write side (the frame of
the pass in flight and the pops not yet carried back through the read pointer's synchronizer). The FIFO
now has 32 words at four lanes, with the count into ``seq`` saturated at 31, and keeps 16 at two lanes,
where the change alone left the synthesized netlist byte for byte as it was. A reader given only the
requirements and the change worked cases on copies of the RTL: a harness of ``smp_rx``, ``smp_fifo`` and
``seq`` in Icarus that checks every popped word and tag (about 2,300 runs: phase and clock sweeps and
sources that keep the contract, paced as early as it allows or at random), with a copy of ``smp_fifo``
whose synchronizers resolve one cycle late (19.9 ns on the read pointer, 7.0 ns on the write pointer),
Yosys on ``smp_fifo`` alone, and the locked bench under Verilator at both lane counts. No signoff run,
whole-chip synthesis or proof was part of the review.

=======  ========  ==========================================  ==================================================
finding  severity  case                                        outcome
=======  ========  ==========================================  ==================================================
RF-1     none      Four lanes, 32 words. Sources keeping the   No fault. The most words used at an admission were
                   contract, with late synchronizers; the      16 at nominal timing and 18 with late
                   surplus raised until frames drop.           synchronizers, against 30. A surplus of 12 frames
                                                               dropped nothing in 100 runs and 13 dropped in 6, a
                                                               margin of six frames. 112 back-to-back frames are
                                                               kept from empty (110 with late synchronizers)
                                                               against the contract's 48. At four lanes the old
                                                               16 words dropped in 63 of 80 random sources.
RF-2     medium    Two lanes, 16 words, with both              Fixed later by 32 words at two lanes as well (see
                                                               the review of the two-lane input FIFO depth). As
                                                               reviewed: back-to-back from empty kept 12 frames
                   synchronizers late. Seed 23: starts at 40,  against 10, but 154 of 400 random sources reached
                   70, 77, 93, 98 ns, then 105 to 140 back to  the last admitting count (14 words used), and with
                   back and paced (surplus 5.999), phase       both synchronizers late frame 15 is dropped (14
                   5.747 ns.                                   words and one pop not yet seen). It needs about
                                                               23 ns of extra loop delay, which the RTL with
                                                               two-flop synchronizers did not show. Two fixes
                                                               were checked in the harness: 32
                                                               words at both lane counts (15 of 30 words at most,
                                                               1,392 more flops and a new layout) or a two-lane
                                                               surplus of four frames (11 of 14, an interface
                                                               change).
RF-3     none      The count saturated at 31 against every     No fault. Every use compares with at most nine
                   use in ``seq`` and ``dfe_core`` (start,     words or with zero. An exhaustive check over counts
                   stray, flush, idle, wake, pop).             0 to 32 found no difference. Unclamped, a full
                                                               FIFO reads 0 and stalls until rst_n (2,511 errors
                                                               in the harness).
RF-4     none      Six-bit Gray pointers, the 63-to-0 wrap,    No fault: one bit changes a step, and data and
                   room and push tests, the tag prefetch.      tags were right on every pop over six wraps.
RF-5     medium    The bench's four-lane cases still assumed   Fixed: the generator's four-lane overflow cases
                   16 words: the framing run's overflow        run past the 32-word FIFO's first drop (128
                   steps found no drop and failed at LANES =   and 123 frames, drop patterns from frame 108),
                   4.                                          and the four-lane framing case was regenerated;
                                                               the two-lane cases are unchanged.
RF-12    high      The regenerated four-lane framing case      Fixed at both lane counts: ``seq`` starts a pass
                   stops smp_clk with ``smp_fifo`` full.       only while ``dec_fifo`` has room beside the words
                   ``seq`` started a pass whenever             owed (almost full at one free word at two lanes,
                   ``dec_fifo`` was not full, but a pass       two at four). The four-lane framing run lost two
                   writes its word 64/LANES + 15 cycles after  words at each stop (SYMCNT 401 against 397
                   it starts, so two earlier passes at four    delivered). At two lanes a stop with seven frames
                   lanes and one at two may still owe a word;  waiting and two passes in flight loses one word
                   two words went into a full FIFO and were    by the same count. In RTL simulation a source
                   lost.                                       keeping the contract never reached it (1,461 stop
                                                               runs, at most eight words due), and one frame
                                                               beyond the contract did (27 of 162 runs). This
                                                               changes the two-lane netlist, so the chip is
                                                               rebuilt.
RF-6     medium    The specification gave 52 and 13 frames to  Fixed: the specification gives each depth, the
                   the first drop and no FIFO depth.           reason for it and the measured 12 and 111 to 112
                                                               frames.
RF-7     low       The crossing list names the Gray pointer's  Open, four lanes only: synthesis merges the Gray
                   top bit as ``rd_bin[4]``.                   top bit into the binary one, which is
                                                               ``rd_bin[5]`` at 32 words. A four-lane sign-off
                                                               configuration must name it.
RF-8     low       Four-lane area and timing.                  Open, four lanes only: 1,392 more flops, the read
                                                               pointer's fanout doubles and the saturation adds
                                                               to the start logic's path. No four-lane layout
                                                               exists.
RF-9     none      dp_reset over a full FIFO at 63 start       No fault: 34 cycles empty it (33 with late
                   times and three phases.                     synchronizers), inside the 64-cycle minimum.
RF-10    none      The built chip.                             No fault: the depth change alone left the
                                                               two-lane netlist unchanged (RF-12 changes it)
                                                               and
                                                               the nine bench runs pass at two lanes.
RF-11    low       The count's branch tested AW == 4.          Fixed: it tests AW <= 4, and the long line is
                                                               split.
=======  ========  ==========================================  ==================================================

Review of the pass start fix
----------------------------

RF-12's fix gates the start of a pass on an almost-full flag of ``dec_fifo`` with a reserve of one word
at two lanes and two at four. A second reader, given the requirements and the change, worked the owed
count through ``seq``'s schedule and ran a Verilator harness of ``seq``, ``dec_fifo`` and ``dec_tx``
with a behavioural sample FIFO (steady traffic at 50 MHz and at the lowest ``smp_clk``, 40 random stops
of 0.3 to 5.3 us, some followed by ``sp_reset`` or ``dp_hold``, a source held to the contract, and nine
frames waiting with the port stopped), the locked bench's nine runs at both lane counts, and Yosys with
OpenSTA on small wrappers at the slow corner. No signoff, crossing, mutant or proof run was part of the
review.

=======  ========  ==========================================  ==================================================
finding  severity  case                                        outcome
=======  ========  ==========================================  ==================================================
RS-1     none      Words owed at a start. The start is         No fault: the reserve is exact. At four lanes a
                   decided at the wrap and the schedule is     pass's word falls at start + 32, in the cycle in
                   registered.                                 which the pass two periods later is decided, so
                                                               two are owed; at two lanes one. The harness saw at
                                                               most 1 and 2 over about 10,000 starts, and a
                                                               reserve one lower loses a word at four lanes (the
                                                               locked bench: SYMCNT 401 against 399).
RS-2     none      The flag reads a synchronized read          No fault: an older pointer only makes the count
                   pointer.                                    larger; 0 cycles in which the flag saw fewer words
                                                               than were there.
RS-3     none      Normal traffic at 50 MHz and at the lowest  No fault: no start held, at most one word in
                   ``smp_clk``.                                ``dec_fifo``; 32 and 16 cycles a symbol, latency
                                                               14 and 12 in the locked bench.
RS-4     none      Hold-off after a stop, ``sp_reset``,        No fault: the first start came at most 38 core
                   ``dp_reset``, ``rst_n``.                    cycles after the restart (48 with a reset); only
                                                               a stopped ``smp_clk`` holds passes off.
RS-5     low       Stopped decision port at four lanes with a  Fixed in the interface specification: no
                   contract-keeping source.                    decision word is lost; frames wait, and later
                                                               ones may be dropped with STATUS[0] (2 to 4 after
                                                               restarts in 40 stops, no word lost). A reserve
                                                               one lower dropped no frame but lost two words.
RS-6     medium    No test covered the fix at two lanes: with  The project's rate-contract check gains a stop
                   the old gate the locked bench's nine runs   case (48 stop moments at each lane count, 5 us,
                   still pass. The harness lost word 8 with    with the source at the contract's limit). At four
                   nine words due and the port stopped.        lanes the old gate loses a word in 22 of 48; at
                                                               two lanes it loses none, since the contract
                                                               leaves at most eight words due, and the two-lane
                                                               fix rests on the count and the harness. The
                                                               suggested assertion of no write into a full
                                                               ``dec_fifo`` was not added to the RTL of this
                                                               build.
RS-7     low       The reserve is set in ``dfe_core`` apart    Open: it holds for the schedule as built. A change
                   from ``seq``'s write time (PL + 15).        of the write time must change it too.
RS-8     low       New path from the synchronized read         Measured: R30's and R31's sign-off met setup in
                   pointer through the flag into ``start``     every mode and corner. In a wrapper the path
                   (5.58 ns at slow in a wrapper).             arrived 0.9 ns later than before, with 1.33 ns of
                                                               slack.
RS-9     low       Documents.                                  Fixed: RF-10 and the FIFO review's opening no
                                                               longer call the two-lane netlist unchanged, and
                                                               the pass schedule says why four lanes owe two.
RS-10    none      Clock gate, LATMAX, MBIST, flush, stray     No fault (reasoned).
                   word, scan, crossings.
=======  ========  ==========================================  ==================================================

Review of the two-lane input FIFO depth
---------------------------------------

At two lanes a source that kept the rate contract filled the 16-word ``smp_fifo`` at slower ``smp_clk``
periods, where the read pointer's synchronizer lags by more core cycles, and dropped frames with late
synchronizers (RF-2). ``smp_fifo`` now has 32 words at both lane counts, with the count into ``seq``
saturated at 31. A reader given only the requirements and this change worked cases on copies of the
tree: ``signoff run --only design,bench`` at the change and at the release before it, synthesis,
floorplan and ``make ci-place`` in both, the crossings check on a scratch configuration that points at
the floorplan database, ``sby`` on the tag model with 32 words at two lanes, case B and limit runs of
the rate bench at chosen periods, and an exhaustive Python comparison of the saturated count. No
layout, STA or gate-level run was part of the review. The outcomes below say what followed.

=======  ========  ==========================================  ==================================================
finding  severity  case                                        outcome
=======  ========  ==========================================  ==================================================
RD-1     high      The bench's two-lane framing run: step      Fixed: the two-lane overflow cases run 40 single
                   0x500 sends 24 single-frame bursts from     frames and a burst of 29, with the first drop
                   empty and expects a drop, and 0x600         looked for from frame 24, and the framing case
                   expects the first drop at frame 12. The     was regenerated (the four-lane cases are
                   32-word FIFO keeps 26 (bench 13 of 14).     unchanged). The bench passes 14 of 14 on the RTL.
RD-2     high      Floorplan: cells after scan grow from       Fixed: the die goal is now at most 5,920,000
                   711,287 to 815,364 um2. 53% would need a    um2, a square die around a 53% core of this
                   2,430 um die, over the die goal, and at     netlist, and the core is sized at 53% on a
                   2,370 um ``make ci-place`` failed at 59.3%  2,430 um die (review of the 53% floorplan
                   against the fixed 58%.                      below). The floorplan check holds 53% from both
                                                               sides and its ceiling after repair at 58%.
RD-3     medium    The crossings entry still named             Fixed: the entry names ``rd_bin[5]``.
                   ``u_smp_fifo.rd_bin[4]``, and the 32-word
                   FIFO's merged bit is ``rd_bin[5]``.
RD-4     medium    The read mux grows to 32 words of 87 bits   Measured: R31's sign-off met setup in every mode
                   and the read pointer's load doubles.        and corner.
RD-5     none      The saturated count against every           No fault: identical results over counts 0 to 32,
                   comparison in ``seq``.                      owed 0 to 7 and pop 0 or 1.
RD-6     low       The tag proof modelled 16 words at two      Fixed: the model has 32 words at both lane counts,
                   lanes.                                      and both tasks prove.
RD-7     none      Case B and limit runs at two and four       No fault: at most 16 of 32 words used, with two-
                   lanes, normal and three-flop                and three-flop synchronizers.
                   synchronizers, 20 to 57.142 ns.
RD-8     none      dp_reset or MBIST with a full FIFO.         No fault (reasoned): the flush of 32 words takes
                                                               about 47 core cycles at worst, inside the
                                                               64-cycle minimum.
RD-9     low       sp_reset with 16 frames queued: their       Documented in the interface specification's
                   passes take 3.95 us, longer than the        reset table.
                   shortest reset of 2.4 us.
RD-10    none      ``dec_fifo`` and the overflow flag.         No fault (read): the pass-start reserve does not
                                                               depend on the input FIFO's depth.
RD-11    low       Documents still gave 16 words at two        Fixed in the plan, the design review, a test
                   lanes.                                      generator's comment and the README.
=======  ========  ==========================================  ==================================================

Review of the 2,430 um die
--------------------------

We read the requirements, the change of commit 900641e (its diff and the plan's floorplan and clocking
sections) and worked its figures by hand. Trial P14's databases of that commit, through the clock tree
stage, were opened read only with OpenROAD and OpenSTA at four threads, one corner at a time on placement
estimates. On them we ran the floorplan check on the placed and clock tree databases, a cell count by
kind, the clock arrival at every register and SRAM clock pin at slow and fast in func and shift, the port
paths, a TopMetal2 spacing measurement over the supply shapes of the power grid stage, a global route of
the clock tree database (not saved, no repair) and a vectorless static IR analysis of it. We did not
rerun make place or make cts, and ran no detailed routing, extraction, sign-off, DRC or IR at 1.25 times
full load. The spacing measurement leaves out the pad cells, bond pads and metal fill.

=======  ========  ==============================================================  ======================================================================
finding  severity  case                                                            outcome
=======  ========  ==============================================================  ======================================================================
RP-1     medium    The plan lets repair and the tree add 5% to the 53% target,     Fixed in the plan and the check's comments: the 58% ceiling is what
                   and the check holds 58%, but reads it only on the placed        timing repair at placement may reach, judged on the placed database,
                   database (55.5%). On trial P14's clock tree database cells and  where the check runs. The plan gives the growth after it (R32: 59.2%
                   macros take 1,688,677 of 2,854,850 um2, 59.2%, and the check    after the clock tree stage, 59.2% after the second ECO stage). The
                   run on it reads FAIL utilization 59.2% (at most 58.0%). The     check's scan chain trace runs before hold repair only.
                   tree stage added 103,600 um2: buffers 71,339 to 148,607 um2
                   (805 buf_16 and 1,881 buf_8 in all), clock gates 5,275 to
                   18,815 um2 and 690 dlygate4sd3 cells.

RP-2     medium    The die goal leaves 0.39% of cell area. At 818,573 um2 of       Fixed: where the nearest site or row takes the die over the goal, the
                   cells after scan (3,209 um2 more than now, where R26's          floorplan script takes the one below. A scan netlist 3,300 um2 larger
                   synthesis once came out 2,556 um2 larger) the 53% side is       gets a 2,432 um die at 53.06% (make test-check-floorplan), and the
                   1,691.55 um, the nearest row count is 448 (1,693.44 um) and     plan states the headroom.
                   the die is ceil(1,693.44 + 740) = 2,434 um, 5,924,356 um2
                   against the goal of 5,920,000 um2. The floorplan check then
                   fails the die area in CI. The outline hold that covered this
                   was removed with no replacement.

RP-3     medium    The change quotes core_clk at 3.065 to 3.300 ns, 0.2 ns under   Measured, not changed: the clock check on R33's sign-off
                   the limit, but R31 failed on scan_clk as well. In shift at      extractions passes, with scan_clk at 3.413 ns at slow in shift and
                   slow scan_clk reaches u_smp_fifo.mem[10][59] at 3.418 ns. The   capture (latest sink u_dec_fifo.u_wr_ptr_sync.q[0], behind
                   core_clk pad to u_smp_clk_mux at (999, 1191) um takes 1.67 ns   u_smp_clk_mux), 0.087 ns inside the limit. The margin stays thin,
                   over five buf_16, and the sample subtree 1.75 ns. The margin    and the plan's budget table gives the path through u_smp_clk_mux.
                   is 0.082 ns, and R30's latest sink grew 0.055 ns from this
                   stage to sign-off (3.334 to 3.389 ns, R31 0.006 ns). The
                   plan's budget (0.8 + 0.7 + 0.3 + 1.2 = 3.0 ns) has no term for
                   this path.

RP-4     none      core_clk at slow in func reaches its 4,744 sinks, SRAM clock    No fault at the clock tree stage, measured with OpenSTA at each corner
                   pins included, at 2.945 to 3.300 ns, skew 0.355 ns. At fast     alone. Skew and slew on the routed layout come from the release run.
                   1.323 to 1.581 ns. The largest SRAM advance is 0.233 ns
                   (u_wff[0]) against 0.3 ns. scan_clk skew in shift is 0.473 ns
                   at slow and 0.297 ns at fast, and smp_clk reaches 3.066 ns at
                   slow.

RP-5     none      Port paths at the clock tree stage. smp_data[3] to              No fault. The longer pad to logic wires are absorbed by the hold delay
                   u_smp_rx.fall_data[3] meets setup by 2.85 ns at slow, with      on the data.
                   3.95 ns of hold delay cells against a 2.62 ns smp_clk arrival.
                   smp_frame hold is +0.32 ns at slow and +0.05 ns at fast.
                   dec_valid setup is +8.05 ns, dec_data[0] hold +0.12 ns at
                   fast, tdo +41.15 ns and tdi and tms +46.07 ns.

RP-6     none      815,364 + 697,938 = 1,513,302 um2, side 1,689.76 um at 53%.     No fault. The check on trial P14's placed database reads PASS at
                   3,520 sites and 447 rows give 1,689.60 x 1,689.66 um and        53.01% and 55.5%.
                   53.008%. The die is ceil(1,689.66 + 740) = 2,430 um, 5,904,900
                   um2 under 5,920,000 um2, and the limits file equals the locked
                   copy. A whole site and row either way give 52.867% to 53.134%.
                   The core edge is 49.9 um from the pad cells, and the ring
                   takes 34 um.

RP-7     none      Thirteen pads a side at a pitch of 133 um, bond pads of 70 um   No fault, from the pad stage's log.
                   with 63 um between them, the end pads 53 um and 61 um from the
                   corner cells. 13 x 80 + 2 x 180 = 1,400 um of the 2,150 um pad
                   row.

RP-8     none      TM2.bR measured on the power grid stage. Of the 146 TopMetal2   No fault on the supply shapes. Pad cells, bond pads and TopMetal2 fill
                   supply shapes, the closest pair with one over 5 um wide and a   were not measured.
                   common run over 50 um is 6.0 um apart (the VDD and VSS ring
                   sides).

RP-9     low       The plan says the north and south signal pads sit at the ends   Fixed: the plan and the pad order's comment say that most signal pads
                   of the rows. On the 2,430 um die 13 of the 18 stand in front    face a macro row or column, and their nets pass over it on Metal5 or
                   of a macro row, north tms, tdi, trst_n, tdo, rst_n and          past its end.
                   core_clk, south smp_data[8] to smp_data[14]. The north row
                   spans x 511.68 to 1,917.34 um and the core_clk bond pad x
                   1,841 to 1,911 um, so its trunk goes round the row's east end.

RP-10    none      Column to row gaps are 56.95 and 52.03 um (west) and 147.67     No fault at global route. Detailed routing was not run.
                   and 142.75 um (east), as the plan gives. The rows now end 4.63
                   um and 5.06 um beyond the columns, so no row pin faces a
                   column, and the plan's note on pins escaping above a column no
                   longer applies. A global route of the clock tree database with
                   the flow's adjustments and 10 congestion rounds, without
                   repair, left no overflow on Metal2 to Metal5, with Metal2
                   33.3% and Metal3 30.9% used.

RP-11    none      Vectorless static IR on the clock tree database, 44.7 mW in     No fault shown. The release run's IR check at 1.25 times full load
                   all (16.4 mW of it in pads), reads 0.53% on VDD and 0.59% on    gives the figure.
                   VSS. The worst VSS node is at the core_clk trunk buffers at
                   (1,868, 1,837) um, and the core centre reaches 4.85 mV. Scaled
                   by 1.25 times R30's full-load power over this run's (61.03
                   over 44.7 mW) it is about 1.0%, against the limits file's
                   1.6%.
=======  ========  ==============================================================  ======================================================================

Known weaknesses
----------------

* A frame cut short and followed by a gap cannot be detected by the strobe (CR-4). The interface
  specification makes whole frames a source rule, and the integration notes repeat it.
* The last o // 2 symbols of a burst depend on the source's padding frames. Without them they are
  never decided, and the chip cannot tell.
