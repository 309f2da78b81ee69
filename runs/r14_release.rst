r14: the release run of block 1.0.1
===================================

.. figure:: img/r14_route.png

   The final layout of the release run, after the hold ECO (clock nets and
   macros; signal wires and fill hidden). It is the same file as r13's
   picture.

Run r14 is the release run of block 1.0.1 on commit ``026eb8a``: a fresh
clone beside the locked limits, at a path other than the ones where the
kept views were written, with build/ linked to an empty folder, and ``make
release`` on 12 threads (4 for the views, ``-j 8`` for sign-off).

Before
------

Release 1.0 (commit ``0849436``) was rebuilt in a fresh clone at a second
path on another machine. Every stage repeated r13, down to the GDS and both
SPEF files, but the sign-off run failed on the order of two SDC views::

    FAIL  rebuilt      7 of 9 items passed, 1 s
            fail views/ldpc_decoder_func_ss.sdc: differs from build/views/ldpc_decoder_func_ss.sdc
            fail views/ldpc_decoder_shift_ss.sdc: differs from build/views/ldpc_decoder_shift_ss.sdc
    SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``write_sdc`` writes the lib-cell derates of the two SRAMs in the order of
the Liberty cells in memory. That rebuild put ``fakeram7_256x256`` after
``fakeram_256x128``, where the committed views had it first. The four
committed views show the same thing: at SS ``fakeram7_256x256`` came first
and at FF ``fakeram_256x128``. The ``-max`` and ``-min`` delays of one port
also came in either order (``axi_rst_n`` had ``-max`` first and
``dec_ready`` ``-min`` first).

Fix
---

``flow/views/sdc_order.tcl`` puts the hand-off SDC's lines in a fixed
order before they are written. Runs of consecutive lines of one command
whose order carries no meaning (clock uncertainties, port delays, loads,
driving cells, derates and exceptions) are sorted by the object that they
constrain and then by the whole line, in Tcl's dictionary order. A comment
line stays with the line below it. Two lines in one run that set the same
thing would make the order matter, so the script stops on them. The
SDC's sections keep write_sdc's order, and a third header line names the
script.

The four kept SDC views of commit ``026eb8a`` are 1.0's views put through
the same script. They hold the same lines as before (``sort`` of each pair
is equal), so the constraints do not change. ``make test-views``, a new CI
step, checks that each kept view is already in the fixed order and that
eight shuffles of each view's order-free runs give the view back. It also
checks that a repeated derate line stops the script. On 1.0's views it
failed as it should::

    FAIL ldpc_decoder_func_ff.sdc: not in the fixed order (exit 0)
    ...
    test_sdc_order: FAIL (4 failed)

The run
-------

A first attempt at this release run, in another clone, was killed by the
kernel's out-of-memory killer 12 minutes into its detailed route (27 GB),
because a trial flow run for the next release was routing beside it on
the same machine. r14 was started afresh in a new clone with an empty
build folder, with nothing else routing. The sign-off run ended::

    signoff 1.6d: ldpc_decoder (block, asap7); logs in <build folder>/signoff/ldpc_decoder
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  crossings    3 of 3 items passed, 239 s
    PASS  macros       11 of 11 items passed, 320 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   13 of 13 items passed, 333 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  bench        15 of 15 items passed, 483 s
    PASS  power        4 of 4 items passed, 545 s
    PASS  rtl          6 of 6 items passed, 663 s
    PASS  exceptions   3 of 3 items passed, 966 s
    PASS  clocks       16 of 16 items passed, 966 s
    PASS  constrained  19 of 19 items passed, 966 s
    PASS  sdc          23 of 23 items passed, 967 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  gatesim      22 of 22 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 1778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_codeword_cycles=4698 synth_cells=52909 die_area_um2=78751 core_area_um2=66882 cell_area_um2=8339.6 wire_length_um=4.9675e+05 power_mw=87.703 period_ns=0.943 setup_slack_ns=0.016439 hold_slack_ns=0.004475 timed_endpoints=41284 exceptions=10 excepted_endpoints=8 max_delays_ns=0.943 codeword_energy_nj=388.54
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The notes under the items are the same lines as r13's and are left out.

