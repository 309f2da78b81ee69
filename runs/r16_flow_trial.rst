r16: the 1.1 flow's first whole run
===================================

.. figure:: img/r16_route.png

   The final layout of round B, after its hold ECO (clock nets and
   macros; signal wires and fill hidden).

Run r16 is the first whole run of the flow for release 1.1: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit ``b73453d`` at a new
path, with build/ linked to an empty folder, on 12 threads. It is not
release 1.1's first run, because its hold ECO ran three times, on three
commits:

- round A at ``b73453d``, stopped during its route, when its first line
  showed that it read SS setup 40 ps under the one-corner judgement of its
  own input;
- round B at ``640ff44``, which routed, was judged, and failed sign-off
  on FF hold of the soft-read inputs (-7.3 ps);
- round C at ``70095ee``.

Before rounds B and C the clone was moved forward to the commit named,
whose changes touch only the ECO, its judgement and the Makefile's ECO
stages (``flow/eco.tcl``, ``flow/port_reference.tcl``,
``flow/eco_judge.tcl``). No file read before the ECO changed, so make
kept every stage through the clock trim. The round's own database and
judgement files were moved out of the results folder before round C.

Through the clock trim
----------------------

=====================================  ========  =======  ====================================================
Step                                   Ended     Took     Figures
=====================================  ========  =======  ====================================================
start                                  04:48:20
synthesis, floorplan                   04:49:53  2 min    52,909 cells
placement                              04:56:00  6 min
clock tree and its repair              05:09:03  13 min   clock rule on 225 nets, 190 M1 and M2 spacings at the layer's own
global route                           05:12:20  3 min    overflow 0
detailed route                         06:06:11  54 min   markers 14,304, 1,341, 595, 2, 2, 0; 31.7 GB at most
fill, final report                     06:14:06  8 min
clock trim                             06:16:36  2 min    0 swaps; ``axi_clk`` 13.3 ps after its ``clk`` registers at SS, -16.0 ps at FF
=====================================  ========  =======  ====================================================

The global route and the detailed route repeat the trial of the rule in
run record "r15: where the hold ECO's margin went", marker for marker. The
tree step's own figures (the SRAMs 87.7 to 107.0 ps ahead at SS and 49.8
to 63.9 ps at FF after its repair) are those of the tree's session, with
the SDC's compromise reference register.

How the ECO reads port budgets
------------------------------

Every session below times the clock trim's output with the flow's
extraction (``6_final_flow.spef``); the figures are worst slacks in ps.
A one-corner session is what ``flow/eco_judge.tcl`` runs.

==============================================================  ========  =======  ========  =======
Session                                                         SS setup  SS hold  FF setup  FF hold
==============================================================  ========  =======  ========  =======
one corner each, SDC before parasitics (judgement as it was)    +24.19    -6.60    +157.01   -5.59
both corners, the SDC's compromise register                     +28.46    -13.48   +187.61   -19.40
both, ``port_reference.tcl`` of ``b73453d`` (round A)           -15.5     +10.6    +157.0    -5.6
both, one register for both corners, midway arrivals            +17.79    +2.60    +159.74   -5.59
both, one tree pin, midway arrivals                             +27.66    -3.14    +161.65   -5.59
both, one tree pin, late arrival for -max, early for -min       +24.19    -6.61    +158.32   -5.59
one corner each, parasitics before SDC (as sign-off reads)      +15.80    -4.39    +176.40   -10.05
both, ``70095ee`` (round C)                                     below
==============================================================  ========  =======  ========  =======

Three faults showed in turn:

1. OpenSTA keeps one input delay for each port and clock edge, with one
   reference pin. ``port_reference.tcl`` of ``b73453d`` set ``-max`` on
   the register that sign-off picks at SS and ``-min`` on the one that it
   picks at FF, and the second call moved both sides onto the FF
   register. SS setup then read 40 ps low and SS hold 17 ps high, so round
   A repaired setup on ``dec_ready`` that was not failing and would have
   left SS hold at -6.6 ps. It was stopped 18 minutes in, during its
   route, and its log was overwritten by round B; its lines above were
   read before that.
