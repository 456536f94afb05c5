Elastic buffer models
=====================

The transmit elastic buffer passes the far end's dwords in order, deletes
ALIGN and NOTIFY primitives and inserts ALIGNs, so that the lane matches the
far end's clock and keeps the clock skew interval. A slip in these rules
misorders primitives, so we model-checked them in Murphi before the RTL of
``tx_elastic`` is trusted. The rules are those of the Lane core interface,
section "Transmit lane", in SAS mode, in SATA mode and at 22.5 Gbaud, with
and without the rev B rule. The pipeline model also carries the 22.5 Gbaud
rule that lets the far end's own skew packet keep the interval (section
"The interval rule at 22.5 Gbaud").

There are three models in ``model/murphi``. ``eb_messages.m`` treats the buffer
as a queue of messages and checks the rules and the rate argument of section
"Fill bound". ``eb_pipeline.m`` follows the registers of the specification
cycle by cycle and checks that the prefetch and decision pipeline keeps the
same promises. ``tx_packer.m`` follows the transmit queue and the 22.5 Gbaud
packer with the decision's deliveries, to size the packer's pop threshold.
``make model`` runs all three in every configuration listed under
Results and fails if any run reports something other than what it expects.

Running the models
------------------

``make model`` needs the ``rumur`` package and a C compiler. Each run takes
the model file, sets the switches at its top with ``sed``, translates it with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads, with a
limit of five minutes. Everything goes to ``build/model/RUN``, with the log
(``log.txt``) holding any counterexample in full. The target prints one line a
run and keeps the table in ``build/model/summary.txt``. A run stops before
rumur when one of its switches or edits matches nothing in the model, because
it would otherwise run the unchanged model and could pass for the wrong
reason.

A run expects either a pass, or the exact error that it is there to show. The
runs of the second kind are the counterexamples below and one seeded fault
for every check, so each check has been seen to fail. The state count of a
failing run varies a little from one run to the next, because the threads
race to the first error. ``bad_full`` runs on one thread, because two of its
checks can fire and the race would otherwise pick either.

Packer model
------------

At 22.5 Gbaud the PHY takes 40 bits a request while the packer adds at most
one dword (32 to 52 bits) a cycle, so the packer must hold enough bits to
ride out the cycles in which the decision delivers nothing: a whole-packet
deletion, a head window that is still refilling after it, or a packet that
is not yet in the window. ``tx_packer.m`` holds these together, cycle by
cycle and at full size in bits. Its state is the PHY's slot phase (88 cycles
hold 45 slots) and whether a request is owed from the last slot, the request
register, the packer's bit pairs and packet phase, the transmit queue with a
mark for each passed dword, the room flag, the decision's ``phase`` and owed
insertions, the window count, the read in flight, the whole packets and the
open packet's words in the buffer, the fill flags, and the far end's credit.
The buffer's words are counted, not named, because only their number
decides when the decision can deliver.

Each cycle the model chooses whether the PHY defers its slot's request, as
the rule of the Lane core interface, section "PHY transfers", allows; whether
the far end sends a word, within two dwords of its rate of 6 in 11 cycles,
and once in each 88 cycles one word more, which stands for its clock offset
many times over; whether ``DUE`` forces an insertion; whether the four head
words are deletable when ``HIGH`` allows a deletion; and, with the rev B rule,
whether an insertion is deferred. A request that finds fewer than 40 bits
once the first word has gone out is the error "zero padding inside a
packet". ``MARGIN`` raises that limit by some bit pairs, to show the
threshold's margin. The release 1.0 rule flushes the bits on an underrun,
and its runs with ``START_CHECK`` off leave out the cut first packet that
this gives after a start, to reach the underrun of the steady state.

The model leaves out the class bits of the words, the interval count (a due
insertion may come at any packet start, which only adds deliveries) and a
far end that cuts packets short, which only removes words, as a slower far
end does. Without its switches its decision deletes only from a window of
four or more words, computes ``HIGH`` from the fill of every cycle and has
no deletion wait, and the pop thresholds below up to release 1.2 were
sized that way. ``HIGH_AT_COMMIT`` loads ``HIGH`` only in a commit cycle
and clears it under a fill of 6, and ``DELETE_WAIT`` adds the deletion
wait of release 1.2 (section "The deletion wait at 22.5 Gbaud"): the
deletion choice then says that the packet at the head is deletable, and
with fewer than four of its words in the window the decision delivers
nothing until they arrive. ``REFILL`` adds the rule of release 1.3, under
which no commit loads ``HIGH`` after a deletion until the window holds
five words, counting the read in flight. ``BELOW_AHEAD`` takes the
``BELOW`` of release 1.3 with ``PACKET_LOW`` = 4: it is set while the fill
and the owed or queued inserted dwords are under 4, or by a deletion that
leaves less, and held until a packet is inserted. The runs with these switches
take a far end within one dword of its rate (``ARRIVAL_BURST`` = 1), so
that each stays under five minutes on two threads.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - result
   * - ``packer_release_1_0_start``
     - pop below 64 bits, flush on underrun
     - the first packet is cut after a start
   * - ``packer_release_1_0``
     - the same, steady state
     - underrun
   * - ``packer_pop_80``
     - pop below 80 bits, the fix first proposed
     - underrun
   * - ``packer_pop_80_queue_2``
     - 80 bits and one more queued dword, whole packets
     - underrun
   * - ``packer_pop_84``
     - 84 bits, whole packets
     - underrun
   * - ``packer_pop_88``
     - 88 bits, whole packets
     - pass, 22.5 million states
   * - ``packer_pop_96``
     - 96 bits, whole packets (release 1.1)
     - pass, 22.6 million states
   * - ``packer_pop_96_margin``
     - 96 bits with 4 bits of margin
     - pass
   * - ``packer_pop_96_revb``
     - 96 bits with the rev B rule
     - pass
   * - ``packer_after_request_52``
     - pop while fewer than 52 bits stay after this cycle's request
     - underrun
   * - ``packer_after_request_56``
     - the same at 56 bits (release 1.2)
     - pass, 16.9 million states
   * - ``packer_after_request_56_revb``
     - 56 bits with the rev B rule
     - pass, 17.1 million states
   * - ``packer_after_request_56_margin``
     - 56 bits with 4 bits of margin
     - pass, 16.9 million states
   * - ``packer_release_1_2``
     - 56 bits, ``HIGH`` at commits and the deletion wait (release 1.2)
     - underrun
   * - ``packer_refill``
     - the same with ``REFILL``
     - pass, 4.6 million states
   * - ``packer_release_1_3``
     - the same with ``REFILL`` and ``BELOW_AHEAD`` (release 1.3)
     - pass, 4.6 million states

So one more queued dword does not help, since the packer, not the queue,
limits the bits at hand, and 88 bits is the least threshold that passes.
Release 1.1 pops below 96 bits, which passes with 4 bits to spare and needs
a buffer of 146 bits.

With ``POP_AFTER_REQUEST`` the packer pops while fewer than the threshold
stay after the request of the cycle, which the request register already
tells. Then 56 bits is the least threshold that passes, with a buffer of
106 bits. Release 1.1 kept the rule of 96 bits, because this one left the
bench's figure unchanged (run B12 in the run records). Release 1.2 takes
it, since it saves 40 bits of buffer in every lane and a slot of the
latency bound.

With the deletion wait and ``HIGH`` at commits the threshold of 56 bits no
longer holds (``packer_release_1_2``, and the same with a far end two
dwords off its rate). In the trace a deletion empties the window, the next
packet is passed one word a cycle as its words arrive, a commit loads
``HIGH`` again, and at the following packet start the window holds three
words of a deletable packet. The decision waits one cycle and deletes in
the next, the queue runs empty meanwhile, and a pair of requests finds 70
bits in the packer. Two decisions in a row that deliver nothing are already
too many there, and the bunched requests of the rule leave no room to add
a bit to the packer, since the latency bound at eight entries ahead has no
slot to spare. Release 1.3 keeps ``HIGH`` clear after a deletion until the
window holds five words with the read in flight (``REFILL``). The wait
then never meets a window that is still refilling from a deletion, and
``packer_refill`` passes at 56 bits. We also tried keeping the wait only
while the queue holds a dword, and it still underruns, because the queue
empties during the wait. ``packer_release_1_3`` adds the ``BELOW`` of
release 1.3 and passes too. Without the term that sets ``BELOW`` at a
deletion leaving fewer than 4, the model found an underrun: a deletion
from a fill of 5 left the window empty while ``BELOW``, read from the fill
before the deletion, was still clear, and the decision after it delivered
nothing as well. With a far end two dwords off its rate the three
release 1.3 runs took 475 to 545 seconds on two threads and passed (26 to
31 million states), which is past the limit of ``make model``. The release 1.2 insertion rule never inserts at ``DUE`` with
an empty window and inserts at the ``rejoin`` mark only at a packet start,
so its deliveries are among those that the model's free ``DUE`` choice
already makes.

