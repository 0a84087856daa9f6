# Nahcolite-CDEC

Nahcolite-CDEC is the control-channel decoder of a handset modem receiver. It
decodes NR downlink control with a CRC-aided fast simplified list decoder
(polar, N up to 512, list of 8, CRC24C) and LTE paging and system-information
blocks with an 8-state max-log-MAP turbo decoder (K up to 2,048, up to 8
iterations). One processing array of 8 list paths serves both codes. The
block is written in SystemVerilog for ASAP7 at 900 MHz, with 12 SRAM macros,
and is implemented with OpenROAD-flow-scripts synthesis followed by the
project's own OpenROAD stages.

![Placed layout](doc/layout.png)

The picture shows cell density and the 12 macros of run place-p8-3, drawn by
`flow/picture.py` (`make pictures`). The timing-driven placer draws the array,
crossbar and turbo windows around the two columns of LLR RAMs.

The design is **not signed off**. The RTL is frozen and passes its testbench,
mutant and coverage checks. The layout has been carried through the clock tree
and global routing; the first detailed routing did not finish (runs/README.rst,
run route-p8-2), so there is no routed database, GDS or full sign-off report
yet.

## Targets

The table compares each target with its measured figure and the run that
gave it. Runs are described in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1,111 ps | WNS -6 ps at placement (place-p8-3), -0.5 ps after the clock tree (route-p8-2), -532 ps on global-route parasitics (route-p8-1); routed figure open | route-p8-2 |
| Hold at FF | 0 ps, 8 ps uncertainty | repaired at the clock-tree stage with 6,458 buffers in func and 58 in shift; routed figure open | route-p8-2 |
| Polar candidate, N = 512, K = 64 and 88 | 1,000 cycles | 848 cycles | bench workload |
| Turbo block, K = 2,048, 8 iterations | 9,500 cycles | 9,079 cycles | bench workload |
| Standard cells | about 50,000 | 156,294 synthesized, 148,846 placed (open) | place-p8-3 |
| Outline | 1.5:1 at 52% | 289.0 x 192.2 um core at 52.2%, fixed at RTL freeze | place-p8-3 |
| Clock insertion delay | 350 ps | clk 366 ps at SS and 264 ps at FF, ring_clk 126 ps, on placement parasitics; 358 ps at SS with the root buffer of commit 193feb7 (open) | route-p8-2 |
| Clock skew | 80 ps | clk 51 ps at SS and 56 ps at FF, ring_clk 11 ps, on placement parasitics | route-p8-2 |
| SLVT share | 28% of cells | 1.5% after the clock tree (2,434 of 157,087 cells); routed figure open | route-p8-2 |
| Static IR drop | 3% per rail | not measured, no routed layout yet (open) | none |
| Detailed routing | no violations | not finished: first iteration killed for memory at 70% with 48,597 violations (open) | route-p8-2 |
| Signal layers | M1 to M7 | M1 to M7 in the flow settings | place-p8-3 |
| Pins | LLR west, output east, ring and scan north | held by scripts/check_floorplan.tcl | place-p8-3 |
| Port budgets | 500 ps LLR and output, 5 ns ring | constrained, timed in the clock-tree stage; routed figure open | route-p8-2 |

Every open item is listed with its figure in `signoff/pending`.

RTL freeze is declared at commit 634e300, whose RTL placed within the trial
target and whose bench meets the mutant and coverage bars. From then on an RTL
change needs a reason from a report, a review or a failing test, given in its
commit. The outline was fixed from that synthesis: core 289.008 x 192.240 um
(1.503:1, 52.2% starting utilization), die 293.328 x 196.560 um.

## Verification

The testbench has eight runs (workload, reset, backpressure, ring, errors,
maxsize, sizes and ties) that compare every output beat with the reference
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

## Running

The tools are those of the machine image: `signoff` (the project's sign-off
command, required), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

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
| `make signoff` | every stage from a clean checkout, then the full sign-off |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after reset |
| `tests/scan/run.sh NETLIST` | scan shift simulation: a pattern through each of the 17 chains |
| `scripts/check_clock.tcl` | clock insertion delay and skew at every register and SRAM clock pin, one corner a run |
| `scripts/selftest.sh` | each own check once on a bad input, where it must fail |
| `python3 model/polar.py --selftest`, `python3 model/turbo.py --selftest` | reference model self-tests |
| `python3 model/vectors.py` | regenerates the testbench vectors in `tests/cases/` |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder. The `cts` and `groute` stages have been run, by hand one
after the other from the committed scripts, for runs route-p8-1 and
route-p8-2. `route` has run only its first iteration, which did not finish,
and `final`, `views`, `own-checks` and `make signoff` have not been run yet.
`ROUTE_ITERATIONS` bounds the detailed router's iterations (64 by default).
On this design the detailed router's memory passed 35 GB at 30% of its first
iteration on 7 threads as on 14, with or without fill in place, and 46 GB at
70%, so the 47 GB machine cannot route it yet (runs/README.rst, run
route-p8-2).

`scripts/selftest.sh` has been run on a netlist written from an earlier
placed database and on a trial clock tree. Each own check failed on its bad
input, and each passed on its good input, except the clock check, whose good
input also missed the 350 ps insertion limit. It has not yet run on a routed
block. The scan shift simulation and the four-state run pass in CI.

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
