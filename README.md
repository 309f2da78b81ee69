# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on four lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 52,000 cells after synthesis, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Final layout, run r18 (release 1.1, release run)](runs/img/r18_route.png)

Release 1.1 is the **signed-off** release. Its release run r18, `make
release` in a fresh clone of commit `fcb15cc` with an empty build folder,
ended `SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen,
antenna, levels, faults` with the release bars and an empty pending list,
in 2 h 39 min. `lock`, `rebuilt` (9 of 9 views equal to views/) and
`record` (17 of 17) are among the 30, and every project script and every
check of `make views` passed (run record "r18: the release run of block
1.1"). It met every figure that 1.1 asks: hold +15.18 ps at SS, +15.08 at
TT and +12.15 at FF in `func` and `shift` (1.0: +4.5 at FF), setup +16.55
ps at SS, the two-copy trial of the hand-off SDCs at +15.2 and +12.1 ps of
hold at SS and FF, one clock rule kept by every route with 0 router
markers and 0 signal wires under it, and every 1.0 target. Its GDS, both
SPEF files and the nine kept views have the SHA-256 of 1.1's first run r17
(run record "r17: release 1.1's first run"), and every sign-off figure
equals r17's.

Release 1.0.1 (commit `026eb8a`, release run r14) stays in the release
table and stays buildable from its commit.

| Release | Commit | Release run | Result |
| --- | --- | --- | --- |
| 1.0 | `71a87ad` (record in `0849436`) | r13 | SIGNOFF PASS in r13. A clean rebuild of `0849436` at a second path failed `rebuilt` on the line order of two SDC views |
| 1.0.1 | `026eb8a` | r14 | SIGNOFF PASS, 30 items, with `rebuilt` 9 of 9 |
| 1.1 | `fcb15cc` | r18 | SIGNOFF PASS, 30 items, with `rebuilt` 9 of 9 and `record` 17 of 17; the same files and figures as the first run r17 on `51289ad` |

Release 1.0's clean rebuild, from a fresh clone of `0849436` at a second
path on another machine, repeated r13 exactly but failed `rebuilt`,
because `write_sdc` wrote two SRAM derate lines of two SDC views in the
other order. Release 1.0.1 writes the hand-off SDCs in a fixed order
(`flow/views/sdc_order.tcl`) and changes nothing else. No release
carries a tag in the repository.

The commits after `e5f5eca` carry the flow for release 1.1. The tree
step sets the clock rule once (the layer's own spacing on M1 and M2,
double from M3 up) and the ECO no longer lowers it. The hold ECO runs in
up to two rounds with both corners loaded, each judged on a fresh
extraction with one corner loaded, reads the port budgets as sign-off
does (review row R24), aims at 10 ps, and stops unless its session reads
SS setup, SS hold and FF hold as the judgement of its input does.
`signoff/scripts/clock_spacing.py` joins the project scripts of `make
signoff`. Run record "r15: where the hold ECO's margin went" gives the
causes found on r14's layout, and run record "r16: the 1.1 flow's first
whole run" the faults in the ECO's reading of port budgets that its
first rounds showed. r16's round C and r17 gave the same figures and the
same views byte for byte. r16's two-copy trial read -1.4 ps of hold at
FF: the trial timed the copies' port wires as absent (review row R25,
`flow/views/trial_spef.tcl`), and the corrected trial reads the block's
own sign-off figures.

