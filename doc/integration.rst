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
(run eco-p8-9 on the base database of run route-p8-9) x0 is 268.572 um, so
the row runs to 285.420 um, under launch flops between x = 269.3 and
279.9 um. Run eco-rt-7, on the older base of run retime-p8-7, had x0 at
271.404 um: a neighbour that places against these pins takes them from the
ECO's LEF of the same build.


----------
2 Clocks
----------

Both clocks enter on the north edge. Each has one tree of SLVT buffers,
which the ECO does not change. Insertion delay is limited to 350 ps and skew
to 80 ps at every corner, over every register and SRAM clock pin, without
the OCV derates. The figures of each revision are taken by
``scripts/check_clock.tcl`` on its extracted parasitics and are listed
below: the base from run route-p8-9 (flow of commit 511912a), the ECO from
run eco-rt-7, which was made on the older base of run retime-p8-7 (flow of
commit 4d8d408) and has not been made again on route-p8-9. The clk figures
miss both limits and are open: the first-level branch nets of the array's
bank gates are long nets (6 to 11 leaf buffers across the spine, up to
165.7 ps of wire delay and 497 ps of slew at SS in route-p8-9), and the
latest registers sit behind them. The ECO does not touch the tree, so an
ECO made on route-p8-9 would give the base's figures.

=========  ======  ===============  =================  =============  ============
Clock      Corner  Revision         Insertion maximum  Mean arrival   Skew
=========  ======  ===============  =================  =============  ============
clk        SS      base             470.8 ps           311.2 ps       221.9 ps
clk        SS      ECO (eco-rt-7)   473.1 ps           321.9 ps       204.8 ps
clk        FF      base             368.8 ps           227.3 ps       194.6 ps
clk        FF      ECO (eco-rt-7)   371.9 ps           234.2 ps       179.9 ps
ring_clk   SS      base             125.3 ps           120.4 ps       10.9 ps
ring_clk   SS      ECO (eco-rt-7)   129.4 ps           124.3 ps       15.1 ps
ring_clk   FF      base             86.0 ps            79.8 ps        13.9 ps
ring_clk   FF      ECO (eco-rt-7)   92.6 ps            86.0 ps        18.0 ps
=========  ======  ===============  =================  =============  ============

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
VDD    3%     2.62%             0.38%
VSS    3%     2.50%             0.50%
=====  =====  ================  ========================

The figures are the sign-off's static analysis of run route-p8-7, with the
M6 straps at 8.64 um and the M9 pins as ideal sources. The clock round that
followed added 80 buffers and changed no supply shape. An earlier run with
the straps at 4.32 um, route-p8-4, gave 1.87% and 1.60%.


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
worst port of each group, for the base's best routed database (run
route-p8-7 after its clock round, views of commit 2748b1d's scripts)::

   ports                     arc              SS model  SS block  FF model  FF block
   llr_data                  setup            -135.4    -72.4     -146.3    -93.1
   llr_data                  hold             223.7     257.4     198.0     223.6
   llr_header, llr_valid     setup            -172.4    -111.6    -161.9    -109.6
   llr_header, llr_valid     hold             218.2     252.6     195.1     220.8
   dec_ready                 setup            66.3      131.6     5.1       60.1
   dec_ready                 hold             209.2     239.7     167.2     190.7
   ring_in                   setup            45.7      91.5      3.3       45.3
   ring_in                   hold             60.8      76.2      56.1      69.4
   dec_data, dec_tag         clock to output  613.6     645.4     388.8     409.0
   dec_valid, last, crc_ok   clock to output  560.5     590.1     360.8     379.8
   llr_ready                 clock to output  545.0     578.6     361.5     383.4
   ring_out                  clock to output  326.6     347.6     183.8     195.3

Every model figure is the easier one, by 5.0% to 5.2% of clock to output
(for example 645.4 / 613.6 = 1.052 at SS and 409.0 / 388.8 = 1.052 at FF),
and at the inputs by that share plus the clock uncertainty (35 ps setup,
8 ps hold). So the models are written without the constraints' 5% OCV
derate and clock uncertainty, and the level above must apply its own. The
large hold constraints at the inputs (about 220 ps at SS) come from the
base's late clock (mean arrival 324.2 ps, section 2). The TT model was
written but not compared, since the comparison script loads the slow and
fast corners only.


---------------------
7 ECO Check Record
---------------------

The ECO and its check have run on three stand-ins for the routed base,
since no routed database of the current flow existed yet. The placed
database of a development build has no clock tree and no fill, so fill was
added to a copy of it. The clock-tree and global-route databases of a
second build have the tree, and the second has guides but no wires. On the
global-route database a copy of the script was taken through the routed
branch with the detailed router left out. The runs are listed below.

