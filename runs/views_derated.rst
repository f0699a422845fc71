=====================================
Derated Timing Models
=====================================

1. Run
======

``make views`` (stamp ``7_views.380fb00fa352ca24``, commit 046d1b6)
wrote the hand-off views from the final database
``6_final.6d1d0137946e9774``, and ``make views-check`` compared the
func models at SS, TT and FF with the flat block. The run used a build folder
that held that database from the run record Full Run at the Fixed
Outline. OpenROAD ran at 4 threads a session, with the three corners
side by side. The views took 12 minutes and the comparison at SS 3.
The comparison at TT and FF came later, with the corner loop of
``make views-check``, three corners side by side in 7 minutes.

2. Cause
========

The previous views (``7_views.5cc1cae66a9c2dba``) were up to 44 ps
optimistic in setup and 248 ps in hold against the flat block
(Alcester-LDPC Integration, section 5.3, in its earlier form). Two
causes were found in OpenSTA's MakeTimingModel, which
write_timing_model calls:

- Before it builds the model, it moves the port delays, the port loads
  and the derating factors out of the SDC (Sdc::moveDeratingFactors),
  so no derate reaches any arc.
- Each output gets one clock-to-output table, built from the latest
  arrival at the pin. The m_axis outputs have two sources, the output
  buffer SRAM and the status registers, so their earliest arrival lies
  over 200 ps before the latest, and a top that reads the model for
  hold sees the latest.

3. Fix
======

The model step of flow/views_timing.tcl reads each library twice, with
its cell_rise and cell_fall tables scaled by the mode SDC's derates
(flow/views_derate.py): 0.95 and 1.05 for the standard cells, 0.90 and
1.10 for the SRAMs. The early copy is read with -min and the late copy
with -max, and the SPEF is read in the same way with its resistance
unit scaled by the net derates (0.95 and 1.05). The SDC is read without
its set_timing_derate lines. Transition and check tables are not
scaled, as set_timing_derate -cell_delay leaves them.

The emulation was compared with the SDC's derates on the same
database at SS, both without input drivers, as listed in the following
table.

==========================================  ===============  ===============
Figure                                      SDC derates      Scaled tables
==========================================  ===============  ===============
m_axis_tvalid, latest arrival               916.5 ps         917.6 ps
m_axis_tvalid, earliest arrival             698.4 ps         697.9 ps
converter.staging[37]_reg/CLK, late         556.9 ps         558.1 ps
Clock insertion, derated earliest (rise)    467.4 ps         466.5 ps
Clock insertion, derated latest (rise)      602.2 ps         603.5 ps
==========================================  ===============  ===============

The worst hold slack of the two sessions differs by more (+0.6 ps
against -4.2 ps at SS), but on a scan_in path whose input budget counts
from the register nearest the mean clock arrival, and that register
changes between the two sessions (_130940_ against _111125_, 3.5 ps
apart). The models do not contain the budgets, so this does not enter
them.

The tool's clock-to-output tables came out 13 to 21 ps later at 10 fF
than the latest arrival of the same session. flow/views_clock_out.py
therefore moves each output's rise and fall table so that it gives the
block's latest arrival from the registers at the sign-off load of
10 fF, keeping the tool's slope over the load, and writes a second
model (alcester_ldpc_MODE_CORNER_early.lib) with the earliest arrival.
Paths from the inputs, which the model keeps as arcs of their own, are
left out of these arrivals. A first version that took every path
counted rst_n through the handshake gates and gave m_axis_tvalid an
earliest clock-to-output of -1,690 ps in shift mode.

4. Results
==========

The largest differences of model slack from flat slack at SS, func,
are listed in the following table. A positive difference means that
the model is optimistic. "Drivers" is the BUFx4 input driver of
func.sdc, on the clk pin too.

================  ===================  ===================  ===================
Ports             Before, no drivers   After, no drivers    After, drivers
================  ===================  ===================  ===================
Inputs, setup     up to +44            -1.9 to -0.4         -1.3 to +0.3
Inputs, hold      up to +38            -1.7 to -0.8         +0.6 to +1.7
Outputs, setup    up to +39            -2.5 to -1.1         +4.2 to +5.6
Outputs, hold     up to +248           -0.6 to +0.7         -5.4 to -4.2
================  ===================  ===================  ===================

The before figures are the larger of the two variants of the previous
comparison, which ran at SS only. At TT and FF, without drivers, every
port agrees within 1.9 ps, and with drivers the outputs come out up to
3.3 ps (TT) and 2.1 ps (FF) early in the models. With a driver on the clk pin, the outputs come out about
5 ps early in the model, because the driver then sees only the model's
pin capacitance instead of the block's clock input net. Alcester-LDPC
Integration, section 5.3, gives the margins that follow.

``signoff run --only rebuilt`` passed 19 of 19 items on the new views,
and ``--only corners`` passed.

5. Not checked
==============

Only the func models were compared with the flat block. The shift and
capture models were written by the same steps and were not compared. The early model is read only for min
paths. Its setup arcs equal those of the late model and are not meant
to be used. No top has yet been timed with both models loaded by a tool
other than OpenSTA.
