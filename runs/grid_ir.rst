=====================================
Power Grid for the 3% Static Drop
=====================================

1. Cause
========

The complete sign-off run of ``6_final.cd07a3b439cfc2a9`` failed the
IR check on both rails, at 87.9 mW in the workload at TT (56.3 mW of
it in the nine SRAMs). The solver's own lines were:

::

    Net              : VDD
    Worstcase IR drop: 3.58e-02 V
    Percentage drop  : 5.11 %
    Net              : VSS
    Worstcase IR drop: 3.97e-02 V
    Percentage drop  : 5.68 %

Both were worst at output_buffer.macro in the south-east corner. The
drop was broken down by layer from the check's own files (the current
of every segment and the voltage of every pin). Each segment was given
its resistance from the kit's values (section 5.2 of the floorplan
document) and the grid's widths and cut counts in the database, and
the node voltages were rebuilt by walking from the M9 pins with the
drop of each segment. The rebuilt voltages lay within 0.7 mV of the
tool's on average over 2,000 sampled pins, and at most 7.2 mV under
them, so the shares below are a guide and their sums fall short of the
tool's figure. The drop along the worst paths is listed in the
following table, in mV.

=====================  ==========  ==========  ==========  ==========
Layer                  SRAM, VDD   SRAM, VSS   Cell, VDD   Cell, VSS
=====================  ==========  ==========  ==========  ==========
M1 and M2 rails, V1    0           0           10.49       14.59
M2 to M5 stack         0.27        0.32        2.21        2.70
M5 straps              7.72        6.77        5.33        1.88
M5 to M8 stack         5.70        5.67        2.54        3.25
M8 straps              17.70       22.94       2.81        1.80
M8 to M9 vias          0.54        0.61        0.07        0.05
Sum                    31.9        36.3        23.4        24.3
Tool                   35.8        39.7        30.4        30.8
=====================  ==========  ==========  ==========  ==========

The SRAM columns follow the path to the worst M4 node of
output_buffer, and the cell columns the worst cell pins, at the east
edge beneath variable_message1 (x = 281.3 to 281.6 um, y = 92.9 to
93.2 um). Three faults stood out:

1. output_buffer (16.72 x 21.6 um) was crossed by one M8 strap of each
   net, 0.6 um wide, and by three 0.12 um M5 straps. Its whole current
   of 8.8 mA ran along that M8 strap to the M9 straps, and the strap
   alone dropped 18 to 23 mV.
2. The core M5 straps ended 7.5 um short of the east core edge, and the
   M8 straps 7.4 um short of it, where the output ports' buffers stand.
   Their rails alone dropped 10 to 15 mV.
3. The core M5 straps ended on the row boundary beneath the SRAMs, and
   pdngen dropped the stacks onto the last rail there (PDN-0195, 14
   times beneath the variable-message SRAMs), so that rail was fed
   along its length alone.

2. Fix
======

The grid was derived again from the workload's current, with a share
of the drop for every layer and stack (floorplan document, section 5).
It is listed, with the grid it replaces, in the following table.

=================================  ============================  ============================
Element                            Previous grid                 This grid
=================================  ============================  ============================
M5 core straps                     0.12 um, 10.8 um pitch        0.12 um, 5.4 um pitch
M5 straps over SRAMs               0.12 um, 5.4 um pitch         0.408 um, 2.7 um pitch
M8 straps                          0.6 um, 21.6 um pitch         1.6 um, 10.8 um pitch
M9 straps (pins)                   1.6 um, 21.6 um pitch         1.6 um, 10.8 um pitch
Spacing of VDD to VSS, M8 and M9   0.4 and 0.8 um                1.0 um
M5 to M8 stack                     8 cuts a layer, 0.6 um tall   6 rows at most, 0.444 um tall
Core grid halo around SRAMs        2.0 um                        1.0 um
=================================  ============================  ============================

The M8 straps no longer set the height of the stacks' M6 landings.
With ``-max_rows 6`` on the M5 to M8 connection, the landings under the
1.6 um straps are 0.444 um tall (3,368 of them in the floorplan
database, none taller), below the 640 nm of M6.W.2.

3. Evaluation
=============

3.1 IR drop
-----------

The grid was stripped from the routed database of
``6_final.cd07a3b439cfc2a9`` and built again by the new
``flow/pdn.tcl`` in a scratch session, with cells and signal wires left
in place. Sign-off's power and IR checks were then run on that database
and the same netlist (``signoff run --only power,ir``, verdict PARTIAL,
both checks PASS). The solver's own lines were:

::

    Net              : VDD
    Worstcase IR drop: 4.54e-03 V
    Percentage drop  : 0.65 %
    Net              : VSS
    Worstcase IR drop: 4.94e-03 V
    Percentage drop  : 0.71 %

A first build with the 2.0 um halo gave 1.71% on VDD, at the top rail
beneath variable_message1 (fault 3 above), and 0.70% on VSS. The
rebuilt voltages now lie within 0.1 mV of the tool's on average and
0.85 mV at most. The drop along the worst paths is listed in the
following table, in mV.

