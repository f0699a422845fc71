=====================================
Alcester-LDPC Runs
=====================================

1. Run table
============

Each run is named by the content stamp of the last stage it reached,
so a stamp names the exact scripts and RTL that made it. Timing is
func at the SS corner with the sign-off derates and uncertainty. Runs
before the clock tree have ideal clocks. Cell counts exclude taps and
fill. The runs are listed in the following table.

==============================  ===========  =========  ==========  =========  =======  =========  ========  ========  ====
Run                             Stage        WNS (ps)   TNS (ps)    Hold       Overfl.  DRC        Cells     Area um2  Note
==============================  ===========  =========  ==========  =========  =======  =========  ========  ========  ====
1_synth.8764ad9a58f022fa        synthesis    void       void        n/a        n/a      n/a        67,153    8,930     1
3_place.f5e526f26b8d1f7c        placement    void       void        not run    n/a      n/a        73,229    10,408    1
3_place.0d91e7199b362a50        placement    void       void        not run    n/a      n/a        73,434    10,418    1
3_place.3c80da7adda80f9a        placement    -7.6       -7.6        not run    n/a      n/a        84,552    11,030    2
4_cts.d3c5bf99b3d49eef          clock tree   -24.0      -78.3       -14.5 FF   n/a      n/a        93,385    n/a       2
5_route.bc55f5bf3f747485        det. route   stopped    stopped     +9.2       0        stopped    n/a       n/a       2
3_place.060314cf93b90c10        placement    +0.8       0           not run    n/a      n/a        84,678    11,034    3
4_cts.2d489ac737175806          clock tree   -21.2      -352.8      +0.4       n/a      n/a        93,549    n/a       3
5_route.19c2257cf08cbb28        route        -35.7 GR   -118.4 GR   +9.4 GR    0        0 router   89,288    11,633    3
sign-off of 5_route.19c2257     GDS          -17.6      n/a         -2.2 FF    0        88         89,288    11,633    3
3_place.e419f8873bd2277d        placement    +0.8       0           not run    n/a      n/a        84,678    11,034    4
3_place.cc651589042c6862        placement    +3.9       0           not run    n/a      n/a        84,843    11,051    5
4_cts.559aa80428b24747          clock tree   -13.2      -73.3       -3.6       n/a      n/a        95,886    n/a       5
5_route.d60a67dc7f3f92b2        route        -27.9 GR   -81.0 GR    -1.5 GR    0        0 router   n/a       n/a       5
5_eco.8c84d02c7bd51742          ECO          -3.5 X     -3.5 X      -6.4 X FF  0        lost       93,022    11,844    5
5_eco.51760c919d2f4290          ECO          -3.5 X     -3.5 X      -6.4 X FF  0        0 router   93,022    11,844    5
sign-off of 6_final.cd07a3b     GDS          -3.3       n/a         -6.4 FF    0        0          93,022    11,844    5
3_place.dcfa71f74099543d        placement    +3.9       0           not run    0 GR     0 grid     84,843    11,051    6
7_views.923b3b44feb63a07        views        n/a        n/a         n/a        n/a      n/a        93,022    11,844    7
5_eco incremental (stopped)     ECO          +3.2 S     0 S         +5.2 S     0        stopped    93,071    n/a       8
3_place.f16a9c5be716d7c9        placement    +2.2       0           not run    n/a      n/a        84,928    11,064    9
4_cts.d065bff6188b21b3          clock tree   -135.6 f   -3,337 f    -3.2       n/a      stopped    96,158    n/a       9
4_cts.2c2bfe20f2f1c38c          clock tree   EST-0104   stopped     n/a        n/a      stopped    n/a       n/a       9
4_cts.9fe72ea74e821d90          clock tree   -25.6      -1,443      -17.8      n/a      n/a        95,628    n/a       9
5_route.0410fc7e027a988f        route        -55.0 GR   -553.8 GR   -2.4 GR    0        0 router   n/a       n/a       9
5_eco with new cells (stopped)  ECO          n/a        n/a         n/a        0        74 router  n/a       n/a       9
5_eco.711d456d276da887          ECO          -8.9 X     -8.9 X      +5.0 X     0        0 router   94,169    11,946    9
sign-off of 6_final.2d5c5a8     GDS          -8.9       n/a         +5.0 FF    0        0          94,169    11,946    9
3_place.3e9ca048e6f2266d        placement    -4.1       -6.3        not run    n/a      n/a        84,892    11,061    10
4_cts.61d7ab118ff4caec          clock tree   -10.2      -20.2       -5.7       n/a      n/a        95,420    n/a       10
4_cts wires to 60 um (trial)    clock tree   -0.8       -1.0        +1.0       n/a      n/a        95,253    n/a       10
4_cts.85fa45eaaf64c58b          clock tree   -0.8       -1.0        +1.0       n/a      n/a        95,253    n/a       11
5_route.62ea2ef5f20aef1c        route        +7.8 GR    0 GR        +14.6 GR   0        0 router   n/a       n/a       11
5_eco.4314759e8bde6107          ECO          +5.1 X     0 X         -5.5 X     0        0 router   92,198    11,801    11
5_eco.880581d5daa15919          ECO          +5.1 X     0 X         +2.3 X     0        0 router   92,198    11,801    11
sign-off of 6_final.6d1d013     GDS          stopped    n/a         stopped    n/a      n/a        92,198    11,801    11
sign-off of 6_final.6d1d013     GDS          +5.1       n/a         +1.1 SS    0        0          92,198    11,801    11
5_eco trims (trial)             ECO          +2.8 X     0 X         +5.0 X     0        n/a        94,169    n/a       10
clean run of 4844241 (stopped)  det. route   stopped    stopped     stopped    n/a      stopped    n/a       n/a       12
7_views.380fb00fa352ca24        views        n/a        n/a         n/a        n/a      n/a        92,198    11,801    12
release run of 046d1b6          GDS, views   +5.1       n/a         +1.1 SS    0        0          92,198    11,801    13
mutants at patience 10          mutants      stopped    n/a         n/a        n/a      n/a        n/a       n/a       13
release run of fc3d6d9          GDS, views   +5.1       n/a         +1.1 SS    0        0          92,198    11,801    13
4_cts (nested gates, stopped)   clock tree   stopped    stopped     stopped    n/a      n/a        n/a       n/a       14
3_place.8e54e263c537ff8a        placement    -2.7       -3.3        not run    n/a      n/a        79,524    10,582    14
4_cts.83d42955dd90a4ea          clock tree   -11.6      -107.4      -4.5       n/a      n/a        91,001    n/a       14
5_route.535a12e1eec81561        route        +1.4 GR    0 GR        +14.9 GR   0        0 router   n/a       n/a       14
6_final.17b84e26b0edf8cc        final        +5.0       0           +2.0 FF    0        0 router   88,674    11,465    14
3_place.e8615bf6f584fdaa        placement    -2.7       -3.3        not run    n/a      n/a        79,524    10,582    15
4_cts.b90e2ce622132b0a          clock tree   -11.6      -107.4      +3.7 FF    n/a      n/a        91,201    n/a       15
5_route.37579172ac0acad7        route        -23.5 GR   -26.0 GR    +14.7 GR   0        0 router   n/a       n/a       15
5_eco.a7d55977c6e6747e          ECO          +2.9 X     0 X         +4.5 X     0        0 router   n/a       n/a       15
6_final.72d7a655b3e0b76c        final        +5.5       0           +8.2 FF    0        0 router   89,089    11,494    15
sign-off of 6_final.72d7a65     GDS, views   +5.5       n/a         +8.2 FF    0        0          89,089    11,494    15
3_place.cf35f35b2b708217        placement    -0.1       -0.1        not run    n/a      n/a        79,545    10,584    16
4_cts.0295ff3b93080fab          clock tree   -8.9       -180.0      +1.3 FF    n/a      n/a        91,372    n/a       16
5_route.43197bd9a00d3058        route        0.0 GR     0 GR        +13.3 GR   0        0 router   n/a       n/a       16
5_eco.a34429f550b1a988          ECO          +3.1 X     0 X         +4.6 X     0        0 router   n/a       n/a       16
6_final.ffd5636e3ced8d4d        final        +0.2       0           +8.4 FF    0        0 router   89,021    11,495    16
sign-off of 6_final.ffd5636     GDS          +0.2       n/a         +8.4 FF    0        stopped    89,021    11,495    16
5_eco slew pass (trial)         ECO          +3.1 X     0 X         +4.6 X     0        0 router   89,021    n/a       17
3_place.9d272a6ed3293c13        placement    -0.1       -0.1        not run    n/a      n/a        79,545    10,584    17
4_cts.36572fb9ecaf24e0          clock tree   -8.9       -180.0      +1.3 FF    n/a      n/a        91,372    n/a       17
5_route.f34f48e9153c8acb        route        0.0 GR     0 GR        +13.3 GR   0        0 router   n/a       n/a       17
5_eco.6549f2d086aa2b83          ECO          +3.1 X     0 X         +4.6 X     0        0 router   n/a       n/a       17
6_final.94aeaf1e04755de1        final        +0.2       0           +8.4 FF    0        0 router   89,021    11,495    17
release run of 833ff78          GDS, views   +0.2       n/a         +8.4 FF    0        0          89,021    11,495    17
4_cts.4546d22978ecc880          clock tree   -8.9       -180.0      +1.3 FF    n/a      n/a        91,372    n/a       18
5_eco repeat on 5_route.f34f48  ECO          +3.1 X     0 X         +4.6 X     0        0 router   n/a       n/a       18
ECO insertion, no setup step    GDS          -0.7       n/a         +9.2 FF    0        0          89,030    11,496    19
ECO insertion, splice stopped   ECO          +6.1 S     0 S         +9.2 S     0        stopped    n/a       n/a       19
ECO insertion with setup step   GDS          +6.3       n/a         +9.2 FF    0        0          89,030    11,496    19
ECO trial on 5_eco.6549f2d      ECO          +3.5 X     0 X         +8.9 X     0        0 router   n/a       n/a       20
4_cts.4546d22978ecc880          clock tree   -8.9       -175.2      +1.3 FF    n/a      n/a        n/a       n/a       21
5_route.7b8bb26aade40286        route        +3.6 GR    0 GR        +14.8 GR   0        0 router   n/a       n/a       21
5_eco.c07d1ee0a8c306cf          ECO          +9.1 X     0 X         +3.6 X     0        0 router   n/a       n/a       21
6_final.1b6628dadde6b05e        final        +9.1       0           +8.4 FF    0        0 router   89,030    11,496    21
5_eco.d816b5fe85980fbc (1.3)    ECO          +4.8 X     0 X         +9.8 X     0        0 router   n/a       n/a       22
6_final.75845754031e564d        final        +4.8       0           +10.0 FF   0        0 router   89,216    11,514    22
7_views_slew.81607f6e5c57ed90   views        n/a        n/a         n/a        n/a      n/a        89,216    11,514    23
make signoff of d51b25a         det. route   stopped    stopped     stopped    n/a      stopped    n/a       n/a       24
sign-off of 6_final.1b6628d     GDS, views   +9.1       n/a         +8.4 FF    0        0          89,030    11,496    24
sign-off of 6_final.7584575     GDS, views   +4.8       n/a         +10.0 FF   0        0          89,216    11,514    24
3_place.ad7cfe55a4a34883        placement    -0.1       -0.1        not run    n/a      n/a        79,545    10,584    25
4_cts.0cf51263bc1cb7f5          clock tree   -8.9       -175.2      +1.3 FF    n/a      n/a        91,372    n/a       25
5_route.05eada70b3c7eda0        route        +3.6 GR    0 GR        +14.8 GR   0        0 router   n/a       n/a       25
5_eco.622b5d767119d4a1          ECO          +9.1 X     0 X         +3.6 X     0        0 router   n/a       n/a       25
sign-off of 6_final.7b553e6     GDS, views   +9.1       n/a         +8.4 FF    0        0          89,030    11,496    25
5_eco.11301b0a52bd7cc0 (1.3)    ECO          +4.8 X     0 X         +9.8 X     0        0 router   n/a       n/a       25
sign-off of 6_final.2b73ea5     GDS, views   +4.8       n/a         +10.0 FF   0        0          89,216    11,514    25
3_place.410e66784fbca55c        placement    +0.7       0           not run    n/a      n/a        79,493    10,578    26
4_cts.1c473eb82df1fa5a          clock tree   -10.2      -142.5      -4.3 FF    n/a      n/a        91,491    n/a       26
5_route.dffd5c51a23a4caa        route        +7.4 GR    0 GR        +14.7 GR   0        0 router   n/a       n/a       26
5_eco.b482bd5cbaee2fd0          ECO          +5.2 X     0 X         +4.8 X     0        0 router   n/a       n/a       26
sign-off of 6_final.bfdc96f     GDS, views   +5.2       n/a         +9.3 FF    0        0          88,916    11,467    26
sign-off of 6_final.bfdc96f     GDS, views   +5.2       n/a         +9.3 FF    0        0          88,916    11,467    27
==============================  ===========  =========  ==========  =========  =======  =========  ========  ========  ====

