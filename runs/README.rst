=========================
Nahcolite-CDEC Run Record
=========================

Every flow run that decided something is listed below, failed ones too, and
has a short record of its own in this folder. Figures are at the SS corner in
the ``func`` mode with 5% OCV and 35 ps of setup uncertainty. They rest on the
fake SRAMs' typical-only timing views, so every slack is an estimate.

------
1 Runs
------

The table gives the stage each run reached and its main figures. n/a marks a
figure that the stage does not produce.

==============  ============  =============  ========  ===========  =========  ========  =======  ========================
Run             RTL           Stage reached  WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC      Cell area (um2)
==============  ============  =============  ========  ===========  =========  ========  =======  ========================
synth-p16       7d34160       placement      -3,294    n/a          n/a        n/a       n/a      24,531 (223,487 cells)
place-p8-1      e519699 (1)   placement      -507      -1,254,668   -12        n/a       n/a      16,677 (134,725 cells)
place-p8-2      e519699       placement      -428      -1,290,674   -7         322,439   n/a      17,003 (137,322 cells)
fence-p8-3      634e300       placement      -1,960    n/a          n/a        n/a       n/a      19,241 (156,294 cells)
place-p8-3      634e300       placement      -6        -140         -12        13,560    n/a      18,955 (148,846 cells)
route-p8-1      634e300       global route   -300      -419,621     -91        296       n/a      19,908 (2)
route-p8-2      634e300       detailed (3)   -0.5      -1           4.9        290       48,597   19,897 (2)
route-p8-3      634e300       detailed (4)   n/a       n/a          n/a        290       106,990  19,897 (2)
route-p8-4      634e300 (5)   routed         -723      -828,720     -143       992       658      20,365 (6)
route-p8-5      634e300 (7)   global route   n/a       n/a          n/a        1,003     n/a      n/a
route-p8-6      634e300 (8)   global route   -308      -246,007     n/a        23        n/a      n/a
route-p8-7      45330f5 (9)   routed         -556      -512,846     4.8        50        1        20,669 (2)
==============  ============  =============  ========  ===========  =========  ========  =======  ========================

(1) The working copy that became this commit, before the throughput changes.

(2) Standard cells after the clock tree and hold repair, without macros.

(3) The first detailed-route iteration, which stopped at 70% (see the run's
record). WNS, TNS and hold are those of the clock-tree stage on placement
parasitics, and the violation count is the router's at 70%. Run route-p8-1
gives its global-route figures after repair.

(4) The route-p8-2 database routed again under jemalloc, stopped in the
second iteration; the violation count is the first iteration's.

(5) Synthesis settings of commit 5dfd6ee, flow of commit c8a197b, final
stage of commit 908c21d. Figures are on extracted parasitics, setup at SS
and hold at FF, and the count is the router's after five iterations.

(6) 162,199 cells without fill and tap cells; 30,077 um2 and 54.1% of the
core with the macros.

(7) Synthesis of run route-p8-4; the clock and global-route stages of this
run's change. The overflow is before repair; the run stopped in the
incremental route after repair.

(8) Synthesis of run route-p8-4, flow of commit fc6a238. WNS and TNS are
those of the setup repair on global-route parasitics when it was stopped.

(9) Flow of commit 43562a6. WNS and TNS are on global-route parasitics
without repair, hold after the clock tree on placement parasitics, and the
count is the router's at its end.


--------------------------------------
2 synth-p16: first synthesis, 16 lanes
--------------------------------------

The whole RTL at ``PATH_ELEMENTS`` = 16 was synthesized with the project's
ORFS settings (WC corner, LVT, no ABC adder map) and placed once::

   223487 cells, 24531 um2 of standard cells, 9712 um2 of macros
   u_array 101k, u_node 33k, u_paths 32k, u_turbo 18k, u_crossbar 15k, u_sorter 11k
   core 319.2 x 213.8 um at 51.8% starting utilization

The count is 4.5 times the planned 50,000 cells. One element mapped to 554
cells, against about 156 in the plan, and the node decoder and path manager
were six times their estimates. The element count per path is the sizing
parameter, so it was set to 8, the low end of the accepted range. The element
now shares its adders between add-compare-select and f/g, and the stage
registers moved into clock-gated banks. The node decoder, sorter and path
manager were narrowed, and the turbo engine computes its a-posteriori maxima
in its own logic so that it needs only 64 elements. Placed timing before
repair showed the node-to-sorter path at -3,294 ps (the WNS in the table is
that figure, not a repaired one).

The placed database of this run was never saved (a report line failed after
placement), so no picture exists for it.

=========================  ==============  ==============
Figure                     synth-p16       place-p8-2
=========================  ==============  ==============
Cells                      223,487         137,322
Standard-cell area (um2)   24,531          17,003
Core (um)                  319.2 x 213.8   277.8 x 185.8
Polar period (cycles)      1,005           947
Turbo decode (cycles)      9,079           9,079
=========================  ==============  ==============

---------------------------------------
3 place-p8-2: first placed run, 8 lanes
---------------------------------------

The RTL of commit e519699 was synthesized, floorplanned at 52% starting
utilization, scan-replaced (10,790 flops in 16 chains on ``clk`` and 525 on
``ring_clk``), placed with the element groups held to their quadrants in the
second pass, and repaired at the slow corner::

   place: setup at the slow corner, WNS -428 ps, TNS -1290674 ps, 6492 failing endpoints
   worst slack min -7.0
   design area 27520 um2, 53.3% utilization

The failing paths are spread over the polar list-step logic and the turbo
windows, with 20 to 30 levels of logic each. The largest groups are listed
below (endpoints, worst slack in ps)::

   u_turbo   -> u_array     1585  -397   stage select fanning out to 768 operand bits
   u_control -> u_array     1167  -323   array operation select
   u_node    -> u_crossbar   509  -401   node stage into the row select
   u_node    -> u_paths      324  -425   candidate metrics into the path metrics
   u_node    -> u_node       265  -427   row sums of the node LLRs
   u_turbo   -> u_turbo      294  -428   a-posteriori maxima in the windows

