=====================================================
Alcester-LDPC Layered Non-Binary LDPC Decoder
=====================================================

1. Design
=========

Alcester-LDPC is a layered soft-decision decoder for a quasi-cyclic
low-density parity-check code over GF(8). It is one flat hard macro on
ASAP7, with one clock (``clk``, SDC clock ``core_clk``) at 1.125 GHz
(0.888 ns) at SS, 0.63 V, 100 C. The controller of an enterprise SSD
carries eight instances, one for each pair of flash channels.

A codeword of 5,184 bits (1,728 symbols of 3 bits) enters as 216 beats
of three soft reads per bit on a 72-bit AXI4-Stream port. It leaves as
72 beats of hard decisions for its 1,536 information symbols (512 data
and 64 metadata bytes) and one status beat on a 64-bit AXI4-Stream
port. Each codeword occupies the decoder for one slot of fixed length
S(B), where B is the iteration budget that the codeword was accepted
with, and its first output beat leaves a fixed L(B) cycles after its
last input beat.

The check rule is the min-max rule (High-Performance and
Energy-Efficient Decoder Design for Non-Binary LDPC Codes, Section
2.1.5), limited to at most two deviating edges of a row, in the
simplified form of section 3.4.

The main figures are listed in the following table.

=============================  ==================================
Figure                         Value
=============================  ==================================
Field                          GF(8), primitive polynomial x^3+x+1
Base matrix                    4 x 36 circulants of size 48
Column weight, row weight      3, 27
Codeword, information          1,728 and 1,536 symbols
Check lanes                    4, one edge per cycle each
Iteration                      1,296 edge cycles before stalls
Iteration budget B             1 to 8, 6 after reset
Clock                          0.888 ns at SS (1.125 GHz)
Throughput at B = 6            5,184 / (S(6) x 0.888 ns)
=============================  ==================================

2. Code
=======

2.1 Field
---------

A symbol is an element of GF(8) in the polynomial basis: bit i of the
3-bit value is the coefficient of x^i. Addition is bitwise XOR.
Multiplication is modulo x^3+x+1. The element 2 is the primitive
element alpha.

2.2 Base matrix
---------------

The parity-check matrix H has 4 block rows (layers) and 36 block
columns. Entry (l, c) of the base matrix is either empty or a pair of
shift s(l, c) in 0..47 and coefficient h(l, c) in 1..7. A non-empty
entry places h(l, c) at row r, column (r + s(l, c)) mod 48 of the
48 x 48 block, for r = 0..47. Check row 48l + r therefore connects to
symbol 48c + ((r + s(l, c)) mod 48) of every column c that layer l
uses.

Every block column misses exactly one layer, so each layer uses 27
columns and each column has weight 3. Nine columns miss each layer.
Columns 0 to 31 carry information symbols, and columns 32 to 35 carry
parity. Column c misses layer c mod 4.

The shifts and coefficients are chosen by the reference model
(``model/code_design.py``) and written to the generated tables
(``rtl/alcester_tables_pkg.sv`` and ``doc/code_tables.rst``). The model
holds the matrix to these rules and refuses to write tables that break
one:

* H has rank 192 over GF(8).
* The 192 x 192 parity part (columns 32 to 35) is invertible, so the
  encoder solves for parity directly.
* There is no 4-cycle: for any two layers l1, l2 and any two columns
  c1, c2 used by both, s(l1,c1) - s(l1,c2) + s(l2,c2) - s(l2,c1) is
  not 0 mod 48.

2.3 Symbol and word layout
--------------------------

Block column c holds symbols 48c + j, j = 0..47. Word w (0 to 11) of
column c holds its symbols w, w+12, w+24 and w+36 at symbol positions
0 to 3. A layer is processed as 12 row groups. Lane k of group g
handles check row 48l + g + 12k. For the column of shift s, group g
reads word w = (g + s) mod 12, and lane k takes symbol position
(rot + k) mod 4, where rot = floor(((g + s) mod 48) / 12).

3. Decoding algorithm
=====================

3.1 Message formats
-------------------

The formats are listed in the following table. All values are
unsigned, and a smaller value means a more likely symbol.

