A pass is driven by ``pass_ctrl``, which launches one word address per cycle
four cycles ahead of the vector macro read. The launched tag (address 8c + k,
the pass mode, the bank and the two sets) moves down a tag pipeline in
``ctrl_fanout`` in step with the data. Ahead of the read, the check store
fetches the window of eight checks per row that the word needs. After the
read, the eight lanes update the word in three stages and send it back to the
vector memory and to the check store, which folds it into the next syndromes
in a one-cycle read-modify-write.

Stages
~~~~~~

Edges are counted from the read edge E of a word, the edge at which the
vector macro samples its address. The address is registered one edge earlier
in ``vec_pair``, next to the macro pins.

======= ============================================== ==================================================
Edge    Registers loaded                               Logic in front of them
======= ============================================== ==================================================
E - 4   Launch register in ``pass_ctrl``               Address counter and pass sequencing
E - 3   ``ahead3`` tag, window group lines (level 1)   Shift lookup, g0 = (k + s / 8) mod 8, one-hot
E - 2   ``ahead2`` tag, window select copies           AND of group line and current-bank line
E - 1   ``window_low``, ``window_high`` (105 bits a    AND-OR select of two aligned groups of eight
        row), ``ahead1`` tag, rotate and h^-1 copies,  checks from the current bank, offset and h^-1
        macro access registers, soft-read read request lookups
E       ``prefetch_vote``, prefetch weight copies,     Rotation by s mod 8 onto the lanes, GF(16)
        lane word select copies                        multiply by h^-1, weight cleared in the
                                                       initialization pass
E + 1   ``capture_entries`` (96), ``capture_sums``     Word select (macro 0, macro 1 or the soft-read
        (80 = 16 x 5)                                  vector), votes z xor h^-1 S, vote decode,
                                                       weight sum per entry
E + 2   ``stage_entries`` (96), ``stage_value``        Saturating add of entry and sum, argmax levels
        (4 x 6), ``stage_index`` (4 x 2)               1 and 2
E + 3   ``write_word_q`` (100), ``result_product_q``   Argmax levels 3 and 4, new hard symbol z',
        (4 x 4), result weight copies (4 x 3),         h * z' for both finalists, top weight
        macro access registers
E + 4   Vector macro write, next bank of the check     Rotation of the lane results, XOR into S,
        store                                          minimum into W
======= ============================================== ==================================================

The update latency L from the read edge to the write edge of the same word is
4 cycles. ``write_word_q`` drives the macro data pins of both macros of the
pair directly. The read data of the macro reaches the lanes without a
register, so the read stage runs from the macro output pins to the capture
registers.

In the initialization pass the lanes select a vector built from the soft
reads instead of the macro word. Entry v is the sum of 3 (m + 1) over the
reads whose sign matches bit k of v, added as two pairs of reads. The prefetch
weights are cleared in that pass, so the weight sums are zero and the rest of
the pipeline is the same as in an update pass.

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

Stage 2 runs from the capture group to the stage group and stage 3 from the
stage group to the write group. The read stage ends at the capture group but
starts at the macro output pins and at the prefetch registers
(``*u_check_row*prefetch_vote*``, ``*u_check_row*u_copy_prefetch_weight*``).
It needs only positive slack.

A quick mapping of the RTL onto the ASAP7 LVT cells at SS with ideal clocks
and no wires gives 254 ps of slack on stage 2 and 207 ps on stage 3, so the
two stages are within 50 ps of each other. Placement, wires, the 5% derate
and clock skew take a further share of each stage, so the placed figures are
expected to fall inside the 0 to 235.75 ps window. Only the stage-slack
script on the placed and final layout decides. If stage 2 comes out too
fast, the last adder of the weight sums can move from the read stage into
stage 2, at the cost of 48 capture flops per lane.

Pass timing
~~~~~~~~~~~

A pass reads addresses 0 to 255 on consecutive edges. After the last read the
pipeline drains, the check store counts the unsatisfied checks of the next
bank, and ``pass_ctrl`` decides whether another update pass follows. The
table gives the edges of one pass counted from the read edge of address 0.

======= ==============================================================================
Edge    Event
======= ==============================================================================
251     Launch of address 255
255     Last macro read
259     Last macro write and last check-store update (L = 4)
260     Per-group counts of nonzero next syndromes (``group_count``)
261     Per-row counts and zero flags; ``pass_ctrl`` decides in the following cycle
262     Launch of address 0 of the next pass; total count (``unsatisfied_q``)
263     ``result_valid`` to ``dec_egress`` if the codeword has ended
266     First macro read of the next pass
======= ==============================================================================