They are of two kinds: control selects with fanouts of several hundred
bits, and sums and compares that span one cycle. The next RTL changes follow
from that: replicated select registers, one more register stage in the row
sums and the metric update, and the maxima split over two cycles. Placed
timing stays open until they land (signoff/pending, ``place_wns``). Hold at placement was -7 ps
before the clock tree, which the CTS stage repairs.

--------------------------------------------------------
4 place-p8-3: reworked RTL, free timing-driven placement
--------------------------------------------------------

The RTL of commit 634e300 (rank sorter, split node sums, element-local
controls, copied turbo selects) gave 156,294 cells at synthesis. Two changes
went into the placement stage at once, both taken from the paths and the
congestion map of place-p8-2. Synthesis buffer chains are removed before
placement (17,859 buffers), because most of the failing control fanouts of
place-p8-2 sat behind them. Global placement is timing and routability
driven at a target density of 0.60, where place-p8-2 used 0.70 with neither.

The element groups were first kept in their fences (run fence-p8-3) and then
left free (run place-p8-3), on the same netlist and settings. The fences
cost a third more wire and a nanosecond and a half of slack before repair::

   fence-p8-3   placed HPWL 1,529,278 um   repair start WNS -1960.5 ps   5,201 failing endpoints
   place-p8-3   placed HPWL 1,035,170 um   repair start WNS   -49.3 ps     121 failing endpoints

The fenced run was stopped during repair. Without fences the placed design
came within the trial target after repair at the slow corner::

   place: setup at the slow corner, WNS -6 ps, TNS -140 ps, 61 failing endpoints
   worst slack min -12.3
   design area 28667 um2, 51.6% utilization

The remaining failures are LLR RAM reads into the element stage registers,
the stage pointer into the crossbar row and the partial-sum read address,
with 15 to 22 levels. The congestion map (two rounds of global routing at
an adjustment of 0.25) fell from 322,439 to 13,560 overflow, most of it on
M4 at the LLR RAM pin edges::

   Layer   Resource   Demand    Usage    Overflow
   M2      1253879    556060    44.35%   1219
   M4      1223588    441743    36.10%   9807
   M6       906011    317928    35.09%   2495
   Total   7117456   2356424    33.11%   13560

The picture shows the cells drawn into the middle of the core around the
LLR columns, with the margins east of the extrinsic RAMs and south-east left
nearly empty at this density. The folder place-p8-3 holds the worst paths by
unit pair and the timing summary (written by ``flow/place.tcl``), the
congestion estimate and map (``flow/congestion.tcl`` and ``flow/heatmap.py``)
and the layout picture (``flow/picture.py``), copied from the run's reports.

==========================  =============  =============
Figure                      place-p8-2     place-p8-3
==========================  =============  =============
Placed WNS (ps)             -428           -6
Placed TNS (ps)             -1,290,674     -140
Failing endpoints           6,492          61
Global-route overflow       322,439        13,560
Placed cells                137,322        148,846
Polar period (cycles)       947            848
==========================  =============  =============

The RTL of this run was frozen, and the outline fixed from its synthesis:
core 289.008 x 192.240 um (1.503:1, 52.2% starting utilization), die
293.328 x 196.560 um.

-----------------------------------------------
5 route-p8-1: first clock tree and global route
-----------------------------------------------

The placed database of place-p8-3 was carried through the clock tree and
global routing with the flow of commit 35dd9aa. The tree was built of SLVT
buffers, with each SRAM clock pin on a tap fed from the input of its nearest
leaf. Timing repair after the tree met setup at the slow corner (WNS 0.1 ps,
883 cells swapped to SLVT) and left one hold endpoint at -28.8 ps. The shift
mode's own hold repair added 535 buffers and ended at +4.5 ps. The clock
check measured the tree on placement parasitics::

   FAIL insertion:clk: 383.0 ps at u_ext_ram0/u_macro/wclk, mean 341.3 ps, at most 350 ps
   PASS skew:clk: 68.3 ps, from 314.7 to 383.0 ps, at most 80 ps
   PASS insertion:ring_clk: 126.3 ps, skew 10.6 ps

The four latest sinks were the extrinsic RAMs' clock pins, 40 ps behind the
latest register, because their taps hung below the deepest level of the
turbo gate's tree.

Global routing with 50 rounds of overflow repair was stopped after 26 rounds
and 45 minutes, since the rounds had grown to three minutes each and the
router prints no overflow between them. With 10 rounds it ended at 296
overflow, most of it on M6 and M4::

   Layer   Resource   Demand    Usage    Overflow
   M4      1223604    485805    39.70%   58
   M6       906011    295597    32.63%   217
   Total   7117465   2631401    36.97%   296

On global-route parasitics setup read 532 ps worse than after the tree, on
4,149 endpoints, most of them LLR RAM reads into the array's stage
registers. Repair took it to -300 ps in 15 minutes. Hold repair then worked
through 2,493 endpoints, most of them scan inputs, at about 14 rounds a
minute, because each buffer needed an incremental route, and it was stopped.
Repair therefore left the global-route stage (run route-p8-2), and hold is
repaired at the clock-tree stage on placement parasitics.

------------------------------------------------------------
6 route-p8-2: second clock tree, global and detailed routing
------------------------------------------------------------

