LDPC decoder block specification
================================

The block decodes a (2048, 1792) quasi-cyclic LDPC code over GF(16) with
soft-reliability majority-logic passes on four update lanes. It is one of
eight decoders in an SSD controller and is built on ASAP7 at 1.06 GHz, with
about 52,000 cells after synthesis and ten SRAM macros. Soft reads come in on
a stream at the west edge, decoded symbols leave on a stream at the east edge,
and an AXI4-Lite slave at the north edge holds the iteration limit and the
counters. The level name is ``ldpc_decoder``.

The ports, the stream and register formats, the reset timing, the decode time
and the ordering rules that a user of the block sees are specified in the
interface document (Interface of the LDPC decoder).

RTL freeze
----------

The RTL was first frozen at the first full pass of the layout, with the
eight-lane files of synthesis run r05. That freeze was lifted for one change,
the move from eight lanes to four. The first synthesis had counted 66,089
cells against the planned 50,000, and the lanes held about 30,000 of them
(run record r01, first placement of the RTL, Lane count). Four lanes halve
the lane logic and the check store's window logic. The rate target is defined
as nine passes plus 350 cycles, so it moves with the pass length, which grows
from 256 to 512 read cycles.

The freeze is declared again with the four-lane RTL. It covers the files under
``rtl/`` as they stand for synthesis run r07 (commit ``5a67387``), which
every later run builds from, and the outline derived from that synthesis (see Floorplan), a core of
316.764 x 211.14 um inside a die of 338.364 x 232.74 um. A change to the RTL
after the freeze needs a reason from a report, a review or a failing test,
and names it in its commit. Coverage of the RTL by the bench (90% of lines
and branches at least) runs in the project's test command from the freeze
on.

Code
----

GF(16) is built on the polynomial x^4 + x + 1. Bit i of a symbol is the
coefficient of x^i, so alpha is 4'b0010 and alpha^4 is 4'b0011.

A codeword has 32 block columns of 64 symbols (symbol n = 64c + t) and 256
checks in 4 block rows of 64 (check 64r + j). Symbol t of block column c joins
check j = (t + s[r][c]) mod 64 of row r with the nonzero coefficient h[r][c].
Every symbol therefore has one check in each row (column weight 4) and every
check has one symbol in each block column (row weight 32).

The shifts follow one rule::

    s[r][c] = ((r + 1) * c + 11 * r) mod 64

For two rows r1 and r2 the shift difference across columns is
(r1 - r2) * (c + 11) mod 64 up to a constant. With r1 - r2 at most 3 and
c1 - c2 at most 31 in magnitude the product never reaches a multiple of 64,
so the differences are distinct over the 32 columns and the graph has no
4-cycles.
Adjacent columns of row r differ by r + 1, so no two neighbours share a shift.
The coefficients are a fixed table:

===== ==================================================================================================
Row   h[r][0] ... h[r][31]
===== ==================================================================================================
0     5 8 9 7 12 9 11 11 14 6 12 4 6 14 15 1 13 15 2 10 14 1 3 2 11 12 4 15 14 14 15 4
1     14 4 10 7 11 15 12 5 8 14 8 10 2 2 3 8 4 1 9 10 12 10 10 6 7 6 4 4 10 3 15 7
2     2 2 15 2 1 3 9 3 12 2 11 11 9 11 15 4 1 9 5 9 15 8 2 1 8 1 1 9 8 1 11 1
3     12 12 13 14 14 3 7 5 11 6 13 4 11 2 9 15 7 11 14 9 9 2 6 14 5 13 5 4 13 14 13 3
===== ==================================================================================================

The parity-check matrix built from these tables has rank 256 over GF(16), so
the code carries 1792 information symbols. The model's own tests compute the
rank, the 4-cycle condition and the neighbour rule from the tables, and a test
compares the RTL's constants with the model's.

Decoding
--------

Each symbol arrives as four 3-bit soft reads. Read k belongs to bit k of the
symbol. Its bit 2 is the sign (1 reads the bit as 1) and bits 1:0 are the
magnitude m.

