r13: the release run of block 1.0
=================================

.. figure:: img/r13_route.png

   The final layout of the release run, after the hold ECO (clock nets and
   macros; signal wires and fill hidden). It equals r11's and r12's
   pictures byte for byte.

Run r13 is the release run of block 1.0 on commit ``71a87ad``: a fresh
clone at a path of its own, placed beside the locked limits, with build/
linked to an empty folder, and ``make release``, which is

1. ``make signoff SIGNOFF_ARGS=--release``: every flow stage from
   synthesis to the routed layout, the clock trim, the hold ECO, the final
   report, the GDS, the hand-off views, the whole sign-off run with the
   release bars, and the project's own scripts;
2. ``make views``: the views' checks (the views were written in step 1);
3. ``make release-sums``: sizes and SHA-256 of the GDS, the SPEF files and
   the kept views.

The sign-off run ended::

    signoff 1.6d: ldpc_decoder (block, asap7); logs in <build folder>/signoff/ldpc_decoder
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  crossings    3 of 3 items passed, 229 s
    PASS  bench        15 of 15 items passed, 292 s
    PASS  macros       11 of 11 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 404 s
    PASS  constrained  19 of 19 items passed, 549 s
    PASS  exceptions   3 of 3 items passed, 549 s
    PASS  clocks       16 of 16 items passed, 549 s
    PASS  sdc          23 of 23 items passed, 549 s
    PASS  rtl          6 of 6 items passed, 670 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  routing      6 of 6 items passed, 909 s
    PASS  gatesim      22 of 22 items passed, 1065 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The notes under the items are left out here; they are the same lines as
r12's.

**Release 1.0 is signed off.** Every one of the 30 items passed with the
release bars, among them ``lock`` (the clone stood beside the locked
limits), ``rebuilt`` (the netlist, Liberty, SDC and LEF views written by
the run equal the nine files under views/) and ``record`` (the run's
figures against those in runs/signoff.csv). Every project script of ``make signoff``
passed, and so did every check of ``make views``; ``make release`` ran to
its end. Against r12, each item ended with the same count of items
passed, ``rebuilt`` aside, and with the same notes; items finished in
another order.

Times
-----

On 12 threads for every flow stage, 4 for the views, ``-j 8`` for
sign-off; the times are those of the files that each step wrote.

==========================================  =========  ===========
Step                                        Ended      Took
==========================================  =========  ===========
start                                       13:44:41
synthesis and floorplan                     13:47:04   2 min
placement                                   13:53:28   6 min
clock tree and its repair                   14:11:41   18 min
global route                                14:16:42   5 min
detailed route (5 iterations)               15:42:00   1 h 25 min
fill and final report (flow extraction)     15:48:06   6 min
clock trim (0 swaps)                        15:50:04   2 min
hold ECO (313 buffers, 4 route iterations)  16:39:49   50 min
final database and GDS                      16:48:00   8 min
hand-off views                              16:56:01   8 min
whole sign-off run                          17:26:10   30 min
project scripts                             17:30:49   5 min
``make views`` (checks only)                17:45:25   15 min
``make release-sums``                       17:45:28   3 s
==========================================  =========  ===========

``make signoff`` from the empty build folder took 3 h 46 min and ``make
release`` 4 h 01 min. r12 took 4 h 42 min to the end of ``make signoff``
with the same thread counts; the steps that differ most are the detailed
route (1 h 42 min in r12) and the hold ECO (1 h 07 min), which give the
same markers and slacks in both runs, and the sign-off run (46 min).

Against r12
-----------

r13 is the first whole run with the flow's renaming of the 64 check-store
nets at the floorplan (commit ``4622b25``). Its floorplan log reads
``views: 64 net names without the checkout's path``, and each views
session then read ``views: 0 net names without the checkout's path``. The
route guides equal r12's once r12's path is cut back to ``rtl/`` in those
names (compared with ``cmp``).

============================================  ==============================  ==============
Figure                                        r12 (and r10, r11)              r13
============================================  ==============================  ==============
Router markers, iterations 0 to 4             14,320, 1,371, 582, 10, 0       the same
Before the ECO, SS / FF hold WNS (ps)         -13.2 / -19.3                   the same
Hold ECO: endpoints, cells, nets              246, 313, 626                   the same
ECO route markers                             338, 29, 25, 0                  the same
After the ECO, SS / FF hold WNS (ps)          14.2 / 1.9                      the same
Sign-off setup SS / hold FF (ns)              0.016439 / 0.004475             the same
Wire length (um)                              496,751.027                     the same
IR drop, worse rail                           1.3091% (9.164 mV)              the same
Cells at synthesis / final                    52,909 / 57,623                 the same
Stage slack, stages 2 and 3 (ps)              101.90 / 58.40                  the same
Scan chains                                   16 of 580 to 581 flops          the same
============================================  ==============================  ==============

