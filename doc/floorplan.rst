=====================================
Alcester-LDPC Floorplan
=====================================

1. Design
=========

The decoder is one flat macro in which data flows from west to east.
Soft reads enter on the west edge into the input buffer in the
north-west corner. The four posterior banks and the check-state SRAM
stand along the north edge, with the check lanes beneath them. The two
variable-message SRAMs continue the north row and face the lanes' back
ends, and the output stage sends hard decisions out of the east edge
from the output buffer in the south-east corner. Clock, reset and scan
pins are in the middle of the south edge.

Every figure in this document comes from the flow's runs on the full
RTL, named by the stamp of the stage that made them. Sections 6 to 8
give the run recorded in ``runs/full_ac7f3e5.rst`` from synthesis
``1_synth.266fbc6632a3894a`` to GDS ``6_final.6d1d0137946e9774``, and
section 5 names its own runs.
The SRAM timing views are typical only, so timing figures that involve
them are estimates.

2. Core
=======

The outline was fixed at RTL freeze at 41,177 um2 of die, which held
the frozen netlist at 53% utilization (standard-cell plus macro area
over core area) with a 2:1 aspect and the long side east-west. Later
netlists keep that outline. The core height is the 2:1 solution
rounded to whole row pairs (0.54 um), and the width is then rounded
down to whole sites (0.054 um), so the die stays just inside the limit.
The die adds a margin of 2.16 um (eight rows) on every side for the
pins.

The sizes of floorplan stage ``2_floorplan.bde0794adf227daa`` are
given in the following table.

================================  =====================
Quantity                          Value
================================  =====================
Die area limit                    41,177 um2
Core                              280.206 x 140.400 um
Die                               284.526 x 144.720 um
Die area                          41,176.6 um2
Standard-cell area at floorplan   9,669.4 um2
Macro area                        11,198.0 um2
Utilization at the floorplan      53.04%
================================  =====================

The standard-cell area is that of the synthesized netlist, before the
scan swap adds 0.073 um2 to each of its flops and before placement
adds buffers.

3. Macros
=========

3.1 Placement
-------------

Every SRAM has its signal pins on the left edge in R0, on M4. An SRAM
in MY has them on the right. Facing pairs share one channel, and SRAMs
that stand back to back are 1.08 um apart. Every macro is flush with
the core edge behind it, because a short row between a macro and the
edge would get no tap. The macros are found by master and instance
name and are placed by ``flow/macros.tcl``.

The macros are listed from west to east in the following table. The
location is the lower-left corner in die coordinates.

=====================  ================  =================  ======  ==========
Instance               Macro             Location (um)      Orient  Pins face
=====================  ================  =================  ======  ==========
input_buffer           fakeram_256x64    2.160, 98.400      MY      East
posterior_bank0        fakeram_256x128   40.210, 56.400     MY      East
posterior_bank2        fakeram_256x128   78.260, 56.400     R0      West
posterior_bank1        fakeram_256x128   96.060, 56.400     MY      East
posterior_bank3        fakeram_256x128   134.110, 56.400    R0      West
check_state            fakeram_256x128   151.910, 56.400    MY      East
variable_message0      fakeram7_64x256   189.960, 93.600    R0      West
variable_message1      fakeram7_64x256   244.742, 93.600    R0      West
output_buffer          fakeram7_128x64   261.272, 2.160     R0      West
=====================  ================  =================  ======  ==========

Channel A holds banks 0 and 2 (symbol positions 0 and 1 of both
halves) and channel B holds banks 1 and 3 (positions 2 and 3), so the
half select happens at the capture registers, and the read and write
rotators sit where the channels open onto the lanes. Channel C joins
the check-state pins and variable_message0, and channel D holds the
pins of variable_message1.

3.2 Channels
------------

The width left over by the north row is shared equally by the five
gaps that hold pins: the stream channel east of the input buffer and
channels A to D. Each is 21.330 um wide, which gives about 440 M5 and
330 M7 tracks for the 534 signal pins of a bank pair.

3.3 Upright banks
-----------------

The banks stand upright. The band beneath them is 54.24 um tall and,
from the west edge to the check-state SRAM, 166.5 um wide, with 8,800
um2 of rows. At 65% local density it holds 5,720 um2 of cells, against
5,660 um2 for the four check lanes, the four message generators, the
posterior capture registers and both rotators at the first synthesis.
The output stage, hazard control and slot controller take the 9,300
um2 of rows beneath the variable-message SRAMs. The banks could be
turned R90 in facing pairs along the north edge, but five 84 um wide
SRAMs do not fit in one row beside the input buffer, and R90 would put
the M4 pins on a horizontal edge, which M4 cannot leave in its
preferred direction. The placed densities in section 6 confirm the
choice.