The message and pipeline models keep the write side of release 1.0, which
writes every word. The whole-packet write side of release 1.1 is left out of
them, so ``pipe_pkt_drop`` still shows the framing loss after a dropped word
that row R15 of the review describes, and the bench's stream check covers
the fix. ``make model`` at commit de3ca47 gave the expected result in all 65
runs, the longest being the packer runs at about 3 minutes on four threads.
The fill then still counted the open packet's words. With the fill of
commit 632e093, which counts completed packets, ``packer_pop_84``,
``packer_pop_88`` and ``packer_pop_96`` were run again with the same results
(the state counts in the table are theirs), and the margin and rev B runs
were not. With the two ``POP_AFTER_REQUEST`` runs added, ``make model`` gave
the expected result in all 67 runs, with the same state counts for the
runs of the table that passed.

The message model
-----------------

The buffer is a queue of classed words, oldest first, and the decision sees
its first four words as the head window. The fill flags are exact. Each step
is one message:

* ``write``: the far end writes a word (data, a deletable ALIGN or NOTIFY, or
  part of a triple primitive sequence);
* ``decide``: the lane takes one decision of section "Decision", which is a
  pass, an insertion or a deletion;
* ``gain`` and ``lose``: the far end's clock gains or loses one word.

Time is counted in output slots. A pass or an insertion fills one slot and
gives the far end one slot to write in, and a deletion fills none. A message
that the state does not expect is an error: a write into a full buffer, a pop
from an empty one, a word popped out of order, a run of ``LIMIT`` dwords
without a skew primitive (the interval expires), a lone SATA ALIGN, a dword
whose packet start disagrees with the packet phase, an output slot inside a
packet that finds no word, an insertion inside a triple sequence under rev B,
and a forced insertion while the far end keeps the density. Rumur's deadlock
check and a liveness property (the output sequence number keeps coming back
to 0) cover deadlock.

The pipeline model
------------------

One step is one ``core_clk`` cycle. Its inputs are ``phy_tx_ready``, the
crossbar word with its valid, and the far end's offset. It holds the registers
below and nothing that the specification does not name, except the monitor's
sequence number and the far end's own state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - registers
     - as in the model
   * - input register, class bits
     - the word of cycle *w*, class bits computed in *w*, ``tpos`` from the
       previous written word
   * - ``wr_cnt``, ``fetch_cnt``
     - counters modulo twice the depth, SRAM address modulo the depth
   * - SRAM
     - one word an address, left undefined once it has been read
   * - ``fill``, ``ABOVE``, ``HIGH``, ``BELOW``, ``NEAR_EMPTY``
     - ``fill`` exact but without the transmit queue, the flags from ``fill``
       of the cycle before, ``HIGH`` at 22.5 Gbaud from ``fill`` of the last
       commit cycle and cleared under the band (section "``HIGH`` at a
       packet commit")
   * - ``pend`` and the read data
     - a read in cycle *c* returns its word in *c* + 1
   * - window, ``win_count``
     - up to four words, ``h0`` first, five with the fix of finding 1
   * - ``since``, ``DUE``, ``EXPIRE``, ``DEL_OK``
     - ``since`` registered, the three flags exact in the cycle that uses
       them
   * - ``rot``, ``pair``, ``ins``, ``phase``
     - as specified, ``rot`` frozen in runs that do not need it
   * - queue and its room flag
     - a count of four, the room flag registered from the next count
   * - ``req``
     - ``phy_tx_ready`` of the cycle before

Only the stalls that the specification states are modelled: a read is issued
when ``wr_cnt`` differs from ``fetch_cnt`` and ``win_count + pend`` < 4, its
word joins the window at the end of the next cycle behind the words that
stay, a decision is taken only while the queue holds at most two dwords, and
the write drops a word when ``fill`` is at the depth. There is no bypass from
the SRAM output or from the write to the read. At 22.5 Gbaud the packer is
replaced by a pull of at most one dword a cycle, the same input as ``req``.

Besides the message model's checks, the pipeline model checks ownership (a
write lands only on an address whose word has been read, and never on the
address read in the same cycle), data (a read finds a written word, which the
undefined entries enforce), that the window and the queue never overflow, that
``fill`` always equals ``win_count``, ``pend`` and the unread words together,
that the room flag matches the queue, and, where a run asks for it, that a
request never finds the queue empty.

Far end and PHY
---------------

The far end stays within a jitter of *J* words of the PHY's requests (2 in the
message model, 1 in the pipeline model). A faster far end gains one word in
each lap of the write counter, that is once in 12 to 24 words. A slower one
loses a word after every four requests. With ``HOLD`` it waits while the
buffer is full, which stands in for a far end that happens to be slower just
then, so that forced insertions can be reached without an overflow ending the
run first. With ``STOP`` it may stop after any whole unit, as when its
connection ends, and a new far end starts once the buffer is empty
(section "Draining at 8b/10b").

Its supply of deletable words is one of four. ``DENSE`` keeps the minimum
density of section "Fill bound", scaled: the starts of two deletable units (a
dword, a SATA pair or a control packet of four) are at most ``LIMIT`` / 2
less the deletion margin apart. ``INTERVAL`` keeps only the interval, and
only the pipeline model has it: at 22.5 Gbaud the starts of two skew packets
are at most ``LIMIT`` / 4 packets apart, and closer where the far end
chooses. ``ANY`` puts no bound on them, and ``NONE`` sends none. The far
end sends SATA ALIGNs in pairs, triple sequences whole,
and at 22.5 Gbaud packets of four: data, four ALIGN or NOTIFY, or a run of one
triple primitive over three packets. Triples are sent only in rev B runs,
because without rev B no rule reads ``tpos``.

The PHY asks for at most two words in any three cycles, unless a run says
otherwise. That is more than any line rate needs: 22.5 Gbaud takes 0.545
dwords a cycle and 12 Gbaud at 8b/10b takes 0.27.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - quantity
     - specification
     - message model
     - pipeline model
   * - depth (SAS, SATA, 22.5 Gbaud)
     - 64
     - 6, 7, 11
     - 9, 10, 12
   * - set point
     - 8
     - 2, 2, 6
     - 4, 4, 6
   * - band at 22.5 Gbaud
     - 6 to 9, from release 1.3 entries ahead of 10 or less
     - 4 to 7
     - 4 to 7
   * - ``NEAR_EMPTY``
     - fill <= 2
     - 0, 0, 2
     - 1, 1, 2
   * - window, queue
     - 4, 4
     - head of the buffer, none
     - 4, 4
   * - ``LIMIT``
     - 2,048 SAS, 256 SATA
     - 10, 16, 64
     - 10, 16, 64
   * - ``DUE`` margin
     - 16, and 8 with the interval rule at 22.5 Gbaud
     - 3, 3, 16
     - 3, 3, 8 (16 with the release 1.1 rule)
   * - ``EXPIRE`` margin
     - 1, and 4 with the interval rule at 22.5 Gbaud
     - 1
     - 1, 1, 4 (1 with the release 1.1 rule)
   * - ``DEL_OK`` margin
     - 16
     - 1, 2, 16
     - 1, 2, 16
   * - deletable unit at most every
     - 1,008 dwords, 112 for SATA pairs
     - 4, 6, 16 dwords
     - 4, 6, 16 dwords
   * - far end jitter
     - not stated
     - 2 words
     - 1 word
   * - head wait limit (SAS, SATA)
     - 15
     - 3
     - 5

The specification uses one margin of 16 for ``DUE`` and ``DEL_OK``. Scaled
down, one number cannot serve both, so the models take two. The claim of
section "Fill bound" that no deletion is undone by a forced insertion needs
the ``DUE`` margin to be at most twice the ``DEL_OK`` margin plus 2: a word
is deleted at ``since`` below ``LIMIT`` / 2 less the ``DEL_OK`` margin, the
next deletable word follows within as many words, so the last word before it
is decided at ``since`` of at most ``LIMIT`` less twice that margin less 3.
In SAS mode a ``DUE`` margin of 4 passes and 5 gives a forced insertion
(``msg_sas_late_due``). With 16 and 16 the specification is far inside this. The SAS ``LIMIT`` of 10 is
the smallest that leaves room for a triple sequence between two deletable
words.