2. With one reference pin for both corners the budgets can be moved by
   one number only. No register's SS arrival less its FF arrival came
   nearer than 7.8 ps to what the two sign-off registers give, so the
   script now also looks at the pins of the tree's buffers
   (``clkbuf_6_8__f_clk_regs/A`` came within 0.02 ps). And OpenSTA counts
   a ``-max`` budget from the reference pin's late arrival and a ``-min``
   budget from its early one, which differ by the SDC's 5% cell derates
   (at the SS register 341.0 ps early, with a midway arrival of 364.3 ps), so the moves are counted
   on late and early arrivals. That form (``640ff44``) reads what the
   one-corner judgement reads, to 0.01 ps.
3. Sign-off reads the parasitics before the SDC (the timing script that it
   writes for each corner), and
   the judgement and ECO read the SDC first, so the SDC picked its
   reference registers on unextracted arrivals. The FF register picked
   that way (``gen_lane[0].u_lane/capture_entries[53]``) stands 18.4 ps
   after the extracted FF mean, and sign-off's
   (``u_check_store/gen_row[3].u_check_row/window_low[24]``) near it.
   Round B, judged the old way, read +8.3 ps at FF where sign-off read
   -7.3 ps. Commit ``3df4d1f`` reads the parasitics first in both; the
   judgement of round B's database then gave sign-off's figures exactly
   (FF hold -7.25 ps, 102.7 ps in all; SS setup +18.63 ps). The same
   order is the likely cause of the 8.0 ps of setup on ``dec_ready``
   that r15 left untraced, so the ECO's setup guard went from 18 to
   14 ps (``70095ee``): sign-off's 10 ps plus the worst loss that r15
   measured through an ECO route, rounded up.

Each round now stops unless its session reads setup and hold at SS and
hold at FF within 0.05 ps of the one-corner judgement of its input
(``ECO_AGREE``, commit ``70cae6b``). With a planted judgement 1 ps off at
SS setup it stopped as it should::

    [INFO FLW-0982] before the ECO, slow: setup WNS 24.2 TNS 0.0, hold WNS -6.6 TNS -12.1 ps
    [INFO FLW-0982] before the ECO, fast: setup WNS 158.3 TNS 0.0, hold WNS -5.6 TNS -65.6 ps
    [ERROR FLW-0943] slow max slack 24.19 ps in this session, 25.19 ps in the judgement planted.judge

Round B
-------

Round B (``640ff44``, ECO from 06:52 to 07:33, judgement to 07:37) read
the parasitics after the SDC:

=========================================  =========================================
Before the ECO (its session)               SS setup +24.2, SS hold -6.6, FF hold -5.6 ps
Repair                                     no setup repair; 353 endpoints under 10 ps, 230 hold buffers
Legalization and reroute                   383 cells new, resized or moved; 765 nets
ECO route markers                          363, 45, 37, 0 (4 iterations), rule not lowered
After the ECO (its session)                SS setup +24.5, SS hold +12.2, FF hold +8.3 ps
Judgement, SDC first                       SS +24.52 / +12.19, TT +100.39 / +14.87, FF +157.30 / +8.28 ps
Round 2                                    not run (8.28 ps at or above 6)
=========================================  =========================================