The clock stage was rebuilt on the same placed database with the clock gates
swapped to SLVT and each SRAM tap fed from the tree level whose arrival plus
the tap delay (about 40 ps at SS) comes nearest to the registers' mean. Hold
repair at this stage added 6,458 buffers in func and 58 more in shift, the
count that finding R10 asks for. On placement parasitics the clock check
gave::

   corner  clock     sinks   minimum   mean    maximum  skew
   slow    clk       11336   314.7     337.1   365.7    51.0
   fast    clk       11336   207.6     231.6   263.6    55.9
   slow    ring_clk    527   115.7     122.9   126.3    10.6
   fast    ring_clk    527    72.8      80.3    83.3    10.5

The SRAM pins now lie inside the register spread, and the skew limit holds.
The insertion limit of 350 ps is still missed at SS by 16 ps, on the turbo
gate's branch (u_turbo/write_valid at 365.7 ps).

Global routing without repair ended at 290 overflow after two sets of ten
rounds, between which the router dropped the non-default rule of one clock
net. Detailed routing with 20 iterations ran its first iteration at about 10%
of the design in 6 to 10 minutes, with 24,592 violations at 30%. It would
not have ended within the session, so it was stopped and run again with one
iteration on 14 threads. That run was killed by the kernel's out-of-memory
handler 13 minutes in, at 70% of the first iteration, with 48,597 violations
open::

   Completing 60% with 48597 violations.
   elapsed time = 00:10:31, memory = 44846.49 (MB).
   Completing 70% with 48597 violations.
   elapsed time = 00:13:20, memory = 46170.80 (MB).
   Out of memory: Killed process 14285 (openroad.bin) total-vm:50255620kB, anon-rss:49008296kB

Two more runs of the first iteration on 7 threads measured the router's
memory. Halving the threads left it near the 14-thread run's (42,029 MB at
50% there), and the 197,791 fill and decap cells that the flow then placed
ahead of routing account for less than a tenth of it::

   run                      10%        20%        30%
   7 threads, fill first    16,980 MB  32,105 MB  37,858 MB
   7 threads, no fill       15,540 MB  29,894 MB  35,289 MB

Both were stopped before the machine ran out of memory. Fill now follows
routing, as in the platform's flow, but the cause of the growth is not
known. No routed database, GDS or extracted timing exists yet, and the full
sign-off has not been run on this design.

The clock limits were worked on three times on the placed database, each
change from a measured cause, and the insertion limit is still missed by
8 ps at SS::

   attempt                                         latest clk sink   skew
   SLVT buffers, SRAM taps at the leaf inputs      383.0 ps          68.3 ps
   SLVT clock gates, SRAM taps by arrival          365.7 ps          51.0 ps
   root buffer at the clock pin                    357.7 ps          53.2 ps

What is left is the tree's depth. The register branch runs through three
delay buffers (73 ps) that the tree builder adds to match the turbo gate's
branch, then eight levels of BUFx16f, and the turbo branch is the latest.

---------------------------------------------
7 rtlfix: synthesis that keeps register names
---------------------------------------------

The rtl check of the sign-off command pairs netlist and RTL registers by
name. On the clock-tree database of route-p8-1 it failed on 5,089 of 10,332
registers and 1,382 macro inputs. Simulations of cdec_array and
cdec_control against their synthesized netlists, from reset with random
inputs, found no output difference, and under the true register mapping no
register difference. Synthesis had merged the words of 36 register arrays
into wider memories (so that eight[1][0] held element 4, bit 0) and recoded
seven state machines one-hot under the names of the binary state bits.

The same RTL was synthesized again with the slang frontend's
``--no-implicit-memories`` and the state registers' encoding kept (flow
``canonicalize.tcl``), and floorplanned. The check on that database::

   before   FAIL registers: 5089 of 10332 registers' next states differ from the RTL
            FAIL macros: 1382 of 1908 macro inputs differ from the RTL
   after    FAIL registers: 441 of 11326 registers' next states differ from the RTL
            PASS macros
            note: 822 registers of the RTL have no partner: u_turbo.read_route[3][14] ...
            note: 794 registers of the final netlist have no partner: u_node.one_metric[0] ...

The remaining differences all come through registers without a partner,
which the next run looks into. The new netlist has 160,694 instances, and
in the fixed outline its starting utilization is 52.9% (CI on commit
5dfd6ee). The setting is in the flow from commit
5dfd6ee on, and the layout runs above used the earlier synthesis.

---------------------------------
8 route-p8-3: the router's memory
---------------------------------

The first detailed-route iteration of route-p8-2 was run again on the same
global-route database, each time on 8 threads: first under glibc's
allocator held to two arenas, then under jemalloc. Two arenas slowed pin
access about fourfold, so that run was stopped before routing. The router's
own memory lines, with the 7-thread run of route-p8-2 under glibc::

   allocator             10%        20%        30%
   glibc, 7 threads      15,540 MB  29,894 MB  35,289 MB
   jemalloc, 8 threads   14,662 MB  28,209 MB  10,155 MB

The router cuts the die into regions of 7 by 7 global-route cells and works
through them in four interleaved batches. Every worker of a batch keeps its
routing grid until the batch ends, so the peak follows the die's area, not
the thread count. Under glibc the freed pages of an ended batch stayed with
the process and the next batch came on top, which is why route-p8-2 ran
out of memory at 70%. Under jemalloc the memory falls back between batches.

The full run, 9 threads and jemalloc, peaked at 32, 37, 44 and 45 GB in the
four batches of its first iteration, growing as more of each batch's
neighbours were routed. The fourth batch passed only because a 40 GB swap
file had been added to the 47 GB machine::

   Completing 100% with 88983 violations.
   [INFO DRT-0199]   Number of violations = 106990.
   [INFO DRT-0267] cpu time = 04:58:41, elapsed time = 00:35:29, memory = 2692.69 (MB), peak = 45368.49 (MB)

