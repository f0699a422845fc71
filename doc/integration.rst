=====================================
Alcester-LDPC Integration
=====================================

1. Design
=========

Alcester-LDPC is delivered to the SSD controller as one flat hard macro,
``alcester_ldpc``, with its own clock tree, power grid and nine SRAMs.
The controller places eight instances, one for each pair of flash
channels. Soft reads enter on the west edge from the soft-read buffer,
hard decisions leave on the east edge, and clock, reset and scan pins
are on the south edge.

Every figure in this document names the run that made it. Layout and
model figures come from ``make views`` (stamp
``7_views.6351f0de663e5859``) on the final database
``6_final.bfdc96f7677096fb`` of release 1.2.1, which ``make signoff``
built at commit c05659b, its flow stages from an empty build folder
(run record Release 1.2.1: Reset Entry and scan_en). The abstract
differs from that of releases 1.1 and 1.2 only in the height of its
obstructions (section 7).
Sign-off and own-check figures name their database where they are
given. The SRAMs have typical views only, which every
corner reads, so every timing, power and IR figure that involves an
SRAM is an estimate. The layout and model figures are refreshed from
the next final database by::

    make views-summary

which rebuilds the views when the database or their scripts have
changed and prints the summary of section 11.

1.1 Deliverables
----------------

``make views`` writes the views listed in the following table into
``build/alcester_ldpc/views``. The abstract and the Liberty models are
also committed under ``views/``, and sign-off compares the committed
copies with the ones just built.

================================================  =============================================
File                                              Content
================================================  =============================================
alcester_ldpc.lef                                 Abstract: size, pins, obstructions
alcester_ldpc_MODE_CORNER.lib                     Timing model for max paths, modes func, shift
                                                  and capture, corners SS, TT and FF
alcester_ldpc_MODE_CORNER_early.lib               Timing model for min paths, the same modes
                                                  and corners
alcester_ldpc.gds                                 Layout, streamed with the kit's layer map
alcester_ldpc.v                                   Netlist without fill and tap cells
alcester_ldpc_physical.v                          Netlist with fill, tap and supply pins
spef/alcester_ldpc_CORNER.spef                    Extracted parasitics, SS, TT and FF
sdc/alcester_ldpc_MODE_CORNER.sdc                 Constraints of each mode as signed off, for
                                                  one corner (section 1.2)
lib/asap7sc7p5t_SEQ_RVT_CORNER_nldm_220123.lib    The kit's sequential library without the
                                                  clock gate's 'when' condition (section 1.2)
summary.txt                                       Figures of this document
================================================  =============================================

The kit's extraction rules have one process corner, so the three SPEF
files hold the same extraction, which sign-off also reads at every
corner.

The GDS holds the four SRAM masters (fakeram_256x128, fakeram_256x64,
fakeram7_64x256 and fakeram7_128x64) as empty cells, without shapes,
because the kit has abstracts of them but no layout. The SRAM layouts
must be merged into these cells, by name, before the controller's GDS is
checked.

1.2 Constraints
---------------

The port budgets count from the clock arrival at the register nearest
the block's mean clock arrival (section 5.1). The mode SDCs of the
repository find that register with at_mean_arrival, one of the
sign-off tool's SDC procedures, which they source. It ranks the
arrivals at the corner that the session has loaded, so the register can
differ between corners, and the mode SDCs load only where the sign-off
tool is installed. The views therefore hold no copy of them.

Each hand-off SDC is the mode SDC with the source line and the
at_mean_arrival call resolved at one corner, in a session of the final
database with that corner's Liberty and SPEF only. The source line is
replaced by ``set_propagated_clock [get_clocks core_clk]``, and the call
by the chosen register's clock pin, which every port delay then takes as
its ``-reference_pin``. Everything else, the input driving cell and the
derates included, is as signed off. The first two lines of the file name
the final database, the mode and the corner.

A hand-off SDC loads in OpenSTA alone, with alcester_ldpc.v, the SPEF of
its corner and the Liberty files of that corner listed in the following
table, one corner in a session. Recovery, removal and clock-gating
checks are part of the sign-off timing and must stay enabled (the
OpenSTA variables sta_recovery_removal_checks_enabled and
sta_gated_clock_checks_enabled, both 1 by default in OpenSTA 3.1).

========================  ===================================================
Cells                     Liberty files (CORNER is SS, TT or FF)
========================  ===================================================
Flops and clock gates     lib/asap7sc7p5t_SEQ_RVT_CORNER_nldm_220123.lib of
                          the views
