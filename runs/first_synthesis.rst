=========================================
First Synthesis: Cell Count by Unit
=========================================

1. Run
======

The counts below come from run ``1_synth.8764ad9a58f022fa`` (``make
synth``), the first synthesis of the complete RTL. Every unit was mapped
with its hierarchy kept, LVT logic and RVT flops at the slow corner, and
counted by ``stat`` before the netlist was flattened. Areas are
Liberty cell areas. They do not include the scan swap (SDFHx1 is 0.073
um2 larger than DFFHQNx1) or the buffers and sizing added at placement.

2. Units
========

The cells and area of each unit, summed over its instances, are listed
in the following table.

==========================  ==========  ========  ==========
Unit                        Instances   Cells     Area (um2)
==========================  ==========  ========  ==========
check_lane                           4    22,304      3119.4
check_state_memory                   1       629        63.1
clock_gate                           5         5         1.3
decode_core                          1       257        50.3
hazard_control                       1     4,131       507.2
input_converter                      1     7,025       971.6
message_generator                    4    14,952      2043.8
output_stage                         1    10,643      1350.0
posterior_memory                     1     2,618       325.8
reset_sync                           1         4         0.9
reset_tree                           1         2         0.6
rotator                              2     1,826       159.9
schedule_rom                         2       764        76.8
slot_controller                      1       308        49.1
stream_input                         1     1,119       158.5
variable_message_memory              1       566        51.0
Total                                     67,153      8929.6
==========================  ==========  ========  ==========

The flat netlist has 67,325 cells and 8,940 um2 after tie cells and port
buffers are added, with 11,224 DFFHQNx1, the two DFFASRHQNx1 of
reset_sync and five ICGx1. The count is 35% over the planned 50,000
cells and the area 23% over the planned 7,250 um2. The floorplan is
sized from this area.
