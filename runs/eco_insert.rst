=================================
ECO Insertion on the Routed Block
=================================

1. Stage
========

The ECO insertion adds and resizes cells on the routed database and
reroutes only the nets that they touch. It is the make target
``eco-insert``, and it is no input of the final stage, which keeps
reading ``5_eco.odb``. By default it reads ``5_eco.odb`` after the
flow's ECO stage. With ``ECO_INSERT_DB`` it reads any routed database
and runs no flow stage. Every session runs OpenROAD on four threads, and
the sessions are listed in the following table.

================================  ==================================  =================================
Script                            Reads                               Writes
================================  ==================================  =================================
``flow/eco_insert_extract.tcl``   input database                      its SPEF
``flow/eco_insert.tcl``           input database and its SPEF         edit database and DEF, nets to
                                                                      reroute, guides, wire prints
``flow/eco_insert_route.tcl``     DEF, nets to reroute, guides,       new wires and router figures of
                                  wires of earlier windows            one window
``flow/eco_insert_splice.tcl``    edit database, new wires            ``5_eco_insert.odb``
``flow/eco_insert_extract.tcl``   ``5_eco_insert.odb``                ``5_eco_insert.spef``
``flow/eco_insert_report.tcl``    ``5_eco_insert.odb`` and its SPEF   ``reports/5_eco_insert.txt``
================================  ==================================  =================================

The procedures that the sessions share are in ``flow/eco_wires.tcl``
(wire shapes, prints, dumps and guides) and ``flow/eco_figures.tcl``
(extracted timing and figure files).

The target ``eco-insert-final`` runs the flow's final stage
(``flow/final.tcl``, the GDS writer and the one-corner reports) on
``5_eco_insert.odb`` in a build folder of its own,
``build/alcester_ldpc_eco_insert``. The target ``eco-insert-signoff``
then runs sign-off on that folder with ``-D build``, for every group
but the coverage, the mutants and the committed views, which belong to
the flow's own run.

2. Edits
========

The edit session times the input database on its own extraction, at the
slow and fast corners with ``flow.sdc``, and reads the SPEF before the
SDC and again after it, as the flow's ECO stage does. Global routing is
opened in incremental mode with the routing stage's layers and
reserves, so that every net that the edits change gets guides. The
edits then run in the following order.

1. ``repair_design`` with 10% slew and capacitance margins, since the
   new nets are timed without wire until they are routed and extracted.
2. ``repair_timing -setup`` to the setup margin, without gate cloning,
   at most 2% new buffers and 75% utilisation.
3. ``repair_timing -hold`` to the hold margin, keeping the setup margin,
   with HB1 and HB2 freed as in the tree stage, at most 2% new buffers
   and 75% utilisation.
4. An HB1 from ``insert_buffer`` in front of every endpoint that the
   repair leaves under the margin (RSZ-0064), swapped for an HB2 where
   HB1 is short. A cell that takes the endpoint's setup slack below zero
   is removed again.
5. The legaliser, with every unchanged placed cell locked, so that only
   new and resized cells move. The locked cells are PLACED again after
   it.

The hold margin is 9 ps over the SDC's 8 ps hold uncertainty. The next
release must keep 6 ps at sign-off, the two-corner session reads port
paths 1.2 ps above a one-corner view (Hold Margin of the Release
Commit, section 5), and about 2 ps is left for the new nets.
``ECO_INSERT_MARGIN`` sets another margin.

The setup margin is 3 ps. Release 1.2 keeps 0.2 ps of setup slack at SS
on an input path, and this session reads that path 1.0 ps lower than
sign-off. The input budgets count from the mean register clock arrival,
and an ECO that rerouted one leaf clock net moved the register that
sign-off takes as that mean by 0.9 ps (section 7.3).
``ECO_INSERT_SETUP_MARGIN`` sets another margin.

3. Nets rerouted
================

A net is rerouted for one of the reasons in the following table. Its
wire is destroyed in the edit session, and every other net keeps its
wire.

===========  ===========================================================
Reason       Net
===========  ===========================================================
new          made by the edits
pins         a pin joined or left it
moved        a cell on it moved or changed outline (flavour swaps keep
             the outline and do not count)
unwired      two pins or more and no wire in the input database
crossing     a wire shape on M1 or M2, or a V1 or V2 via, over a new or
             moved cell, where it would block that cell's pins
freed        on the cell of a pin that the router found without an
             access point (DRT-1231)
dropped      had a wire in the input database and none after the edits
             and the incremental global route, as the two nets of a cell
             swapped in flavour by the setup repair did
