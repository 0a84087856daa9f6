============================
Nahcolite-CDEC Specification
============================

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes CRC-aided polar codes of NR downlink control with a fast simplified
list decoder (N up to 512, list of 8, 24-bit CRC), and turbo-coded LTE paging
and system-information blocks with an 8-state max-log-MAP decoder (K up to
2,048, up to 8 iterations). One processing array serves both codes. The block
is one flat level, ``cdec``, in ASAP7 at 900 MHz (1,111 ps) at the SS corner
(0.63 V, 100 C). It synthesizes to 137,322 standard cells and uses 12 SRAM
macros.


---------
1 Design
---------

1.1 Units
~~~~~~~~~

The block contains the units below, each one module in its own file. The
sizing parameter ``PATH_ELEMENTS`` is the number of LLR elements per list
path. Its one allowed value is 8, the row width that the 256-bit LLR RAM words
carry (section 1.2), and ``cdec`` stops at elaboration for any other value.
The plan's first estimate of about 50,000 cells was corrected at trial
synthesis: at 16 elements the block synthesized to 223,487 cells (24,531 um2),
and at 8 elements it synthesizes to about 160,000. The planned size is
therefore about 160,000 cells, with a ceiling of 320,000, because synthesis
settings alone move the count by half.

The cell counts by unit below come from the synthesis of the RTL frozen for
closure, with register arrays mapped by word and bit and every flop kept
(run route-p8-7). It gave 160,349 instances in total. The rows account for
160,317 of them, the reset synchronizers and clock gates for 20 and the
macros for 12.

======================  ============================  =====================================================================  =======
Unit                    Module                        Function                                                               Cells
======================  ============================  =====================================================================  =======
Input buffer            ``cdec_input``                Header checks, queue of three polar candidates or one turbo block,     3,724
                                                      12 turbo tail LLRs in flops
Processing array        ``cdec_array``,               8 paths of 8 elements, f and g in polar mode, add-compare-select       51,608
                        ``cdec_element``              of four windowed recursions in turbo mode, stage banks
Path-pointer select     ``cdec_crossbar``             Each path's 128-bit LLR row and partial-sum row from the row it        11,044
                                                      points to
Special-node decoder    ``cdec_node``                 R0, REP, SPC and R1 nodes, path metrics, flips up to the split limit   25,202
Sorter                  ``cdec_sorter``               16-input rank sorter for pruning and least-reliable-bit selection      11,302
Path manager            ``cdec_paths``                Row pointers, path metrics, per-path CRC24C, K-bit de-interleaver,     21,494
                                                      output select
Turbo control           ``cdec_turbo``,               QPP addresses, window schedule, branch metrics, extrinsic exchange     25,477
                        ``cdec_turbo_window``,
                        ``cdec_interleaver``
Controller              ``cdec_control``              Node schedule walk, stage sequencing, mode control, copies of the      1,942
                                                      broadcast selects for each region of their sinks
Output                  ``cdec_output``               32-bit payload stream, status beat, CRC24A check of turbo blocks       2,809
Register ring           ``cdec_ring``                 Ring node, registers, schedule RAM write port                          2,929
Top level               ``cdec``                      RAM port sharing between the engines, clock gates                      2,786
Wrappers                ``cdec_sram_*``,              Macros, clock gates, synchronizers                                     n/a
                        ``cdec_clock_gate``,
                        ``cdec_sync``,
                        ``cdec_reset_sync``
Total                                                                                                                        160,349
======================  ============================  =====================================================================  =======

Scan replacement, the clock tree and timing repair add about 30% to the
synthesized count. Hold repair is the largest part, because every fakeram
input needs about 50 ps of hold at each corner and the 12 macros have about
1,900 inputs. Up to 9,500 hold buffers can be needed, most of them on the LLR
write-back in the spine. The flow reports their count at each stage.

1.2 Processing Array
~~~~~~~~~~~~~~~~~~~~

The array holds 8 paths of 8 elements. An element has two 12-bit sums and one
compare, which serve as the add-compare-select of a turbo recursion and as
polar f and g, so neither mode has a datapath of its own in the element.

In polar mode the crossbar gives each path a pair of octets, and element e
combines lanes e and e + 8 into one LLR of the child. An LLR row per path is
therefore 8 LLRs, and a node of 16 takes two rows. A 256-bit LLR RAM word
holds a pair of octets for each of two paths, with LLR i in lanes 0 to 7 and
LLR i + Nv/2 in lanes 8 to 15 for a node of size Nv.

The stage registers sit in five banks in the array, which hold the low and
high octets of a 16-LLR stage and the 8-, 4- and 2-LLR stages. Each bank is
behind its own clock gate, which opens only in the cycles that write it.

1.3 Pipeline
~~~~~~~~~~~~

The 1,024-bit read path is pipelined in four steps. The LLR RAM read is
registered in the macro, the crossbar selects each path's row into a pipeline
register, the elements compute into a result register, and the result is
written back. No path from a macro output passes more than the crossbar
before it reaches a flop.

Two latencies are fixed by the architecture. A list step (candidate metrics,
sort, prune, then the pointer and metric update that feeds the next node)
takes at most 8 cycles, planned as 1 for metrics, 3 or 4 for the sort, 1 for
the prune and 1 for the update. After the first placed timing the sorter was
rebuilt as a rank sorter of 3 cycles, and the node decoder registers its key
tables. A turbo recursion step (add, compare and select with
modulo normalization) takes one cycle, so the state-metric register loop is
the longest single-cycle loop of the design.

Ports are registered. Inputs are captured in flops next to their pins and
outputs are driven directly by flops, so neither the port budgets nor the ECO
reach into the logic. ``dec_ready`` is the one exception (section 9.2). A
one-entry skid register behind the output register gives the rest of the
logic a registered copy, and a two-entry skid buffer behind the input
registers lets ``llr_ready`` come from a flop.


-----------
2 Memories
-----------

Every macro sits behind a wrapper named after its function, and the macro
inside is named ``u_macro``. The macros are the ASAP7 platform's fake SRAMs.
Their timing is a single typical view, so every figure in this document that
rests on macro timing is an estimate. The 12 macros are listed below.

