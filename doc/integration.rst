===================================
Nahcolite-CDEC Integration Notes
===================================

Nahcolite-CDEC (module ``cdec``) is a hard block of 293.328 x 196.560 um in
ASAP7, with 12 SRAM macros, a core clock of 1,111 ps and a register ring
clock of 10 ns. It is delivered in two revisions that share one netlist,
one clock tree and one power grid. The base revision has its decoded output
on the east edge. The ECO revision moves the 40 pins of the decoded output
to the east part of the south edge and tightens two port budgets. Both are
built by the same flow, and the ECO revision is made from the base's routed
database by ``eco/eco.tcl`` (``make eco``).

Ports, registers and the function are specified in Nahcolite-CDEC Ports and
Registers. The block and its budgets are specified in the Nahcolite-CDEC
Specification.


----------
1 Pin Map
----------

1.1 Base Revision
~~~~~~~~~~~~~~~~~

Signal pins sit on the die edge, M4 on the east and west edges and M5 on the
north and south edges. The pin placer sets their order inside each span at
least two tracks apart, so the order is read from the LEF view. The spans
are given below as fractions of the edge, measured from the south-west
corner.

==========  =====  =====  ==============  ============================
Pins        Edge   Layer  Span            Note
==========  =====  =====  ==============  ============================
``clk``     North  M5     x = 146.652 um  Middle of the edge
``rst_n``   North  M5     n/a             1 to 5 um east of ``clk``
``ring_*``  North  M5     0.15 to 0.40    Over the ring node
``scan_*``  North  M5     0.55 to 0.90
``llr_*``   West   M4     0.32 to 0.68    Between the channel RAMs
``dec_*``   East   M4     0.03 to 0.28    Beside the output stage
==========  =====  =====  ==============  ============================

1.2 ECO Revision
~~~~~~~~~~~~~~~~

Every pin but the 40 of the decoded output keeps its base shape and place.
The decoded-output pins form one row on the south edge, on M5, with a pitch
of 0.432 um (9 M5 tracks). The pins are 0.024 um wide and as deep as the
base's pins. The row is centred under the launch flops of the output stage,
which sits in the south-east corner, and kept in the east half of the edge
and 5 um from the corner. Its phase on the track grid clears the M5 supply
straps, which repeat every 2.16 um. The order from west to east is listed
below.

=========  ==============================  =========================
Positions  Pins                            Note
=========  ==============================  =========================
0 to 31    ``dec_data[0]`` to ``[31]``     Ascending bit order
32 to 35   ``dec_tag[0]`` to ``[3]``       Ascending bit order
36         ``dec_crc_ok``
37         ``dec_last``
38         ``dec_valid``
39         ``dec_ready``                   Easternmost pin
=========  ==============================  =========================

Position n lies at x0 + n x 0.432 um. The script derives x0 from the
launch flops of the database it edits and writes it to
``build/flow/eco/reports/eco_summary.txt``. In the delivered ECO revision
(run eco-p8-14 on the base database of run retime-p8-14) x0 is 268.380 um, so
the row runs to 285.228 um, under launch flops between x = 270.1 and 279.4 um.
x0 follows the base's placement, so a neighbour that places against these
pins takes them from the ECO's LEF of the same build.


----------
2 Clocks
----------

Both clocks enter on the north edge. Each has one tree of SLVT buffers,
which the ECO does not change. Insertion delay is limited to 350 ps and skew
to 80 ps at every corner, over every register and SRAM clock pin, without
the OCV derates. The figures below are taken by ``scripts/check_clock.tcl``
on each revision's extracted parasitics, as ``scripts/check_eco.tcl`` runs
it on both: the base from run retime-p8-14 and the ECO revision from run
eco-p8-14, made on it. The clk figures miss the skew limit at both corners
and the insertion limit at SS, and are open: the latest sinks are
registers (u_crossbar's at 356.5 ps at SS, u_turbo's at 277.8 ps at FF),
and the earliest are four SRAM clock pins whose taps the retime stage
moved earlier than it aimed, u_llr_ram1's at 217.7 ps at SS and 147.7 ps
at FF, under the earliest registers (235.2 and 162.1 ps, in the input
unit). The ECO does not touch the tree, and both revisions give the same
figures but for 0.1 ps at FF.

