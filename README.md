# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on four lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 52,000 cells after synthesis, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Final layout, release run r14](runs/img/r14_route.png)

Release 1.0.1 is **signed off**. Its release run r14, `make release` in a
fresh clone of commit `026eb8a` with an empty build folder, ended `SIGNOFF
PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels,
faults` with the release bars and an empty pending list. `lock`, `rebuilt`
(9 of 9 views equal to views/) and `record` are among the 30, and every
project script of `make signoff` and every check of `make views` passed
(run record "r14: the release run of block 1.0.1"). The layout is 1.0's,
and the GDS and both SPEF files have r13's SHA-256.

| Release | Commit | Release run | Result |
| --- | --- | --- | --- |
| 1.0 | `71a87ad` (record in `0849436`) | r13 | SIGNOFF PASS in r13. A clean rebuild of `0849436` at a second path failed `rebuilt` on the line order of two SDC views |
| 1.0.1 | `026eb8a` | r14 | SIGNOFF PASS, 30 items, with `rebuilt` 9 of 9 |

Release 1.0's clean rebuild, from a fresh clone of `0849436` at a second
path on another machine, repeated r13 exactly: the same router and ECO
markers, setup +16.4 ps at SS and hold +4.5 ps at FF, 57,623 cells,
87.7 mW, 4,698 cycles, and r13's GDS and SPEF sums. It failed `rebuilt`,
and only that item, because `write_sdc` wrote the two SRAM derate lines
of `ldpc_decoder_func_ss.sdc` and `ldpc_decoder_shift_ss.sdc` in the other
order. 1.0 was signed off on runs in which that order happened to match.
Release 1.0.1 writes the hand-off SDCs in a fixed order
(`flow/views/sdc_order.tcl`) and changes nothing else. Neither release
carries a tag in the repository.

