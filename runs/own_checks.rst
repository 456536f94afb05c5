Own checks on the routed levels (commit 8f676d3)
================================================

``make own-checks`` ran on the routed partition and top (6_final) of the
layouts built from the frozen RTL (commit 9716537) with the top's grid of
commit 8f676d3, with each level's parasitics extracted by the router. All
checks passed but the total cell count. A first run on the top before its
M6 straps moved gave the same verdicts (setup +69.0 ps, 168,353 cells).

.. code-block:: text

   PASS chain_cover: 5176 of 5176 scan flops in the chains, 0 twice
   PASS chain_cover: 25477 of 25477 scan flops in the chains, 0 twice
   PASS disabled_reset_phy_tx_valid: 0 unknown bit samples in 256 core_clk cycles
   PASS setup_ss_func: worst slack 72.3 ps, total negative 0.0 ps, worst endpoint phy_tx_data[244]
   PASS hold_ss_func: worst slack 28.6 ps, total negative 0.0 ps
   PASS setup_ff_func: worst slack 172.8 ps, total negative 0.0 ps, worst endpoint phy_tx_data[185]
   PASS hold_ff_func: worst slack 11.1 ps, total negative 0.0 ps
   PASS port_skew_ports_core_clk_ss: 1408 registers, arrival 266.5 to 282.3 ps, skew 15.8 ps, farthest 10.0 ps from the mean of 276.5 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5953 registers, arrival 263.3 to 285.1 ps, skew 21.8 ps, farthest 12.4 ps from the mean of 272.7 ps (at most 30)
   PASS slvt_total: 2062 of 168745 cells SLVT, 1.2% (at most 32%)
   FAIL cells_total: 4 x 32886 + 37201 = 168745 placed cells, +50.7% from about 112000 (within 15%)
   PASS macros: 16 fakeregfile_64x64 (4 a partition) and 2 fakeram7_256x32, against 16 and 2
   PASS utilization: 51.9% = 4600.5 um2 of standard cells (fill aside, taps in) over 8859.1 um2
   PASS channel_1: channel of 8.37 um west of u_quad_1, against 8 to 12 um

The scan shift pushes a pattern through each of the partition's four chains
and the top's 21 (16 of them through the partitions) and sees it come out
after exactly the chain's length. The four-state run of the RTL top finds no
unknown control output after both resets, with all lanes enabled, and with
all lanes disabled followed by a ``core_rst_n`` pulse. Flat timing reads the
top's and the four partitions' netlists with their own extracted parasitics,
both modes, at SS and FF, and the skew figures take every register of the
hierarchy. Hold binds at FF (11.1 ps).

The cell count misses. Every flop maps to a scan flop that has only an
inverted output, so the netlist carries about one inverter a flop, and the
256 ten-bit event counters take about 14,000 cells at the top. The crossbar
reach is already at its smallest (8). The miss stands in signoff/pending.

When the checks were written, ``make own-checks-bad`` fed each a broken input (a flop left out of
its chain, a run that never asserts reset, a 300 ps clock, a partition all
in SLVT, rows a quarter longer), and each failed on the item concerned.
The channel check has no bad case of its own, since it reuses the floorplan
check. The timer used for flat timing is the router's, because OpenSTA left the
shift-mode registers behind the lane clock gates unclocked (see
tools/README.rst).

Checks on rev B
---------------

``make own-checks-eco`` runs the scan shift of the partition and of the top
with its four partitions, the four-state simulation, flat timing (SS and FF,
both modes, with the skew figures), the cell and SLVT count and the
partition's utilization on rev B. The rules are those of rev A, pointed at
other folders. The partition is the ECO's database in ``build/rtmr_quad_eco``,
the top is rev A's database (the ECO leaves it as it is), and the four-state
run reads the RTL copy in ``build/eco/src`` that has the patches of ``eco/``
applied. Results go to ``build/own/eco_6_final`` and
``build/own/eco_four_state``.

Two checks compare the rev B partition DEF with rev A's, cell by cell name.
Fill is left out on both sides, because the ECO removes and refills it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - passes when
   * - ``eco_size``
     - the cells added plus the cells moved (another origin or orientation)
       are at most 1% of rev A's instances, fill aside. Removed and resized
       cells are listed but not counted.
   * - ``clock_leaf_<cell>``
     - the new clocked cell's clock pin is on a net that rev A already had,
       that carried register clock pins there, and that is driven by the same
       buffer, inverter or clock gate as in rev A

