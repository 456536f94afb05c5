Transmit loop closure
=====================

The insert/delete decision of ``tx_elastic`` is a loop of one cycle: the
decision of cycle *c* sets the head window, the fill, the interval and
rotation state and the next read pointer that the decision of cycle *c* + 1
reads. A slip of one cycle would misorder primitives, so the loop cannot be
pipelined. The requirements put it near two thirds of the 909 ps period
before wire, and the plan asks rev A to close it after routing with at least
60 ps of setup slack at SS, because the ECO adds a gate level to it.

How it was closed
-----------------

The RTL takes every late signal out of the loop's first half.

- The loop reads flops only. ``ABOVE``, ``HIGH``, ``BELOW`` and ``NEAR_EMPTY``
  are compared from the fill of the cycle before, and ``DUE``, ``EXPIRE`` and
  ``DEL_OK`` are computed one delivered dword ahead, so each is one register
  bit when the decision reads it. The head wait of 8b/10b enters ``BELOW``'s
  register, behind the decision, and adds no gate to the decision itself.
- The insert and delete terms of each mode are disjoint by construction
  (``BELOW`` never holds with ``ABOVE``, nor ``DUE`` with ``DEL_OK``), so they
  need no priority chain. A pass and a one-word deletion both pop one word,
  so the pop does not wait for the deletion terms.
- Each window slot has a candidate for each pop amount, built from flops
  only (the word behind it, or the word arriving from the SRAM), and the pop
  of one word, the latest signal, selects last.
- The dwords themselves do not enter the loop. They wait in a ring of five
  words with a one-hot head, the loop moves only four class bits a slot, and
  the inserted ALIGN and its parity bits are ready before the decision, so the
  coder picks one of two words late.

Placement keeps the loop short without a fence. Global placement is timing
driven at a target density of 0.65, and the loop's registers and gates
gather beside their lane's SRAM read pins. The clock tree stage checks that
every lane keeps a leaf among the loop's registers with room for the ECO's
flops, so rev B adds no clock buffer.

Slack
-----

``make loop-paths`` times the routed partition of each revision at SS with
the parasitics of its views, and reports the worst paths that end in a
register of ``tx_elastic`` (``build/loop/revA.rpt`` and ``revB.rpt``).

.. list-table::
   :header-rows: 1

   * - revision
     - worst loop path
     - setup slack at SS
   * - rev A (commit 5e31039)
     - ``u_encode.queue_count[1]`` to ``u_elastic.fill[6]``, lane 1
     - +126.4 ps
   * - rev B (ECO of commit 05bf10c)
     - ``u_oob.rate[0]`` to ``u_elastic.since[7]``, lane 1
     - +107.3 ps

Rev A's worst loop path is the fill update. The queue count gives the
number of buffered dwords that the coder takes, which a chain of full adders
subtracts from the fill before the fill is compared and stored:

.. code-block:: text

   189.4 ^ u_lane_1.u_tx.u_encode.queue_count[1]$_DFF_P_/CLK
   274.3 ^ u_lane_1.u_tx.u_encode.queue_count[1]$_DFF_P_/QN
   483.9 ^ _31134_/CON (FAx1_ASAP7_75t_L)
   708.5 v _31169_/SN (FAx1_ASAP7_75t_SL)
   910.5 v u_lane_1.u_tx.u_elastic.fill[6]$_DFF_P_/D
   126.4   slack (MET)

In rev B the masked flags ``below_loop`` and ``due_sas_loop`` add a gate to
every insertion, and the worst loop path ends in the interval count. It starts
at the receiver's rate, which the transmit half compares with its registered
copy: a change resets the transmit half at the end of the cycle in which it is
seen (Lane core interface, section "Speed negotiation tracking"), so the
compare meets the decision in the reset term of ``since``:

.. code-block:: text

   189.8 ^ u_lane_1.u_rx.u_oob.rate[0]$_DFF_P_/CLK
   474.0 v remap2287/Y (OR4x2_ASAP7_75t_L)
   727.8 ^ _48952_/Y (AO21x1_ASAP7_75t_L)
   922.1 ^ u_lane_1.u_tx.u_elastic.since[7]$_DFFE_PP_/D
   107.3   slack (MET)

The same path had +130.4 ps in rev A, so the ECO cost it 23 ps, within the
60 ps that rev A kept for it.

What limits it now
------------------

Two paths set the loop: the fill update through the adder chain, and the
rate compare that resets the transmit half, which meets the decision in the
synchronous reset of the loop's registers. The rate is static while a lane
carries traffic, but the timer cannot know that, and the project takes no
exception for it. A further gain would come from a fill kept one cycle ahead,
so that the adder chain leaves the loop, or from a transmit reset taken one
cycle after the rate changes, which the specification would have to allow.

Release 1.1
-----------

