=====================================
Alcester-LDPC Interface
=====================================

1. Ports
========

The block has one clock and one reset. Its ports are listed in the
following table. Every register is clocked by ``clk``.

===============  ===  =====  =====  ==========================================
Port             Dir  Width  Edge   Function
===============  ===  =====  =====  ==========================================
clk              in   1      south  Core clock, SDC clock ``core_clk``
rst_n            in   1      south  Reset, active low, asynchronous assertion
test_mode        in   1      south  Scan test mode, 0 in functional use
scan_en          in   1      south  Scan shift enable, 0 in functional use
scan_in          in   8      south  Scan chain inputs
scan_out         out  8      south  Scan chain outputs
s_axis_tdata     in   72     west   Soft reads, or a configuration word
s_axis_tuser     in   1      west   1 marks a configuration packet
s_axis_tlast     in   1      west   Last beat of a codeword
s_axis_tvalid    in   1      west   Input handshake
s_axis_tready    out  1      west   Input handshake
m_axis_tdata     out  64     east   Hard decisions, or the status word
m_axis_tuser     out  1      east   1 marks the status beat
m_axis_tlast     out  1      east   1 on the status beat
m_axis_tvalid    out  1      east   Output handshake
m_axis_tready    in   1      east   Output handshake
===============  ===  =====  =====  ==========================================

A transfer takes place at a rising edge of ``clk`` at which tvalid and
tready are both 1. Both streams follow AXI4-Stream. Outside a reset,
the decoder never drops m_axis_tvalid before the transfer of a valid
beat.

2. Input stream
===============

2.1 Codeword beats
------------------

A beat with s_axis_tuser = 0 is a codeword beat. Beat b (0 to 215) of a
codeword carries symbols 8b to 8b + 7. Symbol 8b + k occupies
tdata[9k +: 9], and bit i of the symbol occupies [3i +: 3] of those nine
bits, with read r0 in the lowest bit. The stream_input unit packs the
72-bit beats back to back into 64-bit words of the input buffer, so a
codeword fills 243 words.

A codeword is valid only when s_axis_tlast is 1 on its 216th codeword
beat and on no earlier one. The outcome of other framings is listed in
the following table. A discarded codeword starts no slot, and the
count of discarded codewords is reported in the status beat of the
first slot whose count is taken after it (section 3).

=====================================  ======================================
Framing                                Outcome
=====================================  ======================================
tlast on beat 216                      Valid codeword, a slot is started
tlast on beat n < 216                  Discarded; the next beat is beat 1
No tlast on beat 216                   Discarded, together with every
                                       following codeword beat up to and
                                       including the next one with tlast
=====================================  ======================================

After a reset in mid-codeword, the beats that the host still sends
with the old codeword's tlast are framed as a new codeword. They are
fewer than 216 and discarded whenever at least one beat of the old
codeword was transferred before the reset, and framing starts afresh
with the beat after that tlast. An overlong codeword counts as one
discard, at its 216th beat.

2.2 Configuration packet
------------------------

A beat with s_axis_tuser = 1 is a configuration packet of one beat.
s_axis_tlast is ignored on it. It does not count as a codeword beat,
and it may arrive between any two codeword beats. Its fields are listed
in the following table. Reserved bits are ignored.

=============  ======================================================
Bits           Field
=============  ======================================================
[2:0]          Iteration budget minus one (budget 1 to 8)
[7:3]          Reserved
[8+5p +: 5]    Table entry T[p] for read pattern p = 0..7 (bits 8..47):
               bit 4 the hard decision, bits 3..0 the reliability
[71:48]        Reserved
=============  ======================================================

A packet takes effect for every codeword whose first beat is
transferred after it. The budget and the table are latched at a
codeword's first beat and travel with that codeword, so a packet
accepted during a codeword or during its decode never changes it.
After reset the budget is 6 and the table is that of the
specification's section 3.2.

2.3 s_axis_tready
-----------------

s_axis_tready does not depend on s_axis_tvalid, tdata, tuser or tlast.
It is low in these cases:

* during a reset, from the fall of rst_n until the release given in
  section 5;
* on the 216th codeword beat of a codeword (the beat that would close
  it), until the codeword's slot can start exactly as the previous slot
  ends, that is, until the previous slot has at most two cycles left;
* from the transfer of a valid codeword's last beat until the
  input_converter has read the last word of that codeword from the
  input buffer in slot cycle 242, so tready is high again from slot
  cycle 243 (245 cycles after the last beat);
* for one cycle after each codeword beat 8k (k = 1 to 26) that carries
  no tlast, because eight 72-bit beats fill nine words of the
  single-port input buffer and the ninth word is written in that cycle.

It is 1 in every other cycle.

With the previous slot's timing, the closing beat of a codeword is
accepted at the earliest four cycles before the first output beat of
the previous codeword.

A configuration packet offered while tready is low waits like any beat.

3. Output stream
================

Each codeword gives 73 beats. Beats 0 to 71 carry the natural hard
decisions of information symbols 0 to 1535: symbol n occupies bits
[3n +: 3] of the 4,608-bit payload, and beat q carries payload bits
[64q +: 64]. m_axis_tuser and m_axis_tlast are 0 on them. Beat 72 is
the status beat, with m_axis_tuser and m_axis_tlast set. Its fields are
listed in the following table.

=========  ===============================================================
Bits       Field
=========  ===============================================================
[0]        Converged: the rule of section 3.5 of the specification held
           at the end of the last iteration performed, the budget's last
           included
