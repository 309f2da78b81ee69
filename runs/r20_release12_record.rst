r20: release 1.2's record run
=============================

.. figure:: img/r20_route.png

   The final layout of the ECO level in r20 (clock nets and macros; signal
   wires and fill hidden). The file is the same as r19's picture of trial
   C, since the GDS is the same.

.. figure:: img/r20_scan_out.png

   The same layout with the ``scan_out`` nets and their buffers
   highlighted (other nets and fill hidden).

Run r20 is the first of release 1.2's two whole runs: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit ``0f08aa6`` at a new
path, with build/ linked to an empty folder, on 12 threads for every flow
stage and ``-j 8`` for each sign-off run. It rebuilt the base level from
synthesis, ran the scan-out port drive ECO on the base's final database,
wrote both sets of views, signed off both levels and ran the project
scripts on both final layouts. ``make views`` (the checks of both sets, 4
threads) ran in the same clone once both sets were written, beside the
sign-off runs, and the clock report of the ECO level's final layout ran
beside the ECO level's sign-off run. Neither writes a file that sign-off
reads; ``make views`` wrote doc/integration_pins.rst again from the base's
LEF, with the same content. Nothing else in the clone was changed or
moved while ``make signoff`` ran. ``make views-commit`` then ran in the clone, and ``runs/signoff.csv``
and the pictures above are the files committed with this record.