The clock check fails when no clocked cell is new, since it then has nothing
to judge. The ECO adds eight flops to each lane, 32 in the partition, and
each gets an item of its own.

In ``make own-checks-bad`` the size check is fed a rev A DEF with every 50th
cell moved one site, and the clock check one whose first scan flop and its
clock net are renamed, so that the flop looks new and sits on a new net.

Planted faults
--------------

Both sign-off configurations plant one fault for each own check in a copy of
the project, run the check there and expect its failing line:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - check
     - fault
     - expected line
   * - ``own-scan-quad``, ``own-scan-core``
     - the first scan flop's enable tied low in the level's layout netlist
     - ``FAIL chain_``
   * - ``own-four-state``
     - the lane clock gate shut during the partition reset
       (``tests/faults/lane_gate_closed_in_reset.patch``)
     - ``FAIL reset_phy_tx_idle``
   * - ``own-timing`` (SS, func)
     - the partition's extracted wires four times as resistive and
       capacitive
     - ``FAIL setup_ss_func``
   * - ``own-skew``
     - the same on the partition's clock nets alone
     - ``FAIL port_skew_boundary``
   * - ``own-cells``
     - every LVT cell of the partition turned SLVT
     - ``FAIL slvt_rtmr_quad``
   * - ``own-utilization``
     - the partition's rows a quarter longer
     - ``FAIL utilization``
   * - ``own-channels``
     - ``u_quad_1`` moved 4 um east in the top's database
     - ``FAIL channel_1``
   * - ``own-eco-size``
     - 2% of the cells moved one site, held against the routed DEF, since
       rev A's fill stage moves no cell
     - ``FAIL eco_size``

The clock leaf check has no planted fault at rev A, because no pair of rev A
stages has a new flop, and its clean run would fail for want of one.

Final run of both revisions (commit 2976a49)
--------------------------------------------

The own checks of both revisions and the bump check ran as part of the
final ``make signoff`` (S6 to S9 in runs/signoff.rst), on the layouts that
it had just built, and all passed:

.. code-block:: text

   rev A
   PASS chain_cover: 5176 of 5176 scan flops in the chains, 0 twice
   PASS chain_cover: 25477 of 25477 scan flops in the chains, 0 twice
   PASS setup_ss_func: worst slack 33.5 ps, total negative 0.0 ps, worst endpoint phy_tx_data[477]
   PASS hold_ff_func: worst slack 8.5 ps, total negative 0.0 ps, worst endpoint u_quad_0/u_lane_0.u_rx.u_align.dword_bits[39]$_DFF_P_/SI
   PASS port_skew_ports_core_clk_ss: 1408 registers, arrival 261.6 to 290.5 ps, skew 28.8 ps, farthest 14.6 ps from the mean of 276.3 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5953 registers, arrival 259.0 to 290.3 ps, skew 31.3 ps, farthest 20.8 ps from the mean of 269.6 ps (at most 30)
   PASS port_skew_boundary_core_clk_ff: 5953 registers, arrival 154.6 to 184.2 ps, skew 29.6 ps, farthest 21.3 ps from the mean of 162.9 ps (at most 30)
   PASS slvt_rtmr_quad: 48 of 31991 cells SLVT, 0.2% (at most 32%)
   PASS slvt_rtmr_core: 2106 of 36025 cells SLVT, 5.8% (at most 32%)
   PASS cells_total: 4 x 31991 + 36025 = 163989 placed cells, -0.0% from the plan's 164000 (within 5%)
   INFO cells_estimate: 163989 placed cells, +46.4% from the requirements' estimate of about 112000, not met
   PASS utilization: 52.2% = 4535.7 um2 of standard cells (fill aside, taps in) over 8681.2 um2, ...
   PASS channel_1: channel of 8.48 um west of u_quad_1, against 8 to 12 um
   OWN CHECKS PASS
   rev B
   PASS chain_cover: 5204 of 5204 scan flops in the chains, 0 twice
   PASS setup_ss_func: worst slack 34.2 ps, total negative 0.0 ps, worst endpoint phy_tx_data[477]
   PASS hold_ff_func: worst slack 8.4 ps, total negative 0.0 ps, worst endpoint u_quad_3/u_lane_0.u_rx.u_align.dword_bits[39]$_DFF_P_/SI
   PASS port_skew_ports_core_clk_ss: 1408 registers, arrival 261.7 to 290.5 ps, skew 28.9 ps, farthest 14.7 ps from the mean of 276.4 ps (at most 30)
   PASS port_skew_boundary_core_clk_ff: 5953 registers, arrival 154.6 to 184.3 ps, skew 29.6 ps, farthest 21.4 ps from the mean of 162.9 ps (at most 30)
   PASS slvt_rtmr_quad: 48 of 32192 cells SLVT, 0.1% (at most 32%)
   PASS cells_total: 4 x 32192 + 36025 = 164793 placed cells, +0.5% from the plan's 164000 (within 5%)
   PASS utilization: 52.6% = 4562.4 um2 of standard cells (fill aside, taps in) over 8681.2 um2, ...
   PASS eco_size: 201 added + 0 moved = 201 cells, 0.60% of the 33655 instances of rtmr_quad ..., at most 1% = 336
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1457107 lines or statements besides comments
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.v equals build/rtmr_core/6_final.v, 625696 lines or statements besides comments
   OWN CHECKS REV B PASS
   PASS bumps_VDD: 144 feed points as generated
   PASS bumps_VSS: 84 feed points as generated