Every symbol keeps a 16-entry reliability vector of 6-bit entries and a hard
symbol. Every check keeps a syndrome S (the GF(16) sum of h times the hard
symbol over its 32 symbols) and a 3-bit weight W (the smallest largest-entry of
its 32 symbols, divided by 8).

Initialization pass
  Entry v of a symbol's vector is 3 times the sum of (m + 1) over the reads
  whose sign agrees with bit k of v. The largest possible entry is 48. The
  hard symbol is the largest entry with ties to the lower value, which here is
  always the vector of signs. The pass also accumulates the first S and W of
  every check.

Update pass
  For every symbol and each of its four checks, the vote is
  z + h[r][c]^-1 * S, the value that would satisfy that check if this symbol
  alone changed. The check's W is added to the vote's entry, saturating at 63.
  Summing the four weights first and saturating once gives the same result,
  because every weight is positive. The new hard symbol is the largest entry,
  with ties to the lower value. The next S and W of every check come from the
  new hard symbols and the new vectors' largest entries.

Stopping
  Decoding ends after the pass whose next syndromes are all zero, or after the
  iteration limit of update passes (1 to 15, default 8, sampled when the
  initialization pass starts). A clean codeword ends after its initialization
  pass with zero update passes. The output is the hard symbols after the last
  pass, with a status of the update passes run, whether every check is
  satisfied and the number of checks with a nonzero syndrome.

For example, take a symbol whose hard value is 5 with entries 40 at 5 and 30
at 7. If one of its checks has S = 2 after a pass and h^-1 = 1 in that column,
the vote is 5 + 2 = 7 (addition in GF(16) is XOR) and entry 7 grows by that
check's weight. Three such checks of weight 4 lift entry 7 to 42 and the hard
symbol moves to 7.

The reference model (model/ldpc_model.py) implements exactly these rules and
writes the test vectors.

Processing order
----------------

The block has four update lanes. In cycle 16c + j of a pass (j from 0 to 15)
lane i handles symbol 64c + 4j + i, so a pass reads for 512 cycles and every
symbol is read, updated and written once. The lane count is the top-level
parameter ``LANES``. Only 4 is built, and any other value stops elaboration,
because the memory layout, the check windows and the control copies are sized
for four lanes. In block row r the four lanes touch the window of checks
(4j + s[r][c] + i) mod 64, four consecutive checks that start anywhere in the
row, so no check is hit twice in a cycle. A block column covers all 64 checks
of every row, so consecutive block columns hit the same checks within a few
cycles. The next-syndrome update is therefore a one-cycle read-modify-write in
flops.

Two block columns can be in flight at once. A block column takes 16 cycles
and about 8 lie between the window fetch of a symbol and its check-store
write, so the check store can fetch windows for one column while the lanes
and the check-store write are still on the one before. Block column c and j
travel with each symbol, and each stage looks up its own constants from
``base_matrix``.

Memories
--------

Eight single-port 256 x 256 macros (``fakeram7_256x256``) hold the vectors and
hard symbols. They form four pairs, and pair m belongs to lane m. A word holds
two of the lane's symbols as two 100-bit halves. At address 8c + a, pair m
holds symbol 64c + 8a + m in half 0 and symbol 64c + 8a + 4 + m in half 1, so
one address across the four pairs holds eight consecutive symbols, in the
order of the streams. The macros have no write mask, so a word is always
written whole.

=========== ============================================================
Bits        Contents of a vector word at address 8c + a of pair m
=========== ============================================================
99:0        Symbol 64c + 8a + m: entry e in bits 6e+5:6e, hard symbol in
            bits 99:96
199:100     Symbol 64c + 8a + 4 + m, laid out the same way
255:200     Written as zero
=========== ============================================================

Each pair has macro 0 and macro 1, and a set is the four macros of one index.
In an update pass one set is read and the other written, and the roles swap
for the next pass, so each single-port macro does one thing for a whole pass.
Lane m reads its pair's word at address 8c + a in cycles 16c + 2a and
16c + 2a + 1 and takes half 0 from the first read and half 1 from the second.
The write macro is written once per address, every other cycle, with the word
that the lane has assembled from both halves (Update pipeline and pass
timing).

