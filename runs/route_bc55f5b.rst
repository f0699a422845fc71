==========================================
Flow Run 5_route.bc55f5bf3f747485
==========================================

1. Run
======

This was the first ``make flow`` from synthesis towards GDS, on the RTL
of synthesis ``1_synth.bbab1df5ca1df273``. It reached detailed routing
and ended there: the router's process stopped in its second iteration
while a second detailed route of the same design ran on the machine, and
no ``5_route.odb`` was written. Synthesis to clock tree finished, with
the stamps ``2_floorplan.6c1ee34deaf67c3e``, ``3_place.3c80da7adda80f9a``
and ``4_cts.d3c5bf99b3d49eef``.

The run times of the stages are listed in the following table.

=====================  ==========  ===========================================
Stage                  Time (min)  Note
=====================  ==========  ===========================================
Synthesis              2.3
Floorplan              1.3
Placement              5.0         84,552 cells, 8 chains of 1,414 and 1,415
Clock tree             8.1         includes one session a corner
Global route, repair   10.5
Detailed route         over 30     19 min for the first iteration
=====================  ==========  ===========================================

2. Clock tree
=============

The tree has 1,491 clock buffers and 19 delay buffers, all RVT, and
repair_clock_nets added three BUFx16f_ASAP7_75t_SL on long wires of the
decode tree (wire10946 to wire10948), which breaks the rule that clock
buffers are RVT. Hold repair left 2,521 hold buffers, counted by name. The ungated branch was not
late on this netlist, so no delay buffer was removed. The figures below
come from one session a corner, func mode, on the placement estimate.

============================  ============  ============
Figure                        SS            FF
============================  ============  ============
Setup WNS                     -24.0 ps      +179.2 ps
Setup TNS                     -78.3 ps      0
Hold WNS                      +10.0 ps      -14.5 ps
Hold TNS                      0             -658.7 ps
Mean clock arrival            536.0 ps      291.8 ps
Skew over every sink          127.1 ps      85.8 ps
SRAM clock arrivals           500 to 592    273 to 328
============================  ============  ============

Hold after repair read +10.0 ps in the repair session and -14.5 ps at FF
once detailed placement had legalized the hold buffers. Repair on
the global routes takes it back above zero (section 3).

3. Global route
===============

Global routing left no overflow, with 877,193 um of wire and 769,303
vias. Repair on the global routes moved the figures as listed in the
following table (both corners in one session, flow.sdc).

=====================  ===============  ===============
Figure                 Before repair    After repair
=====================  ===============  ===============
Setup WNS              -157.9 ps        -35.6 ps
Setup TNS              -3,682.5 ps      -129.5 ps
Hold WNS               -61.4 ps         +9.2 ps
Hold buffers added                      545
=====================  ===============  ===============

The paths left failing are the reset bound and one clock-gate enable:

::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: reset_synchronizer.first_stage_reg
                                 -35.6   slack (VIOLATED)
    Startpoint: _143732_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: decoder.decode_gate.gate
                                 -35.0   slack (VIOLATED)

4. Detailed route
=================

The router reached 28 to 31 GB of memory with eight threads. Its
marker count is listed below.

::

    [INFO DRT-0199]   Number of violations = 24419.
    [INFO DRT-0267] cpu time = 02:23:43, elapsed time = 00:19:03, memory = 28214.43 (MB), peak = 29846.14 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 18059 violations.

5. Power grid
=============

The stacks from the M5 straps to M8 held V6 arrays with 34 nm between
cuts, against the deck's 45 nm. They now take a cut pitch of 0.078 um,
in the core grid and over the SRAMs. The via definitions of the
floorplan before and after are listed in the following table.

==========================  ================  ================
Via                         Before            After
==========================  ================  ================
V5 in the M5 to M8 stack    12 x 2, 34 nm     10 x 1, 54 nm
V6 in the M5 to M8 stack    12 x 2, 34 nm     10 x 1, 46 nm
V7 in the M5 to M8 stack    10 x 1, 46 nm     10 x 1, 46 nm
V8, M8 to M9                7 x 14, 74 nm     7 x 14, 74 nm
==========================  ================  ================

Every one of the 750 VDD and 755 VSS pin shapes of the nine SRAMs holds
a via from the grid on this floorplan, by the check that the final stage runs.

6. Not checked
===============

No routed database, DEF or GDS came from this run, so routing markers,
the final per-corner timing, skew after routing and the GDS stream are
unchecked here. The final stage (fill, DEF, netlist, picture, GDS and
per-corner reports) was run on a globally routed copy of an earlier
tree: it wrote every file, the stream kept 86 cell masters as instances,
and it showed that fill needs fillers of all three threshold flavours.
