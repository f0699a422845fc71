=====================================
Hold Margin of the Release Commit
=====================================

1. Runs
=======

The release commit ``fc3d6d9`` signs off with a worst hold slack of
+1.1 ps at SS, +1.5 ps at TT and +2.3 ps at FF, over the 8 ps hold
uncertainty of the SDCs. The next release must keep at least 6 ps at
every mode and corner. Flat timing of the controller can read hold
inside the macro 4 to 6 ps worse than the block alone (Alcester-LDPC
Integration, section 5.3), so that margin must stay inside the block.
These sessions sort the hold endpoints of the release run into classes
and follow each class back through the flow's stages.

Each session loads one corner and one mode, as sign-off does. It reads
the sign-off run's database and the SPEF of its corner, the Liberty
files of every threshold flavour at that corner, and the mode's SDC,
which carries the derates (5% on cells and nets, 10% on the SRAMs).
Clocks are propagated, the analysis is on-chip variation, and removal
and gated-clock checks are on. ``scripts/hold_classes.tcl`` ran the
nine sessions of the release run's final database, one thread each,
three at a time, and three more on its routed database before the ECO
stage. It lists every hold endpoint under 15 ps with its class, the
clock arrivals at launch and capture, the data delay, the
reconvergence credit and the library hold time, and it produced the
tables of sections 2, 3 and 5. A session of the final database at SS
in func was started as follows::

    FINAL_DB=<sign-off run>/layout/final.odb SPEF=<sign-off run>/parasitics/SS.spef \
    SEQ_LIBERTY_DIR=<sign-off run>/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM \
    MODE=func CORNER=SS LISTING=func_SS.tsv LIST_LIMIT_PS=15 \
    openroad -no_init -no_splash -threads 1 -exit scripts/hold_classes.tcl

The script fails on a missing input, an unknown mode or corner, a SPEF
that leaves over 1% of the drivers without parasitics, a negative data
delay, or a class table that misses the worst endpoint. It was seen to
fail on a missing SPEF, an unknown corner, a missing SEQ folder and a
SPEF that held one net (93,565 of 93,568 nets without parasitics).

2. Agreement with sign-off
==========================

The worst hold slacks of these sessions are listed against sign-off's
in the following table. The figures in the table are identical in
func, shift and capture.

=======  ================  ================  ===============================
Corner   Sign-off (ps)     Sessions (ps)     Worst endpoint
=======  ================  ================  ===============================
SS       1.067             1.067             converter.staging[37]_reg/SI
TT       1.505             1.505             converter.staging[37]_reg/SI
FF       2.341             2.341             posterior_bank3.macro/ce_in
=======  ================  ================  ===============================

In each of the nine scenes the endpoints under 15 ps are exactly those
of sign-off's own slack list for that scene (5 at SS, 11 at TT and 348
at FF), and every slack agrees to within 1 fs.

A first set of sessions read the kit's SEQ files. Func agreed, but
shift at SS read 19.1 ps and took _130928_ as the reference register
of the port budgets, where sign-off took
decoder.lanes[3].generator.group_row[103]_reg. Sign-off reads its own
copies of the SEQ files, in which the condition ``(ENA) + (!ENA * SE)``
is removed from each clock gate's CLK to GCLK fall arc. With those
copies (SEQ_LIBERTY_DIR) every scene agrees. The three modes give the
same endpoints and slacks. The ASAP7 scan flops carry an unconditional
hold arc on D and on SI beside the conditional ones, so the case values
on test_mode and scan_en remove no hold check.

3. Classes
==========

Each endpoint is classed by its worst path, by the first rule that
applies in the following table.

==========  ===================================================================
Class       Rule
==========  ===================================================================
Reset       launched by rst_n, reset_synchronizer or reset_leaves, or a removal
            check
Port        launched by an input port, or ending at an output port
SRAM        ending at an input of a fakeram macro
Chain       ending at the SI pin of a scan flop, launched by a flop
Internal    every other endpoint
==========  ===================================================================

The endpoints under 6 ps are counted by class in the following table.
The last column counts every endpoint under 15 ps.

=======  ======  ==========  ====  =====  =====  ====  ========  ========
Mode     Corner  Worst (ps)  Port  Chain  Reset  SRAM  Internal  < 15 ps
=======  ======  ==========  ====  =====  =====  ====  ========  ========
func     SS      1.067       1     0      0      0     0         5
func     TT      1.505       1     0      0      0     0         11
func     FF      2.341       1     0      0      5     0         348
shift    SS      1.067       1     0      0      0     0         5
shift    TT      1.505       1     0      0      0     0         11
shift    FF      2.341       1     0      0      5     0         348
capture  SS      1.067       1     0      0      0     0         5
capture  TT      1.505       1     0      0      0     0         11
capture  FF      2.341       1     0      0      5     0         348
=======  ======  ==========  ====  =====  =====  ====  ========  ========

