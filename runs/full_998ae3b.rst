=====================================
Full Run with the Changed RTL
=====================================

1. Run
======

This run took the RTL with the registered framing decision (R15), the
test-mode gate of the handshake outputs (R16) and the guarded
assertions (R17) from synthesis to GDS, with the grid sized for the
static drop (``grid_ir.rst``), slew repair after hold repair at global
route, and the clock trim (``clock_trim.rst``). It ran in a fresh clone
whose build folder was a new, empty folder. The clone was brought
forward three times while it ran, each time to a commit that changed
only the stage that had failed and the ones after it, so that make
reused the earlier stages by their content stamps:

1. At commit ``e1ea885``, synthesis, floorplan and placement ran, and
   the tree stage ``4_cts.d065bff6188b21b3`` read -135.6 ps of func
   setup at SS after hold repair. The run was stopped in routing.
2. At ``9c54a86`` (flow SDC bound on the test-mode gate paths, clock
   trim in the tree stage), floorplan and placement ran again, and the
   tree stage ``4_cts.2c2bfe20f2f1c38c`` stopped with EST-0104.
3. At ``998ae3b`` (parasitics estimated again in each trim round), the
   tree, routing and the ECO stage with new cells ran. The ECO's router
   was stopped at 74 violations (``eco_incremental.rst``, section 6).
4. At ``d85c7da`` (ECO back to flavour swaps after the clock trim), the
   ECO stage, the final stage and GDS ran, then the complete sign-off
   run with ``--record``, the own checks and the views.

2. Causes and fixes
===================

The first tree stage failed for two reasons. First, flow.sdc leaves
test_mode free, so the new test-mode gate of m_axis_tvalid and
s_axis_tready read as a port-to-port path of -215 ps against the func
budgets, and repair worked on it at every stage. These paths exist only
in shift and capture, so flow.sdc now bounds them by the 5.0 ns test
period, as it does scan_en. Second, the input_stream registers on the
west edge arrived last, 38 ps after the mean, so the input port paths
into them missed hold by up to 69 ps at SS, and the hold buffers put on
the shared s_axis_tuser nets cost those paths setup:

::

    s_axis_tuser (in)                         947.1
    input11055/Y (BUFx4_ASAP7_75t_R)   41.4   988.4
    hold11482/Y (HB2xp67_ASAP7_75t_R)  62.8  1051.2
    ...
    hold11446/Y (HB2xp67_ASAP7_75t_R) 128.2  1278.6

The tree stage now trims its latest branches by buffer flavour after
the pads. Its first version kept the placement estimate of the nets of
swapped buffers, which went stale (spread 44 to 117 ps, then EST-0104);
it now estimates them again every round.

3. Figures
==========

The stage figures are listed in the following table. Timing is from
the flow's own reports (flow.sdc, worst over both corners, unless func
and a corner are named).

==================================  ==================================  =================
Figure                              Value                               Stage
==================================  ==================================  =================
Placed setup WNS, func, SS          +2.2 ps                             3_place.f16a9c5b
Tree: setup WNS, func, SS           -25.6 ps (TNS -1,443 ps)            4_cts.9fe72ea7
Tree: hold WNS, flow.sdc            -17.8 ps                            4_cts.9fe72ea7
Tree: trim                          23 buffers, 44.3 to 42.3 ps         4_cts.9fe72ea7
Global route: setup WNS             -153.3 ps before, -55.0 after       5_route.0410fc7e
Global route: hold WNS              -53.9 ps before, -2.4 after         5_route.0410fc7e
Overflow, router violations         0, 0                                5_route.0410fc7e
Route run time                      104 min (62 before)                 5_route.0410fc7e
ECO trim (SS, FF, derated)          100.5 to 53.9, 99.5 to 78.1         5_eco.711d456d
ECO: buffers, cells swapped         56, 106                             5_eco.711d456d
ECO setup WNS                       -33.7 to -8.9 ps                    5_eco.711d456d
ECO hold WNS                        +5.0 ps                             5_eco.711d456d
Final: setup WNS, func, SS          -8.9 ps, 1 endpoint                 6_final.2d5c5a8d
Final: hold WNS, func, FF           +5.0 ps                             6_final.2d5c5a8d
Final: skew, SS and FF              51.3 and 74.4 ps                    6_final.2d5c5a8d
Standard cells, hold buffers        94,169, 5,710                       6_final.2d5c5a8d
==================================  ==================================  =================

The remaining setup miss runs from _086717_ to _086723_ behind the
decode gate. Its launch register sits behind clkbuf_leaf_163, at the
far end of a level-5 net of 14 loads, and arrives 120 ps after the
capture register, whose data path is SLVT already.

4. Sign-off
===========

``signoff run --record`` on ``6_final.2d5c5a8da4f93e2a`` ended:

::

    SIGNOFF FAIL alcester_ldpc (not signed off): 20 passed; failed:
    gatesim, ir, slack, electrical, rebuilt, goals; open: mutants, clocks

Gate simulation, IR drop, hold and slew failed only on their pending
rows, under which nothing failed any more; the rows were removed. The
rebuilt check ran before the views of this database were built; after
they were committed it passed alone (10 of 10). The figures before and
after are listed in the following table.

==============================  ========================  ========================
Figure                          6_final.cd07a3b           6_final.2d5c5a8d
==============================  ========================  ========================
Setup, func, SS                 -3.3 ps, 1 endpoint       -8.9 ps, 1 endpoint
Hold, FF                        -6.4 ps, 7 endpoints      +5.0 ps
Port-register skew, FF          56.3 ps, 2 registers      44.5 ps, 1 register
Slew over 320 ps, SS            15 pins                   none
IR drop                         5.7%                      0.72%
Skew over every sink, own, SS   98.5 ps                   51.3 ps
Skew over every sink, own, FF   87.6 ps                   74.4 ps
Testmode gate simulation        fails                     passes
Die area                        41,177 um2                41,216 um2 (over)
Power, workload at TT           87.9 mW                   88.3 mW
Idle over decode, own           4.9% (no wires read)      4.3%
Mutants                         24 of 30                  24 of 30
==============================  ========================  ========================

The own checks all passed. Not done in this run: a second complete
sign-off run on the same database after the pending list was edited,
and any flow change for the four open items (the die must be sized from
the locked outline; the setup path and the port register need their
launch branches earlier or the long level-5 nets split).