LVT flops                 asap7sc7p5t_SEQ_LVT_CORNER_nldm_220123.lib
Buffers and inverters     asap7sc7p5t_INVBUF_VT_CORNER_nldm_220122.lib.gz
Logic                     asap7sc7p5t_SIMPLE_VT_CORNER_nldm_211120.lib.gz,
                          asap7sc7p5t_AO_VT_CORNER_nldm_211120.lib.gz and
                          asap7sc7p5t_OA_VT_CORNER_nldm_211120.lib.gz
SRAMs                     fakeram_256x128.lib, fakeram7_64x256.lib,
                          fakeram_256x64.lib and fakeram7_128x64.lib
========================  ===================================================

VT stands for RVT, LVT and SLVT, all three of which are read. The ECO
stage takes a flop to LVT only where its output net would pass the slew
limit otherwise, which no net of release 1.2.1 did. The kit's
libraries are read from its NLDM folder. The kit's clock gate passes no
clock edge in OpenSTA while its ENA or SE input is held at 1, as SE is
in shift, so the copy in the views has that arc's 'when' condition
removed, as sign-off reads it. The SRAMs have a typical view only,
which every corner reads.

``make views`` checks every hand-off SDC. Plain sta reads it with the
files above, and the worst setup and hold slack at every port must agree
within 0.01 ps with those of the session that read the mode SDC with the
sign-off procedures. The summary file lists the reference pin, the ports
compared, the largest difference and the worst port slack of each mode
and corner.

The sign-off procedures refuse to replace or remove an input delay that
has a reference pin, because OpenSTA can crash later in the session.
The hand-off SDC is read without that guard, so the controller's own
constraints should leave the macro's port delays as the SDC sets them.

2. Instance
===========

2.1 Size and orientation
------------------------

The outline and the core, from ``make views``
(``7_views.6351f0de663e5859``), are listed in the following table.

==========================  ==================================
Quantity                    Value
==========================  ==================================
Outline (die)               284.526 x 144.720 um
Area                        41,176.6 um2
Core                        280.206 x 140.400 um at 2.160, 2.160
Signal routing layers       M2 to M7
Supply pins                 M9
==========================  ==================================

The instance may be placed in R0 or MX. Both keep the input stream on
the west edge and the output stream on the east edge, and MX moves the
south pins to the north edge. MY and R180 would turn the streams
around and are not used.

Every signal pin lies on a routing track at 0.012 + k x 0.048 um from
the instance's origin (M4 pins in y, M5 pins in x). The origin must be
chosen so that these fall on the controller's own M4 and M5 tracks. The
height is an exact multiple of the pitch (3,015 tracks), so in MX the
pins sit at 0.036 + k x 0.048 um from the mirrored origin. The M9 supply
straps repeat every 10.8 um and must line up with the controller's M9
grid (section 6).

2.2 Neighbours
--------------

The soft-read buffer abuts the west edge. The macro keeps every shape
that does not belong to a pin clear of its edges by the distances in
section 7, so the neighbour needs only its own layer spacing from the
edge. Its stream outputs must arrive on M4 at the positions of section
4, either by abutting pins on the same tracks or through a channel of
its own.

The east edge faces a routing channel that takes the 68 output-stream
wires on M4 to the controller's host side. The macro sets no width for
it. The south pins are reached from the controller's clock, reset and
test networks, and the north edge carries no pins.

3. Clock
========

3.1 Insertion delay
-------------------

Every register and every SRAM is clocked from the clk pin through the
macro's own tree. The arrivals at the 11,347 sinks, from an ideal edge
at the clk pin, are listed in the following table. The derated figures
carry the sign-off derates (cell and net delays 0.95 early and 1.05
late) and bound the arrivals that sign-off used. The Liberty models
carry the derated earliest and latest arrival (within 1.5 ps of the
table), as min_clock_tree_path and max_clock_tree_path of the clk pin.

=======  ==========  ==========  ==========  ================  ================
Corner   Earliest    Latest      Mean        Earliest derated  Latest derated
=======  ==========  ==========  ==========  ================  ================
SS       457.6       533.0       495.3       434.7             559.7
TT       328.9       384.3       353.0       312.5             403.5
FF       251.8       301.7       270.2       239.2             316.8
=======  ==========  ==========  ==========  ================  ================

Times are in ps, from ``make views`` (``7_views.6351f0de663e5859``).
Release 1.1 read 492.0 to 573.5 ps at SS (mean 521.9 ps, 284.1 ps at
FF), so the controller's tree sees the macro about 27 ps earlier at SS
and 14 ps earlier at FF. Sign-off drove the clk pin from a BUFx4 (the
input driver of func.sdc), whose delay and slew raise the arrivals. The
sign-off of 6_final.bfdc96f found the register nearest the mean arrival
at 527 ps at SS (371 ps at TT and 282 ps at FF), 31 ps later than the
ideal edge at SS, against 28 ps in release 1.2 and 10 ps in its first
run, because the clk pin drives two buffers (section 3.2).

