A pass is driven by ``pass_ctrl``, which launches one position per cycle
four cycles ahead of the vector macro read. Position 16c + j stands for
symbols 4j to 4j + 3 of block column c, one for each lane. Positions 16c + 2a
and 16c + 2a + 1 both read word address 8c + a, and the low bit of the
position is the half of the word that the lanes take. The launched tag (the
position, the pass mode, the bank and the two sets) moves down a tag pipeline
in ``ctrl_fanout`` in step with the data. Ahead of the read, the check store
fetches the window of four checks per row that the symbols need. After the
read, the four lanes update their symbols in three stages and send them back
to the vector memory and to the check store, which folds them into the next
syndromes in a one-cycle read-modify-write.

Stages
~~~~~~

Edges are counted from the read edge E of a symbol, the edge at which the
vector macro samples the address for it. A word is read twice, at E for
half 0 and at E + 1 for half 1, so every symbol runs through the same stages
and the two symbols of a word follow each other one cycle apart. The address
is registered one edge earlier in ``vec_pair``, next to the macro pins.

======= ============================================== ==================================================
Edge    Registers loaded                               Logic in front of them
======= ============================================== ==================================================
E - 4   Launch register in ``pass_ctrl``               Position counter and pass sequencing
E - 3   ``ahead3`` tag, window quad lines (level 1)    Shift lookup, g0 = (j + s / 4) mod 16, one-hot
E - 2   ``ahead2`` tag, window select copies           AND of quad line and current-bank line
E - 1   ``window_low``, ``window_high`` (49 bits a     AND-OR select of two aligned quads of four checks
        row), ``ahead1`` tag, rotate and h^-1 copies,  from the current bank, offset and h^-1 lookups,
        lane select copies (level 1), macro access     lane word selects from the half and the read set
        registers, soft-read read request and half
E       ``prefetch_vote``, prefetch weight copies,     Rotation by s mod 4 onto the lanes, GF(16)
        lane select copies, soft-read select copies    multiply by h^-1, weight cleared in the
                                                       initialization pass
E + 1   ``capture_entries`` (96), ``capture_sums``     Word select (half 0 or half 1 of macro 0 or
        (80 = 16 x 5)                                  macro 1, or the soft-read vector), votes
                                                       z xor h^-1 S, vote decode, weight sum per entry
E + 2   ``stage_entries`` (96), ``stage_value``        Saturating add of entry and sum, argmax levels
        (4 x 6), ``stage_index`` (4 x 2)               1 and 2
E + 3   Half 0 or half 1 of ``write_word_q`` (100),    Argmax levels 3 and 4, new hard symbol z',
        ``result_product_q`` (4 x 4), result weight    h * z' for both finalists, top weight
        copies (4 x 3), macro access registers of a
        write (after half 1)
E + 4   Vector macro write (after half 1), next bank   Rotation of the lane results, XOR into S,
        of the check store                             minimum into W
======= ============================================== ==================================================

The update latency L runs from the first read of a word to its write and is
5 cycles. As an example, take the word at address 8c + a of pair m in a pass
whose first read is at edge 0. The read macro is read at edges 16c + 2a and
16c + 2a + 1. Half 0 (symbol 64c + 8a + m) loads bits 99:0 of
``write_word_q`` at 16c + 2a + 3, half 1 (symbol 64c + 8a + 4 + m) loads bits
199:100 at 16c + 2a + 4, and the other macro of the pair writes the word at
16c + 2a + 5. Each half of ``write_word_q`` has its own clock gate, so half 0
holds through the cycle in which half 1 loads without a recirculating mux.
``write_word_q`` drives the data pins of both macros of the pair directly.
The read data of the macro reaches the lanes without a register, so the read
stage runs from the macro output pins to the capture registers, and because
both halves are read the read stage is the same in every cycle.

