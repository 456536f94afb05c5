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