The controller's tree must deliver the clk edge to each instance ahead
of the controller's own registers by about the mean insertion delay, so
that the port timing of section 5 holds. The macro's port budgets are
counted from the register nearest that mean.

3.2 Clock pin
-------------

The clk pin is a single M5 pin on the south edge. It has a capacitance
of 9.51 fF in the SS model of ``7_views.6351f0de663e5859`` (9.67 fF at
TT and 9.94 fF at FF), and drives two BUFx12 cells, the root of the
tree to the 25 clock gates (clkbuf_0_clk) and the head of a delay
string that the tree builder added (delaybuf_35_core_clk), which leads
to the ungated registers and five of the SRAMs. In the first run of
release 1.2 it drove one repair buffer (1.79 fF). The macro's tree was
balanced for a BUFx4-class driver at the pin, and a weaker driver adds
its slew to every sink's arrival.

From release 1.3 the pin drives exactly one cell, the BUFx12
clkbuf_entry placed 3.5 um above the pin, which drives the two cells
above. The pin's capacitance is then 1.56 fF in the SS model (1.64 fF
at TT and 1.78 fF at FF). The entry cell moves every sink's arrival by
its own delay, 19 ps at SS in the ECO's final stage (mean register
arrival 543.7 to 562.7 ps), and the port budgets, which count from that
arrival, move with it.

4. Pins
=======

4.1 Signal pins
---------------

The signal pins are listed by edge in the following table. Positions
are the pin centres along the edge, from the instance's origin, in R0,
as written by ``make views`` (``7_views.6351f0de663e5859``). Each pin is
0.024 um wide and reaches 0.084 um into the outline.

===============  ===  =====  =====  =====  ============================
Port             Dir  Pins   Edge   Layer  Position (um)
===============  ===  =====  =====  =====  ============================
s_axis_tdata     in   72     west   M4     y 68.796 to 75.996
s_axis_tuser     in   1      west   M4     y 69.564
s_axis_tlast     in   1      west   M4     y 75.900
s_axis_tvalid    in   1      west   M4     y 73.980
s_axis_tready    out  1      west   M4     y 70.620
m_axis_tdata     out  64     east   M4     y 69.276 to 75.612
m_axis_tuser     out  1      east   M4     y 72.828
m_axis_tlast     out  1      east   M4     y 69.180
m_axis_tvalid    out  1      east   M4     y 73.980
m_axis_tready    in   1      east   M4     y 72.732
clk              in   1      south  M5     x 127.356
scan_in          in   8      south  M5     x 127.452 to 128.124
rst_n            in   1      south  M5     x 141.756
scan_out         out  8      south  M5     x 141.852 to 142.716
test_mode        in   1      south  M5     x 142.044
scan_en          in   1      south  M5     x 142.524
===============  ===  =====  =====  =====  ============================

The edges hold 76 pins (west), 68 (east) and 20 (south). The bus bits
interleave along the edge, and the order of every bit is in the LEF.

In the GDS, the drawn metal of each signal pin stops short of the edge,
by 0.060 um on the west edge, 0.066 um on the east edge and 0.016 um on
the south edge, and only the pin purpose (datatype 251 of M4 and M5)
reaches the edge itself. A wire of the controller must therefore reach
the inner end of the pin, 0.084 um into the outline, to overlap the
drawn metal in the merged layout.

4.2 Supply pins
---------------

VDD and VSS are 26 straps each on M9, 1.6 um wide, from y 2.151 to
142.569 um, as listed in the following table (abstract of
``7_views.6351f0de663e5859``).

======  =====  ==============================  ========
Net     Layer  Left edges (um)                 Pitch
======  =====  ==============================  ========
VDD     M9     6.66, 17.46, ... 276.66         10.8 um
VSS     M9     4.06, 14.86, ... 274.06         10.8 um
======  =====  ==============================  ========

Each strap must be met by the controller's supply over its length (by
V9 to the pad layer, or by M9 of the controller where it runs on the
same tracks).

5. Port Timing
==============

5.1 Budgets
-----------

The block was signed off with the port budgets listed in the following
table, in func mode at 0.888 ns with 27 ps of setup and 8 ps of hold
uncertainty. They count from the clock arrival at the register nearest
the mean arrival of section 3.1, not from the clk pin. Every input was
driven by a BUFx4 and every output loaded with 10 fF.

