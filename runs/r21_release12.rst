r21: the release run of block 1.2
=================================

.. figure:: img/r20_route.png

   The final layout of the ECO level (clock nets and macros; signal wires
   and fill hidden). r21's GDS of the ECO level is the same file as r20's
   (Sums, below), so the picture of r20 shows it.

Run r21 is release 1.2's second whole run: ``make release`` in a fresh
clone of commit ``e5c8ad9``, the commit that holds r20's views, recorded
figures and documents, at a path where no view had been written before,
with build/ linked to an empty folder on a machine with no earlier build.
Every flow stage ran on 12 threads, each sign-off run on ``-j 8``, and the
views' checks on 4. The machine was given to the run alone, and nothing
in the clone was changed or moved while it ran. ``make release`` is
``make signoff SIGNOFF_ARGS=--release``, then ``make views`` and ``make
release-sums``; it stops after ``make signoff`` unless both sign-off runs
and every project script pass.

The two sign-off runs ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 191 s
    ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco1: 31 passed; not applicable: antenna, levels, faults

Both runs carried the release bars, the pending list was empty, and at
both levels ``lock``, ``rebuilt`` (9 of 9) and ``record`` (17 of 17) are
among the passed items, with ``frozen`` (7 of 7) at the ECO level. Every
project script and every check of ``make views`` passed after them.
Release 1.2 is signed off on this run.

Times
-----

=====================================  ========  =======  ====================================================
Step                                   Ended     Took     Figures
=====================================  ========  =======  ====================================================
start                                  16:24:32
synthesis, floorplan                   16:26:29  2 min    52,909 cells
placement                              16:31:01  5 min
clock tree and its repair              16:42:03  11 min   clock rule on 225 nets
global route                           16:44:34  3 min    overflow 0
detailed route                         17:25:35  41 min   markers 14,304, 1,341, 595, 2, 2, 0; 31.2 GB at most
fill, final report                     17:26:07  1 min
clock trim                             17:33:27  7 min    0 swaps
judgement of the trim's output         17:35:13  2 min    SS +15.8 / -4.4, FF +176.4 / -10.0 ps
hold ECO round 1, judgement            18:12:08  37 min   492 cells, 983 nets; markers 487, 55, 48, 0
hold ECO round 2, judgement            18:53:24  41 min   394 cells, 787 nets; markers 414, 65, 61, 0
final database, report, GDS            18:58:56  6 min    GDS sum equal to r18's and r20's
base views                             19:06:16  7 min    equal to views/
scan-out port drive ECO, judgement     19:40:35  34 min   53 buffers, 69 nets; markers 170, 1, 1, 0
ECO level's report, GDS                19:45:48  5 min    GDS sum equal to r20's
ECO level's views                      19:52:07  6 min    equal to views/eco1/
base sign-off run                      20:14:47  23 min   SIGNOFF PASS, 30 items
ECO level's sign-off run               20:37:18  23 min   SIGNOFF PASS, 31 items
project scripts, both layouts          20:48:21  11 min   all passed, port drive too
``make views`` (checks only)           21:12:45  24 min   all passed
``make release-sums``                  21:12:46  0 min    equal to r20's
=====================================  ========  =======  ====================================================

``make release`` took 4 h 48 min from the empty build folder (35.2 GB at
most), within the six hours that a release allows; ``make signoff``
took 4 h 24 min of it, against 4 h 34 min in r20. Every step gave r20's figures; only run time differs
(detailed route 41 min here, 45 in r20 and 32 in r18; the scan-out ECO's
route 29 min 45 s here and 27 min 45 s in r20, 34.4 GB at most). Run time
is not a figure that the flow repeats.

The hold ECO
------------

=====================================  ============================================  ============================================
                                       Round 1 (6_1_fill_eco1.odb)                   Round 2 (6_1_fill_eco2.odb)