In the initialization pass the lanes select a vector built from the soft
reads instead of the macro word. The soft-read buffer is read at the same
edges, beat 8c + a at 16c + 2a and 16c + 2a + 1. A select beside the buffers
in ``sr_ingress`` picks the buffer and the half, so lane m gets symbol m of
the beat from the first read and symbol 4 + m from the second, and the data
runs to the lanes without a register. Entry v is the sum of 3 (m + 1) over
the reads whose sign matches bit k of v, added as two pairs of reads. The
prefetch weights are cleared in that pass, so the weight sums are zero and the
rest of the pipeline is the same as in an update pass. The pass issues no
vector reads.

The argmax compares pairs in a tree. The right (higher) entry wins only when
strictly larger, which sends ties to the lower value. Levels 1 and 2 sit in
the E + 2 stage and levels 3 and 4 in the E + 3 stage. The products h * z'
are formed for both finalists of level 4 while the last comparison settles
and then selected, which keeps the multiplier off the end of that stage.

Stage registers and slack
~~~~~~~~~~~~~~~~~~~~~~~~~

The update-pipeline stages under the stage-slack target are the two
register-to-register stages of the lanes. Synthesis names every flop after its
register, so the stage-slack script can select the start and end points of
every lane by these patterns:

=================== ================================================================================
Register group      Patterns
=================== ================================================================================
Capture             ``*gen_lane*u_lane*capture_entries*``, ``*gen_lane*u_lane*capture_sums*``
Stage               ``*gen_lane*u_lane*stage_entries*``, ``*gen_lane*u_lane*stage_value*``,
                    ``*gen_lane*u_lane*stage_index*``
Write               ``*gen_lane*u_lane*write_word_q*``, ``*gen_lane*u_lane*result_product_q*``,
                    ``*gen_lane*u_lane*u_copy_result_weight*``
=================== ================================================================================

The update pipeline runs from the vector read to the vector write, as the
update latency counts it. Its register-to-register stages are stages 2 and
3, and the target covers those two. Stage 2 runs from the capture group to
the stage group and stage 3 from the stage group to the write group. Both halves of ``write_word_q`` load from the
same stage registers on their own gated clocks, so stage 3 has the same logic
into either half and no path from the write group back into itself. The read
stage ends at the capture group but starts at the macro output pins and at
the prefetch registers (``*u_check_row*prefetch_vote*``,
``*u_check_row*u_copy_prefetch_weight*``). It needs only positive slack.

The lane results also reach the check store's next bank, through the write
rotator, the XOR of the syndromes and the minimum of the weights, in one
cycle. That is the next-syndrome update, a one-cycle read-modify-write,
because consecutive block columns hit the same checks and each update must
see the one before it. There is no cut to move in it, and it is not a stage
of the update pipeline. The stage-slack script prints its worst slack, from
``*gen_lane*u_lane*result_product_q*`` and
``*gen_lane*u_lane*u_copy_result_weight*`` to
``*u_check_store*bank0_group*`` and ``*u_check_store*bank1_group*``, for the
run record and does not bound it. On the final layout of run r18 it was
310.98 ps at SS.

The cuts are those of the eight-lane design, and the half select is the only
new logic in the read stage. A timing run at SS on the synthesized netlist,
with ideal clocks, the 30 ps uncertainty and the 5% derate but without wires,
gives 300 ps of slack on stage 2, 317 ps on stage 3 and 136 ps on the read
stage. The same run on the eight-lane netlist of run r05, which placed at
126.8 and 4.5 ps on stages 2 and 3, gives 368, 379 and 226 ps. Placement,
wires and clock skew take a further share of each stage, and only the
stage-slack script on the final layout decides. If stage 2 comes out too fast, the last adder of
the weight sums can move from the read stage into stage 2, at the cost of 48
capture flops per lane.

Pass timing
~~~~~~~~~~~

