Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault below was shown with a failing case, and the plan was changed before the
RTL was written. The covering test or run is the one that would show the fault
if it came back. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Codeword N ends in set A and the host stalls ``dec_ready`` after beat 9.
       N+1 is clean and ends after its initialization pass in set B. The
       initialization pass of N+2 then writes set A, and beats 10 to 255 of N
       come out as N+2's data with a good status.
     - High
     - A set is busy from the end of the pass that leaves a result in it until
       the egress has read its last word, and no pass starts writing into a
       busy set. Two statuses can wait, latched.
     - ``test=backpressure``: three clean codewords with ``dec_ready`` low for
       600 cycles after a few beats, checked bit-exact.
   * - R2
     - The platform's SRAM models OR a write into the old word and start
       unknown. An entry written as 45 and then 48 reads back 61, so the
       vectors leave the model in the second update pass.
     - High
     - Our own models behind the wrappers: a write replaces the word, read
       data is valid only in the cycle after a read. The same models serve
       RTL, netlist and sign-off runs, and the egress holds a stalled beat in
       its own registers.
     - Every bench run on RTL and netlists.
   * - R3
     - With seven cycles from read to check-store write, the write of column 0
       used column 1's shift, so results landed on the wrong checks and
       accumulated instead of overwriting.
     - Medium
     - Block column and k travel with each word, and each stage looks up its
       own constants.
     - The pass-by-pass unit test of lanes and check store against the model,
       and every multi-pass codeword in the bench.
   * - R4
     - The source has sent beats 0 to 99 and still presents beat 100 when
       ``rst_n`` pulses. Beat 100 is then stored as beat 0, and every later
       codeword is spliced from two.
     - High
     - ``sr_last`` marks beat 255, and a codeword is taken only when
       ``sr_last`` falls on its beat 255. Otherwise the beats up to
       ``sr_last`` are dropped and a framing error is counted.
     - ``test=framing``: a core reset at beat 100, then two codewords decoded
       bit-exact and the error counted, plus ``sr_last`` early and late.
   * - R5
     - A lane's pair read select drives 100 mux selects, the bank select of 8
       checks 56 bits and each rotator select bit 56 loads. Buffering does not
       change the count, so the 24-load rule fails.
     - High
     - ``ctrl_fanout`` sizes each copy from its load count (at most 24,
       planned 20), with up to three register levels issued early, and keeps
       the copies apart in synthesis.
     - Fanout script on every placed and final database, seen failing on a
       merged copy.
   * - R6
     - ``axi_rst_n`` falls with a read response pending. Behind a synchronous
       synchronizer and tree, ``RVALID`` stays high for several cycles while
       the reset is low. ``sr_ready`` likewise takes beats that the reset then
       drops.
     - Medium
     - The synchronizer output gates the handshake outputs low through a
       registered port gate, before the rest of the domain enters reset. The
       interface document gives the timing.
     - ``test=resets`` with each reset landing while a response is pending and
       a beat is on each stream, and the four-state reset run.
   * - R7
     - A stage that holds only the 6-bit saturating add keeps 44 to 55% of the
       period as slack at SS, and a 16-way argmax in two stages of two levels
       each keeps about 28%, so the stage-slack rule fails.
     - High
     - Two logic stages after the read capture, cut to balance about 1.5 ns of
       work, with the masked sums in the read stage.
     - Stage-slack script on the placed and final layout at SS.
   * - R8
     - A 40 ps macro clock offset at SS is about 18 ps at FF. A flop beside the
       macro delivers data in about 34 ps against 50 ps of hold plus
       uncertainty, a slack of about -11 ps on about 1,890 pins.
     - Medium
     - Macro clock 80 to 120 ps ahead of the channel flops at SS and at least
       35 ps at FF, measured after the tree.
     - Clock tree report of macro against channel-flop arrival at SS and FF,
       and hold at FF in sign-off.
   * - R9
     - The core is reset alone while the channel buffer sends. ``rst_n`` falls
       about 500 ps after a ``clk`` edge and an asynchronous clear would pull
       ``sr_ready`` low at once. After the 380 ps outside path the change
       reaches the buffer's flops inside their setup window, so its pointer
       and count can disagree or go metastable. ``dec_valid`` does the same to
       the host.
     - High
     - The reset synchronizer uses plain flops, so the assertion is clocked
       too. The port gate and the reset tree are driven from the clocked
       output, and the gate reopens only after the tree's last leaf has
       released. Handshake outputs change only on their clock.
     - ``test=resets`` checks the gate timing edge by edge. Timing analysis
       covers the port gate paths as ordinary register-to-output paths.
   * - R10
     - The two clocks arrive on opposite edges through separate branches of
       the controller's tree. With 300 ps of branch delay, 5% OCV alone puts
       the pins 30 ps apart. With ``axi_clk`` 30 ps late, a core status bit
       misses hold at its AXI flop by about 22 ps, and a read returns mixed old
       and new bits. Block sign-off sees ideal, aligned sources.
     - Medium
     - The interface document gives the integrator a limit of 30 ps of skew
       between the two clock pins, and the constraints add it to the
       uncertainty between the two clocks in both directions (70 ps setup,
       38 ps hold).
     - Sign-off timing in ``func`` at SS and FF with the added uncertainty.