The two sign-off runs ended::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldpc_decoder_eco1: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable in a ``--record`` run, which writes the
figures instead of comparing them; it is for the second run, ``make
release`` from a fresh clone of the commit that holds this record. At
both levels ``lock`` and ``rebuilt`` (9 of 9) passed: the views that r20
wrote equal those in views/ (release 1.1's, from r18) and in views/eco1/
(trial C of r19) byte for byte. r20 signs nothing off.

After the run, with the figures of this record in the clone's
``runs/signoff.csv``, ``signoff run`` with the release bars (``--release``,
``-j 7`` for each level, side by side, each with its own ``--out``) on
r20's databases ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco1: 31 passed; not applicable: antenna, levels, faults

That shows the recorded figures read back at both levels. It is not the
release run, which rebuilds everything from a fresh clone.

Times
-----

=====================================  ========  =======  ====================================================
Step                                   Ended     Took     Figures
=====================================  ========  =======  ====================================================
start                                  00:30:45
synthesis, floorplan                   00:32:50  2 min    52,909 cells
placement                              00:38:56  6 min
clock tree and its repair              00:51:48  13 min   clock rule on 225 nets
global route                           00:54:46  3 min    overflow 0
detailed route                         01:40:08  45 min   markers 14,304 ... 0, as r18
fill, final report                     01:40:38  1 min
clock trim                             01:48:20  8 min    0 swaps
judgement of the trim's output         01:50:22  2 min    SS +15.8 / -4.4, FF +176.4 / -10.0 ps
hold ECO round 1, judgement            02:32:11  42 min   492 cells, 983 nets; FF hold +3.6 ps
hold ECO round 2, judgement            03:08:49  37 min   394 cells, 787 nets; FF hold +12.1 ps
final database, report, GDS            03:13:58  5 min    GDS sum equal to r18's
base views                             03:20:23  6 min    equal to views/
scan-out port drive ECO, judgement     03:52:34  32 min   53 buffers, 69 nets; markers 170, 1, 1, 0
ECO level's report, GDS                03:57:20  5 min    GDS sum equal to r19 trial C's
ECO level's views                      04:04:03  7 min    equal to views/eco1/
base sign-off run                      04:29:46  26 min   SIGNOFF PASS, 29 items
ECO level's sign-off run               04:55:30  26 min   SIGNOFF PASS, 30 items
project scripts, both layouts          05:04:39  9 min    all passed, port drive too
=====================================  ========  =======  ====================================================

``make signoff`` from the empty build folder took 4 h 34 min, with 35.3
GB at most (the ECO's route). The base's stages gave the same figures as
r18's (run record "r18: the release run of block 1.1") in every step.
The detailed route took 45 min against 32 in r18, and the hold ECO's
rounds 42 and 37 min against 31 and 32. Run time is not a figure that the
flow repeats, and this run was slower in its single-threaded steps too
(synthesis' Yosys step: 41 s against 29 s).

The base level
--------------

``make release-sums``, the base's part, gives r18's sums::

    c1dc79d825fb057f3962394e0c5047a51e358d663fd7d7f35655d3f8d39a359b    107435792  build/flow/results/asap7/ldpc_decoder/base/6_final.gds
    def866f06be6b282831d8423a4756ec077aa816c698c8dd02a3cee0b5de300f2    100474619  build/views/ldpc_decoder_ss.spef
    46ee0f6d99938535cad7825eeccbb9497f0bd4f9ea65aa2751fd696b880d5dcb    100474619  build/views/ldpc_decoder_ff.spef
    ecfcc60f7308455eb595134349127f14f2210579da04c65fcd90140a842c61eb       309872  views/ldpc_decoder.lef
    8cdb006d04d21ab76c5df2a26ba12222a5efa95267bf4e463441e138ba7b3c60     15800176  views/ldpc_decoder.v
    57059f8a4251ba7661a2d92d927d6e33d781a44ea386815f23c0c453efd2b1ca     29156658  views/ldpc_decoder.pg.v
    ee50059c8a5025eb8939ba322a91b67aeb8ec3adfb5d1d96932c87fd2d227e02       309766  views/ldpc_decoder_ss.lib
    8d62f18c6aa58a1162b4fe56dbd428e1a60544a59cc7c2d2814b8ca755cf01e0       308956  views/ldpc_decoder_ff.lib
    ce5ff81138bba46be1ff8bf74182df6dee8ba4f1a4de1a9fbb495100bfb031d9        88276  views/ldpc_decoder_func_ss.sdc
    733f945a8c6aff159c04454261f3449c28456edb5ca5e7a82842678d727be472        88325  views/ldpc_decoder_func_ff.sdc
    c56a8ed21561c24e0e13d51c3b24c94fd56875dbcfeae4c76caa00dbe8b59ec2        88554  views/ldpc_decoder_shift_ss.sdc
    96fcc937cb51fac69e77e57460dbdeb991bf6fec2bb7c27f823f3815c1af5f53        88554  views/ldpc_decoder_shift_ff.sdc

The base level's sign-off report was compared with r18's item by item,
279 items by their text. All are equal but three: ``lock``, which now
finds two locked files; the DRC item, whose text names the path of its
marker file; and ``record``, which a ``--record`` run does not compare.
Among the report's figures only the RTL simulation's seconds differ.

The scan-out port drive ECO
---------------------------

``make eco-scan`` (``flow/eco_scan_out.tcl``) ran on the base's
``6_final.odb`` as flow variant ``eco1``. Its plan is trial C's of r19,
line for line: 127 to 319 um of route from each chain's last buffer to its
pin, 2 to 5 parts a net, 16 pin buffers and 37 repeaters (BUFx2), at most
69.88 um between neighbours (``scan_out[14]``)::

    [INFO FLW-0966] scan_out[15]: 318.60 um of route from scan_out_buffer_15, 5 segments, 64.04 um at most between neighbours: ...
    [INFO FLW-0967] 53 buffers placed, 62 fill cells removed under them, 69 nets to route
    [INFO FLW-0968] legalization moved 0 of 53 new buffers

=====================================  ===================================================
ECO figure                             r20
=====================================  ===================================================
Cells added                            53 BUFx2 (16 pin buffers, 37 repeaters)
Cells moved, removed, resized          0 (start cells locked around legalization)
Fill                                   62 removed under the new cells, 163 placed after
Nets changed                           69 (the 16 ``scan_out`` nets and 53 new ones)
Global route                           incremental, not timing driven (GRT-0300)
Detailed route                         4 iterations, markers 170, 1, 1, 0; 27 min 45 s;
                                       34.5 GB at most; clock rule kept, none lowered
Judgement, SS                          setup +16.6, hold +16.6 ps, 0 endpoints under 6 ps
Judgement, TT                          setup +130.4, hold +16.2 ps
Judgement, FF                          setup +177.5, hold +11.9 ps
Whole stage                            37 min, with the level's final report and GDS
=====================================  ===================================================

Each corner was judged alone on a fresh extraction of the database that
the route wrote. The GDS has trial C's SHA-256 (``caa742a8...``).

The ECO level
-------------

The ECO level's sign-off run (``signoff run
signoff/ldpc_decoder_eco1.toml -j 8 --record``) passed every item but the
four that do not apply::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldpc_decoder_eco1: 30 passed; not applicable: antenna, levels, faults, record

``frozen``, from the base level's ``6_final.odb`` of this run:

=====================  ==========================================================
Keep or figure         r20
=====================  ==========================================================
logic                  0 changes
ports, pins            0 changes each
pin_order, outline     0 changes each
clock_tree             0 changes
placement              0 changes
cells_added            53 (goal: at most 53)
cells_moved            0 (at most 0)
cells_removed          0 (at most 0)
cells_resized          0 (at most 0)
nets_rerouted          71 (at most 79): the plan's 69 and two more, as in
                       trial C, whose GDS is the same file; there they were
                       ``u_check_store/gen_row[1].u_check_row/_00145_`` and
                       ``_03878_``
=====================  ==========================================================

The other figures, each from the level's report:

- Setup +16.56 ps at SS (``dec_ready`` to ``u_dec_egress/skid0_data[26]``),
  +130.40 at TT and +177.46 at FF in ``func``; +488.26 ps at SS in
  ``shift``.
- Hold +16.62 ps at SS and +16.20 at TT (``scan_in[7]`` into the check
  store), +11.91 ps at FF (inside the AXI registers), the same in ``shift``.
- Output ports: setup +85.62 ps at SS on ``scan_out[15]`` in ``func``;
  hold +44.66 ps at FF on ``s_axi_rdata[7]``.
- Worst driver slew 0.2868 ns at SS, at
  ``gen_lane[2].u_lane/u_clock_gate_write1/u_cell/ENA``, not on a
  ``scan_out`` net (limit 0.32 ns).
- Clock slew at TT 37.0 ps; port registers at most 37.4 ps from the mean
  (limit 47.2 ps).
- Routing: 0 violations, 0 shorts, 0 opens of 60,303 signal nets, 0 nets
  above M7; DRC 0 markers beyond stock; LVS passes (0 opens of 60,305
  nets, 0 shorts, 286 port labels).
- IR drop 1.31% on VDD (9.17 mV) and 1.23% on VSS; 87.75 mW at TT.
- 58,249 cells placed (58,196 and 53), 8,385 um2 of cells, 496,817 um of
  wire; die 78,751 um2; 4,698 cycles a codeword at 8 passes.

Port drive on the ECO level's final layout (``signoff/scripts/port_drive.py``)::

    port                   SS func  SS shift   FF func  FF shift  driver                  master                    um
    ...
    scan_out[0]              36.05     36.05     18.10     18.10  scan_out_pin_buffer_0   BUFx2_ASAP7_75t_L      11.03
    ...
    scan_out[8]              46.18     46.18     23.30     23.30  scan_out_pin_buffer_8   BUFx2_ASAP7_75t_L      11.62
    ...
    scan_out[11]             42.29     42.29     21.40     21.40  scan_out_pin_buffer_11  BUFx2_ASAP7_75t_L      12.56
    ...
    scan_out[15]             41.06     41.06     20.87     20.87  scan_out_pin_buffer_15  BUFx2_ASAP7_75t_L      12.06
    ...
    worst slew SS func     123.03 ps at dec_data[21], 0 of 107 ports over 150 ps
    worst slew SS shift    123.03 ps at dec_data[21], 0 of 107 ports over 150 ps
    worst slew FF func      74.01 ps at dec_data[20], 0 of 107 ports over 150 ps
    worst slew FF shift     74.01 ps at dec_data[20], 0 of 107 ports over 150 ps
    worst distance     12.56 um at scan_out[11], 0 of 16 scan_out drivers over 20 um
    worst scan_out net pin SS func     111.79 ps at u_ctrl_fanout/_3058_/A, 0 of 182 pins over 150 ps
    worst scan_out net pin FF func      75.54 ps at scan_out_pin_buffer_4/A, 0 of 182 pins over 150 ps
    port_drive: PASS

(Lines left out: the other 91 ports and the per-net table, and the
``shift`` lines of the net pins, which equal ``func``'s.) The ``scan_out``
pins see 36.1 to 46.2 ps at SS and 18.1 to 23.3 ps at FF, driven from
11.0 to 12.6 um away. The worst pin on the nets is a functional load of
chain 5's last flop, which the ECO does not touch; the worst of the new
segments is 110.0 ps at ``scan_out_pin_buffer_4/A``. Every line equals
r19 trial C's.

The other project scripts passed on both final layouts: stage slack 104.42
and 58.26 ps on the base and 104.45 and 58.23 ps on the ECO level, no flop
over 24 loads (23 at most, placed and final), SLVT 13.0% of 58,196 and of
58,249 cells, 16 chains of 580 to 581 flops with one lockup latch
shifting, the clock rule with no signal wire under it, and the four-state
run of each final netlist. The latency script (5 cycles, at most 11), the
floorplan check, the unit benches and the RTL's four-state run passed
once each.

Views' checks
-------------

``make views`` in the r20 clone (23 min 42 s, both sets), the base's
lines and then the ECO level's::

    check_abstract: PASS
    trial_top: 176 nets, 176 routed straight on their track, 0 violations
    trial_sdc: worst max slack 16.6 ps, worst min slack 15.2 ps      (func, SS)
    trial_sdc: worst max slack 488.3 ps, worst min slack 15.2 ps     (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_awready setup), bound 15 ps
    trial_sdc: worst max slack 177.5 ps, worst min slack 12.1 ps     (func, FF)
    trial_sdc: worst max slack 670.9 ps, worst min slack 12.1 ps     (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

    check_abstract: PASS
    trial_top: 176 nets, 176 routed straight on their track, 0 violations
    trial_sdc: worst max slack 16.6 ps, worst min slack 16.6 ps      (func, SS)
    trial_sdc: worst max slack 488.3 ps, worst min slack 16.6 ps     (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_awready setup), bound 15 ps
    trial_sdc: worst max slack 177.5 ps, worst min slack 11.9 ps     (func, FF)
    trial_sdc: worst max slack 671.9 ps, worst min slack 11.9 ps     (shift, FF)
    compare_ports: largest difference 3.2 ps (sr_data[45] setup), bound 15 ps
    pins: 286 equal
    OBS M5: 4951 -> 4966 rectangles, not compared
    OBS M6: 1039 -> 1039 rectangles, not compared
    OBS M7: 61 rectangles equal
    OBS M8: 1 rectangles equal
    compare_lef: PASS

Every check passed, each trial with 249 port wires of the block on each
copy, and the ECO level's pin table equals the integration note's. The
ECO level's LEF keeps release 1.1's 286 pins, its 61 M7 obstructions and
its M8 cover; the abstract check and the trial top ran on it and passed.
M5 gains 15 rectangles near the south edge, where the pin buffers' wires
now climb to the pins.

The clock report of the ECO level's final layout (``flow/stage_report.tcl``
through ORFS's ``run`` target on 4 threads, with the final report's
extraction at each corner) puts every SRAM's clock 90.1 to 111.7 ps ahead
of its flops at SS and 45.9 to 70.9 ps at FF, line for line as on r19
trial C::

    sram gen_pair\[1\].u_vec_pair/u_ram1/u_macro  slow pin 271.9 flops 362.0 ahead  90.1  fast pin 177.3 flops 223.2 ahead 45.9 ps (424 registers)
    sram u_sr_ingress/u_buffer1/u_macro           slow pin 259.5 flops 371.2 ahead 111.7  fast pin 161.6 flops 232.5 ahead 70.9 ps (502 registers)
    insertion clk      slow  registers   9213  min   341.6  mean   368.0  max   423.8  spread   82.2 ps
    insertion clk      fast  registers   9213  min   211.0  mean   228.4  max   276.2  spread   65.2 ps

The base level's clock report was not run again: its GDS and SPEF files
are r17's and r18's, whose record gives the same offsets.

Sums
----

``make release-sums`` in the r20 clone, the ECO level's part::

    caa742a8662688fb3d6fff279033f666b182029f580ac56664d7a8c95573a681    107491816  build/flow/results/asap7/ldpc_decoder/eco1/6_final.gds
    984a89d5f8cb7e90af7b4fb8897327094487192e6a9ee64baf827b24dc7e812b    100516245  build/views_eco1/ldpc_decoder_ss.spef
    4f64a6184db38a1ec012e6ca05d6a78276421e48218f10cf3db3a27ffc4d5c65    100516245  build/views_eco1/ldpc_decoder_ff.spef
    fd1cbc777423f998ecbadb4d77c7e48ca8ab4e2b929c467069d3b4c2fb9a0a0a       310530  views/eco1/ldpc_decoder.lef
    fea79e6c4d3932952de71ad31ca84fd360ef1b41e216f8ed9396ef6efd51848a     15806999  views/eco1/ldpc_decoder.v
    ec03e872d47db0dcf77d75cd7416eeefc8c9a98c10e1f212f93b4e1c39d1b2e6     29171522  views/eco1/ldpc_decoder.pg.v
    b6c7abbd229260c16faafb173d18da1dae0b1e5f7828cc74a920f013cc075803       309753  views/eco1/ldpc_decoder_ss.lib
    8e4c049292cb3fcaaa389429e1964eba5831eea60a71cfa0fb9367ca9b0820c2       308968  views/eco1/ldpc_decoder_ff.lib
    bae495a0818d2f7ac5232fcddb62b2fcb9ed7774d5336fa2c283fac46fae660c        88276  views/eco1/ldpc_decoder_func_ss.sdc
    a86b5c9a04881867cbde3e533f0df5a81af0cbbbc57d789a99c2522c8fcbab36        88325  views/eco1/ldpc_decoder_func_ff.sdc
    364af12a62b773acd4f84677c101d692d811d44f5ee95272bf890a96f47a1724        88554  views/eco1/ldpc_decoder_shift_ss.sdc
    a1ef7b05995a46af976140a7ed59779eafb11bf9a8c256e5f0e26f845f8b26bb        88554  views/eco1/ldpc_decoder_shift_ff.sdc

Every line equals r19 trial C's.

Against release 1.1
-------------------

=======================================  ===================================  ===================================
Figure                                   r18 (release 1.1)                    r20, ECO level (release 1.2)
=======================================  ===================================  ===================================
``scan_out`` pin slew, SS                124.0 to 726.4 ps                    36.1 to 46.2 ps
``scan_out`` pin slew, FF                88.9 to 671.4 ps                     18.1 to 23.3 ps
Output ports over 150 ps, SS / FF        13 / 12                              0 / 0
Worst output port slew, SS               726.35 ps (``scan_out[15]``)         123.03 ps (``dec_data[21]``)
Pins on ``scan_out`` nets over 150 ps    10 of 76                             0 of 182
``scan_out`` driver to pin               103.8 to 318.9 um                    11.0 to 12.6 um
Worst driver slew in sign-off            0.3176 ns (``scan_out_buffer_1/Y``)  0.2868 ns (a clock gate's enable)
Setup, SS / TT / FF                      +16.55 / +130.31 / +177.46 ps        +16.56 / +130.40 / +177.46 ps
Hold, SS / TT / FF                       +15.18 / +15.08 / +12.15 ps          +16.62 / +16.20 / +11.91 ps
``scan_out[15]`` setup in ``func``, SS   +114.25 ps                           +85.62 ps
``scan_out[15]`` hold in ``func``, SS    +288.33 ps                           +315.40 ps
Two-copy trial, SS setup / hold          +16.6 / +15.2 ps                     +16.6 / +16.6 ps
Two-copy trial, FF setup / hold          +177.5 / +12.1 ps                    +177.5 / +11.9 ps
Port comparison, SS / FF                 4.6 / 3.4 ps                         4.6 / 3.2 ps
SRAM clocks ahead, SS / FF               90.0 to 111.6 / 45.9 to 70.9 ps      90.1 to 111.7 / 45.9 to 70.9 ps
Stage slack, stages 2 and 3              104.42 / 58.26 ps                    104.45 / 58.23 ps
IR drop VDD / VSS                        1.31% / 1.23%                        1.31% / 1.23%
Power at TT                              87.75 mW                             87.75 mW
Cells placed                             58,196                               58,249 (58,196 and 53)
Cell area, wire length                   8,381 um2, 496,768 um                8,385 um2, 496,817 um
SLVT                                     13.0%                                13.0%
Router markers at the end, clock rule    0, never lowered                     0 (170, 1, 1, 0), never lowered
Die area, decode interval                78,751 um2; 4,698 cycles             the same
=======================================  ===================================  ===================================

The base level of r20 has r18's figures in every line (its GDS and SPEF
are r18's files). r18's SRAM offsets are r17's, measured on the same
files.

Against the figures that release 1.2 asks
-----------------------------------------

- SIGNOFF PASS at both levels from a fresh clone: met at both (29 and 30
  items), with ``lock`` and ``rebuilt`` passed at both and ``frozen`` at
  the ECO level; ``record`` is for the release run, as a ``--record`` run
  writes the figures. Every project script and every views check passed
  at both levels.
- Port drive: no output pin over 150 ps at SS or FF in either mode (worst
  123.03 ps), every ``scan_out`` port driven from within 20 um (12.56 um
  at most), no pin on a ``scan_out`` net over 150 ps at SS (111.79 ps),
  and sign-off's worst driver slew not on a ``scan_out`` net: met.
- Base level's GDS and SPEF sums equal to r18's: met.
- ECO level: hold at least +6.0 ps at SS, TT and FF in both modes (+16.62,
  +16.20, +11.91); setup at SS at least +10 ps (+16.56); two-copy trial at
  least 0 at SS and FF; port comparison within 15 ps (4.6 and 3.2 ps); 0
  router markers with no rule lowered; clock spacing 0; 0 DRC markers
  beyond stock; LVS passes; every SRAM 80 to 120 ps ahead at SS and at
  least 35 ps at FF; stages 2 and 3 between 0 and 235.75 ps; no flop over
  24 loads; SLVT at most 35%; IR at most 2% per rail; die area 78,751
  um2; 4,698 cycles at 8 passes and 5 cycles of update latency (the
  latency script and unit bench of ``make signoff``); cells 58,196 and
  53: met.
- ``make release`` within six hours: not yet run. r20's ``make signoff``
  took 4 h 34 min.

Not done or not checked
-----------------------

- ``record`` was not compared in the run itself: a ``--record`` run
  writes the figures. The release-bar sign-off on r20's databases above
  compared them; ``make release`` from a fresh clone of the commit that
  holds this record is not yet run.
- ``make views`` and the clock report ran beside the sign-off runs rather
  than after them, on the three cores that sign-off left free.
- The ECO's global route is not timing driven (GRT-0300); only the 69
  changed nets and the two neighbours that the router took up were routed
  again.
