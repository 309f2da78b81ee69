r04: per-lane soft-read selects, placement into routing
=======================================================

Run r04 took the RTL with one soft-read select copy per lane, the
``UPDATE_LATENCY`` parameter of pass control and the copied egress selects
(68,028 cells after synthesis) through the whole flow on the frozen outline
of r01 to r03. It was the first run through the clock tree and into
routing. The netlist has since been replaced by that of run r05.

.. figure:: img/r04_place.png

   r04: cells after detailed placement.

Placement
---------

With ideal clocks, setup met at both corners (+11.4 ps at SS, +179.4 ps at
FF) and hold missed by 14.3 ps at FF. The worst paths at SS now start at the
second soft-read buffer and end in the capture registers of lanes 3 and 5,
which the early SRAM clock helps::

    u_sr_ingress/u_buffer1/u_macro/rd_out[45] (SDFHx1_ASAP7_75t_L) gen_lane[3].u_lane/capture_entries[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   11.45

Stage slack passed (stage 2 154 ps, stage 3 118 ps). The fanout script
failed on 149 flop outputs (worst ``u_ctrl_fanout/capture_address[3]``, 93
loads), and the floorplan check on utilization (49.4% against 48 +- 1).
Run r05 deals with both in the RTL and the outline.

Clock tree
----------

The tree was built with balanced levels and a fanout limit of 8 (see
r03-cts), the SRAMs were hung on it and ``axi_clk`` was delayed by 21
``BUFx2`` at its root. Figures after repair, from ``4_clock.rpt``:

===============================  ================  ================
Figure                           SS                FF
===============================  ================  ================
clk insertion, mean (ps)         438.4             268.8
clk insertion, range (ps)        370.5 to 522.5    230.0 to 322.9
axi_clk insertion, mean (ps)     459.7             257.0
SRAMs ahead of their flops (ps)  87.2 to 153.5     44.2 to 82.9
Port registers from the mean     25.9 ps at most   21.9 ps at most
Setup WNS / TNS (ps)             +8.9 / 0          +187.2 / 0
Hold WNS / TNS (ps)              -78.6 / -6,839    -57.7 / -13,572
===============================  ================  ================

The ``axi_clk`` mean, 3 ps after the core's when the root delay was set,
ended 21 ps after it at SS once repair had run. ``report_clock_skew`` gave 288 ps for ``clk``, between a flop at 475 ps
and a clock gate's clock pin at 210 ps, and 46 ps for ``axi_clk``. At the
typical corner the worst register clock pin had 102.5 ps of slew and 77
pins were over the 60 ps limit.

Seven SRAMs lie in the window at SS. Those of pair 2 (153.5 and 131.4 ps)
and the first soft-read buffer (121.2 ps) are early by more than 120 ps.
When they were hung they read 128.1, 104.1 and 99.7 ps. Every offset grew
by 4 to 27 ps between the hook-up and the report after the constraints were
read again, for a reason not yet found. All ten keep more than 35 ps at FF.

Hold before repair failed on 11,761 endpoints, more than there are scan
flops (10,597). Repair inserted 12,564 hold buffers in 11 minutes and
stopped short::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12564 hold buffers.

The worst of the remaining misses is a scan shift (QN to SI) between
neighbours of a chain that sit on different branches of the tree, from
lane 2 to lane 7, 96 ps apart in clock arrival at FF::

    gen_lane[2].u_lane/gen_weight_copy[3].u_copy_result_weight/q[1]$_DFF_P_/QN
      -> gen_lane[7].u_lane/gen_weight_copy[3].u_copy_result_weight/q[1]$_DFF_P_/SI   -57.72 (FF)

The AXI inputs also miss by up to 14 ps at FF, since their zero minimum
input delay counts from the mean arrival while the 5% derates move launch
and capture 26 ps apart on a 257 ps tree. Both are for the next run: the
chains should be ordered by clock branch once the tree exists, and the
spread of 152 ps is still too large.

Routing
-------

Global routing skipped the flow's incremental repair, to keep the run
within the evening, and had no overflow (M3 18.5%, M2 17.6%, M7 0.02%). The
antenna repair found nothing (no rules). Detailed routing was capped at
three passes (``DETAILED_ROUTE_END_ITERATION=3``) for the same reason. Its
first pass slowed down after 40%::

        Completing 40% with 6057 violations.
        elapsed time = 00:15:16, memory = 23066.16 (MB).
        Completing 60% with 11362 violations.
        elapsed time = 00:26:23, memory = 26424.91 (MB).

It had not passed 70% after 37 minutes on 8 threads, so the three passes
end after the evening. Where the router spends its time was not examined.

===============  ============  ==========================================
Stage            Wall time     Note
===============  ============  ==========================================
Synthesis        1 min 37 s
Floorplan        2 min 48 s
Placement        16 min 2 s    global placement 6 min 15 s
Clock tree       33 min 59 s   SRAM hook-up 16 min, repair 11 min
Global route     9 min 16 s    pin access about 5 min, no repair
Detailed route                 running
===============  ============  ==========================================

Unfinished
----------

Detailed routing had not ended when this record was written, so there is
no DRC count, routed timing or GDS for r04 yet. The remaining steps run by
themselves once the router ends: fill, the final report, the GDS,
``route_check.tcl``, ``gds_vias.py`` and the stage report on the extracted
parasitics at both corners and at the typical corner. Unchecked as well:
the clock slew at the typical corner after routing, and the SRAM offsets
on extracted parasitics.
