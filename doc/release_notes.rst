Release notes, LDPC decoder block
=================================

``ldpc_decoder`` is the four-lane decoder of the (2048, 1792) GF(16) code
on ASAP7 at 1.06 GHz, 338.364 x 232.74 um with its ten SRAMs, built from
the frozen RTL of commit ``5a67387``. Release 1.0 was its first hand-off to
the controller's team, release 1.0.1 replaced it, release 1.1 replaced
1.0.1, and release 1.2, an ECO on the layout of 1.1, replaces 1.1.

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
1.2      ``e5c8ad9``                      r21          ``SIGNOFF PASS`` at both levels, 30 and
                                                       31 items, with ``rebuilt`` 9 of 9 and
                                                       ``record`` 17 of 17 at both and
                                                       ``frozen`` 7 of 7 at the ECO level; the
                                                       same files and figures as the record
                                                       run r20 (``0f08aa6``).
======== ================================ ============ ===========================================

Release 1.2 is the signed-off release, and its hand-off is the ECO level
``ldpc_decoder_eco1`` with the views under ``views/eco1/``. Release 1.0.1
has the layout of 1.0, and its hand-off SDCs carry the same lines in a
fixed order. 1.0.1 and 1.1 can be built again from their commits, with
the locked limits copied into the clone first (see Rebuilding an earlier
release). No release is tagged in the repository, so a clone of it shows
no tag.

Release 1.2
-----------

Release 1.2 is an ECO on the final database of 1.1 that drives each ``scan_out`` port from a buffer in
the core row nearest its pin, with repeaters along the long ``scan_out``
nets. In 1.1 the scan stitch (``flow/scan_stitch.tcl``) places each of
these port buffers (BUFx2) beside the last flop of its chain, so the wires
to the pins are long. On the final layout of runs r16 to r18,
``scan_out[15]`` has 9.0 kOhm and 42 fF of wire and 726 ps of slew at its
pin at SS (671 ps at FF), and 14 of the 16 ``scan_out`` pins have more
than 140 ps at SS, where no other output pin has more than 124 ps.
Sign-off reads the driver pins and passes, but the Liberty views carry
those slews into the top, and the integration note asks the top to buffer
``scan_out`` at the pins.

The ECO is signed off as a level of its own, ``ldpc_decoder_eco1``
(``signoff/ldpc_decoder_eco1.toml``, which includes the locked
``signoff/ldpc_decoder_eco1.limits.toml``). ``make eco-scan``
(``flow/eco_scan_out.tcl``) places a BUFx2 in the first core row above
each ``scan_out`` pin and BUFx2 repeaters along the existing route, with
no two neighbours on a net more than 70 um apart, in fill only and with
every start cell locked, and routes the changed nets incrementally with
1.1's clock rule. A new project script of ``make signoff``
(``signoff/scripts/port_drive.py``) bounds the slew at every output pin
and at every pin of the ``scan_out`` nets to 150 ps at SS and FF in
``func`` and ``shift``, and the distance from each ``scan_out`` pin to its
driver to 20 um. It fails on the layout of 1.1. The hand-off views of 1.2
are under ``views/eco1/``, written from the ECO's database (trial C's of run r19,
written again byte for byte by the record run r20), while ``views/`` keeps the nine views of 1.1. The LEF is new as well, because
the abstract follows the routed M5 to M7 shapes near the pins, and it
must keep 1.1's pins, M7 obstructions and M8. The base level
``ldpc_decoder`` stays as in 1.1, and the release record of 1.2 gives the
sums of both sets of views (review rows R26 to R29).