3.4 Keep-outs
-------------

The keep-outs are listed in the following table.

===========================  ==================================================
Keep-out                     Rule
===========================  ==================================================
Row halo                     Rows stop 2.0 um from every macro
Channel blockage             At most 30% cell density in the five channels
Channel blockage, legalizer  Made soft after global placement
===========================  ==================================================

The channel blockage keeps most of each channel for the pin escapes and
the hold buffers that the SRAM inputs will need. The legalizer treats a
partial blockage as a hard one and then took over ten minutes, so the
blockages are made soft once global placement has spread the cells.

4. Pins
=======

The ports are placed by side on the tracks of the layer named in the
following table, at least two tracks apart.

=====  ==================================================  =====  ================
Side   Ports                                               Layer  Span (um)
=====  ==================================================  =====  ================
West   s_axis_tdata, tuser, tlast, tvalid, tready          M4     34.40 to 94.40
East   m_axis_tdata, tuser, tlast, tvalid, tready          M4     27.76 to 89.60
South  clk, rst_n, test_mode, scan_en, scan_in, scan_out   M5     125.08 to 155.08
=====  ==================================================  =====  ================

The west span ends 4 um below the input buffer, the east span lies
between the output buffer and variable_message1, and the south span is
30 um wide at the middle of the edge.

5. Power Grid
=============

VDD and VSS run from the M1 and M2 rails through M5 and M8 straps to
M9 straps, which are the block's supply pins. Signals are routed on M2
to M7, so M8 and M9 carry the supplies alone and are as dense as the
drop needs, while every M5 strap takes signal tracks. Over each SRAM,
M5 straps cross the macro's M4 supply stripes and land on the M8
straps above. All supply pins are joined by global connection, and the
flow checks every instance.

5.1 Current
-----------

The grid is sized for the workload of sign-off's power check on run
``6_final.cd07a3b439cfc2a9``, at TT and 0.7 V. Each SRAM draws its
Liberty power plus the 3.0 mW that the sign-off limits add to every
SRAM instance. The currents are listed in the following table.

========================================  ================
Quantity                                  Value
========================================  ================
Total power                               87.9 mW
Standard cells                            31.7 mW
SRAMs, nine                               56.3 mW
One SRAM                                  6.2 to 6.4 mW
Current per rail                          125.6 mA
One SRAM, worst                           9.2 mA
Cells, mean over occupied 5.4 um tiles    1.5 uA/um2
Cells, worst 5.4 um tile                  6.1 uA/um2
========================================  ================

5.2 Resistance
--------------

The kit gives the routing layers' resistance per micron at minimum
width and each via layer's per cut. Per square and per cut they are
listed in the following table. The kit has no value for M8 and M9, and
sign-off's IR check takes M7's for both.

=====  ===============  =====  ============
Layer  Ohm per square   Via    Ohm per cut
=====  ===============  =====  ============
M1     1.268            V1     17.2
M2     0.832            V2     17.2
M4     0.487            V3     17.2
M5     0.463            V4     11.8
M6     0.380            V5     11.8
M7     0.401            V6     8.2
M8     0.401            V7     8.2
M9     0.401            V8     6.3
=====  ===============  =====  ============

5.3 Drop Budget
---------------

Sign-off allows a static drop of 3% of the supply, 21 mV, on each rail,
and feeds each net over the whole length of its M9 straps, so M9 itself
drops nothing in the check. The grid is sized for 2.4% (16.8 mV), which
leaves 4.2 mV for the cells to move in later runs. The budget is shared
out along two paths: from a rail in the worst 5.4 um tile of cells, and
from output_buffer, the smallest SRAM (16.72 x 21.6 um, 28 stripes of
each supply), taken at the largest SRAM current of 9.2 mA.

A strap that collects a current J per micron and is fed at both ends of
a span L drops J R L^2 / 8, where R is its resistance per micron. A
rail end beyond the last strap drops J R L^2 / 2. Every M1 rail lies
under an M2 rail of the same width, and the two are taken in parallel
(27.9 ohm/um). The shares and the drop of the grid in section 5.4 are
listed in the following table.