At 22.5 Gbaud the ``DUE`` margin has to cover the packet under way (3
dwords), two packets deferred by rev B (8) and the dword that would expire,
because ``EXPIRE`` is only looked at on packet starts and ``since`` steps over
it. With the models 12 is the least that keeps the interval with rev B and 4
without it (``pipe_pkt_fix_due_margin`` shows 11 failing), so the
specification's 16 leaves 4 dwords. We kept 16 and took ``LIMIT`` = 64,
which asks the far end for a deletable packet in every four.

The release 1.1 runs keep ``EXPIRE`` at ``LIMIT`` - 1, which no packet
start reaches, so in them rev B may defer until the interval runs out, where
the specification's ``LIMIT`` - 5 ends the deferral at ``since`` =
``LIMIT`` - 4. The margins
of the interval rule are derived in section "The interval rule at
22.5 Gbaud".

The pipeline's set point is 4 because a word needs three cycles from the
input register to the window. At one dword a cycle the fill holds the unread
word, the read in flight and at least one word in the window, and a stale
``BELOW`` adds one more. With a set point of 2 the fill that keeps the window
supplied at full rate would already count as ``ABOVE``.

At 22.5 Gbaud the specification holds the fill in a band of four, from 6 to
9. The lane inserts a packet below the band (``BELOW``) and deletes one above
it (``HIGH``). A deletion takes out four dwords, so from above the band it
lands inside, and no inserted packet follows to undo it. The models keep the
band's place around the set point, from the set point less 2 to the set
point plus 1. With the set point of 4 that band would start at 2, and two
things then happen that full size never sees:

* Every packet start outside ``BELOW`` is passed, so the lower edge must hold
  a whole packet. At full size 6 does. At 2 the lane starts a packet with two
  dwords in the buffer and a late far end leaves a slot of it empty
  (``msg_pkt_set_point_4``, and the queue runs empty in
  ``pipe_pkt_set_point_4``).
* ``BELOW`` would lie inside ``NEAR_EMPTY`` (fill <= 2), so rev B could never
  defer an insertion that ``BELOW`` asks for. At full size it defers at a fill
  of 3 to 5.

So at 22.5 Gbaud both models take a set point of 6, the least that puts the
lower edge at one packet and still leaves a fill of 3 between ``NEAR_EMPTY``
and the band. The depths did not have to grow. The runs of finding 1 model
the rules as first written, without a band and without the fix, and keep the
set point of 4.

The depths are the smallest at which the runs with the minimum density and a
faster far end do not overflow. One entry less overflows. In the message
model the fill stays within the set point plus 4 (SAS), 5 (SATA) and 5
(22.5 Gbaud), and in the pipeline model plus 5, 6 and 6. The excess comes
from the jitter, the offset, the queue, the stale flags and, at 22.5 Gbaud,
the four-dword steps. None of these grows with the depth, so at full size the
bound is a small fraction of the 64 entries.

These are the smallest sizes at which the requests collide: the write comes
round to the address read one lap earlier, the window fills and stops the
prefetch, the queue fills and stops the decision, and at 22.5 Gbaud a
deletion empties a full window.

The interval rule at 22.5 Gbaud
-------------------------------

Release 1.1 starts an inserted packet at a packet start on ``DUE``
(``since`` >= ``LIMIT`` - 16) whenever ``h0`` is not ``skew``. A far end that
keeps only the SAS interval may send its ALIGN packet as late as ``since`` =
``LIMIT`` - 4, so the lane inserts a packet in every interval that the far
end's own packet would have kept. ``pipe_pkt_interval_release_1_1`` reaches
it at ``since`` = 48 with the far end's packet still to come.

The interval rule inserts only when no skew dword from the far end would
reach the line before the interval ends. At a packet start, after rules 1
and 2 and the insertion on ``BELOW``, a packet is inserted for the interval
when ``DUE`` holds, the window is not empty, ``h0`` is not ``skew``, and
either ``EXPIRE`` holds or ``NEXT_PLAIN`` does. ``NEXT_PLAIN`` means that the
window holds five words and ``h4``, the first dword of the next packet, is
not ``skew``. The rev B exception applies to both insertions. An empty window
with ``DUE`` now waits, because the next word may be the far end's skew
packet. The switch ``INTERVAL_RULE`` selects the rule, and the runs of
finding 1, ``pipe_pkt_fix_empty`` and ``pipe_pkt_fix_due_margin`` turn it off
to keep the release 1.1 rule that they were written for.

At full size ``DUE`` is ``since`` >= ``LIMIT`` - 8 and ``EXPIRE`` is
``since`` >= ``LIMIT`` - 4. These margins count packets, not a share of the
interval. ``since`` moves by four between packet starts, so ``DUE`` gives one
packet start before ``EXPIRE``, and an insertion on ``EXPIRE`` lands at
``since`` <= ``LIMIT`` - 1. The model keeps both margins at their full size
with ``LIMIT`` = 64, as it kept the ``DUE`` margin of 16 for release 1.1.
Skew dwords come in whole packets, so ``since`` is a multiple of four at every
packet start, and the model meets ``DUE`` first at 56 and ``EXPIRE`` at 60.

With the ``INTERVAL`` far end, the check "forced insertion although the far
end keeps the interval" fails any insertion that neither ``BELOW`` nor an
empty window asked for. ``COVER_INTERVAL`` asks that the far end's skew
packet reach the head at ``since`` = 60 and that a ``DUE`` decision find it
in ``h4``, so that a pass cannot come from a far end that never reaches the
interval's end. With ``COVER_DUE`` the rule must also be seen to insert on
``NEXT_PLAIN`` and on ``EXPIRE``, and rev B to defer an insertion that
``DUE`` asks for.

The far end keeps only the interval at the transmitter's rate in
``pipe_pkt_interval`` and ``pipe_pkt_interval_revb``, and is slower by one
word in 16 in ``pipe_pkt_interval_slow_16``. All three pass with both covers
reached, and ``pipe_pkt_fix_due`` reaches all five of its covers. A far end
slower by one word in 40 still gets a forced insertion (finding 7), also
with ``HIGH`` at a packet commit.

``bad_expire`` shows why ``EXPIRE`` must stay. At the model's request rate
the window holds three or four words at most packet starts, so
``NEXT_PLAIN`` is false at ``since`` = 56 and 60, and the fourth data dword
after 60 ends the interval. The dense, faster and slower runs with the fix
give the same state counts as with the release 1.1 rule, because in them
``since`` never reaches ``DUE``. Order, framing and the interval hold in
every passing run, and so does the liveness property wherever it is
checked. Rumur finds no deadlock.

``HIGH`` at a packet commit
---------------------------

Release 1.2 loads ``HIGH`` only in a commit cycle, the cycle that writes a
packet's fourth dword, with ``fill`` > 9 of that cycle, which is the entries
ahead (*E*) of the joining packet. A whole-packet deletion clears it, also
in a commit cycle, and it holds in every other cycle (Lane core interface,
section "Write side"). Between two commits the fill swings by the four words
of the last packet, so the earlier flag, computed every cycle, could delete
a skew packet with *E* of only 6 or 7. The pipeline model follows the
release 1.2 rule with the switch ``HIGH_AT_COMMIT``. It acts only together
with the interval rule, so the runs of release 1.0 and 1.1 keep the flag
computed every cycle, and ``HIGH_AT_COMMIT=false`` brings that flag back
for a release 1.2 run. ``BELOW``, ``ABOVE`` and ``NEAR_EMPTY`` are
unchanged.

The model keeps ``PACKET_HIGH`` = 7 and compares it with the model's
``fill`` of the commit cycle, as it compared it with ``fill`` of every cycle
before. That fill differs from the specification's in two ways. It counts
every written word, so in a commit cycle it still holds the joining
packet's first three dwords, and it leaves out the transmit queue (up to two
dwords at full size). In the model's entries ahead, ``HIGH`` therefore means
*E* > 4. The band's scaling (set point 6 for 8) would put the specification's
*E* > 9 at *E* > 7, and that exact form (``pipe_pkt_fix_entries_ahead``,
which compares ``fill`` - 3) lets the fill pass the depth of 12 with the
dense, faster far end. A deletion then needs four more words in the buffer
than with the flag of every cycle, and the depth of 12 was already the least
that held the band. The model thus deletes three entries earlier than the
specification would, and its interval runs are pessimistic about finding 7.
A faithful check of the exact form would need the depth raised by those
four words, to 16. Even at the depth of 12, ``pipe_pkt_interval_slow`` in
the exact form ran past five minutes (28 million states with no error found
by then), so the deeper form was not run.

