Rev B: the ECO on the routed partition
======================================

The rev B rule (Lane core interface, section "Decision") was applied to the
routed rev A partition of commit 5e31039 by ``make eco``. Its RTL change
(``eco/rtl.patch``) adds seven registers a lane and masks the loop flags
``BELOW`` and ``DUE`` in two kept nets, so that the layout changes only at
those two points and at the new registers.

E1: first netlist patch (not committed)
---------------------------------------

The first patch reused every rev A net that random simulation showed equal
to a net of the rev B netlist, instead of copying its cone. Sign-off's
``equiv`` and ``rtl`` checks then failed on 19 registers. Random stimulus had paired nets that agree on every simulated cycle but not
in every state. ``scripts/eco_patch.py`` now proves each candidate equal with
an SMT solver before it reuses a net, and copies the cone otherwise: of 199
candidates, 162 were proved and 37 rejected.

E2: the ECO as committed (commit 05bf10c)
-----------------------------------------

.. code-block:: text

   new registers: 28 (u_lane_0 7, u_lane_1 7, u_lane_2 7, u_lane_3 7)
   copied cells: 170, new nets: 198, rev A nets used as they are: 146
   moved readers: 14
   cells left without readers: 0
   added and moved: 201 of at most 336 (1% of rev A's cells): PASS
   transmit loop setup slack at SS: 126.3 ps before, 106.5 ps after

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added (28 flops, 170 gates, 3 hold buffers)
     - 201
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets routed again (285 with changed pins)
     - 525
   * - allowance, 1% of 33,655 rev A instances besides fill
     - 336

Each new flop sits on the clock leaf of its lane's elastic buffer and joins
a scan chain of its lane, seven in each of the four chains (1,301 flops each
after the ECO). Three hold buffers went on new paths that had 2.8 to 8.7 ps
of hold at FF. A partial sign-off of the rev B partition (frozen, equiv, rtl,
structure, placement, routing, slack) passed every check, with the frozen
check's exceptions covering the 28 new flops.

The rev B top
-------------

The top is frozen: rev B's top is rev A's routed top, read again with the
rev B partition's abstract and written unchanged, and its GDS is merged again
with the rev B partition. The sign-off command's frozen check stops on it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The command takes a final layout equal to its start as a configuration
error, while here it is the intended result. The check and the ECO goals
that depend on it stand in signoff/pending as ``tool:`` rows, and the own
check ``own-eco-top-frozen`` compares the rev B top's DEF with rev A's line
by line and its netlist statement by statement. Pointing the check at rev
A's netlist instead would pass, but would leave placement, pins and wiring
unchecked by the command, so it was not done.

Rev B bench
-----------

The sign-off command accepts at most twelve runs a level, and rev A has
twelve, so each of the five directed rev B runs shares an entry with a short
rev A run (``+test=lanes+eco_defer`` runs both in turn). Every entry runs
with the rule on (``+eco=1``).

.. list-table::
   :header-rows: 1

   * - entry
     - case
     - counted per lane
   * - ``lanes+eco_defer``
     - SAS 8b/10b, BELOW and DUE insertions deferred past a triple
     - 8 BELOW, 1 DUE
   * - ``ready+eco_near_empty``
     - 22.5 Gbaud, insertion at ``NEAR_EMPTY`` not deferred
     - 358 deferrals, 65 insertions
   * - ``cfg+eco_expire``
     - 22.5 Gbaud, insertion at ``EXPIRE`` not deferred
     - 8 deferrals, 2 insertions
   * - ``trace+eco_sata``
     - SATA lanes insert at a triple, SAS lanes beside them defer
     - 14 and 7
   * - ``resets+eco_packet``
     - 22.5 Gbaud, triples spread over three packets
     - 9 to 22 BELOW, 4 DUE

Each directed entry fails on the rev A RTL and passes on rev B. At 8b/10b
neither exception can be reached: a triple's first dword passes only at a
fill of 8 or more, and a deferral lasts at most two dwords, so ``since``
stays at or below 2,034. Run on scratch configurations with both patches,
coverage was 100% of lines and branches at both levels and every mutant was
caught (quad 30 of 30 and 20 of 20 control, top 30 of 30 and 20 of 20); the
mutant in ``last_dword`` that rev A could only catch through the register
file's model is caught in rev B by ``lanes+eco_defer``. The full figures of
rev B are those of S8 and S9 (runs/signoff.rst).

Found while writing these runs, and not fixed in release 1.0:

- At 22.5 Gbaud the packer pops a dword only while it holds fewer than 64
  bits, and a PHY request takes 40 bits in the same cycle. Two requests in
  consecutive cycles that start with 64 to 79 bits leave the second one short,
  and zero padding lands inside a packet. A request pattern of 51 in 100
  cycles underran twice in 200 cycles. The specification, the model and the
  RTL agree, so the bench cannot see it, and the rev A runs use request
  patterns (225 in 440, and 1 in 2) that do not meet it.
- With the rule on at 22.5 Gbaud, ``EXPIRE`` is read only at packet starts
  and ``since`` moves by four, so a run of packet starts inside triples can
  put an insertion at ``since`` 2,047 to 2,050: up to two dwords past the
  2,048-dword interval.
- A SATA lane forced to rate 4 is not specified. The RTL never applies the
  rule there and the model does; no run sets it.
