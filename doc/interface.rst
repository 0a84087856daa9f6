==================================
Nahcolite-CDEC Ports and Registers
==================================

Nahcolite-CDEC (module ``cdec``) decodes CRC-aided polar candidates of NR
downlink control and turbo-coded LTE paging and system-information blocks.
A block enters on the LLR stream as one header beat followed by its data
beats, and it leaves on the decoded stream as payload beats followed by one
status beat. Blocks leave in the order in which their headers arrived.
Firmware configures four polar code slots and reads counters through a
daisy-chained register ring, which runs on its own clock.


--------
1 Ports
--------

The block has the ports listed below. The value in reset is the value driven
while the port's own clock domain is in reset (section 8).

================  ===  =====  ========  ========  ==========================================================
Port              Dir  Width  Clock     In reset  Description
================  ===  =====  ========  ========  ==========================================================
clk               in   1      n/a       n/a       Core clock
rst_n             in   1      clk       n/a       Core reset, active low, may be asserted asynchronously
llr_data          in   64     clk                 Eight 8-bit LLRs or a header, LLR j in bits [8j+7:8j]
llr_header        in   1      clk                 The beat is a header
llr_valid         in   1      clk                 The source offers a beat
llr_ready         out  1      clk       0         The block takes the beat, driven by a flop
dec_data          out  32     clk                 Payload bits or status fields
dec_valid         out  1      clk       0         The block offers a beat
dec_last          out  1      clk                 The beat is the status beat of a block
dec_crc_ok        out  1      clk                 Copy of the CRC result on the status beat, 0 on payload beats
dec_tag           out  4      clk                 Tag of the block, on every beat
dec_ready         in   1      clk                 The receiver takes the beat
ring_clk          in   1      n/a       n/a       Register ring clock, asynchronous to clk
ring_rst_n        in   1      ring_clk  n/a       Ring reset, active low, may be asserted asynchronously
ring_in_data      in   8      ring_clk            Ring byte from the previous node
ring_in_valid     in   1      ring_clk            The ring byte is valid
ring_out_data     out  8      ring_clk            Ring byte to the next node
ring_out_valid    out  1      ring_clk  0         The ring byte is valid
scan_en           in   1      n/a       n/a       Scan shift enable
scan_mode         in   1      n/a       n/a       Scan test mode
scan_in           in   17     n/a       n/a       Scan chain inputs, chains 0 to 15 on clk, chain 16 on ring_clk
scan_out          out  17     n/a       n/a       Scan chain outputs, 0 in the RTL and driven by the chains after scan insertion
================  ===  =====  ========  ========  ==========================================================

``dec_data``, ``dec_last``, ``dec_crc_ok``, ``dec_tag`` and ``ring_out_data``
are undefined while their valid signal is 0, and the receiver must not rely on
them.

Port timing is set by the delays below, counted from the mean clock arrival at
the port registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output carries 10 fF. The ECO revision differs only in the two delays of the
last column.

====================  ========  ===========  ============  =============
Ports                 Clock     Input delay  Output delay  ECO revision
====================  ========  ===========  ============  =============
``llr_*``             clk       500 ps       500 ps        input 555 ps
``dec_*``             clk       500 ps       500 ps        output 611 ps
``ring_*``            ring_clk  5 ns         5 ns          unchanged
``scan_*``, resets    both      50 %         50 %          unchanged
====================  ========  ===========  ============  =============

Every output is driven directly by a flop. Every input is captured in a flop
next to its pin, except ``dec_ready``, which drives the load enable of the
output register within the same cycle.


----------------------
2 Clocks and Modes
----------------------

The block has two clocks and two modes, which are given below. Clock names
equal their port names.

=====  ==========  ===============  =======  =========  ============================
Mode   clk period  ring_clk period  scan_en  scan_mode  Use
=====  ==========  ===============  =======  =========  ============================
func   1,111 ps    10 ns            0        0          Decoding and register access
shift  10 ns       10 ns            1        1          Scan shift
=====  ==========  ===============  =======  =========  ============================

The two clocks are asynchronous in ``func`` mode. The clock uncertainty is
35 ps for setup and 8 ps for hold in both modes. While ``scan_mode`` is 1, each
reset pin drives its domain's reset directly, the reset synchronizers are
bypassed and every clock gate is open. Decoding with ``scan_mode`` = 1 is
therefore not a function of the block, and ``scan_mode`` must be 0 in
functional operation.


--------------------
3 LLR Input Stream
--------------------

