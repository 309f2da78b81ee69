r07: four lanes, whole flow and sign-off
========================================

.. figure:: img/r07_place.png

   r07 after detailed placement. One lane sits in the channel of each
   corner tile, and the check store and control fill the middle.

Run r07 is the first run of the four-lane RTL. The first synthesis of the
eight-lane RTL counted 66,089 cells against the planned 50,000, and the
lanes held about 30,000 of them (r01: first placement of the RTL, Lane count). That
record kept eight lanes because it read the rate target as a fixed 2,654
cycles, which only holds for eight lanes. The target is nine passes plus
350 cycles, 4,958 cycles at four lanes, so the RTL freeze was lifted for
this change and the block now builds with ``LANES = 4``.

The whole run was made by ``make signoff`` in a fresh clone of commit
``6556400`` (RTL, outline and flow), with the bench and the target scripts
of commit ``e2dcbf5`` pulled in before the sign-off step. Every stage ran on
8 threads.

Synthesis and outline
---------------------

========================  ===========================  ===========================
Figure                    r06 (eight lanes)            r07 (four lanes)
========================  ===========================  ===========================
Cells after synthesis     68,793                       52,266
Cell area at synthesis    9,140 um2                    6,949 um2
Lane cells, each          about 1,070 um2 (two lanes)  535 um2 (one lane)
Core                      327.24 x 218.16 um           316.764 x 211.14 um
Die                       348.84 x 239.76 um           338.364 x 232.74 um
Lane channel              28 um                        21.6 um
Cells after placement     68,172 (r05)                 52,316
========================  ===========================  ===========================

The outline follows the specification's derivation at 48% and 1.5:1. The
lane channel comes from the lane's area, because the wires across it need
less (Implementation flow, Floorplan). The bump feed points and the
project's core-area goal were derived again for the new die.

Placement
---------

At placement, with ideal clocks and placement parasitics, setup is -9.4 ps
at SS (TNS -32.8 ps) and +130.1 ps at FF. The bound before the tree is
47 ps. The worst paths are the unregistered soft-read path of R14, from
the soft-read buffer's read data to the capture registers of lane 2 in the
far corner; the SRAM's early clock pays for them after the tree.

::

    u_sr_ingress/u_buffer0/u_macro/rd_out[31]  gen_lane[2].u_lane/capture_entries[58]$_DFF_P_/D   -9.39
    u_sr_ingress/u_buffer0/u_macro/rd_out[31]  gen_lane[2].u_lane/capture_entries[70]$_DFF_P_/D   -8.02

Our own scripts on ``3_place.odb``:

- stage slack: stage 2 at 137.3 ps, stage 3 at 48.3 ps, PASS,
- fanout: at most 22 loads, PASS,
- floorplan check: 16 chains of 580 and 581 flops, one lockup latch,
  1,763 of 5,287 M7 tracks reserved, PASS.

A trial global route of the placement had no overflow, with M3 at 16.2%.

Clock tree
----------

The tree hook ran in its new order: gated branches balanced, clock-pin
buffers, SRAMs hung, ``axi_clk`` root delay against the registers of the
crossing, port registers, chains in leaf order, repair.

::

    [INFO FLW-0960] 92 clock gates, 22 delay buffers at their clock pins; clk spread 54.2 ps at SS, 29.4 at FF
    [INFO FLW-0969] 13 buffers for clock pins over 45 ps at SS; 0 pins over 60 ps after them
    [INFO FLW-0972] 147 clk registers talk to axi_clk, mean 432.0 ps at SS against 429.8 for all clk registers
    [INFO FLW-0965] axi_clk root delayed by 20 buffers, mean 424.6 ps against clk 432.0 ps at SS, 239.2 against 270.0 at FF
    [INFO FLW-0970] port registers: 0 moved up the tree, 0 delayed, 0 changes undone
    [INFO FLW-0977] scan chains by clock leaf: 9288 clk flops, leaf changes along the chains 7839 before and 1957 after, 10 buffers removed
    [INFO RSZ-0046] Found 1357 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2317 hold buffers.
    [INFO FLW-0966] after repair at slow: setup WNS -13.0 TNS -13.0, hold WNS 4.4 ps
    [INFO FLW-0966] after repair at fast: setup WNS 143.8 TNS 0.0, hold WNS 9.1 ps

