Interface of the LDPC decoder
=============================

The ``ldpc_decoder`` block takes soft reads of one (2048, 1792) GF(16) codeword
at a time on a stream from the west, decodes it and returns the 2048 hard
symbols with a status on a stream to the east. An AXI4-Lite slave on the north
edge sets the iteration limit and reports status and counts. This document
gives everything that is seen at the ports, and it is the reference for the
testbench.

Ports
-----

Every stream and AXI port is registered next to its pin. The handshake outputs
(``sr_ready``, ``dec_valid`` and the AXI ready and valid outputs) come from a
register ANDed with the port gate of their clock domain.

.. table:: Clocks, resets and scan

   ============== ========= ===== ============ ======
   Port           Direction Width Clock        Edge
   ============== ========= ===== ============ ======
   ``clk``        input     1     (clock)      south
   ``rst_n``      input     1     asynchronous south
   ``axi_clk``    input     1     (clock)      north
   ``axi_rst_n``  input     1     asynchronous north
   ``scan_en``    input     1     static       south
   ``scan_in``    input     16    shift mode   south
   ``scan_out``   output    16    shift mode   south
   ============== ========= ===== ============ ======

.. table:: Soft-read stream

   ============== ========= ===== ===== ======
   Port           Direction Width Clock Edge
   ============== ========= ===== ===== ======
   ``sr_valid``   input     1     clk   west
   ``sr_ready``   output    1     clk   west
   ``sr_data``    input     96    clk   west
   ``sr_last``    input     1     clk   west
   ============== ========= ===== ===== ======

.. table:: Decoded stream

   ============== ========= ===== ===== ======
   Port           Direction Width Clock Edge
   ============== ========= ===== ===== ======
   ``dec_valid``  output    1     clk   east
   ``dec_ready``  input     1     clk   east
   ``dec_data``   output    32    clk   east
   ``dec_status`` output    16    clk   east
   ============== ========= ===== ===== ======

.. table:: AXI4-Lite slave

   ================= ========= ===== ======= ======
   Port              Direction Width Clock   Edge
   ================= ========= ===== ======= ======
   ``s_axi_awaddr``  input     8     axi_clk north
   ``s_axi_awvalid`` input     1     axi_clk north
   ``s_axi_awready`` output    1     axi_clk north
   ``s_axi_wdata``   input     32    axi_clk north
   ``s_axi_wstrb``   input     4     axi_clk north
   ``s_axi_wvalid``  input     1     axi_clk north
   ``s_axi_wready``  output    1     axi_clk north
   ``s_axi_bresp``   output    2     axi_clk north
   ``s_axi_bvalid``  output    1     axi_clk north
   ``s_axi_bready``  input     1     axi_clk north
   ``s_axi_araddr``  input     8     axi_clk north
   ``s_axi_arvalid`` input     1     axi_clk north
   ``s_axi_arready`` output    1     axi_clk north
   ``s_axi_rdata``   output    32    axi_clk north
   ``s_axi_rresp``   output    2     axi_clk north
   ``s_axi_rvalid``  output    1     axi_clk north
   ``s_axi_rready``  input     1     axi_clk north
   ================= ========= ===== ======= ======

The AXI port has no AxPROT inputs. The scan ports carry no function in the
functional mode, where ``scan_en`` must be held low. In shift mode both clock
ports run at 200 MHz from the tester with ``scan_en`` high.

.. table:: Port budgets (functional mode unless stated)

   ================= ========================= =====================
   Interface         Input and output delay    Against
   ================= ========================= =====================
   Soft-read stream  380 ps each way           ``clk``
   Decoded stream    470 ps each way           ``clk``
   AXI4-Lite         943 ps each way           ``axi_clk``
   Scan (shift mode) 2.0 ns each way           both clocks at 5 ns
   ================= ========================= =====================

Input ports are driven by ``BUFx4_ASAP7_75t_L``. Outputs are loaded with
4 fF, and the decoded stream with 10 fF.