=====================  ========================  ======================  =====  ============  =========================================================
Instances              Wrapper                   Macro                   Count  Size (um)     Use and ports
=====================  ========================  ======================  =====  ============  =========================================================
u_chan_ram0 to 2       ``cdec_sram_channel``     ``fakeram_256x64``      3      16.72 x 42.0  Channel LLRs, single port: input writes, array reads
u_llr_ram0 to 3        ``cdec_sram_llr``         ``fakeram7_64x256``     4      33.25 x 46.8  Polar stages 32 to 256, turbo forward metrics, single port
u_ext_ram0 to 1        ``cdec_sram_extrinsic``   ``fakeregfile_128x64``  2      8.36 x 33.6   Turbo exchanged values, one read and one write port
u_psum_ram             ``cdec_sram_regfile64``   ``fakeregfile_64x64``   1      8.36 x 28.0   Polar partial sums, one read and one write port
u_dec_ram              ``cdec_sram_regfile64``   ``fakeregfile_64x64``   1      8.36 x 28.0   Polar path decisions, turbo hard decisions
u_sched_ram            ``cdec_sram_schedule``    ``fakeram7_256x32``     1      8.36 x 42.0   Node schedules, single port: ring writes, controller reads
=====================  ========================  ======================  =====  ============  =========================================================

Read data appears in the cycle after the address cycle. The register files
have a per-bit write mask. The platform's fakeram models OR a write into the
old contents, so the project's simulation models write plainly. In turbo mode
the LLR RAMs rely on the macro returning a word's old contents in the cycle in
which it is written (section 11.8), and the simulation models do the same.

2.1 Channel RAMs
~~~~~~~~~~~~~~~~

In turbo mode the three channel RAMs hold d0, d1 and d2, 2,048 LLRs each. A
stream of K = 2,048 carries K + 4 = 2,052 LLRs with its trellis termination,
four more than a RAM holds. The 12 tail LLRs of the three streams are
therefore kept in 96 flops in ``cdec_input`` and fed to the termination step
of the last window. A header whose K is not a QPP size of at most 2,048 is
rejected, so no write can wrap onto word 0.

In polar mode each candidate is striped over two channel RAMs, its left half
in one and its right half in the other, so that the root stage reads
alpha[8g .. 8g+7] and alpha[N/2 + 8g .. N/2 + 8g + 7] in one cycle.

2.2 LLR RAMs
~~~~~~~~~~~~

LLR RAM m holds paths 2m (bits 127:0) and 2m + 1 (bits 255:128). All paths run
the list step in lockstep, so every path writes the same stage row in the same
cycle and a 256-bit word never needs a write mask. Stages 32 to 256 take 30 of
the 64 words. Stages below 32 are held in the stage banks (section 1.2). The
RAMs are single-port, so a stage step alternates reads of the parent row with
writes of the child row, and the cycle budget counts this.

In turbo mode LLR RAMs 0 and 2 hold the forward state metrics of the current
sub-window of two windows each, with the branch inputs that the backward
recursion needs, so the backward recursion makes no second channel or
extrinsic read. LLR RAMs 1 and 3 hold the start metrics kept between
half-iterations (section 11.8).

2.3 Extrinsic RAMs
~~~~~~~~~~~~~~~~~~

The value that decoder 1 passes to decoder 2 is its scaled extrinsic value
plus the systematic LLR, saturated to 8 bits (section 11.2). The interleaved
decoder therefore reads only parity 2 and the exchanged values, and never the
systematic LLRs, which one single-port RAM could not deliver for four windows
in one cycle.

The QPP interleaver maps the four windows of one step to one offset in four
different windows. Each 64-bit extrinsic word therefore holds two offsets,
each with the four windows' 8-bit values side by side, and the two register
files hold 256 words, the whole 2,048-value block. One read serves all four
windows in both half-iterations. The backward recursion writes one 32-bit
half per cycle through the write mask. The last writes of a half-iteration and
the first reads of the next can meet on one offset, so the first read of
exchanged values in a half-iteration waits until the previous write-back has
drained.

2.4 Schedule RAM
~~~~~~~~~~~~~~~~

The schedule RAM holds 64 words for each of the four configuration slots. Its
one port is arbitrated every cycle, and the controller's reads win. The
controller reads once per node, so a ring access completes within a few
cycles. A slot is locked while the active block or a queued header names it,
and firmware loads a free slot before it switches its headers to that slot.


-----------------------------
3 Clocks, Resets and Modes
-----------------------------

The block has two clocks, whose names equal their port names, as listed
below.

=============  ============  ===============================  ============  ======================
Clock          Port          Func period                      Shift period  Uncertainty setup/hold
=============  ============  ===============================  ============  ======================
Core           ``clk``       1,111 ps                         10 ns         35 ps / 8 ps
Register ring  ``ring_clk``  10 ns, asynchronous to ``clk``   10 ns         35 ps / 8 ps
=============  ============  ===============================  ============  ======================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 100 MHz. Scan is full, and every
flop is a scan flop except the synchronizer flops. Chains do not mix clocks,
so no lockup latch is needed. There are 16 chains on ``clk`` and one on
``ring_clk``.

Clock gating uses the ASAP7 integrated clock gate ``ICGx4_ASAP7_75t_L`` behind
``cdec_clock_gate``, with its SE pin on ``scan_mode``. The gated branches are
the polar-only logic in turbo mode, the turbo-only logic in polar mode, the
input buffer when idle, and the five stage banks of the array. The domain's
synchronized reset is ORed into every gate enable, because a gated branch
would otherwise miss its synchronous reset and keep its power-up state. All
gates are open while ``scan_mode`` is 1, so decoding with ``scan_mode`` = 1 is
not a function of the block, and ``scan_mode`` must be 0 in functional
operation.

Each domain has one active-low reset pin (``rst_n``, ``ring_rst_n``). The pin
passes through the two-flop synchronizer ``cdec_reset_sync``, which makes
assertion and release synchronous. ASAP7 has no scan flop with an
asynchronous reset, so every other flop, the port handshake flops included,
uses the synchronized reset synchronously, and only control flops are reset.
In ``scan_mode`` the pin replaces the synchronizer output. The effect of each
reset alone is specified in Nahcolite-CDEC Ports and Registers, section 8.

The clock-domain crossings are all in ``cdec_ring``. A request and
acknowledge handshake passes through ``cdec_sync`` in each direction, with
address and data held stable in the sending domain until acknowledged. The
core's reset state is synchronized into the ring domain, and the core stays
in reset until the ring domain has acknowledged it.