The whole sign-off run then ended::

    FAIL  rebuilt      0 of 9 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.007252 ns (at least 0), sr_data[7] to u_sr_ingress/data_pin[7]$_DFF_P_/D; 27 of 20535 endpoints miss, by 0.1027 ns in all
            fail hold/shift/FF: -0.007252 ns (at least 0), sr_data[7] to u_sr_ingress/data_pin[7]$_DFF_P_/D; 27 of 20535 endpoints miss, by 0.1027 ns in all
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` fails as expected on a layout other than 1.0's (review row
R23). Every other item passed: routing (0 router markers, 0 opens of
59,747 nets, 0 shorts), DRC (0 markers beyond stock), LVS, IR drop 1.31%
on VDD and 1.22% on VSS, clock slew 37.0 ps at TT, port registers within
37.4 ps of the mean, power 87.7 mW. Setup was +18.6 ps at SS (``dec_ready``
to ``u_dec_egress/skid0_data[26]``), and hold +17.1 ps at SS and +4.9 ps
at TT (``sr_valid`` to ``u_sr_ingress/valid_pin``). Every project script
passed: stage slack 104.48 and 56.94 ps, fanout, SLVT 13.2% of 57,693
cells, latency, floorplan, 16 scan chains, unit benches, four-state
reset on the RTL and the final netlist, and the clock spacing check::

      layer   rule um    shapes  rule shapes  violations  net pairs  shorts  closest um
      M1            -    179491                 not held
      M2            -    844762                 not held
      M3        0.036    677743         4224           0          0       0       0.037
      M4        0.048    105112         4433           0          0       0       0.050
      M5        0.048     15598         2195           0          0       0       0.050
      M6        0.064      2907           41           0          0       0       0.082
      M7        0.064         3            0           0          0       0      >0.128
    clock_spacing: PASS

On the final report's extraction the SRAMs stood 90.1 to 111.6 ps ahead
of their flops at SS and 45.9 to 70.9 ps at FF. The picture above is
round B's layout.

Round C
-------

Round C (``70095ee``) is the ECO as it now stands: parasitics before the
SDC, one tree pin for each clock's port budgets, a 10 ps aim, a 14 ps
setup guard, the agreement stop, and the judgement at SS, TT and FF
alone, on the parasitics first. Make judged the clock trim's output at SS
and FF on the flow's extraction first (08:14 to 08:17, run beside round
B's sign-off).

=====================================  ============================================  ============================================
                                       Round 1 (6_1_fill_eco1.odb)                   Round 2 (6_1_fill_eco2.odb)
=====================================  ============================================  ============================================
Input, parasitics                      6_1_fill_clock.odb, flow's extraction         6_1_fill_eco1.odb, its judgement's extraction
Reference pins (FLW 947)               ``clk`` from ``u_dec_egress/skid1_data[2]``,  ``clk`` from ``u_check_store/gen_row[2]...``
                                       residual 0.000 ps                             ``bank1_group[24]``, residual 0.002 ps
Agreement with the judgement           within 0.05 ps                                within 0.05 ps
Before (session)                       SS setup +15.8, SS hold -4.4, FF hold -10.0   SS setup +18.7, SS hold +17.2, FF hold +3.6
Aim, setup guard                       10 ps, 14 ps                                  12.4 ps (6 + 10 - 3.59), 14 ps
Setup repair                           none (no endpoint under 14 ps)                none
Hold repair                            436 endpoints; 492 new cells                  420 endpoints; 394 new cells
                                       (487 ``hold*``; RSZ-0032 printed 254)         (351 ``hold*``; RSZ-0032 printed 56)
Nets routed again                      983                                           787
ECO route markers                      487, 55, 48, 0 (4 iterations)                 414, 65, 61, 0 (4 iterations)
After (session)                        SS +15.8 / +14.7, FF hold +3.9                SS +18.6 / +17.2, FF hold +12.0
Judged SS setup / hold                 +18.65 / +17.18                               +16.55 / +15.18
Judged TT setup / hold                 +131.80 / +14.87                              +130.31 / +15.07
Judged FF setup / hold                 +176.47 / +3.59 (2 endpoints under 6)         +177.46 / +12.14 (0 under 6)
Minutes (ECO, judgement)               42, 4                                         39, 4
=====================================  ============================================  ============================================

Round 1 lost 6.4 ps of its 10 ps aim at FF through its route, on a
soft-read input: ``sr_data[41]`` to ``u_sr_ingress/data_pin[41]``, through
the ECO's buffers ``hold7316``, ``hold5723`` and ``hold5724`` and the port
buffer ``input608`` (+3.6 ps). Round B had lost 1.7 ps and release 1.0's
route at most 3.75 ps on internal endpoints (r15), so a 10 ps aim does
not cover a port path's route. Round 2 aimed at 12.4 ps and lost 0.3 ps.
After round 2 the session read SS setup 2.0 ps above the judgement
(18.6 against 16.55 ps), since its reference pins were counted before
the route.

Round C's database became the final layout, and the whole sign-off run
(10:12 to 10:40) ended::

    FAIL  rebuilt      0 of 9 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` fails only because the committed views are release 1.0.1's
