=====================================
Power: Standard Cells of the Release
=====================================

1. Run
======

The figures are from sign-off's power check of the release run of
commit ``fc3d6d9`` (run record Release Commit Run), on the final
database ``6_final.6d1d0137946e9774``. The check computed the power of
every instance at TT with the activity that the workload gave every
pin of the final netlist. It recorded 87.89 mW, of which 56.25 mW is in
the nine SRAMs (29.25 mW computed and 3 mW per SRAM added by the
limits) and 31.63 mW in standard cells. ``scripts/power_breakdown.py``
regroups the check's instance table by tracing the final netlist, and
reads the per-pin activity for the registers::

    python3 scripts/power_breakdown.py <sign-off folder> 6_final.v

Its sums match sign-off's clock, sequential, combinational, SRAM and
total figures to 0.001 mW. It stops with an error when a sum is more
than 0.1 mW off, a line cannot be read or an instance is missing from
either input. The pad delays come from a scratch STA session on the
same database with the SS SPEF, propagated clocks and no derates. The
spans and wire capacitance of the placement buffers' nets come from
the placed locations and the TT SPEF of the same run, read by scratch
scripts.

2. Groups
=========

Every standard cell falls in exactly one group. The clock network is
every cell that the clock passes from the ``clk`` port down to the
register and SRAM clock pins, which is sign-off's clock group. A
branch is the clock gate above a cell, or the port for the trunk and
the ungated registers. Flops without a hierarchical name (2,418 of
11,330) take the unit of the nets or logic they connect to. The groups
are listed in the following table.

=======================================  =======  ======
Group                                    Cells    mW
=======================================  =======  ======
Clock, decoder.front_gate                  1,090   3.803
Clock, decoder.decode_gate                   980   3.501
Clock, trunk and ungated                     248   1.264
Clock, other three gates                     521   0.089
Flops, decoder.lanes[*].check              4,322   5.257
Flops, decoder.lanes[*].generator          2,566   3.249
Flops, decoder.posterior                     626   0.942
Flops, decoder.hazard                        365   0.425
Flops, other units                         3,451   1.119
Placement buffers (place*)                 4,503   3.561
Logic, decoder.lanes[*].check             20,878   2.392
Logic, decoder.lanes[*].generator         10,700   2.139
Logic, decoder.posterior                   6,249   1.720
Logic, decoder                             1,891   0.472
Hold buffers (hold*)                       4,165   0.449
Logic, decoder.hazard                      2,855   0.391
Wire buffers (wire*)                         360   0.339
Other logic and buffers                   26,428   0.521
Sum, standard cells                       92,198  31.634
=======================================  =======  ======

Clock, flops and the rest sum to 8.658, 10.992 and 11.984 mW, as in
sign-off. The decoder's two gated clock trees and the flops they clock
take 17.4 mW of the 31.6 mW. The converter and the output unit hold
2,979 flops and 18,479 logic cells but only 0.74 mW with their clock
branches, because their gates are open in 1 to 3% of the cycles.

3. Clock branches
=================

The clock network by branch is listed in the following table. The
clock column holds the power of the branch's buffers, pads and gate,
and the flops column that of the flops it clocks.

=============================  =======  =====  ======  =====  ======  =======  =======
Branch                         Buffers  Pads   Flops   SRAMs  Clock   Of pads  Flops
=============================  =======  =====  ======  =====  ======  =======  =======
decoder.front_gate                 588    501   4,558      0   3.803    0.551    5.664
decoder.decode_gate                494    485   3,492      0   3.501    0.539    4.475
trunk and ungated                  116    132     499      9   1.264    0.200    0.678
converter.datapath_gate            168    101   1,232      0   0.047    0.005    0.084
output_unit.unload_gate            178     54   1,354      0   0.040    0.002    0.087
output_unit.send_gate               17      0     195      0   0.002    0.000    0.003
Sum                              1,561  1,273  11,330      9   8.658    1.297   10.992
=============================  =======  =====  ======  =====  ======  =======  =======

The trunk row also holds the 16 buffers between the port and the gates
(0.141 mW, 11 of them delay buffers). Pads are ``clkpad_*`` (BUFx2,
RVT). Buffers are ``clkbuf_*``, ``delaybuf_*``, ``sram_clkbuf_*`` and
the 26 wire and length buffers that repair put on clock nets. The
gates are open in the following shares of the cycles: decode_gate
0.719, front_gate 0.694, datapath_gate 0.029, unload_gate 0.026 and
send_gate 0.009.

