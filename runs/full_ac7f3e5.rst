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

=============  ============================  ==================================
Stage          Stamp                         Made in
=============  ============================  ==================================
Synthesis      1_synth.266fbc6632a3894a      first clone (same as the last run)
Floorplan      2_floorplan.bde0794adf227daa  first clone
Placement      3_place.3e9ca048e6f2266d      first clone
Clock tree     4_cts.85fa45eaaf64c58b        first clone
Route          5_route.62ea2ef5f20aef1c      first clone
ECO            5_eco.880581d5daa15919        second clone
Final, GDS     6_final.6d1d0137946e9774      second clone
Views          7_views.5cc1cae66a9c2dba      second clone
=============  ============================  ==================================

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

The first complete sign-off run, from ``make signoff`` at commit
``0039c31``, failed slack and clocks only on their pending rows::

    fail pending/setup/func/SS: nothing fails under the pending row alcester_ldpc:slack:setup/func/SS: remove the row
    fail pending/port_skew/func/*/core_clk: nothing fails under the pending row ...: remove the row

It was stopped after 24 checks had reported, the setup, port-skew and
die-area rows were removed (``f584698``), and ``make signoff
SIGNOFF_ARGS=--record`` ran again in full on the same database. It
ended:

::

    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The own checks ran beside the sign-off run on the same database, and
again after it inside ``make signoff``, and all passed. The figures
before and after are listed in the following table.

==============================  ========================  ========================
Figure                          6_final.2d5c5a8d          6_final.6d1d0137
==============================  ========================  ========================
Setup, func, SS                 -8.9 ps, 1 endpoint       +5.1 ps
Setup, func, TT and FF          +144.0, +200.8 ps         +145.0, +204.2 ps
Hold, SS, TT, FF                +10.5, n/a, +5.0 ps       +1.1, +1.5, +2.3 ps
Shift and capture setup, SS     +503.2 ps                 +525.4 ps
Port-register skew, worst       44.5 ps (FF)              25.3 ps
Die area                        41,216 um2 (over)         41,176.6 um2
IR drop                         0.72%                     0.75% (5.3 mV)
Power, workload at TT           88.3 mW                   87.9 mW
Skew over every sink, own, SS   51.3 ps                   63.3 ps
Skew over every sink, own, FF   74.4 ps                   66.5 ps
SLVT share, own                 0.78%                     0.36%
Idle over decode, own           4.3%                      4.8%
Standard cells at the end       94,169                    92,198
Mutants                         24 of 30                  24 of 30
==============================  ========================  ========================

Hold at SS (+1.1 ps) is now the thinnest margin. It is set by the
port-path reference: the SDC counts input budgets from the register
nearest the mean arrival, and that register changes once the ECO's
swaps move the tree, so a session that reads the SDC on the swapped
database reads port paths about 1 ps worse than the ECO session did.
Not done: a run from one clean checkout of a single commit through
every stage (section 1).
