r11: the hold ECO routed, and the whole sign-off run passes
============================================================

.. figure:: img/r11_route.png

   The final layout of r11, after the hold ECO (clock nets and macros;
   signal wires and fill hidden).

Run r11 goes on from r10's clean clone. The router's marker report over
the unchanged routed layout showed that every one of the 1,010 markers that
stalled r10's hold ECO lay on a clock net with the tree's double-spacing
rule. ``flow/eco.tcl`` now routes with that rule's M1 and M2 spacing at the
layer's own (commit ``a22bb5f``), and the pending list was emptied again
(``55413bb``). In r10's clone, with those two commits pulled, ``make signoff
SIGNOFF_ARGS=--record`` then ran the clock trim, the hold ECO, the final
report, the GDS, the whole sign-off run and the project's own scripts. It
ended with::

    SIGNOFF PASS ldpc_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every own script passed, so ``make signoff`` exited 0. It started at
03:27 and ended at 05:33 (2 h 06 min) on 12 threads for the flow and
``-j 8`` for sign-off.

What this run is, and is not
----------------------------

The flow stages up to the routed, filled and reported layout are r10's,
made by ``make signoff`` in a fresh clone of ``ca74edb``. Between that commit
and ``55413bb`` only ``flow/eco.tcl``, ``signoff/pending``, the README and
the run records changed (``git diff --stat ca74edb 55413bb``), so make
found every earlier stage up to date and ran from the clock trim on. A clean
checkout of ``55413bb`` is expected to build the same layout, since r10's
route repeated r09's exactly at the same thread count, but no single
uninterrupted ``make signoff`` from an empty build folder has run on that
commit or a later one. Its wall time is estimated as the sum of r10's
2 h 29 min to the reported layout and r11's 2 h 06 min: about 4 h 35 min.
Later commits add the views' write to ``make signoff`` and set the GDS's
dates to zero; neither changes the layout.

``lock`` is not applicable in the clone, which has no locked limits beside
it. ``signoff lock`` in the working copy compares them and passes.

Where the router's markers came from
------------------------------------

A detailed route over ``5_2_route.odb``, the router's own output with no
fill and nothing changed, with a marker report after the second iteration
(``-droute_end_iter 1``)::

    [INFO DRT-0199]   Number of violations = 1010.
    Viol/Layer          M1     M2
    Metal Spacing      518    492
    [INFO DRT-0267] cpu time = 05:52:27, elapsed time = 00:31:19, memory = 27771.52 (MB), peak = 30310.89 (MB)

So neither the fill nor the clock trim made them: the nets of
``5_2_route.odb`` and ``6_1_fill_clock.odb``, written out as DEF, are equal
line for line, and so are the supply nets and the placed cells other than
fill. Every marker names a net that carries one of the 95 ``CTS_NDR_*``
rules (225 nets), which set 36 nm spacing on M1 and M2 against the layers'
18 nm:

=====  =================================  =======
Layer  Between                            Markers
=====  =================================  =======
M2     clock net and a rail                 387
M1     clock net and a rail                 241
M1     clock net and itself                 234
M2     clock net and a signal net            83
M1     clock net and a cell                  39
M2     two clock nets                        19
M1/M2  ``net5178`` (clock) and a rail         6
M2     clock net and a cell                   1
=====  =================================  =======

They sit on the clock nets' short pin-access shapes next to the cells'
rails, where no route can keep 36 nm. The first route let them stand;
read back from a routed database, the router judges the rule on those
shapes too. Sign-off's routing check holds nets with a non-default rule to
the LEF's spacing, and passed on r09's and on r11's layout.

The ECO now sets the M1 and M2 spacing of every such rule to the layer's
own before its detailed route, and keeps the rules from M3 up::

    [INFO FLW-0987] 190 M1 and M2 spacings of 95 clock rules set to the layer's own

A wire that the ECO draws may come to the plain spacing of a clock wire on
M1 or M2; clock wires keep their shapes.

