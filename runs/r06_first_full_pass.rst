r06: first full pass, clock tree to sign-off
============================================

.. figure:: img/r06_route.png

   r06: the routed block, cells and clock nets. The logic gathers in the
   middle of the die and in the channels of the vector pairs.

Run r06 takes the placed database of run r05 (same RTL, netlist and
placement) through the clock tree, routing, fill and the GDS, and then
through the whole sign-off run in both modes. The clock-tree hooks are those
of commit ``633a316``: gated branches delayed to the mean arrival, the SRAM
clocks aimed at 105 ps ahead, clock-pin buffers, port registers moved
toward the mean, and the scan chains taken leaf by leaf of the built tree.
Every stage ran on 8 threads.

Clock tree
----------

The stage took 34 minutes, 20 of them in the SRAM hook-up (six trials an
SRAM, each with a parasitic estimate of the whole block) and 12 in repair.
Figures from ``4_clock.rpt`` and the flow log, with propagated clocks and
parasitics estimated from placement:

=================================  ================  ================
Figure                             SS                FF
=================================  ================  ================
clk insertion, mean (ps)           446.1             272.2
clk insertion, range (ps)          408.0 to 503.2    250.4 to 316.1
axi_clk insertion, mean (ps)       463.4             258.8
SRAMs ahead of their flops (ps)    101.9 to 135.1    55.4 to 75.5
Port registers over 30 ps off      2 (worst 34.6)    2 (worst 32.2)
Setup WNS after repair (ps)        +0.3              +148.6
Hold WNS after repair (ps)         +14.9             +12.6
=================================  ================  ================

Against r05 (``r05_clock_tree.rst``): the ``clk`` spread fell from 173 to
95 ps at SS, the hold misses are gone (r05: -71.3 ps at SS, -63.6 ps at FF),
the port registers over 30 ps fell from 28 to 2, and the worst clock pin
slew with the slow corner loaded fell from 140.4 ps (185 pins over 60 ps)
to 95.2 ps (2 pins).

What each hook did (flow log)::

    [INFO FLW-0960] 96 clock gates, 31 delay buffers at their clock pins; clk spread 94.1 ps at SS, 47.9 at FF
    [INFO FLW-0965] axi_clk root delayed by 21 buffers, mean 444.6 ps against clk 444.9 ps at SS, 250.2 against 271.5 at FF
    [INFO FLW-0969] 258 buffers for clock pins over 45 ps at SS; 0 pins over 60 ps after them
    [INFO FLW-0970] port registers: 3 moved up the tree, 0 delayed, 0 changes undone
    [INFO FLW-0977] scan chains by clock leaf: 11089 clk flops, leaf changes along the chains 9458 before and 2548 after, 19 buffers removed
    [INFO RSZ-0046] Found 10901 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10570 hold buffers.
    [INFO RSZ-0046] Found 1588 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2931 hold buffers.

The first hold pass still found 10,901 endpoints under the 20 ps margin,
almost all of them shift paths whose slack lay between 0 and 20 ps, and it
left the SI pins of copy registers at -39.5 ps (RSZ-0064) as in r05; the
second pass mended them. The 13,501 hold buffers are the price of the 20 ps
margin on every shift path: with the chains in leaf order the unrepaired
worst hold was -56 ps against -106 ps in r05.

Three things came out worse than planned:

- The SRAMs were 93 to 114 ps ahead at SS when each was hung, but 102 to
  135 ps in the final report: the clock-pin buffers, placed after the
  SRAMs, delayed registers next to them. Four SRAMs are over the plan's
  120 ps (pair 1 macro 1 at 135.1 ps); all are at least 55 ps ahead at FF.
  The clock-pin step belongs before the SRAM step.
- The three port registers that moved up the tree went onto trunk nets,
  and two of their clock pins are the two over 60 ps at SS (95.2 ps). The
  move should be refused when it costs slew.
- ``u_sr_ingress/data_pin[19]`` is still 34.6 ps from the mean at SS.

Cells rose from 68,172 to 84,815 (the tree with its delay and clock-pin
buffers, and 13,501 hold buffers), the cell area to 11,548 um2 (51.4% with macros) and
the SLVT share fell to 11.8%.

Global route
------------

The global route took 17 minutes, 8 of them in pin access. No overflow,
M2 the busiest layer, M7 almost unused (the reserved tracks are blocked)::

    M2             1600447        288706           18.04%             0 /  0 /  0
    M3             2030723        346970           17.09%             0 /  0 /  0
    M4             1557894        251681           16.16%             0 /  0 /  0
    M5             1742979         71074            4.08%             0 /  0 /  0
    M6             1382819        121773            8.81%             0 /  0 /  0
    M7              963487           820            0.09%             0 /  0 /  0
    Total          9278349       1081024           11.65%             0 /  0 /  0

Repair after the global route, with global-route parasitics, ended at setup
+0.5 ps (SS) after 3 resizes and 1 buffer, and added 362 hold buffers for
393 endpoints under the 20 ps margin; 85,203 cells.

Detailed route
--------------

