Verification
============

The top-level testbench ``tb_ldpc_decoder`` drives ``ldpc_decoder`` through its
ports only, as the interface document (Interface of the LDPC decoder) describes
them, and checks every decoded beat bit-exact against the reference model's
vectors in ``tests/cases``. It was written from that document and from the
block specification, without the RTL. Each run ends with ``BENCH PASS`` only if
every beat matched, every expected codeword came out, every register read
returned its expected value and no protocol or reset-timing check failed.
Otherwise the run prints ``BENCH FAIL`` with the error count, after the counts
of codewords, beats, register accesses and resets. The model of the vector
macros also watches its own pins in every run and stops the run with
``$error`` on an access that no pass or egress makes (see Macro access
monitor).

Testbench
---------

The bench is split into one module per file in ``tb/``:

============================ ===============================================================
Module                       Job
============================ ===============================================================
``tb_ldpc_decoder``          Clocks, resets, watchdog, the tests and the final verdict
``tb_stream_source``         Soft-read beat queue, random ``sr_valid`` gaps, restart after a reset
``tb_stream_sink``           Decoded-stream checker, random or held ``dec_ready``, first-beat times
``tb_axi_master``            AXI4-Lite accesses with channel offsets and response back-pressure,
                             and the AXI protocol monitor
``tb_reset_monitor``         Port gate timing of one reset domain (instantiated for both)
``fakeram7_256x256``         Vector macro model in ``tb/models``, with the access monitor
============================ ===============================================================

``clk`` takes its period from ``+period_ns`` (943 ps by default), and
``axi_clk`` toggles on every rising edge of ``clk``, so it runs at twice the
period with its rising edges aligned to every other ``clk`` edge. Inputs change
a quarter period after the rising edge, and the bench samples outputs on the
edge itself. Reset pins change between 7% and 45% of a ``clk`` period after a
rising edge of ``clk``, so never on an edge. Where an access must follow in
the first cycle after a reset, the release comes before the drive point of that
cycle. Every reset in the bench lasts exactly its minimum of 4 cycles of its
own clock.

The source also checks ``sr_ready`` in every run without resets or framing
errors. Once a codeword has started, the buffer it fills is free, so only its
beat 0 and beat 255 may wait for ``sr_ready`` (the interface document lets
``sr_ready`` drop for a cycle around beat 255 while the other buffer is held).

The sink keeps a queue of expected codewords and compares every beat, data and
status, with the model's result of the codeword at the head of the queue.
While ``dec_valid`` is high and ``dec_ready`` low, the sink also checks that
the beat holds until it is taken.
While a valid is low the master drives its address as 0, except where a
test sets another read address (``idle_read_address``), since AXI leaves the
address free then. The AXI monitor checks that B and R hold while stalled, that no response comes
without an accepted request and that no handshake output or valid response is
unknown. The reset monitor counts edges of the domain's clock from e0 (the
first edge that samples the reset pin low) and requires every handshake output
to be low in the values sampled at e3 up to and including f4, which is the
window in which the interface document keeps the port gate closed.

A core reset loses everything in flight, so the bench empties the sink's queue
when it releases ``rst_n`` and expects STATUS, COUNTS and FRAMING to count from
zero again.

Macro access monitor
~~~~~~~~~~~~~~~~~~~~

The bench does not look inside the design, so the access rules of the vector
memories (LDPC decoder block specification, Memories) are checked by the model
of ``fakeram7_256x256`` from its own pins. In every cycle a macro reads
(``ce_in`` high, ``we_in`` low), writes (both high) or is idle (``ce_in``
low), and each of the eight instances must show only these sequences:

=================== ===========================================================================
Sequence            Pins
=================== ===========================================================================
Pass writes         Addresses 0 to 255 in order, one write every other cycle, idle in the
                    cycle between two writes
Update pass reads   Addresses 0 to 255 in order, each read in two consecutive cycles, with
                    no idle cycle before the second read of address 255