Hold ECO
--------

The clock trim found the crossing 13.3 ps apart and swapped nothing, as in
r10. The ECO read the final report's extraction at both corners::

    [INFO FLW-0982] before the ECO, slow: setup WNS 28.5 TNS 0.0, hold WNS -13.2 TNS -33.5 ps
    [INFO FLW-0982] before the ECO, fast: setup WNS 187.6 TNS 0.0, hold WNS -19.3 TNS -707.7 ps
    [INFO RSZ-0046] Found 246 endpoints with hold violations.
    [INFO FLW-0985] 313 cells new, resized or moved; 626 nets to route again
    [INFO DRT-0199]   Number of violations = 338.     (30 min)
    [INFO DRT-0199]   Number of violations = 29.      (27 min)
    [INFO DRT-0199]   Number of violations = 25.      (1 min)
    [INFO DRT-0199]   Number of violations = 0.       (1 min)
    [INFO FLW-0982] after the ECO, slow: setup WNS 28.8 TNS 0.0, hold WNS 14.2 TNS 0.0 ps
    [INFO FLW-0982] after the ECO, fast: setup WNS 187.9 TNS 0.0, hold WNS 1.9 TNS 0.0 ps

The first iteration's 338 markers (120 M2 and 43 M3 shorts among them) are
the ECO's own wires; the router cleared them in four iterations, 59 min in
all, at a peak of 33.7 GB. The "after" line is an OpenRCX extraction of
the written database in one session with both corners. RSZ-0032 printed
31 hold buffers again; the 313 new cells are the count. The final report
took 6 min 41 s and the GDS 18 s.

Sign-off
--------

Whole run, ``func`` and ``shift`` at SS, TT and FF (report.json of r11):

================  =============================  ==============================
Item              Slack                          Path
================  =============================  ==============================
setup, SS         +16.4 ps                       ``dec_ready`` to ``u_dec_egress/skid0_data[26]``
hold, SS          +16.6 ps                       ``u_ctrl_fanout/bank_enable_q[19]`` to a check-store bank flop's SI
hold, TT          +11.3 ps                       a ``ctrl_fanout`` syndrome-enable copy to check-store row 3
hold, FF          +4.5 ps                        ``window_high[8]`` of check-store row 2 to a ``ctrl_fanout`` write-select copy
setup, ``shift``  +487.8 ps SS                   ``axi_rst_n`` to its reset synchronizer
================  =============================  ==============================

Hold is the same in ``shift`` as in ``func``. Routing: 0 router markers,
0 opens of 59,677 signal nets, 0 shorts (note: nets with a non-default
rule held to the LEF's spacing). DRC: 0 markers beyond the 15 stock rules
(52,887 stock markers), the deck ran on 164 of the die's 816 windows as
sign-off draws them. LVS traced the GDS's metal and vias to the cells' pins
(the kit has no LVS deck). IR drop 1.31% on VDD and 1.22% on VSS. Power
87.7 mW at TT, 57.7 mW of it in the macros. Clock pins: 37.6 ps of slew at
TT, port registers within 37.0 ps of the mean arrival (limit 47.15 ps).

On the final report's extraction (``flow/stage_report.tcl`` with
``REPORT_SPEF``), the SRAMs stand 90.4 to 111.7 ps ahead of their flops at
SS and 46.1 to 71.0 ps at FF; the ECO touched no clock net.

Own scripts, on the final layout and netlist: stage slack 101.9 ps (stage
2) and 58.4 ps (stage 3) at SS; no flop over 23 loads, placed and final;
SLVT 13.2% of 57,623 cells; update latency 5 cycles; floorplan and outline
pass (48.1%, 1.500:1, 1,763 reserved M7 tracks open); scan shift through
16 chains of 580 and 581 flops with one lockup latch in 68 s; unit benches
and the four-state reset run on the RTL and on ``6_final.v``.

Views and a release-mode trial
------------------------------