With the commit flag the dense runs keep the order, the framing and the
band, and none overflows at the depth of 12. ``pipe_pkt_interval``,
``pipe_pkt_interval_revb`` and ``pipe_pkt_fix_empty`` (release 1.1) give
the state counts of before. The other passing runs at 22.5 Gbaud reach
different counts, up to 33% more in ``pipe_pkt_fix_old_band``, since the
flag no longer follows from the fill of the cycle before. Every result is
the expected one, and finding 7 remains.

The deletion wait at 22.5 Gbaud
-------------------------------

Release 1.2 adds two changes to the 22.5 Gbaud rules (Lane core interface,
sections "Write side" and "Decision"). A ``fill`` under 6 clears ``HIGH``,
so ``HIGH`` and ``BELOW`` never hold together. A new rule after "``win_count``
= 0: deliver nothing" lets a deletion wait for its packet: with ``HIGH``, a
window of one to three words, ``h0`` a packet start with ``del``, and
``DEL_OK``, the decision delivers nothing and pops nothing, because the rest
of the packet is already committed and being fetched. Without it the
deletion needs four words in the window at the packet start, and in a long
testbench run the window held three at every packet start of the far end's
deletable packet, since the phase repeats with the PHY's request pattern. No
packet was deleted at +100 ppm and the fill grew without bound. The deletion
also leaves out an ``h0`` with the ``rejoin`` mark, which rule 3 inserts at
first anyway.

The switch ``DELETE_WAIT`` turns both changes on. Like ``HIGH_AT_COMMIT`` it
acts only with the interval rule, so it is on in every release 1.2 run and
off in the runs of release 1.0 and 1.1. The model clears ``HIGH`` in any
cycle whose ``fill`` (the one the flags are computed from) is under 4,
after the deletion and commit terms, and an invariant checks that ``HIGH``
and ``BELOW`` never hold together. The model has no ``rejoin`` mark, since
it leaves out the whole-packet write side, so that exclusion is not
modelled. Its window also takes words as they are written rather than whole
committed packets, so while the decision waits, the rest of the packet may
still be on its way from the far end. The liveness property shows that no
wait lasts for good.

The model's window does hold fewer than four words at such a decision. The
cover "deletion waits for its packet" (switch ``COVER_WAIT``, set in
``pipe_pkt_fix``) is reached at two pulls in three cycles, where the wait
decision fires 1,592 times in ``pipe_pkt_fix`` and 597 times in
``pipe_pkt_fix_revb``. At one pull in two cycles the window always holds
four words by then: ``pipe_pkt_fix_half_rate`` with the cover set explored
its whole state space without reaching it. A wait can start with a single
word in the window, when the packet joins just as the packet ahead of it
leaves, and it then lasts three cycles while ``h1`` to ``h3`` arrive one a
cycle (trace in finding 5). The Lane core interface, section "Decision",
expects a cycle or two.

With the wait the passing runs at 22.5 Gbaud keep the order, the framing
and the band, and none overflows. ``pipe_pkt_interval``,
``pipe_pkt_interval_revb``, ``pipe_pkt_interval_slow_16``,
``pipe_pkt_fix_due`` and ``pipe_pkt_fix_half_rate`` give the state counts of
before, and the other passing runs differ by at most 5%. One result changes:
the wait delivers nothing for up to three cycles just before a deletion, and
at two pulls in three cycles the queue runs empty after a deletion followed
by a deletable packet that has to wait (finding 5). Without the wait, with
the clear under the band alone, ``pipe_pkt_fix_queue`` passes with the
state count of before. Finding 7 does not change (section "Findings").

Draining at 8b/10b
------------------

Release 1.2 inserted on ``BELOW`` in SAS and SATA mode whatever the window
held, so under the set point no word was passed until the far end wrote
more. A far end that stops therefore left its last words in the buffer for
good. The specification now counts the insertions made while ``h0`` waits
(``head_wait``) and lets ``BELOW`` rest once there are 15 (Lane core
interface, section "Decision"). Both models follow it with the switch
``DRAIN`` and the limit ``HEAD_WAIT``, 3 in the message model and 5 in the
pipeline model. A far end at its rate refills the scaled buffer from one
word to the set point within one and three insertions, so the limits keep
about the full size's margin.

With ``STOP`` the far end may stop after any whole unit (never inside a
SATA pair or a triple), and a new far end starts once the buffer is empty,
and in the pipeline model the input register too. After the stop the check
"a word waits in the buffer without bound" fails any run of insertions
with a word in the buffer that is longer than the rule allows: the limit,
one more in SATA mode for the pair, and in the pipeline model two more on an
empty window while the next word is read. Since the new far end starts,
the liveness property stays in these runs. With ``DRAIN`` off, the rule of
release 1.2 fails in every mode and model. From
``msg_sas_stop_release_1_2``:

.. code-block:: text

   step  message   count  decision
      1  write         1
      2  stop          1
      3  decide        1  insert (BELOW)
      4  decide        1  insert (BELOW), the word still waits

A limit of 1, under which passes and insertions alternate below the set
point, was tried first. It drains the buffer but breaks rev B
(``pipe_sas_head_wait_1``): with the far end at the transmitter's rate the
first dword of a triple is passed at a fill of 2 while the second is still
on its way, the window is empty at the next decision, and rule 1 inserts an
ALIGN inside the triple with ``NEAR_EMPTY`` clear. With the limit above
the refill, a far end that keeps its rate is never passed below the set
point, and the rev B runs pass as before.

Release 1.3 at 22.5 Gbaud
-------------------------

Release 1.3 changes four rules at 22.5 Gbaud (Lane core interface,
sections "Write side", "Interval state" and "Decision"). ``BELOW`` counts
the owed and queued inserted dwords with the fill, is set whenever that
count is under 4 and holds until a packet is inserted, so that each
shortfall gets one inserted packet. ``DEL_OK`` also needs the last
delivered skew dword to have come from the far end, so that the first skew
packet after an inserted packet is never deleted. After a deletion no
commit loads ``HIGH`` until the window holds five words with the read in
flight. The ``rejoin`` mark inserts only when ``since`` is not 0 and moves
to the next packet start when its packet is abandoned, and after a word
without lock no packet start is taken until the fill is 0. The models do
not hold these two, since they leave out the whole-packet write side.

The pipeline model takes the first three with the switches
``COUNT_BELOW``, ``FAR_SKEW`` and ``REFILL``. Its count leaves out the
queue, as its fill does, and counts only the owed dwords of the inserted
packet. Each of the three delays a deletion a little, and at the depth of
12, the least that served release 1.2, the dense faster far end overflows
the buffer with any one of them (``pipe_pkt_release_1_3_depth_12`` with
all three). The runs of release 1.3 therefore take a depth of 14, which
holds the order, the framing and the interval with the dense faster far
end, with rev B, at the transmitter's rate with the interval far end and
with a slower far end without supply, and the queue never runs empty at
two pulls in three cycles. At full size those two entries are a small
part of the 64.

``pipe_pkt_interval_slow`` with the three switches still finds the forced
insertion of finding 7, in a different way. The model's ``HIGH`` compares
its fill of a commit cycle, which still holds the joining packet's first
three words, with 7, so it arms at entries ahead of 5, one more than where
``BELOW`` stops inserting. The lane then lands in ``HIGH`` after start-up,
passes the far end's first skew packet and deletes its second, which comes
eight dwords later. At full size ``BELOW`` leaves at most 9 entries ahead
and ``HIGH`` needs 10, and a far end at or below this transmitter's rate
does not raise the entries ahead after the landing. This is the model's narrow band, so the run is not
kept in the list.

Results
-------