The route stage now runs the router under jemalloc (Debian's libjemalloc2)
and stops at once unless memory and swap together reach 64 GB. The swap
file is a setting of the machine and is not made by the flow.

The second iteration had come down to 86,161 violations at 30%, at much the
same pace as the first and with a peak of 41 GB. The run was stopped at half
that iteration to give the machine to route-p8-4 on the new synthesis, so
this database was never routed to the end.

-------------------------------------------------------------
9 route-p8-4: first routed run, new synthesis, full sign-off
-------------------------------------------------------------

The synthesis settings of commit 5dfd6ee were carried through every stage
by ``make`` (flow of commit c8a197b, 6 threads to global route, 14 from
detailed routing on). The stage figures, setup at SS and hold at FF in the
``func`` mode::

   stage          parasitics       WNS (ps)   TNS (ps)     hold (ps)
   placement      placement        -10        -253         -11.1
   clock tree     placement        +0.2       0            +4.3
   global route   global route     -474       -513,857     -142.5
   routed         extracted        -723       -828,720     -143

Hold repair at the clock stage added 8,096 buffers in ``func`` and 17 in
``shift`` (finding R10), against 6,458 and 58 on the earlier tree. Global
routing took 21 minutes and ended at 992 overflow, 745 of it on M6. The
first run of the stage lost its database, because its reports stopped with
EST-0005 after the save and the stage's failure made ``make`` delete the
output. The estimate now comes before the save.

Detailed routing ran under jemalloc on 14 threads for 1 h 39 min, with a
peak of 46.7 GB carried by the swap file. Its violation count by
iteration::

   iteration     0         1        2        3       4
   violations    111,382   33,801   29,046   3,173   658

The route stage was bounded at five iterations, since the first two took
about half an hour each. The 658 left are mostly on M2 and M3 (303 end-of-line
keep-outs, 164 shorts, 91 spacing). The antenna check found nothing, because
the platform gives no antenna ratios. Fill added 838,961 filler cells.

Extracted timing is far from closure. The worst path runs from the control
unit's stage register through the array into the crossbar, and one of its
nets, a BUFx24 into seven loads with 85 fF, reaches its far pin with a
1,012 ps slew and 336 ps of wire delay. The placement estimate had put the
same paths within 10 ps. The clock tree also grew: the latest register
clock pin in the worst path's report is at 580 ps (late, SS), against a mean
near 330 ps on placement parasitics.

The first sign-off run on this database stopped in the structure check on
the clock port, whose net the netlist writer had named after the tree's
net, leaving the root buffer's input undriven and the port driven twice.
The final stage now swaps the two names before extraction (commit 908c21d),
and final, views and sign-off were run again on the same routed database.

On placement parasitics the clock tree of this run already spread its sinks
from 275 to 378 ps at SS (skew 103 ps, midway between early and late). Two
causes were read off it. The SRAM taps, fed by tree level alone, hung on
nets whose drivers lay up to 100 um from the pin, so that the decision RAM's
pins came 85 ps after the registers' mean. And the output unit's registers
at the east edge sat behind leaf buffers with 150 ps of wire. The first is
fixed in the clock stage from commit dbd3c8d, which feeds each tap from the
tree net that times best near it; on this run's placed database every SRAM
pin then landed between 311 and 341 ps (late) against a register mean of
324 ps. The second needs smaller sink clusters and has not been tried.
Neither change has been through routing yet.

The project's own checks on the routed block (``make -k own-checks``, run
by hand alongside the sign-off)::

   check                    result
   scan shift, routed       PASS: 17 chains, 11,881 flops, no wrong or unknown bit
   clock, SS, extracted     FAIL: clk 552.9 ps latest, mean 334.3, skew 283.6 ps
   clock, FF, extracted     FAIL: clk 452.8 ps latest, mean 245.1, skew 265.4 ps
   ring_clk, SS and FF      PASS: 120.3 and 83.5 ps, skew 15.6 and 16.9 ps
   floorplan and scan       PASS: 42 checks, 54.1% utilization, SLVT 0.9%
   four-state run           PASS
   self-test                PASS: each check failed on its bad input

The scan simulation first stopped at elaboration, because the SLVT clock
gate that the clock stage swaps in had no model, and the floorplan check
first counted the filler cells (96.9% utilization); both were fixed and
run again. The latest clock sinks are the array's registers behind leaf
nets of up to 89 fF whose routed wire alone adds 170 ps at FF, so the tree
built on placement estimates does not hold once routed.

The sign-off run (``signoff run signoff/cdec.toml -D build=build/t5 -j 14
--record``, 95 minutes, most of it in the routing check) ended::

   SIGNOFF FAIL cdec (not signed off): 6 passed; failed: gatesim, equiv,
   structure, crossings, placement, macros, grid, antenna, power, ir, corners,
   parasitics, sdc, constrained, exceptions, record; open: rtl, routing, drc,
   lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

Every group listed as failed failed only on its pending row, which still
said that no routed database existed, so the check itself passed on the
routed block; those rows were removed. The open groups carry the figures
now in ``signoff/pending``: 648 rule markers and 155 shorted net pairs in
the routing check (no open net), 97 shorts in the layout trace, 7 deck
violations, setup -723 ps and hold -143 ps, port skew up to 68 ps and clock
slew up to 232 ps, and 2,965 slew violations. The static drop was 1.87% on
VDD and 1.60% on VSS. The lock check was not applicable because the run was
made from a copy of the repository outside its usual place, where the
locked limits are not found; CI compares them. ``runs/signoff.csv`` holds
the figures that ``--record`` wrote. The sign-off was not run again with the
new pending rows.

------------------------------------------
10 rtlpair: the rtl check's last registers
------------------------------------------

The rtl check on the synthesis of run route-p8-4 (commit 5dfd6ee settings)
failed on 441 of 11,326 registers, all of them behind registers that found
no partner: 822 in the RTL and 794 in the netlist. Two kinds account for
them:

=====================================  ==========  =============================================
Kind                                   RTL / net   Example
=====================================  ==========  =============================================
array read as one flat vector          810 / 794   ``u_node.one_metric[3][12]`` is ``one_metric[51]``
bit loaded only with 1, no reset       12 / 0      ``u_turbo.lane_factor[0]``, ``u_ring.core_status[7]``
=====================================  ==========  =============================================

``--no-implicit-memories`` makes the front end read every unpacked array as
one packed vector, so the flops get a flat index, while the check names them
by word and bit. The check paired most flattened arrays by function, but not
those that feed back on themselves (the metric accumulators). The second
kind holds a bit that the RTL only ever loads with 1 (an odd QPP factor,
status codes 0x8n); with an undefined start value synthesis ties it off.

Three scratch syntheses were floorplanned and checked. Mapping the arrays to
flops at read-in (``memory_collect`` and ``memory_map`` in the canonicalize
step, in place of ``--no-implicit-memories``) names each flop by word and
bit, and a ``keep`` attribute on every flop stops equal registers from
merging under one name::

   netlist                                differ   RTL only   netlist only
   route-p8-4 synthesis                   441      822        794
   memory mapping alone                   3,586    70         1
   memory mapping and keep on every flop  217      14         0

The third costs 73 flops and 0.3% of cell area. The 14 constant bits that
remain are removed whatever the attribute, and no synthesis setting found
keeps them. Neither the new synthesis nor an entry for those bits in the
sign-off configuration has been taken into the flow, because the layout of
run route-p8-4 was already under way; its placement, timing, gate-level
simulation and structure check were not run.

-----------------------------------------------------------------
11 route-p8-5: repeaters on clock nets and repair at global route
-----------------------------------------------------------------

Run route-p8-4 lost most of its setup and hold between the placement
estimate and the routed block on two kinds of long net: data nets that
reached their far pins with slews up to 1 ns, and clock branch nets of up
to 89 fF whose routed wire added 170 ps at FF. Two changes follow from it.
The clock stage builds the tree with ``-repair_clock_nets``, as the
platform's own flow does, and the global-route stage runs ``repair_design``
on the routes' own parasitics and routes the changed nets again
incrementally.

The run was started with ``make`` from the flow of this change on the
synthesis of run route-p8-4 (14 threads from the clock stage on). The
placement reproduced run route-p8-4 exactly (WNS -10.4 ps, TNS -252.9 ps,
hold -11.1 ps). Figures of the clock stage on placement parasitics::

   figure                            route-p8-4        route-p8-5
   clk at SS, min / mean / max       274.6 / - / 377.5  293.0 / 328.5 / 392.3
   clk skew at SS                    102.9             99.3
   SRAM clock pins at SS             up to 409         293.0 to 324.3
   hold buffers, func / shift        8,096 / 17        6,753 / 67
   WNS / hold after repair           +0.2 / +4.3       +0.7 / +4.8

The repeater step found only one clock net over its length limit and
inserted one buffer, so the tree is nearly the one built before, and the
cause of the routed clock spread is not yet settled. Global routing ended
at 1,003 overflow (M6 734, M4 198). ``repair_design`` on global-route
parasitics then found 305 slew and 6 capacitance violations and inserted
503 buffers in 305 nets. The incremental route after that repair had not
ended when the session had to stop, so this run has no global-route
timing, no detailed route and no sign-off, and both changes are unproven
beyond the figures above. The pending rows still give the figures of run
route-p8-4.

-------------------------------------------------------------
12 route-p8-6: spread placement, thinner M6 straps, repeaters
-------------------------------------------------------------

Run route-p8-4 overflowed the horizontal layers across the middle of the die
(M6 734, M4 198 of 1,003 in route-p8-5) while its vertical layers stayed
light (M7 10%, M5 26%), and its placement left three corners nearly empty.
Its routed nets reached their far pins at up to 1 ns. This run took the
synthesis of run route-p8-4 (160,694 cells) through the changes below, on
6 threads to global routing:

- global placement at a target density of 0.50 in place of 0.60;
- M6 supply straps 8.64 um apart in place of 4.32 um;
- repair_design with repeaters every 120 um of wire and 20% slew and
  capacitance margins at placement (Nahcolite-CDEC Specification, section
  9.6), and with the same length at global route;
- global-route layer adjustments of 0.30 on M2, 0.25 on M3, 0.20 on M4 and
  0.15 on M5 to M7 in place of 0.25 on all, because nine tenths of the
  router's last violations in run route-p8-4 were on M2 and M3 and none on
  M6 or M7;
- setup repair on global-route parasitics, followed by one incremental
  route.

Figures of the stages, against route-p8-4 and route-p8-5 (same synthesis)::

   figure                          route-p8-4/5          route-p8-6
   placed WNS / TNS (ps)           -10.4 / -252.9        -9.0 / -57.1
   placed design area (um2)        29,021                29,457
   buffers from repair_design      n/a                   2,603 (570 long wires)
   clock-stage hold buffers        6,753 (p8-5)          7,992
   global-route overflow           1,003 (p8-5)          23 (M6 10, M5 7, M4 3)
   global-route wirelength (um)    1,930,227 (p8-5)      2,000,908
   global-route repair             503 buffers (p8-5)    2,111 buffers, 1,795 long wires
   WNS after that repair (ps)      -474 (p8-4)           -610

The overflow fell by a factor of 40 for 3.7% more wire. Setup on
global-route parasitics did not follow: after the electrical repair it was
-610 ps on 3,356 endpoints (worst path into
``u_array/g_path[5].eight[4]``), against -0.1 ps after the clock tree.