========================  ===============================  ==========  ==========
Element                   Sized by                         Share (mV)  Drop (mV)
========================  ===============================  ==========  ==========
Cells: M1 and M2 rails    3.3 uA/um, straps 5.4 um apart   4.0         0.34
Cells: rail ends          M5 strap within 2.7 um of edge   as above    1.9
Cells: M2 to M5 stack     20.2 ohm, 17.8 uA                2.0         0.36
Cells: M5 straps          3.86 ohm/um, 33 uA/um, 10.8 um   3.0         1.85
Cells: M5 to M8 stack     4.70 ohm, 356 uA                 3.0         1.67
Cells: M8 straps          0.251 ohm/um, 66 uA/um, 10.8 um  4.0         0.24
Cells: M8 to M9 vias      0.032 ohm, 0.71 mA               0.8         0.02
SRAM: M4 stripes          5.07 ohm/um, 0.33 mA, 1.35 um    2.5         1.12
SRAM: M4 to M5 vias       1.69 ohm, 168 in parallel        0.5         0.09
SRAM: M5 straps           1.135 ohm/um, 71 uA/um, 10.8 um  3.0         1.17
SRAM: M5 to M8 stacks     0.94 ohm, 12 in parallel         3.0         0.72
SRAM: M8 straps           0.274 mA/um over the SRAM        6.0         1.00
SRAM: M8 to M9 vias       0.032 ohm, 4 in parallel         1.8         0.07
========================  ===============================  ==========  ==========

The rail ends set the M5 pitch. The output ports' buffers stand in the
easternmost column, and in the previous grid the last M5 strap lay
7.5 um from the east core edge, where the rails alone dropped 14.6 mV.
At 5.4 um pitch and 2.7 um offset, no rail end is longer than 2.7 um.
The M5 straps then set the M8 pitch, and the M8 straps, which collect
an SRAM's whole current, set the M9 pitch. Both paths stay under 7 mV,
well inside their shares, because M8 and M9 take no signal track and
cost nothing when made dense.

5.4 Grid
--------

The grid is listed in the following table.

=====  ==========================  =====  =======  =====  ======
Layer  Use                         Width  Spacing  Pitch  Offset
=====  ==========================  =====  =======  =====  ======
M1     Rails, every row            0.018  n/a      0.54   0
M2     Rails, every row            0.018  n/a      0.54   0
M5     Core straps                 0.120  0.072    5.4    2.7
M5     Straps over each SRAM       0.408  0.072    2.7    0.675
M8     Straps                      1.600  1.000    10.8   2.7
M9     Straps and supply pins      1.600  1.000    10.8   2.7
=====  ==========================  =====  =======  =====  ======

Dimensions are in um. The via arrays are listed in the following table.

============  =========  ===========  ==============================
Connection    Cut pitch  Array limit  Cuts per cut layer
============  =========  ===========  ==============================
M1 to M2      default    none         along the whole rail
M2 to M5      default    none         V2 3, V3 2, V4 2
M4 to M5      default    none         V4 7 over the SRAMs
M5 to M8      0.078      6 rows       6 in the core, 30 over SRAMs
M8 to M9      0.114      none         196
============  =========  ===========  ==============================

The M6 landing of a stack from M5 to M8 is as tall as its cut array,
and M6.W.2 allows 640 nm. With six rows at most, the landings are
0.444 um tall under the 1.6 um M8 straps. The cut pitch of 0.078 um
keeps the V6 cuts apart by more than the deck's 45 nm, and 0.114 um
does the same for V8 (57 nm). VDD and VSS straps on M8 and M9 are
1.0 um apart, the spacing that the technology LEF asks between wires
1 um wide or more.

The SRAM grid keeps the core grid 1.0 um from each macro. At 2.0 um,
the core M5 straps ended on the row boundary under the SRAMs, pdngen
removed the stacks onto the last rail there (PDN-0195), and the top row
beneath the variable-message SRAMs was fed along its rails alone.

5.5 Results
-----------

The grid was built afresh on the routed database of run
``6_final.cd07a3b439cfc2a9``, with the cells and signal wires left in
place, and sign-off's power and IR checks were run on it. The static
drop is listed in the following table.

=====  =======================  =======================
Rail   Previous grid            This grid
=====  =======================  =======================
VDD    35.8 mV, 5.11%           4.5 mV, 0.65%
VSS    39.7 mV, 5.68%           4.9 mV, 0.71%
=====  =======================  =======================

The worst drop of the previous grid was at output_buffer, and that of
this grid is at clock buffers beside the check-state SRAM and on the
north edge. The SRAMs now drop 0.9 to 3.9 mV. The maps show the VSS
drop of every cell pin from 0 to 3%, ticks every 0.5%, with each SRAM
in the colour of its own node.

.. image:: images/ir_vss_before.png