The clock-tree and routing figures are from the flow's own sessions on
estimated or global-route (GR) parasitics, worst over both corners
unless a corner is named. X marks the ECO stage's own extraction of the
routed wires, S the ECO session's timing before the new wires were
drawn, and f func timing at SS from the stage's own report. The sign-off
figures are also in ``signoff.csv``, written by ``signoff run
--record``. Each row's note number refers to the notes below.

1. Made from a netlist in which synthesis had dropped every inversion,
   so the rows are void (``synth_no_inverters.rst``).
2. The first run from synthesis towards GDS (``route_bc55f5b.rst``).
3. The run of the frozen RTL (commit ``67357a8``) to GDS and its
   complete sign-off run with extracted parasitics
   (``full_19c2257.rst``).
4. The placement after synthesis was changed to keep the bus ports,
   which gate simulation, power and IR drop need. Its timing, chains
   and floorplan check equal those of the note 3 placement.
5. The run with port buffers, the balanced and padded clock tree and
   the ECO stage (``full_a37c9c3.rst``). The first ECO stage
   (``5_eco.8c84d02c7bd51742``) extracted and wrote its database in one
   session, which dropped the router's patch wires. Sign-off of that
   database failed routing, drc and lvs, and the stage was rebuilt with
   the extraction in a session of its own (``5_eco.51760c919d2f4290``),
   which the sign-off row read.
