# Nahcolite-CDEC

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes NR downlink control with a CRC-aided fast simplified list decoder
(polar, N up to 512, list of 8, CRC24C) and LTE paging and system-information
blocks with an 8-state max-log-MAP turbo decoder (K up to 2,048, up to 8
iterations). One processing array of 8 list paths serves both codes. The
block is written in SystemVerilog for ASAP7 at 900 MHz, with 12 SRAM macros,
and is implemented with OpenROAD-flow-scripts synthesis followed by the
project's own OpenROAD stages.

![Routed layout](doc/routed.png)

The picture shows the signal metal of the routed block of run route-p8-4
(M3 blue, M4 red, M5 green, M6 orange, M7 purple), drawn from its GDS by
`flow/routed_picture.py` (`make routed-picture`). The long nets between the
array, the crossbar and the two columns of LLR RAMs fill M6 and M7 across
the middle of the die. The placed cell density of run place-p8-3 is in
`doc/layout.png`.

The design is **not signed off**. The RTL is frozen and passes its testbench,
mutant and coverage checks. Run route-p8-4 carried it from synthesis to a
routed database, GDS and a full sign-off report with `make signoff`, and
the report is far from clean: on extracted parasitics setup misses by
723 ps and hold by 143 ps, the clock tree spreads its sinks over 284 ps,
and the router left 658 violations after its five iterations. Each miss is
listed with its figure in `signoff/pending`, and `runs/signoff.csv` holds the
figures that the sign-off command wrote with `--record`.

The clock stage now builds the tree with repeaters on long clock nets, and
the global-route stage repairs slew and capacitance on the routes' own
parasitics (run route-p8-5). That run stopped at global routing, so these
changes have not been through detailed routing or sign-off, and every
routed figure below is still that of run route-p8-4.

## Targets

The table compares each target with its measured figure and the run that
gave it. Runs are described in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1,111 ps | WNS -723 ps, TNS -828.7 ns on extracted parasitics (open); -10 ps at placement, +0.2 ps after the clock tree, -474 ps on global-route parasitics | route-p8-4 |
| Hold at FF | 0 ps, 8 ps uncertainty | -143 ps on extracted parasitics (open), after 8,096 hold buffers in func and 17 in shift at the clock-tree stage | route-p8-4 |
| Polar candidate, N = 512, K = 64 and 88 | 1,000 cycles | 885 cycles with the K-bit interleaver | bench workload |
| Turbo block, K = 2,048, 8 iterations | 9,500 cycles | 9,079 cycles | bench workload |
| Standard cells | about 160,000 planned, 320,000 at most | 160,349 synthesized; the size check passes (142,113 counted) | route-p8-7 synthesis |
| Outline | 1.5:1 at 52% | 289.0 x 192.2 um core, 52.9% starting and 54.1% routed utilization | route-p8-4 |
| Clock insertion delay | 350 ps | clk 552.9 ps at SS and 452.8 ps at FF on extracted parasitics (open); ring_clk 120.3 ps | route-p8-4 |
| Clock skew | 80 ps | clk 283.6 ps at SS and 265.4 ps at FF on extracted parasitics (open); ring_clk 15.6 ps | route-p8-4 |
| SLVT share | 28% of cells | 0.9% (1,417 of 162,199 cells) | route-p8-4 |
| Static IR drop | 3% per rail | 1.87% on VDD and 1.60% on VSS, static, fed at the 14 M9 pin shapes of each rail | route-p8-4 |
| Detailed routing | no violations | 658 router violations after five iterations, 7 in the DRC deck (open) | route-p8-4 |
| Signal layers | M1 to M7 | M2 to M7 for signals, M4 to M7 for clocks | route-p8-4 |
| Pins | LLR west, output east, ring and scan north | held by scripts/check_floorplan.tcl on the routed block | route-p8-4 |
| Port budgets | 500 ps LLR and output, 5 ns ring | timed in the sign-off's slack check; the worst setup paths are internal | route-p8-4 |

Every open item is listed with its figure in `signoff/pending`.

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
swap together: the detailed router peaked at 46.7 GB on this design, so a
47 GB machine needs a swap file (40 GB was used).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cdec.toml --only lock,design,bench,mutants,coverage`, the
flow from synthesis through global placement, `signoff run --early` on the
placed database, `scripts/check_floorplan.tcl`, the scan shift simulation of
the placed netlist (`tests/scan/run.sh`) and the four-state Icarus run. It
took 23 minutes on a clean clone. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | one flow stage, each saving its database under `build/flow/` |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of the block |
| `make signoff` | every stage from a clean checkout, then the full sign-off and the own checks |
| `make -k own-checks` | the project's own checks on the routed block, each a target of its own |
| `make routed-picture` | picture of the routed block's signal metal |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after reset |
| `tests/scan/run.sh NETLIST` | scan shift simulation: a pattern through each of the 17 chains |
| `scripts/check_clock.tcl` | clock insertion delay and skew at every register and SRAM clock pin, one corner a run |
| `scripts/selftest.sh` | each own check once on a bad input, where it must fail |
| `python3 model/polar.py --selftest`, `python3 model/turbo.py --selftest` | reference model self-tests |
| `python3 model/vectors.py` | regenerates the testbench vectors in `tests/cases/` |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder. `ROUTE_ITERATIONS` bounds the detailed router (4, that is
five iterations from 0, which took 1 h 39 min on 14 threads).

Run route-p8-4 was made with `make BUILD=build/t5 signoff` from the flow of
commit c8a197b, on 6 threads to global routing and 14 after. Its first
sign-off run was stopped when the structure check found the clock port's
net misnamed in the netlist; the final stage was fixed (commit 908c21d) and
`make` ran final, views and the full sign-off again on the same routed
database. The own checks were run by hand with `make -k own-checks` beside
the sign-off, and again after two of them were fixed (the SLVT clock gate's
simulation model, fill left out of utilization). The clock stage of commit
dbd3c8d, which changes the SRAM clock taps, has run only to the taps on that
run's placed database and has not been through routing.

`scripts/selftest.sh` has run on the routed block of route-p8-4: each own
check failed on its bad input, and each passed on its good input except the
clock check, whose good input misses its limits too. The scan shift
simulation and the four-state run also pass in CI.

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
