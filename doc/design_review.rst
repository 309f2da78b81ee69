Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault below was shown with a failing case, and the plan was changed before the
RTL was written. The move from eight lanes to four changed the architecture,
so the revised plan was reviewed in the same way before the RTL changed, and
R11 to R14 are its findings. R15 to R19 come from the same kind of review
of the closure and hand-off plan, and R20 to R23 from the review of the
plan for release 1.1. R24 and R25 were found in the first whole run of
that plan (run r16). R26 to R29 come from the review of the plan for
release 1.2, the ``scan_out`` port drive ECO. R29 is the weakness that
release removes, which the records of r17 and r18 noted, and R26 to R28
are the faults the review found in its plan. The covering test or run is
the one that would show the fault if it came back. Bench runs are named by
their plusargs (``test=...``).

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
     - Block column and position travel with each word, and each stage looks
       up its own constants.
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
     - Stage-slack script on the final layout at SS.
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
   * - R11
     - Codeword N ends in set X after 8 update passes, and the initialization
       pass of N+1 writes set Y. As the revision first had it, that pass also
       read set X, two addresses a cycle. In the cycle in which the egress
       wants beat 15 the pass drives address 5, so the beat carries symbols 40
       to 47 instead of 120 to 127.
     - High
     - The initialization pass issues no vector reads and only writes its
       set. The other set belongs to the egress for the whole pass. The owner
       of every macro's address, enable and write enable in each kind of pass
       is given in the LDPC decoder block specification, Memories.
     - ``test=handover``: codeword N at the iteration limit and N+1 back to
       back, every beat checked bit-exact, once with an N that never
       converges at the default limit and once with an N that converges in
       the last of 7 passes at limit 7. The access monitor in the vector
       macro model (``tb/models/fakeram7_256x256.v``) fails any bench run in
       which a macro sees an access that no pass or egress makes, such as a
       pass read among the egress reads. Both pass on the four-lane RTL.
   * - R12
     - With two halves a word, each of a lane's 100 input bits picks one of
       four sources. That is 300 select pins a lane, or 15 copies at 20
       loads, against the five copies that were sized. A single flop for
       the half would drive 200 select pins and fail the 24-load rule.
     - Medium
     - The half select, the soft-read buffer select and the write-register
       half loads are counted among the control copies and sized from their
       load counts like every other control (LDPC decoder block
       specification, Control copies).
     - Fanout script on the placed and final layouts. In the synthesis
       mapping no flop drives more than 22 loads.
   * - R13
     - The stage-slack rule was written per path. The saturated entries are
       final after the first logic stage and reach the write register in
       about 60 ps, with 735 ps of slack on 768 endpoints. Holding half 0 by
       a load enable would add a loop from the write register to itself with
       about 850 ps. A script that took every path would fail on every run.
     - Medium
     - The rule is per stage, the worst slack over each stage's named
       register groups (LDPC decoder block specification, Targets). The
       write register loads half 0 and half 1 through separate clock gates,
       with no recirculating path.
     - Stage-slack script at SS on the final layout.
   * - R14
     - A register after the soft-read select turns the initialization read
       into a register-to-register stage. To the capture registers of the
       far lanes it holds 65 to 110 ps of wire and about 275 ps of select and
       initializer logic, which leaves 335 to 430 ps of slack against the
       235.75 ps ceiling.
     - Medium
     - The soft-read data reaches the lanes unregistered, through the buffer
       and half select beside the soft-read macros, and the soft-read macros
       are clocked early like the vector macros. Launched from the macro, the
       path keeps about 200 ps.
     - Stage-slack script and setup at SS on the final layout, with the
       initialization read path among the worst paths of the run record.

   * - R15
     - The two ECOs on the routed database undid each other. ``make eco``
       and ``make eco-clock`` both started from the flow's saved fill
       database and both wrote ``6_1_fill.odb``, so the second dropped the
       first. Even in sequence a clock change reopens hold: the ``axi_clk``
       root swap alone moved the crossing's hold from -47.5 to -3.4 ps at SS
       in run r07.
     - High
     - The crossing and the SRAM offsets are balanced in the tree step on a
       clock wire model fitted to the extraction of a routed layout
       (Implementation flow, Clock tree). Global-route parasitics were no
       better than placement: on the routed layout of run r07 they put the
       ``clk`` registers at 444.7 ps at SS against 383.0 extracted. The
       clock trim on the routed layout comes first and changes no wire, and
       the hold ECO reads its output on the same extraction and writes the
       last database (Implementation flow, ECOs on the routed layout).
     - ``make signoff`` from a clean checkout runs the stages in that order.
       The run record gives each stage's input and output database and hold
       before and after.
   * - R16
     - The stock abstract closes the reserved M7 tracks, and an abstract by
       shape alone hides the M8 mesh. ``write_abstract_lef
       -bloat_occupied_layers`` blocks each used layer over the whole die,
       and M7 carries the supply risers, so all 1,763 reserved tracks would
       be closed to the controller's buses. With only M9 pins and M1 to M7
       by shape, a top grid on M8 would short VDD to VSS over each copy.
     - High
     - The block's own abstract: supply pins on M9, M8 blocked over the
       block, M1 to M7 blocked by shape with every reserved M7 track open.
     - A check of the abstract's M7 obstructions against the floorplan's
       track list, seen failing on the stock abstract, and a trial top that
       routes straight M7 nets across two copies on the reserved tracks.
   * - R17
     - Widening the stage-slack rule to the check-store update would fail a
       target that the frozen RTL cannot meet. The lane results reach the
       next bank through rotation, XOR and minimum in one cycle, with 65 to
       110 ps of wire from a far lane, and by the figures of R7 and R14 that
       stage keeps about 350 to 450 ps against the 235.75 ps ceiling.
     - Medium
     - The update pipeline runs from the vector read to the vector write, as
       the update latency counts it, and the target covers stages 2 and 3.
       The check-store update is printed for the record, and the
       specification says why it has no cut to move (LDPC decoder block
       specification, Stage registers and slack).
     - Stage-slack script on the final layout. On the placed layout of run
       r07 it printed 137.3 and 48.3 ps for stages 2 and 3 and 371.2 ps for
       the update.
   * - R18
     - Hold was closed to zero inside the block, where the top cannot fix
       it. The timing ECO judged hold on its own extraction with a 5 ps
       margin, flat timing of a top reads hold inside an ASAP7 block 4 to
       6 ps worse than the block alone, and the misses of run r07 (0.8 to
       6.6 ps) sat on ``ctrl_fanout`` copies into the check-store banks and
       on ``scan_in[7]``, which had no port buffer.
     - Medium
     - The hold ECO reads the final report's extraction at both corners and
       leaves an internal margin of 6 ps, which the integration note gives.
       Every scan input gets a port buffer in the scan stitch.
     - Sign-off hold at SS and FF against the margin, in the release record.
       Closed on run r17, release 1.1's first run: +15.18 ps at SS,
       +15.08 at TT and +12.15 at FF in ``func`` and ``shift``; the
       release run r18 read the same.
   * - R19
     - The top could not read the block's SDC. ``constraints/func.sdc``
       sources a helper that exists only on the build machine, takes its
       port budgets from it, and stops unless a reset-synchronizer pattern
       matches exactly one pin. With eight copies in the top it matches
       eight, so the reset exceptions, the ``scan_en`` case analysis and the
       port budgets are lost.
     - Medium
     - The hand-off SDC of each mode is written out of the final session
       with plain numbers, and the integration note gives the reset and scan
       exceptions by instance pattern.
     - A trial top that reads the hand-off SDC for two copies and reports no
       unconstrained endpoint and the port slack of the block alone.
   * - R20
     - A loop of repair and route rounds does not fit in a session. The ECO
       of run r11 took wires off its 626 nets only, yet its route swept the
       whole die (30 and 27 min for its first two iterations, 59 min in
       all), and the stage took 50 min to 1 h 07 min in r12 and r13. Three
       rounds would take ``make release`` from 4 h 01 min to 6 to 7.5 h, and
       one route took 4.1 of the 6 ps back at FF, so a second round need not
       close it either.
     - High
     - Round 1 aims above the 6 ps margin by what the route of 1.0 took back
       at FF. At most one more round, as its own make stage with its own
       database, so that a stopped build resumes after the last finished
       round. Nothing relies on the route touching only changed nets.
     - The ECO lines of the run record for each round (hold before and
       after at SS and FF, buffers, route iterations, minutes) and the wall
       time of ``make signoff``.
   * - R21
     - An extraction inside the ECO session before the database is written
       drops the route's patches. In run r07 an ECO that extracted and then
       wrote its database kept 305,275 route segments of 1,367,423, and a
       round that routes, extracts, finds its margin and then writes would
       do the same.
     - Medium
     - Each round writes its database right after the route, and is judged
       on a fresh extraction of the written file in sessions of its own.
     - The run record names each round's input and output database, and
       the routing check passes on the final layout.
   * - R22
     - A repair with one corner loaded loses the setup guard at SS.
       ``flow/hold_fix.tcl`` keeps setup at SS while it buffers for FF. With
       FF alone, setup is judged at FF (+187.9 ps after the 1.0 ECO, against
       +28.8 at SS), and each BUFx2 costs about 25 ps at SS, where sign-off
       setup is +16.4 ps and stage 3 keeps 58.4 ps above its floor.
     - Medium
     - The repair runs with both corners loaded, each with its own
       parasitics. Sessions with one corner only judge.
     - Setup at SS in sign-off and the stage-slack script on the final
       layout.
   * - R23
     - One clean run cannot pass ``rebuilt``. The new clock rule moves the
       route from the tree on and the ECO adds buffers, so the netlist, SDC
       and Liberty views differ from the nine files of 1.0, and the hand-off
       SDCs fold in each corner's clock arrival. A single ``--release`` run
       would fail ``rebuilt``, as r12 did on 64 net names.
     - Medium
     - Two whole runs in separate sessions. A clean run with ``--record``
       whose views and figures are committed, then ``make release`` from a
       fresh clone, which must give the same files.
     - The release record of 1.1, with ``rebuilt`` and ``record`` among the
       passed items. Closed on run r18, ``make release`` from a fresh clone
       of the commit holding r17's views: ``rebuilt`` 9 of 9, ``record``
       17 of 17, the same GDS, SPEF and view sums as r17.
   * - R24
     - A repair with SS and FF loaded reads the port budgets unlike
       sign-off. OpenSTA keeps one reference pin for a port's input delay,
       so budgets set on two registers both counted from the second; it
       counts ``-max`` from that pin's late arrival and ``-min`` from its
       early one; and a session that reads the SDC before its parasitics
       picks the registers on unextracted arrivals, where sign-off reads
       the parasitics first. Round A of run r16 read SS setup 40 ps low and
       SS hold 17 ps high, and round B, judged the same way, read FF hold
       +8.3 ps where sign-off read -7.3 ps.
     - High
     - The ECO and its judgement read the parasitics before the SDC.
       ``flow/port_reference.tcl`` counts each clock's budgets from one
       pin of its tree, whose early arrivals at SS and FF stand as far
       apart as those of sign-off's two registers, and moves ``-max``
       budgets on late arrivals to SS's register and ``-min`` budgets on
       early arrivals to FF's. A round stops unless its session reads setup
       and hold at SS and hold at FF within 0.05 ps of the one-corner
       judgement of its input.
     - The stop in every round (``ECO_AGREE``, seen failing on a planted
       judgement), and sign-off hold at SS, TT and FF in the release
       record.
   * - R25
     - The two-copy trial of the hand-off SDCs timed every port wire of the
       copies as if it were not there. ``read_spef -path`` puts a port
       net's parasitics on the trial top's net but its port node on the
       copy's pin, where the timer looks for the top port, and the copies
       shared one clock port. On r16's views the trial read FF hold
       -1.4 ps on ``scan_out[15]``, whose 9 kOhm, 42 fF wire gives 201 ps
       at FF in the block's own timing, where sign-off reads +202.0 ps on
       that path; the 1.0 figures (+1.4 ps SS setup, +0.2 ps FF hold) were
       read the same way.
     - Medium
     - ``flow/views/trial_spef.tcl`` writes each port net of the block
       again for each copy, on the trial top's net with the top port as
       its node, and each copy has its own clock ports. The trial stops on
       a top port outside its wire's parasitics and on a negative worst
       slack.
     - ``make views``: the trial's stop on an unannotated port wire and on
       negative slack (each seen failing, on a trial without the port
       wires and on a planted input delay), and the trial's figures
       against sign-off's in the release record.

   * - R26
     - The views of 1.2, kept under the base's names, would make the base
       level fail ``rebuilt``. The base configuration, kept as it is,
       compares nine files in ``views/`` with ``build/views/``, and the
       view scripts name every file after the block. With the ECO's views
       committed to ``views/``, the base run in ``make release`` compares
       them with views of the base database. The netlists differ by the
       pin buffers and repeaters, and both Liberty files differ on the
       ``scan_out`` arcs (about 201 ps of wire delay at FF on
       ``scan_out[15]``), so the base ends SIGNOFF FAIL and ``make
       release`` stops. Writing the ECO's views into ``build/views/``
       first would have the base compare the ECO with itself and put the
       ECO's SPEF into the release sums.
     - High
     - The base keeps the nine views of 1.1 in ``views/``, written from its
       own database into its own folder. The ECO level writes its views
       into a folder of its own and keeps them under ``views/eco1/``, with
       ``[[rebuilt]]`` entries in its own configuration. Those are the
       hand-off of 1.2. The release sums list both sets.
     - The release record of 1.2, with ``rebuilt`` passing at both levels
       and the base level's GDS and SPEF sums equal to r18's.
   * - R27
     - The LEF of 1.2 cannot stay equal to that of 1.1.
       ``flow/views/abstract.tcl`` blocks M5 to M7 by routed shape (4,951
       M5 rectangles in the LEF of 1.1). In 1.1 each ``scan_out`` pin has a
       short M5 stub, because its driver is far away, while seven of the
       ``scan_in`` pins, wired to a buffer in the nearest core row, run up
       M5 to about y = 11 um. The ECO's pin buffers and repeaters change
       those shapes, and the first line of the LEF names its input
       database.
     - Medium
     - A new LEF from the ECO's database, kept with the other views of the
       ECO. The record shows that its pins, M7 obstructions and M8 equal
       those of 1.1, and the abstract check and the trial top run on it.
     - ``make views`` on the ECO level, and the LEF comparison in the
       release record of 1.2.
   * - R28
     - The new locked limits file keeps earlier releases from passing
       ``lock``, which asks for an equal copy in the project of every file
       under the lock. Commits ``fcb15cc`` (1.1) and ``026eb8a`` (1.0.1)
       hold no copy of ``signoff/ldpc_decoder_eco1.limits.toml``, so
       ``make release`` in a fresh clone of either fails ``lock`` and
       stops after its sign-off run.
     - Medium
     - A rebuild of an earlier release first copies the locked limits into
       its clone, which adds only the ECO's limits file. The release notes
       say so.
     - The rebuild instructions of the release notes (Release notes, LDPC
       decoder block, Rebuilding an earlier release).
   * - R29
     - The ``scan_out`` port buffers (BUFx2) are placed beside the last
       flop of each chain. ``flow/scan_stitch.tcl`` puts them there,
       though the comment above its scan-in code says every port has a
       buffer at its pin. On the final layout of runs r16 to r18,
       ``scan_out[15]`` has 9.0 kOhm and 42 fF of wire and 726 ps of slew
       at its pin at SS (671 ps at FF), and 14 of the 16 ``scan_out`` pins
       have more than 140 ps at SS, where no other output pin has more
       than 124 ps. Sign-off's worst driver slew is
       ``scan_out_buffer_1/Y`` at 0.3176 ns against 0.32 ns, and
       ``scan_out[15]`` is the worst output port in ``func`` at SS
       (+114.3 ps). Sign-off reads driver pins and passes, but the Liberty
       views carry those slews into the top, and the integration note
       asks the top to buffer ``scan_out`` at the pins.
     - Medium
     - Release 1.2, an ECO on the final database of 1.1 as its own
       sign-off level ``ldpc_decoder_eco1``, drives each ``scan_out`` port
       from a buffer in the core row nearest its pin, with repeaters along
       the long ``scan_out`` nets. A new project script of ``make
       signoff`` measures the slew at every output pin at SS and FF in
       ``func`` and ``shift`` against 150 ps, and the distance from each
       ``scan_out`` pin to its driver against 20 um.
     - The port drive script, which fails on the layout of 1.1 and passes
       on trial C of run r19 and on runs r20 and r21, and the release
       record of 1.2 (r21).

