=====================================
Release 1.2 Run
=====================================

1. Run
======

The flow of commit ``dd87a18`` ran from an empty build folder, in a
worktree of its own with ``make flow``. It carries the row-state clock
gates and common clock pads of ``9e5df27``, hold margins of 15 ps at
the tree and 20 ps at route, and three changes from the hold record of
release 1.1 (Hold Margin of the Release Commit, section 6): flow.sdc
alone gives the nine SRAM clock pins 13 ps of hold uncertainty, sees
the scan_in inputs 15 ps earlier, and the ECO stage's hold pass takes
every path under 8 ps. The worktree was then moved to commit
``d41ac9a``, which adds the hand-off SDCs and the committed views of
this run and changes no flow-stage input, so every stamp stayed.
``make views`` and ``make signoff SIGNOFF_ARGS=--record`` ran there.

The stages, their stamps and their times are listed in the following
table.

=============  ==================================  ========
Stage          Stamp                               Minutes
=============  ==================================  ========
Synthesis      1_synth.918358393a65e82a            3
Floorplan      2_floorplan.c9e3b9adbbd5536a        1
Placement      3_place.e8615bf6f584fdaa            5
Clock tree     4_cts.b90e2ce622132b0a              15
Route          5_route.37579172ac0acad7            80
ECO            5_eco.a7d55977c6e6747e              33
Final, GDS     6_final.72d7a655b3e0b76c            6
Views          7_views.7753cd8cbba05fa3            13
Sign-off run   signoff 1.6d, -j 8, --record        22
Own checks     make own-checks                     12
=============  ==================================  ========

Detailed routing took 50.7 minutes on 12 threads and ended with no
violation. The other stages ran on 8 threads.

2. Flow figures
===============

The flow's own figures are listed in the following table. Stage
figures are on flow.sdc with SS and FF loaded together, and the final
figures on func.sdc one corner at a time.

=======================================  ==============  ==============
Figure                                   Release 1.1     This run
=======================================  ==============  ==============
Placement setup WNS, SS                  -4.1 ps         -2.7 ps
Tree stage setup WNS, func SS            -0.8 ps         -11.6 ps
Tree stage hold WNS, func FF             +1.0 ps         +3.7 ps
Hold buffers after the tree stage        2,764           5,142
Route stage setup WNS, global routes     +7.8 ps         -23.5 ps
Route stage hold WNS, global routes      +14.6 ps        +14.7 ps
Global route overflow                    0               0
ECO setup WNS, before and after          -7.4 / +5.1 ps  -18.6 / +2.9 ps
ECO hold WNS, before and after           -5.5 / +2.3 ps  +4.1 / +4.5 ps
Cells swapped by the ECO for setup       21              65
Final setup WNS, func SS                 +5.1 ps         +5.5 ps
Final hold WNS, func FF                  +2.3 ps         +8.2 ps
Skew over every sink, SS and FF          63.3, 66.5 ps   57.4, 52.8 ps
Hold buffers, final                      4,165           7,515
Placed cells, taps and fill aside        92,198          89,089
=======================================  ==============  ==============

The ECO stage's hold figure is on flow.sdc, whose SRAM pins carry 5 ps
more uncertainty than sign-off's, so its +4.5 ps at an SRAM input reads
+9.5 ps at sign-off. The hold pass lifted the one chain hop under 8 ps
(``_080831_`` to converter.half1_posterior[174]_reg/SI) from 4.1 to
8.2 ps by a slower launch branch, and found no swap for the SRAM inputs
that kept setup.

The route stage's setup repair reached +10.2 ps, and its hold passes
then left -23.5 ps at ``_080840_/D``. That path is launched from a
decode_gate leaf 95 ps after its capture leaf and runs through an
AOI21x1 of 158 ps. The ECO stage's swaps and launch trims closed it
to +2.9 ps on the extracted wires.

3. Sign-off
===========

The sign-off run ended

