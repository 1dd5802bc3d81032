Runs R20 to R22: the release 1.1 ECO on R19's database
======================================================

These runs built the ECO of release 1.1 on a copy of release run R19's build folder, so that release
1.0's database under the ECO is R19's own, and only the ECO's stages and sign-off ran. R20 is the first
cut of the fix (commit 25dd081); R21 and R22 are the revised fix after the design review, R22 with the
ECO stage as it stands for the release run.

R20: the first cut, whole sign-off
----------------------------------

The first cut synchronized the TAP's strobe as a level on flops that reset to 0 and started on its
rising edge. The ECO stage removed 16 cells (3 of them diodes), added one gate and routed 18 nets again.
``signoff run signoff/dfe_chip_eco1.toml -j 8`` on its files (platform Liberty, the configuration of
that commit) ended SIGNOFF FAIL with 27 checks passed:

====================  ===================================================================
check                 R20
====================  ===================================================================
drc, lvs, antenna     pass (drc 4,052 s, lvs 1,761 s)
equiv, rtl            pass: the layout matches the patched RTL register by register
slack                 57 of 57 (platform Liberty); with the kit's Liberty in a timing run
                      alone, 57 of 57 and hold +0.024 ns at fast
bench, coverage       pass on the patched copy
mutants               pass
ir, power, gatesim    pass: VDD 0.491% at full load, 65.24 mW
frozen                fail: three diodes named under except, which frozen does not count
electrical            fail: place16447/X drives 11 pins against 8, after the four rewired
                      clear pins took the nearest net of the core reset tree; and the two
                      pad rows, whose eco1 keys were added after the run started
routing               fail: the bond-pad tool row, not yet keyed for dfe_chip_eco1
record                fail: runs/signoff.csv holds no dfe_chip_eco1 figures yet
====================  ===================================================================

Fixes that followed: a rewired pin takes the nearest net of its tree whose driver stays within the
fanout limit of 8; diodes left out of ``[frozen] except``; the two pending rows keyed for
``dfe_chip_eco1``; the goals set from the measured change.

The design review then found RG2-1 (a reset of rst_n inside a long strobe started a second run), and the
fix was revised before any further layout: the strobe is retimed onto the rising TCK edge by a new tck
flop, and the synchronizer clears to the strobe's active level. The revised RTL adds one register, so
the ECO stage learned to add a register with its cones.

R21: the revised fix, stage attempts and checks
-----------------------------------------------

Three attempts on the way stopped or failed, each fixed in the stage:

* The scan check read chains of 1,598, 1,599, 1,596 and 1,599 flops: the two removed flops of
  ``u_rst_sync_tap`` were both in chain 2, and the check allows one flop of difference. The stage now
  moves flops from the longest chain into the shortest, each into a link whose flops share its clock
  net, with a hold delay cell on the new link (two moves, 11.8 and 18.1 um away).
* After detailed routing, ``repair_antennas`` met one violation and stopped with a segmentation fault in
  ``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``): the global router still held a cell that the
  stage had destroyed. Removed cells are now cut off at once but destroyed only after routing and
  antenna repair. With the removed cells still in their sites, legalisation then found no site for the
  new cells (DPL-0036), so fill comes out during the edit and goes back at the end.
* The copy's own ``make views`` rebuilt the ECO inside the copy (``views: eco`` applied there too); the
  rule is now the top level's only.