--------------
4 Interfaces
--------------

The ports are grouped into the interfaces below. Each interface has one name
prefix, which the constraints and the limits use. Ports, formats, registers
and reset behaviour are specified in Nahcolite-CDEC Ports and Registers.

============================  ==========  ===================  ==========================
Interface                     Prefix      Edge                 Budget (func)
============================  ==========  ===================  ==========================
LLR input from demapper       ``llr_``    West                 500 ps in and out
Decoded output to DCI parser  ``dec_``    East (ECO: south)    500 ps in and out
Register ring                 ``ring_``   North                5 ns
Scan                          ``scan_``   North                Half the shift period
Core clock and reset          n/a         North, centre        n/a
============================  ==========  ===================  ==========================

The output interface has 40 pins. Port delays are counted from the mean clock
arrival at the registers, because the demapper and the DCI parser balance
their trees to the same insertion delay.


-------------
5 Floorplan
-------------

The outline is a rectangle of 1.5:1 at 52% starting utilization, counting
standard cells and macros over the core area. The macro area is the sum of
the table in section 2.

.. code-block:: text

   macros     3 x 16.72 x 42.0 + 4 x 33.25 x 46.8 + 2 x 8.36 x 33.6
              + 2 x 8.36 x 28.0 + 8.36 x 42.0                 =  9,712 um2
   cells      156,294 cells at 8 elements, with scan flops    = 19,241 um2
   core area  (19,241 + 9,712) / 0.52                         = 55,679 um2
   width      sqrt(1.5 x 55,679), on the 0.432 um site grid   =    289.0 um
   height     289.0 / 1.5, on the 2.16 um row grid            =    192.2 um

The outline was fixed at RTL freeze from the synthesis of run place-p8-3. The
core is 289.008 x 192.240 um (1.503:1, 52.2% starting utilization), and the
die adds a margin of 2.16 um on each side, 293.328 x 196.560 um.

Data flows from west to east, and the floorplan follows it as sketched below
(north up, not to scale).

.. code-block:: text

                  ring_*, scan_*          clk, rst_n
    +-------------------------------------------------------------------------+
    | SCHED, ring node          EXT0  EXT1, turbo control                     |
    +-----+-----------+-----------+-------+-----------+-----------+-----------+
    | CH2 |           |           |       |           |           | node      |
    |     | LLR1 (MY) | paths 2-3 |       | paths 6-7 | LLR3 (R0) | decoder   |
    |     |           |           | cross |           |           | sorter    |
    | llr +-----------+-----------+  bar  +-----------+-----------+ paths     |
    | in  |           |           |       |           |           | PSUM, DEC |
    | CH1 | LLR0 (MY) | paths 0-1 |       | paths 4-5 | LLR2 (R0) |           |
    | CH0 |           |           |       |           |           | output    |
    +-----+-----------+-----------+-------+-----------+-----------+-----------+
     llr_* (west)                                dec_* (east, ECO: south-east)

The four LLR RAMs stand in two columns facing a central spine (MY and R0 are
the macro orientations). The west pair is mirrored so that the pin edges of
all four face the spine. The spine holds the crossbar in a column down its
middle and the four element groups, each near its own RAM, so the write-back
stays local and only the read crosses the spine. The groups are placed by the
timing-driven placer without fences, because fences to the spine's quadrants
added a third to the wire length and 1.9 ns to the worst path in run
fence-p8-3 (Nahcolite-CDEC Design Review, change T2).

The channel RAMs sit in the west band with their pins facing east, leaving the
middle of the west edge free for the LLR pins and the input registers. The
extrinsic RAMs sit at the north end of the spine beside the turbo control. The
node decoder, sorter and path manager sit east of the east RAM column, next to
the partial-sum and decision RAMs. The output stage sits in the south-east
corner, within reach of both the east pins and the south pins of the ECO. The
schedule RAM and the ring node sit along the north edge with the ring pins.