(review row R23); every other item passed, with these figures:

================================  ==================================================  ===================================================
Figure                            Round C (r16)                                       r13 (release 1.0)
================================  ==================================================  ===================================================
Setup, SS                         +16.55 ps, ``dec_ready`` to ``skid0_data[26]``      +16.44 ps, the same path
Setup, TT / FF                    +130.3 / +177.5 ps                                  +130.4 / +176.4 ps
Hold, SS                          +15.18 ps, ``scan_in[7]`` to a check-store bank     +16.62 ps
Hold, TT                          +15.08 ps, the same path                            +11.35 ps
Hold, FF                          +12.15 ps, check-store row 0 bank to bank           +4.47 ps
Hold in ``shift``                 the same as in ``func``                             the same as in ``func``
Setup in ``shift``, SS            +488.3 ps                                           +487.8 ps
Router markers                    0; 0 opens of 60,250 nets                           0; 0 opens of 59,677 nets
DRC beyond stock, LVS             0 (52,971 stock markers), passes                    0 (52,887), passes
IR drop VDD / VSS                 1.31% (9.17 mV) / 1.23%                             1.31% / 1.22%
Clock slew at TT, port registers  37.0 ps; 37.4 ps from the mean (limit 47.15)        37.6 ps; 37.0 ps
Insertion, ``clk`` SS / TT / FF   369.7 / 280.1 / 229.3 ps                            369.8 / - / 229.5 ps (flow extraction)
Insertion, ``axi_clk``            380.3 / 275.7 / 214.1 ps                            380.5 / - / 214.3 ps (flow extraction)
Cells placed, cell area           58,196 (886 from the ECO), 8,381 um2                57,623 (313 from the ECO), 8,340 um2
Wire length                       496,768 um                                          496,751 um
Power at TT                       87.75 mW                                            87.70 mW
================================  ==================================================  ===================================================

Project scripts on the final layout: stage slack 104.42 and 58.26 ps,
fanout (placed and final), SLVT 13.0% of 58,196 cells, latency 5 cycles,
floorplan, 16 scan chains of 580 and 581 flops in 91 s, the clock spacing
check (M3 to M6 at 0.037, 0.050, 0.050 and 0.082 um at the closest,
against the rule's 0.036, 0.048, 0.048 and 0.064; 0 pairs under it), the
unit benches and the four-state reset on the RTL and the final netlist:
all passed. The SRAM offsets were read on round B's layout only (the
ECO touches no clock net); sign-off's ``clocks`` and ``macros`` items
passed on round C's.

