# Nahcolite-CDEC

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes NR downlink control with a CRC-aided fast simplified list decoder
(polar, N up to 512, list of 8, CRC24C) and LTE paging and system-information
blocks with an 8-state max-log-MAP turbo decoder (K up to 2,048, up to 8
iterations). One processing array of 8 list paths serves both codes. The
block is written in SystemVerilog for ASAP7 at 900 MHz, with 12 SRAM macros,
and is implemented with OpenROAD-flow-scripts synthesis followed by the
project's own OpenROAD stages.

![Routed block of run retime-p8-7, signal metal, macros labelled](doc/routed.png)

The picture shows the signal metal of the base revision's routed block
(run retime-p8-7, flow of commit 4d8d408): M3 blue, M4 red, M5 green, M6
orange and M7 purple, with each SRAM macro outlined and labelled (CH channel RAMs, LLR LLR RAMs, EXT extrinsic RAMs,
SCHED schedule RAM, PSUM and DEC register files). It is drawn from the
run's GDS by `flow/routed_picture.py` (`make routed-picture`). M7 and M6
carry the long nets between the array in the middle, the crossbar and the
two LLR RAM columns.

The design is **not signed off**. Release 1.0 was made at commit df68b48
with open items: the base revision's sign-off is SIGNOFF OPEN, and so is the
ECO revision's (see Release). Two revisions are delivered: the
base revision with today's pins (run retime-p8-7), and the ECO revision (run
eco-rt-7), which moves the 40 decoded-output pins to the south edge and
tightens two port budgets (Integration Notes, sections 1.2 and 3). Both
miss setup, hold, the clock tree and the electrical limits. The history of
every run is in the Run Record (`runs/README.rst`).

## Targets

Figures come from the release run (`make -k -j 3 signoff` in a clean clone
of the release commit, on the databases of runs retime-p8-7 and eco-rt-7,
whose flow is that of commit 4d8d408), unless the row names another run.
Timing is in the `func` mode at SS (0.63 V, 100 C) unless a corner is
named.

| Target | Limit | Base revision (retime-p8-7) | ECO revision (eco-rt-7) |
|---|---|---|---|
| Core clock | 1,111 ps at SS | setup -556 ps (3,749 endpoints, TNS -499.9 ns), -282 ps at TT, -124 ps at FF (open) | -556 ps (3,750), -281 ps at TT, -123 ps at FF (open) |
| Hold | 0 ps | -140 ps at SS, -137 ps at TT, -139 ps at FF (2,055 endpoints) (open) | the same (open) |
| Slew and capacitance | 320 ps; the cells' limits | 1,847 pins over 320 ps at SS (worst 893 ps), 27 over capacitance (worst 39.2 fF) (open) | the same (open) |
| Clock slew, port skew | 60 ps at TT; 55.6 ps | clock slew 121.9 ps on 90 pins; port skew 66.0 ps at SS on 33 of 141 port registers (open) | the same (open) |
| Clock insertion delay | 350 ps | clk 473.1 ps at SS, 371.9 ps at FF; ring_clk 129.4 ps (`scripts/check_clock.tcl`) (open) | the same: the tree is not touched (open) |
| Clock skew | 80 ps | clk 204.8 ps at SS, 179.9 ps at FF; ring_clk 15.1 ps (open) | the same (open) |
| Polar candidate, N = 512, K = 64 and 88 | 1,000 cycles | 885 cycles (bench workload at RTL freeze, 45330f5) | the same RTL |
| Turbo block, K = 2,048, 8 iterations | 9,500 cycles | 9,079 cycles (the same run) | the same RTL |
| Standard cells | about 160,000; 320,000 at most | 160,337 synthesized; the size check counts 142,113 | 40 port buffers moved, none added (0.02% of 163,075; at most 3%) |
| Outline | die 57,600 to 57,700 um2 | 293.328 x 196.560 um (57,657 um2); 54.7% of the core used | unchanged |
| Global-route overflow | 0 | 50, in front of the east LLR RAMs' pin edges (run route-p8-7, on whose routed block retime works) (open) | incremental route of its 80 nets |
| Detailed routing | no violations | the sign-off's routing check passes | the router and its checker end clean; routing check passes |
| DRC deck and LVS | clean | pass (deck on 120 of 600 windows) | pass |
| Static IR drop | 3% per rail | ir check passes; 2.62% on VDD and 2.50% on VSS in run route-p8-7, whose grid this is | ir check passes |
| SLVT share | 28% of cells at most | 0.6% (946 of 163,063 cells, `scripts/check_floorplan.tcl`) | the same cells |
| Port budgets | 500 ps LLR and output, 5 ns ring; ECO 611 ps output, 555 ps LLR | see port skew above | 611 and 555 ps set and met for setup at SS and FF; hold on `llr_data[3]` -13.0 ps at FF, a base path (`scripts/check_eco.tcl`) (open) |
| Equivalence | ECO netlist equal to the frozen one | n/a | the sign-off's equiv (6 of 6) and rtl (7 of 7) checks pass on the ECO configuration |
| `make signoff` from a clean checkout | 6 hours | sign-off of both revisions and the own checks on built stages: 5,663 s (1 h 34 min); from an empty build not timed, about 6.3 hours from the stage times below (open) | |

