# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on four lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 52,000 cells after synthesis, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout, run r09](runs/img/r09_route.png)

The block is **not signed off**. The four-lane RTL is frozen (commit
`5a67387`, see the specification's RTL freeze section), and so is the
outline. The last whole sign-off run (r09, on the routed layout before the
hold ECO) ended SIGNOFF FAIL: 25 checks passed, hold missed by at most
10.3 ps at FF on 57 endpoints and 3.4 ps at SS on 2, and DRC failed on one
V7 enclosure marker near the north core edge.

Run r10, `make signoff` from a fresh clone, traced that marker to the
supply grid: pdngen cut each of the 30 VDD risers on M7 at the edge of the
last M8 strap, 4 nm beyond the last V7 cut, and the grid hook now takes
those ends 16 nm further. r10 routed with no marker, exactly as r09. Its
hold ECO then stalled at about 1,000 M1 and M2 spacing markers. The ECO
script had not set the dont-use list, so all 244 hold buffers were
`HB4xp67`, which the platform bars. The script now sets the list, but a
second try with 313 allowed buffers stalled on the same 518 M1 and about
500 M2 markers, and a router run over the routed layout with nothing
changed reports the same 1,010. So the markers come with the database that
the ECO starts from, not with its buffers, and they are not traced yet. No
layout after the hold ECO exists, and the figures below are r09's.

Run r08 showed that more room between the check store's cells left the
route markers unchanged, and that half of r07's markers sat on three cells
whose input pins are too close for the router (`AO221x1`, `AO221x2`,
`AO222x2`). Run r09 keeps them out of synthesis, and its route ended with
no marker after five iterations (r07 left 2,847 after two). The tree step
balances the `clk` to `axi_clk` crossing and the SRAM clocks on a clock wire
model fitted to r07's extraction, which left the crossing 13.3 ps apart and
every SRAM inside its window on the routed layout, so the clock trim had
nothing to do. The global-route step repairs setup only, the clock trim and
the hold ECO run in that order with a 6 ps internal hold margin, the bench
checks the exact decode interval and hands over a codeword that converges
at the limit, and the stage-slack script covers stages 2 and 3 and prints
the check store's update. The hand-off view scripts and their checks pass
on r07's layout, and the integration note (Integration of the LDPC decoder
block) is written. No view is committed and no release is made, since
neither may come from a layout that is not signed off.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Function, bit-exact against the model | all bench runs | 15 of 15 items pass (11 runs) | `signoff` bench, run r09 |
| Gate-level runs, synthesized and final netlist | all | 22 of 22 items pass | `signoff` gatesim, run r09 |
| Decode rate at 8 iterations, 4 lanes | 4,958 cycles | 4,698 cycles, exactly (n + 1) x 522 | `bench_codeword_cycles`, run r09 |
| Update latency | 11 cycles | 5 cycles | latency script and unit bench, run r09 |
| Setup, `func` and `shift` | 0 ps | +16.6 ps SS, +130.5 TT, +176.2 FF in `func`; +487.9 SS in `shift` | `signoff` slack, run r09 before the ECO |
| Hold, `func` and `shift` | 0 ps | -3.4 ps SS (2 endpoints), -5.9 TT (1), -10.3 FF (57) | `signoff` slack, run r09 before the ECO |
| Clock-pin slew at TT | 60 ps | 37.5 ps at worst, passes | `signoff` clocks, run r09 |
| Port registers from the mean arrival | 5% or 30 ps | 37.2 ps, passes (5% is 47.2 ps) | `signoff` clocks, run r09 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 90.4 to 111.7 ps SS, 46.1 to 71.0 ps FF | clock report on the routed layout, run r09 |
| Stage slack, stages 2 and 3 | 0 to 235.75 ps | 102.9 and 57.1 ps (routed); check-store update 311.3 ps, not bounded | stage-slack script, run r09 |
| Loads of a flop through buffers | 24 | pass, placed and routed | fanout script, run r09 |
| SLVT share | 35% | 13.2% of 57,310 cells (routed) | SLVT script, run r09 |
| Utilization and outline | 48%, 1.5:1 | 48.1%, 316.764 x 211.14 um core, die 78,751 um2 | floorplan check, run r09 |
| Cells | about 50,000 | 52,909 at synthesis, 53,044 placed, 57,310 routed | run r09 |
| Static IR drop | 2% per rail | 1.31% (9.2 mV), passes | `signoff` ir, run r09 |
| Power | none set | 87.7 mW (57.7 mW macros) | `signoff` power, run r09 |
| Routing | no overflow, no marker | overflow 0; 0 router markers; 1 DRC marker beyond stock (V7.M7.EN.1, mended in the grid in r10, no sign-off DRC since); LVS passes | `signoff` routing, drc, lvs, run r09; grid, run r10 |
| Scan chains | 16, balanced, flushed | 16 of 580 to 581 flops, pass | scan-shift script, final netlist, run r09 |
| Four-state reset | no unknown control output | pass (RTL and final netlist) | four-state runs, run r09 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, run r09 |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff` mutants, run r09 |

Figures come from run r09: the RTL, flow, bench and scripts of commit
`5f31d63`, built by `make signoff` in a fresh clone, and the whole sign-off
run of the same commit on the routed layout before the hold ECO, with a
pending list that named only hold, recorded in runs/signoff.csv. Run r10
(commit `ca74edb`) gave the same cells, tree, route and flow slack up to
the hold ECO. Both misses of r09 stand in signoff/pending until a whole
run judges the layout after the ECO. The calibration and clock figures are in
the run record (r09: cells with reachable pins, and the closure flow from a
clean clone).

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
`make route`, `make final`, `make gds`, `make eco-clock` (the clock trim
on the routed database), `make eco` (the clock trim and then the hold ECO,
the last change to the layout), `make signoff` (every stage to GDS, both
ECOs, the whole `signoff` run and our own target scripts, outside CI;
`SIGNOFF_ARGS=--record` renews the recorded figures), `make views` (the
hand-off views of the final database and their checks), `make
views-commit` (copies the small views into views/) and `make vectors`
(regenerates tests/cases from the model). Every stage runs on 12 threads.
Builds go to build/, which is never committed.

| Folder | Contents |
| --- | --- |
| rtl/ | The RTL, one module per file |
| tb/ | The top-level testbench and the macro simulation models |
| tests/ | Model self-checks, generated vectors, unit benches, four-state run |
| model/ | The bit-exact reference model and the vector generator |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Flow settings and hooks: floorplan, power grid, pins, scan |
| signoff/ | Sign-off configuration, locked limits, pending items, target scripts |
| doc/ | Specification, interface, design review, verification plan, integration note |
| runs/ | Run table and run records |