6. The placement with the power grid sized for the static drop limit
   (``grid_ir.rst``). Its overflow is from a global route of the placed
   database, and its DRC figure is sign-off's drc check of the
   floorplan database, which holds the grid, the macros and the taps.
7. The hand-off models of ``6_final.cd07a3b`` against the flat block
   (``views_cd07a3b.rst``).
8. The ECO stage with new cells and rerouting of the touched nets,
   stopped in the router's first pass (``eco_incremental.rst``).
9. The run of the changed RTL (``full_998ae3b.rst``). The first two
   tree stages failed and were rebuilt, and the ECO stage with new
   cells was stopped in its router. ``5_eco.711d456d276da887`` is the
   stage that the sign-off row read.
10. The fixed outline (commit ``e22b5c7``). The tree stage
    ``4_cts.61d7ab118ff4caec`` was routed only in part before the tree
    with clock wires split at 60 um replaced it. That tree and the ECO
    trims were first tried by hand, the ECO on the routed database
    ``5_route.0410fc7e027a988f`` (``clock_branches.rst``).
11. The full run at the fixed outline (``full_ac7f3e5.rst``). Its first
    ECO stage left hold misses, and the second, with the hold pass, is
    the one that sign-off read. The first sign-off run was stopped once
    it had failed only on stale pending rows, and the second is the
    complete run.