=========  ======  =========  =================  =============  ============
Clock      Corner  Revision   Insertion maximum  Mean arrival   Skew
=========  ======  =========  =================  =============  ============
clk        SS      base       356.5 ps           292.8 ps       138.8 ps
clk        SS      ECO        356.5 ps           292.8 ps       138.8 ps
clk        FF      base       277.8 ps           205.5 ps       130.1 ps
clk        FF      ECO        277.9 ps           205.5 ps       130.1 ps
ring_clk   SS      base       125.1 ps           118.9 ps       11.6 ps
ring_clk   SS      ECO        125.1 ps           118.9 ps       11.6 ps
ring_clk   FF      base       85.6 ps            78.8 ps        12.4 ps
ring_clk   FF      ECO        85.6 ps            78.8 ps        12.4 ps
=========  ======  =========  =================  =============  ============

The neighbours balance their own trees to the block's mean arrival, because
every port delay counts from it (section 3).


---------------
3 Port Budgets
---------------

Port delays are counted from the mean clock arrival at the block's
registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
carries 10 fF. The minimum delay is 0 on every clocked port. The budgets of
both revisions and the time they leave inside the block are given below.

=============================================  ====  ========  ======  ======  =================
Ports                                          Dir   Clock     Base    ECO     Inside (base/ECO)
=============================================  ====  ========  ======  ======  =================
``llr_data``, ``llr_header``, ``llr_valid``    in    clk       500 ps  555 ps  576 / 521 ps
``llr_ready``                                  out   clk       500 ps  500 ps  576 ps
``dec_data``, ``dec_tag``                      out   clk       500 ps  611 ps  576 / 465 ps
``dec_valid``, ``dec_last``, ``dec_crc_ok``    out   clk       500 ps  611 ps  576 / 465 ps
``dec_ready``                                  in    clk       500 ps  500 ps  576 ps
``ring_*``                                     both  ring_clk  5 ns    5 ns    4,965 ps
``scan_*``, ``rst_n``                          both  own       half    half    n/a
=============================================  ====  ========  ======  ======  =================

The time inside is the period less the delay and the 35 ps setup
uncertainty, before the 5% OCV derate. Every output is driven by a flop
through its output inverter (the ASAP7 scan flops have only an inverted
output) and a port buffer, and every input except ``dec_ready`` is
captured in a flop behind its port buffer. ``dec_ready`` drives the load enable of
the 40 output and skid flops in the same cycle, so its 500 ps holds in both
revisions, from the east pin in the base and from the south pin in the ECO.

The sign-off of the ECO revision holds the ``llr_*`` and ``dec_*`` budgets
only to no easier than 500 ps, because the locked limits bind first. The
555 and 611 ps budgets are checked by ``scripts/check_eco.tcl`` at SS and
FF.


------------------------------------
4 Reset and Ring Programming
------------------------------------