4. Registers
============

A register group is an instance name without its bit indices and the
``_reg`` suffix, with ``lanes[0]`` to ``lanes[3]`` folded together.
Clock on is the share of cycles in which the group's clock pins toggle
(CLK density over that of the ``clk`` port, 2.252e9 per second). Q is
the share of cycles in which a bit's output changes (Q or QN density
over 1.126e9), a lower bound on the share of cycles in which the group
loads a new value. The 15 largest groups are listed in the following
table.

===========================================  =====  =====  ========  ======  =====
Register group                               Flops  mW     Clock on  Q mean  Q max
===========================================  =====  =====  ========  ======  =====
anonymous, decoder.lanes[*].check              510  0.759     0.680   0.179  0.352
decoder.lanes[*].generator.b2_sum              224  0.451     0.719   0.296  0.349
decoder.lanes[*].check.s2_difference           224  0.431     0.694   0.273  0.336
decoder.lanes[*].check.tracked_row             432  0.430     0.694   0.041  0.353
decoder.lanes[*].generator.check_state_data    432  0.408     0.719   0.009  0.012
decoder.lanes[*].generator.group_row           432  0.406     0.719   0.009  0.012
decoder.lanes[*].generator.group_column        420  0.391     0.719   0.010  0.013
anonymous, decoder.hazard                      347  0.390     0.719   0.074  0.666
decoder.lanes[*].check.shadow_row              432  0.389     0.694   0.008  0.011
decoder.posterior.write_data                   228  0.387     0.719   0.305  0.349
decoder.lanes[*].check.current_row             432  0.387     0.694   0.008  0.011
decoder.lanes[*].check.shadow_column           420  0.377     0.694   0.009  0.011
decoder.posterior.capture_lanes                228  0.377     0.694   0.306  0.331
decoder.lanes[*].check.current_column          420  0.376     0.694   0.009  0.011
decoder.lanes[*].generator.b3_natural          224  0.375     0.719   0.297  0.349
===========================================  =====  =====  ========  ======  =====

A flop clocked in 70% of the cycles costs about 0.9 uW even when its
value never changes. The row and column registers
(``check_state_data``, ``group_row``, ``group_column``, ``shadow_row``,
``current_row``, ``shadow_column`` and ``current_column``) hold 2,988
flops and 2.73 mW, and no bit of them changes in more than 1.3% of the
cycles.

5. Placement buffers
====================

The 4,503 ``place*`` buffers sit on 3,494 nets. Their 3.561 mW is
0.548 mW of internal power, 3.006 mW of switching power on the nets
they drive and 0.007 mW of leakage. The switching power is that of the
wires and loads behind the buffers, which the net would switch without
them too, so taking a buffer out saves its internal power only. The
nets are listed by fanout and by the span from the driver to the
farthest load in the following table (mW).

==============================  =====  =======  ========  =========  ========
Net class                       Nets   Buffers  Internal  Switching  Of wire
==============================  =====  =======  ========  =========  ========
Fanout 17 and over                669    1,491     0.210      1.205     0.523
Fanout 16 or less, 80 um on       797      958     0.158      0.929     0.915
Fanout 16 or less, 40-80 um       620      628     0.098      0.494     0.421
Fanout 16 or less, under 40 um  1,408    1,426     0.081      0.378     0.240
==============================  =====  =======  ========  =========  ========

Of wire is the switching power of the extracted wire capacitance of
each net and of its buffers' nets, at the driver's toggle density. By
the unit of the driver, ``decoder.posterior`` comes first with 730
buffers and 1.26 mW, then ``decoder.lanes[*].check`` with 945 buffers
and 0.79 mW and ``decoder.hazard`` with 474 buffers and 0.51 mW. The
trees with the most buffers are broadcast nets of 120 to 690 loads, and
the largest of them carry signals that rarely toggle::

    Net                               Driver     Fanout  Buffers  Power
    _010688_                            INVx8 R     471       27  0.000
    converter.load_write                INVx8 R     688       20  0.001
    _010826_                          NAND2x1 L     216       18  0.038
    _070767_                            INVx8 R     647       15  0.000
    _011657_                           INVx8 SL     171       14  0.026
    _010835_                          NAND2x1 L     192       14  0.035
    _010821_                           AND2x2 L     190       14  0.030
    decoder.posterior.read_returning    INVx8 R     483       14  0.007

