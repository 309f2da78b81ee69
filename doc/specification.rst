LDPC decoder block specification
================================

The block decodes a (2048, 1792) quasi-cyclic LDPC code over GF(16) with
soft-reliability majority-logic passes. It is one of eight decoders in an SSD
controller and is built on ASAP7 at 1.06 GHz, with about 68,000 placed cells
and ten SRAM macros. Soft reads come in on a stream at the west edge, decoded
symbols leave on a stream at the east edge, and an AXI4-Lite slave at the north
edge holds the iteration limit and the counters. The level name is
``ldpc_decoder``.

The ports, the stream and register formats, the reset timing and the ordering
rules that a user of the block sees are in the interface document (Interface of
the LDPC decoder block). This document covers the algorithm, the processing
order, the memories, the pipeline, clocking, scan, the floorplan and the
targets.

RTL freeze
----------

The RTL is frozen from the first full pass of the layout on: the files under
``rtl/`` as they stood for synthesis run r05, which every later run builds
from. A change to them after the freeze needs a reason from a report, a
review or a failing test, and names it in its commit. The frozen outline is
a die of 348.84 x 239.76 um and a core of 327.24 x 218.16 um, at 48.0%
utilization of synthesized cells (9,140 um2) and macros (25,153 um2) over
the core (see Floorplan). Coverage of the RTL by the bench (90% of lines and
branches at least) runs in the project's test command from the freeze on.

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
(r1 - r2) * (c + 11) mod 64 up to a constant. With |r1 - r2| at most 3 and
|c1 - c2| at most 31 the product never reaches a multiple of 64, so the
differences are distinct over the 32 columns and the graph has no 4-cycles.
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

The block has eight update lanes. In cycle 8c + k of a pass, lane i handles
symbol 64c + 8k + i, so a pass takes 256 cycles of reads. The lane count is
the top-level parameter ``LANES``, and only 8 is built. With 4 lanes a pass
would read for 512 cycles and a codeword at 8 iterations would take about
4,700 cycles, well over the 2,654 that the rate target allows. In block row r the
eight lanes then touch the window of checks (8k + s[r][c] + i) mod 64, eight
consecutive checks that start anywhere in the row. A block column covers all
64 checks of every row, so consecutive block columns hit the same checks
within a few cycles. The next-syndrome update is therefore a one-cycle
read-modify-write in flops.

Three block columns are in flight at once: the check store fetches windows for
one, the lanes work on another and the check store writes a third. Block
column c and k travel with each word, and each stage looks up its own
constants from ``base_matrix``.

Memories
--------

Eight single-port 256 x 256 macros (``fakeram7_256x256``) hold the vectors and
hard symbols. They form four pairs. Pair m holds the symbols of lanes 2m and
2m + 1 at word address 8c + k, which is also the pass cycle that reads them.

=========== ============================================================
Bits        Contents of a vector word
=========== ============================================================
99:0        Lane 2m: entry e in bits 6e+5:6e, hard symbol in bits 99:96
199:100     Lane 2m + 1, laid out the same way
255:200     Written as zero
=========== ============================================================

Each pair has macro 0 and macro 1, and a set is the four macros of one index.
In every pass one set is read and the other written, and the roles swap for
the next pass, so each single-port macro does one thing for a whole pass. The
initialization pass only writes.

Two 256 x 128 macros (``fakeram_256x128``) are the soft-read buffers. A
codeword is 256 beats of 96 bits, so each buffer holds one codeword (bits
127:96 are written as zero), and they fill and empty alternately. The ingress
fills one while the initialization pass reads the other, so the input stream
is never stalled by decoding.

The decoded output of codeword N is read from the set written by its last
pass. It overlaps the initialization pass of codeword N + 1, which writes the
other set. A set is busy from the end of the pass that leaves a result in it
until ``dec_egress`` has read its last word, and no pass of either kind starts
writing into a busy set. A clean codeword can end after its initialization
pass, so two results can wait at once, and each keeps its status latched when
its last pass ends. A slow host can stall the decoder and never corrupt it.

The platform's simulation models of both macros OR a write into the old word
and start unknown. We use our own models behind the wrappers (tb/models), in
which a write replaces the word and read data is valid only in the cycle after
a read. The same models serve RTL runs, netlist runs and sign-off.

Update pipeline and pass timing
-------------------------------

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
2 x 16.72 x 84 = 2,809 um2, so 25,153 um2 of macros. The plan assumed about
10,000 um2 of cells and a core of about 331 x 221 um. The synthesis of the
current RTL gives 9,140 um2 of cells (68,793 cells, at their LEF sizes), so
34,293 um2 in all and a core of 34,293 / 0.48 = 71,444 um2. Rounded to the
placement grid that is 6,060 sites by 808 rows, a core of 327.24 x 218.16 um
at 48.0%, inside a die of 348.84 x 239.76 um with a 10.8 um margin for the
pins. The outline is fixed at RTL freeze.

Each vector pair is a tile. Its two macros face each other, the left one
mirrored so both pin edges face the gap, with the pair's two lanes in a
channel of about 28 um between them, so the 256-bit buses stay inside the
tile. The four tiles sit in the corners, flush with the north and south core
edges. The check store, ``pass_ctrl``, ``base_matrix`` and ``ctrl_fanout``
take the middle, within about 150 um of every lane. The soft-read macros sit
at the south of the centre column facing each other. ``sr_ingress`` lies in
the west band between the tiles next to its pins, ``dec_egress`` in the east
band and ``axi_regs`` at the north centre. The floorplan script finds macros
and pins by query and places them from these rules.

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
plan the macros' clock to arrive 80 to 120 ps ahead of the channel flops at
SS, and at least 35 ps ahead at FF, where buffer delays shrink to about 0.46 of
SS. The write stage's setup pays for it.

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
Slack of each update-pipeline stage         0 to 235.75 ps      Stage-slack script at SS
Loads of any flop through buffers           24                  Fanout script, placed and final
SLVT share                                  35% of cells        SLVT script on the final netlist
Decode rate at 8 iterations                 2,654 cycles        ``FIGURE codeword_cycles``, workload run
Static IR drop                              2% per rail         ``signoff`` ir
=========================================== =================== ===========================================