=====================================  =========  =====================  =====
Ports                                  Direction  Delay (ps), max / min  Edge
=====================================  =========  =====================  =====
s_axis tdata, tuser, tlast, tvalid     input      355 / 0                west
s_axis_tready                          output     445 / 0                west
m_axis tdata, tuser, tlast, tvalid     output     445 / 0                east
m_axis_tready                          input      355 / 0                east
rst_n, scan_in                         input      355 / 0                south
scan_out                               output     445 / 0                south
=====================================  =========  =====================  =====

In shift and capture the period is 5.0 ns and every budget is 2,000 ps
maximum and 0 minimum. rst_n reaches reset_sync under a bound of two
periods (1,776 ps) in func and one period in shift and capture, and its
release has no removal check, since reset_sync resolves it.

The fall of rst_n also reaches s_axis_tready, m_axis_tvalid and the
stream registers through reset_sync's asynchronous clear (section 8).
In func, one period with the port budgets would leave 61 ps for that
path from the south edge to the west and east edges, so sign-off gives
the fall two periods there as well (1,776 ps from rst_n through
reset_sync's second stage, with the clock latency ignored, and no hold
check). The timer follows a flop's clear arc only when asked to, so
func.sdc enables it, and only reset_sync's two flops have one. A fall
that uses the whole input budget therefore holds the ports at 0 from
E1, and Alcester-LDPC Interface, section 5 states how early it must
come for E0. In shift and capture the path is timed as an ordinary port
path at 5.0 ns under the budgets above, without an exception.

5.2 Requirements at the clk pin
-------------------------------

The Liberty models give the same timing from the clk pin, which the
controller times against its own clock arrival at that pin. Each mode
and corner has two models. The model ``alcester_ldpc_MODE_CORNER.lib``
carries the latest clock-to-output time of each output and is read for
max paths, and ``alcester_ldpc_MODE_CORNER_early.lib`` carries the
earliest and is read for min paths (read_liberty -max and -min in
OpenSTA). Their setup and hold arcs are equal. Both carry the sign-off
derates. The worst requirement of each port group in func mode is
listed in the following table. A setup time is the latest arrival
before the clk edge at the pin (negative: after it), and a hold time is
how long after the edge the input must stay.

===============  ===========  ===========  ===========  ===========  ===========  ===========
Ports            Setup SS     Hold SS      Setup TT     Hold TT      Setup FF     Hold FF
===============  ===========  ===========  ===========  ===========  ===========  ===========
s_axis_tdata     -55.4        396.6        -57.7        287.8        -56.0        223.2
s_axis_tuser     -75.2        434.8        -59.4        306.6        -42.6        229.6
s_axis_tlast     -61.8        381.0        -63.4        279.2        -54.8        215.6
s_axis_tvalid    -77.0        420.8        -57.0        297.7        -38.7        222.9
m_axis_tready    -214.8       399.0        -160.7       289.6        -126.7       224.1
scan_in          -151.4       383.3        -128.8       281.3        -106.7       223.4
rst_n            209.4        383.7        154.8        279.6        131.0        220.2
===============  ===========  ===========  ===========  ===========  ===========  ===========

The rst_n row is that of its fall, which the func models now time
because the clear arcs of reset_sync are enabled (section 5.1). Its
release needs -413.3 ps at SS, -297.2 ps at TT and -226.9 ps at FF. The
func models also carry the fall of s_axis_tready and m_axis_tvalid from
the fall of rst_n (section 5.3).

The clock-to-output times at 10 fF are listed in the following table,
earliest from the early model and latest from the model.

===============  ==================  ==================  ==================
Ports            SS                  TT                  FF
===============  ==================  ==================  ==================
m_axis_tdata     640.3 to 932.1      455.9 to 690.4      349.8 to 555.2
m_axis_tuser     709.4 to 897.5      501.7 to 631.0      382.0 to 479.0
m_axis_tlast     708.6 to 896.6      501.1 to 630.3      381.5 to 478.4
m_axis_tvalid    659.4 to 862.3      469.2 to 615.0      358.8 to 473.6
s_axis_tready    617.8 to 838.5      436.1 to 600.7      331.3 to 467.7
scan_out         678.6 to 900.5      472.8 to 638.9      354.1 to 488.4
===============  ==================  ==================  ==================

Times are in ps, from the models of ``make views``
(``7_views.6351f0de663e5859``), written under the sign-off SDC without
an input driver. The long hold times and clock-to-output times are the
insertion delay of section 3.1 seen from the pin: a controller whose
tree reaches the instance's clk pin about one mean insertion delay
before its own registers sees the budgets of section 5.1. The spread
between the earliest and the latest clock-to-output time of the
m_axis outputs comes from the two sources behind them, the output
buffer SRAM's read data and the status registers.