.. image:: images/ir_vss_after.png

6. Placement
============

Placement swaps every DFFHQNx1 but the six of the reset tree for
SDFHx1, with SE on scan_en and SI on the flop's own D net until the
chains are stitched, so that the flop captures D whichever way scan_en
points. The reset tree stays off the chains, as reset_sync does, so
that a shift inside a test-mode reset cannot release it (design review
R19). It then runs
timing-driven global placement at a target density of 0.60 with one
site of padding on each side, repair_design, setup repair and detailed
placement. Cells are then mirrored where that shortens their nets, in a
second session that reads the placed database afresh, because the
installed mirroring step breaks ties between nets of equal length by
their addresses in memory, and only a session that has just read the
database gives the same order each run (``runs/mirroring_repeat.rst``).
Timing is taken at the slow corner with ideal clocks, the
sign-off derates and uncertainty, and the clock gates in the paths.

The results of run ``3_place.3e9ca048e6f2266d`` are listed in the
following table.

========================================  ==========================
Figure                                    Value
========================================  ==========================
Setup WNS, func mode                      -4.1 ps
Setup TNS, func mode                      -6.3 ps
Setup WNS before setup repair             -99.5 ps
Standard cells                            84,892
Standard-cell area                        11,061 um2
Utilization, cells and macros             56.6%
Scan flops (SDFHx1), 8 chains             11,328 (1,416 a chain)
SLVT share of cells                       0.1%
Run time: synthesis, floorplan, place     2, 1, 5 min
========================================  ==========================

Before repair the worst path ends at a register behind the decode gate
(_086723_), and the placed miss of -4.1 ps is closed in the tree stage.
The placed figure is within the placed limit of -0.044 ns. The framing paths from s_axis_tuser, which set the worst
slack of the frozen RTL, reach their registers through at most seven
levels since the change of finding R15.

Clock tree, hold repair, routing, congestion and IR drop are not run
at this stage. The SRAMs have only a typical view, so every path
through them is an estimate.

After the chains are stitched, every port but clk gets a BUFx4 beside
its pin (buffer_ports), and the nets between the ports and their
buffers are kept from repair, so that repair cannot take the buffers
out; the buffers themselves can be resized.

7. Clock Tree
=============

One register tree is built from clk with RVT buffers (BUFx4, BUFx8,
BUFx12, root BUFx12), sink clustering and wire estimates from M5's own
resistance and capacitance. The five clock gates (front, decode,
datapath, unload and send) each get a tree below them, and the ungated
registers one of their own. The SRAM clock pins leave the clock net
while the tree is built. Every clock wire over 60 um then gets a
buffer (repair_clock_nets), since longer level-5 nets left their far
leaves late once routed. Then:

1. The tree builder's delay buffers above each branch are taken out,
   one at a time, while that lowers the variance of the register
   arrivals without widening their spread (``flow/clock_balance.tcl``).
2. Each SRAM gets a BUFx4 at its clock pin, fed from the ungated
   branch at the depth whose arrival lies nearest the registers'
   median (``flow/sram_clock.tcl``).
3. The registers are balanced again, since the SRAM buffers load the
   ungated branch's upper nets, and the SRAMs choose their depths again.
4. Leaf buffers whose sinks arrive more than 12 ps before the 90th
   percentile of all sinks get BUFx2 pads ahead of them, in up to four
   rounds (``flow/clock_pad.tcl``). Where every load of a clock net
   then carries a pad, one pad ahead of the net's driver replaces them,
   so that a branch that is early as a whole is delayed once at its
   root, not at each of its leaves.
5. The latest branches are made faster by swapping their buffers one
   threshold flavour faster, while that narrows the spread of the
   sinks at SS and FF (``flow/clock_trim.tcl``), so that the
   input_stream registers on the west edge no longer arrive last.
6. repair_clock_nets' buffers are swapped to RVT; setup repair and hold
   repair (hold buffers HB1xp67 and HB2xp67, 15 ps margin) run at both
   corners, and the cells are legalized. They are mirrored in a second
   session, as in placement.

The tree stage ``4_cts.85fa45eaaf64c58b`` gave the figures in the
following table, at SS on the placement estimate.

========================================  ==========================
Figure                                    Value
========================================  ==========================
Clock wires split at 60 um                15 (26 buffers)
Delay buffers taken out                   1 (18 left)
Pad buffers                               1,273
Buffers swapped by the trim               78
Clock buffers in all                      2,782
Hold buffers                              2,764
Mean arrival, func, SS                    568.4 ps
Spread over every sink, func, SS          62.8 ps
Setup WNS, func, SS                       -0.1 ps
Hold WNS, func, FF                        +1.0 ps
========================================  ==========================