::

    FAIL  gatesim      23 of 24 items passed, 577 s
    OPEN  mutants      1 of 2 items passed, 1169 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL alcester_ldpc (not signed off): 26 passed; failed: gatesim; open: mutants;
        not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed: slack 63 of 63, electrical 19 of 19, power,
IR, routing, DRC, LVS, rebuilt 19 of 19 (against the views committed in
``d41ac9a``) and the rest. The lock check had no lock folder beside the
worktree and was not applicable. Both new goals pass, as listed in the
following table with the figures of release 1.1.

=================================  =============  ===========  ===========
Figure                             Limit          Release 1.1  This run
=================================  =============  ===========  ===========
Hold slack, worst mode and corner  at least 6 ps  +1.1 ps      +8.2 ps
Hold slack at SS, TT, FF           none           1.1, 1.5,    23.4, 16.5,
                                                  2.3 ps       8.2 ps
Standard-cell power, workload, TT  26.9 mW        31.6 mW      25.5 mW
Clock power                        none           8.66 mW      5.62 mW
Sequential power                   none           10.99 mW     8.27 mW
Combinational power                none           11.98 mW     11.62 mW
Power, workload at TT              none           87.9 mW      81.8 mW
Setup slack, func SS               0              +5.1 ps      +5.5 ps
Skew, own check, SS and FF         80 ps          63.3, 66.5   57.4, 52.8
Port-register skew                 44.4 ps        25.3 ps      38.4 ps
IR drop                            3%             0.75%        0.73%
Mutants caught                     26 of 30       24 of 30     24 of 30
Control mutants caught             14 of 20       16 of 20     15 of 20
=================================  =============  ===========  ===========

4. Hold by class
================

``scripts/hold_classes.tcl`` read sign-off's final database, SPEF and
Liberty copies in func at each corner, one session a corner. Its worst
slacks equal sign-off's (8.187, 16.529 and 23.443 ps), and the modes
give the same figures, as in release 1.1. No endpoint is under 6 ps.
The endpoints under 15 ps are counted by class in the following table.

==========  =======  =======  ============  ===========================
Class       SS (ps)  TT (ps)  FF (ps)       FF, under 15 ps (across
                                            gates)
==========  =======  =======  ============  ===========================
Port        38.5     20.9     14.7          1
Chain       27.1     19.2     8.2           69 (65)
Reset       53.3     34.7     20.6          0
SRAM        72.2     36.4     9.5           13 (13)
Internal    23.4     16.5     10.2          50 (50)
==========  =======  =======  ============  ===========================

The port class rose from +1.1 to +14.7 ps and the SRAM class from +2.3
to +9.5 ps with the flow.sdc margins, and the internal class stayed
above 10 ps with the route margin of 20 ps. The thinnest class is now
the chain hop across clock gates, which the chain order by clock gate
(not done) would remove.

5. Power
========

``scripts/power_breakdown.py`` split sign-off's power/instances.tsv by
group, and its sums equal sign-off's. The main groups are listed in the
following table.

=========================================  =======  ======
Group                                      Cells    mW
=========================================  =======  ======
Clock, decoder.decode_gate                     385   2.104
Clock, decoder.front_gate                      360   1.940
Clock, trunk and ungated                       168   1.382
Clock, the other eight gates                   882   0.198
Flops, decoder.lanes[*].check                4,305   3.652
Flops, decoder.lanes[*].generator            2,538   2.123
Flops, decoder.posterior                       649   0.954
Placement buffers                            4,081   3.143
Logic, decoder.lanes[*].check               17,857   2.333
Logic, decoder.lanes[*].generator           10,079   2.211
Logic, decoder.posterior                     6,391   1.828
Hold buffers                                 7,515   0.466
Sum, standard cells                                 25.513
=========================================  =======  ======

The clock network fell by 3.04 mW, of which the pads give about 1.2 mW
(144 pads at 0.097 mW against 1,273 at 1.297 mW) and the front and
decode trees, which now clock 4,818 flops instead of 8,050, the rest.
The flops fell by 2.72 mW, since the five row-state gates open in
about 1% of cycles (0.215 mW for 3,240 flops). The hold buffers
nearly doubled for 0.02 mW more.

