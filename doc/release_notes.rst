Release notes, LDPC decoder block
=================================

``ldpc_decoder`` is the four-lane decoder of the (2048, 1792) GF(16) code
on ASAP7 at 1.06 GHz, 338.364 x 232.74 um with its ten SRAMs, built from
the frozen RTL of commit ``5a67387``. Release 1.0 was its first hand-off to
the controller's team, release 1.0.1 replaced it, and release 1.1 replaces
1.0.1.

Releases
--------

======== ================================ ============ ===========================================
Release  Commit                           Release run  Result
======== ================================ ============ ===========================================
1.0      ``71a87ad``, record ``0849436``  r13          ``SIGNOFF PASS``, 30 items, in r13. A clean
                                                       rebuild of ``0849436`` at a second path
                                                       failed ``rebuilt`` on the line order of two
                                                       SDC views.
1.0.1    ``026eb8a``                      r14          ``SIGNOFF PASS``, 30 items, with
                                                       ``rebuilt`` 9 of 9.
1.1      ``fcb15cc``                      r18          ``SIGNOFF PASS``, 30 items, with
                                                       ``rebuilt`` 9 of 9 and ``record`` 17 of
                                                       17; the same files and figures as the
                                                       first run r17 (``51289ad``).
======== ================================ ============ ===========================================

Release 1.1 is the signed-off release. Release 1.0.1 has the layout of
1.0, and its hand-off SDCs carry the same lines in a fixed order; it stays
buildable from its commit. No release is tagged in the repository: a
clone of it shows no tag.

Release 1.1
-----------