``make model`` took 11 minutes on four threads. Times are wall-clock seconds.
Every ``msg_pkt`` run and every 22.5 Gbaud pipeline run with the fix uses the
specification's band, scaled to 4 to 7. With the interval rule added, the
message and pipeline runs were run again, two at a time on four threads each,
and all 62 gave the expected result in about 11 minutes. Passing runs gave
the state counts of the table, at times a few seconds apart, and the
longest model run was ``bad_stuck`` at 150 seconds. With the liveness
property, ``pipe_pkt_interval_slow_16`` ran past five minutes in its
liveness check, so that run leaves the property out, and its 16.1 million
states are checked for safety and the covers only. The packer runs were not
repeated, since their model and settings did not change. With ``HIGH`` at
a packet commit, every ``pipe_pkt`` run and the four seeded faults at
22.5 Gbaud (``bad_full``, ``bad_overwrite``, ``bad_expire``,
``bad_packet``) were run again, three at a time on four threads each, and
all 24 gave the expected result. Their rows hold the new figures. The
machine was fully loaded by other work meanwhile, so their times are about
two to three times those of the other rows, and ``pipe_pkt_interval_slow_16`` took 231
of its 300 seconds. With the deletion wait, the same 24 runs were run again,
three at a time on four threads each on a loaded machine. All gave the
expected result except ``pipe_pkt_fix_queue``, which now runs the queue
empty (finding 5) and expects that. Their rows hold the new figures, and
``pipe_pkt_interval_slow_16`` took 222 seconds. ``pipe_sas``, run as a check
that the 8b/10b modes are untouched, gave its state count of before.

With the head wait at 8b/10b (section "Draining at 8b/10b"), the message and
pipeline runs and the seeded faults were run again, one at a time on two
threads each on a loaded machine, and all gave the expected result. The
head wait is a register, so the passing SAS and SATA runs reach up to 45%
more states, and their rows hold the new figures. The passing runs at
22.5 Gbaud gave their state counts of before. ``bad_stuck`` took 261 of its
300 seconds. The packer runs were not repeated, since neither their model
nor the rules that it holds changed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 10 8

   * - run
     - setting
     - result
     - states
     - s
   * - ``msg_sas``
     - SAS, dense, faster
     - pass
     - 14,041
     - 0
   * - ``msg_sas_revb``
     - SAS rev B, dense, faster
     - pass
     - 24,720
     - 0
   * - ``msg_sas_slow``
     - SAS rev B, any supply, slower
     - pass
     - 114,205
     - 1
   * - ``msg_sas_due``
     - SAS rev B, any supply, hold, forced insertions and deferrals reached
     - pass
     - 242,607
     - 2
   * - ``msg_sas_sparse``
     - SAS, any supply, faster
     - overflow, expected
     - 12,936
     - 0
   * - ``msg_sas_late_due``
     - SAS, dense, faster, ``DUE`` margin 5
     - forced insertion, expected
     - 5,302
     - 0
   * - ``msg_sata``
     - SATA, dense, faster
     - pass
     - 22,892
     - 0
   * - ``msg_sata_slow``
     - SATA, any supply, slower
     - pass
     - 78,349
     - 0
   * - ``msg_sata_due``
     - SATA, any supply, hold, forced insertions reached
     - pass
     - 48,152
     - 0
   * - ``msg_sata_sparse``
     - SATA, any supply, faster
     - overflow, expected
     - 29,799
     - 0
   * - ``msg_sas_stop``
     - SAS rev B, any supply, slower, far end stops
     - pass
     - 126,228
     - 1
   * - ``msg_sas_stop_release_1_2``
     - as above with the rule of release 1.2
     - word waits, expected
     - 230
     - 1
   * - ``msg_sata_stop``
     - SATA, any supply, slower, far end stops
     - pass
     - 88,858
     - 0
   * - ``msg_sata_stop_release_1_2``
     - as above with the rule of release 1.2
     - word waits, expected
     - 204
     - 0
   * - ``msg_pkt``
     - 22.5 Gbaud, dense, faster
     - pass
     - 26,345
     - 1
   * - ``msg_pkt_revb``
     - 22.5 Gbaud rev B, dense, faster
     - pass
     - 48,828
     - 0
   * - ``msg_pkt_slow``
     - 22.5 Gbaud rev B, any supply, slower
     - packet runs dry, finding 2
     - 1,101
     - 0
   * - ``msg_pkt_slow_near3``
     - as above, ``NEAR_EMPTY`` at fill <= 3
     - pass
     - 299,469
     - 1
   * - ``msg_pkt_due``
     - 22.5 Gbaud rev B, any supply, hold, both covers reached
     - pass
     - 103,471
     - 1
   * - ``msg_pkt_sparse``
     - 22.5 Gbaud, any supply, faster
     - overflow, expected
     - 23,059
     - 0
   * - ``msg_pkt_set_point_4``
     - 22.5 Gbaud, dense, faster, set point 4
     - packet runs dry, expected
     - 42
     - 0
   * - ``pipe_sas``
     - SAS, dense, faster
     - pass
     - 2,535,917
     - 123
   * - ``pipe_sas_revb``
     - SAS rev B, dense, faster, one request in three cycles
     - pass
     - 1,858,895
     - 82
   * - ``pipe_sas_slow``
     - SAS rev B, no supply, slower
     - pass
     - 1,729,524
     - 58
   * - ``pipe_sas_due``
     - SAS rev B, no supply, hold, both covers reached
     - pass
     - 1,770,192
     - 71
   * - ``pipe_sas_underrun``
     - SAS, dense, one request in three cycles, underrun checked
     - pass
     - 988,174
     - 39
   * - ``pipe_sas_two_thirds``
     - SAS, dense, two requests in three cycles, underrun checked
     - underrun, finding 4
     - 95,939
     - 1
   * - ``pipe_sas_full_rate``
     - SAS, dense, up to a request every cycle, underrun checked
     - underrun, finding 4
     - 68,210
     - 1
   * - ``pipe_sata``
     - SATA, dense, faster, underrun checked
     - pass
     - 2,394,353
     - 97
   * - ``pipe_sata_slow``
     - SATA, no supply, slower
     - pass
     - 168,853
     - 4
   * - ``pipe_sata_due``
     - SATA, no supply, hold, forced insertions reached
     - pass
     - 41,773
     - 1
   * - ``pipe_sas_stop``
     - SAS rev B, no supply, slower, far end stops
     - pass
     - 1,996,869
     - 75
   * - ``pipe_sas_stop_release_1_2``
     - as above with the rule of release 1.2
     - word waits, expected
     - 25,883
     - 0
   * - ``pipe_sata_stop``
     - SATA, no supply, slower, far end stops
     - pass
     - 295,988
     - 9
   * - ``pipe_sata_stop_release_1_2``
     - as above with the rule of release 1.2
     - word waits, expected
     - 450
     - 0
   * - ``pipe_sas_head_wait_1``
     - SAS rev B, no supply, same rate, head wait limit 1
     - insertion inside a triple, expected
     - 2,814
     - 0
   * - ``pipe_pkt``
     - 22.5 Gbaud as first written, dense, faster
     - overflow, finding 1
     - 143,285
     - 2
   * - ``pipe_pkt_window_only``
     - five-word window without the rule 3 change, release 1.1 rule
     - overflow, finding 1
     - 272,200
     - 4
   * - ``pipe_pkt_rule_only``
     - the rule 3 change without the fifth window slot, release 1.1 rule
     - overflow, finding 1
     - 285,144
     - 3
   * - ``pipe_pkt_fix``
     - 22.5 Gbaud with the fix and the interval rule, ``rot`` modelled,
       deletion wait reached
     - pass
     - 1,516,716
     - 86
   * - ``pipe_pkt_fix_revb``
     - with the fix, rev B, dense, faster
     - pass
     - 680,429
     - 36
   * - ``pipe_pkt_fix_slow``
     - with the fix, rev B, no supply, slower
     - pass
     - 1,176,659
     - 59
   * - ``pipe_pkt_fix_due``
     - with the fix, rev B, no supply, hold, all five covers reached
     - pass
     - 275,690
     - 14
   * - ``pipe_pkt_fix_due_margin``
     - as ``pipe_pkt_fix_due`` with the release 1.1 rule and a ``DUE``
       margin of 11
     - interval expires, expected
     - 30,152
     - 0
   * - ``pipe_pkt_interval``
     - with the fix, interval far end, same rate, both covers reached
     - pass
     - 68,921
     - 4
   * - ``pipe_pkt_interval_revb``
     - as above with rev B
     - pass
     - 220,205
     - 11
   * - ``pipe_pkt_interval_release_1_1``
     - as ``pipe_pkt_interval`` with the release 1.1 rule
     - forced insertion, expected
     - 34,064
     - 0
   * - ``pipe_pkt_interval_slow_16``
     - interval far end, one word in 16 slower, no liveness property
     - pass
     - 19,195,273
     - 222
   * - ``pipe_pkt_interval_slow``
     - interval far end, one word in 40 slower
     - forced insertion, finding 7
     - 2,384,898
     - 30
   * - ``pipe_pkt_release_1_3``
     - release 1.3 rules, depth 14, dense, faster, empty queue checked
     - pass
     - 733,315
     - 29
   * - ``pipe_pkt_release_1_3_revb``
     - as above with rev B, queue not checked
     - pass
     - 1,326,623
     - 59
   * - ``pipe_pkt_release_1_3_depth_12``
     - as above at the depth of 12
     - overflow, expected
     - 986,546
     - 12
   * - ``pipe_pkt_release_1_3_interval``
     - release 1.3 rules, interval far end, same rate, both covers reached
     - pass
     - 91,067
     - 5
   * - ``pipe_pkt_release_1_3_slow``
     - release 1.3 rules, rev B, no supply, slower
     - pass
     - 1,319,443
     - 47
   * - ``pipe_pkt_fix_entries_ahead``
     - as ``pipe_pkt_fix`` with ``HIGH`` on the entries ahead alone
     - overflow, expected
     - 139,283
     - 2
   * - ``pipe_pkt_fix_empty``
     - the plan's variant of rule 3, release 1.1 rule
     - pass
     - 327,089
     - 17
   * - ``pipe_pkt_fix_old_band``
     - with the fix, the earlier band of 8 to 11 scaled to 6 to 9, depth 14
     - pass
     - 718,782
     - 49
   * - ``pipe_pkt_fix_half_rate``
     - with the fix, one pull in two cycles, empty queue checked
     - pass
     - 176,992
     - 11
   * - ``pipe_pkt_fix_queue``
     - with the fix, two pulls in three cycles, empty queue checked
     - queue empty, finding 5
     - 373,776
     - 3
   * - ``pipe_pkt_set_point_4``
     - with the fix, set point 4, two pulls in three cycles, empty queue checked
     - queue empty, expected
     - 140,666
     - 1
   * - ``pipe_pkt_drop``
     - with the fix, any supply, words dropped as specified
     - framing lost, finding 3
     - 1,056,793
     - 13
   * - ``bad_pop``
     - window takes the read data ahead of the words that stay
     - order error, expected
     - 895
     - 0
   * - ``bad_read_address``
     - read one address ahead
     - data error, expected
     - 176
     - 0
   * - ``bad_full``
     - no full check, one thread
     - read and write on one address, expected
     - 403,217
     - 15
   * - ``bad_overwrite``
     - no full check and no check of one address
     - write over an unread word, expected
     - 384,852
     - 5
   * - ``bad_due``
     - no ``DUE``
     - interval expires, expected
     - 4,789
     - 0
   * - ``bad_expire``
     - interval rule without ``EXPIRE``
     - interval expires, expected
     - 59,049
     - 1
   * - ``bad_pair``
     - SATA deletion of one ALIGN
     - lone ALIGN, expected
     - 24,299
     - 0
   * - ``bad_packet``
     - inserted packet of three
     - framing lost, expected
     - 294
     - 0
   * - ``bad_queue``
     - decision ignores the room flag
     - queue overflow, expected
     - 212
     - 0
   * - ``bad_room``
     - room flag at three
     - room invariant, expected
     - 94
     - 0
   * - ``bad_window``
     - read ignores ``pend``
     - window overflow, expected
     - 12,140
     - 0
   * - ``bad_fill``
     - pair deletion counted as one
     - fill invariant, expected
     - 4,848
     - 0
   * - ``bad_del_ok``
     - ``DEL_OK`` always true
     - forced insertion, expected
     - 534,499
     - 6
   * - ``bad_rev_b``
     - rev B forgets ``tpos`` 3
     - insertion inside a triple, expected
     - 1,679
     - 0
   * - ``bad_stuck``
     - decision stops on a full buffer
     - liveness, expected
     - 2,643,826
     - 261
   * - ``bad_source``
     - far end cannot write into an empty buffer
     - deadlock, expected
     - 5
     - 0

