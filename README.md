# Nahcolite-CDEC

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes NR downlink control with a CRC-aided fast simplified list decoder
(polar, N up to 512, list of 8, CRC24C) and LTE paging and system-information
blocks with an 8-state max-log-MAP turbo decoder (K up to 2,048, up to 8
iterations). One processing array of 8 list paths serves both codes. The
block is written in SystemVerilog for ASAP7 at 900 MHz, with 12 SRAM macros,
and is implemented with OpenROAD-flow-scripts synthesis followed by the
project's own OpenROAD stages.

![Routed block of run route-p8-7, signal metal, macros labelled](doc/routed.png)

The picture shows the signal metal of the routed block of run route-p8-7
(M3 blue, M4 red, M5 green, M6 orange, M7 purple), with each SRAM macro
outlined and labelled (CH channel RAMs, LLR LLR RAMs, EXT extrinsic RAMs,
SCHED schedule RAM, PSUM and DEC register files). It is drawn from the
run's GDS by `flow/routed_picture.py` (`make routed-picture`). M7 and M6
carry the long nets between the array in the middle, the crossbar and the
two LLR RAM columns.

The design is **not signed off**. Two revisions are planned: the base
revision with today's pins, and an ECO revision that moves the 40
decoded-output pins to the south edge and tightens two port budgets
(doc/integration.rst). Neither has a signed-off database, and release 1.0
has not been made (see Release below). The best signed-off figures are
those of the base's clock round (run route-p8-7), which misses setup, hold,
clock and electrical targets. A new stage, retime, re-routes detoured clock
nets and runs a timing round on the routed block, routing only the nets it
changes (runs/README.rst, section 16); its timing round had not finished
routing when this record was written.

## Targets

The table compares each target with its figure and names the run and the
commit of its flow. Runs are described in `runs/README.rst`. The ECO
revision has figures only from the placement part of its run on the clock
round's block; it has no routed database.

