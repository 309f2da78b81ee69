r18: the release run of block 1.1
=================================

.. figure:: img/r18_route.png

   The final layout of the release run, after both hold ECO rounds (clock
   nets and macros; signal wires and fill hidden). It is the same file as
   r17's picture.

Run r18 is release 1.1's second whole run (review row R23): ``make
release`` in a fresh clone of commit ``fcb15cc``, the commit that holds
r17's views, recorded figures and documents, at a path where no view had
been written before, with build/ linked to an empty folder. Every flow
stage ran on 12 threads, sign-off on ``-j 8``, and the views' checks on 4.
The machine was given to the run alone, and nothing in the clone was
changed or moved while it ran. ``make release`` is ``make signoff
SIGNOFF_ARGS=--release``, then ``make views`` and ``make release-sums``;
it stops after the sign-off run unless that run passes.

The sign-off run ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    ...
    PASS  slack        36 of 36 items passed, 123 s
    ...
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The run carried the release bars, the pending list was empty, and
``lock``, ``rebuilt`` and ``record`` are among the 30 items that passed.
Every project script and every check of ``make views`` passed after it.
Release 1.1 is signed off on this run.

Times
-----

=====================================  ========  =======  ====================================================
Step                                   Ended     Took     Figures
=====================================  ========  =======  ====================================================
start                                  15:36:01
synthesis, floorplan                   15:37:31  2 min    52,909 cells
placement                              15:41:34  4 min
clock tree and its repair              15:51:34  10 min   clock rule on 225 nets
global route                           15:53:52  2 min    overflow 0
detailed route                         16:25:54  32 min   markers 14,304, 1,341, 595, 2, 2, 0; 30.9 GB at most
fill, final report                     16:26:16  0 min
clock trim                             16:31:35  5 min    0 swaps
judgement of the trim's output         16:33:05  2 min    SS +15.8 / -4.4, FF +176.4 / -10.0 ps
hold ECO round 1, judgement            17:04:24  31 min   see below
hold ECO round 2, judgement            17:36:42  32 min   see below
final database, report, GDS            17:40:50  4 min
hand-off views                         17:45:50  5 min
whole sign-off run                     18:04:27  19 min   SIGNOFF PASS, 30 items
project scripts                        18:07:42  3 min    all passed
``make views`` (checks only)           18:15:29  8 min    all passed
``make release-sums``                  18:15:30  0 min    equal to r17's
=====================================  ========  =======  ====================================================

``make release`` took 2 h 39 min from the empty build folder, within the
six hours that release 1.1 allows. r17's ``make signoff`` on the same
commit's flow took 3 h 28 min; the stages and their figures are the same,
and the difference is in run time alone (the detailed route took 32
minutes here and 48 in r17). Run time is not a figure that the flow
repeats.

The hold ECO
------------

=====================================  ============================================  ============================================
                                       Round 1 (6_1_fill_eco1.odb)                   Round 2 (6_1_fill_eco2.odb)
=====================================  ============================================  ============================================
Input, parasitics                      6_1_fill_clock.odb, flow's extraction         6_1_fill_eco1.odb, its judgement's extraction
Agreement with the judgement           within 0.05 ps (FLW-0943)                     within 0.05 ps
Before, SS setup / SS hold / FF hold   +15.8 / -4.4 / -10.0 ps (session)             +18.7 / +17.2 / +3.6 ps (session)
Hold repair                            RSZ-0032 printed 254                          RSZ-0032 printed 56
Cells new, resized or moved; nets      492; 983                                      394; 787
ECO route markers                      487, 55, 48, 0 (4 iterations)                 414, 65, 61, 0 (4 iterations)
After (session)                        SS +15.8 / +14.7, FF hold +3.9 ps             SS +18.6 / +17.2, FF hold +12.0 ps
Judged SS setup / hold                 +18.7 / +17.2 ps                              +16.6 / +15.2 ps
Judged TT setup / hold                 +131.8 / +14.9 ps                             +130.3 / +15.1 ps
Judged FF setup / hold                 +176.5 / +3.6 ps (2 endpoints under 6)        +177.5 / +12.1 ps (0 under 6)
Minutes (ECO, judgement)               29, 3                                         30, 3
=====================================  ============================================  ============================================

