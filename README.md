# Nahcolite-CDEC

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes NR downlink control with a CRC-aided fast simplified list decoder
(polar, N up to 512, list of 8, CRC24C) and LTE paging and system-information
blocks with an 8-state max-log-MAP turbo decoder (K up to 2,048, up to 8
iterations). One processing array of 8 list paths serves both codes. The
block is written in SystemVerilog for ASAP7 at 900 MHz, with 12 SRAM macros,
and is implemented with OpenROAD-flow-scripts synthesis followed by the
project's own OpenROAD stages.

![Routed block of run retime-p8-14, signal metal, macros labelled](doc/routed.png)

The picture shows the signal metal of the base revision's routed block
(run retime-p8-14): M3 blue, M4 red, M5 green, M6 orange and M7 purple,
with each SRAM macro outlined and labelled (CH channel RAMs, LLR LLR RAMs,
EXT extrinsic RAMs, SCHED schedule RAM, PSUM and DEC register files). It
is drawn from the run's GDS by `flow/routed_picture.py` (`make
routed-picture`). Global routing sends the critical nets to the layers of
least resistance, so M7 is dense over the spine between the two LLR RAM
columns, and M6 carries the west-to-east traffic.

The design is **not signed off**. Two revisions of the RTL of the last
freeze (commit 28f717e) have been through one full sign-off run (`make -k
-j 3 SIGNOFF_JOBS=5 signoff` with the flow of commit 7535407, Run Record,
section 27): the base revision with today's pins (run retime-p8-14), and
the ECO revision, which moves the 40 decoded-output pins to the south edge
and tightens two port budgets (Integration Notes, sections 1.2 and 3),
made as run eco-p8-14 on retime-p8-14's final database. Both verdict
lines read SIGNOFF OPEN: the base passes 26 checks and the ECO revision
27, among them rtl, equiv, gatesim, DRC, LVS, routing, IR drop and
clocks (clock slew and port skew), and for the ECO frozen; both miss
setup, hold and the slew limit (slack and electrical open; Targets).

Run retime-p8-14 is run route-p8-13's routed block (the flow of commit
ccd9c50, which cuts every clock gate copy to its 25 um region; Run Record,
section 25) through the retime stage of this commit's flow. Its clock step
routes again, with every other wire held, each clock net whose routed wire
adds more than 40 ps at SS and is over twice its half perimeter, and now
also moves SRAM clock taps to nearer nets of the same clock on the routed
arrivals (5 of 16 taps). Against route-p8-11, whose figures were listed
before the RTL mends, route-p8-12 and retime-p8-13, the previous layouts
through the sign-off:

| Figure | route-p8-11 | route-p8-12 | retime-p8-13 | retime-p8-14 |
|---|---|---|---|---|
| clk insertion at SS, FF (own check) | 376.2, 285.7 ps | 572.0, 474.2 ps | 402.0, 323.5 ps | 356.5, 277.8 ps |
| clk skew at SS, FF (own check) | 140.9, 124.0 ps | 350.2, 316.9 ps | 166.9, 161.4 ps | 138.8, 130.1 ps |
| Clock slew at TT | 204.4 ps | 264.9 ps | passes (60 ps) | passes (60 ps) |
| Hold at SS, TT, FF | -55, -69, -86 ps | -161, -189, -207 ps | -41, -90, -120 ps | -41, -60, -70 ps |
| Setup at SS | -416 ps | -358 ps | -425 ps | -425 ps |
| Slew pins at SS, capacitance pins | 1,021, 0 | 752, 1 | 630, 0 | 631, 0 |
| Global-route overflow | 23 | 16 | 29 | 29 |

Clk insertion at both corners, skew at SS, clock slew, hold at every
corner, the slew count and capacitance are now at least as good as
route-p8-11's. Three figures are not: clk skew at FF (130.1 against
124.0 ps), setup (-425 against -416 ps) and the global-route overflow (29
against 23). The skew at FF is set by four SRAM clock pins that the
retime stage moved 5 to 25 ps earlier than it aimed, below the earliest
registers (147.7 ps at u_llr_ram1 against 162.1 ps); without them it
would be 115.7 ps. The worst setup path runs from the east LLR RAM's
read data into the array: that RAM's tap found no nearer net that would
bring its clock earlier, and setup was lost at route-p8-13's global
route, as was the overflow, for a cause not yet found. The worst hold is
now a scan hop in the array (-70 ps at FF); shift-mode hold is missed on
235 scan inputs at FF on all 16 clk chains. Release 1.0 (commit df68b48,
runs retime-p8-7 and eco-rt-7) was made before route-p8-9 and is
described under Release. The history of every run is in the Run Record
(`runs/README.rst`).

## Targets

Figures of the base come from its full sign-off (`make -k -j 3
SIGNOFF_JOBS=5 signoff` on the stages of run retime-p8-14;
`runs/retime-p8-14/signoff.txt`), those of the ECO revision from its
sign-off in the same run (eco-p8-14, `runs/eco-p8-14/signoff.txt`), unless
the row names another run. Timing is in the `func` mode at SS (0.63 V,
100 C) unless a corner is named.

| Target | Limit | Base revision (retime-p8-14) | ECO revision (eco-p8-14, on retime-p8-14) |
|---|---|---|---|
| Core clock | 1,111 ps at SS | setup -425 ps (1,428 endpoints, TNS -151.3 ns), -215 ps at TT, -101 ps at FF, the worst from the east LLR RAM's read data into the array (open; -416 ps in route-p8-11, -358 ps in route-p8-12) | -426 ps (1,428 endpoints, TNS -151.3 ns), -215 ps at TT, -101 ps at FF, the base's paths (open) |
| Hold | 0 ps | -41 ps at SS (51 endpoints), -60 ps at TT (159), -70 ps at FF (315: 235 scan inputs, 24 SRAM input pins, 56 other data pins), alike in the func and shift modes (open; -55, -69 and -86 ps in route-p8-11). The worst at every corner is the scan hop u_array/g_path[7].four[2][5] to four[3][2]/SI | the base's figures and paths (open) |
| Shift-mode hold on the scan chains | 0 ps | 49 scan inputs miss at SS on 9 of the 16 clk chains, 145 at TT on 13, 235 at FF on all 16, worst -70 ps at FF; patterns shifted through them would be corrupted, and the scan shift simulation, run without delays, cannot see it (`runs/retime-p8-14/shift_hold_chains.txt`) (open) | the base's chains (open) |
| Slew and capacitance | 320 ps; the cells' limits | 631 pins over 320 ps at SS, the worst 971 ps (open; 1,021 in route-p8-11); no capacitance pin (passes) | the base's nets (open) |
| Clock slew, port skew | 60 ps at TT; 55.6 ps | both pass (clocks, 16 of 16) | both pass under the ECO's budgets (clocks, 16 of 16) |
| Clock insertion delay | 350 ps | clk 356.5 ps at SS, 277.8 ps at FF; ring_clk 125.1 ps (`scripts/check_clock.tcl`) (open at SS; 376.2 ps in route-p8-11) | the base's tree, which the ECO does not touch (open) |
| Clock skew | 80 ps | clk 138.8 ps at SS, 130.1 ps at FF; ring_clk 11.6 ps (open; 140.9 and 124.0 ps in route-p8-11) | the base's tree (open) |
| Polar candidate, N = 512, K = 64 and 88 | 1,000 cycles | 885 cycles (bench workload of the sign-off) | the same RTL |
| Turbo block, K = 2,048, 8 iterations | 9,500 cycles | 9,079 cycles (the same run) | the same RTL |
| Standard cells | about 160,000; 320,000 at most | 160,890 synthesized; the size check counts 142,639 | 40 port buffers moved, none added (0.02% of 170,060; at most 3%) |
| Outline | die 57,600 to 57,700 um2 | 293.328 x 196.560 um (57,657 um2); 57.3% of the core used (cell area 21,946 um2 and the macros) | unchanged |
| Global-route overflow | 0 | 29, route-p8-13's global route (open; 23 in route-p8-11) | incremental route of its 80 nets |
| Detailed routing | no violations | route-p8-13's router ended at one marker, which the retime stage routed again without a violation; the sign-off's routing check passes (6 of 6) | 80 nets routed with every other wire held, no checker marker after two rounds (`runs/eco-p8-14/eco.txt`); the sign-off's routing check passes (6 of 6) |
| DRC deck and LVS | clean | pass | pass |
| Static IR drop | 3% per rail | VDD 2.63%, VSS 2.54% (ir check, 2 of 2; static at TT, M9 pins as ideal sources) | VDD 2.63%, VSS 2.54% (ir check, 2 of 2) |
| SLVT share | 28% of cells at most | 3.8% (6,447 of 170,048 cells, `scripts/check_floorplan.tcl`) | the same cells |
| Port budgets | 500 ps LLR and output, 5 ns ring; ECO 611 ps output, 555 ps LLR | port paths are within the slack figures above; port skew passes | 611 and 555 ps set; setup and hold of its ports met at SS and FF, the LLR input hold +16.3 ps at FF the closest (`scripts/check_eco.tcl`, 53 of 59 items; the 6 others are the clock tree's insertion at SS and skew at SS and FF on both revisions) |
| Equivalence | ECO netlist equal to the frozen one | n/a | the sign-off's equiv (6 of 6), rtl (7 of 7) and frozen (7 of 7) checks pass |
| `make signoff` from a clean checkout | 6 hours | missed: run clean-p8-15, from an empty build on a machine without swap, took 4 h 53 min to the end of the views (detailed route 2 h 58 min) and repeated every stage figure of route-p8-13 and retime-p8-14; the sign-off of both revisions with the ECO build and the own checks took 2 h 56 min in retime-p8-14's run (10,575 s, with other runs beside it), so about 7 h 49 min (open) | |

Every open item is listed with its figure in `signoff/pending`.

## Closed and open

Closed: the NR K-bit interleaver and its CRC order; the rtl check (every
register paired) on the mended RTL; the planned size; the outline; the
static drop; the sign-off's DRC deck, LVS and routing checks on both
revisions; the clock slew and port skew of the clocks check; the
capacitance limit; the span of the clock gate copies
(`scripts/check_gate_regions.tcl` passes on retime-p8-14 and fails on
route-p8-12); the ECO revision's pins, frozen objects, touched-cell count
and equivalence; the hand-off views of both revisions (`make views`,
`make eco-views`).

Open, each in `signoff/pending` with its figure: setup, hold (the shift
mode's scan-chain hold among it) and slew on routed parasitics; the clk
tree's insertion at SS and its skew; global-route overflow (29); the
ECO's own check; the time of `make signoff` from an empty build; and the
release. The clk tree's latest sinks are registers (356.5 ps at SS); its
earliest are four SRAM clock pins whose taps the retime stage moved
further than it aimed, since it carried each tap's delay over from the
slower old net (Run Record, section 27). The worst setup path starts at
u_llr_ram3, whose tap no near net could bring earlier. Repair on the
routed block has failed four times: twice with only the changed nets
routed (Run Record, section 16), once as the repair stage's own round
(section 23), and once as the retime stage's shift-hold step, whose held
route of 1,310 nets cycled between 178 and 353 violations (section 24).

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

Release 1.0 predates run route-p8-9. The last revisions through the full
sign-off are retime-p8-14 and eco-p8-14, whose figures are in the Targets
table; no release run has been made of them.

**The block is not signed off.** `signoff run --release` was not run,
since the pending list is not empty. Every item still open is in
`signoff/pending`: cdec and cdec_eco slack and electrical, the
shift-mode hold, the clock tree, global-route overflow, the ECO's own
check, the sign-off time and this release.

## Running

Tools: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3, as on the machine image, and Debian's
`libjemalloc2` for the router.

Host: 15 cores and 47 GB of memory, as on the machine image. The detailed
router needs 64 GB of memory and swap together. Where the machine has
less, the route target adds the shortfall as a swap file at
`build/flow/router.swap` for the route alone and removes it afterwards
(`flow/router_memory.sh`); that needs root and a local file system. With
`ROUTER_SWAP=` empty, or where no swap file can be added, the route stops
before it starts and says how much swap is missing. The peak of memory and
swap in use during the route is logged at the end of
`build/flow/logs/route.log`. In run clean-p8-15, on a machine without
swap, the route target added 17 GB, and memory and swap in use peaked at
52.7 GB, 5.9 GB of it swap; the router's own peak was 47,822 MB by its
own count, in its first iteration (`runs/clean-p8-15/route.txt`).

Run clean-p8-15 took 4 h 53 min from an empty build to the end of the
views, on 8 threads and 14 for detailed routing: 8 minutes for synthesis,
20 for placement, 17 for the clock stage and its shift-hold repair, 16 for
global route, 2 h 58 min for detailed route, 7 for the repair stage, 33
for the retime stage, 6 for the final stage and 9 for the views
(`runs/clean-p8-15/stages.txt`). In the sign-off run of retime-p8-14, the
sign-off of both revisions with the ECO build and the own checks took 2 h
56 min in all (`make -k -j 3 SIGNOFF_JOBS=5 signoff`, 10,575 s, with CI
and queries beside it). So `make signoff` from an empty build takes about
7 h 49 min.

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
| `make signoff` | every stage from a clean checkout, then the full sign-off of both revisions and the own checks, each to its end, and a failure at the end if any failed (as it does while the own checks of the clock tree and the ECO fail); with `-j 3` the sign-offs and checks run side by side (`SIGNOFF_JOBS` jobs each, 3 by default); on a machine without swap, `-j 3` at 5 jobs each left 5 GB of memory free at its lowest (run clean-p8-15) |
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
perimeter and `CLOCK_DETOUR_UM` (250 um), and those whose wire adds more
than `CLOCK_WIRE_PS` to a load at SS, on an extraction of the repaired
block, and exceeds `CLOCK_WIRE_DETOUR` (2) times their half perimeter.
On the same extraction it moves each single-clock SRAM's clock tap to a
net of the same clock with a pin within `SRAM_RETAP_UM` (30 um) where
that brings the SRAM's clock pin more than `SRAM_RETAP_PS` (20 ps) nearer
its aim: the arrival at which the setup slacks of its outputs and inputs
would be equal, kept within the registers' arrivals and within the hold
slack that the move uses (`flow/sram_taps.tcl`); the nets that lose or
gain a tap are routed again with the others. Then,
with `TIMING_ROUNDS` at 1, runs one timing round on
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