With the band, every passing 22.5 Gbaud run keeps the order of the words and
the packet framing, and none loses a word with the minimum density and a
faster far end (``msg_pkt``, ``msg_pkt_revb``, ``pipe_pkt_fix``,
``pipe_pkt_fix_revb``). The fill stays within 4 entries above the band in
the message model and 5 in the pipeline model, at the depths of 11 and 12
that served before, so the bound moves down with the band. Rumur finds no
deadlock, and the liveness property holds in every passing run. Where the
runs check the queue, it never runs empty at one pull in two cycles or two in
three (finding 5). The interval holds with rev B and no supply
(``pipe_pkt_fix_due``). We also ran the ``DUE`` margin again with the band:
12 still passes with rev B and 11 fails, 4 passes without rev B and 3 fails.
Finding 2 stands, because at full size ``BELOW`` now holds up to a fill of 5
and rev B still defers at a fill of 3 (``msg_pkt_slow``).

Every check was seen to fail once on a seeded fault: a window that takes the
read data ahead of the words that stay (order), a read one address ahead
(data), no full check (a read and a write on one address, and without that
check a write over an unread word), no ``DUE`` and no ``EXPIRE`` at
22.5 Gbaud (interval), a SATA deletion of
one ALIGN (pair), an inserted packet of three (framing), a decision that
ignores the room flag (queue), a room flag at three (room invariant), a read
that ignores ``pend`` (window), a fill that counts a pair deletion as one
(fill invariant), ``DEL_OK`` always true (forced insertion), a rev B rule that
forgets ``tpos`` 3 (triple), a decision that stops on a full buffer (liveness)
and a far end that cannot write into an empty buffer (deadlock). The longest,
the liveness one, takes about 130 seconds.

Findings
--------