With the flow's 64 iterations on 8 threads, the first iteration took 60
minutes and left 26,447 markers, most of them end-of-line keep-outs and
shorts on M2; the second was at 15,301 after 70% of the die when the run was
stopped, since the whole route would not have ended in time for sign-off.
The route was run again on 14 threads with ``DETAILED_ROUTE_END_ITERATION =
1``, which the router counts inclusively, so iterations 0 and 1 ran: 99
minutes and 37.2 GB at the peak. It left 4,217 markers::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing       0      0      0      0      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0     83      0     43      0      3      0
    EOL                  0    370      0     50      0     29      0      4      0      1
    Metal Spacing       28     99      0    595      0     81      0     19      0      2
    Recheck             14    201      0    142      0     20      0      1      0      0
    Short                0    223      3    114      0     47      0      1      0      0
    eolKeepOut           0   1704      0    190      0    131      0     15      0      3

The later iterations, which rip up only around the markers, were not run.

Fill, final report and GDS
--------------------------

Fill, the final report and the GDS took about 15 minutes. The first whole
sign-off run stopped at the netlist checks: ``insert_buffer`` had given a
buffer and a net one name (``axi_clk_delay6034``), which Yosys refuses.
``flow/final_pre.tcl`` now renames such nets before the final report (23
nets), and the final report and GDS were made again (commit ``e137197``).
Our route check passed on the routed database: 0 wires above M7 and 0 on
the 1,817 reserved M7 tracks.

Sign-off
--------

``signoff run signoff/ldpc_decoder.toml --record -j 8``, whole, in ``func``
and ``shift`` at SS, TT and FF, took 49 minutes. Its last line::

    SIGNOFF FAIL ldpc_decoder (not signed off): 20 passed; failed: rtl, structure, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =============================================
Figure                         Value
=============================  =============================================
Setup slack, func SS/TT/FF     +31.2 / +144.5 / +206.8 ps
Setup slack, shift SS/TT/FF    +415.2 / +563.7 / +644.1 ps
Hold slack, both modes         -3.8 ps SS, -0.3 ps TT and FF
Clock latency, skew            449.6 ps, 95.6 ps
Port registers from the mean   32.5 ps (passes)
Worst clock-pin slew at TT     87.4 ps (2 pins over 60)
Power                          105.2 mW (macros 57.7, clock 19.7)
Static IR drop                 1.44% (10.1 mV)
Router markers                 3,699
DRC markers beyond stock       145 (62,325 stock)
LVS shorts                     230
Placed cells, cell area        85,203, 11,580 um2 (51.8% with macros)
Wire length                    620,058 um
=============================  =============================================

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
crossings, placement, macros, grid, power, ir, corners, parasitics, sdc,
constrained, exceptions and goals. The failures, each in signoff/pending:

- routing, drc, lvs: the detailed route stopped after two iterations.
- slack: three hold misses on the ``clk`` to ``axi_clk`` crossing,
  ``u_pass_ctrl/failed_q`` to ``u_axi_regs/rdata_register``, worst -3.8 ps
  at SS. They are for the ECO stage (``make eco``).
- clocks: two clock pins at 87.4 ps at TT. They belong to port registers
  that the tree hook moved up onto a trunk net.
- electrical: ``scan_in[1]`` and ``scan_in[7]`` have no input buffer. The
  restitch traced SI back past their buffers, whose names were not
  ``input*``, and swept them. ``scan_restitch.tcl`` now stops at the
  first buffer behind a port; this fix has not been run.
- rtl: synthesis recoded the ``pass_ctrl`` state register
  (``u_pass_ctrl._767_``, ``_768_``), so ``busy`` and ``launch_valid_q``
  have no partner to compare against.
- structure: the configuration did not list the 35 AXI input bits that the
  register map does not read, or the two response bits that are always 0.
  Both are listed now, and ``signoff run --only structure`` on the same
  layout then passed (7 of 7 items).

Our own scripts on the final layout: fanout passes (24 loads at most),
SLVT share 11.8% (passes), update latency 4 cycles (passes), floorplan
check passes, scan shift passes (16 chains of 693 to 694 flops, one lockup
latch, 95 s), and the four-state reset bench passes on the final netlist
(85,213 cells). Stage slack fails::

    stage2     1408   1024     305.92  over 235.75 ps, so the stage is underused
    stage3     1024   1024     267.63  over 235.75 ps, so the stage is underused

At placement (r05) these stages had 126.8 and 4.5 ps. The cause is not
found yet.

Next
----

- Finish detailed routing. The markers lie where the logic is densest, in
  the middle of the die. The next run needs a lower placement density there,
  or padding on the flops that carry hold buffers, and the full iterations.
  About 13,900 hold buffers fill the dense area. A lower hold margin, now
  20 ps on every shift path, would need fewer of them.
- Hang the clock-pin buffers before the SRAMs. Refuse a port-register move
  that costs slew.
- Run the ECO stage for the last hold misses. Keep the pass_ctrl state
  names through synthesis, or list that register as retimed.