5.3 Model accuracy
------------------

write_timing_model sets the SDC's derates aside while it writes a
model, and it keeps one clock-to-output table per output, that of the
latest path. The models are therefore written from libraries whose
cell delays carry the derates (the early copy for min paths and the
late copy for max paths) and from the SPEF with its wire resistance
scaled by the net derates. Their clock-to-output tables are then set to
the block's own latest and earliest arrivals from the registers at the
sign-off load of 10 fF, keeping the tool's slope over the load, because
the tool's tables came out 13 to 21 ps later than those arrivals. The
run record Derated Timing Models describes the method and its check.

The func models of ``7_views.6351f0de663e5859`` were compared at SS,
TT and FF by ``make views-check`` with the flat block
``6_final.bfdc96f7677096fb`` and its SPEF, under the same port budgets,
once without input drivers and once with the BUFx4 drivers of func.sdc,
the clk pin's included. The largest differences of model slack from
flat slack at SS are listed in the following table. A positive
difference means that the model is optimistic.

==========================  ===================  ===================  ===================  ===================
Ports                       Setup, no drivers    Hold, no drivers     Setup, drivers       Hold, drivers
==========================  ===================  ===================  ===================  ===================
Inputs                      -1.7 to +0.1         -1.6 to -0.7         -7.2 to -5.3         +8.4 to +11.4
scan_out                    -2.5 to -1.7         -0.5 to 0.0          +11.9 to +12.7       -10.3 to -9.8
s_axis_tready               +4.6                 -0.3                 +53.9                -11.4
m_axis_tvalid               -1.6                 -0.8                 +37.4                -11.9
m_axis tdata, tuser, tlast  -3.2 to -1.7         -0.9 to +0.1         +12.7 to +14.2       -10.6 to -9.6
==========================  ===================  ===================  ===================  ===================

The func models of release 1.2.1 carry arcs from rst_n to s_axis_tready
and m_axis_tvalid for the fall of rst_n through reset_sync's clear,
which in release 1.2 only the shift and capture models had. At SS the
flat block's worst setup path at m_axis_tvalid is that fall, under its
two-period bound (57.2 ps with drivers), while the model's worst is the
clock arc, so its setup entry with drivers compares different paths.
Its clock arc reads 80.2 ps flat and 94.5 ps in the model with
drivers (+14.3 ps), like the other outputs. The setup slack of
s_axis_tready at SS (64.4 ps flat with drivers, 102.2 ps without) was
not split by path, so its clock arc at SS was not measured for release
1.2.1. At TT and FF the clock arcs are the worst at both ports.

Apart from the setup of s_axis_tready at SS, every port in the table
agrees without drivers within 3.2 ps at every corner (2.8 ps in release
1.2 and 2.5 ps in release 1.1). With a driver on the clk pin, the
outputs come out early in the models, by up to 14.3 ps at SS, 7.5 ps at
TT and 3.5 ps at FF, and the inputs' hold slack reads high by up to
12.4 ps at SS, 6.3 ps at TT and 2.8 ps at FF, the largest at rst_n in
shift and capture. The driver then sees only the model's pin
capacitance (9.51 fF at SS) and not the resistance of the clock input
net, which reaches two BUFx12 cells (section 3.2). In release 1.1 and
the first run of release 1.2 the pin drove one buffer, and the
differences stayed under 6 ps. A controller that drives the clk pin
from a BUFx4-class buffer must take 15 ps (SS), 8 ps (TT) or 4 ps (FF)
from the models' setup slack at the outputs, and 13 ps (SS), 7 ps (TT)
or 3 ps (FF) from their hold slack at the inputs. The slew effect that
was found for release 1.3 (below) applies to the two buffers of 1.2.1
too, and was not measured there. The 1.2.1 models are written as those
of 1.2 were.

With the single entry cell of release 1.3 the pin sees a slew of about
16 ps from a BUFx4 at SS, and the entry cell's delay grows with it (6 ps
from an ideal edge). The 1.3 models therefore carry tables over the clk
pin's slew for clock-to-output, insertion and checks, and over the
input's slew for the checks, from the block's timing at slews of 0 to
128 ps. Their clock-to-output tables also allow for the pin capacitance
that a timer adds to the load. The same comparison of the 1.3 views
with its flat block, judged by ``scripts/views_agreement.py``, agrees
within 2.1 ps at every port, mode and corner with the BUFx4 drivers and
within 2.0 ps without them (run record Release 1.3 Models over Clock
Slew). A 1.3 controller therefore needs no margin for a BUFx4-class
driver on clk beyond those 2.1 ps.