The routed tree does not keep this balance, so the ECO stage trims it
again against the extracted wires (section 8).

``runs/clock_tree_balance.rst``, ``runs/clock_trim.rst`` and
``runs/clock_branches.rst`` record why each step is there and what it
gained.

8. Routing and ECO
==================

Global routing uses M2 to M7 for signals and M4 to M7 for the clock,
with M2 keeping half its tracks in reserve and the others a quarter.
With no overflow, timing is repaired on the global routes at both
corners, with 10% of slew and capacitance in hand, 10 ps of setup
margin and 20 ps of hold margin. Sign-off must leave 6 ps of hold
slack over the 8 ps uncertainty at every mode and corner, because the
controller's flat timing can read hold inside the block 4 to 6 ps worse
than the block alone. From global route to the extracted wires, hold
fell by up to 18.2 ps at an SRAM input and 12.3 ps on an internal path
in release 1.1 (``runs/hold_margin_fc3d6d9.rst``), so 20 ps leaves that
goal on internal paths. The two classes that lost more get more margin
in flow.sdc alone, which the sign-off SDCs do not share. The nine SRAM
clock pins carry 13 ps of hold uncertainty instead of 8 ps, since the
SRAM view's hold time of 50 ps does not shrink at FF as the data paths
do. The scan_in inputs are seen 15 ps earlier, since their paths run
straight to the chain heads and lost 20.3 ps, and their setup slack is
near 300 ps. The ECO stage mends what remains. Since hold repair
strings weak HB cells onto nets, slew is repaired once more after it
with 20% in hand, and a short second hold pass follows. The router then
draws every wire.

The ECO stage (``flow/eco.tcl``) reads the routed database's
parasitics, extracted with the kit's rules in a session of its own
(``flow/eco_extract.tcl``), since extract_parasitics drops the router's
patch wires from the database it reads. It times the design at both
corners, trims the clock tree (``flow/clock_trim.tcl``) and then swaps
the cells on paths that miss setup to a faster threshold flavour (RVT
to LVT, LVT to SLVT). A cell's flavours share its outline and pins, so
no wire changes. The trim reads each sink's late arrival in the SS and
FF scenes and makes the latest branches one flavour faster while every
sink below stays 8 ps after the earliest one. Two trims on single
branches follow, each swap timed again and kept only if setup, total
negative slack and hold stay no worse. The launch branch of each path
that still misses setup after the cell swaps is made faster below the
buffer it shares with the capture register, and every port register
more than 36 ps from the mean latency at either corner has its branch
made faster. Last, every path under 8 ps of hold slack gets a slower
launch branch or a faster capture branch. The 8 ps are the 6 ps goal
and the 1.2 ps by which the stage's two-corner view reads port paths
above sign-off's one-corner view. A net whose extracted slew still
passes the 320 ps limit then has its driver made one flavour faster
(``flow/eco_slew.tcl``), a flop from RVT to LVT, and the swap is kept
only if every pin of the net comes under 315 ps and setup and hold stay
no worse. In the run of ff257b4 one scan flop drove an inverter 55 um
away at 324.8 ps, and its LVT twin brought the net to 265.9 ps. The
separate target ``make eco-insert`` inserts and resizes cells on the
routed database, to 3 ps of setup and 9 ps of hold slack on flow.sdc,
and reroutes only their nets, in windows of the die with every other
wire held as special, and splices the new wires back (run record ECO
Insertion on the Routed Block). It is not an input of the final stage.
``make eco-insert-signoff`` takes its database through the final stage
and sign-off in a build folder of its own.

The run recorded in ``runs/full_ac7f3e5.rst`` (route
``5_route.62ea2ef5f20aef1c``, ECO ``5_eco.880581d5daa15919``) gave the
figures in the following table.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Global route overflow                       0
Router violations                           0
Setup WNS at global route, after repair     +7.8 ps (flow.sdc)
Hold WNS at global route, after repair      +14.6 ps (flow.sdc)
Clock buffers swapped by the ECO trim       39
Clock buffers swapped by the hold pass      6
Skew after the trim, SS and FF              63.3 and 66.5 ps
Cells swapped for setup                     21
Setup WNS, func, SS, final                  +5.1 ps
Hold WNS, func, SS and FF, final            +1.1 and +2.3 ps
==========================================  ==============================

Detailed routing took 71 minutes on eight threads, against 104 in the
run before, whose longer clock wires left more setup and hold to repair
at global route.