Clocks
------

``clk`` runs at 943 ps. ``axi_clk`` is ``clk`` divided by two (1,886 ps), and
its rising edges are aligned with every other rising edge of ``clk``. The two
clocks are therefore synchronous, and the signals between them are timed with
one core period each way: the iteration limit from the AXI registers to the
core, and the status and counters from the core to the AXI read-data
multiplexer. There is no synchronizer on these paths.

The integrator must keep the skew between the ``clk`` and ``axi_clk`` pins of
the block within 30 ps. The constraints add this 30 ps to the uncertainty
between the two clocks, on top of the setup uncertainty (30 ps on ``clk``,
40 ps on ``axi_clk``) and the 8 ps hold uncertainty.

Soft-read stream
----------------

A transfer takes place on a rising edge of ``clk`` with ``sr_valid`` and
``sr_ready`` both high. A codeword is 256 beats, and ``sr_last`` is high on
beat 255 and on no other beat. Beat b carries symbols 8b to 8b+7. Symbol 8b+i
is in bits 12i+11:12i, and within a symbol, read k (the read of bit k) is in
bits 3k+2:3k, with the sign in bit 3k+2 and the 2-bit magnitude in bits
3k+1:3k.

The block holds two soft-read buffers of one codeword each. They are filled in
turn, and a codeword is decoded from its buffer while the next one arrives in
the other. ``sr_ready`` is high while the buffer being filled is free, so the
stream stalls only when both buffers hold codewords whose initialization pass
has not yet read them to the end. A buffer becomes free at the last read of
that pass, the read of beat 255 in cycle 511 of the pass, and ``sr_ready``
rises in the cycle after it.

Because ``sr_valid`` and ``sr_last`` are registered before they are used, the
block sets ``sr_ready`` for the next cycle before it knows whether a beat was
taken in the current one. When beat 255 can be taken in the current cycle and
the other buffer is still occupied, ``sr_ready`` is therefore low in the next
cycle even if beat 255 was not sent, and it returns high one cycle later. With
a free buffer waiting, codewords can follow each other with no idle cycle.

Framing
~~~~~~~

A codeword is kept only when ``sr_last`` comes on its beat 255. Every other
case counts one framing error in FRAMING and realigns the stream:

* ``sr_last`` on beat b < 255: beats 0 to b are dropped, and the next beat is
  beat 0 of a new codeword.
* no ``sr_last`` on beat 255: the codeword is dropped, and every following beat
  is dropped up to and including the next beat with ``sr_last``. The beat after
  that is beat 0.

The error is counted at the beat that shows it: the early ``sr_last``, or
beat 255 without ``sr_last``. ``sr_ready`` stays high while beats are
dropped, apart from the one low cycle after beat 255 that an occupied second
buffer causes (Soft-read stream). For example, a source that
sends a 100-beat frame and then a 300-beat frame loses both and counts two
errors, and the next 256-beat frame is decoded normally. ``sr_last`` is ignored
in a cycle without a transfer.

Decoded stream
--------------

A transfer takes place on a rising edge of ``clk`` with ``dec_valid`` and
``dec_ready`` both high. Every result is 256 beats in order. Beat b carries the
hard symbols 8b to 8b+7, symbol 8b+i in bits 4i+3:4i of ``dec_data``. Every
beat also carries the status of its codeword.

.. table:: ``dec_status``

   ======= ==========================================================
   Bits    Content
   ======= ==========================================================
   [15]    last beat (beat 255)
   [14]    first beat (beat 0)
   [13:5]  unsatisfied checks after the last pass (0 to 256)
   [4]     every check is satisfied
   [3:0]   update passes run (0 to 15)
   ======= ==========================================================

``dec_data`` and ``dec_status`` hold their value while ``dec_valid`` is high
and ``dec_ready`` low. They have no meaning while ``dec_valid`` is low. Once a
result has started, ``dec_valid`` stays high until its last beat has been
taken, and a queued result follows without a gap, whatever the sink does.