==========================  ====================================  ============================================
Base                        Run                                   Result
==========================  ====================================  ============================================
Placed, with fill added     ``eco/eco.tcl``                       40 port buffers moved of 152,407 cells (0.03%), none resized or added, fill put back
Placed, with fill added     sign-off ``frozen``, ``placement``    frozen passes (40 pin and 40 cell changes excepted), touched share 0.026%
Clock tree                  ``eco/eco.tcl``                       40 port buffers moved of 164,134 cells (0.02%), none resized or added
Clock tree                  ``scripts/check_eco.tcl``             53 passed, 6 failed, all six the base's clock tree
Clock tree, after the ECO   sign-off ``--early``                  ``sdc``, ``constrained`` and ``exceptions`` pass on the ECO's constraints in both modes
Global route                ``eco/eco.tcl``, no detailed route    40 port buffers moved of 166,776 cells, the 80 touched nets get new guides down to the south edge
Clock tree, base as ECO     ``scripts/check_eco.tcl``             fails: pins off the south edge and out of order, row not under the output stage, touched count 0 against the reported 40
Placed, no fill, no report  ``scripts/check_eco.tcl``             fails on the missing touched-cell report
==========================  ====================================  ============================================

The ECO was then run on routed bases. On the clock round's database of
run route-p8-7 its placement part moved the 40 port buffers, but its
detailed route failed twice: the full router re-routes every net (about
2.5 hours), and the first held routes either lost the held wires or left
corner-spacing and end-of-line errors against them (Nahcolite-CDEC Run
Record, sections 15 and 16). The held route now copies the held wires into
special wiring, checks its new wires in a session of its own and routes
the nets that the checker names again, each route in a session of its own.

The delivered ECO revision (run eco-p8-9) was made by ``make eco`` on the
final database of run route-p8-9, the base of the landed commit, although
the base still has open sign-off items (section 8). It moved 40 port
buffers of 171,610 cells (0.02%), added none and resized one, and routed 80
nets again with every other wire held, in about 17 minutes (6 threads).
``scripts/check_eco.tcl`` on both revisions' extracted parasitics passes 51
of its 59 items: the pins, their order and row, the other pins, the
macros, the flops, the touched-cell count and both budgets' setup and hold
at SS and FF. It fails only clk insertion and skew, on both revisions,
since the ECO does not touch the tree (``runs/eco-p8-9/check_eco.txt``).
The LLR input hold at FF, -13.0 ps on run eco-rt-7, is +37.4 ps here. The
port slacks of the delivered ECO revision, on extracted parasitics:

=========================  ======  ===========  ===========
Paths                      Corner  Setup (ps)   Hold (ps)
=========================  ======  ===========  ===========
Output flop to ``dec_*``   SS      +132.6       +156.1
``dec_ready`` to enables   SS      +175.4       +76.8
``llr_*`` to input flops   SS      +261.6       +80.6
Output flop to ``dec_*``   FF      +267.2       +77.8
``dec_ready`` to enables   FF      +310.8       +49.0
``llr_*`` to input flops   FF      +371.1       +37.4
=========================  ======  ===========  ===========

The earlier ECO revision, run eco-rt-7 on the base of run retime-p8-7, moved
the same 40 port buffers of 163,075 cells in 17 minutes and passed 50 of the
59 items; it failed the LLR input hold at FF (-13.0 ps) besides the clock
items.

The figures below, from the stand-ins, are kept for the record.

On the clock-tree stand-in both revisions share the clock miss, 434.1 ps of
insertion at SS and 136.1 ps of skew, so the check fails there as it must.
The port slacks of both revisions under the ECO's budgets are compared
below. They rest on placement estimates with propagated clocks, and the
base's pins are on the east edge.

=========================  ======  =========  ============  ============
Paths, setup               Corner  Base (ps)  ECO (ps)      Change (ps)
=========================  ======  =========  ============  ============
Output flop to ``dec_*``   SS      253.3      191.7         -61.6
``dec_ready`` to enables   SS      183.4      132.5         -50.9
``llr_*`` to input flops   SS      321.8      321.8         0
Output flop to ``dec_*``   FF      366.2      331.7         -34.5
``dec_ready`` to enables   FF      328.4      296.9         -31.5
=========================  ======  =========  ============  ============

Hold on the same paths is at least 6.0 ps in both revisions, on the LLR
inputs at FF, which the ECO does not touch.


------------
8 Open Items
------------

Both revisions were signed off in release 1.0 (commit df68b48) with open
items; neither is signed off. The items below are open in both, and each
has a row with its figure in ``signoff/pending``.

- Setup (-556 ps at SS), hold (-140 ps at SS, -139 ps at FF), slew (1,847
  pins at SS) and capacitance (27 pins) on the routed parasitics. A
  neighbour balanced to the block should allow for the hold misses at the
  block's port registers until they are mended.
- The clk tree: insertion 473.1 ps at SS and 371.9 ps at FF, skew 204.8
  and 179.9 ps (section 2), clock slew 121.9 ps at TT on 90 clock pins, and
  port skew 66.0 ps at SS against 55.6 ps. The port budgets of section 3
  count from the mean arrival, 321.9 ps at SS and 234.2 ps at FF.
- In the ECO revision, hold on ``llr_data[3]`` at FF (-13.0 ps), a base
  path that the ECO does not touch.
- The fake SRAMs have typical timing views only, so every path through
  them is an estimate.