The register ring runs on ``ring_clk``, which must run for the core to leave
reset. The sequence below brings the block up. Frames, status codes and
registers are specified in Nahcolite-CDEC Ports and Registers, sections 5
and 6.

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` and ``ring_rst_n`` low for at least 3 rising edges of
   their own clocks, with the clocks running, and release them. Both may be
   asserted asynchronously.
3. Read STATUS (address 0x0004) until CORE_RESET is 0. A request whose last
   byte arrives 4 or more ``ring_clk`` cycles after the core leaves reset is
   served normally, and a request answered 0x84 (core in reset) is sent
   again.
4. Write all four SLOT_CFG registers (0x0020 to 0x002C), with VALID = 0 for
   unused slots, and the schedule words of every used slot. Neither has a
   reset, so both are undefined after power-up. A core reset keeps them.
5. Send headers on the LLR stream.

A write to a slot that a queued or active block uses is refused with 0x83.
Firmware changes a code by loading a free slot and then switching its
headers to that slot. ID (0x0000) reads 0x43444543 at any time, also while
the core is in reset. The node address is 0x2C unless ``NODE_ADDRESS`` is
set, and every byte passes the node with a latency of 16 ``ring_clk``
cycles.


----------
5 Power
----------

The supply pins are the M9 straps of the block's mesh, 14 for VDD and 14 for
VSS, each 1.6 um wide and running the full core height at a pitch of
21.6 um. M8 and M9 carry power only, and signals route on M2 to M7. The
static IR drop inside the block is limited to 3% of the supply on each rail,
fed at those pins, with 2.5 mW counted for each SRAM. The drop of the chip
grid above the block adds to it, so a chip that holds the whole path from
its bumps to the cells to 3% has 3% less the block's figure left for its own
grid. The ECO changes no supply shape. The figures are listed below.

=====  =====  ================  ========================
Rail   Limit  Block's own drop  Left to the levels above
=====  =====  ================  ========================
VDD    3%     2.63%             0.37%
VSS    3%     2.54%             0.46%
=====  =====  ================  ========================

The figures are the ir check of the delivered base's full sign-off, run
retime-p8-14 (``make signoff``, ``runs/retime-p8-14/ir.txt``), on its grid
as built: the M6 straps at 8.64 um and the M9 pins as ideal sources,
0.70 V at TT.


-------------------
6 Views and Corners
-------------------

Each revision is delivered as the views below, under ``build/flow/views/``
for the base and ``build/flow/eco/views/`` for the ECO, all written by
``make views`` (``make eco-views`` for the ECO). The timing models are
written one corner a session, so that no other corner's delays leak into
them, and from the revision's constraints without their input driver:
``write_timing_model`` counts a port's driving cell into every arc, and
``set_drive 0`` does not take a driving cell off (an OpenSTA trial on a
one-buffer netlist kept the driver's 11 ps of slew at the port after it),
so ``flow/views.tcl`` and ``flow/views_extra.tcl`` read the SDC's
``set_driving_cell`` as nothing. The constraints views keep the driver, as
the block is signed off with it.

================  ==========================  ====================================
View              File                        Content
================  ==========================  ====================================
Timing, slow      ``cdec_slow.lib``           SS, 0.63 V, 100 C
Timing, typical   ``cdec_typical.lib``        TT, 0.70 V, 25 C
Timing, fast      ``cdec_fast.lib``           FF, 0.77 V, 0 C
Abstract          ``cdec.lef``                Pins and blockages of the used layers
Netlist           ``cdec.v``                  Without fill, tap and decap cells
Parasitics        ``cdec.spef``               One extraction, read at every corner
Constraints       ``cdec.sdc``                ``func`` mode of the revision
Constraints       ``cdec_shift.sdc``          ``shift`` mode
Layout            ``cdec.gds``, ``cdec.def``  Routed block with fill
================  ==========================  ====================================

The SRAMs have a typical view only, used at every corner with a 10% derate
either way, so every figure that rests on them is an estimate. ASAP7 has one
set of extraction rules, so one SPEF serves all three corners; no separate
file is written for each corner, since the three would be the same. The
modes are ``func`` and ``shift``. The ECO revision changes only the
budgets of ``func``.


The timing models were compared with the block's own timing at the same
corner by ``scripts/compare_liberty.tcl``: the block is timed on its
extracted parasitics with the same constraints, without the input driver,
and with each port's delay set to 0 from the clock edge at the clock pin,
so that the setup constraint is the period less the setup slack, the hold
constraint is the hold slack negated, and clock to output is the arrival
at the port at the constraints' 10 fF load. The figures below are the
worst port of each group, for the delivered base, run retime-p8-14
(``runs/retime-p8-14/compare_liberty_slow.txt`` and ``_fast.txt``)::

   ports                     arc              SS model  SS block  FF model  FF block
   llr_data                  setup            -87.0     -29.9     -96.3     -47.4
   llr_data                  hold             186.6     212.4     148.1     167.8
   llr_header, llr_valid     setup            -134.8    -82.0     -114.5    -67.8
   llr_header, llr_valid     hold             184.6     210.6     147.2     167.0
   dec_ready                 setup            26.4      90.1      -6.3      45.8
   dec_ready                 hold             190.8     219.5     147.6     170.2
   ring_in                   setup            54.5      99.8      12.6      54.0
   ring_in                   hold             62.6      76.7      52.9      65.3
   dec_data, dec_tag         clock to output  543.1     572.1     338.2     356.2
   dec_valid, last, crc_ok   clock to output  576.8     606.7     358.1     376.9
   llr_ready                 clock to output  442.0     466.9     276.2     291.8
   ring_out                  clock to output  291.9     309.7     169.2     180.1

Every model figure is the easier one, by 5.2% to 6.4% of clock to output
(for example 572.1 / 543.1 = 1.053 at SS and 356.2 / 338.2 = 1.053 at FF),
and at the inputs by that share plus the clock uncertainty (35 ps setup,
8 ps hold). So the models are written without the constraints' 5% OCV
derate and clock uncertainty, and the level above must apply its own. The
large hold constraints at the inputs (about 210 ps at SS) come from the
base's late clock (mean arrival 292.8 ps at SS, section 2). The TT model
was written but not compared, since the comparison script loads the slow
and fast corners only.


---------------------
7 ECO Check Record
---------------------

The delivered ECO revision, run eco-p8-14, was made by ``make eco`` (run
within ``make signoff``) on the final database of run retime-p8-14, the
delivered base. It moves the 40 port buffers of the decoded output next
to the new pins, adds none, and routes their 80 nets again with every
other wire held; the router's checker found no marker after two rounds
(``runs/eco-p8-14/eco.txt``). ``scripts/check_eco.tcl`` on both
revisions' extracted parasitics passes 53 of its 59 items
(``runs/eco-p8-14/check_eco.txt``). The 6 that fail are the clk tree's
insertion at SS and its skew at SS and FF on both revisions (section 2),
which the ECO does not touch. The port slacks of the delivered ECO
revision, on extracted parasitics:

=========================  ======  ===========  ===========
Paths                      Corner  Setup (ps)   Hold (ps)
=========================  ======  ===========  ===========
Output flop to ``dec_*``   SS      118.8        180.0
``dec_ready`` to enables   SS      151.6        91.5
``llr_*`` to input flops   SS      278.7        49.3
Output flop to ``dec_*``   FF      279.3        99.9
``dec_ready`` to enables   FF      310.3        55.8
``llr_*`` to input flops   FF      387.9        16.3
=========================  ======  ===========  ===========

The ECO's earlier trials, on stand-in and routed bases of older runs, are
in Nahcolite-CDEC Run Record.


------------
8 Open Items
------------

Neither revision is signed off: both full sign-offs, of runs retime-p8-14
and eco-p8-14, leave slack and electrical open. The items below are open
in both, and each has a row with its figure in ``signoff/pending``.

- Setup (-425 ps at SS, -101 ps at FF), hold (-41 ps at SS, -70 ps at
  FF) and slew (631 pins at SS) on the routed parasitics. The worst setup
  path starts at u_llr_ram3's read data; 235 of the 315 hold misses at
  FF are scan inputs and 24 are SRAM input pins. A neighbour balanced to
  the block should allow for the hold misses at the block's registers
  until they are mended.
- Shift-mode hold: 235 scan inputs on the 16 clk chains miss hold at FF
  (49 at SS), by up to 70 ps, so patterns shifted at any tester clock are
  corrupted on those chains until the block is mended.
- The clk tree: insertion 356.5 ps at SS (277.8 ps at FF passes), skew
  138.8 and 130.1 ps (section 2), from four SRAM clock pins at the early
  end to registers at the late end. The port budgets of section 3 count
  from the mean arrival, 292.8 ps at SS and 205.5 ps at FF.
- The fake SRAMs have typical timing views only, so every path through
  them is an estimate.