===========  ===========================================================

4. Router session
=================

The router's session reads the edit session's DEF with the layout views
alone. Every net that keeps its wire is made special. Each shape of its
wire becomes a special box of shape type COREWIRE, and the wire is
destroyed, so that the router takes the net for fixed metal and does
not route it. The shapes are read from the wire's opcodes as the
database's shape iterator reads them, and each segment and via is
checked against ``dbWire getShape`` on the way. The router extends a
box of type NONE by half its width at both ends, and it refuses a box
that is odd in both directions, so such a box is laid as two boxes one
unit narrower. The edit session leaves the placement blockages out of
the DEF, since the writer gives them both SOFT and PARTIAL and the
reader refuses that.

The router's first pass builds a worker for every tile of the die,
whatever it routes, and on the whole die it held 12.9 GB at a fifth of
the pass (section 7). Each session therefore routes one window of the
die. A net's span covers its guides, its cells and its pins. The window
lies on the GCell grid and takes one of the shapes in the following
table, where it holds the most spans 3 um inside its edges (or at most
at the die's edge), the smaller shape on a tie. If no span fits, the
window grows to the first net left.

===========  ==================  ================
GCells       Size                Share of the die
===========  ==================  ================
126 x 126    71.8 x 71.8 um      12.5%
180 x 180    102.6 x 102.6 um    26%
250 x 126    142.5 x 71.8 um     25%
126 x 254    71.8 x 144.7 um     25%
250 x 254    142.5 x 144.7 um    50%
===========  ==================  ================

The die area and GCell grid are set to the window. Cells, pins and rows
not wholly inside it are removed, supply boxes and held wires are
clipped to it, and the nets to route in later windows are made special
without shapes. The wires of earlier windows are replayed into the
session first and held like every other. The session never writes its
database, so nothing that it cuts reaches the ECO database.

The nets of the window get their guides back from the edit session's
global route, and ``detailed_route`` runs with the routing stage's
layers for at most 64 iterations. The make target runs windows until no
net is left, at most ``ECO_INSERT_WINDOWS`` (12). When a session stops
with DRT-1231, the make target adds the named pin to
``5_eco_insert_freed.txt`` and runs the window again. Every net on that
pin's cell, and every kept wire on M1 or M2 over the cell, is then
rerouted as well. There are at most four attempts a window.

5. Splice and checks
====================

Each window writes its new wires as the encoder steps that made them,
with layers, vias and rules by name, and with a print of their shapes.
The splice session replays those steps into the edit database
and writes ``5_eco_insert.odb``. The wires are spliced into the
database, not into a DEF, so the database keeps all that a DEF does not
carry. A print is a checksum over a net's sorted shapes, each with its
layer and rectangle or its via and origin, patch rectangles included.
The stage fails on any of the following:

* a spliced wire whose print differs from the router's, or a net
  routed in two windows,
* a net outside the rerouted set whose print differs from the input
  database's,
* a rerouted net that had a wire, or is new, and has none after,
* any marker in the router's report, or no report,
* a router stop other than DRT-1231, a fourth DRT-1231 stop in a
  window, or nets left after the last window,
* a missing figure, or a line of a hand-off file that does not parse,
* an extraction that writes no SPEF.

The report lists cells inserted and resized, nets rerouted by reason,
the count of nets whose wire changed and of nets with the input's wire,
the router's window, time and violations for each attempt, setup and hold WNS
and TNS and the slew, capacitance and fanout violators before the
edits, in the edit session and after the new wires are extracted, and
each session's peak memory.

Each check was seen to fail once on a bad input: a kept net's print
changed by one in the input's prints, one routed net left out of the
new wires, one point of a new wire moved by one unit, a router report
holding one marker, no router report, an edit figure left out, an
unparsed line in a figure file, and an extraction of a database without
wires. The DRT-1231 loop of the make target was run with a stand-in
router that stopped twice, and its freed list then held both pins. The
whole chain ran end to end on the tree stage's database with a test
wire on every net and a stand-in router. The splice then found 178 nets
changed and 87,606 nets with their input wire, and the report was
complete.

6. Commands
===========

The stage reads the flow's ``5_eco.odb`` at the default margin, or a
copy of a routed database at another margin, as follows::

    make eco-insert
    make eco-insert ECO_INSERT_DB=build/alcester_ldpc/5_route.odb ECO_INSERT_MARGIN=15
    make eco-insert-signoff

Its products in the build folder are listed in the following table.

=============================================  ===================================
File                                           Content
=============================================  ===================================
``5_eco_insert.odb``                           ECO database with the new wires
``5_eco_insert.spef``                          its extraction
``reports/5_eco_insert.txt``                   the stage's figures
``reports/5_eco_insert_drc_N.rpt``             router report of window N
``reports/5_eco_insert_changed_nets.txt``      nets whose wire changed
``reports/5_eco_insert_endpoint_cells.txt``    endpoint hold cells and their pins
``logs/5_eco_insert*.log``                     one log for each session and attempt
=============================================  ===================================

7. Runs
=======

7.1 ECO stage database
----------------------

The stage read a copy of ``5_eco.a7d55977c6e6747e``, the ECO stage of
the run of commit ``dd87a18``, at the stage's 9 ps margin, under which
that database still had 13 hold endpoints. The extraction and the edit
session ran from ``make eco-insert``. The windows, the splice, the
extraction and the report ran from the same recipe once two faults of
the router's session had been mended (a ``dbSBox`` has no ``getBBox``,
and a window that grows to a net at the die's edge held no net). Windows
1 to 7 were chosen from the 126 GCell square alone, and windows 8 and 9
from all five shapes of section 4. The report's figures are listed in
the following table. The after column is timed on a fresh extraction of
``5_eco_insert.odb``.

======================================  ==========  ==========  ==========
Figure                                  Before      Session     After
======================================  ==========  ==========  ==========
Setup WNS, flow.sdc, both corners       +4.8 ps     +4.8 ps     +4.8 ps
Setup TNS                               0           0           0
Hold WNS, flow.sdc, both corners        +4.5 ps     +9.0 ps     +9.0 ps
Hold TNS                                0           0           0
Slew violators at 320 ps                0           0           0
Capacitance and fanout violators        0           0           0
======================================  ==========  ==========  ==========

The edits and the reroute are listed in the following table.

======================================  ==================
Figure                                  Value
======================================  ==================
Slew buffers (RSZ-0038, at 288 ps)      11
Cells resized (RSZ-0039)                1
Hold endpoints found (RSZ-0046)         13
Hold buffers inserted (RSZ-0032)        13
Endpoint hold cells (insert_buffer)     0
Legaliser displacement, total and max   167.2 um, 14.6 um
Nets rerouted                           73
Nets spliced                            73
Nets whose wire changed                 72
Nets with the input's wire              90,297
Router violations                       0
Extraction, before and after            0.5 min each
Edit session                            3.7 min, 5,170 MB
Splice session                          444 MB
Timing session                          3,436 MB
======================================  ==================

One rerouted net came back with the wire that it had. The nine windows
are listed in the following table. Each session took about 45 s to hold
the 90,300 kept wires and about 2 minutes in all before the router.

======  =================  ======  ====  ===========  ============  =========
Window  Size               Routed  Left  Router time  First pass    Peak
======  =================  ======  ====  ===========  ============  =========
1       71.8 x 71.8 um     30      43    94 s         54            3,713 MB
2       71.8 x 71.8 um     10      33    25 s         1             2,708 MB
3       71.8 x 71.8 um     8       25    50 s         10            3,196 MB
4       71.8 x 71.8 um     3       22    60 s         36            3,131 MB
5       71.8 x 71.8 um     1       21    3 s          0             2,061 MB
6       71.8 x 71.8 um     1       20    5 s          0             2,135 MB
7       71.8 x 71.8 um     1       19    6 s          0             2,327 MB
8       142.5 x 144.7 um   18      1     29 s         0             3,154 MB
9       107.3 x 53.0 um    1       0     33 s         2             2,692 MB
======  =================  ======  ====  ===========  ============  =========

The first-pass column is the router's count after its first pass, and
every window ended with none. Window 1 logged::

    [INFO DRT-0078]   Complete 1191 pins.
    [INFO DRT-0199]   Number of violations = 54.

7.2 Routed database at 15 ps
----------------------------

The stage's first version read a copy of ``5_route.37579172ac0acad7`` of
the same run with a hold margin of 15 ps, so that the repair would
insert many cells, and routed on the whole die. Its edit session gave
the figures in the following table (timing on the input's extraction,
new nets without wire).

======================================  =====================
Figure                                  Value
======================================  =====================
Slew buffers (RSZ-0038, at 288 ps)      12
Cells resized (RSZ-0039)                1
Hold endpoints found (RSZ-0046)         236
Hold buffers inserted (RSZ-0032)        237
Legaliser displacement, total and max   284.6 um, 19.5 um
Nets rerouted                           817
Setup WNS before and in session         -18.6 ps, -18.6 ps
Hold WNS before and in session          -2.1 ps, +15.0 ps
Edit session                            6.0 min, 5,175 MB
======================================  =====================

Its router's session was run five times on the 817 nets, each taking
about five minutes to the first pass, of which pin access (4,564 pins)
took four. The first pass found no violation while it ran, but its
memory rose with the share of the die that it had covered. The sessions
are listed in the following table.

=====  ==========================================  =================  =================  =========================
Run    Held wires                                  At 10%             At 20%             End
=====  ==========================================  =================  =================  =========================
1      as special nets, router layer options       not reached        not reached        DRT-0509 stop
2      89,777 as special nets, whole die           7,215 MB, 0:29     12,887 MB, 1:17    stopped over 14 GB
3      as 2, cells and shapes over 5 um from any   7,078 MB, 0:31     12,763 MB, 1:14    stopped over 14 GB
       guide removed (14,971 cells)
4      as 2, cells and shapes over 0.5 um from     5,635 MB, 0:26     10,491 MB, 1:03    432 violations at 60%,
       any guide removed (53,774 cells)                                                  15,847 MB, stopped
5      every kept shape on one special net         7,243 MB, 7:20     not reached        stopped
=====  ==========================================  =================  =================  =========================

Run 1 passed ``-bottom_routing_layer`` to ``detailed_route``, which the
installed router refuses (DRT-0509). Removing cells and wires away from
the guides (runs 3 and 4) saved little memory while the die stayed
whole, and in run 4 violations appeared, whose markers were not read.
One special net in place of 89,777 (run 5) left memory as it was and
made the pass fifteen times slower. The full route of the same run held
12,480 MB at 10% of its first pass and 32,709 MB at its peak. Cutting
the die itself, as the windows of section 4 do, took a session with
half the die to 3.2 GB. The 15 ps case was not run again with windows.

7.3 Release database through sign-off
-------------------------------------

The stage read a copy of ``5_eco.6549f2d086aa2b83``, the ECO stage of
the release run of ``833ff78`` (Release 1.2 Commit Run), at the 9 ps
hold margin. Its output went through ``make eco-insert-signoff``, the
final stage and a sign-off run in a build folder of their own. The
stage ran three times.

The first run had no setup step. It added 5 slew buffers and 4 hold
buffers, rerouted 29 nets in three windows (146, 16 and 12 s in the
router) with no violation, and raised hold on flow.sdc from +4.6 to
+9.2 ps, with setup unchanged at -0.8 ps on flow.sdc. Its sign-off run
(``--only gatesim,logic,layout,decks,timing,goals``) passed 21 checks
and failed slack on one endpoint::

    fail setup/func/SS: -0.000739 ns (at least 0), s_axis_tvalid to
        input_stream.buffer_write_data[19]_reg/D; 1 of 23946 endpoints miss

The release run reads that path at +0.2 ps. Every input budget counts
from the mean register clock arrival, and the register that sign-off
took for it moved from ``_102196_`` at 572.8 ps to ``_097325_`` at
573.7 ps, once one leaf clock net (``clknet_leaf_54_clk_regs``, rerouted
for a wire over a new cell) and the new cells had changed the mean. The
input delay grew by 0.9 ps and the path failed. Its goals check could
not compute the throughput goal, since the bench was not in the run.

The second run added the setup step of section 2 at 3 ps and ran the
bench as well (``--only design,bench,gatesim,logic,layout,decks,timing,goals``).
The setup repair made one buffer on the path one flavour faster
(``place7144``, BUFx2 LVT to SLVT). The splice then found two nets
outside the rerouted set without their wires, the two nets of that
buffer::

    wire changed outside the routed set: _053634_
    wire changed outside the routed set: net7144
    FAIL: 2 nets outside the routed set differ from the input database

They had come out of the edits and the incremental global route with
no wire, and the stage now reroutes any such net (reason ``dropped`` in
section 3). The third run rerouted 31 nets: 9 new, 9 with changed pins,
11 crossing a changed cell on M1 or M2 and the 2 dropped ones. It gave the figures in the following table,
each from the stage's report or from sign-off's ``report.json``.

======================================  ===============  ===============
Figure                                  Release run      ECO database
======================================  ===============  ===============
Cells added                             n/a              9
Cells swapped in flavour                n/a              1
Nets rerouted                           n/a              31
Router windows and violations           n/a              4, 0
Setup WNS, func at SS, sign-off         +0.2 ps          +6.3 ps
Setup WNS, func at TT and FF            +119.6, +174.3   +119.7, +173.9
Hold WNS at SS, TT and FF, sign-off     +32.7, +19.2,    +32.7, +19.5,
                                        +8.4 ps          +9.2 ps
Standard-cell power, workload at TT     25.6 mW          25.6 mW
Register skew, port-register skew       57.0, 29.5 ps    57.0, 29.5 ps
IR drop                                 0.79%            0.79%
Standard cells at the end               89,021           89,030
======================================  ===============  ===============

The sessions took 4.2 minutes to edit, 8 minutes for the four windows
(184, 22, 10 and 15 s in the router, about 47 s each to hold the kept
wires), and 3.4 minutes to splice, extract and report, 16 minutes in
all on four threads. The final stage and the sign-off run took 31.5
minutes on eight threads. Sign-off passed all 25 checks that it ran::

    SIGNOFF PARTIAL alcester_ldpc (not signed off): 25 passed; not applicable:
        frozen, antenna; not run: lock, coverage, mutants, rebuilt, levels,
        faults, record

Slack (63 of 63), electrical (19 of 19), gatesim (24 of 24), equiv,
rtl, routing, drc, lvs, ir and goals (5 of 5) are among them. The ECO
database is not release 1.2, whose views and figures stay those of the
release run.

7.4 Functional edit of release 1.3
----------------------------------

The stage now takes a functional edit (``ECO_INSERT_EDIT``) and its own
build folder (``ECO_INSERT_DIR``). Its first use, the release 1.3 ECO,
showed two limits of the stage as it stood, which were mended (run
record Release 1.3 ECO on the Rebuilt 1.2 Database, section 2). Nets
made before ``global_route -start_incremental`` got no guides, so the
edit runs after it. The window search started windows every ten GCells
from the origin only, so no window reached the die's east edge, and 43
nets near the output stage fell back to one net a window. Windows now
also start on the east and north edges, and the edit's 627 nets routed
in two windows. The splice check counts the nets of cells that an edit
removed apart from changed wires.

8. Not checked
==============

The spliced databases of sections 7.1 and 7.2 had no design rule
check. That of section 7.3 passed sign-off's routing, drc and lvs
checks, whose DRC deck ran on 87 of the die's 435 windows, so spacing
between wires of different windows was judged only there. The 15 ps
case of 817 nets was not routed with windows. On the ECO database of
section 7.3 the project's scan shift, SLVT share, skew and idle power
checks passed (eight chains intact, 0.26% SLVT, skew 58.1 and 48.4 ps,
idle ratio 6.7%), run from ``scripts/checks.mk`` with ``CHECK_BUILD``
set to its build folder. The floorplan, cell count and four-state reset
checks read the floorplan, placement and synthesis, which the ECO
leaves as they were, and were not run again. The
DRT-1231 retry ran with a stand-in router only, since no window stopped
on it. The endpoint ``insert_buffer`` step was not reached in either
run, since ``repair_timing`` met the margin. It ran on the tree stage's
database with its endpoint threshold at 14 ps over a repair at 9 ps,
where it placed 243 HB1 cells and took one out again for setup. Slew
was counted at SS and FF with ``flow.sdc``, not at TT.

9. Earlier attempt
==================

The stage's first form edited, legalised and destroyed the touched
nets' wires as this one does, but ran ``detailed_route`` on the whole
routed database in the edit session, with every other net kept as an
ordinary routed net and guides only on the nets to reroute. It read a
copy of the release build's routed database ``5_route.62ea2ef5f20aef1c``
on four threads, with a hold margin of 15 ps. Its figures are listed in
the following table.

=======================================  =============================
Figure                                   15 ps margin
=======================================  =============================
Slew buffers (RSZ-0038, at 288 ps)       13
Hold buffers inserted (RSZ-0032)         359
Legaliser displacement, total and max    241.7 um, 19.2 um
Router pin access                        12.5 min
Router first pass                        44.9 min, 990 violations
Router 1st iteration                     807 violations at 40%, stopped
Session peak memory                      35.6 GB
=======================================  =============================

The first pass built a worker for every tile of the die and took about
as much time and memory as a full route::

    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0267] cpu time = 02:51:52, elapsed time = 00:44:52, memory = 33114.11 (MB), peak = 34644.39 (MB)

A second run at 9 ps, and the stage in the full run of commit
``998ae3b`` (697 violations after the first pass, 74 in the 6th
iteration after 30 minutes), were stopped in the router for the same
reason. That cost led to the present method, in which the kept wires
are special, the die is cut to windows, and the router routes only the
listed nets.
