=============================
Nahcolite-CDEC Design Review
=============================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. The plan was fixed as
stated below, and each fix has a test, a check or a run that covers it. The
testbench runs are named workload, reset, backpressure, ring, errors, maxsize
and sizes.


----------------
1 First Review
----------------

The findings of the review of the plan are listed below.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                      | Covered by                           |
+=====+==============================================+==========+==========================================+======================================+
| R1  | In the interleaved half-iteration the four   | High     | The exchanged value is the a-priori      | maxsize run (K = 2,048, 8            |
|     | windows need systematic LLRs from four       |          | value plus the systematic LLR, saturated | iterations, bit exact, at most 9,500 |
|     | different words of one single-port channel   |          | to 8 bits, so the interleaved decoder    | decode cycles), workload run, RTL    |
|     | RAM in each cycle. A half-iteration then     |          | reads only parity 2 and the exchanged    | assertion of one access per          |
|     | takes about 2,048 cycles and a block about   |          | values.                                  | stored-metric RAM port per cycle     |
|     | 21,000.                                      |          |                                          |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R2  | The polar budget terms added up to 1,030     | High     | The budget is held at the workload       | Model cycle table in the             |
|     | cycles, and with full splitting a candidate  |          | candidates (N = 512, K = 64 and 88) with | specification, workload run          |
|     | with K = 164 has about 114 list steps, so    |          | critical-set split limits and list steps | (polar_cycles at most 1,000)         |
|     | the budget held only up to K of about 60.    |          | of at most 7 cycles. The model tabulates |                                      |
|     |                                              |          | cycles for K = 40 to 164.                |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R3  | The channel RAMs are both queue and working  | Medium   | Both figures count decode cycles from    | workload run (turbo_cycles by that   |
|     | store, so back-to-back turbo blocks come     |          | the last input beat taken to the last    | definition, and the period)          |
|     | every 9,470 + 770 cycles, above 9,500 if the |          | output beat taken. The specification     |                                      |
|     | figure means the period.                     |          | also states the back-to-back period.     |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R4  | At K = 2,048 each turbo stream carries 2,052 | High     | The 12 tail LLRs are held in 96 flops in | maxsize run (K = 2,048 matches the   |
|     | LLRs with its termination, 257 words for a   |          | the input unit. Headers whose K is not a | model), errors run (K = 2,056 and an |
|     | 256-word RAM, so the last write wraps onto   |          | QPP size of at most 2,048 are rejected   | invalid configuration give error     |
|     | word 0.                                      |          | with an error status.                    | status, and the next block decodes)  |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R5  | With one offset per word the extrinsic RAMs  | Medium   | Each 64-bit word holds two offsets of    | maxsize run, RTL assertion of the    |
|     | hold only 1,024 of the 2,048 values.         |          | four 8-bit window values, written by     | turbo extrinsic read against a       |
|     |                                              |          | halves through the write mask.           | pending write to the same offset     |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R6  | A branch gated off during reset keeps its    | High     | The synchronized reset is ORed into      | reset run (core reset in mid-beat,   |
|     | power-up state, for example a queue count    |          | every gate enable. The handshake flops   | mid-decode and mid-output with the   |
|     | that starts full and holds llr_ready low. A  |          | are cleared with the logic behind them   | other branch gated, and a transfer   |
|     | beat taken at the edge where reset asserts   |          | (see S3), and a reset is held for 3      | in the first cycle after reset),     |
|     | is dropped.                                  |          | edges with the clock running.            | four-state Icarus run. Gate-level    |
|     |                                              |          |                                          | runs from random and all-ones starts |
|     |                                              |          |                                          | wait for a routed netlist.           |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R7  | With the schedule RAM written only when      | High     | The RAM is arbitrated every cycle with   | ring run (64-word reload of a free   |
|     | idle, back-to-back candidates leave no idle  |          | the controller first. A slot named by    | slot during back-to-back traffic,    |
|     | cycle, so a second ring write is lost or a   |          | the active block or a queued header is   | and a write to a locked slot that    |
|     | configuration is decoded half old and half   |          | locked, and a write to it answers busy.  | answers 0x83 with the decode         |
|     | new.                                         |          |                                          | unaffected)                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R8  | With dec_ready captured in a flop the output | High     | dec_ready drives the load enable of the  | backpressure run (random dec_ready,  |
|     | register cannot learn in time that a beat    |          | output register directly within 575 ps,  | every beat counted once), placed     |
|     | was taken, so a beat is sent twice or lost.  |          | with a skid register behind it.          | timing of the dec_ready path under   |
|     |                                              |          |                                          | its port budget in run place-p8-2.   |
|     |                                              |          |                                          | The ECO revision has not been run.   |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R9  | A core reset during a ring write can leave   | Medium   | The core reset is stretched until the    | ring run (short core reset at a      |
|     | the write done while the ring reports        |          | ring domain acknowledges it. Every       | sweep of phases of a ring write, a   |
|     | failure, and whether the core repeats it     |          | request that meets a core reset answers  | read and a STATUS read, with the     |
|     | depends on the phase of the reset pulse.     |          | 0x84, the core waits for the request     | specified outcome)                   |
|     |                                              |          | line low after reset, and reads have no  |                                      |
|     |                                              |          | side effect.                             |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R10 | Every fakeram input needs about 50 ps of     | Medium   | Growth is planned at 30% and cell area   | Hold-buffer count of each stage in   |
|     | hold, up to 9,500 buffers on 1,900 macro     |          | at about 7,000 um2, giving a core of     | the run record: 8,096 in func and 17 |
|     | inputs, so the planned growth of 15 to 25%   |          | about 220 x 147 um. The spine density    | in shift at the clock-tree stage of  |
|     | and 6,000 um2 of cells were too low.         |          | cap leaves room, and hold buffers are    | route-p8-4 (6,458 and 58 in          |
|     |                                              |          | counted at each stage. The outline is    | route-p8-2). Hold still misses by    |
|     |                                              |          | now derived from the measured area       | 143 ps on extracted parasitics, so   |
|     |                                              |          | (Nahcolite-CDEC Specification, section   | the count after routing is open.     |
|     |                                              |          | 5).                                      |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R11 | The floorplan put paths 0 to 3 above paths 4 | Medium   | The element groups were first held to    | Placed timing of run place-p8-3      |
|     | to 7, so half of the write-back ran 50 to 90 |          | quadrants level with their own LLR RAM   |                                      |
|     | um past another RAM's pin edge.              |          | (run place-p8-2). Those fences stretched |                                      |
|     |                                              |          | the wiring by a third and cost over 1 ns |                                      |
|     |                                              |          | of slack in a trial of run place-p8-3,   |                                      |
|     |                                              |          | so the groups are now placed by the      |                                      |
|     |                                              |          | timing-driven placer, which keeps each   |                                      |
|     |                                              |          | write-back near its RAM.                 |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

