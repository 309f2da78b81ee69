r15: where the hold ECO's margin went
=====================================

r15 is no flow run. It reads the databases of the release run r14 (the
layout of releases 1.0 and 1.0.1) to find why the hold ECO, which repairs
to 6 ps, left +4.5 ps at FF in sign-off, and why its own last line read
+1.9 ps. The sessions are ``flow/eco_loss.tcl`` at commit ``68753f2``
(``ECO_LOSS_STEP=repair`` repeats the ECO's repair on its input,
``ECO_LOSS_STEP=routed`` times a routed database), run through ORFS's
``run`` target on 2 threads, with the flow's extraction of each database
and the flow SDC. The ECO's input is ``6_1_fill_clock.odb`` with
``6_final_flow.spef``, and its output ``6_1_fill.odb`` with the final
report's ``6_final.spef``.

Port budgets with both corners loaded
-------------------------------------

The ECO loads SS and FF in one session. Its input reads very differently
there than with FF alone::

    ECO input, SS and FF loaded:  fast: setup WNS 187.6, hold WNS -19.3 ps   (118 endpoints under 0 ps)
    ECO input, FF alone:          fast: setup WNS 157.3, hold WNS -5.7 ps    (28 endpoints under 0 ps)

The 28 internal endpoints read the same in both sessions, to the
hundredth of a ps. The other 90 are port paths, 87 of them into
``u_sr_ingress``. The SDC counts every port budget from the clock pin of
the register nearest the mean arrival at every corner loaded
(``at_mean_arrival``). With both corners it picks
``gen_lane[2].u_lane/gen_weight_copy[0].u_copy_result_weight/q[0]``, whose
FF arrival is 26.5 ps under the FF mean. With FF alone, as sign-off times
it, it picks ``gen_lane[0].u_lane/capture_entries[53]`` at the mean. So
``sr_data[3]`` to ``u_sr_ingress/data_pin[3]`` reads -19.0 ps at FF in the
ECO's session and +7.5 ps in sign-off's. The ECO therefore repaired port
paths for up to 26.5 ps more hold at FF than sign-off asks of them, and
its closing line was such a path::

    [INFO FLW-0982] after the ECO, fast: setup WNS 187.9 TNS 0.0, hold WNS 1.9 TNS 0.0 ps
    (sr_data[43] to u_sr_ingress/data_pin[43]; the ECO's output read with FF alone: hold WNS +4.5 ps)

The flow's extraction with FF alone gives +4.5 ps on the ECO's output,
as sign-off does (0.004475 ns), so the 4.1 ps that the route seemed to
take back at FF is mostly this reading and not the route.

Internal endpoints through the route
------------------------------------

The repair repeated on the ECO's input gives the ECO's result (246
endpoints, hold WNS +6.1 ps at FF in its view). Against the routed output
with FF alone, for the 231 endpoints that the repair left under 10 ps:

===================================  ================
Hold after the route less repaired   ps
===================================  ================
median                               0.00
10th percentile                      -0.14
worst                                -3.75
endpoints that lost more than 1 ps   7
===================================  ================

Every loss is in the data arrival; the required times did not move. The
worst is the path that sets sign-off's FF figure::

    repaired  window_high[8]/QN 4.21 fF 36.81 ps, hold7024 0.71 fF 15.13, hold7391 0.83 fF 10.21  -> slack 8.22 ps
    routed    window_high[8]/QN 3.33 fF 34.65 ps, hold7024 0.59 fF 14.08, hold7391 0.60 fF  9.83  -> slack 4.47 ps

``hold7391`` is the ECO's buffer. The repair read its two nets with
placement estimates, which came out 0.12 and 0.23 fF above the routed
wires. The flop's output net, whose wire the ECO did not take off, read
0.88 fF less after the ECO's route; the route's repair iterations may rip
up nets beside the new cells, but that was not traced. Legalization moved
the 313 new or resized cells little (median 0.27 um, 90th percentile
1.19 um, at most 17.6 um).

What changes for release 1.1
----------------------------

- The ECO session sources ``flow/port_reference.tcl`` before the SDC, so
  that ``-max`` budgets count from the register that sign-off picks at SS
  and ``-min`` budgets from the one it picks at FF. On the ECO's input
  this gives +7.53 ps at FF for ``u_sr_ingress/data_pin[3]``, as FF alone
  does, and +41.87 ps at SS.
- Round 1 aims at 10 ps, which is the 6 ps margin plus the worst loss
  above (3.75 ps), with an 18 ps setup guard, and the written database is
  judged with each corner alone before a second round is considered.
- ``hold_fix`` passed its slack bound to ``find_timing_paths`` converted to
  seconds, which that command converts again, so it found only endpoints
  under 0 ps. It now passes the bound in ps. In 1.0 the fallback never ran,
  since repair_timing left no endpoint under 0 ps.

The round judgement on 1.0's layout
-----------------------------------

``flow/eco_judge.tcl`` (a fresh extraction of the written database, then
one session for each corner alone with the flow SDC), run by make on r14's
``6_1_fill.odb`` in place of a round-1 database, reads::

    judged 6_1_fill_eco1.odb at slow: setup WNS 24.4 TNS 0.0, hold WNS 16.6 TNS 0.0 ps, 0 endpoints under 6 ps
    judged 6_1_fill_eco1.odb at typical: setup WNS 100.3 TNS 0.0, hold WNS 11.3 TNS 0.0 ps, 0 endpoints under 6 ps
    judged 6_1_fill_eco1.odb at fast: setup WNS 157.5 TNS 0.0, hold WNS 4.5 TNS 0.0 ps, 7 endpoints under 6 ps

Hold equals sign-off's at every corner (16.616, 11.349 and 4.475 ps). With
4.47 ps at FF, make would start round 2 aiming at 11.5 ps. Setup at SS
reads 24.4 ps on the path for which sign-off reads 16.4 ps (``dec_ready``
to ``u_dec_egress/skid0_data[26]``), so the ECO's setup guard is 18 ps: the
10 ps that sign-off must keep plus that 8.0 ps. The cause of the setup
difference was not traced.

Clock spacing check
-------------------

``signoff/scripts/clock_spacing.py FINAL TREE`` reads the tree's rule from
``4_cts.odb`` and measures, on every layer where that rule is wider than
the layer's own spacing, the distance from each wire shape of the 225
rule nets to the wires of every other net. On r14's final layout it
fails, as it must for release 1.0's layout (23 s, under 1 GB)::

    95 rules CTS_NDR_0 to CTS_NDR_94: 225 nets in the final database, 225 in the tree
      layer   rule um    shapes  rule shapes  violations  net pairs  shorts  closest um
      M1        0.036    179333         1186           0          0       0       0.039
      M2        0.036    844926         3882         331        104       0       0.018
      M3        0.036    678830         4240           0          0       0       0.037
      M4        0.048    105833         4515           0          0       0       0.050
    clock_spacing: FAIL, the final rules differ from the tree's on M1 M2, 331 shape pairs (104 net pairs) closer than the tree's rule, 0 of them touching

On r14's ``5_route.odb`` it finds 324 pairs (102 net pairs) on M2, all at
0.018 um, most of them at the clock pins' access shapes; the ECO added two
net pairs. With the rule of release 1.1 (double from M3 up, emulated on
copies of r14's databases) it passes, with M3 at 0.037 um against 0.036,
M4 and M5 at 0.050 against 0.048 and M6 at 0.082 against 0.064. A signal
wire planted on M5 0.029 um from ``clk`` makes it fail and name the pair.
The leaf clock nets carry no rule from the tree builder, so the check
treats them as other nets, and it does not measure pin shapes or the
supply grid.

The tree rule of release 1.1 through the first route
----------------------------------------------------

In a scratch clone holding the flow files of commit ``9d51533``, the flow ran from synthesis to
the detailed route with the rule set at the tree step (12 threads). The
tree step reported::

    [INFO FLW-0980] clock rule: 190 M1 and M2 spacings set to the layer's own; 225 nets carry a rule

Global route gave 1.0's congestion table exactly (overflow 0, 603,390 um).
The detailed route went 14,304, 1,341, 595, 2, 2 and 0 markers in six
iterations (1.0: 14,320, 1,371, 582, 10, 0 in five), and the clock
spacing check on its ``5_route.odb`` against its ``4_cts.odb`` passed::

      M1            -    178725                 not held
      M2            -    842624                 not held
      M3        0.036    676492         4224           0          0       0       0.037
      M4        0.048    104802         4433           0          0       0       0.050
      M5        0.048     15547         2195           0          0       0       0.050
      M6        0.064      2898           41           0          0       0       0.082
    clock_spacing: PASS

The run stopped there. No ECO round, sign-off or timing of this route was
run.

Not done
--------

These changes have not yet been through a whole run. The loss figures
come from one layout, and the seven endpoints are too few to bound the
loss of another route.

Later findings
--------------

Run r16 (run record "r16: the 1.1 flow's first whole run") found two
faults in what this record concluded about port budgets:

- ``flow/port_reference.tcl`` as first written set ``-max`` and ``-min``
  on two different reference registers. OpenSTA keeps one reference pin
  for a port's input delay, so both sides counted from the FF register.
  The +7.53 ps at FF above is right; SS was never checked here, and it was
  wrong by tens of ps.
- ``flow/eco_judge.tcl`` read the SDC before the parasitics, and sign-off
  reads the parasitics first, so the two picked different reference
  registers. On r14's layout the hold figures above came out equal to
  sign-off's all the same. On r16's first ECO output the order alone
  moved the judged SS setup from +24.52 to +18.63 ps, so it is the likely
  cause of the 8.0 ps setup difference on ``dec_ready`` above; the
  judgement was not run again on r14's layout.