``make views-check`` on round C's views (10:43 to 10:54, 4 threads)::

    check_abstract: PASS
    trial_top: PASS
    trial_sdc: worst max slack 1.6 ps, worst min slack 6.6 ps        (func, SS)
    trial_sdc: worst max slack 490.1 ps, worst min slack 6.6 ps      (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_awready setup), bound 15 ps
    trial_sdc: worst max slack 167.1 ps, worst min slack -1.4 ps     (func, FF)
    trial_sdc: worst max slack 677.7 ps, worst min slack -1.4 ps     (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

Every check passed as written, but the two-copy trial at FF reads
-1.4 ps of hold, under the 0 ps that release 1.1 asks of it (1.0: +0.2
ps). ``trial_sdc.tcl`` passes on constrained endpoints and does not bound
slack, so this is a miss that the check itself does not show. The trial
read 1,948 of 121,214 driver pins without parasitics (the copies' port
wires, a known limit of ``read_spef -path`` in the integration note), and
the worst path was not reported or traced in this session.

What r16 shows and what it does not
-----------------------------------

- On the ECO as it stands, every hold figure is at least +12.1 ps at SS,
  TT and FF in both modes, and SS setup +16.55 ps, in sign-off.
  Sign-off and the round's judgement agreed to 0.01 ps at every corner.
- The two-copy trial of the hand-off SDCs at FF reads -1.4 ps of hold,
  against at least 0. Traced in the next session (below): a fault of the
  trial, not of the views.
- It needed both rounds. Round 1's route took 6.4 ps of the 10 ps aim
  back on a soft-read input; round 2, aiming 2.4 ps higher, kept 12.1.
- r16 is not a clean run of one commit: the stages through the clock
  trim ran at ``b73453d`` and the ECO at ``70095ee``, with round B's
  files moved out by hand. Release 1.1's first run must be a clean
  ``make signoff SIGNOFF_ARGS=--record`` of one commit, from an empty
  build folder, and its views, figures and documents are committed from
  that run, not from r16. The views of r16 were written (``make
  signoff`` writes them) but are not committed, and release 1.0.1's
  views stay under views/.
- ``make signoff`` from the empty folder would take about 4 h on this
  flow with both rounds: 1 h 28 min to the clock trim, 1 h 29 min for the
  two rounds and their judgements, and about 45 min for the final report,
  GDS, views, sign-off run and scripts.

Later findings: the two-copy trial's -1.4 ps
--------------------------------------------

The next session reported the worst hold path of the trial on r16's
views (``func``, FF; sta with ``trial_sdc.tcl`` and ``report_checks
-path_delay min``) and timed the same path in a session that reads the
layout, SPEF and SDC in sign-off's order:

=============================  =================  =================
``u_axi_regs/wdata_pin[2]``    trial (as it was)  block alone
to ``scan_out[15]``, FF
=============================  =================  =================
``scan_out_buffer_15/Y``       251.37 ps          253.88 ps
wire to the port               0.00 ps            200.92 ps
required                       252.78 ps          252.78 ps
slack                          -1.41 ps           +202.02 ps
=============================  =================  =================

In ``func`` ``scan_out[15]`` carries the last flop of chain 15, an
``axi_clk`` register, against the soft-read budget on ``clk``. Its port
buffer sits about 320 um from the pin (9.0 kOhm and 42 fF of wire), and
the block's own timing gives the wire 200.9 ps at FF. In the trial,
``read_spef -path`` put each port net's parasitics on the trial top's
net but its port node on the copy's pin (``u0/scan_out[15]``), where the
timer looks for the top port: the output wire then adds no delay to the
port, and an input port is a driver outside its net's parasitics. The
shared clock ports had the same fault. The trial's -1.4 ps, and 1.0's
+1.4 ps SS setup and +0.2 ps FF hold, were read that way.

Commit ``51289ad`` gives each copy its own clock ports and writes each
port net of the block again for each copy on the trial top's net, with
the top port as its node (``flow/views/trial_spef.tcl``); the trial now
stops on a top port outside its wire's parasitics and on negative worst
slack (review row R25). It was seen failing with the port wires not read
(``top port u0_axi_clk is outside its wire's parasitics``) and with a
planted ``-min`` input delay of 150 ps on ``sr_data[7]`` (``negative
worst slack: min -42.6 ps``). On r16's views it reads::

    trial_sdc: 249 port wires of the block on each copy; 70 top ports without one
    trial_sdc: worst max slack 16.6 ps, worst min slack 15.2 ps      (func, SS)
    trial_sdc: worst max slack 488.3 ps, worst min slack 15.2 ps     (shift, SS)
    trial_sdc: worst max slack 177.5 ps, worst min slack 12.1 ps     (func, FF)
    trial_sdc: worst max slack 670.9 ps, worst min slack 12.1 ps     (shift, FF)

which are sign-off's figures for r16 (+16.55 / +15.18 ps at SS, +12.15 ps
FF hold). Both paths traced above (``scan_out[15]`` and ``sr_data[7]``,
+22.18 ps) read the same in the trial and in the block alone. The 70
top ports are the 35 block inputs without a port net (unused AXI address
and write-data bits). The trial was run on r16's views only; the views
of release 1.1 get it from ``make views``.

