Integration of the LDPC decoder block
=====================================

The controller places eight copies of ``ldpc_decoder``, each a hard macro of
338.364 x 232.74 um with its ten SRAMs inside. A copy needs ``clk`` and
``axi_clk`` from one source, the streams and the AXI4-Lite slave of the
interface, and both supplies on M9. The controller's flash-channel buses may
cross a copy on every third M7 track, and nothing else of the top may use M1
to M8 over it. This note gives what the top must know to place, route, time
and check the copies. The ports and their protocol are in the Interface of
the LDPC decoder, and each figure here names the run that gave it. The
views under ``views/`` are those of release 1.1, written by its first run
r17 (run record "r17: release 1.1's first run") and written again, byte
for byte, by its release run r18, which signed 1.1 off (run record "r18:
the release run of block 1.1"). The layout figures below come from r17
and r18, which built the same GDS and SPEF files. Release 1.0.1's views,
signed off by its release run r14, are those of commit ``026eb8a``.

Release 1.2 is the same block after an ECO that drives each ``scan_out``
port from a buffer at its pin (below, Scan). It is its own sign-off level,
``ldpc_decoder_eco1``, and its views, under ``views/eco1/`` with the same
file names, are the hand-off of 1.2. They were written by trial C of run
r19, the ECO on r18's database (run record "r19: scan-out port drive ECO
trials on release 1.1's database"), and again, byte for byte, by 1.2's
record run r20 from a fresh clone (run record "r20: release 1.2's record
run") and by the release run r21, which signed 1.2 off (run record "r21:
the release run of block 1.2"). The 1.2 figures below come from r20; r21
built the same GDS, SPEF and view files and read the same figures.

Views
-----

``make views`` writes every view of each level from that level's final
database, the base's into ``build/views`` and the ECO level's into
``build/views_eco1``. The small ones are kept under ``views/`` and
``views/eco1/``, so that each level's sign-off run checks that a rebuild
gives the same files. The ECO level's LEF must keep release 1.1's pins,
M7 obstructions and M8 (``flow/views/compare_lef.py``); its M5 and M6
obstructions follow the new wires near the south edge.

=================================== ===========================================================
View                                Made by
=================================== ===========================================================
``ldpc_decoder.lef``                ``flow/views/abstract.tcl``: the block's own abstract
``ldpc_decoder_ss.lib``,            ``flow/views/timing_model.tcl``: ``write_timing_model`` in a
``ldpc_decoder_ff.lib``             session with one corner, from the hand-off SDC without
                                    driving cells, with the derates folded back into each arc
``ldpc_decoder.v``                  ``flow/views/netlist.tcl``: the final netlist, as the flow's
                                    ``6_final.v``, with 64 net names cut back to ``rtl/``
                                    (below)
``ldpc_decoder.pg.v``               the same with supply pins and the physical-only cells, for
                                    the top's LVS
``ldpc_decoder_MODE_CORNER.sdc``    ``flow/views/handoff_sdc.tcl``: the SDC of ``func`` and
                                    ``shift`` at SS and FF, with plain numbers, its lines
                                    in the fixed order of ``flow/views/sdc_order.tcl``
``ldpc_decoder_ss.spef``,           ``flow/views/spef.tcl``: one OpenRCX extraction with the
``ldpc_decoder_ff.spef``            platform's rule set, written once for each corner
``6_final.gds``                     the flow's GDS, with the SRAMs as empty cells
=================================== ===========================================================

The GDS and SPEF files are too large to keep in the repository. The run
record gives their size and SHA-256 (r18's for 1.1, equal to r17's;
r14's for 1.0.1).

Synthesis names the result of the inlined Verilog function
``gf_multiply`` after its source file with the checkout's absolute path,
and 64 such nets of the check store reach the final database, for example
``gf_multiply$func$/path/to/checkout/rtl/check_row.v:142$11665.$result[0]``.
The flow renames them with the path cut back to ``rtl/`` right after the
scan flop swap at the floorplan, and the views sessions do the same on the
database that they read (``flow/views/names.tcl``), so that the netlist,
SPEF and GDS do not depend on where the checkout lies. The release runs
r13 and r14 and a rebuild of 1.0 at a second path gave the same GDS and
SPEF sums, as did 1.1's runs r17 and r18, and grep finds no checkout
path in r13's netlist, SPEF or GDS (run record "r13: the release run of
block 1.0"). The layouts of runs r11 and r12 were built before
the flow did this: their databases and GDS (which carries net names as
properties) keep the full path, and only their views are cut back.

Physical view
-------------

The signal pins sit on the die edge on M4 (west and east) and M5 (north and
south), as the table below gives them. The abstract holds the pins exactly
as the layout has them, the supply pins as the 31 M9 straps of each rail,
M5 to M7 by shape, M1 to M4 as one cover each with a notch around every
signal pin (merged, their shapes come to about 760,000 rectangles), and M8
as one blockage over the whole block. The supplies are pins on
the M9 straps of the block's own mesh: VDD straps are centred on multiples
of 10 um of the block's origin in x, and VSS straps 5 um beyond. M8 is
blocked over the whole block, because the block's M8 mesh carries both
rails, and every reserved M7 track is open over the whole block.

The reserved tracks are the block's M7 tracks with an index divisible by 3,
counted from the first track at x = 0.016 um with a 0.064 um pitch, so at
x = 0.016 + 0.192 k um. That is 1,763 tracks over the block's width. A copy
mirrored about the x axis (``MX``) keeps every reserved track at its x, so
copies stacked north to south line up on the same tracks. A copy mirrored
about the y axis (``MY``) does not: the last M7 track lies 0.044 um from the
east edge, so an abutted ``MY`` copy falls 24 nm off the M7 grid, and it
needs a gap of 0.104 um plus a multiple of 0.192 um to bring its reserved
tracks back in phase. Two copies abutted north to south also put their AXI
pins against each other at the shared edge, so the top needs a channel
there.

The IR drop figure assumed a bump site on M9 every 50 um for each rail,
VSS offset by 25 um in both axes, each as points on the straps under a
16 um pad. The block's own static drop at sign-off was 1.31% (9.2 mV) on
VDD and 1.23% on VSS on the final layout of runs r17 and r18 (1.22% on
VSS in 1.0). The
limit of 2% a rail is shared with the top, whose drop adds to it.

.. include:: integration_pins.rst

Clocks
------

``clk`` runs at 943 ps and ``axi_clk`` at twice that, divided from the same
source and aligned on rising edges. The block was closed with 30 ps of skew
allowed between the two at its pins, which the SDC adds to the inter-clock
uncertainty (70 ps setup, 38 ps hold), and the top must keep within that.
Scan shift runs both clocks at 5 ns.

The insertion delay of each clock is the mean arrival at its registers. On
the final layout of run r17, in sign-off, it was 369.7, 280.1 and 229.3 ps
for ``clk`` at SS, TT and FF, and 380.3, 275.7 and 214.1 ps for
``axi_clk`` (1.0, run r11 with the flow's extraction: 369.8 and 380.5 ps
at SS, 229.5 and 214.3 ps at FF). The ``axi_clk`` root carries 17 delay
buffers so that its registers meet the ``clk`` registers they exchange
data with (13.3 ps apart at SS in r17, as in r11). The SRAM clocks are
taken off the tree early on purpose (90.0 to 111.6 ps ahead of their
registers at SS and 45.9 to 70.9 ps at FF in r17), and their pins are
inside the block.

Timing
------

Each port's budget counts from the mean clock arrival at the registers,
and the block was closed to these budgets at SS and FF:

========================= ===================== ==========================================
Port group                Budget each way       Clock
========================= ===================== ==========================================
Soft-read stream          380 ps                ``clk``
Decoded stream            470 ps                ``clk``
AXI4-Lite                 943 ps                ``axi_clk``
Resets                    943 ps to the         asynchronous, bounded by set_max_delay
                          synchronizer
Scan ports in ``func``    380 ps                ``clk`` (no function in this mode)
All ports in ``shift``    2.0 ns                either clock at 5 ns
========================= ===================== ==========================================

The hand-off SDC states each budget as a plain number against the port's
clock, with the reference register's clock arrival of that corner folded in,
so a top reads the file of the mode and corner it times. For each copy its
ports get the copy's top-level names and its pins, cells and nets the
instance path as a prefix, and the ``create_clock`` lines are read once.
``flow/views/trial_sdc.tcl`` does exactly that for two copies.

The hold ECO leaves an internal margin of at least 6 ps at SS, TT and FF,
on top of the SDC's 8 ps of hold uncertainty, since flat timing of a top
has read hold inside an ASAP7 block 4 to 6 ps worse than the block alone.
It repairs with both corners loaded, aims at 10 ps and then at what its
first route took back, and judges each round on a fresh extraction at
each corner alone. Sign-off of runs r17 and r18 read +15.18 ps at SS, +15.08 ps at
TT and +12.15 ps at FF inside the block in ``func`` and ``shift`` (1.0:
+16.6, +11.3 and +4.5 ps), and the two-copy trial below read +15.2 ps at
SS and +12.1 ps at FF. The worst hold paths are ``scan_in[7]`` into a
check-store bank at SS and TT and a check-store bank-to-bank scan path at
FF.
A top that times the copies flat should keep the SDC's hold uncertainty
for them.

Exceptions
----------

These are the only exceptions, by instance pattern of one copy:

=================================================== ==========================================
Constraint                                          Reason
=================================================== ==========================================
``set_max_delay 943 -ignore_clock_latency`` from    The reset is asynchronous and enters only
``rst_n`` to ``u_core_reset_sync/reset_stage1*/D``  the first synchronizer stage.
``set_false_path -hold`` on the same pair           The synchronizer resolves a late edge.
The same two for ``axi_rst_n`` and                  As above, in the ``axi_clk`` domain.
``u_axi_reset_sync/reset_stage1*/D``
``set_case_analysis 0`` on ``scan_en`` (``func``),  Scan is off in function and on in shift.
``1`` (``shift``)
=================================================== ==========================================

Scan
----

The block has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, of 580 and
581 flops in runs r11, r17 and r18. The ``clk`` flops come first, and a chain that passes
to the ``axi_clk`` flops does so once, through a ``DLLx1`` lockup latch. The
scan flops have only an inverting output, so each chain inverts once per
flop. ``scan_en`` is static during shift and capture, and the reset
synchronizers are not in any chain. Shift mode holds ``scan_en`` at 1 and
both resets high.

In release 1.1 each ``scan_out`` port buffer sits by the last flop of its
chain, 104 to 319 um from its pin. Release 1.2 adds a BUFx2 in the first
core row above each pin and BUFx2 repeaters along the way, no two of them
more than 70 um apart (``flow/eco_scan_out.tcl``), so every ``scan_out``
port is driven from 11.0 to 12.6 um away. On the record run r20:

=====================================  ===================  ===================
Figure                                 Release 1.1 (r18)    Release 1.2 (r20)
=====================================  ===================  ===================
``scan_out`` pin slew, SS              124.0 to 726.4 ps    36.1 to 46.2 ps
``scan_out`` pin slew, FF              88.9 to 671.4 ps     18.1 to 23.3 ps
Worst output pin slew, SS              726.4 ps             123.0 ps (``dec_data[21]``)
``scan_out[15]`` setup, ``func``, SS   +114.3 ps            +85.6 ps
``scan_out[15]`` hold, ``func``, SS    +288.3 ps            +315.4 ps
Buffers on the ``scan_out`` nets       16                   69
=====================================  ===================  ===================

The top needs no buffer of its own at the ``scan_out`` pins of 1.2. Note
that a rebuild of the flow from synthesis still places the ``scan_out``
buffers by the last flops, as in 1.1, and only the ECO moves the drive to
the pins.

Checks of the views
-------------------

``make views`` runs each check after writing the views, and each was seen
to fail once on a bad input:

- ``signoff/scripts/check_abstract.py`` compares the abstract's M7
  obstructions with the reserved tracks of the floorplan, and checks M8 and
  the pins. It fails on the stock abstract.
- ``flow/views/trial_top.tcl`` stacks two copies of the abstract, the upper
  one placed ``MX``, and routes straight M7 nets from the south die edge to
  the north one on every tenth reserved track, with no violation. It fails
  on the stock abstract. It gives each net a straight M7 guide instead of a
  global route, because the global router aborts with M7 as its only layer
  and, with M6 or M8 in range, carries the block's M7 blockage over the M6
  straps or the M8 cover and sends the buses round the copies. A top's own
  global route would see the same, so the buses over the copies need
  guides of their own.
- ``flow/views/trial_sdc.tcl`` links two copies of the netlist with the
  hand-off SDC of each mode and corner and the block's SPEF for each copy,
  each copy with its own ports, the clock ports among them. Since
  ``read_spef -path`` leaves a port wire's port node on the copy's pin,
  ``flow/views/trial_spef.tcl`` writes each port net again on the trial
  top's net. The trial fails on any unconstrained endpoint (seen on the
  block's own SDC), on a top port outside its wire's parasitics (seen with
  the port wires not read), and on a negative worst setup or hold slack
  (seen on a planted input delay).
- ``flow/views/compare_ports.py`` times the Liberty views as black boxes with
  the hand-off SDC and compares setup and hold at every port, and the
  decoded stream's clock-to-output, with flat timing of the routed block at
  the same corner. It fails where a port differs by more than 15 ps. On the
  final layout of runs r17 and r18 the largest difference was 4.6 ps at SS
  (``s_axi_awready`` setup) and 3.4 ps at FF (``sr_data[45]`` setup); r11
  gave 4.6 ps (``s_axi_rdata[13]`` setup) and 3.4 ps.
- ``flow/views/compare_lef.py`` compares the ECO level's LEF with release
  1.1's: the header, every pin shape and the M7 and M8 obstructions must
  be equal, and the M1 to M6 obstructions are only counted. It fails on a
  moved pin, a removed pin, a removed or changed M7 or M8 obstruction and
  a malformed line (``tests/views/test_compare_lef.py``). On the views of
  trial C of run r19 and of the record run r20 (the same files) the pins,
  M7 and M8 were equal and M5 went from 4,951 to 4,966 rectangles, and
  every other check passed on the ECO level's views: the abstract check,
  the trial top, the SDC trials at +16.6 / +16.6 ps at SS and +177.5 /
  +11.9 ps at FF in ``func`` (``shift``: +488.3 / +16.6 and +671.9 / +11.9
  ps), and the port comparison within 4.6 ps at SS and 3.2 ps at FF.
- On the views of runs r17 and r18 every check passed, the SDC trials with worst
  setup and hold slack of +16.6 and +15.2 ps at SS and +177.5 and +12.1 ps
  at FF in ``func`` (``shift``: +488.3 / +15.2 and +670.9 / +12.1 ps), the
  block's own sign-off figures. On release 1.0's views (r11, r13, r14) the
  trials read +1.4 / +7.0 ps at SS and +166.0 / +0.2 ps at FF, before
  review row R25, with the port wires timed as absent.

Known limits
------------

- The Liberty views time ``rst_n`` and ``axi_rst_n`` as ordinary inputs of
  their clock. The block bounds them by a 943 ps maximum delay into the
  synchronizer, which a top timed through the views must keep itself.
- There is no Liberty view of the shift mode. Shift is timed flat, with the
  netlist and the shift hand-off SDC.
- With ``read_spef -path``, OpenSTA puts each copy's port wire on the
  top's net but its port node on the copy's pin, so a flat top reads port
  paths as if they had no wire (58.9 ps less on ``scan_in[7]`` at SS in
  run r07, 200.9 ps less on ``scan_out[15]`` at FF in run r16).
  ``flow/views/trial_spef.tcl`` writes the port nets again on the top's
  nets, with the top port as each net's node; a flat top needs the same.
- In release 1.1 each ``scan_out`` port buffer sits by the last flop of
  its chain, so the wires to the pins are long: on the final layout of
  runs r16, r17 and r18, ``scan_out[15]`` had 9.0 kOhm and 42 fF of wire
  and 726 ps of slew at the pin at SS (671 ps at FF), and sign-off's worst
  driver slew is on one of them, ``scan_out_buffer_1/Y`` at 0.3176 ns
  against 0.32 ns. A top that takes 1.1's views should buffer
  ``scan_out`` right at the pins. Release 1.2 removes this (Scan, above).
- ``ldpc_decoder.pg.v`` keeps the decap, tap and filler cells, since the
  decaps hold devices in the GDS.
- The SRAMs have only a typical view and no layout. Their timing is derated
  by 10% each way, and the GDS holds them as empty cells.