Release 1.1 fixes the 22.5 Gbaud framing on the write side (Lane core design
review, row R15), so the decision itself is unchanged. The other fix that the
review offered, realigning in the decision, would add the head window's
packet start bits to the insertion and deletion terms of every cycle. It was
not built or placed, because the write-side fix adds no term to the loop.
The fill now adds a whole packet when its fourth word is written. The
loop's worst path in rev A runs from the transmit queue's count, which says
whether a passed dword leaves the fill, into the fill's own update
(``make loop-paths`` on the routed partitions, SS, at commit 33e023b):

.. code-block:: text

   u_lane_2.u_tx.u_encode.queue_count[1]$_DFF_P_/CLK
   u_lane_2.u_tx.u_elastic.fill[5]$_DFF_P_/D
   112.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.0
     - release 1.1
   * - rev A, transmit loop at SS
     - +126.4 ps
     - +112.3 ps
   * - rev B, transmit loop at SS
     - +107.3 ps
     - +100.9 ps

Rev A keeps more than the 60 ps that the plan holds for the ECO, and the ECO
took 11 ps of it (183 cells added, none moved, 496 nets routed again). An
earlier 1.1 build (commit 632e093, with the partition's outline still sized
from its cells) gave +107.6 ps in rev A and +86.8 ps in rev B, and one in
which the fill counted every written word (commit c7f1c78) gave +109.6 ps in rev A but only +18.8 ps in rev B, because its synthesis had left
an AND5x1 and an INVx1 with ten loads each on the path that the rev B hold
term joins, and the ECO stage resizes no cell. The margin of rev B therefore
depends on how synthesis happens to build the decision, and the ECO stage
could upsize such cells within its allowance if a later build needs it.

Release 1.3
-----------

Release 1.3 mends faults of 1.2 at the ports and changes the decision's flags (the inserted
dwords still owed in ``BELOW``, ``refill``, ``far`` and ``head_wait``).
Rev A's worst loop path is still the fill update through the adder chain,
now starting at the fill itself. In rev B it runs from the window count
through the ECO's ``due_sas_loop`` into ``HIGH`` (``make loop-paths`` on
the routed partitions, SS, clean build of commit cce252c):

.. code-block:: text

   rev A  u_lane_1.u_tx.u_elastic.fill[4]$_DFF_P_/CLK
          u_lane_1.u_tx.u_elastic.fill[6]$_DFF_P_/D
          114.8   slack (MET)
   rev B  u_lane_2.u_tx.u_elastic.window_count[0]$_DFFE_PP_/CLK
          u_lane_2.u_tx.u_elastic.high$_DFFE_PP_/D
          104.5   slack (MET)

Rev A keeps more than the 60 ps that the plan holds for the ECO, and the
ECO takes 10 ps of it, against 11 ps in release 1.1.

Release 1.4
-----------

Release 1.4 changes only rev B, whose hold also reads ``triple_open`` while
the window is empty at 22.5 Gbaud. Rev A's loop is that of release 1.3. A
first form of the change chose between ``triple_open`` and ``h0``'s triple
bit in the loop by the window count, behind the output of
``window_count[0]``, which drives 15 loads. On the routed rev B partition
that path closed at -13.6 ps (extracted) and -27.5 ps in the ECO stage's own
timing, so the selection moved to the window's next-state logic, which
loads ``triple_open`` into ``h0``'s triple bit when the window is left
empty. The hold then reads flops only, as in release 1.3, and rev B's worst
loop path is the fill update of rev A again (``make loop-paths``, SS, the
build of commit cce252c with the ECO of commit b84eb14):

.. code-block:: text

   rev A  u_lane_1.u_tx.u_elastic.fill[4]$_DFF_P_/CLK
          u_lane_1.u_tx.u_elastic.fill[6]$_DFF_P_/D
          114.8   slack (MET)
   rev B  u_lane_1.u_tx.u_elastic.fill[4]$_DFF_P_/CLK
          u_lane_1.u_tx.u_elastic.fill[6]$_DFF_P_/D
          102.1   slack (MET)

The ECO takes 13 ps of rev A's margin, against 10 ps in release 1.3.

Release 1.5
-----------

Release 1.5 moves the M5 straps of the partition's grid 9 nm east, and both
revisions were laid out again with the RTL of release 1.4. Rev A's worst
loop path now starts at the lane's registered rate, and rev B's is the
same path (``make loop-paths``, SS, the build of commit ec444f7):

.. code-block:: text

   rev A  u_lane_1.u_tx.lane_rate[2]$_DFF_P_/CLK
          u_lane_1.u_tx.u_elastic.fill[6]$_DFF_P_/D
          98.7   slack (MET)
   rev B  u_lane_1.u_tx.lane_rate[2]$_DFF_P_/CLK
          u_lane_1.u_tx.u_elastic.fill[6]$_DFF_P_/D
          95.4   slack (MET)

Rev A keeps more than the 60 ps held for the ECO, and the ECO takes 3 ps of
it.