======================  =========  ======================================
Quantity                Format     Range and saturation
======================  =========  ======================================
Posterior Q(a)          8 x 6 bit  0..63, minimum 0 after every update
Deviation reliability   5 bit      0..31, saturated at 31
Check state min1, min2  5 bit      0..31, initial 31
Check state index       5 bit      edge index 0..26 within the row
Hard decision           3 bit      GF(8) element
======================  =========  ======================================

3.2 Initial posteriors
----------------------

Bit i (0 to 2) of a symbol carries three reads, r0, r1 and r2, which
form the pattern p = r0 + 2 r1 + 4 r2. The configuration table T maps
each pattern to a 5-bit entry: bit 4 is the bit's hard decision and
bits 3..0 its reliability. For symbol value a, with a_i its bit i,

  Q(a) = sum over i of (a_i != T[p_i][4]) ? T[p_i][3:0] : 0.

The minimum is 0 at the hard-decision pattern and the maximum 45. The
table after reset is listed below.

=======  ====  =======  ======  ====  =======
Pattern  Hard  Reliab.  Patt.   Hard  Reliab.
=======  ====  =======  ======  ====  =======
0        0     15       4       0     5
1        0     5        5       1     5
2        0     5        6       1     5
3        1     5        7       1     15
=======  ====  =======  ======  ====  =======

3.3 Check lane
--------------

For edge j (0 to 26, in the layer's column order) of check row m in
iteration i, with posterior Q, coefficient h, the row's stored state
from iteration i - 1 and the edge's stored hard decision z_old:

1. Natural hard decision: c_read = the lowest a with the smallest
   Q(a).
2. Permutation: Q'(x) = Q(h^-1 x) for x = 0..7.
3. Old message: R'_old(x) = 0 in iteration 0. Otherwise R_old is the
   outgoing message of section 3.4 for edge j, rebuilt from the stored
   state, and R'_old(x) = R_old(x XOR z') for x != z' and 0 at x = z',
   with z' = beta_old XOR z_old.
4. Subtraction: V(x) = Q'(x) - R'_old(x), signed.
5. Normalization: mu = min V(x), and z = the lowest x with V(x) = mu.
   V''(x) = min(63, V(x) - mu).
6. Deviations: D(d) = min(31, V''(z XOR d)) for d = 1..7.
7. Minimum tracking, for each d: if D(d) < min1(d), then
   min2(d) = min1(d), min1(d) = D(d) and index(d) = j; else if
   D(d) < min2(d), then min2(d) = D(d). Ties therefore keep the lower
   edge. The row's state starts at min1 = min2 = 31 and index = 0.
8. Row sums: beta = XOR of z over the row, and the row syndrome on the
   posteriors as read, syn = XOR of h * c_read over the row.

V'', z and c_read are kept for the row's write-back.

3.4 Message generator
---------------------

After the row's last edge, the row state (min1, min2, index, beta)
gives every edge its outgoing message. For each deviation e = 1..7,
the two-deviation column T2(e) is the smallest of max(min1(d1),
min1(d2)) over the three pairs d1 < d2 with d1 XOR d2 = e, taken in
ascending d1 and using only pairs with index(d1) != index(d2). The
first pair that reaches the smallest value names the two edges e1(e)
= index(d1) and e2(e) = index(d2). With no usable pair, T2(e) = 31 and
e1(e) = e2(e) = 31, which matches no edge.

The message to edge j, without its own edge, is

  R(e) = min( (j == index(e)) ? min2(e) : min1(e),
              (j == e1(e) or j == e2(e)) ? 31 : T2(e) ).

In the permuted domain the message is centered on z'_j = beta XOR z_j:
R'(z'_j) = 0 and R'(x) = R(x XOR z'_j) elsewhere.

The new posterior is Qn'(x) = V''(x) + R'(x), normalized by its
minimum and saturated: Qn'(x) = min(63, Qn'(x) - min Qn'). It is
written back in natural order, Q_new(a) = Qn'(h a), together with z_j
in the edge's hard-decision slot. The natural hard decision c_new of
Q_new is compared with c_read of the same edge.

3.5 Convergence and budget
--------------------------