The figures line of the sign-off run is the same as r12's, character for
character, and of the 368 figures in the two sign-off reports
(``report.json``) all but one equal, the bench's RTL simulation time
(6.0 s against 8.4 s). KLayout's layout comparison (``LayoutDiff`` with
``NoProperties`` and ``SmartCellMapping``) finds r13's GDS equal to r12's;
with properties it finds them different, since r12's GDS carries its
checkout's path in 64 net names. The layout picture is the same file as
r12's.

The checkout's path
-------------------

``grep`` finds no part of the checkout's path in r13's GDS, in the flow's
SPEF and in both SPEF views, and none in the flow's ``6_final.v`` and DEF or in
the netlist view; the 64 names read ``gf_multiply$func$rtl/check_row.v...``
in each. The netlist views written by the run equal the committed ones
(``rebuilt``), which were written in two other checkouts. The GDS and
SPEF files have not been rebuilt in a checkout at another path, so that
their sums below hold at any path is expected from the names, not shown.

Views' checks
-------------

``make views`` on r13's database::

    check_abstract: PASS
    trial_top: PASS
    trial_sdc: worst max slack 1.4 ps, worst min slack 7.0 ps        (func, SS)
    trial_sdc: worst max slack 489.7 ps, worst min slack 7.0 ps      (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_rdata[13] setup), bound 15 ps
    trial_sdc: worst max slack 166.0 ps, worst min slack 0.2 ps      (func, FF)
    trial_sdc: worst max slack 676.3 ps, worst min slack 0.2 ps      (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

Every check passed, with r12's figures.

Sums
----

``make release-sums`` in the release clone::

    073df08c4447cbdb7eafcc5871bd8434bbe39b16774ad7e57976ca5ff6bb9581    107243786  build/flow/results/asap7/ldpc_decoder/base/6_final.gds
    15201e90b1e99aa4e5118694ff1a779cb66331805fc7e42f795ed95d7c1c0595    100292046  build/views/ldpc_decoder_ss.spef
    d4bfa5c9d71b0a72122cc1b8125fc0377ceed2afb8a373172317bfc0d9c16c16    100292046  build/views/ldpc_decoder_ff.spef
    e9d5b85e291ba72a2937de7179379d6cc8cc0a43059b3ec1a5ece8463dcad45f       307995  views/ldpc_decoder.lef
    5c7d849a74c5f8d00bc2c883803caa3240180c5dc53008881fa21abd777ef658     15752701  views/ldpc_decoder.v
    7210404aadab418aade28431bd9a58bf0dfaabf104a6e1f3f417b0d39cee92f2     29065582  views/ldpc_decoder.pg.v
    a11581341a8b685cbc3356868adce1e073b878382ea24c907ee4ca76cee8b567       309765  views/ldpc_decoder_ss.lib
    8d9bd446a1e598f2ff8d10d6fc7523a5a05ed3a03725f1a4ff89abcbf4407583       308955  views/ldpc_decoder_ff.lib
    e751aac5f86e52629fc64b3e7739e769c58bc54c41f09f68a6f6dad10fa78f6a        88220  views/ldpc_decoder_func_ss.sdc
    5244c615ec9684be3a09aea5efb58866e837e207a2c97185c69095ffd4239f47        88269  views/ldpc_decoder_func_ff.sdc
    c7bd40abab7c4d952e524a23fc4cdf4b91f891c6dba71d1aa066d2099084ca18        88498  views/ldpc_decoder_shift_ss.sdc
    66570bdcb0e075d9ee506efe8b0a52b020f3441d96d6be561ff598f28cd5bf9c        88498  views/ldpc_decoder_shift_ff.sdc

The Liberty, SDC and LEF sums equal r12's; the GDS and SPEF files are
shorter than r12's by the path that r12's names carried.

Release commit
--------------

The release run ran on ``71a87ad``. The commit that adds this record
changes only the run records, the README, the release notes and the
integration note: the RTL, flow, constraints, sign-off configuration and
views are those of ``71a87ad``. A tag ``v1.0`` was set on that commit in
the working checkout only, and the repository carries no tag.

Pending
-------

``signoff/pending`` is empty, and the run failed no item. ``frozen``,
``antenna``, ``levels`` and ``faults`` are not applicable, as in r11 and
r12.

Not done
--------

- The GDS and SPEF sums have not been checked by a second rebuild at
  another path (see above).
- The known limits of the release notes stand: FF hold inside the block
  is +4.5 ps, under the 6 ps margin that the ECO aims at; the DRC deck ran
  on 164 of 816 windows; the kit has no LVS deck; the SRAMs have a typical
  view only and no layout; ECO wires may sit at plain M1 or M2 spacing
  from a clock wire.