Egress reads        Addresses 0 to 255 in order, each read once, with idle cycles between
                    reads while the sink stalls
=================== ===========================================================================

Both kinds of pass write the same way, and the initialization pass reads no
vector macro, so the set that it does not write sees only the egress. The
second read of a sequence tells the two kinds of reads apart, because a pass
reads address 0 again and the egress reads address 1. Every other access fails the run with
``$error``, for example a read between two writes of a pass, a read where the
next write of a pass was due, a write while an update pass is reading, an
address out of order or an egress address read twice. Verilator stops the run
at the first one, and ``signoff`` fails any run that prints ``%Error``.

The pins do not show a core reset, which can cut a pass or a result short. A
write pass whose next write does not come on time and an update pass that
meets an idle cycle therefore just end, and the next sequence must start again
at address 0. The model judges its pins from 16 cycles after they were last
unknown, because a gate-level run starts from random registers and a macro can
see any access until the reset has acted. The read-twice and every-other-cycle
rules belong to the four-lane processing order. The soft-read buffers
(``fakeram_256x128``) are not monitored.

Runs
----

The runs are named by their plusargs. ``signoff`` adds ``+period_ns`` to each.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it does and checks
     - Rule or review case
   * - ``+test=workload``
     - The 8 workload codewords back to back at the reset limit of 8, with no
       source gaps and an always-ready sink. Prints ``FIGURE codeword_cycles``
       as the longest interval between the first beats of consecutive
       codewords (7 intervals, the start-up of the first left out) and fails
       above 4,958 cycles. Every interval must also be exactly 4,698 cycles
       (see Decode interval below). Its activity is the one for power.
     - Decode rate, specification section Targets
   * - ``+test=handover``
     - The handover case back to back, with no source gaps and an
       always-ready sink: two codewords that end unsatisfied after 8 update
       passes, then one that converges after 1. The first two results are
       read out while the next codeword's initialization pass writes the
       other set, and every beat of every result is checked, data and status.
       Then the limit is written to 7 and the handover_limit case follows in
       the same way: a codeword that converges in its seventh and last
       allowed pass, then codeword 0 of the handover case, which ends
       unsatisfied after 7. The limit is taken from the expected pass count
       of the first, and the run fails if the case is not made up like this
       or if that limit is 8, the reset value. It also fails if the first
       handover codeword does not end unsatisfied after 8 passes.
     - Review case R11, at the limit of 8 and, converging, at 7
   * - ``+test=early``
     - The early case (0, 1, 2, 3, 4 and 6 update passes), status included.
     - Stopping rule
   * - ``+test=limits``
     - Limit 1 written as 1 and as 0, and limit 15 for the four codewords of
       the limit15 case, each written before the codewords are sent. Then the
       limit goes from 15 to 1 while a codeword decodes at 15, which keeps 15.
       The limit change codeword is still arriving when the write completes
       and must take 1, like the codeword sent after the write response (see
       below).
     - Iteration limit (interface, Registers)
   * - ``+test=saturation``
     - The saturation and ties cases.
     - Saturation at 63, ties to the lower value
   * - ``+test=backpressure +seed=N``
     - The early and framing cases with random ``sr_valid`` gaps and
       ``dec_ready`` that changes between always, 90%, 50%, 10% and never
       every few hundred cycles. Then three clean codewords with ``dec_ready``
       held low for 600 cycles from beat 3 of the first, and STATUS bit 1
       read during the stall.
     - Review case R1
   * - ``+test=framing``
     - ``sr_last`` on beat 100, no ``sr_last`` on beat 255 (it comes 20 beats
       later), then a core reset while beat 100 of a codeword is on the port,
       after which the source sends the rest of it. The good codewords before
       and the two after the reset decode bit-exact, and FRAMING reads 2 before
       the reset and 1 after it.
     - Review case R4, interface section Framing
   * - ``+test=axi``
     - Reset values and ID, address bits 1:0 ignored, SLVERR and zero data
       from 0x14 upward, ignored writes to the read-only registers, CONTROL
       byte strobes (a written 0 reads 1, other bits 0), AW before W, W before
       AW and both together, held AW or W of other and unmapped addresses, B
       and R back-pressure, R held off 1 to 3 cycles while the master drives
       an address of the other kind on ``s_axi_araddr`` (0xFC behind reads of
       ID, CONTROL's behind reads of 0x14, 0x80 and 0xFC), a read and a write of CONTROL started together at
       five offsets (the read returns the old value if its AR handshake is no
       later than the last write handshake and the new one otherwise, and the
       same cycle must occur at least once), STATUS busy and result-waiting
       bits, and STATUS and COUNTS after codewords.
     - Registers and Handshakes (interface)
   * - ``+test=resets +seed=N``
     - A core reset with a beat waiting on both streams, an AXI reset with a
       B and an R response both pending while a codeword decodes at limit 1, both
       resets together in mid-traffic, and each reset at 8 successive
       ``clk`` offsets into a CONTROL write followed by a codeword whose result
       depends on the limit the core took. An AXI reset also comes with AR,
       AW and W presented from e1 on and held through it, which the slave
       must not take before f5. After every reset a new codeword
       decodes bit-exact. The first access after each reset is driven in the
       cycle the reset ends and must be taken at f5 with the right data.
       CONTROL returns to 8 after an AXI reset and keeps its value through a
       core reset. The seed sets where in the traffic each reset lands.
     - Review case R6, interface section Resets

The set used for sign-off is ``workload``, ``handover``, ``early``,
``limits``, ``saturation``, ``backpressure`` with seeds 1 and 2, ``framing``,
``axi`` and ``resets`` with seeds 1 and 2. All eleven took 6.9 to 8.7 s of
simulation together under ``signoff`` on the four-lane RTL, depending on the
load of the machine. The handover_limit case makes ``handover`` 8,934 cycles
longer (20,543 in all).

The interface lets either limit apply to a codeword that is being received
while a limit write completes, because the host cannot see when its
initialization pass starts. In ``limits`` the bench knows when it starts.
The codeword ahead of it has 15 passes to run, so its initialization pass
starts thousands of cycles after the write, and the limit sampled then is 1. The limit change case
holds the result at limit 1 (1 pass, 33 unsatisfied checks) and, as codeword 1,
the result at limit 15 (satisfied after 3 passes), and the bench fails if the
two have the same hard symbols. It also fails if the codeword decoding at 15
has already sent a beat when the write completes.

The last codeword of the limit15 case (codeword 3) was picked for the weight
of one check on one window path. Row 0 reads check 8 through low window slot 0
only when a window starts exactly at that check, which happens for lane 0 in
block columns 0, 4, 8 and so on up to 28 (symbols 8, 260, 512, 828, 1080, 1332,
1584 and 1836). The other 24 members of check 8 read it through other slots.
Before this codeword was added, no run changed when bit 0 of that weight was
lost on the slot 0 path (sign-off mutant 21 survived every run). The
generator decodes each candidate a second time with that bit read as 0 on the
slot 0 path in every pass that reads bank 1, and keeps the first one whose
result changes whichever bank its initialization pass writes. Note that the
bank parity runs on across codewords, because the banks swap at every pass
decision and only a core reset returns them to bank 0. In ``limits`` the
codeword follows 8 passes at limit 1 and 48 at limit 15, so its initialization
pass writes bank 0 and update passes 2, 4 and so on up to 14 read bank 1. The
model then ends it with 191 unsatisfied checks instead of 215, and 182 beats of
data differ. With the other start bank it ends with 216, and 206 beats differ.

The case vectors hold only one clean codeword, so the bench makes more from
satisfied model results: every read of a symbol gets the sign of its bit at
magnitude 3, and the expected result is the same symbols with zero passes and
every check satisfied. The bench first applies this to the model's own clean
codeword (early case, codeword 0) and fails if the soft reads or the result
differ from the model's.

The handover_limit case runs at 7 rather than at the reset limit of 8, so that
the limit must come through AXI. The generator takes the first noisy
candidate (flip probability 0.005) that is satisfied after exactly 7 update
passes at limit 7, which is the fifth one it tries. At limit 6 the same reads
end with 4 unsatisfied checks. The follower ends with 63 unsatisfied checks at
limit 7 and 78 at limit 8, and 10 beats of its data differ between the two, so
a limit that is one too high or one too low changes one of the two results.

Decode interval
~~~~~~~~~~~~~~~

With the next codeword buffered and the sink always ready, the interface
document (section Decode time) gives the exact distance between the first
beats of consecutive results, which depends on the update passes of the
later codeword. The bench checks it on every group of codewords that it sends
back to back with no source gaps to an always-ready sink, the first codeword
of a group only setting the start. It takes the pass count from bits 3:0 of
the expected status of the later codeword in the model's vectors, not from the
design, and fails on any other interval, shorter or longer. These are the
groups and the intervals seen on the four-lane RTL, all as expected:

=============================== ====================== =====================================
Run and group                   Update passes          Intervals in cycles
=============================== ====================== =====================================
``workload``                    8 (7 intervals)        4,698
``handover``, handover case     8, 1                   4,698, 1,044
``handover``, handover_limit    7                      4,176
``early``                       1, 2, 3, 4, 6          1,044, 1,566, 2,088, 2,610, 3,654
``limits``, limit 1 (two pairs) 1                      1,044
``limits``, limit15 case        15 (3 intervals)       8,352
``saturation``, both cases      8, 8, 3, 5, 5          4,698, 4,698, 2,088, 3,132, 3,132
=============================== ====================== =====================================

In the handover case, result 2 converges after one pass and comes 1,044
cycles after result 1, which ran 8. The bound of 4,958 cycles in
``workload`` stays, because it is the rate target, but the exact check is the
stricter one. A design that spends one idle cycle between codewords gives
4,699 cycles, well inside the bound, and only the exact check fails.

Unit benches
------------

These look inside the design by hierarchical name and are built with Verilator
by ``tests/unit/run.sh``, which exits non-zero if either fails. They reuse the
bench's source and sink and take well under a second each to run.

``tb_update_latency``
  Decodes one workload codeword (8 update passes) and, for every write to a
  vector macro, finds the first of the two pass reads of the same address in
  the other macro of its pair (pins of
  ``gen_pair[m].u_vec_pair.u_ram<s>.u_macro``, egress reads left out). A write
  without a read of its address in the last 600 cycles belongs to the
  initialization pass and is not counted. It fails if the longest latency is
  above 11 cycles, if fewer than 8 x 256 x 4 update writes were seen or if a
  word was read only once. The four-lane RTL gives 5 cycles on every word.

``tb_check_trace``
  Decodes the two codewords of the passes case and requires each block of
  ``trace_syn.hex`` and ``trace_wt.hex`` (the next syndromes and weights
  after every pass, initialization pass first) to appear in one of the two
  check banks within a pass time of the previous one. The banks are read from
  ``bank0_group`` and ``bank1_group`` in ``check_row``. Matching either bank
  keeps the test independent of the bank that each pass writes. Once the
  check state of a pass has matched, the vector words of one set must match
  that pass's block of ``trace_mem.hex``.

Four-state run
--------------

``tests/fourstate/run.sh`` builds the RTL with Icarus and the macro and clock
gate models, starts from power-up with every register unknown and the reset
pins unknown, applies both resets for their minimum of 4 cycles, then each
alone, with AXI and soft-read traffic between them. From f5 of each reset it
requires ``sr_ready``, ``dec_valid``, ``dec_status`` and the AXI ready and
valid outputs to be known, and the B and R responses to be known whenever their
valid is high. It sends only 8 soft-read beats, so ``dec_valid`` stays low and
the decoded data is not judged. It exits non-zero on any unknown value.

``tests/fourstate/netlist.py NETLIST.v`` runs the same bench on a gate
netlist written by OpenROAD, with the cell models of the scan shift check
(below) and the macro models, and passes only on the bench's PASS line. On a
netlist of the r05 tree with the chains restitched (79,312 cells) it passed
in 25 s, and it passed on the final four-lane netlist of run r07 (57,207
cells); ``make signoff`` runs it on the final netlist.

Seen failing
------------

Every check was made to fail once on a bad input:

=============================================== ==========================================================
Bad input                                       Run and failure
=============================================== ==========================================================
One bit flipped in a workload ``decoded.hex``   ``workload``: mismatch at codeword 3 beat 77
One bit flipped in early ``soft.hex`` beat 5    ``backpressure``: clean reads differ from the model's
Ties case folder removed                        ``saturation``: no vectors in case ties
Unknown ``+test`` name                          run fails with the name
CONTROL reset value 7                           ``axi``, ``resets``: reads of 7
Written 0 stored as 0                           ``limits``, ``axi``
Initialization pass not held off a busy set     ``backpressure``: clean codeword overwritten from beat 6
Limit read live instead of sampled              ``limits``, ``resets``: mismatch of the codeword that keeps its limit
One extra update pass                           ``workload``: mismatch and interval 2,660 above 2,654
Framing errors not counted                      ``framing``: FRAMING 0
Missing ``sr_last`` not starting a drop         ``framing``: FRAMING 3
Egress ignoring ``dec_ready``                   ``backpressure``: beat changed while stalled, then watchdog
``sr_ready`` low while the other buffer waits   ``workload``, ``backpressure``: beat 1 waiting
``s_axi_wready`` not gated by the port gate      ``resets``: ready high at f0 after the held access
Core port gate opening at f3                    ``resets``, ``framing``: outputs high at f4
Core port gate closing at e3                    ``resets``: outputs high at e3
AXI port gate closing at e3                     ``resets``: outputs high at e3
Held AW of an unmapped address taken as mapped  ``axi``: OKAY for an unmapped write
STATUS bit 1 stuck at 0                         ``axi``, ``backpressure``
Counters kept through a core reset              ``resets``, ``framing``
Read of CONTROL bypassing a same-cycle write    ``axi``: new value returned
B or R valid dropped without ready              ``axi``: response withdrawn while stalled
B valid raised on the W handshake alone         ``axi``: response without an accepted write
One trace bit flipped                           ``tb_check_trace``: pass block 3 never matched
Latency limit lowered to 3 in a scratch copy    ``tb_update_latency``: 4 cycles, limit 3
Reset of the B valid register removed           four-state run: ``s_axi_bvalid`` unknown
Core reset synchronizer reading an unknown      netlist four-state run: 80 of 80 core cycles unknown
Chip enable of pair 3 macro 1 tied to 1         every run: ``read pass out of order`` as soon as the
                                                monitor is armed, with the idle macro reading address 0
The same, with the monitor's read rules off     ``workload``: ``read between two writes of a pass`` in
                                                the first initialization pass
Initialization pass reading the vector macros   every run: ``read pass out of order``. Without the
                                                monitor, ``handover``: 510 mismatches from codeword 0
                                                beat 1
One extra update pass (four lanes)              ``workload``: 2,048 mismatches and interval 5,220 above
                                                4,958
Limit change codeword expected at limit 15      ``limits``: 256 mismatches
Row 0 check 8 weight bit 0 lost on slot 0 read  ``limits``: 256 mismatches from limit15 codeword 3
                                                beat 0, 191 unsatisfied checks instead of 215
                                                (sign-off mutant 21)
Expected interval one cycle longer              ``workload``: ``result 1 came 4698 cycles after the one
                                                ahead of it, expected 4699 for 8 update passes``, and
                                                the same for results 2 to 7
Pass control idle for a cycle between codewords ``workload``: intervals of 4,699 cycles, expected 4,698,
                                                with ``FIGURE codeword_cycles 4699``. ``handover``,
                                                ``early``: the same one cycle over
handover_limit written as limit 6               ``handover``: 512 mismatches from codeword 3 beat 0,
                                                status 0x86 instead of 0x17, then result 4 3,654 cycles
                                                after result 3, expected 4,176
handover_limit written as limit 8               ``handover``: 256 mismatches of codeword 4, status 0x9c8
                                                instead of 0x7e7, and an interval of 4,698, expected
                                                4,176
Satisfied flag lost at the last allowed pass    ``handover``: 256 mismatches of codeword 3, status 0x07
                                                instead of 0x17. Every other run passes
R response loaded in every cycle but the read's ``axi``: ``read response withdrawn or changed while
                                                stalled``, then SLVERR from reads of ID and OKAY
                                                from reads of 0x14, 0x80 and 0xFC held off 1 to 3
                                                cycles. Without the held-off reads behind another
                                                address every run passed
Eight-lane RTL, one write a cycle               ``workload``: ``write early in a pass``
=============================================== ==========================================================

The RTL changes were made one at a time in scratch copies of the design. The
rows up to the synchronizer and the last row were made with the eight-lane
RTL, the others with the four-lane RTL.

Gaps
----

Verilator simulates two states, so the bench's checks for unknown outputs only
act in four-state runs (Icarus, and netlist runs from ``signoff``). The bench
judges ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` only while their
valid is high, because the interface document does not define them while it
is low. The 16-bit
wrap of COUNTS and FRAMING is not reached.

The macro access monitor lets a pass end early and does not judge a write into
a set whose result has not been read out, because a core reset looks the same
at the pins. The data checks of ``backpressure`` cover the second (review case
R1). A codeword that converges in its last allowed pass is decoded at one
limit only (7, in the handover_limit case).

Scan shift check
----------------

``signoff`` does not trace the scan chains, so ``signoff/scripts/scan_shift.py``
flushes them. It reads a flat netlist of the block, follows each ``scan_out[k]``
back through buffers, inverters, lockup latches and the scan flops' SI pins to
``scan_in[k]``, and counts each chain's flops and inversions. It then simulates
shift mode in Icarus with ``scan_en`` and both resets high and both clocks at
5 ns in phase. The models are run-time copies of the platform's RVT cell models,
renamed for the LVT and SLVT cells and kept under ``build/scan``. Only the
fan-in of the flops' clock, scan-enable and scan-input pins is simulated, with
the scan flops' D and the clock gates' ENA tied low, because shift must not
depend on them. A pseudo-random pattern and then a walking one are shifted
into all 16 chains, and every ``scan_out[k]`` must return them exactly the
chain's length later with the chain's inversion. The check fails on a broken
chain, on a scan flop in no chain, on a cell without a model and on any
netlist line that it cannot read. It is run as::

    python3 signoff/scripts/scan_shift.py NETLIST.v

On the final four-lane netlist of run r07 it passed in 55 s, with 16 chains
of 580 and 581 flops and one lockup latch. The table below is from the
first run of the check, on the placed eight-lane netlist of run r03
(written from ``3_place.odb``), where it passed in 50 s:

========================== ====== ====== ================== ======
Chains                     Length Parity Lockup latch       Result
========================== ====== ====== ================== ======
0, 5, 10                   661    1      none               pass
1 to 4, 6 to 9, 11 to 14   662    0      none               pass
15                         662    0      ``scan_lockup_15`` pass
========================== ====== ====== ================== ======

The 10,589 scan flops are all in chains, and the 4 reset synchronizer flops
are not. A copy with one SI pin moved to a functional net failed, with chain 0
broken, 101 flops in no chain and 892 wrong bits at ``scan_out[0]``. The shift
was simulated at zero delay apart from 20 ps on every flop and latch output,
so it proves the connections and the clocking, not the shift timing.