The commits after `e5f5eca` carry the flow for release 1.1, so release
1.0.1 is built from `026eb8a`. The tree step sets the clock rule once
(the layer's own spacing on M1 and M2, double from M3 up) and the ECO no
longer lowers it. The hold ECO runs in up to two rounds, each judged on
a fresh extraction with one corner loaded, aims at 10 ps, and stops
unless its two-corner session reads SS setup, SS hold and FF hold as
that judgement does. `signoff/scripts/clock_spacing.py` joins the
project scripts of `make signoff`. Run record "r15: where the hold ECO's
margin went" gives the causes found on r14's layout.

Run r16 (run record "r16: the 1.1 flow's first whole run") is the first
whole run of that flow. It is not release 1.1's first run: its ECO ran
three times on three commits, since its first two rounds showed faults
in how the ECO read port budgets (review row R24). With the rule kept,
the first route ended with 0 markers in six iterations and every ECO
route with 0 markers in four, and the clock spacing check passed.
Round B, judged the old way, failed sign-off on FF hold of the soft-read
inputs (-7.3 ps) and passed every other item but `rebuilt`. Round C, the
ECO as it stands at `70095ee`, needed its second round. Its sign-off run
failed only `rebuilt`, as review row R23 expects while views/ holds
1.0.1's views, and passed the other 28 items with hold +15.2 ps at SS,
+15.1 at TT and +12.1 at FF in `func` and `shift`, setup +16.6 ps at SS,
0 router and DRC markers, and every project script. Its two-copy trial
of the hand-off SDCs read -1.4 ps of hold at FF; traced later, that was
the trial timing the copies' port wires as absent (review row R25), and
the corrected trial reads sign-off's figures on r16's views (+15.2 ps
SS, +12.1 ps FF hold). Those figures are r16's and sign nothing off. Release 1.1's two runs, a clean `make
signoff SIGNOFF_ARGS=--record` of one commit and then `make release`,
are still to come, so the targets table below still gives release 1.0's
figures.

The four-lane RTL is frozen (commit `5a67387`, see the specification's RTL
freeze section), and so is the outline. r13 and r14 built the layout of
runs r10 to r12 again, with the same router markers, ECO buffers, slacks,
IR drop and sign-off figures. Yosys names the result of an inlined
function after the RTL's absolute path, so up to r12 the netlist views
differed from one checkout to the next. The flow now cuts that path back
to `rtl/` at the floorplan (commit `4622b25`) and the views scripts do the
same (commit `c5d48fb`). Nothing is open, and every target is met. The
known limits are listed in the release notes: FF hold +4.5 ps inside the
block against the 6 ps that the ECO aims at, the DRC deck on 164 of 816
windows, no LVS deck in the kit, and typical-only SRAM views with no
layout.

The hold ECO had stalled in r10 on 1,010 M1 and M2 spacing markers that
the router also reports over the unchanged routed layout. Its marker
report put every one of them on a clock net with the tree's double-spacing
rule, at the short pin-access shapes beside the cells' rails, where the
first route had let them stand. The ECO now routes with that rule's M1 and
M2 spacing at the layer's own (the rule holds from M3 up), and its route
ended with no marker after four iterations. It added 313 hold buffers.
Sign-off hold is +16.6 ps at SS, +11.3 at TT and +4.5 at FF, so the FF
margin left inside the block is 1.5 ps under the 6 ps that the ECO aims at
on the flow's extraction.

Earlier runs: r08 showed that more room between the check store's cells
left the route markers unchanged, and that half of r07's markers sat on
three cells whose input pins are too close for the router (`AO221x1`,
`AO221x2`, `AO222x2`); r09 keeps them out of synthesis and routed with no
marker. The tree step balances the `clk` to `axi_clk` crossing and the
SRAM clocks on a clock wire model fitted to r07's extraction, which left
the crossing 13.3 ps apart and every SRAM inside its window on the routed
layout, so the clock trim has nothing to do. r10 traced r09's one DRC
marker (V7 enclosure) to the supply grid's M7 riser ends, which the grid
hook now takes past the last M8 strap. The bench checks the exact decode
interval and hands over a codeword that converges at the limit, and the
stage-slack script covers stages 2 and 3 and prints the check store's
update. The hand-off views and their checks are in the integration note
(Integration of the LDPC decoder block).

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Function, bit-exact against the model | all bench runs | 15 of 15 items pass (11 runs) | `signoff` bench, run r11 |
| Gate-level runs, synthesized and final netlist | all | 22 of 22 items pass | `signoff` gatesim, run r11 |
| Decode rate at 8 iterations, 4 lanes | 4,958 cycles | 4,698 cycles, exactly (n + 1) x 522 | `bench_codeword_cycles`, run r11 |
| Update latency | 11 cycles | 5 cycles | latency script and unit bench, run r11 |
| Setup, `func` and `shift` | 0 ps | +16.4 ps SS, +130.4 TT, +176.4 FF in `func`; +487.8 SS in `shift` | `signoff` slack, run r11 |
| Hold, `func` and `shift` | 0 ps | +16.6 ps SS, +11.3 TT, +4.5 FF | `signoff` slack, run r11 |
| Clock-pin slew at TT | 60 ps | 37.6 ps at worst, passes | `signoff` clocks, run r11 |
| Port registers from the mean arrival | 5% or 30 ps | 37.0 ps, passes (5% is 47.2 ps) | `signoff` clocks, run r11 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 90.4 to 111.7 ps SS, 46.1 to 71.0 ps FF | clock report on the final layout, run r11 |
| Stage slack, stages 2 and 3 | 0 to 235.75 ps | 101.9 and 58.4 ps (final layout); check-store update 310.9 ps, not bounded | stage-slack script, run r11 |
| Loads of a flop through buffers | 24 | 23 at most, placed and final | fanout script, run r11 |
| SLVT share | 35% | 13.2% of 57,623 cells (final) | SLVT script, run r11 |
| Utilization and outline | 48%, 1.5:1 | 48.1%, 316.764 x 211.14 um core, die 78,751 um2 | floorplan check, run r11 |
| Cells | about 50,000 | 52,909 at synthesis, 53,044 placed, 57,623 final (313 from the hold ECO) | runs r10 and r11 |
| Static IR drop | 2% per rail | 1.31% VDD (9.2 mV), 1.22% VSS | `signoff` ir, run r11 |
| Power | none set | 87.7 mW at TT (57.7 mW macros) | `signoff` power, run r11 |
| Routing | no overflow, no marker | overflow 0; 0 router markers; 0 DRC markers beyond stock; LVS passes | `signoff` routing, drc, lvs, run r11 |
| Scan chains | 16, balanced, flushed | 16 of 580 to 581 flops, pass | scan-shift script, final netlist, run r11 |
| Four-state reset | no unknown control output | pass (RTL and final netlist) | four-state runs, run r11 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, run r11 |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff` mutants, run r11 |

Figures come from run r11 (run record "r11: the hold ECO routed, and the whole sign-off run passes"): `make signoff
SIGNOFF_ARGS=--record` on commit `55413bb`, whose stages up to the routed
layout were built by `make signoff` in a fresh clone of `ca74edb` (run
r10) and were up to date, and whose clock trim, hold ECO, final report,
GDS, whole sign-off run and project scripts ran anew. The release rebuilds
r12 (commit `46ec15b`), r13 (commit `71a87ad`, release 1.0) and r14
(commit `026eb8a`, release 1.0.1), each from an empty build folder, gave
the same figures, and the `record` items of r13 and r14 passed against
them. The sign-off figures
are recorded in runs/signoff.csv, and signoff/pending is empty. The calibration and clock figures are
in the run records of r09 and r11.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3. `.ci/run` installs the Debian
packages that are missing and stops when an EDA tool is missing.

The test command is

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench,mutants,coverage`,
the unit benches, the four-state reset run, the order check of the kept
SDC views and a check of the two-copy trial's port wires on a small SPEF
(`make test-views`), the flow through global
placement with its stop conditions, the floorplan and scan check, and
`signoff run --early` on the placed database. Other targets: `make test`
(the simulation part alone), `make synth`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make eco-clock` (the clock trim
on the routed database), `make eco` (the clock trim and then the hold ECO,
the last change to the layout), `make signoff` (every stage to GDS, both
ECOs, the hand-off views, the whole `signoff` run, which compares those
views with views/, and our own target scripts, outside CI;
`SIGNOFF_ARGS=--record` renews the recorded figures), `make views` (the
hand-off views of the final database and their checks), `make
views-commit` (copies the small views into views/), `make release`
(`make signoff` with the release bars on its sign-off run, then `make
views` and `make release-sums`, the sizes and SHA-256 of the GDS, SPEF
files and kept views) and `make vectors`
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
| doc/ | Specification, interface, design review, verification plan, integration note, release notes |
| views/ | Hand-off views of the signed-off layout (generated by `make views`) |
| runs/ | Run table and run records |
