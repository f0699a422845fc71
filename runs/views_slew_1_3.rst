=====================================
Release 1.3 Models over Clock Slew
=====================================

1. Run
======

The release 1.3 views of ``6_final.75845754031e564d`` (views stamp
``7_views.1167f4bd37ee8133``) read the outputs up to 5.4 ps early in
setup at SS when a BUFx4 drives clk (run record Release 1.3 ECO on the
Rebuilt 1.2 Database, section 5.2). This record gives the cause, two
fixes and the check that followed. Every session ran on that final
database and its SPEF, in the build folder of that record. Commit
``fa9d64b`` holds the result, and ``make eco-views`` wrote it (slew
stamp ``7_views_slew.81607f6e5c57ed90``, 4 minutes 55 seconds for the
three corners side by side). ``make eco-views-check`` then compared
the models with the flat block, and ``scripts/views_agreement.py``
judged the port tables.

2. Cause
========

The path to m_axis_tvalid at SS in func shows it. With the BUFx4 of
func.sdc on clk, the entry cell takes 36.0 ps in the flat block against
30.2 ps with an ideal edge, while the cells behind it keep their
delays::

    flat, no driver      0.0    0.0 ^ clk (in)
                        30.2   30.2 ^ clkbuf_entry/Y (BUFx12_ASAP7_75t_R)
    flat, BUFx4          3.5    3.5 ^ clk (in)
                        36.0   39.6 ^ clkbuf_entry/Y (BUFx12_ASAP7_75t_R)
    model, BUFx4         3.2    3.2 ^ clk (in)
                       922.3  925.5 v decoder/m_axis_tvalid (alcester_ldpc)

The model's clock-to-output arc gives 922.3 ps with the driver and
without it, because write_timing_model writes its tables over the load
alone and its checks as single values. The pin sees a slew of 16.3 ps
from the BUFx4. Timed at a set clk slew with an ideal driver, the
output's latest arrival rose by 6.0 ps from 0 to 16 ps of slew, which is
the 6.1 ps by which the model's slack rose against the flat block's.
The inputs agreed within 2.1 ps only because two errors cancelled. The
clock arrived later at the capturing registers, and the input buffers,
driven by the same BUFx4, were slower by 5.5 ps.

Without drivers the outputs were still up to 2.9 ps pessimistic in
setup. The clock-to-output tables were set to the block's arrival at
the sign-off load of 10 fF, and a timer looks them up at that load plus
the pin's capacitance (0.60 fF at m_axis_tdata[51], 1.1 ps on the
table's slope), which the extracted wires already hold.

3. Fixes
========

eco/views_slew.tcl reads each mode's model SDC at one corner, with the
port delays counted from the clock source, because the reference
register moves with the clk slew. It times the block at clk slews of 0,
8, 16, 32, 64 and 128 ps and at the same input slews, 36 timing updates
a scene, and writes each input's setup and hold slack, each output's
earliest and latest arrival from the registers and the earliest and
latest sink arrival. eco/views_slew.py then converts the tool's models
(kept in ``views/lib``) as follows.

- Clock-to-output tables get clk slew as their first axis, the tool's
  row shifted by the block's change of arrival.
- Setup and hold checks become tables over clk slew and input slew,
  each moved by the slack lost against zero slews.
- The insertion arcs of clk become tables over clk slew.
- Each clock-to-output table moves back by its pin capacitance on its
  own slope.

The first fix alone was tried at SS and TT, from a version of the
scripts without the pin capacitance. The FF scenes of that trial
stopped with STA-0341, because the script was edited while the trial
ran, and were not repeated. Both fixes then ran through ``make
eco-views`` at every corner.

4. Result
=========

``scripts/views_agreement.py`` on the three steps, over 2868 port
checks each (rst_n and the test-mode handshake arcs set aside as
before)::

    before    FAIL (signoff): largest difference 5.4 ps, 468 beyond it
              PASS (ideal):   largest difference 2.9 ps
    slew      SS and TT only: largest 3.0 ps (m_axis_tdata[51], SS)
    both      PASS models against the flat block (signoff): 2868 port
              checks, largest difference 2.1 ps, bound 3.0 ps, 0 beyond it
              PASS models against the flat block (ideal): 2868 port
              checks, largest difference 2.0 ps, bound 3.0 ps, 0 beyond it

The ranges of model slack less flat slack with both fixes, with the
BUFx4 drivers of func.sdc, are listed in the following table (ps).

======  ==============  ==============  ==============  ==============
Corner  Inputs, setup   Inputs, hold    Outputs, setup  Outputs, hold
======  ==============  ==============  ==============  ==============
SS      -0.7 to +0.5    -1.4 to -0.1    -2.1 to -0.8    0.0 to +0.9
TT      -0.9 to +0.3    -1.4 to -0.3    -2.0 to -0.6    0.0 to +0.6
FF      -0.8 to 0.0     -1.2 to -0.2    -1.7 to -0.5    -0.2 to +0.6
======  ==============  ==============  ==============  ==============

Before the fixes the outputs at SS read +3.2 to +5.4 ps in setup and
-5.0 to -3.7 ps in hold. The ECO's sign-off compared the new models
with those committed under ``eco/views`` (rebuilt, 19 of 19). The LEF
is unchanged.

5. Not checked
==============

The tables are exact at the measured slews only, and a timer
interpolates between them. The input grid sets every input's slew at
once, which is exact, because a path's delays follow the slew at its
own start and not at the side inputs of its gates. The release 1.2 views keep the tool's scalar tables, so that
they stay as released. The conversion was not tried on a top that
reads the insertion arcs.
