r01: first placement of the RTL
===============================

The first run of the full RTL went through detailed placement with the
frozen outline (322.0 x 214.7 um core, 48%) and the tile floorplan. The
netlist had 65,012 instances after synthesis, 8,948 of whose flops were
swapped to ``SDFH`` and stitched into 16 chains of 559 to 560 flops with one
lockup latch.

.. figure:: img/r01_floorplan.png

   r01: floorplan with the power grid (M8/M9 mesh on top).

.. figure:: img/r01_place.png

   r01: cells after detailed placement. The lanes fill the channels of their
   tiles and the check store and control sit in the middle.

Cause
-----

Setup at the slow corner missed by 650 ps, and every one of the worst
endpoints was a scan enable::

    u_axi_regs/awaddr_pin[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1762.52 2235.36 -472.84 (VIOLATED)
    gen_lane[7].u_lane/capture_sums[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  861.01 1511.58 -650.57 (VIOLATED)

The flow SDC releases ``scan_en`` from its case analysis so that shift paths
are timed, but the functional SDC gives ``scan_en`` no input delay. Its net
to 9,000 enables was therefore unconstrained while the resizer ran, and was
left almost unbuffered. With ``scan_en`` held at 0, as sign-off times the
functional mode, the same database missed by only 14 ps.

Fix
---

``flow/flow.sdc`` now gives ``scan_en`` an input delay of 0 against the mean
clock arrival, so that the enable tree is built and timed. The CI check
found the unconstrained enables too (9,044 endpoints) before the fix.

=======================  ==========  ==================
Figure                   Flow SDC    scan_en held at 0
=======================  ==========  ==================
Setup WNS, SS (ps)       -650.6      -14.3
Setup TNS, SS (ps)       -967,255    -206
Setup WNS, FF (ps)       -99.6       128.4
Hold WNS, FF (ps)        -14.2       -14.2
=======================  ==========  ==================

Cells 63,613 (9,020 um2 without taps), utilization 49.4% with the macros,
SLVT 12.4%. A global route for the estimate had no overflow; M2 was the
busiest layer at 15.3%. Clocks are ideal at this stage, so hold figures
are only indicative.

Unchecked: the run used the synthesized netlist from before a later RTL
change (the current RTL did not elaborate at the time of the run).

Lane count
----------

The first synthesis gave 66,089 cells with eight lanes, and r01 placed
63,613. Four lanes would roughly halve the lanes' 30,000 cells and the check
store's window logic, but a pass would then read for 512 cycles and a
codeword at 8 iterations would take about 4,700 cycles, against the 2,654
that the rate target allows. ``LANES`` therefore stays at 8, the only value
the RTL builds, and the block is larger than the planned 50,000 cells.