Two 256 x 128 macros (``fakeram_256x128``) are the soft-read buffers. A
codeword is 256 beats of 96 bits, so each buffer holds one codeword (bits
127:96 are written as zero), and they fill and empty alternately. The ingress
fills one while the other waits for its initialization pass or is read by it,
and while both are full the stream waits (Interface of the LDPC decoder,
Soft-read stream). The initialization pass reads beat 8c + a in
cycles 16c + 2a and 16c + 2a + 1, and lane m takes symbol m of the beat from
the first read and symbol 4 + m from the second.

The decoded output of codeword N is read from the set written by its last
pass. It overlaps the initialization pass of codeword N + 1, which writes the
other set. A set is busy from the end of the pass that leaves a result in it
until ``dec_egress`` has read its last word, and no pass of either kind starts
writing into a busy set. A clean codeword can end after its initialization
pass, so two results can wait at once, and each keeps its status latched when
its last pass ends. A slow host can stall the decoder and never corrupt it.
Beat b of the decoded stream is address b of the set across the four pairs,
with symbol m from half 0 of pair m and symbol 4 + m from half 1.

Each macro pin has one owner at a time, as the table below gives it. The
initialization pass issues no vector reads, so the set that it does not write
belongs to the egress for the whole pass. An update pass reads the set that
the previous pass of its codeword wrote and writes the other one, and it
starts only when that one holds no result still being read. In ``vec_pair`` a
pass request, registered next to the macro pins, takes the address whenever
it is active, and the busy interlock keeps the egress on a set that no pass
uses.

=============================== ================ ====================== ==================== ===============
Macro                           Situation        Address                Enable               Write enable
=============================== ================ ====================== ==================== ===============
Vector macro of the write set   Initialization   Pass (stage tag)       Pass, every other    Pass
                                pass                                    cycle
Vector macro of the write set   Update pass      Pass (stage tag)       Pass, every other    Pass
                                                                        cycle
Vector macro of the read set    Update pass      Pass (``ahead2`` tag)  Pass, every cycle    Low
Vector macro of the other set   Initialization   Egress                 Egress, one read a   Low
                                pass                                    beat
Vector macro of a result set    No pass, or a    Egress                 Egress, one read a   Low
                                pass on hold                            beat
Soft-read buffer being read     Initialization   Pass (``rd_addr``)     Pass, every cycle    Low
                                pass
Soft-read buffer being filled   Always           Ingress (``position``) Ingress, one write   Ingress
                                                                        a beat
=============================== ================ ====================== ==================== ===============

The half of a word alternates every cycle, so three controls toggle with it:
the lane word selects (half 0 or half 1 of either macro, or the soft-read
vector), the soft-read buffer and half select beside the soft-read macros,
and the loads of the two halves of the lanes' write registers. They are
register copies sized from their load counts like every other control, and
the control copies table of the core chapter gives their counts.

The platform's simulation models of both macros OR a write into the old word
and start unknown. We use our own models behind the wrappers (tb/models), in
which a write replaces the word and read data is valid only in the cycle after
a read. The same models serve RTL runs, netlist runs and sign-off.

Update pipeline and pass timing
-------------------------------

A pass reads for 512 cycles and then spends L - 1 + T cycles draining the
update pipeline and turning around, as derived below. Each cycle of update
latency therefore costs only one cycle a pass. Even at the latency limit of 11
a codeword at 8 iterations would take 9 x 528 = 4,752 cycles, inside the rate
target, so we cut the stages to balance their slack rather than to save
cycles.