The pass length is P = 256 + L + T with T = 6: two count stages, one cycle
for the decision and the launch register, and three tag stages between launch
and read (the window fetch and the prefetch). So P = 266 cycles.

When a codeword ends and the next one is already buffered, its
initialization pass is launched at the same edge that would have launched the
next update pass (262), because it writes the set that the last pass read.
A codeword that runs the default 8 update passes therefore takes 9 x 266 =
2,394 cycles. In RTL simulation of the workload vectors with the output
always ready, consecutive codewords leave the block exactly 2,394 cycles
apart. With the limit at 15 the interval is 16 x 266 = 4,256 cycles.

The first update pass of a codeword writes the set that holds the previous
result. It starts only once ``dec_egress`` has read that set, which in simulation
with the host always ready happens 257 cycles after ``result_valid``, so it
fits inside the 266-cycle initialization pass. If the host stalls, ``pass_ctrl``
holds the update pass until the set is free, so a slow host delays the
decoder but never corrupts a set.

Check store
~~~~~~~~~~~

Each check keeps two banks of {W, S} (7 bits). The pass writes the bank named
by ``launch_bank`` (the next bank) and reads the other one (the current bank),
and the two swap at every pass decision. The 3,584 bank flops have no reset.

In block row r the lanes of address 8c + k use the checks
(8k + s[r][c] + i) mod 64. The window fetch picks the two aligned groups of
eight checks that hold them, g0 = (k + s / 8) mod 8 and g0 + 1, with one select
line per group and bank, so a line drives one AND term per bit. The last check
of the second group is never used and is not fetched. At the edge before the
read the window is rotated by s mod 8 onto the lanes, S is multiplied by
h^-1 and the results are registered with the weights. The weights are kept in
four copies because each goes to 16 entries of a lane.

Lane results travel as h * z' for each row and the top entry divided by 8.
The check store rotates them by s mod 8, so check j takes position j mod 8,
and writes positions at or above s mod 8 into g0 and the rest into g0 + 1.
Each check has a registered write enable, one copy for S and one for W. The
update reads the next bank, XORs h * z' into S and takes the minimum of the
weights. In the first block column of a pass the old value is replaced by the
identity (S = 0, W = 7), so no bulk clear is needed. Consecutive block
columns can hit the same check on adjacent edges, which the one-cycle update
handles without a bypass.

The count of nonzero next syndromes runs every cycle from the same next-bank
select as the update: a popcount per group of eight, then per row with a zero
flag, then the total. ``pass_ctrl`` samples the zero flag and the total at
fixed offsets after the last launch. The write-side copies are built from the
capture tag, which holds the last word of a pass, so the count keeps reading
the right bank until the next pass writes.

Control copies
~~~~~~~~~~~~~~

Every widely used control value reaches its loads through register copies
built in ``ctrl_fanout``. A copy is a ``copy_register`` instance, which
synthesis keeps as its own hierarchy so that copies with the same input are
not merged. Copies load every cycle from the tag pipeline, so each is ready at
the edge its stage needs it. The capture address copies and the product
column copies are the exception. They load under the capture enable, like
``capture_address`` itself, so every copy holds the last word of a pass as
well. A load is one cell input pin, and the loads column gives the largest
count of any copy of the group in a mapping of the RTL onto ASAP7 cells with
the synthesis step of the flow, before placement.

