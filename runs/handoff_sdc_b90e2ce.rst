=====================================
Hand-off SDC Check
=====================================

1. Run
======

The hand-off SDC steps of ``make views`` were run by hand on the
clock-tree database ``4_cts.b90e2ce622132b0a`` (commit dd87a18),
because no final database of the current scripts existed. The steps
are flow/views_sdc.tcl in openroad, flow/views_sdc_check.tcl in sta
and flow/views_sdc_compare.py. The database was copied into a scratch
build folder, and its logical netlist was written there by
write_verilog without fill and tap cells, as the views step writes it.
The clock-gate copies of the sequential library had the same 'when'
line removed as in the timing step.

Every mode was checked at SS, TT and FF in two variants:

- Bare netlist: no SPEF and no wire estimate in either session.
- Estimate: the tree stage's placement estimate (M5 for clock nets),
  written as SPEF by ``estimate_parasitics -placement -spef_file`` and
  read by both sessions at every corner.

Each session ran at one thread, with the three corners side by side.
The resources of one session are listed in the following table.

=========================  ===========  ===========
Session                    Time         Memory
=========================  ===========  ===========
openroad, bare netlist     25 s         0.9 GB
openroad, estimate SPEF    48 s         1.2 GB
sta, bare netlist          15 s         0.6 GB
sta, estimate SPEF         32 s         1.0 GB
=========================  ===========  ===========

2. Results
==========

All 18 checks passed. In every mode and corner of both variants the
164 ports were compared, and the largest slack difference was
0.0000 ps. The reference pins that at_mean_arrival chose are listed in
the following table. The three modes chose the same pin at each corner.

======  ===========================================  ================================================
Corner  Bare netlist                                 Estimate SPEF
======  ===========================================  ================================================
SS      _089360_/CLK                                 output_unit.group_minimum[72]_reg/CLK
TT      decoder.posterior.write_data[79]_reg/CLK     converter.half0_posterior[155]_reg/CLK
FF      decoder.lanes[0].check.s1_slots[4]_reg/CLK   decoder.lanes[1].check.current_row[15]_reg/CLK
======  ===========================================  ================================================

The pin differs between corners and changes again with the wires, so
the hand-off SDC of one corner cannot serve another. Pin names with
bus indices load in sta as the flow session writes them.

3. Failing inputs
=================

The func SDC of SS from the bare-netlist run was given the TT pin
(decoder.posterior.write_data[79]_reg/CLK) as its reference and checked
against the SS table of the flow session. sta read it without a
warning. The check failed on the reference pin in the text and on 325
of the 328 port slacks, and wrote no summary. Every setup slack had moved
by up to 1.0 ps and every hold slack by up to 0.8 ps.

Further bad inputs were checked on the netlist of the synthesis stage
``1_synth.918358393a65e82a``, as listed in the following table. Every
one failed.

==============================================  ==================================================
Input                                           Failure
==============================================  ==================================================
Reference pin behind a clock gate               Reference pin and 309 port slacks
sta table cut after 100 lines                   No end line, and each port left out
No sta table                                    No table, and each header field
A slack that is not a number                    Unparsed line, and the port missing
The mode SDC in place of the hand-off SDC       at_mean_arrival still used, no reference
                                                pin, no set_propagated_clock
set_load on a port name that matches nothing    sta stops at the read_sdc warning
No netlist                                      sta stops with an error
==============================================  ==================================================

4. Limits
=========

On the placed database ``3_place.e8615bf6f584fdaa``, which has no
tree, the check failed at SS by up to 0.016 ps (0.006 ps at TT and
0.0005 ps at FF). There the clk port drives every register directly.
The pin capacitance of that net added up to 498.6866 fF in openroad and
498.6818 fF in sta, a rounding difference from adding several thousand
pin capacitances in another order, and its slew carried the difference
into every port path. The clock-tree database has no net of that size
and agreed exactly.

These runs on the tree database did not take the SPEF path on a final
database, nor the views.mk recipe as a whole. Section 5 gives both.

5. Final database
=================

``make views`` of commit ``d41ac9a`` ran the recipe as a whole on
``6_final.72d7a655b3e0b76c`` (views ``7753cd8cbba05fa3``), with each
corner's extracted SPEF, four threads a session and the three corners
side by side. All nine checks passed, with 164 ports compared in each
and a largest slack difference of 0.0000 ps. The reference pins and the
worst port slacks are listed in the following table. The three modes
chose the same pin at each corner.

======  ========================================================  ===============  ==============
Corner  Reference pin                                             Setup, func      Hold, every mode
======  ========================================================  ===============  ==============
SS      _132167_/CLK                                              +5.5 ps          +38.5 ps
TT      converter.staging[287]_reg/CLK                            +125.2 ps        +20.9 ps
FF      decoder.lanes[1].generator.check_state_data[32]_reg/CLK   +179.2 ps        +14.7 ps
======  ========================================================  ===============  ==============

The worst setup port is s_axis_tdata[63] at SS and m_axis_tdata[21] at
TT and FF, and the worst hold port m_axis_tready at SS and TT and
s_axis_tdata[16] at FF. The lines come from the views summary::

    func     SS   reference pin                _132167_/CLK
    func     SS   ports compared                    164
    func     SS   largest slack difference       0.0000 ps
    func     SS   worst port setup slack            5.5 ps  s_axis_tdata[63]
    func     SS   worst port hold slack            38.5 ps  m_axis_tready