3.1 Handshake
~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``clk`` at which ``llr_valid`` and
``llr_ready`` are both 1. The block samples ``llr_data`` and ``llr_header``
only at such edges, so the source may change or withdraw a beat that has not
been taken. Every beat that is taken is either stored or discarded by one of
the rules of section 7, and none is taken twice.

An LLR is an 8-bit two's complement value. A positive value means that the
code bit is more likely 0. The input clamps -128 to -127.

3.2 Header Beat
~~~~~~~~~~~~~~~

A beat with ``llr_header`` = 1 starts a block. Its ``llr_data`` holds the
fields below.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
[1:0]    code        0 polar, 1 turbo, 2 and 3 invalid
[3:2]    slot        Polar configuration slot 0 to 3, ignored for turbo
[7:4]    tag         Returned on ``dec_tag`` with every beat of the block
[19:8]   k           K, the number of payload bits plus the 24 CRC bits
[23:20]  n_log2      Polar log2 N, ignored for turbo
[27:24]  iterations  Turbo full iterations, ignored for polar
[43:28]  rnti        Polar RNTI that masks the last 16 CRC bits, ignored for turbo
[63:44]  reserved    Written as 0 and ignored
=======  ==========  ===========================================================

The header is checked as it is taken. The checks and the error code of each
are listed below. When several checks fail, the lowest error code is reported.
A block whose header fails a check is an error block (section 7).

=====  =================================================================  ==========
Code   Failing check                                                      Error code
=====  =================================================================  ==========
any    code is 2 or 3                                                     1
polar  n_log2 is outside 5 to 9                                           1
polar  k is outside 25 to 2^n_log2                                        1
polar  the slot's VALID bit is 0                                          2
polar  k or n_log2 differs from the slot's SLOT_CFG value                 2
turbo  k is not an LTE QPP size of at most 2,048                          1
turbo  iterations is 0 or above 8                                         1
=====  =================================================================  ==========

The LTE QPP sizes up to 2,048 are 40 to 512 in steps of 8, 528 to 1,024 in
steps of 16 and 1,056 to 2,048 in steps of 32.

3.3 Polar Data Beats
~~~~~~~~~~~~~~~~~~~~

A polar candidate has N/8 data beats, with N = 2^n_log2. LLR i is the channel
LLR of code bit i of the mother code. It is carried in data beat i/8 (integer
division), lane i mod 8.

3.4 Turbo Data Beats
~~~~~~~~~~~~~~~~~~~~

A turbo block has 3K/8 + 2 data beats (770 at K = 2,048). The three streams
d0 (systematic), d1 (parity 1) and d2 (parity 2) follow each other, and two
tail beats carry the 12 trellis termination LLRs. The beats are ordered as
follows.

========================  ==========================================================
Data beats                Content
========================  ==========================================================
0 to K/8 - 1              d0[0] to d0[K-1], d0[i] in lane i mod 8 of beat i/8
K/8 to 2K/8 - 1           d1[0] to d1[K-1]
2K/8 to 3K/8 - 1          d2[0] to d2[K-1]
3K/8 (tail beat A)        Lanes 0 to 3 hold d0[K] to d0[K+3], lanes 4 to 7 hold d1[K] to d1[K+3]
3K/8 + 1 (tail beat B)    Lanes 0 to 3 hold d2[K] to d2[K+3], lanes 4 to 7 are ignored
========================  ==========================================================

The tail LLRs follow the LTE termination order. In the table below, x and z
are the systematic and parity bits of the first constituent encoder, and x'
and z' those of the second.

======  =========  =========  =========  =========
Stream  [K]        [K+1]      [K+2]      [K+3]
======  =========  =========  =========  =========
d0      x_K        z_K+1      x'_K       z'_K+1
d1      z_K        x_K+2      z'_K       x'_K+2
d2      x_K+1      z_K+2      x'_K+1     z'_K+2
======  =========  =========  =========  =========

3.5 Flow Control
~~~~~~~~~~~~~~~~

Beats pass through an input register and a two-entry skid buffer.
``llr_ready`` falls when these fill because the beat at their head can be
neither stored nor discarded, and the source holds its beat until it is taken.
The block holds at most three blocks, counting the one at the engine, and
stores at most three polar candidates or one turbo block. A header beat waits
while three blocks are held. An error block holds one of these places, so that
its status beat leaves in order, but it stores no data.

