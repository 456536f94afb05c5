Design review
=============

Each row below is a fault that a review showed with a concrete failing case,
worked step by step through the plan or the specification. R1 to R13 come from
the first review, made before any design work by engineers who had no part in
the plan and read only the requirements and the plan. S1 to S5 come from the
second review, T1 to T4 from a reading of the landed design after RTL freeze,
T5 to T7 from writing the rev B runs, R14 and R15 from a reading of the
22.5 Gbaud transmit path after release 1.0, R16 and R17 from the bench
runs of release 1.1, and R18 to R21 from a reading of the latency
requirement at 22.5 Gbaud after release 1.1. U1 to U4 come from a reading
of the release 1.2 insertion rule by a reviewer who had no part in it,
given the rule's text and the documents but not the RTL. The rule's first
RTL had been committed before that reading, and the fix of U1 followed
it. U5 comes from the Murphi pipeline model of the rule, and U6 and U7
from the bench runs of the rule (runs/bench.rst, B13). U8 to U12 come from
a reading of the fix of U6 by a second reviewer who had no part in it,
made on its RTL with a copy of ``latency24g`` run for 400,000 cycles
(runs/bench.rst, B17), and from the Murphi pipeline model of the fix. V1
to V6 are faults seen at the ports of the design of commit 8dd1e81, and W1
to W6 come from a reading of their mends by a reviewer who had no part in
them, given the requirements and the documents but not the RTL, with the
cases worked through a model of the rules written for the reading. X1 and
X2 are a fault and a statement seen at the ports of the design of commit
dd831a5. The runs
named in the last column
are the testbench's, unless a row names sign-off, the floorplan check or the
Murphi models of the elastic buffer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - A lane disabled while ``xbar_rx_valid`` was 1 kept writing that word
       into its transmit lane every cycle (overflow after about 123 cycles),
       and a held ``evt_pulse`` counted every cycle. A lane whose clock gate
       was closed during ``core_rst_n`` was never reset, so it sent stale
       dwords after it was enabled again.
     - high
     - The gate encloses only the lane's data path. The enable, the register
       decode and the outgoing strobes stay on the free clock or are cleared
       before the gate closes. The gate is held open during the lane's reset
       and while ``scan_en`` is 1.
     - ``lanes``, ``resets``, and the four-state simulation after reset with
       all lanes disabled
   * - R2
     - ``phy_tx_ready`` captured by a bare pin register could not steer the
       same cycle's output, so the pattern 1, 1, 0, 1, 1 lost one word and sent
       another twice. Using it without the register broke the PHY budget.
     - medium
     - Ready is a request ahead of the word. It is captured bare and the
       output register loads on the registered copy. S2 settles the timing.
     - ``ready``
   * - R3
     - A latency margin of one cycle was less than one dword at 22.5 Gbaud
       (1.83 cycles), so one forced ALIGN at fill 8 gave 36.8 cycles.
     - medium
     - The crossbar source register was dropped, the partition's output
       register serving instead, and the transmit input register writes the
       SRAM directly. S1 reopens the margin. R19 moves the forced insertion
       out of the far-end conditions of the figure.
     - ``latency24g`` (far ends inside the conditions), and
       ``latency24g_gap`` for a forced insertion at the set point
   * - R4
     - The training trace had 16 writers and one write a cycle, so a wide
       port's lanes changing state in one cycle lost entries or stamped them
       late.
     - medium
     - One pending entry per lane, with state and timestamp taken at the
       change, drained round-robin.
     - ``trace`` (all 16 lanes change in one cycle, and a read meets a trace
       write)
   * - R5
     - Two bits a lane of ``phy_rate`` could not name five line rates.
     - low
     - Three bits a lane, ``phy_rate[47:0]``.
     - ``oob`` (negotiation from 22.5 down to 1.5 Gbaud)
   * - R6
     - The two 256x32 SRAMs at the north centre blocked M1 to M4 over 42 um of
       a 46 um band, which left about 83 M4 tracks for the 656 broadcast
       wires.
     - high
     - The counter SRAM stands at the west end of the band and the trace SRAM
       at the east end, outside the span of the broadcast.
     - sign-off runs of the top (placement and global route without overflow
       near the macros), and the floorplan check of macro positions and
       orientations
   * - R7
     - The constraints used ``set_max_delay -datapath_only``, which the timer
       does not have, so each timing session would stop.
     - medium
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
       bounded to one ``core_clk`` period.
     - ``signoff run --early`` on both levels in CI
   * - R8
     - In SAS mode with the far end at +100 ppm and our transmitter at
       -100 ppm, 0.41 dwords gather every 2,048. If a forced insertion cancels
       each deleted ALIGN, net deletion is zero and the 64-entry buffer
       overflows in about 0.5 ms.
     - high
     - The specification derives the deletion supply and shows that the fill
       stays bounded (Lane core interface, section "Fill bound"). At 22.5 Gbaud
       the first rules did not hold it, see below.
     - ``offsets`` (+200 ppm with the minimum density of deletable
       primitives), and the Murphi models with an offset
   * - R9
     - The configuration stream had no framing, so a ``cfg_rst_n`` reset or a
       cut packet left the handler out of frame and the bridge waiting for an
       answer.
     - medium
     - Last flags on both streams (S3 adds first flags). A cut or malformed
       packet is dropped to its end and answered with an error, each accepted
       header gets one answer, and a ``cfg_clk`` reset drops the partial
       packet and holds ``cfg_in_ready`` low.
     - ``cfg`` (cut packet, malformed header), ``resets`` (``cfg_rst_n`` alone
       in mid-packet, then an access in the first cycle after)
   * - R10
     - A ``core_rst_n`` reset alone during a register read reset the held read
       data while the ``cfg_clk`` side sampled it, so a corrupt value came
       back as a good answer.
     - medium
     - The held read data has no reset, and an access that overlaps a
       ``core_clk`` reset is answered with status 2.
     - ``resets`` (``core_rst_n`` alone during a stream of reads)
   * - R11
     - The plan gave the transmit loop as two thirds of the 760 ps logic
       budget (507 ps), where the requirement says two thirds of the period
       (606 ps) before wire.
     - medium
     - The loop is about 606 ps before wire, and its budget after
       uncertainty, OCV and the 60 ps ECO reserve is 777 ps for cells and
       wire.
     - routed timing of the loop's worst path at SS in the sign-off runs,
       recorded in runs/ and in the closure note on the loop
   * - R12
     - Sign-off reads the locked ``cells`` as the planned size and allows 1.5
       times it, so 48,000 per partition admits 72,000.
     - medium
     - None. The lock sets ``cells`` at twice each level's estimate on
       purpose, because synthesis settings alone move the count by half. The
       size target (about 112,000 placed cells over all levels) is held by
       the project's cell count, and ``XBAR_REACH`` is set to come
       nearest it.
     - the project's cell count at every synthesis and placement, in runs/
       and the README's table of targets
   * - R13
     - Partition utilization of 52% was not among the locked limits.
     - low
     - None in the lock. The project's floorplan check measures utilization
       against 52% in CI and at sign-off, and the outline joins the limits at
       RTL freeze.
     - the floorplan check on the placed partition, with a pending row under
       its own key while it misses
   * - S1
     - At 22.5 Gbaud, inserting or deleting a single dword shifts every later
       dword across the 128b/150b packet boundaries, so all later packets
       carry the wrong header and a mix of dwords.
     - high
     - Whole packets are inserted and deleted. The packet start travels in
       crossbar status bit 39, and the packer rebuilds the header from the
       control flags of the packet's first dword (Lane core interface,
       sections "Crossbar word", "Decision" and "Transmit queue and
       encoder"). An inserted packet costs four dwords, about 7.3 cycles,
       against the 36-cycle limit.
     - ``latency24g`` measures the worst dword with a forced insertion in
       every measured lane: 30 cycles against 36 (the plan's section
       "Latency at 22.5 Gbaud"). ``offsets`` and ``ready`` check every
       packet's framing on lanes 12 to 15.
   * - S2
     - The word answering ``phy_tx_ready`` appeared two cycles after the
       request, where the plan promised one, so a PHY built to the plan would
       take the wrong word.
     - medium
     - The specification states *n* + 2, and the PHY requests two cycles
       ahead of its need (Lane core interface, section "PHY transfers").
     - ``ready``
   * - S3
     - After a ``cfg_rst_n`` reset in mid-packet, the rest of the cut packet
       was parsed as a new packet, its data word taken for a header.
     - medium
     - A first-word flag on both streams (``cfg_in_first``,
       ``cfg_out_first``). After the reset the handler discards words until
       one with first set.
     - ``cfg``
   * - S4
     - A lane disabled in traffic kept ``phy_tx_valid`` at 1 and repeated its
       last word to the PHY.
     - high
     - The data path's output registers reset to valid 0 and idle 1 before
       the gate closes.
     - ``lanes``
   * - S5
     - The top's IR-drop check had no current for the four partitions, so it
       would pass on the top's cells alone.
     - medium
     - None needed in the project. The sign-off command adds each hardened
       block's own run power at the top (34.9 mW a partition), which the
       first full sign-off of the top confirmed. That run read a drop of
       5.6% and led to a denser M7 to M9 mesh.
     - the top's sign-off run (``ir``), recorded in runs/ as R3
   * - T1
     - An ALIGN received with a disparity error was counted in ``RX_ALIGN``
       by the RTL and not by the reference model. The specification said
       neither, and no run sent one, so the two could differ unseen.
     - low
     - The specification settles it as the RTL does: a primitive is known
       by its characters in either disparity, so a disparity error does not
       stop the count, and an invalid code group in an ALIGN does (Lane core
       interface, section "Events"). The model follows.
     - ``errors``, which now sends ALIGNs and NOTIFYs with code and
       disparity errors
   * - T2
     - ``MAX_RATE`` and ``FORCE_RATE_VALUE`` of 5 to 7 had no stated
       meaning: a lane given 7 could train at any rate the RTL chose.
     - low
     - They read back as written and act as 4 (22.5 Gbaud), as the RTL
       does.
     - ``oob`` (``MAX_RATE`` 4 to 7), ``ready`` (``FORCE_RATE_VALUE`` 5
       and 7)
   * - T3
     - The 36-cycle latency bound holds only if the far end deletes often
       enough to keep the fill near the set point. A far end with an ALIGN
       packet every 2,400 dwords, or every 2,040, gave 38 cycles on some
       lanes at 22.5 Gbaud, with the fill at 15 or 16.
     - medium
     - The specification states the far end's density that the bound
       assumes: one control packet in every 1,008 dwords, the same supply
       that the fill bound needs (Lane core interface, section "Latency").
     - ``latency24g``, and the trial recorded in runs/ as B4
   * - T4
     - The ECO's allowance of 1% was counted against the estimate of 24,000
       cells a partition (240 cells), while the routed partition holds
       33,655 instances besides fill.
     - low
     - The allowance is counted against the rev A partition's instances:
       336 cells. The ECO adds 201 and moves none.
     - the rev B sign-off's ``frozen`` and ``goals``, and the own check
       ``eco_size``
   * - T5
     - At 22.5 Gbaud the packer pops a dword only while it holds fewer than
       64 bits, and a PHY request takes 40 bits in the same cycle. Requests
       in two consecutive cycles that start with 64 to 79 bits leave the
       second short, and zero padding is sent inside a packet. A request
       pattern of 51 in 100 cycles underran twice in 200 cycles.
     - high
     - Fixed in release 1.1 together with R14. The specification states the
       PHY's request rule at 22.5 Gbaud, and the packer pops below 96 bits
       (a buffer of 146 bits, a 7-bit pair count and a seventh shifter
       stage). A request with fewer than 40 bits is answered with zeros and
       the bits stay, so a lane that starts no longer cuts its first packet.
     - Murphi runs ``packer_release_1_0`` and ``packer_pop_96``;
       ``delete24g`` and ``dense24g`` (runs/bench.rst, B6 failing on 1.0,
       B7 passing)
   * - T6
     - With the rev B rule at 22.5 Gbaud, ``EXPIRE`` is read only at packet
       starts and ``since`` moves by four, so packet starts inside triples
       can put the insertion at ``since`` 2,047 to 2,050, up to two dwords
       past the 2,048-dword interval.
     - medium
     - Fixed in release 1.1: at 22.5 Gbaud ``EXPIRE`` holds from ``since``
       2,043, following the lane's registered rate, so the insertion comes
       at 2,046 at the latest.
     - ``eco_expire`` at 22.5 Gbaud (rev B), failing on 1.0 at ``since``
       2,048 (B6) and passing in B7
   * - T7
     - A SATA lane forced to rate 4 (22.5 Gbaud, which SATA does not use)
       has no stated behaviour: the RTL never applies the rev B rule there,
       the model applies it with the SATA interval.
     - low
     - Settled in release 1.1 as the RTL did it: the 22.5 Gbaud rules with
       the SATA interval of 256, only ALIGNs deletable and the rev B rule
       off. The model now turns the rev B rule off there too.
     - ``sata24g`` in both revisions. It also passes on 1.0, because its far
       end sends no triples, so it does not show the old difference.
   * - R14
     - The pop rule proposed for T5 (pop below 80 bits, no three requests
       in a row) still underruns, because it was sized with a queue that is
       never empty. A whole-packet deletion delivers nothing in cycle *d*,
       and with one word left in the window the decision delivers nothing
       again in *d* + 2. With one queued dword and 64 bits in the packer in
       *d*, and requests in *d* - 1, *d*, *d* + 2 and *d* + 3, the request of
       *d* + 3 finds 8 bits. A PHY whose requests cross a synchronizer can
       also request three times in a row where two slots fall in
       consecutive cycles.
     - high
     - The request rule is stated (each request in its slot or the cycle
       after, Lane core interface, "PHY transfers"). The Murphi model
       ``tx_packer.m`` holds the queue, the decision's deliveries,
       deletions, insertions, the window refill and the packer's bits, and
       searches every request sequence of that rule and every far end
       within two dwords of its rate. It finds the underrun at 64 and 80
       bits, at 80 bits with one more queued dword, and at 84 bits, and none
       at 88 and 96 bits. The packer pops below 96 bits, which also passed
       with a margin of 4 bits and with the rev B rule when the fill still
       counted the open packet's words (commit de3ca47).
     - Murphi runs ``packer_*`` (doc/elastic_models.rst, "Packer model");
       ``delete24g`` and ``dense24g``
   * - R15
     - At 22.5 Gbaud packet framing follows whichever dword is written
       first, since ``phase`` counts delivered dwords and every word is
       written. A select write while the source streams, a lane enabled at
       rate 4 while its source streams, the source disabled and enabled
       mid-packet, or one dword dropped on overflow, misframe every later
       packet, so primitives reach the far end as data and no packet is
       deleted again.
     - high
     - Fixed on the write side in release 1.1, outside the transmit loop:
       the buffer keeps only whole packets, a packet is read only once its
       four words are written, and a packet left open by an early packet
       start, a source without lock or an overflow is written over. The
       crossbar clears the lock bit in the first word from a new source.
       The decision is unchanged, and the loop keeps +112.3 ps in rev A,
       against +126.4 ps in 1.0 (doc/loop_closure.rst).
     - ``switch24g``, ``enable24g``, ``source24g`` and ``overflow24g`` with the
       bench's stream check (B6 failing on 1.0, B7 passing)
   * - R16
     - With whole packets at 22.5 Gbaud and ``BELOW`` holding back the first
       dword of a triple at 8b/10b, ``NEAR_EMPTY`` never holds while the
       rev B exception is asked about: the fill is 4 or more at a packet
       start, and 3 or more when the third dword of a triple reaches
       ``h0``. The rev B run ``eco_near_empty``, which asked for insertions
       made under ``NEAR_EMPTY``, failed on every NEAR_EMPTY lane.
     - low
     - Settled in the specification for release 1.1 (Lane core interface,
       rev B rule): the exception always defers in practice, and a buffer
       that runs low is kept from running dry by the empty window at a
       packet start, which inserts by rule 3. The run now asks for
       insertions with an empty window and fails any decision that finds
       ``NEAR_EMPTY`` with ``h0.tpos`` 2 or 3. The RTL keeps the exception
       unchanged.
     - ``eco_near_empty`` (rev B), failing as B8 and passing in B10
   * - R17
     - At 22.5 Gbaud an inserted packet is four dwords, 7.3 cycles. A dword
       written with the buffer at its set point (at most 8 entries ahead)
       that a forced ``DUE`` insertion then overtakes takes 38 cycles in
       ``latency24g``, over the limit of 36. The plan's margin of four
       cycles was sized for an insertion of one entry.
     - medium
     - None in release 1.1. A pop rule that reads the request, which
       needs the fewest packer bits that the packer model allows, left the
       figure at 38 (B12). Counted in line bits, the forced case takes
       35.4 cycles with an empty packer and about 37.6 to 42 with the
       packer's bits and the wait for a request (plan, "Latency at
       22.5 Gbaud"). Meeting 36 needs about two to six cycles out of the stage
       plan, or an insertion that does not overtake dwords already written,
       which delays the dwords behind it instead. Either changes the
       architecture or the limit's reading, and is left open. Release 1.2
       settles it through R18 to R21.
     - ``latency24g`` (B10, B12), then as R19
   * - R18
     - A reading that held only dwords no inserted packet overtakes to
       36 cycles removed the failing case after it failed. A forced packet
       inserted directly ahead of a packet written with 8 entries ahead
       passes it with at most 5 entries ahead, and its line bits give
       35.4 cycles with an empty packer and 38 in the bench.
     - high
     - Reading not taken. The figure counts every dword written with at most
       8 entries ahead. Only dwords written during start-up leave the count,
       because the buffer has no set point yet (Lane core interface,
       section "Latency").
     - ``latency24g``, which prints the figure over that count
   * - R19
     - A far end that keeps only the SAS interval, one ALIGN packet in
       2,048 dwords, got a forced ``DUE`` insertion at ``since`` 2,032 and a
       deletion of its own packet 12 dwords later in every interval, so
       about 12 dwords in each took 37.6 cycles or more with the fill at its
       set point. The specification also placed the forced case inside its
       conditions, which at the fill bound's density it is not.
     - high
     - At 22.5 Gbaud ``DUE`` comes two packets and ``EXPIRE`` one packet
       before the interval ends, and a packet is inserted for the interval
       only when the next packet is known to be plain or at ``EXPIRE``
       (rule 4, with ``NEXT_PLAIN`` a register). The specification states
       the far-end conditions. 8b/10b rates keep their rule. Rev B keeps
       one packet of room to defer.
     - ``latency24g`` with the SAS-interval far end at 0 and -100 ppm, which
       fails on release 1.1 (runs/bench.rst); ``latency24g_gap`` outside
       the conditions; the Murphi pipeline model with the new rule (Elastic
       buffer models); the rev B runs
   * - R20
     - A count by entries ahead cannot judge the fill rules alone. Dwords
       written with 9 to 12 ahead after start-up were in no asserted
       category, and a band of 8 to 11 would only move dwords out of the
       count.
     - high
     - The bench asserts every dword against the bound that the
       specification gives from its entries ahead, the inserted packets that
       pass it and its place in its packet, and checks that the entries ahead
       stay within 6 to 9 at every packet commit after start-up.
     - ``latency24g``, each new check shown failing once on a bad input
   * - R21
     - The forced case had no derived bound. 150 inserted bits move a
       dword's last bit by 7 or 8 cycles, not 7.3, and the 1.1 packer holds
       up to 146 bits, so the plan's method gives 44.5 cycles.
     - low
     - The plan derives the bound in whole request slots with the packer as
       built (106 bits from release 1.2): 44 cycles for a dword written with
       8 ahead that one inserted packet passes.
     - ``latency24g_gap``, which asserts the bound
   * - U1
     - A select change leaves ``since`` counting from the old source's skew
       dwords. With a new source that keeps only the interval at 0 ppm,
       rule 4 inserts before the new source's skew packet arrives, that
       packet then arrives with ``HIGH`` and ``DEL_OK`` and is deleted, and
       this repeats in every interval, after which the fill stays above its
       band.
     - high
     - A word without lock at 22.5 Gbaud (the crossbar clears lock in the
       first word from a new source) makes the write side pass over one
       more whole packet and mark the next one, and the decision inserts a
       packet at the mark. ``since`` then starts at the join. The fill did
       not always end lower (W1), and the write side now waits for an empty
       buffer instead.
     - ``switch24g`` and ``source24g`` with the bench's stream check; the
       select-change case with a SAS-interval source is listed as not yet
       run in runs/bench.rst
   * - U2
     - The rule looks only at the first dword of a packet, so a far end
       whose skew dword is not the first of its packet still gets an
       insertion for the interval.
     - low
     - Stated in the far-end conditions (Lane core interface, section
       "Latency"). SAS sends ALIGN and NOTIFY packets that start with one.
     - none
   * - U3
     - Rev B has one packet start to defer to instead of three, so a second
       triple in the packet passed is cut by the insertion at ``EXPIRE``.
     - low
     - Stated in the specification. The interval wins, as the rev B rule
       allows.
     - ``eco_expire``, ``eco_packet`` (rev B)
   * - U4
     - The 56-bit packer rule had passed the packer model for rev A only in
       ``make model``.
     - low
     - Runs at 56 bits with the rev B rule and with 4 bits of margin were
       added to ``make model``.
     - ``make model`` (Elastic buffer models, section "Packer model")
   * - U5
     - With a far end that keeps only the interval and is slower than this
       transmitter, a ``BELOW`` insertion lets a second far-end packet join
       the fill before the next decision, ``HIGH`` then deletes the far
       end's next skew packet, and ``EXPIRE`` forces an insertion before the
       one after it arrives.
     - medium
     - None found. Holding deletions back after an inserted packet, or a
       band one entry wider, still forced the insertion in the model and let
       a faster far end overflow. The specification states the case, which
       at -100 ppm follows about one ``BELOW`` insertion in 40,000 dwords,
       and the bound that every dword keeps in it.
     - ``pipe_pkt_interval_slow`` (fails as expected); not reached by the
       bench
   * - U6
     - ``HIGH`` was read from the fill in every cycle, and between two
       commits the fill swings from *E* to *E* + 4. With a far end at
       -100 ppm whose first skew packet came 100 dwords after start-up, that
       packet reached ``h0`` just after a commit with *E* of 6 or 7, found
       ``HIGH`` and ``DEL_OK`` and was deleted. *E* fell to 3, ``BELOW``
       started two packets (the second from the flag of the cycle before,
       with the fill already 8), *E* rose to 11, and a counted dword took 37
       cycles.
     - high
     - At 22.5 Gbaud ``HIGH`` is loaded only at a packet commit, with that
       packet's *E* above 9, and a deletion clears it until the next
       commit. A deletion then needs *E* of 10 and leaves 6 or more.
     - ``latency24g`` (lane 6), on the RTL of the fix
   * - U7
     - The bound's *P* counted only inserted packets whose first dword came
       after the dword's commit. A packet started a few cycles before the
       commit still had dwords outside the packer, ahead of the dword but in
       neither *E* nor *P*, and start-up dwords and the forced case missed
       their bound by one or two cycles.
     - medium
     - *P* counts every inserted packet with a dword not yet taken by the
       packer at the commit (Lane core interface, section "Latency"; plan,
       section "Latency at 22.5 Gbaud"). The bound's formula stays.
     - ``latency24g``, ``latency24g_gap``
   * - U8
     - With the far end 100 ppm faster and a deletable packet every 1,008
       dwords, the far end's packet reached ``h0`` at a packet start with
       only three words in the window, every time: the window's depth at a
       packet start repeats with the PHY's request pattern, and 1,008 dwords
       are a whole number of its periods. No deletion came in 400,000
       cycles, and the fill of lane 0 grew to 29 entries (a dword then took
       70 cycles); at this rate the buffer overflows after about 1 ms. The
       fault does not depend on the ``HIGH`` rule.
     - high
     - A deletion that finds ``HIGH``, ``DEL_OK`` and a deletable packet
       start at ``h0`` with fewer than four words in the window waits for
       the rest of the packet, which is already written (Lane core
       interface, section "Decision", rule 6).
     - 400,000-cycle copy of ``latency24g`` (B17): 5 deletions on each
       +100 ppm lane, fill at most 11 entries ahead; ``pipe_pkt_fix``
       (the wait's cover)
   * - U9
     - A ``HIGH`` kept from an earlier commit could hold together with
       ``BELOW`` once the fill drained after a gap in commits (a select
       change, a lost lock, an abandoned packet), and a head with the
       ``rejoin`` mark that was also deletable met both the insertion and
       the deletion term. The RTL's terms assume both pairs exclusive.
     - medium
     - ``HIGH`` is cleared in any cycle with the fill under 6, and the
       deletion leaves out a head with the ``rejoin`` mark.
     - the Murphi pipeline model's new invariant (``HIGH`` never with
       ``BELOW``); the ``rejoin`` case has no run of its own
   * - U10
     - ``BELOW`` reads a fill under 6, which lasts one or two cycles after
       a commit, and packet starts repeat with the request pattern. With
       the far end 100 ppm slower the flag met a packet start only now and
       then, and *E* fell to 2 in the 400,000-cycle run.
     - low
     - None in release 1.2. A ``BELOW`` held from a commit with *E* under
       6 until a packet starts was tried and dropped: it inserted a second
       packet before the first showed in *E*, left two lanes at 0 ppm at
       *E* 8 to 11 with 4 counted dwords, and forced insertions on a third
       (B17). A low *E* shortens latency; the specification states the
       range seen. After release 1.2 ``BELOW`` holds until a packet is
       inserted and counts that packet from its start (V3).
     - 400,000-cycle copy of ``latency24g`` (B17), a listed miss of its
       band check
   * - U11
     - *E* changes by one or two from commit to commit, so with a faster
       far end ``HIGH`` arms on some commits with *E* of 10 and not on
       others, a far-end packet can meet it unarmed, and after a deletion
       *E* can be 4 or 5. The band of 6 to 9 holds in the 10,000-cycle
       runs but not over 400,000 cycles, where *E* ranged from 4 to 11.
     - low
     - None in release 1.2; the specification states the range seen, the
       dwords with *E* above 8 are not counted, and every dword kept its
       bound (whole-run worst 36 cycles). After release 1.2 *E* is held
       at 10 or less and takes up to four values from commit to commit,
       which the rules do not bound, so a far end at this transmitter's
       rate can see a deletion, and an insertion for the interval after
       it is not excluded (Lane core interface, section "Latency").
     - 400,000-cycle copy of ``latency24g`` (B17), a listed miss of its
       band check
   * - U12
     - The wait, a deletion and the waits before it can deliver nothing
       for four cycles. In the Murphi pipeline model a far end that sends
       three deletable packets in a row, with the PHY taking two words in
       three cycles, then empties the transmit queue.
     - medium
     - None in release 1.2. The bench's runs, the paired requests of
       ``ready`` among them, show no underrun; the packer model has not
       been run with the wait. Mended after release 1.2 (V4).
     - ``pipe_pkt_fix_queue`` (now fails as expected)
   * - V1
     - A write of ``XBAR_SEL`` with the value it holds cleared the lock
       bit of the word two cycles later. At 22.5 Gbaud the lane dropped
       its open packet, passed over the next and inserted a packet at the
       rejoin, so user dwords were lost.
     - high
     - The crossbar clears the lock bit only when the written value
       differs from the one held.
     - ``rewrite24g``
   * - V2
     - The lock bit was cleared in exactly one cycle after a select
       change. When that cycle held no valid word (about half of them at
       22.5 Gbaud), nothing was passed over or marked, ``since`` ran on
       from the old source, and an insertion for the interval came before
       the new source's first skew packet.
     - high
     - The clear lasts up to and with the new source's first valid word.
       A source that loses lock sends no valid word without lock, and its
       buffer runs dry before it locks again, so the lane restarts as
       after a start-up; that case rests on this reasoning and has no run
       of its own.
     - ``rejoin24g``
   * - V3
     - With far ends at the transmitter's rate that keep only the SAS
       interval, *E* settled at 9 or 10 after start-up, or 10 to 12 after
       a select change, where nothing can delete without forcing an
       insertion; ``HIGH`` then deleted the far end's skew packet after an
       insertion and ``EXPIRE`` inserted one in every interval.
     - high
     - ``BELOW`` counts the inserted dwords owed or queued with the fill
       and holds until a packet is inserted, so *E* lands from 4 to 8; the
       first skew packet after an inserted packet or a rejoin is never
       deleted; the rejoin inserts only when ``since`` is not 0.
     - ``setpoint24g``
   * - V4
     - After a whole-packet deletion the window refilled one word a cycle
       while ``HIGH`` was loaded again, so a pass, a wait and a second
       deletion could deliver nothing for several cycles and the packer
       sent a zero word inside the stream.
     - high
     - No commit loads ``HIGH`` after a deletion until the window holds
       five words with the read in flight (``refill``).
     - ``burst24g``; packer model ``packer_refill``
   * - V5
     - At 8b/10b ``BELOW`` inserted whatever the window held, so the last
       dwords of a source that stopped stayed in the buffer until the next
       source came, and went out ahead of its stream.
     - medium
     - ``BELOW`` rests once ``h0`` has waited through 15 insertions
       (``head_wait``); every dword reaches the line within 17 *E* + 22
       line dwords of its write.
     - ``drain``; message and pipeline models with ``STOP``
   * - V6
     - During ``NEGOTIATE`` at 22.5 Gbaud an 8b/10b far end at a lower
       rate, sampled by the PHY, gave header lock on headers that straddle
       its bit edges, and the lane ended in ``WAIT_OOB`` at rate 4.
     - high
     - Header lock needs a marked header; see W2 for the mark of today.
     - ``negotiate24g``
   * - W1
     - After a select change whose new packet start follows closely, the
       rejoin packet landed on a fill that the packet passed over had not
       brought down, *E* stayed at 10, and a far end that sends its skew
       packets in pairs had one of each pair deleted and an insertion
       forced in every interval.
     - high
     - After a select change the write side takes no packet start of the
       new source until the fill is 0, and marks the first one it takes,
       so the packet inserted at the join is ``BELOW``'s. The lane drops
       about as many of the new source's dwords as the buffer held.
     - ``joinfill24g``
   * - W2
     - On a true 22.5 Gbaud line of repeated primitives every offset whose
       two bits differ is valid in every packet, and the search slips only
       on an invalid header: from most start phases it locked one bit off
       or never locked.
     - high
     - A control header counts before lock only with K28.5 behind it, the
       mark is a control header with K28.5, and a run of valid headers
       without a mark slips the boundary (after 8 headers during the first
       150 slips, after 512 later).
     - ``headerlock24g``
   * - W3
     - The text did not say whether the set or the clear of ``refill``
       wins in a deletion cycle, where the window usually holds five
       words.
     - medium
     - The set wins, as in the RTL; the text says so.
     - ``burst24g``
   * - W4
     - The text's rule 7 had no exclusion for a head with the ``rejoin``
       mark, which the RTL has.
     - low
     - The text states the exclusion in rules 6 and 7.
     - none of its own
   * - W5
     - The class-bit table set ``rejoin`` after any word without lock,
       against the write side's text.
     - low
     - The table says a valid word without lock.
     - none of its own
   * - W6
     - The sentence that the bench fails any decision that finds
       ``NEAR_EMPTY`` with ``h0.tpos`` 2 or 3 no longer holds at 8b/10b
       for a source that stops inside a triple.
     - low
     - The sentence is limited to the rev B runs, whose far ends stop only
       at the end of a run.
     - none of its own
   * - X1
     - Rev B split a far end's triple across a packet boundary at
       22.5 Gbaud. Packet A ended with the first two dwords and packet B
       began with the third. B's commit found *E* of 3 and set ``BELOW``,
       and at the packet start two cycles later the window was empty while
       B was read from the SRAM. The hold read only ``h0``, so ``BELOW``'s
       packet started with the fill at 5.
     - high
     - ``triple_open`` keeps whether the last word into the window had
       ``tpos`` 1 or 2, and with the window empty it stands in for
       ``h0.tpos`` in the hold. The RTL keeps it in ``h0``'s triple bit
       while the window is empty, so the loop still reads one flop. At
       8b/10b rule 1 keeps its form, because the window cannot run empty
       inside a triple there while ``NEAR_EMPTY`` is clear (Lane core
       interface, "Decision").
     - ``eco_boundary`` (runs/bench.rst, B27), ``make prove``, bounded
       (B28)
   * - X2
     - The specification held *E* from 3 to 10 after start-up. A far end at
       this transmitter's rate whose phase against the PHY's requests
       moved after start-up set ``BELOW`` between two commits that found
       *E* of 4, and the next commit, before ``BELOW``'s packet could
       start, found *E* of 2.
     - low
     - The documents hold *E* at 10 or less, with ``BELOW``'s packet after a
       commit with *E* under 4 (3 at a steady phase). A lower *E* only
       shortens a dword's wait.
     - none of its own; ``latency24g`` fails *E* outside 3 to 9

Deriving the plan's latency table brought up two faults in the first
22.5 Gbaud rules: a whole-packet deletion always emptied the head window, so
the next decision inserted a packet and the fill never fell, and the fill
rested between 8 and 11 instead of at 8. The Murphi pipeline model showed
both, and the specification was changed as the plan's section "Fill rules at
22.5 Gbaud" describes. The ``offsets`` run covers the change.

The first bench runs then showed that a band of 8 to 11 keeps the fill above
the set point, so a dword behind a forced insertion waited up to 38 cycles.
The band was moved to 6 to 9, around the set point, and the Murphi models
were run again with it (Elastic buffer models, section "Results"); the
``latency24g``, ``offsets`` and ``ready`` runs cover it. This change was
checked by the models and the bench, not by a second reading of the plan.