A pass reads positions 0 to 511 on consecutive edges. After the last read
the pipeline drains, the check store counts the unsatisfied checks of the next
bank, and ``pass_ctrl`` decides whether another update pass follows. The
table gives the edges of one pass counted from the read edge of position 0.

======= ==============================================================================
Edge    Event
======= ==============================================================================
507     Launch of position 511
510     First read of address 255
511     Last macro read (half 1 of address 255)
515     Last macro write and last check-store update
516     Per-group counts of nonzero next syndromes (``group_count``)
517     Per-row counts and zero flags; ``pass_ctrl`` decides in the following cycle
518     Launch of position 0 of the next pass; total count (``unsatisfied_q``)
519     ``result_valid`` to ``dec_egress`` if the codeword has ended
522     First macro read of the next pass
======= ==============================================================================

The last read of a pass is a half 1, which reaches its write L - 1 cycles
after its own read, so the pass length is P = 512 + (L - 1) + T with T = 6:
two count stages, one cycle for the decision and the launch register, and
three tag stages between launch and read (the window fetch and the prefetch).
So P = 522 cycles. The next pass reads the set just written from edge 522 on,
seven edges after its last write.

When a codeword ends and the next one is already buffered, its
initialization pass is launched at the same edge that would have launched the
next update pass (518), because it writes the set that the last pass read.
A codeword that runs the default 8 update passes therefore takes 9 x 522 =
4,698 cycles, within the 9 x 512 + 350 = 4,958 that the rate target allows
with four lanes. The workload run of the testbench, with the output always
ready, measures 4,698 cycles between consecutive codewords. With the limit at
15 the interval is 16 x 522 = 8,352 cycles.

The first update pass of a codeword writes the set that holds the previous
result. It starts only once ``dec_egress`` has read that set, which in
simulation with the host always ready happens 257 cycles after
``result_valid``, so it fits inside the 522-cycle initialization pass. If the
host stalls, ``pass_ctrl`` holds the update pass until the set is free, so a
slow host delays the decoder but never corrupts a set.

Check store
~~~~~~~~~~~

Each check keeps two banks of {W, S} (7 bits). The pass writes the bank named
by ``launch_bank`` (the next bank) and reads the other one (the current bank),
and the two swap at every pass decision. The 3,584 bank flops have no reset.

In block row r the lanes of position 16c + j use the checks
(4j + s[r][c] + i) mod 64. The window fetch picks the two aligned quads of four
checks that hold them, g0 = (j + s / 4) mod 16 and g0 + 1, with one select
line per quad and bank, so a line drives one AND term per bit. The last check
of the second quad is never used and is not fetched. For example, in row 1
of block column 17 (s = 45) position j = 5 uses checks 1 to 4 of the row.
There g0 = (5 + 11) mod 16 = 0 and the offset is s mod 4 = 1, so lanes 0 to 2
take positions 1 to 3 of quad 0 and lane 3 takes position 0 of quad 1. At the
edge before the read the window is rotated by s mod 4 onto the lanes, S is
multiplied by h^-1 and the results are registered with the weights. The
weights are kept in four copies because each goes to 16 entries of a lane.

Lane results travel as h * z' for each row and the top entry divided by 8.
The check store rotates them by s mod 4, so each result lands on the position
of its check within a quad (the check index mod 4), and writes positions at or
above s mod 4 into g0 and the rest into g0 + 1.
Each check has a registered write enable, one copy for S and one for W. The
update reads the next bank, XORs h * z' into S and takes the minimum of the
weights. In the first block column of a pass the old value is replaced by the
identity (S = 0, W = 7), so no bulk clear is needed. Consecutive block
columns can hit the same check on adjacent edges, which the one-cycle update
handles without a bypass. The bank flops are grouped by eight checks (two
quads) for their clock gates, and a group is clocked when g0 is one of its
quads or the quad before them.