The four-lane RTL is frozen (commit `5a67387`, see the specification's RTL
freeze section), and so is the outline. r13 and r14 built the layout of
runs r10 to r12 again, with the same router markers, ECO buffers, slacks,
IR drop and sign-off figures. Yosys names the result of an inlined
function after the RTL's absolute path, so up to r12 the netlist views
differed from one checkout to the next. The flow now cuts that path back
to `rtl/` at the floorplan (commit `4622b25`) and the views scripts do the
same (commit `c5d48fb`). For releases 1.0.1 and 1.1 nothing is open. The
known limits are listed in the release notes: in 1.0 and 1.0.1, FF hold
+4.5 ps inside the block against the 6 ps that the ECO aims at; in every
release, the DRC deck on 164 of 816 windows, no LVS deck in the kit,
typical-only SRAM views with no layout, and long `scan_out` port wires
(726 ps of slew at `scan_out[15]`'s pin at SS).

In release 1.0 the hold ECO had stalled in r10 on 1,010 M1 and M2
spacing markers that the router also reports over the unchanged routed
layout. Its marker report put every one of them on a clock net with the
tree's double-spacing rule, at the short pin-access shapes beside the
cells' rails, where the first route had let them stand. 1.0's ECO routed
with that rule's M1 and M2 spacing at the layer's own (the rule holds from
M3 up), and its route ended with no marker after four iterations. It
added 313 hold buffers, and sign-off hold was +16.6 ps at SS, +11.3 at TT
and +4.5 at FF. Release 1.1 sets that split rule at the tree step for
every route instead.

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
| Function, bit-exact against the model | all bench runs | 15 of 15 items pass (11 runs) | `signoff` bench, run r18 |
| Gate-level runs, synthesized and final netlist | all | 22 of 22 items pass | `signoff` gatesim, run r18 |
| Decode rate at 8 iterations, 4 lanes | 4,958 cycles | 4,698 cycles, exactly (n + 1) x 522 | `bench_codeword_cycles`, run r18 |
| Update latency | 11 cycles | 5 cycles | latency script and unit bench, run r18 |
| Setup, `func` and `shift` | 0 ps | +16.55 ps SS, +130.31 TT, +177.46 FF in `func`; +488.3 SS in `shift` | `signoff` slack, run r18 |
| Setup at SS, release 1.1 | +10 ps | +16.55 ps (`dec_ready` to `u_dec_egress/skid0_data[26]`) | `signoff` slack, run r18 |
| Hold, `func` and `shift`, release 1.1 | +6.0 ps at SS, TT, FF | +15.18 ps SS, +15.08 TT, +12.15 FF | `signoff` slack, run r18 |
| Hold in the two-copy trial of the hand-off SDCs | 0 ps at SS and FF | +15.2 ps SS, +12.1 ps FF | `make views`, run r18 |
| Signal wires under the clock rule (M3 to M7) | 0 | 0; closest 0.037, 0.050, 0.050, 0.082 um on M3 to M6 | clock spacing script, run r18 |
| Clock-pin slew at TT | 60 ps | 37.0 ps at worst, passes | `signoff` clocks, run r18 |
| Port registers from the mean arrival | 5% or 30 ps | 37.4 ps, passes (5% is 47.2 ps) | `signoff` clocks, run r18 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 90.0 to 111.6 ps SS, 45.9 to 70.9 ps FF | clock report on r17's final layout (r18's has the same GDS and SPEF sums) |
| Stage slack, stages 2 and 3 | 0 to 235.75 ps | 104.42 and 58.26 ps (final layout); check-store update 310.98 ps, not bounded | stage-slack script, run r18 |
| Loads of a flop through buffers | 24 | 23 at most, placed and final | fanout script, run r18 |
| SLVT share | 35% | 13.0% of 58,196 cells (final) | SLVT script, run r18 |
| Utilization and outline | 48%, 1.5:1 | 48.1%, 316.764 x 211.14 um core, die 78,751 um2 | floorplan check, run r18 |
| Cells | about 50,000 | 52,909 at synthesis, 58,196 final (886 from the hold ECO) | run r18 |
| Static IR drop | 2% per rail | 1.31% VDD (9.2 mV), 1.23% VSS | `signoff` ir, run r18 |
| Power | none set | 87.75 mW at TT (57.66 mW macros) | `signoff` power, run r18 |
| Routing | no overflow, no marker | overflow 0; 0 router markers in every route, no rule lowered; 0 DRC markers beyond stock; LVS passes | `signoff` routing, drc, lvs, run r18 |
| Scan chains | 16, balanced, flushed | 16 of 580 to 581 flops, pass | scan-shift script, final netlist, run r18 |
| Four-state reset | no unknown control output | pass (RTL and final netlist) | four-state runs, run r18 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, run r18 |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff` mutants, run r18 |
| SIGNOFF PASS with `lock`, `rebuilt`, `record`; `make release` within 6 h | release 1.1 | SIGNOFF PASS, 30 items, `rebuilt` 9 of 9, `record` 17 of 17; 2 h 39 min | `make release`, run r18 |

Figures come from run r18 (run record "r18: the release run of block
1.1"): `make release` in a fresh clone of commit `fcb15cc` with an empty
build folder. The macro clock offsets come from the clock report on the
final layout of r17, the first run of 1.1 (run record "r17: release 1.1's
first run"), whose GDS and SPEF files have the same SHA-256 as r18's; it
was not run again on r18's database. Release 1.0 and 1.0.1's figures are in
their run records (r11, r13, r14): setup +16.4 ps at SS, hold +16.6, +11.3
and +4.5 ps at SS, TT and FF, 57,623 cells. signoff/pending is empty.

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