=====================  ==========  ==========  ==========  ==========
Layer                  SRAM, VDD   SRAM, VSS   Cell, VDD   Cell, VSS
=====================  ==========  ==========  ==========  ==========
M1 and M2 rails, V1    0           0           3.05        2.28
M2 to M5 stack         0.07        0.04        0.47        0.70
SRAM M4 stripes        1.72        0.35        0           0
M5 straps              2.71        3.82        0.70        1.08
M5 to M8 stack         0.53        0.48        0.25        0.26
M8 straps              0.92        2.59        0.06        0.01
M8 to M9 vias          0.01        0.08        0           0
Sum                    6.0         7.4         4.5         4.3
Tool                   3.9         3.6         4.5         4.9
=====================  ==========  ==========  ==========  ==========

The tool ties each SRAM to one node on its stripes, and its figure is
that node's; the rebuilt sum is for the farthest stripe crossing. The
worst cells are now clock buffers: clkbuf_1_0_0_clk beneath the
check-state SRAM (VSS) and sram_clkbuf_0 on the north edge (VDD).

3.2 Placement and Global Route
------------------------------

The flow ran from synthesis through placement with the new grid
(``make place`` confined to four cores, stages
``1_synth.2f336f570e5dc1ff``, ``2_floorplan.67642f98203f7ae9`` and
``3_place.dcfa71f74099543d``). The netlist is that of the previous run,
and the placement reports are the same byte for byte as those of
``3_place.cc651589042c6862``, because neither the placer nor setup
repair reads the straps: +3.9 ps of setup slack at SS, 84,843 cells,
56.6% utilization. The floorplan stage found every supply shape
connected and 5,232 VDD and 5,384 VSS vias on the SRAM pins.

Both placed databases were then routed globally in a scratch session
with the route stage's layers and adjustments (signals on M2 to M7,
the clock on M4 to M7, M2 at 0.50 and M3 to M7 at 0.25). The congestion
report is listed in the following table.

=====  ===================  ===================  ===============  ===============
Layer  Resource, previous   Resource, this grid  Usage, previous  Usage, this
=====  ===================  ===================  ===============  ===============
M2     512,394              512,327              52.71%           53.06%
M3     1,052,103            1,028,551            34.25%           34.99%
M4     807,440              797,963              35.43%           35.21%
M5     907,678              838,667              9.93%            10.98%
M6     755,937              750,233              25.64%           26.33%
M7     754,689              751,641              1.75%            2.42%
Total  4,790,241            4,679,382            25.33%           26.08%
=====  ===================  ===================  ===============  ===============

Neither left any overflow. The denser M5 straps and their stacks take
7.6% of M5's resources and 2.2% of M3's, and the wire length grew from
856,438 um to 861,849 um (0.6%).

3.3 DRC
-------

The floorplan database of ``2_floorplan.67642f98203f7ae9``, which holds
the macros, taps and the new grid, was streamed to GDS by
``flow/def2gds.py`` without its unplaced cells, and sign-off's drc
check was run on it alone (``signoff run --only drc``, verdict
PARTIAL). It passed on 87 of the die's 435 windows:

::

    PASS  drc          3 of 3 items passed, 234 s
            note: the deck ran on 87 of the die's 435 windows; --seed draws others
            note: 36947 markers lie in 5 rules that stock blocks break too, and are not judged

The stock markers are V2.M3.AUX.2 (3,964), V4.M5.AUX.2 (20,443),
V5.M6.AUX.2 (5,112), V6.M7.AUX.2 (2,316) and V7.M8.AUX.2 (5,112), all
in the grid's via arrays. The M8.S.8 and M9.S.8 markers of the previous
grid are gone with the 1.0 um spacing. The same database with the grid
built without ``-max_rows 6`` failed the check, which shows that the
sampled windows see the stacks:

::

    FAIL  drc          3 of 5 items passed, 240 s
            fail rule/M6.W.2: 381 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 49 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

3.4 Before and After
--------------------

The before and after figures are listed in the following table.

==============================  ==============================  ==============================
Figure                          Previous grid                   This grid
==============================  ==============================  ==============================
IR drop, VDD                    35.8 mV, 5.11%                  4.5 mV, 0.65%
IR drop, VSS                    39.7 mV, 5.68%                  4.9 mV, 0.71%
Worst SRAM node (VDD, VSS)      35.8, 39.7 mV (output_buffer)   3.9, 3.6 mV (output_buffer)
GR overflow, placed database    0                               0
Placed setup WNS, SS            +3.9 ps                         +3.9 ps
==============================  ==============================  ==============================

4. Not Checked
==============

The following was not run or not checked:

* No complete run of the flow with this grid was made. The clock tree,
  routing, the ECO stage and the final stage, and sign-off of their
  GDS (routing, drc, lvs, timing), are still to come. The IR figures
  are from the previous run's cells and power on the rebuilt grid, and
  the clock tree and hold buffers of the next run will differ.
* The rebuilt database used for the IR check has signal wires under
  the new straps, which short to them. It served the power and IR
  checks only.
* The drc check ran on a fifth of the windows, on a database without
  signal wires. Spacing of the new straps to signal wires is left to
  the router and to sign-off of the next complete run.
* Global routing ran on the placed database without a clock tree, for
  both grids alike, and no detailed route was made.
* Current density is not judged. The largest segment current is
  1.74 mA (VSS), and ASAP7 gives no limit.
* pdngen drops the four M5 to M8 stacks of the easternmost VSS strap
  over variable_message1, on the east core edge (PDN-0195). That strap
  still reaches the grid through the SRAM's M4 stripes, and every
  supply shape was found connected.
* The ir row of ``signoff/pending`` stays until a complete sign-off
  run confirms the figures.