The count of nonzero next syndromes runs every cycle from the same next-bank
select as the update: a popcount per group of eight, then per row with a zero
flag, then the total. ``pass_ctrl`` samples the zero flag and the total at
fixed offsets after the last launch. The write-side copies are built from the
capture tag, which holds the last symbol of a pass, so the count keeps reading
the right bank until the next pass writes.

Control copies
~~~~~~~~~~~~~~

Every widely used control value reaches its loads through register copies
built in ``ctrl_fanout``. A copy is a ``copy_register`` instance, which
synthesis keeps as its own hierarchy so that copies with the same input are
not merged. Copies load every cycle from the tag pipeline, so each is ready at
the edge its stage needs it. The capture address copies and the product
column copies are the exception. They load under the capture enable, like
``capture_address`` itself, so every copy holds the last symbol of a pass as
well. A load is one cell input pin, and the loads column gives the largest
count of any copy of the group in a mapping of the RTL onto ASAP7 cells with
the synthesis step of the flow, before placement.

============================= ======= ======= ========== ==========================================
Copies                        Flops   Loads   Edge       Drives
============================= ======= ======= ========== ==========================================
``u_copy_address``            36      12      E - 4      Window quads and group starts, 1 per row
``window_group_level1``       64      4       E - 3      Window select copies (level 1)
``u_copy_window_bank``        16      9       E - 3      Window select copies (level 1), 2 per row
``u_copy_rotate_column``      10      8       E - 3      Offset lookup, 1 per row pair
``u_copy_inverse_column``     20      16      E - 3      h^-1 lookup, 1 per row
``u_copy_window_select``      512     14      E - 2      Window AND-OR, 2 per quad, bank and side
``rotate_level1``             16      2       E - 2      Rotate copies (level 1)
``inverse_level1``            16      2       E - 2      h^-1 copies (level 1)
``u_copy_read_set``           4       20      E - 2      Macro access select, 1 per vector pair
``u_copy_rotate``             32      14      E - 1      Window rotation, 2 per line
``u_copy_inverse``            32      13      E - 1      h^-1 multiply, 2 per row
``u_copy_prefetch_clear``     4       12      E - 1      Weight clear, 1 per row
``u_copy_lane_level1``        20      5       E - 1      Lane select copies (level 1)
``u_copy_lane_select``        100     21      E          Word select, 5 per lane and source
``u_copy_read_select``        16      12      E          Soft-read buffer and half select, 1 per lane
``u_copy_prefetch_weight``    192     13      E          Weight sums, 4 per row
``u_copy_capture_enable``     6       22      E          Capture enables, 11 muxes at most
``u_copy_capture_address``    27      13      E + 1      Shift lookup and write groups, rows 1 to 3
``u_copy_product_column``     20      18      E + 1      Coefficient lookup, 1 per row
``write_half_valid``          2       12      E + 2      Write-register half loads and vector writes
``u_copy_coefficient``        64      9       E + 2      h * z', 1 per lane
``write_rotate_level1``       16      2       E + 2      Result rotation copies (level 1)
``write_group_level1``        64      10      E + 2      Write enables and bank enables
``u_copy_write_position``     32      16      E + 2      Write enables, 2 per row
``u_copy_first_level1``       16      16      E + 2      First-column copies (level 1)
``u_copy_bank_level1``        16      19      E + 2      Next-bank copies (level 1)
``u_copy_valid_level1``       4       12      E + 2      Bank enables
``u_copy_write_rotate``       32      16      E + 3      Result rotation, 2 per line
``u_copy_syndrome_enable``    256     8       E + 3      Update of S, 1 per check
``u_copy_weight_enable``      256     4       E + 3      Update of W, 1 per check
``u_copy_first_column``       256     14      E + 3      First-column identity, 1 per check
``u_copy_old_bank``           256     16      E + 3      Next-bank select, 4 per group
``bank_enable_q``             64      1       E + 3      Bank clock gates
``u_copy_result_weight``      48      6       E + 3      Result rotation, 1 per row
``u_copy_finishing``          4       14      result     Status halves and the two result counters
``u_copy_egress_select``      8       9       egress     Egress symbol select, 1 per half
============================= ======= ======= ========== ==========================================