The own idle-power check gave 2.185 mW idle against 34.227 mW in full
decode (6.4%, limit 15%). The ratio rose from 4.8% because the decode
power fell by 8.6 mW and the idle power rose by 0.12 mW.

6. Own checks
=============

Every own check passed: eight chains of 1,417 flops shifted intact
(each inverting), no control output unknown after reset, SLVT 0.39% of
cells, skew 57.4 ps at SS and 52.8 ps at FF, idle 6.4%, utilization
51.94% against at most 53.5% at an aspect of 1.996, and 79,524 cells
placed against a plan of 80,000.

7. Gate simulation in test mode
===============================

The final netlist failed its testmode run from every start::

    BENCH FAIL cycle 2206: s_axis_tready high in reset
    BENCH FAIL cycle 2206: no transfer in the first cycle after reset
    BENCH FAIL cycle 14001: watchdog at 14000 cycles

The bench shifts two cycles with all ones inside a test-mode reset of
six cycles, with one capture edge before the release. A rebuild of
sign-off's own simulation with a monitor of the reset tree showed the
sequence. The shift loaded leaf 0 of the reset tree and the
s_axis_tready register with chain data, the capture edge refilled the
root but not the leaves, and at the release leaf 0 was low and the
ready register high. In test mode the port gate holds s_axis_tready low
only while rst_n is low, and the tree holds it for the two edges after
the release, so the output rose. The synthesized netlist has no chains,
and in release 1.1 the chain neighbours happened to shift in values
that kept the output low.

Commit ``ff257b4`` keeps the six reset tree flops off the chains, as
the two reset_sync flops are (design review R19). Its placement
``3_place`` (setup -0.1 ps, 79,545 cells, 11,330 scan flops on chains of
1,416 and 1,417) passes the floorplan check, and sign-off's gate
simulation of that placed netlist, run by ``signoff run --only gatesim``
with the placed database in place of the final one, passed 24 of 24
runs. The full run of that commit was started from its placement. Its
tree stage ``4_cts.0295ff3b93080fab`` read setup -8.9 ps and hold
+1.3 ps at FF (5,174 hold buffers), and its route stage read setup
0.0 ps and hold +13.3 ps on the global routes, against -23.5 and
+14.7 ps in this run. It was stopped in detailed routing, so it has no
final netlist.

8. Not run
==========

No final netlist of the fixed chains exists, so sign-off, the views and
the own checks of ``ff257b4`` were not run. The chain order by clock
gate proposed in the hold record was not done. The timing models of
this run were compared with the flat block by ``make views-check``
(Alcester-LDPC Integration, section 5.3).

9. Layout
=========

The final layout of this run, in the small picture that
``flow/final.tcl`` writes for the README, is shown below.

.. image:: ../doc/images/alcester_ldpc_routed_d41ac9a.png

10. Run of the fixed chains
===========================

The run of ``ff257b4`` went on from its placement through
``5_route.43197bd9a00d3058``, ``5_eco.a34429f550b1a988`` and
``6_final.ffd5636e3ced8d4d``, with views ``7_views.a2545fabb1714cf6``
committed in ``8ca567d``, and ``signoff run --record`` and
``make own-checks`` ran on it. Its figures are listed in the following
table.

=================================  ==================================
Figure                             Value
=================================  ==================================
Detailed routing                   47 minutes, 0 violations
ECO setup WNS, before and after    -9.1 / +3.1 ps (13 swaps)
Final setup WNS, func SS           +0.2 ps
Final hold WNS, func FF            +8.4 ps
Skew, SS and FF                    58.1, 48.4 ps
Gate simulation                    every run passes on both netlists
Slew at SS                         3 pins at 321.2 to 324.8 ps (320)
Idle ratio                         6.7%
Scan chains                        1,416 and 1,417 flops, intact
=================================  ==================================

The sign-off run failed electrical (the three slew pins in func, shift
and capture) and flagged the gate-simulation pending row as no longer
failing, so that row was removed and the slew rows were added. The
rest of its checks had not all ended when this record was written.