[1]        Checks pass: all 192 checks hold on the output hard decisions
[3:2]      Reserved, 0
[7:4]      Iterations performed, 1 to 8
[11:8]     Iteration budget of the codeword, 1 to 8
[15:12]    Reserved, 0
[23:16]    Number of failing checks, 0 to 192
[31:24]    First-iteration syndrome weight: the number of check rows whose
           row syndrome was nonzero in iteration 0, 0 to 192 (section 3.5
           of the specification)
[39:32]    Codewords discarded for framing, saturating at 255. The count
           is taken into the status word, and cleared, two cycles after
           the cycle in which the slot's unload falls due, whether the
           unload starts in that cycle or waits. A discard decided by a
           beat transferred in that cycle or later (section 2.1) is
           reported in the next slot's status beat
[47:40]    Reserved, 0
[63:48]    Slot count since reset, modulo 65,536 (0 for the first codeword)
=========  ===============================================================

The first-iteration syndrome weight in [31:24] is the field of release
1.3, and in releases 1.2 and 1.2.1 these bits read 0. Its rule is given in
section 3.5 of the specification. It is valid in every status beat,
for every budget and for a codeword that stops early. A reset in
mid-slot loses the codeword being decoded with its status beat. A
configuration packet changes the weight only through the table of the
codewords that it applies to (section 2.2).

The first output beat of a codeword is valid L(B) cycles after the
cycle in which its last input beat is transferred (section 6 of the
specification). The beats that follow leave one a cycle while
m_axis_tready is 1. A slot's unload falls due in slot cycle
256 + D(B) (section 6.1 of the specification). If a beat of the
previous codeword, its status beat included, has not been transferred
by the start of that cycle, the unload waits, the slot ends later by
the length of the wait, and the first beat of that codeword leaves
L(B) plus the wait after its last input beat. The later slots move by
the same amount, which the s_axis_tready hold-off on the next last beat
absorbs.

The latency therefore stays fixed as long as the host transfers the
status beat of each codeword at most D(B') + 253 cycles after the cycle
in which that codeword's first output beat is valid, where B' is the
budget of the next codeword. This bound holds when the next slot starts
as this one ends, and a later start of the next slot extends it by the
same number of cycles. It is 226 cycles shorter than the next slot, so
a host that takes each codeword's 73 beats within one slot can still
delay the codewords that follow.

4. Shared resources
===================

Where two requests can meet on one memory or register, the outcome is
listed in the following table.

==========================  ==============================================
Resource                    Outcome
==========================  ==============================================
Input buffer                Writes from the stream and reads by the
                            converter never meet: tready is held low from
                            a last beat until the converter's last read
Posterior banks             Load, decode and unload are separate phases.
                            In decode, a read of a word with a pending
                            write, or of the half written in that cycle,
                            waits (stall)
Variable-message macros     Never read and written in one cycle
Check-state macro           The back end writes four rows, then reads
                            four, in distinct cycles
Output buffer               The unload waits until the previous
                            codeword's status beat has been transferred
Configuration registers     A packet and a codeword's first beat are
                            never in one cycle; the packet applies from
                            the next first beat
==========================  ==============================================

5. Reset
========

rst_n is asserted asynchronously. It reaches the control registers
through reset_sync, which has two stages, and a reset tree of two
pipeline stages. Let E0 be the first rising edge of ``clk`` at which
rst_n is low. The tree's leaf is asserted after E1.

The fall of rst_n clears reset_sync at once (in test_mode its output
is rst_n itself), and a gate at each of s_axis_tready and m_axis_tvalid
holds the port at 0 from then until the leaf takes over, whatever the
scan chains hold. The tree's root keeps both ports at 0 at E1 of a
reset that is low at E0 only. Because the decoder counts a transfer
only from the values at its ports, no beat is transferred at E0 or at
any later edge of the reset, and the decoder sees exactly the transfers
that the host sees. A beat transferred before E0 belongs to a codeword
that the reset cuts and is lost with it. Every output beat not yet
transferred, the codeword being received and the codeword being decoded
are lost. The configuration returns to its reset values, and the
discard count, the slot count and the first-iteration weight restart
from 0.

In functional mode the fall of rst_n is asynchronous. It reaches both
ports through reset_sync's clear, from the south edge to the west and
east ones, in at most 360 ps at SS in the sign-off run of release 1.2.1,
and the func timing models carry this arc. Sign-off bounds the path at
two periods (Alcester-LDPC Integration, section 5.1), so a fall within
rst_n's 355 ps input budget after an edge holds both ports at 0 from the
second edge after it. For the ports to read 0 at E0 as well, rst_n must
fall at least 805 ps before E0, counted like the port budgets from the
mean clock arrival at the registers, which leaves 83 ps after the edge
before E0. After a later fall, E1 is the first edge at which both ports
read 0, and a beat transferred at E0 is lost with its codeword. In
test_mode rst_n is timed like the other test inputs, within the budgets
of shift and capture.

Let R0 be the first rising edge at which rst_n is high again. The leaf
is released after R3, and s_axis_tready is 1 from the cycle after R4,
so a beat offered in that cycle is transferred at R5. The first
codeword after a reset is framed from its first beat. Beats that
belong to a codeword cut by the reset are discarded as in section 2.1.

In test_mode, reset_sync is bypassed, so the tree follows rst_n with
the two pipeline stages only. The leaf is then released after R1,
s_axis_tready is 1 from the cycle after R2, and the first beat is
transferred at R3.

6. Registers
============

The block has no register port. All its settings arrive in
configuration packets (section 2.2), and all its results leave in the
status beat (section 3).