Every open item is listed with its figure in `signoff/pending`.

## Closed and open

Closed: the NR K-bit interleaver and its CRC order; the rtl check (every
register paired); the planned size; the outline; the static drop; the
sign-off's routing, DRC deck and LVS checks on both revisions; the ECO
revision's pins, frozen objects, touched-cell count and equivalence; the
hand-off views of both revisions (`make views`, `make eco-views`).

Open, each in `signoff/pending` with its figure: setup, hold, slew and
capacitance on routed parasitics; the clock tree (insertion, skew, clock
slew, port skew); global-route overflow (50); the ECO's LLR input hold at FF,
which is the base's; and the time of `make signoff` from an empty build.
The retime stage's timing round, which would repair setup, hold and slew
on the routed block, has twice failed to route (Run Record, section 16).

## Release

Release 1.0 is commit df68b48. `make -k -j 3 SIGNOFF_JOBS=5 signoff` ran in a
clean clone of it, with `build/` linked to the cache of built stages, so
that the sign-off of both revisions and the own checks ran on the
databases of runs retime-p8-7 and eco-rt-7 (Run Record, section 19):

| Revision | Verdict | Passed | Open |
|---|---|---|---|
| Base (`signoff/cdec.toml`) | SIGNOFF OPEN | 25 checks | slack, clocks, electrical |
| ECO (`signoff/cdec_eco.toml`) | SIGNOFF OPEN | 26 checks, frozen, equiv and rtl among them | slack, clocks, electrical |
| Own checks | scan shift (17 chains), floorplan and scan (43 of 43), four-state and self-test pass | | `scripts/check_clock.tcl`: clk insertion and skew at SS and FF; `scripts/check_eco.tcl`: those and the LLR input hold at FF |

**The block is not signed off.** `signoff run --release` was not run,
since the pending list is not empty. Every item still open is in
`signoff/pending`: cdec and cdec_eco slack, clocks and electrical, the
clock tree, global-route overflow, the ECO's own check, the sign-off time
and this release.

## Running

Tools: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3, as on the machine image, and Debian's
`libjemalloc2` for the router.

Host: 15 cores, and at least 64 GB of memory and swap together (the route
target checks it): the detailed router peaked at 46.6 GiB on 8 threads, so
a 47 GB machine needs a swap file (40 GB was used). Stage times on this
machine at 8 threads: synthesis to global placement within the 25 minutes
of the CI run, clock tree 10 minutes, global route 16, detailed route 2 h 34 min,
repair (clock round) 17, retime 10, final 5, views about 8, ECO 17 and its
final stage and views about 20 minutes. The sign-off of both revisions
with the own checks took 5,663 s (1 h 34 min) on built stages (release run), so `make
signoff` from an empty build would take about 6.3 hours; that has not been
timed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cdec.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through global placement, `signoff run --early` on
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
perimeter, and, with `TIMING_ROUNDS` at 1, runs one timing round on
`REPAIR_TNS` of the failing endpoints (0 by default, since its route has
not converged); after each held route the router's checker looks at the
new wires and the nets it names are routed again. Each stage's wall time
and peak memory are appended to `build/flow/logs/stage_times.txt`.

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