Run r19 tried the ECO on r18's database (run record "r19: scan-out port
drive ECO trials on release 1.1's database"), and its trial C became the
ECO's plan. Release 1.2's record run r20 (run record "r20: release 1.2's
record run"), ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``0f08aa6`` with an empty build folder, rebuilt the base with r18's GDS
and SPEF sums and its nine views equal to ``views/``, ran the ECO, and
wrote the ECO level's views equal to ``views/eco1/`` byte for byte. Both
levels ended ``SIGNOFF PASS`` (29 and 30 items), with ``record`` not
compared in a run that writes the figures. At the ECO level the ECO added
53 buffers and routed them with 0 markers, ``frozen`` kept all seven keeps
with 53 cells added, 0 moved and 71 nets rerouted, the ``scan_out`` pins
see 36.1 to 46.2 ps at SS, hold is +16.62, +16.20 and +11.91 ps at SS, TT
and FF, and setup +16.56 ps at SS. ``scan_out[15]``'s setup in ``func``
at SS fell from +114.3 to +85.6 ps.

Release 1.2's release run r21 (run record "r21: the release run of block
1.2"), ``make release`` in a fresh clone of ``e5c8ad9``, the commit that
holds r20's views and figures, with an empty build folder, gave the same
GDS, SPEF and view sums as r20 at both levels and ended ``SIGNOFF PASS``
with the release bars at both: 30 items at the base level and 31 at the
ECO level, with ``lock``, ``rebuilt`` (9 of 9) and ``record`` (17 of 17)
at both and ``frozen`` (7 of 7) at the ECO level. Every project script and
every views check passed, and ``make release`` took 4 h 48 min. Release 1.2
is signed off on r21.

The commits after ``e5c8ad9`` change documents, run records and the
testbench. In them the interface document corrects the edge timing of the AXI4-Lite
slave: each handshake and response comes one ``axi_clk`` edge later than
the text of 1.1 and of ``e5c8ad9`` gave, in Handshakes and in Resets. The RTL is the frozen
RTL of every release since 1.0, so the ports behave as before and only
the text changes. The document now
also states rules that it left open: STATUS busy, when a codeword is
finished, which limit a waiting codeword takes, when a soft-read buffer
becomes free, how far ahead a result is read, ``sr_ready`` and the count
of a frame without ``sr_last``, and ``dec_valid`` after a stall. The
stage-slack script is named on the final layout only, where ``make
signoff`` runs it.

The bench's ``axi`` run also holds read responses off for 1 to 3 cycles
while the master drives an address of the other kind after the address
handshake, and requires the response and data of the address taken. This
adds a test; the block is unchanged.

Release 1.1
-----------

Release 1.1 keeps the frozen RTL, outline, macro tiles and constraints of
1.0 and changes the layout from the clock tree on, in the commits after
``e5f5eca``. The tree step sets one clock rule for every route (the
layer's own spacing on M1 and M2, double from M3 up), and the ECO no
longer lowers it. ``signoff/scripts/clock_spacing.py``, a new project
script of ``make signoff``, checks that no signal wire sits under the
rule. The hold ECO runs in up to two rounds with both corners loaded and
aims at 10 ps, to leave at least 6 ps inside the block at SS, TT and FF.
Each round is judged on a fresh extraction with one corner loaded, reads
the port budgets as sign-off does (review row R24), and stops unless its
session reads SS setup, SS hold and FF hold as the judgement of its input
does.

Run record "r15: where the hold ECO's margin went" gives the causes found
on the layout of r14, and run record "r16: the 1.1 flow's first whole
run" the faults in the ECO's reading of the port budgets that its first
rounds showed. Round C of r16 and the run r17 gave the same figures and
the same views byte for byte. The two-copy trial of r16 read -1.4 ps of
hold at FF, because it timed the copies' port wires as absent (review row
R25, ``flow/views/trial_spef.tcl``). The corrected trial reads the
block's own sign-off figures.

Its first run r17, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
clone of ``51289ad``, read in sign-off:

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

Rebuilding an earlier release
-----------------------------

The locked limits now hold ``signoff/ldpc_decoder_eco1.limits.toml``, the
limits of the 1.2 level, and ``lock`` asks for an equal copy in the
project of every file under the lock. Commits ``fcb15cc`` (1.1) and
``026eb8a`` (1.0.1) hold no copy of that file. To rebuild either release,
make a fresh clone at its commit, copy the locked limits into the clone
first, and run ``make release`` with an empty build folder. The copy adds
only the limits file of the 1.2 level, which the base configuration does
not include. Without it, ``lock`` fails and ``make release`` stops after
its sign-off run. The sums to compare with are those of the release
records, r14 for 1.0.1 and r18 for 1.1.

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
- In 1.0 to 1.1 the ``scan_out`` port buffers sit by the chains' last
  flops, so the wires to the pins are long (726 ps of slew at
  ``scan_out[15]`` at SS in runs r16 to r18). Release 1.2 drives every
  ``scan_out`` pin from 11.0 to 12.6 um away. A rebuild of the base level
  alone, without ``make eco-scan``, still gives 1.1's long wires.
- The scan-out ECO's global route is not timing driven (GRT-0300); only
  the changed nets and two neighbours were routed again, and sign-off
  timed the result.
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

History
-------

Runs r08 to r11 led to the layout of release 1.0. Run r08 showed that more room
between the check store's cells left the route markers unchanged, and that
half of r07's markers sat on three cells whose input pins are too close
for the router (``AO221x1``, ``AO221x2``, ``AO222x2``). Run r09 keeps them
out of synthesis and routed with no marker. The tree step balances the
``clk`` to ``axi_clk`` crossing and the SRAM clocks on a clock wire model
fitted to r07's extraction. That left the crossing 13.3 ps apart and every
SRAM inside its window on the routed layout, so the clock trim has nothing
to do. Run r10 traced r09's one DRC marker (V7 enclosure) to the supply
grid's M7 riser ends, which the grid hook now takes past the last M8
strap. The bench checks the exact decode interval and hands over a
codeword that converges at the limit, and the stage-slack script covers
stages 2 and 3 and prints the check store's update.

In r10 the hold ECO stalled on 1,010 M1 and M2 spacing markers that the
router also reports over the unchanged routed layout. Its marker report
put every one of them on a clock net with the tree's double-spacing rule,
at the short pin-access shapes beside the cells' rails, where the first
route had let them stand. The ECO of 1.0 (run r11) routed with that rule's M1
and M2 spacing at the layer's own (the rule holds from M3 up), and its
route ended with no marker after four iterations. It added 313 hold buffers,
and sign-off hold was +16.6 ps at SS, +11.3 at TT and +4.5 at FF. Release
1.1 sets that split rule at the tree step for every route instead.

The four-lane RTL is frozen at commit ``5a67387`` (LDPC decoder block
specification, RTL freeze), and so is the outline. The release runs r13
and r14 built the layout of runs r10 to r12 again, with the same router
markers, ECO buffers, slacks, IR drop and sign-off figures. Yosys names
the result of an inlined function after the RTL's absolute path, so up to
r12 the netlist views differed from one checkout to the next. The flow
now cuts that path back to ``rtl/`` at the floorplan (commit ``4622b25``),
and the views scripts do the same (commit ``c5d48fb``).