In a fresh session on ``4_cts.odb`` (``stage_report.tcl``, propagated
clocks, placement parasitics) the only setup miss is
``u_axi_regs/data_limit[2]`` to ``scan_out[15]`` in ``func`` (-9.4 ps),
the last flop of chain 15 against the scan output's budget. Hold is +4.4 ps
at SS and +8.5 ps at FF.

The SRAM offsets that the hook aimed at (93.4 to 115.5 ps at SS, 44.4 to
70.7 ps at FF) moved once repair and legalization were done. The fresh
session reads 111.3 to 137.4 ps at SS and 51.9 to 84.2 ps at FF, with three
SRAMs over 120 ps at SS (pair 1 macro 0, pair 3 macro 0, soft-read buffer
1). Every SRAM is at least 35 ps ahead at FF, which is what their hold
needs.

Global route
------------

No overflow (M2 15.7%, M3 15.6%, M4 13.8%, M7 0.01%). Repair with
global-route parasitics took setup from -24.3 to +3.4 ps and added 212 hold
buffers for a hold WNS of +10.0 ps, the margin.

Detailed route
--------------

The first attempt ran all iterations on 8 threads, as the flow then set.
Iteration 0 took 45 minutes and left 19,576 markers, 7,224 of them
end-of-line keep-outs on M2 at pin access, and iteration 1 was heading for
about 55 minutes, so the route could not end in the session and was
stopped at 40% of iteration 1. The route was then run again from the global
route with two iterations (``DETAILED_ROUTE_END_ITERATION = 1``) on 14
threads, the other stages staying on 8, so that sign-off could read the
four-lane layout. Iteration 0 took 24 minutes (19,576 markers, the same
count as on 8 threads) and iteration 1 32 minutes.

::

    [INFO DRT-0199]   Number of violations = 3220.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0     70      0     27      0      1
    EOL                  0    332      0     35      0     14      0      0      0
    Metal Spacing        4     77      0    300      0     36      0     13      0
    Recheck             12    164      0    116      0     14      0      0      0
    Short                0    197      4     69      0     10      0      0      0
    eolKeepOut           0   1536      0    134      0     55      0      0      0

The 2,786 markers of the route report, counted in 40 um squares of the die
(west on the left, north at the top), sit in the middle, where the check
store is placed, and the nets of ``u_check_store`` appear in 2,378 of them:

::

       0    4    0    0    0   11    0    0    0
       0   40    0   80   41  125    3   28    0
       0   78  116  367  240  280   43   68    0
       7    6  134  324  110  220    0    7    2
       0   26   17    3    0  166    2   16    0
       0  102    0    0   31    0   25   64    0

The middle is no longer made dense by hold buffers (2,529 in all against
13,863 in r06), so what is left is the check store itself: its 3,584 bank
flops and the rotator and window muxes sit close together, and the M2
end-of-line keep-outs come at the pins of neighbouring cells. The next run
pads the check store's cells in placement, so that its pins are spread
over more M2 tracks, and routes with all iterations.

Final report and the clock ECO
------------------------------

.. figure:: img/r07_route.png

   r07 routed, cells and clock nets, before the clock ECO (which changes
   no shape).

With the flow's own extraction of the routed layout, setup is +0.1 ps at
SS and +151.7 ps at FF, but hold is -47.5 ps at SS and -22.3 ps at FF. The
worst endpoints are the AXI read data registers fed by the ``pass_ctrl``
status and ``sr_ingress`` framing counters, that is the clk to axi_clk
crossing::

    u_pass_ctrl/failed_q[4]$_SDFFE_PP0P_/QN   u_axi_regs/rdata_register[20]$_DFFE_PP_/D   -22.31 (FF)
    u_pass_ctrl/failed_q[15]$_SDFFE_PP0P_/QN  u_axi_regs/rdata_register[31]$_DFFE_PP_/D   -22.01 (FF)
    u_sr_ingress/framing_errors[5]$_SDFFE_PP0P_/QN  u_axi_regs/rdata_register[5]$_DFFE_PP_/D  -14.89 (FF)