The worst slack of each class is listed in the following table, with
the FF counts under 15 ps and, of those, the paths whose launch and
capture registers hang below different clock gates. The figures are
the same in every mode.

==========  =======  =======  =======  ===============  ==================
Class       SS (ps)  TT (ps)  FF (ps)  FF, < 15 ps      FF, across gates
==========  =======  =======  =======  ===============  ==================
Port        1.067    1.505    3.185    22               n/a
Chain       8.466    10.163   6.073    251              115
Reset       46.543   36.656   28.045   0                0
SRAM        40.988   18.368   2.341    61               59
Internal    24.642   14.069   6.705    14               5
==========  =======  =======  =======  ===============  ==================

4. Causes
=========

The example paths of each class are listed in the tables below. Launch
is the early clock arrival at the launching register, or for a port
the early arrival at the reference register that the input delay of
0 ps counts from. Capture is the late clock arrival at the capturing
pin, and data is the data arrival less the launch. Credit is the clock
reconvergence pessimism that the timer gives back, and hold is the
library hold time. Slack is launch plus data, less capture, the 8 ps
uncertainty and hold, plus credit. All figures are in ps.

4.1 Ports
---------

=================================  ======  ======  =======  ====  ======  ====  =====
Path                               Corner  Launch  Capture  Data  Credit  Hold  Slack
=================================  ======  ======  =======  ====  ======  ====  =====
scan_in[5] to staging[37]_reg/SI   SS      494.4   567.4    79.3  0.0     -2.8  1.07
scan_in[5] to staging[37]_reg/SI   FF      268.6   308.7    46.7  0.0     -4.6  3.19
m_axis_tready to _143461_/D        FF      268.6   304.9    48.6  0.0     -5.8  10.10
=================================  ======  ======  =======  ====  ======  ====  =====

Only scan_in[5] is under 6 ps. Its data path is the input buffer
input11129 and an 18 fF net straight to the head of chain 5, with no
hold cell, and its setup slack is 294.4 ps in func at SS. The capture
register is not late: without derates converter.staging[37]_reg
arrives at 540.4 ps at SS and the reference register at 542.6 ps (the
arrival list of the own skew check). The 73.0 ps between launch and
capture at SS (40.1 ps at FF) is the early and late spread of a clock
path of about 540 ps, and the timer gives no reconvergence credit
across an input delay, although the two registers share four cells of
the trunk at SS and ten at FF. Every port path therefore needs a data
delay of that spread plus the uncertainty, the hold time and the
goal, which is 84.2 ps for this register at SS, 62.3 ps at TT and
49.5 ps at FF. The port registers of the stream inputs and of
m_axis_tready sit on the ungated branch and read 10.1 ps or more.

4.2 Scan chain hops
-------------------

================================================  ======  ======  =======  ====  ======  ====  =====
Path                                              Corner  Launch  Capture  Data  Credit  Hold  Slack
================================================  ======  ======  =======  ====  ======  ====  =====
output_unit.entry[0][19]_reg to _143457_/SI       FF      264.4   304.6    57.9  2.2     5.9   6.07
check_state.read_group[1]_reg to m_slots[0]/SI    SS      495.9   580.0    82.7  21.3    3.4   8.47
_081477_ to converter.window[328]_reg/SI          FF      266.2   309.0    38.5  24.5    4.7   7.55
================================================  ======  ======  =======  ====  ======  ====  =====

No hop is under 6 ps in the release, and the worst is 0.07 ps above
it. The first hop runs from the send_gate branch to the ungated
branch, which share only the first trunk cell, so the credit is
2.2 ps. The second runs from decode_clk to front_clk, the third stays
inside datapath_gate. flow/scan_stitch.tcl orders the flops by 5 um
band and by x, whatever their clock gate. Of the 11,320 hops between
flops, 1,641 (14.5%) join flops below different gates, but they are
115 of the 251 hops under 15 ps at FF and 16 of the 21 under 10 ps.
The flops below each gate are 3,492 (decode_gate), 4,558 (front_gate),
1,232 (datapath_gate), 1,354 (unload_gate), 195 (send_gate) and 497
(ungated). The hops were counted by a scratch session over the final
database.

4.3 SRAM pins
-------------