The clock tree of this run used clusters of 16 sinks within 30 um,
``-repair_clock_nets`` and clock gates moved to their sinks' centroid. It came
out at 292 to 424.5 ps at SS with 132.5 ps skew on placement parasitics,
worse than route-p8-5. Twelve trial trees were then built on this run's
placement, each in a session of its own that stopped after the SRAM clock
taps (figures at SS on placement parasitics)::

   trial  settings                                             min    mean   max    skew
   v1     default clusters, repair_clock_nets, gates moved     304.1  344.3  428.4  124.3
   v2     as v1, gates where placed                            304.1  344.2  428.4  124.3
   v3     16 sinks in 30 um, repair_clock_nets                 292.0  344.9  424.5  132.5
   v4     as v1, -balance_levels                               304.1  344.3  428.4  124.3
   v5     default clusters                                     280.2  328.3  387.2  107.0
   v6     as v5, buffers every 80 um                           278.4  312.9  370.3   91.9
   v7     24 sinks in 60 um                                    260.7  316.1  360.0   99.3
   v8     as v5, branching buffers at 40 um                    280.2  328.3  387.2  107.0
   v9     24 sinks in 60 um, buffers every 80 um               273.2  306.6  360.3   87.1
   v10    30 sinks in 80 um, buffers every 80 um               267.9  304.8  371.0  103.2
   v11    24 sinks in 60 um, buffers every 50 um               266.4  314.9  378.9  112.5
   v12    32 sinks in 60 um                                    275.4  320.9  390.0  114.5

Moving the clock gates changed nothing, because the tree builder gives each
gate's branch its own tree wherever the gate stands, and the step was
dropped. ``-repair_clock_nets`` put one LVT BUFx24 on the root net, ahead of
every sink, and cost 41 ps (v1 against v5). The worst sink of the run's tree
sat behind that buffer, three delay buffers that balance the free registers
against the gated branches, and a leaf net whose fan-out of 10 leaf buffers
took 110 ps. Setting v9 was taken into the flow.

--------------------------------------------------------------
13 route-p8-7: RTL frozen for closure, repair after routing
--------------------------------------------------------------

This run takes the RTL frozen again at commit 45330f5 (K-bit interleaver,
copies of the broadcast selects, defined values for the 14 tied-off bits)
through the synthesis that maps register arrays by word and bit and keeps
every flop, and through the flow of commit 43562a6 on 6 threads to the
clock tree and 8 threads from global routing on. Global routing makes no
repair (section 12), and the repair stage works on extracted parasitics
after detailed routing, one round (``REPAIR_ROUNDS=1``).

The synthesis has 160,349 instances (Nahcolite-CDEC Specification, section
1.1). ``signoff run --only size,rtl`` on its floorplan found 142,113 of the
320,000 cells planned and 0 differing registers among 11,970 compared, with
5 of 37,938 compare points resting on random cycles (bits of the output
unit's CRC). Figures of the stages::

   figure                          route-p8-6           route-p8-7
   placed WNS / TNS (ps)           -9.0 / -57.1         -4.8 / -28.3
   placed design area (um2)        29,457               29,607
   clk at SS, min / mean / max     292.0 / 345.0 / 424.5  269.1 / 306.5 / 348.8
   clk skew at SS / FF             132.5 / 126.3        79.7 / 69.4
   SRAM clock pins at SS           322.1 to 374.0       287.7 to 316.9
   hold buffers, func / shift      7,992 / 26           4,291 / 4
   WNS / hold after the tree       -0.1 / +4.5          -0.2 / +4.8
   global-route overflow           23                   50 (M6 22, M4 19)
   WNS / TNS at global route       -610 (after repair)  -556 / -512,846 (no repair)

The clock tree of setting v9 came to 348.8 ps and 79.7 ps at SS on
placement parasitics in the clock stage's report, and its hold buffers fell
to about half. ``scripts/check_clock.tcl`` on the same database, which takes
every register and SRAM clock pin at its own rise arrival, read 356.0 ps and
81.0 ps, just over both limits. On global-route
parasitics, without repair, setup failed on 3,558 endpoints. The worst unit
pairs were the crossbar row registers into the array (548 endpoints, worst
-556 ps), the array's element pipeline (589, -427 ps), the control copies of
the crossbar source select into the crossbar rows (918, -424 ps) and the
LLR RAM reads into the array (332, -333 ps).

The gap between the placement estimate and the routes was measured on this
run's global-route database (``scripts/compare_parasitics.tcl`` without a
SPEF, in ``runs/route-p8-7/parasitics_groute.txt``). Of the nets on the
5,000 worst setup paths, the 1,000 with the longest global-route wire delay
were compared; 78 had no length row and 522 of the 13,103 candidates, names
with escaped brackets, had no report and were left out::

   routed over estimated, per net     median   10th   90th percentile
   wire delay                         1.71     0.88   3.94
   wire capacitance                   1.59     1.05   2.27
   routed capacitance per um          0.13 to 0.17 fF/um on M2 to M7, least squares

The capacitance per um of the routes matches the platform's layer table
(0.15 to 0.19 fF/um), so the gap is length: the critical nets route about
1.6 times their Steiner estimate, and the longest (a BUFx16f into five
loads) 412 um of wire and 233 ps against 56 ps estimated. The wire of the
worst nets lies 10% on M2, 16% on M3, 19% on M4, 22% on M5, 22% on M6 and
11% on M7. The next placement should therefore estimate signal wires about
1.6 times longer, rather than with other layer values. That was not run.

Global routing left 33 congested gcell edges (31 horizontal), all between
x = 172 and 182 um, in front of the pin edges of the east LLR RAMs
(``u_llr_ram2``, ``u_llr_ram3`` read data). The west column, mirrored, has
none. The cell-free strip in front of the LLR pin edges is 4 um; the east
column needs a wider one, which was not run either.

