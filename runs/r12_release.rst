r12: the release rebuild from a fresh clone
===========================================

.. figure:: img/r12_route.png

   The final layout of the release rebuild, after the hold ECO (clock nets
   and macros; signal wires and fill hidden). It equals r11's picture byte
   for byte.

Run r12 is the release run of block 1.0 on commit ``46ec15b``: a fresh
clone placed beside the locked limits, with build/ linked to an empty
folder, and ``make release``, which is

1. ``make signoff SIGNOFF_ARGS=--release``: every flow stage from
   synthesis to the routed layout, the clock trim, the hold ECO, the final
   report, the GDS, the hand-off views, the whole sign-off run with the
   release bars, and the project's own scripts;
2. ``make views``: the views' checks (the views were written in step 1);
3. ``make release-sums``: sizes and SHA-256 of the GDS, the SPEF files and
   the kept views.

So the release sign-off run comes inside ``make signoff``, on the views
that it has just written, and the views' checks follow it; they read the
same database and views.

The sign-off run ended::

    FAIL  rebuilt      7 of 9 items passed, 2 s
            fail views/ldpc_decoder.v: differs from build/views/ldpc_decoder.v
            fail views/ldpc_decoder.pg.v: differs from build/views/ldpc_decoder.pg.v
    SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every other item passed, ``lock`` among them (the clone stood beside the
locked limits), and so did every project script; ``make signoff`` then
stopped on the verdict, so steps 2 and 3 were run by hand in the same
clone, with the same commands, right after it. Both passed.

**The release rebuild is therefore not signed off.** Its layout is r11's
(below), and the one miss is in the views: the cause, the fix and a
release-mode sign-off run with the fix follow.

Times
-----

On 12 threads for every flow stage, 4 for the views, ``-j 8`` for
sign-off; the times are those of the files that each step wrote.

==========================================  =========  ===========
Step                                        Ended      Took
==========================================  =========  ===========
start                                       07:20:10
synthesis and floorplan                     07:23:26   3 min
placement                                   07:31:16   8 min
clock tree and its repair                   07:50:47   20 min
global route                                07:55:20   5 min
detailed route (5 iterations)               09:37:14   1 h 42 min
fill and final report (flow extraction)     09:47:33   10 min
clock trim (0 swaps)                        09:50:23   3 min
hold ECO (313 buffers, 4 route iterations)  10:56:59   1 h 07 min
final database and GDS                      11:06:33   10 min
hand-off views                              11:15:50   9 min
whole sign-off run                          12:01:31   46 min
project scripts                             12:02:19   1 min
``make views`` (checks only)                12:20:06   18 min
``make release-sums``                       12:20:08   2 s
==========================================  =========  ===========

``make signoff`` from the empty build folder took 4 h 42 min.

The rebuild repeats r11
-----------------------

At every point the rebuild gave r10's and r11's figures:

============================================  ==============================  ==============
Figure                                        r10 and r11                     r12
============================================  ==============================  ==============
Router markers, iterations 0 to 4             14,320, 1,371, 582, 10, 0       the same
Before the ECO, SS / FF hold WNS (ps)         -13.2 / -19.3                   the same
Hold ECO: endpoints, cells, nets              246, 313, 626                   the same
ECO route markers                             338, 29, 25, 0                  the same
After the ECO, SS / FF hold WNS (ps)          14.2 / 1.9                      the same
Sign-off setup SS / hold FF (ns)              0.016439 / 0.004475             the same
Wire length (um)                              496,751.027                     the same
IR drop VDD / VSS                             1.3091% / 1.224%                the same
Stage slack, stages 2 and 3 (ps)              101.90 / 58.40                  the same
============================================  ==============================  ==============

KLayout's layout comparison (``LayoutDiff`` with ``NoProperties`` and
``SmartCellMapping``) finds r12's GDS equal to r11's; with properties it
finds them different, because the GDS carries net names as properties
(next section). The layout picture is the same file as r11's.

Why the netlist views differed
------------------------------

Yosys names the result of an inlined Verilog function after its source
file with the path as it was read, and the flow reads the RTL by absolute
path. 64 such nets of the check store reach the final database, for
example (with the absolute path of the checkout shown as a placeholder)::

    u_check_store/gen_row[0].u_check_row/gf_multiply$func$<r10's checkout>/rtl/check_row.v:142$11665.$result[0]   (views/ of r11)
    u_check_store/gen_row[0].u_check_row/gf_multiply$func$<r12's checkout>/rtl/check_row.v:142$11665.$result[0]   (r12)

The committed netlist views came from r11's clone, so a checkout anywhere
else writes other names. Replacing the one path by the other in r12's
netlist view gives the committed file exactly; the Liberty, SDC and LEF
views did not change. The flow's ``6_final.v``, its databases, the SPEF
files and the GDS (as net-name properties) carry the same path.

