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
       words in the cycles its rate accumulator picks. It also plays OOB
       bursts and gaps on ``phy_rx_idle`` and puts code, disparity and header
       errors into chosen dwords.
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
lock at four. At 128b/150b it tests candidate headers, locks after eight
valid ones and sends the four dwords of every packet from then on. Each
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
     - The next candidate header is 151 bits later. Streams start on a packet
       boundary, except on one lane of the errors run whose dword count is
       checked with slack.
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
       specification. The pair check of the ``rotation`` run leaves such
       answers out.
   * - trace timestamp
     - Only its consistency between entries is checked. The origin (0 in the
       third cycle after ``core_rst_n`` rises) is not checked yet.
   * - answer words
     - An offered answer word stays on ``cfg_out_*`` until it is taken.

Runs
----

Each run is a ``+test=NAME`` entry. All together they take about 20 seconds
in Verilator. The review findings are those of the design review (R1 to R13)
and of its second round.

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
     - Four lanes at 22.5 Gbaud with the buffer at its set point, the far end
       100 ppm fast, and a gap in its ALIGN packets that forces whole-packet
       insertions. It prints ``FIGURE rx_to_tx_cycles`` from the model's
       timing of every dword, which the cycle compare ties to the design.
     - R3, 24G whole-packet insertion
   * - rotation
     - SAS lanes whose far end sends few clock skew primitives, so that
       ALIGN(0) to ALIGN(3) are inserted in rotation, SATA lanes with pairs
       inserted and deleted, 22.5 Gbaud lanes, and triple sequences. An
       independent monitor decodes the transmitted stream and checks the
       distance between clock skew primitives and that SATA ALIGNs come in
       pairs, underrun answers aside.
     - R8
   * - offsets
     - Far ends 5,000 ppm slow and 200 ppm fast, with one deletable primitive
       in 1,008 dwords (SAS), a pair in 112 (SATA) and a control packet in
       1,008 (22.5 Gbaud). The fill stays bounded, nothing overflows, and
       ``LANE_STATUS`` is read throughout. The slow far ends also send dense
       triple primitive sequences, so with ``+eco=1`` the rev B rule holds
       insertions here (about 50 times in this run).
     - R8
   * - oob
     - COMINIT, COMSAS and COMWAKE on nine lanes with a short ``SNW_WINDOW``.
       The PHY follows ``phy_rate`` and offers lock at one rate, so lanes link
       at 22.5, 12, 6, 3 and 1.5 Gbaud, and one SAS and one SATA lane fall
       back to ``WAIT_OOB``. Trace, status and OOB counters are checked.
     - R5
   * - errors
     - Invalid codes, disparity errors and invalid headers, some spaced to
       stay below the error limit and some to lose lock and lock again, and
       a 128b/150b lane that must slip to its boundary. The event counters
       must match.
     - counted events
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
       *n* + 2.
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
     - Every register, unused bits, unmapped addresses (status 3),
       malformed headers, wrong word counts, cut packets, stray words without
       ``first``, answers under backpressure, and ``cfg_rst_n`` in
       mid-packet followed by leftover words without ``first`` and a good
       access as soon as the handler takes words again.
     - R9, first-word flag after cfg reset
   * - resets
     - ``cfg_rst_n`` alone under traffic (the transmit compare runs through
       it), then ``core_rst_n`` alone under traffic with reads streaming
       across it (each answer correct or status 2) and an access in the first
       cycle after the reset ends, then traffic again.
     - R10, R9
   * - xbar
     - Selects changed under traffic, across partitions and back, a transmit
       lane with no source, and read-back of ``XBAR_SEL``. No word may be
       torn, lost or repeated.
     - crossbar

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
``phy_tx_idle``.

Unit benches
------------

Six smaller benches in ``tests/unit`` test one unit each from the
specification: the receive lane (``rx_lane_tb``), the transmit lane
(``tx_lane_tb``), the event counters (``counters_tb``), the training trace
(``trace_tb``), the partition's register bus, lane enable and reset
(``rtmr_quad_tb``) and the configuration path through the top
(``cfg_path_tb``). ``make unit`` builds and runs all of them with assertions
on, and ``make unit-NAME`` runs one. A bench passes when it ends normally with
its own PASS line and prints no failure line. The six take about 70 seconds
with 4 build threads, nearly all of it spent building. In ``rtmr_quad_tb`` a
lane enabled with a forced rate other than 0 leaves reset at rate 0 in cycle
*n* + 3 of "Lane enable" and shows the forced rate in *n* + 4, which is a
change of rate, so the first request answered is the one made in *n* + 5.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of the RTL over the twelve runs
and plants mutants in it, at both levels. In the full sign-off runs at commit
9716537 (runs S1 and S2) lines and branches were 100% at both levels, with
three points left out by reason in the configurations (states that no input
reaches). All mutants and 95% of the control mutants were caught; the one
survivor inverts the gearbox's ``active`` flag as the condition of the good
header count, which changes the count only while no lock is sought. CI runs
coverage and mutants with the bench at both levels.
