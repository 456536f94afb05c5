Sign-off at RTL freeze (commit 9716537)
=======================================

Both levels were rebuilt from the frozen RTL with the partition outline at
52% of its routed cells, and the sign-off command ran in full on each, the
partition first, both modes and all corners. Their figures are recorded in
runs/signoff.csv.

S1: rtmr_quad
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... die_area_um2=10543 core_area_um2=10104 cell_area_um2=4551.8
     power_mw=34.888 setup_slack_ns=0.086848 hold_slack_ns=0.008942
   SIGNOFF PASS rtmr_quad: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup has 86.8 ps at SS and hold 8.9 ps at FF. The static drop is 0.77%
against the partition's 1%, lines and branches are 100% covered, and 100% of
the mutants and 95% of the control mutants were caught.

S2: rtmr_core
-------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (444.22, 147.63) in rtmr_core, ...
   figures: ... setup_slack_ns=0.081223 hold_slack_ns=0.00678 power_mw=160.46
   SIGNOFF FAIL rtmr_core (not signed off): 28 passed; failed: drc

Everything but DRC passed: setup 81.2 ps, hold 6.8 ps, static drop 1.73%
against the top's 2% with the partitions' own power, coverage 100%, and the
bench goals (16,000 dwords per 1,000 cycles, 30 cycles of latency). The six
DRC markers lie where the trace SRAM's top edge (147.84 um) falls inside an
M6 VDD strap of the top's grid. The SRAM grid's M5 straps end at that edge,
so their M5-M6 vias are clipped to the overlap and their M6 shape ends 1 nm
inside the strap, which the deck reads as a bent M6 wire. With the smaller
partition of the earlier runs the edge lay at 143.52 um, between straps.
The fix is to keep the SRAM edges clear of the M6 strap pairs (the straps
repeat every 5.4 um and the SRAMs stand on a 2.16 um grid), which has not
been made yet. The deck ran on 132 of the die's 660 windows, so other
windows were not checked. The miss stands in signoff/pending.

S3: rtmr_core with the M6 straps moved (commit 8f676d3)
-------------------------------------------------------

The top's grid now shifts its M6 pairs in row steps until every SRAM edge
lies at least 0.3 um from them (offset 2.673 um instead of 0.513 um). The
top was routed again (no router violations) and the sign-off command ran in
full once more:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row rtmr_core:drc: remove the row
   figures: ... power_mw=160.61 setup_slack_ns=0.087002 hold_slack_ns=0.00401
   SIGNOFF FAIL rtmr_core (not signed off): 28 passed; failed: drc

The deck found no marker. The only failing item was the pending row that had
listed the six markers, which the command asks to remove, and it was
removed. Every other check passed: setup 87.0 ps, hold 4.0 ps, static drop
1.73%, coverage 100%, all mutants caught. The command has not been run again
since the row went, so no SIGNOFF PASS of the top has been printed yet.

S4 and S5: both levels after synthesis at high effort (commit 5e31039)
----------------------------------------------------------------------

Synthesis moved to high effort (runs/cells.rst), so both levels were built
again from the frozen RTL to GDS and the command ran in full on each, the
partition first:

.. code-block:: text

   SIGNOFF PASS rtmr_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27814 ... setup_slack_ns=0.088147 hold_slack_ns=0.00839 power_mw=34.731
   SIGNOFF PASS rtmr_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=23155 ... setup_slack_ns=0.0632 hold_slack_ns=0.006579 power_mw=159.86

Both levels printed SIGNOFF PASS, the top for the first time. The partition
has 88.1 ps of setup and 8.4 ps of hold, static drop 0.77%, and every mutant
but one control mutant caught (95%). The top has 63.2 ps of setup and 6.6 ps
of hold, and its static drop rose to 1.95% against its 2%. Setup at the top
fell from 87.0 ps (S3) because the worst paths are now the PHY outputs behind
longer hold buffer chains. Both runs read the bench as it stood in the
working tree, with the checks of the settled counting and rate rules being
added, so the bench is judged by S6 to S9.
Both runs recorded their figures in runs/signoff.csv. After the runs the
top's bump list was found to miss nine VDD feed points under the pads at
x = 425 um, which the generated list (scripts/bumps.py) adds.

F1: the frozen check of the rev B top with the current command (commit 36cf3c8)
-------------------------------------------------------------------------------

The command's notes for version 1.6d ask for every ``tool:`` row to be tried
again. Both levels were rebuilt in the working folder from the files that
became commit 36cf3c8, before its pending rows were reworded (the same DEFs
and netlists as S6 and S7), the ECO was applied, and the frozen check of
``rtmr_core_eco`` ran alone, first as committed, then from a scratch copy of
the configuration (not committed) whose start is the rev A top's netlist:

.. code-block:: text

   signoff run signoff/rtmr_core_eco.toml --only frozen
   OPEN  frozen       0 of 1 items passed, 12 s
         error run: frozen.start is the final layout itself [open: tool: ...]

   start = "$base/6_final.v", keep = ["ports", "netlist", "clock_tree"]
   PASS  frozen       3 of 3 items passed, 51 s
         pass ports: 0 changes
         pass netlist: 0 changes
         pass clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0

The rev B top's DEF is byte for byte the rev A top's, which the command
still refuses as a start. A netlist start runs the check, but a netlist shows
no placement, pins, outline or wiring, and gives neither ``cells_moved`` nor
``nets_rerouted``, so the configuration keeps the layout start that the ECO
asks for, and both ``tool:`` rows stay in signoff/pending with this retry
written into their reasons. ``make own-eco-top-frozen`` stands in, as before.

