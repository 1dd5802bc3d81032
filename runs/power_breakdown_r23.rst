Idle power breakdown of release 1.1 (run R23)
=============================================

Release 1.1 meets the idle target with little margin. Its standard cells draw 6.398 mW in idle against
44.812 mW at full load, 14.3% where the specification's limit is 15%, and 16.335 mW (36.5%) with one
burst slot in four. We broke the standard-cell power of R23's final database down by group, clock and unit, to choose the
fixes for the next release. Nothing was changed in the design.

We read R23's final database of release 1.1 (the ECO's ``6_final.odb``, which is bit for bit the
``layout/final.odb`` of the power check) and signoff's power check outputs for the three bench
workloads (idle, one in four and full load). Each has its per-instance power table, its report, its
Liberty list, the typical SPEF and the per-pin activity that the check annotated. The command was::

    scripts/power_breakdown --power build/checks/power --out BREAKDOWN

run with R23's ``build/checks/power`` and a scratch output folder. It ran for 1 min 43 s with three
single-thread OpenROAD runs side by side. ``make power-breakdown`` runs the same on the power checks that
``make check-power`` leaves in ``build/checks/power``.

Method
------

* The power of every instance is signoff's own table. The script recomputes it in OpenROAD with the
  check's Liberty list, database, SPEF, port loads and activity, and stops if the two totals differ by
  more than 0.01 mW. They agree for all three workloads.
* Standard cells are the cells of the standard-cell Liberty, so pads and SRAMs fall out as in the
  project's power ratio. Every group below sums to signoff's standard-cell figure (total less pads and
  macros).