===============================================  ======  ======  =======  =====  ======  ====  =====
Path                                             Corner  Launch  Capture  Data   Credit  Hold  Slack
===============================================  ======  ======  =======  =====  ======  ====  =====
_086719_ to posterior_bank3.macro/ce_in          FF      268.8   322.4    111.7  2.2     50.0  2.34
check_state_data[99]_reg to check_state wd_in    FF      258.5   315.1    115.8  2.2     50.0  3.43
half1_posterior[163]_reg to bank3 wd_in[83]      FF      299.4   322.4    83.3   2.2     50.0  4.54
===============================================  ======  ======  =======  =====  ======  ====  =====

The five endpoints under 6 ps are all at FF, on posterior_bank3 and
check_state. The SRAM clock pins join the ungated trunk through the
sram_clkbuf buffers, while the launching flops sit below decode_gate
or datapath_gate, so 59 of the 61 SRAM endpoints under 15 ps at FF
have 2.2 ps of credit. The SRAM view is typical at every corner, and
its hold time of 50.0 ps does not shrink at FF as the data paths do.
The data paths are the flop, a few LVT gates and at most one hold
buffer. Setup slack on the 61 pins is 102.9 ps or more at SS.

4.4 Internal and reset
----------------------

No internal endpoint is under 6 ps. The worst,
decoder.sequence_group[0]_reg to
decoder.variable_message.return_macro_reg/D at FF, stays inside
decode_gate (launch 268.5 ps, capture 337.2 ps, data 65.7 ps, credit
17.4 ps, slack 6.71 ps). The worst reset path is the synchronizer's
own stage, reset_synchronizer.first_stage_reg to second_stage_reg/D, at
28.0 ps at FF. Its removal checks are false paths in every SDC.

5. Where the flow's margins went
================================

The tree stage repairs hold to 10 ps and the route stage to 15 ps,
both on flow.sdc with SS and FF loaded together. The hold figures from
the tree stage to sign-off are listed in the following table.

=======================================  ==================  ==================  =====================
Step                                     Session             Parasitics          Hold WNS (ps)
=======================================  ==================  ==================  =====================
Tree stage, end of hold repair           flow.sdc, SS, FF    placement estimate  +10.0
Tree stage, after detailed placement     flow.sdc, SS, FF    placement estimate  +1.0
Route stage, end of hold repair          flow.sdc, SS, FF    global routes       +15.0
Route stage, after incremental route     flow.sdc, SS, FF    global routes       +14.6
Routed database, before the ECO          func, one corner    extracted           -5.7 SS, -2.3 TT, -3.5 FF
ECO stage, after the skew trim           flow.sdc, SS, FF    extracted           -5.5
ECO stage, end                           flow.sdc, SS, FF    extracted           +2.3
Final database                           flow.sdc, SS, FF    extracted           +2.29 SS, +2.34 FF
Final stage's corner reports             func, one corner    extracted           +1.1 SS, +2.3 FF
Sign-off                                 each mode, corner   extracted           +1.07, +1.51, +2.34
=======================================  ==================  ==================  =====================

The route stage's report of its ten worst endpoints (all at FF) gives
the same endpoints on the routed wires and at sign-off, as listed in
the following table.

===============================================  ========  ============  ==============  ========
Endpoint                                         Class     Global route  Routed, no ECO  Sign-off
===============================================  ========  ============  ==============  ========
decoder.check_state.check_state.macro/wd_in[99]  SRAM      14.7          -3.52           3.43
_096479_/D                                       Internal  15.0          2.85            21.55
decoder.posterior.write_data[179]_reg/D          Internal  14.7          3.92            22.82
converter.half1_posterior[142]_reg/SI            Chain     14.9          7.12            24.25
decoder.delay_half[2]_reg/SI                     Chain     14.9          7.90            23.40
_096490_/D                                       Internal  14.8          8.46            32.35
converter.half1_posterior[178]_reg/SI            Chain     14.6          13.07           30.13
decoder.lanes[0].generator.b2_sum[53]_reg/SI     Chain     15.0          14.50           14.43
converter.half1_posterior[0]_reg/SI              Chain     15.0          14.61           14.61
decoder.lanes[2].check.current_column[4]_reg/SI  Chain     15.0          14.72           14.72
===============================================  ========  ============  ==============  ========

The cells do not change between the route stage's report and the
routed database, so the loss between those columns is parasitics
alone: the global-route estimate against the extracted wires, chiefly
those of the clock tree, which the run record Clock Tree: Routed Skew
and Its Trim found to move sinks by -62 to +23 ps. It reaches 18.2 ps
on an SRAM pin, 12.2 ps on an internal path and 7.8 ps on a chain hop.
The port path to converter.staging[37]_reg/SI read at least 14.6 ps at
global route and -5.7 ps at SS on the routed wires, a loss of at least
20.3 ps. The ECO stage then mends hold on the clock side only, and its
hold pass takes only paths under 0 ps, so it stops just above zero. It
made clkbuf_leaf_46 of the datapath branch faster to lift the port
path, and the final database carries +2.3 ps at both corners.

