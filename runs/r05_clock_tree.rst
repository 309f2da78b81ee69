r05: clock tree on the current netlist
======================================

Run r05's placed database (copies sized by mapped loads, outline of 327.24 x
218.16 um) went through the clock-tree stage with the hooks as they stood
after r04: a tree with balanced levels and a fanout limit of 8, each SRAM
hung on its own buffer for the early macro clock, and the ``axi_clk`` root
delayed to the core's mean insertion. The stage took 36 minutes on 4
threads, 12 of them in hold repair. Figures are from ``stage_report.tcl``
with propagated clocks and parasitics estimated from placement.

=================================  ================  ================
Figure                             SS                FF
=================================  ================  ================
clk insertion, mean (ps)           454.5             278.6
clk insertion, range (ps)          366.5 to 539.2    227.8 to 324.0
axi_clk insertion, mean (ps)       481.5             268.8
SRAMs ahead of their flops (ps)    78.1 to 143.5     36.8 to 74.3
Port registers over 30 ps off      28 (worst 44.6)   5 (worst 33.8)
Setup WNS / TNS (ps)               -28.5 / -28.5     +132.7 / 0
Hold WNS / TNS (ps)                -71.3 / -13,910   -63.6 / -27,317
=================================  ================  ================

Cells rose from 68,172 to 82,814 (6,096 hold buffers and the tree), the
cell area to 11,397 um2 (51.2% with the macros), and the SLVT share fell to
12.1%. The worst clock pin slew with the slow corner loaded was 140.4 ps,
with 185 pins over 60 ps.

Cause
-----

Hold repair stopped short::

    final |       0 |    6096 |            0 |    +2.4% | -70.471 | -25425.367 | gen_pair[3].u_vec_pair/gen_egress_select[1].u_copy_egress_select/q$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Most of the misses are scan shifts between flops on different branches of
the tree (173 ps of spread at SS), such as a lane's capture register feeding
the SI of a control copy. The rest are the AXI and soft-read input ports,
whose minimum input delay of 0 from the mean arrival meets flops up to 45 ps
late::

    s_axi_wdata[2] (input)   u_axi_regs/wdata_pin[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  -15.47

Two SRAMs of pair 2 arrive more than 120 ps ahead at SS, and one SRAM of
pair 1 only 36.8 ps ahead at FF, at the edge of the 35 ps floor.

Next
----

The scan chains should be stitched again after the tree, by clock branch, so
that each shift runs between flops on one branch, and the spread of the
tree itself must come down before hold repair. The port registers need to
sit nearer the mean arrival.

Global route
------------

The global route of the r05 tree had no overflow, with M3 the busiest
layer and M7 almost unused::

    M2             1600447        275843           17.24%             0 /  0 /  0
    M3             2030723        366539           18.05%             0 /  0 /  0
    M7              963487           612            0.06%             0 /  0 /  0
    Total          9278349       1075184           11.59%             0 /  0 /  0

Its repair began at -29.6 ps of setup (SS, global-route parasitics) and had
reached -20.1 ps when this record was written; the repaired database and
the detailed route were not judged.