Four smaller faults were fixed without a separate test. The LLR stages take
30 words of each LLR RAM, not 60. The clock tree has 16 macro clock pins, not
12. The sort takes 3 cycles (change T1 below).
Clock insertion is tight, about 300 ps on similar ASAP7 blocks against the
350 ps limit, so each branch has at most one clock gate.


------------------
2 Second Review
------------------

The plan was reviewed again after the changes above, with the cases and
outcomes listed below.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                      | Covered by                           |
+=====+==============================================+==========+==========================================+======================================+
| S1  | A DCI sent with a C-RNTI fails the check on  | High     | Adopted. The check feeds the 24 ones and | errors run, where a wrong RNTI gives |
|     | every path, because the check left out the   |          | removes the RNTI from the last 16 CRC    | crc_ok = 0. interleaver run: 34      |
|     | 24 leading ones of CRC24C, the RNTI mask on  |          | bits. A slot with IL = 1 and K up to 164 | candidates at K = 25 to 165 built as |
|     | the last 16 CRC bits and the K-bit           |          | de-interleaves the decided bits before   | TS 38.212 builds a DCI, wrong RNTIs  |
|     | interleaver.                                 |          | the check, and the payload leaves in its | among them, and IL = 1 on the        |
|     |                                              |          | original order.                          | workload's DCI slots.                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| S2  | A turbo block with one wrong decision has no | High     | Adopted. A CRC24A checker in cdec_output | workload and maxsize runs with       |
|     | defined crc_ok, because no unit computed the |          | runs in turbo mode over all K decisions. | corrupted turbo blocks (crc_ok = 0   |
|     | CRC of a turbo block.                        |          |                                          | and CRC_FAIL advances)               |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| S3  | A handshake flop cleared asynchronously by   | High     | Adopted. Both edges of each reset are    | reset run (llr_ready and dec_valid   |
|     | the synchronizer changes in mid-cycle while  |          | synchronous, and the handshake flops are | are 0 from edge P + 3), four-state   |
|     | running neighbours sample it, and ASAP7 has  |          | reset synchronously with the logic       | Icarus run, scan chain trace of      |
|     | no scan flop with an asynchronous clear.     |          | behind them.                             | scripts/check_floorplan.tcl          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| S4  | At K = 2,048 and 8 iterations, 16 x (512 +   | Medium   | Adopted. The budget includes the 65      | workload run (9,079 decode cycles    |
|     | 80) cycles plus 64 output beats give 9,536   |          | output beats, and a shorter sub-window   | measured, turbo_cycles at most       |
|     | cycles, above 9,500.                         |          | holds fill, drain and stalls to 75       | 9,500), maxsize run                  |
|     |                                              |          | cycles per half-iteration, 16 x 587 + 65 |                                      |
|     |                                              |          | = 9,457 cycles.                          |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+