An iteration is the four layers in order. A codeword has converged at
the end of iteration i when every row syndrome of iteration i was zero
and no write-back of iteration i changed a natural hard decision.
Because the hard decision is taken in natural order before permutation,
every row of one iteration sees the same decisions for a symbol, and
the output is a codeword of H. Decoding stops at convergence or after
B iterations, whichever comes first. The output is the natural hard
decision of each final posterior.

The first-iteration syndrome weight W of a codeword is the number of
the 192 check rows whose row syndrome syn (section 3.3, item 8) is
nonzero in iteration 0. Each row's syndrome is taken on the posteriors
as that row reads them. The decode is layered, so a row of layer l > 0
reads posteriors that layers 0 to l - 1 of iteration 0 have already
written back, and W is not the syndrome weight of the channel's hard
decisions. W is 0 to 192. It is counted for every budget B of 1 to 8,
takes no row of a later iteration, and is therefore the same at every
budget. A codeword that stops early reports the W of its iteration 0,
and one that converges at the end of iteration 0 reports 0. The
decoder reports W in the status beat (Alcester-LDPC Interface, section
3). This rule is the behaviour of release 1.3.

3.6 Saturation
--------------

The 6-bit posterior saturates at 63, and the old message subtracted
from it can reach 31, so information above the saturation level is
lost. In the model this rarely turns a decode that had reached the
right codeword away from it: one codeword in 160 at a noise level of
0.42 (model channel, read noise 0.1), none at 0.40 or 0.44. The rule is
kept because the formats are fixed, and the decoder reports such a
codeword as unconverged with failing checks.

4. Architecture
===============

4.1 Units
---------

The units are listed in the following table. Each is one module in its
own file.

=======================  =================================================
Unit                     Function
=======================  =================================================
stream_input             Input handshake, framing, configuration packets,
                         72-to-64-bit packing into the input buffer
input_converter          Three reads per bit to initial posteriors
schedule_rom             Column order, shift, coefficient and slot of each
                         edge, the half table, front- and back-end ports
hazard_control           Pending-write scoreboard, half conflict, stall
posterior_memory         Four banks in two halves, capture registers
rotator                  Four-way symbol rotation, one read and one write
check_lane (x4)          Sections 3.3 steps 1 to 8
message_generator (x4)   Section 3.4
variable_message_memory  V'', z and c_read of the two row groups in flight
check_state_memory       Row state of the 192 check rows
output_stage             Unload, full syndrome check, packing, output
                         buffer, status beat
slot_controller          Slot timer, phases, iteration count, convergence,
                         global decode enable
clock_gate, reset_sync   Wrappers of the ICG cell and the synchronizer
=======================  =================================================

4.2 Memories
------------

The nine SRAMs are listed in the following table. All are single-port,
and read data is valid only in the cycle after the read.

===================  =================  ===================================
Instance             Macro              Contents
===================  =================  ===================================
posterior_bank0..3   fakeram_256x128    Two symbols a word (section 4.3)
variable_message0,1  fakeram7_64x256    One edge of a row group a word
check_state          fakeram_256x128    One check row a word
input_buffer         fakeram_256x64     Raw reads of one codeword, 243 words
output_buffer        fakeram7_128x64    Packed hard decisions, 72 words
===================  =================  ===================================

4.3 Posterior memory
--------------------

A symbol occupies 57 bits: Q(a) at bits [6a +: 6] and the hard
decisions of its three edges at bits [48 + 3k +: 3], where slot k is
the rank of the edge's layer among the column's three layers. Symbol
positions 0 and 1 of a word sit at bits [0 +: 57] and [64 +: 57] of one
bank word, and positions 2 and 3 in the other bank of the same half.
Half 0 is banks 0 (positions 0, 1) and 1 (positions 2, 3). Half 1 is
banks 2 and 3 alike. Unused bits are written as 0.

Word w of column c lies in half (w + f(c)) mod 2, at address
6c + floor(w / 2) of both banks of that half. The half table f(c) is
chosen by the model, so each column has six words in each half, and
consecutive row groups, whose words differ in parity, mirror each
other's split.

A row group reads one word of one half in a cycle. The whole word is
written back, so the hard-decision slots of the other two layers pass
through the pipeline unchanged.