rst_n is not in the table. Its bound to reset_sync is a path exception
in the flat block and a setup arc in the model, and the two do not
compare. Its fall to the ports is bounded at 1,776 ps in both, but the
model session puts the required time later by the clock arrival at the
reference register (559.6 ps at SS with drivers), which
-ignore_clock_latency leaves out of the flat session, so rst_n reads
+556.3 ps at SS. Less that arrival, the model reads the fall to
m_axis_tvalid 3.3 ps slower than the flat block.

The shift and capture models of the same views were compared in the
same way at SS, TT and FF. At every port whose paths start or end at a
register, scan_en aside, they agree with the flat block exactly as the
func models do, because the paths are the same and only the budgets
differ. In test_mode rst_n also reaches s_axis_tready and m_axis_tvalid
through the handshake gates, and the capture models now carry setup
and hold of scan_en, which capture no longer holds at 0 (section 9).
Those arcs are pessimistic in the models, as listed in the following
table for the runs without input drivers. Their hold slack agrees
within 1.5 ps.

=======  =============================  =============================  =============================
Corner   Setup, rst_n to s_axis_tready  Setup, rst_n to m_axis_tvalid  Setup, scan_en in capture
=======  =============================  =============================  =============================
SS       -4.5                           -7.9                           -13.9
TT       -3.5                           -5.9                           -13.4
FF       -2.8                           -4.5                           -10.9
=======  =============================  =============================  =============================

Differences are in ps, from ``make views-check`` on
``7_views.6351f0de663e5859``.

The models hold only the port arcs. Flat timing of the controller,
with its own clock tree at the clk pin and its own extraction, can read
hold inside the macro 4 to 6 ps worse than the block alone, so the
block keeps at least 6 ps of hold slack over the 8 ps uncertainty in
every mode and at every corner (Alcester-LDPC Layered Non-Binary LDPC Decoder,
section 7). Release 1.1 kept only +1.1 ps at SS (scan_in[5]) and left this to
the controller. Release 1.2.1 keeps +22.8 ps at SS, +15.7 ps at TT and
+9.3 ps at FF in every mode (sign-off of 6_final.bfdc96f), the last on
a scan chain hop between two clock gates, so no endpoint is under
6 ps. Hold by endpoint class was not measured for release 1.2.1. The
controller's flat timing was not run here, because no controller
netlist exists.

6. Power
========

6.1 Supply and IR drop
----------------------

VDD is 0.7 V at TT. The block's own static IR drop, with every M9 strap
held at the ideal supply, and the share of the 3% rail budget that it
leaves to the controller's grid are listed in the following table.

=====  ============================  ==============================  ============================
Rail   Own static drop               Left to the controller's grid   Run
=====  ============================  ==============================  ============================
VDD    0.60% (4.2 mV)                2.40% of the supply             sign-off of 6_final.bfdc96f
VSS    0.77% (5.4 mV)                2.23% of the supply             sign-off of 6_final.bfdc96f
=====  ============================  ==============================  ============================

The worse rail is VSS, with its largest drop at wire9784, a buffer of
the clock tree behind decoder.decode_gate, at x 164.3 um, y 56.2 um.
Both figures are estimates, because
the SRAMs' currents come from their typical view and the 3 mW that the
specification adds to each.

6.2 Power
---------

The power of one instance is listed in the following table.

=================================  ===============  ==========================================
Figure                             Value            Run
=================================  ===============  ==========================================
Workload at TT, total              81.6 mW          sign-off of 6_final.bfdc96f (estimate)
Of it in the SRAMs                 56.2 mW          sign-off of 6_final.bfdc96f (estimate)
Standard cells, workload           25.3 mW          sign-off of 6_final.bfdc96f
Leakage at TT                      1.23 mW          sign-off of 6_final.bfdc96f (estimate)
Standard cells, full decode        34.0 mW          own idle-power check on 6_final.bfdc96f
Standard cells, idle slot          2.21 mW (6.5%)   own idle-power check on 6_final.bfdc96f
=================================  ===============  ==========================================

The workload is the testbench's ``+test=workload`` run at 0.888 ns. The
SRAM power comes from the SRAMs' typical Liberty only, so the total and
the leakage, most of which is in the SRAMs, are estimates. The idle
figure is the standard-cell power while a converged codeword idles out
its slot, and leaves the SRAMs out.
Eight instances at the workload draw an estimated 652.6 mW, against
703.1 mW with release 1.1, whose standard cells drew 31.6 mW each. The
row-state clock gates and the clock pads at common branch points give
the difference (run records Release 1.2 Run, section 5, and Release
1.2 Commit Run, section 6).

