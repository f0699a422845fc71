=========================================
First Synthesis: Cell Count by Unit
=========================================

1. Run
======

The counts below come from the first correct synthesis of the complete
RTL, made by ``flow/synth.tcl`` with its logic libraries merged into one
Liberty file for ABC. Every unit was mapped with its hierarchy kept,
LVT logic and RVT flops at the slow corner, and counted by ``stat``
before the netlist was flattened. Areas are Liberty cell areas. They do
not include the scan swap or the buffers and sizing added at placement.

An earlier synthesis (``1_synth.8764ad9a58f022fa``) counted 67,153
cells, but ABC had dropped every inversion from it, so that count is
void (``synth_no_inverters.rst``).

2. Units
========

The cells and area of each unit, summed over its instances, are listed
in the following table.

==========================  ==========  ========  ==========
Unit                        Instances   Cells     Area (um2)
==========================  ==========  ========  ==========
check_lane                           4    25,548      3284.5
check_state_memory                   1       654        61.0
clock_gate                           5         5         1.3
decode_core                          1       380        56.3
hazard_control                       1     4,405       526.8
input_converter                      1     9,382      1120.0
message_generator                    4    17,436      2178.7
output_stage                         1    13,349      1528.8
posterior_memory                     1     2,876       336.9
reset_sync                           1         5         1.0
reset_tree                           1        13         2.1
rotator                              2     2,058       178.3
schedule_rom                         2       891        83.4
slot_controller                      1       419        54.8
stream_input                         1     1,456       172.5
variable_message_memory              1       581        51.7
Total                                     79,458      9638.1
==========================  ==========  ========  ==========

The count is 59% over the first estimate of 50,000 cells and the area
33% over the estimated 7,250 um2. The specification's planned size is
corrected to 80,000 cells, and the floorplan is sized from this area.