The engine decodes one block at a time. A polar or turbo block leaves its
place when the output unit has read its last result word, and a turbo block
frees the channel RAMs at the same time. An error block leaves when the output
unit takes its descriptor. The result of a polar candidate is handed to a
result stage when its last node ends, and the engine starts the next candidate
3 cycles later, while the result is still being sent. That candidate records
no decoded bits until the output unit has read the previous payload. A turbo
block fills all three channel RAMs, so its first data beat waits until no
other block is stored, and the data beats of the following block wait until
the turbo block has been released.

The output unit holds four result words besides the output register and the
skid register behind it. When ``dec_ready`` stays 0, a block whose result
words do not fit there keeps its place, and the input fills behind it. The
input register and the skid buffer then hold three beats of the next block,
and ``llr_ready`` stays 0 until the output moves again. The table below gives
the beats that the input takes from reset with ``dec_ready`` held at 0 and
candidates of one slot offered at full rate.

==========================  =====  ==========================================================  ============
Candidates                  Beats  Taken                                                       STATUS
==========================  =====  ==========================================================  ============
N = 64, two payload beats   39     four candidates, then the header and two data beats          0x00000211
N = 32, one payload beat    28     five candidates, then the header and two data beats          0x00000211
==========================  =====  ==========================================================  ============

A turbo block whose ceil(K/32) result words fit in the output unit (K up to
192) is released while its status beat still waits, so the data beats of the
following candidates are then taken whole.

``llr_ready`` also falls while the engine reads the channel RAM that the next
beat is written to, because the engine has priority on the channel RAMs. The
root stage of a polar candidate reads channel RAMs 0 and 1 in each of the N/16
cycles of its f step and of its g step. The two steps run back to back when
the left half of the code is one R0 node, and ``llr_ready`` can then stay 0
for up to N/8 + 7 cycles (71 at N = 512).


------------------------
4 Decoded Output Stream
------------------------

4.1 Handshake
~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``clk`` at which ``dec_valid`` and
``dec_ready`` are both 1. Once ``dec_valid`` is 1, the beat and ``dec_valid``
stay unchanged until the beat is taken. A core reset is the one exception
(section 8.1). ``dec_ready`` may change in any cycle, and ``dec_valid`` may be
0 between two beats of one block.

4.2 Payload Beats
~~~~~~~~~~~~~~~~~

A decoded block has A = K - 24 payload bits, sent on ceil(A/32) payload beats
(64 at K = 2,048). Payload bit i is bit i mod 32 of beat i/32. The unused bits
of the last payload beat are 0. Payload beats have ``dec_last`` = 0 and
``dec_crc_ok`` = 0. An error block has no payload beats.

For polar, the payload bits are c_0 to c_A-1, where c_0 to c_K-1 are the K
information bits of the selected path in their original order (section 4.4).
For turbo, they are b_0 to b_A-1, where b_0 to b_K-1 are the hard decisions
of the last half-iteration in natural order.

4.3 Status Beat
~~~~~~~~~~~~~~~

Every block, error blocks included, ends with one status beat, which has
``dec_last`` = 1 and ``dec_crc_ok`` equal to its crc_ok field. Its
``dec_data`` holds the fields below.

=======  ============  =========================================================
Bits     Field         Meaning
=======  ============  =========================================================
[0]      crc_ok        1 if the CRC check passed, 0 for error blocks
[1]      error         1 for an error block
[3:2]    error_code    0 none, 1 header field out of range, 2 slot mismatch or slot not valid, 3 length
[5:4]    code          code field of the header, as received
[17:6]   k             k field of the header, as received
[21:18]  tag           tag field of the header
[25:22]  iterations    Turbo full iterations run, equal to the header's count, and 0 for polar and error blocks
[31:26]  reserved      0
=======  ============  =========================================================

4.4 CRC Checks
~~~~~~~~~~~~~~

A polar block passes the NR check (CRC24C, generator 0x1B2B117 including the
x^24 term) when an LFSR that starts at 0 and is fed, in this order, 24 ones,
the bits c_0 to c_K-25, and the 24 CRC bits c_K-24 to c_K-1 holds 0 at the
end. Before they enter the LFSR, the last 16 CRC bits are XORed with the
header's rnti field, rnti bit 15 with c_K-16 and rnti bit 0 with c_K-1.