``make views`` on r11's final database (commit ``55413bb`` in the same
clone, 4 threads, 22 min) wrote the views and passed every check: the
abstract against the reserved M7 tracks, the two-copy trial top, the
hand-off SDCs on two copies (worst setup and hold +1.4 and +7.0 ps at SS,
+166.0 and +0.2 ps at FF in ``func``) and the Liberty views against flat
timing (largest difference 4.6 ps at SS, ``s_axi_rdata[13]`` setup, and
3.4 ps at FF, ``sr_data[45]`` setup). The small views went under
``views/`` with ``[[rebuilt]]`` entries (commit ``eda2903``). A second
write of the views from the same database gave the same eleven files
byte for byte.

With those entries, ``signoff run signoff/ldpc_decoder.toml --release``
on the same layout and views, in the same clone at commit ``c04959a``,
ended in 40 min::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Sizes and SHA-256 (``make release-sums``; the GDS with its dates set to
zero by ``flow/gds_dates.py``, which later GDS steps do themselves), for
comparison with the release rebuild::

    ca272e22a40946fd06860f3759fe9e26a54f8c728ddb0d5020cca5bfb1795400    107257286  6_final.gds (dates zeroed)
    056472abad53574d1c8e90dc117f24bd7d3fa46c2d61124c45c0fc855b322cad    100293646  build/views/ldpc_decoder_ss.spef
    334bd1d39d2374f0d6f0f3aa5d053e03b62c12d28a4df4fb8c663ca8f27b9a7b    100293646  build/views/ldpc_decoder_ff.spef
    f8b07c7c1292b66f3ceac924a13e3797e5a5561e14cbd4a1ff4dbda7c48f16cd     15756541  views/ldpc_decoder.v

It is a trial and not the release run, which must start from a fresh
clone with an empty build folder; ``lock`` was not applicable because the
clone has no locked limits beside it.

Internal hold margin
--------------------

The ECO repairs to 6 ps at both corners on the final report's extraction,
for the 4 to 6 ps by which flat timing of a top reads hold inside an
ASAP7 block worse than the block alone. Sign-off's extraction, each corner
alone, leaves +4.5 ps at FF and +16.6 ps at SS: the FF margin is 1.5 ps
short of the 6 ps that the ECO aimed at. The integration note gives the
signed-off figures.

Before and after
----------------

=================================  ==========================  ==========================
Figure                             r09 (before the ECO)        r11
=================================  ==========================  ==========================
Cells (synthesis / routed)         52,909 / 57,310             52,909 / 57,623
Hold buffers (tree and ECO)        2,003                       2,316 (313 from the ECO)
Clock buffers                      1,034                       1,034
Router markers                     0                           0 (ECO route, four iterations)
DRC beyond stock, LVS              1 (V7.M7.EN.1), passes      0, passes
Setup, SS / TT / FF (ps)           +16.6 / +130.5 / +176.2     +16.4 / +130.4 / +176.4
Hold, SS / TT / FF (ps)            -3.4 / -5.9 / -10.3         +16.6 / +11.3 / +4.5
SRAMs ahead at SS / FF (ps)        90.4-111.7 / 46.1-71.0      90.4-111.7 / 46.1-71.0
Stage slack, stages 2 and 3 (ps)   102.9 and 57.1              101.9 and 58.4
SLVT share                         13.2%                       13.2%
Wire length                        496,589 um                  496,751 um
Verdict                            SIGNOFF FAIL                SIGNOFF PASS
=================================  ==========================  ==========================

Not done or not run
-------------------

- No uninterrupted ``make signoff`` from an empty build folder on the final
  commit: r11 resumed r10's clean clone, as above.
- The FF hold margin inside the block is +4.5 ps at sign-off, under the
  6 ps that the ECO aims at on the flow's extraction.
- Sign-off's DRC deck ran on 164 of 816 windows, as it draws them.
- The hold ECO's detailed route still sweeps the whole die, 30 min an
  iteration for the first two.