**Release 1.0.1 is signed off.** All 30 items passed with the release
bars, ``lock``, ``rebuilt`` (9 of 9 views equal to views/) and ``record``
(17 of 17 figures equal to runs/signoff.csv) among them. Every project
script of ``make signoff`` passed with r13's figures (stage slack 101.90
and 58.40 ps, fanout, SLVT 13.2% of 57,623 cells, latency 5 cycles,
floorplan, 16 scan chains of 580 to 581 flops, four-state reset on the RTL
and the final netlist), and so did every check of ``make views``::

    check_abstract: PASS
    trial_top: PASS
    trial_sdc: worst max slack 1.4 ps, worst min slack 7.0 ps        (func, SS)
    trial_sdc: worst max slack 489.7 ps, worst min slack 7.0 ps      (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_rdata[13] setup), bound 15 ps
    trial_sdc: worst max slack 166.0 ps, worst min slack 0.2 ps      (func, FF)
    trial_sdc: worst max slack 676.3 ps, worst min slack 0.2 ps      (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

``make release`` ran to its end, ``make release-sums`` included.

Views written twice
-------------------

The SDC views were written three times from the routed layout. ``make
release`` wrote them in the release clone, and ``rebuilt`` found all nine
views equal to the committed ones. A third clone of ``026eb8a``, at yet
another path, was given a copy of r14's ``6_final.odb`` (same SHA-256) and
ran ``make views-timing`` and then ``make views-commit``. Its nine views
equal the committed ones byte for byte (``cmp``), and ``git status`` was
clean after ``views-commit``. Its two SPEF views have r14's SHA-256.

Times
-----

==========================================  =========  ===========
Step                                        Ended      Took
==========================================  =========  ===========
start                                       00:26:42
synthesis and floorplan                     00:28:49   2 min
placement                                   00:35:05   6 min
clock tree and its repair                   00:49:46   15 min
global route                                00:53:10   3 min
detailed route (5 iterations)               01:45:19   52 min
fill and final report (flow extraction)     01:51:55   7 min
clock trim (0 swaps)                        01:53:39   2 min
hold ECO (313 buffers, 4 route iterations)  02:28:26   35 min
final database and GDS                      02:36:10   8 min
hand-off views                              02:44:01   8 min
whole sign-off run                          03:13:40   30 min
project scripts                             03:18:44   5 min
``make views`` (checks only)                03:31:20   13 min
``make release-sums``                       03:31:25   5 s
==========================================  =========  ===========

``make signoff`` from the empty build folder took 2 h 52 min and ``make
release`` 3 h 05 min, against 3 h 46 min and 4 h 01 min for r13 with the
same thread counts. The detailed route (52 min against 1 h 25 min) and the
hold ECO (35 min against 50 min) account for most of it, with the same
markers in every iteration.

Against r13
-----------

============================================  ==============================  ==============
Figure                                        r13                             r14
============================================  ==============================  ==============
Router markers, iterations 0 to 4             14,320, 1,371, 582, 10, 0       the same
Before the ECO, SS / FF hold WNS (ps)         -13.2 / -19.3                   the same
Hold ECO: endpoints, cells, nets              246, 313, 626                   the same
ECO route markers                             338, 29, 25, 0                  the same
After the ECO, SS / FF hold WNS (ps)          14.2 / 1.9                      the same
Sign-off setup SS / hold FF (ns)              0.016439 / 0.004475             the same
Sign-off hold SS / TT (ns)                    0.016616 / 0.011349             the same
Wire length (um)                              496,751.027                     the same
IR drop, worse rail                           1.3091% (9.164 mV)              the same
Cells at synthesis / final                    52,909 / 57,623                 the same
Power at TT (mW)                              87.703                          the same
============================================  ==============================  ==============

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
    c7e9003e03a36b715d44e07cd5fddd1ec2f595feaea70384bdd060f5fe8e7ae7        88276  views/ldpc_decoder_func_ss.sdc
    29a42c9166f8ade95531e0de8b701b5c965408d182ffbe562cace6f8771be3cb        88325  views/ldpc_decoder_func_ff.sdc
    cc82d698ff209dd7e2ccc4c1e51b9311f07be703a3f8c8f096f9091dc4d160e4        88554  views/ldpc_decoder_shift_ss.sdc
    47b4de29b364d4dbe2bc1c3ee42036523f34a0dc33cfd3d0d6ae79552bb28789        88554  views/ldpc_decoder_shift_ff.sdc

The GDS, SPEF, netlist, Liberty and LEF sums equal r13's. The four SDC
sums are new, since those files now carry their lines in the fixed order
and one more header line.

Not done
--------

- The DRC deck ran on 164 of the die's 816 windows, as sign-off draws them.
  The kit has no LVS deck, and the SRAMs have a typical view only and no
  layout.
- FF hold inside the block is +4.5 ps at sign-off, under the 6 ps margin
  that the ECO aims at, and ECO wires may sit at plain M1 or M2 spacing from
  a clock wire. Both are known limits of 1.0 that 1.0.1 keeps, since its
  layout is 1.0's.
