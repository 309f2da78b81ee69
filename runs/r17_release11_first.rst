r17: release 1.1's first run
============================

.. figure:: img/r17_route.png

   The final layout of r17, after both hold ECO rounds (clock nets and
   macros; signal wires and fill hidden).

Run r17 is the first of release 1.1's two whole runs (review row R23):
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``51289ad`` at a new path, with build/ linked to an empty folder, on 12
threads for every flow stage and ``-j 8`` for sign-off, with the machine
to itself. Nothing in the clone was changed or moved during the run.
``make views-commit`` and ``make views`` then ran in the same clone, and
its views, ``runs/signoff.csv`` and the picture above are the files
committed with this record. The flow is r16's round C (``70095ee``); the
commits after it change the two-copy trial of ``make views`` (review row
R25) and documents only.

The sign-off run ended::

    FAIL  rebuilt      0 of 9 items passed
    ...
    PASS  slack        36 of 36 items passed
    ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` fails because views/ held release 1.0.1's views when the run
compared them, which review row R23 expects of the first run; ``record``
is not applicable in a ``--record`` run, which writes the figures instead
of comparing them. Those two items, and ``lock``, are for the second run,
``make release`` from a fresh clone of the commit that holds this record.
Every other item passed. r17 signs nothing off.

Times
-----

=====================================  ========  =======  ====================================================
Step                                   Ended     Took     Figures
=====================================  ========  =======  ====================================================
start                                  11:34:31
synthesis, floorplan                   11:36:43  2 min    52,909 cells
placement                              11:42:20  6 min
clock tree and its repair              11:56:13  14 min   clock rule on 225 nets
global route                           11:59:11  3 min    overflow 0
detailed route                         12:47:01  48 min   markers 14,304, 1,341, 595, 2, 2, 0; 31.5 GB at most
fill, final report                     12:53:06  6 min
clock trim                             12:54:44  2 min    0 swaps
judgement of the trim's output         12:56:37  2 min    SS +15.80 / -4.39, FF +176.40 / -10.05 ps
hold ECO round 1, judgement            13:36:03  39 min   see below
hold ECO round 2, judgement            14:16:01  40 min   see below
final database, report, GDS            14:22:08  6 min
hand-off views                         14:29:39  7 min
whole sign-off run                     14:53:25  24 min
project scripts                        15:02:23  9 min    all passed
``make views`` (checks only)           15:11:46  9 min    all passed
=====================================  ========  =======  ====================================================

``make signoff`` from the empty build folder took 3 h 28 min, against
3 h 46 min for r13 (one ECO round); ``make release`` adds ``make views``
and the sums, about 15 min.

The hold ECO
------------

=====================================  ============================================  ============================================
                                       Round 1 (6_1_fill_eco1.odb)                   Round 2 (6_1_fill_eco2.odb)
=====================================  ============================================  ============================================
Input, parasitics                      6_1_fill_clock.odb, flow's extraction         6_1_fill_eco1.odb, its judgement's extraction
Agreement with the judgement           within 0.05 ps (FLW-0943)                     within 0.05 ps
Before, SS setup / SS hold / FF hold   +15.8 / -4.4 / -10.0 ps (session)             +18.7 / +17.2 / +3.6 ps (session)
Aim, setup guard                       10 ps, 14 ps                                  12.4 ps (6 + 10 - 3.59), 14 ps
Setup repair                           none                                          none
Hold repair                            436 endpoints; RSZ-0032 printed 254           420 endpoints; RSZ-0032 printed 56
Cells new, resized or moved; nets      492; 983                                      394; 787
ECO route markers                      487, 55, 48, 0 (4 iterations)                 414, 65, 61, 0 (4 iterations)
After (session)                        SS +15.8 / +14.7, FF hold +3.9 ps             SS +18.6 / +17.2, FF hold +12.0 ps
Judged SS setup / hold                 +18.65 / +17.18 ps                            +16.55 / +15.18 ps
Judged TT setup / hold                 +131.80 / +14.87 ps                           +130.31 / +15.07 ps
Judged FF setup / hold                 +176.47 / +3.59 ps (2 endpoints under 6)      +177.46 / +12.14 ps (0 under 6)
Minutes (ECO, judgement)               35, 4                                         36, 4
=====================================  ============================================  ============================================

Every line equals r16's round C (run record "r16: the 1.1 flow's first
whole run"): the flow repeats at 12 threads, and r16's finding holds that
round 1's route takes 6.4 ps back at FF on a soft-read input, which round
2 restores. The ECO added 886 cells in all. No rule was lowered in any
route.

Figures against release 1.0
---------------------------

================================  ==================================================  ===================================================
Figure                            r17 (release 1.1, first run)                        r13 (release 1.0)
================================  ==================================================  ===================================================
Setup, SS                         +16.55 ps, ``dec_ready`` to ``u_dec_egress/``       +16.44 ps, the same path
                                  ``skid0_data[26]``
Setup, TT / FF                    +130.31 / +177.46 ps (FF: the same path)            +130.4 / +176.4 ps
Hold, SS                          +15.18 ps, ``scan_in[7]`` to ``u_check_store/``     +16.62 ps
                                  ``gen_row[2]...bank0_group[15]/SI``
Hold, TT                          +15.08 ps, the same path                            +11.35 ps
Hold, FF                          +12.15 ps, ``u_check_store/gen_row[0]``             +4.47 ps
                                  ``...bank0_group[54]`` to
                                  ``...bank1_group[23]/SI``
Hold and setup in ``shift``       hold as in ``func``; setup +488.3 ps at SS          the same; +487.8 ps
Output ports, SS / FF             setup +114.3 ps (``scan_out[15]``), hold +44.7 ps   not in r13's record
                                  at FF (``s_axi_rdata[7]``)
Router markers                    0; 0 opens of 60,250 nets                           0; 0 opens of 59,677 nets
Clock rule                        one rule from the tree on, never lowered;           lowered to the LEF's on M1 and M2 for the ECO
                                  0 pairs under it on M3 to M6 (own check)            route
DRC beyond stock, LVS             0 (52,971 stock markers), passes                    0 (52,887), passes
IR drop VDD / VSS                 1.31% (9.17 mV) / 1.23%                             1.31% / 1.22%
Clock slew at TT, port registers  37.0 ps; 37.4 ps from the mean (limit 47.15)        37.6 ps; 37.0 ps
Insertion, ``clk`` SS / TT / FF   369.7 / 280.1 / 229.3 ps                            369.8 / - / 229.5 ps (flow extraction)
Insertion, ``axi_clk``            380.3 / 275.7 / 214.1 ps                            380.5 / - / 214.3 ps (flow extraction)
SRAMs ahead of their flops        90.0 to 111.6 ps at SS, 45.9 to 70.9 ps at FF       90.4 to 111.7 / 46.1 to 71.0 ps (r11)
Stage slack, stages 2 and 3       104.42 / 58.26 ps (update 310.98, not bounded)      101.90 / 58.40 ps
Cells placed, cell area           58,196 (886 from the ECO), 8,381 um2                57,623 (313 from the ECO), 8,340 um2
SLVT                              13.0%                                               13.2%
Flops over 24 loads               0, placed and final                                 0
Wire length                       496,768 um                                          496,751 um
Power at TT                       87.75 mW                                            87.70 mW
Die area, decode interval         78,751 um2; 4,698 cycles at 8 passes                the same
================================  ==================================================  ===================================================

The SRAM offsets and insertion delays in the table come from
``flow/stage_report.tcl`` on ``6_final.odb`` with the sign-off SPEF of
each corner (``REPORT_SPEF``); sign-off's ``clocks`` item gives the same
means. The insertion delays equal r16's round C.

Every project script passed: stage slack as above, fanout (placed and
final), SLVT 13.0% of 58,196 cells, latency 5 cycles, floorplan, 16 scan
chains of 580 and 581 flops, the clock spacing check (M3 to M6 at 0.037,
0.050, 0.050 and 0.082 um at the closest against the rule's 0.036, 0.048,
0.048 and 0.064; 0 pairs under it), the unit benches and the four-state
reset on the RTL and the final netlist.

Views' checks
-------------

The views that r17 wrote equal r16's round C byte for byte (all nine kept
files, compared with ``cmp``). ``make views`` in the r17 clone, with the
corrected two-copy trial of ``51289ad``::

    check_abstract: PASS
    trial_top: PASS (176 nets, 0 violations)
    trial_sdc: 249 port wires of the block on each copy; 70 top ports without one
    trial_sdc: worst max slack 16.6 ps, worst min slack 15.2 ps      (func, SS)
    trial_sdc: worst max slack 488.3 ps, worst min slack 15.2 ps     (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_awready setup), bound 15 ps
    trial_sdc: worst max slack 177.5 ps, worst min slack 12.1 ps     (func, FF)
    trial_sdc: worst max slack 670.9 ps, worst min slack 12.1 ps     (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

Every check passed. The two-copy trial reads the block's own sign-off
figures at SS and FF, at least 0 as 1.1 asks.

After ``make views-commit``, ``signoff run --only rebuilt`` in the r17
clone read ``PASS rebuilt 9 of 9 items passed``: the committed views are
the ones that r17 wrote.

Sums
----

``make release-sums`` in the r17 clone after ``make views-commit``, for
the second run to compare::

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

Against the figures that release 1.1 asks
-----------------------------------------

- Hold at least +6.0 ps at SS, TT and FF in ``func`` and ``shift``: met
  (+15.18, +15.08, +12.15 ps). Review row R18 is closed on this run.
- Two-copy trial at least 0 at SS and FF: met (+15.2 and +12.1 ps hold).
- Setup at SS at least +10 ps: met (+16.55 ps).
- No signal wire under the clock rule where it holds, and 0 router
  markers from every route with no rule lowered: met.
- As in 1.0: met, each line of the table above.
- SIGNOFF PASS with ``lock``, ``rebuilt`` and ``record`` among the passed
  items, and ``make release`` within six hours: not yet. They belong to
  the second run, ``make release`` from a fresh clone of the commit that
  holds this record and the views; r17's ``make signoff`` took 3 h 28 min.

Noticed
-------

- Each ``scan_out`` port buffer sits by the last flop of its chain, up to
  about 320 um from its pin (``scan_out[15]``: 9.0 kOhm, 42 fF). Sign-off
  passes, its worst driver slew is ``scan_out_buffer_1/Y`` at 0.3176 ns
  against 0.32 ns, and the slew at ``scan_out[15]``'s pin was 726 ps at SS
  on r16's identical layout. The integration note lists it.
- RSZ-0032 still prints fewer hold buffers than the round adds, as in r16.