4.4 Column order and schedule
-----------------------------

Each layer processes its 27 columns in the order of the schedule
table. The nine columns that the previous layer does not use come
first. The model chooses the order of the other 18 and the half table
for the fewest stalls, and refuses an order in which a read waits on a
row group whose last edge is still in the front end (design-review
finding R3). The schedule is static, so every stall, S(B) and L(B) are
fixed numbers.

5. Pipeline
===========

5.1 Front end
-------------

The front end takes one edge a cycle for all four lanes. Its stages
are listed in the following table, with the cycle in which an edge
read in cycle I is held in each register when no stall intervenes. The
banks return the data in cycle I+1, and CAP loads it at the end of that
cycle.

=======  =====  ======================================================
Stage    Cycle  Contents
=======  =====  ======================================================
Issue    I      Address and enable at the posterior banks of one half
CAP      I+2    Capture register: the half's four symbols
S0       I+3    Rotated symbol and edge fields, one per lane (lane entry)
S1       I+4    Permuted posterior, c_read, R_old(e) of the edge
S2       I+5    V(x) = Q'(x) - R'_old(x)
S3       I+6    V''(x) and z
S4       I+7    D(d), and the minimum tracking update (cycle M) with the
                variable-message write
=======  =====  ======================================================

A read issues in cycle t only when its word has no pending write and
no posterior write of cycle t falls in its half. A word is pending
from the cycle in which its read issues until the cycle in which its
write-back is presented to the banks. The stall is computed in cycle
t - 1 from the next edge's schedule entry and the back end's next
write, and is registered in copies near each lane and each memory.

When the read of cycle t does not issue, the bank enables are low in
cycle t, and every front-end register after CAP holds at the end of
cycle t + 1 and loads again at the end of cycle t + 2. CAP loads only
at the end of a cycle that follows an issued read. The word already in
flight therefore waits in CAP exactly once, and no edge is lost or
repeated (design-review finding R1). The minimum-tracking registers
hold with the rest of the front end.

5.2 Back end
------------

A row group's back end starts from a token that travels with its last
edge. Let M be the cycle in which the last edge updates the minimum
tracking. The row state is registered at the end of M, and the back
end then runs without stall.

=======  ========  ===================================================
Stage    Cycle     Work
=======  ========  ===================================================
B0       M+1       T2, e1 and e2; variable-message read of edge 0
VM read  M+1+j     Variable-message read of edge j
B1       M+2+j     R(e) of edge j
B2       M+3+j     Qn'(x) = V''(x) + R'(x)
B3       M+4+j     Normalization and saturation
B4       M+5+j     Inverse permutation, c_new, change flag
B5       M+6+j     Write rotation into the bank input registers
Write    M+7+j     Posterior write of edge j
=======  ========  ===================================================

The back end takes each edge's coefficient, word address, half and
rotation from its own schedule pointer, never from the front end, which
is 11 or more edges ahead (design-review finding R2). Layer turnaround,
from the last edge's lane entry (S0) to the first posterior write, is
11 cycles in which the front end is not frozen. The specification's
bound is 12.

5.3 Variable-message and check-state memories
---------------------------------------------

Global row group G = 12l + g (0 to 47) writes its variable messages to
macro G mod 2 at address j, in the cycle M of each edge. Its back end
reads them in the 27 cycles right after its last write. Group G + 2
writes the same macro no earlier than 28 cycles after that last write,
so a macro is never read and written in one cycle. Each word holds 64
bits for each lane: V'' at [0 +: 48], the three hard-decision slots
with z in the edge's own slot at [48 +: 9], and c_read at [57 +: 3].

The row state of check row 48l + g + 12k is word 4G + k of the
check-state macro: min1, min2 and index of deviation d (1 to 7) at
[15(d-1) +: 15] as min1 [4:0], min2 [9:5] and index [14:10], and beta
at [105 +: 3]. The back end of group G writes its four rows in cycles
M+1 to M+4 and reads the four rows of group G + 2 (from the previous
iteration) in cycles M+5 to M+8 into a shadow register. A group's lane
takes the shadow when its first edge enters S1. Reads that only
iteration 0 would use are not issued.