Up to two results can wait at once, each with the status latched when its last
pass ended, and they leave in the order in which their codewords arrived. A
result holds its set of vector memories until its last beat has been read from
them, and no pass starts into a held set. The block reads a result at most two
beats ahead of the port, so its set is released once beat 253 is presented. A
sink that stalls ``dec_ready`` while two results wait therefore stalls the
decoder, and once both soft-read buffers are full, the soft-read stream as
well. No result is lost or changed by
a stall of any length.

Decode time
-----------

The block decodes one codeword at a time, in order of arrival, in passes of
522 cycles of ``clk`` whatever the data. A codeword that runs n update passes
takes n + 1 passes, its initialization pass included. When the next codeword
is already buffered and the sink is always ready, its initialization pass
starts as soon as the last pass of the codeword ahead ends, so the first beats
of consecutive results are (n + 1) x 522 cycles apart, with n taken from the
later codeword. When the block is idle, beat 0 of a result is taken
529 + 522n cycles after beat 255 of its codeword was taken.

.. table:: Decode time in cycles of ``clk``, with the sink always ready

   ====================== ================== ==================
   Update passes run      Interval, buffered Latency, idle
   ====================== ================== ==================
   0 (clean codeword)     522                529
   8 (default limit)      4,698              4,705
   15 (largest limit)     8,352              8,359
   ====================== ================== ==================

At the default limit the interval must not exceed 4,958 cycles, the rate
target of the block (LDPC decoder block specification, Targets). A codeword takes 256
cycles to send and at least 522 to decode, so a source that sends without
gaps is held back by ``sr_ready`` to the decode rate once both soft-read
buffers are full.

Registers
---------

