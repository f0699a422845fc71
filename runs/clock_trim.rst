=====================================
Clock Tree: Routed Skew and Its Trim
=====================================

1. Runs
=======

These sessions read the routed tree of run ``6_final.cd07a3b439cfc2a9``
and its tree stage ``4_cts.559aa80428b24747`` to find why the own skew
check read 114.2 ps at SS over every sink while the tree stage had
estimated 71.5 ps, and why sign-off's port-register skew failed at two
registers (47.7, 54.4 and 56.3 ps at SS, TT and FF against 44.4 ps).
Arrivals are rising, at one corner, without derates, read at every pin
of every clock net by a scratch script: from the placement estimate of
the tree stage (M5 wire RC for clock nets), from a global route of the
same database, and from the final stage's extracted SPEF.

2. Findings
===========

2.1 The own check
-----------------

The skew check extracted the final database itself when no SPEF was
given, but the timer never read that extraction, so it timed bare pins.
It read 311.6 to 425.8 ps (114.2 ps) at SS. With the final stage's SPEF
the same sinks arrive at 491.6 to 590.1 ps (98.5 ps), and sign-off's
clocks check reads a mean of 522.4 ps. The check now writes its
extraction to a SPEF and reads it back (commit "Own checks: time
extracted parasitics through a SPEF"), and reads 98.5 ps. The idle-power
window script had the same fault.

2.2 Estimate against routed tree
--------------------------------

The routed arrivals differ from the tree stage's estimate by -62.2 to
+23.3 ps per sink, so an estimate that is balanced to a few ps does not
stay balanced. The arrivals by branch are listed in the following table
(SS, ps).

=====================================  =====  =====================  =====================
Branch (gate above)                    Sinks  Estimate min/mean/max  Routed min/mean/max
=====================================  =====  =====================  =====================
decoder.front_clk                      4,558  547.4 / 561.6 / 574.5  511.2 / 530.4 / 545.3
decoder.check_state.decode_clk         3,492  532.3 / 552.2 / 603.7  496.1 / 537.6 / 584.9
ungated and output branches            2,045  541.5 / 559.4 / 574.1  491.6 / 526.6 / 542.8
converter.datapath_gate.gated_clk      1,232  535.6 / 548.4 / 588.1  514.7 / 530.4 / 590.1
SRAM clock pins                            9  551.9 to 574.1         504.3 to 542.8
=====================================  =====  =====================  =====================

Leaf nets are short (median 10 sinks within 8 um, 0.8 ps of wire) and
agree with the estimate. The spread comes from the upper nets. Of 3,113
clock nets, 26 reach a load over 60 um from their driver, since
repair_clock_nets splits only wires over 151 um. The level-5 nets of
the decode_clk tree drive 10 to 21 leaf buffers 85 to 119 um away
(clknet_5_5__leaf_decoder.check_state.decode_clk: 74.6 ps of routed wire
delay against 40.4 estimated), and the slow input edge that such a net
gives its far loads makes them late. At FF, where cell delays shrink and
wire delays do not, the far leaf buffer clkbuf_leaf_133 took 126 ps, and
the port register decoder.posterior.write_data[139]_reg behind it came
out 49 ps after the mean. A global-route estimate of the same tree
(layer RC from the platform) was no closer: it read 54 ps later on
average, with a spread of differences of 89 ps.

3. Fix
======

The balance cannot be made on estimates alone, so it is finished on
the routed database, where the extracted wires are known. The flavours
of a buffer share its outline and pin shapes, so a branch can be made
faster without moving a cell or redrawing a wire. ``flow/clock_trim.tcl``
times the extracted tree in the ECO session, reads each sink's late
arrival in the SS and FF scenes, and in each round swaps the buffer of
the largest branches whose latest sink lies in the late band at either
corner one flavour faster (RVT to LVT, LVT to SLVT), as long as every
sink below stays 8 ps after the earliest sink and no register below
would capture with less than -20 ps of predicted setup slack. Setup and
hold misses that the trim opens are left to the repair that follows it
in the ECO stage. A trial on the routed database of run
``6_final.cd07a3b439cfc2a9``, with its SPEF, gave the following figures.

=====================================  ===========  ===========
Figure                                 Before trim  After trim
=====================================  ===========  ===========
Skew at SS, own check                  98.5 ps      51.2 ps
Skew at FF, own check                  87.6 ps      62.9 ps
write_data[139]_reg from mean, FF      +49 ps       +33.9 ps
Clock buffers swapped                  n/a          119
Setup WNS, flow.sdc, both corners      -3.5 ps      -23.9 ps
Hold WNS, flow.sdc, both corners       -6.4 ps      -15.5 ps
Trim run time                          n/a          125 s      
=====================================  ===========  ===========

A first version read the fast corner from the property
arrival_min_rise, which with two corners loaded is an early arrival,
not the fast corner's late one; it reported 63 ps at FF where the check
read 75.8 ps, and left the port register 49 ps after the mean. A
version that kept 5 ps of setup slack below every swapped branch
stopped at 92.9 ps at SS, since the latest registers are the capture
ends of the longest paths.

4. Not checked
==============

The trial ran on a database that was then discarded. The tree stage
was not changed: a trial tree with buffers every 40 um
(``-distance_between_buffers 40``) cut the estimated spread after the
pads from 75 to 57 ps, but left hold at -21.8 ps after its repair
against -3.6 ps, and was not taken further. Port-register skew in the
trial was read from the own check's arrival list, not from sign-off.