The power is on active nets instead: the 1,272 nets whose driver
toggles in more than 10% of the cycles carry 1,653 buffers and 3.17
mW. Three kinds stand out.

* Nets into the SRAM data and address pins: 768 nets, 785 buffers and
  1.03 mW, of it 0.72 mW of wire, with spans of 30 to 101 um (10th to
  90th percentile). Most run from the posterior's write logic to the
  four posterior banks and from the lanes' ``m_normalized`` to the two
  variable-message SRAMs.
* Selects and compares of ``decoder.hazard`` and ``decoder.posterior``
  with fanout 17 and over: 64 nets, 270 buffers and 0.49 mW, with 100
  to 230 loads over spans up to 180 um, toggling in a third of the
  cycles.
* Single loads across the core, such as
  ``decoder.posterior.write_positions[84]``, whose one load lies 189 um
  from its driver behind two buffers (5.2 uW).

Nets that reach more than one lane are few (136 nets, 207 buffers,
0.21 mW), led by ``decoder.capture_position[0]`` with 85 loads.

6. Causes
=========

6.1 Clock pads
--------------

The pads are the leaf pads of ``flow/clock_pad.tcl`` (run record Clock
Tree: Balance and Leaf Pads, section 4). The tree stage put 975 pads in
its first round and 259, 36 and 3 in the next three, so 260 of the
1,273 pads drive another pad. At SS a pad adds 19.8 to 53.4 ps (median
29.5 ps). The arrivals at SS are listed in the following table, with
and without the delay of the pads above each sink. Added is the mean
pad delay above a sink of the branch.

=============================  ======  ======  =====  =====================  =====================
Branch                         Sinks   Padded  Added  With pads              Without pads
                                               (ps)   min/mean/max (ps)      min/mean/max (ps)
=============================  ======  ======  =====  =====================  =====================
decoder.front_gate              4,558  96%     30.0   527.8 / 542.5 / 560.1  495.7 / 512.5 / 539.1
decoder.decode_gate             3,492  79%     35.3   520.3 / 539.0 / 583.6  472.6 / 503.7 / 583.6
output_unit.unload_gate         1,354  33%     9.8    532.2 / 544.2 / 568.5  508.7 / 534.4 / 568.5
converter.datapath_gate         1,232  75%     23.9   526.4 / 546.8 / 576.6  494.2 / 522.9 / 576.6
trunk and ungated                 508  96%     50.3   525.4 / 539.4 / 577.0  445.4 / 489.0 / 577.0
output_unit.send_gate             195  0%      0      536.7 / 539.3 / 541.1  536.7 / 539.3 / 541.1
All sinks                      11,339  79%     29.0   520.3 to 583.6         445.4 to 583.6
=============================  ======  ======  =====  =====================  =====================

The pads narrow the spread of the sinks from 138 to 63 ps, but most of
what they add is common to a whole branch. The front_gate branch is
early as a whole, so 96% of its sinks wait behind a pad at their own
leaf, and the ungated sinks wait behind 1.7 pads each. The pad step
looks at one leaf buffer at a time and never puts a delay higher up, so
a branch that is early by one pad delay gets one pad at each of its
hundreds of leaves. A pad clocked in every cycle costs 1.51 uW and one
under the decoder's gates about 1.1 uW, while the pads under the
converter and output gates cost almost nothing.

6.2 Placement buffers
---------------------

The placement stage ``3_place.3e9ca048e6f2266d`` ran
``global_placement -timing_driven``. Both of its timing iterations
repaired the half-spread placement and kept every change::

    [INFO GPL-0101]    Iter: 254, overflow: 0.630, keep resizer changes at: 1, HPWL: 470894256
    [INFO RSZ-0038] Inserted 2382 buffers in 517 nets.
    [INFO GPL-0108] Timing-driven: repair_design, gpl delta gcells: 3902 (+4.89%)
    [INFO GPL-0101]    Iter: 371, overflow: 0.194, keep resizer changes at: 1, HPWL: 556706074
    [INFO RSZ-0038] Inserted 765 buffers in 402 nets.
    [INFO GPL-0108] Timing-driven: repair_design, gpl delta gcells: 1058 (+1.27%)