--------------------------------
3 Changes After Placed Timing
--------------------------------

The first placed runs changed two parts of the plan. Each change was worked
through the same cases as the findings above and is listed below.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                      | Covered by                           |
+=====+==============================================+==========+==========================================+======================================+
| T1  | The pruned bitonic merge network took 5      | Medium   | A rank sorter compares every pair of the | Every polar run against the          |
|     | cycles of every list step, and its later     |          | 16 keys in one stage, ranks each key by  | reference model, the ties run        |
|     | stages compared keys that depend on the      |          | the number ahead of it (ties by lane),   | (metric ties decided by lane order), |
|     | earlier ones, so the sort set both the list- |          | and selects the first 8 by rank, in 3    | polar_cycles 848 in the workload run |
|     | step latency and long placed paths.          |          | cycles. The order is the one the plan    |                                      |
|     |                                              |          | defines, so the results are unchanged.   |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| T2  | Element groups fenced to the spine's         | High     | The fences are dropped. Placement is     | Run place-p8-3 (free) and its fenced |
|     | quadrants (R11) gave 1.53 m of half-         |          | timing and routability driven at a       | trial, recorded in runs/             |
|     | perimeter wire against 1.04 m placed freely, |          | target density of 0.60.                  |                                      |
|     | and a worst path before repair of -1,960 ps  |          |                                          |                                      |
|     | against -49 ps.                              |          |                                          |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+


--------------------------------------------
4 Changes to the Floorplan and Clock Tree
--------------------------------------------

