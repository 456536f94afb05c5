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

E3: the hold with an empty window (release 1.4)
-----------------------------------------------

The rev B hold now also reads ``triple_open`` while the window is empty
(Design review, X1). The patch adds ``triple_open``, one flop a lane, and
the ECO was made again from the routed rev A partition of release 1.3 by
``make eco``. Three forms were laid out.

The first chose between ``triple_open`` and ``h0``'s triple bit in the
loop by the window count, and also held the insertion on an empty window at
8b/10b. The ECO (not committed) closed the loop at -27.5 ps at SS:

.. code-block:: text

   transmit loop setup slack at SS: 113.0 ps before (u_lane_3.u_tx.u_elastic.fill[6]$_DFF_P_/D), -27.5 ps after (u_lane_2.u_tx.u_elastic.high$_DFFE_PP_/D)

Its worst path started at ``window_count[0]``, whose output drives 15 loads
(114 ps), and went through the select and three new gates into ``DUE``'s
mask. The second form (commit ad3f61b) loads ``triple_open`` into ``h0``'s
triple bit when the window is left empty, on the window's own next-state
logic, so the hold reads flops only. Synthesis then mapped
``window_count[0]`` without its enable, and the netlist patch failed on a
rev A register that it could not find by name. The patch now gives such a
register its rev A name, since the name before the cell type is that of the
same RTL register. That ECO added 328 cells and kept the loop at +74.5 ps,
but sign-off's ``rtl`` check found 585 registers whose next states differ
from the RTL (runs/signoff.rst, S42). The netlist patch carries a change of
rev A logic only through the kept nets ``below_loop`` and ``due_sas_loop``
and the new registers, and the 8b/10b hold changed the decision's shared
insertion term, which is neither.

The committed form drops the 8b/10b part, so every change reaches the loop
through the two kept nets and the new triple bits:

.. code-block:: text

   new registers: 32 (u_lane_0 8, u_lane_1 8, u_lane_2 8, u_lane_3 8)
   copied cells: 225, new nets: 257, rev A nets used as they are: 158
   rev A nets that simulate alike: 204 tried, 168 proved equal
   register u_lane_0.u_tx.u_elastic.window_count[0]$_DFF_P_ takes its rev A name u_lane_0.u_tx.u_elastic.window_count[0]$_DFFE_PP_
   added and moved: 257 of at most 340 (1% of rev A's cells): PASS
   transmit loop setup slack at SS: 113.0 ps before (u_lane_3.u_tx.u_elastic.fill[6]$_DFF_P_/D), 98.3 ps after (u_lane_3.u_tx.u_elastic.since[7]$_DFFE_PP_/D)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (S34)
     - second form (S41, S42)
     - committed form
   * - cells added (flops, gates, hold buffers)
     - 198 (28, 170, 0)
     - 328 (32, 293, 3)
     - 257 (32, 225, 0)
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again (with changed pins)
     - 521 (274)
     - 716 (327)
     - 595 (296)
   * - loop slack at SS, ECO stage
     - +91.3 ps
     - +74.5 ps
     - +98.3 ps

The requirements' estimate of about 120 gates and 8 flops is exceeded, as
it was before. The project's equivalence script, which CI runs on the
placed netlist, was also run on the routed rev B netlist of the committed
form and came out inconclusive: it found no relation between the registers
without a named reset, and listed the SRAM pins among the points that
differ. It was not run on rev A's routed netlist for comparison, so the
sign-off checks ``equiv`` and ``rtl`` are the judges. Its equivalence with the RTL and the sign-off figures of the committed
form are in runs/signoff.rst (S43 to S45).

E4: a patch synthesized for area (release 1.4, not committed)
--------------------------------------------------------------

The rev B partition's routed utilization is 52.55%, 0.05 points above the
band, on rev A's frozen outline (4,655.9 um2 of cells in 8,859.1 um2; the
band ends at 4,651.0 um2). The ECO adds only the patch's cells, with no
hold or repair buffers in E3, so the patch's cell area decides the figure.
Of its 32.95 um2, the 32 new flops take 11.66 um2 and the 225 gates
21.29 um2, and the gates are nearly all of the smallest drive that the
library has.

As a third attempt the rev B partition was synthesized in a scratch copy of
commit 4742766 whose synthesis script asked for an area goal in place of
the default one (not committed), and the netlist patch was worked out
against the same routed rev A netlist of the clean run, without layout:

.. code-block:: text

   synthesis, area goal: 29078 cells, area 4802.9 (default goal: 28916 cells, area 4797.1)
   new registers: 32 (u_lane_0 8, u_lane_1 8, u_lane_2 8, u_lane_3 8)
   copied cells: 218, new nets: 250, rev A nets used as they are: 151

.. list-table::
   :header-rows: 1

   * - patch
     - cells added
     - cell area added
     - routed utilization
   * - committed (default goal, E3)
     - 257
     - 32.95 um2
     - 52.55%
   * - area goal
     - 250
     - 32.16 um2
     - 52.55% (4,655.1 um2), estimated from the patch

The area goal saves 0.8 um2 of the 4.9 um2 that the band needs, so it was
not laid out. The rest would have to come from the flops, and the rule needs
the triple bit in each of the five window places besides ``near_empty``,
``expire_sas`` and ``triple_open``. The miss stays listed in signoff/pending
with the figure of E3.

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