Release 1.1 keeps the frozen RTL, outline, macro tiles and constraints of
1.0 and changes the layout from the clock tree on: one clock rule for
every route (the layer's own spacing on M1 and M2, double from M3 up),
never lowered, with a check of the project's own that no signal wire sits
under it; and a hold ECO of up to two rounds that leaves at least 6 ps
inside the block at SS, TT and FF. Its first run r17, ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of ``51289ad``, read in
sign-off:

- Setup +16.55 ps at SS, +130.31 at TT, +177.46 at FF in ``func``; hold
  +15.18, +15.08 and +12.15 ps in ``func`` and ``shift``; ``shift`` setup
  +488.3 ps at SS.
- 58,196 cells (886 from the ECO; 52,909 after synthesis), 13.0% SLVT,
  496,768 um of wire, no router marker, no DRC marker beyond the stock
  rules, 0 signal wires under the clock rule on M3 to M7.
- Static IR drop 1.31% on VDD and 1.23% on VSS; 87.75 mW at TT.
- The two-copy trial of the hand-off SDCs at +15.2 ps of hold at SS and
  +12.1 ps at FF (review row R25 corrected the trial).

Its views are under ``views/``. Its release run r18, ``make release`` in a
fresh clone of ``fcb15cc``, the commit that holds those views and r17's
recorded figures, with an empty build folder, ended ``SIGNOFF PASS
ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults``
with the release bars, in 2 h 39 min. ``lock``, ``rebuilt`` (9 of 9) and
``record`` (17 of 17) are among the 30, and every project script and views
check passed. Its figures equal r17's above, and its GDS, both SPEF files
and the kept views have r17's SHA-256 (run record "r18: the release run of
block 1.1").

Release 1.0.1
-------------

Release 1.0 was rebuilt as a new user would, from a fresh clone of
``0849436`` at a second path on another machine, with an empty build
folder, and ``make release`` on 12 threads. Every stage repeated r13. The
detailed route went 14,320, 1,371, 582, 10 and 0 markers, and the ECO route
338, 29, 25 and 0. The sign-off figures equal r13's, every project script
passed, and the GDS and both SPEF files have r13's SHA-256. The sign-off
run itself failed on one item::

    FAIL  rebuilt      7 of 9 items passed, 1 s
            fail views/ldpc_decoder_func_ss.sdc: differs from build/views/ldpc_decoder_func_ss.sdc
            fail views/ldpc_decoder_shift_ss.sdc: differs from build/views/ldpc_decoder_shift_ss.sdc
    SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The two files differed in line order alone. ``write_sdc`` lists the
lib-cell derates of the two SRAMs in the order of the cells in memory, so
the rebuild put ``fakeram7_256x256`` after ``fakeram_256x128`` where
``views/`` had it before. The committed views of 1.0 already had the two in
different orders at SS and at FF. Since ``make release`` stops at a failed
verdict, ``make views`` and ``make release-sums`` did not run there. 1.0 was
signed off on runs in which that order happened to match.

In 1.0.1 the hand-off SDC script writes every run of lines whose order
carries no meaning (derates, port delays, loads, driving cells, clock
uncertainties and exceptions) in a fixed order, by object and then by line
(``flow/views/sdc_order.tcl``). It stops where two lines of such a run set
the same thing, since the order would then decide which one holds. The
constraints are unchanged. ``make test-views``, a CI step, checks that the
kept SDC views are in that order and that eight shuffles of each give them
back. The layout is that of 1.0.

Its release run r14, ``make release`` in a fresh clone of ``026eb8a`` at
another path with an empty build folder, ended ``SIGNOFF PASS
ldpc_decoder: 30 passed; not applicable: frozen, antenna, levels, faults``
with the release bars. ``lock``, ``rebuilt`` (9 of 9) and ``record`` (17
of 17) are among the 30, and every project script and views check passed.
Its figures are r13's, and its GDS and both SPEF files have r13's SHA-256.
The views written from r14's layout in a third clone equal the kept ones
byte for byte (run record "r14: the release run of block 1.0.1").

Views
-----

The small views are kept under ``views/``, and every whole sign-off run
checks that a rebuild gives the same files. The GDS and SPEF files are not
kept; the release record gives their size and SHA-256.

================================  ==================================================
File                              Contents
================================  ==================================================
``ldpc_decoder.lef``              Abstract: signal pins, M9 supply pins, M1 to M7
                                  blocked by shape, M8 blocked, reserved M7 tracks
                                  open
``ldpc_decoder_ss.lib``           Timing model at SS, ``func`` mode
``ldpc_decoder_ff.lib``           Timing model at FF, ``func`` mode
``ldpc_decoder.v``                Final netlist
``ldpc_decoder.pg.v``             Final netlist with supply pins, for the top's LVS
``ldpc_decoder_func_ss.sdc``,     Hand-off constraints of each mode and corner,
``ldpc_decoder_func_ff.sdc``,     with plain numbers, lines in a fixed order
``ldpc_decoder_shift_ss.sdc``,
``ldpc_decoder_shift_ff.sdc``
``6_final.gds`` (not kept)        Layout, the SRAMs as empty cells
``ldpc_decoder_ss.spef``,         Parasitics of the routed block
``ldpc_decoder_ff.spef``
(not kept)
================================  ==================================================

How each view is made and checked, the pins, clocks, budgets and supply
feeds are in the Integration of the LDPC decoder block.

Figures of run r11
------------------

The release runs r13 and r14 gave the same figures.

- Setup +16.4 ps at SS, +130.4 at TT, +176.4 at FF in ``func``; hold
  +16.6, +11.3 and +4.5 ps; ``shift`` setup +487.8 ps at SS.
- 57,623 cells (52,909 after synthesis), 13.2% SLVT, 496,751 um of wire,
  no router marker, no DRC marker beyond the stock rules.
- Static IR drop 1.31% on VDD and 1.22% on VSS; 87.7 mW at TT, 57.7 mW of
  it in the SRAMs.
- 4,698 cycles for a codeword at 8 update passes, against 4,958.

Known limits
------------

- Hold inside the block is +4.5 ps at FF, 1.5 ps under the 6 ps margin
  that the hold ECO aims at, and a flat trial of two copies read +0.2 ps
  at FF (1.0 and 1.0.1; 1.1 reads +12.15 ps in r17 and r18, and the
  trial as corrected by review row R25 +12.1 ps). A top that times the
  copies flat should keep the SDC's 8 ps of hold uncertainty for them.
- The Liberty views time ``rst_n`` and ``axi_rst_n`` as ordinary inputs of
  their clock; the block bounds them by a 943 ps maximum delay into the
  synchronizer, which a top timed through the views must keep itself.
- There is no Liberty view of the shift mode: shift is timed flat, with the
  netlist and the shift hand-off SDC.
- Flat timing with ``read_spef -path`` leaves each copy's port wires
  without their port node (58.9 ps on ``scan_in[7]`` at SS in run r07);
  ``flow/views/trial_spef.tcl`` shows the way round (review row R25).
- The ``scan_out`` port buffers sit by the chains' last flops, so the
  wires to the pins are long (726 ps of slew at ``scan_out[15]`` at SS in
  run r16).
- The SRAMs have only a typical view and no layout. Their timing is derated
  by 10% each way, their power is what Liberty states, and the GDS holds
  them as empty cells.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Its DRC deck ran on 164 of the die's
  816 windows, as sign-off draws them.
- Equivalence and RTL comparison ran with ``scan_en`` at 0; the scan chains
  are checked by the project's scan-shift run on the final netlist.
- The GDS and SPEF sums of the release records do not depend on the
  checkout's path: r13, r14 and the rebuild of 1.0 at a second path gave
  the same sums, and so did 1.1's runs r17 and r18. The GDS of the
  earlier runs r11 and r12 keeps their checkout's path in 64 net names
  (as properties).
- Wires that the hold ECO drew may sit at the plain M1 or M2 spacing from a
  clock wire, where the tree's rule asks for double (1.0 and 1.0.1; in
  1.1 the rule on M1 and M2 is the layer's own from the tree on).
- A copy mirrored about the y axis falls 24 nm off the M7 grid when
  abutted, and needs a gap of 0.104 um plus a multiple of 0.192 um to keep
  the reserved tracks in phase.