7. Blockages and Keep-outs
==========================

The abstract of ``7_views.6351f0de663e5859`` obstructs M1 to M9, and
the threshold-implant layers, over the whole outline from y 0 to
143.879 um, except for the openings listed in the following table. The
top 0.841 um of the outline holds no metal of the macro, against
0.796 um in releases 1.1 and 1.2.

=====  ======================================  ==================================
Layer  Opening                                 Purpose
=====  ======================================  ==================================
M4     x 0 to 0.132, y 68.736 to 76.056        West pins, one pitch around each
M4     x 284.394 to 284.526, y 69.120 to       East pins
       75.672
M5     y 0 to 0.132, x 127.296 to 128.184      clk and scan_in
M5     y 0 to 0.132, x 141.696 to 142.776      rst_n, test_mode, scan_en,
                                               scan_out
M9     Each supply strap                       Supply pins
=====  ======================================  ==================================

The controller may not route over the macro on any layer, M8 and M9
included, since the grid uses them. The distance from each edge of the
outline to the nearest metal of the macro, pins' drawn metal included,
is listed in the following table (um, from the GDS of
``7_views.6351f0de663e5859``).

=====  ======  ======  ======  ======
Layer  West    East    South   North
=====  ======  ======  ======  ======
M1     2.160   2.160   2.151   2.151
M2     0.571   0.103   0.486   0.846
M3     0.324   0.108   0.481   0.841
M4     0.060   0.066   0.576   0.984
M5     0.144   2.160   0.016   0.973
M6     2.652   3.547   4.032   1.456
M7     2.663   4.053   4.638   2.021
M8     2.631   2.160   4.060   6.860
M9     4.060   6.266   2.151   2.151
=====  ======  ======  ======  ======

A neighbour may abut any edge. The macro comes closer to the outline
than the kit's spacing only with the drawn metal of its south pins on
M5 (0.016 um), so a neighbour's M5 must keep the M5 spacing from the
south edge where it faces those pins.

8. Reset and Test Mode
======================

rst_n is asserted asynchronously and released through reset_sync (two
stages) and a reset tree of two pipeline stages. The latencies in
cycles of clk, from section 5 of Alcester-LDPC Interface and the reset
RTL, are listed in the following table. E0 is the first rising edge at which
rst_n is low, and R0 the first at which it is high again.

==============================  =====================  =====================
Event                           Functional mode        test_mode = 1
==============================  =====================  =====================
s_axis_tready, m_axis_tvalid 0  from E0                from E0
Reset tree asserted             after E1               after E1
Reset tree released             after R3               after R1
s_axis_tready 1                 from the cycle         from the cycle
                                after R4               after R2
First beat transferred          at R5                  at R3
==============================  =====================  =====================

In both modes the fall of rst_n holds s_axis_tready and m_axis_tvalid
at 0 through a gate at each port, which takes reset_sync's output and
the root of the reset tree, and the stream units count a transfer only
from the values at the ports. No beat is therefore transferred at E0 or
at any later edge up to the release, E1 of a reset that is low at E0
only included, and the macro counts exactly the transfers that the
controller sees. A beat transferred before E0 is lost with the codeword
that the reset cuts, as is every codeword in flight. In functional mode
the ports read 0 at E0 only when rst_n falls in time before it
(Alcester-LDPC Interface, section 5).

test_mode bypasses reset_sync, so that the tester drives the reset tree
from rst_n through its two pipeline stages only, and the port gates
from rst_n directly. It changes nothing else. scan_en selects the scan
input of every scan flop and is the test enable of all 25 clock gates,
which it holds open. There are two in decode_core, one in
input_converter and two in output_stage, and each of the four lanes has
three in check_lane and two in message_generator. test_mode and scan_en
must both be held at 0 in functional use, as the func constraints
assume.

9. Scan
=======

The macro has eight scan chains of SDFHx1 flops, chain k from
scan_in[k] to scan_out[k]. In release 1.2.1 six chains hold 1,416
flops and two hold 1,417, 11,330 in all, as stitched at placement
``3_place.410e66784fbca55c`` by the method of the run record Scan
Chains Stitched at Placement. The own scan check on 6_final.bfdc96f
shifted a pattern through the eight chains and found each of them
intact. The two reset_sync flops and the six flops of the reset tree
are not on a chain. Every scan flop is the kit's RVT SDFHx1, since the
ECO stage's slew pass swapped no driver in this layout.

Release 1.3 adds sixteen plain flops outside the chains, the eight of
decoder.first_weight and output_unit.status_checks[31:24], because the
ECO leaves the chains as stitched. Their cones cannot be observed in a
single-capture pattern, and in a capture cycle that loads an output
entry, bits 24 to 31 of output_unit.entry take an unknown value. The
tester must mask those bits of the entries in capture.