Macros are placed by a script that finds them by name pattern, with halos and
soft blockages over the channels between them. The pin edge of each LLR RAM
carries 512 data pins on M4, so the channel in front of it is kept free of
standard cells: 4 um in front of the west column and 8 um in front of the
east one, whose gcells held all of the global-route overflow of run
route-p8-7. The wider strip did not clear that overflow (Run Record, section
20): of its 25 gcells, 13 straddle the pin edge itself (x = 172.1 to
174.0 um, the column's edge at 173.2 um) and 12 lie over the column
(x = 174 to 201 um), so it comes from the pin edge and the wires over the
macro, not from the cells in front of it. Global placement targets a density
of 0.50, against the 43% that the synthesized cells fill outside the macros,
so that the cells spread over the height of the die and the horizontal
layers share the west-to-east traffic. The placer also inflates cells where
the routing estimate is congested. Signals route on M2 to M7 and clocks on M4
to M7.


---------------
6 Power Grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps that cross the macros' M4
supply pins, and an M8 and M9 mesh whose M9 straps are the block's supply
pins. M5 straps stand 2.16 um apart and M6 straps 8.64 um apart, because M6
is one of the three horizontal signal layers that carry the west-to-east
buses. M8 and M9 carry power only. Static IR drop is at most 3% of the supply
on each rail, measured from the block's M9 pins, with 2.5 mW counted for each
SRAM (30 mW for the 12 macros). The limit covers the drop inside the block,
and the drop of the chip grid above it adds to it.


--------------
7 Clock Tree
--------------

The clock pin is at the middle of the north edge. The tree drives about 9,000
flops and 16 macro clock pins, one on each of the eight single-port RAMs and
two (read and write) on each of the four register files. Insertion delay is at
most 350 ps and skew at most 80 ps, on both clocks. Measured ASAP7 trees of
this size reach about 300 ps, so every branch has at most one integrated clock
gate. The tree is built of SLVT buffers and the clock gates are swapped to
their SLVT versions, which takes about a fifth off an LVT tree. Clock wiring is
estimated on M5 and routed with a non-default rule.

Synthesis gives each enable one clock gate, and the placer puts it next to
its enable logic, so a gate can serve registers across the die: the array's
bank gates stood at x = 225 um with their registers from x = 38 to 241 um,
and their first-level branch nets crossed the spine (166 ps of routed wire
on one of them in run route-p8-9). The clock-tree stage therefore copies
each gate once for each region of its sinks before the tree is built. The
sinks are halved at the median of the longer side until a region is at most
25 um across or holds fewer than 24 sinks, and each region gets a copy at
its sinks' centroid, on the same clock, enable and test-enable nets. The 9
gates of the RTL become 301 (292 copies), each with 12 to 254 sinks and 16
at the median, about one leaf cluster, so that a copy stands where a leaf
buffer of the free registers stands. Run route-p8-10 cut at 50 um and 64
sinks (120 gates); the leaf-size copies took the latest register 79 ps
earlier and the register spread from 204 to 132 ps at global route (Run
Record, section 22). The copies' enables and the test enable (scan_mode)
get their repeaters after the copies are placed, with the test pins
released from case analysis for that repair.

The insertion budget at SS follows from the levels of such a tree and the
stage delays measured on the placed tree of run route-p8-10 (5% late OCV
derate included):

.. code-block:: text

   level                             cell                stage delay at SS
   port buffer at the north pin      BUFx16f, SLVT       22 ps, and 6 ps of pin wire
   trunk, three levels               BUFx16f, SLVT       3 x (25 ps + up to 20 ps of wire) = 135 ps
   clock gate copy                   ICGx4, SLVT         21 ps
   below the gate, two levels        BUFx16f, SLVT       2 x 25 ps + 15 ps of leaf wire   =  65 ps
   total, gated registers                                                                  249 ps
   registers without a gate          trunk and two levels, one stage of padding for the gate

That leaves about 100 ps under the 350 ps limit for routed wire above the
estimate, which holds only if the global route keeps each trunk net near its
half perimeter. The tree builder does not build this tree: it puts the gates
on a tree of their own and the free registers on another, and pads the
earlier one with delay buffers, three in series on some gate branches and
five at the root of the register tree in run route-p8-10, so its insertion
is about 100 ps over the budget (Run Record, section 21). With the
leaf-size copies it still puts two levels of buffers below every copy and
three delay buffers at the root of the register tree (59 in all), and the
latest register reads 383.9 ps at global route, and 376.2 ps at SS (285.7
ps at FF) on the routed and extracted block of run route-p8-11 (Run
Record, section 22).

The tree builder clusters the leaves in groups of up to 24 sinks within
60 um and places repeaters every 80 um of tree wire. Of twelve trial trees on
the placement of run route-p8-6, this one had the lowest insertion delay
(360 ps at SS on placement parasitics) and skew (87 ps). A leaf net of this
size has about 220 um of wire (0.75 x sqrt(24) x 60 um) and about 55 fF with
its pins, and its wire adds about 30 ps at the farthest sink (20 ohm/um over
60 um into half the net's capacitance). Clusters of 16 sinks within 30 um
would hold that to about 10 ps, but they gave a deeper tree with more skew
(424 ps and 132 ps). In run route-p8-4, routed clock nets added up to 170 ps
at FF. The SRAM clock pins are
balanced with the register tree and not on a separate macro tree: each pin is
fed by a buffer of its own from the level of its tree whose arrival comes
nearest to the registers' mean.

On routed parasitics the budget also depends on the global router keeping
each tree net short. In run route-p8-7 it did not: 33 of 650 clock nets
added more than 50 ps of wire at SS, the worst 280 ps on a branch routed
round the middle of the die, which put 23 sinks at 810 ps. The repair stage
therefore opens with a clock round on the routed block: a clock net whose
wire adds more than 40 ps to a load (twice the 20 ps leaf aim) gets a
BUFx16f at the centroid of each group of its slow loads, at most 60 um
across, driven from the same net, so that the group hangs on a short net
of its own. One such stage costs about 25 ps at SS, against 100 to 280 ps
of wire on the nets it splits.


-----------
8 Vt Mix
-----------

Cells are LVT by default. SLVT is used for at most 28% of cells: the clock
tree and the cells that timing repair swaps on failing paths. Buffering for
slew and fanout stays LVT.


-----------
9 Budgets
-----------

9.1 Port Budgets
~~~~~~~~~~~~~~~~

Each port path has the time left by its external delay and the setup
uncertainty, before the 5% OCV derate, as listed below. With registered
ports, an input path is the pin, at most one buffer and the capture flop, and
an output path is the launch flop, at most one buffer and the pin.

=========================  =================  ==============================  ==========
Path                       Revision           Derivation                      Internal
=========================  =================  ==============================  ==========
LLR input to flop          base               1,111 - 500 - 35                576 ps
LLR input to flop          ECO                1,111 - 555 - 35                521 ps
Flop to decoded output     base               1,111 - 500 - 35                576 ps
Flop to decoded output     ECO                1,111 - 611 - 35                465 ps
Ring input or output       both               10,000 - 5,000 - 35             4,965 ps
=========================  =================  ==============================  ==========

9.2 dec_ready Path
~~~~~~~~~~~~~~~~~~

``dec_ready`` must drive the load enable of the output register in the same
cycle, or a beat is lost or sent twice. The path is the pin, a buffer tree and
the enables of 40 flops (32 data, valid, last, CRC, 4 tag and the skid flag),
in about 575 ps, which is what the 500 ps input delay and the 35 ps setup
uncertainty leave of the cycle. The
ECO does not change this input delay. The output stage sits in the south-east
corner, between the east pins and the south pins of the ECO, so the tree is
short in both revisions.

9.3 Throughput Definitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both throughput figures count decode cycles. The testbench counts a block
from the later of its own last input beat and the previous block's last
output beat, to its own last output beat. With three candidates queued,
``polar_cycles`` is therefore the sustained period. The limits hold the mean
over the workload run to 1,000 cycles per 512-bit polar candidate and 9,500
cycles per 2,048-bit turbo block at 8 iterations.

The engine starts the next polar candidate 3 cycles after the last node of
the previous one, while that result is sent. The new candidate records no
bits until the previous payload has been read (Nahcolite-CDEC Ports and
Registers, section 3.5). With the K-bit interleaver the result stage begins
with the de-interleave pass of section 10.4, which the new candidate
therefore also waits for once it has a node to record.

A turbo block is its own working store, so back to back its period is its
decode time (section 9.5) plus its 770 input beats. The workload run measures
a back-to-back period of about 9,846 cycles (10.9 us).

9.4 Polar Cycle Budget
~~~~~~~~~~~~~~~~~~~~~~

The number of list steps grows with K, so the polar budget is held at the
workload's candidates. These are N = 512 with 40-bit and 64-bit payloads (K =
64 and 88) in equal numbers, with the critical-set split limits of section 10
in the schedule. The plan, made for 16 elements, counts about 70 cycles for
the root stages, read from candidate halves on two channel RAMs, about 330
for the stages kept in the LLR RAMs with their read and write alternation and
pipeline latency, about 150 for the register stages and special nodes, and
about 60 list steps of at most 7 cycles.

The reference model gives the cycles of each term for N = 512 and K = 40 to
164 at 16 elements, as listed below. They rest on the model's pipeline
assumptions (RAM and channel latency 4, sort 4 and list step 7 cycles,
critical fraction 0.5) and are planning estimates. They are printed by
``python3 model/polar_cycles.py``.

===  =====  =====  ====  =======  ========  ====  ======  =====
K    Nodes  Steps  Root  LLR RAM  Register  List  Output  Total
===  =====  =====  ====  =======  ========  ====  ======  =====
40   25     20     72    326      82        140   8       628
48   26     24     72    326      91        168   8       665
56   28     28     72    340      105       196   8       721
64   30     32     72    340      117       224   9       762
72   34     36     72    354      140       252   9       827
80   34     40     72    354      144       280   9       859
88   39     44     72    402      156       308   9       947
96   39     48     72    402      164       336   10      984
104  40     52     72    402      167       364   10      1015
112  42     56     72    436      169       392   10      1079
120  43     60     72    436      174       420   10      1112
128  48     64     72    502      193       448   11      1226
136  49     68     72    502      202       476   11      1263
144  45     71     72    502      183       497   11      1265
152  49     76     72    502      207       532   11      1324
160  47     80     72    502      200       560   12      1346
164  49     82     72    502      214       574   12      1374
===  =====  =====  ====  =======  ========  ====  ======  =====

The model's workload mean (K = 64 and 88) is 854 cycles, without the
de-interleave pass. The workload's codes are DCIs with IL = 1. At 8 elements
the workload run measures 885 cycles per candidate (``polar_cycles``), against
the limit of 1,000. Without the interleaver it measured 848 cycles. The pass
takes 74 and 94 cycles at K = 64 and 88, but it adds only 37 to the mean,
because the next candidate decodes its first nodes while the pass runs.
Every schedule fits in the 128 entries of a slot.

9.5 Turbo Cycle Budget
~~~~~~~~~~~~~~~~~~~~~~

At K = 2,048 and 8 iterations the decoder runs 16 half-iterations of 512
trellis steps per window. The budget holds window fill, drain and stalls to
75 cycles per half-iteration by the length of the sub-window, and it counts
the 65 output beats (64 payload beats and the status beat) that follow the
last half-iteration.

.. code-block:: text

   half-iterations   16 x (512 + 75)   =  9,392 cycles
   output beats                        +     65 cycles
   budget                              =  9,457 cycles   (limit 9,500)

The turbo model's schedule (section 11.7) needs less. At K = 2,048 and 8
iterations it gives 9,005 cycles from the start of decoding to its end, and
9,074 decode cycles with the 65 output beats and 4 cycles of hand-over to the
output unit. The figures are printed for every K by ``python3 model/turbo.py
--cycles``. The workload run measures 9,079 decode cycles, including the 65
output beats.

9.6 Wires and Repeaters
~~~~~~~~~~~~~~~~~~~~~~~

Long signal nets are routed on M2 to M4 near their pins, so their repeater
spacing is set by the mean resistance and capacitance of those layers, as the
platform's layer table gives them. The table below lists the values.

=====  ===========  ============  =========
Layer  Direction    R (ohm/um)    C (fF/um)
=====  ===========  ============  =========
M2     horizontal   46.2          0.185
M3     vertical     36.3          0.154
M4     horizontal   20.3          0.189
Mean                34.3          0.176
=====  ===========  ============  =========

A BUFx8 at the slow corner drives with about 1.54 kOhm and loads its driver
with 0.82 fF. The Elmore delay of a segment of length L between two such
buffers is R_d (cL + C_in) + rL (cL/2 + C_in), and the slew at its far end
is about twice that.

.. code-block:: text

   L = 120 um   33.7 ps + 47.0 ps   =  81 ps,  slew about 160 ps
   L = 200 um   55.5 ps + 126 ps    = 182 ps,  slew about 360 ps

At 200 um the slew alone breaks the 320 ps limit, so repeaters are placed at
most 120 um apart. That leaves half the slew limit for routed detours and
weaker drivers. The resizer puts the delay-optimal spacing of its buffers at
151 um (RSZ-0065), so the bound costs a little delay on the longest nets,
which timing repair takes back on failing paths. Placement repair also holds
each net to 80% of its slew and capacitance limits, because routed nets are
longer than the placement's Steiner estimate.

9.7 Signal Wire Estimate
~~~~~~~~~~~~~~~~~~~~~~~~

Placement and the clock-tree stage time signal nets on an estimate per um of
Steiner length. The platform's blended estimate is 32.3 ohm/um and
0.173 fF/um. The routes of the critical nets differ from it in two ways,
measured on the global-route database of run route-p8-7 (the 922 nets of the
5,000 worst setup endpoints with the longest wire delay,
``scripts/compare_parasitics.tcl``):

- they run on all six routing layers, so their resistance per um is lower
  than the blend's;
- they are longer than their Steiner trees: the routed capacitance was 1.59
  times the estimate at the median (1.05 at the 10th and 2.27 at the 90th
  percentile), and the capacitance per um matched the layer table.

=====  ===========  ============  =========
Layer  Length       R (ohm/um)    C (fF/um)
=====  ===========  ============  =========
M2     9.7%         46.2          0.185
M3     16.5%        36.3          0.154
M4     19.0%        20.3          0.189
M5     21.6%        19.3          0.172
M6     22.5%        11.9          0.176
M7     10.6%        12.5          0.147
Mean                22.5          0.172
=====  ===========  ============  =========

The estimate is the length-weighted mean times the detour of 1.59:
35.8 ohm/um and 0.273 fF/um. Capacitance per um of Steiner length then
matches the median routed net, and the wire's own RC term rises
against the platform's blend by 1.75, near the median wire-delay ratio of 1.71 of
the same nets. The repeater spacing of section 9.6 is a geometric length and
stays 120 um.


---------------------
10 Polar Algorithm
---------------------

The polar decoder is a CRC-aided fast simplified list decoder (CA-FSCL) with
list size L = 8 and split limits taken from critical sets, as described in
"CS-FSCL decoding algorithm of polar codes based on critical sets", section 2.
Each R1, REP and SPC node splits paths only as often as its split limit k
allows, and it flips only the least reliable bits. The rules below are bit
exact, and the reference model and the RTL must agree on every one.

10.1 Arithmetic
~~~~~~~~~~~~~~~

LLRs are 8-bit signed values in the range -127 to 127. For a node of size Nv
with a = alpha[i] and b = alpha[i + Nv/2], the left child receives
f(a, b) = sgn(a) sgn(b) min(\|a\|, \|b\|) and the right child receives
g(a, b, u) = sat127(b + (1 - 2u) a), where sgn(0) is positive. The hard
decision of an LLR is 1 exactly when the LLR is negative.

The path metric (PM) is 12 bits unsigned and saturates at 4,095. Every
penalty is an \|alpha\| of 7 bits or a sum of them. This is the hardware form
of the metrics in the cited paper, section 1, in which each log term is
replaced by \|alpha\| when the decision disagrees with the LLR and by 0
otherwise.

10.2 Node Rules
~~~~~~~~~~~~~~~

The node types and their rules are listed below. x is the node's codeword and
alpha its input LLRs. The reliability order sorts positions by ascending
\|alpha\| and breaks ties by the lower position.

====  ==========  ==========================================================================================
Type  Size        Rule
====  ==========  ==========================================================================================
R0    1 to 256    x = 0. PM grows by the sum of \|alpha_i\| over the negative alpha_i. No split.
REP   2 to 16     k = 1: one list step with b = 0 (all zero, PM + sum of \|alpha_i\| over negative alpha_i) and b = 1 (all one, PM + sum of alpha_i over positive alpha_i).
REP   2 to 16     k = 0: s = sum of alpha_i. If s >= 0, x is all zero, otherwise all one, with the matching penalty. No split.
R1    1 to 16     x = hard(alpha). For i = 1 to k, a list step in which b = 0 keeps x and b = 1 flips the i-th least reliable position of that path, adding its \|alpha\|.
SPC   4 to 16     x = hard(alpha) and q = xor of x. If q = 1, the least reliable position p1 is flipped and PM grows by \|alpha_p1\|. Then for i = 2 to k + 1, a list step in which b = 0 keeps x and b = 1 flips p_i and p1, adding \|alpha_pi\| - \|alpha_p1\| if q = 1 and \|alpha_pi\| + \|alpha_p1\| if q = 0, after which q toggles.
====  ==========  ==========================================================================================

The REP node with k = 0 decides on the sum of its LLRs, which is the
maximum-likelihood choice, where the cited paper decides on the LLR of the
information bit. SPC nodes have k of at most Nv - 1.

10.3 List Step
~~~~~~~~~~~~~~

In a list step every active path p gives the candidates c = 2p + b with b = 0
and b = 1. Candidates are ranked by the key (inactive, PM, c) in ascending
order, and the first 8 valid candidates survive in path slots 0 to 7 in key
order. Before the first split only path 0 is active, and inactive paths give
no candidates.

10.4 Information Bits and Result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The information bits of a node are u = x F^(x)s over the node, taken at its
information positions (all of R1, the last of REP, all but the first of SPC).
F^(x)s is its own inverse. The K information bits c'_0 to c'_K-1 of a path
are collected in decoding order. When the slot's IL bit is 1 and K is at most
164, they are put back in their original order c_0 to c_K-1, which undoes the
K-bit interleaver of NR downlink control. Otherwise c_k = c'_k. The pattern
and the CRC check of a path on c_0 to c_K-1 are specified in Nahcolite-CDEC
Ports and Registers, section 4.4.

The result is the active path with the lowest (PM, slot) that passes the
check. If none passes, it is the active path with the lowest (PM, slot), and
crc_ok is 0.

The decision register file holds the bits of all eight slots in decoding
order, with bits 8w to 8w + 7 of slot p in byte p of word w. With the
interleaver, the result stage first makes a de-interleave pass, which reads
words 0 to 20 and writes bit k of every slot to bit Pi(k) of words 32 to 52
through the write mask. The CRC check, the path select and the payload
assembly then work on words 32 up and are otherwise unchanged. The pass walks
the 164 entries of Pi_IL_max in table order, eight to a row. In each cycle it
takes the first entry of its row that is at least 164 - K and has not been
taken, and it moves to the next row when none is left, so only a row without
such an entry costs a cycle of its own. The pass lasts the cycles listed
below.

===  ============
K    Pass cycles
===  ============
25   40
40   53
64   74
88   94
128  130
164  165
===  ============

10.5 Schedule Construction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model writes the schedule of each code. The frozen set comes
from the polarization-weight method with beta = 2^(1/4). The critical set is
the ceil(lambda K) least reliable information positions by the same weight,
with lambda = 0.5. The code's tree is decomposed into nodes with the
precedence R0, R1, REP, SPC, where R0 is capped at 256 leaves and the others
at 16. The split limit of a node is k = min(cap, number of critical positions
in the node), with cap 1 for REP, 7 for R1 and min(7, Nv - 1) for SPC. The
entry format is specified in Nahcolite-CDEC Ports and Registers, section 6.4.


--------------------
11 Turbo Algorithm
--------------------

The turbo engine ``cdec_turbo`` decodes one LTE turbo block of K = 40 to 2,048
bits with the two 8-state constituent decoders of 3GPP TS 36.212 (Multiplexing
and channel coding), section 5.1.3.2, in 1 to 8 full iterations of
max-log-MAP. Each half-iteration splits the trellis into four windows of W =
K/4 steps that run in lockstep on the processing array, which the
contention-free QPP interleaver allows. Within a window the forward recursion
runs without a break, and the backward recursion follows it in sub-windows of
32 steps. The reference model ``model/turbo.py`` is bit-exact and cycle-exact
with the RTL, and every rule below is defined by it. The output unit checks
the CRC24A of the K decisions as specified in Nahcolite-CDEC Ports and
Registers, section 4.4.

11.1 Trellis and Streams
~~~~~~~~~~~~~~~~~~~~~~~~

The state is s = 4 D1 + 2 D2 + D3, with D1 the newest register. For input u
the feedback is a = u xor D2 xor D3 (g0 = 13 octal), the parity is z = a xor D1
xor D3 (g1 = 15 octal), and the next state is 4a + (s >> 1). During
termination the input equals the feedback, so a = 0. The channel streams and
the order of the 12 tail LLRs are those of Nahcolite-CDEC Ports and
Registers, section 3.4.

Decoder 1 runs in natural order on d0 and d1. Decoder 2 runs in interleaved
order on d2 and on the exchanged values, and never reads d0. Hard decisions
are taken in the last half-iteration, which is always decoder 2, and are
returned in natural order.

11.2 Fixed-Point Rules
~~~~~~~~~~~~~~~~~~~~~~

LLRs follow the convention of Nahcolite-CDEC Ports and Registers, section 3.1.
The rules below give every value that the decoder computes. sat127(x) clamps x
to [-127, 127], and >> is an arithmetic shift (floor division).

====================  ===========================================================================
Quantity              Rule
====================  ===========================================================================
Lu, decoder 1         sat127(d0 + E), with E = 0 in the first half-iteration
Lu, decoder 2         E at the natural position of the interleaved step
Lp                    d1 (decoder 1) or d2 (decoder 2)
Branch metric         (x, z) = (0, 0): 2 ((Lu + Lp) >> 1), (0, 1): Lu, (1, 0): Lp, (1, 1): 0
Recursion step        max of the two branch sums, forward over predecessors, backward over successors
Extrinsic Le          max over u = 0 minus max over u = 1 of alpha + beta + (z = 0 ? Lp : 0)
Exchanged value E     sat127(((3 Le) >> 2) + d0) from decoder 1, sat127((3 Le) >> 2) from decoder 2
Hard decision         1 when Lu + Le < 0 (decoder 2, unscaled Le)
Termination           beta from zero at K + 3, three single-branch steps with Lu, Lp from the tail
====================  ===========================================================================

The state metrics are kept modulo 2^12 in the RTL, and all compares are made
on 12-bit differences. The model uses exact integers and asserts that every
compared pair and the spread of every extrinsic term set stay below 2,048, and
that Le fits in 12 bits. With branch metrics within 254 of each other the
metric spread stays at or below 3 x 254 = 762 three steps after any start, so
the assertions hold for every input.

11.3 Start Metrics
~~~~~~~~~~~~~~~~~~

The start metrics of each recursion are listed below. Values stored in one
half-iteration are used by the next half-iteration of the same decoder, and
zero stands in before any are stored.

=============================================  ==========================================================
Start point                                    Metrics
=============================================  ==========================================================
Forward, window 0                              0 for state 0, -512 for the other states
Forward, windows 1 to 3                        Final forward metrics of the window before, from the decoder's previous half-iteration (section 11.8)
Backward, end of sub-window m < n - 1          Backward metrics at the start of sub-window m + 1, stored
Backward, end of windows 0 to 2                Backward metrics at the start of the next window
Backward, end of window 3                      Termination metrics
=============================================  ==========================================================

The backward metrics at the start of a window are computed in the same
half-iteration when the window has two or more sub-windows (K of 136 or
more), and are taken from the previous half-iteration of the decoder otherwise.

11.4 Sub-Windows
~~~~~~~~~~~~~~~~

A window of W steps has n = ceil(W/32) sub-windows, which start at 32m. All
are 32 steps long except the last, of L = W - 32(n - 1) steps. The backward
recursion of sub-window m starts when the forward recursion has finished it.

11.5 Interleaver
~~~~~~~~~~~~~~~~

The QPP interleaver is pi(x) = (f1 x + f2 x^2) mod K, with the f1 and f2 of TS
36.212 table 5.1.3-3 for the 124 block sizes up to 2,048. A position p is
kept as window p div W and offset p mod W. Because W divides K, the four
windows at step x map to one offset, pi(x) mod W, in four different windows,
and window j maps to window (q + j f1) mod 4, where q is the window of pi(x).
f2 is even for every size, so no other term remains.

The address is generated without multipliers. Starting from pi(0) = 0 and
g(0) = (f1 + f2) mod K, each step adds pi(x + 1) = pi(x) + g(x) and g(x + 1)
= g(x) + 2 f2, both in window and offset form with a carry into the window at
W. The backward recursion walks down from a copy taken at the top of each
sub-window, with pi(x - 1) = pi(x) - g(x - 1). Natural order uses the same
hardware with f1 = 1 and f2 = 0.

11.6 Half-Iteration Schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A half-iteration is timed from its first cycle c = 0, as listed below, with k
the step within the window and T the start of the last sub-window.

========================================  ==================================================================
Event                                     Cycle
========================================  ==================================================================
Channel reads, LLRs jW + k to jW + k + 3  c = 3 + j + k, when jW + k is a multiple of four, k >= -2
Stream read, last step of window j - 1    c = 7, windows 1 to 3 after the first two half-iterations
Exchanged-value read, step k              c = 8 + k
Start-metric step, windows 1 to 3         c = 9
Forward step k                            c = 10 + k
Backward step of sub-window m < n - 1     c = 43 + 32m + i for step 32m + 31 - i
Last sub-window start T                   c = 45 + 32(n - 1) when n > 1, c = 12 + W when n = 1
Write-back of a step                      5 cycles after its backward step
Next half-iteration                       c = T + max(0, L - 3)
========================================  ==================================================================

The next half-iteration reads its first exchanged value one cycle after the
last write-back of the current one, so a read never meets a pending write. At
K = 2,048 the period is 554 cycles, 42 cycles of fill and drain above the
512 steps.

11.7 Block Schedule
~~~~~~~~~~~~~~~~~~~

The engine counts its cycles from ``turbo_start`` to ``turbo_done`` as
4 + (2I - 1) P + T + L + 5 + R + 1, with P the period, I the iterations and R
the writes of the reordering pass (section 11.10). The table below lists the
figures for 8 iterations.

======  =====  ===  ===  =====  =====  ======
K       W      n    L    P      R      Cycles
======  =====  ===  ===  =====  =====  ======
40      10     1    10   29     4      481
512     128    4    32   170    32     2,765
1,024   256    8    32   298    64     4,845
2,048   512    16   32   554    128    9,005
======  =====  ===  ===  =====  =====  ======

The 64 payload beats and the status beat of a 2,048-bit block follow, and
the measured decode cycles are given in section 9.5.

11.8 LLR RAMs in Turbo Mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

LLR RAMs 0 and 2 carry the sub-window stream of windows 0 and 1, and 2 and 3,
and decoder d uses words 32d to 32d + 31. A 128-bit entry per window and step
holds the forward metrics (8 x 12 bits, state s in bits 12s + 11 to 12s), then
Lu, Lp, (Lu + Lp) >> 1 and field A, one byte each. Field A is d0 in decoder 1.
In decoder 2 it is Lu in windows 0 and 1, and in windows 2 and 3 it carries
the interleaved position pi(k) for the write-back (window 2 offset bits 7 to
0, window 3 the window in bits 2 and 1 and offset bit 8 in bit 0). The forward
recursion writes step k at word 32d + (k mod 32), inverted in odd sub-windows.
The macro returns a word's old content on a write, and that old content is
exactly the step that the backward recursion needs in the same cycle, so one
access per cycle serves both. The design depends on this read-before-write
behaviour of the fakeram macro.

Windows 1 to 3 start from the final forward metrics of the window before,
computed two half-iterations earlier. They are not stored. The decoder's half
of the stream RAMs still holds that window's entry for step W - 1, which is
read at c = 7, and each window recomputes the metrics at c = 9 as one more
forward step on its own elements.

LLR RAMs 1 and 3 hold the stored backward metrics of windows 0 and 1, and 2
and 3, 96 bits per window. Word 16d + m holds the backward metrics at the
start of sub-window m of decoder d. Bits 239 to 192 of word 16d hold the
termination metrics of decoder d, states 0 to 3 in RAM 1 and 4 to 7 in RAM 3.
They are written in the two cycles after ``turbo_start`` and again with every
boundary write of sub-window 0, and window 3 reads them with the last
sub-window. The accesses, at most one per cycle, are these two writes and one
read and one write per sub-window.

11.9 Extrinsic Register Files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offset o (0 to W - 1) is held in register file o[8], word o[7:1], half o[0],
with the value of window q in byte q of the half. Both decoders read one
offset per step and write one half-word per step through the write mask, at
the same offset in the same half-iteration.

11.10 Decision Register File
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last half-iteration writes its four decisions per step to word o[8:4], bit
16q + ((qW + o) mod 16), so that each bit already sits at its natural index
mod 16. A reordering pass then reads these words and writes natural order to
words 32 to 63, 64 bits per word. It writes one 16-bit run per window and word
read, and a second write when the run crosses a 64-bit boundary, which
happens only when W is not a multiple of 16. Result word w (bits 32w to
32w + 31) is read from word 32 + w/2, half w mod 2, two cycles after
``res_rd_en``.

11.11 Engine Ports
~~~~~~~~~~~~~~~~~~

The ports of ``cdec_turbo`` are listed below. The RAM-side buses carry RAM m
or register file f on slice m or f. The array buses are sized by the parameter
``ARRAY_ELEMENTS`` (8 x ``PATH_ELEMENTS``).

============================================================  =====  ============================================
Port                                                          Dir    Use
============================================================  =====  ============================================
``turbo_start``, ``blk_k``, ``blk_tag``, ``blk_iterations``   in     Block start, fields sampled with the pulse
``turbo_busy``, ``turbo_done``                                out    Busy level, done pulse
``turbo_k``, ``turbo_tag``, ``turbo_iterations``              out    Result descriptor, held until the next start
``tch_rd_en``, ``tch_rd_addr0..2``, ``tch_rd_data0..2``       both   Channel reads, data two cycles later
``tail_llr``                                                  in     Byte i: d0[K+i], d1[K+i-4], d2[K+i-8]
``acs_enable``, ``acs_a0/b0/a1/b1``, ``acs_out``              both   Array elements, element e on 12e + 11 to 12e
``llr_ce/we/addr/wd``, ``llr_rd``                             both   LLR RAMs 0 to 3
``ext_ren/raddr/rd``, ``ext_wen/waddr/wd/wmask``              both   Extrinsic register files 0 and 1
``decision_*``                                                both   Decision register file
``res_rd_en``, ``res_rd_addr``, ``res_rd_data``               both   Result words, latency 2
============================================================  =====  ============================================

Window j uses elements 16j to 16j + 7 for the forward recursion and 16j + 8 to
16j + 15 for the backward recursion, so the engine uses elements 0 to 63.
These are the whole array, since the block has 8 elements per path (section
1.1). The maxima of the extrinsic (16 sums of alpha and beta, Lp added to the
parity-0 maxima, then the two maxima by input) are formed in the window's own
logic in the two cycles after the backward step, and the termination metrics
are a sum of the tail branch metrics (section 11.8).


--------------------
12 ECO Designed In
--------------------

The ECO moves the 40 decoded-output pins to the east part of the south edge,
tightens their output delay to 611 ps and tightens the LLR input delay to
555 ps. The clock tree, the macros and the other pins stay. No flop is added,
latency is unchanged, and at most 3% of cells are added or moved. The base
design makes this cheap. Outputs are driven by flops in the south-east
corner, inputs are captured next to the west pins, and the base already meets
the tighter budgets of section 9.1. The ECO script edits the routed database,
re-buffers only the moved nets, and is proved equivalent to the frozen
netlist.


-----------------------
13 Levels and Names
-----------------------

The level is ``cdec``, configured in ``signoff/cdec.toml``, which includes the
locked ``signoff/cdec.limits.toml``. The ECO revision is configured in
``signoff/cdec_eco.toml``, which includes the same limits and adds its own
port budgets and a ``[frozen]`` table. The names below are fixed, because the
limits use them.

===============  ==========================================================
Item             Names
===============  ==========================================================
Level            ``cdec``
Clocks           ``clk``, ``ring_clk``
Modes            ``func``, ``shift``
Port prefixes    ``llr_``, ``dec_``, ``ring_``, ``scan_``
Bench figures    ``polar_cycles``, ``turbo_cycles`` (goals ``bench_polar_cycles`` and ``bench_turbo_cycles``)
===============  ==========================================================
