r02: scan enable with an input delay
====================================

Run r02 repeated r01 from the same netlist with ``scan_en`` constrained
(input delay 0 against the mean clock arrival). The enable was now timed,
but setup at the slow corner was worse than before, at -738 ps.

Cause
-----

The resizer repaired the slew of the 9,000-load enable net by stringing
buffers one after another, each taking 20 to 30 enables and the next
buffer::

    Fanout     Cap    Slew   Delay    Time   Description
         8   16.21   50.24   27.55   27.55 v scan_en (in)
        26   35.60   33.69   47.63   75.18 v wire7374/Y (BUFx24_ASAP7_75t_L)
        24   34.80   33.55   63.38  138.56 v load_slew7372/Y (BUFx24_ASAP7_75t_L)
        ...
        31   37.99   33.25   56.44 1400.30 v load_slew7278/Y (BUFx24_ASAP7_75t_L)

Such a chain is legal for slew and capacitance but is a timing path of 1.5
ns. Setup repair comes only after the clock tree in this flow, and
rebuffering 9,000 loads there is slow.

Fix
---

``scan_stitch.tcl`` now builds the enable tree itself, since it already
knows where the flops of each chain lie: one ``BUFx12f`` trunk buffer for
each chain, at the chain's centre, and one ``BUFx4f`` leaf buffer for every
24 consecutive flops of the chain. The port then drives 16 trunks (plus the
clock gates' test enables), and no net carries more than 24 enables.

=========================  ==========  ==========
Figure                     r01         r02
=========================  ==========  ==========
Setup WNS, SS (ps)         -650.6      -738.3
Setup TNS, SS (ps)         -967,255    -858,745
Setup WNS, FF (ps)         -99.6       -169.9
Setup WNS, SS, func (ps)   -14.3       -56.2
Hold WNS, FF (ps)          -14.2       -14.0
Cells                      63,613      63,609
=========================  ==========  ==========

The functional figures (``scan_en`` held at 0) moved by 42 ps between the
two runs, with no change to the netlist. The timing-driven placer saw
different critical paths in the two runs; the shift was not examined
further.

Overflow of a global route was 0 in both runs (M2 15.3%, M3 16.0%).