Every line equals r17's (run record "r17: release 1.1's first run"). The
ECO added 886 cells in all, and no rule was lowered in any route.

Figures against release 1.0
---------------------------

Every figure that sign-off measured equals r17's (the 15 recorded figures
and every item's text in its report, compared item by item; only the RTL
simulation's seconds differ).

================================  ==================================================  ===================================================
Figure                            r18 (release 1.1, release run)                      r13 (release 1.0)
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
Router markers                    0                                                   0
Clock rule                        one rule from the tree on, never lowered;           lowered to the LEF's on M1 and M2 for the ECO
                                  0 pairs under it, M3 to M7 (own check)              route
DRC beyond stock, LVS             0, passes                                           0, passes
IR drop VDD / VSS                 1.31% / 1.23%                                       1.31% / 1.22%
Cells placed, cell area           58,196 (886 from the ECO), 8,381 um2                57,623 (313 from the ECO), 8,340 um2
SLVT                              13.0%                                               13.2%
Wire length                       496,768 um                                          496,751 um
Power at TT                       87.75 mW                                            87.70 mW
Stage slack, stages 2 and 3       104.42 / 58.26 ps (update 310.98, not bounded)      101.90 / 58.40 ps
Die area, decode interval         78,751 um2; 4,698 cycles at 8 passes                the same
``make release``                  2 h 39 min                                          4 h 01 min (3 h 46 min of it ``make signoff``)
================================  ==================================================  ===================================================

The insertion delays and SRAM offsets are r17's, since the layout and its
extraction are the same: ``clk`` 369.7 / 280.1 / 229.3 ps and ``axi_clk``
380.3 / 275.7 / 214.1 ps at SS / TT / FF, and the SRAMs 90.0 to 111.6 ps
ahead of their flops at SS and 45.9 to 70.9 ps at FF. They were not
measured again on r18's database.

Every project script passed: stage slack as above, fanout (placed and
final), SLVT 13.0% of 58,196 cells, latency 5 cycles, floorplan, 16 scan
chains of 580 and 581 flops with one lockup latch, the clock spacing check
(closest 0.037, 0.050, 0.050 and 0.082 um on M3 to M6 against the rule's
0.036, 0.048, 0.048 and 0.064; 0 pairs under it), the unit benches and
the four-state reset on the RTL and the final netlist.

Views' checks
-------------

``make views`` in the r18 clone::

    check_abstract: PASS
    trial_top: PASS
    trial_sdc: worst max slack 16.6 ps, worst min slack 15.2 ps      (func, SS)
    trial_sdc: worst max slack 488.3 ps, worst min slack 15.2 ps     (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_awready setup), bound 15 ps
    trial_sdc: worst max slack 177.5 ps, worst min slack 12.1 ps     (func, FF)
    trial_sdc: worst max slack 670.9 ps, worst min slack 12.1 ps     (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

Every check passed, each trial with 249 port wires of the block on each
copy. The two-copy trial of the hand-off SDCs reads +15.2 ps of hold at SS
and +12.1 ps at FF, at least 0 as 1.1 asks. The nine views that r18 wrote
equal the committed ones (``rebuilt`` 9 of 9, and ``cmp`` of each file in
build/views/ against views/).

Sums
----

``make release-sums`` in the r18 clone::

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

Every line equals r17's: the GDS, both SPEF files and the kept views are
the same files.

Against the figures that release 1.1 asks
-----------------------------------------

- SIGNOFF PASS with the release bars from a fresh clone, with ``lock``,
  ``rebuilt`` and ``record`` among the passed items; every project script
  and every views check passing: met.
- Hold at least +6.0 ps at SS, TT and FF in ``func`` and ``shift``: met
  (+15.18, +15.08, +12.15 ps).
- Two-copy trial at least 0 at SS and FF: met (+15.2 and +12.1 ps hold).
- Setup at SS at least +10 ps: met (+16.55 ps).
- The same files and figures as the first run r17: met (sums and sign-off
  report above).
- ``make release`` within six hours: met (2 h 39 min).

Noticed
-------

- The long ``scan_out`` port wires stay as r17's record describes; the
  integration note lists them.
- RSZ-0032 prints fewer hold buffers than each round adds, as in r16 and
  r17.
