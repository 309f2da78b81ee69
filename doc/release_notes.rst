Release notes, LDPC decoder block 1.0
======================================

Release 1.0 is the first hand-off of ``ldpc_decoder`` to the controller's
team: the four-lane decoder of the (2048, 1792) GF(16) code on ASAP7 at
1.06 GHz, 338.364 x 232.74 um with its ten SRAMs, built from the frozen RTL
of commit ``5a67387``.

Status
------

Release 1.0 is signed off and tagged ``v1.0``. Its release run r13,
``make release`` in a fresh clone of commit ``71a87ad`` with an empty
build folder, ended ``SIGNOFF PASS ldpc_decoder: 30 passed; not
applicable: frozen, antenna, levels, faults`` with the release bars, and
every project script of ``make signoff`` and every check of ``make views``
passed (run record "r13: the release run of block 1.0"). The pending list
is empty. The tag is on the commit that adds r13's record, which changes
only the run records, the README and these two documents; the design,
flow, constraints, sign-off configuration and views are those of
``71a87ad``.

The layout is that of runs r10 and r11, built again by r12 and r13. The
release run r12, on ``46ec15b``, failed ``rebuilt`` because the committed
netlist views named 64 nets after the checkout's path (run record "r12:
the release rebuild from a fresh clone"); the flow and the views scripts
now cut that path back to ``rtl/``.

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
``ldpc_decoder_func_ff.sdc``,     with plain numbers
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

The release run r13 gave the same figures.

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
  at FF. A top that times the copies flat should keep the SDC's 8 ps of
  hold uncertainty for them.
- The Liberty views time ``rst_n`` and ``axi_rst_n`` as ordinary inputs of
  their clock; the block bounds them by a 943 ps maximum delay into the
  synchronizer, which a top timed through the views must keep itself.
- There is no Liberty view of the shift mode: shift is timed flat, with the
  netlist and the shift hand-off SDC.
- Flat timing with ``read_spef -path`` leaves each copy's port wires
  without parasitics (58.9 ps on ``scan_in[7]`` at SS in run r07).
- The SRAMs have only a typical view and no layout. Their timing is derated
  by 10% each way, their power is what Liberty states, and the GDS holds
  them as empty cells.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Its DRC deck ran on 164 of the die's
  816 windows, as sign-off draws them.
- Equivalence and RTL comparison ran with ``scan_en`` at 0; the scan chains
  are checked by the project's scan-shift run on the final netlist.
- The GDS and SPEF sums of the release record come from one rebuild, in a
  checkout at ``/work/release2``. No checkout path is left in their net
  names, but no rebuild at another path has compared them. The GDS of the
  earlier runs r11 and r12 keeps their checkout's path in 64 net names (as
  properties).
- Wires that the hold ECO drew may sit at the plain M1 or M2 spacing from a
  clock wire, where the tree's rule asks for double.
- A copy mirrored about the y axis falls 24 nm off the M7 grid when
  abutted, and needs a gap of 0.104 um plus a multiple of 0.192 um to keep
  the reserved tracks in phase.
