r05: register copies sized by mapped loads, and the outline set again
=====================================================================

Run r04 placed cleanly for timing (setup +11.4 ps at SS), but the fanout
script found 149 flop outputs over 24 loads and the floorplan check found
49.4% utilization against 48 +- 1. Run r05 fixes both before the clock tree.

.. figure:: img/r05_place.png

   r05: cells after detailed placement, on the outline set from this run's
   synthesis.

Cause
-----

The control copies had been sized by their mux selects in the RTL, about
20 each. After mapping, a 2:1 mux costs two leaf loads on its select (the
select and its inverse through an inverter), and the scan chain adds the
next flop's SI to every flop, so a copy of 20 selects reached 41 to 43::

    over:    43  u_ctrl_fanout/gen_write_select[3].gen_group[7].gen_copy[2].u_copy_first_column/q$_DFF_P_/QN
    over:    93  u_ctrl_fanout/capture_address[0]$_DFFE_PP_/QN
    fanout: FAIL, 149 register outputs reach more than 24 leaf loads

The larger RTL also filled the outline, which had been set from the first
synthesis, to 49.6%.

Fix
---

Every copy is now sized by mapped leaf loads, at most 23 functional loads so
that the scan load keeps it within 24. The pass-control address and
finishing flags, the base-matrix column lookups, the capture enables, the
read-set and first-column copies, the prefetch weights, the egress and
ingress selects and the AXI read address gained copies (11,098 flops, 68,793
cells after synthesis). The outline was computed again from this synthesis
(9,140 um2 of cells and 25,153 um2 of macros at 48% and 1.5:1), giving a
core of 327.24 x 218.16 um.

=============================  ===========  ===========
Figure                         r04          r05
=============================  ===========  ===========
Setup WNS, SS (ps)             +11.4        -5.9
Setup TNS, SS (ps)             0.0          -16.1
Setup WNS, FF (ps)             +179.4       +143.6
Hold WNS, FF (ps, ideal)       -14.3        -14.3
Flop outputs over 24 loads     149          0
Stage 2 / stage 3 slack (ps)   154 / 118    127 / 4.5
Utilization (synthesized)      49.4%        48.0%
Cells placed                   67,254       68,172
SLVT share                     15.8%        14.6%
=============================  ===========  ===========

The remaining setup misses at SS run from the soft-read buffer macro in the
south centre to the capture registers of lane 2 in its corner tile
(-5.9 ps, ideal clocks). The plan has the macro clock arrive 80 to 120 ps
ahead of the flops after the tree, which this path gains. The floorplan and
scan check passes (16 chains of 693 or 694 flops, one lockup latch, 1,817
of 5,451 M7 tracks blocked). No global route estimate was made for r05.
