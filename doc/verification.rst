Verification
============

The lane core is signed off on one self-checking testbench, ``rtmr_core_tb``,
written from the "Lane core interface" document alone. It drives the 16 PHY
lanes and the configuration stream of ``rtmr_core`` and runs a reference model
beside the design. Every transmit word is compared with the model in the cycle
in which it is presented, and every configuration answer when it is taken.
The bench sees the design at its ports only, so each partition is tested where
it stands, in all four copies, and every run uses lanes in every partition.

Testbench
---------

The bench works on ``core_clk`` with the period given by ``+period_ns`` and
on ``cfg_clk`` at 4.0 ns. Inputs are driven and outputs read on the falling
edge, so a value read in cycle *n* is the one the design presents in cycle
*n*. The pieces are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - job
   * - PHY sources
     - One a lane. A source builds a dword stream (data, ALIGN and NOTIFY at a
       set spacing, triple primitive sequences, other primitives), codes it
       with 8b/10b or packs it into 128b/150b packets, and hands out 40-bit
       words in the cycles its rate accumulator picks. At 22.5 Gbaud its clock
       skew packets hold four ALIGNs or four NOTIFYs (or NOTIFYs only), and
       it can send NOTIFY packets back to back and then hold its words, or
       hold them inside a packet. A stream at 22.5 Gbaud without other
       primitives opens with a packet of them, so that header lock can come
       before its first clock skew packet. It also plays OOB
       bursts and gaps on ``phy_rx_idle``, can start its stream at a bit
       offset, and puts code, disparity and header errors into chosen dwords,
       moving the bad character on by one place with every error.
       For speed negotiation it hands out the line's bits as a PHY at
       another rate samples them, so that a 6 Gbaud line seen at 22.5 Gbaud
       shows each bit three or four times.
   * - PHY sinks
     - One a lane. They raise ``phy_tx_ready`` every cycle, at a fixed rate
       (which gives a ppm offset against the source), at random, or in
       random bursts.
   * - configuration bridge
     - Sends packets on ``cfg_in_*``, well-formed or deliberately broken, and
       takes answers on ``cfg_out_*`` under random backpressure. Each answer
       is matched to the oldest waiting header.
   * - register model
     - Holds what writes have put into the registers, in request order, and
       the reset values. It judges each answer's status and data.
   * - reference model
     - Receive lanes, training, crossbar and transmit lanes, described below.

