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
tready are both 1. Both streams follow AXI4-Stream. The decoder never
drops m_axis_tvalid before the transfer of a valid beat.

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
count of discarded codewords is reported in the next status beat.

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

* while the reset tree is asserted (section 5);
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
[0]        Converged: the decode stopped at convergence (section 3.5 of
           the specification)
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
           is taken into the status word, and cleared, in the third cycle
           of the slot's unload phase (or of its wait); a discard closed
           from that cycle on is reported in the next status beat
[47:40]    Reserved, 0
[63:48]    Slot count since reset, modulo 65,536 (0 for the first codeword)
=========  ===============================================================

The first-iteration syndrome weight in [31:24] is the field of release
1.3, and in release 1.2 these bits read 0. Its rule is given in
section 3.5 of the specification. It is valid in every status beat,
for every budget and for a codeword that stops early. A reset in
mid-slot loses the codeword being decoded with its status beat and
clears the count. A configuration packet changes the weight only
through the table of the codewords that it applies to (section 2.2).

The first output beat of a codeword is valid L(B) cycles after the
cycle in which its last input beat is transferred (section 6 of the
specification). The beats that follow leave one a cycle while
m_axis_tready is 1. The fixed latency holds as long as the host accepts
all 73 beats of each codeword within one slot. If a beat of the previous
codeword has not been transferred by the start of the cycle in which a
slot's unload phase is due, the unload waits, the slot ends later by
the length of the wait, and
the first beat of that codeword leaves L(B) plus the wait after its
last input beat. The later slots move by the same amount, which the
s_axis_tready hold-off on the next last beat absorbs.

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
rst_n is low. The tree's leaf is asserted after E1, and from the cycle
after E1 s_axis_tready and m_axis_tvalid are 0. Beats transferred at
E0 and E1 can be lost. Every output beat not yet transferred, the
codeword being received and the codeword being decoded are lost. The
configuration returns to its reset values.

Let R0 be the first rising edge at which rst_n is high again. The leaf
is released after R3, and s_axis_tready is 1 from the cycle after R4,
so a beat offered in that cycle is transferred at R5. The first
codeword after a reset is framed from its first beat; beats that
belong to a codeword cut by the reset are discarded as in section 2.1.

In test_mode, reset_sync is bypassed, so the tree follows rst_n with
the two pipeline stages only. s_axis_tready and m_axis_tvalid are then
also held at 0 by rst_n itself for as long as it is low, whatever the
scan chains hold, because a scan shift inside reset can load any value
into the tree and into the registers behind the ports. In functional
use scan_en is 0, and both ports fall from the tree as described above.

6. Registers
============

The block has no register port. All its settings arrive in
configuration packets (section 2.2), and all its results leave in the
status beat (section 3).
