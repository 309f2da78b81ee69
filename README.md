# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on four lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 52,000 cells after synthesis, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout, run r07](runs/img/r07_route.png)

The block is **not signed off**. The four-lane RTL is frozen (commit
`5a67387`, see the specification's RTL freeze section). Run r07 took the
four-lane RTL through every stage to GDS in a fresh clone (`make signoff`),
with a detailed route of two iterations so that the whole sign-off run
could read the layout in one session, and a scripted clock ECO on the
routed database that re-balanced the clk to axi_clk crossing. The whole
sign-off run in `func` and `shift` at SS, TT and FF ended SIGNOFF FAIL.
The route is not finished (router markers, DRC markers, LVS shorts), hold
misses by up to 6.6 ps on 3 endpoints at SS, 1 at TT and 9 at FF, and
three scan inputs have no port buffer. Every miss stands in
signoff/pending with its figure, and the run record (r07: four lanes,
whole flow and sign-off) has the causes and the fixes for the next run.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Function, bit-exact against the model | all bench runs | 15 of 15 items pass (11 runs) | `signoff` bench, run r07 |
| Gate-level runs, synthesized and final netlist | all | pass | `signoff` gatesim, run r07 |
| Decode rate at 8 iterations, 4 lanes | 4,958 cycles | 4,698 cycles | `bench_codeword_cycles`, run r07 |
| Update latency | 11 cycles | 5 cycles | latency script and unit bench |
| Setup, `func` | 0 ps | +11.0 ps SS, +109.3 TT, +156.4 FF (routed) | `signoff` slack, run r07 after the clock ECO |
| Hold, `func` and `shift` | 0 ps | -6.6 ps SS (3 endpoints), -0.8 TT (1), -3.0 FF (9); before the clock ECO -47.5 ps SS (34) | `signoff` slack, run r07 after the clock ECO |
| Clock-pin slew at TT | 60 ps | 38.1 ps at worst, passes | `signoff` clocks, run r07 |
| Port registers from the mean arrival | 5% or 30 ps | 25.1 ps, passes | `signoff` clocks, run r07 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 99.8 to 134.9 ps SS (five over 120), 51.5 to 83.4 ps FF | clock report on the routed layout, run r07 |
| Stage slack, update pipeline | 0 to 235.75 ps | 92.2 and 67.6 ps (routed), passes | stage-slack script, run r07 |
| Loads of a flop through buffers | 24 | at most 22 (placed and routed) | fanout script, run r07 |
| SLVT share | 35% | 12.8% (routed) | SLVT script, run r07 |
| Utilization and outline | 48%, 1.5:1 | 48.0%, 316.764 x 211.14 um core | floorplan check; 50.3% after the tree in `signoff` placement |
| Cells | about 50,000 | 52,266 at synthesis, 52,316 placed, 57,197 routed | run r07 |
| Static IR drop | 2% per rail | 1.52% (10.6 mV) | `signoff` ir, run r07 |
| Power | none set | 87.4 mW (57.7 mW macros) | `signoff` power, run r07 |
| Routing | no overflow, no marker | overflow 0; 2,847 router markers, 67 DRC markers beyond stock, 186 shorts | `signoff` routing, drc, lvs, run r07 |
| Scan chains | 16, balanced, flushed | 16 of 580 to 581 flops, pass | scan-shift script, final netlist, run r07 |
| Four-state reset | no unknown control output | pass (RTL and final netlist) | four-state runs, run r07 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff` mutants, run r07 |

Figures come from run r07: RTL and flow of commit `6556400`, the
two-iteration route of commit `655280b`, the clock ECO of commit
`5d8a4cd`, and the bench, target scripts and pending list of commit
`121a679`, which the sign-off run read.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3. `.ci/run` installs the Debian
packages that are missing and stops when an EDA tool is missing.

The test command is

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench,mutants,coverage`,
the unit benches, the four-state reset run, the flow through global
placement with its stop conditions, the floorplan and scan check, and
`signoff run --early` on the placed database. Other targets: `make test`
(the simulation part alone), `make synth`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make eco` (the scripted timing ECO
on the routed database, not yet run), `make eco-clock` (the scripted
clock ECO that balances the crossing on the routed database), `make signoff` (every stage to GDS, the whole
`signoff` run and our own target scripts; outside CI) and `make vectors`
(regenerates tests/cases from the model). Builds go to build/, which is never
committed.

| Folder | Contents |
| --- | --- |
| rtl/ | The RTL, one module per file |
| tb/ | The top-level testbench and the macro simulation models |
| tests/ | Model self-checks, generated vectors, unit benches, four-state run |
| model/ | The bit-exact reference model and the vector generator |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Flow settings and hooks: floorplan, power grid, pins, scan |
| signoff/ | Sign-off configuration, locked limits, pending items, target scripts |
| doc/ | Specification, interface, design review, verification plan |
| runs/ | Run table and run records |