The level-1 registers load from the lookups of their stage and the leaves
from the level-1 registers, so no copy is more than two register levels from
its tag. Each base-matrix lookup has its own column copies, because one
copy of a whole 32-entry table loads each column bit with about 50 gates.
The row 0 lookups of the write side use ``capture_address`` itself (11
loads). The address and finishing copies sit in ``pass_ctrl``, the prefetch
weight copies in ``check_row``, the result weight copies in ``lane``, the
soft-read select copies in ``sr_ingress`` and the egress select copies in
``vec_pair``.

Three controls change with the half of the word, so they toggle every cycle
and are counted like every other select. The lane word select is one-hot over
five sources for each of the 100 input bits of a lane, 500 select pins, and
takes 25 copies per lane (five slices of up to 21 bits for each source, the
last slice 16 bits because its hard symbol bits take more loads). The
soft-read select picks one of two buffers and one of two halves for each of
the 48 bits that go to the lanes, and takes one 4-bit copy per lane. The
write-register half loads are two registers (``write_half_valid``), each
driving the clock gates of its half in the four lanes, and half 1 also the
vector write requests of the four pairs.

A 2:1 mux select costs two loads after mapping (the select and its inverse),
and scan stitching adds the next flop's scan input to every flop, so a copy
is sized for at most 23 loads before placement and at most 11 mux selects. In
the same mapping no flop of the block drives more than 22 loads, and 82 drive
21 or 22, almost all lane select copies.

The ports follow the same rule. ``sr_ingress`` has the soft-read select
copies above (12 loads each), ``dec_egress`` six copies of the skid select
(16 loads each), and ``axi_regs`` registers the read address decoded into one
select per register, with a second select for the upper half of the counter
word (17 loads at most).

The core reset follows the same pattern. The synchronizer output feeds two
level-1 copies (``u_reset_level1``) and they feed eight leaves
(``u_reset_leaf``): four for ``pass_ctrl`` (control state, last status, the
finished count and the unsatisfied count), two for ``sr_ingress`` (its
control and its framing error counter), one for ``dec_egress`` and one for the
tag valid bits of ``ctrl_fanout``, with 7 to 17 loads each. The core port
gate (``port_open_q``) closes on the edge after the synchronizer output rises
and opens on the edge after the leaves have left reset.

Clock gates
~~~~~~~~~~~

Every gate is a ``clock_gate`` with its test enable on ``scan_en``.

============================================================ ======= =====================================
Gate                                                         Count   Enable
============================================================ ======= =====================================
``gen_lane[i].u_lane.u_clock_gate_capture``                  4       ``read_valid`` (symbol at edge E)
``gen_lane[i].u_lane.u_clock_gate_stage``                    4       ``capture_valid``
``gen_lane[i].u_lane.u_clock_gate_write0``                   4       ``write_half0_valid`` (half 0 of
                                                                     ``write_word_q``)
``gen_lane[i].u_lane.u_clock_gate_write1``                   4       ``write_half1_valid`` (half 1 of
                                                                     ``write_word_q``)
``gen_lane[i].u_lane.u_clock_gate_result``                   4       ``stage_valid`` (results)
``gen_row[r].u_check_row.u_clock_gate_window``               4       ``ahead2`` valid
``gen_row[r].u_check_row.u_clock_gate_prefetch``             4       ``ahead1`` valid
``gen_row[r].u_check_row.gen_group[g].u_clock_gate_bank*``   64      ``bank_enable_q`` (group written
                                                                     in that bank)
============================================================ ======= =====================================

A bank gate covers the 56 flops of one group of eight checks in one bank.
Within a written group, checks outside the window keep their value through
their write enables.