The decoder finds the information bits of a path in decoding order, as
c'_0 to c'_K-1. When the slot's IL bit (section 6.3) is 1 and K is at most
164, the block undoes the K-bit interleaver of NR downlink control (TS 38.212,
section 5.3.1.1, with I_IL = 1), under which the transmitter sent
c'_k = c_Pi(k). Otherwise c_k = c'_k. The pattern Pi is Pi_IL_max of TS
38.212, Table 5.3.1.1-1, shortened to K. Its entries of at least 164 - K are
kept in table order, and 164 - K is subtracted from each (at K = 64, Pi(0) to
Pi(3) are 1, 4, 6 and 8).

A turbo block passes the LTE check (CRC24A, generator 0x1864CFB) when an LFSR
that starts at 0 and is fed b_0 to b_K-1 holds 0 at the end. The check is made
in the output unit.


-----------------
5 Register Ring
-----------------

5.1 Frames
~~~~~~~~~~

The ring carries frames of eight bytes, sent on eight consecutive
``ring_clk`` cycles with ``ring_in_valid`` = 1 and byte 0 first. Frames may
follow each other without an idle cycle. The bytes are listed below.

====  ===================================================================
Byte  Content
====  ===================================================================
0     Node address
1     Command: 0x01 read, 0x02 write, or a status (bit 7 set) in a response
2     Register address [15:8]
3     Register address [7:0]
4     Data [31:24]
5     Data [23:16]
6     Data [15:8]
7     Data [7:0]
====  ===================================================================

The node counts bytes from the first valid byte after its reset, and every
eight valid bytes form a frame. A cycle with ``ring_in_valid`` = 0 inside a
frame ends that frame early. The partial frame is forwarded unchanged, no
access is made, and the next valid byte starts a new frame.

5.2 Forwarding and Responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every byte and its valid bit pass to ``ring_out`` with a fixed latency of 16
``ring_clk`` cycles. A byte sampled on ``ring_in_data`` at rising edge e is
driven on ``ring_out_data`` from edge e + 15, so that the next node samples it
at edge e + 16.

A frame is a request to this node when byte 0 equals the node address
(parameter ``NODE_ADDRESS``, 0x2C by default) and byte 1 is 0x01 or 0x02.
The access starts once byte 7 has arrived. The node replaces the request in
place by its response as the frame leaves. Bytes 0, 2 and 3 are unchanged,
byte 1 carries the status, and bytes 4 to 7 carry the read data after a read
answered 0x81, 0 after a read answered with any other status, and the written
data after a write. Every other frame passes unchanged, including responses
(byte 1 bit 7 set), frames for other nodes and frames for this node with
another command.

The status is fixed when byte 1 leaves, 9 ``ring_clk`` cycles after byte 7
arrived. The status codes are listed below.

======  =============  ===========================================================
Status  Name           Meaning
======  =============  ===========================================================
0x81    read ok        Read data is valid
0x82    write ok       The register holds the written data
0x83    busy           The slot is locked and nothing was written
0x84    core in reset  The request met a core reset. A write may or may not have taken effect, and a read had no side effect
0x85    bad address    Unmapped or unaligned address, or a write to a read-only register. Nothing was written
0x86    timeout        The core did not answer in time. A write may or may not have taken effect
======  =============  ===========================================================

A timeout does not occur while ``clk`` runs at its ``func`` period and the
core is out of reset. The node decides 0x85 from the address alone, so it
answers 0x85 also while the core is in reset.


-------------
6 Registers
-------------

6.1 Register Map
~~~~~~~~~~~~~~~~

Registers are 32 bits wide at byte addresses, as listed below. Unused bits of
SLOT_CFG and of the read-only registers read as 0, and writes to them are
ignored. The reset column gives the effect of a
core reset. A ring reset changes no register.

================  ===============  ======  ==========  =============================================
Address           Name             Access  Core reset  Content
================  ===============  ======  ==========  =============================================
0x0000            ID               RO      n/a         0x43444543
0x0004            STATUS           RO      see below   Block state (section 6.2)
0x0008            BLOCKS           RO      0           Status beats taken, wraps at 2^32
0x000C            CRC_FAIL         RO      0           Status beats taken with crc_ok = 0 and error = 0
0x0010            HDR_ERR          RO      0           Status beats taken with error = 1
0x0020 + 4s       SLOT_CFG[s]      RW      kept        Polar slot s, s = 0 to 3 (section 6.3)
0x1000 + 4a       SCHED[a]         RW      kept        Schedule word a, a = 0 to 255 (section 6.4)
================  ===============  ======  ==========  =============================================

The counters count status beats taken on the output. SLOT_CFG
and SCHED have no reset at all, so their contents after power-up are
undefined. Firmware writes all four SLOT_CFG registers, with VALID = 0 for
unused slots, before the first header is sent.