S6 to S9: the final run of both revisions (commit 2976a49)
----------------------------------------------------------

One ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` ran in a fresh clone
of commit 2976a49 with an empty build folder. It built both levels of rev A
from RTL to GDS with the partition's views, applied the ECO and wrote rev B,
ran the command on the four configurations in turn, then the own checks of
both revisions and the bump check. The clone stood beside a copy of the
locked limits, so the lock check compared them. The verdict lines:

.. code-block:: text

   S6 SIGNOFF PASS rtmr_quad: 30 passed; not applicable: frozen, antenna, levels, record
   S7 SIGNOFF PASS rtmr_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
   S8 SIGNOFF PASS rtmr_quad_eco: 31 passed; not applicable: antenna, levels, record
   S9 SIGNOFF OPEN rtmr_core_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record

S9's open items are the two ``tool:`` rows of signoff/pending (F1):

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        3 of 7 items passed, 0 s
           error eco_cells_added_moved: this run measured no figure cells_added; ...
           error cells_removed: this run measured no figure cells_removed; ...
           error cells_resized: this run measured no figure cells_resized; ...
           error eco_nets_rerouted: this run measured no figure nets_rerouted; ...

.. list-table::
   :header-rows: 1

   * - figure
     - S6 rtmr_quad
     - S7 rtmr_core
     - S8 rtmr_quad_eco
     - S9 rtmr_core_eco
   * - setup slack at SS (ps)
     - +88.1
     - +63.2
     - +88.5
     - +63.1
   * - hold slack at FF (ps)
     - +8.4
     - +6.6
     - +8.4
     - +6.5
   * - static IR drop
     - 0.77%
     - 1.95%
     - 0.77%
     - 1.95%
   * - power (mW)
     - 34.73
     - 159.86
     - 34.77
     - 160.00
   * - placed cells of the level
     - 31,991
     - 36,025
     - 32,192
     - 36,025
   * - die area (um2)
     - 10,361
     - 67,381
     - 10,361
     - 67,381
   * - mutants and control mutants caught
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - ECO figures
     -
     -
     - 201 added, 0 moved, removed or resized, 530 nets rerouted
     - not measured (F1)

Every other check passed on all four, DRC and LVS included, and the faults
of each configuration were caught. The bench gives 16,000 transmit dwords per
1,000 cycles and 30 cycles of latency in both revisions, and the control
mutant that rev A could not catch before the bench checked the class bits is
now caught. Rev B leaves the top's figures where they were, to within 0.1 ps
of setup and hold. Its power rises by 0.14 mW, four times the partition's
own rise of 0.035 mW. The
command counts 530 nets routed again in rev B, five more than the ECO
stage's own count (525); which five was not looked into.

The run took 1 hour 44 minutes. Its last line was "signoff: every
configuration and check passed", because SIGNOFF OPEN exits 0; since commit
8e01400 ``make signoff`` reads each verdict from the report and names the
open configurations. The figures of all four went into runs/signoff.csv.
The own checks of the same run are in runs/own_checks.rst.

H1: the hand-off views (commit 2976a49)
---------------------------------------

``make handoff`` ran on the build of the final run and wrote both revisions'
views into ``build/handoff/revA`` and ``revB``, each with a
``sha256sums.txt``:

.. code-block:: text

   rtmr_quad.gds rtmr_core.gds rtmr_quad.lef
   rtmr_quad_ss.lib rtmr_quad_tt.lib rtmr_quad_ff.lib
   rtmr_quad.v rtmr_core.v
   rtmr_quad_ss.spef rtmr_quad_tt.spef rtmr_quad_ff.spef
   rtmr_core_ss.spef rtmr_core_tt.spef rtmr_core_ff.spef
   rtmr_quad_func.sdc rtmr_quad_shift.sdc rtmr_core_func.sdc rtmr_core_shift.sdc
   rtmr_quad_pin_order.txt

Each hand-off SDC was read back alone by the timer on its level's netlist
and SPEF at SS, and gave the same figures as the committed constraints. The
pin order written from each revision's routed partition equals the
committed doc/rtmr_quad_pin_order.txt:

.. code-block:: text

   PASS pin_order_revA: build/handoff/revA/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 88.1 timed_max 11085 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 60.8 timed_max 11913 ...
   PASS pin_order_revB: build/handoff/revB/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 88.6 timed_max 11141 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 60.7 timed_max 11913 ...

The read-back's worst slack is the timer's own on the netlist and SPEF
alone, so it differs slightly from the command's (S7: +63.2 ps). In shift
mode the partition's read-back leaves 5,404 endpoints unconstrained in rev A
and 5,432 in rev B, the same counts as with the committed constraints.

V1: the release bars (commit 2976a49)
-------------------------------------

After the final run, ``signoff run --release`` ran on the same build, one
configuration at a time, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS rtmr_quad: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS rtmr_core: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rtmr_quad_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL rtmr_core_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

Three configurations pass the release bars. The record check, which a
sign-off run with ``--record`` leaves out, ran here and found every figure
within its bound of runs/signoff.csv. The rev B top fails on exactly the two
items that stand as ``tool:`` rows in signoff/pending (F1, S9), since a
release run counts an open item as a failure:

.. code-block:: text

   frozen: error run: frozen.start is the final layout itself
   ERROR goals        3 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

The four runs took 92 minutes, one after another. The release bar therefore
stays open for ``rtmr_core_eco`` until the command can judge a frozen top.

Release 1.1 partition, first sign-off run (S10)
===============================================

The partition of release 1.1 (commit 33e023b, build of that commit in the
working folder, not a clean checkout) was signed off alone with ``make
signoff-rtmr_quad``, without ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   FAIL  record       11 of 16 items passed
           fail bench_rx_to_tx_cycles: 38, recorded as 30 (within 0.6)
           fail synth_cells: 28850, recorded as 27814 (within 556)
   SIGNOFF FAIL rtmr_quad (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every check of the design passes. ``record`` compares the figures with
runs/signoff.csv, which still holds release 1.0's, so it fails on the five
figures that 1.1 moves (latency, cell area, synthesized cells, timed
endpoints and wire length). A run with ``--record`` writes the new figures
and would not fail there. The partition's own goal list does not hold the
latency, which the top's does.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (S6)
     - release 1.1 (S10)
   * - setup slack, SS
     - +88.1 ps
     - +97.5 ps
   * - hold slack, FF
     - +8.4 ps
     - +7.5 ps
   * - IR drop
     - 0.77%
     - 0.77%
   * - die area
     - 10,543 um2
     - 10,543 um2
   * - power
     - 34.73 mW
     - 35.13 mW
   * - mutants, control mutants
     - 100%, 100%
     - 100%, 100%
   * - latency24g
     - 30 cycles
     - 38 cycles

Release 1.1 rev B partition, first sign-off run (S11)
=====================================================

``make signoff-rtmr_quad_eco`` on the same build (commit 33e023b, working
folder, no ``--record``):

.. code-block:: text

   FAIL  bench       run/test=ready+dense24g+eco_near_empty: MISMATCH eco_near_empty cycle 30412: lane 2: no NEAR_EMPTY insertions
   ERROR coverage    the same run does not pass
   ERROR mutants     the same run does not pass with no mutant on
   FAIL  gatesim     the same run, synthesized and final netlists
   FAIL  frozen      placement: 2 changes: _32215_ (removed), _32349_ (removed)
   FAIL  record      1.0's figures
   figures: setup_slack_ns=0.097329 hold_slack_ns=0.006312 cells_added=183 cells_moved=0 nets_rerouted=499

Four of the failures are the one listed miss of record B8 (runs/bench.rst):
the rev B near-empty exception cannot occur at 22.5 Gbaud in 1.1, and its
run fails in every check that runs the bench, so coverage and mutants of rev
B were not measured. The frozen check finds two rev A cells gone, the
inverters on the QN outputs of ``below`` in lanes 1 and 2 (``_32215_`` and
``_32349_``). The ECO moves every reader of ``below`` to ``below_loop`` in
those lanes, and the inverters are then left without a load and dropped when
the netlist is written, which the ECO stage's own count (0 removed) does not
see. In 1.0 a reader stayed on each of them. This is open: the ECO stage
must keep such a cell, or the removal must be listed with its reason.
Timing, DRC, LVS and IR of rev B passed, with setup +97.3 ps, hold +6.3 ps
and IR 0.77%.

Release 1.1 top, sign-off run stopped before its end (S12)
==========================================================

``make signoff-rtmr_core`` on the same build (commit 33e023b) was stopped
after every design check had reported, while the own checks' faults were
still being planted, so ``faults`` and ``record`` did not report:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail rtmr_quad: build/signoff/rtmr_quad/report.json says FAIL
   FAIL  goals        2 of 3 items passed
           fail bench_rx_to_tx_cycles: 38 (at most 36)
   figures: ... die_area_um2=68331 ... power_mw=161.54 ... setup_slack_ns=0.078709 hold_slack_ns=0.004754

``levels`` follows the partition's verdict of S10, which failed only on
``record``. ``goals`` fails on the latency of runs/bench.rst, record B9. All
other checks passed: timing at every corner and mode (setup +78.7 ps, hold
+4.8 ps), DRC, LVS, IR, bench, coverage, mutants and gate-level simulation.
An earlier top run, started while the build was being replaced, was
discarded.

Release 1.1, the clean run of both revisions (S13 to S16)
=========================================================

One ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` ran in a fresh clone
of commit 9e083d3 with an empty build folder, beside a copy of the locked
limits, from 20:19 to 22:24 UTC (2 h 04 min). It built both levels of rev A from RTL to
GDS with the partition's views, applied the ECO and wrote rev B, ran the
command on the four configurations, then the own checks of both revisions
and the bump check. It wrote runs/signoff.csv (commit f3b22a4). With
``--record`` the ``record`` check is not applicable; a plain run counts one
more passed check on each configuration. The verdict lines:

.. code-block:: text

   S13 SIGNOFF PASS rtmr_quad: 30 passed; not applicable: frozen, antenna, levels, record
   S14 SIGNOFF OPEN rtmr_core (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
   S15 SIGNOFF PASS rtmr_quad_eco: 31 passed; not applicable: antenna, levels, record
   S16 SIGNOFF OPEN rtmr_core_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record

S14 and S16 are open on the latency goal, the listed miss of runs/bench.rst
B10 (design review R17), and S16 also on its two ``tool:`` rows (F1):

.. code-block:: text

   S14 OPEN  goals   2 of 3 items passed
           fail bench_rx_to_tx_cycles: 38 (at most 36) [open: 38 cycles in latency24g ...]
   S16 OPEN  frozen  0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   S16 OPEN  goals   2 of 7 items passed
           fail bench_rx_to_tx_cycles: 38 (at most 36) [open: the same latency24g miss ...]
           error eco_cells_added_moved: this run measured no figure cells_added; ...
           (and cells_removed, cells_resized, cells_moved, eco_nets_rerouted)

Every other check passed in all four: timing at every corner and mode, DRC,
LVS, IR, power, bench (16 runs), coverage, mutants, gate-level simulation,
equivalence, the planted faults, and S15's frozen check, which now names
the two QN inverters that the ECO leaves without a load (``_32215_`` and
``_32349_``) with their reason. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rtmr_quad (S13)
     - rtmr_core (S14)
     - rtmr_quad_eco (S15)
     - rtmr_core_eco (S16)
   * - setup, SS (ps)
     - +97.5
     - +78.7
     - +97.3
     - +78.7
   * - hold, FF (ps)
     - +7.5
     - +4.8
     - +6.3
     - +4.7
   * - static IR drop
     - 0.77%
     - 1.74%
     - 0.77%
     - 1.74%
   * - power (mW)
     - 35.13
     - 161.54
     - 35.16
     - 161.68
   * - die area (um2)
     - 10,543
     - 68,331
     - 10,543
     - 68,331
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 100%, 100%
     - 96.7%, 95% (survivors 18 and 91, B10)
     - 100%, 100%
     - 96.7%, 95%
   * - ECO
     -
     -
     - 183 added, 2 removed, 0 moved or resized, 499 nets routed again
     - not measured (``tool:`` row)
   * - latency24g (cycles), at the set point and over the run
     - 38, 38
     - 38, 38 (goal at most 36)
     - 38, 38
     - 38, 38 (goal at most 36)

The figures equal those of S10 to S12 on the build of commit 33e023b, since
no input of the layout changed after it.

V2: the release bars of release 1.1 (commit 9e083d3)
----------------------------------------------------

After S13 to S16, ``signoff run --release`` ran on the same build, one
configuration at a time, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS rtmr_quad: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL rtmr_core (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rtmr_quad_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL rtmr_core_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

``rtmr_core`` fails on the latency goal alone (38, at most 36), and
``rtmr_core_eco`` on the same goal and on its two ``tool:`` rows, which a
release run does not allow to stay open. ``record`` compared the figures
with runs/signoff.csv of commit f3b22a4 and passed.

Release 1.1 with the widened bench, a second clean run (S17 to S20)
===================================================================

One ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` ran in a fresh clone
of commit d3f41d6 with an empty build folder, beside a copy of the locked
limits, from 03:36 to 05:43 UTC (2 h 07 min). Its design inputs are those of
commit 9e083d3, and its bench is that of commit 22d01a5, which gives
``switch24g`` and ``overflow24g`` one lane more each (runs/bench.rst, B11).
The verdict lines, with ``record`` not applicable as in S13 to S16:

.. code-block:: text

   S17 SIGNOFF PASS rtmr_quad: 30 passed; not applicable: frozen, antenna, levels, record
   S18 SIGNOFF OPEN rtmr_core (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
   S19 SIGNOFF PASS rtmr_quad_eco: 31 passed; not applicable: antenna, levels, record
   S20 SIGNOFF OPEN rtmr_core_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record

S18 and S20 are open on the latency goal (38 cycles, at most 36; design
review R17), and S20 also on its two ``tool:`` rows. The frozen check was
tried again with the installed command, signoff 1.6d, and stopped as in F1:

.. code-block:: text

   S20 OPEN  frozen  0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]

Every figure of the S13 to S16 table came out the same (setup, hold, IR
drop, power, die area, coverage, the ECO's counts and the bench's figures),
and runs/signoff.csv, written again by ``--record``, is unchanged. The one
difference is in the mutants of both tops: with the two widened runs every
mutant of the top's draw is caught, 100% of all and of the control set, in
S18 and S20 (96.7% and 95% in S14 and S16). The own checks of both
revisions and the bump check passed with the figures of S13 to S16
(runs/own_checks.rst). After the run, ``make handoff`` on the same build
wrote both revisions' views, each SDC read back alone, and ``make
loop-paths`` gave the transmit loop +112.3 ps in rev A and +100.9 ps in
rev B, as on the build of S13 to S16.

V3: the release bars on the build of S17 to S20 (commit d3f41d6)
----------------------------------------------------------------

After S17 to S20, ``signoff run --release`` ran on the same build, one
configuration at a time, from 05:46 to 07:30 UTC:

.. code-block:: text

   SIGNOFF PASS rtmr_quad: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL rtmr_core (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rtmr_quad_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL rtmr_core_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

The verdicts are those of V2: ``rtmr_core`` fails on the latency goal alone
(38, at most 36), and ``rtmr_core_eco`` on the same goal and on its two
``tool:`` rows. ``record`` compared the figures with runs/signoff.csv and
passed.

Release 1.2, the clean run of both revisions (S24 to S27)
=========================================================

One ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` ran in a fresh clone
of commit 99668ba with an empty build folder, beside a copy of the locked
limits, from 15:31 to 19:54 UTC (4 h 23 min; it exited 2, since three
configurations failed), with the CI run of the same commit
beside it for its first 44 minutes. It built both levels of rev A from RTL
to GDS with the partition's views, applied the ECO and wrote rev B, ran the
command on the four configurations, then the own checks of both revisions
and the bump check. Once ``rtmr_core`` had reported, the clone was moved on
to commit 7a0bc1c, which changes only documents, the Murphi pipeline model
(one function, no change of result) and signoff/pending, so that
``rtmr_quad_eco`` and ``rtmr_core_eco`` read the pending list without the
latency rows. It wrote runs/signoff.csv. With ``--record`` the ``record``
check is not applicable. The verdict lines:

.. code-block:: text

   S24 SIGNOFF PASS rtmr_quad: 30 passed; not applicable: frozen, antenna, levels, record
   S25 SIGNOFF FAIL rtmr_core (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, record
   S26 SIGNOFF FAIL rtmr_quad_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, record
   S27 SIGNOFF FAIL rtmr_core_eco (not signed off): 28 passed; failed: levels; open: frozen, goals; not applicable: antenna, rebuilt, record

S25 fails on one item, the pending row of the latency goal that the
design no longer needs:

.. code-block:: text

   S25 FAIL  goals   3 of 4 items passed
           fail pending/bench_rx_to_tx_cycles: nothing fails under the pending row rtmr_core:goals:bench_rx_to_tx_cycles: remove the row

The goal itself passed (``bench_rx_to_tx_cycles`` 30, at most 36). The row
was taken out in commit 7a0bc1c, after the run had read it; the top of rev A
was not run again with the new list before the release run, so it is not
signed off in this run.

S26 fails on its frozen check, whose list of allowed changes was still
release 1.1's:

.. code-block:: text

   S26 FAIL  frozen  4 of 7 items passed
           fail clock_tree: 20 changes: u_lane_0.u_tx.u_elastic.window[0][5]$_DFF_P_ (added), ... and 15 more
           fail placement: 1 changes: _32502_ (removed)
           fail listed: 3 frozen.except names that match no change: u_lane_*.u_tx.u_elastic.window[*][4]$_DFFE_PP_, _32215_, _32349_

Release 1.2 puts the ``rejoin`` mark at bit 4 of the window slots, so the
rev B triple bit is bit 5, and the ECO now leaves one inverter without
readers (``_32502_``, named by the ECO stage's report) instead of 1.1's
two. Commit bd7ee7a gives the list those names with the reason; run F2
below shows the frozen check passing with it on the same build. Every
other check of S26 passed. S27 fails ``levels`` on S26's verdict and stays open on its two ``tool:`` rows: the frozen check stops with the same message as in F1 with signoff 1.6d, and the ECO goals read figures that only that check measures. Every other check of S27 passed. The own checks of both revisions and the bump check passed (runs/own_checks.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - rtmr_quad (S24)
     - rtmr_core (S25)
     - rtmr_quad_eco (S26)
     - rtmr_core_eco (S27)
   * - setup, SS (ps)
     - +69.3
     - +82.7
     - +69.2
     - +82.7
   * - hold, FF (ps)
     - +10.0
     - +6.9
     - +9.7
     - +6.9
   * - static IR drop
     - 0.77%
     - 1.73%
     - 0.77%
     - 1.73%
   * - power (mW)
     - 34.81
     - 160.09
     - 34.84
     - 160.23
   * - die area (um2)
     - 10,543
     - 68,331
     - 10,543
     - 68,331
   * - placed cells, cell area (um2)
     - 32,837, 4,568.0
     - 34,338, 4,552.6
     - 33,024, 4,593.4
     - 34,338, 4,552.6
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 100%
     - 100%, 95%
     - 100%, 100%
   * - ECO
     -
     -
     - 188 added, 1 removed, 0 moved or resized, 489 nets routed again
     - not measured (tool: row)
   * - latency24g at the set point and over the run, latency24g_gap forced
       case (cycles)
     - 30, 30, 38
     - 30, 30, 38
     - 30, 30, 38
     - 30, 30, 38

F2: the frozen check of the rev B partition with the list of bd7ee7a
--------------------------------------------------------------------

On the build of S24 to S27, with the clone moved on to commit bd7ee7a,
``signoff run signoff/rtmr_quad_eco.toml --only frozen --out
/var/cache/rtmr/sig/qe_frozen`` ran while S27 was running:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 123 s
   SIGNOFF PARTIAL rtmr_quad_eco (not signed off): 1 passed; not run: lock, design, bench, ...

A partial run signs nothing off; the whole rev B partition was not run
again with the new list before the release run.

Release 1.2, the release run of both revisions (S28 to S31)
===========================================================

One ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--release`` ran in a fresh
clone of commit 58cf8c3 with an empty build folder, beside a copy of the
locked limits, from 20:58 UTC on 24 December to 01:12 UTC on 25 December (4 h 13 min; it exited 2 on the rev B
top's verdict). Commit
58cf8c3 has the design inputs of 99668ba (RTL, constraints, flow, floorplan
and ECO patch). Since then only the pending list (7a0bc1c), the rev B
partition's frozen exceptions (bd7ee7a), run records and CI have changed.
The run built both levels of rev A from RTL to GDS with the partition's
views, applied the ECO and wrote rev B, ran the command with ``--release``
on the four configurations, then the own checks of both revisions and the
bump check.

A release run is a whole sign-off run with the release bars on. Every check
runs, an open item fails instead of leaving the verdict OPEN, and the
``record`` check compares every figure with runs/signoff.csv. The command
refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"), so this run reads
the record that S24 to S27 wrote on commit 99668ba and writes none. A first
start with both options stopped on that message and was discarded. The
verdict lines:

.. code-block:: text

   S28 SIGNOFF PASS rtmr_quad: 31 passed; not applicable: frozen, antenna, levels
   S29 SIGNOFF PASS rtmr_core: 31 passed; not applicable: frozen, antenna, rebuilt
   S30 SIGNOFF PASS rtmr_quad_eco: 32 passed; not applicable: antenna, levels
   S31 SIGNOFF FAIL rtmr_core_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

Every figure came out as in S24 to S27, and the ``record`` check passed on
all four (18, 19, 20 and 19 items). The rev A top and the rev B
partition, which failed in S25 and S26 on the stale pending row and on 1.1's
frozen exceptions, pass. The rev B top fails on exactly its two ``tool:`` rows,
since a release run counts an open item as a failure. The frozen check
stops with the message of F1 and F3, and the four ECO goals that read its
figures find none:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 32 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        3 of 7 items passed, 0 s
           error eco_cells_added_moved: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s

Every other check of S31 passed, ``levels`` included, which reads S30's
PASS. The own check ``own-eco-top-frozen`` stands in for the two rows
(runs/own_checks.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - rtmr_quad (S28)
     - rtmr_core (S29)
     - rtmr_quad_eco (S30)
     - rtmr_core_eco (S31)
   * - setup, SS (ps)
     - +69.3
     - +82.7
     - +69.2
     - +82.7
   * - hold, FF (ps)
     - +10.0
     - +6.9
     - +9.7
     - +6.9
   * - static IR drop
     - 0.77%
     - 1.73%
     - 0.77%
     - 1.73%
   * - placed cells, cell area (um2)
     - 32,837, 4,568.0
     - 34,338, 4,552.6
     - 33,024, 4,593.4
     - 34,338, 4,552.6
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 100%
     - 100%, 95%
     - 100%, 100%
   * - ECO
     -
     -
     - 188 added, 1 removed, 0 moved or resized, 489 nets routed again
     - not measured (tool: row)
   * - latency24g at the set point and over the run, latency24g_gap forced
       case (cycles)
     - 30, 30, 38
     - 30, 30, 38
     - 30, 30, 38
     - 30, 30, 38

The surviving control mutant of both partitions is mutant 105, the clear
term of ``HIGH``. The bench run ``pairs24g`` that catches it came after this
run's commit (runs/bench.rst, B18). The command's mutation check with it is
run C1 below.

H2: the hand-off views of release 1.2 (commit 58cf8c3)
------------------------------------------------------

``make handoff`` ran on the build of S28 to S31 while S30 and S31 were
running (rev A first, then both). It wrote the same set of files as H1 into
``build/handoff/revA`` and ``revB``, each with a ``sha256sums.txt``, and
exited 0:

.. code-block:: text

   PASS pin_order_revA: build/handoff/revA/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 69.1 timed_max 11193 ...
   PASS sdc_rtmr_quad_shift: read back alone, TIMING unconstrained 5460 worst_max 4765.1 timed_max 857 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 82.8 timed_max 11961 ...
   PASS sdc_rtmr_core_shift: read back alone, TIMING unconstrained 0 worst_max 691.1 timed_max 11961 ...
   PASS pin_order_revB: build/handoff/revB/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 65.8 timed_max 11249 ...
   PASS sdc_rtmr_quad_shift: read back alone, TIMING unconstrained 5488 worst_max 4765.4 timed_max 857 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 82.8 timed_max 11961 ...
   PASS sdc_rtmr_core_shift: read back alone, TIMING unconstrained 0 worst_max 691.1 timed_max 11961 ...

The rev B partition reads 65.8 ps in the timer alone against the command's
+69.2 ps (S30). The rev B top keeps the rev A database, so its read-back
equals rev A's.

F3: the rev B top's tool: rows with the installed command (commit bd7ee7a)
--------------------------------------------------------------------------

The command's notes ask for every ``tool:`` row to be tried again. Before
S28, ``signoff run signoff/rtmr_core_eco.toml --only frozen,goals`` ran on
the build of S24 to S27 (signoff 1.6d, the installed version). The frozen
check stopped as in F1:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 34 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        0 of 7 items passed, 0 s
   SIGNOFF PARTIAL rtmr_core_eco (not signed off): 0 passed; open: frozen, goals; ...

Both rows stay in signoff/pending, and the own check ``own-eco-top-frozen``
stands in for them.

C1: the function checks with pairs24g (commit d462ae4)
------------------------------------------------------

Commit cfcf5b1 adds the bench run ``pairs24g`` (runs/bench.rst, B18) and
d462ae4 gives it to the rev B entries. Neither changes a design input, so
the layouts of S28 to S31 stand. CI ran on a fresh clone of d462ae4 with an
empty HOME while S29 and then S30 were running, from 22:52 to 23:20 UTC (28 min 4 s with
the new parallel make), and passed. It ran again on a fresh clone of the
same commit with the machine otherwise idle, from 01:15 to 01:48 UTC, and
passed in 32 min 46 s. In both runs the longest single step was the
compile of each level's mutated bench inside the command. Its function checks (lock, design,
bench, coverage, mutants) catch every drawn mutant at both levels:

.. code-block:: text

   ci_rtmr_quad mutants, all:     100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   ci_rtmr_quad mutants, control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   ci_rtmr_core mutants, all:     100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   ci_rtmr_core mutants, control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   ci: pass

The same checks of the rev B partition, ``signoff run
signoff/rtmr_quad_eco.toml --only design,bench,coverage,mutants -j 4``, ran
on a clone of d462ae4 with the ECO sources applied, beside S30 and S31:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL rtmr_quad_eco (not signed off): 4 passed; ...

with 30 of 30 and 20 of 20 mutants caught, against 19 of 20 control
mutants in S30. These are partial runs and sign nothing off. The whole
configurations were not run again on d462ae4.

F4: the rev B top's goals under one pending row a goal (commit 8dd1e81)
------------------------------------------------------------------------

The pending row of the rev B top's goals had the item ``*``, so it also
covered the three goals that the rev B top takes from the rev A limits
(latency, throughput and die area). A miss of any of them on rev B would
have ended OPEN under a ``tool:`` reason. The row is now four rows, one for
each goal that reads the frozen check's figures: ``eco_cells_added_moved``,
``cells_removed``, ``cells_resized`` and ``eco_nets_rerouted``.

``make eco NUM_CORES=4`` rebuilt both revisions of commit 8dd1e81 in a
fresh clone with an empty build folder, and ``signoff run
signoff/rtmr_core_eco.toml --only design,bench,size,placement,frozen,goals``
ran there with the four rows (signoff 1.6d):

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  bench        16 of 16 items passed, 819 s
   OPEN  goals        3 of 7 items passed, 0 s
           pass bench_tx_dwords_per_kcycle: 16000 (at least 16000)
           pass bench_rx_to_tx_cycles: 30 (at most 36)
           pass die_area_um2: 68331 (at most 68400)
           error eco_cells_added_moved: this run measured no figure cells_added; ... [open: tool: cells_added and cells_moved ...]

The three goals of the specification pass on rev B and are judged without
any pending row. The four ECO goals stay open on their own rows, and the
frozen check still stops with the message of F1 and F3 on the installed
command. This is a partial run and signs nothing off.

C2: CI with the function checks split (commit e0fdaf7)
-------------------------------------------------------

Since commit dd10891 each level's function checks run as three sign-off
runs side by side (lock, design and bench; coverage; mutants), beside the
flow. ``.ci/run`` ran on a fresh clone of e0fdaf7 with an empty HOME, with
the rev B partition's bench running beside it for most of its time, and
passed in 27 min 52 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1060 s      (rtmr_core)
   PASS  bench        15 of 15 items passed, 1067 s      (rtmr_quad)
   PASS  coverage     8 of 8 items passed, 1089 s        (rtmr_core)
   PASS  coverage     6 of 6 items passed, 1079 s        (rtmr_quad)
   PASS  mutants      2 of 2 items passed, 1246 s        (rtmr_quad)
   PASS  mutants      2 of 2 items passed, 1667 s        (rtmr_core)
   PASS utilization: 52.07% planned at the floorplan, against 52%
   ci: pass

   ci_rtmr_quad mutants, all:     100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   ci_rtmr_quad mutants, control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   ci_rtmr_core mutants, all:     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   ci_rtmr_core mutants, control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

An earlier run on 7975b61, beside other simulations, took 18 min 19 s
and failed on the planned utilization (52.61%), before the header shifter
and the scan order by clock gate (runs/cells.rst, R6 and R7).

The top's surviving control mutant is number 109, the rejoin term of the
22.5 Gbaud insertion (``~window_empty & window[0].rejoin & ~skew_last``)
stuck at 0. Since commit 78fbfa1 the write side marks a packet only once
the buffer is empty after a select change, so ``BELOW`` or an inserted
packet already going out puts an inserted ALIGN just before the marked
word, and ``since`` is 0 when it reaches ``h0``: the term cannot hold, and
no run can catch the mutant. It stays listed. Whether the term goes with the
next layout is a design change of its own.

The time beside another bench run says little about the aim of 20 minutes.
Each part took 18 to 28 minutes here, most of it compiling its bench while
five other compiles shared the machine, where the same parts took 9 to 13
minutes one level at a time (commit dd10891).

Release 1.3, the clean run of both revisions (S32 to S35)
=========================================================

Commit cce252c has every RTL mend after release 1.2 (runs/bench.rst, B19 to
B24); its design inputs are those of the trial layout R8 (commit f45879e).
``make signoff NUM_CORES=4`` ran in a fresh clone of it with an empty build
folder, beside a copy of the locked limits. The first call, at 18:50 UTC,
had ``SIGNOFF_RECORD="--release --record"``. It built both levels of rev A
from RTL to GDS with the partition's views, applied the ECO and wrote rev B
by 18:55, and then every configuration stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes ``--record`` only in a run of its own, so the call was
stopped during its own checks. ``make signoff NUM_CORES=4
SIGNOFF_RECORD=--record`` then ran on the same build from 19:03 to
22:26 UTC (3 h 23 min). Every stage found its inputs unchanged and was not run
again. The layouts are those of R8 bit for bit (the routed DEF of each
level has the same checksum), since the flow ran with the same four
threads. The run wrote runs/signoff.csv. The verdict lines:

.. code-block:: text

   S32 SIGNOFF PASS rtmr_quad: 30 passed; not applicable: frozen, antenna, levels, record
   S33 SIGNOFF PASS rtmr_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
   S34 SIGNOFF PASS rtmr_quad_eco: 31 passed; not applicable: antenna, levels, record
   S35 SIGNOFF OPEN rtmr_core_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record

S35 is open only on its ``tool:`` rows. The frozen check was tried again
with the installed command (signoff 1.6d) and stopped as in F1, and four of
the seven goals read figures that only that check measures:

.. code-block:: text

   S35 OPEN  frozen  0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   S35 OPEN  goals   3 of 7 items passed
           error eco_cells_added_moved: this run measured no figure cells_added; ...
           (and cells_removed, cells_resized, eco_nets_rerouted)

The three goals of the specification pass on the rev B top (16,000 dwords
per 1,000 cycles, 30 cycles, 68,331 um2). Every other check passed in all
four configurations, the rev B partition's frozen check among them, with
nothing to excuse (7 of 7, no ``frozen.except`` left over). The own checks
of both revisions and the bump check passed (runs/own_checks.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - rtmr_quad (S32)
     - rtmr_core (S33)
     - rtmr_quad_eco (S34)
     - rtmr_core_eco (S35)
   * - setup, SS (ps)
     - +94.5
     - +80.3
     - +95.0
     - +80.3
   * - hold, FF (ps)
     - +3.2
     - +7.6
     - +3.5
     - +7.6
   * - static IR drop
     - 0.77%
     - 1.74%
     - 0.77%
     - 1.74%
   * - power (mW)
     - 35.03
     - 161.14
     - 35.06
     - 161.28
   * - die area (um2)
     - 10,543
     - 68,331
     - 10,543
     - 68,331
   * - placed cells, cell area (um2)
     - 32,413, 4,574.2
     - 35,821, 4,617.4
     - 32,611, 4,600.6
     - 35,821, 4,617.4
   * - lines and branches covered
     - 99.80%, 99.81%
     - 99.85%, 99.86%
     - 99.80%, 99.81%
     - 99.86%, 99.86%
   * - mutants caught, all and control
     - 100%, 100%
     - 100%, 95%
     - 100%, 100%
     - 100%, 95%
   * - ECO
     -
     -
     - 198 added, 0 removed, 0 moved or resized, 523 nets routed again
     - not measured (tool: row)
   * - latency24g at the set point and over the run, latency24g_gap forced
       case (cycles)
     - 30, 30, 38
     - 30, 30, 38
     - 30, 30, 38
     - 30, 30, 38

The partition's hold of +3.2 ps at FF is the least of any signed-off
layout (+10.0 ps in release 1.2). Its path runs from the input
``phy_rx_valid[1]`` to its pin register, timed against the port budget.
Flat timing across the hierarchy, with the top's clock arrival at the same
register, gives +7.8 ps there (runs/own_checks.rst). Coverage is under 100%, where release 1.2
had 100% at every level (S24 to S31), because one branch of the write side, the return of the
rejoin mark when the marked packet is cut (``packet_abandon &&
rejoin_open``, tx_elastic line 230), is reached by no run. Both figures
stand above their limits, and both are listed in the README.

The top's surviving control mutant is 109 again, the rejoin term of the
22.5 Gbaud insertion that cannot hold since commit 78fbfa1 (C2).

Release 1.3, the release bars (S36 to S39)
------------------------------------------

On the build of S32 to S35, ``signoff run signoff/NAME.toml --release -j
4`` ran for each configuration in the same clone, against the
runs/signoff.csv that S32 to S35 had just written (the file of commit
9916008), each with an ``--out`` of its own. To save time they ran beside
the clean run's later configurations and one another, which made each
check several times slower than alone:

.. code-block:: text

   S36 SIGNOFF PASS rtmr_quad: 31 passed; not applicable: frozen, antenna, levels       (19:51 to 21:39 UTC)
   S37 SIGNOFF PASS rtmr_core: 31 passed; not applicable: frozen, antenna, rebuilt      (20:41 to 23:05 UTC)
   S38 SIGNOFF PASS rtmr_quad_eco: 32 passed; not applicable: antenna, levels   (21:42 to 23:52 UTC)
   S39 rtmr_core_eco, stopped unfinished    (22:16 to 00:05 UTC; 14 checks had passed, frozen ended ERROR as in S35)

``record`` passed in S36 and S37 (18 and 19 figures within 2% of the record), and
so did the planted faults with the release bars (3 of 3 and 6 of 6).

``record`` passed in S38 too (20 figures), and so did its frozen check and
planted faults. The rev B top's run had not reached its bench, coverage,
mutants, DRC, gate-level simulation, IR, goals, faults and record after
close to two hours, compiling its benches one at a time on a machine that
was by then almost idle, and it was stopped so that the records could
land. Until then it had passed lock, size, structure, crossings, design,
LVS, rtl, placement, equiv, grid, parasitics, electrical, slack and
corners. Its frozen check ended as in S35, and under the release bars that
row, with the four ECO goals, fails the top as in S31.

The rev B top's release run was then made alone on the same build, with
``signoff run signoff/rtmr_core_eco.toml --release -j 8`` and an ``--out``
of its own, from 02:09 to 03:38 UTC on the next day (S40):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 29 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  bench        16 of 16 items passed, 4037 s
   PASS  coverage     8 of 8 items passed, 4113 s
   PASS  drc          3 of 3 items passed, 5226 s
   PASS  mutants      2 of 2 items passed, 5322 s
   ERROR goals        3 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rtmr_core_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

Every check passed but the frozen check and the four ECO goals that read
its figures, which are the ``tool:`` rows of signoff/pending. The frozen
check stopped with the same message as in S35, so this run is also the
row's latest try with signoff 1.6d. Its 19 record figures are within 2% of
the record, and its timing equals S35's (setup +80.3 ps, hold +7.6 ps).
Mutants gave 100% overall and 95% for control, with 109 the survivor
again.

C3: CI on landing commit cce252c
--------------------------------

CI ran ``.ci/run`` on the landing of commit cce252c and passed in 1,480 s
(24 min 40 s), against the requirements' aim of 20 minutes. Only its time
is on record; its log was not kept.