The cause is in the tree step's estimate. On the routed layout the ``clk``
registers' mean arrival is 383.0 ps at SS against 429.9 ps with placement
parasitics after the tree, 47 ps earlier, while the ``axi_clk`` root chain
of 20 ``BUFx2`` cells, whose delay is in the cells, stayed at 436.7 ps. The
crossing that the tree step had balanced to within 7 ps was 64.6 ps out at
SS and 11.3 ps at FF. The fix is a scripted ECO on the routed database
(``make eco-clock``, ``flow/eco_clock.tcl``): the chain's buffers are
swapped to the SLVT ``BUFx2`` of the same footprint, one at a time from
the root, judged on the flow's extraction of the same layout, until
``axi_clk`` is no longer late at SS. No wire changes::

    [INFO FLW-0993] before: axi_clk 64.6 ps after the crossing's clk registers at SS, 11.3 ps at FF
    [INFO FLW-0994] 20 buffers to SLVT: axi_clk 3.4 ps after the crossing's clk registers at SS, -8.2 ps at FF
    [INFO FLW-0991] after, slow: setup WNS 0.1, hold WNS -3.4 TNS -3.4 ps
    [INFO FLW-0991] after, fast: setup WNS 151.7, hold WNS -3.0 TNS -12.6 ps

The first version of the ECO extracted the layout itself and wrote the
database afterwards. Its DEF had 305,275 route segments against 1,367,423,
because the extraction reorders the wires and the written database lost the
detailed route's patch shapes. It was thrown away, and the ECO now reads the
flow's ``6_final.spef`` of the same layout.

The next tree step should judge the crossing (and the SRAM offsets) with
the clock nets globally routed rather than on placement estimates, since
the wire-bound ``clk`` tree and the cell-bound ``axi_clk`` root move apart
between the two.

SRAM offsets on the routed layout (flow extraction, ``stage_report.tcl``
with ``REPORT_SPEF``):

======================  ====================  ====================
SRAM                    ahead at SS (ps)      ahead at FF (ps)
======================  ====================  ====================
pair 0, macro 0         115.0                 66.3
pair 0, macro 1         104.1                 58.0
pair 1, macro 0         125.3                 72.7
pair 1, macro 1         129.9                 74.8
pair 2, macro 0         124.0                 65.5
pair 2, macro 1         125.0                 65.9
pair 3, macro 0         109.0                 51.5
pair 3, macro 1         115.1                 67.2
soft-read buffer 0      99.8                  57.0
soft-read buffer 1      134.9                 83.4
======================  ====================  ====================

Every SRAM is at least 35 ps ahead at FF, which its hold needs. Five are
more than 120 ps ahead at SS, the plan's upper bound, for the same reason
as the crossing: the registers' tree came out faster than estimated while
the SRAMs' local buffers did not.

Our own scripts on the final layout (before the clock ECO, which changes
no stage path or load):

- stage slack: stage 2 at 92.2 ps, stage 3 at 67.6 ps (939 of 59,286
  drivers unannotated), PASS,
- fanout: at most 22 loads on ``3_place.odb`` and ``6_final.odb``, PASS,
- SLVT share: 12.8% of 57,197 cells, PASS (the ECO adds 20 SLVT buffers),
- update latency parameter: 5 cycles, PASS,
- floorplan check: PASS,
- scan shift: 16 chains of 580 and 581 flops, one lockup latch, PASS,
- four-state reset run on ``6_final.v``: PASS.

Sign-off
--------

The whole sign-off run (``signoff run signoff/ldpc_decoder.toml -j 8
--record``) ran twice in ``func`` and ``shift`` at SS, TT and FF: once from
``make signoff`` on the routed layout as the flow left it, and once on the
layout after the clock ECO, whose figures stand in the README. The first
ended SIGNOFF FAIL with rtl, clocks and record failing only on stale
pending rows and old recorded figures, and routing, drc, lvs, slack and
electrical open. Its hold misses were the crossing's (-47.5 ps at SS,
34 endpoints). After the clock ECO:

