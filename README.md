# Nahcolite-CDEC

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes NR downlink control with a CRC-aided fast simplified list decoder
(polar, N up to 512, list of 8, CRC24C) and LTE paging and system-information
blocks with an 8-state max-log-MAP turbo decoder (K up to 2,048, up to 8
iterations). One processing array of 8 list paths serves both codes. The
block is written in SystemVerilog for ASAP7 at 900 MHz, with 12 SRAM macros,
and is implemented with OpenROAD-flow-scripts synthesis followed by the
project's own OpenROAD stages.

![Routed block of run route-p8-12, signal metal, macros labelled](doc/routed.png)

The picture shows the signal metal of the base revision's routed block
(run route-p8-12): M3 blue, M4 red, M5 green, M6 orange and M7 purple,
with each SRAM macro outlined and labelled (CH channel RAMs, LLR LLR RAMs,
EXT extrinsic RAMs, SCHED schedule RAM, PSUM and DEC register files). It
is drawn from the run's GDS by `flow/routed_picture.py` (`make
routed-picture`). Global routing sends the critical nets to the layers of
least resistance, so M7 is dense over the spine between the two LLR RAM
columns, and M6 carries the west-to-east traffic.

The design is **not signed off**. Two revisions of the RTL of the last
freeze (commit 28f717e) have been through the full sign-off, each with the
verdict SIGNOFF OPEN: the base revision with today's pins (run
route-p8-12), and the ECO revision, which moves the 40 decoded-output pins
to the south edge and tightens two port budgets (Integration Notes,
sections 1.2 and 3), made as run eco-p8-12 on route-p8-12's final
database. The base passes 24 checks, among them rtl, equiv, gatesim, DRC,
LVS, routing and IR drop, and the ECO revision 25, the same and frozen; both
miss setup, hold, clock slew and the slew and capacitance limits (Targets).
Those sign-offs ran in a second checkout of commit 6da5b12 outside the
project folder, where the lock check had nothing to compare; `signoff run
--only lock` from the project folder passes for both.

The flow of this commit differs from the one that made route-p8-12 in
the clock gate copies: a group of a gate's sinks wider than its 25 um
region is now always cut, and a new own check,
`scripts/check_gate_regions.tcl`, fails on any gate or copy whose sinks
span more (route-p8-12: 94 of 320 fail; Run Record, section 25). Its
layout, run route-p8-13, has 461 gates and copies, none wider than 23.9
um (the check passes on its final database), and has been routed through
its views, but it has **not** been through the sign-off, so the Targets
table below still gives route-p8-12 and eco-p8-12. The own clock check on
its final database and extraction gives clk insertion 474.5 ps at SS and
392.1 ps at FF, skew 239.3 and 229.9 ps (route-p8-12: 572.0 and 474.2 ps,
350.2 and 316.9 ps; route-p8-11: 376.2 and 285.7 ps, 140.9 and 124.0
ps). Its latest sink is now an LLR RAM's clock pin (u_llr_ram1), whose
tap the clock stage timed at 298.6 ps on placement parasitics; the
latest registers follow at 417.5 ps. The final stage's timing (both
corners in one session, not a sign-off figure) gives hold -192.3 ps at
that RAM's write data at FF (route-p8-12: -206.6 ps on the same kind of
figure), setup -425.3 ps (-358.1 ps), 639 slew pins (752) and no
capacitance pin (1). Global route ended at 29 overflow (16), and
detailed route at one marker, which the retime stage routed again
without a violation.

Run route-p8-12 keeps the scan chains within clock branches, and its
detailed route ended with no router error. Its worst setup path runs from
the east LLR RAM's read data into the turbo windows; its worst hold and
clock figures come from one clock branch: the region-4 copy of bank gate 4 clocks
u_array/g_path[7].two[1][*] 572 ps after the clock edge at SS, because
its 16 sinks span 64.6 x 57.0 um where a region is 25 um (a group of
fewer than 24 sinks was not split, which this commit's flow mends); they carry the worst hold (-207 ps at FF, scan hops and data pins),
the clock slew and the clock tree's misses. Shift-mode hold is missed on
211 scan inputs at FF across the 16 clk chains: the retime stage's routed
shift-hold step repaired them, but its held route did not converge, so it
is off and the miss is listed (Run Record, section 24). Release 1.0
(commit df68b48, runs retime-p8-7 and eco-rt-7) was made before route-p8-9
and is described under Release. The history of every run is in the Run
Record (`runs/README.rst`).

## Targets

Figures of the base come from its full sign-off (`make -k -j 3
SIGNOFF_JOBS=5 signoff` on the stages of run route-p8-12;
`runs/route-p8-12/signoff.txt`), those of the ECO revision from its
sign-off in the same run (eco-p8-12, `runs/eco-p8-12/signoff.txt`), unless
the row names another run. Timing is in the `func` mode at SS (0.63 V,
100 C) unless a corner is named.

| Target | Limit | Base revision (route-p8-12) | ECO revision (eco-p8-12, on route-p8-12) |
|---|---|---|---|
| Core clock | 1,111 ps at SS | setup -358 ps (1,681 endpoints, TNS -194.0 ns), -142 ps at TT, -24 ps at FF, the worst from the east LLR RAM's read data into the turbo windows (open; -416 ps in route-p8-11) | -360 ps (1,681 endpoints), -144 ps at TT, -26 ps at FF, the base's paths (open) |
| Hold | 0 ps | -161 ps at SS (56 endpoints), -189 ps at TT (180), -207 ps at FF (621: 211 scan inputs, 246 SRAM input pins, 164 other data pins), alike in the func and shift modes (open; -86 ps at FF in route-p8-11). The worst are behind bank gate 4's late region-4 copy: the scan hop u_array/g_path[7].two[1][5] to two[1][1]/SI and, at FF, the data pins of g_path[7].two[1][*] | the base's figures and paths (open) |
| Shift-mode hold on the scan chains | 0 ps | 40 scan inputs miss at SS on 12 of the 16 clk chains, 139 at TT and 211 at FF on all 16, worst -207 ps at FF; patterns shifted through them would be corrupted, and the scan shift simulation, run without delays, cannot see it (`runs/route-p8-12/shift_hold_chains.txt`) (open) | the base's chains (open) |
| Slew and capacitance | 320 ps; the cells' limits | 752 pins over 320 ps at SS, the worst 828 ps; 1 capacitance pin, 23.94 fF against 23.04 fF (open; 1,021 and 0 in route-p8-11) | the base's nets (open) |
| Clock slew, port skew | 60 ps at TT; 55.6 ps | clock slew 264.9 ps on 46 of 12,107 pins, on bank gate 4's region-4 leaf (open; 204.4 ps on 108 in route-p8-11); port skew passes | the base's tree; port skew passes under the ECO's budgets (open) |
| Clock insertion delay | 350 ps | clk 572.0 ps at SS, 474.2 ps at FF; ring_clk 124.9 ps (`scripts/check_clock.tcl`) (open; 376.2 ps in route-p8-11) | the base's tree, which the ECO does not touch (open) |
| Clock skew | 80 ps | clk 350.2 ps at SS, 316.9 ps at FF; ring_clk 12.5 ps (open; 140.9 ps in route-p8-11) | the base's tree (open) |
| Polar candidate, N = 512, K = 64 and 88 | 1,000 cycles | 885 cycles (bench workload of the sign-off) | the same RTL |
| Turbo block, K = 2,048, 8 iterations | 9,500 cycles | 9,079 cycles (the same run) | the same RTL |
| Standard cells | about 160,000; 320,000 at most | 160,890 synthesized; the size check counts 142,639 | 40 port buffers moved, none added (0.02% of 169,618; at most 3%) |
| Outline | die 57,600 to 57,700 um2 | 293.328 x 196.560 um (57,657 um2); 57.0% of the core used (cell area 21,769 um2 and the macros) | unchanged |
| Global-route overflow | 0 | 16 (open; 23 in route-p8-11) | incremental route of its 80 nets |
| Detailed routing | no violations | 0 after 19 iterations; the sign-off's routing check passes (6 of 6) | 80 nets routed with every other wire held, no checker marker after two rounds; the sign-off's routing check passes (6 of 6) |
| DRC deck and LVS | clean | pass (deck on 120 of 600 windows) | pass |
| Static IR drop | 3% per rail | VDD 2.63%, VSS 2.53% (ir check, 2 of 2; static at TT, M9 pins as ideal sources) | VDD 2.63%, VSS 2.53% (ir check, 2 of 2) |
| SLVT share | 28% of cells at most | 3.7% (6,195 of 169,606 cells, `scripts/check_floorplan.tcl`) | the same cells |
| Port budgets | 500 ps LLR and output, 5 ns ring; ECO 611 ps output, 555 ps LLR | port paths are within the slack figures above; port skew passes | 611 and 555 ps set; setup and hold of its ports met at SS and FF, the LLR input hold +10.6 ps at FF the closest (`scripts/check_eco.tcl`, 51 of 59 items; the 8 others are the clock tree's insertion and skew) |
| Equivalence | ECO netlist equal to the frozen one | n/a | the sign-off's equiv (6 of 6), rtl (7 of 7) and frozen (7 of 7) checks pass |
| `make signoff` from a clean checkout | 6 hours | missed: run route-p8-12 took 5 h 5 min from an empty build to the end of its repair stage (detailed route 3 h 20 min), the retime, final and views stages 16 minutes more, and the sign-off of both revisions with the ECO build and the own checks 2 h 11 min (7,854 s), so about 7 h 30 min (open) | |

Every open item is listed with its figure in `signoff/pending`.

## Closed and open

Closed: the NR K-bit interleaver and its CRC order; the rtl check (every
register paired) on the mended RTL; the planned size; the outline; the
static drop; detailed routing with no router error; the sign-off's DRC
deck, LVS and routing checks on both revisions; the port skew of the
clocks check; the ECO revision's pins, frozen objects, touched-cell count
and equivalence; the hand-off views of both revisions (`make views`,
`make eco-views`).

Open, each in `signoff/pending` with its figure: setup, hold (the shift
mode's scan-chain hold among it) and slew on routed parasitics, and one
capacitance pin; the clock tree (insertion, skew, clock slew);
global-route overflow (16); the ECO's own check; the span of the clock
gate copies (`scripts/check_gate_regions.tcl`, which fails on
route-p8-12); and the time of `make signoff` from an empty build. In
route-p8-12, most of the hold misses, the clock slew and
the tree's insertion and skew come from one gate copy: the region-4 copy
of bank gate 4 has 16 sinks over 64.6 x 57.0 um, since the region split
stopped at groups of fewer than 24 sinks (93 of the 320 gates and copies
spanned more than 25 um at the clock stage), so its leaf net has 283.6 um of wire for 8 sinks and its registers are clocked up to
572 ps after the edge at SS, against a mean of 301 ps. That net stayed
under the retime stage's detour bars (three times the half perimeter and
250 um). Repair on the routed block has now failed four times: twice
with only the changed nets routed (Run Record, section 16), once as the
repair stage's own round (section 23), and once as the retime stage's
shift-hold step, whose held route of 1,310 nets cycled between 178 and
353 violations (section 24). This commit's flow cuts every copy to its
region; its run route-p8-13 is routed but not signed off (see above), and
its own clock check and final timing move the latest clock sink
and the worst hold to an LLR RAM's clock tap.

## Release

Release 1.0 is commit df68b48. `make -k -j 3 SIGNOFF_JOBS=5 signoff` ran in a
clean clone of it, with `build/` linked to the cache of built stages, so
that the sign-off of both revisions and the own checks ran on the
databases of runs retime-p8-7 and eco-rt-7 (Run Record, section 19):

| Revision | Verdict | Passed | Open |
|---|---|---|---|
| Base (`signoff/cdec.toml`) | SIGNOFF OPEN | 25 checks | slack, clocks, electrical |
| ECO (`signoff/cdec_eco.toml`) | SIGNOFF OPEN | 26 checks, frozen, equiv and rtl among them | slack, clocks, electrical |
| Own checks | scan shift (17 chains, simulated without delays), floorplan and scan (43 of 43), four-state and self-test pass | | `scripts/check_clock.tcl`: clk insertion and skew at SS and FF; `scripts/check_eco.tcl`: those and the LLR input hold at FF |

Release 1.0 predates run route-p8-9. The last revisions signed off are
route-p8-12 and eco-p8-12, whose full sign-offs are in the Targets table;
no release run has been made of them. This commit's flow makes run
route-p8-13, which has not been signed off.

**The block is not signed off.** `signoff run --release` was not run,
since the pending list is not empty. Every item still open is in
`signoff/pending`: cdec and cdec_eco slack, clocks and electrical, the
shift-mode hold, the clock tree, global-route overflow, the ECO's own
check, the sign-off time and this release.

## Running

Tools: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3, as on the machine image, and Debian's
`libjemalloc2` for the router.

Host: 15 cores, and at least 64 GB of memory and swap together (the route
target checks it): the detailed router peaked at 49.0 GB on 14 threads in
run route-p8-12 (48.9 GB in route-p8-9, 46.6 GiB on 8 in route-p8-7), so a
47 GB machine needs a swap file (a 40 GB one served). Run route-p8-12, from
an empty build on 8 threads and 14 for detailed routing, took 8 minutes
for synthesis, 21 for placement, 25 for the clock tree and its shift-hold
repair, 44 for global route, 3 h 20 min for detailed route, 6 for the
repair stage (`runs/route-p8-12/`), and 15 for the retime, final and views
stages on 4 threads. Run route-p8-13 took 24 minutes for placement, 20
for the clock stage, 18 for global route, 3 h 15 min for detailed route
and 6 for the repair stage (`runs/route-p8-13/`). The ECO and its final stage and views took 32
minutes, beside the base's sign-off, and the sign-off of both revisions
with the own checks 2 h 11 min in all (`make -k -j 3 SIGNOFF_JOBS=5
signoff`, 7,854 s). So `make signoff` from an empty build takes about
7 h 30 min.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cdec.toml --only lock,design,bench,mutants,coverage`,
the PATH_ELEMENTS elaboration check (`tests/elements/run.sh`), the flow from
synthesis through global placement, `signoff run --early` on
the placed database, `scripts/check_floorplan.tcl`, the scan shift
simulation of the placed netlist and the four-state Icarus run, in about
25 minutes. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `repair`, `retime`, `final` | one flow stage, each saving its database under `build/flow/` |
| `make eco`, `eco-final`, `eco-views` | the ECO revision from the base's final database, under `build/flow/eco/` |
| `make check-eco`, `signoff-eco` | the ECO's own targets (`scripts/check_eco.tcl`) and its sign-off (`signoff/cdec_eco.toml`) |
| `scripts/gr_clock_alone.tcl` | global route of the clock nets alone on a clock-tree database, to tell their own detours from those the signals cause |
| `scripts/report_clock_wires.tcl` | the wire delay of every clock net on extracted parasitics, worst first |
| `scripts/compare_parasitics.tcl` | placement estimate against routed parasitics for the nets of the worst paths, tabulated by `scripts/compare_parasitics.py` |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode |
| `scripts/compare_liberty.tcl` | the timing model's port arcs against the block's own timing at a corner |
| `make -k -j 3 signoff` | every stage from a clean checkout, then the full sign-off of both revisions and the own checks, side by side (`SIGNOFF_JOBS` jobs each, 3 by default) |
| `make -k own-checks` | the project's own checks on the routed block, each a target of its own |
| `make routed-picture` | picture of the routed block's signal metal |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after reset |
| `tests/scan/run.sh NETLIST` | scan shift simulation: a pattern through each of the 17 chains |
| `scripts/check_clock.tcl` | clock insertion delay and skew at every register and SRAM clock pin, one corner a run |
| `scripts/check_gate_regions.tcl` (`make own-gate-regions`) | the box of each clock gate's and copy's sinks, traced through the tree's buffers, against `CLOCK_GATE_REGION` (25 um); fails on any wider one |
| `scripts/selftest.sh` | each own check once on a bad input, where it must fail |
| `python3 model/polar.py --selftest`, `python3 model/turbo.py --selftest` | reference model self-tests |
| `python3 model/vectors.py` | regenerates the testbench vectors in `tests/cases/` |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder. `ROUTE_ITERATIONS` bounds the detailed router (64 by
default, the router's own limit), and `ROUTE_THREADS` (14) gives its thread
count. The repair stage on the routed block runs
`CLOCK_ROUNDS` (0) clock rounds, which split clock nets whose wire adds more
than `CLOCK_WIRE_PS` (40 ps), and then `REPAIR_ROUNDS` (0) timing rounds on
`REPAIR_TNS` (20%) of the failing endpoints. Each round's detailed route
costs about as much as the first route (2 h 25 min on 8 threads in run
route-p8-7), which is why clock and timing rounds are off by default. The retime
stage then routes again, with every other wire held (`flow/held_route.tcl`),
the clock nets whose wire exceeds `CLOCK_DETOUR` (3) times their half
perimeter and `CLOCK_DETOUR_UM` (250 um), and, with `TIMING_ROUNDS` at 1, runs one timing round on
`REPAIR_TNS` of the failing endpoints (0 by default, since its route has
not converged). With `SHIFT_HOLD_ROUNDS` at 1 it runs a shift-mode hold
repair of the scan inputs first (0 by default, since the held route of
its buffers has not converged either). The new cells are legalized in a
session of their own (`flow/legalize_session.tcl`). After each held route
the router's checker looks at the new wires and the nets it names are
routed again. Each stage's wall time
and peak memory are appended to `build/flow/logs/stage_times.txt`.

## RTL freeze

RTL freeze is declared again on the RTL of commit 28f717e, which mends six
defects found by directed cases: a header is checked and locks its slot from
the edge at which the port takes it, the schedule walk ends at entry 128 and
ends every broken entry in one result, the ring node marks the job that it
picks after a core reset, STATUS.DECODING holds until the status beat is
taken, and PATH_ELEMENTS is checked to be 8 at elaboration. Each mend has a
directed test that failed on the RTL before it (runs slots and corners,
`tests/elements/run.sh`). The bench meets its mutant and coverage bars on
this RTL (`signoff run --only lock,design,bench,mutants,coverage`: 27 of 30
and 18 of 20 mutants, workload polar period 885 cycles, the same as at the
previous freeze at commit 45330f5). From here an RTL change needs a reason
from a report, a review or a failing test, given in its commit. The first
freeze was at commit 634e300. The outline was fixed from that synthesis and
does not move: core 289.008 x 192.240 um (1.503:1, 52.2% starting
utilization), die 293.328 x 196.560 um.

## Verification

The testbench has eleven runs (workload, reset, backpressure, ring, errors,
maxsize, sizes, ties, interleaver, slots and corners) that compare every
output beat with the reference model. `tests/elements/run.sh` elaborates the
top level at each PATH_ELEMENTS value and fails unless 8 is accepted and 12
and 16 are refused; CI runs it. In the last mutant check (`signoff run
--only lock,design,bench,mutants,coverage` on the RTL of commit 28f717e) the
runs caught 27 of 30 mutants and 18 of 20 in control logic, and the coverage
check meets its line and branch bars. Five mutants survive, and each is a
known weakness of the bench:

| Mutant | Why no run catches it |
|---|---|
| clock of the array's high stage bank inverted | the bank would load half a cycle early, which shows only if the crossbar read that bank in the cycle it is written, and no schedule does so |
| `chain_decide` in `cdec_paths` | one extra decision cycle per octet with the same data; polar_cycles moves from 848 to 850, and the specification gives no exact cycle count to test against |
| group mask bit 1 in `cdec_node` | matters only with slot 6 or 7 active while slots 4 and 5 are not, and survivors always fill slots from 0 |
| `armed` in `cdec_ring` | by reading of the RTL, the inverted flag differs only while the core executes or answers an access, where nothing reads it, or if the core's request flag fell for a single clk cycle between two accesses, which needs clk slower than about three ring_clk cycles |
| `job_pop` in the job-valid logic of `cdec_ring` | a job is lost only if it arrives while the sequencer still serves the one before. Frames are 8 ring_clk cycles apart and an access takes 6 to 7 at the func clk period, so no job waits; at slower clk the register interface promises no answer, and at 3.6 and 4.3 ns the RTL itself times requests out |

Two more weaknesses were found by hand-made faults and a second mutant draw.
A fault that leaves each row of the interleaver pattern one cycle late
survives every run, because no run checks the length of the de-interleave
pass; it costs 13 polar cycles. A draw with `--seed 2` on the interleaver's
first RTL left five survivors in older logic. One of them, the last-byte mask
in the payload assembly of `cdec_paths`, is masked again by the output unit,
and the other four were not analysed.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the block, one module per file |
| `tb/` | the self-checking testbench and the macro simulation models |
| `model/` | bit-accurate polar and turbo reference models, vector generator |
| `tests/` | generated vectors and the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the layout stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, ports and registers, design review |
| `runs/` | table and records of the flow runs |