The repair_design after placement then found 22 slew violations on the
final placement and added 46 buffers. Nearly all placement buffers are
therefore the global placer's, put in before the cells had settled,
and 1,426 of them now sit on nets with fanout 16 or less that span
under 40 um, with 0.08 mW of internal power.

A placement trial in a scratch build, from the release run's
floorplan with ``-keep_resize_below_overflow 0``, left the placer's
repairs virtual. The repair_design after placement then inserted 3,289
buffers in 835 nets, and the setup repair ended with two paths far
out:

=================================  ================  ================
Figure                             Release           Trial
=================================  ================  ================
Standard cells                     84,892            83,340
Standard-cell area                 11,060.9 um2      11,213.7 um2
Setup WNS, flow.sdc at SS          -4.1 ps           -214.6 ps
Setup TNS, flow.sdc at SS          -6.3 ps           -606.2 ps
=================================  ================  ================

The two paths end at ``_086723_`` and ``_086724_``, and the first of
them was also the worst endpoint of the release placement's setup
repair (-99.5 ps before it). The third path is at -9.1 ps. The kept
repairs thus carry the timing of the placement, and leaving them out
saves little.

Most of the power is the switching of long, active wires, which would
stay if the buffers went. The five 256x128 SRAMs stand side by side in
the upper part of the core (centres at x 49 to 163 um), and the two
variable-message SRAMs in its top right corner. The lanes' check logic
lies along the bottom (y 11 to 55 um for 80% of its cells), the
generators on the right and the posterior's logic across most of the
width (x 30 to 206 um). The nets into the SRAM pins and the single
loads across the core are the floorplan's share. The selects and
compares of the hazard unit and the posterior fan out to 100 to 230
loads, which is the share of the RTL fanout. The broadcast to the four
lanes costs 0.21 mW with its buffers and is not a cause.

7. Proposals
============

The proposals and their estimates are listed in the following table.
None of them was run through the tree stage, routing or sign-off.

=======================================================  ========  ==============================
Proposal                                                 Estimate  Cost and risk
=======================================================  ========  ==============================
Pads: the delay that every leaf of a subtree carries     -1.1 mW   pad delay changes with its
goes once at the subtree's root (1,273 pads to 179)                place, so skew and hold must
                                                                   be read again
SRAM write logic placed beside the SRAM pins (half the   -0.5 mW   placement regions or a
span of the 768 nets into SRAM pins)                               register stage at the SRAM
Hazard and posterior selects copied per posterior        -0.1 mW   about 60 more flops
bank (64 nets of fanout 17 and over)
Placement repairs left virtual                           -0.2 mW   setup fails by 214.6 ps
(``-keep_resize_below_overflow 0``)                                (trial above), not proposed
=======================================================  ========  ==============================

The pad estimate keeps the number of pads on every path from the port
to a sink. On each link of the tree, the pads that every sink below
carries move onto the link and the others stay. The front_gate branch
then keeps 24 pads of 501, decode_gate 79 of 485 and the trunk and
ungated branch 42 of 132, which saves 1.12 mW at today's power per pad.
A moved pad still drives one buffer input, so BUFx2 stays the pad.
For a whole branch the delay can also go into the string of delay
buffers above its gate (``flow/clock_balance.tcl``), where one delay
buffer was worth 30.6 to 31.4 ps in this run, about one pad.

The SRAM estimate assumes that the wire of those nets halves and that
their buffers go: half of 0.72 mW of wire and 0.16 mW of buffers. The
select estimate assumes the same of 0.23 mW of wire and 0.08 mW of
buffers, less about 0.06 mW for the copied flops. The trial estimate
is the internal power of the 1,552 cells that the trial placement had
fewer, at 0.12 uW each as for a placement buffer today.

8. Not checked
==============

The arrivals without pads are the padded arrivals less the pads' own
delays, not those of a tree built without pads. The trial stopped at
placement, so its power was not computed. Glitch power is not in the
workload activity, so the logic and buffer figures are lower bounds.
Anonymous cells take the unit of their named neighbours, and 146 logic
cells (0.023 mW) found none.