* The clock network is every cell whose output carries a clock once the func mode constraints are read
  (OpenSTA's ``clocks`` property), split by clock. Clock gates are the ``sg13g2_slgcp`` cells, and
  registers come from ``all_registers``. Hold and delay cells are cells named ``hold*`` or of a
  ``dlygate`` type outside the clock network. The 520 ``clock_delay_*`` cells lie on the clock network
  and count there.
* The flop clock-pin part is the flop's internal power with every other pin held static at its own duty.
  That leaves the clock pin's internal power tables under their ``when`` conditions. The rest of the
  flop's power (D and Q internal power, Q net switching) is the sequential group. Leakage is a group of
  its own.
* A flop's unit comes from its hierarchical name. Flops named after a core-level signal go to the unit
  that drives that signal, and the sample FIFO is split by the clock of each flop. The LMS branch is
  every lane register below the ``u_cg_lms`` gates. A combinational or hold cell is split evenly among
  the units of the registers, clock gates, SRAMs and output pads in its transitive fan-out. A clock gate
  is split among the units of the registers it clocks. Clock buffers stay unassigned.
* The script stops on a missing folder, file or workload, on a line it cannot parse and on a register,
  SRAM or output pad that it cannot assign to a unit. We ran it once on a power folder without
  ``idle/``, and it stopped with ``POWER BREAKDOWN FAIL: no folder for the workload idle``.

Results
-------

By group (mW):

======================================  ======  ======  ===========  =========
group                                   cells   idle    one in four  full load
======================================  ======  ======  ===========  =========
clock buffers and inverters, core_clk   2,386   3.184   5.704        13.013
clock buffers and inverters, smp_clk    615     0.561   0.579        0.634
clock buffers and inverters, tck        86      0.038   0.038        0.038
clock gates                             396     0.307   0.561        1.275
flop clock pins                         6,519   2.297   3.608        7.462
sequential, other than clock pins       6,519   0.000   2.359        8.681
combinational                           38,301  0.000   3.310        13.063
hold and delay cells                    999     0.000   0.163        0.636
leakage                                 all     0.012   0.012        0.012
sum of the groups                               6.398   16.335       44.812
signoff standard-cell power                     6.398   16.335       44.812
======================================  ======  ======  ===========  =========

The rows are rounded to 0.001 mW. The unrounded sum of the groups matches signoff's standard-cell figure
to 0.001 mW in each workload, and the script stops if it is off by more than 0.01 mW. Antenna diodes draw no power. In idle the whole 6.4 mW is clock:
no data register, combinational cell or hold cell toggles.

By clock (mW). The dec_clk clock is defined on its output port and reaches no cell, and scan_clk is not
defined in func mode.

========  =========  ========  ========  =========  =========  ========  ========  =========
clock     registers  buffers   gates     clock      total      buffers   gates     total
                     idle      idle      pins idle  idle       full      full      full
========  =========  ========  ========  =========  =========  ========  ========  =========
core_clk  4,709      3.184     0.216     2.097      5.497      13.013    1.169     29.532
smp_clk   1,688      0.561     0.089     0.180      0.830      0.634     0.104     1.510
dec_clk   0          0.000     0.000     0.000      0.000      0.000     0.000     0.000
tck       122        0.038     0.002     0.019      0.059      0.038     0.002     0.059
scan_clk  0          0.000     0.000     0.000      0.000      0.000     0.000     0.000
========  =========  ========  ========  =========  =========  ========  ========  =========

The total counts the clock network and the registers' whole power, and leaves out the combinational
logic.

By unit (mW):

===========================  =====  ===============  ==========  =========
unit                         flops  idle clock pins  idle total  full load
===========================  =====  ===============  ==========  =========
sample input and FIFO write  1,648  0.152            0.237       0.950
FIFO read sides              184    0.165            0.187       0.208
sequencer                    212    1.012            1.044       1.323
lanes, other than LMS        1,302  0.435            0.447       15.654
lanes, LMS branch            516    0.000            0.005       5.420
lane sum                     328    0.000            0.001       0.437
feedback filter              1,302  0.000            0.003       4.948
slicer                       164    0.000            0.001       0.332
delay line                   252    0.000            0.002       0.733
registers and SPI            126    0.252            0.304       0.318
MBIST                        329    0.203            0.297       0.653
TAP and boundary register    121    0.019            0.020       0.024
decision output              19     0.006            0.011       0.054
clock tree, unassigned       0      0.000            3.785       13.687
other                        16     0.053            0.055       0.071
sum                          6,519  2.297            6.398       44.812
===========================  =====  ===============  ==========  =========

"Other" holds the reset synchronizers, the pulse synchronizers' destination side, the scan output muxes
and the lockup latches.

Idle activity
-------------

In idle 473 flops have a toggling clock pin, and every one of them holds its value. They draw 2.297 mW.
Of these 435 flops (2.071 mW) have no clock gate above them, and 38 flops (0.226 mW) sit below an open
gate. By clock, 353 are on core_clk (2.097 mW), 84 on smp_clk (0.180 mW) and 36 on tck (0.019 mW).

===========================  =====  ======  ===============  ============
unit                         flops  mW      hold loop in D   no hold loop
===========================  =====  ======  ===============  ============
sequencer                    171    1.012   76               90
lanes                        73     0.435   32               41
registers and SPI            42     0.252   9                33
MBIST                        34     0.203   18               16
FIFO read sides              33     0.165   0                33
sample input and FIFO write  71     0.152   0                71
other                        11     0.053   1                10
TAP and boundary register    35     0.019   21               14
decision output              3      0.006   3                0
sum                          473    2.297   160              308
===========================  =====  ======  ===============  ============

A "hold loop" means that the flop's own Q is in the cone of its D pin. Such a flop has an enable in RTL
terms that synthesis left as a hold mux. "No hold loop" means that the flop is written every cycle, so
it holds in idle only because its input is constant there. Five sequencer flops have a D cone too large
to trace (over 400 cells) and are in neither column. The largest ungated groups are ``u_seq.pass0`` (43
flops, 0.254 mW), the lanes' ``host_wdata`` (32 flops, 0.192 mW) and ``u_seq.pass1`` (19 flops,
0.112 mW), all with hold loops. The eight-bit address registers of the sequencer (``dl_addr``,
``fb_rd_addr``, ``look_ln_addr``, ``look_fb_addr``) come next, at about 0.047 mW each. The sample
capture registers of ``u_smp_rx`` follow them (48 flops on smp_clk, 0.103 mW).

In idle 205 of the 396 clock gates have a toggling CLK pin. Ten are open (0.078 mW, of which MBIST has
three, registers and SPI four, the sequencer two and the decision output one). The other 195 are closed
(0.229 mW), among them 110 on the sample FIFO's write side, 33 in MBIST and 11 in the FIFO read sides.
The LMS and MAC gates of both lanes and the delay line and feedback gates are closed.

What-if figures
---------------

