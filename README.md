# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on eight lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 68,000 placed cells, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout, run r06](runs/img/r06_route.png)

The block is **not signed off**. The RTL is frozen (see the specification's
RTL freeze section). Run r06 takes the placed block through a clock tree
that meets setup and hold at both corners with placement parasitics, a
global route without overflow, and a detailed route that stops after two
iterations with design-rule markers left, so that the whole sign-off run
can read a routed layout; closing the routing is the next step.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Function, bit-exact against the model | all bench runs | 14 of 14 items pass | `signoff` bench, run r06 |
| Gate-level runs, synthesized and final netlist | all | pass | `signoff` gatesim, run r06 |
| Decode rate at 8 iterations | 2,654 cycles | 2,394 cycles | `bench_codeword_cycles`, run r06 |
| Update latency | 11 cycles | 4 cycles | latency script |
| Setup, `func` | 0 ps | +31.2 ps SS, +144.5 TT, +206.8 FF (routed) | `signoff` slack, run r06 |
| Hold, `func` and `shift` | 0 ps | -3.8 ps SS, -0.3 ps TT and FF (3 endpoints) | `signoff` slack, run r06 |
| Clock-pin slew at TT | 60 ps | 87.4 ps on 2 of 11,094 pins | `signoff` clocks, run r06 |
| Port registers from the mean arrival | 5% or 30 ps | 32.5 ps, passes | `signoff` clocks, run r06 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 102 to 135 ps SS, 55 to 76 ps FF (tree) | clock report, run r06 |
| Stage slack, update pipeline | 0 to 235.75 ps | 305.9 and 267.6 ps (routed): fails | stage-slack script, run r06 |
| Loads of a flop through buffers | 24 | at most 24 (routed) | fanout script, run r06 |
| SLVT share | 35% | 11.8% (routed) | SLVT script, run r06 |
| Utilization and outline | 48%, 1.5:1 | 48.0%, 327.24 x 218.16 um core | floorplan check; 51.8% after the tree in `signoff` placement |
| Static IR drop | 2% per rail | 1.44% (10.1 mV) | `signoff` ir, run r06 |
| Power | none set | 105.2 mW (57.7 mW macros) | `signoff` power, run r06 |
| Routing | no overflow, no marker | overflow 0; 3,699 router markers, 145 DRC markers, 230 shorts | `signoff` routing, drc, lvs, run r06 |
| Scan chains | 16, balanced, flushed | 16 of 693 to 694 flops, pass | scan-shift script, final netlist, run r06 |
| Four-state reset | no unknown control output | pass (RTL and final netlist) | four-state runs, run r06 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage |
| Mutants | 85% and 70% caught | passed (2 survivors) | `signoff` mutants, run r06 |

Figures come from run r06: its clock-tree hooks are those of commit
`633a316`, its final report and the sign-off run those of commit `e137197`.
The whole sign-off run ended SIGNOFF FAIL, with rtl, structure, routing,
drc, lvs, slack, clocks and electrical failing; runs/r06_first_full_pass.rst
has the figures and causes, and signoff/pending lists every open item.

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
on the routed database), `make signoff` (every stage to GDS, the whole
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