The thinner M6 straps were judged only by the flow's own static analysis
(``analyze_power_grid`` at SS, default activity, M9 pins as sources, before
routing), on the placed database of route-p8-5 with the old straps and the
clock-tree database of this run with the new ones. The placements and the
clock tree differ, so the figures only indicate the trend::

   database                     power    VDD average  VDD worst    VSS worst
   route-p8-5 placed, 4.32 um   225 mW   5.05 mV      4.15%        3.81%
   route-p8-7 clock tree, 8.64  305 mW   9.87 mV      4.13%        4.21%

The average drop per watt rose by 45%. Scaled alike, the sign-off's 1.87%
of route-p8-4 would be about 2.7% of the 3% limit, so the ir check must run
on the new straps before they are kept (Nahcolite-CDEC Design Review,
change F1).

Detailed routing ran on 8 threads to the router's own limit of 64
iterations. Its first iteration left 88,255 violations after 30 minutes,
with a peak of 47.7 GB, and its second 25,876. In route-p8-4 the first
iteration peaked at 46.7 GB on 14 threads, so the router's memory does not
follow the thread count. In both runs the peak came in the first
iteration; what else it follows (violations, regions) was not measured.
Detailed routing ended after 2 h 29 min with one violation left, an M3
spacing between ``u_array/stage_row[879]`` and the obstruction of
``u_llr_ram3`` at (197.03, 96.48) um, which stood from the eleventh
iteration to the router's end. The counts after each iteration were::

   88,255  25,876  21,742  1,625  202  42  22  17  17  2  2  1 ...

The stage took 9,238 s and a peak of 46.6 GiB (``/usr/bin/time``), global
routing 950 s and 4.6 GiB. With one violation and 831,414 filler cells
placed, this is the first run whose router converged. The repair stage ran
with ``REPAIR_ROUNDS=0``, that is extraction and its timing only, so that
the final views could follow at once; its timing on the extracted
parasitics, with both corners loaded in one session (so not a sign-off
figure), was::

   routed     setup -608.5 ps  TNS -660,816.8 ps  hold -432.8 ps  slew 1,939  cap 27

Setup is 114 ps better than route-p8-4's sign-off figure and the slew
violations a third fewer, but hold is far worse, and no repair round has run
on it. The final stage and the SPEF were then written, and
``scripts/check_clock.tcl`` read the routed clock at each corner
(``runs/route-p8-7/clock_slow.txt``)::

   corner  minimum  mean    maximum  skew
   SS      268.5    337.5   810.3    541.8
   FF      192.3    252.7   715.6    523.2

The mean stayed at the placement estimate, but one group of sinks, crossbar
row registers and a copy of the crossbar source select, arrives at 810 ps.
That group sets the skew, and most likely the hold figure above, and its
cause (a leaf net or tree buffer of that group) has not been traced yet.
ring_clk passes (129.2 ps, skew 14.8 ps). The views, the sign-off and the
ECO have not run on this database yet.

-------------------------------------------------------------
14 route-p8-7 repaired: the late clock group and the repair
-------------------------------------------------------------

The 810 ps group of section 13 was traced on the final database and SPEF of
route-p8-7 with ``scripts/report_clock_wires.tcl``, which gives for each
clock net the largest rise-arrival difference between its driver's output
and one of its loads at SS (``runs/route-p8-7/clock_wires.txt``). Of 650
clock nets, 33 add more than 50 ps of wire; the worst five are upper-level
nets of the tree, not leaf nets::

   net                                         fan-out  wire (ps)  load slew (ps)
   clknet_3_4__leaf_clk_regs                        11      280.2           840.4
   clknet_2_0_0_u_array/u_result_gate/gated_clk     10      227.7           683.6
   clknet_1_1__leaf_u_array/g_bank_gate[0]...       12      226.8           680.3
   clknet_leaf_87_clk_regs                          23      222.9           670.2
   clknet_1_1__leaf_u_array/g_bank_gate[3]...        6      220.4           661.3

``clknet_3_4__leaf_clk_regs`` is driven from (207.6, 51.3) um, just east of
``u_llr_ram3``, and five of its leaf buffers stand 40 to 60 um west of that
macro. Its routed wire climbs from (214, 88) to y = 148 um on an M4/M5
staircase, turns west along the top of the middle band and comes down at
x = 147 to 154 um: about 300 um of wire where the loads lie within 90 um.
The guides of the global-route database already reach y = 148.8 um, so the
detour is the global router's; the detailed router only follows it. The
global-route timing of that database already shows the same hold figure
(-432.3 ps against -432.8 ps extracted). The net has 8.9 kOhm of segment
resistance and 86 fF, and the five far leaf buffers see 790 to 840 ps of
slew, so the whole group below them arrives about 500 ps late. The same
holds for the bank-gate and result-gate branches of the array. The worst
setup path of the run (``u_crossbar/crossbar_row[674]`` launched at
850.7 ps) and the worst hold path both start or end in these groups.

Fix on the routed database: the repair stage (``flow/route_repair.tcl``)
now opens with a clock round. Each clock net whose wire adds more than
``CLOCK_WIRE_PS`` (40 ps) to a load gets a BUFx16f, the tree's own buffer,
at the centroid of each group of its slow loads (loads whose wire adds more
than half the threshold, groups at most 60 um across, the tree's cluster
diameter), driven from the same net. Only the new buffers are legalized,
and the nets whose pins changed are routed again incrementally. The new
branch is then a short net of its own, routed from scratch. The cost is one
buffer stage (about 25 ps at SS) on each split branch.

On route-p8-7 the round found 43 such nets and added 80 repeaters (24 of
them for a single load, 10 for four). The legalizer moved them by at most
19 um. Two attempts at routing the round failed before the third ran:

- With extraction in the same session, as the stage first had it, the
  router's first iteration grew to 3.7 million violations at 30% of the
  die and 5.9 million at 60%. Extraction drops the router's patches from
  the database in memory (``flow/final.tcl`` writes its database first for
  that reason). Extraction now runs in a session of its own on the
  database as written (``flow/extract.tcl``). That attempt was stopped.
- The next route stopped 20% into its first iteration with ``DRT-1231``:
  the SE pin of ``u_array/g_path[2].high_half[6][6]``, on the scan enable
  net, which the round had not touched, had no access point. The stage now
  routes the named pin's net again and repeats the route, at most four
  times (the trap described in ``signoff help closing``). One retry was
  needed.

The route that then ran is a full route in all but name: its first
iteration ended at 87,633 violations, against 88,255 in the first
iteration of the run's own detailed route, and took 30 minutes at a peak
of 46.5 GB. A repair round on the routed block therefore costs about as
much as the detailed route itself, about 2.5 hours at 8 threads on this
design.

The route of the round converged like the run's own (87,633, 25,525,
21,087, then 1,389 at the fourth iteration) and ended with no violation,
after 2 h 25 min. Its extracted timing, in the flow's own session with both
corners loaded, and ``scripts/check_clock.tcl`` and
``scripts/report_clock_wires.tcl`` on the final SPEF
(``runs/route-p8-7/clock_*_repaired.txt``, ``clock_wires_repaired.txt``)
gave::

   figure                          route-p8-7 routed    after the clock round
   router violations               1                    0
   setup WNS / TNS at SS (ps)      -608.5 / -660,817    -556.6 / -488,823
   hold WNS (ps)                   -432.8               -496.2
   slew / capacitance pins         1,939 / 27           1,849 / 27
   clock nets over 50 ps of wire   33 of 650            6 of 730
   clk at SS, min / mean / max     268.5/337.5/810.3    268.3/324.2/821.9
   clk skew at SS / FF             541.8 / 523.2        553.6 / 510.0

The round mended 27 of the 33 nets, and the crossbar group of section 13
now arrives with the rest. But the 2-pin net from the bank gate 3 branch
driver to its new repeater (``clock_split_13``, one leaf buffer) was routed
round the middle again, with 490 ps of wire and 1.47 ns of slew, so that
branch's 24 registers of ``u_array/g_path[7].four`` now arrive at 822 ps and
set the skew, and hold got worse. Splitting on the routed block does not
stop the global router from sending a new clock net the long way, so this
attempt did not meet the clock targets. The cause lies in global routing:
clock nets are routed with the signals, through the busy middle band, and
a clock net pays nothing for its length there. The next fix belongs before
detailed routing, so that clock nets are routed first and then held
(Nahcolite-CDEC Design Review, F5).

That cause was then tested on the clock-tree database of route-p8-7 with
``scripts/gr_clock_alone.tcl``, which routes the clock nets alone (every
signal net made special, which the global router skips) with the flow's
layer settings. Alone, the three worst nets keep to their loads' extent::

   net                                      guides, with signals   guides, alone
   clknet_3_4__leaf_clk_regs                222, y 17.1 to 148.8   78, y 17.1 to 98.6
   clknet_1_1__leaf ... g_bank_gate[3] ...  212, x 131.7 to 231.4  42, x 157.9 to 231.4
   clknet_2_0_0 ... u_result_gate ...       86, y 1.7 to 78.7      51, y 6.3 to 79.2

So the detours come from the signals' congestion, and routing the clock
nets first and holding their routes is the fix to try next. A trial
of the split on the global-route database stopped in ``insert_buffer``
(a crash in the legalizer's macro check, twice), so it was not judged there.

The timing round that would follow was stopped after the clock round had
been written: it would have cost another full detailed route, which did
not fit before the sign-off runs. ``REPAIR_ROUNDS`` is
therefore 0 in the Makefile, and the clock round's database is the base's
best routed database.

The drop was measured by the sign-off on route-p8-7 (``ir``, static, the
M9 pins as ideal sources): 2.62% on VDD and 2.50% on VSS, under the 3%
limit, with the M6 straps at 8.64 um (2.7% was estimated in section 13).

The sign-off of route-p8-7 (before the clock round, commit 8dd0c94's
pending list, ``signoff run ... -j 2 --record``) found the deck classes
V1.M2.EN.2 (34,951 in 120 of 600 windows), M3.S.6 (4,849), M2.S.6 (1,011)
and 10 database wires missing from the GDS. Its DEF held 9 patch shapes in
all; the DEF written from the clock round's database holds 328,825. The
repair stage of route-p8-7 had extracted in the same session before writing
its database, which drops the router's patches, so the GDS lost them. The
new repair stage extracts elsewhere. On the GDS of the clock round's
database, ``signoff run ... --only drc,lvs -j 8`` found every lvs item
clean (no wire missing, no short, no open net) and no deck rule broken
beyond those that stock blocks break too, in the 120 of 600 windows that
the deck draws; both pending rows were then removed.

------------------------------------
15 How run route-p8-4 was made
------------------------------------

Run route-p8-4 was made with ``make BUILD=build/t5 signoff`` from the flow of
commit c8a197b, on 6 threads to global routing and 14 after. Its first
sign-off run was stopped when the structure check found the clock port's
net misnamed in the netlist; the final stage was fixed (commit 908c21d) and
``make`` ran final, views and the full sign-off again on the same routed
database. The own checks were run by hand with ``make -k own-checks`` beside
the sign-off, and again after two of them were fixed (the SLVT clock gate's
simulation model, fill left out of utilization). The clock stage of commit
dbd3c8d, which changes the SRAM clock taps, has run only to the taps on that
run's placed database and has not been through routing.

``scripts/selftest.sh`` has run on the routed block of route-p8-4: each own
check failed on its bad input, and each passed on its good input except the
clock check, whose good input misses its limits too. The scan shift
simulation and the four-state run also pass in CI.