| Target | Limit | Base revision | Run, flow commit | ECO revision |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1,111 ps | WNS -4.8 ps placed, -0.2 ps after the clock tree, -556 ps (TNS -512.8 ns) on global-route parasitics without repair | route-p8-7, 43562a6 | no routed ECO database (open) |
| | | sign-off: WNS -608 ps at SS (3,893 endpoints, TNS -660.8 ns), -339 ps at TT, -224 ps at FF; no timing round (open) | route-p8-7, 43562a6 |  |
| | | retime clock step, sign-off: WNS -556 ps at SS (3,749 endpoints, TNS -499.9 ns), -282 ps at TT, -124 ps at FF (open) | retime-p8-7 | no routed ECO database (open) |
| | | flow's own timing after the clock round on the routed block: WNS -556.6 ps, TNS -488.8 ns (open) | route-p8-7 clock round, def4e74 |  |
| Hold at FF | 0 ps, 8 ps uncertainty | +4.8 ps after the clock tree, on placement parasitics, with 4,291 hold buffers in func and 4 in shift | route-p8-7, 43562a6 | no routed ECO database (open) |
| | | sign-off: -420 ps at FF (3,069 endpoints), -433 ps at SS; -496.2 ps after the clock round, flow's own timing (open) | route-p8-7, 43562a6 |  |
| | | retime clock step, sign-off: -139 ps at FF (2,055 endpoints), -140 ps at SS (open) | retime-p8-7 | no routed ECO database (open) |
| Polar candidate, N = 512, K = 64 and 88 | 1,000 cycles | 885 cycles with the K-bit interleaver | bench workload, 45330f5 | the same RTL as the base |
| Turbo block, K = 2,048, 8 iterations | 9,500 cycles | 9,079 cycles | bench workload, 45330f5 | the same RTL as the base |
| Standard cells | about 160,000 planned, 320,000 at most | 160,349 synthesized; the size check counts 142,113 | route-p8-7, 43562a6 | 40 port buffers moved, none added (0.025% of 163,075 cells) (ECO on the clock round's block) |
| Outline | 1.5:1 at 52%, fixed at RTL freeze | core 289.008 x 192.240 um; 53.3% starting and 54.7% after the clock tree | route-p8-7, 43562a6 | no routed ECO database (open) |
| Clock insertion delay | 350 ps | clk 356.0 ps at SS on placement parasitics (scripts/check_clock.tcl); ring_clk 129.4 ps routed | route-p8-7, 43562a6 | no routed ECO database (open) |
| | | clk routed: 810.3 ps at SS and 715.6 ps at FF, mean 337.5 ps; after the clock round 821.9 and 702.0 ps, mean 324.2 ps, set by detoured clock nets (open) | route-p8-7, 43562a6; clock round, def4e74 |  |
| | | retime clock step: clk 473.1 ps at SS and 371.9 ps at FF, mean 321.9 ps (open) | retime-p8-7 | no routed ECO database (open) |
| Clock skew | 80 ps | clk 81.0 ps at SS on placement parasitics; ring_clk 15.1 ps routed | route-p8-7, 43562a6 | no routed ECO database (open) |
| | | clk routed: 541.8 ps at SS and 523.2 ps at FF; after the clock round 553.6 and 510.0 ps (open) | route-p8-7, 43562a6; clock round, def4e74 |  |
| | | retime clock step: clk 204.8 ps at SS and 179.9 ps at FF (open) | retime-p8-7 | no routed ECO database (open) |
| Global-route overflow | 0 | 50, all in front of the east LLR RAMs' pin edges (open) | route-p8-7, 43562a6 | no routed ECO database (open) |
| Detailed routing | no violations | 1 router violation after 2 h 29 min on 8 threads, 46.6 GiB peak; after the clock round's route 0, and the sign-off's routing check passes every item | route-p8-7, 43562a6; clock round, def4e74 | no routed ECO database (open) |
| DRC deck and LVS | clean | route-p8-7: V1.M2.EN.2 34,951, M3.S.6 4,849, M2.S.6 1,011 and 10 wires missing from the GDS, from router patches lost in its repair stage (open) | route-p8-7, 43562a6 | no routed ECO database (open) |
| | | after the clock round, whose stage keeps the patches: LVS clean and no deck rule beyond a stock block's (sign-off lvs and drc checks, 120 of 600 windows) | route-p8-7, 43562a6; clock round, def4e74 |  |
| Static IR drop | 3% per rail | 2.62% on VDD and 2.50% on VSS with M6 straps at 8.64 um (sign-off ir check) | route-p8-7, 43562a6 | no routed ECO database (open) |
| SLVT share | 28% of cells | 0.9% (1,417 of 162,199 cells) | route-p8-4, c8a197b | no routed ECO database (open) |
| Signal layers | M1 to M7 | M2 to M7 for signals, M4 to M7 for clocks | route-p8-7, 43562a6 | no routed ECO database (open) |
| Pins | LLR west, output east, ring and scan north | held by scripts/check_floorplan.tcl in CI | 57d88d3 | dec_* pins on the south edge, M5, 0.432 um pitch, x 271.404 to 288.252 um (ECO on the clock round's block, placement part) |
| Port budgets | 500 ps LLR and output, 5 ns ring | port skew passes in the sign-off's clocks check; the worst setup paths are internal | route-p8-7, 43562a6 | 611 ps output and 555 ps LLR set in the ECO constraints; not measured on a routed ECO (open) |

A full sign-off of the clock round's database (route-p8-7 after the repair stage of def4e74, views of 2748b1d, `signoff run signoff/cdec.toml -j 4 --record`) gave SIGNOFF OPEN: 25 checks pass, lvs, drc, routing and ir among them; slack, clocks (clock slew 121.9 ps at TT on 96 pins, port skew 63.5 ps against 55.6 ps) and electrical are open. The ECO revision has no routed database at commit d2b09f4: its last held route on the clock round's block stopped with DRT-0053 in a second route of one session, a fault since mended, and was not run again (runs/README.rst, section 16).

The retime stage's clock step (run retime-p8-7, section 16 of `runs/README.rst`) routed the two detoured clock nets of that database again with every other wire held, and the sign-off's routing check passes on its result (all 6 items). On the extracted block clk insertion fell from 821.9 to 473.1 ps at SS and from 702.0 to 371.9 ps at FF, and skew from 553.6 to 204.8 ps and from 510.0 to 179.9 ps (`scripts/check_clock.tcl`). Its sign-off slack and electrical checks (`--only slack,clocks,electrical`) give hold -140 ps at SS, -137 ps at TT and -139 ps at FF (was -496, -490 and -487 ps); setup stays at -556 ps at SS, and 1,847 pins miss the slew limit at SS. The timing round after it changed 13,677 cells, but the held route of its 25,090 nets did not converge (about 700 violations from the ninth iteration on) and was stopped, so it is off by default (`TIMING_ROUNDS`).

Every open item is listed with its figure in `signoff/pending`.

## Closed and open

Closed: the K-bit interleaver of NR downlink control (interleaver run), the
rtl check (0 of 11,970 registers differ), the planned size (about
160,000 cells against 320,000), and the static drop with the thinner M6
straps (2.62% of 3%, route-p8-7), and LVS and the DRC deck on the clock
round's GDS and the sign-off's routing check on its database. The
sign-off of route-p8-7 (`runs/route-p8-7/signoff.txt`) gave SIGNOFF OPEN:
22 checks pass, mutants and goals among them, and routing, drc, lvs,
slack, clocks and electrical are open, each in `signoff/pending`; its port
skew now passes.

Improved but open: global-route overflow fell from 1,003 (route-p8-5) to
50, the clock tree on placement parasitics from 392.3 ps with 99.3 ps skew
(route-p8-5) to 356.0 ps with 81.0 ps, and the clock stage's hold buffers
from 6,753 to 4,291. Setup,
hold, electrical and clock figures on extracted parasitics, detailed
routing and its deck and layout checks, the ECO revision and the release
are open, each in `signoff/pending` with its figure.

## Release

Release 1.0 has **not** been made, and the block is **not signed off**.
Neither revision has a database that passes: the base's best signed-off
database (run route-p8-7 with its clock round) misses setup, hold, clock
and electrical targets, and the ECO revision has no routed database at the
last commit. `make signoff` has not run from a clean checkout on a release
commit: a clean clone of commit d2b09f4 was made for it, but the run was
not started, since the retime stage's timing round (25,090 nets routed
again) took the time that both sign-offs needed, and then did not converge. `signoff run
--release` has not run, since the pending list is not empty. Every open
item is in `signoff/pending`.

## RTL freeze

RTL freeze is declared again at commit 45330f5. Its RTL adds the K-bit
interleaver of NR downlink control, copies of the broadcast control registers
for each region of their sinks, and defined values for 14 register bits that
synthesis had tied off, and synthesis now maps register arrays by word and
bit and keeps every flop, so that the rtl check pairs each register. The
bench meets its mutant and coverage bars at this commit (`signoff run
--only lock,design,bench,mutants,coverage`: 27 of 30 and 19 of 20 mutants,
workload polar period 885 cycles). From here an RTL change needs a reason
from a report, a review or a failing test, given in its commit. The first
freeze was at commit 634e300. The outline was fixed from that synthesis and
does not move: core 289.008 x 192.240 um (1.503:1, 52.2% starting
utilization), die 293.328 x 196.560 um.

## Verification

The testbench has nine runs (workload, reset, backpressure, ring, errors,
maxsize, sizes, ties and interleaver) that compare every output beat with the reference
model. In the last mutant check (`signoff run --only design,bench,mutants`
on the frozen RTL) they caught 27 of 30 mutants and 19 of 20 in control
logic, and the coverage check meets its line and branch bars. Four mutants
survive, and each is a known weakness of the bench:

| Mutant | Why no run catches it |
|---|---|
| clock of the array's high stage bank inverted | the bank would load half a cycle early, which shows only if the crossbar read that bank in the cycle it is written, and no schedule does so |
| `chain_decide` in `cdec_paths` | one extra decision cycle per octet with the same data; polar_cycles moves from 848 to 850, and the specification gives no exact cycle count to test against |
| group mask bit 1 in `cdec_node` | matters only with slot 6 or 7 active while slots 4 and 5 are not, and survivors always fill slots from 0 |
| `armed` in `cdec_ring` | a request pending through a core reset may be carried out after it, which the register interface allows for a request answered 0x84 |

Two more weaknesses were found by hand-made faults and a second mutant draw.
A fault that leaves each row of the interleaver pattern one cycle late
survives every run, because no run checks the length of the de-interleave
pass; it costs 13 polar cycles. A draw with `--seed 2` on the interleaver's
first RTL left five survivors in older logic. One of them, the last-byte mask
in the payload assembly of `cdec_paths`, is masked again by the output unit,
and the other four were not analysed.

## Running

The tools are those of the machine image: `signoff` (the project's sign-off
command, required), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The route
stage also needs Debian's `libjemalloc2` and at least 64 GB of memory and
swap together: the detailed router peaked at 46.6 GiB on 8 threads (run
route-p8-7) as on 14 (route-p8-4), so a 47 GB machine needs a swap file
(40 GB was used). On this 15-core machine the route took 2 h 34 min, global
routing 16 min, and placement and the clock tree about 15 minutes each. A
full `make signoff` from a clean checkout has not been timed with this
flow; one full sign-off run took 77 minutes at 4 jobs, and `make -k -j 3
signoff` runs the base's beside the ECO revision's build and sign-off. The
retime stage's held routes peaked at 42 GB of memory with 12 GB of swap in
use on 8 threads (its timing round).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cdec.toml --only lock,design,bench,mutants,coverage`, the
flow from synthesis through global placement, `signoff run --early` on the
placed database, `scripts/check_floorplan.tcl`, the scan shift simulation of
the placed netlist (`tests/scan/run.sh`) and the four-state Icarus run. It
took about 30 minutes on a clean clone. Other targets:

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
| `scripts/selftest.sh` | each own check once on a bad input, where it must fail |
| `python3 model/polar.py --selftest`, `python3 model/turbo.py --selftest` | reference model self-tests |
| `python3 model/vectors.py` | regenerates the testbench vectors in `tests/cases/` |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder. `ROUTE_ITERATIONS` bounds the detailed router (64 by
default, the router's own limit). The repair stage on the routed block runs
`CLOCK_ROUNDS` (1) clock rounds, which split clock nets whose wire adds more
than `CLOCK_WIRE_PS` (40 ps), and then `REPAIR_ROUNDS` (0) timing rounds on
`REPAIR_TNS` (20%) of the failing endpoints. Each round's detailed route
costs about as much as the first route (2 h 25 min on 8 threads in run
route-p8-7), which is why timing rounds are off by default. The retime
stage then routes again, with every other wire held (`flow/held_route.tcl`),
the clock nets whose wire exceeds `CLOCK_DETOUR` (3) times their half
perimeter, and runs one timing round on `REPAIR_TNS` of the failing
endpoints; after each held route the router's checker looks at the new
wires and the nets it names are routed again. Each stage's wall time
and peak memory are appended to `build/flow/logs/stage_times.txt`.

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