The reset tree (its root and five leaves) is on the chains in release
1.1. A shift inside a test-mode reset then loads the tree with chain
data, and the tree needs two capture edges with rst_n low to be
asserted again. With one, s_axis_tready rose at the release in the gate
simulation of the first run of release 1.2 (design review R19). A
tester of release 1.1 must give at least two capture edges with rst_n
low after any shift inside a reset. Release 1.2 needs one.

Shift runs with test_mode and scan_en at 1 and capture with test_mode
at 1 and scan_en at 0, both at 200 MHz (5.0 ns), with the budgets of
section 5.1. The sign-off of 6_final.bfdc96f found a worst setup slack
at SS of +0.657 ns in shift, from rst_n to m_axis_tvalid, and
+0.425 ns in capture, from scan_en to the test enable of
converter.datapath_gate. The worst hold slack is +22.8 ps at SS,
+15.7 ps at TT and +9.3 ps at FF in both modes, on the same paths as in
func.
A full load or unload takes 1,417 cycles, 7.09 us at 200 MHz. Every
SDFHx1 has only an inverted output, so a chain inverts when its flops
and inverters add up to an odd number. The pattern generator must take
each chain's parity from the own scan check of the delivered netlist,
which found chains 3 and 7 (1,417 flops) inverting and the other six
not inverting on 6_final.bfdc96f, as on 6_final.94aeaf1 of release 1.2,
all eight inverting on the first run of release 1.2 and none on
6_final.6d1d013 of release 1.1.

scan_en is not held in the capture mode, so sign-off times it from the
pin to the SE input of each of the 11,330 scan flops and to the test
enable of each of the 25 clock gates, for setup and hold, under
capture's budgets (2,000 ps maximum and 0 minimum input delay, counted
like the others from the mean clock arrival, at 5.0 ns). The capture
timing models therefore carry scan_en arcs. The tester must switch
scan_en like any other test input, within capture's budget.

10. Latency for the Read Scheduler
==================================

The first output beat of a codeword is valid a fixed L(B) cycles after
the cycle in which its last input beat is transferred, where B is the
codeword's iteration budget. The slot and latency for each budget, from
section 6.3 of the specification (Alcester-LDPC Layered Non-Binary LDPC
Decoder), are listed in the following table.

==  ======  ======  ==================
B   S(B)    L(B)    L(B) at 0.888 ns
==  ======  ======  ==================
1   1,862   1,866   1.657 us
2   3,206   3,210   2.850 us
3   4,550   4,554   4.044 us
4   5,894   5,898   5.237 us
5   7,238   7,242   6.431 us
6   8,582   8,586   7.624 us
7   9,926   9,930   8.818 us
8   11,270  11,274  10.011 us
==  ======  ======  ==================

The latency holds while the controller takes each codeword's status
beat within the bound of Alcester-LDPC Interface, section 3. A codeword
may end early on convergence, but its output still leaves at L(B). A
wait at the output port delays the codeword and every later slot by the
length of the wait.

From release 1.3, bits [31:24] of the status beat carry the
codeword's first-iteration syndrome weight: the number of the 192
check rows that did not hold in the decoder's first iteration
(Alcester-LDPC Interface, section 3). It leaves in the same beat and
at the same latency as the other status fields, so the read scheduler
can decide what to do with a codeword that did not converge without
decoding it again. A small weight says that the reads were close to a
codeword and the decode failed on few symbols, where a soft read, which
gives the decoder more reliability for each bit, is the better next
step. A weight near 168, seven eighths of the rows, which is what a
word unrelated to the code gives, says that the reads were far from
any codeword, as when the read levels have drifted, where a read retry
at other levels is the better step. The weight overlaps between
codewords that converge and codewords that fail: in the model's test
cases under the reset table, the noisy codewords that converge give 93
to 135, the two whose reads all agree with the codeword give 0, and
those that fail give 119 to 171. It also depends on the table of the
configuration packet. The thresholds between the two steps must
therefore come from the controller's own characterization of its
flash, read with the table it uses.

11. Summary File
================

``make views-summary`` prints the summary of the last views run: the
outline and core, the pin counts by edge and layer, each port group's
edge, layer and span, the metal clearance to each edge, the clock
insertion at each corner, the port timing of every model and the check
of every hand-off SDC (section 1.2). The
values of sections 2, 3, 4.1 and 5.2 and the clearance table of section
7 are copied from it. The supply straps of section 4.2 and the
openings of section 7 are read from the committed LEF.