1. At 22.5 Gbaud the fill never falls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This confirms the first open problem of the Lane core plan (section "Open
problems"), and shows that each of its two causes alone is enough. A
deletion needs ``win_count`` = 4 at a phase-0 decision. After a pop the
window gets its fourth word back only three cycles later, so at the decision
rate of 22.5 Gbaud (one every one or two cycles) it holds three words with the
fourth one in flight, and the deletable packet is passed. When the window
does hold exactly four words, the deletion leaves it empty with no read in
flight, and in the next cycle rule 3 starts an inserted packet, which undoes
the deletion. Either way nothing is deleted in net, and a faster far end fills
the buffer. From ``pipe_pkt`` (``^`` marks a packet start, ``p`` a read in
flight, ``A`` and ``B`` the flags):

.. code-block:: text

   cycle  req  fill  flags  window        pend  queue  phase  decision
      58    r     6  A      ^S S S        p     3      0      (queue full)
      59    .     7  A      ^S S S S      .     2      0      delete 4
      60    .     3  A      -             .     2      0      insert (rule 3)
     ...
     124    r     8  A      ^S S          p     3      0      (queue full)
     125    r     9  A      ^S S S        p     2      0      pass, three words only
     126    .     9  A      S S S         .     2      1      pass
     ...
     149    r    12  A      D D ^S S      .     2      2      word dropped

``pipe_pkt_window_only`` shows that a fifth window slot alone does not help:
it still deletes from a window of exactly four now and then, and the next
decision inserts a packet. ``pipe_pkt_rule_only`` shows the same for the
rule 3 change alone, since the window is then seldom full at a deletion.

Proposed fix, checked by ``pipe_pkt_fix`` and its rev B, slower and forced
runs. At 22.5 Gbaud:

* the window holds up to five words and a read is issued when
  ``win_count + pend`` < 5; ``h4`` is a prefetch slot, which only the
  interval rule's ``NEXT_PLAIN`` reads;
* rule 5 deletes when ``win_count`` >= 4 (instead of = 4);
* rule 3 starts an inserted packet on an empty window only when ``BELOW`` or
  ``DUE`` holds, and otherwise delivers nothing.

The plan's alternative for rule 3, an insertion on an empty window only when
no word is on its way (``wr_cnt`` = ``fetch_cnt`` and no ``pend``), passes the
dense run (``pipe_pkt_fix_empty``).

The fix alone still lets the fill rest up to four dwords above the set point
under a faster far end, because a deletion from a fill of 9 to 11 ends below
8 and ``BELOW`` inserts a packet. The specification took the fix together
with a band of four at 22.5 Gbaud, first from 8 to 11 and now from 6 to 9,
since a dword behind a forced insertion at the top of the first band waits
longer than the latency limit. The runs with the fix use the band from 6 to 9
(section "Sizes"). ``pipe_pkt_fix_old_band`` shows that the band from 8 to
11 holds the fill as well, two entries higher. The models do not measure
latency.

2. Rev B at 22.5 Gbaud can start a packet it cannot finish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With rev B, an insertion asked for by ``BELOW`` is deferred when ``h0.tpos``
is 2 or 3, unless ``NEAR_EMPTY`` holds. At a fill of 3 the lane therefore
passes a packet start with only three dwords buffered, and once a phase has
begun rule 2 must pass the rest of the packet. A far end that lags by two
words leaves the fourth slot empty. From ``msg_pkt_slow``, just after the far
end has lost a slot:

.. code-block:: text

   fill  phase  buffer (tpos, ^ packet start)  decision
      3      0  ^2 3 1                          BELOW, h0.tpos 2: deferred, pass
      2      1  3 1                             pass
      1      2  1                               pass
      0      3  -                               slot without a word

In the lane this is a decision that delivers nothing in mid-packet, and the
packer underruns if its bit buffer runs out meanwhile. Proposed fix: at
22.5 Gbaud take ``NEAR_EMPTY`` as a fill of at most 3, so that a deferral
needs the whole packet in the buffer. ``msg_pkt_slow_near3`` passes with it.

3. An overflow at 22.5 Gbaud breaks the packet framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write side drops a single dword when the buffer is full. At 22.5 Gbaud
this shifts every later dword against the packet phase, so every later packet
gets the wrong header and a mix of two packets. ``pipe_pkt_drop`` reaches it
with a far end below the density: a dword delivered at phase 0 is not the
first one of its packet. It happens only outside the documented
limit, but the specification should say what follows. Proposed fix: at
22.5 Gbaud a full buffer drops the dword and every following dword up to the
next packet start, each with ``TX_OVERFLOW``. This fix is not model-checked.

4. Underrun at 8b/10b above the line rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A deletion takes a decision cycle and delivers nothing. At one request a
cycle no spare decision cycle exists, so the dword is missing from the queue
for good, and the next time the queue runs down a request finds it empty.
``pipe_sas_full_rate`` does it 16 cycles after reset: the stale ``BELOW``
lets the start-up insertions overshoot the set point by one, ``ABOVE`` then
deletes two deletable words in a row, and the next request finds the queue
empty.

.. code-block:: text

   cycle  req  fill  flags  window    queue  decision
       8    .     4  B      D D D     2      insert (BELOW of cycle 7)
       9    .     5  -      D D D     3      (queue full)
      13    r     5  A      D S       2      pass
      14    r     5  A      S S       2      delete 1
      15    r     5  A      S D       1      delete 1
      16    r     5  A      D D       0      underrun

At two requests in three cycles, three deletable words in a row do the same
(``pipe_sas_two_thirds``). At one request in three cycles, which covers every
8b/10b line rate, no underrun is reachable (``pipe_sas_underrun``), nor in
SATA mode at two in three (``pipe_sata``). This is no fault at line rates,
but the testbench's workload at one dword a cycle will see ``TX_UNDERRUN`` and
ALIGN(0) whenever the fill sits above the set point and a deletable dword
arrives. In SATA mode such an ALIGN(0) is a lone ALIGN.

5. The queue can run empty around a deletion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A deletion at 22.5 Gbaud is followed by up to two decisions that deliver
nothing while the window refills. With the fix but no band the scaled
deletion took the fill from 5 to 1, and at two pulls in three cycles the
packer then found the queue empty (cycle 77 of ``pipe_pkt_fix_queue`` in its
first form). With the band a deletion leaves at least 4 (6 at full size), and
the queue no longer ran empty at two pulls in three cycles
(``pipe_pkt_fix_queue``) nor at one in two (``pipe_pkt_fix_half_rate``). The
line needs 0.545 dwords a cycle, between the two. A band whose lower edge is
below one packet brings the fault back (``pipe_pkt_set_point_4``).

The deletion wait of release 1.2 brings it back at two pulls in three
cycles, and at the line rate the packer runs short too (section "Packer
model"). The refill rule of release 1.3 removes it there. In ``pipe_pkt_fix_queue`` the far end sends three deletable packets
in a row. The first is deleted from a full window, which clears ``HIGH`` and
leaves one word, so the second passes one word a cycle as it arrives. The
commit of the data packet behind the third loads ``HIGH`` again just as the
third reaches ``h0`` alone, and the decision waits three cycles for ``h1``
to ``h3``. With the deletion, four cycles in a row deliver nothing:

.. code-block:: text

   cycle  req  fill  flags  window        pend  queue  phase  decision
     138    r    10  H      ^S S S S ^S   .     2      0      delete 4
     139    .     7         ^S            .     1      0      pass
     140    r     7         -             p     2      1      (window empty)
     143    r     8         S             p     2      3      pass, data packet commits
     144    r     8  H      ^S            p     2      0      wait
     145    .     8  H      ^S S          p     1      0      wait
     146    r     8  H      ^S S S        p     1      0      wait
     147    r     8  H      ^S S S S      p     0      0      delete 4, queue empty

At one pull in two cycles the wait is never reached
(``pipe_pkt_fix_half_rate``). The packer's bit buffer is in neither model
together with the wait, so whether the pop threshold of release 1.2 covers
the wait's cycles at the line rate is open, and the case stays with the
testbench.

6. Below the density the buffer overflows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As section "Fill bound" states, a far end that sends fewer deletable words
than the minimum density supplies no net deletion, and a faster far end
overflows the buffer (``msg_sas_sparse``, ``msg_sata_sparse``,
``msg_pkt_sparse``). In ``msg_sas_sparse`` the far end sends only data and
gains its lap word, the interval forces an ALIGN in at ``since`` = 7 with six
words in the buffer, and the next word finds it full. With a slower far end
no supply is needed, as the section says (the ``slow`` runs, which in the
pipeline model send no deletable word at all).

7. A deletion after an insertion below the band brings back the forced insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interval rule removes the forced insertion for a far end that keeps only
the interval at the transmitter's rate (``pipe_pkt_interval``), but not for
one that is slower. In ``pipe_pkt_interval_slow`` the far end loses a word,
``BELOW`` starts a packet, and the far end's words keep arriving while the
four ALIGNs go out, so the fill rises from 3 to 8. The far end's skew packet
commits in cycle 73 with a fill of 7, and the data packet behind it commits
in cycle 79 with a fill of 8, which loads ``HIGH``. The skew packet reaches
the head whole at ``since`` = 4, inside ``DEL_OK``, and is deleted. The far
end may send its next one up to 60 dwords after the deleted one, and it has
not come by ``since`` = 60, so ``EXPIRE`` inserts:

.. code-block:: text

   cycle  fill  flags  window          since  phase  decision
      67     3         ^D D D             24      0  (queue full)
      68     4  B      ^D D D             24      0  insert (BELOW of cycle 67)
      73     7         ^D D D D ^S         0      3  insert, skew packet commits
      79     8         D ^S S S            3      3  pass, data packet commits
      80     8  H      ^S S S S            4      0  delete 4
     164     3         ^D D               60      0  insert (EXPIRE), forced

Each step follows the rules. The deletion is what the fill band asks for,
and the insertion is what the interval asks for once the far end's packet is
gone. With a far end that keeps only the interval, deleting its skew packet
at ``since`` = *k* lets the line see up to *k* + ``LIMIT`` - 4 dwords
without one. Such a far end keeps the line's interval only while none of its
skew packets is deleted, and that needs an insertion below the band never to
lift the fill above ``HIGH``.

``HIGH`` at a packet commit does not remove the finding from the model. The
flag computed every cycle found the fill of 8 just after a commit. The
commit flag finds it in the commit cycle itself, because the overshoot of
the inserted packet is still in the buffer when the far end's skew packet
and the packet behind it join, and the model's fill counts their first three
dwords (section "``HIGH`` at a packet commit"). In the model's entries
ahead the packet that loads ``HIGH`` joins with *E* = 5, which the
specification's *E* > 9 would not take as ``HIGH`` if the model were scaled
exactly. At full size
the commit flag raises the entries ahead that a deletion needs from 6 to 10,
so an insertion below the band must lift *E* from 5 to 10 to bring the
finding back. One inserted packet with one word of jitter from the far end,
or a stale ``BELOW`` in a cycle that commits a packet, still does that. This
was not run at full size. If it happens, every drift of a slower far end
below the band can end in one forced insertion at the set point, the
latency case that the rule was meant to remove.

The deletion wait and the clear of ``HIGH`` under the band (section "The
deletion wait at 22.5 Gbaud") do not change the finding either. The skew
packet is whole in the window when it reaches ``h0``, so the wait plays no
part, and ``HIGH`` is loaded with a fill of 8 in the cycle before the
deletion, so the clear under the band never acts. ``pipe_pkt_interval_slow`` fails as before.

Two changes were tried and neither holds. Refusing a deletion after an
inserted packet until a skew packet of the far end has passed still fails,
because the far end may send two skew packets close together and the second
one is deleted, and the dense faster far end then overflows the buffer. A
band one wider at the top (4 to 8 in the model) still fails, since the fill
then overshoots to 9, and the dense faster far end overflows at the depth of
12. Release 1.3 bounds the overshoot below ``HIGH`` at full size: its
``BELOW`` counts the inserted packet from its start, so the entries ahead
land at 9 or less, and ``HIGH`` needs 10. The first skew packet after an
inserted packet is also kept from deletion (section "Release 1.3 at
22.5 Gbaud"). The scaled model's band is too narrow to show this.

What we had to decide
---------------------

* The decision that starts an inserted packet delivers its first ALIGN and
  sets ``ins`` to 3. ``rot`` advances after the fourth dword, so all four
  carry one number.
* The density is measured between the starts of deletable units: a dword in
  SAS mode, a pair in SATA mode and a control packet of four at 22.5 Gbaud.
* ``tpos`` restarts at 1 after 3, also for the same dword.
* A read in cycle *c* takes the SRAM word as it stands at the edge that ends
  *c*. A read and a write on one address in one cycle would be undefined, so
  the model treats it as an error. It never happens with the full check as
  specified.
* The room flag is a register loaded from the next queue count, so the
  decision reads no compare of its own.
* The SATA far end sends no NOTIFY, since SATA has none. The specification
  counts NOTIFY as ``skew`` in every mode, so a NOTIFY would reset ``since``
  in SATA mode without an ALIGN pair. We suggest setting ``skew`` only for
  ALIGN in SATA mode.
* A faster far end gains one word a lap of the write counter, far more than
  +200 ppm, to reach the bound in few steps. The deletion supply stays 1.5 to
  3.3 times that gain, around the 2.4 of section "Fill bound".
* The interval rule's margins are counted in packets and kept at full size
  (section "The interval rule at 22.5 Gbaud"). ``NEXT_PLAIN`` is computed
  exact in the cycle that uses it, as the other flags are, which is what the
  registered flag computed a cycle ahead gives.
* The deletion wait reads ``h0.skew`` for ``h0.del``, since at 22.5 Gbaud
  every skew packet of the model's far end is deletable, as in the deletion.
  The clear of ``HIGH`` under the band is applied after the deletion and
  commit terms, which cannot load it from such a fill anyway.
* With ``BELOW`` and an empty window the rule inserts without asking the
  rev B exception, because there is no ``h0`` to read. Rev B defers an
  insertion on ``NEXT_PLAIN`` but never one on ``EXPIRE``, so it keeps one
  packet of deferral room.
* A far end that keeps the interval is one whose skew packets start at most
  ``LIMIT`` / 4 packets apart. Slower forms lose a word in 16 or in 40
  requests. At one word in 4, as in the other slow runs, an insertion below
  the band comes so often that the far end's packet never reaches the head
  at ``since`` = 60, so that setting would show nothing.

What the models leave out
-------------------------

* The real sizes: 64 entries, ``LIMIT`` of 2,048 and 256, margins of 16 in
  SAS and SATA mode.
* Dword values. Words carry only their class (data, deletable, ``tpos``,
  packet start) and a sequence number. ``TRIPLE_VALUE`` and ``TRIPLE_MASK``
  are replaced by the far end's choice of class.
* ``rot``, except in ``pipe_pkt_fix``. No rule reads it, so it only multiplies
  the states by four.
* The 8b/10b encoder, the 128b/150b packer and its bit buffer, and the PHY
  gearboxes. An underrun is reported when a request finds the queue empty.
* Resets, lane disable, rate changes and register accesses.
* The whole-packet write side and the ``rejoin`` mark at 22.5 Gbaud, with
  the wait for an empty buffer after a word without lock, the insertion at
  the mark and its exclusion from the deletion. The pipeline window takes
  words as they are written.
* Triple primitives in SATA mode and broken triples.
* Jitter beyond one word (pipeline) or two (messages), and request rates
  above two in three cycles except in the runs that name them.
* The transmit queue in ``fill``. The specification's ``fill`` also counts
  the buffered dwords waiting in the queue, up to three (two at 22.5 Gbaud),
  while the models' fill ends at the window, so their flags see that many
  dwords less.
* Latency.
* The interval rule in the message model, which keeps the release 1.1 rule at
  22.5 Gbaud. The packer model needs no change, because it lets a due
  insertion come at any packet start, which covers the new rule.
* An interval far end that is faster, which overflows for want of deletions
  as ``msg_pkt_sparse`` does, and slower ones other than by a word in 16
  and in 40.

Cases for the testbench
-----------------------

Each counterexample is a case. The cases of findings 1 to 3 expect the
specification as it is today and change with it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - setup
     - expected
   * - packet deletion rhythm
     - 22.5 Gbaud, far end 200 ppm fast, one all-ALIGN control packet in
       every second to fourth packet, PHY at its line rate
     - as specified: no net deletion and ``TX_OVERFLOW`` after about 0.4 ms.
       With the fix: fill bounded, deletions counted by ``TX_DELETE``
   * - deletion from a full window
     - as above, with a PHY pause of three cycles just before a deletable
       packet reaches the head
     - as specified: ``TX_DELETE`` of four followed at once by
       ``TX_INSERT`` of four. With the fix: no insertion
   * - rev B deferral at fill 3
     - 22.5 Gbaud, rev B, far end slightly slow, a run of one triple primitive
       over three packets, the far end late by two dwords at a packet start
       with fill 3
     - as specified: a decision that delivers nothing in mid-packet, and
       ``TX_UNDERRUN`` if the packer runs dry. With ``NEAR_EMPTY`` at fill 3:
       an insertion instead
   * - overflow in packet mode
     - 22.5 Gbaud, far end fast with no deletable packets
     - ``TX_OVERFLOW``, then check whether later packets keep their framing
   * - full-rate underrun
     - 8b/10b SAS, a request every cycle from reset, deletable dwords from the
       far end
     - ``TX_UNDERRUN`` and ALIGN(0) after the first deletion above the set
       point, nothing lost or reordered
   * - two in three underrun
     - as above at two requests in three cycles, three deletable dwords in a
       row
     - ``TX_UNDERRUN`` once the queue is drained
   * - queue after a packet deletion
     - 22.5 Gbaud, a deletable packet at the head at fill 10
     - no ``TX_UNDERRUN`` from the packer
   * - deletion wait
     - 22.5 Gbaud, far end 100 ppm fast, three ALIGN packets in a row with
       ``HIGH``, the third reaching ``h0`` with one to three words in the
       window, PHY at its line rate
     - ``TX_DELETE`` of four after a wait of up to three cycles, the fill
       bounded, no ``TX_UNDERRUN`` from the packer (not model-checked at
       the line rate)
   * - sparse far end
     - each mode, far end fast, deletable words below the density
     - ``TX_OVERFLOW``, with the interval and pairs kept
   * - interval far end
     - 22.5 Gbaud, one ALIGN packet in every 2,048 dwords, as late as
       ``since`` 2,044, far end at the transmitter's rate
     - release 1.1: an inserted packet at ``since`` 2,032 in every interval.
       With the interval rule: no ``TX_INSERT``
   * - deletion after an insertion below the band
     - as above with the far end slightly slower and one word of jitter,
       its ALIGN packet early in the interval after a ``BELOW`` insertion
     - with the interval rule and ``HIGH`` at a packet commit as modelled:
       ``TX_DELETE`` of four, then one inserted packet at ``since`` 2,044
       (finding 7). As specified, no ``TX_DELETE`` unless *E* passes 9 at
       the commit of the ALIGN packet or the packet behind it
   * - far end that stops at 8b/10b
     - SAS and SATA at 8b/10b, the far end stops with the buffer near its
       set point, and another source is selected thousands of cycles later
     - release 1.2: the last dwords wait for good and go out ahead of the
       new source's stream. With the head wait: each dword presented within
       17 *E* + 22 requests of its write, none after the new source's first