These are first-order estimates from the idle and full-load tables. A cell that a change stops is
counted with its whole dynamic power. A buffer that still drives a needed sink is counted as kept, with
its whole load. Added cells and resizing are not counted.

* **Gate at the core_clk root.** We kept the clock of the core_clk sinks that must run in idle (the SPI
  input synchronizers and ``armed``, the sample FIFO's write-pointer synchronizer, the core reset
  synchronizer, the destination flops of the frame-error, overflow and MBIST start synchronizers, and
  the decision FIFO's read-pointer synchronizer, 36 flops). We also kept every clock buffer on a path to
  them. The rest of the core_clk network (2,595 cells) draws 2.572 mW in idle, and the other flops'
  clock pins draw 1.883 mW, so a single gate would save 4.455 mW. With all of ``u_spi`` kept running
  (61 flops) the saving is 4.106 mW. The gate is open at full load, so full load loses nothing.
* **Buffers between the core_clk root and the leaf gates.** 438 buffers feed the 261 core_clk leaf
  gates. They draw 1.651 mW in idle and 4.984 mW at full load. The six RTL root gates above the leaf
  gates draw 0.013 mW and 0.050 mW.
* **Clock delay cells.** The 362 ``clock_delay_*`` cells in the core_clk tree draw 0.739 mW in idle and
  1.425 mW at full load, and the 133 in the smp_clk tree draw 0.135 mW and 0.138 mW. We did not
  determine which skew or latency target each of them serves.
* **smp_clk tree.** It draws 0.830 mW in idle (buffers 0.561, gates 0.089, flop clock pins 0.180) and
  0.957 mW at full load, because the sample clock runs in idle.
* **Hold cells on the sample inputs.** The paths from the 16 ``smp_data`` pads to the 33 first registers
  of ``u_smp_rx`` hold 58 hold and delay cells. They draw 0.000 mW in idle and 0.059 mW at full load.
* **Hold and delay cells toggling in idle.** None.
* **Combinational drive strength at full load.** Drive 1 has 33,048 cells at 10.091 mW, drive 2 has
  2,217 at 1.140 mW, drive 4 has 587 at 0.771 mW, drive 8 has 509 at 0.901 mW and drive 16 has 68 at
  0.160 mW (the 1,872 tie cells draw nothing). The 577 cells of drive 8 and 16 draw 1.061 mW, a hint
  of upsized cells worth a look. Most of the power sits in drive 1.

Fixes the data supports
-----------------------

Ranked by idle saving. The savings overlap, so they do not add up. The root gate covers most of the next
three.

====  ============================================================  ==============  ==============
rank  fix                                                           idle mW         full load mW
====  ============================================================  ==============  ==============
1     gate at the core_clk root, closed in idle except for the      -4.455          about +0.01
      synchronizers (-4.106 with ``u_spi`` always on)
2     clock gates on the 435 ungated flops clocked in idle (the     up to -2.071    not estimated
      143 with a hold loop draw 0.722 mW and take a plain gate)
3     fewer buffers between the core_clk root and the leaf gates,   up to -1.651    up to -4.984
      for example with gates cloned nearer the root
4     smp_clk gate at its root while the sample port is stopped     up to -0.830    about +0.01
5     fewer ``clock_delay`` cells in the core_clk tree              up to -0.739    up to -1.425
6     MBIST clock stopped in functional operation (three open       up to -0.297    up to -0.297
      gates, 34 clocked flops, 33 closed gates)
====  ============================================================  ==============  ==============

A root gate adds its own power at full load, about 0.01 mW going by the six RTL root gates (0.050 mW
together). Rank 1 would bring idle to about 1.9 mW (4.3% of full load). It adds one gate at the root, whose enable
must come from a register that stays clocked, and it needs a wake-up path from the SPI synchronizers.
Rank 2 without rank 1 leaves the 3.4 mW core_clk network running. For a flop that is written every
cycle it also needs an enable added in RTL. Gating the 272 MBIST capture registers does not help their
full-load figure, because their clock is already stopped there. The MBIST unit's sequential power at
full load (0.344 mW) is mostly the internal power of those registers' D pins, which follow the SRAM read
data.

Not determined
--------------

* Which idle flops could be stopped without a change of function. The tables show only that they hold.
* Whether the sample clock may stop in idle, given the forwarded dec_clk and the sample domain's
  synchronizers.
* Only the typical corner was analysed, and only with the activity of the three bench workloads.