Flat setup (+33.5 ps) is 30 ps below the top's own figure (+63.2 ps in S7).
Both worst paths end at ``phy_tx_data[477]``, a PHY output of lane 11 that
``u_quad_2`` drives through the top's output and hold buffers, and the data
arrives at the port at nearly the same time in both (514.8 ps flat, 518.1 ps
through the partition's timing view). They differ in the clock that the
output budget is counted from. Flat timing takes the register
``u_lane_3.u_tx.u_encode.stream[1]`` of ``u_quad_1`` (251.7 ps), while the
command's constraints for the top (its effective SDC at SS) take
``u_counters.g_group[1].value[6]`` of the top (289.3 ps). The flat figure is
the stricter of the two, and both pass.

.. code-block:: text

   292.9 ^ u_quad_2/u_lane_3.u_tx.u_encode.phy_tx_data[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   360.5 ^ u_quad_2/u_lane_3.u_tx.u_encode.phy_tx_data[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   514.8 v phy_tx_data[477] (out)
  1160.7 ^ u_quad_1/u_lane_3.u_tx.u_encode.stream[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  -590.0  548.2   output external delay
          33.5   slack (MET)

   command, rtmr_core, func, SS (ns)
   0.3994 v u_quad_2/phy_tx_data[157] (rtmr_quad)
   0.5181 v phy_tx_data[477] (out)
   1.1983 ^ u_counters.g_group[1].value[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.0632   slack (MET)

Hold binds inside the
partitions at FF (8.5 ps). The ECO moves flat setup by +0.7 ps and hold by
-0.1 ps. Every new flop sits on an existing clock leaf (28 items, each as
in runs/eco.rst).

Before this run, ``make check-bumps`` compared the generated feed points
with signoff/rtmr_core.toml, which had no ``[power]`` table since the
configurations were split, and so failed. It now reads
signoff/rtmr_core_common.toml (commit 36cf3c8), which holds the list.

Release 1.1, the clean run of both revisions (commit 9e083d3)
-------------------------------------------------------------

The own checks of both revisions and the bump check ran as part of the clean
``make signoff`` of commit 9e083d3 (S13 to S16 in runs/signoff.rst), on the
layouts that it had just built, and all passed:

.. code-block:: text

   rev A
   PASS chain_cover: 5348 of 5348 scan flops in the chains, 0 twice
   PASS chain_cover: 26181 of 26181 scan flops in the chains, 0 twice
   PASS setup_ss_func: worst slack 79.9 ps, total negative 0.0 ps, worst endpoint phy_tx_data[198]
   PASS hold_ff_func: worst slack 7.0 ps, total negative 0.0 ps, worst endpoint u_quad_2/u_lane_3.u_rx.rx_data[31]$_DFF_P_/D
   PASS port_skew_ports_core_clk_ss: 1408 registers, ... skew 18.7 ps, farthest 10.5 ps from the mean of 286.3 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5969 registers, ... skew 33.6 ps, farthest 17.1 ps from the mean of 290.4 ps (at most 30)
   PASS slvt_total: 2149 of 167051 cells SLVT, 1.3% (at most 32%)
   PASS cells_total: 4 x 32889 + 35495 = 167051 placed cells, +1.9% from the plan's 164000 (within 5%)
   INFO cells_estimate: 167051 placed cells, +49.2% from the requirements' estimate of about 112000, not met
   PASS utilization: 52.9% = 4685.3 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...
   PASS channel_1: channel of 8.37 um west of u_quad_1, against 8 to 12 um
   PASS channel_3: channel of 8.80 um west of u_quad_3, against 8 to 12 um
   OWN CHECKS PASS
   rev B
   PASS chain_cover: 5376 of 5376 scan flops in the chains, 0 twice
   PASS setup_ss_func: worst slack 78.1 ps, total negative 0.0 ps, worst endpoint phy_tx_data[198]
   PASS hold_ff_func: worst slack 7.1 ps, total negative 0.0 ps, worst endpoint u_quad_2/u_lane_3.u_rx.rx_data[31]$_DFF_P_/D
   PASS cells_total: 4 x 33070 + 35495 = 167775 placed cells, +2.3% from the plan's 164000 (within 5%)
   PASS utilization: 53.2% = 4711.0 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...
   PASS eco_size: 183 added + 0 moved = 183 cells, 0.53% of the 34565 instances of rtmr_quad ..., at most 1% = 345
   INFO clock_leaves: 28 clocked cells new in build/rtmr_quad_eco/6_final.def against build/rtmr_quad/6_final.def
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1452619 lines or statements besides comments
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.v equals build/rtmr_core/6_final.v, 630574 lines or statements besides comments
   OWN CHECKS REV B PASS
   PASS bumps_VDD: 144 feed points as generated
   PASS bumps_VSS: 84 feed points as generated

The four-state runs found no unknown control output with all lanes enabled
and with all lanes disabled, in both revisions. The routed partition's
utilization passes (52.9% in rev A), while the floorplan check's planned
figure, 52.81%, stays outside its half point and is listed in
signoff/pending. After the run, ``make handoff`` on the same build wrote
both revisions' views, each SDC read back alone, and ``make loop-paths``
gave the transmit loop +112.3 ps in rev A and +100.9 ps in rev B.

Release 1.1, the second clean run (commit d3f41d6)
--------------------------------------------------

The own checks of both revisions and the bump check ran again in the clean
``make signoff`` of commit d3f41d6 (S17 to S20 in runs/signoff.rst), whose
design inputs are those of commit 9e083d3. Every line above came out the
same, the four-state runs of both revisions included, for example:

.. code-block:: text

   PASS setup_ss_func: worst slack 79.9 ps, total negative 0.0 ps, worst endpoint phy_tx_data[198]
   PASS hold_ff_func: worst slack 7.0 ps, total negative 0.0 ps, worst endpoint u_quad_2/u_lane_3.u_rx.rx_data[31]$_DFF_P_/D
   PASS cells_total: 4 x 32889 + 35495 = 167051 placed cells, +1.9% from the plan's 164000 (within 5%)
   OWN CHECKS PASS
   PASS eco_size: 183 added + 0 moved = 183 cells, 0.53% of the 34565 instances of rtmr_quad ..., at most 1% = 345
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1452619 lines or statements besides comments
   OWN CHECKS REV B PASS

Release 1.2, the clean run (commit 99668ba)
-------------------------------------------

The own checks of rev A ran in the clean ``make signoff`` of commit 99668ba
(S24 to S27 in runs/signoff.rst), on the layouts that it had just built:

.. code-block:: text

   PASS setup_ss_func: worst slack 66.6 ps, total negative 0.0 ps, worst endpoint phy_rate[4]
   PASS hold_ff_func: worst slack 10.0 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_tx.u_elastic.ring[4][8]$_DFFE_PP_/SI
   PASS port_skew_ports_core_clk_ss: 1408 registers, ... skew 9.8 ps, farthest 5.9 ps from the mean of 276.0 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5969 registers, ... skew 19.5 ps, farthest 11.5 ps from the mean of 273.0 ps (at most 30)
   PASS slvt_total: 1121 of 165686 cells SLVT, 0.7% (at most 32%)
   PASS cells_total: 4 x 32837 + 34338 = 165686 placed cells, +1.0% from the plan's 164000 (within 5%)
   INFO cells_estimate: 165686 placed cells, +47.9% from the requirements' estimate of about 112000, not met
   PASS utilization: 52.11% = 4616.8 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS channel_1: channel of 8.37 um west of u_quad_1, against 8 to 12 um
   PASS channel_3: channel of 8.80 um west of u_quad_3, against 8 to 12 um
   OWN CHECKS PASS

Rev B and the bump check, in the same run:

.. code-block:: text

   PASS setup_ss_func: worst slack 64.6 ps, total negative 0.0 ps, worst endpoint phy_rate[4]
   PASS hold_ff_func: worst slack 10.1 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_tx.u_elastic.ring[4][8]$_DFFE_PP_/SI
   PASS cells_total: 4 x 33024 + 34338 = 166434 placed cells, +1.5% from the plan's 164000 (within 5%)
   PASS utilization: 52.40% = 4642.2 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS eco_size: 188 added + 0 moved = 188 cells, 0.54% of the 34513 instances of rtmr_quad ..., at most 1% = 345
   INFO clock_leaves: 28 clocked cells new in build/rtmr_quad_eco/6_final.def against build/rtmr_quad/6_final.def
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1440570 lines or statements besides comments
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.v equals build/rtmr_core/6_final.v, 631362 lines or statements besides comments
   OWN CHECKS REV B PASS
   PASS bumps_VDD: 144 feed points as generated
   PASS bumps_VSS: 84 feed points as generated

``make handoff`` was not run on this build.

Release 1.2, the release run (commit 58cf8c3)
---------------------------------------------

The own checks of both revisions and the bump check ran again in the
release run of commit 58cf8c3 (S28 to S31 in runs/signoff.rst), on the
layouts that it had just built. Every line came out as in the clean run of
99668ba above:

.. code-block:: text

   PASS setup_ss_func: worst slack 66.6 ps, total negative 0.0 ps, worst endpoint phy_rate[4]
   PASS hold_ff_func: worst slack 10.0 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_tx.u_elastic.ring[4][8]$_DFFE_PP_/SI
   PASS port_skew_ports_core_clk_ss: 1408 registers, ... skew 9.8 ps, farthest 5.9 ps from the mean of 276.0 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5969 registers, ... skew 19.5 ps, farthest 11.5 ps from the mean of 273.0 ps (at most 30)
   PASS slvt_total: 1121 of 165686 cells SLVT, 0.7% (at most 32%)
   PASS cells_total: 4 x 32837 + 34338 = 165686 placed cells, +1.0% from the plan's 164000 (within 5%)
   INFO cells_estimate: 165686 placed cells, +47.9% from the requirements' estimate of about 112000, not met
   PASS utilization: 52.11% = 4616.8 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   OWN CHECKS PASS

Rev B and the bump check, in the same run:

.. code-block:: text

   PASS setup_ss_func: worst slack 64.6 ps, total negative 0.0 ps, worst endpoint phy_rate[4]
   PASS hold_ff_func: worst slack 10.1 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_tx.u_elastic.ring[4][8]$_DFFE_PP_/SI
   PASS cells_total: 4 x 33024 + 34338 = 166434 placed cells, +1.5% from the plan's 164000 (within 5%)
   PASS utilization: 52.40% = 4642.2 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS eco_size: 188 added + 0 moved = 188 cells, 0.54% of the 34513 instances of rtmr_quad ..., at most 1% = 345
   INFO clock_leaves: 28 clocked cells new in build/rtmr_quad_eco/6_final.def against build/rtmr_quad/6_final.def
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1440570 lines or statements besides comments
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.v equals build/rtmr_core/6_final.v, 631362 lines or statements besides comments
   OWN CHECKS REV B PASS
   PASS bumps_VDD: 144 feed points as generated
   PASS bumps_VSS: 84 feed points as generated

``make signoff`` then printed "signoff: failed: rtmr_core_eco" and exited 2,
since the rev B top fails the release bars on its two ``tool:`` rows. ``make
handoff`` ran on the same build (runs/signoff.rst, H2).

Release 1.3, the clean run (commit cce252c)
-------------------------------------------

The own checks of both revisions and the bump check ran in the clean
``make signoff`` of commit cce252c (S32 to S35 in runs/signoff.rst), on
the layouts that it had built, and all passed:

.. code-block:: text

   PASS setup_ss_func: worst slack 37.6 ps, total negative 0.0 ps, worst endpoint phy_tx_data[409]
   PASS hold_ff_func: worst slack 7.8 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_rx.rx_valid$_DFF_P_/D
   PASS port_skew_ports_core_clk_ss: 1408 registers, ... skew 9.1 ps, farthest 4.9 ps from the mean of 279.1 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5985 registers, ... skew 19.5 ps, farthest 10.7 ps from the mean of 282.4 ps (at most 30)
   PASS slvt_total: 2151 of 165473 cells SLVT, 1.3% (at most 32%)
   PASS cells_total: 4 x 32413 + 35821 = 165473 placed cells, +0.9% from the plan's 164000 (within 5%)
   INFO cells_estimate: 165473 placed cells, +47.7% from the requirements' estimate of about 112000, not met
   PASS utilization: 52.18% = 4622.9 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 point
   PASS channel_1: channel of 8.37 um west of u_quad_1, against 8 to 12 um
   PASS channel_3: channel of 8.80 um west of u_quad_3, against 8 to 12 um
   OWN CHECKS PASS

Rev B and the bump check, in the same run:

.. code-block:: text

   PASS setup_ss_func: worst slack 37.6 ps, total negative 0.0 ps, worst endpoint phy_tx_data[409]
   PASS hold_ff_func: worst slack 6.6 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_rx.rx_valid$_DFF_P_/D
   PASS cells_total: 4 x 32611 + 35821 = 166265 placed cells, +1.4% from the plan's 164000 (within 5%)
   PASS utilization: 52.48% = 4649.4 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS eco_size: 198 added + 0 moved = 198 cells, 0.58% of the 34089 instances of rtmr_quad ..., at most 1% = 340
   INFO clock_leaves: 28 clocked cells new in build/rtmr_quad_eco/6_final.def against build/rtmr_quad/6_final.def
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1461202 lines or statements besides comments
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.v equals build/rtmr_core/6_final.v, 632337 lines or statements besides comments
   OWN CHECKS REV B PASS
   PASS bumps_VDD: 144 feed points as generated
   PASS bumps_VSS: 84 feed points as generated

``make signoff`` printed "signoff: not signed off, open: rtmr_core_eco" and
exited 0. Flat setup is 29 ps less than in release 1.2 (+66.6 ps) and ends
at a PHY output (``phy_tx_data[409]``), where the top's sign-off, which
times the partition by its views, reads +80.3 ps (S33). Flat hold is the
partition's input path of S32 with the top's clock arrival. Rev B reads
1.2 ps less hold on the same endpoint, and its utilization lies 0.02 points
under the band's upper edge.

After the run, ``make check-floorplan-quad CHECK_STAGE=3_3_stitch`` read
the planned utilization at 52.07% on the same build ("PASS utilization:
52.07% planned at the floorplan, against 52%"), and ``make loop-paths`` and
``make handoff`` ran there too. The transmit loop has +114.8 ps in rev A and +104.5 ps in rev B
(Transmit loop closure, section "Release 1.3"). The hand-off wrote
both revisions' views, each PHY pin order equals the committed one, and
each SDC read back alone:

.. code-block:: text

   PASS pin_order_revA: build/handoff/revA/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 94.4 timed_max 11393 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 78.1 timed_max 11961 ...
   PASS pin_order_revB: build/handoff/revB/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 94.0 timed_max 11449 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 78.1 timed_max 11961 ...

Release 1.4, rev B
------------------

Rev A is that of release 1.3. The rev B checks ran with ``make
own-checks-eco NUM_CORES=4`` on the build of commit cce252c's clean run,
after ``make eco`` had made the rev B partition again with the committed
form of the mend (commit b84eb14) and ``make handoff`` had written the
views, beside the release run S44:

.. code-block:: text

   PASS setup_ss_func: worst slack 38.6 ps, total negative 0.0 ps, worst endpoint phy_tx_data[409]
   PASS hold_ff_func: worst slack 6.5 ps, total negative 0.0 ps, worst endpoint u_quad_1/u_lane_1.u_rx.rx_valid$_DFF_P_/D
   PASS port_skew_boundary_core_clk_ss: 5985 registers, ... skew 19.5 ps, farthest 10.6 ps from the mean of 282.4 ps (at most 30)
   PASS cells_total: 4 x 32670 + 35821 = 166501 placed cells, +1.5% from the plan's 164000 (within 5%)
   FAIL utilization: 52.55% = 4655.9 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS eco_size: 257 added + 0 moved = 257 cells, 0.75% of the 34089 instances of rtmr_quad ..., at most 1% = 340
   INFO clock_leaves: 32 clocked cells new in build/rtmr_quad_eco/6_final.def against build/rtmr_quad/6_final.def
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1461202 lines or statements besides comments
   OWN CHECKS REV B FAIL: own-utilization

The scan shift of both levels, the four-state simulation and every clock
leaf of the 32 new flops passed. The routed utilization of rev B leaves the
band by 0.05 points. The outline is rev A's, at 52.18%, and the ECO's 257
cells add 0.37 points. The second form of the mend, with its 328 cells,
measured 52.63% in the same checks, so no form of the mend fits the band,
and the miss stands in signoff/pending as ``utilization_rev_b``. The
hand-off wrote the rev B views again:

.. code-block:: text

   PASS pin_order_revB: build/handoff/revB/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_quad_func: read back alone, TIMING unconstrained 0 worst_max 94.3 timed_max 11457 ...
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 78.0 timed_max 11961 ...

Release 1.5
-----------

Release 1.5 moves the M5 straps of both grids and streams the GDS with the
project's own script. ``make own-checks``, ``make own-checks-eco`` and
``make check-bumps`` ran with four cores on the work tree's build of commit
ec444f7, whose routed DEFs equal those of the clean run S50 to S53, beside
S51 and S52, and ran again at the end of the clean run's ``make signoff``
with the same figures. Rev A passed every check, and rev B every check but
the partition's routed utilization:

.. code-block:: text

   PASS setup_ss_func: worst slack 66.4 ps, total negative 0.0 ps, worst endpoint phy_tx_data[399]
   PASS hold_ff_func: worst slack 8.7 ps, total negative 0.0 ps, worst endpoint u_counters.g_group[2].g_counter[1].count[0]$_SDFFE_PP0P_/SI
   PASS port_skew_boundary_core_clk_ss: 5985 registers, ... skew 23.9 ps, farthest 12.4 ps from the mean of 271.8 ps (at most 30)
   PASS cells_total: 4 x 32518 + 35070 = 165142 placed cells, +0.7% from the plan's 164000 (within 5%)
   PASS utilization: 52.33% = 4636.0 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS short_edges_rtmr_core_M3: 0 gaps below the rule in 425857 polygons
   OWN CHECKS PASS

   rev B
   PASS setup_ss_func: worst slack 69.4 ps, total negative 0.0 ps, worst endpoint phy_tx_data[399]
   PASS cells_total: 4 x 32776 + 35070 = 166174 placed cells, +1.3% from the plan's 164000 (within 5%)
   FAIL utilization: 52.70% = 4669.1 um2 of standard cells (fill aside, taps in) over 8859.1 um2, ...; target 52% +- 0.5 points
   PASS eco_size: 258 added + 0 moved = 258 cells, 0.75% of the 34194 instances of rtmr_quad ..., at most 1% = 341
   PASS eco_top_frozen: build/rtmr_core_eco/6_final.def equals build/rtmr_core/6_final.def, 1455766 lines or statements besides comments
   PASS short_edges_rtmr_core_M3: 0 gaps below the rule in 429805 polygons
   OWN CHECKS REV B FAIL: own-utilization

Rev A's routed utilization rose from 52.18% to 52.33%, and the ECO's 258
cells bring rev B to 52.70%, 0.20 points above the band. The miss stays
listed as ``utilization_rev_b``. The spacing at short edges
(``own-short-edges``) was clean on M1, M2, M3, M8 and M9 of both levels in
both revisions. Its bad input is in ``make own-checks-bad`` (a copy of
the partition's GDS with an M3 pad 21 nm beside a wire, which fails on
``short_edges_rtmr_quad_M3``). No sign-off configuration plants a fault for
it yet.

``make handoff`` then wrote both revisions' views on the same build, with
the committed pin order, and each hand-off SDC read back alone gave the
committed constraints' figures:

.. code-block:: text

   PASS pin_order_revA: build/handoff/revA/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 89.6 timed_max 11961 ...
   PASS pin_order_revB: build/handoff/revB/rtmr_quad_pin_order.txt equals doc/rtmr_quad_pin_order.txt
   PASS sdc_rtmr_core_func: read back alone, TIMING unconstrained 0 worst_max 89.7 timed_max 11961 ...