::

    SIGNOFF FAIL ldpc_decoder (not signed off): 22 passed; failed: electrical; open: routing, drc, lvs, slack
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[10], scan_in[12], scan_in[7]
    fail hold/func/SS: -0.006561 ns (at least 0), scan_in[7] to gen_lane[1].u_lane/capture_sums[16]$_DFF_P_/SI; 3 of 20535 endpoints miss
    fail hold/func/TT: -0.000791 ns (at least 0), u_ctrl_fanout/.../u_copy_first_column/q$_DFF_P_/QN to u_check_store/.../bank0_group[48]$_DFF_P_/SI; 1 of 20535 endpoints miss
    fail hold/func/FF: -0.002978 ns (at least 0), u_ctrl_fanout/.../u_copy_weight_enable/q$_DFF_P_/QN to u_check_store/.../bank0_group[20]$_DFF_P_/D; 9 of 20535 endpoints miss
    fail shorts: 186 shorts
    router markers 2,847; DRC markers beyond stock 67 (M4 bends and spacing, V3 corner spacing)

Electrical reads "failed" rather than open because its pending row was
added while the run was going, after that check had read the list. The
rtl check now passes: the ``pass_ctrl`` state register keeps its encoding
and every register of the netlist matches the RTL. The clock checks pass
(worst clock-pin slew 38.1 ps at TT, port registers within 25.1 ps of the
mean).

====================================  =======================  =======================
Figure                                r06 (eight lanes)        r07 (four lanes)
====================================  =======================  =======================
Cells (synthesis / routed)            68,793 / 85,203          52,266 / 57,197
Hold buffers                          13,863                   2,529
Clock buffers                         not counted              981
Setup, SS / TT / FF (ps)              +31.2 / +144.5 / +206.8  +11.0 / +109.3 / +156.4
Hold, SS / TT / FF (ps)               -3.8 / -0.3 / -0.3       -6.6 / -0.8 / -3.0
Hold endpoints missing (SS)           3                        3 (34 before the ECO)
clk spread after the tree, SS (ps)    95                       54
SRAMs ahead at SS, routed (ps)        not measured             99.8 to 134.9
Clock-pin slew at TT (ps)             87.4                     38.1
Stage slack, stages 2 and 3 (ps)      305.9 and 267.6 (1)      92.2 and 67.6
Router markers                        3,699                    2,847
DRC markers beyond stock              145                      67
LVS shorts                            230                      186
IR drop                               1.44%                    1.52%
Power (mW)                            105.2                    87.4
Decode rate at 8 iterations (cycles)  2,394 (bound 2,654)      4,698 (bound 4,958)
====================================  =======================  =======================

(1) r06's stage slack was measured with no wire parasitics. The script
extracted the routed layout but never handed the result to the timer, and
it now reads the extraction back and fails when more than 5% of the
drivers have no parasitics. Read with its extraction, r06 had 50.3 and
34.4 ps.

Not done or not run
-------------------

- Detailed routing with all its iterations. The route stopped after two,
  and its markers, the DRC markers beyond stock and the LVS shorts are
  open. The markers sit at the check store in the middle of the die.
- The timing ECO (``make eco``), which would buffer the last hold misses,
  was not run: its detailed route would also take on every marker of the
  unfinished route.
- The scan-input buffers that ``scan_stitch.tcl`` now adds have been seen
  only on the globally placed block of the test command (16 buffers,
  ``scan_in[7]`` driving ``scan_in_buffer_7`` alone), not through a run. Until then ``scan_in[7]``, ``[10]`` and ``[12]`` have no
  port buffer, and ``scan_in[7]`` carries the worst hold miss at SS.
- The tree step still judges the crossing and the SRAM offsets on
  placement parasitics. Five SRAMs are more than 120 ps ahead at SS on the
  routed layout.
- The route ran on 14 threads and every other stage on 8.
- ``make signoff`` ran from a fresh clone, but its route was replaced by
  the two-iteration route, and the second sign-off run on the ECO database
  was started by hand.