Fix (commit ``c5d48fb``): ``flow/views/names.tcl`` renames those nets in
each views session, with the path cut back to ``rtl/``, before a netlist
or SPEF is written or a SPEF is read against the database; it stops if a
name with a path is left (seen stopping on a copy whose pattern matched
nothing). Written with it, the netlist and both SPEF views from r12's
database in one clone and from r11's database in a clone at a third path
are equal byte for byte, and the
Liberty, SDC and LEF views equal the committed ones. The new
``views/ldpc_decoder.v`` and ``views/ldpc_decoder.pg.v`` are r12's.

The GDS's checksum depends on the checkout's path through the net names
that it carries, so the sums below hold for a rebuild of this layout in a
checkout at r12's path. The flow now renames the same nets right
after the scan flop swap at the floorplan (commit ``4622b25``). The flow
with it, in another clone on 12 threads from synthesis to global route,
gave the same ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and
``5_1_grt.odb`` as r12, written out as DEF, and the same route guides,
once r12's path was cut back in the names (compared with ``cmp``); the
detailed route and later stages have not been run with it.

Views' checks
-------------

``make views`` on r12's database, before the fix (its netlist and SPEF
views carried r12's path in the same 64 names alike, and its Liberty views
equal the ones written after the fix)::

    check_abstract: PASS
    trial_top: PASS
    trial_sdc: worst max slack 1.4 ps, worst min slack 7.0 ps        (func, SS)
    trial_sdc: worst max slack 489.7 ps, worst min slack 7.0 ps      (shift, SS)
    compare_ports: largest difference 4.6 ps (s_axi_rdata[13] setup), bound 15 ps
    trial_sdc: worst max slack 166.0 ps, worst min slack 0.2 ps      (func, FF)
    trial_sdc: worst max slack 676.3 ps, worst min slack 0.2 ps      (shift, FF)
    compare_ports: largest difference 3.4 ps (sr_data[45] setup), bound 15 ps

Every check passed.

Sums
----

``make release-sums`` in the release clone (the GDS with its dates set to
zero; the kept views are those of ``46ec15b``)::

    17547c3765ffcd8082e8ac20e711fc63548dffe77b711370b546780d2824399f    107253236  build/flow/results/asap7/ldpc_decoder/base/6_final.gds
    af3a8265e466b84993ef1c45eca9463234c829c2b58e62a546d30d9b598eb38c    100293134  build/views/ldpc_decoder_ss.spef
    d7bfeb3fd6a6ab46ad5b622b48b7c33decd3fd2b10bf473cd5c3cf0d5933c1b0    100293134  build/views/ldpc_decoder_ff.spef
    e9d5b85e291ba72a2937de7179379d6cc8cc0a43059b3ec1a5ece8463dcad45f       307995  views/ldpc_decoder.lef
    a11581341a8b685cbc3356868adce1e073b878382ea24c907ee4ca76cee8b567       309765  views/ldpc_decoder_ss.lib
    8d9bd446a1e598f2ff8d10d6fc7523a5a05ed3a03725f1a4ff89abcbf4407583       308955  views/ldpc_decoder_ff.lib
    e751aac5f86e52629fc64b3e7739e769c58bc54c41f09f68a6f6dad10fa78f6a        88220  views/ldpc_decoder_func_ss.sdc
    5244c615ec9684be3a09aea5efb58866e837e207a2c97185c69095ffd4239f47        88269  views/ldpc_decoder_func_ff.sdc
    c7bd40abab7c4d952e524a23fc4cdf4b91f891c6dba71d1aa066d2099084ca18        88498  views/ldpc_decoder_shift_ss.sdc
    66570bdcb0e075d9ee506efe8b0a52b020f3441d96d6be561ff598f28cd5bf9c        88498  views/ldpc_decoder_shift_ff.sdc

The netlist views of ``46ec15b`` are left out here, since they are the
ones that failed; the SPEF files above still carry r12's path.

Release-mode sign-off with the fix
----------------------------------

In the release clone, after pulling ``c5d48fb``: ``make views-timing``
wrote the views again from r12's database (12:21:32 to 12:31:12, 64 names
cut back in each session), and then ``signoff run
signoff/ldpc_decoder.toml -j 8 --release`` ended at 13:11:22::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

This is r12's layout, built from an empty build folder, with views written
by a later commit: like r11's trial, it is not the release run, which must
run on the final commit from a fresh clone. The views' checks were not
run again after the fix; the Liberty, SDC and LEF views that they judge
are the same files as before it.

Pending
-------

``signoff/pending`` is empty. The run's one failed item, ``rebuilt``, is
the netlist views' names above. ``frozen``, ``antenna``, ``levels`` and
``faults`` are not applicable, as in r11.

Not done
--------

- No release run has passed from a fresh clone: r12 failed on the netlist
  views, and its commit is not the final one. The next release run starts
  from a fresh clone of the final commit.
- r12's netlist, databases, SPEF and GDS keep the checkout's path in 64
  net names; only its views are cut back to ``rtl/``. So its GDS's SHA-256
  holds for a rebuild at the same path. The flow's renaming at the
  floorplan, which removes the path from all of them, has run only up to
  global route.
- The tag ``v1.0`` is not set.