The remaining differences were each tried on the final database in
sessions that load both corners as the flow does.

* SDC. flow.sdc and func.sdc give the same hold slacks at both corners.
* Derates. The four SDCs carry the same derate lines.
* Parasitics. The flow's final SPEF equals sign-off's byte for byte
  except its date, and sign-off's SS, TT and FF SPEFs are one file.
* Corners loaded. The reference register of the port budgets is the
  one nearest the mean at every loaded corner. With SS and FF loaded it
  is _086302_, and the port path reads 2.29 ps at SS and 3.82 ps at FF,
  against 1.07 ps and 3.19 ps with one corner. Every other endpoint
  agrees. The flow never times TT.
* Modes. None, as section 2 shows.

So the 1.1 ps at sign-off is the ECO's mend to just above zero, less
1.2 ps by which the flow's two-corner view reads the port path above a
one-corner view. The final stage's own corner reports, which load one
corner, read 1.1 ps at SS and 2.3 ps at FF, as sign-off does.

6. Proposed fixes
=================

The fixes proposed for each class are listed in the following table.
None of them was run.

==========  ================================================  ==================================================
Class       Fix                                               Basis
==========  ================================================  ==================================================
Port        flow.sdc alone sets ``-min -15`` on the scan_in   scan_in[5] needs 4.9 ps more at SS, 4.5 at TT and
            inputs, so that repair takes those eight paths    2.8 at FF. It lost at least 20.3 ps from global
            to 30 ps at route. The sign-off SDCs keep the     route to the routed wires. Its setup slack is
            0 ps of the integration budget.                   294.4 ps.
Chain       flow/scan_stitch.tcl orders the flops by clock    1,641 hops cross a gate now, and at most 5 would.
            gate first (the gate that drives each flop's      Crossing hops are 46% of the hops under 15 ps at
            clock net at placement, or none), then by band    FF against 14.5% of all hops.
            and x.
SRAM        flow.sdc alone sets 13 ps of hold uncertainty     The SRAM pin wd_in[99] lost 18.2 ps from global
            on the nine SRAM clk pins, 5 ps above the clock,  route to the routed wires, and 25 - 18.2 leaves
            so that SRAM inputs are repaired to 15 ps at the  6.8 ps. Setup slack on the SRAM pins under 15 ps
            tree stage and 25 ps at route.                    is 102.9 ps or more.
Internal    route.tcl repairs to ``-hold_margin 20``. The     Internal paths lost up to 12.3 ps and chain hops
            tree stage stays at 10, since detailed placement  up to 10.1 ps from global route to the routed
            takes 9 ps of it and the route stage repairs      wires (2.31 and 4.49 ps before the ECO, against
            again.                                            at least 14.6 ps), so 20 leaves 7.7 ps.
ECO         The hold pass takes paths under 8 ps, not 0.      The goal, plus the 1.2 ps by which the two-corner
                                                              view reads port paths above sign-off.
Reset       none                                              28.0 ps at FF.
==========  ================================================  ==================================================

The port registers themselves need no move. The ECO stage keeps them
within 36 ps of the mean, and converter.staging[37]_reg sits at it.
Each ps by which a port register arrives after the reference adds one
to the data delay of section 4.1. Once the chains are ordered by gate,
the crossings that remain are 5 at most, and the chain class falls
under the internal margin.

The margins cost hold cells, and their count and the setup they take
are not known. At sign-off 1,765 endpoints read 15 to 20 ps at FF,
and the 15 ps pass at route placed 1,400 hold cells from a worst of
-32.2 ps. The SRAM inputs carry at most one hold cell now, against the
two that the size allows (Alcester-LDPC Design Review Findings, R10).

7. Not checked
==============

No flow stage was run, so none of the fixes was tried, and the cells,
area and setup they cost are not known. The loss from global route to
the routed wires is known exactly only for the ten endpoints of the
route stage's report; for the rest, only that each read at least
14.6 ps at global route. Whether repair_timing honours a hold
uncertainty set on a macro's clock pin was not tried. The ECO stage's
list reads 3.25 ps on the port path, where the two-corner session on
the final database reads 2.29 ps, and the difference was not traced.
Only shift was timed with the kit's SEQ files. The two-corner sessions
and the hop count were scratch sessions and are not kept.