============================= ======= ======= ========== ==========================================
Copies                        Flops   Loads   Edge       Drives
============================= ======= ======= ========== ==========================================
``u_copy_address``            16      21      E - 4      Window groups and group starts, 1 per row pair
``window_group_level1``       32      2       E - 3      Window select copies (level 1)
``u_copy_window_bank``        8       8       E - 3      Window select copies (level 1)
``u_copy_rotate_column``      10      18      E - 3      Offset lookup, 1 per row pair
``u_copy_inverse_column``     20      15      E - 3      h^-1 lookup, 1 per row
``u_copy_window_select``      384     21      E - 2      Window AND-OR, 3 per group, bank and side
``rotate_level1``             32      3       E - 2      Rotate copies (level 1)
``inverse_level1``            16      4       E - 2      h^-1 copies (level 1)
``u_copy_read_set``           4       20      E - 2      Macro access select, 1 per vector pair
``u_copy_rotate``             96      21      E - 1      Window rotation, 3 per line
``u_copy_inverse``            64      13      E - 1      h^-1 multiply, 4 per row
``u_copy_prefetch_clear``     8       12      E - 1      Weight clear, 2 per row
``u_copy_lane_level1``        24      5       E - 1      Lane select copies (level 1)
``u_copy_lane_select``        120     20      E          Word select, 5 per lane and source
``u_copy_prefetch_weight``    384     20      E          Weight sums, 4 per row
``u_copy_capture_enable``     6       20      E          Capture enables, 10 muxes at most
``u_copy_capture_address``    24      15      E + 1      Shift lookup and write groups, rows 1 to 3
``u_copy_product_column``     20      18      E + 1      Coefficient lookup, 1 per row
``u_copy_coefficient``        64      16      E + 2      h * z', 1 per lane pair
``write_rotate_level1``       32      3       E + 2      Result rotation copies (level 1)
``write_group_level1``        32      18      E + 2      Write enables and bank enables
``write_position_level1``     32      19      E + 2      Write enables
``u_copy_first_level1``       16      16      E + 2      First-column copies (level 1)
``u_copy_bank_level1``        16      20      E + 2      Next-bank copies (level 1)
``u_copy_valid_level1``       4       16      E + 2      Bank enables
``u_copy_write_rotate``       96      21      E + 3      Result rotation, 3 per line
``u_copy_syndrome_enable``    256     8       E + 3      Update of S, 1 per check
``u_copy_weight_enable``      256     4       E + 3      Update of W, 1 per check
``u_copy_first_column``       256     14      E + 3      First-column identity, 1 per check
``u_copy_old_bank``           256     16      E + 3      Next-bank select, 4 per group
``bank_enable_q``             64      1       E + 3      Bank clock gates
``u_copy_result_weight``      96      8       E + 3      Result rotation, 1 per row
``u_copy_finishing``          4       14      result     Status halves and the two result counters
``u_copy_egress_select``      8       9       egress     Egress symbol select, 1 per lane
============================= ======= ======= ========== ==========================================

The level-1 registers load from the lookups of their stage and the leaves
from the level-1 registers, so no copy is more than two register levels from
its tag. Each base-matrix lookup has its own column copies, because one
copy of a whole 32-entry table loads each column bit with about 50 gates.
The row 0 lookups of the write side use ``capture_address`` itself (14
loads). The address and finishing copies sit in ``pass_ctrl``, the prefetch
weight copies in ``check_row``, the result weight copies in ``lane`` and the
egress select copies in ``vec_pair``.

A 2:1 mux select costs two loads after mapping (the select and its inverse),
and scan stitching adds the next flop's scan input to every flop, so a copy
is sized for at most 23 loads before placement and at most 11 mux selects. In
the same mapping no flop of the block drives more than 23 loads, and 389 drive
21 to 23, mostly select copies where abc adds a few loads to the planned 19.

The ports follow the same rule. ``sr_ingress`` has two read select copies
per lane (12 loads each), ``dec_egress`` six copies of the skid select (16
loads each), and ``axi_regs`` registers the read address decoded into one
select per register, with a second select for the upper half of the counter
word (17 loads at most).

The core reset follows the same pattern. The synchronizer output feeds two
level-1 copies (``u_reset_level1``) and they feed seven leaves
(``u_reset_leaf``): four for ``pass_ctrl`` (control state, last status, the
finished count and the unsatisfied count, 8 to 16 loads each), one each for
``sr_ingress`` and ``dec_egress``, and one for the tag valid bits of
``ctrl_fanout``. The core port gate (``port_open_q``) closes on the edge
after the synchronizer output rises and opens on the edge after the leaves
have left reset.

Clock gates
~~~~~~~~~~~

Every gate is a ``clock_gate`` with its test enable on ``scan_en``.

============================================================ ======= =====================================
Gate                                                         Count   Enable
============================================================ ======= =====================================
``gen_lane[i].u_lane.u_clock_gate_capture``                  8       ``read_valid`` (word at edge E)
``gen_lane[i].u_lane.u_clock_gate_stage``                    8       ``capture_valid``
``gen_lane[i].u_lane.u_clock_gate_write``                    8       ``stage_valid`` (write and results)
``gen_row[r].u_check_row.u_clock_gate_window``               4       ``ahead2`` valid
``gen_row[r].u_check_row.u_clock_gate_prefetch``             4       ``ahead1`` valid
``gen_row[r].u_check_row.gen_group[g].u_clock_gate_bank*``   64      ``bank_enable_q`` (group written
                                                                     in that bank)
============================================================ ======= =====================================

A bank gate covers the 56 flops of one group of eight checks in one bank.
Within a written group, checks outside the window keep their value through
their write enables.