12. The clean run of commit ``4844241``, a ``make signoff`` from an
    empty build folder, was stopped in detailed routing when the views
    were changed to carry the derates, so that the release run would
    build the new views. ``7_views.380fb00fa352ca24`` is the views
    stage with the derated models, built on ``6_final.6d1d0137946e9774``
    (``views_derated.rst``).
13. The release run of commit ``046d1b6`` was one ``make signoff
    SIGNOFF_ARGS=--record`` in a fresh checkout with an empty build
    folder, which made every stage again with the same stamps and the
    same results (``release_046d1b6.rst``). The mutants run at patience
    10 was a ``signoff run --only design,bench,mutants`` in a scratch
    clone, stopped once its proof commands showed the same time limit
    as at patience 3. The release run of commit ``fc3d6d9`` is the same
    ``make signoff`` in a fresh checkout of the release commit on
    another machine, again with the same stamps and results
    (``release_fc3d6d9.rst``).
14. The run of the row-state clock gates, common clock pads and wider
    hold margins (commit ``9e5df27``), with the flow's own reports at
    one corner each. A first tree stage with the new gates nested behind
    the front and decode gates put those registers about 100 ps late
    (2,641 pads) and was stopped. ``6_final.17b84e26b0edf8cc`` had no
    sign-off run yet: its hold at FF (+2.0 ps) is under the 6 ps goal,
    and its power is not measured. Its build was lost with the machine
    it ran on, so these figures are the flow's own reports only.
15. The run of commit ``dd87a18``, with the flow-only hold margins at
    the SRAM clock pins (13 ps) and scan_in (15 ps earlier), and the ECO
    hold pass to 8 ps, from an empty build folder (``release_d41ac9a.rst``).
    Hold at the ECO stage is on flow.sdc, whose SRAM pins carry 5 ps more
    uncertainty than sign-off's. Detailed routing took 51 minutes on 12
    threads.
    Its sign-off (at ``d41ac9a``) failed the testmode gate simulation of
    the final netlist, whose reset tree was on the scan chains.
