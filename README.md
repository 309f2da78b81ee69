# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on eight lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 68,000 placed cells, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Placed layout, run r05](doc/layout.png)

The block is **not signed off**. The RTL is frozen (see the specification's
RTL freeze section). Run r06 takes the placed block through a clock tree
that meets setup and hold at both corners with placement parasitics, a
global route without overflow, and a detailed route that stops after two
iterations with design-rule markers left, so that the whole sign-off run
can read a routed layout; closing the routing is the next step.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Function, bit-exact against the model | all bench runs | 10 of 10 runs pass | `signoff` bench, RTL |
| Decode rate at 8 iterations | 2,654 cycles | 2,394 cycles | `FIGURE codeword_cycles`, workload run |
| Update latency | 11 cycles | 4 cycles | latency unit bench, `UPDATE_LATENCY` |
| Setup, SS, `func` | 0 ps | -5.9 ps (placed, ideal clocks) | run r05 |
| Setup, SS, after the clock tree | 0 ps | -28.5 ps | run r05 |
| Hold, FF | 0 ps | -14.3 ps placed, -63.6 ps after the clock tree | run r05 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 78 to 144 ps SS, 37 to 74 ps FF | run r05 |
| Stage slack, update pipeline | 0 to 235.75 ps | 126.8 and 4.5 ps (placed) | stage-slack script, run r05 |
| Loads of a flop through buffers | 24 | at most 24 (placed) | fanout script, run r05 |
| SLVT share | 35% | 14.6% (placed) | run r05 |
| Utilization and outline | 48%, 1.5:1 | 48.0%, 327.24 x 218.16 um core | floorplan check, run r05 |
| Static IR drop | 2% per rail | not run | `signoff` ir |
| Routing overflow | none | 0 (global route after the clock tree) | run r05 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage |
| Mutants | 85% and 70% caught | passed (3 survivors) | `signoff` mutants |

Figures come from commit `71c8da1` and the runs named in the table. The run
table is runs/runs.csv, with a record of each run that decided something.
What is still open stands in signoff/pending.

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
`make route`, `make final`, `make gds`, and `make vectors` (regenerates
tests/cases from the model). Builds go to build/, which is never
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