ID is answered by the ring node itself, so a read of ID answers 0x81 at any
time. While the ring node sees the core in reset, a read of STATUS answers
0x81 with CORE_RESET = 1 and all other fields 0, and every other request to a
mapped address answers 0x84.

6.2 STATUS
~~~~~~~~~~

STATUS holds the fields below.

======  ==========  ===========================================================
Bits    Field       Meaning
======  ==========  ===========================================================
[0]     DECODING    A block is being decoded or its output beats are being sent
[1]     CORE_RESET  The core is in reset
[7:4]   LOCKED      Bit s is 1 while slot s is locked (section 6.5)
[9:8]   QUEUED      Blocks taken whose decoding has not started, 0 to 3. An error block counts until it leaves its place (section 3.5)
======  ==========  ===========================================================

6.3 SLOT_CFG
~~~~~~~~~~~~

Each SLOT_CFG register describes the polar code of one slot with the fields
below.

=======  ======  ===========================================================================
Bits     Field   Meaning
=======  ======  ===========================================================================
[3:0]    n_log2  log2 N of the slot's code
[15:4]   K       K of the slot's code, payload plus 24 CRC bits
[16]     IL      The code carries the K-bit interleaver (section 4.4), ignored when K is above 164
[31]     VALID   The slot holds a complete configuration
=======  ======  ===========================================================================

A read returns IL as written, also when K is above 164.

6.4 Schedule Words
~~~~~~~~~~~~~~~~~~

Slot s owns the schedule words SCHED[64s] to SCHED[64s + 63]. Each word holds
two node entries. The entry in bits [15:0] is decoded before the entry in
bits [31:16]. The entries of a slot list the nodes of its code in decoding
order, and their sizes add up to N. An entry has the fields below.

=======  =====  ======================================================
Bits     Field  Meaning
=======  =====  ======================================================
[1:0]    type   0 R0, 1 REP, 2 SPC, 3 R1
[5:2]    stage  s, the node has 2^s leaves
[8:6]    k      Split limit 0 to 7
[15]     last   Last node of the code
[14:9]   0      Written as 0 and ignored
=======  =====  ======================================================

The allowed node sizes are 1 to 256 leaves for R0, 2 to 16 for REP, 4 to 16
for SPC and 1 to 16 for R1. The split limit k is 0 for R0, at most 1 for REP,
at most Nv for R1 and at most Nv - 1 for SPC, where Nv = 2^s is the node's
size. The schedule of a slot ends at the first entry
with last = 1, or at its 128th entry. A schedule that breaks these rules
still gives one result with a status beat, but its payload and crc_ok are
undefined. SCHED reads return the word as written.

6.5 Slot Locking
~~~~~~~~~~~~~~~~

A slot is locked while a polar block that names it and passed its header
checks is queued or being decoded. The lock starts at the edge at which the
header is taken. It ends when the block's first output beat enters the output
stage, which is after its decoding has ended and no later than the edge at
which that beat is taken. A write to SLOT_CFG[s] or to a schedule word of slot
s while slot s is locked writes nothing and answers 0x83. Reads are never
refused by a lock. Firmware loads a free slot and then switches its headers to
that slot.


------------------
7 Stream Errors
------------------

An error block is reported by exactly one status beat with error = 1, in order
with the other blocks. The following cases occur.

- A header that fails a check of section 3.2 gives an error block. The beats
  that follow it up to the next header are taken and discarded.
- A header that arrives before the previous block has all its data beats
  starts a new block. The previous block is discarded and reported with error
  code 3. A block that already carries error code 1 or 2 keeps its code.
- A data beat that arrives without a block to belong to is taken and
  discarded without a status beat. This covers data beats after reset before
  the first header and data beats beyond the length of a block.

The input does not time out. A block whose data beats stop arriving waits
until more beats or the next header arrive.


----------
8 Resets
----------

Each reset pin passes through a two-flop synchronizer clocked by its own
clock. Assertion and release are both synchronous to that clock. A reset pin
is held low for at least 3 rising edges of its clock, with the clock running.

Let P be the first rising edge at which the synchronizer samples the pin low
and Q the first at which it samples the pin high again. The domain is in reset
at the edges P + 2 to Q + 1 (the reset edges), and it leaves reset at the
first edge R after them, which is Q + 2 unless section 8.1 stretches it. A
pin change close to an edge can add one edge to either delay.