16. The run of commit ``ff257b4``, whose reset tree is off the chains,
    from its placement. Its placed netlist passed every gate simulation
    run. Detailed routing took 47 minutes. The ECO stage left three slew
    violators at 321 to 325 ps against 320 ps (``_078836_/A``,
    ``_080872_/SI``, ``_080841_/QN``), which it reports and does not
    repair. Its sign-off run (``signoff run --record``, not through
    ``make signoff``) passed slack, gate simulation and 19 other checks,
    failed electrical on those three pins, and was stopped before drc,
    routing and mutants had ended (``release_d41ac9a.rst``, section 10).
17. The ECO stage with the slew pass (commit ``8c355e3``), first tried on
    a copy of the ``ff257b4`` run's routed database with its final stage
    and views (one driver swapped to LVT, views equal to the committed
    ones), then the release run of commit ``833ff78``: one ``make
    signoff SIGNOFF_ARGS=--record`` in a fresh worktree with an empty
    build folder (``release_833ff78.rst``). Its stages equal those of
    the ``ff257b4`` run figure for figure up to the ECO's slew pass.
    Detailed routing took 46 minutes on 12 threads.
18. The tree stage from the release run's placement and the ECO stage
    on a copy of its routed database, run again once the procedures of
    ``flow/clock_branch.tcl`` had moved into ``flow/clock_trim.tcl``
    (``repeat_833ff78.rst``). Every report equals the release run's.
    The tree stage mirrored one instance more than the release run from
    the same placement, which the installed placer does not repeat.
19. ``make eco-insert`` on a copy of the release run's
    ``5_eco.6549f2d086aa2b83``, then ``make eco-insert-signoff``
    (``eco_insert.rst``, section 7.3). The first run had no setup step
    and failed sign-off's slack by 0.7 ps on an input path. The second
    stopped in the splice on two nets that had lost their wires. The
    third passed all 25 checks that its sign-off run was given.
20. The release 1.3 edit on a copy of the release run's
    ``5_eco.6549f2d086aa2b83`` through the ECO insertion, as a trial
    (``eco_release_1_3.rst``, section 2). Before the window fix, 43
    nets fitted no window and took twelve more.
21. ``make flow`` of commit ``76cd058`` from an empty build folder, the
    start of the release 1.3 ECO (``eco_release_1_3.rst``, section 3).
    Its tree stage mirrored 30,551 instances against the release run's
    30,552.
22. The release 1.3 ECO on ``5_eco.c07d1ee0a8c306cf`` (``make
    eco-final``), 234 cells added, 48 removed, 627 nets rerouted in two
    windows (``eco_release_1_3.rst``, section 4).
23. The release 1.3 models with tables over clk and input slew (``make
    eco-views`` at commit ``fa9d64b``), within 2.1 ps of the flat block
    with the BUFx4 drivers (``views_slew_1_3.rst``).
24. One ``make signoff SIGNOFF_ARGS=--record`` of ``623590f`` from an
    empty build folder, after an attempt at ``d51b25a`` was killed for
    memory in detailed routing (``signoff_623590f.rst``). 1.2 failed
    rebuilt only, and the ECO was open on mutants only.
25. The placement and tree stages with mirroring in a session of its
    own (commit ``32d101c``), from ``2_floorplan.c2c21eb0bbee5ed7`` to
    the views of 1.2 and of the 1.3 ECO (``mirroring_repeat.rst``).
    Every figure equals the rebuild of note 21, and the ECO's views
    equal the committed 1.3 views byte for byte.
26. Release 1.2.1: both handshake ports held at 0 from the fall of
    rst_n, transfers counted from the port values, and scan_en timed in
    capture (commit ``22c8d92``), from an empty build folder to the
    views, then ``make signoff SIGNOFF_ARGS=--record`` at ``c05659b``
    (``release_1_2_1.rst``). Two earlier starts with other constraints
    were stopped in placement and in the tree stage. Sign-off was open
    on mutants only.
27. ``make signoff SIGNOFF_ARGS=--record`` at ``d65c0be`` on the
    stages of note 26, with the locked testbench that checks the reset
    entry, run on the project itself (``signoff_d65c0be.rst``). Same
    figures; sign-off open on mutants only.

2. Records
==========

The runs that decided something have a record of their own:

* ``first_synthesis.rst``: cell count per unit, and the corrected
  planned size.