5.4 Iteration end and convergence
---------------------------------

The convergence flag of an iteration is registered at the end of the
cycle of the iteration's last posterior write. The first write of the
next iteration is at least one cycle later, because its row group's
last edge reaches the minimum tracking at least 27 cycles after that
of the last group (design-review finding R7). When the flag is set, the
slot controller drops the global decode enable. From that cycle no read
or write issues, the work in flight is discarded, and the clock gates
of the lanes, rotators and message generators close until the slot's
decode phase ends. Every slot start clears the valid bits, tokens and
scoreboard (design-review finding R4).

The four lanes end the rows of a row group in the same cycle. Until
the last row group of iteration 0 has ended, the back end adds the
number of those four rows whose syndrome is nonzero, 0 to 4, to the
first-iteration weight of section 3.5. The reset and every decode start
(slot cycle 255) clear the weight, and nothing else changes it until
the next decode start. The output
stage takes it into the status word with the other status fields,
when the unload's count of failing checks is complete.

6. Slot and latency
===================

6.1 Slot phases
---------------

A slot starts two cycles after its codeword's last input beat is
accepted (the cycle of the transfer is cycle 0 of the count, so slot
cycle 0 is the transfer cycle plus 2). It has three phases of fixed
length.

==========  =======================  ================================
Phase       Slot cycles              Work
==========  =======================  ================================
Load        0 to 255                 Input buffer to posterior memory
Decode      256 to 255 + D(B)        B iterations or fewer
Unload      256 + D(B) to S(B) - 1   Hard decisions, syndrome check,
                                     output buffer, status
==========  =======================  ================================

S(B) = 256 + D(B) + 224. D(B) is the decode-relative cycle of the last
posterior write of iteration B, plus one, as the model computes it; it
is listed in section 6.3. The load must finish by slot cycle 255 and
the unload by S(B) - 1; both are checked by assertions.

The unload does not start while any beat of the previous codeword's
output is still waiting at the output port. Each cycle of that wait
moves the end of the slot, and so the start of the next slot, one
cycle later.

A codeword that converges before its budget stops the decode clock
gate and waits out the rest of its decode phase, so its slot keeps the
length S(B). Standard-cell power in that wait is 6.5% of the power in a
full decode (2.21 mW against 33.97 mW at TT, limit 15%), measured from
the testbench's workload activity on the final netlist with its
extracted wires (own idle-power check on run
``6_final.bfdc96f7677096fb`` of release 1.2.1; 6.7% in release 1.2 and
4.8% in release 1.1).

6.2 Latency
-----------

The first output beat of a codeword is valid at slot cycle S(B) + 2.
With the two cycles from the last input beat to slot cycle 0, the
latency from the last input beat to the first output beat is

  L(B) = S(B) + 4 cycles,

as long as the host transfers each codeword's status beat within the
bound of Alcester-LDPC Interface, section 3.

6.3 Slot lengths
----------------

The slot and latency for every budget are listed in the following
table, as computed by the model's pipeline simulation
(``python3 -m model.gen_tables``) for the tables of section 2.2. The
first iteration has 46 stalls and every later one 48, all of one
cycle, and no read ever waits on a pending write, so
D(B) = 1,296 B + stalls + 40.

==  ======  ======  ======  ======  ==============
B   D(B)    S(B)    L(B)    Stalls  Throughput
==  ======  ======  ======  ======  ==============
1   1,382   1,862   1,866   46      3,135 Mb/s
2   2,726   3,206   3,210   94      1,821 Mb/s
3   4,070   4,550   4,554   142     1,283 Mb/s
4   5,414   5,894   5,898   190     990 Mb/s
5   6,758   7,238   7,242   238     807 Mb/s
6   8,102   8,582   8,586   286     680.2 Mb/s
7   9,446   9,926   9,930   334     588 Mb/s
8   10,790  11,270  11,274  382     518 Mb/s
==  ======  ======  ======  ======  ==============

At B = 6 the slot is 3 cycles inside the 8,585 cycles that the
specification's 680 Mb/s allows. Because a word's half alternates with
the row group, every row group takes at least one half-conflict stall
whatever the half table, so 48 an iteration is the floor for this
pipeline.