Random streams come from Xoshiro128** ("A High-Throughput DSP-Free PRNG for
FPGA based on Xoshiro128** and Integer Chaotic Mixing", section 2.1), seeded
from ``+seed`` (1 by default) and the lane number, so every run repeats
exactly.

A run passes when it ends with ``BENCH PASS``. A mismatch prints a
``MISMATCH`` line with the run, the cycle, the lane and the expected and seen
values, and the run then ends with ``BENCH FAIL``. A watchdog stops a run
after 60,000 core cycles (``+cycles=N`` changes it). ``+debug=3`` with
``+debug_lane=N`` prints one lane's transmit words beside the model's, and
``+debug=4`` adds the model's transmit state.

Reference model
---------------

The receive side is modelled at the level of dwords and the crossbar as a
routing of them. The transmit lane is modelled to the cycle.

Receive lane. At 8b/10b the model keeps the previous valid word and looks for
K28.5 at the 40 offsets at which a dword ends in the current word. It takes a
candidate, locks on the second K28.5 at the same offset, decodes with running
disparity from the locking K28.5, counts code and disparity errors and drops
lock at four. At 128b/150b it tests candidate headers, locks on a run of
valid ones with a marked one, slips on an invalid one or at the end of the
run, and sends the four dwords of every packet from then on. Each
dword is put on the crossbar in the cycle that "Receive latency" gives:
*t* + 4 at 8b/10b, and max(*t_k* + 4, *e_(k-1)* + 1) at 128b/150b. The model
carries, with every dword, the cycle in which its last bit arrived.

Crossbar. A word on a lane's ``xbar_rx_word`` in cycle *x* reaches the
transmit lanes that select it in cycle *x* + 1, as the one registered stage of
the plan has it. ``XBAR_SEL`` maps a transmit lane to
``(4 * (i / 4) + s) mod 16``, with no source when the enable bit is 0 or
``s`` is not below ``XBAR_REACH``. The bench reads ``XBAR_REACH`` at the start
of every run (it must lie between 8 and 16) and works with the build's value,
so the parameter is never overridden. The design is built with reach 8, so
a select of 8 or more leaves the transmit lane without a source.

Transmit lane. This is the specification's "Transmit lane" section written
out: input register, class bits, the 64-entry buffer, the four fill flags
from the fill of the cycle before, the five-word prefetch window, the
decision rules for SAS, SATA and 22.5 Gbaud, the queue of four, the 8b/10b
encoder with its running disparity and the 128b/150b packer. The fill counts
the SRAM, the window and the queue. It drops on a deletion and when the
encoder or packer takes a dword that came from the buffer, never on an
inserted ALIGN. The model keeps its own copy of the rate and resets the whole
lane when the two differ, as "Speed negotiation tracking" asks. The rev B rule
of the ECO is in the model and is turned on with ``+eco=1``. Rev A never runs
with it.

Training. OOB bursts and gaps are classed as in "OOB detection", and the
states move as in "Speed negotiation tracking". Because the specification
bounds some delays loosely (an OOB change follows within 4 cycles), every
expected change carries a window of cycles. ``phy_rate`` is checked in every
cycle outside these windows, ``LANE_STATUS`` against any state the lane may
have held while the read was in flight, and the trace entry by entry.

Counters and trace. The bench reads the ``EVENT`` counters before traffic
and again after traffic has stopped and a flush round has passed, and expects
the difference to be exactly the model's count. A read while a counter moves
must lie between the count of a flush round before the request and the count
at the answer. Trace entries must appear, lane by lane, in the order of the
model's changes, and their timestamps must fit the changes' windows with one
common counter origin.

Uncertain cycles
~~~~~~~~~~~~~~~~

A register write crosses from ``cfg_clk`` to ``core_clk``, so the bench knows
only that it took effect between the cycle the packet was accepted and a few
cycles after the answer. For a write that changes what a transmit lane does
(an enable, a select, a rate), the model keeps one hypothesis for each cycle
in which the change may have happened. An enable or a disable is applied in
cycle *n* + 3 of "Lane enable" (*n* being the unknown cycle in which the
partition sees the write), which gives exactly the stated answers: a request
made in *n* + 1 is answered after a disable, and the first request answered
after an enable is the one made in *n* + 3. Every cycle, each hypothesis must
agree with what the lane presents, or it is dropped, and hypotheses that
reach the same state are merged. A select changed under traffic therefore
still checks every word to the cycle. When no hypothesis is left, the lane
fails and the bench reports what the first one expected. Event counts are
kept as a range over the hypotheses.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves a choice, the model takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - subject
     - reading taken
   * - dword offsets at 8b/10b
     - A dword is taken in the valid word in which its last bit arrives, so
       that every dword meets the *t* + 4 rule.
   * - disparity after an error
     - It follows the received sub-blocks. Injected errors are chosen so that
       every usual way of recovering gives the same result.
   * - fourth error
     - The dword that brings the count to four is still sent. The search
       starts again with the next valid word.
   * - invalid header before lock
     - The next candidate header is 151 bits later. In the ``errors`` run
       every 128b/150b stream starts 1 to 39 bits off its packet boundary,
       and the dword count is still exact.
   * - rate of a training state
     - The rate is 0 after reset and changes only on the moves listed. A move
       that changes several fields of ``trn_state`` may show as one change or
       as two, the first mixing old and new fields. An entry replaced while it
       waits for the trace is not required.
   * - transmit ``phase``
     - It counts every delivered dword at every rate, and the packer frames
       each dword by the phase it was delivered at.
   * - rate change of the transmit half
     - The transmit input register is reset with the rest, so a crossbar word
       that arrives in cycle *c* is lost, and no transmit event is raised in
       *c*, since its requests are not answered.
   * - rev B exception on an empty window
     - At 22.5 Gbaud it applies only when the window holds ``h0``, because
       there is no dword to pass instead.
   * - SATA ALIGN pairs
     - An answer given from an empty queue is a lone ALIGN(0) by the
       specification, and the receiver locks on the second ALIGN of the far
       end's first pair and sends it alone. The pair check of the
       ``rotation`` run leaves underrun answers out and starts at the first
       dword that is not an ALIGN.
   * - trace timestamp
     - Only its consistency between entries is checked. The origin (0 in the
       third cycle after ``core_rst_n`` rises) is not checked yet.
   * - answer words
     - An offered answer word stays on ``cfg_out_*`` until it is taken.
   * - return to the set point
     - No time is given for the fill to come back to its set point after a
       start or a select change at 22.5 Gbaud. The bench allows two
       intervals, 4,096 dwords or 7,510 cycles.
   * - time to header lock
     - No time is given for header lock at 128b/150b. The bench allows
       9,000 cycles from the far end's first word, enough for a search to
       try each of the 150 bit offsets with eight packets (8,800 cycles).
   * - PHY at a new rate
     - The PHY sends no word for 12 cycles after ``phy_rate`` moves, while
       it retunes, so the receiver's new lock search starts with the first
       word at the new rate.

Runs
----

Each run is a ``+test=NAME`` entry. All together they take about 30 seconds
in Verilator, one after the other. The review findings are those of the
design review (R1 to R13) and of its second round.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - run
     - what it checks
     - findings covered
   * - workload
     - All 16 lanes at one dword a cycle in both directions, at four 8b/10b
       rates, each transmit lane fed by a neighbour. It prints
       ``FIGURE tx_dwords_per_kcycle`` and gives the activity for power.
     - throughput goal
   * - latency24g
     - Eight lanes at 22.5 Gbaud with far ends inside the conditions of the
       36-cycle figure: two at +100 ppm with the fill bound's density, and
       six that keep only the SAS interval, at 0 and -100 ppm, with the
       skew packet at different offsets. Every dword is held to its bound
       from its entries ahead, the inserted packets that pass it and its
       place in the packet, start-up dwords included. It prints
       ``FIGURE rx_to_tx_cycles`` over the counted dwords (after start-up,
       at most 8 entries ahead) and ``FIGURE rx_to_tx_cycles_run`` over
       all, and fails a forced insertion, a lane with fewer than 1,000
       counted dwords, and entries ahead outside 3 to 9 at a commit after
       start-up. The specification holds *E* at 10 or less, and ``BELOW``'s
       packet follows a commit with *E* under 4, which can be 2. The run is
       stricter at both ends, so a commit at *E* of 10, which arms a
       deletion, or of 2 fails it.
     - R3, R18 to R20
   * - latency24g_gap
     - Four lanes whose far end leaves a gap of 2,200 dwords in its skew
       packets, longer than the interval, so that each lane gets a forced
       insertion. Every dword is held to its bound, and the run prints
       ``FIGURE rx_to_tx_cycles_forced`` over the dwords that an inserted
       packet passed after start-up. It runs after ``xbar`` and
       ``overflow24g``.
     - R19, R21
   * - setpoint24g
     - All 16 lanes at 22.5 Gbaud with far ends at this transmitter's rate
       that keep only the SAS interval, one skew packet in 2,040 to 2,048
       dwords. Every lane starts with its own far end, the far ends a cycle
       apart, and 1,500 cycles later the even lanes switch to the far end
       four lanes on. Half the far ends send skew packets that are not wholly
       deletable (an ALIGN or NOTIFY and three other primitives), the other
       half four ALIGNs. From two intervals after its start or its select
       change on, no dword may be written with *E* above 8. No packet may be
       inserted for the interval, and no dword written after start-up with
       *E* of 8 or less may take more than 36 cycles. It runs after
       ``trace`` and ``switch24g``.
     - return to the set point (run records, B20)
   * - rotation
     - SAS lanes whose far end sends few clock skew primitives, so that
       ALIGN(0) to ALIGN(3) are inserted in rotation, SATA lanes with pairs
       inserted and deleted, 22.5 Gbaud lanes, and triple sequences. An
       independent monitor decodes the transmitted stream and checks the
       distance between clock skew primitives and that SATA ALIGNs come in
       pairs, underrun answers aside. Then every lane runs in SATA mode and
       then at 22.5 Gbaud with the far end 1% fast and dense clock skew
       primitives, so that every lane deletes ALIGN pairs and whole packets.
     - R8
   * - offsets
     - Far ends 5,000 ppm slow and 200 ppm fast, with one deletable primitive
       in 1,008 dwords (SAS), a pair in 112 (SATA) and a control packet in
       1,008 (22.5 Gbaud). The fill stays bounded, nothing overflows, and
       ``LANE_STATUS`` is read throughout, while ``EB_MAX_FILL`` of every
       lane is cleared and read back. The slow far ends also send dense
       triple primitive sequences, so with ``+eco=1`` the rev B rule holds
       insertions here (about 50 times in this run).
     - R8
   * - oob
     - COMINIT, COMSAS and COMWAKE on nine lanes with a short ``SNW_WINDOW``.
       The PHY follows ``phy_rate`` and offers lock at one rate, so lanes link
       at 22.5, 12, 6, 3 and 1.5 Gbaud, and one SAS and one SATA lane fall
       back to ``WAIT_OOB``. Two linked lanes then lose lock and must return
       to ``WAIT_OOB``. Last, every lane is offered no lock after COMSAS and
       then after COMWAKE, with a window of 30 cycles, and must step down to
       rate 0 and fall back. In these rounds ``MAX_RATE`` runs from 4 to 7
       over the lanes, and every lane must start at 22.5 Gbaud as SAS and at
       6 Gbaud as SATA. Trace, status, OOB and loss-of-lock counters are
       checked.
     - R5
   * - negotiate24g
     - All 16 lanes in SAS mode with ``MAX_RATE`` 4. After COMINIT and
       COMSAS each far end sends 8b/10b at one rate from 1.5 to 12 Gbaud,
       four lanes to a rate, and the PHY gives the line's bits sampled at
       ``phy_rate``. ``SNW_WINDOW`` is set so that every lane reaches its far
       end's rate after 4,400 cycles, and the lanes with the fastest far
       ends stay longest at 22.5 Gbaud. Every lane must end ``LINKED`` at its
       far end's rate, read from ``LANE_STATUS``. It runs after ``oob`` and
       ``sata24g``.
     - false header lock on an 8b/10b line (run records, B22)
   * - errors
     - Two halves, lanes 0 to 7 at 8b/10b and 8 to 15 at 22.5 Gbaud, then
       the other way round, so every lane meets every error at both codings.
       Invalid codes, disparity errors and invalid headers come three at a
       time below the limit. Then each lane gets four disparity errors (on
       K28.5, on D31.3 or on an ALIGN's last character) and four invalid codes
       (on a NOTIFY's free bytes or inside an ALIGN) in ALIGNs and NOTIFYs
       taken in turn, and invalid headers in three control packets, which
       checks the counting rule of ``RX_ALIGN`` and ``RX_NOTIFY``. Then, with
       data only, five errors 16 good dwords or packets apart must never lose
       lock and four errors 15 apart must. Four more losses follow at other
       spacings, with dense commas so that the next word is in flight when
       lock goes. Every 128b/150b stream starts off its packet boundary and
       must slip to it. The event counters must match.
     - counted events
   * - headerlock24g
     - Far ends truly at 22.5 Gbaud on all 16 lanes, forced to rate 4, each
       line starting at its own bit of a packet, 32 start bits over two
       rounds. Six lanes repeat control packets of four ALIGN(0), five
       rotate ALIGN(0) to ALIGN(3) and five send data with one skew packet
       in 2,048 dwords. Each receiver must lock at the true packet boundary
       within 9,000 cycles, show ``LINKED`` with lock in ``LANE_STATUS``,
       and the transmit lane that selects it must send the far end's packets
       as they were sent. It runs after ``resets`` and ``source24g``.
     - header lock on repeated primitives (run records, B23)
   * - lanes
     - Two lanes disabled under traffic while a third transmit lane still
       selects one of them. A disabled lane must present ``phy_tx_valid`` 0,
       ``phy_tx_idle`` 1, zero data and ``phy_rate`` 0, ignore requests, and
       send nothing to the crossbar. Enabled again, it must send nothing from
       before. Then ``core_rst_n`` is pulsed with every lane disabled and
       traffic is checked again.
     - R1, disabled lane clears ``phy_tx_valid`` and ``phy_tx_idle``
   * - ready
     - Random and bursty ``phy_tx_ready`` at 8b/10b (SAS and SATA) and at
       22.5 Gbaud. Each request must be answered exactly once, in cycle
       *n* + 2. The received ALIGN and NOTIFY counts are checked at both
       codings. Two of the 22.5 Gbaud lanes are set up with a
       ``FORCE_RATE_VALUE`` of 5 and 7, which must work as 4.
     - R2, ``phy_tx_ready`` *n* + 2 timing
   * - trace
     - All 16 lanes leave ``WAIT_OOB`` in one cycle: 16 entries with one
       timestamp, in round-robin order. Then two changes a cycle apart on all
       lanes replace pending entries and set the overflow bit, which a write
       of 1 clears. Reads of the trace places being written must return the
       old or the new entry. ``EVENT`` reads and a write meet the flush of a
       counter that moves every cycle.
     - R4
   * - cfg
     - The reset value of every lane register and select, then every lane
       register of every lane written with two complementary patterns and
       read back, unused bits, unmapped addresses (status 3), malformed
       headers, wrong word counts, packets cut by a single word and by a
       write header, stray words without ``first``, answers under
       backpressure, and ``cfg_rst_n`` in mid-packet followed by leftover
       words without ``first`` and a good access as soon as the handler
       takes words again. Last, ``cfg_rst_n`` meets a write at each point of
       its trip to the ``core_clk`` domain: the write must be done or
       dropped, answered only if the answer went out before the reset, and
       the next access must work.
     - R9, first-word flag after cfg reset
   * - resets
     - ``cfg_rst_n`` alone under traffic (the transmit compare runs through
       it), then ``core_rst_n`` alone under traffic with reads streaming
       across it (each answer correct or status 2) and an access in the first
       cycle after the reset ends. An access that arrives 30 cycles into a
       reset of 160 cycles must get status 2, and a write that arrives 20
       cycles into a reset of 40 cycles must be done with status 0. Then
       traffic again.
     - R10, R9
   * - xbar
     - Every transmit lane takes each of its eight sources in turn, then
       selects are changed under traffic, across partitions and back, a
       transmit lane has no source, and ``XBAR_SEL`` is read back. No word
       may be torn, lost or repeated.
     - crossbar
   * - delete24g
     - Far ends fast with dense ALIGN and NOTIFY packets, so that whole-packet
       deletions come often, while the PHY requests as densely as its rule
       at 22.5 Gbaud allows. No ``TX_UNDERRUN`` after the start.
     - T5, R14
   * - pairs24g
     - Every lane at 22.5 Gbaud, its far end 10% fast with data alone
       until the fill reaches 18. The far end then sends two NOTIFY
       packets back to back and one data packet, and stops for 100 cycles.
       The first NOTIFY packet is deleted. Its deletion clears ``HIGH``,
       and no packet commits while the far end is stopped, so the second
       is passed. After three rounds ``TX_DELETE`` of every lane must have
       risen by exactly 12. It runs after ``lanes`` and ``delete24g``.
     - ``HIGH`` cleared by a deletion (run records, B18)
   * - burst24g
     - Every lane at 22.5 Gbaud, requested as densely as the rule allows on
       even lanes and with random deferrals on odd lanes. Four times the
       far end runs 10% fast with data alone until the fill reaches 28, then
       at this transmitter's rate with three deletable packets in every
       twelve until the fill is under 12. No ``TX_UNDERRUN`` may be counted
       after the first packet, and the stream check finds no zero word. It
       runs after ``pairs24g``.
     - T5, R14, deletions in a row (run records, B21)
   * - dense24g
     - The PHY plays a request pattern from tests/cases with requests in
       *d* - 1, *d*, *d* + 2 and *d* + 3 around every pair of slots one cycle
       apart.
     - T5, R14
   * - switch24g, enable24g, source24g, overflow24g
     - At 22.5 Gbaud: a select write while the source streams, a lane
       enabled with a forced rate 4 under traffic, the source lane disabled
       and enabled mid-packet, and one dword dropped on overflow. Since
       release 1.1's mutant runs, lane 2 is among the switched lanes and
       lane 12 among those that overflow, for survivors 18 and 91 (run
       records, B11).
     - R15
   * - rewrite24g
     - At 22.5 Gbaud one transmit lane in each partition takes a far end
       that sends data alone, 5% fast for the first 1,600 cycles, so that
       the fill stands about 40 entries above the band. ``XBAR_SEL`` is
       then written with the value it holds, three times while the source
       streams and once while the source holds its words inside a packet,
       so that this write finds a packet open whatever its cycle. The line
       must carry every data packet of the source and no inserted packet.
       It runs after ``trace`` and ``switch24g``.
     - select written with its own value (run records, B19)
   * - rejoin24g
     - The same lanes and fill, and a second far end whose clock skew
       packets are NOTIFYs. When the line has gone 1,500 dwords since its
       last skew dword, the select moves to the second far end, which
       holds its words while the write is in flight, so the lock-clear word
       of cycle *w* + 2 carries no dword whatever *w* is. That far end's
       next skew packet comes 800 dwords later. From its 48th packet on the
       line until that skew packet has been sent or deleted, no packet may
       be inserted, because ``since`` starts again at the join. It runs
       after ``cfg`` and ``enable24g``.
     - interval after a select change (run records, B19)
   * - rejoincut24g
     - The same lanes and fill. The select moves to the second far end,
       which stops once the lane has seen the lock-clear word, at a word
       after which its current packet start is out. At fill 0 it sends two
       or three dwords of its next packet, which the lane takes with
       ``rejoin`` set, and stops again. Its receive lane is then disabled,
       so the lock bit falls with no valid word while the marked packet is
       open, and enabled again. The mark must go to the first packet start
       after that, taken at fill 0. The line must carry no part of the cut
       packet, and from the new source's 48th packet until its first skew
       packet no packet may be inserted. A lane whose model never saw the
       marked packet open under a word with lock 0 and no valid fails the
       run. It runs after ``rejoin24g``.
     - a cut rejoin packet (run records, B26)
   * - joinfill24g
     - All 16 lanes at 22.5 Gbaud change their select between two far ends
       at this transmitter's rate. The old far end's packets join with *E*
       of 9 at most commits and never more. Each write comes 0 to 7 cycles
       after such a commit, and the new far end's packets lag the old one's
       by one to two and three quarter words, so the lanes meet the join at
       different points of a packet. From 60 dwords after the change the new
       far end sends its skew packets in pairs, 100 dwords apart, with 2,044
       dwords to the next pair. After the change no commit after start-up may
       find *E* above 9, no dword may be deleted, no packet may be inserted
       for the interval, and no dword with *E* of 8 or less may take more
       than 36 cycles. The specification's band reaches 10 and allows a
       deletion at this rate, after which it leaves open an insertion for
       the interval, so this run is stricter and fails on both. It runs
       first in its entry, before ``ready`` and ``dense24g``.
     - fill after a rejoin (run records, B23)
   * - drain
     - At 8b/10b in SAS mode, one transmit lane in each partition at rates
       3 to 0, with far end and PHY at one word a cycle. The far end stops,
       the select is written to no source and, 600 cycles later, to another
       lane. Every dword of the old far end that is neither an ALIGN nor a
       NOTIFY must reach the line in order within 400 cycles of its cycle
       on the crossbar, and none may follow once the new source is
       selected. The specification gives no bound at 8b/10b. The bench's
       400 cycles are generous, since with a request in every cycle a full
       buffer with an ALIGN after every dword goes out in under 150. It
       runs after ``rotation``.
     - a far end that stops (run records, B19)
   * - sata24g
     - A SATA lane forced to rate 4 with its source streaming.
     - T7

The 22.5 Gbaud runs are joined to the runs above with ``+`` on one sign-off
line, since sign-off takes at most twelve lines. On every lane whose PHY
keeps the request rule, the bench reassembles the 128b/150b bit stream from
``phy_tx_data`` alone and checks that every packet is a well-formed packet of
four dwords of one packet from the source, or an inserted packet of four
ALIGNs under a control header, with no zeros inside the stream once it has
started.

Every run also checks, in every cycle: ``phy_tx_data`` is zero when
``phy_tx_valid`` is 0, ``phy_tx_idle`` follows the selected lane's
``phy_rx_idle`` 8 cycles later or is 1 without a source, ``phy_rate`` matches
the training state, ``cfg_in_ready`` and ``cfg_out_valid`` are 0 during
``cfg_rst_n`` and two cycles after, and every answer has its header, status and
words in order.

Findings R6, R7 and R11 to R13 and the top-level IR drop with partition power
concern the floorplan, constraints and layout. They are covered by the flow's
own checks and the sign-off command, not by this bench.

Not checked
~~~~~~~~~~~

``scan_out`` and ``cfg_out_data`` while ``cfg_out_valid`` is 0 have no defined
value in functional mode and are not compared. The status bits of the
crossbar word are not visible at the ports, apart from idle through
``phy_tx_idle``. The class bits that the transmit lane stores with each word
are not visible either, and ``tpos`` is read by nothing in rev A. They are
checked at the register file models instead (see the survivor below).

Unit benches
------------

Six smaller benches in ``tests/unit`` test one unit each from the
specification: the receive lane (``rx_lane_tb``), the transmit lane
(``tx_lane_tb``), the event counters (``counters_tb``), the training trace
(``trace_tb``), the partition's register bus, lane enable and reset
(``rtmr_quad_tb``) and the configuration path through the top
(``cfg_path_tb``). ``make unit`` builds and runs all of them with assertions
on, and ``make unit-NAME`` runs one. A bench passes when it ends normally with
its own PASS line and prints no failure line. ``tx_lane_tb`` fails, a listed
miss: it still checks the 22.5 Gbaud packer and write side of release 1.1,
which commit c7f1c78 changed, and reports errors from its first case on. The six take about 70 seconds
with 4 build threads, nearly all of it spent building. In ``rtmr_quad_tb`` a
lane enabled with a forced rate other than 0 leaves reset at rate 0 in cycle
*n* + 3 of "Lane enable" and shows the forced rate in *n* + 4, which is a
change of rate, so the first request answered is the one made in *n* + 5.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of the RTL over all twelve runs,
and draws 30 mutants over all modules and 20 more in control logic, at both
levels. The partition's figures count its four copies as one, and its draw
mutates all four at once. The bars are 90% of lines and branches, 85% of the
first draw and 70% of the second. The figures below come from
``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``, for
``NAME`` = ``rtmr_core`` and ``rtmr_quad``, on the RTL of commit ``9716537``
with the bench described here (bench record B4).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``rtmr_core``
     - 1,276 of 1,276
     - 647 of 647
     - 30 of 30
     - 20 of 20
   * - ``rtmr_quad``
     - 897 of 897
     - 465 of 465
     - 30 of 30
     - 19 of 20

Six points of the top, four of them in the partition's modules, are
excluded in the sign-off configurations, each with its reason: the fourth
code of the two handshake states of ``cfg_bridge``, the default arm of the
training state machine, the read of lane registers 6 to 63, which the top
never forwards, and the saturation of ``since`` at 4,095, which DUE never
lets it reach.

Every mutant that outlived an earlier bench was answered from the
specification, which is why the ``errors``, ``oob``, ``rotation``, ``cfg``,
``resets`` and ``xbar`` runs now work every lane and every register. The
mutants draw single instances, so a feature tried on a few lanes leaves the
others open. The last survivor of the partition's draw (mutant 101)
inverted the write enable of the register that holds the last written dword
for the ``tpos`` class bits. Those bits are stored for the rev B rule and read
by nothing in rev A, so the fault changes only the words in the SRAM and no
port. The bench therefore checks the class bits where they are stored. The
project's model of the register file reports every write to the package
``sram_watch_pkg`` (``sim/``), and the bench finds the lane from ``u_quad_N``
and ``u_lane_N`` in the model's instance path. In the cycle after the write,
some open hypothesis of that lane must have just written the same entry at
the same address: the dword, ``ctl``, the packet start and bits 40 to 47 as
the model's ``classify`` gives them for the word at its transmit input, and
the ``rejoin`` mark in bit 52 as the model's write side sets it. The
bench still never reaches into the design. A run also fails when a lane's
model buffered words and no write of that lane was reported. The check
covers about 132,000 writes in ``rotation`` and 264,000 in ``offsets``,
where triple sequences arrive one dword a cycle, and it catches mutant 101
there (bench record B5).

Release 1.2 left one survivor in the partition's draw of both revisions,
mutant 105, which keeps ``HIGH`` set after a whole-packet deletion. No far
end sent two deletable packets in a row, so the packet after a deletion
passed either way. ``pairs24g`` sends such a pair and then holds the far
end, so that no commit judges ``HIGH`` again before the second packet is at
the head, and counts the deletions (bench record B18). With it the
partition's draw is caught in full in both revisions. The other half of the
mutated term, the clear at 8b/10b, cannot be seen at the ports, since a rate
change resets the transmit half.

Rev B
-----

Rev B is tested by the same bench and model, with the model's rev B rule
turned on by ``+eco=1`` in every run. Its RTL change and the bench's
additions are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, which
make applies in name order to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/eco/src``. The bench patch brings the model's rule to the hold with
an empty window, adds six directed runs in a file of their own,
``tb/rtmr_eco_runs.svh``, which the bench includes at its end, and lets
``+test`` name several runs joined by ``+``, run one after the other.
Sign-off takes at most twelve runs, so each directed run follows a short
rev A run in the same entry (``+test=lanes+eco_defer +eco=1``). The
descriptions ``designs/rtmr_quad_eco.json`` and ``designs/rtmr_core_eco.json``
list all twelve rev A runs in this way.

Before every decision of a watched lane, the bench reads the model's flags
and window. When ``BELOW`` or ``DUE`` asks for an insertion while ``h0.tpos``
is 2 or 3, or an insertion is asked with the window empty and
``triple_open`` set, it notes which case of the rule applies: a deferral,
the ``NEAR_EMPTY`` or ``EXPIRE`` exception, or SATA mode, where the rule does
not apply. After the decision it checks the model's insertion count against that
case and counts the case. A directed run fails when one of its counts is 0 on
any of its lanes, so each run shows that its case happened, in all four
partitions. Because every transmitted dword is compared with the model, a
design without the rule fails as soon as one insertion is deferred.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - set-up
     - counts required, and seen per lane
   * - eco_defer
     - SAS at 12 and 3 Gbaud. Four far ends are 1% slow and send a triple
       sequence in every 7 dwords, so ``BELOW`` asks. Four keep pace, send no
       clock skew primitive and a triple in every 5 dwords, so ``DUE`` asks
       once an interval. Each interval moves that pattern by two dwords, so
       the head is inside a triple at least once in three intervals. The
       distance between clock skew primitives is checked on the line.
     - ``BELOW`` deferrals (8), ``DUE`` deferrals (1)
   * - eco_near_empty
     - 22.5 Gbaud, every packet made of the triple primitive, two other
       primitives and the triple primitive again, so every packet start is
       the second dword of a triple. The far end runs at 60% of the line
       rate, and deferrals drain the buffer. With ``h0`` in the window
       ``NEAR_EMPTY`` cannot hold at a packet start (Lane core interface,
       rev B rule), and the run fails any decision that finds it with
       ``h0.tpos`` 2 or 3. An empty window after the last dword of a packet,
       the first of a triple, waits while ``NEAR_EMPTY`` is clear, and the
       insertion goes through at ``NEAR_EMPTY``.
     - ``BELOW`` deferrals (162), deferrals with an empty window (64),
       insertions with an empty window at ``NEAR_EMPTY`` (259), runs B27 and
       S44
   * - eco_expire
     - The same packets at the line rate with no clock skew primitive, so
       ``DUE`` is deferred at every packet start until ``EXPIRE`` holds.
     - ``DUE`` deferrals (8), ``EXPIRE`` insertions (2, each at ``since``
       = 2,048)
   * - eco_sata
     - 6 Gbaud, one kind of far end (1% slow, a triple in every 7 dwords,
       ALIGN pairs every 112) for four SATA lanes and four SAS lanes.
     - SATA insertions at ``h0.tpos`` 2 or 3 (14), SAS deferrals (7)
   * - eco_packet
     - 22.5 Gbaud with whole triple sequences over three control packets.
       Four far ends are 2% slow with such runs at random among data packets
       (``BELOW``). Four keep pace with the triple primitive alone and no
       clock skew primitive (``DUE``). Their packet starts see ``tpos`` 1, 2
       and 3 in turn, and each interval of 508 packets moves that by one.
     - ``BELOW`` deferrals (9 to 22), ``DUE`` deferrals (4)
   * - eco_boundary
     - 22.5 Gbaud on all 16 lanes, far ends 100 to 200 ppm slower than this
       transmitter that keep the SAS interval with a skew packet every
       2,040 dwords (an ALIGN or NOTIFY and three other primitives, never
       deleted), so only ``BELOW`` inserts. One packet in two carries a
       triple, and half of those cross a packet boundary after its first
       or second dword. Words and requests each come in their slot's
       cycle or the next. Six rounds of 3,000 cycles start the lanes
       again, because ``BELOW`` inserts most while the fill comes up. The
       run reads the line: a triple split by an inserted ALIGN packet
       fails unless the model noted ``NEAR_EMPTY`` or ``EXPIRE`` at the
       start of that packet.
     - in all lanes together, deferrals with an empty window (7) and
       inserted packets right behind a triple across a boundary (46), with
       one split allowed at ``NEAR_EMPTY``, runs B27 and S44

Neither exception can be reached at 8b/10b while the far end keeps its line
rate, as in these runs. A lane then passes the first dword of a triple only
while ``BELOW`` is clear, at a fill of 8 or more, and the other two reach the
head in the next two decisions, when the fill is still well above 2. After a
far end stops, the lane passes its last dwords at any fill, so ``NEAR_EMPTY``
can meet ``h0.tpos`` 2 or 3 there, and the watch would count it as a
failure. ``DUE`` waits for those two dwords at most, so ``since`` is at most
2,034 at the insertion. With whole triple sequences at 22.5 Gbaud ``DUE``
waits for the packet under way and two deferred packets at most, and
``since`` stays at or below 2,043, so ``EXPIRE`` needs the packets above, in
which every packet start continues a triple. Even with them, ``NEAR_EMPTY``
needs a far end well below the line rate, because one cycle before a packet
start the queue still holds the end of the packet before, and that counts in
the fill.

On the rev A RTL with the same bench, each of the five entries with a
directed run fails, and so does ``offsets``, where the rule holds insertions
too. The SATA lanes of ``eco_sata`` show no difference between the
revisions. They fail when the rule is also applied in SATA mode (a trial
change of the RTL that drops ``cfg_sata`` from the mask of ``BELOW``).
At 8b/10b rule 1 inserts on an empty window without asking the hold, which
the proof below supports for its bound (Lane core interface, "Decision").

The figures below come from the function checks of sign-off
(``--only design,bench,coverage,mutants``) with the limits and exclusions of
the rev B configurations, on commit ``0890053`` with both patches applied.
The bench was that of the commit, without the class-bit check above. The
twelve entries take about 20 seconds in Verilator, and every entry passes.
Mutant 101 of the partition's draw, which changes no port in rev A, is caught
by ``lanes+eco_defer``, since rev B reads ``tpos``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``rtmr_core``
     - 1,281 of 1,281
     - 647 of 647
     - 30 of 30
     - 20 of 20
   * - ``rtmr_quad``
     - 902 of 902
     - 465 of 465
     - 30 of 30
     - 20 of 20

Proof of the rule
~~~~~~~~~~~~~~~~~

``make prove`` checks the rev B rule on one transmit lane of the patched RTL
(``tx_lane`` from ``build/eco/src``) with SymbiYosys, from reset, with a
far end and PHY requests that are free but for the limits below. The
property is read on the line: a dword
passed right after an insertion must not continue the triple of the dword
passed before it, unless the insertion found ``NEAR_EMPTY`` or ``EXPIRE``.
Triples are counted among the passed dwords by the write side's rule, and
the write side's own ``tpos`` must agree, since a cut packet takes dwords
out of the far end's stream between the two. At 8b/10b the proof also
asserts that no decision finds the window empty after the first or second
dword of a triple with ``NEAR_EMPTY`` clear, as "Decision" states.

The far end may send any word in any cycle, with two limits: no packet is
cut and no word finds the buffer full, because both take dwords out of the
stream where the rule cannot see them. The 8b/10b proof runs at 12 Gbaud,
since the lane reads the rate only as 22.5 Gbaud or not, and draws the
words from six (two primitives of the triple class, ALIGN(0), a NOTIFY,
another primitive and data), which cover every class bit, since any word
made each step of the proof several times longer (B28).

The proofs are bounded, and the cover tasks show what the bounds reach. At
22.5 Gbaud a hold comes at cycle 13 and the hold at a packet start with an
empty window at cycle 14. At 8b/10b a hold comes at cycle 15 and ``h0``'s
fifteenth insertion at cycle 21. Longer histories, such as an interval
near its end, are outside the bounds, and unbounded proofs ran for over an
hour without an answer (runs/bench.rst, B28, where the figures below come
from).

Given the hold of release 1.3, which read ``h0`` only while the window held
a word, the 22.5 Gbaud proof fails at cycle 18. A far end's packet ends
with the first two dwords of a triple, the window is empty at the next
packet start while the next packet is read, and ``BELOW``'s packet goes
out with the fill at 5, the case of ``eco_boundary``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 20 30

   * - task
     - rate
     - bound
     - result
     - time
   * - ``packet``
     - 22.5 Gbaud
     - 28 cycles
     - no failure
     - 648 s
   * - ``coded``
     - 8b/10b (12 Gbaud)
     - 28 cycles
     - no failure
     - 1,094 s
   * - ``packet_old_hold``
     - 22.5 Gbaud
     - 24 cycles
     - fails at cycle 18, as it must
     - 4 s
   * - ``packet_reach``
     - 22.5 Gbaud
     - 20 cycles
     - both covers reached
     - 5 s
   * - ``coded_reach``
     - 8b/10b
     - 24 cycles
     - both covers reached
     - 10 s