* ``place_0d91e71.rst``: first placement of the complete RTL at the
  specification's clock (void, see below).
* ``synth_no_inverters.rst``: the synthesis fault that voided the first
  runs, and its fix.
* ``scan_chains.rst``: stitching of the eight chains.
* ``cts_sram_clock.rst``: how the SRAM clock pins join the register tree.
* ``route_global.rst``: clock routing layers and repair on global routes.
* ``route_bc55f5b.rst``: the first run from synthesis towards GDS.
* ``full_19c2257.rst``: the run of the frozen RTL to GDS and its
  sign-off.
* ``clock_tree_balance.rst``: why the clock tree's delay strings are
  trimmed twice around the SRAMs and its early leaves padded.
* ``full_a37c9c3.rst``: the run with the ECO stage and its sign-off.
* ``grid_ir.rst``: the power grid sized for the static drop limit.
* ``views_cd07a3b.rst``: the hand-off models against the flat block.
* ``clock_trim.rst``: why the routed tree loses the estimate's balance,
  and the trim by buffer flavour.
* ``full_998ae3b.rst``: the run of the changed RTL with the new grid,
  the clock trim and the ECO stage, and its sign-off.
* ``clock_branches.rst``: long clock wires split in the tree stage, and
  the ECO's trims of late launch branches and port registers.
* ``full_ac7f3e5.rst``: the run at the fixed outline with the 60 um
  clock wires and the ECO's single-branch trims, and its sign-off.
* ``views_derated.rst``: timing models with the sign-off derates and
  an early model for min paths.
* ``release_046d1b6.rst``: the release run from an empty build folder
  and its sign-off.
* ``release_fc3d6d9.rst``: the same run at the release commit, the
  mutant proofs' time limit, and the models in test modes against the
  flat block.
* ``power_fc3d6d9.rst``: where the standard-cell power of release 1.1
  goes, by clock branch, unit and register group, from sign-off's own
  workload activity.
* ``hold_margin_fc3d6d9.rst``: the thin hold paths of release 1.1 by
  class, where the flow's margins went, and the fixes for 6 ps at
  sign-off.
* ``release_d41ac9a.rst``: the first run of 1.2 from an empty build
  folder, its sign-off, hold by class, power by group, and the test-mode
  gate simulation miss with its fix.
* ``release_833ff78.rst``: the release run of 1.2 from an empty build
  folder, the ECO's slew pass by driver flavour, its sign-off, hold by
  class and power by group.
* ``repeat_833ff78.rst``: the tree and ECO stages run again on the
  release run's databases after a change of script that should change
  neither, and the placer's mirroring step that does not repeat.
* ``eco_insert.rst``: the ECO insertion (``make eco-insert``), which
  reroutes the touched nets in windows of the die with every other wire
  held as special. On ``5_eco.a7d55977c6e6747e`` it routed 73 nets in
  nine windows with no violation, and on the release run's ECO database
  it gave a database that passed sign-off with setup +6.3 ps at SS.
* ``eco_release_1_3.rst``: release 1.3 as an ECO on the rebuilt 1.2
  database, the cone copy and clock entry cell, the trial on the
  release run's database and the ECO's sign-off.
* ``views_slew_1_3.rst``: why the 1.3 models missed 3 ps at the
  outputs with a BUFx4 on clk, and their tables over clk and input
  slew.
* ``signoff_623590f.rst``: one make signoff of 1.2 and the 1.3 ECO
  from an empty build folder, and the rebuilt 1.2 models that differ
  from the release's.
* ``eco_incremental.rst``: the ECO stage with new cells and rerouting
  of the touched nets, stopped in the router's first pass. S marks the
  ECO session's timing before the new wires were drawn.
* ``mirroring_repeat.rst``: why the mirroring step of the placement
  and tree stages did not repeat, the session of its own that makes it
  repeat, and the three attempts at rebuilding release 1.2's models.
* ``release_1_2_1.rst``: the reset entry at the handshake ports and
  scan_en in capture, the bench patch, the new layout and its
  sign-off.
* ``signoff_d65c0be.rst``: the locked testbench with the reset-entry
  checks on the project itself, bench, coverage, mutants and the
  sign-off of release 1.2.1's stages, and the testbench failing on
  release 1.2's RTL.
* ``handoff_sdc_b90e2ce.rst``: the hand-off SDCs checked in plain sta
  on a clock-tree database and on the final database of the 1.2 run,
  the reference pin at each corner, and the check failing on a wrong
  one.