At every reset edge the handshake outputs of the domain (``llr_ready`` and
``dec_valid`` for the core, ``ring_out_valid`` for the ring) are cleared, and
they stay 0 until edge R. No port therefore offers or takes a transfer in a
cycle that follows a reset edge. A transfer that completes at the first reset
edge itself belongs to the traffic that the reset aborts.

8.1 Core Reset Alone
~~~~~~~~~~~~~~~~~~~~

A core reset aborts the blocks being received, queued, decoded and sent. The
input queue is emptied, all locks are released, the counters are cleared, and
the output stream stops. A block whose output was cut has no status beat, so
the next beat on ``dec_data`` belongs to a new block. SLOT_CFG and the
schedule RAM keep their contents.

The core stays in reset until the ring domain has seen the reset. A reset
flag passes through a two-flop synchronizer on ``ring_clk`` and is seen at the
second ``ring_clk`` edge after it is set. The flag clears at edge R + 1. The
next core reset sets it at edge P + 3, or at the third ``clk`` edge after the
ring domain has seen it clear (the second ``ring_clk`` edge after R + 1),
whichever is later. The acknowledgment returns through a two-flop
synchronizer on ``clk``. Edge R is therefore the later of Q + 2 and the third
``clk`` edge after the ring domain has seen the reset. ``ring_clk`` must run
for the core to leave reset, but a
ring reset does not hold the core in reset. ``ring_clk`` must run from
power-up. Until it has, whether the core leaves reset is undefined.
``ring_clk`` may stop while the core is out of reset. Decoding goes on, and a
core reset then lasts until ``ring_clk`` runs again.

After edge R the input queue is empty, so ``llr_ready`` is 1 from edge R and a
beat offered in the cycle after R is taken at edge R + 1.

While the core is in reset the ring node keeps forwarding, ID and STATUS are
answered as stated in section 6.1, and every other request to a mapped address
answers 0x84. A request whose access was under way when the core entered reset
is answered in the same way, unless the core had already answered it. A
request whose byte 7 arrives 4 or more ``ring_clk`` cycles after edge R is
served normally. An answer 0x82 means that the write took effect, and a core
reset that follows does not undo it.

8.2 Ring Reset Alone
~~~~~~~~~~~~~~~~~~~~

A ring reset returns the ring node to idle. Bytes sampled on ``ring_in`` at
reset edges are ignored, and the bytes in the 16-cycle delay line are
discarded, so the frame in progress is dropped and ``ring_out_valid`` is 0
until bytes sampled from edge R on leave the node. The byte sampled at edge R
is the first one taken. A write whose frame was dropped may or may not have
taken effect. Decoding, the registers and the counters are not affected.


----------------------------
9 Conflicts and Ordering
----------------------------

The table below lists every place where two requests can meet on one address
or resource, with the outcome or the statement that the order is free.

======================================  ==========================================================================
Requests that meet                      Outcome
======================================  ==========================================================================
Beat at a full input                    ``llr_ready`` is 0 and the source holds the beat. Order and content are kept.
Channel RAM write and read              The engine reads first. The input holds the beat, and ``llr_ready`` can drop.
Receiver stalls the output              The beat is held. A block whose result words do not fit in the output unit keeps its place, and the input fills (section 3.5).
Result store, next block                The next polar candidate starts while the previous result is sent, and records no bits until that payload has been read.
Extrinsic offset, next half-iteration   The first read of exchanged values in a half-iteration waits until the previous write-back has drained, so every read returns the value written in the previous half-iteration.
Schedule RAM, ring and controller       The controller's read goes first. The ring access completes a few ``clk`` cycles later and never times out. The decode is not affected.
Write to a locked slot                  Answered 0x83, nothing is written, and the decode is not affected.
SLOT_CFG[s] write, header of slot s     The order is free, but each is atomic. A header checked first that passes locks the slot, so the write answers 0x83. A header checked after the write sees the written value.
SCHED write, header of its slot         The order is free, but each is atomic. A block decodes with the words that its slot held when its header was taken.
Register read, change of its value      The order is free. The read returns the value before or after the change.
Ring request, core reset                Answered 0x84 (section 8.1). Firmware repeats the request once the core is out of reset.
Ring request, ring reset                The frame is dropped. A write may or may not have taken effect.
Header inside a block                   The header starts a new block, and the previous block is reported with error code 3.
Transfer at the first reset edge        The transfer completes and belongs to the aborted traffic.
======================================  ==========================================================================