The AXI4-Lite slave has 32-bit data and an 8-bit address, of which bits 1:0 are
ignored. Every access to an address from 0x14 upward answers SLVERR (2'b10), and
a read of such an address returns 0. A write to a read-only register is ignored
and answered OKAY. Byte strobes apply per byte, so only ``s_axi_wstrb[0]``
matters for CONTROL.

.. table:: Register map

   ======= ========= ====== ======== ===============================================
   Address Name      Access Reset    Fields
   ======= ========= ====== ======== ===============================================
   0x00    CONTROL   RW     0x8      [3:0] iteration limit (1 to 15). A written 0 is
                                     stored as 1. Other bits read 0.
   0x04    STATUS    RO     0x0      [0] busy, [1] result waiting, [5:2] update
                                     passes of the last finished codeword, [6] it
                                     was satisfied, [15:7] its unsatisfied-check
                                     count. Other bits read 0.
   0x08    COUNTS    RO     0x0      [15:0] codewords finished, [31:16] codewords
                                     finished with unsatisfied checks. Both wrap.
   0x0C    FRAMING   RO     0x0      [15:0] framing errors, wrapping. Other bits
                                     read 0.
   0x10    ID        RO     4C445043 Block identifier ("LDPC" in ASCII).
   ======= ========= ====== ======== ===============================================

A codeword is finished when its last pass ends, before any beat of its result
is sent: COUNTS counts it and STATUS takes its figures then. STATUS bit 0
(busy) is high while a codeword is being decoded, from the start of its
initialization pass to the end of its last pass. It stays high while an update
pass waits for a held set, and it is low while a codeword is only being
received and while results only wait or are sent. STATUS bit 1 is high from
the end of a codeword's last pass until the last beat of the last waiting
result has been sent on the decoded stream. STATUS, COUNTS and FRAMING are
read straight from the core, and the reset values above are those after a
core reset.

Handshakes
~~~~~~~~~~

The slave registers its inputs before it uses them, so it raises a ready output
for one cycle, one cycle after it has seen the matching valid input high, and
only when that channel is free. The handshake then takes place on the next
edge. With edge t the first edge that samples the valid input high, a master
that raises ``s_axi_arvalid`` before edge t sees ``s_axi_arready`` high in the
cycle after edge t+1, the address handshake at edge t+2, and
``s_axi_rvalid`` high with the data from edge t+3. Writes follow the same
pattern: with AW and W both presented before edge t, both handshakes take place
at edge t+2 and ``s_axi_bvalid`` rises at edge t+3. A valid that is high at the
edge of the previous response handshake counts as seen at that edge.

One write and one read can be in progress at once, and the two are independent.
Their handshakes may fall in the same cycle.

* AW and W may arrive in either order or together. The slave holds whichever
  comes first and completes the write at the edge after the second handshake,
  which is when CONTROL changes and ``s_axi_bvalid`` rises.
* While ``s_axi_bvalid`` is high and ``s_axi_bready`` low, the response is held
  and no new AW or W is accepted. Reads go on.
* While ``s_axi_rvalid`` is high and ``s_axi_rready`` low, ``s_axi_rdata`` and
  ``s_axi_rresp`` are held and no new AR is accepted. Writes go on.
* A read samples its register in the cycle after its address handshake. A read
  of CONTROL whose AR handshake is in the same cycle as the last handshake of a
  write to CONTROL returns the value before the write. A read whose AR
  handshake is one or more cycles later returns the new value.

Iteration limit
~~~~~~~~~~~~~~~

A codeword is decoded with the limit that CONTROL holds when its initialization
pass starts. A write that completes while a codeword is still being received
or waiting therefore applies to it, unless CONTROL changes at the edge that
starts its initialization pass. The host cannot see that edge, but a write
whose response was given before the first beat of a codeword was accepted on
the soft-read stream always applies to that codeword. A codeword already being
decoded keeps the limit it started with.

Resets
------

``rst_n`` resets the core (``clk``) and ``axi_rst_n`` the AXI slave
(``axi_clk``). Both are asynchronous and active low, and each enters its domain
through a synchronizer of two plain flops, so both assertion and release act on
the clock. Each reset must stay low for at least 4 cycles of its domain's
clock. Data registers have no reset, and every control register is reset
synchronously from a two-level register tree.

The timing below holds for both domains, counted in edges of the domain's own
clock. Edge e0 is the first rising edge at which the reset pin is sampled low,
and f0 the first at which it is sampled high again.

.. table:: Reset timing

   ===== ============================================================================
   Edge  Effect
   ===== ============================================================================
   e1    The synchronizer output is asserted.
   e2    The port gate closes. Every handshake output of the domain is low from here.
   e3    The tree leaves are asserted.
   e4    Every control register holds its reset value.
   f1    The synchronizer output is released.
   f3    The tree leaves are released, and the domain runs from the next edge.
   f4    The port gate opens.
   f5    The first transfer on a port of the domain can take place.
   ===== ============================================================================

At e2 a transfer can still take place on a port of the domain, because the
handshake outputs were high in the cycle before it. Whatever such a transfer
carries is lost in the reset. After f4, ``sr_ready`` is high at once, and an AXI
ready rises as described under Handshakes, so an address that is valid before
f3 is taken at f5.

Core reset alone
~~~~~~~~~~~~~~~~

Everything in flight in the core is lost: the codewords in the soft-read
buffers and in decoding, and the waiting results. A result that was being sent
on the decoded stream stops where it is, without its last beat. The counters
and the last-result status in STATUS clear. The AXI registers keep their
values, and AXI accesses go on through the reset.

The soft-read stream realigns by itself on the next ``sr_last``. A source that
carries on in the middle of a codeword sends the rest of it as a short frame,
which is dropped and counted as one framing error in the cleared FRAMING
register. The codeword after it is decoded normally.

AXI reset alone
~~~~~~~~~~~~~~~

CONTROL returns to 8. An AXI transfer in progress is dropped without a
response, and the master must repeat it after the reset. Decoding goes on,
and a codeword whose initialization pass has started keeps the limit that it
sampled. A codeword whose initialization pass starts during or after the reset
uses 8, or a value written later.