The layout runs named above for R5 and R7 to R10 were made on the eight-lane
layouts of runs r03 to r06. Those for R12 to R14 were made on the four-lane
layout of run r07: no flop over 22 loads on the placed and final layouts,
stage slack of 137.3 and 48.3 ps placed and 92.2 and 67.6 ps routed, and the
soft-read path from the macro to the lanes' capture registers among the
worst setup paths at placement (-9.4 ps with ideal clocks, +11.0 ps at
sign-off). Run r09 routed the four-lane layout with no marker and ran the
tree step's crossing and SRAM balance on calibrated clock wires (R15). The
checks of R16 and R19 passed on r07's layout. Run r11 ran the clock trim
(nothing to swap) and then the hold ECO on the trim's output and the final
report's extraction (R15, R18): 313 hold buffers, and sign-off hold of
+16.6 ps at SS, +11.3 at TT and +4.5 at FF in the whole run that ended
SIGNOFF PASS. The FF figure leaves 1.5 ps less inside the block than the
6 ps margin of R18. Run r17, the first of release 1.1's two runs (R23),
closed R18 with the ECO of R20 to R22 and R24: two rounds of 39 and
40 min with their judgements (R20), each database written after its route
and judged on its own extraction (R21), SS setup +16.55 ps with both
corners in the repair (R22), and sign-off hold of +15.18, +15.08 and
+12.15 ps at SS, TT and FF equal to the judgement of its last round
(R24). Its two-copy trial read +15.2 and +12.1 ps of hold at SS and FF
(R25). R23's second run r18, ``make release`` from a fresh clone of the
commit that holds r17's views and figures, gave the same files and
figures and ended SIGNOFF PASS with ``lock``, ``rebuilt`` and ``record``
among its 30 items, which closed R23. Stage slack was 101.9 and 58.4 ps
on r11's layout and 104.42 and 58.26 ps on r17's and r18's, with the
update printed and not bounded (310.9 and 310.98 ps, R17). Release 1.2's
two whole runs, the record run r20 and the release run r21, passed
``rebuilt`` 9 of 9 at both levels, with the base's GDS and SPEF sums
equal to r18's and the ECO level's views in their own folder (R26); the
ECO level's LEF kept 1.1's 286 pins, 61 M7 obstructions and M8 cover,
and the abstract check and the trial top passed on it (R27); the port
drive script passed on the ECO level's final layout (R29). r21 ended
SIGNOFF PASS with the release bars at both levels, with ``record`` 17 of
17, and its record gives the sums of both sets of views, which closed
R26, R27 and R29. R28 is covered by the release notes' rebuild
instructions: in fresh clones of ``fcb15cc`` and ``026eb8a`` under the
same parent folder as the project, ``signoff lock`` failed on
``fcb15cc`` with the ECO level's limits file missing and passed on both
once that file was copied in from the project. No earlier release was
rebuilt whole.

