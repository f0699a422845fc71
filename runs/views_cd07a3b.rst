=====================================
Hand-off Views against the Flat Block
=====================================

1. Run
======

``make views`` (stamp ``7_views.923b3b44feb63a07``) wrote the hand-off
views from the final database ``6_final.cd07a3b439cfc2a9``, the one
that the complete sign-off run of the run record Full Run with the ECO
Stage judged. ``make views-check`` then timed the SS model of func mode
in a top with one instance, against the flat block with its extracted
wires, under the same port budgets. Both ran with OpenROAD at 4 threads,
one corner a session. The views took 10 minutes (one minute for each of
the nine models) and the comparison 4 minutes.

The views are listed in the following table.

=================================  ===========  ======================================
File                               Size         Note
=================================  ===========  ======================================
alcester_ldpc.lef                  31.7 kB      Committed
alcester_ldpc_MODE_CORNER.lib      135 kB each  Nine, committed
alcester_ldpc.gds                  150.6 MB     Link to 6_final.gds
alcester_ldpc.v                    11.9 MB      Without fill and taps
alcester_ldpc_physical.v           46.9 MB      With fill, taps and supply pins
spef/alcester_ldpc_CORNER.spef     159.4 MB     Links: SS and TT to the slow, FF to the
                                                fast extraction, which are equal
=================================  ===========  ======================================

The flow's SS extraction is byte for byte the one that sign-off read
(apart from its date line), so the views and sign-off time the same
wires.

2. Abstract
===========

write_abstract_lef with -bloat_occupied_layers wrote one obstruction
over the whole outline on each of M1 to M9, over the pins too:

::

    LAYER M4 ;
     RECT  0 0 284.526 143.924 ;

A pin under such an obstruction is known to be left without access by
the detailed router's pin access (DRT-0073). flow/views.tcl now cuts each signal pin out of its layer
with one track pitch (0.048 um) around it, and each M9 supply strap
exactly, which leaves one opening for each pin group:

::

    LAYER M4 ;
     RECT  0.0 0.0 0.132 68.736 ;
     RECT  0.0 76.056 0.132 143.924 ;
     RECT  0.132 0.0 284.394 143.924 ;
     RECT  284.394 0.0 284.526 69.12 ;
     RECT  284.394 75.672 284.526 143.924 ;

No top was routed against the abstract in this run, so pin access with
the openings is not yet shown by a router.

The GDS holds the four SRAM masters as empty cells. The drawn metal of
each signal pin stops 0.060 um (west), 0.066 um (east) or 0.016 um
(south) short of the edge, and only the pin purpose reaches it.

3. Models
=========

Each model was written by write_timing_model in a session with one
corner, from a copy of the mode's SDC without set_driving_cell, with the
kit's clock gate read without its 'when' condition as sign-off reads
it. Without that copy the clock gates pass no edge in shift, and the
flow's own shift report at FF had found registers without a clock
arrival (mean clock arrival -inf). With it, the shift model at SS has all
11,327 sinks and +2,478 ps of setup, against +2,427 ps at sign-off
with the input drivers.

``signoff run --only rebuilt`` passed its 10 items on the committed
copies. One constraint value changed by hand in a committed model
failed it as expected:

::

    FAIL  rebuilt      9 of 10 items passed
        fail views/alcester_ldpc_func_SS.lib: 1 entries differ from ... s_axis_tuser/timing/rise_constraint/values (-48.77532 against -58.77532)

4. Comparison
=============

The flat block was read with the SS Liberty, its SPEF and func.sdc as
signed off (variant signoff), and again with the model's copy of the
SDC without input drivers (variant ideal). The top held the model and
the abstract, with func.sdc's budgets counted from the flat block's
reference register (decoder.lanes[3].check.current_row[91]_reg, 486.0
to 558.9 ps). OpenSTA takes that register's late arrival for every max
delay and its early arrival for every min delay, outputs included. The
flat block's worst input path matches sign-off (s_axis_tuser, -3.3 ps).

The smallest slack of each port group in variant signoff is listed in
the following table (ps).

===============  ==========  ==========  ===========  ==========  ==========  ===========
Ports            Setup flat  Setup lib   Difference   Hold flat   Hold lib    Difference
===============  ==========  ==========  ===========  ==========  ==========  ===========
s_axis_tdata     62.4        91.3        +23 to +29   47.2        92.4        +44 to +48
s_axis_tuser     -3.3        29.5        +33          64.1        111.6       +48
s_axis_tvalid    -0.4        31.8        +32          73.8        119.7       +46
m_axis_tready    205.5       231.5       +26          14.3        59.7        +45
scan_in          115.8       153.4       +25 to +38   10.6        48.8        +38 to +52
m_axis_tdata     20.4        65.5        +43 to +45   177.9       360.5       +176 to +205
m_axis_tvalid    43.3        87.5        +44          205.0       390.7       +186
s_axis_tready    127.4       167.6       +40          155.9       294.4       +139
scan_out         28.9        67.8        +32 to +44   187.9       258.8       +70 to +86
===============  ==========  ==========  ===========  ==========  ==========  ===========

Without input drivers (variant ideal) the input differences are +28 to
+41 ps of setup and +28 to +42 of hold, and the output differences +18
to +31 ps of setup and +79 to +214 of hold. rst_n is left out: its
bound on the assertion is a path exception in the flat block and a
setup arc in the model, and the two do not compare.

5. Causes
=========

The model is optimistic at every port. Two causes account for it.

write_timing_model leaves out set_timing_derate. A func model at SS
written from the same SDC with its derate lines removed was identical
to the committed one, line for line after the banner, although the
session's own setup WNS went from +3.5 to +44.8 ps. Its
min_clock_tree_path is 435.1 ps, the earliest arrival without derates,
where the derated earliest is 413.3 ps. For s_axis_tuser in variant
ideal, 5% on its capture clock (24 ps) and on its data path (18 ps)
come to 42 ps, against the 41.3 ps found.

Each output has one clock-to-output table, from its latest path, and
the top's hold analysis reads it too. m_axis_tvalid leaves the flat
block 648 ps after the clk edge at the earliest and 855 ps in the
model, which makes up most of the 199 ps of output hold difference.

The input drivers move the differences by up to 20 ps either way,
because the model was written from an ideal edge at each pin and the
drivers also move the reference register's arrival.

6. Not done
===========

The models do not carry the sign-off derates, which the views were
meant to have, and no way was found to make write_timing_model apply
them. They were compared at SS in func mode only; TT, FF, shift and
capture were written but not compared. The margins in section 5.3 of
Alcester-LDPC Integration cover SS. Correcting the models, for the derates
and for the minimum clock-to-output, is open. The abstract
has not been routed against at a top, and the GDS has not been merged
with SRAM layouts, which the kit does not have.
