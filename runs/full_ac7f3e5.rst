=====================================
Full Run at the Fixed Outline
=====================================

1. Run
======

This run took the RTL of the previous full run from synthesis to GDS
at the outline fixed at RTL freeze (``flow/floorplan.tcl`` now sizes
the core from the 41,177 um2 die limit), with clock wires over 60 um
buffered in the tree stage and the ECO's single-branch trims
(``clock_branches.rst``). It was made in two clones:

1. A fresh clone of commit ``ac7f3e5`` with a new, empty build folder
   ran ``make signoff SIGNOFF_ARGS=--record`` from synthesis. While the
   tree was routed, the clone was brought forward to ``708adb4``, which
   changed only the own floorplan check and documents, no input of a
   flow stage. Its ECO stage ``5_eco.4314759e8bde6107`` closed setup
   but left hold at -5.5 ps, so the run was stopped after the views, in
   its sign-off run's first check.
2. A second clone of ``e0f27bd`` (hold pass on the clock side, section
   4.3 of ``clock_branches.rst``) took a copy of the first clone's build
   folder. Make reused synthesis to routing by their content stamps,
   which are the same, and rebuilt the ECO, final and views stages.
   The views were committed (``0039c31``) and ``make signoff
   SIGNOFF_ARGS=--record`` ran on that commit.

So no single clean checkout made the whole run: the stages through
routing come from ``ac7f3e5``, and the ECO stage onwards from
``e0f27bd``. Between the two the inputs of those first stages did not
change. The run's stages are listed in the following table.

=============  =========================  ==================================
Stage          Stamp                      Made in
=============  =========================  ==================================
Synthesis      1_synth.266fbc6632a3894a   first clone (same as the last run)
Floorplan      2_floorplan.bde0794adf227daa  first clone
Placement      3_place.3e9ca048e6f2266d   first clone
Clock tree     4_cts.85fa45eaaf64c58b     first clone
Route          5_route.62ea2ef5f20aef1c   first clone
ECO            5_eco.880581d5daa15919     second clone
Final, GDS     6_final.6d1d0137946e9774   second clone
Views          7_views.5cc1cae66a9c2dba   second clone
=============  =========================  ==================================

2. Figures
==========

The stage figures are listed in the following table. Timing is from
the flow's own reports (flow.sdc, worst over both corners, unless func
and a corner are named).

==================================  ==================================  =================
Figure                              Value                               Stage
==================================  ==================================  =================
Die, core                           284.526 x 144.720, 280.206 x        2_floorplan.bde0794a
                                    140.400 um
Die area, utilization               41,176.6 um2, 53.04%                2_floorplan.bde0794a
Placed setup WNS, func, SS          -4.1 ps (TNS -6.3 ps)               3_place.3e9ca048
Tree: long clock wires split        15 (26 buffers)                     4_cts.85fa45ea
Tree: setup, hold WNS               -0.8 ps, +1.0 ps                    4_cts.85fa45ea
Tree: hold buffers                  2,764                               4_cts.85fa45ea
Global route: setup WNS             -102.6 ps before, +7.8 after        5_route.62ea2ef5
Global route: hold WNS              -41.3 ps before, +14.6 after        5_route.62ea2ef5
Overflow, router violations         0, 0                                5_route.62ea2ef5
Detailed route run time             71 min                              5_route.62ea2ef5
ECO skew trim (SS, FF, derated)     98.8 to 66.5, 89.8 to 69.9 ps       5_eco.880581d5
ECO: clock buffers, cells swapped   39 trim, 6 hold pass; 21 cells      5_eco.880581d5
ECO setup WNS                       -7.4 to +5.1 ps                     5_eco.880581d5
ECO hold WNS                        -5.5 to +2.3 ps                     5_eco.880581d5
Final: setup WNS, func, SS          +5.1 ps                             6_final.6d1d0137
Final: hold WNS, func, SS and FF    +1.1 and +2.3 ps                    6_final.6d1d0137
Final: skew, SS and FF              63.3 and 66.5 ps                    6_final.6d1d0137
Standard cells, hold buffers        92,198, 4,165                       6_final.6d1d0137
==================================  ==================================  =================

No launch trim was needed: the cell swaps alone closed setup. The port
trim found every port register within 39.3 ps of the mean (the reset
synchronizer's first stage, which it could not move), under the 44.4 ps
limit. The global route read setup and hold with margin for the first
time (+7.8 and +14.6 ps, against -55.0 and -2.4 ps in the last run),
and detailed routing took 71 minutes against 104.

The die guard of ``flow/floorplan.tcl`` was seen to fail once, with the
width rounded up instead of down (die 284.580 x 144.720 um, over the
limit).

3. Sign-off
===========

To be filled from the sign-off run.