The review of the revision also worked through the symbol order (every symbol read, updated and written once
a pass), the windows of four checks (no check hit twice in a cycle), the
one-cycle read-modify-write at block column boundaries, the stream order, the
busy interlock with two results waiting, the rate, the latency of half 0 and
the outline, and found them to hold.

The review of the plan for release 1.2 also checked the following and
found them to hold. The frozen placement keep does not count physical
cells, so taking fill out from under the new cells breaks no keep, and
buffers leave the logic keep intact (``frozen`` passed 7 of 7 in run r19).
Free rows lie 10.8 um from the pins between the south-west tile (x = 98.9
um) and the soft-read macro (x = 141.7 um), so the 20 um bound fits (11.0
to 12.6 um in r19). Two further findings of that review did not hold in
the trials of run r19. On ``scan_out[15]`` (9.0 kOhm, 42 fF) a pin buffer
and two repeaters were taken to give about 110 ps at SS, but sites off
the route under the macros made segments of up to 95.6 um, which read
154.5 ps, and the ECO now keeps neighbours within 70 um (five segments on
``scan_out[15]``). Its setup in ``func`` at SS was taken as only gaining
on +114.3 ps, but it fell to +85.6 ps, because the buffers take longer
than the wire they replace. Its hold rose from +288.3 to +315.4 ps.