Neither memory's read data is registered on its way to the lanes, so every
symbol runs through the same stages whether it comes from a vector macro or,
in the initialization pass, from a soft-read buffer. The soft-read data passes
the buffer and half select beside the soft-read macros in ``sr_ingress`` and
runs straight to the capture registers of all four lanes, the far ones
included. We keep a register out of that path because it would make the
initialization read a register-to-register stage with far more slack than the
stage-slack rule allows (Design review, R14). The soft-read macros are
clocked early like the vector macros (Power grid and routing), which gives
the path from the macro its setup margin.

.. include:: spec_core.rst

Clocks, resets and modes
------------------------

``clk`` runs the whole block except the AXI slave at 943 ps. ``axi_clk`` is
``clk`` divided by two at the controller's clock generator (1,886 ps), with
rising edges aligned at the block's pins, so the crossing between them is
synchronous and timed with one core period each way. The integrator must keep
the skew between the two clock pins within 30 ps. We add that skew to the
uncertainty between the two clocks in both directions, so the inter-clock
uncertainty is 70 ps for setup (40 + 30) and 38 ps for hold (8 + 30). The
iteration limit crosses directly and the core samples it at the start of each
codeword. The status and counters cross the other way and are read directly.

Each domain has its own asynchronous active-low reset (``rst_n``,
``axi_rst_n``). It enters through ``reset_sync``, two plain flops without an
asynchronous clear, so the assertion is synchronized as well as the release.
The synchronizer output drives a registered port gate and a two-level register
tree. The port gate forces the handshake outputs low one edge after the
synchronizer asserts and reopens one edge after the last leaf of the tree has
released. The handshake outputs therefore change only on their clock, which
keeps a neighbour that is not in reset out of metastability, and no port
accepts a transfer while the logic behind it is in reset. The minimum reset
pulse is 4 cycles of the domain's clock: 2 for the synchronizer to see it in
every case, 2 for the tree, and the datapath itself needs no clearing because
every valid bit is reset in one cycle. The interface document gives the edge
by edge timing and what a reset of one domain alone does.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is
low. In ``shift`` the tester runs both clock ports at 200 MHz with ``scan_en``
high.

Scan
----

Full scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), balanced
to within a few flops. ASAP7 has no scan twin of the flop that synthesis maps
to, so our scan script swaps each flop for ``SDFH`` after the floorplan and
stitches the chains by location after global placement. Once the clock tree
is built, each chain keeps its flops and its ends but takes its flops leaf by
leaf of the tree, so that most shifts run between flops on one clock leaf. ``SDFH`` has only an
inverted output, so the chains invert. The reset synchronizer flops stay out of
the chains. A chain that passes from the ``clk`` tree to the ``axi_clk`` tree
gets a lockup latch. The RTL instantiates clock gates (``clock_gate``, an ICG
cell with its test enable on ``scan_en``) on the lane stage registers and the
check-store groups, so every gated register shifts in ``shift`` mode.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high, at 48%
utilization counted as synthesized cells plus macros over the core. The eight
vector macros take 8 x 33.25 x 84 = 22,344 um2 and the two soft-read macros
2 x 16.72 x 84 = 2,809 um2, so 25,153 um2 of macros. The four-lane synthesis
(run r07) gives 6,949 um2 of cells (52,266 cells, at their LEF sizes), so
32,102 um2 in all and a core of 32,102 / 0.48 = 66,880 um2, or
316.7 x 211.2 um. Rounded to the placement grid that is 5,866 sites of
0.054 um by 782 rows of 0.27 um, a core of 316.764 x 211.14 um (66,882 um2,
48.0%). The die is 338.364 x 232.74 um, with a 10.8 um margin for the pins on
every side, a multiple of both the M4 track pitch and the row height. The
outline is fixed at RTL freeze.

Each vector pair is a tile that holds its own lane. The two macros face each
other, the left one mirrored so both pin edges face the gap, with the lane in
a channel between them, so the 256-bit buses stay inside the tile. The channel
is sized by the lane's area. The lane's cells come to 535 um2 at synthesis
and to about 700 um2 once the clock tree, repair and hold buffers are in. At
40% density over the macros' 84 um height that takes
700 / (0.4 x 84) = 20.8 um. The wires need less. About 400 of the lane's nets
cross the middle of the channel, where the read pins on the macro edges end
(37 um from the bottom of the macro) and the write pins begin (39.7 um).
M5, part of M3 and the free two thirds of M7 give about 35 vertical tracks a
micron, so those nets need 11.4 um. We take 21.6 um (400 sites), which makes
a tile 2 x 33.25 + 21.6 = 88.1 um wide.

