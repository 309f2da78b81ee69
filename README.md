# Chinkara-LDPC decoder block

A soft-reliability majority-logic decoder for a (2048, 1792) quasi-cyclic
LDPC code over GF(16), one of eight decoders in an SSD controller. It takes
soft reads on a 96-bit stream, runs an initialization pass and up to 15
flooding update passes on four lanes, and returns the hard symbols on a
32-bit stream with a 16-bit status. An AXI4-Lite slave holds the iteration
limit and the counters. The block is built on ASAP7 at 1.06 GHz with ten
SRAM macros and about 52,000 cells after synthesis, in Verilog, with
OpenROAD-flow-scripts and our own Tcl hooks.

![Final layout of the ECO level, runs r20 and r21 (release 1.2)](runs/img/r20_route.png)

Release 1.2 (commit `e5c8ad9`) is the **signed-off** release. It drives
each `scan_out` port from a buffer at its pin, by an ECO on 1.1's final
database, as its own sign-off level `ldpc_decoder_eco1`, whose views are
under views/eco1/. Its release run r21, `make release` in a fresh clone
of `e5c8ad9` with an empty build folder, ended at both levels with the
release bars:

    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldpc_decoder_eco1: 31 passed; not applicable: antenna, levels, faults

with `lock`, `rebuilt` (9 of 9) and `record` (17 of 17) among the passed
items at both levels and `frozen` (7 of 7: 53 cells added, 0 moved,
removed or resized, 71 nets rerouted) at the ECO level. Every project
script and every views check passed, and `make release` took 4 h 48 min
(run record "r21: the release run of block 1.2"). The GDS, SPEF and view
sums equal those of the record run r20 (run record "r20: release 1.2's
record run"), and the base level's equal release 1.1's. The ECO added 53
buffers, routed with 0 markers, and took the `scan_out` pins from up to
726 ps to at most 46.2 ps of slew at SS. The commits after `e5c8ad9`
change documents, run records and the testbench, not the RTL,
constraints or flow. The bench's `axi` run now also holds read responses
off while the master drives an address of the other kind (mapped or
unmapped) after the address handshake, and requires the response of the
address taken. `make test-rtl` on the commit that added this check
passed: bench 15 of 15 items, coverage 100% of lines and branches,
mutants 30 of 30 and 20 of 20, 6.7 s of RTL simulation. Release 1.2's
gate-level runs used the earlier bench; the new check has not been run
on a netlist.

| Release | Commit | Release run | Result |
| --- | --- | --- | --- |
| 1.0 | `71a87ad` (record in `0849436`) | r13 | SIGNOFF PASS in r13. A clean rebuild of `0849436` at a second path failed `rebuilt` on the line order of two SDC views |
| 1.0.1 | `026eb8a` | r14 | SIGNOFF PASS, 30 items, with `rebuilt` 9 of 9 |
| 1.1 | `fcb15cc` | r18 | SIGNOFF PASS, 30 items, with `rebuilt` 9 of 9 and `record` 17 of 17; the same files and figures as the first run r17 on `51289ad` |
| 1.2 | `e5c8ad9` | r21 | SIGNOFF PASS at both levels (30 and 31 items), with `rebuilt` 9 of 9 and `record` 17 of 17 at both and `frozen` 7 of 7 at the ECO level; the same files and figures as the record run r20 on `0f08aa6` |

Nothing is open for releases 1.0.1, 1.1 and 1.2. 1.0.1 and 1.1 can be
built again from their commits once the locked limits are copied into the
clone, as the release notes (Release notes, LDPC decoder block) describe
in "Rebuilding an earlier release". The release notes also give the
history of each release and the known limits. The hand-off views and
their checks are in the integration note (Integration of the LDPC decoder
block).

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Function, bit-exact against the model | all bench runs | 15 of 15 items pass (11 runs) | `signoff` bench, run r21 |
| Gate-level runs, synthesized and final netlist | all | 22 of 22 items pass | `signoff` gatesim, run r21 |
| Decode rate at 8 iterations, 4 lanes | 4,958 cycles | 4,698 cycles, exactly (n + 1) x 522 | `bench_codeword_cycles`, run r21 |
| Update latency | 11 cycles | 5 cycles | latency script and unit bench, run r21 |
| Setup, `func` and `shift` | 0 ps | +16.56 ps SS, +130.40 TT, +177.46 FF in `func`; +488.26 SS in `shift` | `signoff` slack, run r21 |
| Setup at SS, releases 1.1 and 1.2 | +10 ps | +16.56 ps (`dec_ready` to `u_dec_egress/skid0_data[26]`) | `signoff` slack, run r21 |
| Hold, `func` and `shift`, releases 1.1 and 1.2 | +6.0 ps at SS, TT, FF | +16.62 ps SS, +16.20 TT, +11.91 FF | `signoff` slack, run r21 |
| Hold in the two-copy trial of the hand-off SDCs | 0 ps at SS and FF | +16.6 ps SS, +11.9 ps FF | `make views`, run r21 |
| Signal wires under the clock rule (M3 to M7) | 0 | 0; closest 0.037, 0.050, 0.050, 0.082 um on M3 to M6 | clock spacing script, run r21 |
| Clock-pin slew at TT | 60 ps | 37.0 ps at worst, passes | `signoff` clocks, run r21 |
| Port registers from the mean arrival | 5% or 30 ps | 37.4 ps, passes (5% is 47.2 ps) | `signoff` clocks, run r21 |
| Macro clock ahead of its flops | 80 to 120 ps SS, 35 ps FF | 90.1 to 111.7 ps SS, 45.9 to 70.9 ps FF | clock report on r20's final layout of the ECO level (r21's has the same GDS and SPEF sums) |
| Stage slack, stages 2 and 3 | 0 to 235.75 ps | 104.45 and 58.23 ps (final layout); check-store update 310.95 ps, not bounded | stage-slack script, run r21 |
| Loads of a flop through buffers | 24 | 23 at most, placed and final | fanout script, run r21 |
| SLVT share | 35% | 13.0% of 58,249 cells (final) | SLVT script, run r21 |
| Utilization and outline | 48%, 1.5:1 | 48.1% (IFP-0104), 316.764 x 211.14 um core, die 78,751 um2 | floorplan and floorplan check, run r21 |
| Cells | about 50,000 | 52,909 at synthesis, 58,249 final (886 from the hold ECO, 53 from the scan-out ECO) | run r21 |
| Static IR drop | 2% per rail | 1.31% VDD (9.2 mV), 1.23% VSS | `signoff` ir, run r21 |
| Power | none set | 87.75 mW at TT (57.66 mW macros) | `signoff` power, run r21 |
| Routing | no overflow, no marker | overflow 0; 0 router markers in every route, no rule lowered; 0 DRC markers beyond stock; LVS passes | `signoff` routing, drc, lvs, run r21 |
| Scan chains | 16, balanced, flushed | 16 of 580 to 581 flops, pass | scan-shift script, final netlist, run r21 |
| Four-state reset | no unknown control output | pass (RTL and final netlist) | four-state runs, run r21 |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, run r21 |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff` mutants, run r21 |
| Output pin slew, SS and FF, `func` and `shift`, release 1.2 | 150 ps | 123.03 ps at worst (`dec_data[21]`); `scan_out` pins 36.1 to 46.2 ps at SS (726.4 ps at `scan_out[15]` in 1.1) | port drive script, run r21 |
| `scan_out` pin to its driver, release 1.2 | 20 um | 12.56 um at most (318.9 um in 1.1) | port drive script, run r21 |
| SIGNOFF PASS with `lock`, `rebuilt`, `record`; `make release` within 6 h | releases 1.1 and 1.2 | SIGNOFF PASS at both levels, 30 and 31 items, `rebuilt` 9 of 9 and `record` 17 of 17 at both, `frozen` 7 of 7 at the ECO level; 4 h 48 min | `make release`, run r21 |

Figures are those of the ECO level `ldpc_decoder_eco1`, the hand-off of
release 1.2, from run r21 (run record "r21: the release run of block
1.2"): `make release` in a fresh clone of commit `e5c8ad9` with an empty
build folder. The figures of 1.1 in the two port drive rows come from
the port drive script on r18's database (run r19). The macro clock offsets
come from the clock report on the ECO level's final layout of r20, the
record run of 1.2 (run record "r20: release 1.2's record run"), whose GDS
and SPEF files have the same SHA-256 as r21's; it was not run again on
r21's database. The base level of r21 gave release 1.1's files and
figures (run record "r18: the release run of block 1.1"): setup +16.55
ps at SS, hold +15.18, +15.08 and +12.15 ps at SS, TT and FF, 58,196
cells. Release 1.0 and 1.0.1's figures are in their run records (r11,
r13, r14). signoff/pending is empty.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3. `.ci/run` installs the Debian
packages that are missing and stops when an EDA tool is missing.

The test command is

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench,mutants,coverage`
on the base level and `--only lock` on the ECO level, the unit benches,
the four-state reset run, the checks of the views' tools (`make
test-views`: the order of the kept SDC views, the two-copy trial's port
wires on a small SPEF, and the LEF comparison on planted changes), the
flow through global placement with its stop conditions, the floorplan and
scan check, and `signoff run --early` at both levels on the placed
database. CI runs no ECO.

The block has two sign-off levels. `ldpc_decoder`
(`signoff/ldpc_decoder.toml`) is the flow's layout, release 1.1, with its
views in views/. `ldpc_decoder_eco1` (`signoff/ldpc_decoder_eco1.toml`)
is that layout after the scan-out port drive ECO, with its views in
views/eco1/, and it is the hand-off of release 1.2.

| Target | What it does |
| --- | --- |
| `make test` | The simulation part of `make ci` alone |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | The flow's stages, each from the database before it |
| `make eco-clock`, `make eco` | The clock trim, then the hold ECO on the routed database, the last change to the base layout |
| `make eco-scan` | The scan-out port drive ECO on the base's final database, with its own judgement, final report and GDS (flow variant `eco1`) |
| `make signoff` | Every stage, both ECOs, both sets of views, `signoff run` at both levels (each compares its views with the committed ones) and the project scripts on both final layouts; `SIGNOFF_ARGS=--record` renews the recorded figures |
| `make views` | The hand-off views of both levels and their checks |
| `make views-commit` | Copies the small views into views/ and views/eco1/ |
| `make release` | `make signoff` with the release bars, then `make views` and `make release-sums` (sizes and SHA-256 of both GDS files, the SPEF files and the kept views) |
| `make vectors` | Regenerates tests/cases from the model |

Every stage runs on 12 threads (`NUM_CORES`). Builds go to build/, which
is never committed.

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
| views/ | Hand-off views of the base level, release 1.1, and under views/eco1/ of the ECO level, release 1.2 (generated by `make views`) |
| runs/ | Run table and run records |