=====================================  ============================================  ============================================
Agreement with the judgement           within 0.05 ps (FLW-0943)                     within 0.05 ps
Before, SS setup / SS hold / FF hold   +15.8 / -4.4 / -10.0 ps (session)             +18.7 / +17.2 / +3.6 ps (session)
Cells new, resized or moved; nets      492; 983                                      394; 787
ECO route markers                      487, 55, 48, 0 (4 iterations)                 414, 65, 61, 0 (4 iterations)
After (session)                        SS +15.8 / +14.7, FF hold +3.9 ps             SS +18.6 / +17.2, FF hold +12.0 ps
Judged SS / TT / FF setup and hold     see r18's record; equal                       +16.6 / +15.2, +130.3 / +15.1, +177.5 / +12.1 ps
=====================================  ============================================  ============================================

Every line equals r18's and r20's (run records "r18: the release run of
block 1.1" and "r20: release 1.2's record run").

The scan-out port drive ECO
---------------------------

``make eco-scan`` on the base's ``6_final.odb`` gave r20's plan line for
line (FLW-0966 for each of the 16 nets)::

    [INFO FLW-0966] scan_out[15]: 318.60 um of route from scan_out_buffer_15, 5 segments, 64.04 um at most between neighbours: ...
    [INFO FLW-0967] 53 buffers placed, 62 fill cells removed under them, 69 nets to route
    [INFO FLW-0968] legalization moved 0 of 53 new buffers
    [INFO FLW-0989] judged 6_1_fill_scan.odb at slow: setup WNS 16.6 TNS 0.0, hold WNS 16.6 TNS 0.0 ps, 0 endpoints under 6 ps
    [INFO FLW-0989] judged 6_1_fill_scan.odb at typical: setup WNS 130.4 TNS 0.0, hold WNS 16.2 TNS 0.0 ps, 0 endpoints under 6 ps
    [INFO FLW-0989] judged 6_1_fill_scan.odb at fast: setup WNS 177.5 TNS 0.0, hold WNS 11.9 TNS 0.0 ps, 0 endpoints under 6 ps

The route took 4 iterations with 170, 1, 1 and 0 markers.

The two levels' figures
-----------------------

Each figure from the level's sign-off report of r21. Every one equals
r20's, and the base level's equal r18's.

=====================================  ======================================  ======================================
Figure                                 Base level (``ldpc_decoder``)           ECO level (``ldpc_decoder_eco1``)
=====================================  ======================================  ======================================
Setup, SS / TT / FF, ``func``          +16.55 / +130.31 / +177.46 ps           +16.56 / +130.40 / +177.46 ps
Setup, SS, ``shift``                   +488.26 ps                              +488.26 ps
Hold, SS / TT / FF                     +15.18 / +15.08 / +12.15 ps             +16.62 / +16.20 / +11.91 ps
``scan_out[15]`` setup, ``func``, SS   +114.3 ps                               +85.62 ps
Worst driver slew, SS                  0.3176 ns (``scan_out_buffer_1/Y``)     0.2868 ns (a clock gate's enable)
Clock-pin slew TT, port registers      37.0 ps, 37.4 ps from the mean          37.0 ps, 37.4 ps from the mean
Cells placed, cell area                58,196, 8,381 um2                       58,249, 8,385 um2
Wire length                            496,768 um                              496,817 um
Routing, DRC, LVS                      0 markers; 0 beyond stock; passes       0 markers; 0 beyond stock; passes
IR drop VDD / VSS                      1.31% / 1.23%                           1.31% / 1.23%
Power at TT                            87.75 mW                                87.75 mW
Bench, gate-level runs                 15 of 15, 22 of 22                      15 of 15, 22 of 22
Coverage, mutants                      100% / 100%; 30 of 30, 20 of 20         the same
Decode interval at 8 passes            4,698 cycles                            4,698 cycles
``frozen``                             not applicable                          7 of 7: 53 added, 0 moved, removed or
                                                                               resized, 71 nets rerouted (at most 79)
=====================================  ======================================  ======================================

Project scripts, on both final layouts where they take one:

- Stage slack 104.42 and 58.26 ps on the base (update 310.98 ps) and
  104.45 and 58.23 ps on the ECO level (update 310.95 ps, not bounded).
- Fanout: no flop over 24 loads (23 at most, placed and final) on both.
- SLVT 13.0% of 58,196 and of 58,249 cells.
- Scan shift: 16 chains of 580 to 581 flops with one lockup latch, on
  both final netlists.
- Clock spacing: 0 pairs under the rule on both, closest 0.037, 0.050,
  0.050 and 0.082 um on M3 to M6.
- Four-state run of both final netlists and of the RTL, latency (5
  cycles), floorplan check and unit benches: passed.
- Port drive on the ECO level's final layout::

    scan_out[0]              36.05     36.05     18.10     18.10  scan_out_pin_buffer_0   BUFx2_ASAP7_75t_L      11.03
    scan_out[8]              46.18     46.18     23.30     23.30  scan_out_pin_buffer_8   BUFx2_ASAP7_75t_L      11.62
    scan_out[11]             42.29     42.29     21.40     21.40  scan_out_pin_buffer_11  BUFx2_ASAP7_75t_L      12.56
    scan_out[15]             41.06     41.06     20.87     20.87  scan_out_pin_buffer_15  BUFx2_ASAP7_75t_L      12.06
    worst slew SS func     123.03 ps at dec_data[21], 0 of 107 ports over 150 ps
    worst slew FF func      74.01 ps at dec_data[20], 0 of 107 ports over 150 ps
    worst distance     12.56 um at scan_out[11], 0 of 16 scan_out drivers over 20 um
    worst scan_out net pin SS func     111.79 ps at u_ctrl_fanout/_3058_/A, 0 of 182 pins over 150 ps
    worst scan_out net pin FF func      75.54 ps at scan_out_pin_buffer_4/A, 0 of 182 pins over 150 ps
    port_drive: PASS

  (Lines left out: the other ports, the per-net table and the ``shift``
  lines, which equal ``func``'s.)

Views' checks
-------------

``make views`` in the r21 clone, the base's lines and then the ECO
level's::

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

(The trial lines are joined from the script's two lines each, with the
mode and corner added.) Every check passed, each trial with 249 port
wires of the block on each copy. The lines equal r20's. The two-copy
trial reads +16.6 ps of hold at SS and +11.9 ps at FF on the ECO level's
views, and the ECO level's LEF keeps release 1.1's 286 pins, 61 M7
obstructions and M8 cover. ``make views`` wrote doc/integration_pins.rst
again with the same content (``git status`` of the clone was clean after
the run).

Sums
----

``make release-sums`` in the r21 clone::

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

Every line equals r20's: the base's GDS, SPEF and views are also r18's
files, and the ECO level's are r20's and r19 trial C's.

Against the figures that release 1.2 asks
-----------------------------------------

- SIGNOFF PASS with the release bars from a fresh clone, with ``lock``,
  ``rebuilt`` and ``record`` among the passed items at both levels and
  ``frozen`` at the ECO level; every project script and every views check
  passing: met.
- Port drive: no output pin over 150 ps at SS or FF in either mode (worst
  123.03 ps), every ``scan_out`` port driven from within 20 um (12.56 um
  at most), no pin on a ``scan_out`` net over 150 ps (111.79 ps), and
  sign-off's worst driver slew not on a ``scan_out`` net: met.
- The base level's GDS and SPEF sums equal to release 1.1's (r18's): met.
- ECO level: hold at least +6.0 ps at SS, TT and FF in both modes; setup
  at SS at least +10 ps; two-copy trial at least 0 at SS and FF; port
  comparison within 15 ps; 0 router markers with no rule lowered; the
  LEF's pins, M7 obstructions and M8 equal to 1.1's: met (figures above).
- The same files and figures as the record run r20: met (sums and
  ``record`` 17 of 17 at both levels).
- ``make release`` within six hours: met (4 h 48 min).

Not done or not checked
-----------------------

- The clock report was not run on r21's databases. The SRAM offsets of
  the ECO level (90.1 to 111.7 ps ahead at SS, 45.9 to 70.9 ps at FF) are
  r20's, whose GDS and SPEF files have the same SHA-256 as r21's.
- No new picture was drawn: the GDS of the ECO level is r20's file.
- The base level's report was not compared with r18's item by item in
  this run; ``record`` compared its 17 recorded figures, and the sums
  compare the files.
- The scan-out ECO's global route is not timing driven (GRT-0300).