On the revised ECO, sign-off's quick checks (``--only frozen,timing,crossings,equiv,structure,goals``)
passed slack (57 of 57 on the kit's Liberty, hold +0.022 ns at fast), crossings, equiv and structure,
were open on the two pad rows alone in electrical, and counted 5 cells added, 13 removed, 0 moved and
49 nets rerouted. The scan check passed with four chains of 1,598 flops, and signoff's mutants and
coverage on the patched copy gave 96.7% (control 95.0%), lines 99.84% and branches 99.06%.

The project's clock check failed on tck:

====================================================  ==========================
placement of the new tck flop                         tck skew at slow (0.6 ns)
====================================================  ==========================
nearest net of the tree (behind clock delay cells)    0.953 ns
nearest leaf that clocks registers                    0.609 ns
leaf nearest the tree's middle latency                0.617 ns
the same leaf and one clock delay cell                0.379 ns
====================================================  ==========================

Every leaf that buffers alone reach from the tck pad feeds clock gates, and tck's registers sit behind
them, so a new flop on such a leaf sees its clock about 0.45 ns before theirs. The stage now adds clock
delay cells on an added register's clock pin until its latency, timed on placement parasitics, reaches
the middle of the tree's registers: one ``sg13g2_dlygate4sd1_1`` here. Release 1.0 read 0.158 ns of
tck skew (R19). A release run of commit 944c308, started from an empty build before this result, was
meant to stop once the skew miss showed that commit's ECO stage short, but only its parent shell was
stopped: its make rebuilt release 1.0 beside R22, slowing both, and was stopped at 14:31 as it began
the ECO. Its release 1.0 database and DEF are bit for bit R19's (6_final.odb sha256 ec82bc41...,
6_final.def 03afa27c...), so the cell names that ``[frozen] except`` lists hold for a rebuild from an
empty build. Its GDS bytes differ from R19's; a GDS carries its write date, and the two were not
compared shape by shape.

R22: ``make signoff`` on R19's database
---------------------------------------

R22 is ``make signoff RUN=R22 THREADS=8`` on the copy of R19's build, at commit 375e109 with the goals
of e02c750 still to come: release 1.0's stages were up to date, so it ran the ECO's synthesis, register
comparison and stage, the GDS and views of both releases, both sign-off runs side by side and the
project's checks on the ECO.
It took 1 h 54 min, with both sign-off runs at four threads each beside the checks. The project's steps
passed 16 of 17: every check on the ECO passed, release 1.0's run ended SIGNOFF OPEN as R19 did, and
the step that asks release 1.1's run for SIGNOFF PASS failed.

Release 1.0's configuration on its unchanged files: SIGNOFF OPEN, 28 checks passed, open only on the
routing and electrical rows, and its record check passed against R19's committed figures.

Release 1.1's configuration ended SIGNOFF FAIL with 27 checks passed, open on the two pending rows, and
failed on goals alone: the run started before the goal on added cells counted the clock delay cell
(6 against 5). ``signoff run --only frozen,placement,bench,goals`` on the same files with the goals of
commit e02c750 passed all four (goals 8 of 8: 6 cells added against 6, 49 nets rerouted against 64).
With that, release 1.1's verdict on R19's database is open on the two pending rows alone. The figures:

====================  ===================================================================
check                 R22, release 1.1 on R19's database
====================  ===================================================================
slack                 57 of 57 on the kit's Liberty; setup 0.000 ns (lockup latches that
                      borrow), hold +0.024 ns at fast, +0.095 ns at slow
drc, lvs, antenna     pass (drc 6,606 s beside the other run)
equiv, rtl, gatesim   pass: the layout matches the patched RTL; the patched bench passes
                      on the ECO's netlist
frozen                pass: ports, pins, pin order, outline and placement kept; 6 cells
                      added, 13 removed, 0 resized, 0 moved, 49 nets rerouted
bench, coverage       14 of 14; lines 99.84%, branches 99.06%
mutants               93.3% (control 95.0%): pass
ir                    VDD 0.498% (5.98 mV), VSS 0.462% at full load
power                 66.07 mW at full load (R19: 65.25 mW on the platform's Liberty)
electrical, routing   open on their pending rows only
die, cells            5,616,900 um2; 37,238 logic cells, cell area 870,829 um2
====================  ===================================================================

The project's checks on the ECO: scan shift through four chains of 1,598 flops with the exit rule (no
MBIST run) and the bad exit (trst_n alone, a run); reset crossings 7,654 out of trst_n's domain, one
synchronized and the rest held, and release 1.0's netlist failing with 18; clock insertion 3.096 ns and
skew 0.367 ns on core_clk, tck skew 0.379 ns; idle 14.3% and one in four 36.5% of full load; IR 0.623%
and 0.578% at 1.25 times full load; four-state, lanes2 (latency 14, 32 cycles), gating, scan enable,
MBIST on the netlist, TopMetal2 spacing and signal layers all pass.
