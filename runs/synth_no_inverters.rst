=====================================
Synthesis Without Inverters
=====================================

1. Failure
==========

Every synthesis up to ``1_synth.69579b1e92407bab``, and so placement
``3_place.0d91e7199b362a50``, produced a netlist that does not
implement the RTL. The four-state reset simulation of the synthesized
netlist showed s_axis_tready high during reset, and the netlist held no
inverter among its 67,325 cells. The tool's own lines give the cause:

::

    ABC: using cached merged SCL: .../yosys_merged_90e6b5ed.scl (4 files)
    ABC: Warnings: genlib library reader cannot detect the invertor gate.
    ABC RESULTS:        internal signals:        0
    ABC RESULTS:           input signals:        7
    ABC RESULTS:          output signals:        7

Given several Liberty files, Yosys hands ABC a merged library in which
ABC finds no inverter. ABC then maps every inverted output as a plain
wire and reports no error. The QN outputs of the flops make such
inversions common, so the damage was everywhere, beginning with the
reset synchronizer, whose output became a constant 1 in functional
mode.

2. Fix
======

``flow/merge_liberty.py`` merges the four logic libraries into one
Liberty file at run time, and ABC reads that. A reset-tree test case
then resets and releases correctly in simulation with the kit's cell
models, and the full netlist holds 11,266 inverters. ``flow/synth.tcl``
now stops when the mapped netlist has fewer than 100 inverters, which
the failing netlist would have tripped.

The figures before and after are listed in the following table.

===========================  ===================  ===================
Figure                       Merged SCL (wrong)   One Liberty file
===========================  ===================  ===================
Cells at synthesis           67,153               79,458
Standard-cell area           8,930 um2            9,638 um2
Inverters                    0                    11,266
Reset in functional mode     never asserted       asserted, released
===========================  ===================  ===================

3. Consequences
===============

The cell count of the first synthesis (``first_synthesis.rst``) and the
timing of placement ``3_place.0d91e7199b362a50`` describe a netlist
without inversions and are void. The planned size and the placement
were redone on the corrected netlist.
