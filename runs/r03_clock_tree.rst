r03-cts: clock tree trials on the r03 placement
===============================================

The clock tree stage was developed on a copy of run r03's placed database
(the netlist before the per-lane soft-read selects), in a work area of its
own, while run r04 went through synthesis and placement. All figures below
are from ``4_clock_pre_repair.rpt`` or from a tree built alone on that
database, with parasitics estimated from placement and M5 for clock wires.

.. figure:: img/r03_cts.png

   r03-cts: the first tree on the r03 placement, before repair.

First tree
----------

The first tree used the builder's defaults with a list of ``BUFx12`` only,
the SRAM clock pins taken off ``clk`` before the tree and hung on it after,
and the ``axi_clk`` root delayed to the core's mean:

===========================  ================  ================
Figure                       SS                FF
===========================  ================  ================
clk insertion, mean (ps)     423.3             259.3
clk insertion, range (ps)    347.4 to 514.4    218.4 to 322.7
axi_clk mean (ps)            419.1             235.9
SRAMs ahead of their flops   88.2 to 110.7     45.9 to 63.0
Clock pin slew, worst (ps)   175.1
Pins over 60 ps              541
===========================  ================  ================

The SRAM offsets and the ``axi_clk`` balance were as intended (20 root
buffers). The spread of 167 ps was not. Before repair it gave 303 setup
violations (WNS -159 ps) and hold violations on 11,701 endpoints, most of
them scan shifts between neighbouring flops on different branches::

    [INFO RSZ-0046] Found 11701 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -102.493 | -60389.008 | u_check_store/gen_row[2].u_check_row/window_high[14]$_DFF_P_/SI

Setup repair reached +0.5 ps in ten minutes. Hold repair was stopped,
because the spread had to be fixed first.

Cause
-----

The builder puts the 96 clock gates on the root net (``clk``, reported as
"for macros") and the free flops on a register tree (``clk_regs``, depth 6
to 7), builds a tree under each gate, and balances the branches with
delay buffers only coarsely.

The slew was worse than the limit at every corner, since the wire
dominates it. The worst pins hang on the last level of a gate's H-tree,
16 flops strung along the pin edge of an SRAM::

                 17.33    0.13  230.58 ^ clkbuf_0_gen_lane[5].u_lane/write_clock/A (BUFx12_ASAP7_75t_L)
    16   28.84   22.60   30.21  328.36 ^ clkbuf_4_15_0_gen_lane[5].u_lane/write_clock/Y (BUFx12_ASAP7_75t_L)
                161.50   47.66  376.02 ^ gen_lane[5].u_lane/write_word_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Loaded with the typical Liberty only, the same tree read 174 ps on its
worst clock pin and 420 pins over 60 ps. The H-tree stops dividing at the
design's fanout limit (``Stop criterion found. Max number of sinks is
15``). The size and diameter of sink clusters did not change these leaves.

Trials
------

Each trial built the tree alone on the r03 placement (no SRAM hook-up and
no repair):

===============================  ==============  ===========  ==========  ========
Builder settings                 clk range, SS   Pins over    Worst pin   Clock
                                 (ps)            60 ps, SS    slew (ps)   buffers
===============================  ==============  ===========  ==========  ========
``-balance_levels``              354.1 to 494.6  510          176.7       1,325
and clusters of 12, 30 um        354.0 to 527.0  512          176.7       1,273
and fanout limit 8               381.8 to 495.8  95           97.3        2,357
and fanout limit 6               389.8 to 521.0  95           n/a         3,766
===============================  ==============  ===========  ==========  ========

Fix
---

The flow now builds the tree with ``-balance_levels`` and a fanout limit
of 8, which ``cts_post.tcl`` lifts before repair. The spread at the slow
corner fell from 167 to 114 ps and the pins over 60 ps from 541 to 95. A
limit of 6 gave no fewer slow pins and 60% more buffers.

The batch variant of the SRAM hook-up (all ten SRAMs moved together, one
parasitic estimate a round) was tried on the first r03 tree. It took 254 s
against 10 to 16 minutes, but two pairs of SRAMs ended on the same source,
and four SRAMs came out 44 to 68 ps ahead at SS, so the flow keeps the one
SRAM at a time version.

Routing ahead of r04
--------------------

The first tree before repair (SRAM clocks not yet hung) was taken on to
routing to find the routing problems before r04 got there. Global routing,
with the incremental repair skipped, had no overflow (M3 17.8%, M7 0.03%)
and took 9 min 47 s, most of it in pin access. The antenna repair ran and
found nothing to repair, since ASAP7's technology LEF has no antenna rules::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing on 6 threads reached 30% of its first pass in 10 min 32 s
with 21.7 GB, and was stopped there, because two routers at once would
have passed the 40 GB that the machine allows us. Fill, the final report
and the GDS were then run on the global route alone
(``SKIP_DETAILED_ROUTE=1``). The stream took 11 s and kept the fakeram
cells empty under ``GDS_ALLOW_EMPTY``, since they have no layout. Its GDS
has no signal routing, so ``gds_vias.py`` fails on it, as it should.

Unchecked: the 95 remaining pins still break the 60 ps limit at the slow
corner. On run r04's tree, loaded with the typical Liberty alone, the
worst clock pin read 102.5 ps and 77 pins were over 60 ps, so the limit is
not met yet. The SRAM hook-up takes up to four trials for an SRAM, and each
trial costs a full parasitic estimate (10 s).
