r03: current RTL with the scan enable tree
==========================================

Run r03 took the RTL as it stood after r02 (68,022 instances, 10,589 scan
flops) through ``make ci-flow`` and then through detailed placement. The
outline stayed frozen, so the synthesized cells (8,604 um2) and macros fill
48.8% of the core. The 16 chains hold 661 or 662 flops each, with one
lockup latch, and the enable tree has 16 trunks and 448 leaves. The CI
checks passed on the globally placed database.

.. figure:: img/r03_place.png

   r03: cells after detailed placement.

Results
-------

With the enables buffered by the stitching script, the flow's timing and the
functional timing (``scan_en`` held at 0) agree, and setup at the slow corner
misses by 12 ps on 7 endpoints:

=========================  ==========  ==========
Figure                     r02         r03
=========================  ==========  ==========
Setup WNS, SS (ps)         -738.3      -12.0
Setup TNS, SS (ps)         -858,745    -78.7
Setup WNS, FF (ps)         -169.9      176.7
Hold WNS, FF (ps)          -14.0       -13.7
Cells                      63,609      67,287
Cell area (um2)            9,020       9,739
SLVT share                 12.4%       15.8%
Buffers added by repair    390         40
=========================  ==========  ==========

Clocks are ideal, so the hold figures are only indicative. A global route
of the placed database had no overflow on any layer (M3 17.8%, M2 16.4%,
M7 0.01%, the reserved tracks taken out).

The worst ten paths at the slow corner all start at one soft-read select
copy and end in the capture registers of lane 5::

    Endpoint (lane 5)                                  Slack (ps)
    gen_lane[5].u_lane/capture_entries[40]$_DFF_P_/D   -11.96
    gen_lane[5].u_lane/capture_entries[34]$_DFF_P_/D   -11.84
    gen_lane[5].u_lane/capture_entries[28]$_DFF_P_/D   -11.65
    gen_lane[5].u_lane/capture_entries[64]$_DFF_P_/D   -11.04
    gen_lane[5].u_lane/capture_entries[16]$_DFF_P_/D   -11.01
    gen_lane[5].u_lane/capture_entries[46]$_DFF_P_/D   -10.81
    gen_lane[5].u_lane/capture_entries[88]$_DFF_P_/D   -10.36
    gen_lane[5].u_lane/capture_entries[38]$_DFF_P_/D     1.00
    gen_lane[5].u_lane/capture_entries[26]$_DFF_P_/D     1.80
    gen_lane[5].u_lane/capture_entries[22]$_DFF_P_/D     3.55

The select drives about 20 multiplexers in the ingress block, whose output
crosses the die to the north-east tile (190 ps in three wire buffers) and
then runs through the lane's majority and adder logic in the same cycle.
That is an RTL matter (a register at the lane's input, or the soft-read
select copied nearer to each pair) rather than one for the flow.

Unchecked: the functional SDC counts the macros' Liberty cells and expects
two, while the flow loads both corners and finds four, so ``flow/flow.sdc``
relaxes that count at run time. Drop, routing and clock tree were not run.
