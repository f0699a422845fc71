======================================
Placement Run 3_place.0d91e7199b362a50
======================================

1. Result
=========

This is the first placement of the complete RTL at 0.888 ns, made by
``make place`` from synthesis ``1_synth.69579b1e92407bab`` and floorplan
``2_floorplan.e570fdc4933f1b57``. Clocks are ideal. The report lines
below come from ``3_place_summary.txt`` and ``3_place_func_setup.txt``.

::

    setup WNS, flow.sdc at SS             6.3 ps
    setup TNS, flow.sdc at SS             0.0 ps
    standard cells                      73434
    utilization                          56.7 %
    scan flops                          11265
    SLVT share of cells                   0.1 %

The figures before and after timing repair are listed in the following
table.

==========================  ===============  ==============
Figure                      Before repair    After repair
==========================  ===============  ==============
func WNS at SS              -69.9 ps         +6.3 ps
Worst endpoint              discard count    discard count
Cells                       73,2xx           73,434
SLVT share                  0.0%             0.1%
==========================  ===============  ==============

2. Worst path
=============

The worst path starts at s_axis_tuser, which arrives 355 ps after the
clock, and runs through nine levels of framing logic into the
discard counter of stream_input. Repair closed it with 72 swaps to
SLVT and 10 upsizes. An earlier run (``3_place.f5e526f26b8d1f7c``) was
limited by the read-address fanout of hazard_control into the
pending-write compare, which the RTL then split over two cycles.

::

    Startpoint: s_axis_tuser (input port clocked by core_clk)
    Endpoint: _110702_ (rising edge-triggered flip-flop clocked by core_clk)
                          355.0  355.0 ^ input external delay
         2    2.4   19.1    5.6  360.6 ^ s_axis_tuser (in)
         ...
                                 813.4   data arrival time
                                 819.7   data required time
                                   6.3   slack (MET)

3. Not checked
==============

The clock tree, hold, routing and congestion were not run at this
stage. The SRAM timing views are typical only, so paths through them
are estimates.