7. Clocking and reset
=====================

Every register is in the ``core_clk`` domain. rst_n is asserted
asynchronously and released through reset_sync. Control registers take
a synchronous reset from a pipelined, replicated reset tree. Datapath
registers have none. While the tree is asserted, every clock gate in
front of a control register is forced on and every SRAM enable is held
low. In test_mode, reset_sync is bypassed so that the reset is
controlled from rst_n. The handshake outputs s_axis_tready and
m_axis_tvalid are gated with reset_sync's output and the tree's root,
so they fall with rst_n, before the leaf is asserted (Alcester-LDPC
Interface, section 5).

Each check lane and message generator also gates its row-state
registers, which load once a row group (design-review finding R18).
These gates front datapath registers only, so the reset does not force
them on. Each takes ``core_clk``, so that every register sits one gate
deep as the rest of the lane does. Where a set's load condition can
hold while the front or decode gate is shut, its gate also takes that
gate's enable, so the set loads on exactly the edges where it did
before. The derived set follows the shadow row two edges later, so its
gate opens only for the two front edges after each shadow load or
clear. On the other front edges the derived set would only load the
value it holds, so its values are the same as before. The gates are
listed in the following table.

===================  ======================================  =============================================
Gate                 Opens on                                Registers
===================  ======================================  =============================================
shadow_row_gate      front enable and shadow_load            shadow_row (108)
shadow_derived_gate  front enable, and a shadow load or a    shadow_column, shadow_flags,
                     clear 1 or 2 front edges before         shadow_first_message (154)
current_gate         front enable and edge 0 of a group at   current_row, current_column,
                     S0                                      current_flags (227)
state_gate           row_done                                check_state_data (108)
group_gate           decode enable and copy_pending          group_row, group_column (213)
===================  ======================================  =============================================

The timing targets of the clock are listed in the following table. The
hold target keeps 6 ps of slack over the hold uncertainty in every mode
and at every corner, because the controller's flat timing can read hold
inside the macro 4 to 6 ps worse than the macro alone, and that margin
is kept inside the macro (Alcester-LDPC Integration, section 5.3).

============================  ======================================
Target                        Value
============================  ======================================
Clock                         0.888 ns at SS, 0.63 V, 100 C
Setup uncertainty             27 ps
Hold uncertainty              8 ps
Hold slack                    at least 6 ps, every mode and corner
Skew over every sink          at most 80 ps
============================  ======================================

8. Size
=======

The lane count is 4. The posterior memory holds only the 4-lane
layout: 3 lanes would need 576 words of three symbols, against the 512
words of the two halves.

The synthesis of the complete RTL counts 79,458 cells and 9,638 um2 of
standard cells at 4 lanes, against a first estimate of 50,000 cells
and 7,250 um2. The planned size is therefore corrected to 80,000 standard
cells. The lanes and message generators are 42,984 of those cells, the
input converter and output stage another 22,731, and 11,266 cells are
the inverters on flop outputs, because every ASAP7 scan flop has only
a QN output. An earlier count of 67,153 cells came from a netlist in
which synthesis had dropped every inversion, and is void
(``runs/synth_no_inverters.rst``). The per-unit counts are recorded
in ``runs/first_synthesis.rst``. Release 1.1 synthesized to 79,573
cells and 9,670 um2, and release 1.2, whose row-state gates replace the
enable multiplexers, to 74,889 cells and 9,240 um2. Release 1.2.1
synthesized to 74,832 cells and 9,234 um2 (``1_synth.1b8b801a95abf17a``).

9. Floorplan
============

The core is sized at 53% utilization, standard-cell plus macro area
over core area at the floorplan, with a 2:1 aspect and the long side
east-west. The macro area is 11,198 um2. The outline was fixed at RTL
freeze for the netlist of release 1.1 (53.04%) and is kept for every
later netlist, so that the controller's floorplan takes each release
unchanged. The netlist of release 1.2 is smaller by the enable
multiplexers that its row-state gates replace (section 7), and fills
51.96% of the outline. Section 8 of the plan is
completed from the first synthesis (see ``doc/floorplan.rst``).