The closure runs changed the placement density, the supply straps and the
clock tree settings. Each change was worked through the concrete cases
below before it went into the flow, except F9 and F10, which were worked
through after run route-p8-9 had already used both changes. F11 and F12 were
worked through on the trial trees at global route, before the route. Where a case is
still open, the table says so.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                      | Covered by                           |
+=====+==============================================+==========+==========================================+======================================+
| F1  | M6 straps at twice the pitch carry twice the | Medium   | The straps stand 8.64 um apart. The drop | Open. The flow's own static analysis |
|     | current each, so the static drop could pass  |          | was 1.87% of the 3% limit with them at   | at SS, before routing, gave an       |
|     | the 3% limit on the rail farthest from the   |          | 4.32 um.                                 | average VDD drop of 5.05 mV at 225   |
|     | M9 pins.                                     |          |                                          | mW with the old straps (route-p8-5)  |
|     |                                              |          |                                          | and 9.87 mV at 305 mW with the new   |
|     |                                              |          |                                          | ones (route-p8-7), 45% more per      |
|     |                                              |          |                                          | watt. Scaled alike, the sign-off's   |
|     |                                              |          |                                          | 1.87% would be about 2.7%. The ir    |
|     |                                              |          |                                          | check has not run on the new straps. |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F2  | At a density of 0.50 the cells spread into   | Medium   | Repeaters every 120 um and 20% slew and  | Runs route-p8-6 and route-p8-7:      |
|     | the margins, which lengthens the buses from  |          | capacitance margins at placement         | wire +3.7%, placed WNS -9.0 and      |
|     | the LLR RAMs to the spine and the control    |          | (Specification, section 9.6), and copies | -4.8 ps against -10.4 ps, overflow   |
|     | broadcasts.                                  |          | of the broadcast selects in the RTL.     | 23 and 50 against 1,003.             |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F3  | Clusters of 24 sinks within 60 um give leaf  | Medium   | Kept, because smaller clusters gave a    | Twelve trial trees of run            |
|     | nets of about 220 um, whose wire adds about  |          | deeper tree with more skew (424.5 ps and | route-p8-6; the routed leaf delay is |
|     | 30 ps at the farthest sink against the 20 ps |          | 132.5 ps). The routed leaf nets are to   | not yet measured (open).             |
|     | aim.                                         |          | be measured before the clusters change.  |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F4  | Repeaters on long clock nets put an LVT      | Medium   | The tree is built without                | Trials v1 and v5 of run route-p8-6:  |
|     | buffer on the root net, ahead of every sink. |          | ``-repair_clock_nets``.                  | 428.4 against 387.2 ps.              |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F5  | Clock nets routed round the busy middle of   | High     | The repair stage opens with a clock      | Run route-p8-7: the trace in         |
|     | the die. In route-p8-7 the global router     |          | round on the routed block. A clock net   | runs/route-p8-7/clock_wires.txt      |
|     | took ``clknet_3_4__leaf_clk_regs`` from      |          | whose wire adds more than 40 ps to a     | (scripts/report_clock_wires.tcl).    |
|     | (214, 88) up to y = 148 um and back down to  |          | load gets a BUFx16f at the centroid of   | The round added 80 repeaters on 43   |
|     | five leaf buffers 40 to 60 um west of its    |          | each group of its slow loads (at most    | nets, and 27 of the 33 were mended,  |
|     | driver: 280 ps of wire and 840 ps of slew,   |          | 60 um across), driven from the same net, | but the new net to clock_split_13    |
|     | so 23 crossbar sinks arrived at 810 ps and   |          | and only the new nets are routed again.  | (one leaf buffer of bank gate 3) was |
|     | set 542 ps of skew, the worst setup path     |          | Each split branch gains one buffer stage | routed the long way again: 490 ps of |
|     | and most of the hold misses. 33 clock nets   |          | (about 25 ps at SS). The cause, the      | wire, 822 ps at its 24 registers,    |
|     | had more than 50 ps of wire.                 |          | global router's detour, stays in the     | skew 553.6 ps (Run Record,           |
|     |                                              |          | flow before it and is open.              | section 14). Open.                   |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F6  | A new repeater beside a flop took the access | Medium   | The route is repeated with the named     | Run route-p8-7's clock round: one    |
|     | point of a pin on a net that the round had   |          | pin's net routed again, at most four     | retry, for the SE pin of             |
|     | not touched, and detailed routing stopped    |          | times.                                   | ``u_array/g_path[2].high_half[6][6]``|
|     | with DRT-1231.                               |          |                                          |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F7  | A clock net routed with the signals pays     | High     | Route the clock nets first, from a       | Run route-p8-8: the clock pass alone |
|     | nothing for its length in the busy middle    |          | global route of their own with the       | routed the 652 clock nets with no    |
|     | band, so the global router turns it aside    |          | signals left out, and hold their wires   | violation in 17 min 40 s (37.9 mm).  |
|     | (F5). Routed alone on route-p8-7's clock     |          | while the signals are routed round them. | Holding them failed: the router does |
|     | tree, clknet_3_4__leaf_clk_regs kept to      |          | Not in the flow: the router reads only   | not see a special net's regular      |
|     | y <= 98.6 um against 148.8 um.               |          | special wiring of a special net, so the  | wires and removes them. Open         |
|     |                                              |          | clock wires must be copied into special  | (Run Record,      section 15).       |
|     |                                              |          | wiring for the signal route.             |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F8  | After the clock round, the repeaters of bank | High     | The retime stage routes each clock net   | retime stage, clock step: 642.5 to   |
|     | gate 3 hung on its clknet_1_1 leaf net,      |          | with more than 60 um of wire and more    | 154.0 um, and the clknet_4_13 net of |
|     | whose guides ran from y = 100 um to the      |          | than three times its half perimeter      | bank gate 4 107.6 to 48.4 um;        |
|     | north edge and back: 642.5 um of wire for a  |          | again, from a global route of its own,   | markers 8, 1, then 0. Hold on the    |
|     | 138.8 um half perimeter. The sign-off read a |          | with every other wire held; the router's | extracted block -496 to -140.3 ps    |
|     | 1.47 ns slew behind it and hold misses of    |          | checker then looks at the new wires, and | (flow's own timing). Not signed off. |
|     | -496 ps at its registers.                    |          | the nets it names are routed again round | Open (Run Record, section 16).       |
|     |                                              |          | obstructions over its markers.           |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F9  | The east LLR column held all of route-p8-7's | Low      | The strip is 8 um; 4 um of wire at 0.27  | Run route-p8-9: the overflow stayed  |
|     | global-route overflow, so its cell-free      |          | fF/um is about 1 fF and 1 to 2 ps on a   | (32 edges, all at the pin edge or    |
|     | strip is widened from 4 to 8 um. Case: the   |          | read path. The west column keeps 4 um.   | over the column), so the strip is    |
|     | worst setup paths start at the LLR read data |          |                                          | not its cause (Run Record, section   |
|     | (u_llr_ram3 into the array), and their first |          |                                          | 20). Open.                           |
|     | cells now stand up to 4 um further from the  |          |                                          |                                      |
|     | pins.                                        |          |                                          |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F10 | The clock round is off, so a routed clock    | High     | None in the flow yet. The retime stage's | Run route-p8-9: clknet_1_1 of bank   |
|     | net that is long but no detour (under three  |          | clock step still routes detours again;   | gate 3 adds 165.7 ps of wire (497 ps |
|     | times its half perimeter) is split by        |          | the cure for long branch nets is a clone | slew); clk insertion 470.8 ps and    |
|     | nothing. Case: the bank gates' first-level   |          | of each bank gate per region, which      | skew 221.9 ps at SS                  |
|     | branch nets, 6 to 11 leaf buffers over the   |          | needs a new tree.                        | (scripts/check_clock.tcl). Open.     |
|     | spine.                                       |          |                                          |                                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F11 | Each clock gate serves registers across the  | High     | Each gate is copied once for each region | Trials c50, c70, c90 at global route |
|     | die (F10). Cases worked through the copies   |          | of its sinks, at most 50 um across and   | (runs/route-p8-10/clock_trials.txt): |
|     | per region: (a) an enable now reaches up to  |          | never below 32 sinks, at the sinks'      | c50 took WNS from -309 to -236 ps,   |
|     | 31 copies of its gate (the polar gate)       |          | centroid, on the same clock, enable and  | hold from -164 to -123 ps and the    |
|     | across the die; (b) a copy's test enable     |          | test-enable nets (flow/cts.tcl): 9 gates | register spread from 246 to 204 ps.  |
|     | must stay on scan_mode; (c) sign-off must    |          | become 120. Regions of 70 and 90 um were | (a) at global route of c50: enable   |
|     | prove a copy equal to its gate; (d) the tree |          | worse at global route. repair_design     | setup +106.8 ps and hold +87.7 ps at |
|     | builder balances the gates' tree against the |          | runs on the enables before the tree is   | worst, but a 560 ps slew at one      |
|     | free registers' tree with delay buffers,     |          | built. (d) stays open.                   | copy's enable (wire49000, 7 loads,   |
|     | which the copies do not remove.              |          |                                          | 71 fF). Run route-p8-10, final       |
|     |                                              |          |                                          | database: clk 460.4 ps, skew 215.1   |
|     |                                              |          |                                          | ps at SS (470.8 and 221.9 ps on      |
|     |                                              |          |                                          | route-p8-9), latest registers now    |
|     |                                              |          |                                          | behind the register tree, not the    |
|     |                                              |          |                                          | bank gates. (b) floorplan check: 120 |
|     |                                              |          |                                          | gates, none with SE off scan_mode.   |
|     |                                              |          |                                          | (c) the sign-off's equiv passes (6   |
|     |                                              |          |                                          | of 6); rtl not run on it. (d) open.  |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F12 | Copies of 50 um still sit one tree level     | High     | Regions of at most 25 um and at least 12 | Trials l1 and l3 at global route     |
|     | above their registers, and the tree builder  |          | sinks (CLOCK_GATE_REGION,                | (runs/route-p8-11/clock_trials.txt): |
|     | pads the free registers to wait for them     |          | CLOCK_GATE_MIN_SINKS): 9 gates become    | l1 took the latest register from     |
|     | (F11 d). Cases worked through copies of leaf |          | 301, 16 sinks at the median. The enables | 463.2 to 383.9 ps, the register      |
|     | size: (a) an enable now reaches up to 79     |          | and scan_mode get their repeaters after  | spread from 203.7 to 132.0 ps and    |
|     | copies of its gate (the polar gate); (b)     |          | the copies, with the test pins released  | hold from -123 to -63 ps; setup -271 |
|     | scan_mode now reaches 301 test-enable pins,  |          | from case analysis for that repair       | against -236 ps. (a) enable setup    |
|     | and repair skips it under case analysis,     |          | (flow/cts.tcl). (c), (d) and (e) stay    | +115.2 ps and hold +90.5 ps at       |
|     | which left route-p8-10's 120 copies at 2.7   |          | open.                                    | worst, worst enable slew 255.0 ps    |
|     | ns of slew; (c) sign-off must prove 301      |          |                                          | (592.4 on c50). (b) worst            |
|     | gates equal to their 9 originals; (d) the    |          |                                          | test-enable slew 540.8 ps (1,998.5   |
|     | tree builder still puts buffers below a copy |          |                                          | on c50), still over 320 ps: open     |
|     | of 16 sinks; (e) 292 more ICGx4 cells add    |          |                                          | until routed. (c) not run. (d) two   |
|     | area and clock power.                        |          |                                          | levels below every copy, 59 delay    |
|     |                                              |          |                                          | buffers, 3 at the register tree's    |
|     |                                              |          |                                          | root (open). (e) area after the tree |
|     |                                              |          |                                          | 31,692 against 31,540 um2; power not |
|     |                                              |          |                                          | run. Run route-p8-11, routed and     |
|     |                                              |          |                                          | extracted (before its retime stage): |
|     |                                              |          |                                          | clk 376.2 ps at SS and 285.7 ps at   |
|     |                                              |          |                                          | FF, skew 140.9 and 124.0 ps          |
|     |                                              |          |                                          | (route-p8-10: 460.6 and 215.5 ps at  |
|     |                                              |          |                                          | SS); hold -85.9 ps by the flow's own |
|     |                                              |          |                                          | timing.                              |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