The four tiles sit in the corners, flush with the north and south core
edges. The check store, ``pass_ctrl``, ``base_matrix`` and ``ctrl_fanout``
take the middle, within about 150 um of every lane. The soft-read macros sit
at the south of the centre column facing each other across a channel of
their own. ``sr_ingress`` lies in the west band between the tiles next to its
pins, ``dec_egress`` in the east band and ``axi_regs`` at the north centre.
The floorplan script finds macros and pins by query and places them from
these rules.

Power grid and routing
----------------------

Signals use M2 to M7 (M1 only inside cells). Every third M7 track (vertical,
64 nm pitch) is reserved for the controller's flash-channel buses that cross
the whole die. The floorplan script blocks those tracks from the track grid,
and our own M7 shapes use only the free tracks. M8 and M9 carry power only.

The grid has M1 and M2 followpins, M5 and M6 straps over the cells and an M8
and M9 mesh. M7 takes no wide straps, because the span between two reserved
tracks holds only a minimum-width wire, so M6 reaches M8 through via stacks on
free M7 tracks. Each macro gets M5 straps over its M4 supply pins. The static
drop must stay within 2% on each rail. Sign-off feeds each rail at bump sites
on M9 on a 50 um square grid, VDD and VSS offset by 25 um, as points on the
straps under a 16 um pad. The macros are taken at 3.0 mW per 256 x 256 and
1.8 mW per 256 x 128 (27.6 mW together). The power grid script gives the
pitches and widths with their derivation.

The ``fakeram`` macros need 50 ps of hold on every input at every corner. We
plan the clock of all ten macros, the soft-read buffers included, to arrive
80 to 120 ps ahead of the flops that launch into them at SS, and at least
35 ps ahead at FF, where buffer delays shrink to about 0.46 of SS. The write
paths into the macros pay for it in setup, and the read paths out of them gain
as much.

Timing budget
-------------

Targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. A 943 ps
stage keeps about 745 ps for logic and wire after 30 ps of uncertainty, about
40 ps of derate, 30 ps of skew and about 100 ps of flop clock-to-output and
setup. The macro's clock-to-output of 218 ps has a typical view only and gets
a 10% derate, so figures that rest on it are estimates. LVT is the main
flavor, and SLVT may be at most 35% of the cells.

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

Targets
-------

=========================================== =================== ===========================================
Target                                      Limit               Measured by
=========================================== =================== ===========================================
Setup and hold, ``func`` and ``shift``      0 ps slack          ``signoff`` timing at SS and FF
Update latency, macro read to write         11 cycles           Latency unit test, parameter check
Slack of update-pipeline stages 2 and 3     0 to 235.75 ps      Stage-slack script at SS, final
Loads of any flop through buffers           24                  Fanout script, placed and final
SLVT share                                  35% of cells        SLVT script on the final netlist
Decode rate at 8 iterations, 4 lanes        4,958 cycles        ``FIGURE codeword_cycles``, workload run
Static IR drop                              2% per rail         ``signoff`` ir
=========================================== =================== ===========================================

The stage slack is taken per stage. For each register-to-register stage of
the update pipeline it is the worst setup slack from the stage's start
register groups to its end register groups (Stage registers and slack), and
that worst slack must lie between 0 and 25% of the period. The check
store's next-syndrome update is printed beside them and not bounded
(Stage registers and slack). Paths inside a
stage with more slack than its worst path do not count, for example a
saturated entry that reaches the write register early.

The decode rate is the longest interval between the first beats of
consecutive codewords in the workload run, at the default limit of 8 update
passes. The limit is nine passes of 512 read cycles plus 350 cycles.
